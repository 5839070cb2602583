// ======================================================================
// lfva_writer.v  Tile stream, write buffer and completed position
// ======================================================================

module lfva_writer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,

    // View-tile stream
    input  wire [127:0] tile_data,
    input  wire         tile_valid,
    input  wire         tile_sof,
    input  wire         tile_eol,
    output wire         tile_ready,

    // Reader
    input  wire         pixel_read,
    input  wire         release_active,
    input  wire [7:0]   release_line_next,
    input  wire [7:0]   release_line_after,
    input  wire [8:0]   release_words,

    // Resynchronization in this cycle
    output wire         resync,

    // Completed position for a pixel strobed in this cycle
    output wire [7:0]   completed_line,
    output wire [8:0]   completed_word,
    output wire         completed_whole,
    output wire [7:0]   writer_line,
    output wire [8:0]   writer_word,
    output wire         writer_word_started,

    // Macro writes
    output wire [2:0]   write_enable,
    output wire [8:0]   write_addr,
    output wire [127:0] write_data,

    // Event
    output wire         framing_event
);

    // ------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------

    // Position of the next beat
    reg          synced_q;
    reg  [7:0]   line_q;
    reg  [8:0]   word_q;
    reg  [1:0]   beat_q;

    // Write buffer of two beats, the head drives the macros
    reg          head_valid_q;
    reg  [127:0] head_data_q;
    reg  [8:0]   head_word_q;
    reg  [1:0]   head_beat_q;
    reg          head_hold_q;
    reg          tail_valid_q;
    reg  [127:0] tail_data_q;
    reg  [8:0]   tail_word_q;
    reg  [1:0]   tail_beat_q;
    reg          tail_hold_q;
    reg  [1:0]   hold_count_q;

    // Completed position, four cycles behind the stream
    reg  [2:0]   complete_delay_q;
    reg  [2:0]   resync_delay_q;
    reg  [7:0]   completed_line_q;
    reg  [8:0]   completed_word_q;
    reg          completed_whole_q;

    reg          tile_ready_q;
    reg          framing_event_q;

    // ------------------------------------------------------------------
    // Beat classification
    // ------------------------------------------------------------------

    wire       line_last  = line_q == 8'd179;
    wire       word_last  = word_q == 9'd479;
    wire       beat_last  = beat_q == 2'd2;
    wire [7:0] line_after = line_last ? 8'd0 : line_q + 8'd1;
    wire [8:0] word_after = word_last ? 9'd0 : word_q + 9'd1;

    wire accept     = tile_valid & tile_ready_q;
    wire expect_sof = (line_q == 8'd0) & (word_q == 9'd0) & (beat_q == 2'd0);
    wire expect_eol = word_last & beat_last;
    wire framing_ok = (tile_sof == expect_sof) & (tile_eol == expect_eol);

    // In order, stored at its own position. Out of order with tile_sof, or
    // the first tile_sof while discarding, stored as beat 0 of word 0 of
    // line 0. Any other beat is discarded.
    wire in_order    = accept & synced_q & framing_ok;
    wire resync_beat = accept & tile_sof & ~(synced_q & framing_ok);
    wire push        = in_order | resync_beat;
    wire complete    = in_order & beat_last;

    // ------------------------------------------------------------------
    // Position
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced_q <= 1'b0;
            line_q   <= 8'd0;
            word_q   <= 9'd0;
            beat_q   <= 2'd0;
        end else if (resync_beat) begin
            synced_q <= 1'b1;
            line_q   <= 8'd0;
            word_q   <= 9'd0;
            beat_q   <= 2'd1;
        end else if (in_order) begin
            if (beat_last) begin
                beat_q <= 2'd0;
                word_q <= word_after;
                if (word_last) begin
                    line_q <= line_after;
                end
            end else begin
                beat_q <= beat_q + 2'd1;
            end
        end else if (accept) begin
            synced_q <= 1'b0;
        end
    end

    // While discarding, only a tile_sof beat has a known position
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framing_event_q <= 1'b0;
        end else begin
            framing_event_q <= accept & ((synced_q & ~framing_ok) | (~synced_q & tile_sof & tile_eol));
        end
    end

    // ------------------------------------------------------------------
    // Write buffer
    // ------------------------------------------------------------------

    // A resynchronizing beat overwrites word 0 of lane 0, which reads may
    // still take as written until the cleared position reaches them four
    // cycles later. The beat waits out those cycles at the head of the
    // buffer.
    wire head_held = head_hold_q & (hold_count_q != 2'd0);

    // Reads have priority at the macros
    wire pop       = head_valid_q & ~pixel_read & ~head_held;

    wire [8:0] entry_word = resync_beat ? 9'd0 : word_q;
    wire [1:0] entry_beat = resync_beat ? 2'd0 : beat_q;

    // A free entry loads the stream whenever tile_ready is high and becomes
    // valid only when a beat is stored, which keeps the late stream inputs
    // out of the wide load enables.
    wire head_from_tail  = pop & tail_valid_q;
    wire head_from_input = tile_ready_q & (pop | ~head_valid_q);
    wire tail_from_input = tile_ready_q & head_valid_q & ~pop;

    wire head_valid_next = (head_valid_q & ~pop) | tail_valid_q | push;
    wire tail_valid_next = (tail_valid_q & ~pop) | (push & head_valid_q & ~pop);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid_q <= 1'b0;
            tail_valid_q <= 1'b0;
            hold_count_q <= 2'd0;
        end else begin
            head_valid_q <= head_valid_next;
            tail_valid_q <= tail_valid_next;
            if (resync_beat) begin
                hold_count_q <= 2'd3;
            end else if (hold_count_q != 2'd0) begin
                hold_count_q <= hold_count_q - 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (head_from_tail) begin
            head_data_q <= tail_data_q;
            head_word_q <= tail_word_q;
            head_beat_q <= tail_beat_q;
            head_hold_q <= tail_hold_q;
        end else if (head_from_input) begin
            head_data_q <= tile_data;
            head_word_q <= entry_word;
            head_beat_q <= entry_beat;
            head_hold_q <= resync_beat;
        end
        if (tail_from_input) begin
            tail_data_q <= tile_data;
            tail_word_q <= entry_word;
            tail_beat_q <= entry_beat;
            tail_hold_q <= resync_beat;
        end
    end

    assign write_enable[0] = pop & (head_beat_q == 2'd0);
    assign write_enable[1] = pop & (head_beat_q == 2'd1);
    assign write_enable[2] = pop & (head_beat_q == 2'd2);
    assign write_addr      = head_word_q;
    assign write_data      = head_data_q;

    // ------------------------------------------------------------------
    // Completed position
    // ------------------------------------------------------------------

    // A word whose third beat is accepted in cycle t counts as written for
    // pixels strobed from cycle t+4 on, whose macro reads come in cycle t+5
    // or later. The third beat enters the buffer with at most one beat
    // ahead of it, and reads come at least two cycles apart, so cycles t+1
    // to t+4 hold the two write slots that it needs. A held resynchronizing
    // beat never stands ahead of a third beat, since the buffer holds only
    // two and beat 1 follows it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            complete_delay_q  <= 3'd0;
            resync_delay_q    <= 3'd0;
            completed_line_q  <= 8'd0;
            completed_word_q  <= 9'd0;
            completed_whole_q <= 1'b0;
        end else begin
            complete_delay_q <= {complete_delay_q[1:0], complete};
            resync_delay_q   <= {resync_delay_q[1:0], resync_beat};
            if (resync_delay_q[2]) begin
                completed_line_q  <= 8'd0;
                completed_word_q  <= 9'd0;
                completed_whole_q <= 1'b0;
            end else if (complete_delay_q[2]) begin
                if (completed_word_q == 9'd479) begin
                    completed_line_q  <= (completed_line_q == 8'd179) ? 8'd0 : completed_line_q + 8'd1;
                    completed_word_q  <= 9'd0;
                    completed_whole_q <= 1'b1;
                end else begin
                    completed_word_q  <= completed_word_q + 9'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Write-behind-read permission
    // ------------------------------------------------------------------

    // A beat of view line v+1 needs its word released by the last panel
    // line of view line v, and no beat of view line v+2 is taken. A parked
    // reader stands after the end of view line 179.
    function permitted;
        input [7:0] line;
        input [8:0] word;
        input       active;
        input [7:0] line_next;
        input [7:0] line_beyond;
        input [8:0] words;
        begin
            if (active) begin
                permitted = (line != line_beyond) & ((line != line_next) | (word < words));
            end else begin
                permitted = line != 8'd1;
            end
        end
    endfunction

    wire [7:0] next_word_line = word_last ? line_after : line_q;

    wire this_word_permitted = permitted(line_q, word_q, release_active, release_line_next,
                                         release_line_after, release_words);
    wire next_word_permitted = permitted(next_word_line, word_after, release_active, release_line_next,
                                         release_line_after, release_words);
    wire zero_word_permitted = permitted(8'd0, 9'd0, release_active, release_line_next,
                                         release_line_after, release_words);

    // Permission for the beat after this cycle
    wire beat_permitted = in_order ? (beat_last ? next_word_permitted : this_word_permitted)
                        : (accept | ~synced_q) ? zero_word_permitted
                        : this_word_permitted;

    // Two beats of buffer keep three write slots in four busy: the ready
    // is registered, so it needs a free entry after this cycle.
    always @(posedge clk) begin
        if (!port_rst_n) begin
            tile_ready_q <= 1'b0;
        end else begin
            tile_ready_q <= ~tail_valid_next & beat_permitted;
        end
    end

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------

    assign tile_ready      = tile_ready_q;
    assign resync          = resync_beat;
    assign completed_line  = completed_line_q;
    assign completed_word  = completed_word_q;
    assign completed_whole = completed_whole_q;

    assign writer_line         = line_q;
    assign writer_word         = word_q;
    assign writer_word_started = beat_q != 2'd0;
    assign framing_event   = framing_event_q;

endmodule
