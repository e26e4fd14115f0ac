Design review
=============

The plan was reviewed against the requirements before the RTL was written, by
working concrete cases through it. A second reading of the plan added cases S1 to
S4. Each finding below has its failing case, the change that answers it, and the
test, assertion or run that covers it. Bench runs are named by their plusargs
(`test=workload` and so on) and belong to the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane 0 coded plane by plane reads R block 0 at position 1 in cycle 8,
       where position-major order reads Gr block 0 at position 0, so runs, levels
       and the Rice parameter differ.
     - serious
     - Each lane codes position-major with the plane inside the position loop and
       one adaptive state per lane per slice (specification, Coding).
     - Model and bench compare every word. The bench's pictures give each plane
       different content (`test=workload`).
   * - R2
     - After an odd number of writes, a reset of one side clears its toggle but
       not the other side's copy, and the core applies a write that no master
       issued.
     - serious
     - Toggle and copy are cleared together while either reset is low, and the
       strobe is masked then.
     - `test=reset_core`, `test=reset_axi`: each reset alone after an odd and an
       even number of writes, with read-back.
   * - R3
     - From a random start state a closed clock gate keeps its unit's registers
       out of the synchronous reset, so the first slice is not bit-exact.
     - serious
     - Every gate is open while the core reset (either registered copy) is low
       and in `test_mode`.
     - Sign-off gate-level runs from three random starts and all ones, the
       four-state simulation, and `make units`, which runs the three reset tests
       on the RTL from three random starts.
   * - R4
     - `rst_n` for 16 cycles at beat 500: the reader resumes at beat 500, a
       counter alone restarts at 0, and every later slice mixes two bands.
     - serious
     - `sin_sos` starts a slice. Beats are dropped until one carries it, an early
       `sin_sos` restarts the slice, a missing one drops the beat, and both set
       sticky flags.
     - `test=framing`
   * - R5
     - Decision k+1 arrives while the coders still quantize slice k and before its
       header is written, so a single scale register gives slice k the wrong
       scale.
     - serious
     - A two-entry decision queue, released when the header is written, with an
       assertion that a decision never finds it full.
     - `test=workload` (a different scale on every slice) and the queue assertion
       in every run.
   * - R6
     - The platform's tap step ignores placement blockages and fills the
       keep-out rows with tap and endcap cells.
     - serious
     - The rows that cross the keep-out are cut before tap insertion.
     - The floorplan check counts every instance that overlaps the keep-out.
   * - R7
     - With an ascending ladder, choice by lowest fitting index takes the
       coarsest scale.
     - minor
     - The largest fitting scale value wins, the lowest index among equals.
     - `test=decision` with ascending, descending and repeated ladders.
   * - R8
     - `rst_n` first sampled low at edge n, while a registered `sin_ready` is still
       high, so a beat completes into a domain in reset.
     - minor
     - Handshake flops clear on the raw reset and the core logic runs two edges
       behind it.
     - `test=reset_core` checks `sin_ready`, `cout_valid` and the AXI readies at
       the edges given in the interface specification.
   * - R9
     - `scan_en` and `test_mode` in scan flops would capture data on the first
       shift edge.
     - minor
     - Scan and test ports are not registered.
     - The scan shift simulation through every chain.
   * - R10
     - The size table missed the coefficient buffer, about 2,500 cells.
     - minor
     - Table corrected. N is set from the first synthesis's count per unit.
     - Specification, Size.
   * - R11
     - An eight-word write queue does not fit a 10 um SRAM channel.
     - minor
     - Channels of 16 to 18 um hold only SRAM-side registers, and the queues sit
       in the middle band.
     - First placement's density map.
   * - R12
     - M6 and M8 are both horizontal, so without M7 straps the upper mesh meets
       the lower grid only by chance.
     - minor
     - M7 straps between them, their pitch set from the drop budget.
     - Sign-off `ir` at 3% on both rails.
   * - R13
     - Equal 2 um margins make a 220 x 148 um die, 1.486:1, with a core off the
       row grid.
     - minor
     - The die is exactly 1.5:1, the core is whole rows and sites, and the x
       margin is 1.5 times the y margin.
     - The floorplan check of ratio and utilization.
   * - R14
     - An SRAM clock pin hung on a balanced leaf after the tree adds delay on
       exactly the SRAM paths.
     - minor
     - SRAM clock pins get leaves of their own inside the register tree.
     - The skew script on the routed database.
   * - S1
     - `clk` and `axi_aclk` arrive 40 ps apart at the block in the processor.
       Paths between the domains signed off with zero port skew then fail hold by
       30 ps, and top-level timing cannot see them.
     - serious
     - A port skew of up to 20 ps in either direction is specified, added to the
       uncertainty of paths between the clocks, and handed over as a limit for
       the top level (doc/integration.rst).
     - `func` SDC inter-clock uncertainty, sign-off `slack` in every mode.
   * - S2
     - The carry subtracts only the bound, not the header and padding, so a slice
       that just fits carries 190 bits forward and every later slice can overspend
       by 190 bits.
     - serious
     - The carry subtracts the same charge that the fit test uses.
     - Model self-check of accumulated charge against accumulated budget over 50
       slices, and `test=decision`.
   * - S3
     - The plan both stops input at a slice boundary and drops beats while
       disabled, so a reader that relies on back-pressure loses picture data.
     - minor
     - While disabled, beats before a `sin_sos` are dropped, and the `sin_sos`
       beat and at most one beat after it are kept. `sin_ready` is low from the
       edge after that one beat is accepted until enable is set.
     - `test=config` disables and re-enables under continuous input, in the
       middle of a slice and around six slice starts.
   * - S4
     - `rst_n` falling between clk edges 2 and 3 resets the core at edge 4, where
       an AXI ready flop that sampled `rst_n` at edge 2 still accepts a request.
     - serious
     - The core logic takes `rst_n` two edges late, so every AXI accept edge sees
       the core out of reset.
     - `test=reset_core`: `rst_n` falling before an odd and before an even clk edge
       with a request waiting.

