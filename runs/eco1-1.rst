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

`flow/eco1/apply.tcl` on the kept form, 8 threads, 1 min 10 s:

.. code-block:: text

   ECO 1 patch: 18 registers, 146 cells
   Removed 132905 filler cells
   Swept 18 cells left without loads
   Clocked u_budget_ctrl/half_carry_held$_SDFFE_PN0P_ from leaf clknet_leaf_63_clk_regs of u_budget_ctrl/latency\[0\]$_SDFFE_PN0P_, 7.4 um away
   Clocked u_regfile/cfg_half_carry$_SDFFE_PN0P_ from leaf clknet_leaf_132_clk_regs of u_regfile/cfg_wcolour\[222\]$_SDFFE_PN0P_, 1.7 um away
   Stitched u_budget_ctrl/half_carry_held$_SDFFE_PN0P_ into chain 5 after u_coder0/request_position\[1\]$_DFF_P_, 0.0 um of chain wire added
   Stitched u_regfile/cfg_half_carry$_SDFFE_PN0P_ into chain 4 after u_regfile/cfg_wcolour\[214\]$_SDFFE_PN0P_, 2.3 um of chain wire added
   Hold: u_regfile/cfg_half_carry$_SDFFE_PN0P_ at -1.3 ps, buffer eco1_hold_18464 added
   Placed 149 new cells, at most 9.2 um from their estimates
   worst slack max 0.25
   ECO 1: 149 cells added, 18 removed, 261 nets to route

Timing here is on release 1.0's extracted parasitics with the new nets unloaded.
The worst setup is release 1.0's port path (+0.25 ps); the worst to a changed
register is +67.9 ps at SS (`carry[7]`), and the worst hold to one +18.2 ps at FF
after the delay cell. The worst hold over the whole block read -23.61 ps, on a
path that this session did not trace; release 1.0's parasitics no longer fit the
nets whose pins changed, so only extraction after routing can settle it.

Routing
-------

The router works in a DEF copy of the edited database (flow/eco1/hold_nets.py,
flow/eco1/route.tcl) in which every untouched net is a special net with fixed
shapes, cut to a window of 10 um around the touched nets' pins (136 x 85 um;
51,252 cells outside it dropped). Pin access takes about 2.5 minutes there against
6 minutes over the whole die. The new wires are spliced back into the edited
database (flow/eco1/splice.py); on a test block the spliced wires matched the
routed ones exactly.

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

The violations that stay with every net held are shorts and end-of-line spacing
on M2 between a held wire and a new cell's pin or its first wire:

.. code-block:: text

   Short | srcs: net:net6052 net:u_budget_ctrl/eco1_net_budget_held_12 | (206.1850, 63.0180) - (206.2310, 63.0360) on Layer M2
   Short | srcs: net:u_budget_ctrl/_0808_ net:u_budget_ctrl/u_carry_limit/eco1_net_022 | (198.3550, 63.0900) - (198.3920, 63.1080) on Layer M2
   Short | srcs: net:write_data[14] net:read_address[0] | (143.1670, 10.9440) - (143.2670, 10.9620) on Layer M2

A held M2 wire that crosses a new cell leaves its pins no way up, and nothing
but freeing that wire can mend it. Freeing every net near the new cells instead
lets the router move them all in its first pass, which made more violations than
it mended in the passes seen.

Freeing the 23 held nets named in the first attempt's last violations did not
help: their own pins then met the same blockage, and 91 violations (39 shorts, 36
end-of-line keep-outs) stood after six passes.

Open
----

- No attempt routed clean, so the ECO stage writes no final database yet, and the
  ECO configuration's layout, timing and equivalence checks have not run. Release
  1.1 is not signed off, and no view of it is committed.
- With the 221 nets over the new cells free, the router's last report (after eight passes)
  has 6 violations that involve a touched net and about 130 between a freed net
  and a held one (84 end-of-line keep-outs on M2): freeing clears the new cells'
  pins, and the freed nets' new wires then meet the held wires beside them. The
  fifth attempt freed those held nets too (258 in all) and stalled at 157, so
  freeing in rounds only moves the conflict outwards. The next attempt places
  the new cells where no held M2 wire crosses their pins, or lets the router
  keep a freed net's old wire wherever that wire is legal.
- The whole-block hold figure of -23.61 ps before routing was not traced.
- The routing window keeps cells that straddle its edge, and nets whose pins lie
  outside it are never freed, which bounds what the freeing can reach.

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
