// Extractor partition
//
// A trigger names a spectrum count and a page of the extraction table. We
// walk the page, compute each entry's ring address, check every beat of it
// against the slices' completed-spectrum counts, read the slices in turn and
// unpack and rescale the returned records to 16-bit I and Q. Every beat,
// read or not, takes the same fixed-latency pipeline into a 16-beat output
// FIFO in which a place is reserved before the beat is issued.
module tbc_extract #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [19:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [19:0]  scan_out,

    input  wire         trg_valid,
    output wire         trg_ready,
    input  wire [33:0]  trg_data,
    input  wire [7:0]   trg_epoch,

    input  wire [7:0]   cfg_epoch,
    input  wire         cfg_running,
    input  wire [13:0]  cfg_spectrum_bits,
    input  wire [12:0]  cfg_ring_spectra,
    input  wire         cfg_table_req,
    input  wire         cfg_table_write,
    input  wire [7:0]   cfg_table_addr,
    input  wire [63:0]  cfg_table_wdata,
    output wire         cfg_table_ack,
    output wire [63:0]  cfg_table_rdata,

    input  wire [31:0]  st0_done,
    input  wire [31:0]  st1_done,
    input  wire [31:0]  st2_done,
    input  wire [31:0]  st3_done,
    input  wire         st0_wrapped,
    input  wire         st1_wrapped,
    input  wire         st2_wrapped,
    input  wire         st3_wrapped,

    output wire         rq0_valid,
    output wire         rq1_valid,
    output wire         rq2_valid,
    output wire         rq3_valid,
    output wire [10:0]  rq0_addr,
    output wire [10:0]  rq1_addr,
    output wire [10:0]  rq2_addr,
    output wire [10:0]  rq3_addr,
    output wire [7:0]   rq0_channel,
    output wire [7:0]   rq1_channel,
    output wire [7:0]   rq2_channel,
    output wire [7:0]   rq3_channel,
    output wire [2:0]   rq0_block,
    output wire [2:0]   rq1_block,
    output wire [2:0]   rq2_block,
    output wire [2:0]   rq3_block,

    input  wire         rt0_valid,
    input  wire         rt1_valid,
    input  wire         rt2_valid,
    input  wire         rt3_valid,
    input  wire [127:0] rt0_data,
    input  wire [127:0] rt1_data,
    input  wire [127:0] rt2_data,
    input  wire [127:0] rt3_data,
    input  wire [15:0]  rt0_scale,
    input  wire [15:0]  rt1_scale,
    input  wire [15:0]  rt2_scale,
    input  wire [15:0]  rt3_scale,

    output wire         o_valid,
    input  wire         o_ready,
    output wire [127:0] o_data,
    output wire         o_last,
    output wire         o_user,

    output wire [31:0]  st_missing,
    output wire [31:0]  st_triggers
);

    localparam SPACING = (LANES >= 4) ? 1 : 2;
    localparam FIFO_DEPTH = 16;

    // Chains are inserted after synthesis.
    assign scan_out = 20'd0;

    wire test_enable = scan_en | test_mode;

    // Port register of the reset. It carries the reset itself, so it takes
    // none.
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // Port register of the output ready. The FIFO pops on this copy, so the
    // top's output buffer takes one more beat after it drops o_ready.
    reg output_ready;

    always @(posedge clk) begin
        if (!reset_n)
            output_ready <= 1'b0;
        else
            output_ready <= o_ready;
    end

    // clock gates
    wire control_clk;
    wire issue_clk;
    wire fifo_clk;
    wire table_clk;

    wire queue_accepted;
    wire queue_valid;
    wire walker_busy;
    wire address_busy;
    wire window_busy;
    wire issue_busy;
    wire return_busy;
    wire unpack_busy;
    wire fifo_busy;
    wire head_valid;
    wire fifo_released;
    wire beat_valid;
    wire table_enable;
    wire epoch_changed;

    // Port register of the table request. It opens the control gate, so it
    // runs on the free clock: a gate sits near the root of the tree and can't
    // take its enable straight from a port within the port budget. Table
    // accesses take one cycle more for it.
    reg table_request;

    always @(posedge clk) begin
        if (!reset_n)
            table_request <= 1'b0;
        else
            table_request <= cfg_table_req;
    end

    tbc_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (!reset_n | queue_accepted | table_request | walker_busy | address_busy | window_busy
                      | epoch_changed),
        .test_enable (test_enable),
        .gated_clk   (control_clk)
    );

    tbc_clock_gate u_gate_issue (
        .clk         (clk),
        .enable      (!reset_n | issue_busy | return_busy | unpack_busy | fifo_released),
        .test_enable (test_enable),
        .gated_clk   (issue_clk)
    );

    tbc_clock_gate u_gate_fifo (
        .clk         (clk),
        .enable      (!reset_n | beat_valid | fifo_busy),
        .test_enable (test_enable),
        .gated_clk   (fifo_clk)
    );

    tbc_clock_gate u_gate_table (
        .clk         (clk),
        .enable      (!reset_n | table_enable),
        .test_enable (test_enable),
        .gated_clk   (table_clk)
    );

    // trigger queue
    wire [31:0] head_count;
    wire [1:0]  head_page;
    wire [7:0]  head_epoch;
    wire        head_pop;

    tbc_extract_trigger_queue u_trigger_queue (
        .clk        (clk),
        .queue_clk  (control_clk),
        .rst_n      (reset_n),
        .trg_valid  (trg_valid),
        .trg_ready  (trg_ready),
        .trg_data   (trg_data),
        .trg_epoch  (trg_epoch),
        .epoch_changed (epoch_changed),
        .accepted   (queue_accepted),
        .head_valid (queue_valid),
        .head_count (head_count),
        .head_page  (head_page),
        .head_epoch (head_epoch),
        .head_pop   (head_pop)
    );

    tbc_extract_counter u_trigger_counter (
        .clk         (control_clk),
        .rst_n       (reset_n),
        .event_pulse (queue_accepted),
        .value       (st_triggers)
    );

    // table walker and table memory
    wire        entry_valid;
    wire        entry_token;
    wire        entry_end;
    wire [7:0]  entry_channel;
    wire [1:0]  entry_depth;
    wire [15:0] entry_offset;
    wire [15:0] entry_length;
    wire [12:0] entry_prefix;
    wire [1:0]  items_taken;
    wire        table_write;
    wire [7:0]  table_addr;
    wire [63:0] table_wdata;
    wire [63:0] table_rdata;

    tbc_extract_walker u_walker (
        .clk             (control_clk),
        .rst_n           (reset_n),
        .head_valid      (queue_valid),
        .head_page       (head_page),
        .head_pop        (head_pop),
        .entry_valid     (entry_valid),
        .entry_token     (entry_token),
        .entry_end       (entry_end),
        .entry_channel   (entry_channel),
        .entry_depth     (entry_depth),
        .entry_offset    (entry_offset),
        .entry_length    (entry_length),
        .entry_prefix    (entry_prefix),
        .items_taken     (items_taken),
        .table_enable    (table_enable),
        .table_write     (table_write),
        .table_addr      (table_addr),
        .table_wdata     (table_wdata),
        .table_rdata     (table_rdata),
        .cfg_table_req   (table_request),
        .cfg_table_write (cfg_table_write),
        .cfg_table_addr  (cfg_table_addr),
        .cfg_table_wdata (cfg_table_wdata),
        .cfg_table_ack   (cfg_table_ack),
        .cfg_table_rdata (cfg_table_rdata),
        .busy            (walker_busy)
    );

    tbc_ram_256x64 u_table (
        .clk    (table_clk),
        .enable (table_enable),
        .write  (table_write),
        .addr   (table_addr),
        .wdata  (table_wdata),
        .rdata  (table_rdata)
    );

    // address unit
    wire        advance;
    wire        sequence_valid;
    wire [31:0] sequence_spectrum;
    wire [17:3] sequence_addr;
    wire [1:0]  sequence_slice;
    wire [1:0]  sequence_slice_next;
    wire [7:0]  sequence_channel;
    wire [1:0]  sequence_depth;
    wire [7:0]  sequence_epoch;
    wire        sequence_last;

    tbc_extract_address #(
        .SPACING (SPACING)
    ) u_address (
        .clk               (control_clk),
        .rst_n             (reset_n),
        .cfg_spectrum_bits (cfg_spectrum_bits),
        .entry_valid       (entry_valid),
        .entry_token       (entry_token),
        .entry_end         (entry_end),
        .entry_channel     (entry_channel),
        .entry_depth       (entry_depth),
        .entry_offset      (entry_offset),
        .entry_length      (entry_length),
        .entry_prefix      (entry_prefix),
        .trigger_count     (head_count),
        .trigger_epoch     (head_epoch),
        .epoch_changed     (epoch_changed),
        .items_taken       (items_taken),
        .advance           (advance),
        .beat_valid        (sequence_valid),
        .beat_spectrum     (sequence_spectrum),
        .beat_addr         (sequence_addr),
        .beat_slice        (sequence_slice),
        .beat_slice_next   (sequence_slice_next),
        .beat_channel      (sequence_channel),
        .beat_depth        (sequence_depth),
        .beat_epoch        (sequence_epoch),
        .beat_last         (sequence_last),
        .busy              (address_busy)
    );

    // window check
    wire [2:0]  head_block;
    wire [17:3] head_addr;
    wire [1:0]  head_slice;
    wire [7:0]  head_channel;
    wire [1:0]  head_depth;
    wire        head_last;
    wire        head_wait;
    wire        head_missing;
    wire        head_near_edge;
    wire [1:0]  head_count_low;
    wire        head_zero;

    tbc_extract_window u_window (
        .clk              (control_clk),
        .rst_n            (reset_n),
        .st_done          ({st3_done, st2_done, st1_done, st0_done}),
        .st_wrapped       ({st3_wrapped, st2_wrapped, st1_wrapped, st0_wrapped}),
        .cfg_ring_spectra (cfg_ring_spectra),
        .cfg_epoch        (cfg_epoch),
        .epoch_changed    (epoch_changed),
        .cfg_running      (cfg_running),
        .advance          (advance),
        .beat_valid       (sequence_valid),
        .beat_spectrum    (sequence_spectrum),
        .beat_addr        (sequence_addr),
        .beat_slice       (sequence_slice),
        .beat_slice_next  (sequence_slice_next),
        .beat_channel     (sequence_channel),
        .beat_depth       (sequence_depth),
        .beat_epoch       (sequence_epoch),
        .beat_last        (sequence_last),
        .head_valid       (head_valid),
        .head_block       (head_block),
        .head_addr        (head_addr),
        .head_slice       (head_slice),
        .head_channel     (head_channel),
        .head_depth       (head_depth),
        .head_last        (head_last),
        .head_wait        (head_wait),
        .head_missing     (head_missing),
        .head_near_edge   (head_near_edge),
        .head_count_low   (head_count_low),
        .head_zero        (head_zero),
        .busy             (window_busy)
    );

    // request issue
    wire [3:0]  rq_valid;
    wire [43:0] rq_addr;
    wire [31:0] rq_channel;
    wire [11:0] rq_block;
    wire        flight_valid;
    wire        flight_zero;
    wire        flight_user;
    wire        flight_near_edge;
    wire [1:0]  flight_count_low;
    wire        flight_last;
    wire [1:0]  flight_slice;
    wire [1:0]  flight_depth;
    wire [6:3]  flight_offset;

    tbc_extract_issue #(
        .FIFO_DEPTH (FIFO_DEPTH)
    ) u_issue (
        .clk           (issue_clk),
        .rst_n         (reset_n),
        .head_valid    (head_valid),
        .head_wait     (head_wait),
        .head_missing  (head_missing),
        .head_near_edge (head_near_edge),
        .head_count_low (head_count_low),
        .head_zero     (head_zero),
        .head_last     (head_last),
        .head_block    (head_block),
        .head_addr     (head_addr),
        .head_slice    (head_slice),
        .head_channel  (head_channel),
        .head_depth    (head_depth),
        .advance       (advance),
        .fifo_release  (fifo_released),
        .rq_valid      (rq_valid),
        .rq_addr       (rq_addr),
        .rq_channel    (rq_channel),
        .rq_block      (rq_block),
        .flight_valid  (flight_valid),
        .flight_zero   (flight_zero),
        .flight_user   (flight_user),
        .flight_near_edge (flight_near_edge),
        .flight_count_low (flight_count_low),
        .flight_last   (flight_last),
        .flight_slice  (flight_slice),
        .flight_depth  (flight_depth),
        .flight_offset (flight_offset),
        .busy          (issue_busy)
    );

    assign {rq3_valid, rq2_valid, rq1_valid, rq0_valid} = rq_valid;
    assign {rq3_addr, rq2_addr, rq1_addr, rq0_addr} = rq_addr;
    assign {rq3_channel, rq2_channel, rq1_channel, rq0_channel} = rq_channel;
    assign {rq3_block, rq2_block, rq1_block, rq0_block} = rq_block;

    // return registers and record select
    wire        record_valid;
    wire [31:0] record;
    wire [15:0] record_scale;
    wire [1:0]  record_depth;
    wire        record_zero;
    wire        record_user;
    wire        record_stale;
    wire        record_last;

    tbc_extract_return u_return (
        .clk           (issue_clk),
        .free_clk      (clk),
        .test_enable   (test_enable),
        .rst_n         (reset_n),
        .rt_data       ({rt3_data, rt2_data, rt1_data, rt0_data}),
        .rt_scale      ({rt3_scale, rt2_scale, rt1_scale, rt0_scale}),
        .count_low     ({st3_done[1:0], st2_done[1:0], st1_done[1:0], st0_done[1:0]}),
        .epoch_low     (cfg_epoch[1:0]),
        .epoch_changed (epoch_changed),
        .flight_valid  (flight_valid),
        .flight_zero   (flight_zero),
        .flight_user   (flight_user),
        .flight_near_edge (flight_near_edge),
        .flight_count_low (flight_count_low),
        .flight_last   (flight_last),
        .flight_slice  (flight_slice),
        .flight_depth  (flight_depth),
        .flight_offset (flight_offset),
        .record_valid  (record_valid),
        .record        (record),
        .record_scale  (record_scale),
        .record_depth  (record_depth),
        .record_zero   (record_zero),
        .record_user   (record_user),
        .record_stale  (record_stale),
        .record_last   (record_last),
        .busy          (return_busy)
    );

    // unpack and rescale lanes
    wire [127:0] beat_data;
    wire         beat_read;
    wire         beat_user;
    wire         beat_last;

    tbc_extract_unpack #(
        .LANES (LANES)
    ) u_unpack (
        .clk          (issue_clk),
        .rst_n        (reset_n),
        .record_valid (record_valid),
        .record       (record),
        .record_scale (record_scale),
        .record_depth (record_depth),
        .record_zero  (record_zero),
        .record_user  (record_user),
        .record_stale (record_stale),
        .record_last  (record_last),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .beat_read    (beat_read),
        .beat_user    (beat_user),
        .beat_last    (beat_last),
        .busy         (unpack_busy)
    );

    // output FIFO and output register
    wire missing_sent;

    tbc_extract_fifo u_fifo (
        .clk          (fifo_clk),
        .rst_n        (reset_n),
        .write        (beat_valid),
        .write_data   (beat_data),
        .write_user   (beat_user),
        .write_last   (beat_last),
        .o_valid      (o_valid),
        .o_ready      (output_ready),
        .o_data       (o_data),
        .o_last       (o_last),
        .o_user       (o_user),
        .released     (fifo_released),
        .missing_sent (missing_sent),
        .busy         (fifo_busy)
    );

    tbc_extract_counter u_missing_counter (
        .clk         (fifo_clk),
        .rst_n       (reset_n),
        .event_pulse (missing_sent),
        .value       (st_missing)
    );

    // assertions
    localparam ROUND_TRIP = (LANES >= 4) ? 9 : 10;

    wire request_issued = |rq_valid;
    wire read_written = beat_valid & beat_read;

    // Every request returns exactly four cycles later. Every read beat is
    // written into the FIFO ROUND_TRIP - 1 cycles after its request register,
    // so it sits in the FIFO in cycle ROUND_TRIP. A check starts only once
    // the reset has been released for its whole window.
    reg [15:0]           request_history;
    reg [ROUND_TRIP-2:0] issued_history;
    reg [ROUND_TRIP-2:0] released_history;

    always @(posedge clk) begin
        request_history <= {request_history[11:0], rq_valid};
        issued_history <= {issued_history[ROUND_TRIP-3:0], request_issued};
        released_history <= {released_history[ROUND_TRIP-3:0], reset_n};
    end

    always @(posedge clk) begin
        assert (LANES >= 2 && LANES <= 4);
        assert (ROUND_TRIP <= 11);
        if (reset_n && (&released_history[3:0]))
            assert ({rt3_valid, rt2_valid, rt1_valid, rt0_valid} == request_history[15:12]);
        if (reset_n && (&released_history))
            assert (read_written == issued_history[ROUND_TRIP-2]);
    end

endmodule
