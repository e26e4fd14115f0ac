eco1-1: the half-carry limit as an ECO on release 1.0's final database
=======================================================================

ECO 1 adds `HALF_CARRY` (`BUDGET` bit 15) on release 1.0's routed database, the
`eco` variant's `6_final.odb` of `clean-2`'s build (commit 576cabb), and writes the
flow variant `eco1` (`make eco1`). Release 1.0's databases are read and never
written. The patched RTL is synthesized with 1.0's settings (`make eco1-synth`).

Changed registers
-----------------

Yosys restructures logic well away from a change (the transposes, the DCT passes
and a coder came out different from release 1.0 although their RTL is the same),
so flow/eco1/cones.py compares the two synthesized netlists by function: both are
cut at registers, clock gates, SRAMs and ports and simulated on the same 16,384
random values there. Eighteen registers differ or are new, exactly those that the
RTL change names:

.. code-block:: text

   changed  u_budget_ctrl/carry[0..14]$_SDFFE_PN0P_
   new      u_budget_ctrl/half_carry_held$_SDFFE_PN0P_
   new      u_regfile/cfg_half_carry$_SDFFE_PN0P_
   changed  u_regfile/read_data[15]$_DFF_P_

Each changed register's fan-in cone is copied from the patched netlist, and a cone
stops at any signal that release 1.0's netlist already has with the same values,
on a net that the routed database still holds.

Size of the patch
-----------------

.. list-table::
   :header-rows: 1

   * - RTL of the limit
     - Cells copied
     - Setup to `carry` before routing (SS)
     - Outcome
   * - limit in the carry arithmetic (over_half beside over)
     - 755
     - not measured
     - routing did not converge: 5,533, 2,395 and 2,101 violations after three
       passes of 6 minutes over the whole die; 5,000, 1,501 and 1,153 with the
       routing window, padding and nearby nets free
   * - limiter module on the carry's next state, compare on that state
     - 148
     - +7.6 ps (1.0: +266 ps)
     - compare of 15 bits after the late next state
   * - limiter module deciding from the registers (carry + ceil(budget / 2)
       against the charge)
     - 449
     - +80 ps
     - the adder and compare of 17 bits synthesize to 376 cells
   * - limiter module deciding from the remainder (kept)
     - 146
     - +67.9 ps
     - 15 of the remainder's 17 bits are release 1.0 nets

