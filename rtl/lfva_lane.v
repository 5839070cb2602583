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

    // Tap with offset 0 has A(k,0) = 128 after reset
    localparam CENTER     = (TAPS == 5) ? 2 : 1;
    localparam COEF_WIDTH = (TAPS - 1) * 40;
    localparam [COEF_WIDTH-1:0] COEF_DEFAULT = {{(COEF_WIDTH-10){1'b0}}, 10'd128} << (40 * CENTER);

    wire                    settings_enable;
    wire                    settings_clk;
    reg  [23:0]             active_kx;
    reg  [23:0]             active_ky;
    reg  [23:0]             active_u0;
    reg  [COEF_WIDTH-1:0]   coef_flipped;
    wire [COEF_WIDTH-1:0]   active_coef;

    wire [3:0]              view;
    wire [5:0]              fraction;
    wire [(TAPS-1)*12-1:0]  weights;
    wire [11:0]             weight_last;
    wire [127:0]            read_data;
    wire [TAPS*8-1:0]       samples;

    // ------------------------------------------------------------------
    // Active settings
    // ------------------------------------------------------------------

    // Reset opens the gate too, so that a simulator whose rst_n is low
    // from time zero, and so never falls, still loads the defaults.
    assign settings_enable = settings_load | ~rst_n;

    lfva_clock_gate u_settings_gate (
        .clk       (clk),
        .enable    (settings_enable),
        .scan_en   (scan_en),
        .gated_clk (settings_clk)
    );

    // The coefficients are held as their difference from the defaults, so
    // that every settings flop resets to 0. The kit has no plain flop with
    // an asynchronous set.
    always @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_kx    <= 24'd0;
            active_ky    <= 24'd0;
            active_u0    <= 24'd0;
            coef_flipped <= {COEF_WIDTH{1'b0}};
        end else begin
            active_kx    <= staged_kx;
            active_ky    <= staged_ky;
            active_u0    <= staged_u0;
            coef_flipped <= staged_coef ^ COEF_DEFAULT;
        end
    end

    assign active_coef = coef_flipped ^ COEF_DEFAULT;

    // ------------------------------------------------------------------
    // Lens coordinate and weights
    // ------------------------------------------------------------------

    lfva_phase #(
        .LANE (LANE)
    ) u_phase (
        .clk         (clk),
        .rst_n       (rst_n),
        .pixel_valid (pixel_valid),
        .line_start  (line_start),
        .frame_start (frame_start),
        .kx          (active_kx),
        .ky          (active_ky),
        .u0          (active_u0),
        .view        (view),
        .fraction    (fraction)
    );

    lfva_weight #(
        .TAPS (TAPS)
    ) u_weight (
        .clk          (clk),
        .fraction     (fraction),
        .coefficients (active_coef),
        .weights      (weights),
        .weight_last  (weight_last)
    );

    // ------------------------------------------------------------------
    // View memory pair and samples
    // ------------------------------------------------------------------

    lfva_sram u_sram_lo (
        .clk          (clk),
        .scan_mode    (scan_mode),
        .read_enable  (pixel_read),
        .read_addr    (read_addr),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data[63:0]),
        .read_data    (read_data[63:0])
    );

    lfva_sram u_sram_hi (
        .clk          (clk),
        .scan_mode    (scan_mode),
        .read_enable  (pixel_read),
        .read_addr    (read_addr),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data[127:64]),
        .read_data    (read_data[127:64])
    );

    lfva_select #(
        .TAPS (TAPS)
    ) u_select (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .pixel_read (pixel_read),
        .read_zero  (read_zero),
        .view       (view),
        .read_data  (read_data),
        .samples    (samples)
    );

    // ------------------------------------------------------------------
    // Blend and output register
    // ------------------------------------------------------------------

    lfva_blend #(
        .TAPS (TAPS)
    ) u_blend (
        .clk         (clk),
        .rst_n       (rst_n),
        .port_rst_n  (port_rst_n),
        .pixel_valid (pixel_valid),
        .samples     (samples),
        .weights     (weights),
        .weight_last (weight_last),
        .component   (component)
    );

endmodule
