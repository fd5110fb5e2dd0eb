// ---------------------------------------------------------------------------
// spur_canceller_tb.sv : self-checking top-level testbench
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module spur_canceller_tb;
  import spur_bench_pkg::*;

  localparam int RESET_TOLERANCE = 8;
  localparam int AXI_WATCHDOG    = 1500;
  localparam int ORPHAN_CYCLES   = 160;
  localparam int IRQ_SETTLE      = 24;
  localparam int VECTOR_DEPTH    = 4096;

  localparam int SOURCE_TONES  = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_VECTOR = 2;
  localparam int SOURCE_FIXED  = 3;

  localparam int CORE_RUN  = 0;
  localparam int CORE_EDGE = 1;
  localparam int CORE_HELD = 2;

  localparam int CHAIN_RUN   = 0;
  localparam int CHAIN_HIT   = 1;
  localparam int CHAIN_RESET = 2;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  real    period_ns;
  logic   core_clk;
  logic   reg_clk;
  logic   scan_clk;
  bit     reg_phase;
  bit     scan_clocked;
  longint cycle;

  // The test-mode run holds core_clk and reg_clk low, so that only scan_clk
  // can move the design.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    scan_clocked = $test$plusargs("test=test_clock");
    core_clk = 0;
    reg_clk = 0;
    reg_phase = 0;
    while (!scan_clocked) begin
      #(period_ns / 2.0);
      core_clk = 1;
      reg_phase = !reg_phase;
      reg_clk = reg_phase;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    scan_clk = 0;
    forever #5.0 scan_clk = !scan_clk;
  end

  // Bench clock and edge count
  wire bench_clk = scan_clocked ? scan_clk : core_clk;

  initial cycle = 0;
  always @(posedge bench_clk)
    cycle <= cycle + 1;

  // reg_clk rises at odd core edges, and in test mode at every edge
  function automatic bit is_reg_edge(longint edge_no);
    return scan_clocked || edge_no[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic [7:0]   rx_in_valid;
  logic [127:0] rx_in_i;
  logic [127:0] rx_in_q;
  wire  [7:0]   rx_out_valid;
  wire  [127:0] rx_out_i;
  wire  [127:0] rx_out_q;
  logic [7:0]   gain_valid;
  logic [15:0]  gain_state;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire          irq;
  logic         core_rst_n;
  logic         reg_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [31:0]  scan_in;
  wire  [31:0]  scan_out;

  spur_canceller dut (
    .rx_in_valid   (rx_in_valid),
    .rx_in_i       (rx_in_i),
    .rx_in_q       (rx_in_q),
    .rx_out_valid  (rx_out_valid),
    .rx_out_i      (rx_out_i),
    .rx_out_q      (rx_out_q),
    .gain_valid    (gain_valid),
    .gain_state    (gain_state),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Pseudo-random numbers
  // ---------------------------------------------------------------------------
  bit [31:0] random_state = 32'h1234_5678;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic real random_unit();
    return real'(random32()) / 4294967296.0;
  endfunction

  // ---------------------------------------------------------------------------
  // Error counting and check names
  // ---------------------------------------------------------------------------
  chain_checker chain_model [CHAINS];
  int    bench_errors = 0;
  int    checks_passed = 0;
  int    checks_failed = 0;
  int    checks_planned = 0;
  string check_name = "";
  int    check_start_errors = 0;

  function automatic int total_errors();
    int total;
    total = bench_errors + model_faults;
    for (int c = 0; c < CHAINS; c++)
      total += chain_model[c].errors;
    return total;
  endfunction

  function automatic void bench_error(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("ERROR %0t edge %0d: %s", $time, cycle + 1, text);
  endfunction

  task automatic begin_check(string name);
    check_name = name;
    check_start_errors = total_errors();
  endtask

  task automatic end_check();
    if (total_errors() == check_start_errors) begin
      checks_passed++;
      $display("check %s passed", check_name);
    end else begin
      checks_failed++;
      $display("check %s FAILED (%0d errors)", check_name, total_errors() - check_start_errors);
    end
    check_name = "";
  endtask

  function automatic void expect_true(bit condition, string text);
    if (!condition)
      bench_error(text);
  endfunction

  // ---------------------------------------------------------------------------
  // Sample sources
  // ---------------------------------------------------------------------------
  int     source           [CHAINS];
  int     random_limit     [CHAINS];
  int     fixed_i          [CHAINS];
  int     fixed_q          [CHAINS];
  int     tone_count       [CHAINS];
  real    tone_amplitude   [CHAINS][SPURS];
  int     tone_frequency   [CHAINS][SPURS];
  real    tone_offset      [CHAINS][SPURS];
  longint tone_accumulator [CHAINS][SPURS];
  int     noise_limit      [CHAINS];

  function automatic int clip16(longint value);
    return int'(saturate(value, 16));
  endfunction

  function automatic void make_sample(int c, output int x_i, output int x_q);
    real sum_i;
    real sum_q;
    real angle;
    int noise_i;
    int noise_q;
    case (source[c])
      SOURCE_TONES: begin
        sum_i = 0.0;
        sum_q = 0.0;
        for (int k = 0; k < tone_count[c]; k++) begin
          angle = 2.0 * 3.14159265358979 * real'(tone_accumulator[c][k]) / 4194304.0 + tone_offset[c][k];
          sum_i += tone_amplitude[c][k] * $cos(angle);
          sum_q += tone_amplitude[c][k] * $sin(angle);
          tone_accumulator[c][k] = (tone_accumulator[c][k] + tone_frequency[c][k]) & 64'h3F_FFFF;
        end
        noise_i = 0;
        noise_q = 0;
        if (noise_limit[c] > 0) begin
          for (int k = 0; k < 3; k++) begin
            noise_i += random_range(-noise_limit[c], noise_limit[c]);
            noise_q += random_range(-noise_limit[c], noise_limit[c]);
          end
        end
        x_i = clip16(longint'($rtoi(sum_i + (sum_i >= 0.0 ? 0.5 : -0.5))) + noise_i);
        x_q = clip16(longint'($rtoi(sum_q + (sum_q >= 0.0 ? 0.5 : -0.5))) + noise_q);
      end
      SOURCE_RANDOM: begin
        x_i = random_range(-random_limit[c], random_limit[c]);
        x_q = random_range(-random_limit[c], random_limit[c]);
        x_i = clip16(x_i);
        x_q = clip16(x_q);
      end
      default: begin
        x_i = fixed_i[c];
        x_q = fixed_q[c];
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Reference vectors
  // ---------------------------------------------------------------------------
  logic [47:0] vector_config  [VECTOR_DEPTH];
  logic [95:0] vector_samples [VECTOR_DEPTH];
  int          vector_writes;
  int          vector_count;
  int          vector_index   [CHAINS];
  int          vector_expect_i [CHAINS][$];
  int          vector_expect_q [CHAINS][$];

  // ---------------------------------------------------------------------------
  // Stimulus schedules
  // ---------------------------------------------------------------------------
  bit     stream_on    [CHAINS];
  int     stream_gap   [CHAINS];
  longint stream_base  [CHAINS];
  longint stream_index [CHAINS];
  longint stream_next  [CHAINS];
  longint samples_sent [CHAINS];
  longint periods_seen [CHAINS];
  longint overruns_seen [CHAINS];

  typedef struct {
    int     chain;
    longint edge_no;
    int     value_i;
    int     value_q;
  } extra_sample_t;

  typedef struct {
    int     chain;
    longint edge_no;
    int     state;
  } gain_entry_t;

  extra_sample_t extra_samples [$];
  gain_entry_t   gain_schedule [$];

  longint core_assert_at  = -1;
  longint core_release_at = -1;
  longint reg_assert_at   = -1;
  longint reg_release_at  = -1;
  bit     reset_samples   = 0;

  function automatic longint nominal_edge(longint base, longint index);
    return base + (index * 3125) / 192;
  endfunction

  function automatic longint stream_edge(int c, longint index);
    if (stream_gap[c] == 0)
      return nominal_edge(stream_base[c], index);
    return stream_base[c] + index * stream_gap[c];
  endfunction

  // First edge of chain c's stream at or after edge_no
  function automatic longint next_stream_edge(int c, longint edge_no);
    longint index;
    index = stream_index[c];
    while (stream_edge(c, index) < edge_no)
      index++;
    return stream_edge(c, index);
  endfunction

  function automatic int core_window(longint edge_no);
    if (core_assert_at < 0)
      return CORE_RUN;
    if (edge_no >= core_assert_at - 1 && edge_no < core_assert_at + 6)
      return CORE_EDGE;
    if (edge_no >= core_assert_at + 6 && edge_no < core_release_at)
      return CORE_HELD;
    if (edge_no >= core_release_at && edge_no < core_release_at + 10)
      return CORE_EDGE;
    return CORE_RUN;
  endfunction

  function automatic int chain_state_at(longint edge_no);
    if (core_assert_at < 0)
      return CHAIN_RUN;
    if (edge_no >= core_assert_at && edge_no < core_assert_at + 3)
      return CHAIN_HIT;
    if (edge_no >= core_assert_at + 3 && edge_no < core_release_at)
      return CHAIN_RESET;
    return CHAIN_RUN;
  endfunction

  function automatic bit reg_reset_held(longint edge_no);
    return reg_assert_at >= 0 && edge_no >= reg_assert_at && edge_no < reg_release_at;
  endfunction

  function automatic bit reg_reset_quiet(longint edge_no);
    return reg_assert_at >= 0 && edge_no >= reg_assert_at + RESET_TOLERANCE && edge_no < reg_release_at;
  endfunction

  function automatic bit reg_reset_near(longint edge_no);
    return reg_assert_at >= 0 && edge_no >= reg_assert_at && edge_no < reg_release_at + RESET_TOLERANCE;
  endfunction

  // ---------------------------------------------------------------------------
  // Host-side register model
  // ---------------------------------------------------------------------------
  bit [7:0]  irq_enable_model = 0;
  bit [7:0]  irq_status_model = 0;
  longint    irq_event_edge [CHAINS];
  longint    irq_settle_until = 0;
  bit [31:0] staging = 0;
  bit        staging_known = 1;
  bit [31:0] latch_values [$];
  bit        latch_known = 1;
  longint    orphan_edge [CHAINS];
  longint    first_accept_after_reg_reset = -1;
  longint    irq_checks [2] = '{0, 0};
  int        reset_overtaken [2] = '{0, 0};
  int        open_responses [2] = '{0, 0};
  int        overtaken_okay_delay [16];
  int        overtaken_slverr_delay [16];

  // ---------------------------------------------------------------------------
  // Output bookkeeping
  // ---------------------------------------------------------------------------
  bit        last_output_known [CHAINS];
  bit [15:0] last_output_i     [CHAINS];
  bit [15:0] last_output_q     [CHAINS];
  bit        measure_on = 0;
  longint    measure_first [CHAINS];
  longint    measure_last  [CHAINS];
  int        window_count  [CHAINS][64];
  real       window_power  [CHAINS][64];
  longint    outputs_seen  [CHAINS];
  int        rail_outputs_high [CHAINS];
  int        rail_outputs_low  [CHAINS];
  int        max_latency = 0;
  bit        traffic_seen = 0;

  // ---------------------------------------------------------------------------
  // AXI master
  // ---------------------------------------------------------------------------
  axi_transfer axi_queue  [$];
  axi_transfer axi_active [$];
  longint      axi_last_done = 0;
  longint      axi_transfers = 0;
  longint      transfers_accepted [2] = '{0, 0};
  longint      responses_seen [4] = '{0, 0, 0, 0};

  function automatic bit [15:0] chain_base(int c);
    return 16'h1000 * 16'(c + 1);
  endfunction

  function automatic bit [15:0] plan_address(int c, int buffer, int spur);
    return chain_base(c) + 16'h0400 + 16'(16'h0200 * buffer) + 16'(8 * spur);
  endfunction

  function automatic bit [15:0] weight_address(int c, int bank, int spur);
    return chain_base(c) + 16'h0800 + 16'(16'h0200 * bank) + 16'(8 * spur);
  endfunction

  function automatic string transfer_text(axi_transfer t);
    return $sformatf("%s 0x%04h%s accepted at %0d", t.write ? "write" : "read", t.address,
                     t.write ? $sformatf(" data 0x%08h strobe %b", t.data, t.strobe) : "", t.accept_edge);
  endfunction

  // Decode and apply the effects of an access at its accepting handshake
  function automatic void accept_transfer(axi_transfer t);
    int        window;
    int        offset;
    int        state;
    bit [63:0] value;
    bit [63:0] candidates [$];

    window = int'(t.address[15:12]);
    offset = int'(t.address[11:0]) & 'hFFC;
    t.offset = offset;
    t.expect_response = 2'b00;
    t.either_response = 0;
    t.check_data = 0;
    axi_transfers++;
    transfers_accepted[t.write]++;

    if (reg_assert_at >= 0 && first_accept_after_reg_reset < 0 && t.accept_edge >= reg_release_at)
      first_accept_after_reg_reset = t.accept_edge;

    if (t.write && t.strobe != 4'hF) begin
      t.expect_response = 2'b10;
      return;
    end

    // global window
    if (window == 0) begin
      if (t.write) begin
        case (offset)
          'h000, 'h004: t.either_response = 1;
          'h008: begin
            irq_status_model &= ~t.data[7:0];
            irq_settle_until = t.accept_edge + IRQ_SETTLE;
          end
          'h00C: begin
            irq_enable_model = t.data[7:0];
            irq_settle_until = t.accept_edge + IRQ_SETTLE;
          end
          default: t.expect_response = 2'b10;
        endcase
      end else begin
        t.check_data = 1;
        case (offset)
          'h000: t.expect_data = 32'h5350_4301;
          'h004: t.expect_data = {16'b0, 8'(SPURS), 4'(LANES), 4'(CHAINS)};
          'h008: t.expect_kind = 1;
          'h00C: t.expect_data = {24'b0, irq_enable_model};
          default: begin
            t.expect_response = 2'b10;
            t.check_data = 0;
          end
        endcase
      end
      return;
    end

    if (window > CHAINS) begin
      t.expect_response = 2'b10;
      return;
    end

    // chain window
    t.chain = window - 1;
    state = chain_state_at(t.accept_edge);
    if (offset < 'h400) begin
      t.chain_access = 1;
      if (offset != REG_SPUR_ENABLE && offset != REG_CONTROL && offset != REG_STATUS) begin
        t.expect_response = 2'b10;
        return;
      end
      if (state == CHAIN_RESET) begin
        t.expect_response = 2'b10;
        return;
      end
      if (state == CHAIN_HIT) begin
        t.reset_hit_edge = core_assert_at;
        return;
      end
      if (t.write)
        chain_model[t.chain].write_register(t.accept_edge, offset, t.data);
      else
        t.check_data = 1;
      return;
    end

    t.is_entry = 1;
    t.plan = offset < 'h800;
    t.select = t.plan ? (offset - 'h400) / 'h200 : (offset - 'h800) / 'h200;
    t.spur = ((offset & 'h1FF) >> 3);
    t.high_word = offset[2];

    // the staging register and the latch reach no chain
    if (t.write && !t.high_word) begin
      if (t.spur >= SPURS) begin
        t.either_response = 1;
        staging_known = 0;
      end else if (state != CHAIN_RUN) begin
        t.either_response = 1;
        staging_known = 0;
      end else begin
        staging = t.data;
        staging_known = 1;
      end
      return;
    end
    if (!t.write && t.high_word) begin
      if (t.spur >= SPURS || state != CHAIN_RUN) begin
        t.either_response = 1;
        return;
      end
      t.check_data = latch_known;
      return;
    end

    t.chain_access = 1;
    if (t.spur >= SPURS) begin
      t.expect_response = 2'b10;
      if (!t.write)
        latch_known = 0;
      return;
    end
    if (state == CHAIN_RESET) begin
      t.expect_response = 2'b10;
      if (!t.write)
        latch_known = 0;
      return;
    end
    if (t.write) begin
      if (!staging_known)
        model_fault($sformatf("entry write with an unknown staging register: %s", transfer_text(t)));
      value = {t.data, staging};
      t.expect_data = t.data;
      chain_model[t.chain].write_entry(t.accept_edge, t.plan, t.select, t.spur, value);
      if (state == CHAIN_HIT) begin
        t.reset_hit_edge = core_assert_at;
        chain_model[t.chain].write_entry_unknown();
      end
      return;
    end
    if (state == CHAIN_HIT) begin
      t.reset_hit_edge = core_assert_at;
      latch_known = 0;
      return;
    end
    t.check_data = 1;
  endfunction

  // Check the response of a finished access
  function automatic void complete_transfer(axi_transfer t);
    bit [63:0] matched [$];
    bit [63:0] mask;
    bit        hit;
    bit [7:0]  uncertain;
    bit [31:0] expected;

    axi_last_done = t.response_edge;
    responses_seen[t.response]++;

    // an access that a core reset overtook
    if (t.reset_hit_edge >= 0) begin
      reset_overtaken[t.response == 2'b10]++;
      if (t.response == 2'b00)
        overtaken_okay_delay[t.first_response_edge - t.reset_hit_edge < 16 ? t.first_response_edge - t.reset_hit_edge : 15]++;
      else
        overtaken_slverr_delay[t.first_response_edge - t.reset_hit_edge < 16 ? t.first_response_edge - t.reset_hit_edge : 15]++;
      if (t.first_response_edge > t.reset_hit_edge + RESET_TOLERANCE && t.response != 2'b10)
        bench_error($sformatf("%s overtaken by the core reset of edge %0d: response %b, expected SLVERR",
                              transfer_text(t), t.reset_hit_edge, t.response));
      if (t.response != 2'b00 && t.response != 2'b10)
        bench_error($sformatf("%s: response %b", transfer_text(t), t.response));
      if (t.response == 2'b00 && !t.write && t.reset_candidates.size() > 0) begin
        hit = 0;
        foreach (t.reset_candidates[k])
          if (t.reset_candidates[k][31:0] == t.read_data)
            hit = 1;
        if (!hit)
          bench_error($sformatf("%s overtaken by a core reset returned 0x%08h", transfer_text(t), t.read_data));
        latch_values.delete();
        foreach (t.reset_candidates[k])
          if (t.reset_candidates[k][31:0] == t.read_data)
            latch_values.push_back(t.reset_candidates[k][63:32]);
        latch_known = t.is_entry && !t.high_word && hit;
      end else if (!t.write && t.is_entry && !t.high_word) begin
        latch_known = 0;
      end
      return;
    end

    if (t.either_response) begin
      if (t.response != 2'b00 && t.response != 2'b10)
        bench_error($sformatf("%s: response %b", transfer_text(t), t.response));
      open_responses[t.response == 2'b10]++;
      if (open_responses[0] + open_responses[1] <= 12)
        $display("note: %s answered %s, either is allowed", transfer_text(t), t.response == 2'b10 ? "SLVERR" : "OKAY");
      return;
    end
    if (t.response != t.expect_response) begin
      bench_error($sformatf("%s: response %b, expected %b", transfer_text(t), t.response, t.expect_response));
      if (t.write && t.is_entry && t.high_word && t.chain >= 0)
        chain_model[t.chain].write_entry_unknown();
      if (!t.write && t.is_entry && !t.high_word)
        latch_known = 0;
      return;
    end
    if (t.response != 2'b00)
      return;

    if (t.write) begin
      if (t.is_entry && t.high_word)
        chain_model[t.chain].write_entry_done();
      return;
    end
    if (!t.check_data)
      return;

    // global reads
    if (t.chain < 0) begin
      if (t.expect_kind == 1) begin
        uncertain = 0;
        for (int c = 0; c < CHAINS; c++)
          if (irq_event_edge[c] >= t.accept_edge - IRQ_SETTLE)
            uncertain[c] = 1;
        if (((t.read_data[7:0] ^ irq_status_model) & ~uncertain) != 0 || t.read_data[31:8] != 0)
          bench_error($sformatf("%s returned 0x%08h, IRQ_STATUS expected 0x%02h", transfer_text(t),
                                t.read_data, irq_status_model));
        irq_status_model = (irq_status_model & ~uncertain) | (t.read_data[7:0] & uncertain);
      end else if (t.read_data != t.expect_data) begin
        bench_error($sformatf("%s returned 0x%08h, expected 0x%08h", transfer_text(t), t.read_data, t.expect_data));
      end
      return;
    end

    // high word from the latch
    if (t.is_entry && t.high_word) begin
      hit = 0;
      foreach (latch_values[k])
        if (latch_values[k] == t.read_data)
          hit = 1;
      if (!hit)
        bench_error($sformatf("%s returned 0x%08h, latched high word %s", transfer_text(t), t.read_data,
                              latch_values.size() > 0 ? $sformatf("0x%08h", latch_values[0]) : "none"));
      return;
    end

    // chain registers and low words
    mask = 64'h0000_0000_FFFF_FFFF;
    hit = chain_model[t.chain].read_check(t.accept_edge, t.first_response_edge, t.is_entry, t.plan, t.select,
                                      t.spur, t.offset, {32'b0, t.read_data}, mask, matched);
    if (!hit) begin
      matched.delete();
      chain_model[t.chain].read_candidates(t.accept_edge, t.first_response_edge, t.is_entry, t.plan, t.select,
                                       t.spur, t.offset, matched);
      bench_error($sformatf("%s returned 0x%08h, model 0x%08h%s", transfer_text(t), t.read_data,
                            matched.size() > 0 ? matched[matched.size() - 1][31:0] : 32'b0,
                            matched.size() > 1 ? $sformatf(" (or %0d other values)", matched.size() - 1) : ""));
      latch_known = 0;
      return;
    end
    if (t.is_entry) begin
      latch_values.delete();
      foreach (matched[k])
        latch_values.push_back(matched[k][63:32]);
      latch_known = 1;
    end
  endfunction

  // One register-clock edge of the master
  function automatic void axi_step(longint next_edge);
    axi_transfer t;
    axi_transfer kept [$];
    bit write_waiting;
    bit read_waiting;

    if (axi_active.size() == 0 && axi_queue.size() > 0 && !reg_reset_held(next_edge)
        && axi_queue[0].start_edge <= next_edge) begin
      do begin
        t = axi_queue.pop_front();
        t.started = 1;
        axi_active.push_back(t);
      end while (t.with_next && axi_queue.size() > 0);
    end

    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    s_axi_awaddr = 16'(random32());
    s_axi_wdata = random32();
    s_axi_wstrb = 4'(random32());
    s_axi_araddr = 16'(random32());
    write_waiting = 0;
    read_waiting = 0;

    foreach (axi_active[i]) begin
      t = axi_active[i];
      if (t.write) begin
        if (!t.address_done && t.waited >= t.address_wait) begin
          s_axi_awvalid = 1;
          s_axi_awaddr = t.address;
          if (s_axi_awready) begin
            t.address_done = 1;
            t.address_edge = next_edge;
          end
        end
        if (!t.data_done && t.waited >= t.data_wait) begin
          s_axi_wvalid = 1;
          s_axi_wdata = t.data;
          s_axi_wstrb = t.strobe;
          if (s_axi_wready) begin
            t.data_done = 1;
            t.data_edge = next_edge;
          end
        end
        if (t.address_done && t.data_done && !t.accepted) begin
          t.accept_edge = t.address_edge > t.data_edge ? t.address_edge : t.data_edge;
          t.accepted = 1;
          accept_transfer(t);
        end
        if (t.accepted && t.accept_edge < next_edge) begin
          write_waiting = 1;
          if (s_axi_bvalid && t.first_response_edge < 0)
            t.first_response_edge = next_edge;
          if (t.waited >= t.ready_wait) begin
            s_axi_bready = 1;
            if (s_axi_bvalid) begin
              t.response = s_axi_bresp;
              t.response_edge = next_edge;
              t.done = 1;
              complete_transfer(t);
            end
          end
        end
      end else begin
        if (!t.address_done && t.waited >= t.address_wait) begin
          s_axi_arvalid = 1;
          s_axi_araddr = t.address;
          if (s_axi_arready) begin
            t.address_done = 1;
            t.address_edge = next_edge;
            t.accept_edge = next_edge;
            t.accepted = 1;
            accept_transfer(t);
          end
        end
        if (t.accepted && t.accept_edge < next_edge) begin
          read_waiting = 1;
          if (s_axi_rvalid && t.first_response_edge < 0)
            t.first_response_edge = next_edge;
          if (t.waited >= t.ready_wait) begin
            s_axi_rready = 1;
            if (s_axi_rvalid) begin
              t.response = s_axi_rresp;
              t.read_data = s_axi_rdata;
              t.response_edge = next_edge;
              t.done = 1;
              complete_transfer(t);
            end
          end
        end
      end
      t.waited++;
      if (!t.done && next_edge - (t.start_edge > 0 ? t.start_edge : 0) > AXI_WATCHDOG
          && t.waited * 2 > AXI_WATCHDOG) begin
        bench_error($sformatf("AXI watchdog: %s has no response", transfer_text(t)));
        t.done = 1;
        t.aborted = 1;
        if (t.write && t.is_entry && t.high_word && t.chain >= 0 && t.accepted)
          chain_model[t.chain].write_entry_unknown();
      end
    end

    foreach (axi_active[i])
      if (!axi_active[i].done)
        kept.push_back(axi_active[i]);
    axi_active = kept;

    // responses with no access waiting for them
    if (!reg_reset_near(next_edge)) begin
      if (s_axi_bvalid && !write_waiting)
        bench_error("BVALID without a write waiting");
      if (s_axi_rvalid && !read_waiting)
        bench_error("RVALID without a read waiting");
    end

    // an idle slave is ready
    if (axi_active.size() == 0 && next_edge > axi_last_done + 4 && !reg_reset_near(next_edge)
        && next_edge > 200) begin
      if (!(s_axi_awready && s_axi_wready && s_axi_arready))
        bench_error($sformatf("idle slave not ready: AWREADY %b WREADY %b ARREADY %b",
                              s_axi_awready, s_axi_wready, s_axi_arready));
    end

    // a held register reset silences the slave
    if (reg_reset_quiet(next_edge)) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq)
        bench_error("AXI outputs or irq active during the register reset");
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reset edges seen by the model
  // ---------------------------------------------------------------------------
  function automatic void core_reset_edge(longint edge_no);
    axi_transfer t;
    foreach (axi_active[i]) begin
      t = axi_active[i];
      if (t.chain_access && t.accepted && !t.done && t.reset_hit_edge < 0
          && t.expect_response == 2'b00 && !t.either_response) begin
        t.reset_hit_edge = edge_no;
        if (!t.write && t.check_data)
          chain_model[t.chain].read_candidates(t.accept_edge, edge_no, t.is_entry, t.plan, t.select, t.spur,
                                           t.offset, t.reset_candidates);
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      chain_model[c].core_reset(edge_no);
      last_output_known[c] = 0;
    end
  endfunction

  function automatic void reg_reset_edge(longint edge_no);
    axi_transfer t;
`ifdef LANE_PROBES
    note_cut_accesses();
`endif
    foreach (axi_active[i]) begin
      t = axi_active[i];
      if (t.accepted && t.write && t.chain >= 0 && t.chain_access && t.reset_hit_edge < 0
          && t.expect_response == 2'b00 && !t.either_response) begin
        if (t.is_entry)
          orphan_edge[t.chain] = t.accept_edge;
        else
          chain_model[t.chain].register_write_unknown(edge_no);
      end
      if (!t.accepted && t.write && (t.address_done || t.data_done))
        t.abandoned_write = 1;
      t.done = 1;
      t.aborted = 1;
    end
    axi_active.delete();
    foreach (axi_queue[i]) begin
      axi_queue[i].done = 1;
      axi_queue[i].aborted = 1;
    end
    axi_queue.delete();
    irq_enable_model = 0;
    irq_status_model = 0;
    staging = 0;
    staging_known = 1;
    latch_values.delete();
    latch_values.push_back(0);
    latch_known = 1;
    first_accept_after_reg_reset = -1;
  endfunction

  // A write cut off by a register reset has landed or never will once the
  // reset has lasted its minimum length.
  function automatic void settle_orphans();
    for (int c = 0; c < CHAINS; c++) begin
      if (orphan_edge[c] >= 0) begin
        chain_model[c].write_entry_unknown();
        orphan_edge[c] = -1;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Lane clock gates and plan SRAM reads
  // ---------------------------------------------------------------------------
  // With LANE_PROBES, tb/lane_probes.sv binds a probe into every plan SRAM
  // model, which reports each edge of the lane clock at the macro's clock
  // pin with its read enable and address. The macro keeps its pin names in
  // the mutated RTL too.
`ifdef LANE_PROBES
  localparam int START_DELAY     = 2;   // port edge of a sample to the sequencer's period start
  localparam int SLOT_READ_DELAY = 2;   // period start to slot 0's plan read, cycle 3 of the schedule
  localparam int IDLE_EDGES      = 31;  // edges from a period start until the sequencer is idle
  localparam int GATE_SETTLE     = 8;   // core_rst_n rising to the chains out of reset
  localparam int ACCESS_SETTLE   = 4;   // AXI response of a chain access to its chain idle
  localparam int SHIFT_EDGES     = 32;

  typedef struct {
    longint         edge_no;
    bit [LANES-1:0] lanes_on;
    bit [1:0]       buffers;
  } period_start_t;

  typedef struct {
    int     chain;
    int     lane;
    int     address;
    longint last_edge;
  } orphan_read_t;

  int             probes_found = 0;
  longint         lane_edges        [CHAINS][LANES];
  longint         lane_edges_judged [CHAINS][LANES];
  bit             plan_read         [CHAINS][LANES];
  bit [4:0]       plan_read_address [CHAINS][LANES];
  period_start_t  period_starts     [CHAINS][$];
  longint         latest_start      [CHAINS][2];
  bit [LANES-1:0] latest_lanes_on   [CHAINS][2];
  bit [1:0]       latest_buffers    [CHAINS][2];
  bit [LANES-1:0] gate_may_open     [CHAINS];
  int             since_start       [CHAINS];
  longint         access_until      [CHAINS];
  axi_transfer    host_reads_served [$];
  orphan_read_t   orphan_reads      [$];
  bit             scan_at_edge = 0;
  longint         gated_cycles = 0;
  longint         shift_cycles = 0;
  longint         slot_reads = 0;
  longint         host_reads = 0;

  initial
    for (int c = 0; c < CHAINS; c++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_edges[c][lane] = 0;
        lane_edges_judged[c][lane] = 0;
        plan_read[c][lane] = 0;
        plan_read_address[c][lane] = 0;
      end
      for (int i = 0; i < 2; i++) begin
        latest_start[c][i] = -1000;
        latest_lanes_on[c][i] = '0;
        latest_buffers[c][i] = '0;
      end
      gate_may_open[c] = '1;
      since_start[c] = IDLE_EDGES;
      access_until[c] = 0;
    end

  always @(posedge bench_clk)
    scan_at_edge <= scan_en;

  function automatic void probe_found(int c, int lane);
    if (c < 0 || c >= CHAINS || lane < 0 || lane >= LANES)
      bench_error($sformatf("plan SRAM probe placed outside the chains (chain %0d, lane %0d)", c, lane));
    else
      probes_found++;
  endfunction

  function automatic void plan_sram_edge(int c, int lane, bit read, bit [4:0] address);
    if (c < 0 || c >= CHAINS || lane < 0 || lane >= LANES)
      return;
    lane_edges[c][lane]++;
    plan_read[c][lane] = read;
    plan_read_address[c][lane] = address;
  endfunction

  function automatic bit in_core_reset(longint edge_no);
    return core_assert_at >= 0 && edge_no >= core_assert_at && edge_no < core_release_at + GATE_SETTLE;
  endfunction

  // Any accepted access to the chain counts, since the bench cannot see
  // which of them reach an SRAM.
  function automatic bit access_pending(int c, longint edge_no);
    foreach (axi_active[i])
      if (axi_active[i].accepted && !axi_active[i].done && axi_active[i].chain == c)
        access_until[c] = edge_no + ACCESS_SETTLE;
    return edge_no <= access_until[c];
  endfunction

  // The sequencer latches the lane states of a period START_DELAY edges after
  // its sample reaches the top's port. Every open outcome of the model counts.
  function automatic void note_period_start(int c, longint edge_no);
    period_start_t start;
    chain_branch   branch;
    start.edge_no = edge_no + START_DELAY;
    start.lanes_on = '0;
    start.buffers = '0;
    for (int i = 0; i < chain_model[c].branches.size(); i++) begin
      branch = chain_model[c].branches[i];
      for (int lane = 0; lane < LANES; lane++)
        if (branch.lane_on[lane])
          start.lanes_on[lane] = 1;
      start.buffers[branch.buffer] = 1;
    end
    period_starts[c].push_back(start);
  endfunction

  // Register resets cut off chain accesses that can go on at the chain for
  // up to 128 edges, until the reset has lasted its minimum length.
  function automatic void note_cut_accesses();
    axi_transfer  t;
    orphan_read_t read;
    for (int c = 0; c < CHAINS; c++)
      if (access_until[c] < reg_release_at + ACCESS_SETTLE)
        access_until[c] = reg_release_at + ACCESS_SETTLE;
    foreach (axi_active[i]) begin
      t = axi_active[i];
      if (t.accepted && !t.write && t.is_entry && t.plan && !t.high_word && t.chain >= 0 && t.spur < SPURS) begin
        read.chain = t.chain;
        read.lane = t.spur / SLOTS;
        read.address = t.select * SLOTS + t.spur % SLOTS;
        read.last_edge = reg_release_at + ACCESS_SETTLE;
        orphan_reads.push_back(read);
      end
    end
  endfunction

  // A plan read is used when it serves slot k of a period in which its lane
  // is on, at the slot's edge and address, or when it is the one chain read
  // of a host read of that entry. No other read is allowed.
  function automatic void judge_plan_read(int c, int lane, longint edge_no, bit [4:0] address);
    longint      slot;
    axi_transfer t;
    bit          served;
    orphan_read_t kept [$];

    for (int i = 0; i < 2; i++) begin
      slot = edge_no - latest_start[c][i] - SLOT_READ_DELAY;
      if (slot >= 0 && slot < SLOTS && latest_lanes_on[c][i][lane] && longint'(address[3:0]) == slot
          && latest_buffers[c][i][address[4]]) begin
        slot_reads++;
        return;
      end
    end

    foreach (axi_active[i]) begin
      t = axi_active[i];
      if (!(t.accepted && !t.done && !t.write && t.is_entry && t.plan && !t.high_word && t.chain == c
            && t.spur < SPURS && t.spur / SLOTS == lane
            && t.select * SLOTS + t.spur % SLOTS == int'(address)))
        continue;
      served = 0;
      foreach (host_reads_served[j])
        if (host_reads_served[j] == t)
          served = 1;
      if (served)
        continue;
      host_reads_served.push_back(t);
      host_reads++;
      return;
    end

    served = 0;
    foreach (orphan_reads[i]) begin
      if (!served && orphan_reads[i].chain == c && orphan_reads[i].lane == lane
          && orphan_reads[i].last_edge >= edge_no && orphan_reads[i].address == int'(address)) begin
        served = 1;
        host_reads++;
      end else if (orphan_reads[i].last_edge >= edge_no) begin
        kept.push_back(orphan_reads[i]);
      end
    end
    orphan_reads = kept;
    if (served)
      return;

    bench_error($sformatf("chain %0d lane %0d: plan SRAM read of entry %0d at edge %0d is no slot read of a period with the lane on (slot k at cycle 3 + k) and no host read",
                          c, lane, address, edge_no));
  endfunction

  // Judges the edge just passed, then moves each gate's enable as the
  // specification allows. The enable is set while the lane is on in the
  // latched period or the one before, while an access to the chain is
  // pending and during a core reset. It moves at a period start, and at
  // every edge once the sequencer is idle. A lane whose last spur goes off
  // therefore has no clock edge from the edge after the second period start
  // that follows, START_DELAY + 1 edges after that period's sample at the
  // top port, or without samples from IDLE_EDGES + 2 edges after the last
  // period start.
  function automatic void gate_step();
    longint        edge_no;
    longint        new_edges;
    bit            reset_now;
    bit            pending;
    period_start_t start;
    axi_transfer   kept [$];

    edge_no = cycle;
    if (edge_no < 1)
      return;
    reset_now = in_core_reset(edge_no);

    for (int c = 0; c < CHAINS; c++) begin
      pending = access_pending(c, edge_no);
      for (int lane = 0; lane < LANES; lane++) begin
        new_edges = lane_edges[c][lane] - lane_edges_judged[c][lane];
        lane_edges_judged[c][lane] = lane_edges[c][lane];

        if (scan_at_edge) begin
          shift_cycles++;
          if (new_edges != 1)
            bench_error($sformatf("chain %0d lane %0d: %0d lane clock edges at edge %0d with scan_en at 1",
                                  c, lane, new_edges, edge_no));
        end else if (!reset_now && !gate_may_open[c][lane]) begin
          gated_cycles++;
          if (new_edges != 0)
            bench_error($sformatf("chain %0d lane %0d: lane clock edge at edge %0d while gated (lane off %s, no access pending)",
                                  c, lane, edge_no, latest_start[c][0] < 0 ? "since the core reset"
                                  : $sformatf("at the period start of edge %0d", latest_start[c][0])));
        end

        if (new_edges != 0 && plan_read[c][lane]) begin
          if (!scan_at_edge && !reset_now)
            judge_plan_read(c, lane, edge_no, plan_read_address[c][lane]);
          plan_read[c][lane] = 0;
        end
      end

      // gate enables after this edge
      while (period_starts[c].size() > 0 && period_starts[c][0].edge_no < edge_no)
        void'(period_starts[c].pop_front());
      if (reset_now) begin
        gate_may_open[c] = '1;
        for (int i = 0; i < 2; i++) begin
          latest_start[c][i] = -1000;
          latest_lanes_on[c][i] = '0;
        end
        since_start[c] = IDLE_EDGES;
        if (period_starts[c].size() > 0 && period_starts[c][0].edge_no == edge_no)
          void'(period_starts[c].pop_front());
      end else if (period_starts[c].size() > 0 && period_starts[c][0].edge_no == edge_no) begin
        start = period_starts[c].pop_front();
        gate_may_open[c] = start.lanes_on | latest_lanes_on[c][0] | {LANES{pending}};
        latest_start[c][1] = latest_start[c][0];
        latest_lanes_on[c][1] = latest_lanes_on[c][0];
        latest_buffers[c][1] = latest_buffers[c][0];
        latest_start[c][0] = start.edge_no;
        latest_lanes_on[c][0] = start.lanes_on;
        latest_buffers[c][0] = start.buffers;
        since_start[c] = 0;
      end else if (since_start[c] >= IDLE_EDGES) begin
        gate_may_open[c] = latest_lanes_on[c][0] | {LANES{pending}};
      end else begin
        since_start[c]++;
      end
    end

    foreach (host_reads_served[i])
      if (!host_reads_served[i].done)
        kept.push_back(host_reads_served[i]);
    host_reads_served = kept;
  endfunction

  function automatic bit lanes_gated();
    for (int c = 0; c < CHAINS; c++)
      if (gate_may_open[c] != '0)
        return 0;
    return 1;
  endfunction
`endif

  // ---------------------------------------------------------------------------
  // Engine, once per cycle between the edges
  // ---------------------------------------------------------------------------
  function automatic void engine_step();
    longint next_edge;
    int     window;
    int     x_i;
    int     x_q;
    bit     sent;
    bit     overrun;
    int     out_i;
    int     out_q;
    int     w;
    gain_entry_t   gain_kept [$];
    extra_sample_t extra_kept [$];

`ifdef LANE_PROBES
    gate_step();
`endif
    next_edge = cycle + 1;
    window = core_window(next_edge);

    // resets
    if (next_edge == core_assert_at) begin
      core_rst_n = 0;
      core_reset_edge(next_edge);
    end
    if (next_edge == core_release_at) begin
      core_rst_n = 1;
      for (int c = 0; c < CHAINS; c++)
        chain_model[c].core_release();
    end
    if (next_edge == reg_assert_at) begin
      reg_rst_n = 0;
      reg_reset_edge(next_edge);
    end
    if (next_edge == reg_release_at) begin
      reg_rst_n = 1;
      settle_orphans();
      irq_settle_until = next_edge + IRQ_SETTLE;
    end

    // gain events
    gain_valid = '0;
    gain_state = 16'(random32());
    foreach (gain_schedule[i]) begin
      if (gain_schedule[i].edge_no == next_edge) begin
        if (window == CORE_EDGE)
          model_fault($sformatf("gain event at edge %0d next to a core reset edge", next_edge));
        gain_valid[gain_schedule[i].chain] = 1;
        gain_state[2 * gain_schedule[i].chain +: 2] = 2'(gain_schedule[i].state);
        chain_model[gain_schedule[i].chain].gain_event(2'(gain_schedule[i].state));
      end else if (gain_schedule[i].edge_no > next_edge) begin
        gain_kept.push_back(gain_schedule[i]);
      end
    end
    gain_schedule = gain_kept;

    // samples
    rx_in_valid = '0;
    rx_in_i = {random32(), random32(), random32(), random32()};
    rx_in_q = {random32(), random32(), random32(), random32()};
    for (int c = 0; c < CHAINS; c++) begin
      sent = 0;
      x_i = 0;
      x_q = 0;
      foreach (extra_samples[i]) begin
        if (extra_samples[i].chain == c && extra_samples[i].edge_no == next_edge) begin
          x_i = extra_samples[i].value_i;
          x_q = extra_samples[i].value_q;
          sent = 1;
        end
      end
      if (stream_on[c] && stream_next[c] == next_edge) begin
        if (sent)
          model_fault($sformatf("chain %0d: two samples scheduled at edge %0d", c, next_edge));
        if (window != CORE_EDGE && (window != CORE_HELD || reset_samples)) begin
          if (source[c] == SOURCE_VECTOR) begin
            x_i = int'($signed(vector_samples[vector_index[c]][63:48]));
            x_q = int'($signed(vector_samples[vector_index[c]][47:32]));
            vector_expect_i[c].push_back(int'($signed(vector_samples[vector_index[c]][31:16])));
            vector_expect_q[c].push_back(int'($signed(vector_samples[vector_index[c]][15:0])));
            if (vector_samples[vector_index[c]][72]) begin
              gain_valid[c] = 1;
              gain_state[2 * c +: 2] = vector_samples[vector_index[c]][74:73];
              chain_model[c].gain_event(vector_samples[vector_index[c]][74:73]);
            end
          end else begin
            make_sample(c, x_i, x_q);
          end
          sent = 1;
        end
        stream_index[c]++;
        if (source[c] == SOURCE_VECTOR) begin
          vector_index[c]++;
          if (vector_index[c] >= vector_count) begin
            stream_on[c] = 0;
          end else begin
            stream_next[c] = stream_next[c] + longint'(vector_samples[vector_index[c]][95:80]);
          end
        end else begin
          stream_next[c] = stream_edge(c, stream_index[c]);
        end
      end
      if (!sent)
        continue;
      if (window == CORE_EDGE)
        model_fault($sformatf("chain %0d: sample at edge %0d next to a core reset edge", c, next_edge));
      rx_in_valid[c] = 1;
      rx_in_i[16 * c +: 16] = 16'(x_i);
      rx_in_q[16 * c +: 16] = 16'(x_q);
      samples_sent[c]++;
      if (window == CORE_HELD)
        continue;
      traffic_seen = 1;
      overrun = chain_model[c].sample(next_edge, x_i, x_q);
      if (overrun) begin
        overruns_seen[c]++;
        if (!reg_reset_near(next_edge)) begin
          irq_status_model[c] = 1;
          irq_event_edge[c] = next_edge;
          irq_settle_until = next_edge + IRQ_SETTLE;
        end
      end else begin
        periods_seen[c]++;
`ifdef LANE_PROBES
        note_period_start(c, next_edge);
`endif
      end
      if (source[c] == SOURCE_VECTOR && chain_model[c].branches[0].expect_i.size() > 0) begin
        if (chain_model[c].branches[0].expect_i[$] != vector_expect_i[c][$]
            || chain_model[c].branches[0].expect_q[$] != vector_expect_q[c][$])
          model_fault($sformatf("chain %0d vector %0d: bench model (%0d, %0d), reference (%0d, %0d)", c,
                                vector_index[c] - 1, chain_model[c].branches[0].expect_i[$],
                                chain_model[c].branches[0].expect_q[$], vector_expect_i[c][$],
                                vector_expect_q[c][$]));
      end
    end
    foreach (extra_samples[i])
      if (extra_samples[i].edge_no > next_edge)
        extra_kept.push_back(extra_samples[i]);
    extra_samples = extra_kept;

    // outputs, once the power-up reset has acted
    for (int c = 0; c < CHAINS && next_edge > 24; c++) begin
      out_i = int'($signed(rx_out_i[16 * c +: 16]));
      out_q = int'($signed(rx_out_q[16 * c +: 16]));
      if (rx_out_valid[c] === 1'b1) begin
        chain_model[c].output_edge(next_edge, 1, out_i, out_q);
        if (source[c] == SOURCE_VECTOR && vector_expect_i[c].size() > 0) begin
          if (out_i != vector_expect_i[c][0] || out_q != vector_expect_q[c][0])
            bench_error($sformatf("chain %0d: output (%0d, %0d), reference vector (%0d, %0d)", c, out_i, out_q,
                                  vector_expect_i[c][0], vector_expect_q[c][0]));
          void'(vector_expect_i[c].pop_front());
          void'(vector_expect_q[c].pop_front());
        end
        if (out_i == 32767 || out_q == 32767)
          rail_outputs_high[c]++;
        if (out_i == -32768 || out_q == -32768)
          rail_outputs_low[c]++;
        last_output_known[c] = 1;
        last_output_i[c] = rx_out_i[16 * c +: 16];
        last_output_q[c] = rx_out_q[16 * c +: 16];
        outputs_seen[c]++;
        if (measure_on) begin
          if (measure_first[c] < 0)
            measure_first[c] = next_edge;
          measure_last[c] = next_edge;
          w = int'((next_edge - measure_first[c]) / 3125);
          if (w < 64) begin
            window_count[c][w]++;
            window_power[c][w] += real'(out_i) * real'(out_i) + real'(out_q) * real'(out_q);
          end
        end
      end else begin
        if (rx_out_valid[c] !== 1'b0)
          bench_error($sformatf("chain %0d: rx_out_valid is %b", c, rx_out_valid[c]));
        chain_model[c].output_edge(next_edge, 0, 0, 0);
        if (last_output_known[c] && (rx_out_i[16 * c +: 16] !== last_output_i[c]
                                     || rx_out_q[16 * c +: 16] !== last_output_q[c]))
          bench_error($sformatf("chain %0d: rx_out changed while rx_out_valid is 0", c));
        if (core_assert_at >= 0 && next_edge >= core_assert_at + 6 && next_edge < core_release_at + 4)
          last_output_known[c] = 0;
      end
      if (chain_model[c].max_latency > max_latency)
        max_latency = chain_model[c].max_latency;
    end

    // register side
    if (is_reg_edge(next_edge)) begin
      axi_step(next_edge);
      if (next_edge > irq_settle_until && !reg_reset_near(next_edge) && next_edge > 200) begin
        if (irq !== |(irq_status_model & irq_enable_model))
          bench_error($sformatf("irq is %b, IRQ_STATUS 0x%02h, IRQ_ENABLE 0x%02h", irq, irq_status_model,
                                irq_enable_model));
        irq_checks[|(irq_status_model & irq_enable_model)]++;
      end
    end
  endfunction

  always @(negedge bench_clk) begin
    engine_step();
    if (total_errors() > 400) begin
      $display("BENCH FAIL %0d errors, run stopped", total_errors());
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Test tasks
  // ---------------------------------------------------------------------------
  function automatic longint now();
    return cycle + 1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge bench_clk);
  endtask

  task automatic wait_until(longint edge_no);
    while (cycle + 1 < edge_no)
      @(negedge bench_clk);
  endtask

  // The simulator (release 5.046) evaluates nested function calls in
  // constructor arguments wrongly, so transfers are built here.
  function automatic axi_transfer transfer(bit is_write, bit [15:0] address, bit [31:0] data = 0,
                                          bit [3:0] strobe = 4'hF);
    axi_transfer t;
    t = new(is_write, address, data, strobe);
    return t;
  endfunction

  task automatic axi_post(axi_transfer t);
    if (t.start_edge == 0)
      t.start_edge = now() + 1;
    axi_queue.push_back(t);
  endtask

  task automatic axi_wait(axi_transfer t);
    while (!t.done)
      @(negedge bench_clk);
  endtask

  task automatic axi_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axi_transfer t;
    t = transfer(1, address, data, strobe);
    axi_post(t);
    axi_wait(t);
  endtask

  task automatic axi_read(bit [15:0] address, output bit [31:0] data);
    axi_transfer t;
    t = transfer(0, address);
    axi_post(t);
    axi_wait(t);
    data = t.read_data;
  endtask

  // Chain tasks must address a chain window
  function automatic void chain_address_guard(bit [15:0] address);
    if (address[15:12] == 0 || address[15:12] > CHAINS)
      model_fault($sformatf("chain task given address 0x%04h outside the chain windows", address));
  endfunction

  task automatic write_entry(bit [15:0] address, bit [63:0] value);
    chain_address_guard(address);
    axi_write(address, value[31:0]);
    axi_write(address + 16'd4, value[63:32]);
  endtask

  task automatic read_entry(bit [15:0] address, output bit [63:0] value);
    bit [31:0] low;
    bit [31:0] high;
    chain_address_guard(address);
    axi_read(address, low);
    axi_read(address + 16'd4, high);
    value = {high, low};
  endtask

  function automatic bit [63:0] plan_word(int phase, int frequency);
    bit [63:0] word;
    word = '0;
    word[23:0] = phase[23:0];
    word[45:24] = frequency[21:0];
    return word;
  endfunction

  function automatic bit [63:0] weight_word(int weight_i, int weight_q, int step_state);
    bit [63:0] word;
    word[23:0] = weight_i[23:0];
    word[47:24] = weight_q[23:0];
    word[63:48] = step_state[15:0];
    return word;
  endfunction

  task automatic write_plan(int c, int buffer, int spur, int phase, int frequency);
    write_entry(plan_address(c, buffer, spur), plan_word(phase, frequency));
  endtask

  task automatic write_weight(int c, int bank, int spur, int weight_i, int weight_q, int step_state);
    write_entry(weight_address(c, bank, spur), weight_word(weight_i, weight_q, step_state));
  endtask

  task automatic write_chain_register(int c, int offset, bit [31:0] value);
    axi_write(chain_base(c) + 16'(offset), value);
  endtask

  task automatic read_chain_register(int c, int offset, output bit [31:0] value);
    axi_read(chain_base(c) + 16'(offset), value);
  endtask

  // Zero weights with one step state per bank, through one common low word
  task automatic clear_weights(int c, int bank, int step);
    axi_write(weight_address(c, bank, 0), 32'h0);
    for (int s = 0; s < SPURS; s++)
      axi_write(weight_address(c, bank, s) + 16'd4, {16'(step), 16'h0});
  endtask

  task automatic schedule_gain(int c, longint edge_no, int state);
    gain_entry_t entry;
    entry.chain = c;
    entry.edge_no = edge_no;
    entry.state = state;
    gain_schedule.push_back(entry);
  endtask

  task automatic schedule_sample(int c, longint edge_no, int value_i, int value_q);
    extra_sample_t entry;
    entry.chain = c;
    entry.edge_no = edge_no;
    entry.value_i = value_i;
    entry.value_q = value_q;
    extra_samples.push_back(entry);
  endtask

  task automatic start_stream(int c, longint first_edge, int gap);
    stream_gap[c] = gap;
    stream_base[c] = first_edge;
    stream_index[c] = 0;
    stream_next[c] = first_edge;
    stream_on[c] = 1;
  endtask

  task automatic stop_stream(int c);
    stream_on[c] = 0;
  endtask

  task automatic wait_periods(int c, int count);
    longint target;
    target = periods_seen[c] + count;
    while (periods_seen[c] < target)
      @(negedge bench_clk);
  endtask

  task automatic drain();
    wait_cycles(12);
  endtask

  task automatic schedule_core_reset(longint edge_no, int length);
    core_assert_at = edge_no;
    core_release_at = edge_no + length;
  endtask

  task automatic schedule_reg_reset(longint edge_no, int length);
    reg_assert_at = edge_no;
    reg_release_at = edge_no + length;
  endtask

  function automatic bit [31:0] lane_mask(int lane);
    return 32'h0000_FFFF << (16 * lane);
  endfunction

  // Distinct tone frequencies across the band, one per fs/SPURS
  function automatic int plan_frequency(int c, int spur, int set);
    int word;
    word = (spur - SPURS / 2) * (4194304 / SPURS) + 40961 + 977 * c + 5003 * set + 1531 * spur;
    return int'(sign_extend(longint'(word), 22));
  endfunction

  function automatic int plan_phase(int c, int spur, int set);
    return (spur * 32'h2A3D71 + c * 32'h51F3 + set * 32'h9E37) & 32'hFF_FFFF;
  endfunction

  // Input tones at the plan's frequencies
  task automatic set_tones(int c, int set, int count, real low, real high, int noise);
    source[c] = SOURCE_TONES;
    tone_count[c] = count;
    noise_limit[c] = noise;
    for (int k = 0; k < count; k++) begin
      tone_amplitude[c][k] = low + (high - low) * random_unit();
      tone_frequency[c][k] = plan_frequency(c, k, set);
      tone_offset[c][k] = 6.2831853 * random_unit();
      tone_accumulator[c][k] = 0;
    end
  endtask

  task automatic write_plan_set(int c, int buffer, int set);
    for (int s = 0; s < SPURS; s++)
      write_plan(c, buffer, s, plan_phase(c, s, set), plan_frequency(c, s, set));
  endtask

  task automatic configure_chain(int c, int step, bit [31:0] enable, int freeze);
    write_plan_set(c, 0, 0);
    clear_weights(c, 0, step);
    write_chain_register(c, REG_CONTROL, {16'b0, 8'(freeze), 8'b0});
    write_chain_register(c, REG_SPUR_ENABLE, enable);
  endtask

  task automatic power_up();
    core_rst_n = 0;
    reg_rst_n = 0;
    schedule_core_reset(1, 140);
    schedule_reg_reset(1, 140);
    wait_until(160);
  endtask

  // Reads of every chain register and some entries against the model
  task automatic read_back_chain(int c, int banks, bit plans);
    bit [31:0] value;
    bit [63:0] entry;
    read_chain_register(c, REG_SPUR_ENABLE, value);
    read_chain_register(c, REG_CONTROL, value);
    read_chain_register(c, REG_STATUS, value);
    for (int s = 0; s < SPURS; s++) begin
      if (plans)
        read_entry(plan_address(c, 0, s), entry);
      for (int g = 0; g < banks; g++)
        read_entry(weight_address(c, g, s), entry);
    end
  endtask

  // Reads back every plan entry that a core reset left uncertain
  task automatic settle_phases();
    bit [63:0] entry;
    for (int c = 0; c < CHAINS; c++)
      for (int b = 0; b < BUFFERS; b++)
        for (int s = 0; s < SPURS; s++)
          if (chain_model[c].phase_uncertain(b, s))
            read_entry(plan_address(c, b, s), entry);
  endtask

  // Wait until every sample given to a chain has left
  task automatic wait_outputs_drained();
    bit busy;
    do begin
      @(negedge bench_clk);
      busy = 0;
      for (int c = 0; c < CHAINS; c++)
        if (chain_model[c].pending_outputs() > 0)
          busy = 1;
    end while (busy);
  endtask

  task automatic wait_axi_idle();
    while (axi_queue.size() > 0 || axi_active.size() > 0)
      @(negedge bench_clk);
  endtask

  task automatic print_figures();
    $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    longint    start;
    longint    stop;
    int        samples;
    int        windows;
    int        total;
    real       rate;
    real       lowest_rate;
    real       first_power;
    real       last_power;
    real       factor;
    real       lowest_factor;
    bit [63:0] entry;

    checks_planned = 4;
    power_up();

    begin_check("workload_configuration");
    for (int c = 0; c < CHAINS; c++)
      configure_chain(c, 2, 32'hFFFF_FFFF, 2);
    end_check();

    begin_check("workload_cancellation");
    for (int c = 0; c < CHAINS; c++)
      set_tones(c, 0, SPURS, 300.0, 2000.0, 120);
    start = now() + 40;
    for (int c = 0; c < CHAINS; c++) begin
      schedule_gain(c, start - 8 + c, 0);
      start_stream(c, start + 3 * c, 0);
      measure_first[c] = -1;
    end
    measure_on = 1;
    samples = 192 * 11 + 8;
    stop = nominal_edge(start + 3 * (CHAINS - 1), samples);
    wait_until(stop);
    for (int c = 0; c < CHAINS; c++)
      stop_stream(c);
    wait_outputs_drained();
    measure_on = 0;
    end_check();

    begin_check("workload_throughput");
    lowest_rate = 1.0e9;
    for (int c = 0; c < CHAINS; c++) begin
      windows = int'((measure_last[c] - measure_first[c]) / 3125);
      if (windows > 64)
        windows = 64;
      total = 0;
      for (int w = 0; w < windows; w++) begin
        total += window_count[c][w];
        expect_true(window_count[c][w] == 192,
                    $sformatf("chain %0d window %0d: %0d outputs, 192 expected", c, w, window_count[c][w]));
      end
      expect_true(windows >= 10, $sformatf("chain %0d: %0d whole windows", c, windows));
      rate = real'(total) / (real'(windows) * 3125.0 * period_ns / 1000.0);
      if (rate < lowest_rate)
        lowest_rate = rate;
    end
    end_check();

    // Residual power of the first window, which starts frozen, against the last
    begin_check("workload_convergence");
    lowest_factor = 1.0e30;
    for (int c = 0; c < CHAINS; c++) begin
      windows = int'((measure_last[c] - measure_first[c]) / 3125);
      first_power = window_power[c][0] / real'(window_count[c][0]);
      last_power = window_power[c][windows - 1] / real'(window_count[c][windows - 1]);
      factor = first_power / (last_power > 1.0 ? last_power : 1.0);
      if (factor < lowest_factor)
        lowest_factor = factor;
      $display("chain %0d residual power: first window %0.0f, last window %0.0f, factor %0.1f", c,
               first_power, last_power, factor);
      expect_true(factor >= 100.0, $sformatf("chain %0d: residual power fell by %0.1f, 100 required", c, factor));
    end
    for (int c = 0; c < CHAINS; c++)
      for (int s = 0; s < SPURS; s += 7)
        read_entry(weight_address(c, 0, s), entry);
    end_check();

    $display("FIGURE chain_msps %0.2f", lowest_rate);
    $display("FIGURE suppression_factor %0.1f", lowest_factor);
  endtask

  // ---------------------------------------------------------------------------
  // Run: reference vectors of the Python model
  // ---------------------------------------------------------------------------
  task automatic run_model_vectors();
    longint    start;
    bit [15:0] address;
    int        saturated;

    checks_planned = 2;
    for (int i = 0; i < VECTOR_DEPTH; i++) begin
      vector_config[i] = '1;
      vector_samples[i] = '1;
    end
    $readmemh("tests/cases/model_config.memh", vector_config);
    $readmemh("tests/cases/model_samples.memh", vector_samples);
    vector_writes = 0;
    while (vector_writes < VECTOR_DEPTH && vector_config[vector_writes] !== '1)
      vector_writes++;
    vector_count = 0;
    while (vector_count < VECTOR_DEPTH && vector_samples[vector_count] !== '1)
      vector_count++;
    $display("reference vectors: %0d writes, %0d samples", vector_writes, vector_count);
    expect_true(vector_writes > 0 && vector_count > 0, "reference vectors missing");
    power_up();

    begin_check("vectors_configuration");
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < vector_writes; i++) begin
        address = vector_config[i][47:32] - 16'h1000 + chain_base(c);
        axi_write(address, vector_config[i][31:0]);
      end
    end
    end_check();

    begin_check("vectors_residuals");
    saturated = 0;
    for (int i = 0; i < vector_count; i++)
      if (vector_samples[i][31:16] == 16'h7FFF || vector_samples[i][31:16] == 16'h8000
          || vector_samples[i][15:0] == 16'h7FFF || vector_samples[i][15:0] == 16'h8000)
        saturated++;
    expect_true(saturated > 0, "reference vectors have no saturated residual");
    start = now() + 8;
    for (int c = 0; c < CHAINS; c++) begin
      source[c] = SOURCE_VECTOR;
      vector_index[c] = 0;
      stream_gap[c] = 0;
      stream_index[c] = 0;
      stream_next[c] = start + 5 * c + longint'(vector_samples[0][95:80]);
      stream_on[c] = 1;
    end
    for (int c = 0; c < CHAINS; c++)
      while (stream_on[c])
        @(negedge bench_clk);
    wait_outputs_drained();
    for (int c = 0; c < CHAINS; c++) begin
      expect_true(vector_expect_i[c].size() == 0, $sformatf("chain %0d: reference residuals left over", c));
      expect_true(periods_seen[c] == vector_count, $sformatf("chain %0d: %0d periods of %0d samples", c,
                                                             periods_seen[c], vector_count));
    end
    end_check();
  endtask

  // ---------------------------------------------------------------------------
  // Run: gain events
  // ---------------------------------------------------------------------------
  int freeze_of [CHAINS];

  task automatic gain_setup(int step_base);
    int weight_i;
    int weight_q;
    for (int c = 0; c < CHAINS; c++) begin
      configure_chain(c, step_base, 32'hFFFF_FFFF, freeze_of[c]);
      clear_weights(c, 1, step_base + 1);
      clear_weights(c, 3, step_base);
      for (int s = 0; s < SPURS; s++) begin
        weight_i = random_range(-300000, 300000);
        weight_q = random_range(-300000, 300000);
        write_weight(c, 2, s, weight_i, weight_q, step_base);
      end
    end
  endtask

  // Gain event on chain c, offset cycles before one of its samples
  task automatic gain_before_sample(int c, int offset, int state, output longint sample_edge);
    sample_edge = next_stream_edge(c, now() + 24 + offset);
    schedule_gain(c, sample_edge - offset, state);
  endtask

  task automatic check_status(int c);
    bit [31:0] value;
    read_chain_register(c, REG_STATUS, value);
  endtask

  task automatic run_gain();
    longint    start;
    longint    edge_no;
    int        offset;
    int        state;
    int        longest;
    bit [31:0] value;
    bit [63:0] entry;

    checks_planned = 6;
    freeze_of = '{0, 1, 2, 3, 5, 2, 4, 7};
    longest = 9;
    power_up();
    reset_samples = 1;
    gain_setup(3);
    for (int c = 0; c < CHAINS; c++)
      set_tones(c, 0, SPURS, 200.0, 1500.0, 100);

    // frozen after reset until the first gain event
    begin_check("gain_frozen_after_reset");
    start = now() + 20;
    for (int c = 0; c < CHAINS; c++)
      start_stream(c, start + c, 0);
    wait_periods(0, 10);
    for (int c = 0; c < CHAINS; c++) begin
      check_status(c);
      read_entry(weight_address(c, 0, (3 * c) % SPURS), entry);
    end
    wait_periods(7, 20);
    end_check();

    begin_check("gain_first_event");
    for (int c = 0; c < CHAINS; c++)
      gain_before_sample(c, c, 0, edge_no);
    wait_periods(0, 60);
    for (int c = 0; c < CHAINS; c++)
      check_status(c);
    end_check();

    // every offset within a period, each chain in its own order
    begin_check("gain_every_offset");
    for (int round_no = 0; round_no < 17; round_no++) begin
      for (int c = 0; c < CHAINS; c++) begin
        offset = (round_no + 2 * c) % 17;
        state = (round_no + c) % 4;
        gain_before_sample(c, offset, state, edge_no);
      end
      wait_periods(0, longest + 2);
      check_status(round_no % CHAINS);
    end
    end_check();

    begin_check("gain_back_to_back");
    for (int round_no = 0; round_no < 4; round_no++) begin
      for (int c = 0; c < CHAINS; c++) begin
        gain_before_sample(c, 3, (round_no + c) % 4, edge_no);
        schedule_gain(c, edge_no - 2, (round_no + c + 1) % 4);
        schedule_gain(c, edge_no - 1, (round_no + c + 2) % 4);
        if (round_no % 2 == 1) begin
          schedule_gain(c, edge_no, (round_no + c + 3) % 4);
          schedule_gain(c, edge_no + 1, (round_no + c) % 4);
        end
      end
      wait_periods(0, longest + 4);
    end
    end_check();

    // a second event restarts the freeze
    begin_check("gain_during_freeze");
    for (int delay = 1; delay < 7; delay++) begin
      for (int c = 0; c < CHAINS; c++) begin
        gain_before_sample(c, (delay + c) % 16, (delay + c) % 4, edge_no);
        schedule_gain(c, next_stream_edge(c, edge_no + 16 * delay) - ((delay * 5 + c) % 15), (delay + c + 1) % 4);
      end
      wait_periods(0, delay + 2);
      check_status(delay);
      wait_periods(0, longest + 2);
    end
    end_check();

    // core reset in traffic, then no gain event for a while
    begin_check("gain_after_core_reset");
    edge_no = next_stream_edge(0, now() + 30) + 7;
    schedule_gain(2, edge_no + 10, 1);
    schedule_gain(5, edge_no + 12, 2);
    schedule_core_reset(edge_no, 16);
    wait_until(edge_no + 30);
    settle_phases();
    for (int c = 0; c < CHAINS; c++)
      write_chain_register(c, REG_SPUR_ENABLE, 32'hFFFF_FFFF);
    wait_periods(0, 30);
    for (int c = 0; c < CHAINS; c++) begin
      check_status(c);
      read_entry(weight_address(c, 0, c), entry);
    end
    for (int c = 0; c < CHAINS; c++)
      gain_before_sample(c, c, c % 4, edge_no);
    wait_periods(0, 80);
    for (int c = 0; c < CHAINS; c++) begin
      check_status(c);
      read_entry(weight_address(c, c % 4, 2 * c), entry);
      stop_stream(c);
    end
    end_check();
  endtask

  // ---------------------------------------------------------------------------
  // Run: plan swaps
  // ---------------------------------------------------------------------------
  task automatic swap_plan(int c, int buffer);
    write_chain_register(c, REG_CONTROL, {16'b0, 8'(freeze_of[c]), 7'b0, 1'(buffer)});
  endtask

  task automatic run_plan_swap();
    longint    start;
    longint    edge_no;
    bit [63:0] entry;
    axi_transfer control;
    axi_transfer low;
    axi_transfer high;
    int        spur;
    bit [63:0] word;

    checks_planned = 5;
    freeze_of = '{2, 3, 4, 2, 5, 2, 3, 6};
    power_up();
    for (int c = 0; c < CHAINS; c++) begin
      configure_chain(c, 2, 32'hFFFF_FFFF, freeze_of[c]);
      write_plan_set(c, 1, 1);
      set_tones(c, 0, SPURS, 300.0, 1500.0, 80);
    end

    begin_check("swap_converge_plan0");
    start = now() + 20;
    for (int c = 0; c < CHAINS; c++) begin
      schedule_gain(c, start, 0);
      start_stream(c, start + 2 * c, 0);
    end
    wait_periods(0, 250);
    for (int c = 0; c < CHAINS; c++)
      read_entry(weight_address(c, 0, 5 + c), entry);
    end_check();

    // converged weights must not reach the new plan's tones
    begin_check("swap_to_plan1");
    for (int c = 0; c < CHAINS; c++) begin
      swap_plan(c, 1);
      set_tones(c, 1, SPURS, 300.0, 1500.0, 80);
    end
    for (int c = 0; c < CHAINS; c++) begin
      read_entry(weight_address(c, 0, (9 + c) % SPURS), entry);
      check_status(c);
    end
    wait_periods(0, 250);
    for (int c = 0; c < CHAINS; c++)
      read_entry(weight_address(c, 0, 2 * c), entry);
    end_check();

    begin_check("swap_back_to_plan0");
    for (int c = 0; c < CHAINS; c++) begin
      swap_plan(c, 0);
      set_tones(c, 0, SPURS, 300.0, 1500.0, 80);
    end
    for (int c = 0; c < CHAINS; c++)
      check_status(c);
    wait_periods(0, 120);
    end_check();

    // writes to the idle and to the active plan buffer in traffic
    begin_check("swap_plan_writes");
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < 4; k++) begin
        spur = (7 * k + 3 * c) % SPURS;
        write_plan(c, 1, spur, plan_phase(c, spur, 5), plan_frequency(c, spur, 5));
        read_entry(plan_address(c, 1, spur), entry);
        spur = (5 * k + c + 1) % SPURS;
        write_plan(c, 0, spur, plan_phase(c, spur, 6), plan_frequency(c, spur, 0));
        read_entry(plan_address(c, 0, spur), entry);
      end
    end
    wait_periods(0, 20);
    end_check();

    // a swap while a plan write waits: the write lands once, in its own entry
    begin_check("swap_with_write_waiting");
    for (int round_no = 0; round_no < 8; round_no++) begin
      for (int c = 0; c < CHAINS; c += 3) begin
        spur = (round_no * 5 + c) % SPURS;
        edge_no = next_stream_edge(c, now() + 50);
        if (!is_reg_edge(edge_no - 30))
          edge_no++;
        control = transfer(1, chain_base(c) + 16'(REG_CONTROL),
                      {16'b0, 8'(freeze_of[c]), 7'b0, 1'((round_no + 1) % 2)});
        control.start_edge = edge_no - 30 - 2 * (round_no % 4);
        axi_post(control);
        word = plan_word(plan_phase(c, spur, round_no), plan_frequency(c, spur, (round_no + 1) % 2));
        low = transfer(1, plan_address(c, (round_no + 1) % 2, spur), word[31:0]);
        axi_post(low);
        high = transfer(1, plan_address(c, (round_no + 1) % 2, spur) + 16'd4, word[63:32]);
        axi_post(high);
        axi_wait(high);
        set_tones(c, (round_no + 1) % 2, SPURS, 300.0, 1500.0, 80);
        read_entry(plan_address(c, (round_no + 1) % 2, spur), entry);
        read_entry(plan_address(c, round_no % 2, spur), entry);
      end
      wait_periods(0, 8);
    end
    for (int c = 0; c < CHAINS; c++)
      stop_stream(c);
    end_check();
  endtask

  // ---------------------------------------------------------------------------
  // Run: lane gating
  // ---------------------------------------------------------------------------
  task automatic run_lane_gating();
    longint    start;
    bit [31:0] enable;
    bit [63:0] entry;
    int        off_periods;
    int        on_periods;
    int        gated_spur;
    int        other_spur;

    checks_planned = 4;
    power_up();
    for (int c = 0; c < CHAINS; c++) begin
      configure_chain(c, 2, 32'hFFFF_FFFF, 2);
      set_tones(c, 0, SPURS, 200.0, 1200.0, 100);
    end
    start = now() + 20;
    for (int c = 0; c < CHAINS; c++) begin
      schedule_gain(c, start, 0);
      start_stream(c, start + c, 16);
    end
    wait_periods(0, 40);

    // the last lane off and on in runs of one to three periods
    begin_check("gating_lane_runs");
    for (int c = 0; c < CHAINS; c++) begin
      for (int pattern = 0; pattern < 6; pattern++) begin
        off_periods = 1 + pattern % 3;
        on_periods = 1 + (pattern + c) % 4;
        write_chain_register(c, REG_SPUR_ENABLE, ENABLE_MASK & ~lane_mask(LANES - 1));
        wait_periods(c, off_periods - 1);
        write_chain_register(c, REG_SPUR_ENABLE, 32'hFFFF_FFFF);
        wait_periods(c, on_periods - 1);
      end
    end
    wait_periods(0, 10);
    end_check();

    // the first lane, and every lane, off and on with few spurs
    begin_check("gating_first_lane_and_all");
    for (int c = 0; c < CHAINS; c++) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        enable = pattern % 2 == 0 ? ENABLE_MASK & ~lane_mask(0) : 32'h0000_0000;
        write_chain_register(c, REG_SPUR_ENABLE, enable);
        wait_periods(c, pattern % 3);
        write_chain_register(c, REG_SPUR_ENABLE, pattern == 3 ? 32'h0000_8001 : 32'hFFFF_FFFF);
        wait_periods(c, 1 + pattern);
      end
      write_chain_register(c, REG_SPUR_ENABLE, 32'hFFFF_FFFF);
    end
    wait_periods(0, 10);
    end_check();

    // single spurs of a lane that is on, at random times
    begin_check("gating_single_spurs");
    for (int k = 0; k < 24; k++) begin
      enable = random32() | 32'h0000_0101;
      if (k % 5 == 0)
        enable = enable & ~lane_mask(LANES - 1) | (LANES == 1 ? 32'h0000_0001 : 32'h0);
      write_chain_register(k % CHAINS, REG_SPUR_ENABLE, enable);
      wait_cycles(random_range(0, 20));
    end
    for (int c = 0; c < CHAINS; c++)
      write_chain_register(c, REG_SPUR_ENABLE, 32'hFFFF_FFFF);
    wait_periods(0, 10);
    end_check();

    // host accesses to a gated lane in traffic
    begin_check("gating_access_gated_lane");
    for (int c = 0; c < CHAINS; c++) begin
      gated_spur = (LANES - 1) * SLOTS + c;
      other_spur = (LANES - 1) * SLOTS + 8 + c % 8;
      write_chain_register(c, REG_SPUR_ENABLE, ENABLE_MASK & ~lane_mask(LANES - 1));
      wait_periods(c, 3);
      read_entry(weight_address(c, 0, gated_spur), entry);
      read_entry(plan_address(c, 0, other_spur), entry);
      write_plan(c, 0, other_spur, plan_phase(c, other_spur, 3), plan_frequency(c, other_spur, 0));
      write_weight(c, 0, gated_spur, 5000 * c, -3000 * c, 2);
      read_entry(plan_address(c, 0, other_spur), entry);
      read_entry(weight_address(c, 0, gated_spur), entry);
      write_chain_register(c, REG_SPUR_ENABLE, 32'hFFFF_FFFF);
    end
    wait_periods(0, 20);
    for (int c = 0; c < CHAINS; c++)
      stop_stream(c);
    end_check();
  endtask

  // ---------------------------------------------------------------------------
  // Run: host writes
  // ---------------------------------------------------------------------------
  // Handshake offsets met by the writes below, from -40
  bit offset_seen [80];

  // Entry writes of a weight bank or plan buffer that the period starting at
  // period_edge leaves, the high word's handshake offset cycles from that edge.
  // The read waits out the read window, so that it has one right value.
  task automatic write_left_entry(int c, bit plan, int select, int spur, bit [63:0] word,
                                  longint period_edge, int offset);
    axi_transfer low;
    axi_transfer high;
    bit [15:0]   address;
    bit [63:0]   entry;

    address = plan ? plan_address(c, select, spur) : weight_address(c, select, spur);
    low = transfer(1, address, word[31:0]);
    axi_post(low);
    axi_wait(low);

    high = transfer(1, address + 16'd4, word[63:32]);
    high.start_edge = reg_edge_from(period_edge + offset);
    axi_post(high);
    axi_wait(high);
    offset_seen[int'(high.accept_edge - period_edge) + 40] = 1;

    wait_cycles(ENTRY_LOOKBACK + 8);
    read_entry(address, entry);
  endtask

  // First sample of chain c at or after edge_no whose stream index has the
  // given parity, so that both period tags meet each offset
  function automatic longint stream_edge_of_parity(int c, longint edge_no, int parity);
    longint index;
    index = stream_index[c];
    while (stream_edge(c, index) < edge_no || index % 2 != parity)
      index++;
    return stream_edge(c, index);
  endfunction

  // Spurs enabled in a sweep, taken from the last
  function automatic int sweep_spur(bit [31:0] enable, int k);
    int count;
    int list [$];
    for (int s = 0; s < SPURS; s++)
      if (enable[s])
        list.push_back(s);
    count = list.size();
    return list[count - 1 - k % count];
  endfunction

  // Chain c restarted with zero input and zero weights in banks 0 and 1, so
  // that every residual stays below 128 and adaptation writes back each
  // weight unchanged.
  task automatic quiet_chain(int c, int gap, int delay, bit [31:0] enable);
    longint first_edge;

    stop_stream(c);
    while (chain_model[c].pending_outputs() > 0)
      @(negedge bench_clk);
    source[c] = SOURCE_FIXED;
    fixed_i[c] = 0;
    fixed_q[c] = 0;
    write_chain_register(c, REG_CONTROL, {16'b0, 8'd2, 8'b0});
    clear_weights(c, 0, 3);
    clear_weights(c, 1, 3);
    write_chain_register(c, REG_SPUR_ENABLE, enable);
    first_edge = now() + delay;
    schedule_gain(c, first_edge, 0);
    start_stream(c, first_edge, gap);
    wait_periods(c, 6);
  endtask

  // A weight write to the bank that a gain step leaves, at every handshake
  // offset around the step
  task automatic sweep_gain_step_writes(int c, bit [31:0] enable, ref int serial);
    longint period_edge;
    int     bank;
    int     spur;

    bank = 0;
    for (int step = 0; step < 40; step++) begin
      period_edge = stream_edge_of_parity(c, now() + 40, step % 2);
      schedule_gain(c, period_edge, 1 - bank);
      spur = sweep_spur(enable, serial);
      write_left_entry(c, 0, bank, spur, weight_word(400 + 23 * serial, -300 - 19 * serial, 3),
                       period_edge, step / 2 - 12);
      bank = 1 - bank;
      serial++;
    end
  endtask

  // A plan write to the buffer that a plan swap leaves, at every handshake
  // offset after the swap's register write
  task automatic sweep_swap_writes(int c, bit [31:0] enable, ref int serial);
    longint      period_edge;
    int          buffer;
    int          spur;
    axi_transfer control;

    buffer = 0;
    for (int step = 0; step < 36; step++) begin
      period_edge = stream_edge_of_parity(c, now() + 40, step % 2);
      control = transfer(1, chain_base(c) + 16'(REG_CONTROL), {16'b0, 8'd2, 7'b0, 1'(1 - buffer)});
      control.start_edge = reg_edge_from(period_edge - 17);
      axi_post(control);
      spur = sweep_spur(enable, serial);
      write_left_entry(c, 1, buffer, spur,
                       plan_word(plan_phase(c, spur, serial), plan_frequency(c, spur, serial)),
                       period_edge, step / 2 - 8);
      buffer = 1 - buffer;
      serial++;
    end
    if (buffer != 0)
      write_chain_register(c, REG_CONTROL, {16'b0, 8'd2, 8'b0});
  endtask

  // Reads of two entries of each SRAM around the period boundaries at which
  // the gate of a lane whose spurs all went off closes
  task automatic sweep_gate_closing_reads(int c);
    longint      period_edge;
    axi_transfer control;
    axi_transfer first;
    bit [63:0]   entry;
    int          spur;

    for (int s = 0; s < SPURS; s++)
      write_weight(c, 0, s, 150 * s - 1100, 900 - 110 * s, 3);
    for (int step = 0; step < 56; step++) begin
      write_chain_register(c, REG_SPUR_ENABLE, 32'hFFFF_FFFF);
      period_edge = stream_edge_of_parity(c, now() + 60, step % 2);
      control = transfer(1, chain_base(c) + 16'(REG_SPUR_ENABLE), 32'h0);
      control.start_edge = reg_edge_from(period_edge - 17);
      axi_post(control);
      spur = (5 * step) % SPURS;
      first = transfer(0, step % 4 < 2 ? weight_address(c, 0, spur) : plan_address(c, 0, spur));
      first.start_edge = reg_edge_from(period_edge + step - 6);
      axi_post(first);
      axi_wait(first);
      if (step % 4 < 2)
        read_entry(weight_address(c, 0, (spur + 7) % SPURS), entry);
      else
        read_entry(plan_address(c, 0, (spur + 7) % SPURS), entry);
    end
    write_chain_register(c, REG_SPUR_ENABLE, 32'hFFFF_FFFF);
  endtask

  task automatic run_host_writes();
    longint    start;
    longint    edge_no;
    bit [63:0] entry;
    axi_transfer low;
    axi_transfer high;
    int        bank;
    bit [63:0] word;
    int        serial;
    int        sweep_chains [7];
    int        sweep_gaps [7];
    bit [31:0] sweep_enables [7];
    bit        sweep_plans [7];

    checks_planned = 10;
    sweep_chains  = '{5, 5, 6, 6, 7, 7, 7};
    sweep_gaps    = '{17, 17, 0, 0, 0, 17, 17};
    sweep_enables = '{32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_8421, 32'h0000_8421, 32'h0000_8000,
                      32'h0000_8000, 32'h0000_4100};
    sweep_plans   = '{0, 1, 0, 1, 0, 0, 1};
    power_up();

    // every chain configured before its first sample, lanes gated
    begin_check("host_configure_before_samples");
    for (int c = 0; c < CHAINS; c++) begin
      configure_chain(c, 3, 32'hFFFF_FFFF, 2);
      for (int g = 1; g < BANKS; g++)
        clear_weights(c, g, 2 + g % 2);
    end
    for (int s = 0; s < SPURS; s++) begin
      read_entry(plan_address(0, 0, s), entry);
      read_entry(weight_address(0, 0, s), entry);
    end
    for (int c = 1; c < CHAINS; c++)
      read_back_chain(c, 0, 0);
    end_check();

    // back-to-back reads of one SRAM while every lane of the chain is gated
    begin_check("host_gated_lane_reads");
    write_chain_register(7, REG_SPUR_ENABLE, 32'h0);
    wait_cycles(20);
    for (int s = 0; s < SPURS; s++)
      write_weight(7, 2, s, 1000 * s - 7000, 3000 - 500 * s, 16 * s + 2);
    for (int s = 0; s < SPURS; s++)
      read_entry(plan_address(7, 0, s), entry);
    for (int s = 0; s < SPURS; s++)
      read_entry(weight_address(7, 2, SPURS - 1 - s), entry);
    for (int s = 0; s < SPURS; s++) begin
      read_entry(weight_address(7, 2, s), entry);
      wait_cycles(s);
      read_entry(weight_address(7, 2, (s + 5) % SPURS), entry);
    end
    write_chain_register(7, REG_SPUR_ENABLE, 32'hFFFF_FFFF);
    end_check();

    for (int c = 0; c < CHAINS; c++)
      set_tones(c, 0, SPURS, 300.0, 2000.0, 100);
    start = now() + 20;
    for (int c = 0; c < CHAINS; c++) begin
      schedule_gain(c, start + c, 0);
      start_stream(c, start + 2 * c, 0);
    end
    wait_periods(0, 120);

    // every slot of the live bank and of the live plan buffer
    begin_check("host_live_bank_every_slot");
    for (int s = 0; s < SPURS; s++)
      write_weight(0, 0, s, random_range(-400000, 400000), random_range(-400000, 400000), 3);
    for (int s = 0; s < SPURS; s++)
      read_entry(weight_address(0, 0, s), entry);
    wait_periods(0, 10);
    end_check();

    begin_check("host_live_plan_every_slot");
    for (int s = 0; s < SPURS; s++)
      write_plan(1, 0, s, random32() & 32'hFF_FFFF, plan_frequency(1, s, 0));
    for (int s = 0; s < SPURS; s++)
      read_entry(plan_address(1, 0, s), entry);
    wait_periods(1, 10);
    end_check();

    // a gain event while a host write waits
    begin_check("host_write_with_gain_step");
    for (int k = 0; k < 16; k++) begin
      bank = 1 + k % 3;
      word = weight_word(20000 * k, -15000 * k, 2);
      low = transfer(1, weight_address(2, bank, k), word[31:0]);
      axi_post(low);
      axi_wait(low);
      edge_no = now() + 4;
      if (!is_reg_edge(edge_no))
        edge_no++;
      high = transfer(1, weight_address(2, bank, k) + 16'd4, word[63:32]);
      high.start_edge = edge_no;
      axi_post(high);
      schedule_gain(2, edge_no + k - 2, bank);
      axi_wait(high);
      read_entry(weight_address(2, bank, k), entry);
      wait_periods(2, 3);
    end
    end_check();

    // a write to an active entry just before samples stop
    begin_check("host_write_samples_stop");
    for (int k = 0; k < 8; k++) begin
      word = weight_word(-70000, 90000 + k, 3);
      low = transfer(1, weight_address(3, 0, 2 * k), word[31:0]);
      axi_post(low);
      axi_wait(low);
      high = transfer(1, weight_address(3, 0, 2 * k) + 16'd4, word[63:32]);
      axi_post(high);
      while (!high.accepted)
        @(negedge bench_clk);
      wait_cycles(3 * k);
      stop_stream(3);
      axi_wait(high);
      expect_true(high.response == 2'b00, $sformatf("write in stopping traffic: response %b done %b aborted %b accepted %0d answered %0d", high.response, high.done, high.aborted, high.accept_edge, high.response_edge));
      read_entry(weight_address(3, 0, 2 * k), entry);
      wait_cycles(40);
      start_stream(3, now() + 10, 0);
      wait_periods(3, 12);
    end
    end_check();

    // wide reads of adapting weights
    begin_check("host_wide_reads_adapting");
    for (int k = 0; k < 48; k++)
      read_entry(weight_address(4 + k % 4, 0, (k * 7) % SPURS), entry);
    for (int c = 0; c < 5; c++)
      stop_stream(c);
    end_check();

    // writes that a write-back of the period before must not overwrite
    begin_check("host_write_left_entry");
    serial = 0;
    for (int c = 5; c < CHAINS; c++)
      write_plan_set(c, 1, 1);
    for (int k = 0; k < 7; k++) begin
      quiet_chain(sweep_chains[k], sweep_gaps[k], 20 + k, sweep_enables[k]);
      if (sweep_plans[k])
        sweep_swap_writes(sweep_chains[k], sweep_enables[k], serial);
      else
        sweep_gain_step_writes(sweep_chains[k], sweep_enables[k], serial);
      stop_stream(sweep_chains[k]);
    end
    for (int offset = -8; offset <= 8; offset++)
      expect_true(offset_seen[offset + 40], $sformatf("no write met offset %0d from the period start", offset));
    end_check();

    begin_check("host_reads_gate_closing");
    quiet_chain(4, 0, 20, 32'hFFFF_FFFF);
    sweep_gate_closing_reads(4);
    stop_stream(4);
    end_check();

    // Direct writes to a bank that the chain does not use, with samples 16
    // and 17 cycles apart in turn. That stream leaves more free cycles than
    // 61.44 Msps, so each write must meet the 128-cycle bound of a chain
    // access, plus the 8 cycles that a register access takes end to end.
    begin_check("host_direct_write_time");
    quiet_chain(6, 33, 20, 32'h0000_FFFF);
    for (int k = 0; k < 8; k++) begin
      edge_no = next_stream_edge(6, now() + 40);
      for (int n = 0; n < 12; n++)
        schedule_sample(6, edge_no + 33 * n + 16 + k % 2, 0, 0);
      word = weight_word(3000 * k - 9000, 7000 - 2000 * k, 3);
      low = transfer(1, weight_address(6, 1, 2 * k), word[31:0]);
      axi_post(low);
      axi_wait(low);
      high = transfer(1, weight_address(6, 1, 2 * k) + 16'd4, word[63:32]);
      high.start_edge = reg_edge_from(edge_no + 40 + 5 * k);
      axi_post(high);
      axi_wait(high);
      expect_true(high.response_edge - high.accept_edge <= 136,
                  $sformatf("%s answered after %0d cycles", transfer_text(high), high.response_edge - high.accept_edge));
      wait_until(edge_no + 33 * 12);
    end
    stop_stream(6);
    end_check();
  endtask

  // ---------------------------------------------------------------------------
  // Run: register interface
  // ---------------------------------------------------------------------------
  task automatic expect_response(axi_transfer t, bit [1:0] response, string what);
    expect_true(t.response == response, $sformatf("%s: response %b, expected %b", what, t.response, response));
  endtask

  task automatic run_axi();
    axi_transfer t;
    axi_transfer u;
    bit [31:0]   value;
    bit [63:0]   entry;
    longint      start;
    bit [15:0]   address;
    bit [15:0]   unmapped [6] = '{16'h0010, 16'h0100, 16'h0FFC, 16'h9000, 16'hA124, 16'hFFF8};
    bit [15:0]   unlisted [4] = '{16'h000C, 16'h0010, 16'h0200, 16'h03FC};
    bit [3:0]    strobes [5] = '{4'b0111, 4'b1110, 4'b0000, 4'b0001, 4'b1011};

    checks_planned = 8;
    power_up();

    begin_check("axi_global_registers");
    axi_read(16'h0000, value);
    axi_read(16'h0004, value);
    axi_read(16'h0008, value);
    axi_read(16'h000C, value);
    axi_write(16'h000C, 32'hFFFF_FFFF);
    axi_read(16'h000C, value);
    axi_write(16'h000C, 32'h0000_005A);
    axi_read(16'h000C, value);
    axi_write(16'h0000, 32'h1234_5678);
    axi_write(16'h0004, 32'h0000_0000);
    axi_read(16'h0000, value);
    axi_read(16'h0004, value);
    axi_write(16'h0008, 32'hFFFF_FFFF);
    axi_read(16'h0008, value);
    // address bits [1:0] are ignored
    axi_read(16'h0001, value);
    axi_read(16'h0006, value);
    axi_write(16'h000F, 32'h0000_0081);
    axi_read(16'h000D, value);
    axi_write(16'h000C, 32'h0000_0000);
    end_check();

    begin_check("axi_slverr");
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hDEAD_BEEF);
      axi_read(unmapped[i], value);
    end
    // unlisted chain registers
    for (int c = 0; c < CHAINS; c += 3) begin
      foreach (unlisted[i]) begin
        address = chain_base(c) + unlisted[i];
        axi_write(address, 32'h0000_0001);
        axi_read(address, value);
      end
    end
    // spurs the chain does not have
    for (int s = SPURS; s < 64; s += 13) begin
      axi_write(plan_address(1, 0, s) + 16'd4, 32'h1);
      axi_write(weight_address(2, 3, s) + 16'd4, 32'h1);
      axi_read(plan_address(3, 1, s), value);
      axi_read(weight_address(4, 1, s), value);
    end
    // write strobes other than 1111 have no effect
    axi_write(16'h000C, 32'h0000_0011);
    foreach (strobes[i]) begin
      axi_write(16'h000C, 32'h0000_00EE, strobes[i]);
      axi_write(chain_base(5) + 16'(REG_SPUR_ENABLE), 32'h1234_5678, strobes[i]);
      axi_write(plan_address(4, 1, 2), 32'h0F0F_0F0F, strobes[i]);
    end
    axi_read(16'h000C, value);
    axi_read(chain_base(5) + 16'(REG_SPUR_ENABLE), value);
    axi_write(16'h000C, 32'h0000_0000);
    end_check();

    begin_check("axi_chain_registers");
    for (int c = 0; c < CHAINS; c++) begin
      write_chain_register(c, REG_SPUR_ENABLE, 32'h1 << (3 * c));
      write_chain_register(c, REG_SPUR_ENABLE, 32'h0);
      write_chain_register(c, REG_CONTROL, 32'hFFFF_FFFE);
      read_chain_register(c, REG_CONTROL, value);
      write_chain_register(c, REG_CONTROL, 32'h0000_0300);
      read_chain_register(c, REG_CONTROL, value);
      write_chain_register(c, REG_STATUS, 32'hFFFF_FFFF);
      read_chain_register(c, REG_STATUS, value);
      read_chain_register(c, REG_SPUR_ENABLE, value);
      axi_read(chain_base(c) + 16'h0007, value);
    end
    end_check();

    // staging and latch, common to all chains
    begin_check("axi_staging_and_latch");
    for (int c = 0; c < CHAINS; c++)
      for (int s = 0; s < SPURS; s++)
        write_plan(c, 1, s, plan_phase(c, s, 4), plan_frequency(c, s, 4));
    axi_write(plan_address(0, 1, 3), 32'hA5A5_0101);
    axi_write(plan_address(5, 1, 7) + 16'd4, 32'hFFFF_3C3C);
    axi_write(weight_address(6, 2, 9) + 16'd4, 32'h0003_1234);
    axi_write(plan_address(2, 1, 3), 32'h1111_2222, 4'b0111);
    axi_write(weight_address(6, 2, 10) + 16'd4, 32'h0004_5678);
    read_entry(plan_address(0, 1, 3), entry);
    read_entry(plan_address(5, 1, 7), entry);
    read_entry(weight_address(6, 2, 9), entry);
    read_entry(weight_address(6, 2, 10), entry);
    axi_read(plan_address(5, 1, 7), value);
    axi_read(chain_base(5) + 16'(REG_CONTROL), value);
    axi_read(16'h0000, value);
    axi_read(weight_address(6, 2, 9), value);
    axi_read(plan_address(5, 1, 8) + 16'd4, value);
    axi_read(weight_address(1, 3, SPURS - 1) + 16'd4, value);
    for (int c = 0; c < CHAINS; c++) begin
      read_entry(plan_address(c, 1, SPURS - 1 - c), entry);
      read_entry(plan_address(c, 1, c), entry);
    end
    end_check();

    // AW before W and W before AW, with response back-pressure
    begin_check("axi_channel_order");
    for (int k = 0; k < 24; k++) begin
      t = transfer(1, 16'h000C, 32'(k));
      t.address_wait = k % 4;
      t.data_wait = (k / 4) % 4;
      t.ready_wait = (k * 3) % 7;
      axi_post(t);
      axi_wait(t);
      t = transfer(1, chain_base(k % CHAINS) + 16'(REG_SPUR_ENABLE), 32'h0100_0000 * k + 32'(k));
      t.address_wait = (k / 4) % 4;
      t.data_wait = k % 4;
      t.ready_wait = k % 5;
      axi_post(t);
      axi_wait(t);
      t = transfer(0, chain_base(k % CHAINS) + 16'(REG_SPUR_ENABLE));
      t.address_wait = k % 3;
      t.ready_wait = (k * 5) % 6;
      axi_post(t);
      axi_wait(t);
    end
    end_check();

    // a complete write and a read at the same edge: the write goes first
    begin_check("axi_write_and_read_together");
    for (int k = 0; k < 12; k++) begin
      t = transfer(1, k % 2 == 0 ? 16'h000C : chain_base(k % CHAINS) + 16'(REG_SPUR_ENABLE), 32'h0000_0033 + 32'(k * 7));
      t.with_next = 1;
      t.ready_wait = k % 3;
      u = transfer(0, t.address);
      u.ready_wait = (k + 1) % 3;
      axi_post(t);
      axi_post(u);
      axi_wait(t);
      axi_wait(u);
      expect_true(t.response_edge <= u.response_edge, "read answered before the write that waited with it");
    end
    axi_write(16'h000C, 32'h0);
    end_check();

    // accesses in both reg_clk phases while samples arrive
    begin_check("axi_phases_in_traffic");
    for (int c = 0; c < CHAINS; c++) begin
      configure_chain(c, 2, 32'hFFFF_FFFF, 2);
      set_tones(c, 0, SPURS, 200.0, 1000.0, 100);
    end
    start = now() + 20;
    for (int c = 0; c < CHAINS; c++) begin
      schedule_gain(c, start, 0);
      start_stream(c, start + c, 0);
    end
    for (int k = 0; k < 96; k++) begin
      t = transfer(0, plan_address(k % CHAINS, 1, (k * 11) % SPURS));
      t.start_edge = now() + random_range(1, 17);
      axi_post(t);
      axi_wait(t);
      axi_read(t.address + 16'd4, value);
      t = transfer(1, chain_base((k + 3) % CHAINS) + 16'(REG_CONTROL), {16'b0, 8'(k % 7), 8'b0});
      t.start_edge = now() + random_range(1, 17);
      axi_post(t);
      axi_wait(t);
      t = transfer(0, chain_base((k + 3) % CHAINS) + 16'(REG_CONTROL));
      t.start_edge = now() + random_range(1, 5);
      axi_post(t);
      axi_wait(t);
    end
    end_check();

    // each request taken once: every read returns its own entry
    begin_check("axi_taken_once");
    for (int k = 0; k < 64; k++) begin
      t = transfer(0, plan_address((k * 3) % CHAINS, 1, k % SPURS));
      t.start_edge = now() + 1 + k % 2;
      axi_post(t);
      axi_wait(t);
      t = transfer(0, chain_base((k * 5) % CHAINS) + 16'(REG_SPUR_ENABLE));
      t.start_edge = now() + 1 + (k / 2) % 2;
      axi_post(t);
      axi_wait(t);
      t = transfer(0, weight_address((k * 7) % CHAINS, 0, (k * 3) % SPURS));
      t.start_edge = now() + 1 + (k / 4) % 2;
      axi_post(t);
      axi_wait(t);
    end
    for (int c = 0; c < CHAINS; c++)
      stop_stream(c);
    end_check();
  endtask

  // ---------------------------------------------------------------------------
  // Run: overrun and saturation
  // ---------------------------------------------------------------------------
  // One tone at the NCO frequency of a spur. Its phase trails the NCO by the
  // two samples of the adaptation delay, so the converged weight is real.
  task automatic full_scale_tone(int c, int spur, real amplitude);
    longint phase;
    phase = longint'(chain_model[c].branches[0].memory.phase[0][spur])
          - 8 * longint'(plan_frequency(c, spur, 0));
    source[c] = SOURCE_TONES;
    tone_count[c] = 1;
    noise_limit[c] = 0;
    tone_amplitude[c][0] = amplitude;
    tone_frequency[c][0] = plan_frequency(c, spur, 0);
    tone_offset[c][0] = 2.0 * 3.14159265358979 * real'(phase & 64'hFF_FFFF) / 16777216.0;
    tone_accumulator[c][0] = 0;
  endtask

  task automatic run_overrun();
    longint    start;
    longint    edge_no;
    int        c;
    int        rail_high;
    int        rail_low;
    bit [31:0] value;
    bit [63:0] entry;

    checks_planned = 4;
    power_up();
    for (int k = 0; k < CHAINS; k++) begin
      configure_chain(k, 2, 32'hFFFF_FFFF, 2);
      set_tones(k, 0, SPURS, 200.0, 1200.0, 100);
    end
    axi_write(16'h000C, 32'h0000_00A5);
    start = now() + 20;
    for (int k = 0; k < CHAINS; k++) begin
      schedule_gain(k, start, 0);
      start_stream(k, start + k, 0);
    end
    wait_periods(0, 40);

    // every gap from 1 to 15 cycles after a period start
    begin_check("overrun_every_gap");
    for (int gap = 1; gap < 16; gap++) begin
      c = gap % CHAINS;
      edge_no = next_stream_edge(c, now() + 20);
      schedule_sample(c, edge_no + gap, random_range(-30000, 30000), random_range(-30000, 30000));
      if (gap % 4 == 0)
        schedule_sample(c, edge_no + gap + 1 + (gap % 3), 32767, -32768);
      wait_until(edge_no + 40);
      check_status(c);
      axi_read(16'h0008, value);
      write_chain_register(c, REG_STATUS, 32'h1);
      check_status(c);
      axi_write(16'h0008, 32'h1 << c);
      axi_read(16'h0008, value);
      wait_cycles(30);
    end
    expect_true(irq_checks[1] > 0 && irq_checks[0] > 0, "irq was not compared both high and low");
    end_check();

    // a sample 16 cycles after a period start is not an overrun, the next one is
    begin_check("overrun_boundary");
    for (int k = 0; k < CHAINS; k++) begin
      edge_no = next_stream_edge(k, now() + 20);
      if (next_stream_edge(k, edge_no + 1) == edge_no + 17)
        schedule_sample(k, edge_no + 16, 1000, -1000);
      else
        schedule_sample(k, edge_no + 15, 1000, -1000);
      wait_until(edge_no + 60);
      check_status(k);
      axi_read(16'h0008, value);
      write_chain_register(k, REG_STATUS, 32'h1);
      axi_write(16'h0008, 32'hFF);
      wait_cycles(30);
    end
    axi_write(16'h000C, 32'h0000_00FF);
    edge_no = next_stream_edge(2, now() + 20);
    schedule_sample(2, edge_no + 5, 7, 7);
    wait_until(edge_no + 60);
    axi_write(16'h000C, 32'h0);
    wait_cycles(30);
    axi_write(16'h000C, 32'h0000_0004);
    wait_cycles(30);
    axi_write(16'h0008, 32'h0000_0004);
    wait_cycles(30);
    end_check();

    // full-scale spurs and saturated inputs
    begin_check("saturation_full_scale");
    for (int k = 5; k < CHAINS; k++)
      write_chain_register(k, REG_SPUR_ENABLE, 32'h0000_0008);
    for (int k = 6; k < CHAINS; k++) begin
      write_weight(k, 0, 3, 0, 0, 0);
      full_scale_tone(k, 3, k == 6 ? 32767.0 : 45000.0);
    end
    for (int s = 0; s < SPURS; s += 2)
      write_weight(5, 0, s, s % 4 == 0 ? 8388000 : -8388000, s % 8 == 0 ? -8388000 : 8388000, 0);
    for (int s = 1; s < SPURS; s += 2)
      write_weight(5, 0, s, 8388607, -8388608, 0);
    write_chain_register(5, REG_SPUR_ENABLE, 32'hFFFF_FFFF);
    source[5] = SOURCE_RANDOM;
    random_limit[5] = 40000;
    wait_periods(6, 250);
    rail_high = 0;
    rail_low = 0;
    for (int k = 5; k < CHAINS; k++) begin
      for (int s = 0; s < SPURS; s += (k == 5 ? 1 : 8)) begin
        read_entry(weight_address(k, 0, k == 5 ? s : 3), entry);
        if (k > 5 && s == 0)
          $display("chain %0d spur 3 weight (%0d, %0d)", k, sign_extend(longint'(entry[23:0]), 24),
                   sign_extend(longint'(entry[47:24]), 24));
        if (entry[23:0] == 24'h7F_FFFF || entry[47:24] == 24'h7F_FFFF)
          rail_high++;
        if (entry[23:0] == 24'h80_0000 || entry[47:24] == 24'h80_0000)
          rail_low++;
      end
    end
    $display("weights at their limits: %0d at the top, %0d at the bottom", rail_high, rail_low);
    expect_true(rail_high > 0, "no weight reached its 24-bit limit");
    end_check();

    // a weight of the wrong sign drives the residual into saturation
    begin_check("saturation_residuals");
    for (int k = 6; k < CHAINS; k++)
      write_weight(k, 0, 3, -8388608, 0, 0);
    wait_periods(6, 120);
    for (int k = 5; k < CHAINS; k++) begin
      $display("chain %0d: %0d outputs at +32767, %0d at -32768", k, rail_outputs_high[k], rail_outputs_low[k]);
      expect_true(rail_outputs_high[k] > 0 && rail_outputs_low[k] > 0,
                  $sformatf("chain %0d: the residual never saturated both ways", k));
    end
    for (int k = 0; k < CHAINS; k++)
      stop_stream(k);
    wait_outputs_drained();
    end_check();
  endtask

  // ---------------------------------------------------------------------------
  // Run: core reset
  // ---------------------------------------------------------------------------
  // First register edge at or after edge_no
  function automatic longint reg_edge_from(longint edge_no);
    return is_reg_edge(edge_no) ? edge_no : edge_no + 1;
  endfunction

  // Access of kind 0 to 3 on chain c, its handshake at edge start_edge
  function automatic axi_transfer sweep_access(int kind, int c, int spur, longint start_edge, int serial);
    axi_transfer t;
    case (kind)
      0: t = transfer(0, weight_address(c, 0, spur));
      1: t = transfer(1, weight_address(c, 0, spur) + 16'd4, {16'd2, 16'(serial)});
      2: t = transfer(0, chain_base(c) + 16'(REG_STATUS));
      default: t = transfer(1, chain_base(c) + 16'(REG_SPUR_ENABLE), 32'h0000_FFFF ^ 32'(serial * 40503));
    endcase
    t.start_edge = start_edge;
    chain_address_guard(t.address);
    return t;
  endfunction

  // Measured length of an access of each kind, handshake to response
  int access_cycles [4];

  task automatic measure_accesses(int c);
    axi_transfer t;
    for (int kind = 0; kind < 4; kind++) begin
      access_cycles[kind] = 0;
      for (int k = 0; k < 6; k++) begin
        if (kind == 1)
          axi_write(weight_address(c, 0, 5), 32'h0);
        t = sweep_access(kind, c, 5, reg_edge_from(now() + 2 + k), k);
        axi_post(t);
        axi_wait(t);
        if (int'(t.response_edge - t.accept_edge) > access_cycles[kind])
          access_cycles[kind] = int'(t.response_edge - t.accept_edge);
      end
      $display("chain access of kind %0d: %0d cycles from handshake to response", kind, access_cycles[kind]);
    end
  endtask

  task automatic core_reset_sweep(int kind, int c, bit traffic);
    axi_transfer t;
    axi_transfer after;
    longint      start;
    bit [63:0]   entry;
    bit [31:0]   value;
    for (int offset = -2; offset <= access_cycles[kind] + 2; offset++) begin
      if (kind == 1)
        axi_write(weight_address(c, 0, 7), 32'(offset));
      start = reg_edge_from(now() + 4);
      if (traffic)
        start = reg_edge_from(next_stream_edge(c, now() + 24) + 8 + offset % 16);
      t = sweep_access(kind, c, 7, start, offset + 8);
      axi_post(t);
      schedule_core_reset(start + offset, 16);
      axi_wait(t);
      wait_until(start + offset + 16);
      // an access in the first cycle after the reset
      after = sweep_access(kind == 3 ? 2 : 0, c, 7, reg_edge_from(start + offset + 16), 0);
      axi_post(after);
      axi_wait(after);
      expect_true(after.response == 2'b00, $sformatf("%s right after a core reset: response %b",
                                                     transfer_text(after), after.response));
      axi_read(weight_address(c, 0, 7) + 16'd4, value);
      read_chain_register(c, REG_SPUR_ENABLE, value);
      if (traffic) begin
        settle_phases();
        write_chain_register(c, REG_SPUR_ENABLE, 32'h0000_FFFF);
        wait_cycles(random_range(0, 20));
      end
    end
  endtask

  task automatic run_core_reset();
    longint    start;
    longint    edge_no;
    bit [63:0] entry;
    bit [31:0] value;

    checks_planned = 5;
    power_up();
    reset_samples = 1;
    for (int c = 0; c < CHAINS; c++) begin
      configure_chain(c, 2, 32'h0000_FFFF, 2);
      clear_weights(c, 1, 3);
      source[c] = SOURCE_RANDOM;
      random_limit[c] = 6000;
    end
    start = now() + 20;
    for (int c = 0; c < CHAINS; c++) begin
      schedule_gain(c, start, c % 2);
      start_stream(c, start + 2 * c, 0);
    end
    wait_periods(0, 60);

    // alone in mid-traffic at its minimum length, with a lane gated
    begin_check("core_reset_in_traffic");
    for (int c = 0; c < CHAINS; c += 2)
      write_chain_register(c, REG_SPUR_ENABLE, ENABLE_MASK & ~lane_mask(LANES - 1));
    wait_periods(6, 3);
    edge_no = next_stream_edge(3, now() + 30) + 5;
    for (int c = 0; c < CHAINS; c++)
      schedule_gain(c, edge_no + 8 + c, 3);
    schedule_core_reset(edge_no, 16);
    wait_until(edge_no + 16);
    for (int c = 0; c < CHAINS; c++)
      read_chain_register(c, REG_SPUR_ENABLE, value);
    settle_phases();
    for (int c = 0; c < CHAINS; c++) begin
      read_chain_register(c, REG_CONTROL, value);
      read_chain_register(c, REG_STATUS, value);
      for (int s = 0; s < SPURS; s += 5) begin
        read_entry(weight_address(c, 0, s), entry);
        read_entry(plan_address(c, 0, s), entry);
      end
    end
    end_check();

    // outputs equal the inputs until the spurs adapt again
    begin_check("core_reset_outputs_pass_through");
    for (int c = 0; c < CHAINS; c++)
      write_chain_register(c, REG_SPUR_ENABLE, 32'hFFFF_FFFF);
    wait_periods(0, 20);
    for (int c = 0; c < CHAINS; c++)
      schedule_gain(c, next_stream_edge(c, now() + 10), 0);
    wait_periods(0, 40);
    for (int c = 0; c < CHAINS; c++)
      read_entry(weight_address(c, 0, (4 * c) % SPURS), entry);
    for (int c = 0; c < CHAINS; c++)
      write_chain_register(c, REG_SPUR_ENABLE, 32'h0000_FFFF);
    wait_periods(0, 4);
    end_check();

    measure_accesses(0);

    // asserted in each cycle of a chain access, samples stopped
    begin_check("core_reset_each_cycle_idle");
    for (int c = 0; c < CHAINS; c++)
      stop_stream(c);
    wait_cycles(40);
    for (int kind = 0; kind < 4; kind++)
      core_reset_sweep(kind, kind + 1, 0);
    end_check();

    // and in traffic
    begin_check("core_reset_each_cycle_traffic");
    start = now() + 20;
    for (int c = 0; c < CHAINS; c++)
      start_stream(c, start + 2 * c, 0);
    for (int c = 0; c < CHAINS; c++)
      write_chain_register(c, REG_SPUR_ENABLE, 32'h0000_FFFF);
    measure_accesses(5);
    for (int kind = 0; kind < 4; kind++)
      core_reset_sweep(kind, 5, 1);
    end_check();

    begin_check("core_reset_final_state");
    for (int c = 0; c < CHAINS; c++) begin
      read_entry(weight_address(c, 0, 7), entry);
      read_entry(weight_address(c, 1, 7), entry);
      read_chain_register(c, REG_STATUS, value);
      stop_stream(c);
    end
    end_check();
  endtask

  // ---------------------------------------------------------------------------
  // Run: register reset
  // ---------------------------------------------------------------------------
  task automatic reg_reset_sweep(int kind, int c);
    axi_transfer t;
    axi_transfer after;
    longint      start;
    bit [31:0]   value;
    for (int offset = -2; offset <= access_cycles[kind] + 2; offset++) begin
      if (kind == 1)
        axi_write(weight_address(c, 0, 9), 32'(offset * 3));
      start = reg_edge_from(next_stream_edge(c, now() + 24) + offset % 16);
      t = sweep_access(kind, c, 9, start, offset + 40);
      axi_post(t);
      schedule_reg_reset(start + offset, 128);
      wait_until(start + offset + 128);
      // the first access after the reset gets its own data
      after = sweep_access(kind == 2 ? 0 : 2, c, 9, reg_edge_from(start + offset + 128), 0);
      axi_post(after);
      axi_wait(after);
      check_prompt_accept(after, start + offset + 128);
      expect_true(after.response == 2'b00, $sformatf("%s right after a register reset: response %b",
                                                     transfer_text(after), after.response));
      read_chain_register(c, REG_SPUR_ENABLE, value);
      axi_read(weight_address(c, 0, 9), value);
      axi_read(weight_address(c, 0, 9) + 16'd4, value);
      if (kind == 3)
        write_chain_register(c, REG_SPUR_ENABLE, 32'hFFFF_FFFF);
    end
  endtask

  // The readies rise within 8 core cycles after reg_rst_n, and the access is
  // taken at the next register edge on which they are 1.
  task automatic check_prompt_accept(axi_transfer t, longint release_edge);
    longint limit;
    limit = release_edge + 9;
    if (t.start_edge > limit)
      limit = t.start_edge;
    expect_true(t.accept_edge >= 0 && t.accept_edge <= limit,
                $sformatf("%s: accepted %0d cycles after reg_rst_n rose, 8 allowed", transfer_text(t),
                          t.accept_edge - release_edge));
  endtask

  task automatic run_reg_reset();
    longint      start;
    longint      edge_no;
    axi_transfer t;
    axi_transfer after;
    bit [63:0]   entry;
    bit [31:0]   value;

    checks_planned = 4;
    power_up();
    for (int c = 0; c < CHAINS; c++) begin
      configure_chain(c, 2, 32'hFFFF_FFFF, 2);
      write_plan_set(c, 1, 1);
      set_tones(c, 0, SPURS, 200.0, 1200.0, 100);
    end
    start = now() + 20;
    for (int c = 0; c < CHAINS; c++) begin
      schedule_gain(c, start, 0);
      start_stream(c, start + 2 * c, 0);
    end
    wait_periods(0, 60);

    // alone in traffic with a chain read outstanding
    begin_check("reg_reset_read_outstanding");
    axi_write(16'h000C, 32'h0000_0042);
    axi_write(plan_address(1, 1, 4), 32'h0000_7777);
    for (int k = 0; k < 4; k++) begin
      t = transfer(0, weight_address(k, 0, 3 + k));
      t.start_edge = reg_edge_from(now() + 3);
      axi_post(t);
      while (!t.accepted)
        @(negedge bench_clk);
      edge_no = t.accept_edge + 1 + k;
      schedule_reg_reset(edge_no, 128);
      wait_until(edge_no + 128);
      after = transfer(0, plan_address(k + 2, 1, 11 + k));
      after.start_edge = reg_edge_from(edge_no + 128);
      axi_post(after);
      axi_wait(after);
      expect_true(after.response == 2'b00, $sformatf("%s right after a register reset: response %b",
                                                     transfer_text(after), after.response));
      check_prompt_accept(after, edge_no + 128);
      axi_read(16'h000C, value);
      axi_read(16'h0008, value);
      axi_read(plan_address(3, 1, 3) + 16'd4, value);
      axi_write(plan_address(1, 1, 4) + 16'd4, 32'h0000_0021);
      read_entry(plan_address(1, 1, 4), entry);
    end
    end_check();

    measure_accesses(6);

    begin_check("reg_reset_each_cycle");
    for (int kind = 0; kind < 4; kind++)
      reg_reset_sweep(kind, 6);
    end_check();

    begin_check("reg_reset_global_access_after");
    for (int k = 0; k < 4; k++) begin
      axi_write(16'h000C, 32'h0000_00F0);
      t = transfer(1, 16'h000C, 32'h0000_000F);
      t.start_edge = reg_edge_from(now() + 3);
      axi_post(t);
      schedule_reg_reset(t.start_edge + k - 1, 128);
      wait_until(t.start_edge + k - 1 + 128);
      after = transfer(0, 16'h000C);
      after.start_edge = reg_edge_from(now());
      axi_post(after);
      axi_wait(after);
      check_prompt_accept(after, t.start_edge + k - 1 + 128);
    end
    end_check();

    begin_check("reg_reset_chains_keep_cancelling");
    for (int c = 0; c < CHAINS; c++)
      read_entry(weight_address(c, 0, 2 * c + 1), entry);
    wait_periods(0, 20);
    for (int c = 0; c < CHAINS; c++)
      stop_stream(c);
    end_check();
  endtask

  // ---------------------------------------------------------------------------
  // Run: both resets
  // ---------------------------------------------------------------------------
  task automatic run_both_resets();
    longint      start;
    longint      core_edge;
    longint      reg_edge;
    longint      later;
    axi_transfer after;
    bit [63:0]   entry;
    bit [31:0]   value;
    int          core_length;

    checks_planned = 3;
    power_up();
    reset_samples = 1;
    for (int c = 0; c < CHAINS; c++) begin
      configure_chain(c, 2, 32'hFFFF_FFFF, 2);
      clear_weights(c, 1, 3);
      set_tones(c, 0, SPURS, 200.0, 1200.0, 100);
    end
    start = now() + 20;
    for (int c = 0; c < CHAINS; c++) begin
      schedule_gain(c, start, 0);
      start_stream(c, start + 2 * c, 0);
    end
    wait_periods(0, 40);

    begin_check("both_resets_together");
    for (int k = 0; k < 3; k++) begin
      core_edge = next_stream_edge(0, now() + 20) + 3 * k;
      core_length = k == 2 ? 128 : 16;
      schedule_core_reset(core_edge, core_length);
      schedule_reg_reset(core_edge, 128);
      wait_until(core_edge + 128);
      after = transfer(0, weight_address(k, 0, 1));
      after.start_edge = reg_edge_from(core_edge + 128);
      axi_post(after);
      axi_wait(after);
      check_prompt_accept(after, core_edge + 128);
      expect_true(after.response == 2'b00, $sformatf("%s right after both resets: response %b",
                                                     transfer_text(after), after.response));
      settle_phases();
      axi_read(16'h000C, value);
      for (int c = 0; c < CHAINS; c++)
        write_chain_register(c, REG_SPUR_ENABLE, 32'hFFFF_FFFF);
      for (int c = 0; c < CHAINS; c++)
        schedule_gain(c, next_stream_edge(c, now() + 12), 0);
      wait_periods(0, 30);
    end
    end_check();

    // overlapping in either order
    begin_check("both_resets_overlapping");
    for (int k = 0; k < 8; k++) begin
      reg_edge = next_stream_edge(1, now() + 20) + k;
      case (k % 4)
        0: core_edge = reg_edge - 10;
        1: core_edge = reg_edge + 40;
        2: core_edge = reg_edge + 120;
        default: core_edge = reg_edge + 127;
      endcase
      if (core_edge < now() + 4)
        core_edge = now() + 4;
      schedule_reg_reset(reg_edge, 128);
      wait_until(core_edge - 1);
      schedule_core_reset(core_edge, 16 + 8 * (k % 3));
      later = reg_edge + 128 > core_edge + 16 + 8 * (k % 3) ? reg_edge + 128 : core_edge + 16 + 8 * (k % 3);
      wait_until(later);
      after = transfer(0, chain_base(k % CHAINS) + 16'(REG_CONTROL));
      after.start_edge = reg_edge_from(later);
      axi_post(after);
      axi_wait(after);
      check_prompt_accept(after, reg_edge + 128);
      expect_true(after.response == 2'b00, $sformatf("%s right after overlapping resets: response %b",
                                                     transfer_text(after), after.response));
      settle_phases();
      axi_read(plan_address(k % CHAINS, 0, k), value);
      axi_read(plan_address(k % CHAINS, 0, k) + 16'd4, value);
      for (int c = 0; c < CHAINS; c++)
        write_chain_register(c, REG_SPUR_ENABLE, 32'hFFFF_FFFF);
      for (int c = 0; c < CHAINS; c++)
        schedule_gain(c, next_stream_edge(c, now() + 12), c % 2);
      wait_periods(1, 20);
    end
    end_check();

    begin_check("both_resets_final_state");
    for (int c = 0; c < CHAINS; c++) begin
      read_entry(weight_address(c, c % 2, 3), entry);
      read_chain_register(c, REG_STATUS, value);
      stop_stream(c);
    end
    end_check();
  endtask

  // ---------------------------------------------------------------------------
  // Run: test-mode clocking
  // ---------------------------------------------------------------------------
  // Capture configuration: both domains run from scan_clk and every edge here
  // is a scan_clk edge. Chain registers are written only while samples are
  // stopped, because the bridge's delays are given for reg_clk at half the
  // core rate, and here the two domains share one clock.
  localparam int TEST_CHAIN = 6;

  // The model checks each output against its sample, so this only makes
  // sure that every chain saw traffic since the mark.
  task automatic check_outputs(longint seen_mark [CHAINS], string what);
    for (int c = 0; c < CHAINS; c++)
      expect_true(outputs_seen[c] - seen_mark[c] >= 16,
                  $sformatf("chain %0d: %0d outputs %s", c, outputs_seen[c] - seen_mark[c], what));
  endtask

  task automatic mark_outputs(output longint seen_mark [CHAINS]);
    for (int c = 0; c < CHAINS; c++)
      seen_mark[c] = outputs_seen[c];
  endtask

  task automatic run_test_clock();
    longint      start;
    longint      edge_no;
    longint      seen_mark [CHAINS];
    axi_transfer after;
    bit [63:0]   entry;
    bit [31:0]   value;
`ifdef LANE_PROBES
    longint      shift_before;
`endif

    checks_planned = 7;
    test_mode = 1;
    scan_en = 0;

    // Both resets at their minimum lengths from power-up. The register reset
    // gets 128 edges, because in test mode the 64 reg_clk cycles of its
    // minimum no longer cover a chain access of up to 128 edges.
    schedule_core_reset(1, 16);
    schedule_reg_reset(1, 128);

    // Post the first access only after the resets' first edge, so that the
    // reset's clearing of the queue cannot take it, whatever level scan_clk
    // starts at.
    wait_cycles(2);

    begin_check("test_clock_reset_release");
    after = transfer(0, 16'h0000);
    after.start_edge = 129;
    axi_post(after);
    axi_wait(after);
    check_prompt_accept(after, 129);
    expect_true(after.response == 2'b00, $sformatf("%s right after the resets: response %b",
                                                   transfer_text(after), after.response));
    for (int c = 0; c < CHAINS; c++)
      read_chain_register(c, REG_CONTROL, value);
    end_check();

    begin_check("test_clock_global_registers");
    axi_read(16'h0004, value);
    axi_read(16'h0008, value);
    axi_read(16'h000C, value);
    axi_write(16'h000C, 32'h0000_00C3);
    axi_read(16'h000C, value);
    axi_write(16'h0004, 32'hFFFF_FFFF);
    axi_read(16'h0004, value);
    axi_read(16'h0010, value);
    axi_write(16'h0014, 32'h0000_0001);
    axi_write(16'h000C, 32'h0000_0000);
    axi_read(16'h000C, value);
    end_check();

    begin_check("test_clock_chain_configuration");
    configure_chain(TEST_CHAIN, 2, 32'h0, 2);
    for (int s = 0; s < SPURS; s++)
      write_weight(TEST_CHAIN, 0, s, random_range(-400000, 400000), random_range(-400000, 400000), 2);
    write_plan_set(TEST_CHAIN, 1, 1);
    read_back_chain(TEST_CHAIN, 1, 1);
    for (int c = 0; c < CHAINS; c++)
      read_chain_register(c, REG_SPUR_ENABLE, value);
    end_check();

    // r = x, 4 edges after x, on every chain while no spur is enabled. The
    // overrun's IRQ_STATUS bit is left set, because the release of that
    // crossing is specified only for reg_clk at half the core rate.
    begin_check("test_clock_pass_through");
    for (int c = 0; c < CHAINS; c++) begin
      source[c] = SOURCE_RANDOM;
      random_limit[c] = 40000;
    end
    mark_outputs(seen_mark);
    axi_write(16'h000C, 32'h0000_0004);
    start = now() + 20;
    for (int c = 0; c < CHAINS; c++)
      start_stream(c, start + c, 0);
    wait_periods(0, 40);
    edge_no = next_stream_edge(2, now() + 20);
    schedule_sample(2, edge_no + 7, 32767, -32768);
    wait_until(edge_no + 60);
    check_status(2);
    axi_read(16'h0008, value);
    wait_periods(0, 8);
    for (int c = 0; c < CHAINS; c++)
      stop_stream(c);
    wait_outputs_drained();
    write_chain_register(2, REG_STATUS, 32'h1);
    check_status(2);
    axi_write(16'h000C, 32'h0000_0000);
    axi_read(16'h0008, value);
    check_outputs(seen_mark, "in pass-through");
    for (int c = 0; c < CHAINS; c++)
      expect_true(chain_model[c].max_latency == LATENCY,
                  $sformatf("chain %0d: largest latency %0d edges", c, chain_model[c].max_latency));
    expect_true(overruns_seen[2] == 1, $sformatf("chain 2: %0d overruns sent", overruns_seen[2]));
    expect_true(irq_checks[1] > 0 && irq_checks[0] > 0, "irq was not compared both high and low");
    end_check();

    // host weights while frozen after the reset, then adapting after a gain event
    begin_check("test_clock_cancellation");
    set_tones(TEST_CHAIN, 0, SPURS, 300.0, 1500.0, 100);
    write_chain_register(TEST_CHAIN, REG_SPUR_ENABLE, 32'hFFFF_FFFF);
    check_status(TEST_CHAIN);
    start = now() + 20;
    start_stream(TEST_CHAIN, start, 0);
    wait_periods(TEST_CHAIN, 24);
    schedule_gain(TEST_CHAIN, next_stream_edge(TEST_CHAIN, now() + 10), 0);
    wait_periods(TEST_CHAIN, 60);
    for (int s = 0; s < SPURS; s += 5)
      read_entry(weight_address(TEST_CHAIN, 0, s), entry);
    check_status(TEST_CHAIN);
    wait_periods(TEST_CHAIN, 60);
    stop_stream(TEST_CHAIN);
    wait_outputs_drained();
    for (int s = 0; s < SPURS; s += 3)
      read_entry(weight_address(TEST_CHAIN, 0, s), entry);
    end_check();

    // alone in traffic, then an access in the first edge after it
    begin_check("test_clock_core_reset");
    reset_samples = 1;
    start = now() + 20;
    for (int c = 0; c < CHAINS; c++)
      start_stream(c, start + 2 * c, 0);
    wait_periods(TEST_CHAIN, 12);
    edge_no = next_stream_edge(3, now() + 30) + 5;
    schedule_core_reset(edge_no, 16);
    wait_until(edge_no + 16);
    after = transfer(0, weight_address(TEST_CHAIN, 0, 4));
    after.start_edge = reg_edge_from(edge_no + 16);
    axi_post(after);
    axi_wait(after);
    expect_true(after.response == 2'b00, $sformatf("%s right after a core reset: response %b",
                                                   transfer_text(after), after.response));
    axi_read(weight_address(TEST_CHAIN, 0, 4) + 16'd4, value);
    settle_phases();
    read_back_chain(TEST_CHAIN, 1, 0);
    mark_outputs(seen_mark);
    wait_periods(TEST_CHAIN, 20);
    check_outputs(seen_mark, "after the core reset");
    end_check();

    begin_check("test_clock_both_resets");
    edge_no = next_stream_edge(0, now() + 20) + 3;
    schedule_core_reset(edge_no, 16);
    schedule_reg_reset(edge_no, 128);
    wait_until(edge_no + 128);
    after = transfer(0, chain_base(TEST_CHAIN) + 16'(REG_CONTROL));
    after.start_edge = reg_edge_from(edge_no + 128);
    axi_post(after);
    axi_wait(after);
    check_prompt_accept(after, edge_no + 128);
    expect_true(after.response == 2'b00, $sformatf("%s right after both resets: response %b",
                                                   transfer_text(after), after.response));
    axi_read(16'h000C, value);
    axi_read(16'h0008, value);
    read_back_chain(TEST_CHAIN, 0, 0);
    mark_outputs(seen_mark);
    wait_periods(0, 20);
    for (int c = 0; c < CHAINS; c++)
      stop_stream(c);
    wait_outputs_drained();
    check_outputs(seen_mark, "after both resets");
    end_check();

`ifdef LANE_PROBES
    // Shift with every lane gated: each lane clock must follow every scan_clk
    // edge. Then capture again, with traffic.
    checks_planned++;
    begin_check("test_clock_shift_gates");
    for (int k = 0; k < 100 && !lanes_gated(); k++)
      wait_cycles(1);
    expect_true(lanes_gated(), "a lane is still open before the shift");
    shift_before = shift_cycles;
    scan_en = 1;
    wait_cycles(SHIFT_EDGES);
    scan_en = 0;
    wait_cycles(2);
    expect_true(shift_cycles - shift_before == SHIFT_EDGES * CHAINS * LANES,
                $sformatf("%0d lane cycles judged in a shift of %0d edges", shift_cycles - shift_before, SHIFT_EDGES));
    mark_outputs(seen_mark);
    start = now() + 20;
    for (int c = 0; c < CHAINS; c++)
      start_stream(c, start + c, 0);
    wait_periods(0, 20);
    for (int c = 0; c < CHAINS; c++)
      stop_stream(c);
    wait_outputs_drained();
    check_outputs(seen_mark, "after the shift");
    end_check();
`endif
  endtask

  // ---------------------------------------------------------------------------
  // Run selection and verdict
  // ---------------------------------------------------------------------------
  task automatic finish_run(string test);
    int pending;
    int widest;
    wait_axi_idle();
    for (int c = 0; c < CHAINS; c++)
      stop_stream(c);
    wait_cycles(20);
    pending = 0;
    widest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      pending += chain_model[c].pending_outputs();
      if (chain_model[c].most_branches > widest)
        widest = chain_model[c].most_branches;
    end
    if (pending > 0)
      bench_error($sformatf("%0d samples never left", pending));
    $display("%s: %0d checks passed, %0d failed, %0d planned, %0d errors, %0d model faults, %0d AXI transfers, widest outcome set %0d",
             test, checks_passed, checks_failed, checks_planned, total_errors(), model_faults, axi_transfers, widest);
    $display("%0d reads and %0d writes accepted; responses: %0d OKAY, %0d SLVERR, %0d other",
             transfers_accepted[0], transfers_accepted[1], responses_seen[0], responses_seen[2],
             responses_seen[1] + responses_seen[3]);
    if (open_responses[0] + open_responses[1] > 0)
      $display("accesses whose response is open: %0d OKAY, %0d SLVERR", open_responses[0], open_responses[1]);
    for (int d = 0; d < 16; d++)
      if (overtaken_okay_delay[d] + overtaken_slverr_delay[d] > 0)
        $display("overtaken access answered %0d cycles after core_rst_n fell: %0d OKAY, %0d SLVERR", d,
                 overtaken_okay_delay[d], overtaken_slverr_delay[d]);
    if (reset_overtaken[0] + reset_overtaken[1] > 0)
      $display("accesses overtaken by a core reset: %0d answered OKAY within %0d cycles, %0d SLVERR",
               reset_overtaken[0], RESET_TOLERANCE, reset_overtaken[1]);
    $display("irq compared %0d times while expected high, %0d times while expected low", irq_checks[1],
             irq_checks[0]);
`ifdef LANE_PROBES
    $display("lane gates: %0d gated lane cycles judged, %0d lane cycles judged in shift; plan SRAM: %0d slot reads and %0d host reads judged",
             gated_cycles, shift_cycles, slot_reads, host_reads);
    expect_true(probes_found == CHAINS * LANES,
                $sformatf("%0d plan SRAM probes found, %0d expected", probes_found, CHAINS * LANES));
    expect_true(gated_cycles > 0, "no gated lane cycle was judged");
    expect_true(slot_reads + host_reads > 0, "no plan SRAM read was judged");
`endif
    // no latency figure from scan_clk edges
    if (traffic_seen && !scan_clocked)
      print_figures();
    if (total_errors() == 0 && checks_failed == 0 && checks_planned > 0 && checks_passed == checks_planned) begin
      $display("BENCH PASS");
    end else if (model_faults > 0) begin
      $display("BENCH FAIL %s: %0d model faults", test, model_faults);
    end else if (checks_passed != checks_planned && checks_failed == 0) begin
      $display("BENCH FAIL %s: %0d of %0d checks ran", test, checks_passed, checks_planned);
    end else begin
      $display("BENCH FAIL %s: %0d errors in %0d checks", test, total_errors(), checks_failed);
    end
    $finish;
  endtask

  initial begin
    string  test;
    longint limit;
    int     seed;

    for (int c = 0; c < CHAINS; c++) begin
      chain_model[c] = new(c);
      source[c] = SOURCE_FIXED;
      fixed_i[c] = 0;
      fixed_q[c] = 0;
      random_limit[c] = 1000;
      tone_count[c] = 0;
      noise_limit[c] = 0;
      stream_on[c] = 0;
      stream_gap[c] = 0;
      samples_sent[c] = 0;
      periods_seen[c] = 0;
      overruns_seen[c] = 0;
      irq_event_edge[c] = -1000;
      orphan_edge[c] = -1;
      last_output_known[c] = 0;
      measure_first[c] = -1;
      measure_last[c] = -1;
      outputs_seen[c] = 0;
      rail_outputs_high[c] = 0;
      rail_outputs_low[c] = 0;
      for (int w = 0; w < 64; w++) begin
        window_count[c][w] = 0;
        window_power[c][w] = 0.0;
      end
    end
    rx_in_valid = '0;
    rx_in_i = '0;
    rx_in_q = '0;
    gain_valid = '0;
    gain_state = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    core_rst_n = 0;
    reg_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) ^ 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 1;
    $display("run %s, core clock period %0.3f ns", test, period_ns);

    case (test)
      "workload":     run_workload();
      "model_vectors": run_model_vectors();
      "gain":         run_gain();
      "plan_swap":    run_plan_swap();
      "lane_gating":  run_lane_gating();
      "host_writes":  run_host_writes();
      "axi":          run_axi();
      "overrun":      run_overrun();
      "core_reset":   run_core_reset();
      "reg_reset":    run_reg_reset();
      "both_resets":  run_both_resets();
      "test_clock":   run_test_clock();
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase
    finish_run(test);
  end

  // Watchdog of the whole run
  initial begin
    #(period_ns * 1_500_000.0);
    $display("BENCH FAIL watchdog: run still going after %0.0f ns", period_ns * 1_500_000.0);
    $finish;
  end

endmodule

`default_nettype wire
