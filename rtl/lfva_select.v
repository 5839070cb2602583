// ======================================================================
// lfva_select.v  Read word capture and tap sample selection
// ======================================================================

module lfva_select #(
    parameter TAPS = 4
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              scan_en,
    input  wire              pixel_read,
    input  wire              read_zero,
    input  wire [3:0]        view,
    input  wire [127:0]      read_data,
    output wire [TAPS*8-1:0] samples
);

    localparam FIRST_OFFSET = (TAPS == 5) ? 2 : 1;

    reg          fetch_word;
    reg          fetch_zero;
    reg          word_zero;
    reg  [3:0]   view_2;
    reg  [3:0]   view_3;
    reg  [127:0] word;
    wire         capture_clk;

    // Read in flight
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_word <= 1'b0;
            fetch_zero <= 1'b0;
        end else begin
            fetch_word <= pixel_read & ~read_zero;
            fetch_zero <= pixel_read & read_zero;
        end
    end

    // Capture register, clocked only at the edge after a macro read
    lfva_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (fetch_word),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk) begin
        word <= read_data;
    end

    // A group without data keeps the old word and zeroes its samples
    // instead, which keeps the macro outputs free of extra logic.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_zero <= 1'b0;
        end else if (fetch_word | fetch_zero) begin
            word_zero <= fetch_zero;
        end
    end

    // View pipeline
    always @(posedge clk) begin
        view_2 <= view;
        view_3 <= view_2;
    end

    // Tap samples, cyclic over the 16 views
    genvar k;
    generate
        for (k = 0; k < TAPS; k = k + 1) begin : g_tap
            localparam integer OFFSET = (k + 16 - FIRST_OFFSET) % 16;

            wire [3:0] source = view_3 + OFFSET[3:0];
            reg  [7:0] sample;

            always @(posedge clk) begin
                if (word_zero) begin
                    sample <= 8'd0;
                end else begin
                    sample <= word[{source, 3'b000} +: 8];
                end
            end

            assign samples[8*k +: 8] = sample;
        end
    endgenerate

endmodule
