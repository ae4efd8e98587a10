// Holds every control output of the lane free of X from reset on, with one register write and read.
`timescale 1ns / 1ps

// Level under test, set by the check script
`ifndef GLZ_TOP
`define GLZ_TOP glazing_ddm
`endif

module xprop_tb;

  localparam real CLK_HALF = 6.6667 / 2;
  localparam int CHECKED_CYCLES = 300;

  // DESIGN PORTS
  logic         clk;
  logic         rst_n;
  logic         axi_aclk;
  logic         axi_aresetn;
  logic [127:0] fft_data;
  logic         fft_valid;
  logic         fft_first;
  logic         fft_last;
  logic         fft_ready;
  logic [127:0] cube_data;
  logic         cube_valid;
  logic         cube_last;
  logic         cube_ready;
  logic [11:0]  trim_tx0;
  logic [11:0]  trim_tx1;
  logic         trim_valid;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  `GLZ_TOP dut (.*);

  // CLOCKS
  // axi_aclk is clk divided by two, rising edges aligned.
  initial begin
    clk = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #(CLK_HALF) clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(CLK_HALF) clk = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  logic [8:0] controls;
  assign controls = {fft_ready, cube_valid, cube_last, trim_valid, axi_awready, axi_wready, axi_arready,
                     axi_bvalid, axi_rvalid};
  string names [9] = '{"fft_ready", "cube_valid", "cube_last", "trim_valid", "axi_awready", "axi_wready",
                       "axi_arready", "axi_bvalid", "axi_rvalid"};

  bit checking;
  int unknown_samples;
  int samples;

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        if ($isunknown(controls[8 - bit_index])) begin
          unknown_samples++;
          if (unknown_samples <= 10) $display("X on %s at %0t", names[bit_index], $time);
        end
      end
    end
  end

  // AXI ACCESSES
  // Inputs change 1 ns after the edge that took them, so no sampling edge races them.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge axi_aclk);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    fork
      begin
        @(posedge axi_aclk iff axi_awready === 1'b1);
        #1 axi_awvalid = 1'b0;
      end
      begin
        @(posedge axi_aclk iff axi_wready === 1'b1);
        #1 axi_wvalid = 1'b0;
      end
    join
    @(posedge axi_aclk iff axi_bvalid === 1'b1);
    #1 axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(negedge axi_aclk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    @(posedge axi_aclk iff axi_arready === 1'b1);
    #1 axi_arvalid = 1'b0;
    @(posedge axi_aclk iff axi_rvalid === 1'b1);
    #1 axi_rready = 1'b0;
  endtask

  // WATCHDOG
  initial begin
    #(CLK_HALF * 2 * (CHECKED_CYCLES + 400));
    $display("FAIL: watchdog, an AXI access did not complete");
    $fatal(1);
  end

  // SEQUENCE
  initial begin
    {fft_data, fft_valid, fft_first, fft_last, cube_ready} = '0;
    {axi_awaddr, axi_awvalid, axi_wdata, axi_wstrb, axi_wvalid, axi_bready} = '0;
    {axi_araddr, axi_arvalid, axi_rready} = '0;
    {scan_en, test_mode, scan_in} = '0;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    checking = 0;
    unknown_samples = 0;
    samples = 0;

    // Both resets low for 16 clk cycles; checking starts four cycles in
    repeat (4) @(posedge clk);
    checking = 1;
    repeat (12) @(posedge clk);
    @(negedge axi_aclk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    repeat (20) @(posedge clk);

    axi_write(12'h004, 32'h0);
    axi_read(12'h000);
    repeat (CHECKED_CYCLES) @(posedge clk);

    $display("%0d samples of %0d control outputs, %0d unknown", samples, 9, unknown_samples);
    if (unknown_samples != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
