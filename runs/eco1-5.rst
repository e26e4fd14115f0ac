eco1-5: ECO 1 stage and sign-off with BUSY and scan_en in shift
================================================================

Release 1.1's current patch (the half-carry limit and the `BUSY` change, with
`scan_en` timed in the shift mode, `eco1-4`) laid out once on release 1.0's
final database and signed off with every project check, with the inputs of
commit a9d8743 (later commits change documents only), on 8 threads (cores 0 to
7), on a machine new to this build.

.. image:: eco1-5/routed.png
   :width: 480
   :alt: Routed layout of the variant eco1

Release 1.0's rebuild
---------------------

`make eco` from an empty build folder rebuilt release 1.0's flow and ECO stage
in 2 h 30 min 40 s at a peak of 31.8 GB (detailed routing 56 min, against 2 h 46
min in `clean-2` on the earlier machine). Every database is bit for bit
`clean-2`'s (sha1, first 20 hex digits): 1_synth e5868f5aa45ffd909a1b, 3_place
47d93514e6d42fd5a778, 4_cts c131e8f1a8c7e37ff008, 5_1_grt 6d1dc27cf32199f711b0,
5_2_route 325c491dc7218a9bb431, 6_final b7fa780b50850cb4a8f2; eco 5_4_eco
a0386eaf285489e3b7a7, 5_5_slew 10a5f7ec243efde9017b, 6_1_fill
e1c7de61f76b8d8ba6e8, 6_final c14af83a569d99fb2bf0.

ECO stage
---------

`make eco1` took 47 min 49 s at a peak of 30.8 GB (the detailed route, 31 min).

.. code-block:: text

   cones: 20 registers changed or new, 0 removed, 155 cells in their cones
   Stitched u_budget_ctrl/half_carry_held$_SDFFE_PN0P_ into chain 5 after u_coder0/request_position\[1\]$_DFF_P_, 0.0 um of chain wire added
   Stitched u_regfile/cfg_half_carry$_SDFFE_PN0P_ into chain 4 after u_regfile/cfg_wcolour\[35\]$_SDFFE_PN0P_, 1.6 um of chain wire added
   Hold: 5 buffers added
   Hold: u_regfile/cfg_half_carry$_SDFFE_PN0P_/SE 966.6 ps
   ECO 1: 162 cells added, 28 removed, 301 nets to route
   detailed route: 1380, 192, 155, 13, 0 violations
   Setup trim: worst setup 0.14 ps, worst hold 7.92 ps, target 3.0 ps
     round 1: u_estimator/_7683_ OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_L (on a path at 0.14 ps)
   Setup trim: 1 cells moved; worst setup 6.22 ps, worst hold 7.92 ps
   count_rerouted: 403 nets rerouted, 301 touched, 102 moved

flow/eco1/cones.py was restructured after this run (commit 9981160); from this
stage's dumps it writes the same patch byte for byte.

The 162 cells are the 155 of the cones, 2 scan flip-flops and 5 hold delay cells
(one data pin, four shift inputs). The 28 removed are the old cones' gates that the
edit left without loads; flow/eco1/frozen_except.py wrote them and the 2 new
flip-flops into the configuration's [frozen] exceptions.

Sign-off
--------

`signoff run signoff/atka_enc_eco1.toml --record`, 16 min 53 s, at most 12.2 GB:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        36 of 36 items passed, 216 s
   PASS  crossings    4 of 4 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  mutants      2 of 2 items passed, 324 s
   PASS  frozen       7 of 7 items passed, 403 s
   PASS  gatesim      24 of 24 items passed, 624 s
   PASS  drc          3 of 3 items passed, 944 s
   PASS  routing      6 of 6 items passed, 977 s
   PASS  rtl          6 of 6 items passed, 997 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atka_enc_eco1: 30 passed; not applicable: antenna, levels, faults, record

Goals: 162 cells added (at most 500), 28 removed (at most 382), 403 nets rerouted
(at most 722). Worst slack per mode and corner (ps), against `eco1-3` (the patch
without the `BUSY` change, with `scan_en` held in shift):

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - setup, func
     - +5.24 to +6.22 (u_lane0/out_index[3] to u_estimator/weight0[6])
     - +156.05 to +154.69
     - +215.84 to +216.73
   * - setup, shift
     - +9,005.20 to +5,711 (scan_en to u_packer/return_data[5]/SE)
     - +9,156.10 to +6,775.9
     - +9,215.80 to +7,264.5
   * - hold, func and shift
     - +25.59 to +25.59
     - +15.37 to +15.37
     - +7.96 to +7.92 (u_packer/return_data[24] to u_coder1/level_value[8]/SI)

The shift mode now times 63,886 endpoints (51,414 before), and the clock check
holds the 12,371 `clk` registers on the `scan_en` port path within 0.5 ns of the
mean arrival (worst 33 ps). A probe session on sign-off's parasitics read the
worst hold from `scan_en` at +135 ps (SS), +64 ps (TT) and +38 ps (FF), to
`u_line_buffer/head_lane0[5]/SE`; these are not sign-off's figures, which report
only the worst path of each check.

Project checks and views
------------------------

All passed on the ECO's database: layout (SLVT 24.72%, pins, keep-out), scan
shift (8 chains, 12,472 flip-flops, chains 4 and 5 at 1,768), four-state reset,
release 1.0's overflow check, the ECO's overflow check (0 at 12.65%, 1.0:
12.58%), the frozen list's own check, the views' read-back (96 arcs within 2 ps
at each corner) and tree balance (6 sessions). Each check also failed on its bad
input, as it must.

The views were written from sign-off's own extraction, one session a corner.
The LEF is byte for byte release 1.0's and `eco1-3`'s. The Liberty views differ
from `eco1-3`'s by sub-picosecond clock-tree arcs and area:

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - sha256 (first 16 hex digits)
   * - atka_enc.lef
     - 37,846
     - a0d41dc8c2dd078c
   * - atka_enc_SS.lib
     - 187,044
     - d06ad216f3338bca
   * - atka_enc_TT.lib
     - 186,680
     - b8e87a742245b24a
   * - atka_enc_FF.lib
     - 186,525
     - e3e0c303a061516b

Not run
-------

- The release run: one clean `make signoff` at the release commit from an empty
  build folder, then `signoff run --release`. This build was made step by step
  (`make eco`, then `make eco1`, then the sign-off steps by hand with
  `--record`), and its inputs were committed on the way.
- Release 1.0's sign-off with the new shift constraints (`make signoff-1.0`).
