// Completed-spectrum count and capture status of the slice
module tbc_slice_status (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cfg_arm,

    input  wire        spectrum_done,
    input  wire        capture_active,
    input  wire        end_pending,

    output reg  [31:0] st_done,
    output reg         st_wrapped,
    output reg         st_running
);

    reg arm_request;
    reg done_pulse;

    // port register, and the completion pulse registered ahead of the count
    always @(posedge clk) begin
        if (!rst_n) begin
            arm_request <= 1'b0;
            done_pulse <= 1'b0;
        end else begin
            arm_request <= cfg_arm;
            done_pulse <= spectrum_done;
        end
    end

    // done count, wrapping, with a sticky wrap bit
    always @(posedge clk) begin
        if (!rst_n) begin
            st_done <= 32'd0;
            st_wrapped <= 1'b0;
        end else if (arm_request) begin
            st_done <= 32'd0;
            st_wrapped <= 1'b0;
        end else if (done_pulse) begin
            st_done <= st_done + 32'd1;
            if (st_done == 32'hffff_ffff)
                st_wrapped <= 1'b1;
        end
    end

    // running until the last spectrum of a stopped capture is in the ring
    always @(posedge clk) begin
        if (!rst_n)
            st_running <= 1'b0;
        else
            st_running <= capture_active || end_pending || done_pulse;
    end

endmodule
