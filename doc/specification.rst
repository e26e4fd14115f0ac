Atka-ENC specification
======================

Atka-ENC is the intra encoder of the camera processor's sensor path. It takes raw
Bayer slices from the frame-store reader, transforms each colour plane with an 8x8
integer DCT, chooses one quantizer scale per slice so that the slice fits its bit
budget, and codes the quantized coefficients with adaptive Golomb run/level codes
into one packed bitstream per slice. It is one flat ASAP7 macro, `atka_enc`, closed
at 1.0 GHz at the SS corner (0.63 V, 100 C).

The ports, the register map and the behaviour seen at them are in the interface
specification (doc/interface.rst). This document covers the algorithm, which the
reference model (model/atka_model.py) implements bit for bit, and the
microarchitecture, clocking, floorplan and power grid.

Data flow
---------

A slice is a band of 16 sensor rows by 128 columns, 2,048 samples in 1,024 beats of
two samples. Every stage runs at one slice per 1,024 cycles and never waits for the
next slice to push it out, so a single slice followed by idle input is coded
completely.

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Work per cycle
   * - Stream input
     - `atka_stream_in`
     - one beat, slice framing, packing of four samples of one plane into a word
   * - Line buffer
     - `atka_line_buffer`
     - per plane SRAM, one word write and one word read every four cycles
   * - Transform lanes
     - `atka_dct_lane` (two)
     - one sample in, one coefficient out
   * - Coefficient buffer
     - `atka_coef_buffer` (two)
     - one word write every four cycles, one read a cycle
   * - Rate estimator
     - `atka_rate_estimator`, N copies of `atka_rate_candidate` per lane
     - two coefficients, N candidate scales each
   * - Budget control
     - `atka_budget_ctrl`
     - one decision per slice, two-entry decision queue
   * - Coders
     - `atka_coder` (two)
     - one coefficient
   * - Packer and drain
     - `atka_packer`
     - up to one SRAM write and one read a cycle
   * - Control
     - `atka_axi_slave` (axi_clk), `atka_regfile` (clk)
     - register access

Planes and lanes
~~~~~~~~~~~~~~~~

Sensor row `r` (0 to 15) of a slice arrives as 64 beats. Beat `j` of the row
carries column `2j` in `sin_data[11:0]` and column `2j+1` in `sin_data[23:12]`.
The mosaic is RGGB, so an even row gives one R sample (even column) and one Gr
sample (odd column) a beat, and an odd row one Gb and one B sample. Each plane is 8
rows by 64 columns: plane row `r/2`, plane column `j`. A plane has eight 8x8
blocks, block `b` covering plane columns `8b` to `8b+7`.

.. list-table::
   :header-rows: 1

   * - Lane
     - Plane 0
     - Plane 1
   * - 0
     - R (colour weights)
     - Gr (green weights)
   * - 1
     - Gb (green weights)
     - B (colour weights)

A lane takes its samples in the order plane, block, row, column (the innermost
last), 1,024 samples a slice. A transform-order index `t` (10 bits) numbers a
lane's coefficients of a slice: `t = plane*512 + block*64 + u*8 + v`, where `u` is
the horizontal and `v` the vertical frequency. The natural position of a
coefficient in its block is `p = v*8 + u`.

Transform
~~~~~~~~~

Samples are level shifted to `x = sample - 2048`, range -2048 to 2047. The
transform uses the 8-point integer basis `C`:

.. code-block:: text

   k=0   64  64  64  64  64  64  64  64
   k=1   89  75  50  18 -18 -50 -75 -89
   k=2   83  36 -36 -83 -83 -36  36  83
   k=3   75 -18 -89 -50  50  89  18 -75
   k=4   64 -64 -64  64  64 -64 -64  64
   k=5   50 -89  18  75 -75 -18  89 -50
   k=6   36 -83  83 -36 -36  83 -83  36
   k=7   18 -50  75 -89  89 -75  50 -18

