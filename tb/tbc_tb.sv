// Gorizia-TBC top-level testbench
`timescale 1ns / 1ps

module tbc_tb;
  import tbc_model_pkg::*;
  import tbc_stimulus::*;

  // Unpack lanes of the extractor as planned. The lane rate divides by it.
  localparam int LANES = 4;

  // Cycles of a trigger's latency outside the read round trip: trigger skid
  // buffer and queue, table read and address unit ahead of the request
  // register, output FIFO and skid buffer behind the output register. No
  // document gives this count yet. We use the measured 22-cycle latency less
  // the 9-cycle round trip of the specification, so until the count is
  // documented the figure only shows a change of the latency.
  localparam int TRIGGER_PATH_CYCLES = 14;

  localparam int RESET_CYCLES = 8;
  localparam int RESET_REACH_CYCLES = 7;
  localparam int CAPTURE_SETTLE_CYCLES = STEP2_CYCLES_MAX + 200;

  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CTRL = 16'h0004;
  localparam bit [15:0] ADDR_STATUS = 16'h0008;
  localparam bit [15:0] ADDR_STATUS_CLEAR = 16'h000c;
  localparam bit [15:0] ADDR_SPECTRUM_BITS = 16'h0010;
  localparam bit [15:0] ADDR_DONE = 16'h0014;
  localparam bit [15:0] ADDR_MISSING = 16'h0018;
  localparam bit [15:0] ADDR_TRIGGERS = 16'h001c;
  localparam bit [15:0] ADDR_EPOCH = 16'h0020;
  localparam bit [15:0] ADDR_DEPTH = 16'h0100;
  localparam bit [15:0] ADDR_TABLE = 16'h0800;
  localparam bit [31:0] ID_VALUE = 32'h5442_4331;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_EITHER = 4;
  localparam int RESP_ABORTED = -1;

  localparam longint FOREVER = 64'h3fff_ffff_ffff_ffff;

  // Ports

  logic clk;
  logic rst_n;
  logic axil_rst_n;
  logic test_mode;
  logic scan_en;
  logic [91:0] scan_in;
  wire [91:0] scan_out;
  logic [3:0] ch_tvalid;
  wire [3:0] ch_tready;
  logic [63:0] ch_tdata[4];
  logic [3:0] ch_tuser;
  logic trig_tvalid;
  wire trig_tready;
  logic [63:0] trig_tdata;
  wire out_tvalid;
  logic out_tready;
  wire [127:0] out_tdata;
  wire out_tlast;
  wire out_tuser;
  wire axi_phase;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [15:0] s_axil_awaddr;
  logic s_axil_wvalid;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  wire s_axil_bvalid;
  logic s_axil_bready;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  wire s_axil_arready;
  logic [15:0] s_axil_araddr;
  wire s_axil_rvalid;
  logic s_axil_rready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;

  tbc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ch0_tvalid(ch_tvalid[0]),
    .ch0_tready(ch_tready[0]),
    .ch0_tdata(ch_tdata[0]),
    .ch0_tuser(ch_tuser[0]),
    .ch1_tvalid(ch_tvalid[1]),
    .ch1_tready(ch_tready[1]),
    .ch1_tdata(ch_tdata[1]),
    .ch1_tuser(ch_tuser[1]),
    .ch2_tvalid(ch_tvalid[2]),
    .ch2_tready(ch_tready[2]),
    .ch2_tdata(ch_tdata[2]),
    .ch2_tuser(ch_tuser[2]),
    .ch3_tvalid(ch_tvalid[3]),
    .ch3_tready(ch_tready[3]),
    .ch3_tdata(ch_tdata[3]),
    .ch3_tuser(ch_tuser[3]),
    .trig_tvalid(trig_tvalid),
    .trig_tready(trig_tready),
    .trig_tdata(trig_tdata),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .out_tdata(out_tdata),
    .out_tlast(out_tlast),
    .out_tuser(out_tuser),
    .axi_phase(axi_phase),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp)
  );

  // Run control

  string test_name;
  int unsigned seed;
  bit verbose;
  real period_ns;
  longint cycle;
  longint watchdog_cycles;
  longint watchdog_from;
  bit finished;
  tbc_model m;
  int unsigned rng;

  task automatic fail(input string why);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s (test %s, cycle %0d)", why, test_name, cycle);
      $error("%s", why);
      $finish;
    end
  endtask

  // Test controls
  // The func-mode constraints give paths from scan_en and test_mode ten
  // cycles, so every run checks that neither changes within ten cycles of
  // its last change.
  logic [1:0] test_controls_last;
  int unsigned test_controls_stable = 10;

  always @(posedge clk) begin
    if ({scan_en, test_mode} !== test_controls_last) begin
      if (test_controls_stable < 10)
        fail("scan_en or test_mode changed within ten cycles of its last change");
      test_controls_stable <= 0;
    end else if (test_controls_stable < 10) begin
      test_controls_stable <= test_controls_stable + 1;
    end
    test_controls_last <= {scan_en, test_mode};
  end

  function automatic int unsigned random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  task automatic wait_cycles(input longint n);
    repeat (n) @(negedge clk);
  endtask

  initial begin
    clk = 0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Stimulus state

  signal_t signal_of[256];
  int unsigned signal_seed;
  longint beat_next[4];
  longint beat_limit[4];
  longint beat_taken[4];
  longint beat_on_bus[4];
  bit beat_accepted[4];
  int user_period = 256;   // beats from one tuser to the next
  int gap_max;             // idle cycles after a beat, 0 for full rate
  int gap_left;
  longint skip_from = -1;  // every stream jumps from this beat to skip_to
  longint skip_to;
  longint trigger_last_accept;
  bit [63:0] trigger_queue[$];
  bit trigger_accepted;
  int ready_mode;          // 0 high, 1 random, 2 low, 3 bursts
  int ready_percent;
  int burst_left;

  // Reset state as driven
  bit core_reset_on;
  longint core_reset_from;
  longint core_reset_to;
  bit axi_reset_on;
  longint axi_reset_from;
  longint axi_reset_to;

  // AXI master state, set by the monitor on AXI edges
  bit aw_done;
  bit w_done;
  bit b_done;
  bit ar_done;
  bit r_done;
  longint aw_at;
  longint ar_at;
  longint r_at;
  bit [1:0] b_resp;
  bit [1:0] r_resp;
  bit [31:0] r_data;
  bit axi_abort;
  bit axi_phase_before;
  bit [31:0] table_stage;
  int ready_chance;

  // Output monitor state
  bit out_waiting;
  longint out_valid_since;
  bit [127:0] out_held_data;
  bit out_held_last;
  bit out_held_user;
  longint beats_seen;
  longint missing_seen;
  int last_trigger_seen;
  longint trigger_first_at;

  // Figures
  bit measure_lanes;
  longint lane_beats;
  longint lane_cycles;
  longint lane_trigger_beats;
  bit statistics_on;
  real stat_sum[4][2];
  real stat_square[4][2];
  longint stat_count[4][2];

  // Read beats kept for checks by hand
  bit keep_beats;
  beat_expect_t kept_beat[$];
  bit [127:0] kept_data[$];

  // Fixed samples, latest first: channels first to last carry data from
  // input spectrum from on
  typedef struct {
    longint from;
    int first;
    int last;
    bit [63:0] data;
  } fixed_t;
  fixed_t fixed_samples[$];

  // Stimulus

  function automatic bit [63:0] make_beat(int n, longint index);
    int channel;
    longint spectrum;
    channel = int'(index % 256);
    spectrum = index / 256;
    if (signal_of[channel] == SIGNAL_FIXED) return fixed_beat(spectrum, channel);
    return beat_data(signal_of[channel], signal_seed, n, spectrum, channel);
  endfunction

  function automatic bit [63:0] fixed_beat(longint spectrum, int channel);
    foreach (fixed_samples[i])
      if (fixed_samples[i].from <= spectrum && channel >= fixed_samples[i].first &&
          channel <= fixed_samples[i].last)
        return fixed_samples[i].data;
    return '0;
  endfunction

  // The same sample on every input and stream
  function automatic void fix_samples(int first, int last, longint from, int i, int q);
    fixed_t f;
    f.from = from;
    f.first = first;
    f.last = last;
    f.data = {4{8'(q), 8'(i)}};
    fixed_samples.push_front(f);
    for (int c = first; c <= last; c++) signal_of[c] = SIGNAL_FIXED;
  endfunction

  // The four streams pause together, so they stay in step.
  always @(negedge clk) begin
    bit pause;
    bit sent;
    pause = gap_left > 0;
    if (pause) gap_left--;
    sent = 0;
    for (int n = 0; n < 4; n++) begin
      if (!(ch_tvalid[n] && !beat_accepted[n])) begin
        beat_accepted[n] = 0;
        if (beat_next[n] == skip_from) beat_next[n] = skip_to;
        if (!pause && beat_next[n] < beat_limit[n]) begin
          ch_tvalid[n] = 1;
          ch_tdata[n] = make_beat(n, beat_next[n]);
          ch_tuser[n] = (beat_next[n] % user_period == 0);
          beat_on_bus[n] = beat_next[n];
          beat_next[n]++;
          sent = 1;
        end else begin
          ch_tvalid[n] = 0;
        end
      end
    end
    if (sent && gap_max > 0) gap_left = random_below(gap_max + 1);

    if (!(trig_tvalid && !trigger_accepted)) begin
      trigger_accepted = 0;
      if (trigger_queue.size() > 0) begin
        trig_tvalid = 1;
        trig_tdata = trigger_queue.pop_front();
      end else begin
        trig_tvalid = 0;
      end
    end

    case (ready_mode)
      0: out_tready = 1;
      1: out_tready = (random_below(100) < ready_percent);
      2: out_tready = 0;
      default: begin
        if (burst_left == 0) begin
          out_tready = !out_tready;
          burst_left = out_tready ? 1 + random_below(24) : 1 + random_below(40);
        end
        burst_left--;
      end
    endcase
  end

  // Monitor: every port is sampled on the rising edge of clk

  always @(posedge clk) begin
    string why;
    beat_expect_t expected;
    bit ok;
    cycle++;
    if (cycle - watchdog_from > watchdog_cycles) fail("watchdog expired");

    m.tick(cycle);

    for (int n = 0; n < 4; n++) begin
      if (ch_tvalid[n] && ch_tready[n]) begin
        m.ingest(n, ch_tdata[n], ch_tuser[n], cycle);
        beat_taken[n] = beat_on_bus[n] + 1;
        beat_accepted[n] = 1;
      end
    end

    if (trig_tvalid && trig_tready) begin
      m.trigger(trig_tdata, cycle);
      trigger_accepted = 1;
      trigger_last_accept = cycle;
    end

    if (core_reset_on && cycle >= core_reset_from + RESET_REACH_CYCLES) begin
      if (ch_tready != 4'b0000 || trig_tready || out_tvalid) fail("stream handshake open in core reset");
    end
    if (!core_reset_on && cycle > core_reset_to + 4 * RESET_REACH_CYCLES && ch_tready != 4'b1111)
      fail("chN_tready low out of reset");

    if (out_tvalid && !core_reset_on) begin
      if (!out_waiting) out_valid_since = cycle;
      else if (out_tdata != out_held_data || out_tlast != out_held_last || out_tuser != out_held_user)
        fail("output beat changed while out_tready was low");
      if (out_tready) begin
        ok = m.check_beat(out_tdata, out_tlast, out_tuser, out_valid_since, cycle, why, expected);
        if (!ok && m.problem != "") fail({"model: ", m.problem});
        if (!ok) begin
          $display("  beat %0d: trigger %0d entry %0d channel %0d spectrum %0d slice %0d",
                   beats_seen, expected.trigger_id, expected.entry, expected.channel,
                   $signed(expected.spectrum), expected.slice);
          $display("  issue window %0d..%0d, count %0d..%0d, read %0d missing %0d", expected.issue_lo,
                   expected.issue_hi, expected.done_lo, expected.done_hi, expected.can_read,
                   expected.can_miss);
          fail(why);
        end
        beats_seen++;
        if (out_tuser) missing_seen++;
        account_beat(expected);
        out_waiting = 0;
      end else begin
        out_waiting = 1;
        out_held_data = out_tdata;
        out_held_last = out_tlast;
        out_held_user = out_tuser;
      end
    end else begin
      if (out_waiting && !core_reset_on) fail("out_tvalid fell without a handshake");
      out_waiting = 0;
    end

    if (axi_reset_on && cycle >= axi_reset_from + RESET_REACH_CYCLES && !axi_phase)
      fail("axi_phase low in AXI reset");
    if (!axi_reset_on && cycle > axi_reset_to + 4 * RESET_REACH_CYCLES && axi_phase == axi_phase_before)
      fail("axi_phase does not alternate");
    axi_phase_before = axi_phase;
    if (axi_phase && !axi_reset_on) begin
      if (s_axil_awvalid && s_axil_wvalid && (s_axil_awready != s_axil_wready))
        fail("write address and data not taken in one cycle");
      if (s_axil_awvalid && s_axil_awready) begin
        aw_done = 1;
        aw_at = cycle;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_done = 1;
        if (s_axil_awaddr == ADDR_CTRL && s_axil_wstrb == 4'hf && s_axil_awvalid && s_axil_awready)
          m.ctrl_write(s_axil_wdata, cycle);
      end
      if (s_axil_bvalid && s_axil_bready) begin
        b_done = 1;
        b_resp = s_axil_bresp;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        ar_done = 1;
        ar_at = cycle;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        r_done = 1;
        r_at = cycle;
        r_resp = s_axil_rresp;
        r_data = s_axil_rdata;
      end
    end
    if (axi_reset_on && cycle >= axi_reset_from + RESET_REACH_CYCLES) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
        fail("AXI handshake open in AXI reset");
    end

    if (m.problem != "") fail({"model: ", m.problem});
  end

  // Figures and statistics from each checked beat
  function automatic void account_beat(beat_expect_t x);
    if (x.trigger_id != last_trigger_seen) begin
      last_trigger_seen = x.trigger_id;
      trigger_first_at = out_valid_since;
      lane_trigger_beats = 0;
    end
    lane_trigger_beats++;
    if (x.last && measure_lanes) begin
      lane_beats += lane_trigger_beats;
      lane_cycles += cycle - trigger_first_at + 1;
    end
    if (keep_beats && !out_tuser && !x.zero_entry) begin
      kept_beat.push_back(x);
      kept_data.push_back(out_tdata);
    end
    if (statistics_on && !out_tuser && !x.zero_entry && signal_of[x.channel] == SIGNAL_SINE) begin
      int group;
      group = x.channel % 2;
      for (int k = 0; k < 8; k++) begin
        real v;
        v = real'($signed(out_tdata[16 * k +: 16]));
        stat_sum[x.code][group] += v;
        stat_square[x.code][group] += v * v;
        stat_count[x.code][group]++;
      end
    end
  endfunction

  // AXI4-Lite master on the divided clock: it acts in the clk cycles that
  // axi_phase marks, so each step below ends on one rising edge of clk_axi.
  // One process serves every access, so the checks exist once in the code.

  localparam int AXI_WRITE = 1;
  localparam int AXI_READ = 2;
  localparam int WANT_PREDICT = 8;
  localparam int WANT_ANY = 9;

  int axi_kind;
  bit [15:0] axi_addr;
  bit [31:0] axi_wdata;
  bit [3:0] axi_strb;
  int axi_want;
  bit axi_quiet;
  bit axi_busy;
  int axi_wresp;
  int axi_rresp;
  bit [31:0] axi_rdata;
  longint axi_aw_at;
  longint axi_ar_at;
  longint axi_r_at;

  task automatic axi_step();
    @(negedge clk);
    while (!axi_phase) @(negedge clk);
  endtask

  function automatic bit ready_now();
    return random_below(100) < ready_chance;
  endfunction

  task automatic axi_idle();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
  endtask

  always begin : axi_master
    int guard;
    bit write_open;
    bit read_open;
    int want;
    wait (axi_busy);
    axi_wresp = RESP_ABORTED;
    axi_rresp = RESP_ABORTED;
    axi_rdata = 0;
    axi_aw_at = 0;
    axi_ar_at = 0;
    axi_r_at = 0;
    write_open = (axi_kind & AXI_WRITE) != 0;
    read_open = (axi_kind & AXI_READ) != 0;
    axi_step();
    if (!axi_abort) begin
      aw_done = 0;
      w_done = 0;
      b_done = 0;
      ar_done = 0;
      r_done = 0;
      if (write_open) begin
        s_axil_awaddr = axi_addr;
        s_axil_wdata = axi_wdata;
        s_axil_wstrb = axi_strb;
        s_axil_awvalid = 1;
        s_axil_wvalid = 1;
        s_axil_bready = ready_now();
      end
      if (read_open) begin
        s_axil_araddr = axi_addr;
        s_axil_arvalid = 1;
        s_axil_rready = ready_now();
      end
      guard = 0;
      while ((write_open || read_open) && !axi_abort) begin
        axi_step();
        if (axi_abort) break;
        if (aw_done) s_axil_awvalid = 0;
        if (w_done) s_axil_wvalid = 0;
        if (ar_done) s_axil_arvalid = 0;
        if (write_open && b_done) begin
          write_open = 0;
          s_axil_bready = 0;
          axi_wresp = b_resp;
          axi_aw_at = aw_at;
        end else if (write_open) begin
          s_axil_bready = ready_now();
        end
        if (read_open && r_done) begin
          read_open = 0;
          s_axil_rready = 0;
          axi_rresp = r_resp;
          axi_rdata = r_data;
          axi_ar_at = ar_at;
          axi_r_at = r_at;
        end else if (read_open) begin
          s_axil_rready = ready_now();
        end
        if (++guard > 4000) fail($sformatf("AXI access to %h got no response", axi_addr));
      end
      if (axi_abort) axi_idle();
    end

    if (verbose)
      $display("%0d: AXI kind %0d at %h data %h strobes %h: write %0d read %0d data %h, read %0d to %0d",
               cycle, axi_kind, axi_addr, axi_wdata, axi_strb, axi_wresp, axi_rresp, axi_rdata, axi_ar_at,
               axi_r_at);

    // responses and values against the specification
    if (axi_want != WANT_ANY && (axi_kind & AXI_WRITE) != 0 && axi_wresp != RESP_ABORTED) begin
      want = (axi_want == WANT_PREDICT) ? predict_write(axi_addr, axi_strb, axi_aw_at, cycle) : axi_want;
      if (want != RESP_EITHER && axi_wresp != want)
        fail($sformatf("write of %h to %h with strobes %h gave response %0d, expected %0d", axi_wdata,
                       axi_addr, axi_strb, axi_wresp, want));
      if (axi_wresp == RESP_OKAY && axi_strb == 4'hf) write_effect(axi_addr, axi_wdata);
    end
    if (axi_want != WANT_ANY && (axi_kind & AXI_READ) != 0 && axi_rresp != RESP_ABORTED) begin
      want = (axi_want == WANT_PREDICT) ? predict_read(axi_addr, axi_ar_at, axi_r_at) : axi_want;
      if (want != RESP_EITHER && axi_rresp != want)
        fail($sformatf("read of %h gave response %0d, expected %0d", axi_addr, axi_rresp, want));
      if (axi_rresp == RESP_SLVERR && axi_rdata != 0)
        fail($sformatf("read of %h with SLVERR returned %h", axi_addr, axi_rdata));
      if (axi_rresp == RESP_OKAY) check_value(axi_addr, axi_rdata, axi_ar_at, axi_r_at, axi_quiet);
    end
    axi_busy = 0;
  end

  task automatic axi_access(input int kind, input bit [15:0] addr, input bit [31:0] data,
                            input bit [3:0] strb, input int want, input bit quiet);
    while (axi_busy) @(negedge clk);
    axi_kind = kind;
    axi_addr = addr;
    axi_wdata = data;
    axi_strb = strb;
    axi_want = want;
    axi_quiet = quiet;
    axi_busy = 1;
    wait (!axi_busy);
  endtask

  // Register map and expected responses

  function automatic bit is_table(bit [15:0] addr);
    return addr >= ADDR_TABLE && addr < ADDR_TABLE + 16'h0800;
  endfunction

  function automatic bit is_depth(bit [15:0] addr);
    return addr >= ADDR_DEPTH && addr < ADDR_DEPTH + 16'h0040;
  endfunction

  function automatic bit is_mapped(bit [15:0] addr);
    return addr <= ADDR_EPOCH || is_depth(addr) || is_table(addr);
  endfunction

  function automatic bit is_core(bit [15:0] addr);
    return is_mapped(addr) && addr != ADDR_ID && addr != ADDR_CTRL;
  endfunction

  function automatic bit is_read_only(bit [15:0] addr);
    return addr == ADDR_ID || addr == ADDR_STATUS || (addr >= ADDR_SPECTRUM_BITS && addr <= ADDR_EPOCH);
  endfunction

  // 0 out of reset, 1 in reset, 2 either, for a core access between lo and hi
  function automatic int core_reset_state(longint lo, longint hi);
    longint settle;
    settle = core_reset_to + RESET_REACH_CYCLES;
    if (core_reset_on) begin
      if (lo >= core_reset_from + RESET_REACH_CYCLES) return 1;
      return 2;
    end
    if (core_reset_from == 0) return 0;
    if (hi < core_reset_from || lo > settle) return 0;
    if (lo >= core_reset_from + RESET_REACH_CYCLES && hi <= core_reset_to) return 1;
    return 2;
  endfunction

  function automatic int merge_resp(int a, int b);
    if (a == b) return a;
    return RESP_EITHER;
  endfunction

  function automatic int predict_write(bit [15:0] addr, bit [3:0] strb, longint lo, longint hi);
    int in_reset;
    int result;
    if (strb != 4'hf || !is_mapped(addr) || is_read_only(addr)) return RESP_SLVERR;
    if (!is_core(addr) || (is_table(addr) && addr[2] == 0)) return RESP_OKAY;
    in_reset = core_reset_state(lo, hi);
    result = (in_reset == 1) ? RESP_SLVERR : RESP_OKAY;
    if (in_reset == 2) result = RESP_EITHER;
    if (is_depth(addr) && in_reset != 1) begin
      int busy;
      busy = m.busy_state(lo, hi);
      if (busy == 1) result = RESP_SLVERR;
      if (busy == 2) result = merge_resp(result, RESP_SLVERR);
    end
    return result;
  endfunction

  function automatic int predict_read(bit [15:0] addr, longint lo, longint hi);
    int in_reset;
    if (!is_mapped(addr) || addr == ADDR_STATUS_CLEAR) return RESP_SLVERR;
    if (!is_core(addr)) return RESP_OKAY;
    in_reset = core_reset_state(lo, hi);
    if (in_reset == 1) return RESP_SLVERR;
    if (in_reset == 2) return RESP_EITHER;
    return RESP_OKAY;
  endfunction

  // Apply a completed write to the model
  function automatic void write_effect(bit [15:0] addr, bit [31:0] data);
    if (addr == ADDR_STATUS_CLEAR && data[1]) m.clear_align_error();
    if (is_depth(addr)) m.depth_write((addr - ADDR_DEPTH) / 4, data);
    if (is_table(addr)) begin
      if (addr[2] == 0) table_stage = data;
      else m.table_write((addr - ADDR_TABLE) / 8, {data, table_stage});
    end
  endfunction

  // Check a read value against the model where the value is certain
  task automatic check_value(input bit [15:0] addr, input bit [31:0] data, input longint lo,
                             input longint hi, input bit quiet);
    int low;
    int high;
    int busy;
    if (addr == ADDR_ID) begin
      if (data != ID_VALUE) fail($sformatf("ID reads %h", data));
    end else if (addr == ADDR_CTRL) begin
      if ((data & 32'hf1) != {24'h0, 4'(m.ctrl_scale), 3'b000, m.ctrl_capture})
        fail($sformatf("CTRL reads %h, expected capture %0d scale %0d", data, m.ctrl_capture,
                       m.ctrl_scale));
    end else if (addr == ADDR_STATUS) begin
      busy = m.busy_state(lo, hi);
      if (busy != 2 && data[0] != busy[0]) fail($sformatf("STATUS.running %0d, expected %0d", data[0], busy));
      if (data[1] != m.align_error) fail($sformatf("STATUS alignment error %0d, expected %0d", data[1], m.align_error));
      if (data[2]) fail("STATUS shows a wrapped count");
      m.epoch_range(lo, hi, low, high);
      if (low == high && data[3] != (low != 0)) fail($sformatf("STATUS requested bit %0d", data[3]));
    end else if (addr == ADDR_SPECTRUM_BITS) begin
      m.bits_range(lo, hi, low, high);
      if (data != 32'(low) && data != 32'(high))
        fail($sformatf("SPECTRUM_BITS reads %0d, expected %0d or %0d", data, low, high));
    end else if (addr == ADDR_DONE) begin
      m.done_range(0, lo, hi, low, high);
      if (data < 32'(low) || data > 32'(high))
        fail($sformatf("DONE reads %0d, expected %0d to %0d", data, low, high));
    end else if (addr == ADDR_EPOCH) begin
      m.epoch_range(lo, hi, low, high);
      if (data < 32'(low) || data > 32'(high))
        fail($sformatf("EPOCH reads %0d, expected %0d to %0d", data, low, high));
    end else if (addr == ADDR_MISSING) begin
      if (quiet && data != 32'(m.missing_beats))
        fail($sformatf("MISSING reads %0d, expected %0d", data, m.missing_beats));
    end else if (addr == ADDR_TRIGGERS) begin
      if (quiet && data != 32'(m.triggers_accepted))
        fail($sformatf("TRIGGERS reads %0d, expected %0d", data, m.triggers_accepted));
    end else if (is_depth(addr)) begin
      bit [31:0] want;
      for (int i = 0; i < 16; i++) want[2 * i +: 2] = 2'(m.depth_table.code[16 * ((addr - ADDR_DEPTH) / 4) + i]);
      if (data != want) fail($sformatf("DEPTH at %h reads %h, expected %h", addr, data, want));
    end else if (is_table(addr)) begin
      int index;
      index = (addr - ADDR_TABLE) / 8;
      if (m.table_written[index] && data != (addr[2] ? m.table_entry[index][63:32] : m.table_entry[index][31:0]))
        fail($sformatf("table word at %h reads %h, expected %h", addr, data,
                       addr[2] ? m.table_entry[index][63:32] : m.table_entry[index][31:0]));
    end
  endtask

  // Register access with the response checked against the specification
  task automatic reg_write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hf);
    axi_access(AXI_WRITE, addr, data, strb, WANT_PREDICT, 0);
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] data, input bit quiet = 0);
    axi_access(AXI_READ, addr, 0, 4'hf, WANT_PREDICT, quiet);
    data = axi_rdata;
  endtask

  task automatic reg_check(input bit [15:0] addr, input bit quiet = 0);
    axi_access(AXI_READ, addr, 0, 4'hf, WANT_PREDICT, quiet);
  endtask

  task automatic expect_write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb,
                              input int want);
    axi_access(AXI_WRITE, addr, data, strb, want, 0);
    if (axi_wresp == RESP_ABORTED) fail($sformatf("write to %h lost", addr));
  endtask

  task automatic expect_read(input bit [15:0] addr, input int want);
    axi_access(AXI_READ, addr, 0, 4'hf, want, 0);
    if (axi_rresp == RESP_ABORTED) fail($sformatf("read of %h lost", addr));
  endtask

  // a write and a read of one address waiting together
  task automatic write_and_read(input bit [15:0] addr, input bit [31:0] data, output bit [31:0] read);
    axi_access(AXI_WRITE | AXI_READ, addr, data, 4'hf, WANT_PREDICT, 0);
    read = axi_rdata;
  endtask

  // unchecked access, for resets in mid-transfer
  task automatic raw_write(input bit [15:0] addr, input bit [31:0] data, output int resp);
    axi_access(AXI_WRITE, addr, data, 4'hf, WANT_ANY, 0);
    resp = axi_wresp;
  endtask

  task automatic raw_read(input bit [15:0] addr, output bit [31:0] data, output int resp);
    axi_access(AXI_READ, addr, 0, 4'hf, WANT_ANY, 0);
    data = axi_rdata;
    resp = axi_rresp;
  endtask

  // Configuration

  task automatic set_ctrl(input bit capture, input int scale);
    reg_write(ADDR_CTRL, {24'h0, 4'(scale), 3'b000, capture});
  endtask

  task automatic set_depths(input int code[256]);
    for (int k = 0; k < 16; k++) begin
      bit [31:0] word;
      for (int i = 0; i < 16; i++) word[2 * i +: 2] = 2'(code[16 * k + i]);
      expect_write(ADDR_DEPTH + 16'(4 * k), word, 4'hf, RESP_OKAY);
    end
  endtask

  function automatic bit [63:0] entry_word(int channel, int code, int offset, int length, int prefix);
    bit [63:0] e;
    e = '0;
    e[7:0] = 8'(channel);
    e[9:8] = 2'(code);
    e[31:16] = 16'(offset);
    e[47:32] = 16'(length);
    e[60:48] = 13'(prefix);
    return e;
  endfunction

  task automatic write_entry_raw(input int index, input bit [63:0] e);
    expect_write(ADDR_TABLE + 16'(8 * index), e[31:0], 4'hf, RESP_OKAY);
    expect_write(ADDR_TABLE + 16'(8 * index + 4), e[63:32], 4'hf, RESP_OKAY);
  endtask

  // Entry for a channel as laid out by the current depth table
  task automatic write_entry(input int page, input int i, input int channel, input int offset,
                             input int length);
    write_entry_raw(64 * page + i, entry_word(channel, m.depth_table.code[channel], offset, length,
                                              m.depth_table.prefix[channel]));
  endtask

  task automatic end_page(input int page, input int i);
    if (i < 64) write_entry_raw(64 * page + i, '0);
  endtask

  // Streams

  function automatic longint beat_position();
    return beat_next[0];
  endfunction

  // first beat index at the given channel that is not yet presented on stream 0
  function automatic longint next_at_channel(int channel);
    longint base;
    base = (beat_next[0] / 256) * 256 + channel;
    if (base < beat_next[0]) base += 256;
    return base;
  endfunction

  task automatic ingest_stop_at(input longint index);
    for (int n = 0; n < 4; n++) beat_limit[n] = index;
    for (int n = 0; n < 4; n++) begin
      int guard;
      guard = 0;
      while (beat_taken[n] < index) begin
        @(negedge clk);
        if (++guard > 1000000) fail("ingest stall point not reached");
      end
    end
  endtask

  task automatic ingest_run(input int skew = 0);
    beat_limit[0] = FOREVER;
    for (int n = 1; n < 4; n++) begin
      if (skew > 0) wait_cycles(random_below(skew + 1));
      beat_limit[n] = FOREVER;
    end
  endtask

  task automatic wait_stream_channel(input int lo, input int hi);
    while (beat_next[0] % 256 < lo || beat_next[0] % 256 > hi) @(negedge clk);
  endtask

  // Capture control

  // Start a capture: the streams wait at channel 64 while the control sums
  // the depth table, so that the first spectrum is certain.
  task automatic start_capture(input int scale);
    tbc_capture c;
    ingest_stop_at(next_at_channel(64));
    set_ctrl(1, scale);
    wait_cycles(CAPTURE_SETTLE_CYCLES);
    ingest_run();
    c = m.current();
    while (c.state[0] != 1 || c.state[1] != 1 || c.state[2] != 1 || c.state[3] != 1) begin
      @(negedge clk);
      if (m.current() != c) return;
    end
  endtask

  // Stop at the end of the spectrum under way on stream 0
  task automatic stop_capture(input bit wait_end = 1);
    if (beat_limit[0] != FOREVER) fail("stop_capture needs running streams");
    wait_stream_channel(4, 24);
    set_ctrl(0, m.ctrl_scale);
    if (wait_end) wait_capture_end();
  endtask

  task automatic wait_capture_end();
    tbc_capture c;
    int guard;
    c = m.current();
    if (c == null) return;
    guard = 0;
    while (!(c.ended && cycle > c.end_hi)) begin
      @(negedge clk);
      if (++guard > 200000) fail("capture did not end");
    end
  endtask

  function automatic int done_now();
    tbc_capture c;
    c = m.current();
    if (c == null) return 0;
    return c.done_at[0].size();
  endfunction

  task automatic wait_done(input int count);
    int guard;
    guard = 0;
    while (done_now() < count) begin
      @(negedge clk);
      if (++guard > 2000000) fail("spectra did not complete");
    end
  endtask

  // wait until the count of every slice is settled
  task automatic settle_done();
    wait_cycles(DONE_LATENCY_MAX + 2);
  endtask

  // Triggers

  task automatic send_trigger(input int count, input int page);
    trigger_queue.push_back({30'h0, 2'(page), 32'(count)});
  endtask

  task automatic wait_drain(input longint limit = 200000);
    longint guard;
    guard = 0;
    while (trigger_queue.size() > 0 || trig_tvalid || m.pending.size() > 0) begin
      @(negedge clk);
      if (++guard > limit) fail($sformatf("output did not drain, %0d beats outstanding", m.beats_pending()));
    end
    wait_cycles(8);
  endtask

  // no output for a while, with beats still expected
  task automatic expect_output_stalled(input int cycles);
    longint seen;
    seen = beats_seen;
    wait_cycles(cycles);
    if (beats_seen != seen) fail("output continued where the trigger must wait");
  endtask

  task automatic check_counters();
    wait_drain();
    wait_cycles(16);
    reg_check(ADDR_MISSING, 1);
    reg_check(ADDR_TRIGGERS, 1);
    reg_check(ADDR_EPOCH);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_DONE);
    reg_check(ADDR_SPECTRUM_BITS);
  endtask

  // counters, then the alignment error cleared
  task automatic clear_checked();
    check_counters();
    reg_write(ADDR_STATUS_CLEAR, 32'h0000_0002);
  endtask

  task automatic stop_checked();
    check_counters();
    stop_capture();
    clear_checked();
  endtask

  // Resets

  task automatic core_reset_begin();
    core_reset_on = 1;
    core_reset_from = cycle;
    rst_n = 0;
  endtask

  task automatic core_reset_end();
    rst_n = 1;
    core_reset_on = 0;
    core_reset_to = cycle;
    m.core_reset(cycle);
    out_waiting = 0;
  endtask

  task automatic axi_reset_begin();
    axi_abort = 1;
    axi_idle();
    axil_rst_n = 0;
    axi_reset_on = 1;
    axi_reset_from = cycle;
    m.axi_reset(cycle);
  endtask

  task automatic axi_reset_end();
    axil_rst_n = 1;
    axi_reset_on = 0;
    axi_reset_to = cycle;
    axi_abort = 0;
  endtask

  task automatic core_reset(input int cycles = RESET_CYCLES);
    @(negedge clk);
    core_reset_begin();
    wait_cycles(cycles);
    core_reset_end();
  endtask

  task automatic axi_reset(input int cycles = RESET_CYCLES);
    @(negedge clk);
    axi_reset_begin();
    wait_cycles(cycles);
    axi_reset_end();
  endtask

  task automatic both_reset(input int cycles = RESET_CYCLES);
    @(negedge clk);
    core_reset_begin();
    axi_reset_begin();
    wait_cycles(cycles);
    core_reset_end();
    axi_reset_end();
  endtask

  // Depth tables

  function automatic void fill_codes(output int code[256], input int kind);
    for (int c = 0; c < 256; c++) begin
      case (kind)
        0: code[c] = 3;
        1: code[c] = 1;
        2: code[c] = 2;
        3: code[c] = 0;
        4: code[c] = random_below(4);
        5: code[c] = (c == 7) ? 1 : (c == 200) ? 2 : 0;
        6: code[c] = (c < 16) ? 3 : 0;
        7: code[c] = (c == 255) ? 0 : 3;
        8: code[c] = (c >> 1) % 4;
        default: begin
          // workload: 4, 4, 2, 4, 1, 4, 0, 4
          int pattern[8];
          pattern = '{3, 3, 2, 3, 1, 3, 0, 3};
          code[c] = pattern[c % 8];
        end
      endcase
    end
  endfunction

  // Tests

  // Traffic

  // pages of random entries over channels that hold samples
  task automatic random_pages(input int entries, input int length_min, input int length_span);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < entries; i++)
        write_entry(p, i, random_below(256), 0, length_min + random_below(length_span + 1));
      end_page(p, entries);
    end
  endtask

  task automatic feed_triggers(input longint cycles, input int back, input int spread);
    longint end_at;
    end_at = cycle + cycles;
    while (cycle < end_at) begin
      if (trigger_queue.size() == 0 && !trig_tvalid)
        send_trigger(done_now() - back + random_below(spread + 1), random_below(4));
      @(negedge clk);
    end
  endtask

  task automatic freeze_streams();
    for (int n = 0; n < 4; n++) beat_limit[n] = beat_next[n];
  endtask

  // Workload: sustained full rate, then idle

  task automatic test_workload();
    int code[256];
    longint taken_from[4];
    longint full_from;
    longint full_to;
    longint idle_from;
    longint idle_to;
    real full_start_ns;
    real full_end_ns;
    real idle_start_ns;
    real idle_end_ns;
    longint latency;
    longint seen;
    real ingest_rate;
    real lane_rate;
    int page;

    watchdog_cycles = 120000;
    fill_codes(code, 9);
    set_depths(code);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 16; i++) write_entry(p, i, (64 * p + 4 * i + i % 4) % 256, 0, 8);
      end_page(p, 16);
    end
    ingest_run();
    wait_cycles(300);
    start_capture(8);
    wait_done(24);

    // round trip into an idle extractor with out_tready high
    wait_drain();
    wait_cycles(20);
    seen = beats_seen;
    send_trigger(done_now() - 20, 0);
    while (beats_seen == seen) @(negedge clk);
    latency = out_valid_since - trigger_last_accept;
    wait_drain();

    // full load
    full_from = cycle;
    full_start_ns = $realtime;
    for (int n = 0; n < 4; n++) taken_from[n] = beat_taken[n];
    measure_lanes = 1;
    page = 0;
    while (cycle < full_from + 8192) begin
      if (trigger_queue.size() == 0) begin
        send_trigger(done_now() - 20, page % 4);
        page++;
      end
      @(negedge clk);
    end
    full_to = cycle;
    full_end_ns = $realtime;
    ingest_rate = 0.0;
    for (int n = 0; n < 4; n++) ingest_rate += real'(beat_taken[n] - taken_from[n]);
    ingest_rate = ingest_rate / (4.0 * real'(full_to - full_from));
    wait_drain();
    lane_rate = 0.0;
    if (lane_cycles > 0) lane_rate = real'(lane_beats) * 4.0 / (real'(LANES) * real'(lane_cycles));

    // idle: ingest stalled, no trigger, clocks running
    freeze_streams();
    wait_cycles(200);
    idle_from = cycle;
    idle_start_ns = $realtime;
    wait_cycles(4096);
    idle_to = cycle;
    idle_end_ns = $realtime;
    check_counters();

    $display("workload: %0d triggers, %0d beats over %0d cycles of full load", page, lane_beats,
             full_to - full_from);
    $display("FIGURE ingest_rate %0.4f", ingest_rate);
    $display("FIGURE lane_rate %0.4f", lane_rate);
    $display("workload: trigger to first beat %0d cycles, %0d of them outside the round trip", latency,
             TRIGGER_PATH_CYCLES);
    $display("FIGURE round_trip_cycles %0d", latency - TRIGGER_PATH_CYCLES);
    $display("FIGURE full_start_ns %0.3f", full_start_ns);
    $display("FIGURE full_end_ns %0.3f", full_end_ns);
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
    if (ingest_rate < 1.0) fail("ingest below one beat per cycle");
    if (idle_to - idle_from < 4096) fail("idle window too short");
  endtask

  // Every depth, padding, and a zero spectrum length

  task automatic test_depths();
    int kinds[6];
    int code[256];
    int channels[$];
    int d;
    watchdog_cycles = 160000;
    kinds = '{4, 0, 1, 2, 5, 3};
    ingest_run();
    foreach (kinds[i]) begin
      if (m.current() != null && !m.current().ended) stop_capture();
      // The random table is captured from streams with idle cycles between
      // beats, so that many beats pass the slice's pipeline alone.
      gap_max = (kinds[i] == 4) ? 7 : 0;
      fill_codes(code, kinds[i]);
      set_depths(code);
      channels.delete();
      case (kinds[i])
        4: begin
          for (int c = 0; c < 21; c++) channels.push_back(c);
          for (int c = 118; c < 139; c++) channels.push_back(c);
          for (int c = 235; c < 256; c++) channels.push_back(c);
        end
        5: channels = '{6, 7, 8, 199, 200, 201};
        // a full page: the walk ends after entry 63
        default: for (int j = 0; j < 64; j++) channels.push_back((4 * j + j % 4) % 256);
      endcase
      foreach (channels[j]) write_entry(0, j, channels[j], 0, 2);
      end_page(0, channels.size());
      start_capture(4 + random_below(9));
      wait_done(4);
      send_trigger(1, 0);
      d = done_now();
      send_trigger(d + 1, 0);
      wait_drain();
      check_counters();
      $display("depths: table %0d, B %0d, N %0d, %0d beats read so far", kinds[i],
               m.current().layout.spectrum_bits, m.current().layout.ring, m.read_beats);
    end
    gap_max = 0;
  endtask

  // Scale selection at fixed levels, and mean of sine and noise at each depth

  task automatic test_scales();
    int code[256];
    int count;
    int want;
    int levels[3];
    bit used[16];
    int distinct;
    watchdog_cycles = 100000;
    levels = '{0, 12, 15};
    for (int c = 0; c < 256; c++)
      signal_of[c] = (c < 48) ? SIGNAL_BLOCKS : (c < 144) ? SIGNAL_SINE : SIGNAL_LEVELS;
    fill_codes(code, 8);
    set_depths(code);
    count = 0;
    for (int c = 0; c < 48; c++) if (code[c] != 0) write_entry(0, count++, c, 31, 3);
    end_page(0, count);
    count = 0;
    for (int c = 48; c < 144 && count < 24; c++) if (code[c] != 0) write_entry(1, count++, c, 0, 32);
    end_page(1, count);
    count = 0;
    for (int c = 144; c < 256 && count < 48; c++) if (code[c] != 0) write_entry(2, count++, c, 32, 4);
    end_page(2, count);
    for (int j = 0; j < 32; j++) write_entry(3, j, 8 * j + 3, -26, 5);
    end_page(3, 32);

    // Reads of scale memory 0 run back to back while the first spectrum of
    // block 1 is ingested, so in one slice or another every scale word of
    // that memory meets a read in the cycle after it is queued.
    ingest_run();
    start_capture(6);
    wait_done(31);
    send_trigger(done_now(), 3);
    wait_done(37);
    ingest_stop_at(next_at_channel(100));
    settle_done();
    statistics_on = 1;
    send_trigger(0, 0);
    send_trigger(0, 1);
    send_trigger(0, 2);
    wait_drain();

    // full scale picks 0, -40 dBFS picks 12 and silence 15
    for (int n = 0; n < 4; n++)
      for (int c = 0; c < 48; c++)
        for (int k = 0; k < 4; k++) begin
          want = levels[(c + k + n) % 3];
          if (m.used_scale(n, c, k) != want)
            fail($sformatf("slice %0d channel %0d input %0d uses scale %0d in block 1, expected %0d", n, c,
                           k, m.used_scale(n, c, k), want));
        end

    // outputs of symmetric inputs average to zero at every depth
    for (int d = 1; d < 4; d++)
      for (int g = 0; g < 2; g++) begin
        real mean;
        real rms;
        if (stat_count[d][g] == 0) fail($sformatf("no samples at depth code %0d", d));
        mean = stat_sum[d][g] / real'(stat_count[d][g]);
        rms = $sqrt(stat_square[d][g] / real'(stat_count[d][g]));
        $display("scales: depth code %0d %s: mean %0.2f, rms %0.2f over %0d samples", d,
                 (g == 0) ? "sine " : "noise", mean, rms, stat_count[d][g]);
        if ((mean < 0 ? -mean : mean) > 0.1 * rms) fail($sformatf("output mean %0.2f not near zero", mean));
      end

    foreach (used[k]) used[k] = 0;
    for (int n = 0; n < 4; n++)
      for (int c = 144; c < 256; c++)
        for (int k = 0; k < 4; k++) used[m.used_scale(n, c, k)] = 1;
    distinct = 0;
    foreach (used[k]) distinct += used[k];
    $display("scales: %0d of 16 scale indices picked on the level channels", distinct);
    if (distinct < 14) fail("level channels pick too few scale indices");
    ingest_run();
    check_counters();

    // The streams start spectrum 65 right after channel 11 of spectrum 64,
    // the first of block 2, while reads of scale memory 0 run back to back.
    // The word of channels 8 to 11 is then queued behind a read as the count
    // restarts, and it must still go to its own address. Channels 2 and 3 of
    // the block are read back.
    wait_done(63);
    send_trigger(done_now(), 3);
    wait_stream_channel(32, 200);
    skip_from = next_at_channel(12);
    skip_to = skip_from + 244;
    wait_done(68);
    skip_from = -1;
    for (int j = 0; j < 4; j++) write_entry(0, j, (j < 2) ? 2 + j : 8 + j, 0, 2);
    end_page(0, 4);
    send_trigger(65, 0);
    clear_checked();
  endtask

  // Window rules, one at a time, with ingest held so the counts are exact

  // With ingest stopped at count D and a ring of N spectra, a trigger on
  // spectrum D + WINDOW_MARGIN - N - 1 finds exactly its first spectrum
  // missing by rule 4.
  task automatic check_ring_edge(input int done_at, input int ring, input int page, input string what);
    int newest;
    longint seen;
    wait_done(done_at);
    ingest_stop_at(next_at_channel(100));
    settle_done();
    newest = done_now();
    seen = missing_seen;
    send_trigger(newest + WINDOW_MARGIN - ring - 1, page);
    wait_drain();
    if (missing_seen != seen + 4) fail({what, ": expected exactly one spectrum missing"});
  endtask

  task automatic test_window();
    int d;
    int code[256];
    longint seen;
    watchdog_cycles = 200000;
    // the depth table keeps its reset value: 4 bits, B 8192, N 31
    write_entry(0, 0, 5, 0, 3);
    end_page(0, 1);
    write_entry(1, 0, 9, -3, 6);
    end_page(1, 1);
    for (int i = 0; i < 4; i++) write_entry(2, i, 17 + 16 * i, 0, 8);
    end_page(2, 4);

    // rule 1 with epoch 0
    send_trigger(0, 0);
    wait_drain();
    if (missing_seen != 12) fail("trigger before any capture not sent as missing");

    // rule 1 over long entries, which carries the missing count past 2^16
    for (int i = 0; i < 4; i++) write_entry(3, i, 40 + i, 0, 4112);
    end_page(3, 4);
    send_trigger(0, 3);
    wait_drain();
    if (missing_seen != 12 + 65792) fail("long trigger before any capture not sent as missing");
    reg_check(ADDR_MISSING, 1);

    ingest_run();
    wait_cycles(300);
    start_capture(8);
    wait_done(6);
    ingest_stop_at(next_at_channel(100));
    settle_done();

    // rule 3 before the capture start, then spectra 0 to 3
    send_trigger(1, 1);
    wait_drain();

    // rule 2: the spectrum under way waits while the capture runs
    d = done_now();
    seen = beats_seen;
    send_trigger(d - 1, 0);
    while (beats_seen < seen + 4) @(negedge clk);
    expect_output_stalled(600);
    ingest_run();
    wait_drain();

    // rule 4 at the edge of the ring
    check_ring_edge(40, 31, 0, "ring edge");

    // A trigger waits across the stop. Its beats of the last spectrum are
    // read, and the later ones go out as missing once every slice has stopped.
    ingest_run();
    wait_stream_channel(40, 60);
    d = done_now();
    seen = missing_seen;
    send_trigger(d + 1, 0);
    stop_capture();
    wait_drain();
    if (done_now() != d + 2) fail("stop: capture did not end with the spectrum under way");
    if (missing_seen != seen + 8) fail("stop during a trigger: expected two spectra missing");

    // after a stop every later spectrum is missing
    d = done_now();
    seen = missing_seen;
    send_trigger(d - 1, 0);
    wait_drain();
    if (missing_seen != seen + 8) fail("after the stop: expected two spectra missing");
    check_counters();

    // restart while a trigger is held by the output: the new ring holds the
    // same spectrum numbers, and every beat issued after the request is missing
    ready_mode = 2;
    send_trigger(d + WINDOW_MARGIN - 30, 2);
    wait_cycles(200);
    for (int c = 0; c < 256; c++) code[c] = (c < 199) ? 3 : 0;
    set_depths(code);
    start_capture(8);
    wait_done(d + WINDOW_MARGIN - 20);
    ready_mode = 0;
    wait_drain();
    check_counters();

    // rule 4 again where B does not divide the ring: B 6368, N 41
    write_entry(3, 0, 150, 0, 3);
    end_page(3, 1);
    check_ring_edge(44, 41, 3, "ring edge at B 6368");
    ingest_run();

    // Stream 2 skips ten beats in mid-spectrum. Slice 2 cuts that spectrum
    // short at channel 246, counts it complete and places the next one B
    // further on, ten beats ahead of the other slices from then on.
    for (int i = 0; i < 3; i++) write_entry(1, i, 100 + 49 * i, 0, 4);
    end_page(1, 3);
    wait_stream_channel(90, 100);
    d = done_now();
    beat_next[2] += 10;
    wait_done(d + 3);
    send_trigger(d - 1, 1);
    wait_drain();
    if (!m.align_error) fail("bench: stream 2 did not restart its count");
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS_CLEAR, 32'h0000_0002);
    check_counters();
  endtask

  // Block rule: B 512 and N 511, so the scales run out long before the ring

  task automatic test_blocks();
    int code[256];
    int d;
    int target;
    int boundary;
    int memory0_channels[4] = '{1, 3, 9, 11};
    longint seen;
    watchdog_cycles = 160000;
    // Neighbouring channels get scales several steps apart, so a scale word
    // with a lane from the wrong channel shows in the output.
    for (int c = 0; c < 256; c++) signal_of[c] = SIGNAL_LEVELS;
    fill_codes(code, 6);
    set_depths(code);
    write_entry(0, 0, 3, 0, 4);
    end_page(0, 1);
    for (int i = 0; i < 8; i++) write_entry(1, i, 2 * i + 1, 0, 16);
    end_page(1, 8);
    ingest_run();
    wait_cycles(300);
    start_capture(9);
    ready_mode = 1;
    ready_percent = 70;
    while (done_now() < 258) begin
      if (trigger_queue.size() == 0 && !trig_tvalid && m.pending.size() == 0 && done_now() > 20)
        send_trigger(done_now() - 18, 1);
      wait_cycles(32);
    end
    ready_mode = 0;
    ingest_stop_at(next_at_channel(100));
    wait_drain();
    settle_done();
    d = done_now();
    if (d < 256 - WINDOW_MARGIN || d > 287 - WINDOW_MARGIN) fail("block rule: count outside the planned range");
    seen = missing_seen;
    send_trigger(30, 0);
    wait_drain();
    if (missing_seen != seen + 8) fail("block rule: expected spectra 30 and 31 missing");
    seen = missing_seen;
    send_trigger(0, 0);
    wait_drain();
    if (missing_seen != seen + 16) fail("block rule: expected spectra 0 to 3 missing");
    seen = beats_seen;
    send_trigger(d - 1, 0);
    while (beats_seen < seen + 4) @(negedge clk);
    expect_output_stalled(400);
    ingest_run();
    wait_drain();
    check_counters();

    // Rule 5 where D + WINDOW_MARGIN just carries into the next block (D mod
    // 32 = 32 - WINDOW_MARGIN). Slow output holds the beats in both window
    // stages, so their decisions are also taken from the re-check of a held
    // beat.
    target = done_now() + 4;
    target += (64 - WINDOW_MARGIN - target % 32) % 32;
    wait_done(target);
    ingest_stop_at(next_at_channel(100));
    settle_done();
    d = done_now();
    if (d != target) fail("block edge: count not at the planned value");
    boundary = 32 * ((d + WINDOW_MARGIN) / 32 - 7);
    for (int i = 0; i < 8; i++) write_entry(2, i, 2 * i, -4, 8);
    end_page(2, 8);
    ready_mode = 1;
    ready_percent = 30;
    seen = missing_seen;
    send_trigger(boundary, 2);
    wait_drain();
    ready_mode = 0;
    if (missing_seen != seen + 128) fail("block edge: expected the four spectra before the edge missing");
    ingest_run();
    check_counters();

    // The first spectrum of a block is ingested while reads of channels in
    // scale memory 0 run back to back, so the slices read in turn meet its
    // scale writes with reads in every phase. The new block is then read back.
    foreach (memory0_channels[i]) write_entry(3, i, memory0_channels[i], -60, 40);
    end_page(3, 4);
    target = 32 * ((done_now() + 4) / 32 + 1);
    wait_done(target - 2);
    send_trigger(target - 2, 3);
    wait_done(target + 3);
    send_trigger(target, 0);
    wait_drain();
    check_counters();
  endtask

  // Window rules under spectra of 3 and 4 beats

  bit cutting;
  bit levels_cycling;

  // Channels 0 to 3 change their signal with each block, in a cycle of
  // three, so blocks eight apart use different scales.
  task automatic cycle_levels();
    signal_t signals[3] = '{SIGNAL_BLOCKS, SIGNAL_ZERO, SIGNAL_RANDOM};
    longint first;
    int block;
    first = m.current().first_input[0] - 1;
    while (levels_cycling) begin
      block = int'((beat_next[0] / 256 - first) >> 5);
      for (int c = 0; c < 4; c++) signal_of[c] = signals[block % 3];
      @(negedge clk);
    end
  endtask

  task automatic cut_run(input int first, input int count, input bit three_only);
    for (int s = first; s < first + count; s++) cut_spectrum(s, (three_only || s % 2 == 0) ? 3 : 4);
  endtask

  task automatic cut_runs(input int first, input int count);
    cut_run(first, count, 0);
    cut_run(first + count, count, 1);
    cutting = 0;
  endtask

  // From two spectra past the count on, cut the given count of spectra to 3
  // and 4 beats in turn and as many again to 3 beats, with triggers on page
  // 0 meanwhile. At the ring or block edge (TRIGGER_RING_EDGE and
  // TRIGGER_BLOCK_EDGE) each trigger starts at the oldest spectrum that rule
  // 4 or rule 5 would keep at the last DONE read with a margin of two
  // spectra, and drains before DONE is read again. Following the count
  // (TRIGGER_FOLLOW), each one is sent as the one before it issues its last
  // beats and starts from 8 spectra before the count to 15 after it, so the
  // reads issue back to back, one in four cycles at each slice, from 1 to
  // about 18 spectra behind the word being packed.
  localparam int TRIGGER_BLOCK_EDGE = 0;
  localparam int TRIGGER_RING_EDGE = 1;
  localparam int TRIGGER_FOLLOW = 2;

  task automatic cut_with_triggers(input int count, input int kind, output int triggers);
    bit [31:0] done;
    int first;
    first = done_now() + 2;
    triggers = 0;
    cutting = 1;
    fork
      cut_runs(first, count);
      begin
        while (cutting) begin
          if (kind == TRIGGER_FOLLOW) begin
            if (m.beats_pending() <= 32) begin
              send_trigger(done_now() - 8 + random_below(24), 0);
              triggers++;
              while (trigger_queue.size() > 0 || trig_tvalid) @(negedge clk);
            end
            @(negedge clk);
          end else begin
            reg_read(ADDR_DONE, done);
            if (kind == TRIGGER_RING_EDGE) send_trigger(int'(done) + 2 - m.current().layout.ring, 0);
            else send_trigger(32 * (int'((done + 2) >> 5) - 7), 0);
            triggers++;
            while (trigger_queue.size() > 0 || trig_tvalid || m.pending.size() > 0) @(negedge clk);
          end
        end
      end
    join
  endtask

  // B is 512, so rule 5 binds long before rule 4. Once the scale window is
  // full, the spectra are cut to 3 and 4 beats in turn, then to 3 beats
  // only. Each trigger reads six spectra from the start of the oldest block
  // that rule 5 would keep at the last DONE read with a margin of two
  // spectra. At these lengths the slice starts the block eight later, which
  // rewrites that block's scale slot, within a few tens of cycles, so such a
  // beat must go out as missing unless it is read before the rewrite.
  task automatic test_window_margin();
    int code[256];
    int triggers;
    watchdog_cycles = 100000;
    fill_codes(code, 6);
    set_depths(code);
    for (int i = 0; i < 4; i++) write_entry(0, i, i, 0, 6);
    end_page(0, 4);
    ingest_run();
    start_capture(8);
    levels_cycling = 1;
    fork
      cycle_levels();
    join_none
    wait_done(260);

    cut_with_triggers(600, TRIGGER_BLOCK_EDGE, triggers);
    levels_cycling = 0;
    $display("window margin: %0d triggers at the oldest block over 1200 short spectra", triggers);

    stop_checked();
  endtask

  // The depth table keeps its reset value (4 bits, B 8192, N 31), so rule 4
  // binds. Channels 0 to 3 carry random samples, so a ring word rewritten by
  // spectrum s + 32 reads back as wrong data for spectrum s. Once the ring
  // has wrapped, the spectra are cut to 3 and 4 beats in turn and then to 3
  // beats, so the count steps every three or four cycles and each spectrum
  // writes only the first word of its slot, which holds channels 0 to 3.
  //
  // The count moves on by several spectra between the DONE read and the
  // first issue, and faster than a trigger reads spectra (one in four
  // cycles), so the entries start 13 spectra past the trigger's count. Each
  // trigger then crosses the edge of the window within its 64 spectra.
  task automatic test_window_ring();
    int triggers;
    watchdog_cycles = 100000;
    for (int c = 0; c < 4; c++) signal_of[c] = SIGNAL_RANDOM;
    for (int i = 0; i < 8; i++) write_entry(0, i, i % 4, 13 + 8 * i, 8);
    end_page(0, 8);
    ingest_run();
    start_capture(8);
    wait_done(40);

    cut_with_triggers(600, TRIGGER_RING_EDGE, triggers);
    $display("window ring: %0d triggers at the ring edge over 1200 short spectra", triggers);

    stop_checked();
  endtask

  // Ring write queue under short spectra

  // Depth tables whose spectrum length is not a multiple of 128 bits, so
  // that successive spectra start at different offsets within a word:
  // B 8160 (channel 255 at 0), B 8096 (channels 253 to 255 at 0), B 8128
  // (channels 0 and 1 at 2 and 1 bits, channel 255 at 0), and a random table
  // with channels 0 to 3 at 4 bits.
  function automatic int queue_codes(output int code[256], input int kind);
    tbc_layout layout;
    layout = new();
    do begin
      fill_codes(code, (kind == 3) ? 4 : 7);
      if (kind == 1) begin
        code[253] = 0;
        code[254] = 0;
      end
      if (kind == 2) begin
        code[0] = 2;
        code[1] = 1;
      end
      if (kind == 3)
        for (int c = 0; c < 4; c++) code[c] = 3;
      for (int c = 0; c < 256; c++) layout.code[c] = code[c];
      layout.compute();
    end while (layout.spectrum_bits % 128 == 0);
    return layout.spectrum_bits;
  endfunction

  // Spectra of 3 beats starting at different offsets within a word put up
  // to three words into the bank write queue in four cycles, while the reads
  // of channels 0 to 2 hold the banks. The packer's assertion checks the
  // queue, and the model the records read back.
  task automatic test_write_queue();
    int code[256];
    int bits;
    int triggers;
    longint read_before;
    watchdog_cycles = 100000;
    ingest_run();

    for (int kind = 0; kind < 4; kind++) begin
      bits = queue_codes(code, kind);
      set_depths(code);
      for (int i = 0; i < 4; i++) write_entry(0, i, i % 3, 7 * i, 6);
      end_page(0, 4);
      read_before = m.read_beats;
      start_capture(8);
      wait_done(2);

      cut_with_triggers(600, TRIGGER_FOLLOW, triggers);
      wait_drain();
      $display("write queue: B %0d, %0d triggers, %0d beats read over 1200 short spectra",
               bits, triggers, m.read_beats - read_before);

      check_counters();
      stop_capture();
    end

    clear_checked();
  endtask

  // Window edges with full spectra

  // Every read beat since keep_beats was set, in order, must be of the
  // spectra first to last, four slices each.
  task automatic check_kept_spectra(input string what, input int first, input int last);
    if (kept_beat.size() != 4 * (last - first + 1))
      fail($sformatf("%s: %0d beats read, expected spectra %0d to %0d", what, kept_beat.size(), first, last));
    foreach (kept_beat[b])
      if (int'(kept_beat[b].spectrum) != first + b / 4)
        fail($sformatf("%s: spectrum %0d read, expected %0d", what, kept_beat[b].spectrum, first + b / 4));
  endtask

  // A capture that stops its streams in mid-spectrum once DONE reaches count
  task automatic capture_paused_at(input int count, input string what);
    start_capture(8);
    wait_done(count);
    ingest_stop_at(next_at_channel(100));
    settle_done();
    if (done_now() != count) fail($sformatf("bench: %s count not at %0d", what, count));
    reg_check(ADDR_DONE);
  endtask

  // Missing beats since seen, four slices a spectrum, and the spectra read
  task automatic check_edge(input string what, input longint seen, input int missing,
                            input int first, input int last);
    if (missing_seen != seen + 4 * missing)
      fail($sformatf("%s: %0d beats missing, expected %0d spectra", what, missing_seen - seen, missing));
    check_kept_spectra(what, first, last);
  endtask

  task automatic stop_keeping();
    keep_beats = 0;
    kept_beat.delete();
    kept_data.delete();
  endtask

  // The streams pause in mid-spectrum with full spectra, so the writer is
  // in spectrum D, and rules 4 and 5 keep every spectrum from D + 2 - N
  // and from block ((D + 2) >> 5) - 7 on.
  task automatic test_window_full();
    int code[256];
    longint seen;
    longint seen_beats;
    watchdog_cycles = 150000;

    // Rule 4 at B 8192 (N 31), D 39: spectra 3 to 9 missing, 10 to 38
    // read, and 39 waits for the streams.
    write_entry(0, 0, 251, 0, 37);
    end_page(0, 1);
    ingest_run();
    capture_paused_at(39, "ring edge");

    seen = missing_seen;
    seen_beats = beats_seen;
    keep_beats = 1;
    send_trigger(3, 0);
    while (beats_seen < seen_beats + 4 * 36) @(negedge clk);
    expect_output_stalled(600);
    check_edge("ring edge", seen, 7, 10, 38);

    ingest_run();
    wait_drain();
    check_edge("ring edge, streams moving", seen, 7, 10, 39);
    stop_keeping();
    check_counters();
    stop_capture();

    // Rule 5 at B 512 (N 511), D 317: D + 2 is in block 9, so block 1 is
    // missing and spectra 64 to 316 are read.
    fill_codes(code, 6);
    set_depths(code);
    write_entry(1, 0, 4, 0, 261);
    end_page(1, 1);
    capture_paused_at(317, "block edge");

    seen = missing_seen;
    keep_beats = 1;
    send_trigger(56, 1);
    wait_drain();
    check_edge("block edge", seen, 8, 64, 316);
    stop_keeping();

    ingest_run();
    check_counters();
    stop_capture();
  endtask

  // Output back pressure during long entries

  task automatic test_backpressure();
    int code[256];
    watchdog_cycles = 100000;
    fill_codes(code, 4);
    set_depths(code);
    random_pages(6, 12, 12);
    ingest_run(8);
    start_capture(4 + random_below(8));
    wait_done(30);
    for (int phase = 0; phase < 6; phase++) begin
      case ((phase + seed) % 4)
        0: begin
          ready_mode = 1;
          ready_percent = 50;
        end
        1: ready_mode = 3;
        2: begin
          ready_mode = 1;
          ready_percent = 90;
        end
        default: begin
          ready_mode = 1;
          ready_percent = 20;
        end
      endcase
      feed_triggers(1500, 24, 8);
    end
    ready_mode = 0;
    wait_drain();
    check_counters();
    $display("backpressure: %0d beats read, %0d missing, %0d zero", m.read_beats, m.missing_beats,
             m.zero_beats);
  endtask

  // Register access and every error response

  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] word;
    int code[256];
    bit [15:0] read_only[7];
    bit [15:0] unmapped[9];
    watchdog_cycles = 800000;
    ready_chance = 60;
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_SPECTRUM_BITS, ADDR_DONE, ADDR_MISSING, ADDR_TRIGGERS,
                  ADDR_EPOCH};
    unmapped = '{16'h0024, 16'h0040, 16'h00fc, 16'h0140, 16'h0400, 16'h07fc, 16'h1000, 16'h8000,
                 16'hfffc};

    expect_read(ADDR_ID, RESP_OKAY);
    expect_read(ADDR_CTRL, RESP_OKAY);
    set_ctrl(0, 5);
    reg_check(ADDR_CTRL);
    expect_write(ADDR_CTRL, 32'h0000_0031, 4'h1, RESP_SLVERR);
    expect_write(ADDR_CTRL, 32'h0000_00f1, 4'h0, RESP_SLVERR);
    expect_write(ADDR_CTRL, 32'h0000_00f1, 4'he, RESP_SLVERR);
    reg_check(ADDR_CTRL);
    foreach (read_only[i]) begin
      expect_write(read_only[i], 32'hffff_ffff, 4'hf, RESP_SLVERR);
      reg_check(read_only[i], 1);
    end
    foreach (unmapped[i]) begin
      expect_write(unmapped[i], 32'h1234_5678, 4'hf, RESP_SLVERR);
      expect_read(unmapped[i], RESP_SLVERR);
    end
    check_counters();

    // depth table
    fill_codes(code, 4);
    set_depths(code);
    for (int k = 0; k < 16; k++) reg_check(ADDR_DEPTH + 16'(4 * k));
    expect_write(ADDR_DEPTH + 8, 32'h0, 4'h3, RESP_SLVERR);
    reg_check(ADDR_DEPTH + 8);

    // table staging: a high word pairs with the last low word written
    expect_write(ADDR_TABLE + 8 * 10, 32'h1111_0a0a, 4'hf, RESP_OKAY);
    expect_write(ADDR_TABLE + 8 * 11, 32'h2222_0b0b, 4'hf, RESP_OKAY);
    expect_write(ADDR_TABLE + 8 * 10 + 4, 32'h0033_0001, 4'hf, RESP_OKAY);
    expect_write(ADDR_TABLE + 8 * 12 + 4, 32'h0044_0002, 4'hf, RESP_OKAY);
    expect_write(ADDR_TABLE + 8 * 13, 32'h5555_0d0d, 4'h7, RESP_SLVERR);
    expect_write(ADDR_TABLE + 8 * 13 + 4, 32'h0066_0003, 4'hf, RESP_OKAY);
    expect_write(ADDR_TABLE + 8 * 14 + 4, 32'h0077_0004, 4'h3, RESP_SLVERR);
    for (int i = 10; i < 14; i++) begin
      if (m.table_written[i]) begin
        reg_check(ADDR_TABLE + 16'(8 * i));
        reg_check(ADDR_TABLE + 16'(8 * i + 4));
      end
    end
    if (m.table_entry[10] != 64'h0033_0001_2222_0b0b || m.table_entry[13] != 64'h0066_0003_2222_0b0b)
      fail("bench staging mirror");

    // a read and a write waiting together: the write goes first
    write_and_read(ADDR_CTRL, 32'h0000_0090, data);
    if (data[7:4] != 4'h9) fail($sformatf("read beside a write of CTRL returned %h", data));
    word = 32'h9c6a_53f0;
    write_and_read(ADDR_DEPTH + 12, word, data);
    if (data != word) fail($sformatf("read beside a write of DEPTH returned %h", data));

    // sticky alignment error and its clear
    ingest_run();
    wait_cycles(600);
    ingest_stop_at(next_at_channel(100));
    beat_next[2] += 10;
    ingest_run();
    wait_cycles(600);
    ingest_stop_at(next_at_channel(100));
    if (!m.align_error) fail("bench: no alignment error made");
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS_CLEAR, 32'h0000_0001);
    reg_check(ADDR_STATUS);
    reg_write(ADDR_STATUS_CLEAR, 32'h0000_0002);
    reg_check(ADDR_STATUS);
    if (m.align_error) fail("bench: alignment error not cleared");

    // depth writes are refused from the capture request on
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8; i++) write_entry(p, i, 8 * i + p, 0, 4);
      end_page(p, 8);
    end
    ingest_stop_at(next_at_channel(64));
    set_ctrl(1, 7);
    wait_cycles(30);
    expect_write(ADDR_DEPTH, 32'h0, 4'hf, RESP_SLVERR);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_DEPTH);
    reg_check(ADDR_EPOCH);
    wait_cycles(CAPTURE_SETTLE_CYCLES);
    ingest_run();
    wait_done(6);
    expect_write(ADDR_DEPTH + 4, 32'h0, 4'hf, RESP_SLVERR);
    reg_check(ADDR_DEPTH + 4);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_DONE);
    reg_check(ADDR_SPECTRUM_BITS);
    send_trigger(1, 0);
    send_trigger(2, 1);
    send_trigger(done_now(), 2);
    check_counters();

    // a page that starts with length 0 sends nothing, and is still counted
    end_page(3, 0);
    send_trigger(2, 3);
    send_trigger(3, 0);
    check_counters();
    stop_capture();
    reg_check(ADDR_STATUS);
    reg_check(ADDR_DONE);
    expect_write(ADDR_DEPTH + 4, 32'hffff_ffff, 4'hf, RESP_OKAY);
    reg_check(ADDR_DEPTH + 4);

    // core resources during a core reset; the AXI domain keeps working
    set_ctrl(0, 3);
    @(negedge clk);
    core_reset_begin();
    wait_cycles(RESET_REACH_CYCLES + 2);
    foreach (read_only[i]) if (read_only[i] != ADDR_ID) expect_read(read_only[i], RESP_SLVERR);
    expect_read(ADDR_DEPTH + 20, RESP_SLVERR);
    expect_read(ADDR_TABLE + 8 * 3, RESP_SLVERR);
    expect_read(ADDR_TABLE + 8 * 3 + 4, RESP_SLVERR);
    expect_write(ADDR_DEPTH + 20, 32'h0, 4'hf, RESP_SLVERR);
    expect_write(ADDR_TABLE + 8 * 3 + 4, 32'h0, 4'hf, RESP_SLVERR);
    expect_write(ADDR_STATUS_CLEAR, 32'h2, 4'hf, RESP_SLVERR);
    expect_read(ADDR_ID, RESP_OKAY);
    expect_read(ADDR_CTRL, RESP_OKAY);
    set_ctrl(0, 11);
    reg_check(ADDR_CTRL);
    core_reset_end();
    wait_cycles(16);
    for (int k = 0; k < 16; k++) reg_check(ADDR_DEPTH + 16'(4 * k));
    check_counters();

    epoch_sweep();
    long_count();
  endtask

  // Epoch bits. From epoch 0 after a core reset, a trigger is held at the
  // output across 2^b capture requests, so that its epoch differs from the
  // current one in bit b alone. Its last beats issue only once the new ring
  // holds their spectrum, and they must go out as missing. Requests that are
  // abandoned before the start count too, the first of them after the length
  // is known. The sweep ends at epoch 255.
  task automatic epoch_sweep();
    for (int i = 0; i < 9; i++) write_entry(0, i, 16 * i + 5, 0, 1);
    end_page(0, 9);
    for (int b = 0; b < 8; b++) begin
      ready_mode = 2;
      send_trigger(0, 0);
      while (trig_tvalid || trigger_queue.size() > 0) @(negedge clk);
      wait_cycles(100);
      if (m.ctrl_capture) stop_capture();
      ingest_stop_at(next_at_channel(64));
      for (int r = 1; r < (1 << b); r++) begin
        set_ctrl(1, 6);
        if (b == 1) wait_cycles(CAPTURE_SETTLE_CYCLES);
        set_ctrl(0, 6);
        wait_capture_end();
      end
      start_capture(6);
      wait_done(2);
      ready_mode = 0;
      wait_drain();
    end
    reg_check(ADDR_EPOCH);
    if (m.epoch != 255) fail("bench: epoch sweep did not end at 255");
    stop_capture();
  endtask

  // A capture at B = 32 whose count passes 2^16, read through DONE and
  // triggers. Its request takes the epoch from 255 to 1. For most of it
  // every stream starts a spectrum on every third beat, which cuts the one
  // under way short. The slices count each as complete, so the count moves
  // once in three cycles instead of once in 256.
  task automatic long_count();
    int code[256];
    int target;
    fill_codes(code, 5);
    set_depths(code);
    write_entry(1, 0, 7, 0, 2);
    write_entry(1, 1, 200, 0, 2);
    end_page(1, 2);
    start_capture(9);
    if (m.epoch != 1) fail("bench: epoch did not skip 0");
    reg_check(ADDR_EPOCH);
    wait_done(3);
    send_trigger(1, 1);
    wait_drain();

    user_period = 3;
    for (int k = 1; k <= 4; k++) begin
      wait_done(512 * k + 8);
      reg_check(ADDR_DONE);
    end
    wait_done(65536 - 8);
    reg_check(ADDR_DONE);
    wait_done(65536 + 8);
    reg_check(ADDR_DONE);
    user_period = 256;

    // whole spectra again, read in the next block, whose first spectrum is whole
    target = 32 * (done_now() / 32 + 1) + 6;
    wait_done(target);
    send_trigger(done_now() - 4, 1);
    check_counters();
    stop_capture();
    reg_write(ADDR_STATUS_CLEAR, 32'h0000_0002);
  endtask

  // Resets: random start, each alone in mid-traffic, both, and at every
  // cycle of a transfer between the clocks

  task automatic transfer_resets();
    int resp;
    bit [31:0] data;
    bit [31:0] word;
    int epoch_before;
    bit [31:0] depth_before;
    for (int kind = 0; kind < 3; kind++)
      for (int op = 0; op < 4; op++)
        for (int k = 0; k < 20; k++) begin
          int index;
          int entry;
          index = (k + 5 * op) % 16;
          entry = 64 * (k % 4) + k % 5;
          word = random32();
          epoch_before = m.epoch;
          for (int i = 0; i < 16; i++) depth_before[2 * i +: 2] = 2'(m.depth_table.code[16 * index + i]);
          resp = RESP_ABORTED;
          fork
            begin
              case (op)
                0: raw_write(ADDR_DEPTH + 16'(4 * index), word, resp);
                1: raw_read(ADDR_EPOCH, data, resp);
                2: raw_write(ADDR_CTRL, 32'h0000_0051, resp);
                default: raw_read(ADDR_TABLE + 16'(8 * entry + 4), data, resp);
              endcase
            end
            begin
              @(negedge clk);
              while (!(s_axil_awvalid || s_axil_arvalid)) @(negedge clk);
              wait_cycles(k);
              if (kind != 1) core_reset_begin();
              if (kind != 0) axi_reset_begin();
              wait_cycles(RESET_CYCLES);
              if (kind != 1) core_reset_end();
              if (kind != 0) axi_reset_end();
            end
          join

          // An access in the first cycle after the reset ends. After a table
          // read cut by an AXI reset, the next table read must get its own entry.
          if (kind == 0) reg_check(ADDR_EPOCH);
          else if (op == 3) reg_check(ADDR_TABLE + 16'(8 * (64 * ((k + 1) % 4) + (k + 2) % 5)));
          else reg_check(ADDR_CTRL);

          if (kind == 0 && resp == RESP_ABORTED) fail("access lost in a core reset");
          if (kind == 0 && op == 1 && resp == RESP_OKAY && data > 32'(epoch_before + 1))
            fail("EPOCH read across a core reset");
          if (op == 3 && resp == RESP_OKAY && data != m.table_entry[entry][63:32])
            fail($sformatf("table read across a reset returned %h, expected %h", data,
                           m.table_entry[entry][63:32]));
          wait_cycles(40);

          // state after the reset
          if (op == 0) begin
            bit [31:0] base;
            int write_resp;
            write_resp = resp;
            base = (kind == 1) ? depth_before : 32'hffff_ffff;
            raw_read(ADDR_DEPTH + 16'(4 * index), data, resp);
            if (resp != RESP_OKAY) fail("DEPTH read after a reset");
            if (data == word && data != base) begin
              if (write_resp == RESP_SLVERR) fail("DEPTH write with SLVERR took effect");
              m.depth_write(index, word);
            end else if (data != base) begin
              fail($sformatf("DEPTH after a reset in a write reads %h, neither %h nor %h", data, base,
                             word));
            end
          end
          if (op == 2 && kind == 1) begin
            wait_capture_end();
            raw_read(ADDR_EPOCH, data, resp);
            if (resp != RESP_OKAY) fail("EPOCH read after an AXI reset");
            if (data == 32'(m.epoch - 1) && m.epoch == epoch_before + 1) m.drop_last_request();
          end
          if (op == 2 && kind == 0) begin
            // CTRL kept its capture bit, so the core requests a capture again
            wait_cycles(40);
            reg_check(ADDR_EPOCH);
            set_ctrl(0, 5);
            wait_capture_end();
          end
          for (int i = 0; i < 16; i++) reg_check(ADDR_DEPTH + 16'(4 * i));
          reg_check(ADDR_EPOCH);
          reg_check(ADDR_STATUS);
          reg_check(ADDR_CTRL);
          if (m.ctrl_capture) begin
            set_ctrl(0, 5);
            wait_capture_end();
          end
        end
  endtask

  task automatic test_resets();
    int code[256];
    watchdog_cycles = 300000;
    ready_chance = 70;

    // random start state, then both resets together at the minimum length
    fill_codes(code, 4);
    set_depths(code);
    random_pages(4, 2, 10);
    ingest_run(8);
    start_capture(random_below(16));
    ready_mode = 3;
    wait_done(8);
    feed_triggers(500 + random_below(2000), 6, 4);
    trigger_queue.delete();
    @(negedge clk);
    core_reset_begin();
    axi_reset_begin();
    wait_cycles(RESET_CYCLES);
    send_trigger(0, 1);
    core_reset_end();
    axi_reset_end();
    reg_check(ADDR_EPOCH);
    ready_mode = 0;
    wait_drain();
    wait_cycles(600);
    reg_check(ADDR_CTRL);
    for (int k = 0; k < 16; k++) reg_check(ADDR_DEPTH + 16'(4 * k));
    check_counters();
    if (m.align_error) reg_write(ADDR_STATUS_CLEAR, 32'h2);
    $display("resets: random start done at cycle %0d", cycle);

    // core reset alone in mid-traffic, with the capture bit still set
    set_depths(code);
    random_pages(4, 2, 10);
    start_capture(random_below(16));
    wait_done(6);
    ready_mode = 3;
    feed_triggers(600, 6, 4);
    while (trig_tvalid || trigger_queue.size() > 0) @(negedge clk);
    if (random_below(2) == 0) wait_stream_channel(20, 70);
    else wait_stream_channel(170, 220);
    core_reset_begin();
    freeze_streams();
    wait_cycles(RESET_CYCLES);
    core_reset_end();
    reg_check(ADDR_EPOCH);
    ready_mode = 0;
    wait_drain();
    wait_cycles(CAPTURE_SETTLE_CYCLES);
    ingest_run();
    wait_done(6);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_EPOCH);
    reg_check(ADDR_DONE);
    reg_check(ADDR_SPECTRUM_BITS);
    if (m.align_error) reg_write(ADDR_STATUS_CLEAR, 32'h2);
    random_pages(4, 2, 10);
    feed_triggers(1500, 6, 4);
    check_counters();
    $display("resets: core reset in traffic done at cycle %0d", cycle);

    // AXI reset alone in mid-traffic, at each divider phase
    for (int phase = 0; phase < 2; phase++) begin
      if (!m.ctrl_capture) start_capture(random_below(16));
      wait_done(done_now() + 3);
      ready_mode = 1;
      ready_percent = 60;
      send_trigger(done_now() - 6, random_below(4));
      wait_stream_channel(8, 30);
      while (axi_phase != phase[0]) @(negedge clk);
      axi_reset_begin();
      wait_cycles(RESET_CYCLES);
      axi_reset_end();
      reg_check(ADDR_CTRL);
      feed_triggers(400, 6, 4);
      wait_capture_end();
      ready_mode = 0;
      check_counters();
    end
    $display("resets: AXI resets in traffic done at cycle %0d", cycle);

    // both together in mid-traffic; a trigger waits at the port as they end
    start_capture(random_below(16));
    wait_done(done_now() + 4);
    ready_mode = 3;
    send_trigger(done_now() - 4, 0);
    wait_cycles(100);
    @(negedge clk);
    core_reset_begin();
    axi_reset_begin();
    wait_cycles(RESET_CYCLES);
    send_trigger(7, 2);
    core_reset_end();
    axi_reset_end();
    reg_check(ADDR_EPOCH);
    ready_mode = 0;
    wait_drain();
    wait_cycles(600);
    check_counters();
    if (m.align_error) reg_write(ADDR_STATUS_CLEAR, 32'h2);
    $display("resets: both in traffic done at cycle %0d", cycle);

    // each cycle of a transfer between clk and clk_axi, streams held
    ingest_stop_at(next_at_channel(64));
    ready_chance = 100;
    transfer_resets();
    $display("resets: transfers done at cycle %0d", cycle);

    // core reset with traffic stalled clears every register
    ingest_stop_at(next_at_channel(0));
    wait_cycles(100);
    core_reset();
    wait_cycles(20);
    for (int k = 0; k < 16; k++) reg_check(ADDR_DEPTH + 16'(4 * k));
    check_counters();
    set_depths(code);
    random_pages(4, 2, 10);
    start_capture(random_below(16));
    wait_done(5);
    feed_triggers(1000, 5, 4);
    check_counters();
    stop_capture();
    reg_check(ADDR_STATUS);
  endtask

  // Design review cases R1 to R5 (R4 is also the backpressure test, R6 and
  // R7 the scales test)

  task automatic test_review();
    int code[256];
    int d;
    longint seen;
    watchdog_cycles = 160000;

    // R1: capture stops after a spectrum that ends mid-word
    fill_codes(code, 7);
    set_depths(code);
    write_entry(0, 0, 253, 0, 1);
    write_entry(0, 1, 254, 0, 1);
    write_entry(0, 2, 255, 0, 1);
    write_entry(0, 3, 0, 0, 1);
    end_page(0, 4);
    ingest_run();
    wait_cycles(300);
    start_capture(8);
    wait_done(9);
    stop_capture();
    d = done_now();
    send_trigger(d - 1, 0);
    wait_drain();

    // R1: the newest spectrum, with depth-0 channels after it, read as it completes
    for (int c = 0; c < 256; c++) code[c] = (c < 199) ? 3 : 0;
    set_depths(code);
    write_entry(1, 0, 197, 0, 1);
    write_entry(1, 1, 198, 0, 1);
    write_entry(1, 2, 199, 0, 1);
    end_page(1, 3);
    write_entry(2, 0, 10, -25, 32);
    end_page(2, 1);
    write_entry(3, 0, 20, 0, 10);
    end_page(3, 1);
    start_capture(8);
    wait_done(4);
    for (int i = 0; i < 4; i++) begin
      send_trigger(done_now(), 1);
      wait_drain();
    end

    // R2: the capture stops while a trigger waits on later spectra
    wait_done(30);
    d = done_now();
    seen = beats_seen;
    send_trigger(d, 2);
    while (beats_seen < seen + 100) @(negedge clk);
    stop_capture();
    wait_drain();

    // R2: restart while a trigger is held; the new ring holds its spectra
    d = done_now();
    ready_mode = 2;
    send_trigger(d - 28, 3);
    wait_cycles(200);
    start_capture(8);
    wait_done(d - 16);
    ready_mode = 0;
    wait_drain();

    // R2: count 10 and offset -15 reach before the capture start
    write_entry(3, 0, 12, -15, 10);
    end_page(3, 1);
    seen = missing_seen;
    send_trigger(10, 3);
    wait_drain();
    if (missing_seen != seen + 20) fail("R2: spectra -5 to -1 not all missing");
    check_counters();

    // R3: AXI reset in mid-spectrum during the capture
    wait_stream_channel(36, 44);
    axi_reset();
    reg_check(ADDR_CTRL);
    wait_capture_end();
    d = done_now();
    send_trigger(d - 1, 1);
    for (int k = 0; k < 16; k++) reg_check(ADDR_DEPTH + 16'(4 * k));
    check_counters();

    // R3: depth write and restart during the closing spectrum. The restart
    // asks for another initial scale while the old capture still drains, and
    // the scale is written once more before the drain ends. The first block
    // of the new ring must use the scale that CTRL holds at step 1 of the
    // start, after the drain.
    start_capture(7);
    wait_done(5);
    wait_stream_channel(4, 24);
    set_ctrl(0, 7);
    expect_write(ADDR_DEPTH, 32'h0, 4'hf, RESP_SLVERR);
    if (m.current().ended) fail("bench: restart comes after the drain");
    set_ctrl(1, 2);
    set_ctrl(1, 12);
    if (m.current().req_known) fail("bench: second scale write comes after the drain");
    ingest_stop_at((beat_next[0] / 256 + 1) * 256 + 64);
    wait_cycles(CAPTURE_SETTLE_CYCLES);
    ingest_run();
    wait_done(4);
    reg_check(ADDR_DEPTH);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_CTRL);
    send_trigger(1, 1);
    send_trigger(done_now(), 1);
    check_counters();
    stop_capture();

    // R5: core reset alone during an AXI read
    @(negedge clk);
    core_reset_begin();
    reg_check(ADDR_DONE);
    while (cycle < core_reset_from + RESET_REACH_CYCLES) @(negedge clk);
    expect_read(ADDR_ID, RESP_OKAY);
    expect_read(ADDR_DONE, RESP_SLVERR);
    expect_read(ADDR_MISSING, RESP_SLVERR);
    core_reset_end();
    reg_check(ADDR_EPOCH);
    wait_cycles(20);
    check_counters();

    // R5: AXI reset alone at each divider phase, then an access at once
    for (int phase = 0; phase < 2; phase++) begin
      while (axi_phase != phase[0]) @(negedge clk);
      axi_reset_begin();
      wait_cycles(RESET_CYCLES);
      axi_reset_end();
      reg_write(ADDR_CTRL, 32'h0000_00a0);
      reg_check(ADDR_CTRL);
      reg_check(ADDR_EPOCH);
    end
  endtask

  // Short spectra

  // Cut spectrum s of the running capture to the given number of beats on
  // every stream. The next beat starts spectrum s + 1 with tuser.
  task automatic cut_spectrum(input int s, input int beats);
    longint base;
    base = (m.current().first_input[0] - 1 + s) * 256;
    if (beat_next[0] > base + beats) fail($sformatf("spectrum %0d passed before its cut", s));
    skip_from = base + beats;
    skip_to = base + 256;
    for (int n = 0; n < 4; n++)
      while (beat_next[n] < skip_to) @(negedge clk);
    skip_from = -1;
  endtask

  task automatic test_short_spectra();
    watchdog_cycles = 120000;
    for (int c = 0; c < 256; c++) signal_of[c] = SIGNAL_LEVELS;
    for (int j = 0; j < 4; j++) write_entry(0, j, j, 0, 9);
    end_page(0, 4);
    for (int j = 0; j < 10; j++) write_entry(1, j, j, 0, 2);
    end_page(1, 10);
    for (int j = 0; j < 3; j++) write_entry(2, j, j, 0, 2);
    end_page(2, 3);
    for (int j = 0; j < 4; j++) write_entry(3, j, 8 + j, 0, 1);
    end_page(3, 4);
    start_capture(3);

    // Each trigger waits for its spectra and reads them as they complete.
    send_trigger(32, 0);
    send_trigger(64, 1);
    send_trigger(96, 2);
    send_trigger(129, 3);

    // The last spectrum of block 0 and the first of block 1 at 8 beats, so
    // channels 0 to 7 come back in the cycle in which their word is written.
    cut_spectrum(31, 8);
    cut_spectrum(32, 8);

    // Cuts of 3 to 7 beats inside block 1, one forwarding distance each. The
    // picks for block 2 hang on every update.
    cut_spectrum(42, 3);
    cut_spectrum(46, 4);
    cut_spectrum(50, 5);
    cut_spectrum(54, 6);
    cut_spectrum(58, 7);

    // Block 3 begins 6 beats after a cut last spectrum, so channels 0 to 5
    // come back 6 cycles after their picks. Its first spectrum then leaves
    // scale group 0 short, and three more 3-beat spectra run back to back.
    cut_spectrum(95, 6);
    cut_spectrum(96, 3);
    cut_spectrum(100, 3);
    cut_spectrum(101, 3);
    cut_spectrum(102, 3);

    // Block 4 begins 3 beats after a cut last spectrum, so channels 0 to 2
    // use picks made 3 cycles before. Its first spectrum ends at channel 7,
    // so channels 8 and later are first reached in spectrum 129.
    cut_spectrum(127, 3);
    cut_spectrum(128, 8);

    wait_drain();
    stop_capture();
    clear_checked();
  endtask

  // Scale picks at a cut block end

  // Output of one component of a SIGNAL_BLOCKS input at 4 bits, worked out
  // from the requantizer and the reconstruction: level 0 is full scale (127),
  // level 1 one step and level 2 zero.
  function automatic bit level_output(int level, int scale, int value);
    if (level == 0 && scale == 0) return value == 14336 || value == -14336;
    if (level == 0 && scale == 15) return value == 169 || value == -170;
    if (level == 1 && scale == 12) return value == 160 || value == -96;
    if (level == 1 && scale == 15) return value == 124 || value == -125;
    if (level == 2 && scale == 15) return value == 11;
    return 0;
  endfunction

  // Block 0 of each capture runs at initial scale 15 and picks 0, 12 or 15
  // by level (full scale sums to about 2^20, one step to 64, which is T(12)).
  // Its last spectrum is cut to 3, 4 or 5 beats, so the channels that it
  // reaches come back in spectrum 32 that many cycles after their visit,
  // and spectrum 32 is full or cut to the same length. Those channels must
  // use the pick for all of block 1, and the others keep scale 15.
  task automatic test_scale_pick();
    int lengths[6][2] = '{'{5, 256}, '{5, 5}, '{4, 256}, '{4, 4}, '{3, 256}, '{3, 3}};
    int picks[3] = '{0, 12, 15};
    int cut;
    int level;
    int want;
    int n;
    int c;
    watchdog_cycles = 60000;
    for (int j = 0; j < 256; j++) signal_of[j] = SIGNAL_BLOCKS;
    for (int j = 0; j < 6; j++) write_entry(0, j, j, 0, 9);
    end_page(0, 6);
    ingest_run();

    foreach (lengths[i]) begin
      cut = lengths[i][0];
      start_capture(15);

      // Spectra of 16 beats around the two under test keep the run short.
      for (int s = 1; s < 31; s++) cut_spectrum(s, 16);
      cut_spectrum(31, cut);
      if (lengths[i][1] < 256) cut_spectrum(32, lengths[i][1]);
      for (int s = 33; s < 41; s++) cut_spectrum(s, 16);
      wait_done(41);

      // scales of block 1 in the model
      for (n = 0; n < 4; n++)
        for (c = 0; c < 6; c++)
          for (int k = 0; k < 4; k++) begin
            want = (c < cut) ? picks[(c + k + n) % 3] : 15;
            if (m.used_scale(n, c, k) != want)
              fail($sformatf("scale pick: cut %0d, slice %0d channel %0d input %0d uses scale %0d in block 1, expected %0d",
                             cut, n, c, k, m.used_scale(n, c, k), want));
          end

      // spectra 32 to 40 read back
      keep_beats = 1;
      send_trigger(32, 0);
      wait_drain();
      keep_beats = 0;
      if (kept_beat.size() != 6 * 9 * 4)
        fail($sformatf("scale pick: %0d beats read back, expected %0d", kept_beat.size(), 6 * 9 * 4));
      foreach (kept_beat[b]) begin
        n = kept_beat[b].slice;
        c = kept_beat[b].channel;
        // A cut spectrum 32 leaves the old ring contents in the records of the
        // channels it did not reach.
        if (kept_beat[b].spectrum == 32 && c >= lengths[i][1]) continue;
        for (int k = 0; k < 4; k++) begin
          level = (c + k + n) % 3;
          want = (c < cut) ? picks[level] : 15;
          for (int part = 0; part < 2; part++)
            if (!level_output(level, want, int'($signed(kept_data[b][32 * k + 16 * part +: 16]))))
              fail($sformatf("scale pick: cut %0d, spectrum %0d slice %0d channel %0d input %0d reads %0d, not level %0d at scale %0d",
                             cut, kept_beat[b].spectrum, n, c, k,
                             $signed(kept_data[b][32 * k + 16 * part +: 16]), level, want));
        end
      end
      kept_beat.delete();
      kept_data.delete();

      stop_capture();
    end
    clear_checked();
  endtask

  // Power sum restart at a channel's first update in a block

  // Every read beat since keep_beats was set must give the same I and Q on
  // every input.
  // A trigger on page from count, whose beats must all read (want_i, want_q)
  task automatic read_samples(input string what, input int count, input int page, input int beats,
                              input int want_i, input int want_q);
    int out_i;
    int out_q;
    keep_beats = 1;
    send_trigger(count, page);
    wait_drain();
    if (kept_beat.size() != beats)
      fail($sformatf("%s: %0d beats read, expected %0d", what, kept_beat.size(), beats));
    foreach (kept_beat[b])
      for (int k = 0; k < 4; k++) begin
        out_i = int'($signed(kept_data[b][32 * k +: 16]));
        out_q = int'($signed(kept_data[b][32 * k + 16 +: 16]));
        if (out_i != want_i || out_q != want_q)
          fail($sformatf("%s: channel %0d spectrum %0d slice %0d input %0d reads I %0d Q %0d, expected I %0d Q %0d",
                         what, kept_beat[b].channel, kept_beat[b].spectrum, kept_beat[b].slice, k,
                         out_i, out_q, want_i, want_q));
      end
    keep_beats = 0;
    kept_beat.delete();
    kept_data.delete();
  endtask

  // scale that the model used for channels first to last at their last update
  task automatic check_model_scale(input string what, input int first, input int last, input int want);
    for (int n = 0; n < 4; n++)
      for (int c = first; c <= last; c++)
        for (int k = 0; k < 4; k++)
          if (m.used_scale(n, c, k) != want)
            fail($sformatf("%s: model uses scale %0d on slice %0d channel %0d input %0d, expected %0d",
                           what, m.used_scale(n, c, k), n, c, k, want));
  endtask

  // Block powers are set by fixed samples on channels 36 to 47 and 200 to
  // 203. Per visit, (25, 25) adds 1250, (30, -20) 1300 and (10, 10) 200, so
  // 31 or 32 visits pick scale 2 at 1300 or 1250 and scale 5 at 200, and a
  // sum that carries 40,000 from the block before picks 2 instead of 5.
  task automatic test_power_restart();
    longint base;
    longint k;
    int lead[4];
    watchdog_cycles = 100000;
    for (int j = 0; j < 12; j++) write_entry(0, j, 36 + j, 0, 2);
    end_page(0, 12);
    for (int j = 0; j < 4; j++) write_entry(1, j, 200 + j, 0, 2);
    end_page(1, 4);
    ingest_run();

    // Spectrum 32 ends at 40 beats, so channels 40 to 47 start block 1 in
    // spectrum 33 and pick scale 5 from (10, 10). Spectra 64 and 65 carry
    // (0, -1), which reads I 362, Q -362 at scale 5.
    fix_samples(36, 47, 0, 25, 25);
    start_capture(8);
    base = m.current().first_input[0] - 1;
    fix_samples(36, 47, base + 32, 10, 10);
    fix_samples(36, 47, base + 64, 0, -1);
    cut_spectrum(32, 40);
    wait_done(66);
    check_model_scale("input A", 36, 47, 5);
    read_samples("input A", 64, 0, 12 * 2 * 4, 362, -362);

    // The last spectrum of this capture is full scale on channels 36 to 47,
    // so a sum of the next capture that does not restart picks scale 0 or 1.
    k = beat_next[0] / 256 + 1;
    fix_samples(36, 47, k, 127, -127);
    while (beat_next[0] < 256 * k + 4) @(negedge clk);
    stop_capture();

    // The streams pause at channel 100 of the spectrum before a cut one
    // during step 2, so the capture's spectrum 0 ends at 40 beats. Channels
    // 40 to 47 start block 0 in spectrum 1 and pick scale 2 from (30, -20),
    // so (22, -8) in block 1 reads I 3072, Q -1024.
    k = beat_next[0] / 256 + 2;
    fix_samples(36, 47, k, 30, -20);
    fix_samples(36, 47, k + 32, 22, -8);
    fix_samples(200, 203, k, 30, -20);
    cut_stream_spectrum(k, 40);
    lead = '{0, 0, 0, 0};
    pause_streams(256 * (k - 1) + 100, lead);
    set_ctrl(1, 15);
    wait_cycles(CAPTURE_SETTLE_CYCLES);
    ingest_run();
    wait_done(2);
    skip_from = -1;
    if (m.current().first_input[0] - 1 != k) fail("bench: input B capture did not start at the cut spectrum");
    wait_done(34);
    check_model_scale("input B", 36, 47, 2);
    read_samples("input B", 32, 0, 12 * 2 * 4, 3072, -1024);

    // The same capture, at initial scale 15, runs 40 spectra of (30, -20)
    // on channels 200 to 203, whose words then hold scale 2.
    wait_done(40);
    stop_capture();
    check_model_scale("input C, first capture", 200, 203, 2);

    // Block 0 of the next capture ends every spectrum at 100 beats, so
    // channels 200 to 203 keep initial scale 15 into block 1, where (0, 1)
    // reads I 11, Q 124.
    fix_samples(200, 203, beat_next[0] / 256 + 1, 0, 1);
    start_capture(15);
    for (int s = 0; s < 32; s++) cut_spectrum(s, 100);
    wait_done(34);
    check_model_scale("input C", 200, 203, 15);
    read_samples("input C", 32, 1, 4 * 2 * 4, 11, 124);

    stop_capture();
    clear_checked();
  endtask

  // Requests that meet at the ports

  // A table write cut by a core reset n cycles after its handshake must end
  // with SLVERR and the old entry, or with OKAY and the new one. A trigger on
  // a page of 64 short entries keeps the walker reading the table meanwhile,
  // in either phase of its reads against the write.
  task automatic table_write_cuts();
    int wrong;
    wrong = 0;
    for (int i = 0; i < 64; i++) write_entry(1, i, 4 * i + 1, 0, 1);
    for (int k = 0; k < 26; k++) begin
      int n;
      int index;
      int resp;
      int read_resp;
      bit [31:0] low;
      bit [31:0] high;
      bit [63:0] old_entry;
      bit [63:0] new_entry;
      bit [63:0] entry;
      bit good;
      n = k / 2;
      index = 192 + k;
      old_entry = {random32(), random32()};
      new_entry = {random32(), random32()};
      write_entry_raw(index, old_entry);
      expect_write(ADDR_TABLE + 16'(8 * index), new_entry[31:0], 4'hf, RESP_OKAY);
      resp = RESP_ABORTED;
      while (!axi_phase) @(negedge clk);
      wait_cycles(k % 2);
      send_trigger(0, 1);
      fork
        raw_write(ADDR_TABLE + 16'(8 * index + 4), new_entry[63:32], resp);
        begin
          while (!s_axil_awvalid) @(negedge clk);
          while (!aw_done) @(negedge clk);
          while (cycle < aw_at + n) @(negedge clk);
          core_reset_begin();
          wait_cycles(RESET_CYCLES);
          core_reset_end();
        end
      join
      wait_cycles(20);

      raw_read(ADDR_TABLE + 16'(8 * index), low, read_resp);
      if (read_resp != RESP_OKAY) fail("TABLE_LO read after a core reset");
      raw_read(ADDR_TABLE + 16'(8 * index + 4), high, read_resp);
      if (read_resp != RESP_OKAY) fail("TABLE_HI read after a core reset");
      entry = {high, low};
      good = (resp == RESP_SLVERR && entry == old_entry) || (resp == RESP_OKAY && entry == new_entry);
      if (verbose || !good)
        $display("request_edges: reset %0d cycles after TABLE_HI, walk phase %0d: response %0d, entry %h, old %h, new %h",
                 n, k % 2, resp, entry, old_entry, new_entry);
      if (!good) wrong++;
      m.table_write(index, entry);
    end
    if (wrong != 0)
      fail($sformatf("%0d table writes cut by a core reset ended neither SLVERR and old nor OKAY and new", wrong));
  endtask

  // TRIGGERS and MISSING read while triggers and missing beats pass through
  // the skid buffers. Each read must lie between the handshakes seen before
  // it was issued and after it returned. No trigger is offered during a
  // read, so TRIGGERS must hold still while triggers move on inside, and a
  // random wait moves the read against the triggers' moves.
  task automatic counts_in_flight();
    bit [31:0] data;
    bit [15:0] addr;
    longint low;
    longint high;
    int resp;
    ready_mode = 1;
    ready_percent = 60;
    for (int i = 0; i < 120; i++) begin
      if (i % 4 == 0)
        for (int k = 0; k < 3; k++) send_trigger(5, 0);
      while (trigger_queue.size() > 0 || trig_tvalid) @(negedge clk);
      addr = i[0] ? ADDR_MISSING : ADDR_TRIGGERS;
      low = i[0] ? m.missing_beats : m.triggers_accepted;
      wait_cycles(random_below(12));
      raw_read(addr, data, resp);
      high = i[0] ? m.missing_beats : m.triggers_accepted;
      if (resp != RESP_OKAY || data < low || data > high)
        fail($sformatf("register %h reads %0d in flight, expected %0d to %0d", addr, data, low, high));
    end
    ready_mode = 0;
    wait_drain();
  endtask

  task automatic test_request_edges();
    int d;
    watchdog_cycles = 60000;

    // Triggers still in the top's skid buffer at a capture request belong to
    // the capture that ran when they were taken. Every beat of theirs not
    // issued before the request goes out missing, even once the new capture
    // holds their spectrum.
    write_entry(0, 0, 185, 0, 1);
    end_page(0, 1);

    // MISSING counts a beat at its out_ handshake, not while the output skid
    // buffer still holds it. No capture was requested, so every beat is
    // missing.
    ready_mode = 2;
    send_trigger(5, 0);
    wait_cycles(200);
    reg_check(ADDR_MISSING, 1);
    ready_mode = 0;
    wait_drain();
    reg_check(ADDR_MISSING, 1);
    counts_in_flight();
    reg_check(ADDR_MISSING, 1);
    reg_check(ADDR_TRIGGERS, 1);

    ingest_run();
    wait_cycles(300);
    start_capture(8);
    wait_done(10);
    stop_capture();
    d = done_now();
    ingest_stop_at(next_at_channel(64));
    ready_mode = 2;
    for (int i = 0; i < 12; i++) send_trigger(d - 2, 0);
    wait_cycles(300);
    if (trig_tready) fail("bench: trigger port still ready with the output stalled");
    reg_check(ADDR_TRIGGERS, 1);
    set_ctrl(1, 8);
    wait_cycles(400);
    ready_mode = 0;
    wait_cycles(CAPTURE_SETTLE_CYCLES - 400);
    ingest_run();
    wait_done(d);
    wait_drain();
    check_counters();
    stop_capture();

    table_write_cuts();
  endtask

  // Triggers held in the block while 255 capture requests bring the epoch
  // round to their own (design review R42). Every beat of theirs not issued
  // before the first request goes out missing, also once the 255th request's
  // capture holds their spectra.
  task automatic test_epoch_round();
    watchdog_cycles = 200000;
    write_entry(0, 0, 92, 0, 30);
    end_page(0, 1);
    ingest_run();
    wait_cycles(300);
    start_capture(15);
    wait_done(40);
    stop_capture();
    ready_mode = 2;
    for (int i = 0; i < 6; i++) send_trigger(4, 0);
    while (trigger_queue.size() > 0 || trig_tvalid) @(negedge clk);
    ingest_stop_at(next_at_channel(20));
    for (int r = 0; r < 254; r++) begin
      set_ctrl(1, 15);
      wait_cycles(10 + random_below(41));
      set_ctrl(0, 15);
      wait_capture_end();
    end
    reg_check(ADDR_EPOCH);
    if (m.epoch != 255) fail("bench: the requests did not bring the epoch to 255");
    start_capture(7);
    if (m.epoch != 1) fail("bench: the 255th request did not bring the epoch to 1");
    wait_done(40);
    ready_mode = 0;
    wait_drain();
    stop_capture();
  endtask

  // Cut spectra

  // beat index that a stream reaches the given number of beats after index
  function automatic longint index_after(longint index, int beats);
    for (int i = 0; i < beats; i++) begin
      if (index == skip_from) index = skip_to;
      index++;
    end
    return index;
  endfunction

  // Pause the streams with stream 0 before beat index and stream n lead[n]
  // beats ahead of it.
  task automatic pause_streams(input longint index, input int lead[4]);
    int guard;
    for (int n = 0; n < 4; n++) beat_limit[n] = index_after(index, lead[n]);
    for (int n = 0; n < 4; n++) begin
      guard = 0;
      while (beat_taken[n] != beat_limit[n]) begin
        @(negedge clk);
        if (++guard > 100000) fail("stream pause not reached");
      end
    end
  endtask

  // Cut spectrum k to the given length on every stream, ahead of stream 0
  function automatic void cut_stream_spectrum(longint k, int length);
    skip_from = 256 * k + length;
    skip_to = 256 * (k + 1);
  endfunction

  // Capture stops and starts across a spectrum cut short while the streams
  // are apart, then spectra of three beats read as they come
  // A capture requested while the streams pause with stream 0 at channel 100
  // of a spectrum cut to the given length, and its first spectra read
  task automatic start_across_cut(input int length, input int lead[4]);
    longint k;
    k = beat_next[0] / 256 + 2;
    cut_stream_spectrum(k, length);
    pause_streams(256 * k + 100, lead);
    set_ctrl(1, 8);
    wait_cycles(CAPTURE_SETTLE_CYCLES);
    ingest_run();
    wait_done(4);
    send_trigger(0, 1);
    check_counters();
  endtask

  task automatic test_cut_capture();
    int code[256];
    int lead[4];
    int first;
    longint at;
    longint k;
    watchdog_cycles = 60000;

    for (int c = 0; c < 256; c++) code[c] = (c < 253) ? 3 : 0;
    set_depths(code);
    for (int i = 0; i < 3; i++) write_entry(0, i, i, 0, 60);
    end_page(0, 3);
    for (int i = 0; i < 6; i++) write_entry(1, i, 51 * i, 0, 3);
    end_page(1, 6);
    write_entry(2, 0, 0, 0, 4);
    write_entry(2, 1, 179, 0, 4);
    write_entry(2, 2, 180, 0, 4);
    write_entry(2, 3, 252, 0, 4);
    end_page(2, 4);
    lead = '{0, 32, 64, 16};
    ingest_run();
    start_capture(8);
    wait_done(3);

    // Stop across a spectrum cut at 180 beats, which stream 2 passes before
    // stream 0's channel 128. The streams pause with stream 0 at channel 100
    // and part there, to stay apart for the rest of the test.
    k = beat_next[0] / 256 + 2;
    cut_stream_spectrum(k, 180);
    pause_streams(256 * k + 100, lead);
    set_ctrl(0, 8);
    wait_cycles(100);
    ingest_run();
    wait_capture_end();
    send_trigger(done_now() - 3, 2);
    check_counters();

    // Start across the same cut, then across a cut at 150 beats, which
    // streams 1 and 2 pass first
    start_across_cut(180, lead);
    stop_capture();
    start_across_cut(150, lead);
    skip_from = -1;

    // 60 spectra of three beats at B = 8,096, channels 0 to 2 read as they
    // come, so that reads hold back the writes of their last words. The run
    // begins at a start of spectrum whose beat index is a multiple of three.
    while (beat_next[0] % 768 != 0) @(negedge clk);
    at = beat_next[0];
    user_period = 3;
    while (beat_taken[0] <= at) @(negedge clk);
    first = done_now();
    send_trigger(first, 0);
    while (beat_next[0] < at + 183) @(negedge clk);
    user_period = 256;
    clear_checked();
  endtask

  // Triggers during step 2 of a start

  // The depth table changes between two captures, and triggers are offered
  // while the second start sums it. The ones taken in step 2 wait for their
  // spectra and must read them at the new B (4,096 against 8,192 before), so
  // every entry names spectrum 1 or later, where the two layouts differ.
  task automatic test_length_hold();
    int code[256];
    tbc_capture c;
    longint sum_end;
    longint taken;
    watchdog_cycles = 40000;

    // first capture at 4 bits on every channel
    ingest_run();
    start_capture(8);
    wait_done(3);
    stop_capture();

    fill_codes(code, 8);
    set_depths(code);
    write_entry(0, 0, 7, 0, 2);
    write_entry(0, 1, 130, 0, 2);
    write_entry(0, 2, 255, 0, 2);
    end_page(0, 3);
    write_entry(1, 0, 62, 0, 1);
    write_entry(1, 1, 203, 0, 1);
    end_page(1, 2);

    ingest_stop_at(next_at_channel(64));
    set_ctrl(1, 8);
    c = m.current();
    while (!c.req_known) @(negedge clk);
    wait_cycles(CONTROL_SKEW + 20);
    taken = m.triggers_accepted;
    send_trigger(1, 0);
    send_trigger(2, 1);
    send_trigger(3, 0);

    // The two triggers that the skid buffer holds must be in before the sum
    // can have ended.
    sum_end = c.req_lo + 272;
    while (m.triggers_accepted < taken + 2) begin
      if (cycle > sum_end) fail("bench: triggers not taken during step 2");
      @(negedge clk);
    end

    wait_cycles(CAPTURE_SETTLE_CYCLES);
    ingest_run();
    wait_done(5);
    check_counters();
    stop_capture();
  endtask

  // Several tests in one run

  typedef string names_t[$];

  function automatic names_t split_names(input string names);
    names_t list;
    int from;
    from = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        list.push_back(names.substr(from, i - 1));
        from = i + 1;
      end
    return list;
  endfunction

  task automatic stimulus_defaults();
    for (int c = 0; c < 256; c++) signal_of[c] = SIGNAL_RANDOM;
    user_period = 256;
    gap_max = 0;
    gap_left = 0;
    skip_from = -1;
    out_tready = 1;
    ready_mode = 0;
    ready_percent = 100;
    burst_left = 0;
    ready_chance = 100;
    beats_seen = 0;
    missing_seen = 0;
    measure_lanes = 0;
    statistics_on = 0;
    keep_beats = 0;
    kept_beat.delete();
    kept_data.delete();
    fixed_samples.delete();
  endtask

  // The streams stop with no beat on the bus, and start again from beat 0
  // after both resets, as at power-up.
  task automatic next_test();
    wait_drain();
    if (m.beats_pending() != 0) fail("beats outstanding at the end of a test");
    freeze_streams();
    wait_cycles(4);
    for (int n = 0; n < 4; n++)
      if (ch_tvalid[n]) fail("bench: a stream still has a beat on the bus");
    both_reset();
    for (int n = 0; n < 4; n++) begin
      beat_next[n] = 0;
      beat_limit[n] = 0;
      beat_taken[n] = 0;
    end
    stimulus_defaults();
    watchdog_from = cycle;
    wait_cycles(4);
  endtask

  // Start-up and selection

  initial begin
    int errors;
    string tests[$];
    finished = 0;
    cycle = 0;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (rng == 0) rng = 1;
    signal_seed = seed * 7919;
    watchdog_cycles = 400000;
    watchdog_from = 0;
    m = new();
    errors = tbc_model_self_check();
    if (errors != 0) fail("reference model self-check");

    for (int n = 0; n < 4; n++) begin
      beat_next[n] = 0;
      beat_limit[n] = 0;
      beat_taken[n] = 0;
      beat_on_bus[n] = 0;
      beat_accepted[n] = 0;
      ch_tvalid[n] = 0;
      ch_tdata[n] = '0;
      ch_tuser[n] = 0;
    end
    stimulus_defaults();
    trig_tvalid = 0;
    trig_tdata = '0;
    trigger_accepted = 0;
    trigger_last_accept = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    axi_abort = 0;
    axi_busy = 0;
    axi_idle();
    s_axil_awaddr = 0;
    s_axil_araddr = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 4'hf;
    out_waiting = 0;
    last_trigger_seen = 0;
    measure_lanes = 0;
    lane_beats = 0;
    lane_cycles = 0;
    statistics_on = 0;
    for (int d = 0; d < 4; d++)
      for (int g = 0; g < 2; g++) begin
        stat_sum[d][g] = 0.0;
        stat_square[d][g] = 0.0;
        stat_count[d][g] = 0;
      end
    lane_trigger_beats = 0;
    trigger_first_at = 0;
    axi_phase_before = 0;
    table_stage = 0;
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    ar_done = 0;
    r_done = 0;
    core_reset_from = 0;
    core_reset_to = 0;
    axi_reset_from = 0;
    axi_reset_to = 0;

    // Both resets at their minimum length from power-up. The design's own
    // assertions wait until the reset has reached every register, since the
    // start state may be random.
    $assertoff;
    rst_n = 0;
    axil_rst_n = 0;
    core_reset_on = 1;
    axi_reset_on = 1;
    wait_cycles(RESET_CYCLES);
    rst_n = 1;
    axil_rst_n = 1;
    core_reset_on = 0;
    axi_reset_on = 0;
    core_reset_to = cycle;
    axi_reset_to = cycle;
    m.core_reset(cycle);
    wait_cycles(4);
    $asserton;

    // A run may name several tests, separated by commas, since signoff takes
    // twelve runs at most. Each test after the first starts from both
    // resets with the streams held and the stimulus at its defaults.
    tests = split_names(test_name);
    foreach (tests[i]) begin
      if (i > 0) next_test();
      case (tests[i])
        "workload": test_workload();
        "depths": test_depths();
        "scales": test_scales();
        "window": test_window();
        "blocks": test_blocks();
        "backpressure": test_backpressure();
        "registers": test_registers();
        "resets": test_resets();
        "review": test_review();
        "cut_capture": test_cut_capture();
        "short_spectra": test_short_spectra();
        "request_edges": test_request_edges();
        "epoch_round": test_epoch_round();
        "length_hold": test_length_hold();
        "scale_pick": test_scale_pick();
        "window_margin": test_window_margin();
        "window_ring": test_window_ring();
        "write_queue": test_write_queue();
        "window_full": test_window_full();
        "power_restart": test_power_restart();
        default: fail({"unknown test ", tests[i]});
      endcase
    end

    wait_drain();
    if (m.beats_pending() != 0) fail("beats outstanding at the end");
    $display("checked %0d beats (%0d read, %0d missing, %0d zero; %0d could go either way, %0d read from old ring contents) of %0d triggers in %0d cycles",
             m.read_beats + m.all_missing + m.zero_beats, m.read_beats, m.all_missing, m.zero_beats,
             m.either_beats, m.unchecked_beats, m.next_trigger_id - 1, cycle);
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
