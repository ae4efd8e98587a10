`timescale 1ns/1ps

module glz_lr_tb;

  // SETTINGS
  localparam int CORR_RX = 1;               // must equal the default of glazing_ddm_lr
  localparam int BINS = 512;
  localparam int LAST_BIN = BINS - 1;
  localparam int HALF = BINS / 2;
  localparam int GROUP_WORDS = 4 * BINS;
  localparam int CUBE_WORDS = 2 * BINS;
  localparam logic [31:0] LANE_ID = 32'h474C5A82;
  localparam longint P_MIN_RESET = BINS;
  localparam int TRIM_LATENCY = 25;
  localparam int TRIM_LATENCY_BOUND = 27;
  localparam int MAX_ERRORS = 25;

  // REGISTER OFFSETS
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_CONFIG = 12'h008;
  localparam logic [11:0] A_PMIN = 12'h00C;
  localparam logic [11:0] A_TRIM = 12'h010;
  localparam logic [11:0] A_STATUS = 12'h014;
  localparam logic [11:0] A_GROUPS = 12'h018;
  localparam logic [11:0] A_POWER0_LO = 12'h020;
  localparam logic [11:0] A_POWER1_LO = 12'h028;
  localparam logic [11:0] A_LEAK0_LO = 12'h030;
  localparam logic [11:0] A_LEAK1_LO = 12'h038;
  localparam logic [11:0] A_ERROR0 = 12'h040;
  localparam logic [11:0] A_ERROR1 = 12'h044;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // CLOCKS
  real period_ns = 6.6667;
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  longint cyc = 0;                          // rising edges of clk so far; axi_aclk rises on odd ones

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cyc = cyc + 1;
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  logic rst_n = 1'b1;
  logic axi_aresetn = 1'b1;
  logic [127:0] fft_data = '0;
  logic fft_valid = 1'b0;
  logic fft_first = 1'b0;
  logic fft_last = 1'b0;
  wire fft_ready;
  wire [127:0] cube_data;
  wire cube_valid;
  wire cube_last;
  logic cube_ready = 1'b0;
  wire [11:0] trim_tx0;
  wire [11:0] trim_tx1;
  wire trim_valid;
  logic [11:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  glazing_ddm_lr dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .fft_data(fft_data),
    .fft_valid(fft_valid),
    .fft_first(fft_first),
    .fft_last(fft_last),
    .fft_ready(fft_ready),
    .cube_data(cube_data),
    .cube_valid(cube_valid),
    .cube_last(cube_last),
    .cube_ready(cube_ready),
    .trim_tx0(trim_tx0),
    .trim_tx1(trim_tx1),
    .trim_valid(trim_valid),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // REPORTING
  int errors = 0;
  int max_errors = MAX_ERRORS;
  string test_name = "workload";

  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL [%0d] %s", cyc, msg);
    if (errors >= max_errors) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic void note(string msg);
    $display("[%0d] %s", cyc, msg);
  endfunction

  // The arithmetic helpers are the base bench's, which hold for any bin count.
  `include "tb/glz_tb_arith.svh"
  `include "tb/lr/glz_lr_tb_model.svh"
  `include "tb/lr/glz_lr_tb_drive.svh"
  `include "tb/lr/glz_lr_tb_tests.svh"

  // MAIN
  initial begin
    longint seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    if ($value$plusargs("seed=%d", seed)) ;
    rng_state = 64'h9E3779B97F4A7C15 ^ seed;
    arith_self_check();
    bench_start();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "axi": test_axi();
      "estimator": test_estimator();
      "markers": test_markers();
      "enable": test_enable();
      "config": test_config();
      "loop": test_loop();
      "bands": test_bands();
      "vectors": test_vectors();
      "sequencer": test_sequencer();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench_finish();
  end

endmodule