In release 1.0's netlist the carry's next value before its reset and hold exists
as no net (a search of every net's values found none), so a limit written inside
the carry arithmetic copies the whole subtractor. The kept form puts the limit in a
module of its own (rtl/atka_carry_limit.sv in the patch), fed with the carry's next
state and the remainder, both of which release 1.0's netlist holds.

Estimate for the goals
----------------------

Written before the first sign-off run of the ECO configuration, from the netlist
edit of the kept form: 149 cells added (146 copied, 2 new flip-flops, 1 hold delay
cell), 18 cells swept, 173 filler cells under the new cells, and 261 nets whose pins
changed. With new fillers in the gaps estimated at 100 and nets moved beside the new
cells at 100:

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal (twice)
   * - cells_added
     - 250
     - 500
   * - cells_removed
     - 191
     - 382
   * - nets_rerouted
     - 361
     - 722

Edit and placement
------------------

`flow/eco1/apply.tcl` on the kept form, 8 threads, in `make eco1` of commit
7862c3c (about 2 minutes with the incremental global route):

.. code-block:: text

   cones: 18 registers changed or new, 0 removed, 146 cells in their cones
   ECO 1 patch: 18 registers, 146 cells, 561 connections
   Removed 132905 filler cells
   Swept 18 cells left without loads
   Clocked u_budget_ctrl/half_carry_held$_SDFFE_PN0P_ from leaf clknet_leaf_63_clk_regs of u_budget_ctrl/latency\[0\]$_SDFFE_PN0P_, 7.4 um away
   Clocked u_regfile/cfg_half_carry$_SDFFE_PN0P_ from leaf clknet_leaf_132_clk_regs of u_regfile/cfg_wcolour\[222\]$_SDFFE_PN0P_, 1.7 um away
   Stitched u_budget_ctrl/half_carry_held$_SDFFE_PN0P_ into chain 5 after u_coder0/request_position\[1\]$_DFF_P_, 0.0 um of chain wire added
   Stitched u_regfile/cfg_half_carry$_SDFFE_PN0P_ into chain 4 after u_regfile/cfg_wcolour\[214\]$_SDFFE_PN0P_, 2.3 um of chain wire added
   Hold: u_regfile/cfg_half_carry$_SDFFE_PN0P_/D at -1.3 ps, buffer eco1_hold_18464 added
   Hold: u_budget_ctrl/half_carry_held$_SDFFE_PN0P_/SI at 2.8 ps, buffer eco1_hold_28465 added
   Hold: u_coder0/request_position\[3\]$_DFF_P_/SI at -23.6 ps, buffer eco1_hold_38466 added
   Hold: u_regfile/cfg_wcolour\[150\]$_SDFFE_PN0P_/SI at 10.6 ps, buffer eco1_hold_48467 added
   Hold: 4 buffers added
   Placed 152 new cells, at most 9.2 um from their estimates
   worst slack max 0.25
   worst slack min 8.03
   ECO 1: 152 cells added, 18 removed, 264 nets to route

Timing here is on release 1.0's extracted parasitics with the new nets unloaded
(short, so pessimistic for hold). The worst setup is release 1.0's port path
(+0.25 ps); the worst to a changed register is +67.9 ps at SS (`carry[7]`). Hold
is repaired to 15 ps at the changed registers' data pins and at the shift inputs
of each new flip-flop and of the flip-flop after it on its chain: after the
four delay cells every one of them is at +18.2 ps or more, and the worst hold
over the block is release 1.0's +8.03 ps. An earlier form repaired only the data
pins: the whole-block figure then read -23.61 ps, and a sign-off run of that
form's routed database (`eco1-pre` below) found the path, from the new
`half_carry_held` to the shift input of `request_position[3]`, 3.9 ps short at SS,
5.6 at TT and 8.9 at FF in both modes.

The flip-flop `half_carry_held` takes a leaf 7.4 um away, since no flip-flop
beside it is on a `clk` leaf nearer; the tree balance check on the ECO's database
judges its insertion delay.

New cells take the names of the patched netlist, except that the levels below
the deepest module instance that the database has are joined with '_'
(`u_budget_ctrl/u_carry_limit_eco1_160` for `u_budget_ctrl/u_carry_limit/eco1_160`):
with the path through the limiter, which the database has no module instance of,
the timer found none of its 93 cells or 128 nets when it read the parasitics of
`eco1-pre`.

Routing
-------

Attempts 1 to 5: a held copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first five attempts routed in a DEF copy of the edited database (an
earlier form of the stage, in this record's history before commit 7862c3c) in
which every untouched net was a special net with fixed shapes, cut to a window
of 10 um around the touched nets' pins (136 x 85 um; 51,252 cells outside it
dropped). Pin access took about 2.5 minutes there. The new wires were to be
spliced back into the edited database.

.. list-table::
   :header-rows: 1

   * - Attempt (261 touched nets)
     - Nets left free
     - Violations after passes 0, 1, 2 and the last seen
   * - every other net held
     - 0
     - 1,145, 192, 143; 37 after pass 12
   * - nets with wires on M1 to M3 within 1 um of a new cell free
     - 2,004
     - 1,756 after pass 0 (stopped)
   * - nets with wires on M1, M2 or V1 over a new cell free
     - 221
     - 1,367, 238; 155 after pass 7
   * - every other net held, the held nets of the first attempt's last
       violations free
     - 23
     - 1,259, 185, 174; 91 after pass 6 (stopped)
   * - as the third, with the held nets of its last violations free too
     - 258
     - 1,367, 341, 245; 157 after pass 10 (stopped)

The violations that stayed with every net held were shorts and end-of-line
spacing on M2 between a held wire and a new cell's pin or its first wire:

.. code-block:: text

   Short | srcs: net:net6052 net:u_budget_ctrl/eco1_net_budget_held_12 | (206.1850, 63.0180) - (206.2310, 63.0360) on Layer M2
   Short | srcs: net:u_budget_ctrl/_0808_ net:u_budget_ctrl/u_carry_limit/eco1_net_022 | (198.3550, 63.0900) - (198.3920, 63.1080) on Layer M2

A held wire that crosses a new cell leaves its pins no way up, and a held net
cannot move; freeing nets in rounds only moved the conflict outwards.

Attempts 6 to 9: the router's own ECO mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run on a database whose other nets are routed, the detailed router keeps their
wires as its starting point and moves one only where a marker needs it, which
is what the held copy could not do.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Copy
     - Outcome
   * - 6: whole die, touched nets' guides from an incremental global route
       started in the routing session (pins taken off and put back)
     - the edited database
     - 1,048, 31 and 0 violations after passes 0 to 2 (detailed route 60 min,
       8 threads, 30.6 GB); but the global router had given no new guides: it
       reroutes only nets whose pins change between its start and its end, so
       the 149 new nets had none and stayed open (the stage's check stopped it)
   * - 7, 8: a window, every net with a wire in it ordinary, every other net
       fixed shapes (31,737 nets free, 48,346 held)
     - 136 x 85 um
     - 1,093 and 111 violations after passes 0 and 1, then a pin without an
       access point (DRT-1231) on a free net that the router had ripped up; a
       second attempt with that net routed again from the start stopped at another
       (81 violations after pass 1). Held wires also gave end-of-line keep-out
       markers against free wires beside them that the whole die did not show
   * - 9: a sparse copy: every net with a wire near a touched net's pins kept
       whole, with every cell on it; everything else dropped (35,804 cells and
       31,138 nets kept)
     - 261 boxes
     - pass 0 not done after 15 minutes on 7 threads at 17.3 GB, slower than the
       whole die beside it; stopped to leave memory to the whole-die attempt
   * - 10: whole die, the incremental global route wrapped around the edit in
       flow/eco1/apply.tcl, as the stage now does
     - the edited database
     - the trial of commit 7862c3c's scripts run step by step: 1,196, 196, 163,
       7, 1 and 0 violations after passes 0 to 5 (detailed route 60 min); its
       sign-off is `eco1-pre` below. Then `make eco1` of commit 1e99c5d
       (`eco1-2`): 1,220, 187, 162, 6 and 0

The ECO stage (`eco1-2`)
------------------------

`make eco1` of commit 1e99c5d on `clean-2`'s build, 8 threads, started alone
and joined after an hour by a CI run on the other seven cores:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - synthesis of the patched RTL (up to date), the three dumps and the cone
       comparison
     - 42 s
   * - netlist edit, hold repair, placement and incremental global route
       (flow/eco1/apply.tcl)
     - about 2 min
   * - detailed route in the router's ECO mode (flow/eco1/route.tcl): pin access,
       then 1,220, 187, 162, 6 and 0 violations after passes 0 to 4
     - 1 h 15 min (the router 1 h 5 min, at 30.3 GB)
   * - fill (flow/eco1/finish.tcl: 132,734 of release 1.0's fillers put back, 171
       under new cells), the platform's final report, the GDS merge, and the count
       of rerouted nets
     - 9 min
   * - in all
     - 1 h 26 min 50 s, at most 31.0 GB

The stage's own counts: 151 cells added (145 copied, 2 flip-flops, 4 hold delay
cells), 18 removed, 263 touched nets, and 354 nets whose wires differ from
release 1.0's (flow/eco1/count_rerouted.py): the 263 touched ones and 91 others
that the router moved.

The issue asked for a stage of about 40 minutes. This one takes 1 h 27 min, since
the router's ECO mode visits the whole die in every pass (28 and 29 minutes for
passes 0 and 1, whatever the size of the change). The copies that routed only a
window (attempts 1 to 5, 7 to 9) were quicker a pass but did not converge or were
not quicker in the end, as the table above shows.

