Runs
====

Each row is one flow run of the full-size design. Timing is at the slow corner (SS)
in the `func` mode, with the project's SDC, 5% derates and 30 ps setup
uncertainty. Before the clock tree, clocks are ideal. SRAM paths rest on the
fakeram model's single typical view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - `synth-1`
     - 6489272
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 81,896
     - 17,539
     - `synth-1.rst`
   * - `place-1`
     - c1f0344
     - detailed placement
     - 0 (worst slack +61.9)
     - 0
     - +10.0 (ideal clocks)
     - not run
     - not run
     - 77,434
     - 18,784
     - `place-1.rst`
   * - `place-2`
     - 204f9f4
     - detailed placement, scan stitched
     - 0 (worst slack +65.1)
     - 0
     - -16.9 (ideal clocks, before hold repair)
     - not run
     - not run
     - 77,239
     - 18,453
     - `place-2.rst`
   * - `route-1`
     - 9d736dc
     - clock tree, global and detailed route, GDS
     - 0 (worst slack +19.7 at global route)
     - 0
     - +9.2 (global route)
     - 0
     - 0 (router)
     - 80,163
     - 18,682
     - `route-1.rst`
   * - `signoff-1`
     - 7b1b2d7
     - whole sign-off on `route-1`
     - 0 (worst slack +11.9 at SS)
     - 0
     - +0.1 (FF)
     - 0
     - 0 (deck), 1 (routing rules)
     - 80,163
     - 18,682
     - `signoff-1.rst`
   * - `eco-1`
     - bd8a936
     - routing ECO, stopped in detailed routing (DRT-1231)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `eco-1.rst`
   * - `signoff-2`
     - ff9d57d
     - whole sign-off on `route-1`, SIGNOFF OPEN
     - 0 (worst slack +11.9 at SS)
     - 0
     - +0.1 (FF)
     - 0
     - 0 (deck), 1 (routing rules, pending)
     - 80,163
     - 18,682
     - `signoff-2.rst`
   * - `balance-1`
     - 3a9280b
     - timing of `route-1`'s routed database with estimated and extracted clock wires
     - 
     - 
     - 
     - 
     - 
     - 80,163
     - 18,682
     - `balance-1.rst`
   * - `grt-2`
     - 3a9280b
     - global route of `route-1`'s tree database with the clock spacing rule
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
     - `grt-2.rst`
   * - `eco-2`
     - 3a9280b
     - routing ECO with a window around the fault, stopped (DRT-1231)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `eco-2.rst`
   * - `route-2`
     - ce665e3
     - clean checkout to detailed routing, stopped in its fourth pass
     - 0 (worst slack +16.7, global route)
     - 0
     - +14.2 (global route)
     - 0
     - 3,352 after three passes (router, unfinished)
     - 
     - 
     - `route-2.rst`
   * - `route-3`
     - d9eaf9d
     - tree and routing of `route-2`'s placement, clock spacing off M2, stopped in the first detailed pass
     - 
     - 
     - 
     - 0
     - 4,307 at 30% of the first pass
     - 
     - 
     - `route-3.rst`
   * - `route-4`
     - 21c5d67
     - as `route-3`, hold at 10 ps and the platform's layer adjustment, stopped in the first detailed pass
     - 
     - 
     - 
     - 0
     - 5,042 at 30% of the first pass
     - 
     - 
     - `route-4.rst`
   * - `route-5`
     - 6b2f46d
     - as `route-4`, double spacing on the clock trunk only, to GDS; trims on a copy
     - -0.09 (global route)
     - -0.09 (global route)
     - +5.72 (global route)
     - 0
     - 0 (router, 2 h 7 min)
     - 
     - 
     - `route-5.rst`
   * - `signoff-3`
     - 8db8acb
     - parasitics and slack on `route-5`'s final database before the ECO stage
     - 0 (worst slack +0.26 at SS)
     - 0
     - +3.74 (FF)
     - 
     - 
     - 79,530
     - 
     - `route-5.rst`
   * - `signoff-4`
     - 4f422d9
     - ECO stage with trims, views and whole sign-off on `route-5`'s build: FAIL (routing, drc, lvs, electrical)
     - 0 (worst slack +0.26 at SS)
     - 0
     - +8.01 (FF)
     - 
     - 24,758 (deck), from patches lost in extraction
     - 79,530
     - 11,539
     - `signoff-4.rst`
   * - `eco-3`
     - 244fc15
     - slew repair (4 buffers, detailed route again) and trims on `route-5`'s routed database
     - 0 (worst slack +0.25)
     - 0
     - +8.03 (FF, after the hold trim)
     - 
     - 0 (router)
     - 79,534
     - 
     - `eco-3.rst`
   * - `clean-1`
     - 4f422d9
     - clean `make signoff` from an empty build, stopped in the first detailed pass; equal to `route-5` through global route
     - 
     - 
     - 
     - 
     - 8,509 at 70% of the first pass
     - 
     - 
     - `clean-1.rst`
   * - `signoff-5`
     - 244fc15
     - whole sign-off of `eco-3`'s database with `--record`: SIGNOFF PASS
     - 0 (worst slack +0.25 at SS)
     - 0
     - +8.03 (FF)
     - 0
     - 0 (deck, routing check, router)
     - 79,534
     - 11,539
     - `signoff-5.rst`
   * - `signoff-6`
     - c27c101
     - `signoff run --release` on `signoff-5`'s build: SIGNOFF PASS (a trial, not the release)
     - 0 (worst slack +0.25 at SS)
     - 0
     - +8.03 (FF)
     - 0
     - 0
     - 79,534
     - 11,539
     - `signoff-6.rst`
   * - `clean-2`
     - 576cabb
     - clean `make signoff`, flow to GDS, ECO stage, views, whole sign-off and project checks: SIGNOFF PASS
     - 0 (worst slack +0.25 at SS)
     - 0
     - +8.03 (FF)
     - 0
     - 0 (deck, routing check, router)
     - 79,534
     - 11,539
     - `clean-2.rst`
   * - `release-1.0`
     - 576cabb
     - `signoff run --release` on `clean-2`'s build: SIGNOFF PASS; release 1.0
     - 0 (worst slack +0.25 at SS)
     - 0
     - +8.03 (FF)
     - 0
     - 0
     - 79,534
     - 11,539
     - `release-1.0.rst`
   * - `eco1-1`
     - ea92356
     - ECO 1 on `clean-2`'s final database: netlist edit and placement; routing
       of the touched nets in held copies did not converge (37 violations at best)
     - 0 (worst slack +0.25, before routing, 1.0's parasitics)
     - 0
     - not judged
     - 0 (window of the touched nets)
     - 37 (router, best attempt)
     - 79,665
     - 
     - `eco1-1.rst`
   * - `eco1-pre`
     - 7862c3c (steps by hand)
     - the first whole-die route of the ECO, signed off: SIGNOFF FAIL (slack,
       frozen without exceptions, equiv, gatesim, rtl, rebuilt, record)
     - +0.13
     - 0
     - -8.9 (FF, new shift path)
     - not judged
     - 0 (routing check)
     - 
     - 11,554
     - `eco1-1.rst`
   * - `eco1-2`
     - 1e99c5d
     - `make eco1` (1 h 27 min), views, sign-off of the ECO's database: 27 checks
       pass, slack fails (setup/func/SS -0.012 ps); project checks pass
     - -0.012
     - -0.012
     - +7.95 (flow's extraction)
     - 0 (release 1.0's global route)
     - 0 (router, routing check)
     - 
     - 
     - `eco1-1.rst`
   * - `eco1-3`
     - this record's commit
     - the stage's setup trim on `eco1-2`'s database (one cell to LVT), its views,
       overflow check and sign-off with --record: SIGNOFF PASS
     - +5.24
     - 0
     - +7.96 (FF)
     - 0 (12.64%, ECO overflow check)
     - 
     - 
     - 
     - `eco1-1.rst`
   * - `eco1-4`
     - a9d8743
     - the `BUSY` change and `scan_en` in shift: bench, coverage and mutants of the
       patched copy, control bench, cone script on a stand-in; no layout
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `eco1-4.rst`
   * - `eco1-5`
     - a9d8743
     - release 1.0's rebuild, the ECO stage on the current patch, its views, project
       checks and sign-off with --record: SIGNOFF PASS
     - +6.22
     - 0
     - +7.92 (FF)
     - 0 (12.65%, ECO overflow check)
     - 
     - 
     - 
     - `eco1-5.rst`
   * - `signoff-7`
     - 8e6ba3f
     - release 1.0's database under the current shift constraints: record failed
       on two figures, then --record: SIGNOFF PASS
     - +0.25
     - 0
     - +8.03 (FF)
     - 0
     - 
     - 
     - 
     - `signoff-7.rst`

`runs/signoff.csv` is written by `signoff run CONFIG --record` for each sign-off
configuration. The `atka_enc` rows are `signoff-7`'s (release 1.0's database under the current
shift constraints) and the `atka_enc_eco1` rows `eco1-5`'s, and later sign-off
runs compare their main figures with them.