The row pass computes, for each block row `y` and horizontal frequency `u`,
`R[y][u] = (sum over n of C[u][n] * x[y][n] + 8) >> 4`. The column pass computes
`F[v][u] = (sum over y of C[v][y] * R[y][u] + 512) >> 10`. Both shifts are
arithmetic, so the rounding is half up.

The widths follow from the largest row sum of `|C|`, which is 512 (rows 0 and 4).
A row-pass sum lies in [-1,048,576, 1,048,320] (21 bits signed) and `R` in
[-65,536, 65,520] (17 bits signed). Interval arithmetic bounds a column-pass sum by
[-33,554,432, 33,550,336] (26 bits signed) and `F` by [-32,768, 32,764], which fits
16-bit two's complement. The two upper bounds are not reached, because `R` reaches
65,520 only at `u = 4` and -65,536 only at `u = 0`: the largest column-pass sum of a
real block is 33,546,240 and the largest `F` is 32,760. The model's
`range_analysis()` recomputes these bounds and asserts the widths, and its
self-check builds the extreme block of every frequency.

The row results of frequencies 0 and 4 are always multiples of 4. Every basis value
in rows 0 and 4 is +64 or -64, so the row-pass sum is `64*S` for an integer `S` and
its low six bits are 0. The rounding constant 8 sets only bit 3, so
`(64*S + 8) >> 4 = 4*S`, and bits 1 and 0 of `R[y][0]` and `R[y][4]` are 0. The
transpose therefore stores only bits 16 to 2 of those two columns and returns them
to the column pass with two zero bits appended. An assertion in the transpose
checks that the two dropped bits are 0 at every row write.

Quantizer
~~~~~~~~~

A scale `s` is an 8-bit unsigned value, and a larger value is finer. A weight
`w[p]` is an 8-bit unsigned value for natural position `p`. The level of
coefficient `c` is

.. code-block:: text

   L = sign(c) * ((|c| * w[p] * s + 32768) >> 16)

which rounds half away from zero. Since `|c| <= 32768`, `|L|` is at most 32,513 and
fits 15 bits. The green weight matrix serves Gr and Gb, the colour matrix R and B.

Coding
~~~~~~

Each lane codes its 1,024 levels of a slice in scan order: for each scan position
`s` from 0 to 63, for plane 0 then 1, for block 0 to 7. Scan position `s` maps to
natural position `p = ZIGZAG[s]`, the usual 8x8 zigzag:

.. code-block:: text

    0  1  8 16  9  2  3 10 17 24 32 25 18 11  4  5
   12 19 26 33 40 48 41 34 27 20 13  6  7 14 21 28
   35 42 49 56 57 50 43 36 29 22 15 23 30 37 44 51
   58 59 52 45 38 31 39 46 53 60 61 54 47 55 62 63

The coder keeps two state variables, which restart at every slice in each lane:
the zero run `r` (0 to 15) and the Rice parameter `k` (0 to 7). Both start at 0.
Codes are written most significant bit first.

For a zero level, `r` counts up. When it reaches 16, or when the level is the
lane's last (scan index 1,023) and `r` is then above 0, the coder emits the zero
escape `10` and clears `r`. The escape stands for 16 zeros, or for all the zeros
left in the lane if fewer remain.

For a non-zero level, the coder emits the run code, the level code of
`v = |L| - 1`, and the sign bit (1 for negative), then clears `r` and updates `k`.

.. list-table::
   :header-rows: 1

   * - Run `r`
     - Run code
     - Bits
   * - 0
     - `0`
     - 1
   * - 1 to 15
     - `11` then `r` in 4 bits
     - 6

With `q = v >> k`, the level code is:

.. list-table::
   :header-rows: 1

   * - Case
     - Level code
     - Bits
   * - `q < 6`
     - `q` ones, a zero, the `k` low bits of `v`
     - `q + 1 + k`
   * - `q >= 6` (escape)
     - six ones, `n - 1` in 4 bits, the `n - 1` bits of `v` below its leading one,
       where `n` is the bit length of `v` (3 to 15)
     - `9 + n`