Sign-off of the stage's database (`eco1-2`) and the setup trim (`eco1-3`)
-------------------------------------------------------------------------

`signoff run signoff/atka_enc_eco1.toml --record` on `eco1-2`'s database, with
the views of `make handoff-eco1` (8 min 35 s; the LEF equals release 1.0's byte
for byte) and the project's checks beside it: 27 checks ran to their end before the run was stopped to give
its cores to the trimmed database's run (the DRC deck, mutants, goals and
record had not run):

.. code-block:: text

   PASS  rebuilt 4/4, lock, placement 4/4, size, structure 7/7, design 14/14, bench 16/16,
         parasitics 3/3, electrical 13/13, corners 11/11, equiv 6/6, grid 7/7, crossings 2/2,
         coverage 3/3, macros 7/7, frozen 7/7 (except allows 2 clock_tree and 18 placement
         changes), exceptions 3/3, constrained 19/19, clocks 16/16, sdc 21/21, lvs 7/7,
         power 4/4, gatesim 24/24, ir 2/2, routing 6/6, rtl 6/6
   FAIL  slack 35/36: setup/func/SS -0.012 ps, u_lane0/out_index[4]$_SDFFE_PN0P_/QN to u_estimator/weight0[4]$_DFF_P_/D
   N/A   antenna (the kit has no antenna rules)

