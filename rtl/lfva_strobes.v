// ======================================================================
// lfva_strobes.v  Panel strobes, counters, read schedule and valid
// ======================================================================

module lfva_strobes (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        port_rst_n,

    // Timing controller strobes
    input  wire        tcon_frame,
    input  wire        tcon_line,
    input  wire        tcon_pixel,
    output wire        tcon_valid,

    // Completed position for a pixel strobed in this cycle
    input  wire [7:0]  completed_line,
    input  wire [8:0]  completed_word,
    input  wire        completed_whole,

    // Writer count after the beats accepted before this cycle
    input  wire [7:0]  writer_line,
    input  wire [8:0]  writer_word,
    input  wire        writer_word_started,

    // Writer resynchronization in this cycle
    input  wire        writer_resync,

    // Lane strobes, one register per lane
    output wire [2:0]  pixel_valid,
    output wire [2:0]  pixel_read,
    output wire [26:0] read_addr,
    output wire [2:0]  read_zero,
    output wire [2:0]  line_start,
    output wire [2:0]  frame_start,

    // Reader state for the writer
    output wire        writer_pixel_read,
    output wire        release_active,
    output wire [7:0]  release_line_next,
    output wire [7:0]  release_line_after,
    output wire [8:0]  release_words,

    // Settings copy and events
    output wire        pixel_gap_kept,
    output wire        underrun_event,
    output wire        strobe_event
);

    // ------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------

    // Frame and line state
    reg         started_q;
    reg         line_open_q;
    reg  [1:0]  frame_gap_q;
    reg  [1:0]  pixel_gap_q;

    // Position of the next pixel, and view lines ahead of the current one
    reg  [10:0] x_q;
    reg         x_long_q;
    reg  [9:0]  y_q;
    reg         y_long_q;
    reg  [7:0]  view_next_q;
    reg  [7:0]  view_after_q;

    // Reader release state
    reg         release_active_q;
    reg         wait_frame_q;
    reg  [8:0]  release_words_q;

    // Lane copies
    (* keep *) reg [2:0]  pixel_valid_lane_q;
    (* keep *) reg [2:0]  pixel_read_lane_q;
    (* keep *) reg [26:0] read_addr_lane_q;
    (* keep *) reg [2:0]  read_zero_lane_q;
    (* keep *) reg [2:0]  line_start_lane_q;
    (* keep *) reg [2:0]  frame_start_lane_q;

    // Own copies for the valid pipeline and the writer
    (* keep *) reg        pixel_valid_q;
    (* keep *) reg        pixel_read_q;

    // Valid pipeline and events
    reg  [6:0]  valid_delay_q;
    reg         tcon_valid_q;
    reg         underrun_event_q;
    reg         strobe_event_q;

    // ------------------------------------------------------------------
    // Strobe decode
    // ------------------------------------------------------------------

    // Frame wins over line, line over pixel
    wire line_seen    = tcon_line & ~tcon_frame;
    wire pixel_seen   = tcon_pixel & ~tcon_line & ~tcon_frame;

    wire line_accept  = line_seen & started_q & (frame_gap_q == 2'd0);
    wire pixel_accept = pixel_seen & line_open_q;
    wire read         = pixel_accept & (x_q[1:0] == 2'd0);

    // All 720 lines have begun, so a further line is long
    wire frame_full   = line_open_q & (y_long_q | (y_q == 10'd719));
    wire view_change  = ~line_open_q | (y_q[1:0] == 2'd3);
    wire panel_line   = line_accept & ~frame_full;

    // ------------------------------------------------------------------
    // Frame, line and pixel counters
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started_q   <= 1'b0;
            line_open_q <= 1'b0;
            frame_gap_q <= 2'd0;
            pixel_gap_q <= 2'd0;
            x_q         <= 11'd0;
            x_long_q    <= 1'b0;
            y_q         <= 10'd0;
            y_long_q    <= 1'b0;
        end else begin
            if (tcon_frame) begin
                started_q   <= 1'b1;
                line_open_q <= 1'b0;
            end else if (line_accept) begin
                line_open_q <= 1'b1;
            end

            if (tcon_frame) begin
                frame_gap_q <= 2'd3;
            end else if (frame_gap_q != 2'd0) begin
                frame_gap_q <= frame_gap_q - 2'd1;
            end

            if (pixel_accept) begin
                pixel_gap_q <= 2'd3;
            end else if (pixel_gap_q != 2'd0) begin
                pixel_gap_q <= pixel_gap_q - 2'd1;
            end

            if (line_accept) begin
                x_q      <= 11'd0;
                x_long_q <= 1'b0;
            end else if (pixel_accept) begin
                x_q      <= x_q + 11'd1;
                x_long_q <= x_long_q | (x_q == 11'd1919);
            end

            if (line_accept) begin
                y_q      <= line_open_q ? y_q + 10'd1 : 10'd0;
                y_long_q <= frame_full;
            end
        end
    end

    // View lines one and two after the current one, modulo 180. They hold
    // through a long frame.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            view_next_q  <= 8'd0;
            view_after_q <= 8'd0;
        end else if (panel_line & view_change) begin
            if (~line_open_q) begin
                view_next_q  <= 8'd1;
                view_after_q <= 8'd2;
            end else begin
                view_next_q  <= view_after_q;
                view_after_q <= (view_after_q == 8'd179) ? 8'd0 : view_after_q + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Reader release state
    // ------------------------------------------------------------------

    // From a frame to its first panel line, and from a resynchronization
    // to the next frame, the reader stands after the end of view line 179.
    // Lines of a long frame leave the state as it was.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_active_q <= 1'b0;
            wait_frame_q     <= 1'b0;
            release_words_q  <= 9'd0;
        end else begin
            if (tcon_frame) begin
                wait_frame_q <= 1'b0;
            end else if (writer_resync) begin
                wait_frame_q <= 1'b1;
            end

            if (tcon_frame | writer_resync) begin
                release_active_q <= 1'b0;
            end else if (panel_line) begin
                release_active_q <= ~wait_frame_q;
            end

            if (panel_line) begin
                release_words_q <= 9'd0;
            end else if (read & ~x_long_q & ~y_long_q & (y_q[1:0] == 2'd3)) begin
                release_words_q <= release_words_q + 9'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Read of the group's word
    // ------------------------------------------------------------------

    wire [7:0] view = y_q[9:2];
    wire [8:0] word = x_q[10:2];

    // A word the writer has begun for the next view line holds beats of two
    // lines, so the old line counts only up to the writer's own count.
    wire untouched = (writer_line == view_next_q)
                   & ((writer_word < word) | ((writer_word == word) & ~writer_word_started));
    wire written = ((completed_line == view) & (completed_word > word))
                 | (completed_whole & (completed_line == view_next_q) & untouched);
    wire zero    = x_long_q | y_long_q | ~written;

    // ------------------------------------------------------------------
    // Lane strobes
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid_lane_q <= 3'd0;
            pixel_read_lane_q  <= 3'd0;
            read_addr_lane_q   <= 27'd0;
            read_zero_lane_q   <= 3'd0;
            line_start_lane_q  <= 3'd0;
            frame_start_lane_q <= 3'd0;
            pixel_valid_q      <= 1'b0;
            pixel_read_q       <= 1'b0;
        end else begin
            pixel_valid_lane_q <= {3{pixel_accept}};
            pixel_read_lane_q  <= {3{read}};
            read_addr_lane_q   <= {3{word}};
            read_zero_lane_q   <= {3{read & zero}};
            line_start_lane_q  <= {3{line_accept}};
            frame_start_lane_q <= {3{tcon_frame}};
            pixel_valid_q      <= pixel_accept;
            pixel_read_q       <= read;
        end
    end

    // ------------------------------------------------------------------
    // Output valid
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay_q <= 7'd0;
        end else begin
            valid_delay_q <= {valid_delay_q[5:0], pixel_valid_q};
        end
    end

    always @(posedge clk) begin
        if (!port_rst_n) begin
            tcon_valid_q <= 1'b0;
        end else begin
            tcon_valid_q <= valid_delay_q[6];
        end
    end

    // ------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------

    wire several   = (tcon_frame & tcon_line) | (tcon_frame & tcon_pixel) | (tcon_line & tcon_pixel);
    wire short_end = line_open_q & ~x_long_q & (tcon_frame | line_accept);
    wire bad_frame = tcon_frame & (~pixel_gap_kept | (started_q & ~frame_full));
    wire bad_line  = (line_seen & ~line_accept) | (line_accept & frame_full);
    wire bad_pixel = (pixel_seen & ~line_open_q) | (pixel_accept & x_long_q);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underrun_event_q <= 1'b0;
            strobe_event_q   <= 1'b0;
        end else begin
            underrun_event_q <= read & zero;
            strobe_event_q   <= several | short_end | bad_frame | bad_line | bad_pixel;
        end
    end

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------

    assign pixel_gap_kept     = pixel_gap_q == 2'd0;

    assign pixel_valid        = pixel_valid_lane_q;
    assign pixel_read         = pixel_read_lane_q;
    assign read_addr          = read_addr_lane_q;
    assign read_zero          = read_zero_lane_q;
    assign line_start         = line_start_lane_q;
    assign frame_start        = frame_start_lane_q;

    assign writer_pixel_read  = pixel_read_q;
    assign release_active     = release_active_q;
    assign release_line_next  = view_next_q;
    assign release_line_after = view_after_q;
    assign release_words      = release_words_q;

    assign tcon_valid         = tcon_valid_q;
    assign underrun_event     = underrun_event_q;
    assign strobe_event       = strobe_event_q;

endmodule
