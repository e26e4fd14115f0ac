clean-2: clean make signoff of commit 576cabb: SIGNOFF PASS
============================================================

`make signoff` of a clean clone of commit 576cabb with an empty build folder, 8
threads pinned to 8 cores (`taskset -c 0-7 make signoff NUM_CORES=8`), on
committed files only. It ran the flow to GDS, the ECO
stage, the hand-off views, the whole `signoff run signoff/atka_enc.toml` in both
modes at SS, TT and FF, and the project's checks. It took 7 h 3 min 51 s from
08:03:27 to 15:07:19 UTC, at a peak of 33.6 GB (`/usr/bin/time -v`, the largest
process: a detailed route), and exited with status 0.

The same build then passed the release bars (`release-1.0.rst`).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 4 min 26 s
     - 0.9 GB
   * - floorplan, grid
     - 1 min 41 s
     - 1.1 GB
   * - placement, scan stitch
     - 18 min 21 s
     - 1.9 GB
   * - clock tree
     - 5 min 43 s
     - 2.1 GB
   * - global route
     - 12 min 37 s
     - 2.8 GB
   * - detailed route
     - 2 h 45 min 42 s
     - 31.1 GB
   * - fill, final report, GDS
     - 8 min 36 s
     - 3.3 GB
   * - ECO stage: sign-off's routing check (0 faults) and routing ECO (nothing to route)
     - 20 min
     - 
   * - ECO stage: extraction
     - 4 min
     - 
   * - ECO stage: slew repair (4 buffers, net u_lane0/transpose/net4488), routed again
     - 1 h 25 min
     - 32.8 GB (router's figure)
   * - ECO stage: extraction, clock and hold trims (13 cells), final report, GDS
     - 14 min
     - 3.4 GB

Detailed routing took 2 h 46 min here against 2 h 16 min in `route-5`, with the
same passes and violation counts (24,883, 2,631, 1,593, 28, 6, 6, 0) and the same
result: the machine ran the same work more slowly (70,945 s of user time against
60,115 s).

Repeatability
-------------

Every database of the flow and of the ECO stage is bit for bit equal to the one
that the stage-by-stage build gave (`route-5` to the GDS, `eco-3` for the ECO
stage), so the figures of `signoff-5`, which judged that database, are this
run's too, and the committed views equal the ones that this run built (the
`rebuilt` check). sha1 sums, first 20 hex digits:

.. list-table::
   :header-rows: 1

   * - Database
     - clean-2
     - stage-by-stage build
   * - 1_synth.odb (base)
     - e5868f5aa45ffd909a1b
     - e5868f5aa45ffd909a1b
   * - 3_place.odb (base)
     - 47d93514e6d42fd5a778
     - 47d93514e6d42fd5a778
   * - 4_cts.odb (base)
     - c131e8f1a8c7e37ff008
     - c131e8f1a8c7e37ff008
   * - 5_1_grt.odb (base)
     - 6d1dc27cf32199f711b0
     - 6d1dc27cf32199f711b0
   * - 5_2_route.odb (base)
     - 325c491dc7218a9bb431
     - 325c491dc7218a9bb431
   * - 6_final.odb (base)
     - b7fa780b50850cb4a8f2
     - b7fa780b50850cb4a8f2
   * - 5_4_eco.odb (eco)
     - a0386eaf285489e3b7a7
     - a0386eaf285489e3b7a7
   * - 5_5_slew.odb (eco)
     - 10a5f7ec243efde9017b
     - 10a5f7ec243efde9017b
   * - 6_1_fill.odb (eco)
     - e1c7de61f76b8d8ba6e8
     - e1c7de61f76b8d8ba6e8
   * - 6_final.odb (eco)
     - c14af83a569d99fb2bf0
     - c14af83a569d99fb2bf0