The Rice parameter then changes once:

* if `q >= 2`, `k` goes up by one, to at most 7,
* else if `q = 0`, `k > 0` and `v < 2^(k-1)`, `k` goes down by one,
* else `k` stays.

A coefficient's code is at most 31 bits: a 6-bit run code, a 24-bit escape and the
sign. The `k` update and the bit position in the packed word are the coder's two
single-cycle loops, since each depends on the previous coefficient.

Length bound
~~~~~~~~~~~~

The estimator prices every level with a bound that no coded length exceeds, in
eighths of a bit, so that a zero can carry the cost of its share of an escape.

.. list-table::
   :header-rows: 1

   * - Level
     - Price in eighths
   * - 0
     - 1
   * - `v = |L| - 1 < 6`
     - 8 * 15
   * - `v >= 6`, bit length `n`
     - 8 * (16 + n)

A non-zero level's bound is the longest run code (6), the sign, and the longest level
code over every Rice parameter: 8 bits for `v < 6` (reached at `k = 7`) and the
escape, `9 + n` bits, for `v >= 6` (reached at `k = 0`). Escapes number at most one
per 16 zeros plus the final one, so a lane with `Z` zeros spends at most `Z/8 + 2`
bits on them. Each lane's slice total therefore starts at 16 eighths. The slice
bound `T` of a candidate is the sum over both lanes, rounded up to whole bits:
`T = (S + 7) >> 3`, where `S` is the sum of prices plus 32. The model asserts
`T >= L0 + L1` for every coded slice, where `L0` and `L1` are the lanes' coded
lengths in bits.

Rate control
------------

The ladder holds N scales (registers `LADDER0` to `LADDER{N-1}`). For every
coefficient the estimator computes `|c| * w[p]` once per lane, the level at each of
the N scales, and each level's price. It adds the two lanes' prices and accumulates
them per slice. At the slice's last coefficient the N totals move to a holding
register and the accumulators restart without a gap.

The cost of coding a slice with candidate `i` is its charge
`C[i] = T[i] + 64 + 126`: the bound, the header word, and at most 63 bits of
padding in each lane. The space available is `A = min(budget + carry, 16384)`, where
16,384 bits is one output SRAM.

1. Of the candidates with `C[i] <= A`, the one with the largest scale value is
   chosen, and the lowest index among equal values.
2. If none fits, the candidate with the smallest `C[i]` is chosen, and the lowest
   index among equal charges, provided that `C[i] <= 16384`.
3. Otherwise the slice is all-zero: its header says so, with ladder index 0 and
   scale 0, and no lane words follow. Its charge is 64.

The carry then becomes `budget + carry - charge`, limited to the range 0 to
`budget`, or, with the half-carry limit set (`BUDGET` bit 15, `HALF_CARRY`, from
release 1.1 on), to the range 0 to `floor(budget / 2)`. It is 0 after reset. A
slice that carries `sin_sof` is decided with a carry of 0, and register `CARRY`
changes only at decisions. The budget and `HALF_CARRY` are sampled together when a
slice's last coefficient enters the rate estimator, so a write takes effect for the
first slice whose last coefficient arrives after it.

The limit applies to the carry that each decision leaves, with the slice's own
budget and `HALF_CARRY`; it does not change the carry that a decision uses. When
`HALF_CARRY` is set between slices while the carry stands above half a budget, the
next slice still has `A = min(budget + carry, 16384)` with that carry, and its
decision leaves at most `floor(budget / 2)`. From the second slice decided with the
limit, or from the first slice of the next frame, no slice has more than one and a
half budgets of space `A`. A slice that nothing fits still takes its smallest charge
under rule 2. Firmware that needs the bound from the first slice sets `HALF_CARRY`
before the frame starts. With `HALF_CARRY` clear (its reset value) the rate
control behaves exactly as release 1.0's, which has no such field: bit 15 of
`BUDGET` read as 0 and ignored writes there.

