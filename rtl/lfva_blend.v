// ======================================================================
// lfva_blend.v  Weighted sum of tap samples and output register
// ======================================================================

module lfva_blend #(
    parameter TAPS = 4
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   port_rst_n,
    input  wire                   pixel_valid,
    input  wire [TAPS*8-1:0]      samples,
    input  wire [(TAPS-1)*12-1:0] weights,
    input  wire [11:0]            weight_last,
    output reg  [7:0]             component
);

    // Sum widths, from 255 * -2048 per product
    localparam PARTIAL_WIDTH = (TAPS > 3) ? 22 : 21;
    localparam TOTAL_WIDTH   = (TAPS > 4) ? 23 : 22;
    localparam HIGH_WIDTH    = TOTAL_WIDTH - 8;

    reg  [6:0]                      valid;
    reg  signed [PARTIAL_WIDTH-1:0] partial;
    reg         [7:0]               sample_last;
    reg         [HIGH_WIDTH-1:0]    total_high;
    reg         [7:0]               level_7;
    reg         [7:0]               level_8;

    // Valid pipeline, edges 2 to 8
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 7'd0;
        end else begin
            valid <= {valid[5:0], pixel_valid};
        end
    end

    // Interval 4, products of the first taps
    reg  signed [PARTIAL_WIDTH-1:0] products;
    integer                         index;

    always @(*) begin
        products = {PARTIAL_WIDTH{1'b0}};
        for (index = 0; index < TAPS - 1; index = index + 1) begin
            products = products + $signed({1'b0, samples[8*index +: 8]}) * $signed(weights[12*index +: 12]);
        end
    end

    always @(posedge clk) begin
        partial     <= products;
        sample_last <= samples[8*(TAPS-1) +: 8];
    end

    // Interval 5, last product. Bits 7:0 of P never reach the output.
    wire signed [8:0]             sample_last_signed = {1'b0, sample_last};
    wire signed [11:0]            weight_last_signed = weight_last;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [TOTAL_WIDTH-1:0] total = partial + sample_last_signed * weight_last_signed;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        total_high <= total[TOTAL_WIDTH-1:8];
    end

    // Interval 6, round half up and clamp to 0 .. 255
    wire [HIGH_WIDTH-2:0] scaled = total_high[HIGH_WIDTH-1:1] + total_high[0];
    wire                  below  = scaled[HIGH_WIDTH-2];
    wire                  above  = |scaled[HIGH_WIDTH-3:8];

    always @(posedge clk) begin
        if (below) begin
            level_7 <= 8'd0;
        end else if (above) begin
            level_7 <= 8'd255;
        end else begin
            level_7 <= scaled[7:0];
        end
        level_8 <= level_7;
    end

    // Output register, with the port reset taken synchronously
    always @(posedge clk) begin
        if (!port_rst_n || !valid[6]) begin
            component <= 8'd0;
        end else begin
            component <= level_8;
        end
    end

endmodule
