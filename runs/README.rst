.. ===================================================================
.. README.rst - run table of lusaka_crs
.. ===================================================================

==========
Run table
==========

Each run that decided something has a record in this folder. The
table gives the stage each run reached and its main figures. Timing
is at SS in ``func`` mode, with the parasitics of the stage reached.

===== ============================ =========== ========= ========== ======= ========== ===== ===========
Run   Stage reached                Commit      WNS (ps)  TNS (ns)   Hold ps Overflow   DRC   Cell area
===== ============================ =========== ========= ========== ======= ========== ===== ===========
001   synthesis                    f2dc78d     -185      -338.6     n/a     n/a        n/a   9,993 um2
002   detailed placement           9074128     -864.5    -10.1      n/a     n/a        n/a   12,126 um2
003   detailed placement           9600ecf     -26.6     -0.027     n/a     n/a        n/a   12,093 um2
004   crossings, structure         cba0b0d     n/a       n/a        n/a     n/a        n/a   n/a
005   routed, GDS, whole sign-off  3015682     +111.2    0.0        +13.6   0          0     12,399 um2
006   whole sign-off, PASS         67d54e3     +60.5     0.0        +16.3   0          0     12,384 um2
007   kit update ECO, PASS         4c66dbb     +76.6     0.0        +18.2   0          0     12,428 um2
008   release, frozen, PASS        7f306dd     +60.5     0.0        +16.3   0          0     12,384 um2
008   release, kit update, PASS    7f306dd     +76.6     0.0        +18.2   0          0     12,428 um2
009   frozen, whole, PASS          2aa583c     +60.5     0.0        +16.3   0          0     12,384 um2
009   kit update, whole, PASS      2aa583c     +76.6     0.0        +18.2   0          0     12,428 um2
010   frozen, whole, PASS          d0345f4     +60.5     0.0        +16.3   0          0     12,384 um2
010   kit update, whole, PASS      d0345f4     +76.6     0.0        +18.2   0          0     12,428 um2
011   crossing ECO, whole, PASS    7ae8568     +76.6     0.0        +18.2   0          0     12,428 um2
012   function checks, bench       257588b     n/a       n/a        n/a     n/a        n/a   n/a
013   1 GHz trial, placement       b9b0ef4     -75.5     -2.221     n/a     31 (place) n/a   12,126 um2
014   1 GHz grade, routed          36b3d10     +28.2     0.0        +17.5   0          0     12,824 um2
015   1 GHz grade, whole sign-off  36b3d10     +39.2     0.0        -10.7   0          0     12,824 um2
016   1 GHz grade, PASS, recorded  ddd9e85     +48.2     0.0        +18.4   0          0     12,772 um2
017   1 GHz grade, release, PASS   5eee464     +48.2     0.0        +18.4   0          0     12,772 um2
018   reset ECO, whole, PASS       29fd036     +48.2     0.0        +18.4   0          0     12,772 um2
019   release 2.0 and 2.1, PASS    1449e0a     +48.2     0.0        +18.4   0          0     12,772 um2
020   power of release 2.0         5eee464     n/a       n/a        n/a     n/a        n/a   n/a
021   low-power grade, PASS, rec.  7a76c20     +22.5     0.0        +8.6    0          0     12,928 um2
022   release 2.2, PASS            1ab9644     +22.5     0.0        +8.6    0          0     12,928 um2
023   compact trials, routed       36876ad     +25.1     0.0        +12.5   0          0     12,672 um2
024   release 3.0 candidate, rec.  350f034     +16.0     0.0        +10.3   0          0     12,089 um2
025   release 3.0, PASS            1ae7bb0     +16.0     0.0        +10.3   0          0     12,089 um2
026   threshold copy, sign-off     c949c04     +25.5     0.0        +11.2   0          0     12,090 um2
027   port buffers kept, PASS, rec b434b50     +37.6     0.0        +12.2   0          0     12,088 um2
028   release 3.1 candidate, rec.  644b7a4     +37.1     0.0        +11.9   0          0     12,088 um2
029   release 3.1, PASS            8363b77     +37.1     0.0        +11.9   0          0     12,088 um2
===== ============================ =========== ========= ========== ======= ========== ===== ===========

Run 001 is the synthesis estimate with ideal clocks and fan-out wires.
Runs 007 to 011 (kit update and crossing ECO) are timed with the
updated kit's extraction rules. Run 011 is release 1.1, the crossing
ECO on the kit update database of release 1.0. Run 012 repeated the
function checks with the extended ``reg_reset`` run, on the databases
of run 011. Run 008 rebuilt both databases from a clean clone
and judged them at the release bars, and runs 009 and 010 did the
same with the extended bench.
Runs 013 to 017 are the 1 GHz grade at a period of 1.000 ns, on the
updated kit. Run 014's figures are the flow's own extraction, before
sign-off; runs 015 to 017 are sign-off's. Run 016 wrote the figures
that release runs compare with, and run 017 is release 2.0.
Run 018 is release 2.1, the register-port reset ECO on run 017's
layout, which changes three nets on M1 to M3 and no cell; it wrote the
figures of ``lusaka_crs_1g_reset`` to the record. Run 019 rebuilt
release 2.0 and release 2.1 from a clean clone and signed off both at
the release bars.
Run 020 measured the power of release 2.0's layout alone, before the
low-power grade. Run 021 is release 2.2, the clock-gated RTL on the
same slot, in the working tree, and it wrote the figures of
``lusaka_crs_1g_lp`` to the record. Run 022 rebuilt it from a clean
clone and signed it off at the release bars.
Runs 023 to 025 are release 3.0 on the die of 311.04 x 194.40 um. Run
023's figures are the flow's own, at the ECO stage of its attempt d;
its other attempts stopped at placement, global route or the clock
stage and are listed in its record. Run 024 signed off the candidate
in the working tree and wrote the figures of ``lusaka_crs_1g_compact``
to the record, with ``ir`` failing on the feed points that commit
0575ef2 replaced. Run 025 rebuilt the same layout from a clean clone
and signed it off at the release bars.
Runs 026 to 029 are release 3.1, the threshold copy taken at the
pins' transfer, on release 3.0's floorplan. Run 026 failed sign-off's
``electrical`` check on a port left without its buffer, run 027
signed off the layout that keeps the port buffers, and run 028 signed
off the same layout after the ECO stage gave the kept port buffers
their other-threshold twins, and wrote the record. Run 029 rebuilt it
from a clean clone and signed it off at the release bars.
Hold is not judged before the clock tree, and overflow and DRC only
after routing.
