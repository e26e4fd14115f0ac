signoff-5: whole sign-off of route-5 after the slew repair and trims: SIGNOFF PASS
=================================================================================

`signoff run signoff/atka_enc.toml --record` on the ECO stage's result of `eco-3`
(commit 244fc15's scripts on `route-5`'s build), after `make handoff` wrote the
views from sign-off's own extraction and they were copied into `views/`, with the
configuration and limits of commit 244fc15; that build's signoff/pending held
only the project's tree-balance row, which no sign-off check reads. It took
29 min 32 s at a peak of 12.2 GB. The project's own checks ran beside it (`make layout-checks scan-sim
reset-sim check-views`, with the hand-off's extraction of the same database).

This is SIGNOFF PASS on a build made stage by stage, not on a clean `make
signoff`: see `clean-1.rst` for how far a clean run was shown to repeat it.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 95 s
   PASS  size         2 of 2 items passed, 108 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  structure    7 of 7 items passed, 123 s
   PASS  grid         7 of 7 items passed, 164 s
   PASS  bench        14 of 14 items passed, 218 s
   PASS  macros       7 of 7 items passed, 287 s
   PASS  coverage     3 of 3 items passed, 323 s
   PASS  crossings    2 of 2 items passed, 328 s
   PASS  equiv        6 of 6 items passed, 348 s
   PASS  parasitics   3 of 3 items passed, 434 s
   PASS  electrical   13 of 13 items passed, 435 s
   PASS  slack        36 of 36 items passed, 448 s
   PASS  corners      11 of 11 items passed, 452 s
   PASS  lvs          7 of 7 items passed, 761 s
   PASS  exceptions   3 of 3 items passed, 902 s
   PASS  constrained  19 of 19 items passed, 904 s
   PASS  clocks       16 of 16 items passed, 904 s
   PASS  sdc          21 of 21 items passed, 905 s
   PASS  power        4 of 4 items passed, 1126 s
   PASS  gatesim      20 of 20 items passed, 1266 s
   PASS  routing      6 of 6 items passed, 1431 s
   PASS  ir           2 of 2 items passed, 1524 s
   PASS  rtl          6 of 6 items passed, 1621 s
   PASS  mutants      2 of 2 items passed, 1736 s
   PASS  drc          3 of 3 items passed, 1754 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atka_enc: 29 passed; not applicable: frozen, antenna, levels, faults, record

`record` is not applicable because this run wrote runs/signoff.csv; later runs
are compared with it.

Figures
-------

.. code-block:: text

   setup func SS / TT / FF      +0.25 / +154.3 / +216.0 ps, TNS 0
   setup shift SS / TT / FF     +9,000.2 / +9,154.3 / +9,216.0 ps
   hold func and shift          +25.6 / +15.4 / +8.03 ps
   mean clock arrival (sign-off) clk 275.9 / 210.1 / 173.4 ps, axi_clk 276.8 / 209.9 / 172.0 ps
   clock skew 62.4 ps, port skew 24.3 ps, clock slew 31.8 ps
   slew, capacitance: 13 of 13 items pass (no pin over 320 ps)
   routing: 0 rule faults, 0 opens, 0 shorts; router violations 0
   DRC deck: 0 judged violations (89 of 442 windows; 71,897 markers in rules that stock blocks break too)
   LVS: 7 of 7 (metal and vias traced to the cells' pins; the kit has no LVS deck)
   static drop 3.88 mV (0.55%) with the supply at the 23 M9 pin shapes of each net
   power on the workload at TT 83.2 mW (SRAMs 53.8 mW by their model, clock 8.5 mW, leakage 1.54 mW)
   placed cells 79,534; die 251.91 x 167.94 um; utilisation 46.7%; wire 371,521 um
   lines 100%, branches 99.75%; mutants 93.3% (control 95.0%)

Project checks
--------------

.. code-block:: text

   PASS  no instance in the 30 x 30 um keep-out, fill and taps included (0 found)
   PASS  the design is routed
   PASS  no signal wire, via or pin in the 30 x 30 um keep-out (0 found)
   PASS  signal routing on M1 to M7 only, M8 and M9 left to supplies (0 nets found)
   PASS  every standard cell has a known flavour
   PASS  SLVT 24.67% of standard cells (at most 35%)
   PASS  223 signal pins on the edges that the floorplan gives them, clear of the keep-out
   PASS: the layout check failed on a copy with a fault (cell), as it must
   PASS: the layout check failed on a copy with a fault (wire), as it must
   PASS: the layout check failed on a copy with a fault (m8), as it must
   PASS  1 final congestion reports (GRT-0096) in the log
   PASS  total overflow 0 in the last report (0)
   PASS  no 'finished with congestion' message (GRT-0115, GRT-0116)
   PASS  no congestion markers after routing and repair
   PASS  1 final congestion reports (GRT-0096) in the log
   FAIL  total overflow 7 in the last report (0)
   PASS  no 'finished with congestion' message (GRT-0115, GRT-0116)
   PASS  no congestion markers after routing and repair
   PASS: the overflow check failed on a log with overflow, as it must
   PASS  clk and axi_clk mean insertion 275.9 and 276.8 ps, 0.9 ps apart (at most 10, the hold margin)
   PASS  clk and axi_clk mean insertion 275.9 and 276.8 ps, 0.9 ps apart (at most 10, the hold margin)
   PASS  clk and axi_clk mean insertion 210.1 and 209.9 ps, 0.2 ps apart (at most 10, the hold margin)
   PASS  clk and axi_clk mean insertion 210.1 and 209.9 ps, 0.2 ps apart (at most 10, the hold margin)
   PASS  clk and axi_clk mean insertion 173.4 and 172.0 ps, 1.4 ps apart (at most 10, the hold margin)
   PASS  clk and axi_clk mean insertion 173.4 and 172.0 ps, 1.4 ps apart (at most 10, the hold margin)
   scan: PASS, 8 chains, 12470 flip-flops (185 s)
   PASS: the scan shift simulation failed on a broken scan enable, as it must
   reset: PASS, 16 control outputs known for 67 cycles after reset (36 s)
   PASS: the reset simulation failed on a cut reset, as it must

The overflow check's FAIL line above is its own check run on a log with
overflow, which must fail; the PASS line after it says so. The skew script runs
in both modes, so each corner's line appears twice.

The views' read-back (`make check-views`) agreed within 2 ps on all 96 measured
arcs at SS, TT and FF, but its LEF check failed 9 items on this first run: it
held the abstract to `route-1`'s 252.720 x 168.480 um outline, so the size, the
east and north pins' edges and the obstruction areas were measured against the
wrong die. With the script corrected to the specification's outline of the
rebuilt layout (commit e493dd9), it was run again and passed; see below.

Second run of `make check-views` with the corrected script (commit e493dd9):

.. code-block:: text

   Liberty read-back at SS: all 96 arcs within 2 ps of the block
   Liberty read-back at TT: all 96 arcs within 2 ps of the block
   Liberty read-back at FF: all 96 arcs within 2 ps of the block
   PASS  size 251.910 x 167.940 um, the die of the database and the specification (251.910 x 167.940 um)
   PASS  every port of the database is a pin and no other (0 missing, 0 extra)
   PASS  every pin has the shapes and layers of its port in the database (0 differ)
   PASS  223 signal pins on the edges and layers of the specification, clear of the keep-out
   PASS  supply pin VDD is POWER on M9 (layers: M9)
   PASS  supply pin VSS is GROUND on M9 (layers: M9)
   PASS  M1 obstructed over the die outside the keep-out (41405.8 of 41405.8 um2)
   PASS  M2 obstructed over the die outside the keep-out (41405.8 of 41405.8 um2)
   PASS  M3 obstructed over the die outside the keep-out (41405.8 of 41405.8 um2)
   PASS  M4 obstructed over the die outside the keep-out (41405.8 of 41405.8 um2)
   PASS  M5 obstructed over the die outside the keep-out (41405.8 of 41405.8 um2)
   PASS  M6 obstructed over the die outside the keep-out (41405.8 of 41405.8 um2)
   PASS  M7 obstructed over the die outside the keep-out (41405.8 of 41405.8 um2)
   PASS  keep-out open on every layer that the block leaves empty there (0 closed)
   PASS  keep-out covered on every layer that the block draws on there (0 open)
   Abstract check: all passed
   Moved the setup_rising arc of sin_valid 20 ps later
   PASS: the Liberty read-back failed on a view with an arc 20 ps late, as it must
   Moved pin sin_sof 20 um north
   FAIL  every pin has the shapes and layers of its port in the database (1 differ, first sin_sof)
   PASS: the LEF check failed on a LEF with a fault (pin), as it must
   Covered the keep-out on M4
   FAIL  keep-out open on every layer that the block leaves empty there (1 closed, first M4)
   PASS: the LEF check failed on a LEF with a fault (keepout), as it must
