Integration notes
=================

`atka_enc` is a flat hard macro for the processor's top level, 251.910 x 167.940 um,
with signals on M2 to M7 and its supply on an M8 and M9 mesh. These notes give what
the top level must provide and check. The ports and registers are in the interface
specification, and the build that produces the views is in the README. The figures
below come from the rebuilt layout: `route-5`, its ECO stage (`eco-3`) and the
whole sign-off of that database (`signoff-5`), whose views are the ones under
`views/`. Release 1.0 (commit 576cabb) was built by a clean `make signoff`
(`clean-2`) whose databases and views are bit for bit these, so every figure
here holds for the released package; its file list with sizes and sha256 sums is
in the release record (`runs/release-1.0.rst`). Where a figure is still that of
the earlier layout `route-1`, the text says so.

Release 1.1 adds `HALF_CARRY` (`BUDGET` bit 15), which limits the carry that a
decision leaves to half a budget, rounded down. Release 1.0 has no such field: bit
15 reads as 0 there and ignores writes. Firmware written for 1.0 runs unchanged on
1.1, since the field resets to 0, and with it at 0 the block codes every slice
exactly as 1.0 does. In 1.1, `STATUS.BUSY` stays low while the framing drops
beats (before the first `sin_sos` after a reset, and after a slice's 1,024th beat
until the next `sin_sos`), where 1.0 set it for any beat in the block while
`ENABLE` was high. The shift constraints of 1.1 time `scan_en` as data with the
core ports' budget, so the top level must change it between 0 and 500 ps after
the mean clock arrival at the block's registers. Release 1.1 keeps the ports,
pins, outline and every other register of 1.0. It is built as an ECO on 1.0's routed database and is not released yet: until
the README names it under Releases, the package and every figure here are release
1.0's.

Views
-----

`make handoff` writes the views into `build/handoff/` from the database that sign-off
judged, with sign-off's own extraction. The LEF and the three Liberty files are also
committed under `views/`, and sign-off's rebuilt check compares them with each build.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - `atka_enc.gds`
   * - Abstract
     - `atka_enc.lef`
   * - Timing, one file per corner
     - `atka_enc_SS.lib`, `atka_enc_TT.lib`, `atka_enc_FF.lib`
   * - Netlist
     - `atka_enc.v`
   * - Parasitics, one file per corner
     - `atka_enc_SS.spef`, `atka_enc_TT.spef`, `atka_enc_FF.spef`
   * - Constraints
     - `atka_enc_func.sdc`, `atka_enc_shift.sdc`

The three SPEF files are the same file: the kit has one set of extraction rules,
so sign-off's extraction gives the same resistances and capacitances at SS, TT and
FF, and the corners differ only in their cell libraries. They are kept per corner
so that a top level that reads one SPEF per corner finds each.

Each Liberty view is written in a session with only its corner loaded, from the
functional SDC without `set_driving_cell` and `set_load`, so that neither the clock
port's driver nor a load is counted into its arcs. `make check-views` times a top
that holds the macro alone against the flat block with its SPEF and agrees within
2 ps on every measured arc at every corner. The Liberty views are the functional
mode only, so `scan_en` and `test_mode` have no arcs.

The views are more optimistic than the flat block in three ways, and you must
allow for them at the top level or time the macro flat from its netlist and SPEF:

* The views hold no on-chip variation. Their setup and hold checks are the block's
  without its 5% derates, which on the rebuilt layout is 17.6 to 29.8 ps at SS,
  13.1 to 22.5 ps at TT and 10.6 to 18.4 ps at FF on the measured arcs.
* Each output has one clock-to-output arc, the latest. The block's earliest output
  comes up to 29.3 ps sooner at SS, 19.5 ps at TT and 13.5 ps at FF, so hold at a
  receiver of a macro output reads that much better from the view than it is.
* An output's arc is characterized at the pin without the block's wire to it. At
  a 5 fF load `scan_out[0]` reads up to 16.4 ps early, `scan_out[7]` 10.1 ps,
  `sin_ready` 8.2 ps, `cout_last` and `cout_valid` 3.6 ps, `cout_data[0]` 2.5 ps,
  and the other measured outputs under 2 ps.

These figures come from `make check-views` on `signoff-5`'s database.

Clocks
------

`clk` (1.0 GHz) and `axi_aclk` (500 MHz) must come from the same source with
aligned rising edges: every `axi_aclk` rising edge coincides with a `clk` rising
edge. The macro times every path between them as a synchronous path and has no
synchronizer between them.

The two clock ports may arrive at most 20 ps apart, in either direction, at the
macro's pins. The macro's own timing includes this skew in the uncertainty of
every path between the two clocks. Paths inside the macro are invisible in the
Liberty views, so you must check this limit at the top level: report the arrival
of both clocks at the macro pins at every corner and keep the difference within
20 ps.

The clock insertion delay from each port to the macro's registers, as the Liberty
views give it (`min_clock_tree_path` and `max_clock_tree_path`, rising edge):

