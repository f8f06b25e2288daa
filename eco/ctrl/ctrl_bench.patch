diff --git a/tb/manacor_rfc_tb.sv b/tb/manacor_rfc_tb.sv
index 41782ea..56b1394 100644
--- a/tb/manacor_rfc_tb.sv
+++ b/tb/manacor_rfc_tb.sv
@@ -158,6 +158,7 @@ module manacor_rfc_tb;
 
   string        test_name;
   bit           race_after;
+  string        more_runs [$];
   bit           bist_input_watched;
   int           seed;
   string        cases_directory;
@@ -878,6 +879,9 @@ module manacor_rfc_tb;
     r = axi_rvalid && axi_rready;
     if (axi_window.asserted && axi_window.low_edges == axi_window.take_edges)
       -> axi_closing;
+    // The two valids fall with aresetn, so none is 1 at an edge that sees aresetn low
+    if (aresetn !== 1'b1 && axi_window.ever_acted && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
+      fail($sformatf("bvalid %b, rvalid %b at an aclk edge with aresetn low", axi_bvalid, axi_rvalid));
     if (axi_window.acted_now) begin
       aw_count = 0;
       w_count = 0;
@@ -893,9 +897,9 @@ module manacor_rfc_tb;
         fail($sformatf("AXI response given while aresetn holds the registers in reset (b %b r %b)", b, r));
     end
     else if (axi_window.live) begin
-      if (b_stalled && (axi_bvalid !== 1'b1 || axi_bresp !== b_held))
+      if (b_stalled && aresetn === 1'b1 && (axi_bvalid !== 1'b1 || axi_bresp !== b_held))
         fail("write response dropped or changed before bready");
-      if (r_stalled && (axi_rvalid !== 1'b1 || axi_rdata !== r_held_data || axi_rresp !== r_held_resp))
+      if (r_stalled && aresetn === 1'b1 && (axi_rvalid !== 1'b1 || axi_rdata !== r_held_data || axi_rresp !== r_held_resp))
         fail("read response dropped or changed before rready");
       writes = (aw_count < w_count) ? aw_count : w_count;
       if (axi_bvalid === 1'b1 && b_count >= writes)
@@ -918,7 +922,8 @@ module manacor_rfc_tb;
     r_stalled = axi_window.live && axi_rvalid === 1'b1 && axi_rready === 1'b0;
     r_held_data = axi_rdata;
     r_held_resp = axi_rresp;
-    axi_check = axi_window.live;
+    // A response held across an edge is asserted only while aresetn stays high
+    axi_check = axi_window.live && aresetn === 1'b1;
     axi_blocked = axi_window.blocked;
   endfunction
 
@@ -929,6 +934,12 @@ module manacor_rfc_tb;
     end
   end
 
+  always @(negedge aresetn) begin
+    #(0.001ns);
+    if (axi_window.ever_acted && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
+      fail($sformatf("bvalid %b, rvalid %b just after aresetn fell", axi_bvalid, axi_rvalid));
+  end
+
   typedef enum int {CHANNEL_AW, CHANNEL_W, CHANNEL_B, CHANNEL_AR, CHANNEL_R} channel_t;
 
   function automatic bit channel_fires(channel_t channel);
@@ -2124,6 +2135,10 @@ module manacor_rfc_tb;
 
     bist_start();
     bist_wait(60, want, "run after the trst_n trials");
+
+    // Test-Logic-Reset by TMS clears the held result, fail bits included, as trst_n does
+    tap_tms_reset(1'b0, "reset_tap, held result");
+    check_tap_status(18'h0, "reset_tap, held result after Test-Logic-Reset");
   endtask
 
   // ==========================================================================
@@ -2567,7 +2582,8 @@ module manacor_rfc_tb;
 
   // From the fifth clk edge after the rising tck edge that leaves Update-IR with BIST_START, pix_ready
   // may be 1 only inside a partly transferred block, until rst_n falls. A start inside rst_n is watched
-  // from the release.
+  // from the release. Test-Logic-Reset or trst_n ends the watch, since a request dropped before its run
+  // reopens the input; test_tap_reset_request checks the input after a drop.
   task automatic watch_bist_input();
     longint first_edge;
     int     beats;
@@ -2590,7 +2606,7 @@ module manacor_rfc_tb;
         end
         forever begin
           @(clk_sample);
-          if (rst_n !== 1'b1)
+          if (rst_n !== 1'b1 || trst_n !== 1'b1 || tap_state == TEST_LOGIC_RESET)
             break;
           if (clk_edges + 1 >= first_edge && beats == 0 && pix_ready !== 1'b0)
             fail($sformatf("pix_ready %b at a block boundary, %0d clk edges after the BIST request",
@@ -2966,10 +2982,539 @@ module manacor_rfc_tb;
     note($sformatf("%0d blocks out in all, %0d lost", outputs_total, lost_total));
   endtask
 
+  // ==========================================================================
+  // Run: Test-Logic-Reset reached by TMS drops the BIST request
+  // ==========================================================================
+
+  longint         tck_rises;
+
+  always @(posedge tck)
+    tck_rises++;
+
+  // Five tck cycles with tap_tms at 1. With stop_tck, tck stops low after the fifth and TMS stays at 1,
+  // as in mission mode.
+  task automatic tap_tms_reset(input bit stop_tck, input string what);
+    bit tdo;
+    for (int cycle = 0; cycle < 5; cycle++) begin
+      // The generator looks at tck_run after each falling edge
+      if (stop_tck && cycle == 4)
+        tck_run = 1'b0;
+      tap_step(1'b1, 1'b0, tdo);
+    end
+    if (tap_state != TEST_LOGIC_RESET)
+      fail($sformatf("%s: TAP model in %s after five cycles of TMS at 1", what, tap_state.name()));
+  endtask
+
+  task automatic check_tap_status(input logic [17:0] want, input string what);
+    logic [17:0] status;
+    bist_status(status);
+    if (status !== want)
+      fail($sformatf("%s: BIST status 0x%05h, want 0x%05h", what, status, want));
+  endtask
+
+  task automatic check_status_bits(input logic [2:0] mask, input logic [2:0] want, input string what);
+    logic [31:0] data;
+    read_register(ADDR_STATUS, data);
+    if ((data[2:0] & mask) !== want)
+      fail($sformatf("%s: STATUS 0x%08h, want bits 2:0 %b under mask %b", what, data, want, mask));
+  endtask
+
+  // BIST status read back to back until the given time; every read must be all 0
+  task automatic hold_tap_status_clear(input real until_ns, input string what);
+    logic [17:0] status;
+    int          reads;
+    reads = 0;
+    while (now_ns() < until_ns) begin
+      bist_status(status);
+      reads++;
+      if (status !== 18'h0) begin
+        fail($sformatf("%s: BIST status 0x%05h after Test-Logic-Reset, want 0 (read %0d)", what, status, reads));
+        break;
+      end
+    end
+  endtask
+
+  task automatic check_no_beat_since(input longint fire_edge, input string what);
+    if (last_pix_fire_edge != fire_edge)
+      fail($sformatf("%s: a pixel beat was taken on edge %0d, before rst_n", what, last_pix_fire_edge));
+  endtask
+
+  task automatic test_tap_reset_request();
+    logic [15:0] want;
+    logic [17:0] done_status;
+    real         start_ns;
+    real         fall_ns;
+    real         duration_ns;
+    real         second_ns;
+    bit          seen_busy;
+    longint      fire_edge;
+    longint      rises;
+    int          cycles;
+
+    want = stuck_fail_bits();
+    done_status = {2'b01, want};
+    fork
+      watch_bist_input();
+    join_none
+    tap_align();
+
+    // Reference run, timed by STATUS.bist_busy
+    bist_start();
+    start_ns = tap_update_ns;
+    wait_busy_fall(4000, fall_ns, seen_busy);
+    if (!seen_busy || fall_ns < 0.0)
+      fail("tap_reset_request: STATUS.bist_busy never rose and fell in the reference run");
+    duration_ns = fall_ns - start_ns;
+    note($sformatf("reference BIST: busy fell %0.1f ns after Update-IR", duration_ns));
+    bist_wait(60, want, "reference run");
+
+    // Held result cleared as trst_n clears it
+    check_tap_status(done_status, "reference run, result before Test-Logic-Reset");
+    tap_tms_reset(1'b0, "held result");
+    check_tap_status(18'h0, "held result after Test-Logic-Reset");
+
+    // Every reset at its minimum length on an idle design, then a request whose run starts at once
+    fork
+      pulse_tap_reset(TAP_RESET_NS);
+      pulse_core_reset(CORE_RESET_CYCLES);
+      pulse_axi_reset(AXI_RESET_CYCLES);
+    join
+    wait_live("tap_reset_request, minimum resets");
+    tap_align();
+    check_register(ADDR_STATUS, 32'h1, "tap_reset_request, STATUS before the request");
+    bist_start();
+    start_ns = tap_update_ns;
+    check_tap_status({2'b10, 16'h0}, "idle design, request before Test-Logic-Reset");
+    check_status_bits(3'b110, 3'b110, "idle design, request pending and run started");
+    tap_tms_reset(1'b0, "idle design");
+    fire_edge = last_pix_fire_edge;
+    stream_setup(8, 0, 100);
+    check_tap_status(18'h0, "idle design, run started, after Test-Logic-Reset");
+    check_status_bits(3'b110, 3'b100, "idle design, run started, after Test-Logic-Reset");
+
+    // The run goes on to its end, its result is dropped, and the input stays closed until rst_n
+    hold_tap_status_clear(start_ns + 1.3 * duration_ns, "idle design, run started");
+    check_no_beat_since(fire_edge, "idle design, run started");
+    check_status_bits(3'b110, 3'b100, "idle design, after the dropped run");
+
+    // The sequencer is free again: a new request runs for the reference time and reports
+    bist_start();
+    start_ns = tap_update_ns;
+    wait_busy_fall(4000, fall_ns, seen_busy);
+    second_ns = fall_ns - start_ns;
+    if (!seen_busy || fall_ns < 0.0 || second_ns > duration_ns + 20.0 || second_ns < duration_ns - 20.0)
+      fail($sformatf("request after the dropped run: busy fell %0.1f ns after Update-IR, reference %0.1f ns",
+                     second_ns, duration_ns));
+    bist_wait(60, want, "request after the dropped run");
+    check_no_beat_since(fire_edge, "idle design, second run");
+    pulse_core_reset(CORE_RESET_CYCLES);
+    wait_live("tap_reset_request, rst_n after the dropped run");
+    check_status_bits(3'b110, 3'b000, "rst_n after the dropped run");
+    wait_sent(8 * 400, "blocks after the dropped run and rst_n");
+    wait_drained(8000, "blocks after the dropped run and rst_n");
+    note("idle design: request dropped by Test-Logic-Reset after its run started, rst_n after the run");
+
+    // Mission mode: tck stops after Test-Logic-Reset with TMS at 1, and rst_n follows the run
+    bist_start();
+    start_ns = tap_update_ns;
+    clk_cycles(40);
+    check_status_bits(3'b110, 3'b110, "mission mode, request pending and run started");
+    tap_tms_reset(1'b1, "mission mode");
+    rises = tck_rises;
+    fire_edge = last_pix_fire_edge;
+    stream_setup(-1, 0, 100);
+    while (now_ns() < start_ns + 1.3 * duration_ns)
+      clk_cycles(16);
+    check_no_beat_since(fire_edge, "mission mode, run started");
+    for (int reset = 0; reset < 3; reset++) begin
+      pulse_core_reset(CORE_RESET_CYCLES);
+      wait_live($sformatf("mission mode, rst_n %0d", reset));
+      cycles = 0;
+      fire_edge = last_pix_fire_edge;
+      while (last_pix_fire_edge == fire_edge && cycles < 400) begin
+        @(posedge clk);
+        cycles++;
+      end
+      if (cycles >= 400)
+        fail($sformatf("mission mode: no pixel beat taken in 400 cycles after rst_n %0d with tck stopped", reset));
+      clk_cycles($urandom_range(20, 200));
+    end
+    source_remaining = NUM_SLICES;
+    wait_sent(NUM_SLICES * 400, "mission mode, blocks after rst_n");
+    wait_drained(8000, "mission mode, blocks after rst_n");
+    check_status_bits(3'b110, 3'b000, "mission mode, after rst_n");
+    if (tck_rises != rises)
+      fail($sformatf("mission mode: %0d tck edges while tck was to stay stopped", tck_rises - rises));
+    tck_run = 1'b1;
+    check_tap_status(18'h0, "mission mode, tck restarted");
+    note($sformatf("mission mode: three rst_n with tck stopped, %0d blocks taken after the last", blocks_in));
+
+    // Blocks held in the slices: the request is dropped before its run, which never starts. The
+    // instruction scan takes about fifteen blocks' time, so more are offered behind it.
+    stream_setup(5 * NUM_SLICES, 0, 100);
+    sink_hold = 1'b1;
+    cycles = 0;
+    while (blocks_in < NUM_SLICES && cycles < 2000) begin
+      @(posedge clk);
+      cycles++;
+    end
+    #(drive_ns * 1ns);
+    if (cycles >= 2000)
+      fail("blocks held: the first blocks were not taken");
+    bist_start();
+    clk_cycles(40);
+    fire_edge = last_pix_fire_edge;
+    clk_cycles(200);
+    check_no_beat_since(fire_edge, "blocks held, request pending");
+    if (source_remaining == 0 || source_beat != 0 || pix_valid !== 1'b1)
+      fail($sformatf("blocks held: the request met no block boundary with a block offered (%0d left, beat %0d)",
+                     source_remaining, source_beat));
+    check_status_bits(3'b111, 3'b010, "blocks held, request pending");
+    check_tap_status({2'b10, 16'h0}, "blocks held, request before Test-Logic-Reset");
+    tap_tms_reset(1'b0, "blocks held");
+    start_ns = now_ns();
+    check_tap_status(18'h0, "blocks held, after Test-Logic-Reset");
+    check_status_bits(3'b110, 3'b000, "blocks held, after Test-Logic-Reset");
+    cycles = 0;
+    while (last_pix_fire_edge == fire_edge && cycles < 400) begin
+      @(posedge clk);
+      cycles++;
+    end
+    if (cycles >= 400)
+      fail("blocks held: the input stayed closed after Test-Logic-Reset dropped the request");
+    sink_hold = 1'b0;
+    wait_sent(5 * NUM_SLICES * 200, "blocks held, after the drop");
+    wait_drained(8000, "blocks held, after the drop");
+    hold_tap_status_clear(start_ns + 1.3 * duration_ns, "blocks held, drained");
+    check_status_bits(3'b111, 3'b001, "blocks held, drained with no run");
+    stream_setup(NUM_SLICES, 0, 100);
+    wait_sent(NUM_SLICES * 400, "blocks held, blocks after the drop");
+    wait_drained(8000, "blocks held, blocks after the drop");
+    check_counters(blocks_in, blocks_in, frames_in, "blocks held, counters with no rst_n since mission mode");
+    note($sformatf("blocks held: request dropped before its run, %0d blocks out with no rst_n", blocks_out));
+  endtask
+
+  // ==========================================================================
+  // Run: Test-Logic-Reset entered with tck stopping at once
+  // ==========================================================================
+
+  // One start state. The fifth rising tck edge with TMS at 1 enters Test-Logic-Reset, and tck stops
+  // after it, so that edge alone must drop the request held behind the blocks in the slices.
+  task automatic tap_reset_entry_case(input tap_state_t start, input string name, input logic [5:0] walk,
+                                      input int steps);
+    string  what;
+    bit     tdo;
+    longint rises;
+    what = {"Test-Logic-Reset from ", name};
+
+    // Every reset at its minimum length, trst_n rising with TMS at 1
+    source_remaining = 0;
+    tap_tms = 1'b1;
+    fork
+      pulse_tap_reset(TAP_RESET_NS);
+      pulse_core_reset(CORE_RESET_CYCLES);
+      pulse_axi_reset(AXI_RESET_CYCLES);
+    join
+    wait_live(what);
+
+    // Blocks held in the slices, so the run cannot start
+    stream_setup(40, 0, 100);
+    sink_hold = 1'b1;
+    wait_sent(40 * 200, {what, ", blocks before the request"});
+    tap_align();
+    bist_start();
+    clk_cycles(40);
+    check_status_bits(3'b111, 3'b010, {what, ", request pending"});
+    check_tap_status({2'b10, 16'h0}, {what, ", request pending"});
+
+    // Walk from Run-Test/Idle, then five cycles of TMS at 1
+    for (int step = 0; step < steps; step++)
+      tap_step(walk[step], 1'b0, tdo);
+    if (tap_state != start)
+      fail($sformatf("%s: TAP model in %s after the walk", what, tap_state.name()));
+    tap_tms_reset(1'b1, what);
+    rises = tck_rises;
+
+    // Held blocks leave
+    sink_hold = 1'b0;
+    clk_cycles(4000);
+    if (expected.size() != 0)
+      fail($sformatf("%s: %0d held blocks not out 4000 clk cycles after cmp_ready rose", what, expected.size()));
+    check_register(ADDR_STATUS, 32'h1, {what, ", STATUS after the held blocks left"});
+
+    // Input open after rst_n
+    pulse_core_reset(CORE_RESET_CYCLES);
+    wait_live({what, ", rst_n"});
+    stream_setup(NUM_SLICES, 0, 100);
+    wait_sent(NUM_SLICES * 400, {what, ", blocks after rst_n"});
+    wait_drained(8000, {what, ", blocks after rst_n"});
+    if (tck_rises != rises)
+      fail($sformatf("%s: %0d tck edges while tck was to stay stopped", what, tck_rises - rises));
+
+    // Both the TAP and the model select IDCODE on an edge in Test-Logic-Reset, so one cycle with TMS
+    // at 1 goes ahead of the status scan.
+    tck_run = 1'b1;
+    tap_step(1'b1, 1'b0, tdo);
+    check_tap_status(18'h0, {what, ", tck restarted"});
+    note($sformatf("%s: tck stopped, %0d blocks out after rst_n", what, blocks_out));
+  endtask
+
+  task automatic test_tap_reset_entry();
+    tap_state_t starts [6];
+    string      names [6];
+    logic [5:0] walks [6];
+    int         steps [6];
+
+    // TMS from Run-Test/Idle, first bit in bit 0
+    starts = '{CAPTURE_DR, SHIFT_DR, PAUSE_DR, CAPTURE_IR, SHIFT_IR, PAUSE_IR};
+    names  = '{"Capture-DR", "Shift-DR", "Pause-DR", "Capture-IR", "Shift-IR", "Pause-IR"};
+    walks  = '{6'b000001, 6'b000001, 6'b001001, 6'b000011, 6'b000011, 6'b010011};
+    steps  = '{2, 3, 5, 3, 4, 6};
+
+    fork
+      watch_bist_input();
+    join_none
+
+    // aresetn put CTRL back to every candidate, whatever the run before set
+    expect_first_only = 1'b0;
+    foreach (starts[index])
+      tap_reset_entry_case(starts[index], names[index], walks[index], steps[index]);
+  endtask
+
+  // ==========================================================================
+  // Run: register addresses with bits 1:0 set
+  // ==========================================================================
+
+  task automatic test_axi_address_bits();
+    logic [11:0] mapped [6];
+    logic [31:0] values [6];
+    logic [11:0] unmapped [8];
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [1:0]  response;
+    longint      accept_edge;
+    int          held;
+    int          frames_at_clear;
+
+    // Six different register values: CTRL at candidate 0 only, blocks in frames of three, five held
+    write_register(ADDR_CTRL, 32'h1, RESP_OKAY);
+    expect_first_only = 1'b1;
+    frame_random_max = 0;
+    frame_left = 0;
+    frame_plan = '{3, 3, 3, 3, 3, 3, 3};
+    stream_setup(12, 0, 100);
+    wait_sent(12 * 200, "address bits, first blocks");
+    wait_drained(8000, "address bits, first blocks");
+    held = 5;
+    stream_setup(held, 0, 100);
+    sink_hold = 1'b1;
+    wait_sent(held * 200, "address bits, held blocks");
+    clk_cycles(100);
+    mapped = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_BLOCKS_IN, ADDR_BLOCKS_OUT, ADDR_FRAMES_OUT};
+    values = '{ID_VALUE, 32'h1, 32'h0, blocks_in, blocks_out, frames_out};
+    foreach (values[index])
+      for (int other = 0; other < index; other++)
+        if (values[index] == values[other])
+          fail($sformatf("address bits: registers 0x%03h and 0x%03h both hold 0x%08h", mapped[index],
+                         mapped[other], values[index]));
+    foreach (mapped[index])
+      check_register(mapped[index], values[index], "address bits, word address");
+
+    // Reads at every byte offset of every register
+    foreach (mapped[index])
+      for (int offset = 1; offset < 4; offset++) begin
+        address = mapped[index] | 12'(offset);
+        axi_read(address, offset - 1, data, response, accept_edge);
+        if (response !== RESP_OKAY || data !== values[index])
+          fail($sformatf("read 0x%03h: 0x%08h response %b, want 0x%08h OKAY", address, data, response, values[index]));
+      end
+
+    // Writes to the read-only registers at every offset change nothing
+    foreach (mapped[index])
+      if (mapped[index] != ADDR_CTRL)
+        for (int offset = 1; offset < 4; offset++)
+          write_register(mapped[index] | 12'(offset), 32'hFFFF_FFFF, RESP_OKAY);
+    foreach (mapped[index])
+      check_register(mapped[index], values[index], "address bits, after writes to read-only offsets");
+    sink_hold = 1'b0;
+    wait_drained(8000, "address bits, held blocks");
+    write_register(ADDR_CTRL, CTRL_RESET, RESP_OKAY);
+    expect_first_only = 1'b0;
+
+    // CTRL at every offset, with its strobes, both channel orders and counters_clear
+    axi_write(12'h005, 32'h1, 4'b0001, 0, 0, 0, response, accept_edge);
+    if (response !== RESP_OKAY)
+      fail($sformatf("write 0x005: response %b, want OKAY", response));
+    check_register(ADDR_CTRL, 32'h1, "CTRL written 0x1 at 0x005 through byte 0");
+    write_register(12'h006, 32'h3, RESP_OKAY);
+    check_register(ADDR_CTRL, 32'h3 & CAND_MASK, "CTRL written 0x3 at 0x006");
+    axi_write(12'h007, 32'h0, 4'b0001, 0, 0, 1, response, accept_edge);
+    if (response !== RESP_OKAY)
+      fail($sformatf("write 0x007: response %b, want OKAY", response));
+    check_register(ADDR_CTRL, 32'h1, "CTRL written 0 at 0x007 through byte 0");
+    axi_write(12'h005, 32'h2, 4'b1110, 0, 0, 0, response, accept_edge);
+    check_register(ADDR_CTRL, 32'h1, "CTRL written 0x2 at 0x005 without byte 0");
+    write_one_channel_first(1'b1, 12'h006, 32'h3, 4'h1, RESP_OKAY, 32'h1, "CTRL at 0x006, address first");
+    check_register(ADDR_CTRL, 32'h3 & CAND_MASK, "CTRL at 0x006, address first");
+    write_one_channel_first(1'b0, 12'h007, 32'h0, 4'h1, RESP_OKAY, 32'h3 & CAND_MASK, "CTRL at 0x007, data first");
+    check_register(ADDR_CTRL, 32'h1, "CTRL at 0x007, data first");
+    check_counters(blocks_in, blocks_out, frames_out, "address bits, before counters_clear");
+    if (blocks_in == 0)
+      fail("address bits: the counters are 0 before counters_clear");
+    axi_write(12'h007, CTRL_RESET | CTRL_CLEAR, 4'b0001, 0, 0, 0, response, accept_edge);
+    check_counters(blocks_in, blocks_out, frames_out, "address bits, counters_clear at 0x007 without byte 1");
+    frames_at_clear = frames_out;
+    axi_write(12'h006, CTRL_CLEAR, 4'b0010, 0, 0, 0, response, accept_edge);
+    if (response !== RESP_OKAY)
+      fail($sformatf("write 0x006 with counters_clear: response %b, want OKAY", response));
+    check_counters(0, 0, 0, "address bits, counters_clear at 0x006");
+    check_register(ADDR_CTRL, CTRL_RESET, "address bits, CTRL after counters_clear");
+
+    // Outside the map, bits 1:0 set
+    unmapped = '{12'h019, 12'h01A, 12'h01B, 12'h01D, 12'h102, 12'h7FF, 12'h803, 12'hFFD};
+    foreach (unmapped[index]) begin
+      axi_read(unmapped[index], index % 3, data, response, accept_edge);
+      if (response !== RESP_SLVERR || data !== 32'h0)
+        fail($sformatf("read 0x%03h outside the map: 0x%08h response %b, want 0 SLVERR", unmapped[index], data, response));
+      axi_write(unmapped[index], CTRL_CLEAR, 4'hF, 0, 0, index % 2, response, accept_edge);
+      if (response !== RESP_SLVERR)
+        fail($sformatf("write 0x%03h outside the map: response %b, want SLVERR", unmapped[index], response));
+    end
+    write_one_channel_first(1'b0, 12'h01A, 32'h0, 4'hF, RESP_SLVERR, CTRL_RESET, "outside the map at 0x01A, data first");
+    check_register(ADDR_CTRL, CTRL_RESET, "CTRL after writes outside the map");
+
+    // Counters after the clear
+    stream_setup(NUM_SLICES, 0, 100);
+    wait_sent(NUM_SLICES * 200, "address bits, blocks after the clear");
+    wait_drained(8000, "address bits, blocks after the clear");
+    check_counters(NUM_SLICES, NUM_SLICES, frames_out - frames_at_clear, "address bits, counters after the clear");
+    note("every register read and written at byte offsets 1 to 3");
+  endtask
+
+  // ==========================================================================
+  // Run: axi_rvalid and axi_bvalid fall with aresetn
+  // ==========================================================================
+
+  // kind 0: read response waiting, 1: write response waiting, 2: both. aresetn falls at the given
+  // fraction of an aclk period after an edge and stays low for low_edges aclk edges.
+  task automatic reset_valid_case(input int kind, input real phase, input int low_edges);
+    longint edge_number;
+    bit     read_waits;
+    bit     write_waits;
+    string  waiting [3];
+    string  what;
+    waiting = '{"read", "write", "both"};
+    read_waits = (kind != 1);
+    write_waits = (kind != 0);
+    what = $sformatf("%s waiting, aresetn at %0.2f of an aclk period", waiting[kind], phase);
+
+    aclk_align();
+    axi_rready = 1'b0;
+    axi_bready = 1'b0;
+    if (write_waits) begin
+      axi_awaddr = ADDR_CTRL;
+      axi_awvalid = 1'b1;
+      axi_wdata = CTRL_RESET;
+      axi_wstrb = 4'hF;
+      axi_wvalid = 1'b1;
+      fork
+        begin
+          axi_wait(CHANNEL_AW, edge_number);
+          axi_awvalid = 1'b0;
+        end
+        begin
+          axi_wait(CHANNEL_W, edge_number);
+          axi_wvalid = 1'b0;
+        end
+      join
+    end
+    if (read_waits) begin
+      axi_araddr = ADDR_ID;
+      axi_arvalid = 1'b1;
+      axi_wait(CHANNEL_AR, edge_number);
+      axi_arvalid = 1'b0;
+    end
+    repeat (3)
+      aclk_align();
+    if (read_waits && (axi_rvalid !== 1'b1 || axi_rdata !== ID_VALUE || axi_rresp !== RESP_OKAY))
+      fail($sformatf("%s: no read response waits (rvalid %b, 0x%08h, %b)", what, axi_rvalid, axi_rdata, axi_rresp));
+    if (write_waits && (axi_bvalid !== 1'b1 || axi_bresp !== RESP_OKAY))
+      fail($sformatf("%s: no write response waits (bvalid %b, %b)", what, axi_bvalid, axi_bresp));
+
+    // Assertion inside an aclk cycle
+    @(posedge aclk);
+    #(phase * 2.0 * clk_period_ns * 1ns);
+    aresetn = 1'b0;
+    #(0.001ns);
+    if (axi_rvalid !== 1'b0 || axi_bvalid !== 1'b0)
+      fail($sformatf("%s: rvalid %b, bvalid %b just after aresetn fell", what, axi_rvalid, axi_bvalid));
+    for (int low = 1; low <= low_edges; low++) begin
+      @(aclk_sample);
+      if (axi_rvalid !== 1'b0 || axi_bvalid !== 1'b0)
+        fail($sformatf("%s: rvalid %b, bvalid %b at aclk edge %0d with aresetn low", what, axi_rvalid, axi_bvalid, low));
+      @(posedge aclk);
+      #(drive_ns * 1ns);
+      if (axi_rvalid !== 1'b0 || axi_bvalid !== 1'b0)
+        fail($sformatf("%s: rvalid %b, bvalid %b after aclk edge %0d with aresetn low", what, axi_rvalid, axi_bvalid, low));
+    end
+
+    // Release inside the same aclk cycle, before its sample point; the waiting responses were abandoned
+    #((1.0 - phase) * 0.9 * 2.0 * clk_period_ns * 1ns);
+    aresetn = 1'b1;
+    axi_release_ns = now_ns();
+    repeat (RESET_RELEASE + 2) begin
+      @(aclk_sample);
+      if (axi_rvalid !== 1'b0 || axi_bvalid !== 1'b0)
+        fail($sformatf("%s: rvalid %b, bvalid %b after aresetn rose, with the responses abandoned", what, axi_rvalid,
+                       axi_bvalid));
+    end
+    aclk_align();
+    check_register(ADDR_ID, ID_VALUE, {what, ", ID after aresetn"});
+    check_register(ADDR_CTRL, CTRL_RESET, {what, ", CTRL after aresetn"});
+  endtask
+
+  task automatic test_axi_reset_valid();
+    real phases [8];
+    phases = '{0.05, 0.2, 0.35, 0.47, 0.53, 0.65, 0.8, 0.95};
+    frame_random_max = 16;
+    stream_setup(-1, 0, 90);
+    foreach (phases[index])
+      for (int kind = 0; kind < 3; kind++)
+        reset_valid_case(kind, phases[index], AXI_RESET_CYCLES + (index + kind) % 3);
+    source_remaining = 0;
+    wait_sent(4000, "axi_reset_valid");
+    wait_drained(8000, "axi_reset_valid");
+    if (blocks_out != blocks_in)
+      fail($sformatf("axi_reset_valid: %0d blocks out, %0d taken", blocks_out, blocks_in));
+    note($sformatf("%0d aresetn pulses with a response waiting, %0d blocks out through them", 3 * 8, blocks_out));
+  endtask
+
   // ==========================================================================
   // Run selection
   // ==========================================================================
 
+  localparam string MORE_RUNS [4]        = '{"tap_reset_request", "axi_address_bits", "axi_reset_valid",
+                                             "tap_reset_entry"};
+  localparam real   MORE_WATCHDOG_US [4] = '{60.0, 30.0, 30.0, 80.0};
+
+  // Watchdog share of a control mend run, 0 for any other name
+  function automatic real more_watchdog_us(input string name);
+    foreach (MORE_RUNS[index])
+      if (MORE_RUNS[index] == name)
+        return MORE_WATCHDOG_US[index];
+    return 0.0;
+  endfunction
+
+  task automatic run_more(input string name);
+    case (name)
+      "tap_reset_request": test_tap_reset_request();
+      "axi_address_bits":  test_axi_address_bits();
+      "axi_reset_valid":   test_axi_reset_valid();
+      "tap_reset_entry":   test_tap_reset_entry();
+      default:             fail($sformatf("unknown control mend run %s", name));
+    endcase
+  endtask
+
   initial begin
     real watchdog_us;
 
@@ -3091,8 +3636,11 @@ module manacor_rfc_tb;
       "bist_stuck": watchdog_us = 120.0;
       "bist_race":  watchdog_us = 80.0;
       default: begin
-        fail($sformatf("unknown run +test=%s", test_name));
-        finish_run();
+        watchdog_us = more_watchdog_us(test_name);
+        if (watchdog_us == 0.0) begin
+          fail($sformatf("unknown run +test=%s", test_name));
+          finish_run();
+        end
       end
     endcase
 
@@ -3102,6 +3650,14 @@ module manacor_rfc_tb;
       fail($sformatf("+race goes with test=bist or test=bist_stuck, not test=%s", test_name));
     if (race_after)
       watchdog_us = watchdog_us + 80.0;
+
+    // The runs of the control mends go behind another run, after a full reset
+    more_runs = {};
+    foreach (MORE_RUNS[index])
+      if ($test$plusargs(MORE_RUNS[index])) begin
+        more_runs.push_back(MORE_RUNS[index]);
+        watchdog_us = watchdog_us + MORE_WATCHDOG_US[index];
+      end
     watchdog_us = watchdog_us * clk_period_ns / 0.8888;
     if ($value$plusargs("watchdog_us=%f", watchdog_us))
       note($sformatf("watchdog set to %0.1f us", watchdog_us));
@@ -3131,14 +3687,18 @@ module manacor_rfc_tb;
       "bist":       test_bist();
       "bist_stuck": test_bist_stuck();
       "bist_race":  test_bist_race();
-      default: begin
-      end
+      default:      run_more(test_name);
     endcase
     if (race_after) begin
       note("start race after the BIST run, from a full reset");
       power_up_resets();
       test_bist_race();
     end
+    foreach (more_runs[index]) begin
+      note($sformatf("%s after the %s run, from a full reset", more_runs[index], test_name));
+      power_up_resets();
+      run_more(more_runs[index]);
+    end
     finish_run();
   end
 
