signoff-6: the release bars on signoff-5's database
===================================================

`signoff run signoff/atka_enc.toml --release` from a clean clone of commit c27c101
whose build folder was `route-5`'s (the database of `eco-3`, the views of
`signoff-5`), on 5 cores beside CI. It took 57 min 15 s at a peak of 12.2 GB. It is
a trial of the release bars on this build, not release 1.0: the build was made
stage by stage, and the release waits for a clean `make signoff`.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 79 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  grid         7 of 7 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 531 s
   PASS  lvs          7 of 7 items passed, 535 s
   PASS  electrical   13 of 13 items passed, 736 s
   PASS  parasitics   3 of 3 items passed, 745 s
   PASS  slack        36 of 36 items passed, 748 s
   PASS  corners      11 of 11 items passed, 748 s
   PASS  coverage     3 of 3 items passed, 1192 s
   PASS  crossings    2 of 2 items passed, 1218 s
   PASS  macros       7 of 7 items passed, 1356 s
   PASS  bench        14 of 14 items passed, 1433 s
   PASS  exceptions   3 of 3 items passed, 1511 s
   PASS  constrained  19 of 19 items passed, 1512 s
   PASS  clocks       16 of 16 items passed, 1513 s
   PASS  sdc          21 of 21 items passed, 1515 s
   PASS  power        4 of 4 items passed, 1732 s
   PASS  routing      6 of 6 items passed, 2225 s
   PASS  ir           2 of 2 items passed, 2370 s
   PASS  gatesim      20 of 20 items passed, 2440 s
   PASS  rtl          6 of 6 items passed, 2461 s
   PASS  drc          3 of 3 items passed, 3321 s
   PASS  mutants      2 of 2 items passed, 3422 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS atka_enc: 30 passed; not applicable: frozen, antenna, levels, faults

At a release only the design's own bench counts, so the coder 0 clock gate held
open survives there (caught by the extra clock-gate bench only): 27 of 30 caught
(90%) and 19 of 20 in control, against bars of 26 of 30 and 14 of 20. `record` compared the run's 17 main
figures with runs/signoff.csv of `signoff-5` and found each within 2%.

.. code-block:: text

   note: survivor 5 (all): rtl/atka_rate_candidate.sv:37: bit 0 of the value after 'length = 4'(b + 1);' stuck at 1, in the logic of u_estimator.g_candidate[3].lane0.length (Yosys's $mux, pin Y, bit 0 of 2)
   note: survivor 15 (all): rtl/atka_clock_gate.sv:10: cb_l0.sram_even.test_mode inverted at pin SE of u_coder0_gate.icg
   note: survivor 21 (all): rtl/atka_coef_buffer.sv:64: cb_l0.coef_valid stuck at 1 in 'coef_valid && coef_index[1:0] == 2'd3', in the logic of cb_l0.word_done
   note: survivor 101 (control): rtl/atka_coder.sv:112: core_rst_n stuck at 1 as the condition of 'stage_valid <= '0;', in the logic of u_coder1.stage_valid