.. list-table::
   :header-rows: 1

   * - Corner
     - `clk` min
     - `clk` max
     - `axi_aclk` min
     - `axi_aclk` max
   * - SS
     - 226.9 ps
     - 306.5 ps
     - 256.0 ps
     - 274.4 ps
   * - TT
     - 174.5 ps
     - 241.2 ps
     - 195.0 ps
     - 208.6 ps
   * - FF
     - 145.0 ps
     - 205.9 ps
     - 160.6 ps
     - 171.7 ps

The specification holds the two trees' mean insertion delays within 10 ps of
each other inside the macro. The clock trim after routing sizes the AXI tree's
delay chain for that, and the rebuilt layout's means are 275.9 and 276.8 ps at SS,
210.1 and 209.9 ps at TT, 173.4 and 172.0 ps at FF (0.9, 0.2 and 1.4 ps apart;
skew script, `signoff-5`). Balance your own tree to these figures. In `shift` both
clock ports carry the 100 MHz scan clock.

Resets
------

Both resets are synchronous and active low. Hold `rst_n` low for at least 16 `clk`
cycles and `axi_aresetn` low for at least 8 `axi_aclk` cycles, with the clocks
running. An access may start in the first cycle after a reset ends. An AXI reset
alone leaves the encoder and its registers running, and a core reset in mid-slice
cuts the coded stream without `cout_last`.

Port timing
-----------

The budgets below are the macro's own. They count from the mean clock arrival at
the macro's registers, which the views include.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - `sin_*`
     - `clk`
     - 400 ps
     - 400 ps
   * - `cout_*`
     - `clk`
     - 500 ps
     - 500 ps
   * - `s_axi_*`, `axi_aresetn`
     - `axi_clk`
     - 1.1 ns
     - 1.1 ns
   * - `rst_n`, scan and test ports
     - `clk`
     - 500 ps
     - 500 ps

Every input is timed with a `BUFx2_ASAP7_75t_L` driver and every output with a
5 fF load.

Hold margin
-----------

Flat timing at the top level reads hold inside a block a few picoseconds worse than
the block alone. The macro leaves this worst hold slack at sign-off, with extracted
parasitics and 5% derates:

.. list-table::
   :header-rows: 1

   * - Corner
     - `func`
     - `shift`
   * - SS
     - +25.6 ps
     - +25.6 ps
   * - TT
     - +15.4 ps
     - +15.4 ps
   * - FF
     - +8.03 ps
     - +8.03 ps

These figures are `signoff-5`'s. The flow repairs hold to 10 ps after the tree,
and a hold trim after routing, on extracted parasitics, moves a cell of each path
below 8 ps to a slower flavour of the same layout; it moved 13 cells on the
rebuilt layout (`eco-3`).

Pins
----

Signal pins stand on the edges and layers that the specification gives: the sensor
stream on the west edge (M4), the coded stream on the east edge (M4), the AXI port,
both clocks and `rst_n` on the south edge (M5), and the scan and test ports on the
north edge (M5). The table is generated from the committed abstract:

.. include:: pin_map.rst

Power
-----

The macro's supply pins are its M9 straps, `VDD` and `VSS`, 1.6 um wide at a pitch of
10.8 um for each net, over the whole die. Connect them from M9 or above. The mesh
below runs M8 (horizontal, 1.6 um at 10.8 um), M7 (0.544 um at 10.8 um), M6 (0.288 um
at 5.4 um) and M5 (0.12 um at 2.7 um) down to the M1 and M2 rails.

The specification holds the static drop inside the macro to 3% of the supply on each
rail. Sign-off measured 0.55% (3.88 mV) on the rebuilt layout with the supply
applied at the 23 M9 pin shapes of each net, at the workload's power at TT
(83.2 mW, of which the SRAMs' model gives 53.8 mW; `signoff-5`). The drop in the top level's grid and bumps adds
to it, so the chip's budget must leave the macro at least that share.

Keep-out
--------

The 30 x 30 um corner at the north-west of the die holds no cell and no wire on M1 to
M7, and the abstract leaves it open on those layers so that the receiver's PLL can be
placed there. The macro draws only its M8 and M9 supply straps over it.

Test
----

Hold `scan_en` and `test_mode` low in functional operation. In `shift`,
`test_mode` high opens every clock gate and turns every SRAM off, and `scan_en`
high shifts the eight chains from `scan_in[i]` to `scan_out[i]`.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - `scan_in[0]` to `scan_out[0]` ... `scan_in[6]` to `scan_out[6]`
     - `clk`
     - 1,767 each
   * - `scan_in[7]` to `scan_out[7]`
     - `axi_clk`
     - 101

These lengths are those of the rebuilt layout's netlist (`route-5`, 12,470
flip-flops). `route-1`'s netlist had 12,598.

Every flip-flop is an SDFH cell, which has only an inverted output, so each stage
inverts the shifted bit. A bit leaves a chain of n flip-flops inverted n times: your
patterns must allow for it. `scan_in` and `scan_out` are not registered at the
ports.

Estimates
---------

The SRAM model has a typical view only, and the same view is used at every corner,
with the SDC's derate on it widened to 10%. Every timing figure of a path into or out
of an SRAM (setup, hold and clock-to-output of the SRAMs' own arcs) and the SRAMs'
share of the power figure are therefore estimates, at SS and FF as at TT.
