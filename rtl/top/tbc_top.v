// Gorizia-TBC top level
//
// The top holds the reset synchronizers, the clock divider for the AXI4-Lite
// domain, the register file and core registers, the capture control and a
// skid buffer at every stream port. The four slices and the extractor are
// hardened partitions with registered ports, so they are wired here directly.
module tbc_top (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          axil_rst_n,
    input  wire          test_mode,
    input  wire          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [91:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [91:0]   scan_out,
    input  wire          ch0_tvalid,
    output wire          ch0_tready,
    input  wire [63:0]   ch0_tdata,
    input  wire          ch0_tuser,
    input  wire          ch1_tvalid,
    output wire          ch1_tready,
    input  wire [63:0]   ch1_tdata,
    input  wire          ch1_tuser,
    input  wire          ch2_tvalid,
    output wire          ch2_tready,
    input  wire [63:0]   ch2_tdata,
    input  wire          ch2_tuser,
    input  wire          ch3_tvalid,
    output wire          ch3_tready,
    input  wire [63:0]   ch3_tdata,
    input  wire          ch3_tuser,
    input  wire          trig_tvalid,
    output wire          trig_tready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]   trig_tdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire          out_tvalid,
    input  wire          out_tready,
    output wire [127:0]  out_tdata,
    output wire          out_tlast,
    output wire          out_tuser,
    output wire          axi_phase,
    input  wire          s_axil_awvalid,
    output wire          s_axil_awready,
    input  wire [15:0]   s_axil_awaddr,
    input  wire          s_axil_wvalid,
    output wire          s_axil_wready,
    input  wire [31:0]   s_axil_wdata,
    input  wire [3:0]    s_axil_wstrb,
    output wire          s_axil_bvalid,
    input  wire          s_axil_bready,
    output wire [1:0]    s_axil_bresp,
    input  wire          s_axil_arvalid,
    output wire          s_axil_arready,
    input  wire [15:0]   s_axil_araddr,
    output wire          s_axil_rvalid,
    input  wire          s_axil_rready,
    output wire [31:0]   s_axil_rdata,
    output wire [1:0]    s_axil_rresp
);

    wire test_enable;

    assign test_enable = scan_en | test_mode;

    // reset synchronizers
    wire core_reset_sync_n;
    wire axi_reset_n;
    reg  core_reset_n;

    tbc_sync u_core_reset_sync (
        .clk      (clk),
        .async_in (rst_n),
        .sync_out (core_reset_sync_n)
    );

    tbc_sync u_axi_reset_sync (
        .clk      (clk),
        .async_in (axil_rst_n),
        .sync_out (axi_reset_n)
    );

    // Distribution registers of the core reset: a common one and then one
    // for each group of loads that lie together, the slices' rst_n pins on
    // their east edges, the stream ports' skid buffers in the west strip, and
    // the top's own units with the extractor in the east column. Synthesis
    // would merge the three into one register that reaches across the die,
    // so each is kept. They carry the reset itself, so they take none.
    reg slice_reset_n;
    reg ingest_reset_n;
    reg unit_reset_n;

    always @(posedge clk) begin
        core_reset_n <= core_reset_sync_n;
    end

    (* keep *)
    always @(posedge clk) begin
        slice_reset_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge clk) begin
        ingest_reset_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge clk) begin
        unit_reset_n <= core_reset_n;
    end

    // AXI4-Lite clock
    wire clk_axi;
    wire edge_enable;

    tbc_clock_divider u_clock_divider (
        .clk         (clk),
        .axi_reset_n (axi_reset_n),
        .test_enable (test_enable),
        .clk_axi     (clk_axi),
        .edge_enable (edge_enable),
        .axi_phase   (axi_phase)
    );

    // AXI4-Lite slave and register file
    wire        access_start;
    wire        access_write;
    wire [15:0] access_address;
    wire [31:0] access_wdata;
    wire [3:0]  access_strobe;
    wire        access_done;
    wire        access_error;
    wire [31:0] access_rdata;
    wire        capture;
    wire [3:0]  initial_scale;
    wire [31:0] table_low;
    wire        core_request;
    wire        core_ack;
    wire        core_error;
    wire [31:0] core_rdata;
    wire        table_request;
    wire        table_write;

    tbc_axil_slave u_axil_slave (
        .clk            (clk_axi),
        .rst_n          (axi_reset_n),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .access_start   (access_start),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_strobe  (access_strobe),
        .access_done    (access_done),
        .access_error   (access_error),
        .access_rdata   (access_rdata)
    );

    tbc_register_file u_register_file (
        .clk            (clk_axi),
        .rst_n          (axi_reset_n),
        .access_start   (access_start),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_strobe  (access_strobe),
        .access_done    (access_done),
        .access_error   (access_error),
        .access_rdata   (access_rdata),
        .capture        (capture),
        .initial_scale  (initial_scale),
        .table_low      (table_low),
        .core_reset_n   (unit_reset_n),
        .core_request   (core_request),
        .core_ack       (core_ack),
        .core_error     (core_error),
        .core_rdata     (core_rdata),
        .table_request  (table_request),
        .table_write    (table_write)
    );

    // status from the partitions
    wire [31:0] slice0_done;
    wire        slice0_wrapped;
    wire        slice0_running;
    wire        slice0_align_error;
    wire [31:0] slice1_done;
    wire        slice1_wrapped;
    wire        slice1_running;
    wire        slice1_align_error;
    wire [31:0] slice2_done;
    wire        slice2_wrapped;
    wire        slice2_running;
    wire        slice2_align_error;
    wire [31:0] slice3_done;
    wire        slice3_wrapped;
    wire        slice3_running;
    wire        slice3_align_error;
    wire [31:0] missing_count;
    wire [31:0] trigger_count;
    wire [2:0]  triggers_held;
    wire [2:0]  missing_held;
    wire        missing_taken;
    wire [31:0] triggers_accepted;
    wire [31:0] missing_sent;
    wire        align_error;

    assign align_error = slice0_align_error | slice1_align_error | slice2_align_error | slice3_align_error;

    // core registers
    wire [511:0] depth_table;
    wire         depth_write;
    wire [3:0]   depth_index;
    wire [31:0]  depth_data;
    wire         clear_error;
    wire [7:0]   table_address;
    wire [63:0]  table_wdata;
    wire         table_ack;
    wire [63:0]  table_rdata;
    wire         busy;
    wire [7:0]   epoch;
    wire [13:0]  spectrum_bits;
    wire [12:0]  ring_spectra;

    tbc_core_registers u_core_registers (
        .clk           (clk),
        .rst_n         (unit_reset_n),
        .test_enable   (test_enable),
        .sample_enable (edge_enable),
        .core_request  (core_request),
        .core_write    (access_write),
        .core_address  (access_address[11:2]),
        .core_wdata    (access_wdata),
        .table_low     (table_low),
        .core_ack      (core_ack),
        .core_error    (core_error),
        .core_rdata    (core_rdata),
        .busy          (busy),
        .epoch         (epoch),
        .spectrum_bits (spectrum_bits),
        .align_error   (align_error),
        .wrapped       (slice0_wrapped),
        .done_count    (slice0_done),
        .missing_count (missing_sent),
        .trigger_count (triggers_accepted),
        .depth_table   (depth_table),
        .depth_write   (depth_write),
        .depth_index   (depth_index),
        .depth_data    (depth_data),
        .clear_error   (clear_error),
        .table_request (table_request),
        .table_write   (table_write),
        .table_address (table_address),
        .table_wdata   (table_wdata),
        .table_ack     (table_ack),
        .table_rdata   (table_rdata)
    );

    // ingest skid buffers
    wire        ingest0_valid;
    wire        ingest0_ready;
    wire [64:0] ingest0_data;
    wire        ingest1_valid;
    wire        ingest1_ready;
    wire [64:0] ingest1_data;
    wire        ingest2_valid;
    wire        ingest2_ready;
    wire [64:0] ingest2_data;
    wire        ingest3_valid;
    wire        ingest3_ready;
    wire [64:0] ingest3_data;

    tbc_skid_buffer #(.WIDTH(65)) u_ingest0 (
        .clk         (clk),
        .rst_n       (ingest_reset_n),
        .test_enable (test_enable),
        .in_valid    (ch0_tvalid),
        .in_ready    (ch0_tready),
        .in_data     ({ch0_tuser, ch0_tdata}),
        .out_valid   (ingest0_valid),
        .out_ready   (ingest0_ready),
        .out_data    (ingest0_data)
    );

    tbc_skid_buffer #(.WIDTH(65)) u_ingest1 (
        .clk         (clk),
        .rst_n       (ingest_reset_n),
        .test_enable (test_enable),
        .in_valid    (ch1_tvalid),
        .in_ready    (ch1_tready),
        .in_data     ({ch1_tuser, ch1_tdata}),
        .out_valid   (ingest1_valid),
        .out_ready   (ingest1_ready),
        .out_data    (ingest1_data)
    );

    tbc_skid_buffer #(.WIDTH(65)) u_ingest2 (
        .clk         (clk),
        .rst_n       (ingest_reset_n),
        .test_enable (test_enable),
        .in_valid    (ch2_tvalid),
        .in_ready    (ch2_tready),
        .in_data     ({ch2_tuser, ch2_tdata}),
        .out_valid   (ingest2_valid),
        .out_ready   (ingest2_ready),
        .out_data    (ingest2_data)
    );

    tbc_skid_buffer #(.WIDTH(65)) u_ingest3 (
        .clk         (clk),
        .rst_n       (ingest_reset_n),
        .test_enable (test_enable),
        .in_valid    (ch3_tvalid),
        .in_ready    (ch3_tready),
        .in_data     ({ch3_tuser, ch3_tdata}),
        .out_valid   (ingest3_valid),
        .out_ready   (ingest3_ready),
        .out_data    (ingest3_data)
    );

    // capture control and spectrum length
    wire       length_run;
    wire       length_done;
    wire [3:0] scale;
    wire       arm;
    wire       start;
    wire       stop;

    tbc_capture_control u_capture_control (
        .clk           (clk),
        .rst_n         (unit_reset_n),
        .capture       (capture),
        .initial_scale (initial_scale),
        .stream_beat   ({ingest3_valid & ingest3_ready, ingest2_valid & ingest2_ready,
                          ingest1_valid & ingest1_ready, ingest0_valid & ingest0_ready}),
        .stream_user   ({ingest3_data[64], ingest2_data[64], ingest1_data[64], ingest0_data[64]}),
        .length_run    (length_run),
        .length_done   (length_done),
        .slice_running ({slice3_running, slice2_running, slice1_running, slice0_running}),
        .busy          (busy),
        .epoch         (epoch),
        .scale         (scale),
        .arm           (arm),
        .start         (start),
        .stop          (stop)
    );

    tbc_spectrum_length u_spectrum_length (
        .clk           (clk),
        .rst_n         (unit_reset_n),
        .test_enable   (test_enable),
        .run           (length_run),
        .depth_table   (depth_table),
        .done          (length_done),
        .spectrum_bits (spectrum_bits),
        .ring_spectra  (ring_spectra)
    );

    // slices
    wire         request0_valid;
    wire [10:0]  request0_address;
    wire [7:0]   request0_channel;
    wire [2:0]   request0_block;
    wire         return0_valid;
    wire [127:0] return0_data;
    wire [15:0]  return0_scale;
    wire         request1_valid;
    wire [10:0]  request1_address;
    wire [7:0]   request1_channel;
    wire [2:0]   request1_block;
    wire         return1_valid;
    wire [127:0] return1_data;
    wire [15:0]  return1_scale;
    wire         request2_valid;
    wire [10:0]  request2_address;
    wire [7:0]   request2_channel;
    wire [2:0]   request2_block;
    wire         return2_valid;
    wire [127:0] return2_data;
    wire [15:0]  return2_scale;
    wire         request3_valid;
    wire [10:0]  request3_address;
    wire [7:0]   request3_channel;
    wire [2:0]   request3_block;
    wire         return3_valid;
    wire [127:0] return3_data;
    wire [15:0]  return3_scale;

    tbc_slice u_slice0 (
        .clk             (clk),
        .rst_n           (slice_reset_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:0]),
        .scan_out        (scan_out[15:0]),
        .in_valid        (ingest0_valid),
        .in_ready        (ingest0_ready),
        .in_data         (ingest0_data[63:0]),
        .in_user         (ingest0_data[64]),
        .cfg_arm         (arm),
        .cfg_start       (start),
        .cfg_stop        (stop),
        .cfg_scale       (scale),
        .cfg_depth_we    (depth_write),
        .cfg_depth_index (depth_index),
        .cfg_depth_data  (depth_data),
        .cfg_clear_error (clear_error),
        .st_done         (slice0_done),
        .st_wrapped      (slice0_wrapped),
        .st_running      (slice0_running),
        .st_align_error  (slice0_align_error),
        .rq_valid        (request0_valid),
        .rq_addr         (request0_address),
        .rq_channel      (request0_channel),
        .rq_block        (request0_block),
        .rt_valid        (return0_valid),
        .rt_data         (return0_data),
        .rt_scale        (return0_scale)
    );

    tbc_slice u_slice1 (
        .clk             (clk),
        .rst_n           (slice_reset_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[31:16]),
        .scan_out        (scan_out[31:16]),
        .in_valid        (ingest1_valid),
        .in_ready        (ingest1_ready),
        .in_data         (ingest1_data[63:0]),
        .in_user         (ingest1_data[64]),
        .cfg_arm         (arm),
        .cfg_start       (start),
        .cfg_stop        (stop),
        .cfg_scale       (scale),
        .cfg_depth_we    (depth_write),
        .cfg_depth_index (depth_index),
        .cfg_depth_data  (depth_data),
        .cfg_clear_error (clear_error),
        .st_done         (slice1_done),
        .st_wrapped      (slice1_wrapped),
        .st_running      (slice1_running),
        .st_align_error  (slice1_align_error),
        .rq_valid        (request1_valid),
        .rq_addr         (request1_address),
        .rq_channel      (request1_channel),
        .rq_block        (request1_block),
        .rt_valid        (return1_valid),
        .rt_data         (return1_data),
        .rt_scale        (return1_scale)
    );

    tbc_slice u_slice2 (
        .clk             (clk),
        .rst_n           (slice_reset_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[47:32]),
        .scan_out        (scan_out[47:32]),
        .in_valid        (ingest2_valid),
        .in_ready        (ingest2_ready),
        .in_data         (ingest2_data[63:0]),
        .in_user         (ingest2_data[64]),
        .cfg_arm         (arm),
        .cfg_start       (start),
        .cfg_stop        (stop),
        .cfg_scale       (scale),
        .cfg_depth_we    (depth_write),
        .cfg_depth_index (depth_index),
        .cfg_depth_data  (depth_data),
        .cfg_clear_error (clear_error),
        .st_done         (slice2_done),
        .st_wrapped      (slice2_wrapped),
        .st_running      (slice2_running),
        .st_align_error  (slice2_align_error),
        .rq_valid        (request2_valid),
        .rq_addr         (request2_address),
        .rq_channel      (request2_channel),
        .rq_block        (request2_block),
        .rt_valid        (return2_valid),
        .rt_data         (return2_data),
        .rt_scale        (return2_scale)
    );

    tbc_slice u_slice3 (
        .clk             (clk),
        .rst_n           (slice_reset_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[63:48]),
        .scan_out        (scan_out[63:48]),
        .in_valid        (ingest3_valid),
        .in_ready        (ingest3_ready),
        .in_data         (ingest3_data[63:0]),
        .in_user         (ingest3_data[64]),
        .cfg_arm         (arm),
        .cfg_start       (start),
        .cfg_stop        (stop),
        .cfg_scale       (scale),
        .cfg_depth_we    (depth_write),
        .cfg_depth_index (depth_index),
        .cfg_depth_data  (depth_data),
        .cfg_clear_error (clear_error),
        .st_done         (slice3_done),
        .st_wrapped      (slice3_wrapped),
        .st_running      (slice3_running),
        .st_align_error  (slice3_align_error),
        .rq_valid        (request3_valid),
        .rq_addr         (request3_address),
        .rq_channel      (request3_channel),
        .rq_block        (request3_block),
        .rt_valid        (return3_valid),
        .rt_data         (return3_data),
        .rt_scale        (return3_scale)
    );

    // trigger and output skid buffers
    wire         trigger_valid;
    wire         trigger_ready;
    wire         trigger_pass;
    wire [33:0]  trigger_data;
    wire         result_valid;
    wire         result_ready;
    wire [127:0] result_data;
    wire         result_last;
    wire         result_user;

    tbc_skid_buffer #(.WIDTH(34)) u_trigger (
        .clk         (clk),
        .rst_n       (unit_reset_n),
        .test_enable (test_enable),
        .in_valid    (trig_tvalid),
        .in_ready    (trig_tready),
        .in_data     (trig_tdata[33:0]),
        .out_valid   (trigger_valid),
        .out_ready   (trigger_ready & trigger_pass),
        .out_data    (trigger_data),
        .held         (triggers_held),
        .held_marked  (),
        .taken_marked ()
    );

    // Triggers are held back while the spectrum length runs and for two
    // cycles after, so that no trigger of the new epoch meets the old B.
    reg length_run_d1;
    reg length_run_d2;
    reg trigger_pass_q;

    always @(posedge clk) begin
        if (!unit_reset_n) begin
            length_run_d1 <= 1'b0;
            length_run_d2 <= 1'b0;
            trigger_pass_q <= 1'b0;
        end else begin
            length_run_d1 <= length_run;
            length_run_d2 <= length_run_d1;
            trigger_pass_q <= !(length_run | length_run_d1 | length_run_d2);
        end
    end

    assign trigger_pass = trigger_pass_q;

    // The buffer can still hold two triggers when a capture request changes
    // the epoch (arm is high in the first cycle of the new one). Those belong
    // to the earlier capture, so they go on with epoch 0 and every beat of
    // theirs is missing. They are the oldest ones held, so a count of them
    // is enough.
    reg  [1:0] triggers_stale;
    wire       trigger_leaves;
    wire       trigger_stale;

    assign trigger_leaves = trigger_valid & trigger_ready & trigger_pass;
    assign trigger_stale = arm || triggers_stale != 2'd0;

    always @(posedge clk) begin
        if (!unit_reset_n)
            triggers_stale <= 2'd0;
        else if (arm)
            triggers_stale <= triggers_held[1:0] - {1'b0, trigger_leaves};
        else if (trigger_leaves && triggers_stale != 2'd0)
            triggers_stale <= triggers_stale - 2'd1;
    end

    tbc_skid_buffer #(.WIDTH(130), .RESET_WIDTH(2), .READY_LATENCY(1), .MARK_BIT(128)) u_output (
        .clk         (clk),
        .rst_n       (unit_reset_n),
        .test_enable (test_enable),
        .in_valid    (result_valid),
        .in_ready    (result_ready),
        .in_data     ({result_last, result_user, result_data}),
        .out_valid   (out_tvalid),
        .out_ready   (out_tready),
        .out_data    ({out_tlast, out_tuser, out_tdata}),
        .held         (),
        .held_marked  (missing_held),
        .taken_marked (missing_taken)
    );

    // The extractor counts a trigger at its own port and a missing beat as it
    // leaves, so the skid buffers' contents are taken into account to give
    // the counts at the trig_ and out_ handshakes. Its counters step two
    // cycles after the handshake with the buffer, one cycle after the
    // buffer's count has changed, so that cycle's transfer is added back.
    reg trigger_left;
    reg missing_taken_last;

    always @(posedge clk) begin
        trigger_left <= trigger_leaves;
        missing_taken_last <= missing_taken;
    end

    assign triggers_accepted = trigger_count + {29'd0, triggers_held} + {31'd0, trigger_left};
    assign missing_sent = missing_count - {29'd0, missing_held} + {31'd0, missing_taken_last};

    // extractor
    tbc_extract u_extract (
        .clk               (clk),
        .rst_n             (unit_reset_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[83:64]),
        .scan_out          (scan_out[83:64]),
        .trg_valid         (trigger_valid & trigger_pass),
        .trg_ready         (trigger_ready),
        .trg_data          (trigger_data),
        .trg_epoch         (trigger_stale ? 8'd0 : epoch),
        .cfg_epoch         (epoch),
        .cfg_running       (busy),
        .cfg_spectrum_bits (spectrum_bits),
        .cfg_ring_spectra  (ring_spectra),
        .cfg_table_req     (table_request),
        .cfg_table_write   (table_write),
        .cfg_table_addr    (table_address),
        .cfg_table_wdata   (table_wdata),
        .cfg_table_ack     (table_ack),
        .cfg_table_rdata   (table_rdata),
        .st0_done          (slice0_done),
        .st1_done          (slice1_done),
        .st2_done          (slice2_done),
        .st3_done          (slice3_done),
        .st0_wrapped       (slice0_wrapped),
        .st1_wrapped       (slice1_wrapped),
        .st2_wrapped       (slice2_wrapped),
        .st3_wrapped       (slice3_wrapped),
        .rq0_valid         (request0_valid),
        .rq0_addr          (request0_address),
        .rq0_channel       (request0_channel),
        .rq0_block         (request0_block),
        .rq1_valid         (request1_valid),
        .rq1_addr          (request1_address),
        .rq1_channel       (request1_channel),
        .rq1_block         (request1_block),
        .rq2_valid         (request2_valid),
        .rq2_addr          (request2_address),
        .rq2_channel       (request2_channel),
        .rq2_block         (request2_block),
        .rq3_valid         (request3_valid),
        .rq3_addr          (request3_address),
        .rq3_channel       (request3_channel),
        .rq3_block         (request3_block),
        .rt0_valid         (return0_valid),
        .rt0_data          (return0_data),
        .rt0_scale         (return0_scale),
        .rt1_valid         (return1_valid),
        .rt1_data          (return1_data),
        .rt1_scale         (return1_scale),
        .rt2_valid         (return2_valid),
        .rt2_data          (return2_data),
        .rt2_scale         (return2_scale),
        .rt3_valid         (return3_valid),
        .rt3_data          (return3_data),
        .rt3_scale         (return3_scale),
        .o_valid           (result_valid),
        .o_ready           (result_ready),
        .o_data            (result_data),
        .o_last            (result_last),
        .o_user            (result_user),
        .st_missing        (missing_count),
        .st_triggers       (trigger_count)
    );

    // Scan chains of the top are inserted after synthesis.
    assign scan_out[91:84] = 8'd0;

endmodule
