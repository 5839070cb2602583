// ======================================================================
// eco1_patch.v  Logic that ECO 1 adds to the release 1.1 netlist
// ======================================================================

// Each input is a net of the release 1.1 netlist, and each next_* output
// replaces the next-state net of a release 1.1 register. eco1_map.tcl
// gives the net or pin behind every port. A changed register keeps its
// old next-state logic (old_*), and the gates here override it only
// where the solid fill mode changes it.

module eco1_patch (
    input  wire        clk,
    input  wire        s_axi_aclk,
    input  wire [2:0]  settings_clk,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire        rst_n,

    // Register domain
    input  wire        axi_rst_n,
    input  wire        s_axi_awvalid,
    input  wire [5:0]  s_axi_awaddr,
    input  wire        s_axi_wvalid,
    input  wire [23:0] s_axi_wdata,
    input  wire [2:0]  s_axi_wstrb,
    input  wire        s_axi_arvalid,
    input  wire [5:0]  s_axi_araddr,
    input  wire        awready_q,
    input  wire        wready_q,
    input  wire        arready_q,
    input  wire        address_held_q,
    input  wire        data_held_q,
    input  wire [5:0]  address_word_q,
    input  wire [23:0] data_q,
    input  wire [2:0]  strobe_q,
    input  wire        commit_request_q,
    input  wire        commit_ack_sync,
    input  wire        old_bresp,
    output wire        next_bresp,
    input  wire        old_commit_request,
    output wire        next_commit_request,
    input  wire [23:0] old_rdata,
    output wire [23:0] next_rdata,
    input  wire        old_rresp,
    output wire        next_rresp,

    // Core domain
    input  wire        core_rst_n,
    input  wire        core_sync_q,
    input  wire        core_delay_q,
    input  wire        settings_load,
    input  wire [2:0]  valid_out,
    input  wire [23:0] old_component,
    output wire [23:0] next_component
);

    // ------------------------------------------------------------------
    // Register domain
    // ------------------------------------------------------------------

    localparam [5:0] WORD_CTRL   = 6'h00;
    localparam [5:0] WORD_STATUS = 6'h01;
    localparam [5:0] WORD_FILL   = 6'h06;
    localparam [5:0] WORD_TEST   = 6'h07;

    reg  [23:0] fill_q;
    reg         test_q;
    reg         fill_written_q;
    reg         test_written_q;

    wire        address_have = address_held_q | (s_axi_awvalid & awready_q);
    wire        data_have    = data_held_q | (s_axi_wvalid & wready_q);
    wire        write_go     = address_have & data_have;
    wire [5:0]  write_word   = address_held_q ? address_word_q : s_axi_awaddr;
    wire [23:0] write_data   = data_held_q ? data_q : s_axi_wdata;
    wire [2:0]  write_strobe = data_held_q ? strobe_q : s_axi_wstrb;

    wire        pending      = commit_request_q | commit_ack_sync;
    wire        new_written  = fill_written_q & test_written_q;
    wire        hit_fill     = write_word == WORD_FILL;
    wire        hit_test     = write_word == WORD_TEST;
    wire        hit_ctrl     = write_word == WORD_CTRL;
    wire        fill_write   = write_go & hit_fill & ~pending;
    wire        test_write   = write_go & hit_test & ~pending;
    wire        commit_bit   = write_data[0] & write_strobe[0];

    // Staged registers and their written flags
    genvar i;
    generate
        for (i = 0; i < 24; i = i + 1) begin : g_fill
            always @(posedge s_axi_aclk) begin
                if (fill_write & write_strobe[i / 8]) begin
                    fill_q[i] <= write_data[i];
                end
            end
        end
    endgenerate

    always @(posedge s_axi_aclk) begin
        if (test_write & write_strobe[0]) begin
            test_q <= write_data[0];
        end
    end

    always @(posedge s_axi_aclk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            fill_written_q <= 1'b0;
            test_written_q <= 1'b0;
        end else begin
            fill_written_q <= fill_written_q | (fill_write & (&write_strobe));
            test_written_q <= test_written_q | (test_write & write_strobe[0]);
        end
    end

    // Write response: the new words are staged registers, and COMMIT
    // also waits for them
    wire refuse_commit = write_go & hit_ctrl & commit_bit & ~new_written;

    assign next_bresp = (write_go & (hit_fill | hit_test)) ? pending
                      : (refuse_commit | old_bresp);

    assign next_commit_request = old_commit_request & (commit_request_q | new_written);

    // Read data: release 1.1 read zero at the new words
    wire       read_take   = s_axi_arvalid & arready_q;
    wire       read_fill   = read_take & (s_axi_araddr == WORD_FILL);
    wire       read_test   = read_take & (s_axi_araddr == WORD_TEST);
    wire       read_status = read_take & (s_axi_araddr == WORD_STATUS);

    wire [23:0] new_data   = ({24{read_fill}} & fill_q) | {23'd0, read_test & test_q};
    wire [23:0] kept_data  = {14'd0, read_status & ~new_written, 9'd0};

    assign next_rdata = (old_rdata & ~kept_data) | new_data;
    assign next_rresp = old_rresp & ~(read_fill | read_test);

    // ------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------

    reg  [2:0] fill_delay_q;
    reg  [2:0] fill_load_lane_q;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fill_delay_q     <= 3'd0;
            fill_load_lane_q <= 3'd0;
        end else begin
            fill_delay_q     <= {fill_delay_q[1:0], settings_load};
            fill_load_lane_q <= {3{fill_delay_q[2]}};
        end
    end

    wire port_open = scan_mode ? rst_n : (core_sync_q & core_delay_q);

    generate
        for (i = 0; i < 3; i = i + 1) begin : g_lane
            reg  [7:0] active_fill;
            reg        active_fill_en;
            reg  [7:0] fill_colour_q;
            reg        fill_enable_q;

            always @(posedge settings_clk[i] or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    active_fill    <= 8'd0;
                    active_fill_en <= 1'b0;
                end else begin
                    active_fill    <= fill_q[(2 - i) * 8 +: 8];
                    active_fill_en <= test_q;
                end
            end

            // Two gates of at most eight flops each, as in the RTL
            wire fill_clk_high;
            wire fill_clk_low;
            wire fill_clk_enable = fill_load_lane_q[i] | ~core_rst_n;

            sg13g2_slgcp_1 u_fill_gate_high (
                .GATE (fill_clk_enable),
                .SCE  (scan_en),
                .CLK  (clk),
                .GCLK (fill_clk_high)
            );

            sg13g2_slgcp_1 u_fill_gate_low (
                .GATE (fill_clk_enable),
                .SCE  (scan_en),
                .CLK  (clk),
                .GCLK (fill_clk_low)
            );

            always @(posedge fill_clk_high or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    fill_colour_q[7:4] <= 4'd0;
                    fill_enable_q      <= 1'b0;
                end else begin
                    fill_colour_q[7:4] <= active_fill[7:4];
                    fill_enable_q      <= active_fill_en;
                end
            end

            always @(posedge fill_clk_low or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    fill_colour_q[3:0] <= 4'd0;
                end else begin
                    fill_colour_q[3:0] <= active_fill[3:0];
                end
            end

            wire show_fill = fill_enable_q & valid_out[i] & port_open;

            assign next_component[(2 - i) * 8 +: 8] = show_fill ? fill_colour_q
                                                                : old_component[(2 - i) * 8 +: 8];
        end
    endgenerate

endmodule
