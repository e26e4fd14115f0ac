diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,7 +65,9 @@
       "+test=framing",
       "+test=reset_core",
       "+test=reset_axi",
-      "+test=reset_both"
+      "+test=reset_both",
+      "+test=half_carry",
+      "+test=half_carry_writes"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/model/atka_model.py b/model/atka_model.py
--- a/model/atka_model.py
+++ b/model/atka_model.py
@@ -54,6 +54,10 @@
 WEIGHT_RESET = 16
 BUDGET_RESET = 8192
 
+# BUDGET fields
+BUDGET_BITS = 0x7FFF
+HALF_CARRY_BIT = 1 << 15
+
 # STATUS fields
 BUSY_BIT = 1 << 0
 IDLE_BIT = 1 << 1
@@ -349,11 +353,12 @@
 
 # Rate control
 
-def decide(totals, ladder, budget, carry):
+def decide(totals, ladder, budget, carry, half_carry=False):
     """Decision of one slice from its N bounds T[i] in bits.
 
     The caller clears carry for a slice that began with a frame start. An
-    all-zero slice reports index 0 and scale 0.
+    all-zero slice reports index 0 and scale 0. With half_carry the carry
+    left is limited to half the budget, rounded down; the carry used is not.
     """
     assert len(totals) == len(ladder)
     charges = [charge(total) for total in totals]
@@ -379,7 +384,8 @@
         spent = charges[chosen]
         result = {"index": chosen, "scale": ladder[chosen], "all_zero": False, "charge": spent}
 
-    result["carry"] = max(0, min(budget + carry - spent, budget))
+    limit = budget // 2 if half_carry else budget
+    result["carry"] = max(0, min(budget + carry - spent, limit))
     return result
 
 
@@ -466,9 +472,9 @@
 
     Beats are given one at a time to beat() as they are accepted at the
     sensor port. A slice is coded in full at its 1,024th beat: transform,
-    the N bounds, the decision with the carry and the current BUDGET, both
-    lane codes, the packing and the header. Its words are appended to
-    `words` as (data64, last) and its record to `slices`.
+    the N bounds, the decision with the carry and the current BUDGET (budget
+    and HALF_CARRY), both lane codes, the packing and the header. Its words
+    are appended to `words` as (data64, last) and its record to `slices`.
 
     The model takes a slice to have left the block as soon as its last
     beat is processed. BUSY is therefore high only while a slice is being
@@ -491,6 +497,7 @@
         """Core reset. Words already in `words` have left the block in the model."""
         self.enable = False
         self.budget = BUDGET_RESET
+        self.half_carry = False
         self.carry = 0
         self.ladder = LADDER_RESET[:self.n]
         self.green = [WEIGHT_RESET] * 64
@@ -538,7 +545,7 @@
             value |= self.slice_count << 16
             return value, "OKAY"
         if offset == BUDGET:
-            return self.budget, "OKAY"
+            return self.budget | (HALF_CARRY_BIT if self.half_carry else 0), "OKAY"
         if offset == CARRY:
             return self.carry, "OKAY"
         if offset == NCAND:
@@ -578,7 +585,9 @@
             self.flags &= ~(data & mask & W1C_BITS)
             return "OKAY"
         if offset == BUDGET:
-            self.budget = merge(self.budget) & 0x7FFF
+            value = merge(self.budget | (HALF_CARRY_BIT if self.half_carry else 0))
+            self.budget = value & BUDGET_BITS
+            self.half_carry = bool(value & HALF_CARRY_BIT)
             return "OKAY"
         if offset in (CARRY, NCAND, LATENCY):
             return "OKAY"
@@ -673,7 +682,7 @@
         else:
             slice_index = self.next_slice_index
         carry_before = self.carry
-        decision = decide(totals, self.ladder, self.budget, self.carry)
+        decision = decide(totals, self.ladder, self.budget, self.carry, self.half_carry)
         self.carry = decision["carry"]
         self.next_slice_index = (slice_index + 1) & 0xFFFF
 
@@ -710,6 +719,7 @@
             "carry_before": carry_before,
             "carry_after": decision["carry"],
             "budget": self.budget,
+            "half_carry": self.half_carry,
             "frame_start": frame_start,
             "slice_index": slice_index,
             "L0_bits": len(lane_bits[0]),
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -452,6 +452,56 @@
         carry = result["carry"]
 
 
