// ======================================================================
// lfva_mutant106_miter.sv  Strobe unit and writer against a mutated copy
// ======================================================================

// Both pairs are elaborated from the committed RTL, and the proof script
// changes one register of the pair named mutated. The strobe unit and the
// writer meet the rest of lfva only through the ports of the pair, and
// release_words runs between the two alone, so equal pair outputs under
// free inputs give equal outputs at the ports of lfva.

module lfva_mutant106_pair (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,

    input  wire         tcon_frame,
    input  wire         tcon_line,
    input  wire         tcon_pixel,
    output wire         tcon_valid,

    input  wire [127:0] tile_data,
    input  wire         tile_valid,
    input  wire         tile_sof,
    input  wire         tile_eol,
    output wire         tile_ready,

    output wire [2:0]   pixel_valid,
    output wire [2:0]   pixel_read,
    output wire [26:0]  read_addr,
    output wire [2:0]   read_zero,
    output wire [2:0]   line_start,
    output wire [2:0]   frame_start,
    output wire [2:0]   write_enable,
    output wire [8:0]   write_addr,
    output wire [127:0] write_data,

    output wire         pixel_gap_kept,
    output wire         underrun_event,
    output wire         strobe_event,
    output wire         framing_event
);

    // ------------------------------------------------------------------
    // Nets between the strobe unit and the writer
    // ------------------------------------------------------------------

    wire       writer_pixel_read;
    wire       release_active;
    wire [7:0] release_line_next;
    wire [7:0] release_line_after;
    wire [8:0] release_words;
    wire       writer_resync;
    wire [7:0] completed_line;
    wire [8:0] completed_word;
    wire       completed_whole;
    wire [7:0] writer_line;
    wire [8:0] writer_word;
    wire       writer_word_started;

    // ------------------------------------------------------------------
    // Strobe unit
    // ------------------------------------------------------------------

    lfva_strobes u_strobes (.*);

    // ------------------------------------------------------------------
    // Writer
    // ------------------------------------------------------------------

    lfva_writer u_writer (
        .clk                (clk),
        .rst_n              (rst_n),
        .port_rst_n         (port_rst_n),
        .tile_data          (tile_data),
        .tile_valid         (tile_valid),
        .tile_sof           (tile_sof),
        .tile_eol           (tile_eol),
        .tile_ready         (tile_ready),
        .pixel_read         (writer_pixel_read),
        .release_active     (release_active),
        .release_line_next  (release_line_next),
        .release_line_after (release_line_after),
        .release_words      (release_words),
        .resync             (writer_resync),
        .completed_line     (completed_line),
        .completed_word     (completed_word),
        .completed_whole    (completed_whole),
        .writer_line        (writer_line),
        .writer_word        (writer_word),
        .writer_word_started(writer_word_started),
        .write_enable       (write_enable),
        .write_addr         (write_addr),
        .write_data         (write_data),
        .framing_event      (framing_event)
    );

endmodule