The project's checks on the same database, beside it (`make checks-eco1`,
`make check-views-eco1`, `make clock-skew`), all exited 0: layout (keep-out, M1
to M7, SLVT 24.71%, 223 pins on their edges, each with its failing copy), scan
shift through all eight chains (chains 4 and 5 at 1,768 flip-flops, one more than
in release 1.0, the other six as before), the four-state reset, release 1.0's
overflow, the views' read-back at SS, TT and FF and the tree balance. The ECO's
own overflow check in that run read a global route that routed nothing (total
wirelength 0 um: the router leaves a net with a wire alone), so its pass showed
nothing; flow/eco1/grt_check.tcl now takes the wires off in its session and fails
on a net without a route, and was run again on the trimmed database (`eco1-3`).

Its one failure is setup at SS in `func`: -0.012 ps on release 1.0's own worst
path (`u_lane0/out_index[4]` to `u_estimator/weight0[4]`), which was +0.25 ps
in release 1.0 and which no ECO cell is on; the wires that the router moved
beside it changed its parasitics. The flow's extraction (flow/eco_extract.tcl)
read the same -0.01 ps. The stage now ends with a setup trim
(flow/eco1/setup_trim.tcl, `ECO1_SETUP_TARGET` 3 ps, hold floor 5 ps): every
path below the target at the slow corner gets one data-path cell moved to the
next faster flavour of the same layout, so the wires stay and only the GDS
changes. On `eco1-2`'s database (`eco1-3`, the trim's steps run by hand in the
variant `eco1t`) it moved one cell:

.. code-block:: text

   Setup trim: worst setup -0.01 ps, worst hold 7.95 ps, target 3.0 ps
     round 1: u_estimator/_7683_ OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_L (on a path at -0.01 ps)
   Setup trim: 1 cells moved; worst setup 5.24 ps, worst hold 7.95 ps

The trimmed database's views (make handoff of the variant `eco1t` with sign-off's
own extraction) are byte for byte those of `eco1-2`, since the moved cell is on
a path between two registers: views/1.1 holds them. Its overflow check
(flow/eco1/grt_check.tcl, all 80,346 nets' wires off in the session, then
scripts/check_overflow.py): usage 12.64% (release 1.0: 12.58%), overflow 0 on
every layer, every net with two pins or more routed.