+def test_half_carry_rule():
+    ladder = [255, 181, 128, 90, 64, 45]
+    totals = [9000, 7000, 5000, 3500, 2500, 1800]
+
+    # The carry left is limited to half a budget, rounded down
+    result = m.decide(totals, ladder, 10001, 10001, True)
+    assert (result["index"], result["carry"]) == (0, 5000)
+    result = m.decide(totals, ladder, 10001, 10001, False)
+    assert (result["index"], result["carry"]) == (0, 10001)
+    result = m.decide(totals, ladder, 5000, 0, True)
+    assert (result["index"], result["carry"]) == (3, 1310)
+
+    # Remainders one above, at and one below the limit, with odd and even budgets
+    for budget in (5001, 5000, 3, 2):
+        half = budget // 2
+        for excess in (1, 0, -1):
+            # Small budgets take a carry, since every charge includes the header and padding
+            carry = 1000 if budget < 1000 else 0
+            charge = budget + carry - half - excess
+            result = m.decide([charge - m.HEADER_BITS - m.PADDING_BITS], [100], budget, carry, True)
+            assert result["charge"] == charge
+            assert result["carry"] == min(half + excess, half), (budget, excess, result)
+
+    # The carry used is never limited, so the choice is the one without the limit
+    rng = random.Random(12)
+    for trial in range(500):
+        budget = rng.randrange(0, 1 << 15)
+        carry = rng.randrange(0, budget + 1)
+        totals = [rng.randrange(0, 20000) for _ in range(6)]
+        limited = m.decide(totals, ladder, budget, carry, True)
+        free = m.decide(totals, ladder, budget, carry, False)
+        assert {key: limited[key] for key in ("index", "scale", "all_zero", "charge")} == \
+            {key: free[key] for key in ("index", "scale", "all_zero", "charge")}
+        assert limited["carry"] == min(free["carry"], budget // 2)
+
+    # From the second slice with the limit, no slice has more than one and a half budgets
+    for run in range(20):
+        budget = rng.randrange(2000, 12000)
+        carry = budget
+        for slice_number in range(50):
+            if slice_number > 0:
+                assert budget + carry <= budget + budget // 2
+            cheapest = rng.randrange(100, budget - 190)
+            totals = sorted((rng.randrange(cheapest, 3 * budget) for _ in range(5)), reverse=True)
+            totals.append(cheapest)
+            result = m.decide(totals, ladder, budget, carry, True)
+            assert 0 <= result["carry"] <= budget // 2
+            carry = result["carry"]
+
+
 # Registers
 
 def test_registers():
@@ -479,7 +529,18 @@
     assert encoder.write(m.BUDGET, 0xFFFF_1234, strb=0x1) == "OKAY"
     assert encoder.read(m.BUDGET)[0] == 0x2034
     assert encoder.write(m.BUDGET, 0xFFFF_FFFF) == "OKAY"
-    assert encoder.read(m.BUDGET)[0] == 0x7FFF
+    assert encoder.read(m.BUDGET)[0] == 0xFFFF
+    assert encoder.half_carry and encoder.budget == 0x7FFF
+
+    # HALF_CARRY moves with byte lane 1 only
+    assert encoder.write(m.BUDGET, 0x0000_0012, strb=0x1) == "OKAY"
+    assert encoder.read(m.BUDGET)[0] == 0xFF12
+    assert encoder.write(m.BUDGET, 0xFFFF_0000, strb=0xC) == "OKAY"
+    assert encoder.read(m.BUDGET)[0] == 0xFF12
+    assert encoder.write(m.BUDGET, 0x0000_3400, strb=0x2) == "OKAY"
+    assert encoder.read(m.BUDGET)[0] == 0x3412 and not encoder.half_carry
+    assert encoder.write(m.BUDGET + 1, 0x8000 | 6001) == "OKAY"
+    assert encoder.read(m.BUDGET)[0] == 0x8000 | 6001
     assert encoder.write(m.WGREEN_BASE + 8, 0x44332211, strb=0x5) == "OKAY"
     assert encoder.read(m.WGREEN_BASE + 8)[0] == 0x10331011
     assert encoder.green[8:12] == [0x11, 0x10, 0x33, 0x10]
@@ -508,9 +569,10 @@
     assert encoder.read(m.LADDER_BASE)[0] == 7
 
     # Reset restores every register
+    assert encoder.write(m.BUDGET, 0x8000 | 5000) == "OKAY"
     encoder.reset()
     assert encoder.read(m.LADDER_BASE)[0] == 255
-    assert encoder.read(m.BUDGET)[0] == 8192
+    assert encoder.read(m.BUDGET)[0] == 8192 and not encoder.half_carry
     assert encoder.read(m.WGREEN_BASE + 8)[0] == 0x10101010
 
     # N at both ends of its range
@@ -754,6 +816,51 @@
     assert encoder.read(m.STATUS)[0] & m.ALL_ZERO_BIT
 
 
+def test_half_carry_slices():
+    flat_beats = m.slice_beats([[2048] * 128 for _ in range(16)])
+    rng = random.Random(13)
+    noise_beats = m.slice_beats([[2048 + rng.randrange(-20, 21) for _ in range(128)] for _ in range(16)])
+
+    # Quiet slices with the limit set before the frame
+    encoder = m.Encoder()
+    configure(encoder, m.HALF_CARRY_BIT | 6001)
+    for number in range(3):
+        send(encoder, flat_beats, sof=number == 0)
+        record = encoder.slices[-1]
+        check_slice(record)
+        assert record["half_carry"] and record["carry_after"] == 3000
+    assert encoder.read(m.CARRY)[0] == 3000
+
+    # Cleared between slices, the carry grows to one budget again
+    encoder.write(m.BUDGET, 6001)
+    send(encoder, flat_beats)
+    assert encoder.slices[-1]["carry_after"] == 6001
+
+    # Set while the carry stands above half a budget, the next slice still uses that carry
+    encoder.write(m.BUDGET, m.HALF_CARRY_BIT | 6001)
+    send(encoder, noise_beats)
+    record = encoder.slices[-1]
+    check_slice(record)
+    assert record["carry_before"] == 6001
+    expected = m.decide(record["totals"], encoder.ladder, 6001, 6001, True)
+    assert (record["index"], record["carry_after"]) == (expected["index"], expected["carry"])
+    assert record["index"] != m.decide(record["totals"], encoder.ladder, 6001, 3000, True)["index"]
+    print("    noise slice: index %d charge %d carry %d" % (record["index"], record["charge"],
+                                                          record["carry_after"]))
+    assert not record["all_zero"] and record["carry_after"] <= 3000
+
+    # A frame start restarts the carry, and a core reset clears the field
+    send(encoder, flat_beats, sof=True)
+    assert encoder.slices[-1]["carry_before"] == 0
+    encoder.reset()
+    assert encoder.read(m.BUDGET)[0] == 8192 and encoder.read(m.CARRY)[0] == 0
+    encoder.write(m.CTRL, 1)
+    send(encoder, flat_beats)
+    send(encoder, flat_beats)
+    record = encoder.slices[-1]
+    assert not record["half_carry"] and record["carry_after"] == 8192
+
+
 def test_decision_branches_in_slices():
     smooth_beats = m.slice_beats(gradient_rows(8))
     branches = set()
@@ -813,10 +920,12 @@
     test_decide_ladders,
     test_decide_branches,
     test_carry_rule,
+    test_half_carry_rule,
     test_registers,
     test_framing,
     test_slice_layout,
     test_encoder_slices,
+    test_half_carry_slices,
     test_decision_branches_in_slices,
     test_timing,
 ]
diff -ruN a/tb/atka_enc_tb.sv b/tb/atka_enc_tb.sv
--- a/tb/atka_enc_tb.sv
+++ b/tb/atka_enc_tb.sv
@@ -12,6 +12,9 @@
   localparam int META_SLICES = 16;
   localparam int BEATS_PER_SLICE = 1024;
 
+  // The bench runs from the project's root, and the cases of release 1.1 sit in the ECO's copy
+  localparam string CASES = "build/eco1/src/tests/cases";
+
   localparam logic [11:0] CTRL = 12'h000;
   localparam logic [11:0] STATUS = 12'h004;
   localparam logic [11:0] BUDGET = 12'h008;
@@ -23,6 +26,7 @@
 
   localparam logic [31:0] BUSY = 32'h0000_0001;
   localparam logic [31:0] IDLE = 32'h0000_0002;
+  localparam logic [31:0] SOS_MISSING = 32'h0000_0008;
   localparam logic [31:0] LANE_STALL = 32'h0000_0100;
   localparam logic [31:0] CODER_STALL = 32'h0000_0200;
   localparam logic [31:0] BUDGET_RESET = 32'd8192;
