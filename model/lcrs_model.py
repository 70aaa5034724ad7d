# ===================================================================
# lcrs_model.py - Lusaka-CRS reference model
# ===================================================================
"""Reference model of lusaka_crs as seen at its ports and registers.

Words are fed in the order in which the block accepts them. A search
runs as soon as a full page meets a closed list, because the pairing
rule only ever compares the oldest page with the oldest list, so its
outcome does not depend on how the two streams interleave.
"""

from collections import deque

# ------------------------------------------------------------------
# Sizes and register map
# ------------------------------------------------------------------

SIZE = 256
CANDIDATE_LIMIT = 1024
RECTANGLE_LIMIT = 16
REGION_LOW = -5
REGION_HIGH = 6
GROWTH_STEPS = 11

ID_VALUE = 0x4C435253
THRESH_RESET = 0x104
THRESH_MASK = 0xF0F

ADDR_ID = 0x00
ADDR_THRESH = 0x01
ADDR_ENGINE_EN = 0x02
ADDR_STATUS = 0x03

COUNTERS = {
    0x10: "FRAMES",
    0x11: "HITS",
    0x12: "DROPPED_HITS",
    0x13: "CANDIDATES",
    0x14: "CAND_OVERFLOW",
    0x15: "DROPPED_RECTS",
    0x16: "STALE_LISTS",
    0x17: "UNPAIRED_PAGES",
    0x18: "ROI_SEEDS",
    0x19: "DISPATCHED",
    0x1A: "CONSUMED",
    0x1B: "NONMAX",
    0x1C: "HOLDS",
    0x1D: "RECORDS",
    0x1E: "EDGE_RECORDS",
    0x1F: "LIMIT_RECORDS",
}
COUNTER_ADDR = {name: addr for addr, name in COUNTERS.items()}

# Counters that depend on timing: only bounds are checked
TIMED_COUNTERS = ("DISPATCHED", "HOLDS")

# Seed outcomes, with the growth steps run for a record
SEED_RECORD = 0
SEED_NONMAX = 1
SEED_CONSUMED = 2

PAGE_FREE = 0
PAGE_FILLING = 1
PAGE_FULL = 2
PAGE_SEARCHING = 3


# ------------------------------------------------------------------
# Word formats
# ------------------------------------------------------------------

def pixel_word(row, column, charge, spare=0):
    return ((spare & 0x7FF) << 20) | ((charge & 0xF) << 16) | (row << 8) | column


def end_of_frame_word(frame, spare=0):
    return (1 << 31) | ((spare & 0x7FFFFF) << 8) | (frame & 0xFF)


def rectangle_word(row_low, row_high, column_low, column_high):
    assert column_low <= column_high
    return (row_high << 24) | (row_low << 16) | (column_high << 8) | column_low


def closing_word(frame, column_low=1, column_high=0, spare=0):
    assert column_low > column_high
    return ((spare & 0xFF) << 24) | ((frame & 0xFF) << 16) | (column_high << 8) | column_low


def signed_field(value, width):
    assert -(1 << (width - 1)) <= value < (1 << (width - 1)), (value, width)
    return value & ((1 << width) - 1)


def unsigned_field(value, width):
    assert 0 <= value < (1 << width), (value, width)
    return value


class Record:
    def __init__(self, frame, row, column, seed, roi):
        self.frame = frame
        self.row = row
        self.column = column
        self.seed = seed
        self.roi = roi
        self.count = 0
        self.total = 0
        self.mx = 0
        self.my = 0
        self.mxx = 0
        self.myy = 0
        self.mxy = 0
        self.edge = 0
        self.limit = 0

    def pack(self):
        word = unsigned_field(self.frame, 8)
        word |= unsigned_field(self.row, 8) << 8
        word |= unsigned_field(self.column, 8) << 16
        word |= unsigned_field(self.seed, 4) << 24
        word |= unsigned_field(self.count, 8) << 28
        word |= unsigned_field(self.total, 12) << 36
        word |= unsigned_field(self.roi, 4) << 48
        word |= signed_field(self.mx, 13) << 52
        word |= signed_field(self.my, 13) << 65
        word |= unsigned_field(self.mxx, 15) << 78
        word |= unsigned_field(self.myy, 15) << 93
        word |= signed_field(self.mxy, 15) << 108
        word |= self.edge << 123
        word |= self.limit << 124
        return word


