// Shifts a pseudo-random pattern through each of the eight scan chains of the netlist.
`timescale 1ns / 1ps

// Level under test, set by the check script
`ifndef GLZ_TOP
`define GLZ_TOP glazing_ddm
`endif

module scan_shift_tb;

  localparam real HALF_PERIOD = 10.0;  // 50 MHz shift clock on both clock pins
  localparam int CHAINS = 8;
  localparam int COMPARED = 96;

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

  // CHAIN LENGTHS
  int length [CHAINS];
  int invert [CHAINS];
  int longest;
  int cycles;

  // PATTERNS
  logic [31:0] state [CHAINS];
  logic pattern [CHAINS][$];

  function automatic logic next_bit(int chain);
    state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
    return state[chain][0];
  endfunction

  int edges;
  int compared [CHAINS];
  int mismatches [CHAINS];
  bit failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("ERROR: no +length%0d", chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) invert[chain] = 0;
      state[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    longest = 0;
    foreach (length[chain]) if (length[chain] > longest) longest = length[chain];
    cycles = longest + COMPARED + 4;

    // Shift mode, resets released, every other input low
    {fft_data, fft_valid, fft_first, fft_last, cube_ready} = '0;
    {axi_awaddr, axi_awvalid, axi_wdata, axi_wstrb, axi_wvalid, axi_bready} = '0;
    {axi_araddr, axi_arvalid, axi_rready} = '0;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    clk = 1'b0;
    axi_aclk = 1'b0;
    edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain].push_back(next_bit(chain));
      scan_in[chain] = pattern[chain][0];
    end

    repeat (cycles) begin
      #(HALF_PERIOD / 2);

      // Compare, then apply the next bit, midway through the low phase
      if (edges > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (edges >= length[chain]) begin
            compared[chain]++;
            if (scan_out[chain] !== (pattern[chain][edges - length[chain]] ^ invert[chain][0])) mismatches[chain]++;
          end
          pattern[chain].push_back(next_bit(chain));
          scan_in[chain] = pattern[chain][edges];
        end
      end

      #(HALF_PERIOD / 2);
      clk = 1'b1;
      axi_aclk = 1'b1;
      edges++;
      #(HALF_PERIOD);
      clk = 1'b0;
      axi_aclk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d: %0d bits compared, %0d wrong", chain, length[chain], compared[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < COMPARED) failed = 1;
    end
    if (failed) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