Charging the header and padding as well as the bound keeps the long-run spend at
one budget a slice. Without them, a slice that fits exactly would carry 190 bits
forward each time.

Decision queue
~~~~~~~~~~~~~~

Decision `k+1` is made while the coders still quantize the last coefficients of
slice `k` and before slice `k`'s header is written. Each decision (scale, ladder
index, all-zero flag, frame-start flag, slice index) therefore enters a two-entry
queue, and the packer releases an entry once its slice's header is written.

A decision never finds the queue full. Decision `k+2` needs all of slice `k+2`'s
coefficients, which need the coefficient SRAM that slice `k`'s coders read, and the
header of slice `k` follows their last read within a few cycles. The testbench
asserts this at every decision.

Decision latency
~~~~~~~~~~~~~~~~

From the cycle in which the last coefficient of a slice (index 1,023) enters the
estimator to the cycle in which its decision enters the queue takes at most 12
cycles. The pipeline spends 10:

.. list-table::
   :header-rows: 1

   * - Stages
     - Work
   * - 2
     - weight look-up and `|c| * w[p]`
   * - 2
     - multiply by the scale
   * - 1
     - rounding, level, price
   * - 1
     - lane sum
   * - 1
     - accumulate, move to holding register
   * - 1
     - charges and fit tests
   * - 1
     - selection
   * - 1
     - carry and queue write

The budget controller counts the cycles of each decision and the count is read in
register `LATENCY`, which the testbench prints as `FIGURE decision_latency_cycles`.

Packing and the output SRAMs
----------------------------

Each lane's codes are packed into 64-bit words, first bit in bit 63. A lane's last
word is padded with zeros. Both lanes of a slice share one output SRAM. The
slices use `ob_even` and `ob_odd` in turn, starting with `ob_even` after reset. Lane 0's words are written
upward from address 1, lane 1's downward from address 255, and the header to
address 0 once both lanes have finished. Since a slice that is coded has
`C <= 16384`, the two lanes never meet.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - frame start (the slice began with `sin_sof`)
   * - 1
     - all-zero slice
   * - 4:2
     - ladder index
   * - 12:5
     - scale
   * - 15:13
     - 0
   * - 31:16
     - slice index: 0 for the first slice after a reset or for a slice with the
       frame-start flag, else one more than the last, wrapping at 16 bits
   * - 39:32
     - lane 0 length in words
   * - 47:40
     - lane 1 length in words
   * - 63:48
     - 0

The drain sends the header, lane 0's words in rising address order and lane 1's
words in falling address order, on `cout_data`, and marks the last word with
`cout_last`. An all-zero slice is one word.

The coders feed the packer through two-word queues with round-robin access to the
SRAM write port. A code is at most 31 bits, so the two coders together complete at
most one 64-bit word a cycle, which is the write rate of one SRAM. A coder stalls
only while the output SRAM that its slice needs is still draining.

Memories
--------

All ten memories are `fakeram_256x64` (single port, one-cycle read, 16.72 x 42 um,
pins on the left edge on M4), each behind the wrapper `atka_sram_256x64`. The
macro's read data is only valid in the cycle after a read, so every SRAM's read
data is registered next to it.

.. list-table::
   :header-rows: 1

   * - Instances
     - Contents
     - Word
   * - `lb_r`, `lb_gr`, `lb_gb`, `lb_b`
     - one plane, two slices (address bit 7 is the slice parity), plane row
       `y` and columns `4m` to `4m+3` at address `parity*128 + y*16 + m`
     - four 12-bit samples, the lowest column in bits 11:0, bits 63:48 zero
   * - `cb_l0_even`, `cb_l0_odd`, `cb_l1_even`, `cb_l1_odd`
     - one lane's 1,024 coefficients of one slice parity, index `t` at address
       `t >> 2`
     - four 16-bit coefficients, index `t & 3` in bits `16*(t&3)+15` to
       `16*(t&3)`
   * - `ob_even`, `ob_odd`
     - one coded slice
     - 64 bits