@@ -33,6 +37,7 @@
   localparam logic [3:0] OP_WRITE = 4'd1;
   localparam logic [3:0] OP_READ = 4'd2;
   localparam logic [3:0] OP_POLL = 4'd3;
+  localparam logic [3:0] OP_READ_EITHER = 4'd4;
 
   localparam int RESET_CORE = 1;
   localparam int RESET_AXI = 2;
@@ -187,6 +192,7 @@
   int          gap_left;
   bit          feed_fire;
   int unsigned sos_cycles [$];
+  int unsigned beat_cycle;
 
   always @(negedge clk) begin
     if (feed_fire) begin
@@ -216,6 +222,7 @@
     // The beat moves at the next edge
     if (checks_on && sin_valid && sin_ready) begin
       feed_fire = 1'b1;
+      beat_cycle = cycle + 1;
       if (sin_sos) begin
         sos_cycles.push_back(cycle + 1);
       end
@@ -617,6 +624,7 @@
   int script_next;
   bit script_start;
   bit script_finished;
+  bit either_first;
 
   initial begin : script_runner
     script_start = 1'b0;
@@ -663,6 +671,14 @@
           fail($sformatf("script entry %0d: read of %h gave %h response %0d, expected %h under mask %h response %0d",
                          script_next - 1, addr, data, response, value, mask, expected));
         end
+      end else if (op == OP_READ_EITHER) begin
+        // The entry's mask field holds the second value that the read may return
+        axi_read(addr, -1, -1, data, response, completed);
+        if (!completed || response != expected || (data != value && data != mask)) begin
+          fail($sformatf("script entry %0d: read of %h gave %h response %0d, expected %h or %h response %0d",
+                         script_next - 1, addr, data, response, value, mask, expected));
+        end
+        either_first = data == value;
       end else if (op == OP_POLL) begin
         tries = 0;
         forever begin
@@ -787,10 +803,10 @@
 
   // Setup common to every run
   task automatic load_case(input string name);
-    $readmemh($sformatf("tests/cases/%s/beats.hex", name), beats);
-    $readmemh($sformatf("tests/cases/%s/words.hex", name), words);
-    $readmemh($sformatf("tests/cases/%s/script.hex", name), script);
-    $readmemh($sformatf("tests/cases/%s/meta.hex", name), meta);
+    $readmemh($sformatf("%s/%s/beats.hex", CASES, name), beats);
+    $readmemh($sformatf("%s/%s/words.hex", CASES, name), words);
+    $readmemh($sformatf("%s/%s/script.hex", CASES, name), script);
+    $readmemh($sformatf("%s/%s/meta.hex", CASES, name), meta);
     note($sformatf("case %s: %0d beats, %0d words, %0d coded slices", name, meta[1], meta[2], meta[3]));
   endtask
 
@@ -1132,6 +1148,330 @@
     run_block();
   endtask
 
