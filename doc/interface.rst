Atka-ENC interface
==================

This document gives what you see at the ports and registers of `atka_enc`, fully
enough to drive and check the block. The algorithm behind the coded stream is in
the specification (doc/specification.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - `clk`
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - `rst_n`
     - in
     - 1
     - clk
     - core reset, active low, synchronous, at least 16 cycles
   * - `sin_data`
     - in
     - 24
     - clk
     - two 12-bit samples of one sensor row, even column in bits 11:0
   * - `sin_valid`
     - in
     - 1
     - clk
     - beat valid
   * - `sin_ready`
     - out
     - 1
     - clk
     - beat accepted when high together with `sin_valid`
   * - `sin_sos`
     - in
     - 1
     - clk
     - first beat of a slice
   * - `sin_sof`
     - in
     - 1
     - clk
     - first beat of a frame (only with `sin_sos`)
   * - `cout_data`
     - out
     - 64
     - clk
     - coded word
   * - `cout_valid`
     - out
     - 1
     - clk
     - word valid
   * - `cout_ready`
     - in
     - 1
     - clk
     - word accepted when high together with `cout_valid`
   * - `cout_last`
     - out
     - 1
     - clk
     - last word of a slice
   * - `axi_aclk`
     - in
     - 1
     -
     - AXI clock, 500 MHz, rising edges on every other `clk` rising edge
   * - `axi_aresetn`
     - in
     - 1
     - axi_aclk
     - AXI reset, active low, synchronous, at least 8 cycles
   * - `s_axi_awaddr`, `s_axi_awvalid`, `s_axi_awready`
     - in, in, out
     - 12, 1, 1
     - axi_aclk
     - write address channel
   * - `s_axi_wdata`, `s_axi_wstrb`, `s_axi_wvalid`, `s_axi_wready`
     - in, in, in, out
     - 32, 4, 1, 1
     - axi_aclk
     - write data channel
   * - `s_axi_bresp`, `s_axi_bvalid`, `s_axi_bready`
     - out, out, in
     - 2, 1, 1
     - axi_aclk
     - write response channel
   * - `s_axi_araddr`, `s_axi_arvalid`, `s_axi_arready`
     - in, in, out
     - 12, 1, 1
     - axi_aclk
     - read address channel
   * - `s_axi_rdata`, `s_axi_rresp`, `s_axi_rvalid`, `s_axi_rready`
     - out, out, out, in
     - 32, 2, 1, 1
     - axi_aclk
     - read data channel
   * - `scan_en`
     - in
     - 1
     -
     - scan shift enable
   * - `test_mode`
     - in
     - 1
     -
     - opens every clock gate and turns every SRAM off
   * - `scan_in`, `scan_out`
     - in, out
     - 8, 8
     -
     - scan chain ends (`scan_in[7]`/`scan_out[7]` on `axi_clk`)

Every functional data and handshake port is registered at the block edge. The scan
and test ports are not, because they drive scan-enable pins, clock-gate test pins
and the SRAM enable override directly. Hold `scan_en` and `test_mode` low in
functional operation.

Sensor stream
-------------

A slice is 1,024 beats, 64 beats for each of 16 sensor rows, in raster order. The
first beat carries `sin_sos`, and the first slice of a frame also carries `sin_sof`.
`sin_ready` is registered, so it reacts one cycle after the condition that moves
it.

After a reset the block accepts beats and drops them until one carries `sin_sos`.
Once a slice has started, its beats are taken in order until the 1,024th.

.. list-table:: Framing
   :header-rows: 1

   * - Case
     - Outcome
   * - `sin_sos` on any beat after a slice's first, up to its 1,024th
     - the slice restarts at this beat, and sticky flag `SOS_EARLY` is set. A
       slice restarted while `ENABLE` is low is received and coded at once. A
       beat accepted behind a start beat that waits for `ENABLE` is framed when
       `ENABLE` is set, and its restart and `SOS_EARLY` come then.
   * - the beat right after a slice's 1,024th lacks `sin_sos`
     - the beat is dropped, and so is every beat until one carries `sin_sos`.
       Sticky flag `SOS_MISSING` is set if `ENABLE` is high in the cycle after
       that first beat is accepted, or later while beats ahead of it wait for the
       line buffer.
   * - beats after a reset, before the first `sin_sos`
     - dropped, no flag
   * - `sin_sof` without `sin_sos`
     - ignored

While `CTRL.ENABLE` is low, the block accepts and drops beats until one carries
`sin_sos`. That beat and at most one beat after it are accepted and kept, and the
slice waits until `CTRL.ENABLE` is set, so no picture data is lost. `sin_ready` can
be high until that one beat is accepted, and is low from the next edge until
`CTRL.ENABLE` is set. Clearing `CTRL.ENABLE` during a slice takes effect at its
end: the slice in progress is received and coded in full. Drops while the block is
disabled set no flag.

`sin_ready` also falls when both line-buffer halves are full, which happens only
when the coded stream is held back.

Coded stream
------------

Each coded slice leaves as a header word, lane 0's words and lane 1's words, with
`cout_last` on its last word. The header layout is in the specification (Packing
and the output SRAMs). Once `cout_valid` is high, it stays high and `cout_data` and
`cout_last` stay stable until `cout_ready` takes the word, unless a core reset cuts
the stream. Slices leave in the order in which they arrived.

Registers
---------

The register file is 32 bits wide and word addressed (12-bit byte addresses,
`awaddr[1:0]` and `araddr[1:0]` ignored). Writes honour `s_axi_wstrb` byte by byte.
Fields not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - `CTRL`
     - RW
     - [0] `ENABLE`
     - 0
   * - 0x004
     - `STATUS`
     - RO, W1C
     - * [0] `BUSY` and [1] `IDLE`, given below the table
       * [2] `SOS_EARLY` and [3] `SOS_MISSING` (W1C), set at the second edge after
         the one that accepts the beat that causes them, or later while beats
         ahead of it wait for the line buffer
       * [4] `ALL_ZERO` (the slice was coded all-zero) and [7:5] ladder index,
         both of the last decision, as `CARRY` and `LATENCY` are. A slice's
         decision comes more than 1,000 cycles after its last beat (see Requests
         that meet), so these fields can describe a slice that has not left yet.
       * [8] `LANE_STALL` (W1C, the lanes were stopped by a full coefficient
         queue) and [9] `CODER_STALL` (W1C, a coder waited for an output SRAM)
       * [31:16] slices whose last word has left since reset, all-zero slices
         included, counted at the edge after the one that takes that word and
         wrapping at 16 bits
     - 0x0000_0002
   * - 0x008
     - `BUDGET`
     - RW
     - [14:0] slice budget in bits; [15] `HALF_CARRY` (from release 1.1 on):
       limit the carry to half a budget, rounded down, in place of one budget
     - 8192 (`HALF_CARRY` 0)
   * - 0x00C
     - `CARRY`
     - RO
     - [14:0] carry left by the last decision, which changes only at decisions
     - 0
   * - 0x010
     - `NCAND`
     - RO
     - [3:0] N, the number of candidate scales
     - N
   * - 0x014
     - `LATENCY`
     - RO
     - [7:0] cycles from the last coefficient of the last slice entering the
       estimator to its decision entering the queue
     - 0
   * - 0x020 + 4i
     - `LADDER0` to `LADDER7`
     - RW
     - [7:0] scale of candidate i; entries i >= N read as 0 and ignore writes
     - 255, 181, 128, 90, 64, 45, 32, 23
   * - 0x100 + 4m
     - `WGREEN0` to `WGREEN15`
     - RW
     - byte j is the green weight of natural position 4m + j
     - 16 each
   * - 0x140 + 4m
     - `WCOLOUR0` to `WCOLOUR15`
     - RW
     - byte j is the colour weight of natural position 4m + j
     - 16 each

`BUSY` is high while any part of a slice is in the block, from its first accepted
beat until its last coded word has left. It rises at the edge after the one that
accepts a slice's first beat and falls at the edge after the one that takes the
last word of the last slice in the block. A beat that framing drops belongs to no
slice. A start beat that waits for `ENABLE` does not count while it waits, so you
can still write the weights and the ladder before you set `ENABLE`. For that beat
`BUSY` rises at the edge after the one at which `ENABLE` is set. `IDLE` is high
when `ENABLE` and `BUSY` are both low.

Access rules
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write to `LADDERi`, `WGREENm` or `WCOLOURm` while `IDLE` is low
     - `SLVERR`, nothing changes
   * - write or read of an unmapped offset
     - `SLVERR`, a read returns 0
   * - write to a read-only register
     - `OKAY`, nothing changes (`STATUS` clears the W1C flags written as 1)
   * - write to `BUDGET` at any time
     - `OKAY`, used as given under Requests that meet

The slave serves one write and one read at a time. A write address and its data may
arrive in either order or together. `s_axi_bvalid` and `s_axi_rvalid` follow the
accepting edge by one to three `axi_aclk` cycles.

Requests that meet
~~~~~~~~~~~~~~~~~~

A write is complete at the `axi_aclk` edge of its last handshake, address or data,
and it lands in the register one `clk` cycle later. A read returns the register as
it stands in the `clk` cycle after the edge that accepts its address. The table gives
the outcome wherever a write, a read and the encoder's own updates can meet on one
register or resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read of a register accepted at the edge that completes a write of it, or
       at an earlier edge
     - the read returns the old value
   * - read of a register accepted at any edge after the one that completes a
       write of it
     - the read returns the new value
   * - W1C clear of a `STATUS` flag that lands in the cycle in which the encoder
       sets the flag again
     - the flag stays set
   * - write to `STATUS`, `CARRY` or `LATENCY` that lands in the cycle in which
       the encoder updates the register
     - the encoder's update is kept, and the write only clears the W1C flags
       that it names
   * - write to `BUDGET` (budget or `HALF_CARRY`) while slices are in flight
     - A slice uses the budget and `HALF_CARRY` in force when its last coefficient enters the rate
       estimator, more than 1,000 cycles after its last beat is accepted and at
       most 12 cycles before its decision. A write completed before the slice's
       last beat is accepted therefore applies to that slice, and a write
       completed after its header has left applies from the next slice on. For a
       write completed between these two points the order is free.
   * - `ENABLE` cleared and set again while a slice's start beat arrives
     - the order is free: the start beat is taken at once or held until `ENABLE`
       is set again. Either way every beat is kept and the coded stream is the
       same, as long as the configuration does not change in between.
   * - write to `LADDERi`, `WGREENm` or `WCOLOURm`
     - judged by `IDLE` in the cycle in which it lands. No slice starts while
       `IDLE` is high, so an accepted table write never meets a slice.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves running
     - Minimum length
   * - `rst_n`
     - core domain, register file, coded and uncoded slices, the AXI write in
       flight to the register file
     - AXI slave protocol state
     - 16 `clk` cycles
   * - `axi_aresetn`
     - AXI slave
     - encoder, register values
     - 8 `axi_aclk` cycles

At the ports:

* `sin_ready` and `cout_valid` fall after the first `clk` edge that samples
  `rst_n` low. They can rise again only after the second edge that samples `rst_n`
  high, so the first transfer completes at the third such edge at the earliest.
* While `rst_n` or `axi_aresetn` is low, `s_axi_awready`, `s_axi_wready` and
  `s_axi_arready` are low after the first `axi_aclk` edge that samples it low, and
  no request is accepted. `s_axi_bvalid` and `s_axi_rvalid` fall likewise while
  `axi_aresetn` is low.
* A request accepted before `rst_n` falls completes with its response. Its write
  can be lost, and then the register keeps its reset value. The response of a
  table write lost this way is free (`OKAY` or `SLVERR`).
* A core reset in mid-slice cuts the coded stream without `cout_last`. After it
  the block drops beats until the next `sin_sos`.
* An AXI reset alone never changes a register: a write accepted before it either
  reaches the register file in full or not at all.
