// ======================================================================
// lfva_phase.v  Lens coordinate of one lane
// ======================================================================

module lfva_phase #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pixel_valid,
    input  wire        line_start,
    input  wire        frame_start,
    input  wire [23:0] kx,
    input  wire [23:0] ky,
    input  wire [23:0] u0,
    output wire [3:0]  view,
    output wire [5:0]  fraction
);

    reg  [23:0] line_base;
    reg  [23:0] accumulator;
    reg         base_reload;

    wire [23:0] lane_offset = (LANE == 2) ? {kx[22:0], 1'b0} : (LANE == 1) ? kx : 24'd0;
    wire [23:0] frame_base  = u0 + lane_offset;
    wire [23:0] pixel_step  = kx + {kx[22:0], 1'b0};

    // Frame start reaches the line base one edge late, so that it sees
    // settings loaded at the same frame start.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base_reload <= 1'b0;
        end else begin
            base_reload <= frame_start;
        end
    end

    // Line base
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_base <= 24'd0;
        end else if (base_reload) begin
            line_base <= frame_base;
        end else if (line_start) begin
            line_base <= line_base + ky;
        end
    end

    // Pixel accumulator, holding the coordinate of the next pixel
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= 24'd0;
        end else if (line_start) begin
            accumulator <= line_base;
        end else if (pixel_valid) begin
            accumulator <= accumulator + pixel_step;
        end
    end

    assign view     = accumulator[23:20];
    assign fraction = accumulator[19:14];

endmodule