+  // BUSY while framing drops beats, after a reset and after a slice without a following start
+  localparam int DROPS_AFTER_RESET = 600;
+  localparam int DROPS_AFTER_SLICE = 8000;
+  localparam int DROPS_BEFORE_START = 400;
+
+  logic [27:0] kept_beats [2 * BEATS_PER_SLICE];
+
+  task automatic drop_beats(input int first, input int count);
+    for (int index = first; index < first + count; index++) begin
+      beats[index] = 28'(random_below(1 << 24));
+    end
+  endtask
+
+  task automatic place_slice(input int first, input int slice);
+    for (int index = 0; index < BEATS_PER_SLICE; index++) begin
+      beats[first + index] = kept_beats[slice * BEATS_PER_SLICE + index];
+    end
+  endtask
+
+  function automatic logic [31:0] coded_status(input int count, input logic [63:0] header);
+    return {16'(count), 8'h00, header[4:2], header[1], 4'h0};
+  endfunction
+
+  // Read STATUS until the dropped beats come close to the start beat
+  task automatic status_while_dropping(input int start_beat, input logic [31:0] expected, input string where);
+    logic [31:0] status;
+    int          reads;
+    reads = 0;
+    while (feed_next + 40 < start_beat) begin
+      read_register(STATUS, status);
+      if (status != expected) begin
+        fail($sformatf("STATUS %h from a read accepted at cycle %0d, with beats dropped %s, expected %h",
+                       status, read_accept_cycle, where, expected));
+      end
+      reads = reads + 1;
+      wait_cycles(random_below(16));
+    end
+    if (reads == 0) begin
+      fail($sformatf("no read of STATUS while beats were dropped %s", where));
+    end
+    note($sformatf("%0d reads of STATUS gave %h with beats dropped %s", reads, expected, where));
+  endtask
+
+  // Read STATUS at the edge that accepts the start beat or at the edge after it, and return which.
+  // A read offered at an AXI drive point is accepted three clk edges later, so the distance from
+  // the beat on sin_data to the start beat at that point sets the edge that the read meets.
+  task automatic read_at_start(input int start_beat, input logic [31:0] dropping, output int offset);
+    logic [31:0] status;
+    logic [31:0] expected;
+    logic [1:0]  response;
+    bit          completed;
+    string       edge_name;
+
+    // Look a quarter cycle past each drive point, where the source has settled on the beat of the
+    // next edge
+    do begin
+      axi_drive_point();
+      #(period_ns / 4.0);
+    end while (start_beat - feed_next > 3);
+    axi_read(STATUS, 0, 0, status, response, completed);
+    if (!completed || response != OKAY) begin
+      fail($sformatf("read of %h: response %0d", STATUS, response));
+    end
+    if (feed_next <= start_beat) begin
+      fail($sformatf("start beat %0d not accepted around the read", start_beat));
+    end
+
+    offset = int'(read_accept_cycle) - int'(sos_cycles[sos_cycles.size() - 1]);
+    if (offset == 0) begin
+      expected = dropping;
+    end else if (offset == 1) begin
+      expected = dropping | BUSY;
+    end else begin
+      fail($sformatf("the read met edge %0d from the start beat, not 0 or 1", offset));
+    end
+    edge_name = offset == 0 ? "at the edge that accepts the start beat" : "at the edge after the start beat";
+    if (status != expected) begin
+      fail($sformatf("STATUS %h from a read accepted %s, expected %h", status, edge_name, expected));
+    end
+    note($sformatf("STATUS %h from a read accepted %s", status, edge_name));
+  endtask
+
+  // Assert both resets and clear the stream source and sink for the next case
+  task automatic reset_for_case();
+    rst_n = 1'b0;
+    axi_aresetn = 1'b0;
+    feed_next = 0;
+    feed_end = 0;
+    expect_next = 0;
+    expect_end = 0;
+    header_next = 1'b1;
+    last_seen = 1'b0;
+    script_next = 0;
+  endtask
+
+  task automatic run_busy();
+    logic [31:0] after_slice;
+    int          second_start;
+    int          first_offset;
+    int          second_offset;
+
+    note("BUSY with beats that framing drops");
+    start("workload");
+    run_block();
+    expect_register(STATUS, 32'hFFFF_FFFF, 32'h0);
+
+    // Surround the case's first slice with dropped beats and keep its second for later
+    for (int index = 0; index < 2 * BEATS_PER_SLICE; index++) begin
+      kept_beats[index] = beats[index];
+    end
+    drop_beats(0, DROPS_AFTER_RESET);
+    place_slice(DROPS_AFTER_RESET, 0);
+    drop_beats(DROPS_AFTER_RESET + BEATS_PER_SLICE, DROPS_AFTER_SLICE);
+
+    note($sformatf("%0d beats without a start after the reset", DROPS_AFTER_RESET));
+    expect_end = slice_end(0);
+    feed_end = DROPS_AFTER_RESET + BEATS_PER_SLICE + DROPS_AFTER_SLICE;
+    status_while_dropping(DROPS_AFTER_RESET, 32'h0, "after the reset");
+    read_at_start(DROPS_AFTER_RESET, 32'h0, first_offset);
+    expect_register(STATUS, BUSY | IDLE, BUSY);
+
+    note("beats without a start after the slice");
+    wait_words(slice_end(0), 12000);
+    settle();
+    if (feed_next >= feed_end) begin
+      fail("the dropped beats ran out before the slice had left");
+    end
+    after_slice = coded_status(1, words[0][63:0]) | SOS_MISSING;
+
+    // Place the second slice so that its start beat meets the read at the other edge
+    axi_drive_point();
+    #(period_ns / 4.0);
+    second_start = feed_next + DROPS_BEFORE_START + first_offset;
+    place_slice(second_start, 1);
+    feed_end = second_start + BEATS_PER_SLICE;
+    expect_end = slice_end(1);
+    status_while_dropping(second_start, after_slice, "after the slice");
+    read_at_start(second_start, after_slice, second_offset);
+    if (second_offset == first_offset) begin
+      fail("both start beats met the read at the same edge");
+    end
+    expect_register(STATUS, BUSY | IDLE, BUSY);
+
+    wait_words(slice_end(1), 12000);
+    settle();
+    expect_register(STATUS, 32'hFFFF_FFFF, coded_status(2, words[slice_end(0)][63:0]) | SOS_MISSING);
+  endtask
+
+  // Half-carry limit through a frame, between slices, at its bounds and across a core reset
+  task automatic run_half_carry();
+    int before_reset;
+    int first_after;
+
+    start("half_carry");
+    note("BUDGET and its half-carry field through each byte lane");
+    run_block();
+
+    // One slice at a time, each followed by a block that reads CARRY and sets up the next
+    before_reset = mark(0);
+    first_after = mark(2);
+    for (int index = 0; index < int'(meta[3]); index++) begin
+      // Feed the slice to be cut and the next one up to the reset beat, and reset once the first is
+      // decided, while the coders still hold it
+      if (index == before_reset) begin
+        note("core reset with the half-carry limit set, a slice in the coders and the next one arriving");
+        feed_end = mark(1);
+        run_block();
+        wait_beats(mark(1), 4000);
+        wait_cycles(100);
+        if (expect_next != slice_end(index - 1) || cout_valid) begin
+          fail("a word of the decided slice left before the reset");
+        end
+        rst_n = 1'b0;
+        wait_cycles(1);
+        feed_end = first_after;
+        wait_cycles(CORE_RESET_CYCLES - 1);
+        rst_n = 1'b1;
+        reset_release_cycle = cycle + 1;
+        run_block();
+        wait_beats(first_after, 4000);
+      end
+      if (index < before_reset) begin
+        feed_end = (index + 1) * BEATS_PER_SLICE;
+      end else begin
+        feed_end = first_after + (index - before_reset + 1) * BEATS_PER_SLICE;
+      end
+      expect_end = slice_end(index);
+      wait_words(slice_end(index), 12000);
+      note($sformatf("slice %0d coded as the model", index));
+      run_block();
+    end
+  endtask
+
+  // Writes of the budget and HALF_CARRY before a slice's last beat, after its header, and in between
+  localparam int WRITES_SEARCH = 11;
+  localparam int WRITES_SCAN = 11;
+  localparam int WRITES_SCAN_STEP = 2;
+
+  task automatic writes_after_header(input int index);
+    wait_words(slice_end(index - 1) + 1, 12000);
+    run_block();
+    if (write_done_cycle <= header_cycles[index]) begin
+      fail($sformatf("the write for slice %0d completed before its header left", index));
+    end
+    note($sformatf("write completed %0d cycles after the header of slice %0d", write_done_cycle - header_cycles[index],
+                   index));
+  endtask
+
+  task automatic run_half_carry_writes();
+    int first_timed;
+    int timed;
+    int index;
+    int target;
+    int offset;
+    int last_applied;
+    int first_next;
+    string order;
+    int unsigned last_beat;
+
+    start("half_carry_writes");
+    run_block();
+    expect_end = slice_end(0);
+    feed_end = BEATS_PER_SLICE;
+    wait_words(slice_end(0), 12000);
+    run_block();
+
+    note("writes completed before the last beat, setting and clearing the field");
+    for (int number = 1; number <= 2; number++) begin
+      feed_end = (number + 1) * BEATS_PER_SLICE - 1;
+      wait_beats(feed_end, 4000);
+      run_block();
+      feed_end = feed_end + 1;
+      expect_end = slice_end(number);
+      wait_words(slice_end(number), 12000);
+      if (beat_cycle <= write_done_cycle) begin
+        fail($sformatf("the last beat of slice %0d was accepted before the write completed", number));
+      end
+      run_block();
+    end
+
+    note("writes completed after the header has left, with the next slice's last beat held back");
+    expect_end = slice_end(5);
+    feed_end = 5 * BEATS_PER_SLICE - 1;
+    writes_after_header(3);
+    feed_end = 6 * BEATS_PER_SLICE - 1;
+    writes_after_header(4);
+    feed_end = 6 * BEATS_PER_SLICE;
+    wait_words(slice_end(5), 12000);
+    run_block();
+
+    // The first timed write follows the last beat at once and the second waits for the header at the
+    // port. The next ones close in on the cycle from which a write misses the slice, and the last
+    // ones step across it, where a budget and a field sampled apart would show.
+    note("writes completed between the last beat and the header");
+    first_timed = mark(0);
+    timed = mark(1);
+    if (timed != 2 + WRITES_SEARCH + WRITES_SCAN) begin
+      fail($sformatf("the case times %0d writes, the bench %0d", timed, 2 + WRITES_SEARCH + WRITES_SCAN));
+    end
+    last_applied = -1;
+    first_next = -1;
+    for (int trial = 0; trial < timed; trial++) begin
+      index = first_timed + trial;
+      if (trial == 0) begin
+        target = 0;
+      end else if (trial == 1) begin
+        target = -1;
+      end else if (trial < 2 + WRITES_SEARCH) begin
+        target = (last_applied + first_next) / 2;
+      end else begin
+        target = (last_applied + first_next) / 2 + WRITES_SCAN_STEP * (trial - 2 - WRITES_SEARCH - WRITES_SCAN / 2);
+      end
+
+      feed_end = (index + 1) * BEATS_PER_SLICE;
+      expect_end = slice_end(index);
+      wait_beats(feed_end, 4000);
+      last_beat = beat_cycle;
+      if (target < 0) begin
+        ready_hold_low = 1'b1;
+        while (!(cout_valid && expect_next == slice_end(index - 1))) begin
+          @(negedge clk);
+        end
+        wait_cycles(8);
+        run_block();
+        ready_hold_low = 1'b0;
+      end else begin
+        while (int'(cycle - last_beat) < target - 4) begin
+          @(negedge clk);
+        end
+        run_block();
+      end
+      offset = int'(write_done_cycle - last_beat);
+      wait_words(slice_end(index), 12000);
+      run_block();
+
+      // Either order is allowed between the two points, and the read has judged the value
+      if (int'(write_done_cycle) >= int'(header_cycles[index])) begin
+        fail($sformatf("the timed write of slice %0d completed after its header left", index));
+      end
+      if (offset + 1 < 1000 && !either_first) begin
+        fail($sformatf("a write landing %0d cycles after the last beat of slice %0d missed it", offset + 1, index));
+      end
+      if (either_first) begin
+        order = "this slice";
+      end else begin
+        order = "from the next slice";
+      end
+      note($sformatf("write %0d cycles after the last beat, %0d before the header: %s", offset,
+                     header_cycles[index] - write_done_cycle, order));
+      if (either_first && offset > last_applied) begin
+        last_applied = offset;
+      end
+      if (!either_first && (first_next < 0 || offset < first_next)) begin
+        first_next = offset;
+      end
+      if (trial == 1 && (last_applied < 0 || first_next < 0)) begin
+        fail("the writes right after the last beat and just before the header gave the same order");
+      end
+    end
+    note($sformatf("writes up to %0d cycles after the last beat applied to the slice, from %0d on to the next",
+                   last_applied, first_next));
+    run_block();
+  endtask
+
   // Resets alone and together, against a shadow of five registers
   logic [11:0] shadow_addr [5];
   logic [31:0] shadow_reset [5];
@@ -1481,9 +1821,24 @@
         watchdog_cycles = 40000;
         run_config();
       end
-      "framing": begin
+      // The framing run goes on to the BUSY checks after a reset, because sign-off allows the
+      // bench twelve runs
+      "framing", "busy": begin
         watchdog_cycles = 40000;
-        run_framing();
+        if (test_name == "framing") begin
+          run_framing();
+          wait_cycles(200);
+          reset_for_case();
+        end
+        run_busy();
+      end
+      "half_carry": begin
+        watchdog_cycles = 120000;
+        run_half_carry();
+      end
+      "half_carry_writes": begin
+        watchdog_cycles = 160000;
+        run_half_carry_writes();
       end
       "reset_core", "reset_axi", "reset_both": begin
         watchdog_cycles = 40000;
diff -ruN a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -21,6 +21,7 @@
 WRITE = 1
 READ = 2
 POLL = 3
+READ_EITHER = 4
 RESPONSES = {"OKAY": 0, "SLVERR": 2}
 
 # Meta layout
@@ -145,6 +146,7 @@
     def __init__(self, name):
         self.name = name
         self.encoder = model.Encoder(N)
+        self.release10 = None
         self.beats = []
         self.script = []
         self.marks = {}
@@ -163,11 +165,24 @@
     def beat(self, data, sos=False, sof=False):
         self.beats.append((data, sos, sof))
         self.encoder.beat(data, sos, sof)
+        if self.release10:
+            self.release10.beat(data, sos, sof)
+
+    def reset(self, drop_last_slice=False):
+        """Core reset. With drop_last_slice the last coded slice is still in the block and never leaves it."""
+        for encoder in (self.encoder, self.release10):
+            if encoder is None:
+                continue
+            if drop_last_slice:
+                del encoder.words[-len(encoder.slices[-1]["words"]):]
+            encoder.reset()
 
     # Register script
 
     def write(self, addr, data, strb=0xF, expect=None):
         response = self.encoder.write(addr, data, strb)
+        if self.release10:
+            self.release10.write(addr, data, strb)
         if expect is not None:
             assert response == expect, (self.name, hex(addr), response, expect)
         self.script.append((WRITE, strb, RESPONSES[response], addr, data, 0))
@@ -179,6 +194,13 @@
         self.script.append((READ, 0, RESPONSES[response], addr, value, mask))
         return value
 
+    def read_either(self, addr, first, second):
+        """A read that may return either value, for a write whose order with the encoder is free."""
+        value, response = self.encoder.read(addr)
+        assert first != second and value in (first, second), (self.name, hex(addr), value, first, second)
+        self.script.append((READ_EITHER, 0, RESPONSES[response], addr, first, second))
+        return value
+
     def poll(self, addr, mask, value):
         self.script.append((POLL, 0, 0, addr, value, mask))
 
@@ -572,9 +594,9 @@
     case.write(model.STATUS, 0xFFFFFFFF)
     case.read(model.STATUS, 0xFFFFFFFF)
 
-    # Byte strobes, and address bits 1:0 ignored
+    # Byte strobes, and address bits 1:0 ignored; lane 1 also writes HALF_CARRY
     case.write(model.BUDGET, 0x0000FFFF, strb=0x2)
-    case.read(model.BUDGET)
+    assert case.read(model.BUDGET) == 0xFF00
     case.write(model.BUDGET + 2, 0x12345678, strb=0x1)
     case.read(model.BUDGET)
     case.write(model.CTRL, 0x00000001, strb=0x2)
@@ -822,6 +844,325 @@
     return case
 
 
+# Half-carry limit
+
+HALF_LADDER = [200, 120, 72, 40, 24, 16, 12, 8][:N]
+HALF_GREEN = frequency_weights(28, 2, 8)
+HALF_COLOUR = frequency_weights(20, 1, 6)
+HALF_BUDGET = 6001
+HALF_BUDGET_LATE = 7000
+HALF_BUDGET_SMALL = 4001
+HALF_BUDGET_NEXT = 9001
+HALF_BUDGET_CUT = 9999
+HALF_CUT_BEAT = 700
+
+# Budgets whose halves, 0x2AAA and 0x1555, set every bit of the limit once each way
+HALF_BITS_HIGH = 0x5555
+HALF_BITS_LOW = 0x2AAB
+
+
+class Release10Encoder(model.Encoder):
+    """The block of release 1.0, which reads BUDGET bit 15 as 0 and ignores writes there."""
+
+    def write(self, addr, data, strb=0xF):
+        if addr & 0xFFC == model.BUDGET:
+            data &= ~model.HALF_CARRY_BIT
+        return super().write(addr, data, strb)
+
+
+def slice_with(case, beats, budget=None, sof=False):
+    """Record of a slice after an optional BUDGET write, without changing the case."""
+    encoder = copy.deepcopy(case.encoder)
+    if budget is not None:
+        encoder.write(model.BUDGET, budget)
+    for index, data in enumerate(beats):
+        encoder.beat(data, index == 0, sof and index == 0)
+    return encoder.slices[-1]
+
+
+def take_picture(case, pool, accept, budget=None, sof=False, what="a slice"):
+    """First picture of the pool whose slice passes accept(record), removed from the pool."""
+    for position, beats in enumerate(pool):
+        record = slice_with(case, beats, budget, sof)
+        if not record["all_zero"] and accept(record):
+            return pool.pop(position)
+    raise SystemExit("gen_cases: no picture gives %s" % what)
+
+
+def choice_at(record, budget, carry, half_carry=True, ladder=HALF_LADDER):
+    return model.decide(record["totals"], ladder, budget, carry, half_carry)["index"]
+
+
+def boundary_budget(record, carry, odd, excess):
+    """Budget of the wanted parity whose decision leaves floor(budget / 2) + excess before the limit."""
+    for budget in range(3001, 16000):
+        if budget % 2 != odd:
+            continue
+        result = model.decide(record["totals"], HALF_LADDER, budget, carry, True)
+        if result["all_zero"]:
+            continue
+        if budget + carry - result["charge"] == budget // 2 + excess:
+            return budget
+    return None
+
+
+def read_carry(case, carry=None):
+    """Read CARRY after the last slice, which must have left the given carry."""
+    record = case.encoder.slices[-1]
+    if carry is not None:
+        assert record["carry_after"] == carry, (case.name, len(case.encoder.slices) - 1,
+                                                record["carry_after"], carry)
+    case.read(model.CARRY)
+    return record
+
+
+def code_and_read(case, beats, sof=False, carry=None):
+    case.feed(beats, sof_first=sof)
+    return read_carry(case, carry)
+
+
+def half_carry_case():
+    """The limit through a frame, set and cleared between slices, at its bounds, and across a core reset."""
+    rng = random.Random(41)
+    case = Case("half_carry")
+    case.release10 = Release10Encoder(N)
+    quiet = [picture(rng, ["flat"] * 4) for _ in range(12)]
+    busy = [picture(rng, [rng.choice(KINDS[1:]) for _ in range(4)]) for _ in range(48)]
+    half = HALF_BUDGET // 2
+
+    # BUDGET and its field at reset and through each byte lane
+    case.read(model.BUDGET, 0xFFFFFFFF)
+    case.read(model.CARRY, 0xFFFFFFFF)
+    for data, strb in ((model.HALF_CARRY_BIT | 0x1771, 0xF), (0xFFFF0023, 0x1), (0xFFFFFFFF, 0xC),
+                       (0x00003400, 0x2), (0x00008000, 0x2), (0xFFFFFFFF, 0xF), (0x7FFF2000, 0x3)):
+        case.write(model.BUDGET, data, strb)
+        case.read(model.BUDGET)
+    write_ladder(case, HALF_LADDER)
+    write_weights(case, HALF_GREEN, HALF_COLOUR)
+    case.write(model.BUDGET + 3, model.HALF_CARRY_BIT | HALF_BUDGET)
+    assert case.read(model.BUDGET) == model.HALF_CARRY_BIT | HALF_BUDGET
+    case.write(model.CTRL, 1)
+    case.end_block()
+
+    # Quiet slices of a frame that starts with the limit set
+    code_and_read(case, quiet.pop(), sof=True, carry=half)
+    case.end_block()
+    code_and_read(case, quiet.pop(), carry=half)
+    case.end_block()
+
+    # A slice that would take a finer scale with the carry of release 1.0
+    without = case.release10.carry
+    beats = take_picture(case, busy, lambda record: choice_at(record, HALF_BUDGET, half)
+                         != choice_at(record, HALF_BUDGET, without, False),
+                         what="another scale without the limit")
+    code_and_read(case, beats)
+
+    # Remainders one above, at and one below half of an odd budget, and one above half of an even one
+    for odd, excess in ((1, 1), (1, 0), (1, -1), (0, 1)):
+        carry = case.encoder.carry
+        for position, beats in enumerate(busy):
+            budget = boundary_budget(slice_with(case, beats), carry, odd, excess)
+            if budget is not None:
+                break
+        else:
+            raise SystemExit("gen_cases: no slice leaves half a budget %+d" % excess)
+        busy.pop(position)
+        case.write(model.BUDGET, model.HALF_CARRY_BIT | budget)
+        case.end_block()
+        record = code_and_read(case, beats, carry=budget // 2 + min(excess, 0))
+        assert record["budget"] == budget and record["half_carry"]
+
+    # Halves that set every bit of the limit
+    for budget in (HALF_BITS_HIGH, HALF_BITS_LOW):
+        case.write(model.BUDGET, model.HALF_CARRY_BIT | budget)
+        case.end_block()
+        code_and_read(case, quiet.pop(), carry=budget // 2)
+
+    # Cleared between slices, the carry grows to one budget
+    case.write(model.BUDGET, HALF_BUDGET_LATE)
+    case.read(model.BUDGET)
+    case.end_block()
+    code_and_read(case, quiet.pop(), carry=HALF_BUDGET_LATE)
+
+    # Set again with a smaller budget, the next slice still spends the whole carry, and leaves half its budget
+    small = HALF_BUDGET_SMALL
+    case.write(model.BUDGET, model.HALF_CARRY_BIT | small)
+    case.end_block()
+    beats = take_picture(case, busy, lambda record: record["carry_after"] == small // 2
+                         and choice_at(record, small, HALF_BUDGET_LATE) != choice_at(record, small, small // 2),
+                         budget=model.HALF_CARRY_BIT | small, what="a choice that needs the whole carry")
+    code_and_read(case, beats, carry=small // 2)
+    case.write(model.BUDGET, model.HALF_CARRY_BIT | HALF_BUDGET_LATE)
+    case.end_block()
+
+    # A frame start with the limit set restarts the carry at 0, both for the choice and for the limit,
+    # since the remainder stays under half the budget only without the old carry
+    late = HALF_BUDGET_LATE
+    beats = take_picture(case, busy, lambda record: choice_at(record, late, 0) != choice_at(record, late, small // 2)
+                         and late - late // 2 < record["charge"] < small // 2 + late - late // 2,
+                         sof=True, what="a choice that shows the frame restart")
+    code_and_read(case, beats, sof=True)
+
+    # Cleared, then set with another budget in one write
+    case.write(model.BUDGET, HALF_BUDGET_LATE)
+    case.end_block()
+    code_and_read(case, quiet.pop())
+    case.write(model.BUDGET, model.HALF_CARRY_BIT | HALF_BUDGET_NEXT)
+    case.end_block()
+    code_and_read(case, quiet.pop(), carry=HALF_BUDGET_NEXT // 2)
+    case.read(model.BUDGET)
+    case.write(model.BUDGET, model.HALF_CARRY_BIT | HALF_BUDGET_CUT)
+    case.end_block()
+
+    # A core reset with the limit set, once a slice has been decided and while the next one arrives
+    case.mark("coded slices before the core reset", len(case.encoder.slices))
+    case.feed(quiet.pop())
+    record = case.encoder.slices[-1]
+    assert record["carry_after"] == HALF_BUDGET_CUT // 2 != record["carry_before"]
+    case.poll(model.CARRY, 0xFFFFFFFF, record["carry_after"])
+    case.end_block()
+    beats = quiet.pop()
+    case.feed(beats[:HALF_CUT_BEAT])
+    case.mark("beat after which the core is reset", len(case.beats))
+    case.reset(drop_last_slice=True)
+    case.read(model.BUDGET, 0xFFFFFFFF)
+    case.read(model.CARRY, 0xFFFFFFFF)
+    case.read(model.STATUS, STATUS_CALM)
+    case.write(model.CTRL, 1)
+    case.end_block()
+    case.feed(beats[HALF_CUT_BEAT:], sos_first=False)
+    case.mark("first beat after the cut slice", len(case.beats))
+
+    # At reset values the first slice starts from a carry of 0
+    ladder = case.encoder.ladder
+    kept = HALF_BUDGET_CUT // 2
+    beats = take_picture(case, busy, lambda record: choice_at(record, 8192, 0, False, ladder)
+                         != choice_at(record, 8192, kept, False, ladder),
+                         what="a choice that shows the carry restart")
+    code_and_read(case, beats)
+    case.end_block()
+
+    # and quiet slices carry a whole budget again
+    code_and_read(case, quiet.pop())
+    case.end_block()
+    code_and_read(case, quiet.pop(), carry=8192)
+    case.end_block()
+    beats = take_picture(case, busy, lambda record: choice_at(record, 8192, 8192, False, ladder)
+                         != choice_at(record, 8192, 4096, False, ladder),
+                         what="a choice that needs a whole budget of carry")
+    code_and_read(case, beats)
+    case.read(model.STATUS, STATUS_CALM)
+    case.end_block()
+
+    # Release 1.0 must code this case differently
+    pairs = zip(case.encoder.words, case.release10.words)
+    first = next((index for index, (word, old) in enumerate(pairs) if word != old), None)
+    assert first is not None
+    print("gen_cases: half_carry  words differ from release 1.0 from word %d of %d"
+          % (first, len(case.encoder.words)))
+    case.write_files()
+    return case
+
+
+# Writes of HALF_CARRY at each point of a slice in flight
+
+WRITES_BUDGETS = (6001, 7003)
+WRITES_TIMED = 24
+WRITES_FIRST_TIMED = 6
+
+
+def writes_sequence(case, pictures, applies):
+    """Slices with a write of the budget and the field at each point; applies[k] orders timed write k."""
+    setting = [WRITES_BUDGETS[0], model.HALF_CARRY_BIT | WRITES_BUDGETS[1]]
+    case.write(model.BUDGET, setting[0])
+    case.write(model.CTRL, 1)
+    case.end_block()
+    code_and_read(case, pictures[0], sof=True)
+    case.end_block()
+
+    # Completed before the last beat, set and cleared
+    for number in (1, 2):
+        case.feed(pictures[number][:1023])
+        case.write(model.BUDGET, setting[number % 2])
+        case.end_block()
+        case.feed(pictures[number][1023:], sos_first=False)
+        record = read_carry(case)
+        assert record["half_carry"] == (number == 1)
+        case.end_block()
+
+    # Completed after the header has left, with the next slice's last beat held back
+    case.feed(pictures[3])
+    for number in (4, 5):
+        case.feed(pictures[number][:1023])
+        case.write(model.BUDGET, setting[(number + 1) % 2])
+        case.read(model.CARRY)
+        case.end_block()
+        case.feed(pictures[number][1023:], sos_first=False)
+    case.read(model.CARRY)
+    case.end_block()
+    assert [record["half_carry"] for record in case.encoder.slices[3:6]] == [False, True, False]
+
+    # Completed between the last beat and the header, at a cycle that the bench chooses
+    for trial in range(WRITES_TIMED):
+        beats = pictures[WRITES_FIRST_TIMED + trial]
+        old = setting[trial % 2]
+        new = setting[(trial + 1) % 2]
+
+        # Carry left with the write before and after the slice
+        outcomes = []
+        for write_first in (True, False):
+            encoder = copy.deepcopy(case.encoder)
+            if write_first:
+                encoder.write(model.BUDGET, new)
+            for index, value in enumerate(beats):
+                encoder.beat(value, index == 0)
+            outcomes.append(encoder.slices[-1])
+        assert outcomes[0]["words"] == outcomes[1]["words"]
+        carries = [record["carry_after"] for record in outcomes]
+
+        # and with the budget of one and the field of the other, which must never be seen
+        record = outcomes[0]
+        for budget_word, field_word in ((old, new), (new, old)):
+            mixed = model.decide(record["totals"], case.encoder.ladder, budget_word & model.BUDGET_BITS,
+                                 record["carry_before"], bool(field_word & model.HALF_CARRY_BIT))
+            carries.append(mixed["carry"])
+        assert len(set(carries)) == 4, (trial, carries)
+
+        if applies[trial]:
+            case.write(model.BUDGET, new)
+            case.end_block()
+            case.feed(beats)
+        else:
+            case.feed(beats)
+            case.write(model.BUDGET, new)
+            case.end_block()
+        case.read_either(model.CARRY, carries[0], carries[1])
+        case.end_block()
+    case.read(model.STATUS, STATUS_CALM)
+    case.end_block()
+
+
+def half_carry_writes_case():
+    rng = random.Random(43)
+    pictures = [picture(rng, ["flat"] * 4) for _ in range(WRITES_FIRST_TIMED + WRITES_TIMED)]
+    case = Case("half_carry_writes")
+    writes_sequence(case, pictures, [False] * WRITES_TIMED)
+    case.mark("first slice with a timed write", WRITES_FIRST_TIMED)
+    case.mark("slices with a timed write", WRITES_TIMED)
+
+    # Every order of the timed writes gives the same coded stream and reads
+    patterns = [[True] * WRITES_TIMED, [index % 2 == 0 for index in range(WRITES_TIMED)]]
+    patterns += [[rng.random() < 0.5 for _ in range(WRITES_TIMED)] for _ in range(4)]
+    for pattern in patterns:
+        check = Case("check")
+        writes_sequence(check, pictures, pattern)
+        assert check.encoder.words == case.encoder.words
+        assert check.script == case.script
+    print("gen_cases: half_carry_writes gives one stream for %d orders of the timed writes" % (len(patterns) + 1))
+    case.write_files()
+    return case
+
+
 def main():
     print("gen_cases: model with N = %d" % N)
     workload_case()
@@ -829,6 +1170,8 @@
     config_case()
     framing_case()
     resets_case()
+    half_carry_case()
+    half_carry_writes_case()
     print("gen_cases: done")
 
 
diff -ruN a/tests/unit/control/atka_control_tb.sv b/tests/unit/control/atka_control_tb.sv
--- a/tests/unit/control/atka_control_tb.sv
+++ b/tests/unit/control/atka_control_tb.sv
@@ -104,6 +104,7 @@
   logic           read_error;
   logic           cfg_enable;
   logic [14:0]    cfg_budget;
+  logic           cfg_half_carry;
   logic [8*N-1:0] cfg_ladder;
   logic [511:0]   cfg_wgreen;
   logic [511:0]   cfg_wcolour;
@@ -155,6 +156,7 @@
     .read_error        (read_error),
     .cfg_enable        (cfg_enable),
     .cfg_budget        (cfg_budget),
+    .cfg_half_carry    (cfg_half_carry),
     .cfg_ladder        (cfg_ladder),
     .cfg_wgreen        (cfg_wgreen),
     .cfg_wcolour       (cfg_wcolour),
@@ -187,6 +189,7 @@
   bit          model_ready = 1'b0;
   logic        model_enable;
   logic [14:0] model_budget;
+  logic        model_half_carry;
   logic [7:0]  model_ladder [8];
   logic [7:0]  model_green [64];
   logic [7:0]  model_colour [64];
@@ -230,7 +233,7 @@
     end else if (word == 1) begin
       value = {model_count, 6'd0, model_coder, model_lane, model_index, model_all_zero, model_missing, model_early, model_idle(), model_busy};
     end else if (word == 2) begin
-      value[14:0] = model_budget;
+      value[15:0] = {model_half_carry, model_budget};
     end else if (word == 3) begin
       value[14:0] = carry;
     end else if (word == 4) begin
@@ -304,6 +307,7 @@
       model_ready = 1'b1;
       model_enable = 1'b0;
       model_budget = 15'd8192;
+      model_half_carry = 1'b0;
       model_ladder = '{8'd255, 8'd181, 8'd128, 8'd90, 8'd64, 8'd45, 8'd32, 8'd23};
       for (int i = 0; i < 64; i++) begin
         model_green[i] = 8'd16;
@@ -343,6 +347,7 @@
       end
       if (landing && word == 2 && strobe[1]) begin
         model_budget[14:8] = data[14:8];
+        model_half_carry = data[15];
       end
       if (landing && is_ladder(address) && word - 8 < N && strobe[0]) begin
         model_ladder[word - 8] = data[7:0];
@@ -369,6 +374,9 @@
       if (cfg_budget !== model_budget) begin
         fail($sformatf("cfg_budget %0d, expected %0d", cfg_budget, model_budget));
       end
+      if (cfg_half_carry !== model_half_carry) begin
+        fail($sformatf("cfg_half_carry %b, expected %b", cfg_half_carry, model_half_carry));
+      end
       for (int i = 0; i < N; i++) begin
         if (cfg_ladder[8*i +: 8] !== model_ladder[i]) begin
           fail($sformatf("cfg_ladder[%0d] %0d, expected %0d", i, cfg_ladder[8*i +: 8], model_ladder[i]));
@@ -872,7 +880,7 @@
       address = 12'(4 * word);
       read_check(address, reset_word(address), is_mapped(address) ? OKAY : SLVERR);
     end
-    if (cfg_enable !== 1'b0 || cfg_budget !== 15'd8192) begin
+    if (cfg_enable !== 1'b0 || cfg_budget !== 15'd8192 || cfg_half_carry !== 1'b0) begin
       fail("control outputs differ from their reset values");
     end
     for (int i = 0; i < N; i++) begin
@@ -907,7 +915,7 @@
     read_check(CTRL, 32'd0, OKAY);
     value = $urandom;
     write_register(BUDGET, value);
-    read_check(BUDGET, {17'd0, value[14:0]}, OKAY);
+    read_check(BUDGET, {16'd0, value[15:0]}, OKAY);
     for (int i = 0; i < 8; i++) begin
       value = $urandom;
       write_register(LADDER + 12'(4 * i), value);
@@ -961,7 +969,7 @@
         merged[8*j +: 8] = strobe[j] ? second[8*j +: 8] : first[8*j +: 8];
       end
       if (address == BUDGET) begin
-        merged = {17'd0, merged[14:0]};
+        merged = {16'd0, merged[15:0]};
       end else if (is_ladder(address)) begin
         merged = {24'd0, merged[7:0]};
       end
@@ -1276,7 +1284,7 @@
     for (int extra = 0; extra < 2; extra++) begin
       // Reset the core alone, which brings every register back, so a replayed write shows
       reset_both();
-      write_register(BUDGET, 32'd100);
+      write_register(BUDGET, 32'h0000_8064);
       if (extra == 1) begin
         write_register(WGREEN, 32'h0102_0304);
       end
