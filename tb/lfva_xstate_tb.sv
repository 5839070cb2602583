// ======================================================================
// lfva_xstate_tb.sv  Control outputs known after a minimum reset
// ======================================================================

`timescale 1ns/1ps

module lfva_xstate_tb;

  // Clocks and the minimum reset (16 clk and 8 s_axi_aclk cycles)
  localparam real CLK_NS       = 8.51;
  localparam real AXI_NS       = 17.02;
  localparam real RESET_NS     = 16 * CLK_NS > 8 * AXI_NS ? 16 * CLK_NS : 8 * AXI_NS;
  localparam int  CLOSE_CYCLES = 3;
  localparam int  RUN_CYCLES   = 200;

  logic         clk = 1'b0;
  logic         s_axi_aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;

  logic [127:0] tile_data = '0;
  logic         tile_valid = 1'b0;
  logic         tile_sof = 1'b0;
  logic         tile_eol = 1'b0;
  wire          tile_ready;

  logic         tcon_frame = 1'b0;
  logic         tcon_line = 1'b0;
  logic         tcon_pixel = 1'b0;
  wire  [23:0]  tcon_rgb;
  wire          tcon_valid;

  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  always #(CLK_NS / 2) clk = ~clk;
  always #(AXI_NS / 2) s_axi_aclk = ~s_axi_aclk;

  lfva dut (.*);

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // Each port closes within CLOSE_CYCLES edges of its own clock after the
  // reset falls, so checking starts at the edge after that.
  int core_edges = 0;
  int axi_edges = 0;
  int unknown = 0;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge s_axi_aclk) axi_edges <= axi_edges + 1;

  task automatic report(string name, logic value, string domain);
    if ($isunknown(value)) begin
      if (unknown < 20)
        $display("%t  %s is %b (%s domain)", $realtime, name, value, domain);
      unknown++;
    end
  endtask

  always @(negedge clk) begin
    if (core_edges > CLOSE_CYCLES) begin
      report("tile_ready", tile_ready, "clk");
      report("tcon_valid", tcon_valid, "clk");
    end
  end

  always @(negedge s_axi_aclk) begin
    if (axi_edges > CLOSE_CYCLES) begin
      report("s_axi_awready", s_axi_awready, "s_axi_aclk");
      report("s_axi_wready", s_axi_wready, "s_axi_aclk");
      report("s_axi_bvalid", s_axi_bvalid, "s_axi_aclk");
      report("s_axi_arready", s_axi_arready, "s_axi_aclk");
      report("s_axi_rvalid", s_axi_rvalid, "s_axi_aclk");
    end
  end

  // ------------------------------------------------------------------
  // Traffic after reset
  // ------------------------------------------------------------------

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge s_axi_aclk);
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    for (int cycle = 0; cycle < 32 && (s_axi_awvalid || s_axi_wvalid); cycle++) begin
      @(posedge s_axi_aclk);
      if (s_axi_awready === 1'b1) s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1) s_axi_wvalid <= 1'b0;
    end
    for (int cycle = 0; cycle < 32 && s_axi_bvalid !== 1'b1; cycle++)
      @(posedge s_axi_aclk);
    @(negedge s_axi_aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address);
    @(negedge s_axi_aclk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    for (int cycle = 0; cycle < 32 && s_axi_arvalid; cycle++) begin
      @(posedge s_axi_aclk);
      if (s_axi_arready === 1'b1) s_axi_arvalid <= 1'b0;
    end
    for (int cycle = 0; cycle < 32 && s_axi_rvalid !== 1'b1; cycle++)
      @(posedge s_axi_aclk);
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 10);
    #(RESET_NS);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    $display("%t  both resets released after %0.2f ns", $realtime, RESET_NS);

    repeat (20) @(posedge clk);
    axi_write(8'h08, 32'h0000_0100);
    axi_read(8'h14);

    @(negedge clk);
    tcon_frame = 1'b1;
    @(negedge clk);
    tcon_frame = 1'b0;
    repeat (4) @(negedge clk);
    tcon_line = 1'b1;
    @(negedge clk);
    tcon_line = 1'b0;
    repeat (16) begin
      tcon_pixel = 1'b1;
      @(negedge clk);
    end
    tcon_pixel = 1'b0;

    repeat (RUN_CYCLES) @(posedge clk);
    if (unknown > 0) begin
      $error("%0d samples of control outputs were unknown after reset", unknown);
      $display("XSTATE FAIL");
    end else begin
      $display("XSTATE PASS");
    end
    $finish;
  end

endmodule
