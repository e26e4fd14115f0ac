release-1.0: release 1.0 of atka_enc, commit 576cabb
=====================================================

Release 1.0 is commit 576cabb. At that commit, from a clean checkout:

- `make signoff` gave SIGNOFF PASS with every project check passing (`clean-2`);
- `make handoff`, which `make signoff` runs before its sign-off run, built the
  package below from that build's database and sign-off's own extraction of it;
- `signoff run signoff/atka_enc.toml --release` passed on that build.

The release run was made from a second clean clone of commit 576cabb whose build
folder was `clean-2`'s, on 7 cores beside `clean-2`'s own sign-off run and
project checks, into a folder of its own. It took 43 min 55 s (13:58 to 14:42 UTC) at a peak of
12.1 GB.

Release bars
------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 85 s
   PASS  size         2 of 2 items passed, 92 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  structure    7 of 7 items passed, 108 s
   PASS  grid         7 of 7 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 295 s
   PASS  macros       7 of 7 items passed, 351 s
   PASS  bench        14 of 14 items passed, 424 s
   PASS  crossings    2 of 2 items passed, 446 s
   PASS  parasitics   3 of 3 items passed, 645 s
   PASS  electrical   13 of 13 items passed, 645 s
   PASS  slack        36 of 36 items passed, 658 s
   PASS  corners      11 of 11 items passed, 658 s
   PASS  lvs          7 of 7 items passed, 702 s
   PASS  coverage     3 of 3 items passed, 1001 s
   PASS  power        4 of 4 items passed, 1566 s
   PASS  gatesim      20 of 20 items passed, 1684 s
   PASS  exceptions   3 of 3 items passed, 1972 s
   PASS  constrained  19 of 19 items passed, 1973 s
   PASS  clocks       16 of 16 items passed, 1973 s
   PASS  sdc          21 of 21 items passed, 1973 s
   PASS  routing      6 of 6 items passed, 1980 s
   PASS  ir           2 of 2 items passed, 2128 s
   PASS  rtl          6 of 6 items passed, 2202 s
   PASS  drc          3 of 3 items passed, 2559 s
   PASS  mutants      2 of 2 items passed, 2619 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS atka_enc: 30 passed; not applicable: frozen, antenna, levels, faults

At a release only the design's own bench counts, so the coder 0 clock gate held
open (survivor 15, caught by the extra clock-gate bench only) survives there: 27
of 30 caught (90%) and 19 of 20 in control, against bars of 26 of 30 and 14 of 20,
as in `signoff-6`. `record` compared the run's 17 main figures with runs/signoff.csv
of `signoff-5` and found each within 2%; `rebuilt` found the committed LEF and
Liberty views equal to the ones that `clean-2` built.

.. code-block:: text

   note: survivor 5 (all): rtl/atka_rate_candidate.sv:37: bit 0 of the value after 'length = 4'(b + 1);' stuck at 1, in the logic of u_estimator.g_candidate[3].lane0.length (Yosys's $mux, pin Y, bit 0 of 2)
   note: survivor 15 (all): rtl/atka_clock_gate.sv:10: cb_l0.sram_even.test_mode inverted at pin SE of u_coder0_gate.icg
   note: survivor 21 (all): rtl/atka_coef_buffer.sv:64: cb_l0.coef_valid stuck at 1 in 'coef_valid && coef_index[1:0] == 2'd3', in the logic of cb_l0.word_done
   note: survivor 101 (control): rtl/atka_coder.sv:112: core_rst_n stuck at 1 as the condition of 'stage_valid <= '0;', in the logic of u_coder1.stage_valid

Package
-------

Written by `make handoff` into build/handoff of `clean-2`. The LEF and the three
Liberty views are committed under `views/` and are byte for byte the files
below (`rebuilt` check, and `cmp`); the GDS, netlist, SPEF and SDC are not
committed and are rebuilt by `make signoff`. sha256 sums in full:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - sha256
   * - atka_enc.gds
     - 120,158,018
     - 1c99249a22a6da2abde1538ffe5badcbd0058fb20aaaaed180ac157dc3a3bb95
   * - atka_enc.lef
     - 37,846
     - a0d41dc8c2dd078c07cef246436d6e5509c31c26d9e824bb21308303abdcc26e
   * - atka_enc_SS.lib
     - 187,044
     - 8c0101c37fa6195e326fa5150c08b59a4464df1e1632ada33417fac34b54ed23
   * - atka_enc_TT.lib
     - 186,680
     - 1e313cb68bc79695c2e24bfb2478ab847ff4ebcf0611c63667d3011e69761701
   * - atka_enc_FF.lib
     - 186,525
     - e594b73009f2218addc79ab21c09802f5e38f31bf36389325f5515267ce66dca
   * - atka_enc.v
     - 21,693,598
     - 6e898e1c063a480cdae9d6495351c3043726ec251dd0677dbf71ef07dcc56675
   * - atka_enc_SS.spef
     - 118,652,860
     - 6175c2a55eb98f3474cf4336a401f6cebfceae8c63a49dd2e619f2dac938697f
   * - atka_enc_TT.spef
     - 118,652,860
     - 6175c2a55eb98f3474cf4336a401f6cebfceae8c63a49dd2e619f2dac938697f
   * - atka_enc_FF.spef
     - 118,652,860
     - 6175c2a55eb98f3474cf4336a401f6cebfceae8c63a49dd2e619f2dac938697f
   * - atka_enc_func.sdc
     - 3,677
     - 2440151f47f310c27ac15c68bd5acacdf9fd3e23f637e22c29ff6f2e8306fd04
   * - atka_enc_shift.sdc
     - 2,725
     - 748d2617e543627b4a677757dfa0466908bbfe7f79c162a92fdbdaf1eab587fb

The three SPEF files are the same file: the kit has one set of extraction rules,
so sign-off's extraction gives the same wires at SS, TT and FF (see the
integration notes, Views).

Read-back
---------

`make check-views`, run by `make signoff` on `clean-2`'s database:

.. code-block:: text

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

Each FAIL line is the check's own run on a bad view, which must fail; the PASS
line after it says so.
