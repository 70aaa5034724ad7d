# ===================================================================
# merge_gds.py - routed DEF and kit cell layouts into one GDS
# ===================================================================

import argparse
import pathlib
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = pathlib.Path(args.platform)
    for path in [args.def_file, *args.lef, *args.gds]:
        if not pathlib.Path(path).is_file():
            sys.exit(f"merge_gds: {path} is missing")

    # Layer map and reader settings of the platform. Its LEF paths count
    # from the DEF's folder, so they are replaced by absolute ones.
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(pathlib.Path(path).resolve()) for path in args.lef]
    config.macro_layout_files = [str(pathlib.Path(path).resolve()) for path in args.gds]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF holds no cell {args.top}")

    # Cells stay instances. A master that no GDS holds keeps the pins and
    # labels of its LEF, which makes it a black box.
    kit_cells = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        kit_cells.update(cell.name for cell in library.each_cell())
    masters = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    boxes = sorted(name for name in masters if name not in kit_cells and not name.startswith("VIA_"))
    empty = sorted(name for name in masters if name in kit_cells and layout.cell(name).is_empty())
    if empty:
        sys.exit(f"merge_gds: cells without shapes: {', '.join(empty[:10])}")

    layout.write(args.out)
    print(f"merge_gds: {len(masters)} masters, {top.child_instances()} instances in {args.top}")
    print(f"merge_gds: black boxes from LEF: {', '.join(boxes) if boxes else 'none'}")
    print(f"merge_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
