eco1-4: BUSY counts only slices, scan_en timed in shift
========================================================

Release 1.1's patch gains a second RTL change and its sign-off constraints a
second timed signal. Both change what is signed off, so the ECO stage and the
sign-off of `atka_enc_eco1` must run again on release 1.0's final database. This
record covers the RTL, bench, constraint and stage-script changes and the runs
that judged them before layout (commits 718b9ff and a9d8743). The ECO stage,
the views and the sign-off of the new patch were not run here: release 1.0's
rebuild on this machine, which they need, was still in detailed routing when
this record was written.

BUSY and dropped beats
----------------------

With `ENABLE` set, `STATUS.BUSY` read 1 while the framing dropped beats (before
the first `sin_sos` after a reset, or after a slice's 1,024th beat until the
next `sin_sos`), because the stream input counted every beat in its port
register or skid buffer as part of a slice. The ECO's RTL patch now counts an
open slice, or a start beat in the port register or among the skid buffer's held
entries:

.. code-block:: systemverilog

   assign sos_held = (skid_count != 2'd0 && skid_sos[0]) || (skid_count == 2'd2 && skid_sos[1]) ||
                     (edge_beat && edge_sos);
   assign in_busy = slice_open || (cfg_enable && sos_held);

The bench's new checks run after a reset at the end of `test=framing` (the bench
already has the twelve runs that sign-off allows) and alone as `test=busy`. They
read `STATUS` during 600 beats without `sin_sos` after a reset (exactly 0), during
the beats after a slice's 1,024th once it has left (count, ladder index and
`SOS_MISSING`, `BUSY` clear), and at the edge of each of two start beats among
dropped beats and at the edge after (`BUSY` 0, then 1).

.. list-table::
   :header-rows: 1

   * - RTL
     - `test=busy`
     - `test=framing`
   * - patch without the mend
     - fails at the first read: `STATUS 00000001 from a read accepted at cycle
       431, with beats dropped after the reset, expected 00000000`
     - fails at the same check, cycle 11849
   * - patch with the mend
     - passes, 8,239 cycles
     - passes, 19,657 cycles

Scratch copies with `BUSY` one edge late, one edge early, and with the first
check relaxed on the old RTL each fail at the check that targets them. With the
design's default changed to N = 8 and the cases generated again (a scratch copy;
sign-off takes no parameter override), both runs pass with the mend and fail
without it.

On the patched copy, `make eco1-verify` (lock, design, bench, coverage, mutants)
passed in 3 min 35 s on 7 cores:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 39 s
   PASS  coverage     3 of 3 items passed, 39 s
         lines 100 % (957 of 957), branches 99.757 % (410 of 411)
   PASS  mutants      2 of 2 items passed, 213 s
         all 93.333 %, 28 of 30 caught (90.0 % by the design's own bench alone)
         control 95 %, 19 of 20 caught

The survivors of this draw are 5, 22 and 101, release 1.0's own (README, Known
weaknesses). The uncovered branch is the latency count's saturation.

Control unit bench
------------------

The control unit bench could not fail its make targets. It now does, and it runs
on release 1.1's register file with `HALF_CARRY` in its model (`make
eco1-units`, commit 50dd672). Exit status of each run:

.. list-table::
   :header-rows: 1

   * - Register file
     - run / random-start / icarus
   * - release 1.0, `cfg_budget` reset 8193, old Makefile
     - 0 / 0 / 0, with `BENCH FAIL` printed
   * - release 1.0, `cfg_budget` reset 8193
     - 2 / 2 / 2, and `make units` 2
   * - release 1.0, unchanged
     - 0 / 0 / 0, and `make units` 0
   * - release 1.1, release 1.0's bench
     - 2 (read of 008 gave 0000b0dc, expected 000030dc)
   * - release 1.1, patched bench
     - 0 / 0 / 0
   * - release 1.1, `HALF_CARRY` reset 1
     - 2 / 2 / 2

scan_en in the shift mode
-------------------------

The shift SDC held `scan_en` at 1 by case analysis, so no path to the 12,470 scan
enables was timed in any mode. It is now data in the shift mode, with the core
ports' budget (0 to 500 ps after the mean clock arrival), against the 100 MHz
scan clock. The flow's SDC already left it free and repaired its hold against the
functional clock, so the net came out of the flow as a chain of placement
buffers from `input181`. On release 1.0's rebuilt clock-tree database (`4_cts.odb`,
sha1 c131e8f1a8c7e37ff008 as `clean-2`), with placement parasitics, a probe
session read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, worst (ps)
     - Hold to `clk` registers, worst (ps)
     - Hold to `axi_clk` registers, worst (ps)
   * - SS
     - +6,126 (`u_axi_slave/s_axi_rdata[20]/SE`, arrival 4,083)
     - +129 (`u_line_buffer/next_lane0[5]/SE`)
     - +1,635
   * - FF
     - +7,627
     - +7.3 (the same pin)
     - +924

These are estimates before routing. Sign-off of the routed database gives the
figures that count. The stage's hold repair now also covers each new
flip-flop's scan enable, which joins the net of the flip-flop before it on its
chain.

Changed registers
-----------------

flow/eco1/cones.py compared the register inputs of the two netlists on random
values only. The mend changes `u_regfile/busy_q` only when `ENABLE` is set, no
slice is open, a beat without `sin_sos` is held and a dozen other busy terms are
low at once, which no drawn word reached: the script found the 18 registers of
`eco1-1` and would have reused the old `in_busy` net. A register now also counts
as changed when the boundary signals behind its input differ from release 1.0's,
and a net is reused only where its boundary signals match as well as its values.
With the clock-tree database's nets standing in for the routed database's:

.. code-block:: text

   cones: 20 registers changed or new, 0 removed, 155 cells in their cones
     changed  cb_l1/loaded\[0\]$_SDFFE_PP0P_
     changed  u_budget_ctrl/carry\[0..14\]$_SDFFE_PN0P_
     new      u_budget_ctrl/half_carry_held$_SDFFE_PN0P_
     changed  u_regfile/busy_q$_SDFF_PN0_
     new      u_regfile/cfg_half_carry$_SDFFE_PN0P_
     changed  u_regfile/read_data\[15\]$_DFF_P_

`busy_q` takes 7 cells (the new `in_busy` in `u_stream_in`, the busy OR at the
top, its reset gate in `u_regfile`). `cb_l1/loaded[0]` reads other signals in the
two netlists although no drawn word tells them apart, and takes 3 cells: a copy
of the patched netlist's cone is correct either way, and sign-off's equivalence
judges it.

Not run
-------

- The ECO stage on release 1.0's final database, the views, and the sign-off
  of `atka_enc_eco1` with every project check. `eco1-3`'s database and the
  committed `views/1.1` and runs/signoff.csv rows are of the patch without the
  mend, signed off with `scan_en` held in shift.
- Release 1.0's sign-off (`make signoff-1.0`) with the new shift constraints.
