// Packer and ring write queue of the slice.
// Each record goes to ring byte (s*B + prefix[c]) mod 2^15 at a multiple of
// its own size and is shifted into a 128-bit staging word. The staging word is
// queued when the next record falls into another word and at the end of every
// spectrum, so a word can be written more than once as it fills. The two-word
// queue yields to a read of the same bank, and a spectrum is complete once its
// last word leaves the queue.
module tbc_slice_packer (
    input  wire         clk,
    input  wire         clk_ingest,
    input  wire         clk_packer,
    input  wire         test_enable,
    input  wire         rst_n,

    input  wire         ingest_known,
    input  wire         ingest_capture,
    input  wire [7:0]   ingest_channel,
    input  wire         ingest_start,
    input  wire         ingest_first,
    input  wire         ingest_end_before,
    input  wire         ingest_end_after,

    input  wire [1:0]   depth,
    input  wire [31:0]  record,

    input  wire [7:0]   bank_read,

    output wire         ring_write,
    output wire [10:0]  ring_write_word,
    output wire [127:0] ring_write_data,
    output wire         spectrum_done,

    output wire         end_pending,
    output wire         position_busy,
    output wire         busy
);

    reg          known_c3;
    reg          capture_c3;
    reg          start_c3;
    reg          first_c3;
    reg          end_before_c3;
    reg          end_after_c3;
    reg          zero_c3;
    reg          last_c3;

    reg  [10:0]  run;
    reg          run_complete;
    reg  [10:0]  spectrum_bytes;
    reg  [10:0]  prefix_c4;
    reg          record_c4;
    reg          start_c4;
    reg          first_c4;
    reg          end_before_c4;
    reg          end_after_c4;

    reg  [14:0]  spectrum_base;
    reg  [10:0]  word_c5;
    reg  [3:0]   byte_c5;
    reg          record_c5;
    reg          first_c5;
    reg          end_before_c5;
    reg          end_after_c5;

    reg  [127:0] shifted_c6;
    reg  [10:0]  word_c6;
    reg          record_c6;
    reg          first_c6;
    reg          end_before_c6;
    reg          end_after_c6;

    reg  [127:0] staged_data;
    reg  [10:0]  staged_word;
    reg          staged_dirty;

    reg          queue_valid0;
    reg          queue_write0;
    reg          queue_end0;
    reg  [10:0]  queue_word0;
    reg  [127:0] queue_data0;
    reg          queue_valid1;
    reg          queue_write1;
    reg          queue_end1;
    reg  [10:0]  queue_word1;
    reg  [127:0] queue_data1;

    // beat flags
    always @(posedge clk) begin
        if (!rst_n) begin
            known_c3 <= 1'b0;
            capture_c3 <= 1'b0;
            start_c3 <= 1'b0;
            first_c3 <= 1'b0;
            end_before_c3 <= 1'b0;
            end_after_c3 <= 1'b0;
        end else begin
            known_c3 <= ingest_known;
            capture_c3 <= ingest_capture;
            start_c3 <= ingest_start;
            first_c3 <= ingest_first;
            end_before_c3 <= ingest_end_before;
            end_after_c3 <= ingest_end_after;
        end
    end

    // Pure data, qualified by known_c3
    always @(posedge clk) begin
        zero_c3 <= ingest_channel == 8'd0;
        last_c3 <= ingest_channel == 8'd255;
    end

    // prefix, in bytes from the start of the spectrum
    wire [10:0] run_start = zero_c3 ? 11'd0 : run;
    wire [10:0] round_up = (depth == 2'd3) ? 11'd3 : (depth == 2'd2) ? 11'd1 : 11'd0;
    wire [10:0] round_next = (depth == 2'd3) ? 11'd7 : (depth == 2'd2) ? 11'd3 : (depth == 2'd1) ? 11'd1 : 11'd0;
    wire [10:0] prefix = (run_start + round_up) & ~round_up;
    wire [10:0] run_next = (run_start + round_next) & ~round_up;

    // The running position is kept for every beat, captured or not, so that
    // B is known from the last complete spectrum. A spectrum cut short by an
    // alignment error still advances the ring by B.
    always @(posedge clk_ingest) begin
        if (!rst_n) begin
            run <= 11'd0;
            run_complete <= 1'b0;
            spectrum_bytes <= 11'd1024;
        end else if (known_c3) begin
            run <= run_next;
            run_complete <= last_c3;
            if (zero_c3 && run_complete)
                spectrum_bytes <= (run + 11'd3) & ~11'd3;
        end
    end

    // Pure data, qualified by the flags of the next stage
    always @(posedge clk_ingest) begin
        prefix_c4 <= prefix;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            record_c4 <= 1'b0;
            start_c4 <= 1'b0;
            first_c4 <= 1'b0;
            end_before_c4 <= 1'b0;
            end_after_c4 <= 1'b0;
        end else begin
            record_c4 <= capture_c3 && (depth != 2'd0);
            start_c4 <= start_c3;
            first_c4 <= first_c3;
            end_before_c4 <= end_before_c3;
            end_after_c4 <= end_after_c3;
        end
    end

    // ring position
    wire [10:0] offset = start_c4 ? spectrum_bytes : prefix_c4;
    wire [14:0] position = first_c4 ? 15'd0 : spectrum_base + {4'd0, offset};

    always @(posedge clk_packer) begin
        if (!rst_n)
            spectrum_base <= 15'd0;
        else if (start_c4)
            spectrum_base <= position;
    end

    // Pure data, qualified by the flags of the next stage
    always @(posedge clk_packer) begin
        word_c5 <= position[14:4];
        byte_c5 <= position[3:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            record_c5 <= 1'b0;
            first_c5 <= 1'b0;
            end_before_c5 <= 1'b0;
            end_after_c5 <= 1'b0;
        end else begin
            record_c5 <= record_c4;
            first_c5 <= first_c4;
            end_before_c5 <= end_before_c4;
            end_after_c5 <= end_after_c4;
        end
    end

    // Funnel shift, pure data qualified by the flags of the next stage. The
    // byte offset is a multiple of the record size, so no record crosses a word.
    always @(posedge clk_packer) begin
        shifted_c6 <= {96'd0, record} << {byte_c5, 3'd0};
        word_c6 <= word_c5;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            record_c6 <= 1'b0;
            first_c6 <= 1'b0;
            end_before_c6 <= 1'b0;
            end_after_c6 <= 1'b0;
        end else begin
            record_c6 <= record_c5;
            first_c6 <= first_c5;
            end_before_c6 <= end_before_c5;
            end_after_c6 <= end_after_c5;
        end
    end

    // staging word
    wire [127:0] base_data = first_c6 ? 128'd0 : staged_data;
    wire         base_dirty = !first_c6 && staged_dirty;
    wire         cut_dirty = !end_before_c6 && base_dirty;
    wire         word_change = staged_word != word_c6;
    wire         flush = record_c6 && word_change && cut_dirty;
    wire [127:0] kept_data = word_change ? 128'd0 : base_data;
    wire [127:0] new_data = record_c6 ? (kept_data | shifted_c6) : base_data;
    wire [10:0]  new_word = record_c6 ? word_c6 : staged_word;
    wire         new_dirty = record_c6 || cut_dirty;
    wire         stage_active = record_c6 || first_c6 || end_before_c6 || end_after_c6;

    // Staged data is pure data: a capture starts from zero through first_c6.
    always @(posedge clk_packer) begin
        if (stage_active)
            staged_data <= new_data;
    end

    always @(posedge clk_packer) begin
        if (!rst_n) begin
            staged_word <= 11'd0;
            staged_dirty <= 1'b0;
        end else if (stage_active) begin
            staged_word <= new_word;
            staged_dirty <= new_dirty && !end_after_c6;
        end
    end

    // Up to two words enter the queue per beat: the old staging word (a
    // flush or the end of a spectrum cut short) and then the new one at the
    // end of a spectrum.
    wire         push_early = end_before_c6 || flush;
    wire         push_late = end_after_c6;
    wire         early_write = !end_before_c6 || base_dirty;

    // queue head to the banks
    wire         grant = !bank_read[queue_word0[2:0]];
    wire         pop = queue_valid0 && (!queue_write0 || grant);

    assign ring_write = queue_valid0 && queue_write0 && grant;
    assign ring_write_word = queue_word0;
    assign ring_write_data = queue_data0;
    assign spectrum_done = pop && queue_end0;

    // queue update
    wire [1:0]   held = {1'b0, queue_valid0} + {1'b0, queue_valid1} - {1'b0, pop};
    wire [1:0]   pushed = {1'b0, push_early} + {1'b0, push_late};
    wire [2:0]   total = {1'b0, held} + {1'b0, pushed};
    wire         overflow = total > 3'd2;

    wire         push_write = push_early ? early_write : new_dirty;
    wire         push_end = push_early ? end_before_c6 : 1'b1;
    wire [10:0]  push_word = push_early ? staged_word : new_word;
    wire [127:0] push_data = push_early ? base_data : new_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_valid0 <= 1'b0;
            queue_valid1 <= 1'b0;
        end else begin
            queue_valid0 <= total != 3'd0;
            queue_valid1 <= total[2:1] != 2'd0;
        end
    end

    // Word, flag and end bits, qualified by the queue valid bits
    always @(posedge clk_packer) begin
        if (held != 2'd0) begin
            if (pop) begin
                queue_write0 <= queue_write1;
                queue_end0 <= queue_end1;
                queue_word0 <= queue_word1;
            end
        end else begin
            queue_write0 <= push_write;
            queue_end0 <= push_end;
            queue_word0 <= push_word;
        end

        if (held == 2'd1) begin
            queue_write1 <= push_write;
            queue_end1 <= push_end;
            queue_word1 <= push_word;
        end else if (held == 2'd0) begin
            queue_write1 <= new_dirty;
            queue_end1 <= 1'b1;
            queue_word1 <= new_word;
        end
    end

    // Data words, pure data
    // A place's data takes an edge only when the place takes a word that
    // will be valid, about once for each word of the ring, through a gate
    // of its own. The word and flag bits stay on the packer's clock, since
    // they stand beside the banks' grant logic, far from the data.
    wire queue_load0 = (held != 2'd0) ? pop : (pushed != 2'd0);
    wire queue_load1 = (held == 2'd1) ? (pushed != 2'd0) : (held == 2'd0 && pushed == 2'd2);
    wire clk_queue0;
    wire clk_queue1;

    tbc_clock_gate u_gate_queue0 (
        .clk         (clk),
        .enable      (queue_load0),
        .test_enable (test_enable),
        .gated_clk   (clk_queue0)
    );

    tbc_clock_gate u_gate_queue1 (
        .clk         (clk),
        .enable      (queue_load1),
        .test_enable (test_enable),
        .gated_clk   (clk_queue1)
    );

    always @(posedge clk_queue0) begin
        if (held != 2'd0)
            queue_data0 <= queue_data1;
        else
            queue_data0 <= push_data;
    end

    always @(posedge clk_queue1) begin
        if (held == 2'd1)
            queue_data1 <= push_data;
        else
            queue_data1 <= new_data;
    end

    assign end_pending = end_before_c3 || end_after_c3 || end_before_c4 || end_after_c4
                      || end_before_c5 || end_after_c5 || end_before_c6 || end_after_c6
                      || (queue_valid0 && queue_end0) || (queue_valid1 && queue_end1);

    assign position_busy = known_c3;

    assign busy = record_c4 || start_c4 || first_c4 || end_before_c4 || end_after_c4
               || record_c5 || first_c5 || end_before_c5 || end_after_c5
               || stage_active || queue_valid0 || queue_valid1;

    // assertions
    always @(posedge clk) begin
        if (rst_n)
            assert (!overflow);
    end

endmodule
