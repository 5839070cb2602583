// ======================================================================
// lfva_sram.v  View memory macro with port ties
// ======================================================================

module lfva_sram (
    input  wire        clk,
    input  wire        scan_mode,
    input  wire        read_enable,
    input  wire [8:0]  read_addr,
    input  wire        write_enable,
    input  wire [8:0]  write_addr,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    // Port control, read first
    wire       memory_enable = (read_enable | write_enable) & ~scan_mode;
    wire       write_only    = write_enable & ~read_enable;
    wire [8:0] address       = read_enable ? read_addr : write_addr;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (memory_enable),
        .A_WEN       (write_only),
        .A_REN       (read_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