Verdict
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 83 s
   PASS  size         2 of 2 items passed, 92 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 115 s
   PASS  grid         7 of 7 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  bench        14 of 14 items passed, 380 s
   PASS  macros       7 of 7 items passed, 395 s
   PASS  electrical   13 of 13 items passed, 396 s
   PASS  parasitics   3 of 3 items passed, 404 s
   PASS  corners      11 of 11 items passed, 413 s
   PASS  slack        36 of 36 items passed, 413 s
   PASS  crossings    2 of 2 items passed, 516 s
   PASS  coverage     3 of 3 items passed, 532 s
   PASS  lvs          7 of 7 items passed, 707 s
   PASS  exceptions   3 of 3 items passed, 931 s
   PASS  constrained  19 of 19 items passed, 932 s
   PASS  clocks       16 of 16 items passed, 933 s
   PASS  sdc          21 of 21 items passed, 933 s
   PASS  power        4 of 4 items passed, 1181 s
   PASS  gatesim      20 of 20 items passed, 1426 s
   PASS  routing      6 of 6 items passed, 1975 s
   PASS  ir           2 of 2 items passed, 2052 s
   PASS  rtl          6 of 6 items passed, 2104 s
   PASS  drc          3 of 3 items passed, 2247 s
   PASS  mutants      2 of 2 items passed, 2326 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS atka_enc: 30 passed; not applicable: frozen, antenna, levels, faults

`record` compared the run's 17 main figures with runs/signoff.csv of `signoff-5`
and found each within 2%. All 94 figures of the run's report equal those of
`signoff-5`'s report, except the bench's simulation time (1.31 s against 1.48 s).
Three mutants survive, as in `signoff-5` (the README gives why no test inside the
specification sees them).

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

Run by `make signoff` after the sign-off run, on the ECO stage's database:

.. code-block:: text

   PASS  no instance in the 30 x 30 um keep-out, fill and taps included (0 found)
   PASS  the design is routed
   PASS  no signal wire, via or pin in the 30 x 30 um keep-out (0 found)
   PASS  signal routing on M1 to M7 only, M8 and M9 left to supplies (0 nets found)
   PASS  every standard cell has a known flavour
   PASS  SLVT 24.67% of standard cells (at most 35%)
   PASS  223 signal pins on the edges that the floorplan gives them, clear of the keep-out
   Moved _15_ into the keep-out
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
   PASS  every cell with signal pins has a Liberty view at SS (0 missing)
   PASS  every register clock pin has a clock arrival (0 without)
   PASS  10 SRAM clock pins (10)
   PASS  clk and axi_clk mean insertion 275.9 and 276.8 ps, 0.9 ps apart (at most 10, the hold margin)
   PASS  every cell with signal pins has a Liberty view at SS (0 missing)
   PASS  every register clock pin has a clock arrival (0 without)
   PASS  10 SRAM clock pins (10)
   PASS  clk and axi_clk mean insertion 275.9 and 276.8 ps, 0.9 ps apart (at most 10, the hold margin)
   PASS  every cell with signal pins has a Liberty view at TT (0 missing)
   PASS  every register clock pin has a clock arrival (0 without)
   PASS  10 SRAM clock pins (10)
   PASS  clk and axi_clk mean insertion 210.1 and 209.9 ps, 0.2 ps apart (at most 10, the hold margin)
   PASS  every cell with signal pins has a Liberty view at TT (0 missing)
   PASS  every register clock pin has a clock arrival (0 without)
   PASS  10 SRAM clock pins (10)
   PASS  clk and axi_clk mean insertion 210.1 and 209.9 ps, 0.2 ps apart (at most 10, the hold margin)
   PASS  every cell with signal pins has a Liberty view at FF (0 missing)
   PASS  every register clock pin has a clock arrival (0 without)
   PASS  10 SRAM clock pins (10)
   PASS  clk and axi_clk mean insertion 173.4 and 172.0 ps, 1.4 ps apart (at most 10, the hold margin)
   PASS  every cell with signal pins has a Liberty view at FF (0 missing)
   PASS  every register clock pin has a clock arrival (0 without)
   PASS  10 SRAM clock pins (10)
   PASS  clk and axi_clk mean insertion 173.4 and 172.0 ps, 1.4 ps apart (at most 10, the hold margin)
   scan: PASS, 8 chains, 12470 flip-flops (225 s)
   scan: FAIL, 1 of 8 chains differ, 1 structural faults (192 s)
   PASS: the scan shift simulation failed on a broken scan enable, as it must
   reset: PASS, 16 control outputs known for 67 cycles after reset (30 s)
   reset: FAIL, 1 of 16 control outputs unknown after reset (41 s)
   PASS: the reset simulation failed on a cut reset, as it must
   Liberty read-back at SS
   Liberty read-back at SS: all 96 arcs within 2 ps of the block
   Liberty read-back at TT
   Liberty read-back at TT: all 96 arcs within 2 ps of the block
   Liberty read-back at FF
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

Each FAIL line above is a check's own run on a bad input, which must fail; the
PASS line after it says so. The skew script runs in both modes, so each corner's
lines appear twice. The project checks took 29 minutes.