Line buffer
~~~~~~~~~~~

Each plane SRAM needs one word write every four cycles while its rows arrive and one
word read every four cycles while its lane reads it. Writes go on even cycles and
reads on odd cycles, so one word of write buffering and two words of read prefetch
per lane are enough, also across input stalls. A slice's half becomes readable
when its last beat is written. It becomes writable again row by row: plane row `y`
of a half is free once the lanes have read word `241 + 2y` of it (plane 1, block 7,
row `y`), which is the last read of that row. The input stops at a row that is not
yet free. With back-to-back input the rows are freed about 50 cycles before the
next slice needs them, so neither the input nor the lanes pause. From the last
beat of a slice to its first sample at the lanes takes seven or eight cycles,
depending on the phase of the write and read slots.

Coefficient buffer
~~~~~~~~~~~~~~~~~~

Each lane writes one word every four cycles and its coder reads one word a cycle.
The two SRAMs of a lane hold one slice each, by slice parity, so the transform
writes slice `k+1` while the coder reads slice `k`. There is no spare slice: the
coder of slice `k` is still reading for the decision latency plus its own start-up
(about 20 cycles) after the transform has begun writing slice `k+2` into the same
SRAM. Each lane therefore has an eight-word write queue in front of its SRAMs. A
queued write waits while the coder still reads that SRAM, so slice `k+2` never
overwrites an unread coefficient.

If the output port back-pressures long enough, the queue fills. Both lanes then
stop together, through their clock gates, one word before the queue is full, the
line buffer fills and `sin_ready` falls. With `cout_ready` high no coder stalls
and no queue fills, which the sustained workload asserts.

Microarchitecture
-----------------

Signals between units
~~~~~~~~~~~~~~~~~~~~~

All units run on `clk` except the AXI slave. Each unit takes the core reset
`core_rst_n`, the registered copy described under Resets.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - line buffer
     - both lanes
     - `lane_in_valid` (one for both lanes), `lane0_sample[11:0]`,
       `lane1_sample[11:0]`, in lane order
   * - lanes
     - coefficient buffer, estimator
     - `laneN_coef_valid`, `laneN_coef[15:0]`, `laneN_coef_index[9:0]`; both lanes
       present the same index in the same cycle
   * - coefficient buffer
     - lanes, line buffer
     - `lane_stall`, which closes both lanes' clock gates and holds the line buffer's
       output
   * - stream input
     - estimator
     - frame-start flag of the slice, at the slice's first lane sample
   * - estimator
     - budget control
     - N totals `T[i]`, frame-start flag, valid pulse
   * - budget control
     - coders, packer
     - two queue entries (scale, ladder index, all-zero, frame start, slice
       index), entry count; release pulse from the packer
   * - coders
     - packer
     - 64-bit words with lane and last flags, lane lengths, done pulses
   * - register file
     - all
     - enable, budget, ladder, weights; status back

A lane's clock gate stops it while `lane_stall` is high, and a coefficient counts as
transferred only in a cycle in which its lane runs. The lanes have no internal
stall, so each pipeline register needs no enable.

Pipelines
~~~~~~~~~

The DCT lane is a row pass, a transpose of two 64-entry banks in flip-flops, and a
column pass. Each pass takes one value a cycle and accumulates the products of that
value with one basis column into eight accumulators, so that a row's or column's
eight results are ready after eight values. The constant products are shared: the
basis has seven magnitudes (18, 36, 50, 64, 75, 83, 89), and only their signs
differ between frequencies. The column pass drains a full transpose bank
independently of new input, so the last block of a slice leaves the lane without
more samples.

Clocks, scan and clock gating
-----------------------------

