// ======================================================================
// lfva_weight.v  Cubic kernel weights of one lane
// ======================================================================

module lfva_weight #(
    parameter TAPS = 4
) (
    input  wire                   clk,
    input  wire [5:0]             fraction,
    input  wire [(TAPS-1)*40-1:0] coefficients,
    output wire [(TAPS-1)*12-1:0] weights,
    output reg  [11:0]            weight_last
);

    // Limit to -2048 .. 2047
    function automatic [11:0] saturate;
        input [14:0] value;
        begin
            if (!value[14] && value[13:11] != 3'b000) begin
                saturate = 12'h7ff;
            end else if (value[14] && value[13:11] != 3'b111) begin
                saturate = 12'h800;
            end else begin
                saturate = value[11:0];
            end
        end
    endfunction

    // Fraction pipeline
    reg  [5:0] fraction_2;
    reg  [5:0] fraction_3;

    always @(posedge clk) begin
        fraction_2 <= fraction;
        fraction_3 <= fraction_2;
    end

    wire signed [6:0] fraction_1_signed = {1'b0, fraction};
    wire signed [6:0] fraction_2_signed = {1'b0, fraction_2};
    wire signed [6:0] fraction_3_signed = {1'b0, fraction_3};

    // Polynomial of each tap in Horner form, one step per interval:
    // ((A3*F + A2*2^6)*F + A1*2^12)*F + A0*2^18 equals S(k) exactly.
    genvar k;
    generate
        for (k = 0; k < TAPS - 1; k = k + 1) begin : g_tap
            wire signed [9:0]  a0 = coefficients[(4*k+0)*10 +: 10];
            wire signed [9:0]  a1 = coefficients[(4*k+1)*10 +: 10];
            wire signed [9:0]  a2 = coefficients[(4*k+2)*10 +: 10];
            wire signed [9:0]  a3 = coefficients[(4*k+3)*10 +: 10];

            wire signed [16:0] a2_scaled = {a2[9], a2, 6'd0};
            wire signed [23:0] a1_scaled = {{2{a1[9]}}, a1, 12'd0};
            wire signed [29:0] a0_rounded = {{2{a0[9]}}, a0, 18'h08000};

            reg  signed [16:0] horner_2;
            reg  signed [23:0] horner_3;
            reg         [11:0] weight;

            // Interval 1
            wire signed [16:0] step_1 = a3 * fraction_1_signed + a2_scaled;

            // Interval 2
            wire signed [23:0] step_2 = horner_2 * fraction_2_signed + a1_scaled;

            // Interval 3, with the half for rounding in the constant term
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [29:0] step_3 = horner_3 * fraction_3_signed + a0_rounded;
            /* verilator lint_on UNUSEDSIGNAL */
            wire        [14:0] rounded = {step_3[29], step_3[29:16]};

            always @(posedge clk) begin
                horner_2 <= step_1;
                horner_3 <= step_2;
                weight   <= saturate(rounded);
            end

            assign weights[12*k +: 12] = weight;
        end
    endgenerate

    // Interval 4, last weight
    reg  [14:0] remainder;
    integer     index;

    always @(*) begin
        remainder = 15'd512;
        for (index = 0; index < TAPS - 1; index = index + 1) begin
            remainder = remainder - {{3{weights[12*index+11]}}, weights[12*index +: 12]};
        end
    end

    always @(posedge clk) begin
        weight_last <= saturate(remainder);
    end

endmodule