module lfva_mutant106_miter #(
    parameter LEMMAS = 1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,
    input  wire         tcon_frame,
    input  wire         tcon_line,
    input  wire         tcon_pixel,
    input  wire [127:0] tile_data,
    input  wire         tile_valid,
    input  wire         tile_sof,
    input  wire         tile_eol
);

    // ------------------------------------------------------------------
    // Outputs of both copies
    // ------------------------------------------------------------------

    localparam OUTPUT_BITS = 188;

    wire [OUTPUT_BITS-1:0] original_outputs;
    wire [OUTPUT_BITS-1:0] mutated_outputs;

    lfva_mutant106_pair original (
        .clk            (clk),
        .rst_n          (rst_n),
        .port_rst_n     (port_rst_n),
        .tcon_frame     (tcon_frame),
        .tcon_line      (tcon_line),
        .tcon_pixel     (tcon_pixel),
        .tcon_valid     (original_outputs[0]),
        .tile_data      (tile_data),
        .tile_valid     (tile_valid),
        .tile_sof       (tile_sof),
        .tile_eol       (tile_eol),
        .tile_ready     (original_outputs[1]),
        .pixel_valid    (original_outputs[4:2]),
        .pixel_read     (original_outputs[7:5]),
        .read_addr      (original_outputs[34:8]),
        .read_zero      (original_outputs[37:35]),
        .line_start     (original_outputs[40:38]),
        .frame_start    (original_outputs[43:41]),
        .write_enable   (original_outputs[46:44]),
        .write_addr     (original_outputs[55:47]),
        .write_data     (original_outputs[183:56]),
        .pixel_gap_kept (original_outputs[184]),
        .underrun_event (original_outputs[185]),
        .strobe_event   (original_outputs[186]),
        .framing_event  (original_outputs[187])
    );

    lfva_mutant106_pair mutated (
        .clk            (clk),
        .rst_n          (rst_n),
        .port_rst_n     (port_rst_n),
        .tcon_frame     (tcon_frame),
        .tcon_line      (tcon_line),
        .tcon_pixel     (tcon_pixel),
        .tcon_valid     (mutated_outputs[0]),
        .tile_data      (tile_data),
        .tile_valid     (tile_valid),
        .tile_sof       (tile_sof),
        .tile_eol       (tile_eol),
        .tile_ready     (mutated_outputs[1]),
        .pixel_valid    (mutated_outputs[4:2]),
        .pixel_read     (mutated_outputs[7:5]),
        .read_addr      (mutated_outputs[34:8]),
        .read_zero      (mutated_outputs[37:35]),
        .line_start     (mutated_outputs[40:38]),
        .frame_start    (mutated_outputs[43:41]),
        .write_enable   (mutated_outputs[46:44]),
        .write_addr     (mutated_outputs[55:47]),
        .write_data     (mutated_outputs[183:56]),
        .pixel_gap_kept (mutated_outputs[184]),
        .underrun_event (mutated_outputs[185]),
        .strobe_event   (mutated_outputs[186]),
        .framing_event  (mutated_outputs[187])
    );

    // ------------------------------------------------------------------
    // Register groups
    // ------------------------------------------------------------------

    // Registers without a reset. Both copies stand for one chip, so they
    // power up alike.
    `define LFVA_UNRESET(copy) { \
        copy.u_strobes.tcon_valid_q, \
        copy.u_writer.head_data_q, copy.u_writer.head_word_q, \
        copy.u_writer.head_beat_q, copy.u_writer.head_hold_q, \
        copy.u_writer.tail_data_q, copy.u_writer.tail_word_q, \
        copy.u_writer.tail_beat_q, copy.u_writer.tail_hold_q, \
        copy.u_writer.tile_ready_q }

    // Every register but release_words_q
    `define LFVA_STROBES_STATE(copy) { \
        copy.u_strobes.started_q, copy.u_strobes.line_open_q, \
        copy.u_strobes.frame_gap_q, copy.u_strobes.pixel_gap_q, \
        copy.u_strobes.x_q, copy.u_strobes.x_long_q, \
        copy.u_strobes.y_q, copy.u_strobes.y_long_q, \
        copy.u_strobes.view_next_q, copy.u_strobes.view_after_q, \
        copy.u_strobes.release_active_q, copy.u_strobes.wait_frame_q, \
        copy.u_strobes.pixel_valid_lane_q, copy.u_strobes.pixel_read_lane_q, \
        copy.u_strobes.read_addr_lane_q, copy.u_strobes.read_zero_lane_q, \
        copy.u_strobes.line_start_lane_q, copy.u_strobes.frame_start_lane_q, \
        copy.u_strobes.pixel_valid_q, copy.u_strobes.pixel_read_q, \
        copy.u_strobes.valid_delay_q, copy.u_strobes.tcon_valid_q, \
        copy.u_strobes.underrun_event_q, copy.u_strobes.strobe_event_q }

    `define LFVA_WRITER_STATE(copy) { \
        copy.u_writer.synced_q, copy.u_writer.line_q, \
        copy.u_writer.word_q, copy.u_writer.beat_q, \
        copy.u_writer.head_valid_q, copy.u_writer.head_data_q, \
        copy.u_writer.head_word_q, copy.u_writer.head_beat_q, \
        copy.u_writer.head_hold_q, copy.u_writer.tail_valid_q, \
        copy.u_writer.tail_data_q, copy.u_writer.tail_word_q, \
        copy.u_writer.tail_beat_q, copy.u_writer.tail_hold_q, \
        copy.u_writer.hold_count_q, copy.u_writer.complete_delay_q, \
        copy.u_writer.resync_delay_q, copy.u_writer.completed_line_q, \
        copy.u_writer.completed_word_q, copy.u_writer.completed_whole_q, \
        copy.u_writer.tile_ready_q, copy.u_writer.framing_event_q }

    // ------------------------------------------------------------------
    // Start from reset
    // ------------------------------------------------------------------

    reg first_q = 1'b1;

    always @(posedge clk) begin
        first_q <= 1'b0;
    end

    always @* begin
        if (first_q) begin
            assume (!rst_n && !port_rst_n);
            assume (`LFVA_UNRESET(original) == `LFVA_UNRESET(mutated));
        end
    end

    // ------------------------------------------------------------------
    // Port equivalence
    // ------------------------------------------------------------------

    always @* begin
        assert (original_outputs == mutated_outputs);
    end

    // ------------------------------------------------------------------
    // Lemmas for induction
    // ------------------------------------------------------------------

    // release_words is read only while release_active is high, and the
    // panel line that raises release_active also clears the count.
    if (LEMMAS) begin : lemmas
        always @* begin
            assert (`LFVA_STROBES_STATE(original) == `LFVA_STROBES_STATE(mutated));
            assert (`LFVA_WRITER_STATE(original) == `LFVA_WRITER_STATE(mutated));
            if (original.u_strobes.release_active_q) begin
                assert (original.u_strobes.release_words_q
                        == mutated.u_strobes.release_words_q);
            end
        end
    end

endmodule