`clk` (1.0 ns) and `axi_aclk` (2.0 ns) come from the same source and are aligned:
every rising edge of `axi_aclk` coincides with a rising edge of `clk`. The SDC
creates both clocks on their ports with aligned edges and no clock groups, so every
path between them is timed as a synchronous path, and no crossing has or needs a
synchronizer. The register file lives in the core domain and is written from the
AXI domain over one-core-cycle paths.

The two clock ports may arrive up to 20 ps apart in either direction at the
block's boundary. This skew is added to the setup and hold uncertainty of every
path between the two clocks, and it is a limit that the top level must check.

The tree builder makes one tree for each clock. The AXI tree is far shallower, so
a chain of buffers at its root delays it until the mean insertion delay of its
registers is within 10 ps (the hold uncertainty) of that of the core registers, at
the slow and the fast corner. Each SRAM clock pin loads as much as about 50
flip-flops, so it gets a leaf of its own inside the register tree.

The chain is sized twice. After the tree is built, clock wires are estimated at
19.3 ohm/um and 0.125 fF/um, the figures that reproduce the extracted mean insertion
delays of the first routed layout within 4 ps (the platform's M5 figures put the
core tree 41 ps late at SS, and a chain sized with them came out 22 ps late after
routing). After routing, the layout is extracted and the chain's buffers are swapped
one at a time between the LVT, RVT and SLVT flavours of BUFx12f, which share one
layout, until the two means are within 5 ps at both corners or no swap brings them
closer. The swap needs no new routing.

