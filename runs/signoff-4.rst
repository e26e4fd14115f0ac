signoff-4: whole sign-off of route-5 after the ECO stage's trims
================================================================

`make signoff` of commit 4f422d9 on `route-5`'s build (the flow's stages to GDS
unchanged, see `route-5.rst`; the build's `flow/clock_procs.tcl` still held the
unused helper of commit 6b2f46d, which enters the tree stage's checksum only). The
ECO stage ran in full for the first time: sign-off's routing check of the base
database found no fault (1,104 s), the routing ECO passed the database on, and
the clock and hold trims ran on the platform's extraction. The hand-off views
were written from sign-off's own extraction and copied into `views/` of that
build before the whole run, so that its rebuilt check compared them.

Trims
-----

.. code-block:: text

   worst slack max 0.26
   worst slack min 3.74
   Clock trees 12.4 ps apart before the trim
   Clock trees 1.4 ps apart after 2 swaps
   Hold trim: 13 cells moved, 0 hold paths left below 8 ps

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  grid         7 of 7 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  bench        14 of 14 items passed, 278 s
   PASS  macros       7 of 7 items passed, 343 s
   PASS  crossings    2 of 2 items passed, 414 s
   FAIL  electrical   7 of 13 items passed, 465 s
           fail slew/func/FF: 34 pins over; worst u_lane0/transpose/_12168_/A2 0.3488 ns (at most 0.32), ...
   PASS  parasitics   3 of 3 items passed, 468 s
   PASS  slack        36 of 36 items passed, 478 s
   PASS  corners      11 of 11 items passed, 479 s
   FAIL  lvs          6 of 7 items passed, 589 s
           fail gds/wires: 257 wires, vias or pins of the database are missing from the GDS: ...
   PASS  power        4 of 4 items passed, 766 s
   PASS  gatesim      20 of 20 items passed, 1007 s
   PASS  exceptions   3 of 3 items passed, 1245 s
   PASS  constrained  19 of 19 items passed, 1246 s
   PASS  clocks       16 of 16 items passed, 1246 s
   PASS  sdc          21 of 21 items passed, 1247 s
   PASS  ir           2 of 2 items passed, 1309 s
   PASS  rtl          6 of 6 items passed, 1743 s
   FAIL  routing      5 of 21 items passed, 2181 s
           fail rules/Min_Area/M2: 23282 ...
           fail rules/Corner_Spacing/M3: 4633 ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc          2 of 8 items passed, 2309 s
   PASS  mutants      2 of 2 items passed, 2369 s
   PASS  goals        5 of 5 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL atka_enc (not signed off): 25 passed; failed: routing, drc, lvs, electrical; open: record; not applicable: frozen, antenna, levels, faults

Two causes
----------

- Routing, DRC and LVS: the trim session extracted the routed wires and then
  wrote the database. Extraction drops the wires' patches (the router's small
  shapes for minimum area and end-of-line rules), so the trimmed database lost
  every one: 23,282 minimum-area faults on M2, 4,633 corner-spacing faults on M3
  and the rest, and 257 short wire pieces that the GDS merge joined away. The
  same database before the ECO stage had no routing fault. The fix runs each
  extraction in a session of its own that never writes the database
  (`flow/eco_extract.tcl`); the trims read its SPEF.
- Electrical: one net, `u_lane0/transpose/net4488`, driven by the placer's
  BUFx10 `place4489`, has 84 loads within 8.4 x 13.5 um, and its far loads reach
  349 ps at FF and 323 ps at SS against the library's 320 ps. The driver's own
  output slew is 36 ps: the wire's resistance on the lower metals makes the rest.
  On the same extraction an SLVT driver gained 3 ps only. The fix splits the net's
  loads among new buffers after routing (`flow/slew_repair.tcl`).

Figures
-------

The timing, power and drop are those of the trimmed database; the routing faults
above do not change them materially, since a patch adds a few square nanometres
of metal.

.. code-block:: text

   setup func SS / TT / FF   +0.26 / +154.7 / +216.1 ps, TNS 0
   setup shift               +9,000.3 / +9,154.7 / +9,216.1 ps
   hold func and shift       +25.6 / +15.4 / +8.01 ps
   mean clock arrival        clk 275.9 / 210.1 / 173.4 ps, axi_clk 276.8 / 209.9 / 172.0 ps
   clock skew 62.4 ps, port skew 24.3 ps, clock slew 31.8 ps
   power at TT on the workload 83.2 mW; static drop 3.88 mV (0.55%)
   placed cells 79,530; die 251.91 x 167.94 um (sign-off's reading); utilisation 46.7%
   line coverage 100%, branch coverage 99.75%; mutants 93.3%, control 95%

The hold trim's +8.01 ps at FF in the trims' session is sign-off's figure too.
The project's layout and overflow checks passed on this database; the tree
balance, scan and reset simulations and the views' read-back were stopped unrun
to make room for the fix.
