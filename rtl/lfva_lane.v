// ======================================================================
// lfva_lane.v  One subpixel lane with its view memory pair
// ======================================================================

module lfva_lane #(
    parameter TAPS = 4,
    parameter LANE = 0
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   port_rst_n,
    input  wire                   scan_en,
    input  wire                   scan_mode,

    // Strobe unit, registered at the edge that samples the strobe
    input  wire                   pixel_valid,
    input  wire                   pixel_read,
    input  wire [8:0]             read_addr,
    input  wire                   read_zero,
    input  wire                   line_start,
    input  wire                   frame_start,
    input  wire                   settings_load,

    // Staged settings, stable while settings_load can rise
    input  wire [23:0]            staged_kx,
    input  wire [23:0]            staged_ky,
    input  wire [23:0]            staged_u0,
    input  wire [(TAPS-1)*40-1:0] staged_coef,

    // Writer
    input  wire                   write_enable,
    input  wire [8:0]             write_addr,
    input  wire [127:0]           write_data,

    // Output component, registered
    output wire [7:0]             component
);

endmodule
