// Gorizia-TBC reference model, transaction level
package tbc_model_pkg;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Margins for what the ports cannot show exactly. A decision that moves
  // inside one of them is accepted either way.
  localparam int DONE_LATENCY_MIN = 1;      // last beat at the port to count at the extractor
  localparam int DONE_LATENCY_MAX = 64;
  localparam int CONTROL_SKEW = 16;         // capture control and slice pulses against the port
  localparam int STEP2_CYCLES_MAX = 1000;   // depth sum and ring division
  localparam int ABANDON_CYCLES_MAX = 64;
  localparam int ISSUE_AHEAD_BEATS = 32;    // beats that can sit between issue and the port
  localparam int CODE_SLOTS = 512;          // spectra of codes kept per slice
  localparam int SCALE_SLOTS = 16;          // blocks of scales kept per slice
  localparam int WINDOW_MARGIN = 2;         // spectra added to D by rules 4 and 5
  localparam int EDGE_MARGIN = 8;           // the same for a beat near the edge
  localparam int EDGE_LOOK_BACK = 8;        // cycles from a beat's check count to its acceptance, at most

  typedef enum int {DEC_READ, DEC_MISSING, DEC_WAIT} decision_t;

  // Arithmetic of the specification

  function automatic int depth_bits(int code);
    return (code == 3) ? 4 : code;
  endfunction

  function automatic int gain(int k);
    return ((k % 2 == 0) ? 128 : 181) << (k >> 1);
  endfunction

  function automatic longint threshold(int k);
    longint g2;
    g2 = longint'(gain(k)) * longint'(gain(k));
    return (64'sd1 <<< 32) / g2;
  endfunction

  function automatic int recon_step(int k);
    return (k % 2 == 0) ? 2048 : 1448;
  endfunction

  function automatic int requantize(int x, int k, int bits);
    int y;
    int top;
    y = (x * gain(k)) >>> 12;
    if (bits == 0) return 0;
    top = (1 << (bits - 1)) - 1;
    if (y > top) y = top;
    if (y < -top - 1) y = -top - 1;
    return y;
  endfunction

  function automatic int reconstruct(int v, int k);
    return ((2 * v + 1) * recon_step(k)) >>> (k >> 1);
  endfunction

  function automatic int bit_length(int value);
    int n;
    n = 0;
    while (value > 0) begin
      n++;
      value = value >> 1;
    end
    return n;
  endfunction

  // 12-bit float: exponent [11:8], mantissa [7:0]
  function automatic int acc_value(int acc);
    return (acc & 255) << (acc >> 8);
  endfunction

  function automatic int acc_update(int acc, int power, bit first);
    int sum;
    int e;
    sum = first ? power : acc_value(acc) + power;
    e = bit_length(sum) - 8;
    if (e < 0) e = 0;
    return (e << 8) | (sum >> e);
  endfunction

  function automatic int pick_scale(int block_power);
    for (int k = 15; k >= 0; k--)
      if (longint'(block_power) <= threshold(k)) return k;
    return 0;
  endfunction

  function automatic int align_up(int p, int z);
    if (z == 0) return p;
    return ((p + z - 1) / z) * z;
  endfunction

  function automatic int ring_spectra(int spectrum_bits);
    if (spectrum_bits == 0) return 8191;
    return (262144 - 128) / spectrum_bits;
  endfunction

  // Window check, rules 2 to 6 (rule 1 is the caller's)
  function automatic decision_t decide(bit [31:0] s, bit [31:0] done, bit wrapped, bit running,
                                       int ring, int margin = WINDOW_MARGIN);
    bit [31:0] ahead;
    bit [31:0] behind;
    bit [31:0] blocks;
    ahead = s - done;
    if (!ahead[31]) return running ? DEC_WAIT : DEC_MISSING;
    if (!wrapped && s > done) return DEC_MISSING;
    behind = done + 32'(margin) - s;
    if (behind > 32'(ring)) return DEC_MISSING;
    blocks = ((done + 32'(margin)) >> 5) - (s >> 5);
    blocks = blocks & 32'h07ff_ffff;
    if (blocks > 32'd7) return DEC_MISSING;
    return DEC_READ;
  endfunction

  // Layout of one spectrum from a depth table
  class tbc_layout;
    int code[256];
    int prefix[256];
    int spectrum_bits;
    int ring;

    function new();
      for (int c = 0; c < 256; c++) code[c] = 3;
      compute();
    endfunction

    function void compute();
      int p;
      int z;
      p = 0;
      for (int c = 0; c < 256; c++) begin
        z = 8 * depth_bits(code[c]);
        prefix[c] = align_up(p, z);
        p = prefix[c] + z;
      end
      spectrum_bits = align_up(p, 32);
      ring = ring_spectra(spectrum_bits);
    endfunction

    function void copy_from(tbc_layout other);
      for (int c = 0; c < 256; c++) code[c] = other.code[c];
      compute();
    endfunction
  endclass

  // One capture from its request to the end of its drain
  class tbc_capture;
    int id;
    int epoch;
    tbc_layout layout;
    int init_scale;

    longint ask_lo, ask_hi;
    bit req_known;
    longint req_lo, req_hi;
    bit fire_known;
    longint fire_lo, fire_hi;
    bit fall_seen;
    longint fall_lo, fall_hi;
    bit abandoned;
    bit stop_known;
    longint stop_lo, stop_hi;
    bit ended;
    longint end_lo, end_hi;
    bit killed;
    int bank;                 // record bank, -1 until the first slice starts

    int state[4];             // 0 waiting, 1 capturing, 2 finished
    int spectrum[4];          // spectrum in progress
    longint first_input[4];   // input spectrum number of spectrum 0
    int reached_block[4][256];  // block of each channel's last update, -1 before the first
    longint done_at[4][$];
    longint slice_end_lo[4];
    longint slice_end_hi[4];

    function new(int number, int capture_epoch, tbc_layout current);
      id = number;
      epoch = capture_epoch;
      layout = new();
      layout.copy_from(current);
      init_scale = -1;
      req_known = 0;
      fire_known = 0;
      fall_seen = 0;
      abandoned = 0;
      stop_known = 0;
      ended = 0;
      killed = 0;
      bank = -1;
      end_lo = NEVER;
      end_hi = NEVER;
      for (int n = 0; n < 4; n++) begin
        state[n] = 0;
        spectrum[n] = 0;
        first_input[n] = -1;
        for (int ch = 0; ch < 256; ch++) reached_block[n][ch] = -1;
        slice_end_lo[n] = NEVER;
        slice_end_hi[n] = NEVER;
      end
    endfunction

    // completed spectra of slice n that are surely (latency max) or possibly (min) seen at t
    function int done_count(int n, longint t, int latency);
      int lo;
      int hi;
      int mid;
      lo = 0;
      hi = done_at[n].size();
      while (lo < hi) begin
        mid = (lo + hi) / 2;
        if (done_at[n][mid] + latency <= t) lo = mid + 1;
        else hi = mid;
      end
      return lo;
    endfunction
  endclass

  // One accepted trigger and its read-out position
  class tbc_trigger;
    int id;
    bit [31:0] count;
    int page;
    longint accepted;
    tbc_capture capture;      // null: no capture since the core reset
    int entries;
    int channel[64];
    int code[64];
    int offset[64];
    int length[64];
    int prefix[64];
    int entry;
    int step;
    int slice;
  endclass

  typedef struct {
    bit can_read;
    bit can_miss;
    bit zero_entry;
    bit [127:0] data;
    bit data_unknown;
    bit last;
    int trigger_id;
    int entry;
    int channel;
    int code;
    bit [31:0] spectrum;
    int slice;
    longint issue_lo;
    longint issue_hi;
    int done_lo;
    int done_hi;
  } beat_expect_t;

  class tbc_model;
    // core view
    tbc_layout depth_table;
    bit [63:0] table_entry[256];
    bit table_written[256];
    bit ctrl_capture;
    int ctrl_scale;
    longint scale_written_at[$];
    int scale_written[$];
    bit align_error;
    int epoch;
    int next_capture_id;
    int next_bank;
    int next_trigger_id;
    tbc_capture captures[$];
    tbc_capture last_capture;
    int last_spectrum_bits;

    // streams as the slices count them; the count is known from the first
    // tuser after the core reset on
    bit locked[4];
    int count[4];
    int channel[4];           // channel of the last beat, -1 until locked
    longint input_spectrum[4];

    // Start and stop points: stream 0's beat of channel 128 with every
    // stream at channel 64 or more after the beats of that cycle
    longint point_at;
    longint point_spectrum;
    longint mark_start[$];
    longint mark_end[$];
    longint mark_spectrum[$];

    // slice contents
    // Two banks, taken in turn by the captures that start, so that a
    // capture's records outlive the start of the next. Abandoned captures
    // take none.
    int unsigned codes[2][4][CODE_SLOTS][256];
    int code_capture[2][4][CODE_SLOTS];
    int code_spectrum[2][4][CODE_SLOTS];
    // Records of channels that a spectrum cut short did not receive hold
    // old contents and are not checked.
    int code_received[2][4][CODE_SLOTS];
    bit [15:0] scales[2][4][SCALE_SLOTS][256];
    bit scale_known[2][4][SCALE_SLOTS][256];
    int scale_capture[2][4][SCALE_SLOTS];
    int scale_block[2][4][SCALE_SLOTS];
    // accumulator file words: accumulators and the scale field
    int acc[4][256][4];
    int file_scale[4][256][4];
    int last_used[4][256][4];

    // read-out
    tbc_trigger pending[$];
    longint handshake_at[ISSUE_AHEAD_BEATS];
    int beats_out;
    longint missing_beats;
    longint triggers_accepted;
    longint read_beats;
    longint all_missing;
    longint either_beats;
    longint unchecked_beats;
    longint zero_beats;

    string problem;

    function new();
      depth_table = new();
      for (int i = 0; i < 256; i++) begin
        table_entry[i] = '0;
        table_written[i] = 0;
      end
      for (int bank = 0; bank < 2; bank++)
        for (int n = 0; n < 4; n++) begin
          for (int i = 0; i < CODE_SLOTS; i++) begin
            code_capture[bank][n][i] = -1;
            code_spectrum[bank][n][i] = -1;
          end
          for (int i = 0; i < SCALE_SLOTS; i++) begin
            scale_capture[bank][n][i] = -1;
            scale_block[bank][n][i] = -1;
          end
        end
      ctrl_capture = 0;
      ctrl_scale = 8;
      scale_written_at.push_back(0);
      scale_written.push_back(8);
      read_beats = 0;
      zero_beats = 0;
      all_missing = 0;
      either_beats = 0;
      unchecked_beats = 0;
      next_capture_id = 1;
      next_bank = 0;
      next_trigger_id = 1;
      last_capture = null;
      problem = "";
      clear_core();
    endfunction

    function void note(string text);
      if (problem == "") problem = text;
    endfunction

    function void clear_core();
      for (int c = 0; c < 256; c++) depth_table.code[c] = 3;
      depth_table.compute();
      align_error = 0;
      epoch = 0;
      captures.delete();
      last_capture = null;
      last_spectrum_bits = 0;
      for (int n = 0; n < 4; n++) begin
        locked[n] = 0;
        count[n] = 0;
        channel[n] = -1;
        input_spectrum[n] = 0;
      end
      point_at = -1;
      mark_start.delete();
      mark_end.delete();
      mark_spectrum.delete();
      pending.delete();
      for (int i = 0; i < ISSUE_AHEAD_BEATS; i++) handshake_at[i] = 0;
      beats_out = 0;
      missing_beats = 0;
      triggers_accepted = 0;
    endfunction

    // Register side

    // The core has been in reset and leaves it at cycle t
    function void core_reset(longint t);
      if (captures.size() > 0) captures[$].killed = 1;
      clear_core();
      if (ctrl_capture) ask(t, t + 2 * CONTROL_SKEW);
    endfunction

    // The AXI domain goes into reset at cycle t
    function void axi_reset(longint t);
      set_scale(8, t);
      if (ctrl_capture) begin
        ctrl_capture = 0;
        fall(t, t + CONTROL_SKEW);
      end
    endfunction

    // CTRL written at cycle t
    function void ctrl_write(bit [31:0] value, longint t);
      bit capture;
      capture = value[0];
      set_scale(value[7:4], t);
      if (capture && !ctrl_capture) begin
        ctrl_capture = 1;
        ask(t, t + CONTROL_SKEW);
      end else if (!capture && ctrl_capture) begin
        ctrl_capture = 0;
        fall(t, t + CONTROL_SKEW);
      end
    endfunction

    function void set_scale(int scale, longint t);
      ctrl_scale = scale;
      scale_written_at.push_back(t);
      scale_written.push_back(scale);
      while (scale_written_at.size() > 64) begin
        void'(scale_written_at.pop_front());
        void'(scale_written.pop_front());
      end
    endfunction

    // Step 1 copies the initial scale that CTRL holds at that time. A write
    // that lands with the capture bit counts, and any other change inside
    // the window of step 1 leaves the copy uncertain.
    function void latch_scale(tbc_capture c);
      longint from;
      from = (c.req_lo == c.ask_lo) ? c.ask_lo : c.req_lo - CONTROL_SKEW;
      c.init_scale = -1;
      foreach (scale_written_at[i]) begin
        if (scale_written_at[i] <= from) begin
          c.init_scale = scale_written[i];
        end else if (scale_written_at[i] <= c.req_hi && scale_written[i] != c.init_scale) begin
          note($sformatf("initial scale written at cycle %0d, inside step 1 of capture %0d (%0d..%0d)",
                         scale_written_at[i], c.id, c.req_lo, c.req_hi));
        end
      end
      if (c.init_scale < 0) note($sformatf("initial scale of capture %0d is older than the kept writes", c.id));
    endfunction

    function void ask(longint lo, longint hi);
      tbc_capture c;
      // epoch 0 stands for no capture, so the count wraps to 1
      c = new(next_capture_id, (epoch == 255) ? 1 : epoch + 1, depth_table);
      next_capture_id++;
      c.ask_lo = lo;
      c.ask_hi = hi;
      if (captures.size() > 0 && !captures[$].ended && !captures[$].fall_seen)
        note("capture requested while the previous one was not told to stop");
      captures.push_back(c);
      epoch = c.epoch;
    endfunction

    function void fall(longint lo, longint hi);
      tbc_capture c;
      if (captures.size() == 0) return;
      c = captures[$];
      if (!c.req_known) begin
        // with nothing to wait for, step 1 follows the rise at once
        if (captures.size() == 1 || captures[$ - 1].ended || captures[$ - 1].killed) begin
          c.req_known = 1;
          c.req_lo = c.ask_lo;
          c.req_hi = c.ask_hi;
          latch_scale(c);
        end else begin
          note("capture bit fell while the request waited for the earlier capture");
          return;
        end
      end
      c.fall_seen = 1;
      c.fall_lo = lo;
      c.fall_hi = hi;
    endfunction

    // A request whose rise the core did not see (an AXI reset hit the write)
    function void drop_last_request();
      if (captures.size() == 0) return;
      void'(captures.pop_back());
      epoch = (captures.size() > 0) ? captures[$].epoch : 0;
    endfunction

    function void depth_write(int index, bit [31:0] value);
      for (int i = 0; i < 16; i++) depth_table.code[16 * index + i] = value[2 * i +: 2];
      depth_table.compute();
    endfunction

    function void table_write(int index, bit [63:0] value);
      table_entry[index] = value;
      table_written[index] = 1;
    endfunction

    function void clear_align_error();
      align_error = 0;
    endfunction

    // 1 busy, 0 idle, 2 either, over the cycles lo to hi
    function int busy_state(longint lo, longint hi);
      bit can_busy;
      bit can_idle;
      can_busy = 0;
      can_idle = 0;
      if (captures.size() == 0) return 0;
      foreach (captures[i]) begin
        tbc_capture c;
        longint start_lo;
        c = captures[i];
        start_lo = c.req_known ? c.req_lo : c.ask_lo;
        if (hi >= start_lo && lo < c.end_hi) can_busy = 1;
      end
      // idle before the first request, between captures and after the last
      if (lo < (captures[0].req_known ? captures[0].req_hi : NEVER)) can_idle = 1;
      foreach (captures[i]) begin
        tbc_capture c;
        longint next_hi;
        c = captures[i];
        next_hi = (i + 1 < captures.size())
                  ? (captures[i + 1].req_known ? captures[i + 1].req_hi : NEVER) : NEVER;
        if (hi >= c.end_lo && lo < next_hi) can_idle = 1;
      end
      if (can_busy && can_idle) return 2;
      return can_busy ? 1 : 0;
    endfunction

    // EPOCH read between lo and hi
    function void epoch_range(longint lo, longint hi, output int low, output int high);
      int at_lo;
      int at_hi;
      at_lo = 0;
      at_hi = 0;
      foreach (captures[i]) begin
        longint r_lo;
        longint r_hi;
        r_lo = captures[i].req_known ? captures[i].req_lo : captures[i].ask_lo;
        r_hi = captures[i].req_known ? captures[i].req_hi : NEVER;
        if (r_hi <= lo) at_lo = captures[i].epoch;
        if (r_lo <= hi) at_hi = captures[i].epoch;
      end
      low = at_lo;
      high = at_hi;
    endfunction

    // slice n's count between lo and hi
    function void done_range(int n, longint lo, longint hi, output int low, output int high);
      tbc_capture c;
      low = 0;
      high = 0;
      if (captures.size() == 0) return;
      c = captures[$];
      if (!c.req_known || c.req_hi > lo) begin
        // a capture request may clear the count inside the window
        low = 0;
        high = (captures.size() > 1) ? captures[$ - 1].done_count(n, hi, DONE_LATENCY_MIN) : 0;
        if (c.done_count(n, hi, DONE_LATENCY_MIN) > high) high = c.done_count(n, hi, DONE_LATENCY_MIN);
        return;
      end
      low = c.done_count(n, lo, DONE_LATENCY_MAX);
      high = c.done_count(n, hi, DONE_LATENCY_MIN);
    endfunction

    // SPECTRUM_BITS candidates between lo and hi
    function void bits_range(longint lo, longint hi, output int old_bits, output int new_bits);
      tbc_capture c;
      old_bits = last_spectrum_bits;
      new_bits = last_spectrum_bits;
      if (captures.size() == 0) return;
      c = captures[$];
      new_bits = c.layout.spectrum_bits;
      if (c.req_known && c.req_hi + STEP2_CYCLES_MAX < lo) old_bits = new_bits;
      else if (captures.size() > 1) old_bits = captures[$ - 1].layout.spectrum_bits;
    endfunction

    // Stream side

    function void tick(longint now);
      if (point_at >= 0 && point_at < now) begin
        bit ready;
        ready = 1;
        for (int n = 0; n < 4; n++) if (channel[n] < 64) ready = 0;
        if (ready) begin
          mark_start.push_back(point_at);
          mark_end.push_back(NEVER);
          mark_spectrum.push_back(point_spectrum);
          while (mark_start.size() > 8) begin
            void'(mark_start.pop_front());
            void'(mark_end.pop_front());
            void'(mark_spectrum.pop_front());
          end
        end
        point_at = -1;
      end
      for (int i = (captures.size() > 2) ? captures.size() - 2 : 0; i < captures.size(); i++)
        advance(captures[i], (i > 0) ? captures[i - 1] : null, now);
    endfunction

    // capture control steps of one capture
    function void advance(tbc_capture c, tbc_capture earlier, longint now);
      if (c.ended || c.killed) return;

      // step 1 once the earlier capture has drained
      if (!c.req_known) begin
        if (earlier == null || earlier.ended || earlier.killed) begin
          c.req_lo = c.ask_lo;
          c.req_hi = c.ask_hi;
          if (earlier != null && !earlier.killed && earlier.end_hi != NEVER) begin
            if (earlier.end_lo > c.req_lo) c.req_lo = earlier.end_lo;
            if (earlier.end_hi + 2 > c.req_hi) c.req_hi = earlier.end_hi + 2;
          end
          c.req_known = 1;
          latch_scale(c);
        end
      end

      // start abandoned by an early fall
      if (c.req_known && c.fall_seen && !c.fire_known && !c.abandoned) begin
        if (earliest_mark(c.req_lo + 1) <= c.fall_hi + CONTROL_SKEW) begin
          if (now > c.fall_hi + CONTROL_SKEW) note("capture bit fell too close to the start");
        end else if (now > c.fall_hi + CONTROL_SKEW) begin
          c.abandoned = 1;
          c.ended = 1;
          c.end_lo = c.fall_lo;
          c.end_hi = c.fall_hi + ABANDON_CYCLES_MAX;
          for (int n = 0; n < 4; n++) c.state[n] = 2;
        end
      end

      // step 4
      if (c.req_known && !c.fire_known && !c.abandoned && !c.fall_seen)
        begin
          longint at_lo;
          longint at_hi;
          if (resolve(c.req_lo + 1, c.req_hi + STEP2_CYCLES_MAX, now, at_lo, at_hi, "start")) begin
            c.fire_known = 1;
            c.fire_lo = at_lo;
            c.fire_hi = at_hi;
          end
        end

      // stop point
      if (c.fire_known && c.fall_seen && !c.stop_known && !c.abandoned) begin
        if (c.fall_lo <= c.fire_hi + CONTROL_SKEW) note("capture bit fell too close to the start");
        begin
          longint at_lo;
          longint at_hi;
          if (resolve(c.fall_lo, c.fall_hi, now, at_lo, at_hi, "stop")) begin
            c.stop_known = 1;
            c.stop_lo = at_lo;
            c.stop_hi = at_hi;
          end
        end
      end
    endfunction

    // first cycle at which the control may see a start or stop point at or after t
    function longint earliest_mark(longint t);
      foreach (mark_start[i])
        if (mark_end[i] + CONTROL_SKEW > t) return (mark_start[i] > t) ? mark_start[i] : t;
      return NEVER;
    endfunction

    // The control acts at the first start or stop point at or after a time in [lo, hi]
    function bit resolve(longint lo, longint hi, longint now, output longint at_lo,
                         output longint at_hi, input string what);
      int early;
      int late;
      early = -1;
      late = -1;
      at_lo = NEVER;
      at_hi = NEVER;
      foreach (mark_start[i]) begin
        if (early < 0 && mark_end[i] + CONTROL_SKEW > lo) early = i;
        if (late < 0 && mark_end[i] > hi && mark_start[i] + CONTROL_SKEW <= now) late = i;
      end
      if (early < 0 || late < 0 || now < hi) return 0;
      if (mark_spectrum[early] != mark_spectrum[late]) begin
        note($sformatf("%s point is not certain: the request window %0d..%0d spans a point",
                       what, lo, hi));
        return 0;
      end
      at_lo = (mark_start[early] > lo) ? mark_start[early] : lo;
      at_hi = (mark_start[late] + CONTROL_SKEW > hi) ? mark_start[late] + CONTROL_SKEW : hi;
      return 1;
    endfunction

    // A beat accepted on stream n at cycle t
    function void ingest(int n, bit [63:0] data, bit user, longint t);
      int ch;
      bit cut;
      tbc_capture c;
      if (!locked[n] && !user) return;
      ch = count[n];
      cut = user && ch != 0 && locked[n];
      if (cut) align_error = 1;
      if (user) ch = 0;
      locked[n] = 1;
      count[n] = (ch + 1) & 255;
      channel[n] = ch;
      if (ch == 0) input_spectrum[n]++;

      if (n == 0) begin
        if (mark_start.size() > 0 && mark_end[$] == NEVER) mark_end[$] = t;
        if (ch == 128) begin
          point_at = t;
          point_spectrum = input_spectrum[0];
        end
      end

      // only the newest capture and the one before it can still take beats
      for (int i = (captures.size() > 2) ? captures.size() - 2 : 0; i < captures.size(); i++) begin
        c = captures[i];
        if (!c.ended && !c.abandoned && !c.killed) slice_beat(c, n, ch, cut, data, t);
      end
    endfunction

    // One beat of stream n as the slice sees it for capture c. A start of
    // spectrum at the wrong channel first ends the spectrum under way.
    function void slice_beat(tbc_capture c, int n, int ch, bit cut, bit [63:0] data, longint t);
      if (cut && c.state[n] == 1) end_spectrum(c, n, t);
      if (ch == 0) begin
        if (c.state[n] == 0) begin
          if (c.fire_known) begin
            if (t > c.fire_hi + CONTROL_SKEW) begin
              c.state[n] = 1;
              c.spectrum[n] = 0;
              c.first_input[n] = input_spectrum[n];
              if (c.bank < 0) begin
                c.bank = next_bank;
                next_bank = 1 - next_bank;
              end
            end else if (t >= c.fire_lo - CONTROL_SKEW) begin
              note($sformatf("slice %0d start of spectrum at cycle %0d is too close to the start", n, t));
            end
          end else if (c.req_known && !c.fall_seen &&
                       earliest_mark(c.req_lo + 1) + CONTROL_SKEW < t) begin
            note($sformatf("slice %0d start of spectrum at cycle %0d before the start is known", n, t));
          end
        end else if (c.state[n] == 1) begin
          c.spectrum[n]++;
        end
      end

      if (c.state[n] == 1) begin
        capture_beat(c, n, ch, data);
        if (ch == 255) end_spectrum(c, n, t);
      end
    endfunction

    function void end_spectrum(tbc_capture c, int n, longint t);
      c.done_at[n].push_back(t);
      if (c.stop_known && t > c.stop_hi + CONTROL_SKEW) finish_slice(c, n, t);
      else if (c.stop_known && t >= c.stop_lo - CONTROL_SKEW)
        note($sformatf("slice %0d end of spectrum at cycle %0d is too close to the stop", n, t));
      else if (c.fall_seen && !c.stop_known && earliest_mark(c.fall_lo) + CONTROL_SKEW < t)
        note($sformatf("slice %0d end of spectrum at cycle %0d before the stop is known", n, t));
    endfunction

    function void finish_slice(tbc_capture c, int n, longint t);
      c.state[n] = 2;
      c.slice_end_lo[n] = t + DONE_LATENCY_MIN;
      c.slice_end_hi[n] = t + DONE_LATENCY_MAX;
      for (int i = 0; i < 4; i++) if (c.state[i] != 2) return;
      c.ended = 1;
      c.end_lo = 0;
      c.end_hi = 0;
      for (int i = 0; i < 4; i++) begin
        if (c.slice_end_lo[i] > c.end_lo) c.end_lo = c.slice_end_lo[i];
        if (c.slice_end_hi[i] > c.end_hi) c.end_hi = c.slice_end_hi[i];
      end
    endfunction

    // Power, scale and requantization of one captured beat
    function void capture_beat(tbc_capture c, int n, int ch, bit [63:0] data);
      int s;
      int block;
      bit first;
      int bits;
      int unsigned packed_codes;
      bit [15:0] used;
      int slot;
      int bslot;
      int bank;
      int scale;
      s = c.spectrum[n];
      block = s >> 5;

      // The sum restarts at the channel's first update in the block, which
      // comes after spectrum 32k when a cut spectrum 32k does not reach it.
      first = (c.reached_block[n][ch] != block);
      bits = depth_bits(c.layout.code[ch]);
      packed_codes = 0;
      for (int k = 0; k < 4; k++) begin
        int x_i;
        int x_q;
        int power;
        x_i = int'($signed(data[16 * k +: 8]));
        x_q = int'($signed(data[16 * k + 8 +: 8]));
        // Block 0 takes the initial scale, every later one the scale field
        // of the channel's file word, which the last spectrum of a block
        // sets to the picked index. A channel that this capture has not
        // reached yet keeps the initial scale, whatever an earlier capture
        // left in its word.
        if (block == 0 || c.reached_block[n][ch] < 0) scale = c.init_scale;
        else scale = file_scale[n][ch][k];
        power = x_i * x_i + x_q * x_q;
        acc[n][ch][k] = acc_update(acc[n][ch][k], power, first);
        file_scale[n][ch][k] = (s % 32 == 31) ? pick_scale(acc_value(acc[n][ch][k])) : scale;
        last_used[n][ch][k] = scale;
        packed_codes[8 * k +: 4] = 4'(requantize(x_i, scale, bits));
        packed_codes[8 * k + 4 +: 4] = 4'(requantize(x_q, scale, bits));
        used[4 * k +: 4] = 4'(scale);
      end
      c.reached_block[n][ch] = block;

      slot = s % CODE_SLOTS;
      bank = c.bank;
      if (ch == 0) begin
        code_capture[bank][n][slot] = c.id;
        code_spectrum[bank][n][slot] = s;
      end
      codes[bank][n][slot][ch] = packed_codes;
      code_received[bank][n][slot] = ch + 1;
      bslot = block % SCALE_SLOTS;
      if (s % 32 == 0 && ch == 0) begin
        scale_capture[bank][n][bslot] = c.id;
        scale_block[bank][n][bslot] = block;
        for (int i = 0; i < 256; i++) scale_known[bank][n][bslot][i] = 0;
      end
      scales[bank][n][bslot][ch] = used;
      scale_known[bank][n][bslot][ch] = 1;
    endfunction

    // scale index picked for the next block (for checks against hand values)
    function int picked_scale(int n, int ch, int k);
      return file_scale[n][ch][k];
    endfunction

    function int used_scale(int n, int ch, int k);
      return last_used[n][ch][k];
    endfunction

    // Trigger side

    function void trigger(bit [63:0] data, longint t);
      tbc_trigger g;
      g = new();
      g.id = next_trigger_id;
      next_trigger_id++;
      g.count = data[31:0];
      g.page = data[33:32];
      g.accepted = t;
      g.capture = owner(t);
      g.entries = 0;
      for (int i = 0; i < 64; i++) begin
        bit [63:0] e;
        e = table_entry[64 * g.page + i];
        if (!table_written[64 * g.page + i]) note($sformatf("trigger reads unwritten entry %0d", 64 * g.page + i));
        if (e[47:32] == 0) break;
        g.channel[i] = e[7:0];
        g.code[i] = e[9:8];
        g.offset[i] = int'($signed(e[31:16]));
        g.length[i] = e[47:32];
        g.prefix[i] = e[60:48];
        g.entries++;
      end
      g.entry = 0;
      g.step = 0;
      g.slice = 0;
      triggers_accepted++;
      if (g.entries > 0) pending.push_back(g);
    endfunction

    // capture that a trigger accepted at t belongs to
    function tbc_capture owner(longint t);
      tbc_capture found;
      found = null;
      foreach (captures[i]) begin
        tbc_capture c;
        longint r_lo;
        longint r_hi;
        c = captures[i];
        r_lo = c.req_known ? c.req_lo : c.ask_lo;
        r_hi = c.req_known ? c.req_hi : NEVER;
        if (r_hi + CONTROL_SKEW < t) found = c;
        else if (r_lo - CONTROL_SKEW <= t)
          note($sformatf("trigger accepted at cycle %0d during a capture request", t));
      end
      return found;
    endfunction

    function int beats_pending();
      int total;
      total = 0;
      foreach (pending[i]) begin
        tbc_trigger g;
        g = pending[i];
        for (int e = g.entry; e < g.entries; e++)
          total += 4 * g.length[e] - ((e == g.entry) ? 4 * g.step + g.slice : 0);
      end
      return total;
    endfunction

    // Expected outcome of the next output beat, first valid at valid_at
    function beat_expect_t expect_next(longint valid_at);
      beat_expect_t x;
      tbc_trigger g;
      tbc_capture c;
      bit [31:0] s;
      longint lo;
      longint hi;
      longint cur_hi;
      bit may_current;
      bit may_other;
      int ch;
      x = '{default: '0};
      if (pending.size() == 0) return x;
      g = pending[0];
      ch = g.channel[g.entry];
      s = g.count + 32'(g.offset[g.entry]) + 32'(g.step);
      x.trigger_id = g.id;
      x.entry = g.entry;
      x.channel = ch;
      x.code = g.code[g.entry];
      x.spectrum = s;
      x.slice = g.slice;
      x.last = (g.entry == g.entries - 1) && (g.step == g.length[g.entry] - 1) && (g.slice == 3);
      lo = handshake_at[beats_out % ISSUE_AHEAD_BEATS];
      if (beats_out < ISSUE_AHEAD_BEATS) lo = 0;
      if (g.accepted > lo) lo = g.accepted;
      hi = valid_at;
      x.issue_lo = lo;
      x.issue_hi = hi;

      if (g.code[g.entry] == 0) begin
        x.zero_entry = 1;
        return x;
      end
      c = g.capture;
      if (c == null) begin
        x.can_miss = 1;
        return x;
      end
      if (c.layout.code[ch] != g.code[g.entry] || c.layout.prefix[ch] != g.prefix[g.entry])
        note($sformatf("entry %0d of trigger %0d does not match the capture's depth table", g.entry, g.id));

      // rule 1: a later capture request ends this trigger's capture
      may_current = 1;
      may_other = 0;
      cur_hi = hi;
      foreach (captures[i]) begin
        if (captures[i].id > c.id) begin
          longint r_lo;
          longint r_hi;
          r_lo = captures[i].req_known ? captures[i].req_lo : captures[i].ask_lo;
          r_hi = captures[i].req_known ? captures[i].req_hi : NEVER;
          if (r_lo <= hi) may_other = 1;
          if (r_hi <= lo) may_current = 0;
          if (r_hi < cur_hi) cur_hi = r_hi;
          break;
        end
      end
      if (c.killed) begin
        may_current = 0;
        may_other = 1;
      end
      if (may_other) x.can_miss = 1;
      if (may_current) begin
        int d_lo;
        int d_hi;
        int d_stop;
        bit count_gains_two;
        d_lo = c.done_count(g.slice, lo, DONE_LATENCY_MAX);
        d_hi = c.done_count(g.slice, cur_hi, DONE_LATENCY_MIN);
        x.done_lo = d_lo;
        x.done_hi = d_hi;

        // A beat that rules 4 and 5 refuse from D + EDGE_MARGIN is near the
        // edge, and it may go out missing wherever its slice's count can
        // gain two between its check and its read.
        count_gains_two = c.done_count(g.slice, lo - EDGE_LOOK_BACK, DONE_LATENCY_MAX) + 2 <= d_hi;
        for (int d = d_lo; d <= d_hi; d++) begin
          if (lo < c.end_hi) begin
            add_outcome(x, decide(s, 32'(d), 1'b0, 1'b1, c.layout.ring));
            if (count_gains_two) add_edge_outcome(x, decide(s, 32'(d), 1'b0, 1'b1, c.layout.ring, EDGE_MARGIN));
          end
        end
        if (cur_hi >= c.end_lo) begin
          d_stop = c.done_count(g.slice, (lo > c.end_lo) ? lo : c.end_lo, DONE_LATENCY_MAX);
          if (d_stop < d_lo) d_stop = d_lo;
          for (int d = d_stop; d <= d_hi; d++) begin
            add_outcome(x, decide(s, 32'(d), 1'b0, 1'b0, c.layout.ring));
            if (count_gains_two) add_edge_outcome(x, decide(s, 32'(d), 1'b0, 1'b0, c.layout.ring, EDGE_MARGIN));
          end
        end
        if (x.can_read) x.data = read_data(c, g.slice, s, ch, x.data_unknown);
      end
      return x;
    endfunction

    function void add_outcome(ref beat_expect_t x, input decision_t d);
      if (d == DEC_READ) x.can_read = 1;
      if (d == DEC_MISSING) x.can_miss = 1;
    endfunction

    function void add_edge_outcome(ref beat_expect_t x, input decision_t d);
      if (d == DEC_MISSING) x.can_miss = 1;
    endfunction

    function bit [127:0] read_data(tbc_capture c, int n, bit [31:0] s, int ch, output bit unknown);
      bit [127:0] data;
      int slot;
      int bslot;
      int bank;
      int unsigned packed_codes;
      bit [15:0] used;
      data = '0;
      unknown = 0;
      slot = int'(s % CODE_SLOTS);
      bslot = int'((s >> 5) % SCALE_SLOTS);
      bank = c.bank;
      if (bank < 0 || code_capture[bank][n][slot] != c.id || code_spectrum[bank][n][slot] != int'(s)) begin
        note($sformatf("no record of spectrum %0d of slice %0d", s, n));
        return data;
      end
      if (scale_capture[bank][n][bslot] != c.id || scale_block[bank][n][bslot] != int'(s >> 5)) begin
        note($sformatf("no scales of block %0d of slice %0d", s >> 5, n));
        return data;
      end
      if (ch >= code_received[bank][n][slot] || !scale_known[bank][n][bslot][ch]) begin
        unknown = 1;
        return data;
      end
      packed_codes = codes[bank][n][slot][ch];
      used = scales[bank][n][bslot][ch];
      for (int k = 0; k < 4; k++) begin
        int v_i;
        int v_q;
        int scale;
        scale = used[4 * k +: 4];
        v_i = int'($signed(packed_codes[8 * k +: 4]));
        v_q = int'($signed(packed_codes[8 * k + 4 +: 4]));
        data[32 * k +: 16] = 16'(reconstruct(v_i, scale));
        data[32 * k + 16 +: 16] = 16'(reconstruct(v_q, scale));
      end
      return data;
    endfunction

    // Check one output beat; returns 1 when it matches
    function bit check_beat(bit [127:0] data, bit last, bit user, longint valid_at, longint now,
                            output string why, output beat_expect_t x);
      tbc_trigger g;
      bit ok;
      why = "";
      x = expect_next(valid_at);
      if (pending.size() == 0) begin
        why = "output beat with no trigger outstanding";
        return 0;
      end
      ok = 1;
      if (last != x.last) begin
        ok = 0;
        why = $sformatf("out_tlast %0d, expected %0d", last, x.last);
      end else if (x.zero_entry) begin
        if (user || data != '0) begin
          ok = 0;
          why = "depth-0 entry must give zero samples with out_tuser clear";
        end
      end else if (user) begin
        if (!x.can_miss) begin
          ok = 0;
          why = "beat sent as missing where the record must be read";
        end else if (data != '0) begin
          ok = 0;
          why = "missing beat with non-zero samples";
        end
      end else begin
        if (!x.can_read) begin
          ok = 0;
          why = x.can_miss ? "beat read where the record must be missing"
                           : "beat issued while its spectrum was still incomplete";
        end else if (!x.data_unknown && data != x.data) begin
          ok = 0;
          why = $sformatf("data %h, expected %h", data, x.data);
        end
      end
      if (x.can_read && x.can_miss) either_beats++;
      if (!user && !x.zero_entry && x.data_unknown) unchecked_beats++;
      if (user) begin
        missing_beats++;
        all_missing++;
      end else if (x.zero_entry) zero_beats++;
      else read_beats++;

      // advance
      handshake_at[beats_out % ISSUE_AHEAD_BEATS] = now;
      beats_out++;
      g = pending[0];
      g.slice++;
      if (g.slice == 4) begin
        g.slice = 0;
        g.step++;
        if (g.step == g.length[g.entry]) begin
          g.step = 0;
          g.entry++;
          if (g.entry == g.entries) void'(pending.pop_front());
        end
      end
      return ok;
    endfunction

    // current capture, or null
    function tbc_capture current();
      if (captures.size() == 0) return null;
      return captures[$];
    endfunction
  endclass

  // Hand-computed values of the specification
  function automatic int tbc_model_self_check();
    int errors;
    tbc_layout l;
    int acc;
    errors = 0;

    l = new();
    if (l.spectrum_bits != 8192 || l.ring != 31) begin
      $display("self-check: all 4 bits gives B %0d N %0d", l.spectrum_bits, l.ring);
      errors++;
    end
    for (int c = 0; c < 256; c++) l.code[c] = 0;
    l.code[0] = 3;
    l.code[1] = 3;
    l.code[2] = 1;
    l.code[3] = 2;
    l.compute();
    if (l.prefix[0] != 0 || l.prefix[1] != 32 || l.prefix[2] != 64 || l.prefix[3] != 80 ||
        l.spectrum_bits != 96) begin
      $display("self-check: prefix example gives %0d %0d %0d %0d B %0d", l.prefix[0], l.prefix[1],
               l.prefix[2], l.prefix[3], l.spectrum_bits);
      errors++;
    end
    for (int c = 0; c < 256; c++) l.code[c] = 0;
    l.code[0] = 1;
    l.code[1] = 3;
    l.code[2] = 2;
    l.code[3] = 1;
    l.compute();
    if (l.prefix[1] != 32 || l.prefix[2] != 64 || l.prefix[3] != 80 || l.spectrum_bits != 96) begin
      $display("self-check: padding case gives %0d %0d %0d B %0d", l.prefix[1], l.prefix[2],
               l.prefix[3], l.spectrum_bits);
      errors++;
    end
    for (int c = 0; c < 256; c++) l.code[c] = (c == 255) ? 0 : 3;
    l.compute();
    if (l.spectrum_bits != 8160 || l.ring != 32) begin
      $display("self-check: 255 channels at 4 bits gives B %0d N %0d", l.spectrum_bits, l.ring);
      errors++;
    end
    for (int c = 0; c < 256; c++) l.code[c] = 0;
    l.compute();
    if (l.spectrum_bits != 0 || l.ring != 8191) begin
      $display("self-check: all 0 bits gives B %0d N %0d", l.spectrum_bits, l.ring);
      errors++;
    end
    l.code[7] = 1;
    l.compute();
    if (l.spectrum_bits != 32 || l.ring != 8188 || l.prefix[8] != 8) begin
      $display("self-check: one channel at 1 bit gives B %0d N %0d", l.spectrum_bits, l.ring);
      errors++;
    end

    if (threshold(0) != 262144 || threshold(1) != 131100 || threshold(12) != 64 ||
        threshold(15) != 8 || gain(15) != 23168) begin
      $display("self-check: scale thresholds %0d %0d %0d %0d", threshold(0), threshold(1),
               threshold(12), threshold(15));
      errors++;
    end
    if (pick_scale(0) != 15 || pick_scale(64) != 12 || pick_scale(65) != 11 ||
        pick_scale(1 << 20) != 0 || pick_scale(262144) != 0 || pick_scale(131101) != 0 ||
        pick_scale(131100) != 1) begin
      $display("self-check: scale selection");
      errors++;
    end

    acc = acc_update(0, 32768, 1);
    if (acc != ((8 << 8) | 128)) begin
      $display("self-check: accumulator first value %h", acc);
      errors++;
    end
    for (int i = 1; i < 32; i++) acc = acc_update(acc, 32768, 0);
    if (acc_value(acc) != (1 << 20)) begin
      $display("self-check: full-scale block sums to %0d", acc_value(acc));
      errors++;
    end
    acc = acc_update(0, 300, 1);
    acc = acc_update(acc, 300, 0);
    if (acc_value(acc) != 600) begin
      $display("self-check: accumulator 300 + 300 gives %0d", acc_value(acc));
      errors++;
    end
    acc = acc_update(0, 1000, 1);
    acc = acc_update(acc, 7, 0);
    // 1000 is held as 250 << 2, so 1007 truncates to 251 << 2
    if (acc_value(acc) != 1004) begin
      $display("self-check: accumulator truncation gives %0d", acc_value(acc));
      errors++;
    end

    if (requantize(127, 15, 4) != 7 || requantize(-1, 0, 1) != -1 || requantize(0, 0, 1) != 0 ||
        requantize(64, 0, 2) != 1 || requantize(-128, 8, 4) != -8 || requantize(-64, 8, 4) != -8 ||
        requantize(3, 8, 4) != 1 || requantize(-3, 8, 4) != -2 || requantize(40, 0, 1) != 0 ||
        requantize(-40, 0, 1) != -1) begin
      $display("self-check: requantization");
      errors++;
    end
    if (reconstruct(-8, 0) != -30720 || reconstruct(7, 0) != 30720 || reconstruct(0, 1) != 1448 ||
        reconstruct(-1, 15) != -12 || reconstruct(0, 15) != 11 || reconstruct(-1, 1) != -1448 ||
        reconstruct(1, 8) != 384) begin
      $display("self-check: reconstruction %0d %0d %0d", reconstruct(-8, 0), reconstruct(-1, 15),
               reconstruct(1, 8));
      errors++;
    end

    if (decide(71, 100, 0, 1, 31) != DEC_READ || decide(70, 100, 0, 1, 31) != DEC_MISSING ||
        decide(100, 100, 0, 1, 31) != DEC_WAIT || decide(100, 100, 0, 0, 31) != DEC_MISSING ||
        decide(32'hffff_fffb, 20, 0, 1, 31) != DEC_MISSING || decide(99, 100, 0, 0, 31) != DEC_READ ||
        decide(31, 254, 0, 1, 8188) != DEC_MISSING || decide(32, 254, 0, 1, 8188) != DEC_READ ||
        decide(31, 253, 0, 1, 8188) != DEC_READ ||
        decide(10, 39, 0, 1, 31) != DEC_READ || decide(9, 39, 0, 1, 31) != DEC_MISSING ||
        decide(39, 39, 0, 1, 31) != DEC_WAIT ||
        decide(64, 317, 0, 1, 511) != DEC_READ || decide(63, 317, 0, 1, 511) != DEC_MISSING ||
        decide(77, 100, 0, 1, 31, EDGE_MARGIN) != DEC_READ ||
        decide(76, 100, 0, 1, 31, EDGE_MARGIN) != DEC_MISSING ||
        decide(0, 1, 0, 1, 31) != DEC_READ) begin
      $display("self-check: window rules");
      errors++;
    end
    return errors;
  endfunction

endpackage
