// Ring-buffer slice.
// The slice takes one 64-bit stream, estimates each channel's power per
// block of 32 spectra, requantizes the samples to the channel's depth and
// packs the records into a ring of eight 256 x 128 banks. The extractor
// reads ring words and scale indices back through the read port.
module tbc_slice (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [63:0]  in_data,
    input  wire         in_user,

    input  wire         cfg_arm,
    input  wire         cfg_start,
    input  wire         cfg_stop,
    input  wire [3:0]   cfg_scale,
    input  wire         cfg_depth_we,
    input  wire [3:0]   cfg_depth_index,
    input  wire [31:0]  cfg_depth_data,
    input  wire         cfg_clear_error,

    output wire [31:0]  st_done,
    output wire         st_wrapped,
    output wire         st_running,
    output wire         st_align_error,

    input  wire         rq_valid,
    input  wire [10:0]  rq_addr,
    input  wire [7:0]   rq_channel,
    input  wire [2:0]   rq_block,
    output wire         rt_valid,
    output wire [127:0] rt_data,
    output wire [15:0]  rt_scale
);

    // Chains are inserted after synthesis.
    assign scan_out = 16'd0;

    // Reset input register. It carries the reset itself, so it has none.
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    wire         test_enable = scan_en || test_mode;

    wire         clk_ingest;
    wire         clk_packer;
    wire         clk_read;
    wire         clk_config;

    wire         beat_valid;
    wire [63:0]  beat_data;
    wire         acc_read;
    wire [7:0]   acc_read_channel;
    wire         ingest_known;
    wire         ingest_capture;
    wire [7:0]   ingest_channel;
    wire         ingest_start;
    wire         ingest_first;
    wire         ingest_end_before;
    wire         ingest_end_after;
    wire         ingest_block_first;
    wire         ingest_block_last;
    wire         ingest_sum_restart;
    wire         ingest_block_initial;
    wire [2:0]   ingest_slot;
    wire [3:0]   initial_scale;
    wire         capture_active;

    wire [63:0]  delayed_data;
    wire         delayed_known;
    wire         delayed_capture;
    wire [7:0]   delayed_channel;
    wire         delayed_start;
    wire         delayed_first;
    wire         delayed_end_before;
    wire         delayed_end_after;
    wire         delayed_block_first;
    wire         delayed_block_initial;
    wire [2:0]   delayed_slot;
    wire [3:0]   delayed_initial_scale;
    wire [15:0]  delayed_scale;
    wire         delay_end_pending;
    wire         delay_busy;

    wire [1:0]   depth;
    wire         table_write;

    wire [63:0]  acc_data0;
    wire [63:0]  acc_data1;
    wire [63:0]  acc_word;
    wire [1:0]   acc_read_file;
    wire [1:0]   acc_write_file;
    wire         acc_write;
    wire [7:0]   acc_write_channel;
    wire [63:0]  acc_write_data;
    wire [15:0]  write_scale;
    wire         held_valid;
    wire [7:0]   held_channel;
    wire [63:0]  held_word;
    wire [15:0]  file_scale;

    wire [15:0]  scale_used;
    wire [31:0]  record;

    wire         power_valid;
    wire [7:0]   power_channel;
    wire         power_last;
    wire [15:0]  power_scale;
    wire [47:0]  power_acc;
    wire [83:0]  power_level;
    wire         power_busy;

    wire         ring_write;
    wire [10:0]  ring_write_word;
    wire [127:0] ring_write_data;
    wire         spectrum_done;
    wire         end_pending;
    wire         position_busy;
    wire         packer_busy;

    wire [1:0]   scale_write;
    wire [7:0]   scale_write_addr0;
    wire [63:0]  scale_write_data0;
    wire [7:0]   scale_write_addr1;
    wire [63:0]  scale_write_data1;
    wire         writer_busy;

    wire [7:0]   bank_read;
    wire [7:0]   bank_row;
    wire [1023:0] bank_data;
    wire [1:0]   scale_read;
    wire [7:0]   scale_addr;
    wire [63:0]  scale_data0;
    wire [63:0]  scale_data1;
    wire         read_busy;

    wire [7:0]   bank_write;
    wire [7:0]   bank_enable;
    wire [63:0]  bank_addr;
    wire [7:0]   bank_clk;
    wire [1:0]   scale_enable;
    wire [1:0]   scale_clk;
    wire [1:0]   acc_clk;

    // register group clock gates
    tbc_clock_gate u_gate_ingest (
        .clk         (clk),
        .enable      (beat_valid || ingest_known || delay_busy || position_busy || power_busy || !reset_n),
        .test_enable (test_enable),
        .gated_clk   (clk_ingest)
    );

    tbc_clock_gate u_gate_packer (
        .clk         (clk),
        .enable      (packer_busy || writer_busy || !reset_n),
        .test_enable (test_enable),
        .gated_clk   (clk_packer)
    );

    tbc_clock_gate u_gate_read (
        .clk         (clk),
        .enable      (read_busy || !reset_n),
        .test_enable (test_enable),
        .gated_clk   (clk_read)
    );

    tbc_clock_gate u_gate_config (
        .clk         (clk),
        .enable      (table_write || !reset_n),
        .test_enable (test_enable),
        .gated_clk   (clk_config)
    );

    // ingest
    tbc_slice_ingest u_ingest (
        .clk                  (clk),
        .rst_n                (reset_n),
        .in_valid             (in_valid),
        .in_ready             (in_ready),
        .in_data              (in_data),
        .in_user              (in_user),
        .cfg_start            (cfg_start),
        .cfg_stop             (cfg_stop),
        .cfg_scale            (cfg_scale),
        .cfg_clear_error      (cfg_clear_error),
        .beat_valid           (beat_valid),
        .beat_data            (beat_data),
        .acc_read             (acc_read),
        .acc_read_channel     (acc_read_channel),
        .ingest_known         (ingest_known),
        .ingest_capture       (ingest_capture),
        .ingest_channel       (ingest_channel),
        .ingest_start         (ingest_start),
        .ingest_first         (ingest_first),
        .ingest_end_before    (ingest_end_before),
        .ingest_end_after     (ingest_end_after),
        .ingest_block_first   (ingest_block_first),
        .ingest_block_last    (ingest_block_last),
        .ingest_sum_restart   (ingest_sum_restart),
        .ingest_block_initial (ingest_block_initial),
        .ingest_slot          (ingest_slot),
        .initial_scale        (initial_scale),
        .capture_active       (capture_active),
        .st_align_error       (st_align_error)
    );

    tbc_slice_depth_table u_depth_table (
        .clk             (clk),
        .clk_config      (clk_config),
        .clk_ingest      (clk_ingest),
        .rst_n           (reset_n),
        .cfg_depth_we    (cfg_depth_we),
        .cfg_depth_index (cfg_depth_index),
        .cfg_depth_data  (cfg_depth_data),
        .channel         (delayed_channel),
        .depth           (depth),
        .table_write     (table_write)
    );

    // accumulator file access, even channels in file 0
    assign acc_read_file[0] = acc_read && !acc_read_channel[0];
    assign acc_read_file[1] = acc_read && acc_read_channel[0];
    assign acc_write_file[0] = acc_write && !acc_write_channel[0];
    assign acc_write_file[1] = acc_write && acc_write_channel[0];
    assign acc_word = ingest_channel[0] ? acc_data1 : acc_data0;

    // power estimator and scale selector
    tbc_slice_power u_power (
        .clk                (clk),
        .clk_ingest         (clk_ingest),
        .rst_n              (reset_n),
        .beat_data          (beat_data),
        .ingest_capture     (ingest_capture),
        .ingest_channel     (ingest_channel),
        .ingest_sum_restart (ingest_sum_restart),
        .ingest_block_last  (ingest_block_last),
        .acc_word           (acc_word),
        .scale_used         (scale_used),
        .write_scale        (write_scale),
        .held_valid         (held_valid),
        .held_channel       (held_channel),
        .held_word          (held_word),
        .file_scale         (file_scale),
        .power_valid        (power_valid),
        .power_channel      (power_channel),
        .power_last         (power_last),
        .power_scale        (power_scale),
        .power_acc          (power_acc),
        .power_level        (power_level),
        .busy               (power_busy)
    );

    tbc_slice_scale_select u_scale_select (
        .clk               (clk),
        .clk_ingest        (clk_ingest),
        .rst_n             (reset_n),
        .power_valid       (power_valid),
        .power_channel     (power_channel),
        .power_last        (power_last),
        .power_scale       (power_scale),
        .power_acc         (power_acc),
        .power_level       (power_level),
        .acc_write         (acc_write),
        .acc_write_channel (acc_write_channel),
        .acc_write_data    (acc_write_data),
        .write_scale       (write_scale),
        .held_valid        (held_valid),
        .held_channel      (held_channel),
        .held_word         (held_word)
    );

    // beat delay
    tbc_slice_beat_delay u_beat_delay (
        .clk                   (clk),
        .clk_ingest            (clk_ingest),
        .rst_n                 (reset_n),
        .beat_data             (beat_data),
        .ingest_known          (ingest_known),
        .ingest_capture        (ingest_capture),
        .ingest_channel        (ingest_channel),
        .ingest_start          (ingest_start),
        .ingest_first          (ingest_first),
        .ingest_end_before     (ingest_end_before),
        .ingest_end_after      (ingest_end_after),
        .ingest_block_first    (ingest_block_first),
        .ingest_block_initial  (ingest_block_initial),
        .ingest_slot           (ingest_slot),
        .initial_scale         (initial_scale),
        .file_scale            (file_scale),
        .power_valid           (power_valid),
        .power_channel         (power_channel),
        .write_scale           (write_scale),
        .delayed_data          (delayed_data),
        .delayed_known         (delayed_known),
        .delayed_capture       (delayed_capture),
        .delayed_channel       (delayed_channel),
        .delayed_start         (delayed_start),
        .delayed_first         (delayed_first),
        .delayed_end_before    (delayed_end_before),
        .delayed_end_after     (delayed_end_after),
        .delayed_block_first   (delayed_block_first),
        .delayed_block_initial (delayed_block_initial),
        .delayed_slot          (delayed_slot),
        .delayed_initial_scale (delayed_initial_scale),
        .delayed_scale         (delayed_scale),
        .end_pending           (delay_end_pending),
        .busy                  (delay_busy)
    );

    // requantizer
    tbc_slice_requant u_requant (
        .clk_ingest           (clk_ingest),
        .beat_data            (delayed_data),
        .acc_scale            (delayed_scale),
        .ingest_block_initial (delayed_block_initial),
        .initial_scale        (delayed_initial_scale),
        .depth                (depth),
        .scale_used           (scale_used),
        .record               (record)
    );

    // packer and ring write queue
    tbc_slice_packer u_packer (
        .clk               (clk),
        .clk_ingest        (clk_ingest),
        .clk_packer        (clk_packer),
        .test_enable       (test_enable),
        .rst_n             (reset_n),
        .ingest_known      (delayed_known),
        .ingest_capture    (delayed_capture),
        .ingest_channel    (delayed_channel),
        .ingest_start      (delayed_start),
        .ingest_first      (delayed_first),
        .ingest_end_before (delayed_end_before),
        .ingest_end_after  (delayed_end_after),
        .depth             (depth),
        .record            (record),
        .bank_read         (bank_read),
        .ring_write        (ring_write),
        .ring_write_word   (ring_write_word),
        .ring_write_data   (ring_write_data),
        .spectrum_done     (spectrum_done),
        .end_pending       (end_pending),
        .position_busy     (position_busy),
        .busy              (packer_busy)
    );

    // scale memory writer
    tbc_slice_scale_writer u_scale_writer (
        .clk                (clk),
        .test_enable        (test_enable),
        .rst_n              (reset_n),
        .ingest_capture     (delayed_capture),
        .ingest_block_first (delayed_block_first),
        .ingest_end_before  (delayed_end_before),
        .ingest_channel     (delayed_channel),
        .ingest_slot        (delayed_slot),
        .scale_used         (scale_used),
        .scale_read         (scale_read),
        .scale_write        (scale_write),
        .scale_write_addr0  (scale_write_addr0),
        .scale_write_data0  (scale_write_data0),
        .scale_write_addr1  (scale_write_addr1),
        .scale_write_data1  (scale_write_data1),
        .busy               (writer_busy)
    );

    // read port
    tbc_slice_read_port u_read_port (
        .clk         (clk),
        .clk_read    (clk_read),
        .test_enable (test_enable),
        .rst_n       (reset_n),
        .rq_valid    (rq_valid),
        .rq_addr     (rq_addr),
        .rq_channel  (rq_channel),
        .rq_block    (rq_block),
        .bank_read   (bank_read),
        .bank_row    (bank_row),
        .bank_data   (bank_data),
        .scale_read  (scale_read),
        .scale_addr  (scale_addr),
        .scale_data0 (scale_data0),
        .scale_data1 (scale_data1),
        .rt_valid    (rt_valid),
        .rt_data     (rt_data),
        .rt_scale    (rt_scale),
        .busy        (read_busy)
    );

    // status
    tbc_slice_status u_status (
        .clk            (clk),
        .rst_n          (reset_n),
        .cfg_arm        (cfg_arm),
        .spectrum_done  (spectrum_done),
        .capture_active (capture_active),
        .end_pending    (ingest_end_before || ingest_end_after || delay_end_pending || end_pending),
        .st_done        (st_done),
        .st_wrapped     (st_wrapped),
        .st_running     (st_running)
    );

    // bank ports, a read has priority and the queue writes only when granted
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank_port
            localparam [2:0] BANK = b;

            assign bank_write[b] = ring_write && (ring_write_word[2:0] == BANK);
            assign bank_enable[b] = bank_read[b] || bank_write[b];
            assign bank_addr[8*b +: 8] = bank_read[b] ? bank_row : ring_write_word[10:3];
        end
    endgenerate

    // scale memory ports
    assign scale_enable = scale_read | scale_write;

    // ring banks
    tbc_clock_gate u_gate_bank0 (
        .clk         (clk),
        .enable      (bank_enable[0] || !reset_n),
        .test_enable (test_enable),
        .gated_clk   (bank_clk[0])
    );

    tbc_ram_256x128 u_bank0 (
        .clk   (bank_clk[0]),
        .enable(bank_enable[0]),
        .write (bank_write[0]),
        .addr  (bank_addr[8*0 +: 8]),
        .wdata (ring_write_data),
        .rdata (bank_data[128*0 +: 128])
    );

    tbc_clock_gate u_gate_bank1 (
        .clk         (clk),
        .enable      (bank_enable[1] || !reset_n),
        .test_enable (test_enable),
        .gated_clk   (bank_clk[1])
    );

    tbc_ram_256x128 u_bank1 (
        .clk   (bank_clk[1]),
        .enable(bank_enable[1]),
        .write (bank_write[1]),
        .addr  (bank_addr[8*1 +: 8]),
        .wdata (ring_write_data),
        .rdata (bank_data[128*1 +: 128])
    );

    tbc_clock_gate u_gate_bank2 (
        .clk         (clk),
        .enable      (bank_enable[2] || !reset_n),
        .test_enable (test_enable),
        .gated_clk   (bank_clk[2])
    );

    tbc_ram_256x128 u_bank2 (
        .clk   (bank_clk[2]),
        .enable(bank_enable[2]),
        .write (bank_write[2]),
        .addr  (bank_addr[8*2 +: 8]),
        .wdata (ring_write_data),
        .rdata (bank_data[128*2 +: 128])
    );

    tbc_clock_gate u_gate_bank3 (
        .clk         (clk),
        .enable      (bank_enable[3] || !reset_n),
        .test_enable (test_enable),
        .gated_clk   (bank_clk[3])
    );

    tbc_ram_256x128 u_bank3 (
        .clk   (bank_clk[3]),
        .enable(bank_enable[3]),
        .write (bank_write[3]),
        .addr  (bank_addr[8*3 +: 8]),
        .wdata (ring_write_data),
        .rdata (bank_data[128*3 +: 128])
    );

    tbc_clock_gate u_gate_bank4 (
        .clk         (clk),
        .enable      (bank_enable[4] || !reset_n),
        .test_enable (test_enable),
        .gated_clk   (bank_clk[4])
    );

    tbc_ram_256x128 u_bank4 (
        .clk   (bank_clk[4]),
        .enable(bank_enable[4]),
        .write (bank_write[4]),
        .addr  (bank_addr[8*4 +: 8]),
        .wdata (ring_write_data),
        .rdata (bank_data[128*4 +: 128])
    );

    tbc_clock_gate u_gate_bank5 (
        .clk         (clk),
        .enable      (bank_enable[5] || !reset_n),
        .test_enable (test_enable),
        .gated_clk   (bank_clk[5])
    );

    tbc_ram_256x128 u_bank5 (
        .clk   (bank_clk[5]),
        .enable(bank_enable[5]),
        .write (bank_write[5]),
        .addr  (bank_addr[8*5 +: 8]),
        .wdata (ring_write_data),
        .rdata (bank_data[128*5 +: 128])
    );

    tbc_clock_gate u_gate_bank6 (
        .clk         (clk),
        .enable      (bank_enable[6] || !reset_n),
        .test_enable (test_enable),
        .gated_clk   (bank_clk[6])
    );

    tbc_ram_256x128 u_bank6 (
        .clk   (bank_clk[6]),
        .enable(bank_enable[6]),
        .write (bank_write[6]),
        .addr  (bank_addr[8*6 +: 8]),
        .wdata (ring_write_data),
        .rdata (bank_data[128*6 +: 128])
    );

    tbc_clock_gate u_gate_bank7 (
        .clk         (clk),
        .enable      (bank_enable[7] || !reset_n),
        .test_enable (test_enable),
        .gated_clk   (bank_clk[7])
    );

    tbc_ram_256x128 u_bank7 (
        .clk   (bank_clk[7]),
        .enable(bank_enable[7]),
        .write (bank_write[7]),
        .addr  (bank_addr[8*7 +: 8]),
        .wdata (ring_write_data),
        .rdata (bank_data[128*7 +: 128])
    );

    // scale memories
    tbc_clock_gate u_gate_scale0 (
        .clk         (clk),
        .enable      (scale_enable[0] || !reset_n),
        .test_enable (test_enable),
        .gated_clk   (scale_clk[0])
    );

    tbc_ram_256x64 u_scale0 (
        .clk   (scale_clk[0]),
        .enable(scale_enable[0]),
        .write (scale_write[0]),
        .addr  (scale_read[0] ? scale_addr : scale_write_addr0),
        .wdata (scale_write_data0),
        .rdata (scale_data0)
    );

    tbc_clock_gate u_gate_scale1 (
        .clk         (clk),
        .enable      (scale_enable[1] || !reset_n),
        .test_enable (test_enable),
        .gated_clk   (scale_clk[1])
    );

    tbc_ram_256x64 u_scale1 (
        .clk   (scale_clk[1]),
        .enable(scale_enable[1]),
        .write (scale_write[1]),
        .addr  (scale_read[1] ? scale_addr : scale_write_addr1),
        .wdata (scale_write_data1),
        .rdata (scale_data1)
    );

    // accumulator files, even and odd channels
    tbc_clock_gate u_gate_acc0 (
        .clk         (clk),
        .enable      (acc_read_file[0] || acc_write_file[0] || !reset_n),
        .test_enable (test_enable),
        .gated_clk   (acc_clk[0])
    );

    tbc_regfile_128x64 u_acc0 (
        .clk   (acc_clk[0]),
        .read  (acc_read_file[0]),
        .raddr (acc_read_channel[7:1]),
        .rdata (acc_data0),
        .write (acc_write_file[0]),
        .waddr (acc_write_channel[7:1]),
        .wdata (acc_write_data)
    );

    tbc_clock_gate u_gate_acc1 (
        .clk         (clk),
        .enable      (acc_read_file[1] || acc_write_file[1] || !reset_n),
        .test_enable (test_enable),
        .gated_clk   (acc_clk[1])
    );

    tbc_regfile_128x64 u_acc1 (
        .clk   (acc_clk[1]),
        .read  (acc_read_file[1]),
        .raddr (acc_read_channel[7:1]),
        .rdata (acc_data1),
        .write (acc_write_file[1]),
        .waddr (acc_write_channel[7:1]),
        .wdata (acc_write_data)
    );

    // assertions
    reg [3:0] request_history;

    always @(posedge clk) begin
        if (!reset_n)
            request_history <= 4'd0;
        else
            request_history <= {request_history[2:0], rq_valid};
    end

    always @(posedge clk) begin
        if (reset_n)
            assert (rt_valid == request_history[3]);
    end

endmodule