`signoff run signoff/atka_enc_eco1.toml -D variant=eco1t --record` on the
trimmed database: the run ended:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 115 s
   PASS  size         2 of 2 items passed, 145 s
   PASS  structure    7 of 7 items passed, 166 s
   PASS  bench        16 of 16 items passed, 207 s
   PASS  design       14 of 14 items passed, 215 s
   PASS  grid         7 of 7 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 405 s
   PASS  macros       7 of 7 items passed, 433 s
   PASS  equiv        6 of 6 items passed, 449 s
   PASS  crossings    2 of 2 items passed, 554 s
   PASS  electrical   13 of 13 items passed, 598 s
   PASS  parasitics   3 of 3 items passed, 606 s
   PASS  slack        36 of 36 items passed, 622 s
   PASS  corners      11 of 11 items passed, 624 s
   PASS  frozen       7 of 7 items passed, 712 s
   PASS  gatesim      24 of 24 items passed, 996 s
   PASS  lvs          7 of 7 items passed, 1057 s
   PASS  power        4 of 4 items passed, 1133 s
   PASS  mutants      2 of 2 items passed, 1139 s
   PASS  exceptions   3 of 3 items passed, 1186 s
   PASS  constrained  19 of 19 items passed, 1188 s
   PASS  clocks       16 of 16 items passed, 1188 s
   PASS  sdc          21 of 21 items passed, 1189 s
   PASS  ir           2 of 2 items passed, 1473 s
   PASS  rtl          6 of 6 items passed, 1654 s
   PASS  drc          3 of 3 items passed, 1667 s
   PASS  routing      6 of 6 items passed, 1759 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atka_enc_eco1: 30 passed; not applicable: antenna, levels, faults, record


Its frozen figures: cells_added 151, cells_removed 18, cells_resized 1, cells_moved
0, nets_rerouted 354 (goals 500, 382 and 722). Worst setup +5.243 ps, worst hold
+7.955 ps. Setup and hold per mode and corner, release 1.0 (`clean-2`'s sign-off
report) before and `eco1-3` after (scripts/slack_table.py on the two reports):

