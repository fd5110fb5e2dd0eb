diff -ruN -U2 a/tb/spur_canceller_tb.sv b/tb/spur_canceller_tb.sv
--- a/tb/spur_canceller_tb.sv
+++ b/tb/spur_canceller_tb.sv
@@ -3738,4 +3738,336 @@
 
   // ---------------------------------------------------------------------------
+  // Run: chain access left outstanding by a register reset
+  // ---------------------------------------------------------------------------
+  // Chain 0 takes samples exactly 16 cycles apart, so an entry write waits
+  // in the chain until a gap of 17 cycles or more, and so does an entry
+  // read. A register reset then leaves an access to an entry that the loop
+  // does not visit outstanding.
+  localparam int OLD_ACCESS_WAIT  = 600;
+  localparam int OLD_READ_WAIT    = 200;
+  localparam int OLD_SWEEP_CYCLES = 48;
+
+  bit    old_response_last = 0;
+  bit    old_request_last  = 0;
+  bit    old_read_last     = 0;
+  string requested_tests;
+
+  // Spurs 0 to 7, random weights in bank 1, which gain state 1 selects
+  task automatic old_access_chain0();
+    configure_chain(0, 2, 32'h0000_00FF, 3);
+    for (int s = 0; s < SPURS; s++)
+      write_weight(0, 1, s, random_range(-300000, 300000), random_range(-300000, 300000), 2);
+    set_tones(0, 0, SPURS, 200.0, 1200.0, 100);
+  endtask
+
+  // Plan buffer 1 and random weights in bank 0, which it keeps without a
+  // gain event
+  task automatic old_access_chain1();
+    write_plan_set(1, 1, 1);
+    for (int s = 0; s < SPURS; s++)
+      write_weight(1, 0, s, random_range(-300000, 300000), random_range(-300000, 300000), 2);
+    write_chain_register(1, REG_CONTROL, 32'h0000_0301);
+    write_chain_register(1, REG_SPUR_ENABLE, 32'h0000_00FF);
+    set_tones(1, 1, SPURS, 200.0, 1200.0, 100);
+  endtask
+
+  // Samples on chain 0 from a gain event, the write of bank 2, spur 5 cut
+  // off by a register reset, and a CONTROL read 4 cycles after reg_rst_n
+  // rises. Returns once the read is accepted.
+  task automatic old_write_cut(output axi_transfer read, output longint release_edge);
+    axi_transfer old_write;
+    longint      first;
+    longint      reset_edge;
+    bit [31:0]   value;
+    bit [63:0]   entry;
+
+    // CONTROL first, so that the chain's last read data is SPUR_ENABLE and a
+    // write response taken for the CONTROL read cannot pass for it
+    read_chain_register(0, REG_CONTROL, value);
+    read_chain_register(0, REG_SPUR_ENABLE, value);
+
+    first = now() + 20;
+    schedule_gain(0, first - 4, 1);
+    start_stream(0, first, MIN_PERIOD);
+    wait_periods(0, 4);
+
+    entry = weight_word(123457, -654321, 6);
+    axi_write(weight_address(0, 2, 5), entry[31:0]);
+    old_write = transfer(1, weight_address(0, 2, 5) + 16'd4, entry[63:32]);
+    axi_post(old_write);
+    while (!old_write.accepted)
+      @(negedge bench_clk);
+
+    reset_edge = old_write.accept_edge + OLD_ACCESS_WAIT;
+    release_edge = reset_edge + 128;
+    schedule_reg_reset(reset_edge, 128);
+    wait_until(reset_edge - 2);
+    expect_true(!old_write.done, $sformatf("%s answered at edge %0d, with samples 16 cycles apart",
+                                           transfer_text(old_write), old_write.response_edge));
+    wait_until(release_edge);
+
+    read = transfer(0, chain_base(0) + 16'(REG_CONTROL));
+    read.start_edge = reg_edge_from(release_edge + 4);
+    axi_post(read);
+    while (!read.accepted && !read.done)
+      @(negedge bench_clk);
+    check_prompt_accept(read, release_edge);
+  endtask
+
+  // One gap of 17 cycles in chain c's samples, which go on 16 cycles apart
+  task automatic give_gap(int c, output longint resume_edge);
+    while (stream_next[c] <= now() + 1)
+      @(negedge bench_clk);
+    resume_edge = stream_next[c] + 1;
+    start_stream(c, resume_edge, MIN_PERIOD);
+  endtask
+
+  task automatic expect_chain_value(int c, int offset, bit [31:0] expected, string what);
+    axi_transfer t;
+    t = transfer(0, chain_base(c) + 16'(offset));
+    axi_post(t);
+    axi_wait(t);
+    expect_true(t.response == 2'b00 && t.read_data == expected,
+                $sformatf("%s %s: 0x%08h, response %b, 0x%08h OKAY expected", transfer_text(t), what, t.read_data,
+                          t.response, expected));
+  endtask
+
+  // An old write cut off by a register reset lands in a gap after sample S
+  // of chain 0, and the first read after the reset has its handshake at
+  // S + offset. Its response is the read's own for every offset.
+  task automatic old_response_sweep_step(int offset);
+    axi_transfer old_write;
+    axi_transfer read;
+    longint      sample;
+    longint      reset_edge;
+    longint      resume_edge;
+    bit [63:0]   entry;
+
+    // A gap of 17 moves the samples by one cycle, so that S + offset falls
+    // on a register edge. No write is outstanding yet, so none lands here.
+    sample = next_stream_edge(0, now() + 4);
+    if (!is_reg_edge(sample + offset)) begin
+      give_gap(0, resume_edge);
+      wait_until(resume_edge + 1);
+    end
+
+    entry = weight_word(123457, -654321, 6);
+    axi_write(weight_address(0, 2, 5), entry[31:0]);
+    old_write = transfer(1, weight_address(0, 2, 5) + 16'd4, entry[63:32]);
+    axi_post(old_write);
+    while (!old_write.accepted)
+      @(negedge bench_clk);
+    reset_edge = old_write.accept_edge + 20;
+    schedule_reg_reset(reset_edge, 128);
+    wait_until(reset_edge + 128);
+
+    sample = next_stream_edge(0, reset_edge + 128 + 10);
+    read = transfer(0, chain_base(0) + 16'(REG_CONTROL));
+    read.start_edge = sample + offset;
+    axi_post(read);
+    wait_until(sample + 1);
+    start_stream(0, sample + MIN_PERIOD + 1, MIN_PERIOD);
+    axi_wait(read);
+    expect_true(read.accept_edge == sample + offset,
+                $sformatf("%s: handshake planned at edge %0d", transfer_text(read), sample + offset));
+    expect_true(read.response == 2'b00 && read.read_data == 32'h0000_0300,
+                $sformatf("%s, %0d cycles after the last sample before the gap: 0x%08h, response %b, 0x00000300 OKAY expected",
+                          transfer_text(read), offset, read.read_data, read.response));
+    expect_chain_value(0, REG_SPUR_ENABLE, 32'h0000_00FF, "after the read");
+  endtask
+
+  task automatic run_reg_reset_old_response();
+    axi_transfer read;
+    longint      release_edge;
+    longint      resume_edge;
+    bit [31:0]   value;
+
+    checks_planned += 3;
+    clipped_restart();
+    old_access_chain0();
+
+    // the read waits for the old write, then gets its own answer
+    begin_check("old_response_read");
+    old_write_cut(read, release_edge);
+    wait_until(read.accept_edge + OLD_READ_WAIT);
+    expect_true(!read.done, $sformatf("%s answered before chain 0 had a gap", transfer_text(read)));
+    give_gap(0, resume_edge);
+    axi_wait(read);
+    expect_true(read.response == 2'b00 && read.read_data == 32'h0000_0300,
+                $sformatf("%s after the register reset: 0x%08h, response %b, 0x00000300 OKAY expected",
+                          transfer_text(read), read.read_data, read.response));
+    expect_true(read.response_edge <= resume_edge + 128,
+                $sformatf("%s answered %0d cycles after the gap", transfer_text(read), read.response_edge - resume_edge));
+    $display("reg_reset_old_response: CONTROL read accepted %0d cycles after reg_rst_n rose, answered %0d cycles after the gap",
+             read.accept_edge - release_edge, read.response_edge - resume_edge);
+    end_check();
+
+    // no later access to chain 0 takes an answer that is not its own
+    begin_check("old_response_later_accesses");
+    expect_chain_value(0, REG_SPUR_ENABLE, 32'h0000_00FF, "right after the read");
+    read_chain_register(0, REG_STATUS, value);
+    expect_chain_value(0, REG_CONTROL, 32'h0000_0300, "right after the read");
+    wait_periods(0, 20);
+    expect_chain_value(0, REG_SPUR_ENABLE, 32'h0000_00FF, "20 periods later");
+    end_check();
+
+    // the old write's response around the read's first cycles
+    begin_check("old_response_each_cycle");
+    for (int offset = 0; offset < OLD_SWEEP_CYCLES; offset++)
+      old_response_sweep_step(offset);
+    stop_stream(0);
+    wait_outputs_drained();
+    end_check();
+  endtask
+
+  task automatic run_reg_reset_old_request();
+    axi_transfer read;
+    axi_transfer later;
+    longint      release_edge;
+    longint      reset_edge;
+    longint      resume_edge;
+    int          plain_cycles;
+
+    checks_planned += 2;
+    clipped_restart();
+    old_access_chain0();
+    old_access_chain1();
+
+    // a register write to chain 1 with the bridge idle, for its length
+    later = transfer(1, chain_base(1) + 16'(REG_SPUR_ENABLE), 32'h0000_00FF);
+    axi_post(later);
+    axi_wait(later);
+    plain_cycles = int'(later.response_edge - later.accept_edge);
+    start_stream(1, now() + 23, 0);
+
+    // the read given up at a second register reset leaves no request behind
+    begin_check("old_request_other_chain");
+    old_write_cut(read, release_edge);
+    reset_edge = read.accept_edge + OLD_READ_WAIT;
+    release_edge = reset_edge + 128;
+    schedule_reg_reset(reset_edge, 128);
+    wait_until(reset_edge - 2);
+    expect_true(!read.done, $sformatf("%s answered before chain 0 had a gap", transfer_text(read)));
+    wait_until(release_edge);
+    later = transfer(1, chain_base(1) + 16'(REG_SPUR_ENABLE), 32'h0000_1234);
+    later.start_edge = reg_edge_from(release_edge + 4);
+    axi_post(later);
+    axi_wait(later);
+    check_prompt_accept(later, release_edge);
+    expect_true(later.response == 2'b00, $sformatf("%s: response %b", transfer_text(later), later.response));
+    expect_true(later.response_edge - later.accept_edge <= plain_cycles,
+                $sformatf("%s answered after %0d cycles, %0d with the bridge idle", transfer_text(later),
+                          later.response_edge - later.accept_edge, plain_cycles));
+    $display("reg_reset_old_request: chain 1 write answered %0d cycles after its handshake, %0d with the bridge idle",
+             later.response_edge - later.accept_edge, plain_cycles);
+    end_check();
+
+    // chain 0 keeps its enables once the old write has landed
+    begin_check("old_request_chain0_kept");
+    give_gap(0, resume_edge);
+    wait_periods(0, 20);
+    expect_chain_value(0, REG_SPUR_ENABLE, 32'h0000_00FF, "after the gap");
+    expect_chain_value(1, REG_SPUR_ENABLE, 32'h0000_1234, "after the gap");
+    expect_chain_value(0, REG_CONTROL, 32'h0000_0300, "after the gap");
+    expect_chain_value(1, REG_CONTROL, 32'h0000_0301, "after the gap");
+    stop_stream(0);
+    stop_stream(1);
+    wait_outputs_drained();
+    end_check();
+  endtask
+
+  // Samples on chain 0 from a gain event, a read of plan buffer 1, spur 3 cut
+  // off by a register reset, and a read of weight bank 2, spur 7 posted 4
+  // cycles after reg_rst_n rises. Returns once that read is accepted.
+  task automatic old_read_cut(output axi_transfer read, output longint release_edge);
+    axi_transfer old_read;
+    longint      first;
+    longint      reset_edge;
+
+    first = now() + 20;
+    schedule_gain(0, first - 4, 1);
+    start_stream(0, first, MIN_PERIOD);
+    wait_periods(0, 4);
+
+    old_read = transfer(0, plan_address(0, 1, 3));
+    axi_post(old_read);
+    while (!old_read.accepted)
+      @(negedge bench_clk);
+
+    reset_edge = old_read.accept_edge + OLD_ACCESS_WAIT;
+    release_edge = reset_edge + 128;
+    schedule_reg_reset(reset_edge, 128);
+    wait_until(reset_edge - 2);
+    expect_true(!old_read.done, $sformatf("%s answered at edge %0d, with samples 16 cycles apart",
+                                          transfer_text(old_read), old_read.response_edge));
+    wait_until(release_edge);
+
+    read = transfer(0, weight_address(0, 2, 7));
+    read.start_edge = reg_edge_from(release_edge + 4);
+    axi_post(read);
+    while (!read.accepted && !read.done)
+      @(negedge bench_clk);
+    check_prompt_accept(read, release_edge);
+  endtask
+
+  task automatic run_reg_reset_old_read();
+    axi_transfer read;
+    longint      release_edge;
+    longint      resume_edge;
+    longint      second_resume_edge;
+    bit [63:0]   plan_entry;
+    bit [63:0]   weight_entry;
+    bit [31:0]   high_word;
+
+    checks_planned += 2;
+    clipped_restart();
+    old_access_chain0();
+
+    // two entries that the loop does not visit, with different low words
+    plan_entry = plan_word('h3C_5A69, 'h0_A5F3);
+    weight_entry = weight_word(-222223, 333331, 5);
+    write_entry(plan_address(0, 1, 3), plan_entry);
+    write_entry(weight_address(0, 2, 7), weight_entry);
+
+    // the weight read waits for the old plan read, then gets its own entry
+    begin_check("old_read_own_entry");
+    old_read_cut(read, release_edge);
+    wait_until(read.accept_edge + OLD_READ_WAIT);
+    expect_true(!read.done, $sformatf("%s answered before chain 0 had a gap", transfer_text(read)));
+    give_gap(0, resume_edge);
+
+    // The old read takes the free cycle of the first gap, and the weight
+    // read is sent only after its response, so it needs a second gap.
+    wait_until(resume_edge + 64);
+    give_gap(0, second_resume_edge);
+    axi_wait(read);
+    expect_true(read.response == 2'b00 && read.read_data == weight_entry[31:0],
+                $sformatf("%s after the register reset: 0x%08h, response %b, 0x%08h OKAY expected (plan entry 0x%08h)",
+                          transfer_text(read), read.read_data, read.response, weight_entry[31:0], plan_entry[31:0]));
+    expect_true(read.response_edge > second_resume_edge && read.response_edge <= second_resume_edge + 128,
+                $sformatf("%s answered %0d cycles after the second gap, 1 to 128 expected", transfer_text(read),
+                          read.response_edge - second_resume_edge));
+    axi_read(weight_address(0, 2, 7) + 16'd4, high_word);
+    expect_true(high_word == weight_entry[63:32],
+                $sformatf("high word of weight bank 2, spur 7: 0x%08h, 0x%08h expected", high_word, weight_entry[63:32]));
+    $display("reg_reset_old_read: weight read accepted %0d cycles after reg_rst_n rose, answered %0d cycles after the first gap and %0d after the second",
+             read.accept_edge - release_edge, read.response_edge - resume_edge, read.response_edge - second_resume_edge);
+    end_check();
+
+    // both entries and CONTROL read back as written at 61.44 Msps
+    begin_check("old_read_later_reads");
+    while (stream_next[0] <= now() + 1)
+      @(negedge bench_clk);
+    start_stream(0, stream_next[0], 0);
+    expect_chain_value(0, int'(plan_address(0, 1, 3) - chain_base(0)), plan_entry[31:0], "plan buffer 1, spur 3");
+    expect_chain_value(0, int'(weight_address(0, 2, 7) - chain_base(0)), weight_entry[31:0], "weight bank 2, spur 7");
+    expect_chain_value(0, REG_CONTROL, 32'h0000_0300, "after the entry reads");
+    wait_periods(0, 20);
+    stop_stream(0);
+    wait_outputs_drained();
+    end_check();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run selection and verdict
   // ---------------------------------------------------------------------------
@@ -3748,4 +4080,19 @@
       run_clipped();
     end
+    if (old_response_last) begin
+      old_response_last = 0;
+      $display("test reg_reset_old_response");
+      run_reg_reset_old_response();
+    end
+    if (old_request_last) begin
+      old_request_last = 0;
+      $display("test reg_reset_old_request");
+      run_reg_reset_old_request();
+    end
+    if (old_read_last) begin
+      old_read_last = 0;
+      $display("test reg_reset_old_read");
+      run_reg_reset_old_read();
+    end
     wait_axi_idle();
     for (int c = 0; c < CHAINS; c++)
@@ -3858,10 +4205,15 @@
       random_state = 1;
 
-    // clipped runs last, after the other tests that the list names
+    // clipped and the register reset's outstanding access tests run last,
+    // after the other tests that the list names
+    requested_tests = test;
     clipped_last = take_name(test, "clipped");
+    old_response_last = take_name(test, "reg_reset_old_response");
+    old_request_last = take_name(test, "reg_reset_old_request");
+    old_read_last = take_name(test, "reg_reset_old_read");
     // $finish ends the run only once this process waits
     if (test.len() == 0) begin
-      $display("run clipped, core clock period %0.3f ns", period_ns);
-      finish_run("clipped");
+      $display("run %s, core clock period %0.3f ns", requested_tests, period_ns);
+      finish_run(requested_tests);
       wait (0);
     end
