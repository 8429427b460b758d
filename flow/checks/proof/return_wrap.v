// The extractor's return stage as tbc_extract clocks it: clk is the free
// clock, and the stage's own clock (issue_clk) passes the issue gate, which
// opens in reset, while the stage is busy, and whenever another unit asks
// for it (other_busy, a free input here). The test enable is held at 0, as
// in functional operation (scan_en = test_mode = 0).
module return_wrap (
    input  wire         clk,
    input  wire         other_busy,
    input  wire         rst_n,
    input  wire [511:0] rt_data,
    input  wire [63:0]  rt_scale,
    input  wire [7:0]   count_low,
    input  wire [1:0]   epoch_low,
    input  wire         flight_valid,
    input  wire         flight_zero,
    input  wire         flight_user,
    input  wire         flight_near_edge,
    input  wire [1:0]   flight_count_low,
    input  wire         flight_last,
    input  wire [1:0]   flight_slice,
    input  wire [1:0]   flight_depth,
    input  wire [6:3]   flight_offset,
    output wire         record_valid,
    output wire [31:0]  record,
    output wire [15:0]  record_scale,
    output wire [1:0]   record_depth,
    output wire         record_zero,
    output wire         record_user,
    output wire         record_stale,
    output wire         record_last,
    output wire         busy
);

    wire issue_clk;
    wire epoch_changed;

    tbc_clock_gate u_gate_issue (
        .clk         (clk),
        .enable      (!rst_n | other_busy | busy),
        .test_enable (1'b0),
        .gated_clk   (issue_clk)
    );

    // The other ports connect by name (.*).
    tbc_extract_return u_return (
        .clk         (issue_clk),
        .free_clk    (clk),
        .test_enable (1'b0),
        .*
    );

endmodule
