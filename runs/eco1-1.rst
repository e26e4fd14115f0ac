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
