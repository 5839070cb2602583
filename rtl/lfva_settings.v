// ======================================================================
// lfva_settings.v  Commit acknowledge, settings copy and event requests
// ======================================================================

module lfva_settings (
    input  wire       clk,
    input  wire       rst_n,

    // Frame strobe at the port, and the gap since the last pixel
    input  wire       tcon_frame,
    input  wire       pixel_gap_kept,

    // Commit handshake with the register domain
    input  wire       commit_request,
    output wire       commit_ack,

    // Copy of the staged settings, one register per lane
    output wire [2:0] settings_load,

    // Events, one-cycle pulses
    input  wire       underrun_event,
    input  wire       strobe_event,
    input  wire       framing_event,

    // Event handshakes with the register domain
    output wire [3:0] event_request,
    input  wire [3:0] event_ack
);

    // ------------------------------------------------------------------
    // Settings copy
    // ------------------------------------------------------------------

    wire commit_request_sync;
    reg  commit_ack_q;

    (* keep *) reg [2:0] settings_load_lane_q;

    lfva_sync u_commit_sync (
        .clk (clk),
        .d   (commit_request),
        .q   (commit_request_sync)
    );

    // One copy per commit, at a frame that keeps the gap after the last
    // pixel. The acknowledge rises with the copy and falls with the request.
    wire copy = tcon_frame & pixel_gap_kept & commit_request_sync & ~commit_ack_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settings_load_lane_q <= 3'd0;
            commit_ack_q         <= 1'b0;
        end else begin
            settings_load_lane_q <= {3{copy}};
            commit_ack_q         <= copy | (commit_ack_q & commit_request_sync);
        end
    end

    assign settings_load = settings_load_lane_q;
    assign commit_ack    = commit_ack_q;

    // ------------------------------------------------------------------
    // Event requests
    // ------------------------------------------------------------------

    wire [3:0] event_ack_sync;
    reg  [2:0] event_pending_q;
    reg        core_reset_raised_q;
    reg  [3:0] event_request_q;

    lfva_sync #(
        .WIDTH (4)
    ) u_event_sync (
        .clk (clk),
        .d   (event_ack),
        .q   (event_ack_sync)
    );

    // CORE_RESET waits from the core reset until its request is raised
    wire [3:0] waiting = {~core_reset_raised_q,
                          event_pending_q | {framing_event, strobe_event, underrun_event}};

    // Events that come while a handshake is busy are merged and raised
    // again once the acknowledge has fallen.
    wire [3:0] raise   = waiting & ~event_request_q & ~event_ack_sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_pending_q     <= 3'd0;
            core_reset_raised_q <= 1'b0;
            event_request_q     <= 4'd0;
        end else begin
            event_pending_q     <= waiting[2:0] & ~raise[2:0];
            core_reset_raised_q <= core_reset_raised_q | raise[3];
            event_request_q     <= raise | (event_request_q & ~event_ack_sync);
        end
    end

    assign event_request = event_request_q;

endmodule