.. list-table::
   :header-rows: 1

   * - Check, mode, corner
     - Before (ps)
     - After (ps)
     - Worst path after
   * - setup/func/SS
     - +0.25
     - +5.24
     - u_lane0/out_index[3]$_SDFFE_PN0P_/QN to u_estimator/weight0[6]$_DFF_P_/D
   * - setup/func/TT
     - +154.30
     - +156.05
     - cout_ready to u_packer/skid_data[62]$_DFFE_PP_/D
   * - setup/func/FF
     - +215.96
     - +215.84
     - cout_ready to u_packer/skid_data[62]$_DFFE_PP_/D
   * - setup/shift/SS
     - +9000.20
     - +9005.20
     - u_lane0/out_index[3]$_SDFFE_PN0P_/QN to u_estimator/weight0[6]$_DFF_P_/D
   * - setup/shift/TT
     - +9154.30
     - +9156.10
     - cout_ready to u_packer/skid_data[62]$_DFFE_PP_/D
   * - setup/shift/FF
     - +9216.00
     - +9215.80
     - cout_ready to u_packer/skid_data[62]$_DFFE_PP_/D
   * - hold/func/SS
     - +25.59
     - +25.59
     - axi_aresetn to u_axi_slave/axi_rst_q_n$_DFF_P_/D
   * - hold/func/TT
     - +15.37
     - +15.37
     - u_coder0/queue_data[0][23]$_DFFE_PP_/QN to u_coder0/queue_data[0][70]$_DFFE_PP_/SI
   * - hold/func/FF
     - +8.03
     - +7.96
     - u_packer/return_data[24]$_DFF_P_/QN to u_coder1/level_value[8]$_DFF_P_/SI
   * - hold/shift/SS
     - +25.59
     - +25.59
     - axi_aresetn to u_axi_slave/axi_rst_q_n$_DFF_P_/D
   * - hold/shift/TT
     - +15.37
     - +15.37
     - u_coder0/queue_data[0][23]$_DFFE_PP_/QN to u_coder0/queue_data[0][70]$_DFFE_PP_/SI
   * - hold/shift/FF
     - +8.03
     - +7.96
     - u_packer/return_data[24]$_DFF_P_/QN to u_coder1/level_value[8]$_DFF_P_/SI
   * - output_setup/func/SS
     - +235.57
     - +238.22
     - u_lane0/row_pass/valid_a$_SDFF_PN0_/QN to scan_out[1]
   * - output_setup/func/TT
     - +290.67
     - +288.93
     - u_line_buffer/free_rows[3]$_SDFF_PN1_/QN to scan_out[0]
   * - output_setup/func/FF
     - +315.94
     - +316.06
     - u_line_buffer/free_rows[3]$_SDFF_PN1_/QN to scan_out[0]
   * - output_setup/shift/SS
     - +9235.60
     - +9238.20
     - u_lane0/row_pass/valid_a$_SDFF_PN0_/QN to scan_out[1]
   * - output_setup/shift/TT
     - +9290.70
     - +9288.90
     - u_line_buffer/free_rows[3]$_SDFF_PN1_/QN to scan_out[0]
   * - output_setup/shift/FF
     - +9315.90
     - +9316.10
     - u_line_buffer/free_rows[3]$_SDFF_PN1_/QN to scan_out[0]
   * - output_hold/func/SS
     - +91.98
     - +91.94
     - u_axi_slave/s_axi_rdata[20]$_SDFFE_PN0P_/QN to s_axi_rdata[20]
   * - output_hold/func/TT
     - +60.45
     - +60.41
     - u_axi_slave/s_axi_rdata[20]$_SDFFE_PN0P_/QN to s_axi_rdata[20]
   * - output_hold/func/FF
     - +41.49
     - +41.49
     - u_axi_slave/s_axi_rdata[20]$_SDFFE_PN0P_/QN to s_axi_rdata[20]
   * - output_hold/shift/SS
     - +91.98
     - +91.94
     - u_axi_slave/s_axi_rdata[20]$_SDFFE_PN0P_/QN to s_axi_rdata[20]
   * - output_hold/shift/TT
     - +60.45
     - +60.41
     - u_axi_slave/s_axi_rdata[20]$_SDFFE_PN0P_/QN to s_axi_rdata[20]
   * - output_hold/shift/FF
     - +41.49
     - +41.49
     - u_axi_slave/s_axi_rdata[20]$_SDFFE_PN0P_/QN to s_axi_rdata[20]

The rebuilt check of this run compared views/1.1 with `eco1-2`'s views, which
the trimmed database's own views equal byte for byte (above).

Sign-off of the first routed form (`eco1-pre`)
-----------------------------------------------

Attempt 10's database (commit 7862c3c's stage by its steps, before the cell
names and the hold repair of the shift inputs changed, 149 cells added) was
signed off with `signoff run signoff/atka_enc_eco1.toml -D variant=eco1pre` on
8 threads, beside the next stage run. Its figures are not the release's; what it
found changed the stage:

.. code-block:: text

   PASS  placement, size, structure, grid, design, bench (16 of 16), macros, crossings,
         coverage, electrical, parasitics, corners, lvs, exceptions, constrained,
         clocks, sdc, power, routing (6 of 6), ir
   FAIL  slack   hold -3.9 ps (SS), -5.6 (TT), -8.9 (FF) in both modes,
                 u_budget_ctrl/half_carry_held$_SDFFE_PN0P_/QN to u_coder0/request_position[3]$_DFF_P_/SI
   FAIL  frozen  clock_tree: the 2 new flip-flops; placement: the 18 swept gates (no exceptions listed yet)
   FAIL  equiv   u_regfile.cfg_half_carry: next state differs from the synthesised netlist
   FAIL  gatesim test=config, test=half_carry, test=half_carry_writes: BUDGET reads 0x7f00 for 0xff00
   FAIL  rtl     137 registers: u_regfile.cfg_half_carry and 136 DCT registers listed as
                 undecided or unmatched