The clock trunk, every clock net that drives no register or SRAM clock pin (the
ports, the chain and the tree's upper levels), is routed at twice the layer's
spacing on M3 to M7. The leaf nets keep the layer's own spacing: with double
spacing on every clock net, detailed routing of the rebuilt layout did not finish
in four hours. A leaf at the minimum spacing broke the M3 corner spacing rule on the
first routed layout, a rule that the detailed router does not check, so the routing
ECO stage reroutes every net around each fault that sign-off's routing check finds.

Hold is repaired after the tree with a margin of 10 ps. The block must leave at least
5 ps of hold at every corner and mode at sign-off, because flat timing at the top
level reads hold inside a block a few picoseconds worse than the block alone, and
sign-off read FF hold 9.1 ps below the flow's figure at global route on the first
routed layout. A margin of 20 ps put a delay cell on nearly every scan chain link
(9,795 of them) and did not take the loss away where it arises, after routing. The
routed layout is therefore extracted, and every hold path below 8 ps at either
corner gets one cell of its data path, the launching cell first, moved to the next
slower flavour of the same layout (SLVT to LVT, LVT to RVT), where the setup slack
through that cell is at least 30 ps and no setup path falls below 5 ps. The move
needs no new routing.

Every input pin's transition stays within its library limit (320 ps) on extracted
parasitics. On ASAP7's lower metals a wide net's wire resistance can make most of
the slew: one transpose select net of 84 loads within 8.4 x 13.5 um reached 349 ps
at FF while its driver's output switched in 36 ps. Before the trims, the ECO stage
therefore splits every net with a pin over its limit into groups of at most 24
loads, each under a new BUFx6f at the group's centre, and routes the changed nets
again. Every extraction in that stage runs in a session that never writes the
database, since extraction drops the router's patches from the wires.

Every flip-flop is scanned. The flow maps flip-flops to cells with a scan twin,
swaps them to SDFH cells at the floorplan, and stitches eight chains by location
after global placement, seven on `clk` and one on `axi_clk`, so that no chain mixes
clocks. The seven `clk` chains take equal bands of the die from west to east and
run down and back up their band in strips of eight rows. No chain ends on a
synchronizer's first stage, and every chain ends on a flip-flop that the reset
clears, so that `scan_out` is known after reset. The SDFH cell has only an
inverted output, so each cell inverts the shifted bit. In `shift` both clock ports carry
the 100 MHz scan clock. `test_mode` forces every clock gate open and every SRAM
chip enable low. `scan_en`, `test_mode` and the chain ends are not registered.

Clock gates are ICG cells behind the wrapper `atka_clock_gate`, one per unit: each
lane, each coder, the estimator and the packer. A gate is open in the cycles that
the table gives for its unit, and closed in every other cycle, so an idle unit takes
no clock edge. Every gate is also open while the core reset is active and in
`test_mode`, so that the synchronous reset reaches every gated flip-flop from any
start state.

.. list-table::
   :header-rows: 1

   * - Gate
     - Open while
   * - `u_lane0_gate`, `u_lane1_gate`
     - `lane_stall` is low and the lane receives a sample or still holds one
   * - `u_est_gate`
     - a coefficient, a slice start or a total is in the estimator's pipeline
   * - `u_coder0_gate`, `u_coder1_gate`
     - the decision queue holds at least one entry
   * - `u_packer_gate`
     - the packer holds a coder word, a header or an SRAM access in flight, an
       output SRAM is draining, or a release or slice count is due

Resets
------

Both resets are synchronous, so every flip-flop can be a scan flip-flop.

`rst_n` clears the core domain and the register file. It is registered twice
(`rst_q`, then `core_rst_n`) and the core's logic takes the second copy, so the
core is in reset at edge `t` exactly when `rst_n` was low at edge `t-2`. The
handshake output flops of the core ports (`sin_ready`, `cout_valid`) clear at the
first edge that samples `rst_n` low and rise only when both `rst_n` and `rst_q` are
high, so no transfer completes at an edge at which the core is in reset. The AXI
slave's ready flops clear at the first AXI edge that samples `rst_n` or
`axi_aresetn` low. Because every AXI edge is a core edge and the core's logic is
two edges behind `rst_n`, an AXI request is accepted only at an edge at which the
core is out of reset, whichever phase of `axi_aclk` `rst_n` falls in.

`rst_n` must be held low for at least 16 `clk` cycles. The longest thing that it
must clear is the estimator-to-decision pipeline (12 cycles) behind the two-cycle
reset pipeline, and the clock gates are open throughout.

`axi_aresetn` clears only the AXI slave and must be held for at least 8 `axi_aclk`
cycles. The encoder keeps running through an AXI reset.

The AXI slave turns each accepted write into a toggle, and the core turns a change
of the toggle into a one-cycle write strobe. The toggle and its core-side copy are
cleared together while either reset is low, and the strobe is masked then, so that
neither reset alone can make a write that no master issued.

Size
----

The plan put the block at about 50,000 placed cells with N = 6. The first
synthesis of the full RTL at N = 4 (run `synth-1` in runs/) counts the cells and
flip-flops of each unit as follows. Clock gates are one ICG cell each and are not
listed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - Transform lanes (2)
     - 31,134
     - 6,958
     - 4,640
   * - Rate estimator, 4 candidates a lane
     - 14,348
     - 857
     - 1,733
   * - Coders (2)
     - 13,974
     - 1,084
     - 1,540
   * - Register file
     - 7,964
     - 1,132
     - 929
   * - Coefficient buffers (2)
     - 7,088
     - 1,280
     - 877
   * - Packer and drain
     - 2,082
     - 350
     - 255
   * - Budget control
     - 1,929
     - 283
     - 251
   * - Line buffer and stream input
     - 2,871
     - 550
     - 369
   * - AXI slave and top level
     - 500
     - 104
     - 64
   * - Total
     - 81,896
     - 12,598
     - 10,659

The SRAMs add 7,022 um2. The lanes, the coders and the register file are each
about one and a half times their planned size, and an estimator candidate takes
about 1,800 cells. At N = 4, the lowest value allowed, the count already exceeds
50,000, so N = 4 comes nearest and is the value set. Placement without the clock
tree gives 77,434 cells (run `place-1`), because timing repair removes more
buffers than it adds. The planned size is therefore corrected to about 78,000
placed cells at N = 4. The design is neither padded nor cut to reach the earlier
figure.

Floorplan
---------

The die is sized at the floorplan from the synthesized netlist after the scan
swap: 11,578 um2 of cells and 7,022 um2 of SRAM give 18,600 um2, and 46%
utilization asks for a core of 40,430 um2. The core is a whole number of rows
(0.27 um) and sites (0.054 um). A core of `2k` rows by `15k` sites is exactly 1.5
times as wide as it is tall, and `k = 304` gives 246.240 x 164.160 um (608 rows) at
46.01%. The y margin is 2.16 um (eight rows) and the x margin is 3.24 um, so the
die is 252.720 x 168.480 um, also exactly 1.5:1. The floorplan script takes `k`
from the netlist that it is given. After the RTL change of commit 895984d the
netlist is smaller, `k = 303` gives a core of 245.430 x 163.620 um (606 rows) at
46.01%, and the die of the rebuilt layout is 251.910 x 167.940 um, 1.5:1, within
the locked outline (at most 42,579 um2).

The 30 x 30 um keep-out at the north-west corner of the die holds no cell and no
signal wire. The rows that cross it are cut at its east edge before tap insertion,
because the tap step ignores placement blockages, and an M1 to M7 routing blockage
covers it.

The ten SRAMs stand in a north row and a south row, lane 0's memories north and
lane 1's south, mirrored about the horizontal centre line so that every SRAM's pin
edge faces the logic. From west to east each row holds a line-buffer pair, a
coefficient-buffer pair and one output SRAM:

.. list-table::
   :header-rows: 1

   * - Column (x, um)
     - North row (y = 124.2 um)
     - South row (y = 12.96 um)
   * - 34.020
     - `lb_r`, R180
     - `lb_gb`, MY
   * - 67.770
     - `lb_gr`, MX
     - `lb_b`, R0
   * - 124.902
     - `cb_l0_even`, R180
     - `cb_l1_even`, MY
   * - 158.652
     - `cb_l0_odd`, MX
     - `cb_l1_odd`, R0
   * - 215.784
     - `ob_even`, R180
     - `ob_odd`, MY

The line-buffer column starts 4 um east of the keep-out. Each pair faces a shared
17 um channel, which holds the SRAM-side registers only, and the output SRAMs
leave a 17 um channel at the east edge for the drain. The south row stands 10.8 um
above the core edge (12 um asked, less the snap to the row grid and an M4 track),
so that the south pins have room for their routing and hold buffers, and the north
row ends at the core's top edge. The coefficient
pair is centred between the other two columns. Every SRAM is on the site and row
grid with its first data pin on an M4 track. The write queues, estimator and
budget control take the middle band between the rows.

Pins are placed by edge: `sin_` on the west edge below the keep-out (M4), `cout_`
on the east edge (M4), `s_axi_`, `axi_aclk`, `axi_aresetn`, `clk` and `rst_n` on the
south edge (M5, the write channels west of the middle and the read channels east),
and the scan and test ports on the north edge east of the keep-out (M5).

Power grid
----------

`VDD` and `VSS` are the only supplies. The grid has:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 2.7
     - straps over the core and the SRAMs, joined to the SRAMs' M4 stripes
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps that carry the current between M6 and M8
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - mesh
   * - M9
     - vertical
     - 1.6
     - 10.8
     - mesh and the block's supply pins

Signals use M1 to M7 only. The M5 straps are twice as dense as the platform's,
because the rails and their via stacks carry most of the drop in dense logic. The
static drop limit is 3% of the supply on each rail, at the workload's power with 3
mW added for each SRAM. The via arrays between M6 and M7 and between M8 and M9 are
given wider cut pitches than the default, because the default arrays break the
deck's cut spacing.

RTL freeze
----------

The RTL was frozen at commit 6489272. After freeze, a change to the RTL needs a
reason from a report, a review finding or a failing test, and its commit names that
reason. One change has been made since: commit 895984d stores the transform lanes'
queues and transpose entries as packed vectors, because sign-off's reading of the
RTL and synthesis gave 1,272 of their registers different names, and it drops the
transpose bits that are always 0. It is the last commit that changed rtl/.