Results
-------

The tests and runs named above gave the following on the current design. Runs are
recorded in runs/.

.. list-table::
   :header-rows: 1

   * - ID
     - Result
   * - R1, R4, R5, R7, S2, S3
     - The top-level bench passes every run and every word matches the model
       (`signoff-5`, bench 14 of 14). The model self-check passes, accumulated
       charge against accumulated budget included.
   * - R2, R8, S4
     - The control unit bench passes, with each reset in each cycle of a transfer
       and `rst_n` falling before odd and even core edges with requests waiting.
       The top-level reset runs pass (`signoff-5`).
   * - R3
     - The bench passes on the synthesized and the final netlist from three random
       starts and all ones (`signoff-5`, gatesim 20 of 20), and the four-state
       simulation finds all 16 control outputs known after reset (`signoff-5`).
   * - R6
     - No instance of any kind and no signal wire lies in the keep-out on the
       routed design (`signoff-5`, layout check). The check fails on copies with a
       cell or a wire moved into it.
   * - R9
     - The scan shift simulation passes through all eight chains of the final
       netlist (`signoff-5`).
   * - R10
     - The size table holds the first synthesis's counts (specification, Size).
   * - R11
     - Global routing has no overflow, with 27.9% usage on M2 (`route-5`). The
       density map was not read separately.
   * - R12
     - The static drop is 0.55% (`signoff-5`), against 3%.
   * - R13
     - The die is 251.910 x 167.940 um, exactly 1.5:1, at 46.01% on the rebuilt
       layout (`route-5`, floorplan check); `route-1`'s was 252.720 x 168.480 um.
   * - R14
     - Each SRAM clock pin arrives within -26.7 to +10.7 ps of the mean of the
       registers that talk to it at SS on the rebuilt layout (`signoff-5`, skew
       script; -9.2 to +12.6 ps on `route-1`). Setup and hold of every SRAM path
       pass at every corner (`signoff-5`).
   * - S1
     - Setup and hold pass in every mode and corner with the 20 ps port skew in
       the inter-clock uncertainty (`signoff-5`).
