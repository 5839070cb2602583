// ======================================================================
// lfva_reset_sync.v  Reset synchronizer with port and logic resets
// ======================================================================

module lfva_reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire scan_mode,
    output wire port_rst_n,
    output wire logic_rst_n
);

    wire synced_n;
    reg  delay1_q;
    reg  delay2_q;

    lfva_sync u_sync (
        .clk (clk),
        .d   (reset_n),
        .q   (synced_n)
    );

    always @(posedge clk) begin
        delay1_q <= synced_n;
        delay2_q <= delay1_q;
    end

    // The port reset falls with the synchronizer but rises only with the
    // logic reset, so the ports close one edge before the logic enters
    // reset and open one edge after it leaves.
    assign port_rst_n  = scan_mode ? reset_n : (synced_n & delay2_q);
    assign logic_rst_n = scan_mode ? reset_n : delay2_q;

endmodule
