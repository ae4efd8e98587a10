// Long-range lane, the base lane with 512 bins a chirp on 512 x 64 SRAMs.
module glazing_ddm_lr #(
  parameter int CORR_RX = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_aclk,
  input  logic         axi_aresetn,

  // FFT stream
  input  logic [127:0] fft_data,
  input  logic         fft_valid,
  input  logic         fft_first,
  input  logic         fft_last,
  output logic         fft_ready,

  // cube stream
  output logic [127:0] cube_data,
  output logic         cube_valid,
  output logic         cube_last,
  input  logic         cube_ready,

  // trims
  output logic [11:0]  trim_tx0,
  output logic [11:0]  trim_tx1,
  output logic         trim_valid,

  // AXI4-Lite
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // LANE
  glazing_ddm #(
    .CORR_RX (CORR_RX),
    .BINS    (512)
  ) u_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aclk    (axi_aclk),
    .axi_aresetn (axi_aresetn),
    .fft_data    (fft_data),
    .fft_valid   (fft_valid),
    .fft_first   (fft_first),
    .fft_last    (fft_last),
    .fft_ready   (fft_ready),
    .cube_data   (cube_data),
    .cube_valid  (cube_valid),
    .cube_last   (cube_last),
    .cube_ready  (cube_ready),
    .trim_tx0    (trim_tx0),
    .trim_tx1    (trim_tx1),
    .trim_valid  (trim_valid),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