# ------------------------------------------------------------------
# Pages, lists and searches
# ------------------------------------------------------------------

class Page:
    def __init__(self, seed_threshold, neighbour_threshold, first_tag):
        self.image = bytearray(SIZE * SIZE)
        self.seed_threshold = seed_threshold
        self.neighbour_threshold = neighbour_threshold
        self.candidates = []
        self.last_position = None
        self.frame = None
        self.first_tag = first_tag
        self.end_tag = None


class RoiList:
    def __init__(self):
        self.rectangles = []
        self.frame = None
        self.close_tag = None


class Search:
    """One page searched with its list, in search order."""

    def __init__(self, page, roi_list):
        self.frame = page.frame
        self.end_tag = page.end_tag
        self.close_tag = roi_list.close_tag
        self.records = []
        self.seeds = []


class Model:
    def __init__(self):
        self.searches = []
        self.core_reset()

    # --------------------------------------------------------------
    # Resets
    # --------------------------------------------------------------

    def core_reset(self):
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.thresh = THRESH_RESET
        self.engine_enable = 0xFFFFFFFF
        self.filling = None
        self.full_pages = deque()
        self.open_list = None
        self.closed_lists = deque()

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    # --------------------------------------------------------------
    # Hit interface
    # --------------------------------------------------------------

    def hit(self, word, tag=None):
        if self.filling is None:
            self.filling = Page(self.thresh & 0xF, (self.thresh >> 8) & 0xF, tag)
        page = self.filling

        if word >> 31:
            page.frame = word & 0xFF
            page.end_tag = tag
            self.count("FRAMES")
            self.full_pages.append(page)
            self.filling = None
            self.pair()
            return

        column = word & 0xFF
        row = (word >> 8) & 0xFF
        charge = (word >> 16) & 0xF
        position = row * SIZE + column
        if page.last_position is not None and position <= page.last_position:
            self.count("DROPPED_HITS")
            return

        page.last_position = position
        page.image[position] = charge
        self.count("HITS")
        if charge != 0 and charge >= page.seed_threshold:
            if len(page.candidates) < CANDIDATE_LIMIT:
                page.candidates.append((row, column))
                self.count("CANDIDATES")
            else:
                self.count("CAND_OVERFLOW")

    # --------------------------------------------------------------
    # ROI interface
    # --------------------------------------------------------------

    def roi(self, word, tag=None):
        if self.open_list is None:
            self.open_list = RoiList()
        roi_list = self.open_list
        column_low = word & 0xFF
        column_high = (word >> 8) & 0xFF
        row_low = (word >> 16) & 0xFF
        row_high = (word >> 24) & 0xFF

        if column_low > column_high:
            roi_list.frame = row_low
            roi_list.close_tag = tag
            self.closed_lists.append(roi_list)
            self.open_list = None
            self.pair()
            return

        if len(roi_list.rectangles) < RECTANGLE_LIMIT:
            roi_list.rectangles.append((row_low, row_high, column_low, column_high))
        else:
            self.count("DROPPED_RECTS")

    # --------------------------------------------------------------
    # Pairing by frame number
    # --------------------------------------------------------------

    def pair(self):
        while self.full_pages and self.closed_lists:
            page = self.full_pages[0]
            roi_list = self.closed_lists[0]
            difference = (page.frame - roi_list.frame) % 256
            if difference == 0:
                self.full_pages.popleft()
                self.closed_lists.popleft()
                self.search(page, roi_list)
            elif difference < 128:
                self.closed_lists.popleft()
                self.count("STALE_LISTS")
            else:
                self.full_pages.popleft()
                self.count("UNPAIRED_PAGES")

    # --------------------------------------------------------------
    # Search: the sequential cluster rule
    # --------------------------------------------------------------

    def search(self, page, roi_list):
        result = Search(page, roi_list)
        image = page.image
        seed_threshold = page.seed_threshold
        neighbour_threshold = page.neighbour_threshold

        def pixel(row, column):
            if 0 <= row < SIZE and 0 <= column < SIZE:
                return image[row * SIZE + column]
            return 0

        for row, column in page.candidates:
            roi_index = None
            for index, (row_low, row_high, column_low, column_high) in enumerate(roi_list.rectangles):
                if row_low <= row <= row_high and column_low <= column <= column_high:
                    roi_index = index
                    break
            if roi_index is None:
                continue
            self.count("ROI_SEEDS")

            seed = pixel(row, column)
            if seed == 0 or seed < seed_threshold:
                self.count("CONSUMED")
                result.seeds.append((row, column, SEED_CONSUMED, 0))
                continue

            neighbours = [pixel(row + dy, column + dx)
                          for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx]
            if max(neighbours) > seed:
                self.count("NONMAX")
                result.seeds.append((row, column, SEED_NONMAX, 0))
                continue

            mask = {(0, 0)}
            limit = 0
            steps = GROWTH_STEPS
            for step in range(1, GROWTH_STEPS + 1):
                added = set()
                for dy, dx in mask:
                    for ny in (dy - 1, dy, dy + 1):
                        for nx in (dx - 1, dx, dx + 1):
                            if (ny, nx) in mask or (ny, nx) in added:
                                continue
                            if not (REGION_LOW <= ny <= REGION_HIGH and REGION_LOW <= nx <= REGION_HIGH):
                                continue
                            if pixel(row + ny, column + nx) > neighbour_threshold:
                                added.add((ny, nx))
                if not added:
                    steps = step
                    break
                mask |= added
                if step == GROWTH_STEPS:
                    limit = 1

            record = Record(page.frame, row, column, seed, roi_index)
            for dy, dx in mask:
                charge = pixel(row + dy, column + dx)
                record.count += 1
                record.total += charge
                record.mx += charge * dx
                record.my += charge * dy
                record.mxx += charge * dx * dx
                record.myy += charge * dy * dy
                record.mxy += charge * dx * dy
                if dy in (REGION_LOW, REGION_HIGH) or dx in (REGION_LOW, REGION_HIGH):
                    record.edge = 1
            record.limit = limit

            for dy, dx in mask:
                image[(row + dy) * SIZE + column + dx] = 0

            result.records.append(record)
            result.seeds.append((row, column, SEED_RECORD, steps))
            self.count("RECORDS")
            if record.edge:
                self.count("EDGE_RECORDS")
            if record.limit:
                self.count("LIMIT_RECORDS")

        self.searches.append(result)

    # --------------------------------------------------------------
    # Register port
    # --------------------------------------------------------------

    def write(self, address, value):
        if address == ADDR_THRESH:
            self.thresh = value & THRESH_MASK
        elif address == ADDR_ENGINE_EN:
            self.engine_enable = value & 0xFFFFFFFF
        elif address in COUNTERS:
            self.counters[COUNTERS[address]] = 0

    def read(self, address):
        """Expected read value, or None where it depends on the build or on timing."""
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_THRESH:
            return self.thresh
        if address in (ADDR_ENGINE_EN, ADDR_STATUS):
            return None
        if address in COUNTERS:
            name = COUNTERS[address]
            if name in TIMED_COUNTERS:
                return None
            return self.counters[name]
        return 0

    def dispatched_bounds(self):
        low = self.counters["NONMAX"] + self.counters["RECORDS"]
        return low, self.counters["ROI_SEEDS"]

    def idle_status(self):
        """STATUS[8:4] once every page that can be searched has been searched."""
        states = []
        if self.filling is not None:
            states.append(PAGE_FILLING)
        states += [PAGE_FULL] * len(self.full_pages)
        assert len(states) <= 2, "more than two pages in use"
        states += [PAGE_FREE] * (2 - len(states))
        waiting = 1 if self.closed_lists else 0
        first = states[0] | (states[1] << 2) | (waiting << 4)
        second = states[1] | (states[0] << 2) | (waiting << 4)
        return first, second
