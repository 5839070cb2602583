// ======================================================================
// lfva.v  Light-field view allocator top level
// ======================================================================

module lfva #(
    parameter TAPS = 4
) (
    // Clocks and resets
    input  wire         clk,
    input  wire         rst_n,
    input  wire         s_axi_aclk,
    input  wire         s_axi_aresetn,

    // View-tile stream
    input  wire [127:0] tile_data,
    input  wire         tile_valid,
    input  wire         tile_sof,
    input  wire         tile_eol,
    output wire         tile_ready,

    // Timing controller
    input  wire         tcon_frame,
    input  wire         tcon_line,
    input  wire         tcon_pixel,
    output wire [23:0]  tcon_rgb,
    output wire         tcon_valid,

    // AXI4-Lite write
    input  wire [7:0]   s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,

    // AXI4-Lite read
    input  wire [7:0]   s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    // Scan
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

endmodule
