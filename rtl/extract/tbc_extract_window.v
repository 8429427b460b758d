// Window check of each beat against the slices' completed-spectrum counts
//
// The count of each beat's slice is selected into a register of its own one
// cycle ahead, the first stage subtracts the beat's spectrum s from that
// count D, and the second turns D - s into the rules of the window check, so
// the select, the subtract and the compare each have a cycle. A beat waits at
// the head while its spectrum is not complete and the capture is running.
// While the pipeline is held, both stages check their beats again every
// cycle, so a decision is never more than three cycles old. Depth-0 beats
// are never held. A beat that rules 4 and 5 would refuse from D + 8 but not
// from D + 2 leaves the head marked as near the edge, with the low bits of
// its D, for the return stage's second look at the count. The epochs of
// both stages are set to 0 (never valid) in the cycle after a change of the
// epoch, so a held beat stays missing however often the epoch comes round.
module tbc_extract_window (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [127:0] st_done,
    input  wire [3:0]   st_wrapped,
    input  wire [12:0]  cfg_ring_spectra,
    input  wire [7:0]   cfg_epoch,
    input  wire         epoch_changed,
    input  wire         cfg_running,

    // beats from the address unit
    input  wire         advance,
    input  wire         beat_valid,
    input  wire [31:0]  beat_spectrum,
    input  wire [17:3]  beat_addr,
    input  wire [1:0]   beat_slice,
    input  wire [1:0]   beat_slice_next,
    input  wire [7:0]   beat_channel,
    input  wire [1:0]   beat_depth,
    input  wire [7:0]   beat_epoch,
    input  wire         beat_last,

    // beat at the head
    output reg          head_valid,
    output wire [2:0]   head_block,
    output reg  [17:3]  head_addr,
    output reg  [1:0]   head_slice,
    output reg  [7:0]   head_channel,
    output reg  [1:0]   head_depth,
    output reg          head_last,
    output wire         head_wait,
    output reg          head_missing,
    output reg          head_near_edge,
    output reg  [1:0]   head_count_low,
    output wire         head_zero,

    output wire         busy
);

    // Rules 4 and 5 from D + m, m = 2 or 8, on D - s (mod 2^32). Rule 5 adds
    // the borrow out of the low five bits and the carry of D + m into bit 5
    // to the block difference instead of computing (D + m) >> 5 on its own.
    function too_old;
        input [31:0] difference;
        input        low_borrow;
        input        count_carry;
        input [12:0] limit;
        reg          ring_old;
        reg          block_old;
        begin
            ring_old = (|difference[31:13]) | (difference[12:0] >= limit);
            block_old = (|difference[31:8])
                      | ((low_borrow ^ count_carry) & (difference[7:5] == 3'b111))
                      | ((low_borrow & count_carry) & (difference[7:6] == 2'b11));
            too_old = ring_old | block_old;
        end
    endfunction

    // Decide one beat from D - s (mod 2^32). Rule 2 reads the sign of s - D,
    // which is clear when D - s is 0 or above 2^31.
    function [1:0] decide;
        input [31:0] difference;
        input        ahead;
        input        low_borrow;
        input        count_carry;
        input        wrapped;
        input        epoch_bad;
        input        depth_zero;
        input [12:0] limit;
        reg          incomplete;
        reg          before_start;
        begin
            incomplete = (difference == 32'd0) | (difference[31] & (|difference[30:0]));
            before_start = !wrapped & ahead;
            decide[1] = !depth_zero & !epoch_bad & incomplete;
            decide[0] = !depth_zero & (epoch_bad | incomplete | before_start
                                       | too_old(difference, low_borrow, count_carry, limit));
        end
    endfunction

    // status inputs, refreshed every cycle of the group
    reg [127:0] done;
    reg [3:0]   wrapped;
    reg [3:0]   wrapped_late;
    reg [12:0]  ring_spectra;
    reg [12:0]  limit;
    reg [12:0]  limit_far;
    reg [7:0]   epoch;
    reg         running;
    reg [2:0]   running_late;

    always @(posedge clk) begin
        done <= st_done;
        wrapped <= st_wrapped;
        wrapped_late <= wrapped;
        ring_spectra <= cfg_ring_spectra;
        limit <= ring_spectra - 13'd1;
        limit_far <= ring_spectra - 13'd7;
        epoch <= cfg_epoch;
    end

    // The running flag is delayed by the age of the counts that the decision
    // uses, so a spectrum completed just before the stop is never missed.
    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            running_late <= 3'b000;
        end else begin
            running <= cfg_running;
            running_late <= {running_late[1:0], running};
        end
    end

    // count of the beat's slice, selected a cycle ahead
    reg [31:0] beat_count;

    always @(posedge clk) begin
        beat_count <= done[{beat_slice_next, 5'd0} +: 32];
    end

    // first stage: difference, fields valid with check_valid
    wire [32:0] beat_difference = {1'b0, beat_count} - {1'b0, beat_spectrum};

    reg         check_valid;
    reg [31:0]  check_difference;
    reg         check_ahead;
    reg         check_low_borrow;
    reg         check_count_carry;
    reg         check_count_carry_far;
    reg         check_wrapped;
    reg         check_epoch_bad;
    reg [31:0]  check_spectrum;
    reg [17:3]  check_addr;
    reg [1:0]   check_slice;
    reg [7:0]   check_channel;
    reg [1:0]   check_depth;
    reg [7:0]   check_epoch;
    reg         check_last;

    always @(posedge clk) begin
        if (!rst_n)
            check_valid <= 1'b0;
        else if (advance)
            check_valid <= beat_valid;
    end

    // A beat held in this stage is checked again every cycle against the
    // current counts, so it never reaches the head with an old difference.
    wire [1:0] check_slice_next = advance ? beat_slice : check_slice;
    reg [31:0] own_count;

    always @(posedge clk) begin
        own_count <= done[{check_slice_next, 5'd0} +: 32];
    end

    wire [32:0] own_difference = {1'b0, own_count} - {1'b0, check_spectrum};

    always @(posedge clk) begin
        if (advance) begin
            check_difference <= beat_difference[31:0];
            check_ahead <= beat_difference[32];
            check_low_borrow <= (beat_count[4:0] < beat_spectrum[4:0]);
            check_count_carry <= (beat_count[4:1] == 4'b1111);
            check_count_carry_far <= (beat_count[4:3] == 2'b11);
            check_wrapped <= wrapped_late[beat_slice];
            check_epoch_bad <= (beat_epoch == 8'd0) | (beat_epoch != epoch);
            check_spectrum <= beat_spectrum;
            check_addr <= beat_addr;
            check_slice <= beat_slice;
            check_channel <= beat_channel;
            check_depth <= beat_depth;
            check_epoch <= beat_epoch;
            check_last <= beat_last;
        end else begin
            check_difference <= own_difference[31:0];
            check_ahead <= own_difference[32];
            check_low_borrow <= (own_count[4:0] < check_spectrum[4:0]);
            check_count_carry <= (own_count[4:1] == 4'b1111);
            check_count_carry_far <= (own_count[4:3] == 2'b11);
            check_wrapped <= wrapped_late[check_slice];
            check_epoch_bad <= (check_epoch == 8'd0) | (check_epoch != epoch);
        end
        if (epoch_changed)
            check_epoch <= 8'd0;
    end

    wire [1:0] check_decision = decide(check_difference,
                                       check_ahead,
                                       check_low_borrow,
                                       check_count_carry,
                                       check_wrapped,
                                       check_epoch_bad,
                                       check_depth == 2'd0,
                                       limit);
    wire check_near_edge = too_old(check_difference, check_low_borrow, check_count_carry_far, limit_far);

    // re-check of the held head, refreshed every cycle
    reg [31:0]  head_spectrum;
    reg [7:0]   head_epoch;
    reg         head_waits;
    reg         advanced;

    wire [1:0] head_slice_next = advance ? check_slice : head_slice;
    reg [31:0] head_count;

    always @(posedge clk) begin
        head_count <= done[{head_slice_next, 5'd0} +: 32];
    end

    wire [32:0] head_difference = {1'b0, head_count} - {1'b0, head_spectrum};

    reg [31:0]  again_difference;
    reg         again_ahead;
    reg         again_low_borrow;
    reg         again_count_carry;
    reg         again_count_carry_far;
    reg         again_wrapped;
    reg         again_epoch_bad;

    always @(posedge clk) begin
        again_difference <= head_difference[31:0];
        again_ahead <= head_difference[32];
        again_low_borrow <= (head_count[4:0] < head_spectrum[4:0]);
        again_count_carry <= (head_count[4:1] == 4'b1111);
        again_count_carry_far <= (head_count[4:3] == 2'b11);
        again_wrapped <= wrapped_late[head_slice];
        again_epoch_bad <= (head_epoch == 8'd0) | (head_epoch != epoch);
    end

    wire [1:0] again_decision = decide(again_difference,
                                       again_ahead,
                                       again_low_borrow,
                                       again_count_carry,
                                       again_wrapped,
                                       again_epoch_bad,
                                       head_depth == 2'd0,
                                       limit);
    wire again_near_edge = too_old(again_difference, again_low_borrow, again_count_carry_far, limit_far);

    // second stage: head
    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            advanced <= 1'b1;
        end else begin
            advanced <= advance;
            if (advance)
                head_valid <= check_valid;
        end
    end

    // The re-check result belongs to the head only when the head did not
    // change at the last edge.
    always @(posedge clk) begin
        if (advance) begin
            head_spectrum <= check_spectrum;
            head_addr <= check_addr;
            head_slice <= check_slice;
            head_channel <= check_channel;
            head_depth <= check_depth;
            head_epoch <= check_epoch;
            head_last <= check_last;
            head_waits <= check_decision[1];
            head_missing <= check_decision[0];
            head_near_edge <= check_near_edge;
            head_count_low <= check_difference[1:0] + check_spectrum[1:0];
        end else if (!advanced) begin
            head_waits <= again_decision[1];
            head_missing <= again_decision[0];
            head_near_edge <= again_near_edge;
            head_count_low <= again_difference[1:0] + head_spectrum[1:0];
        end
        if (epoch_changed)
            head_epoch <= 8'd0;
    end

    assign head_wait = head_valid & head_waits & running_late[2];
    assign head_zero = (head_depth == 2'd0);
    assign head_block = head_spectrum[7:5];

    assign busy = check_valid | head_valid;

endmodule