- The hold miss is the shift path from the new flip-flop to the next one on its
  chain; the stage now repairs hold at both stitched shift inputs as well.
- The equivalence failure is the cone comparison's: it had kept every boundary
  value uniform (the words were drawn at the widened width, so the bias never
  applied), and under uniform values the unit-wide `busy` was 1 in every one of
  the 90,112 samples. It therefore took release 1.0's write enable of the
  `BUDGET` bits, which is gated by `busy`, for the patched netlist's, which takes
  only `core_rst_n`: the field could not be written while a slice was in flight,
  which the gate-level runs of the new cases saw. flow/eco1/cones.py now draws
  fixed words with biased and walking-one and walking-zero values, and takes a
  register's own signal from the register. A formal comparison of each changed
  register's data-pin cone in the new edited database against the patched
  netlist (Yosys `miter` and `sat`, a check run here by hand and not kept in the
  stage) found all 18 equal.
- The rtl failure's 136 DCT registers are unchanged by the ECO and passed
  release 1.0's `rtl` check; this run lists them as undecided or unmatched
  beside the half-carry field, and whether they pass once that field is right is
  for the next run to show.

Open
----

- The release run: one clean `make signoff` at the release commit with an empty
  build folder, and `signoff run --release` on its build, has not been made.
  Release 1.1 is not released until it passes; release 1.0 stands. `eco1-3`'s
  database came from `eco1-2`'s stage with the trim's steps run by hand (the
  variant `eco1t`); the release run makes it with `make eco1` in one go.
- The ECO stage takes 1 h 27 min against the 40 minutes asked for (above), and
  the setup trim adds its extraction and session (about 10 minutes here). With
  release 1.0's rebuild of 3 h 48 min on a fresh machine, the views' 9 minutes
  and a sign-off run of about 40, a release run is estimated at about 6 h 15 min,
  inside the 7 hours, if the rebuild's time holds.
- runs/signoff.csv holds `eco1-3`'s rows for `atka_enc_eco1` (its `--record`
  run), which the release run's record check compares with.
- Setup at SS: the ECO took release 1.0's own worst path from +0.25 ps to
  -0.012 ps (`eco1-2`); the stage's setup trim now moves one of its cells to LVT
  (`eco1-3`). The release run repeats the stage, the trim included, from the start.
- The ECO stage's 40-minute target is missed (1 h 27 min, plus the trim's
  extraction and its own session, about 10 minutes more).

Bench
-----

The patched design, in the kept form, passes its own bench, coverage and mutants
(`make eco1-verify`, 11 min beside the CI run): bench 16 of 16 items, lines 100%
and branches 99.76%, mutants 27 of 30 and 19 of 20 in control logic. Three of the
four survivors are release 1.0's (5, 22 and 101, as the README explains). The new
one, 12, drops the reset of `half_carry_held`: the held field is sampled at the
next slice's last coefficient before any decision reads it, so no output can
show the lost reset, and no test in the specification reaches it.
The new runs, `test=half_carry` and `test=half_carry_writes`,
fail on release 1.0's RTL at their first check:

.. code-block:: text

   half_carry: script entry 3: read of 008 gave 00001771 response 0, expected 00009771
   half_carry_writes: script entry 7: read of 00c gave 00001b5b response 0, expected 00000dad

Release 1.0's bench, unchanged, passes 9 of its 10 runs on the patched RTL.
`test=config` writes 0xff00 to `BUDGET`, which sets `HALF_CARRY` in 1.1, and
reads back 0xff00 where 1.0's bench expects 0x7f00; the patched copy of the case
expects the new value.
