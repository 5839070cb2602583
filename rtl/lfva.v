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

    // ------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------

    localparam COEF_BITS = (TAPS - 1) * 40;

    // Resets
    wire                 core_port_rst_n;
    wire                 core_rst_n;
    wire                 axi_port_rst_n;
    wire                 axi_rst_n;

    // Settings and events between the domains
    wire                 commit_request;
    wire                 commit_ack;
    wire [3:0]           event_request;
    wire [3:0]           event_ack;
    wire [23:0]          staged_kx;
    wire [23:0]          staged_ky;
    wire [23:0]          staged_u0;
    wire [COEF_BITS-1:0] staged_coef;

    // Strobe unit
    wire [2:0]           pixel_valid;
    wire [2:0]           pixel_read;
    wire [26:0]          read_addr;
    wire [2:0]           read_zero;
    wire [2:0]           line_start;
    wire [2:0]           frame_start;
    wire [2:0]           settings_load;
    wire                 pixel_gap_kept;
    wire                 underrun_event;
    wire                 strobe_event;

    // Reader and writer
    wire                 writer_pixel_read;
    wire                 release_active;
    wire [7:0]           release_line_next;
    wire [7:0]           release_line_after;
    wire [8:0]           release_words;
    wire                 writer_resync;
    wire [7:0]           completed_line;
    wire [8:0]           completed_word;
    wire                 completed_whole;
    wire [7:0]           writer_line;
    wire [8:0]           writer_word;
    wire                 writer_word_started;
    wire [2:0]           write_enable;
    wire [8:0]           write_addr;
    wire [127:0]         write_data;
    wire                 framing_event;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    lfva_reset_sync u_core_reset (
        .clk         (clk),
        .reset_n     (rst_n),
        .scan_mode   (scan_mode),
        .port_rst_n  (core_port_rst_n),
        .logic_rst_n (core_rst_n)
    );

    lfva_reset_sync u_axi_reset (
        .clk         (s_axi_aclk),
        .reset_n     (s_axi_aresetn),
        .scan_mode   (scan_mode),
        .port_rst_n  (axi_port_rst_n),
        .logic_rst_n (axi_rst_n)
    );

    // ------------------------------------------------------------------
    // Register domain
    // ------------------------------------------------------------------

    lfva_axi_regs #(
        .TAPS (TAPS)
    ) u_regs (
        .s_axi_aclk     (s_axi_aclk),
        .rst_n          (axi_rst_n),
        .port_rst_n     (axi_port_rst_n),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .commit_request (commit_request),
        .commit_ack     (commit_ack),
        .event_request  (event_request),
        .event_ack      (event_ack),
        .staged_kx      (staged_kx),
        .staged_ky      (staged_ky),
        .staged_u0      (staged_u0),
        .staged_coef    (staged_coef)
    );

    // ------------------------------------------------------------------
    // Core control
    // ------------------------------------------------------------------

    lfva_settings u_settings (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .tcon_frame     (tcon_frame),
        .pixel_gap_kept (pixel_gap_kept),
        .commit_request (commit_request),
        .commit_ack     (commit_ack),
        .settings_load  (settings_load),
        .underrun_event (underrun_event),
        .strobe_event   (strobe_event),
        .framing_event  (framing_event),
        .event_request  (event_request),
        .event_ack      (event_ack)
    );

    lfva_strobes u_strobes (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .port_rst_n         (core_port_rst_n),
        .tcon_frame         (tcon_frame),
        .tcon_line          (tcon_line),
        .tcon_pixel         (tcon_pixel),
        .tcon_valid         (tcon_valid),
        .completed_line     (completed_line),
        .completed_word     (completed_word),
        .completed_whole    (completed_whole),
        .writer_line        (writer_line),
        .writer_word        (writer_word),
        .writer_word_started(writer_word_started),
        .writer_resync      (writer_resync),
        .pixel_valid        (pixel_valid),
        .pixel_read         (pixel_read),
        .read_addr          (read_addr),
        .read_zero          (read_zero),
        .line_start         (line_start),
        .frame_start        (frame_start),
        .writer_pixel_read  (writer_pixel_read),
        .release_active     (release_active),
        .release_line_next  (release_line_next),
        .release_line_after (release_line_after),
        .release_words      (release_words),
        .pixel_gap_kept     (pixel_gap_kept),
        .underrun_event     (underrun_event),
        .strobe_event       (strobe_event)
    );

    lfva_writer u_writer (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .port_rst_n         (core_port_rst_n),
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

    // ------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------

    lfva_lane #(
        .TAPS (TAPS),
        .LANE (0)
    ) u_lane0 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .port_rst_n    (core_port_rst_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .pixel_valid   (pixel_valid[0]),
        .pixel_read    (pixel_read[0]),
        .read_addr     (read_addr[8:0]),
        .read_zero     (read_zero[0]),
        .line_start    (line_start[0]),
        .frame_start   (frame_start[0]),
        .settings_load (settings_load[0]),
        .staged_kx     (staged_kx),
        .staged_ky     (staged_ky),
        .staged_u0     (staged_u0),
        .staged_coef   (staged_coef),
        .write_enable  (write_enable[0]),
        .write_addr    (write_addr),
        .write_data    (write_data),
        .component     (tcon_rgb[23:16])
    );

    lfva_lane #(
        .TAPS (TAPS),
        .LANE (1)
    ) u_lane1 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .port_rst_n    (core_port_rst_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .pixel_valid   (pixel_valid[1]),
        .pixel_read    (pixel_read[1]),
        .read_addr     (read_addr[17:9]),
        .read_zero     (read_zero[1]),
        .line_start    (line_start[1]),
        .frame_start   (frame_start[1]),
        .settings_load (settings_load[1]),
        .staged_kx     (staged_kx),
        .staged_ky     (staged_ky),
        .staged_u0     (staged_u0),
        .staged_coef   (staged_coef),
        .write_enable  (write_enable[1]),
        .write_addr    (write_addr),
        .write_data    (write_data),
        .component     (tcon_rgb[15:8])
    );

    lfva_lane #(
        .TAPS (TAPS),
        .LANE (2)
    ) u_lane2 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .port_rst_n    (core_port_rst_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .pixel_valid   (pixel_valid[2]),
        .pixel_read    (pixel_read[2]),
        .read_addr     (read_addr[26:18]),
        .read_zero     (read_zero[2]),
        .line_start    (line_start[2]),
        .frame_start   (frame_start[2]),
        .settings_load (settings_load[2]),
        .staged_kx     (staged_kx),
        .staged_ky     (staged_ky),
        .staged_u0     (staged_u0),
        .staged_coef   (staged_coef),
        .write_enable  (write_enable[2]),
        .write_addr    (write_addr),
        .write_data    (write_data),
        .component     (tcon_rgb[7:0])
    );

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------

    // The scan chains are stitched in the layout
    assign scan_out = 8'd0;

endmodule
