// ======================================================================
// lfva_axi_regs.v  AXI4-Lite registers, staged settings and STATUS
// ======================================================================

module lfva_axi_regs #(
    parameter TAPS = 4
) (
    input  wire                   s_axi_aclk,
    input  wire                   rst_n,
    input  wire                   port_rst_n,

    // AXI4-Lite write
    input  wire [7:0]             s_axi_awaddr,
    input  wire                   s_axi_awvalid,
    output wire                   s_axi_awready,
    input  wire [31:0]            s_axi_wdata,
    input  wire [3:0]             s_axi_wstrb,
    input  wire                   s_axi_wvalid,
    output wire                   s_axi_wready,
    output wire [1:0]             s_axi_bresp,
    output wire                   s_axi_bvalid,
    input  wire                   s_axi_bready,

    // AXI4-Lite read
    input  wire [7:0]             s_axi_araddr,
    input  wire                   s_axi_arvalid,
    output wire                   s_axi_arready,
    output wire [31:0]            s_axi_rdata,
    output wire [1:0]             s_axi_rresp,
    output wire                   s_axi_rvalid,
    input  wire                   s_axi_rready,

    // Commit handshake with the core
    output wire                   commit_request,
    input  wire                   commit_ack,

    // Event handshakes with the core, one per STATUS flag
    input  wire [3:0]             event_request,
    output wire [3:0]             event_ack,

    // Staged settings
    output wire [23:0]            staged_kx,
    output wire [23:0]            staged_ky,
    output wire [23:0]            staged_u0,
    output wire [(TAPS-1)*40-1:0] staged_coef
);

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam COEFS      = (TAPS - 1) * 4;
    localparam COEF_BITS  = COEFS * 10;
    localparam STAGED     = 3 + COEFS;

    localparam [5:0] WORD_CTRL   = 6'h00;
    localparam [5:0] WORD_STATUS = 6'h01;
    localparam [5:0] WORD_KX     = 6'h02;
    localparam [5:0] WORD_KY     = 6'h03;
    localparam [5:0] WORD_U0     = 6'h04;
    localparam [5:0] WORD_INFO   = 6'h05;
    localparam       WORD_COEF   = 16;

    localparam [3:0] TAPS_FIELD  = TAPS[3:0];

    localparam [1:0] RESP_OKAY   = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    localparam [23:0] INFO_VALUE = {12'd0, 4'd15, 4'd0, TAPS_FIELD};

    // ------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------

    // Port registers
    reg                  awready_q;
    reg                  wready_q;
    reg                  bvalid_q;
    reg                  arready_q;
    reg                  rvalid_q;

    // Write in progress
    reg                  address_held_q;
    reg                  data_held_q;
    reg  [5:0]           address_word_q;
    reg  [23:0]          data_q;
    reg  [2:0]           strobe_q;
    reg  [1:0]           bresp_q;

    // Read response
    reg  [23:0]          rdata_q;
    reg  [1:0]           rresp_q;
    reg  [23:0]          read_value;
    reg                  read_error;

    // Staged settings, without reset
    reg  [23:0]          kx_q;
    reg  [23:0]          ky_q;
    reg  [23:0]          u0_q;
    reg  [COEF_BITS-1:0] coef_q;

    // Commit and STATUS
    reg  [STAGED-1:0]    written_q;
    reg                  commit_request_q;
    reg  [3:0]           flags_q;
    reg  [3:0]           event_seen_q;
    wire                 commit_ack_sync;
    wire [3:0]           event_sync;

    // ------------------------------------------------------------------
    // Write channel
    // ------------------------------------------------------------------

    wire        address_take = s_axi_awvalid & awready_q;
    wire        data_take    = s_axi_wvalid & wready_q;
    wire        address_have = address_held_q | address_take;
    wire        data_have    = data_held_q | data_take;

    // The write takes effect at the edge that holds both halves
    wire        write_go     = address_have & data_have;

    wire [5:0]  write_word   = address_held_q ? address_word_q : s_axi_awaddr[7:2];

    // No register holds bits 31:24
    wire [23:0] write_data   = data_held_q ? data_q : s_axi_wdata[23:0];
    wire [2:0]  write_strobe = data_held_q ? strobe_q : s_axi_wstrb[2:0];

    wire        bvalid_next  = write_go | (bvalid_q & ~s_axi_bready);
    wire        address_next = address_have & ~write_go;
    wire        data_next    = data_have & ~write_go;

    always @(posedge s_axi_aclk) begin
        if (!port_rst_n) begin
            awready_q <= 1'b0;
            wready_q  <= 1'b0;
            bvalid_q  <= 1'b0;
        end else begin
            awready_q <= ~address_next & ~bvalid_next;
            wready_q  <= ~data_next & ~bvalid_next;
            bvalid_q  <= bvalid_next;
        end
    end

    always @(posedge s_axi_aclk or negedge rst_n) begin
        if (!rst_n) begin
            address_held_q <= 1'b0;
            data_held_q    <= 1'b0;
        end else begin
            address_held_q <= address_next;
            data_held_q    <= data_next;
        end
    end

    always @(posedge s_axi_aclk) begin
        if (address_take) begin
            address_word_q <= s_axi_awaddr[7:2];
        end
        if (data_take) begin
            data_q   <= s_axi_wdata[23:0];
            strobe_q <= s_axi_wstrb[2:0];
        end
    end

    // ------------------------------------------------------------------
    // Write decode
    // ------------------------------------------------------------------

    wire [23:0] byte_mask    = {{8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

    // Coefficient words, one select each for write and read
    wire [5:0]       read_word = s_axi_araddr[7:2];
    wire [COEFS-1:0] coef_write_select;
    wire [COEFS-1:0] coef_read_select;

    genvar i;
    generate
        for (i = 0; i < COEFS; i = i + 1) begin : g_select
            localparam WORD = WORD_COEF + i;

            assign coef_write_select[i] = write_word == WORD[5:0];
            assign coef_read_select[i]  = read_word == WORD[5:0];
        end
    endgenerate

    wire        pending      = commit_request_q | commit_ack_sync;
    wire        staged_all   = &written_q;

    wire        hit_ctrl     = write_word == WORD_CTRL;
    wire        hit_status   = write_word == WORD_STATUS;
    wire        hit_kx       = write_word == WORD_KX;
    wire        hit_ky       = write_word == WORD_KY;
    wire        hit_u0       = write_word == WORD_U0;
    wire        hit_coef     = |coef_write_select;
    wire        hit_staged   = hit_kx | hit_ky | hit_u0 | hit_coef;

    wire        commit_bit   = write_data[0] & write_strobe[0];
    wire        write_error  = ((hit_staged | hit_ctrl) & pending)
                             | (hit_ctrl & commit_bit & ~staged_all)
                             | ~(hit_ctrl | hit_status | hit_staged);

    wire        staged_write = write_go & hit_staged & ~pending;
    wire        commit_go    = write_go & hit_ctrl & commit_bit & ~pending & staged_all;
    wire [3:0]  flag_clear   = (write_go & hit_status & write_strobe[0]) ? write_data[3:0] : 4'd0;

    always @(posedge s_axi_aclk or negedge rst_n) begin
        if (!rst_n) begin
            bresp_q <= RESP_OKAY;
        end else if (write_go) begin
            bresp_q <= write_error ? RESP_SLVERR : RESP_OKAY;
        end
    end

    // ------------------------------------------------------------------
    // Staged settings
    // ------------------------------------------------------------------

    always @(posedge s_axi_aclk) begin
        if (staged_write & hit_kx) begin
            kx_q <= (kx_q & ~byte_mask) | (write_data & byte_mask);
        end
        if (staged_write & hit_ky) begin
            ky_q <= (ky_q & ~byte_mask) | (write_data & byte_mask);
        end
        if (staged_write & hit_u0) begin
            u0_q <= (u0_q & ~byte_mask) | (write_data & byte_mask);
        end
    end

    generate
        for (i = 0; i < COEFS; i = i + 1) begin : g_coef
            wire hit = staged_write & coef_write_select[i];

            always @(posedge s_axi_aclk) begin
                if (hit) begin
                    coef_q[i*10 +: 10] <= (coef_q[i*10 +: 10] & ~byte_mask[9:0])
                                        | (write_data[9:0] & byte_mask[9:0]);
                end
            end
        end
    endgenerate

    // A register counts as staged once one write strobes all its bytes
    wire [STAGED-1:0] written_set;

    assign written_set[0] = staged_write & hit_kx & (&write_strobe[2:0]);
    assign written_set[1] = staged_write & hit_ky & (&write_strobe[2:0]);
    assign written_set[2] = staged_write & hit_u0 & (&write_strobe[2:0]);

    generate
        for (i = 0; i < COEFS; i = i + 1) begin : g_written
            assign written_set[3+i] = staged_write & coef_write_select[i] & (&write_strobe[1:0]);
        end
    endgenerate

    always @(posedge s_axi_aclk or negedge rst_n) begin
        if (!rst_n) begin
            written_q <= {STAGED{1'b0}};
        end else begin
            written_q <= written_q | written_set;
        end
    end

    assign staged_kx   = kx_q;
    assign staged_ky   = ky_q;
    assign staged_u0   = u0_q;
    assign staged_coef = coef_q;

    // ------------------------------------------------------------------
    // Commit request
    // ------------------------------------------------------------------

    lfva_sync u_commit_sync (
        .clk (s_axi_aclk),
        .d   (commit_ack),
        .q   (commit_ack_sync)
    );

    always @(posedge s_axi_aclk or negedge rst_n) begin
        if (!rst_n) begin
            commit_request_q <= 1'b0;
        end else begin
            commit_request_q <= commit_go | (commit_request_q & ~commit_ack_sync);
        end
    end

    assign commit_request = commit_request_q;

    // ------------------------------------------------------------------
    // STATUS flags
    // ------------------------------------------------------------------

    lfva_sync #(
        .WIDTH (4)
    ) u_event_sync (
        .clk (s_axi_aclk),
        .d   (event_request),
        .q   (event_sync)
    );

    // A flag is set by the rising request and cleared by a written 1.
    // Setting wins over clearing at the same edge.
    always @(posedge s_axi_aclk or negedge rst_n) begin
        if (!rst_n) begin
            event_seen_q <= 4'd0;
            flags_q      <= 4'd0;
        end else begin
            event_seen_q <= event_sync;
            flags_q      <= (event_sync & ~event_seen_q) | (flags_q & ~flag_clear);
        end
    end

    assign event_ack = event_seen_q;

    // ------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------

    // Padded past 16 words, so that every read index stays in range
    localparam PADDED_BITS = 170;

    wire                   read_take   = s_axi_arvalid & arready_q;
    wire                   rvalid_next = read_take | (rvalid_q & ~s_axi_rready);
    wire [PADDED_BITS-1:0] coef_padded = {{(PADDED_BITS-COEF_BITS){1'b0}}, coef_q};
    wire [9:0]             coef_read   = coef_padded[read_word[3:0]*10 +: 10];

    always @(*) begin
        read_value = 24'd0;
        read_error = 1'b0;
        case (read_word)
            WORD_CTRL:   read_value = 24'd0;
            WORD_STATUS: read_value = {14'd0, staged_all, pending, 4'd0, flags_q};
            WORD_KX:     read_value = kx_q;
            WORD_KY:     read_value = ky_q;
            WORD_U0:     read_value = u0_q;
            WORD_INFO:   read_value = INFO_VALUE;
            default: begin
                if (|coef_read_select) begin
                    read_value = {14'd0, coef_read};
                end else begin
                    read_error = 1'b1;
                end
            end
        endcase
    end

    always @(posedge s_axi_aclk) begin
        if (!port_rst_n) begin
            arready_q <= 1'b0;
            rvalid_q  <= 1'b0;
        end else begin
            arready_q <= ~rvalid_next;
            rvalid_q  <= rvalid_next;
        end
    end

    always @(posedge s_axi_aclk or negedge rst_n) begin
        if (!rst_n) begin
            rdata_q <= 24'd0;
            rresp_q <= RESP_OKAY;
        end else if (read_take) begin
            rdata_q <= read_value;
            rresp_q <= read_error ? RESP_SLVERR : RESP_OKAY;
        end
    end

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------

    assign s_axi_awready = awready_q;
    assign s_axi_wready  = wready_q;
    assign s_axi_bvalid  = bvalid_q;
    assign s_axi_bresp   = bresp_q;
    assign s_axi_arready = arready_q;
    assign s_axi_rvalid  = rvalid_q;
    assign s_axi_rdata   = {8'd0, rdata_q};
    assign s_axi_rresp   = rresp_q;

endmodule
