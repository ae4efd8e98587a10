// Doppler-division MIMO range lane with transmitter phase-trim loop.
module glazing_ddm #(
  parameter int CORR_RX = 1,
  parameter int BINS = 256     // bins a chirp, 256 or 512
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

  localparam int FIFO_POINTER_BITS = 3;
  localparam int BIN_BITS = $clog2(BINS);

  // Chains are stitched in layout, which drives these pins.
  assign scan_out = 8'd0;

  // RESETS
  logic core_reset_n;
  logic core_sync_reset_n;
  logic axi_reset_n;
  logic axi_sync_reset_n;
  logic core_on_axi_reset_n;
  logic core_on_axi_sync_reset_n;

  glz_reset_sync u_core_reset (
    .clk          (clk),
    .rst_n_in     (rst_n),
    .test_mode    (test_mode),
    .reset_n      (core_reset_n),
    .sync_reset_n (core_sync_reset_n)
  );

  glz_reset_sync u_axi_reset (
    .clk          (axi_aclk),
    .rst_n_in     (axi_aresetn),
    .test_mode    (test_mode),
    .reset_n      (axi_reset_n),
    .sync_reset_n (axi_sync_reset_n)
  );

  glz_reset_sync u_core_reset_axi (
    .clk          (axi_aclk),
    .rst_n_in     (rst_n),
    .test_mode    (test_mode),
    .reset_n      (core_on_axi_reset_n),
    .sync_reset_n (core_on_axi_sync_reset_n)
  );

  // CONFIGURATION AND STATUS
  logic        cfg_enable;
  logic        cfg_loop_en;
  logic [1:0]  cfg_tx0_band;
  logic [1:0]  cfg_tx1_band;
  logic [3:0]  cfg_loop_gain;
  logic [31:0] cfg_p_min;
  logic        trim_load;
  logic [11:0] trim_load_tx0;
  logic [11:0] trim_load_tx1;
  logic        status_running;
  logic        status_aligned;
  logic        marker_error;
  logic        config_error;

  // ingress to chirp store
  logic [127:0] word_data;
  logic         word_valid;
  logic [1:0]   word_chirp;
  logic [BIN_BITS-1:0] word_bin;
  logic         word_first;
  logic         word_last;
  logic         word_hold;

  // configuration shadow
  logic [1:0]   shadow_tx0_band;
  logic [1:0]   shadow_tx1_band;
  logic [1:0]   shadow_empty_a;
  logic [1:0]   shadow_empty_b;
  logic         shadow_loop_en;
  logic [3:0]   shadow_loop_gain;
  logic [31:0]  shadow_p_min;

  // packer feedback
  logic         tx0_pop;
  logic         drain_done;

  // INGRESS
  // The configuration shadow sits in the ingress, which sees bin 0 of chirp 3 arrive.
  glz_ingress #(
    .FIFO_DEPTH (2 ** FIFO_POINTER_BITS),
    .BINS       (BINS)
  ) u_ingress (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .fft_data         (fft_data),
    .fft_valid        (fft_valid),
    .fft_first        (fft_first),
    .fft_last         (fft_last),
    .fft_ready        (fft_ready),
    .cfg_enable       (cfg_enable),
    .cfg_loop_en      (cfg_loop_en),
    .cfg_tx0_band     (cfg_tx0_band),
    .cfg_tx1_band     (cfg_tx1_band),
    .cfg_loop_gain    (cfg_loop_gain),
    .cfg_p_min        (cfg_p_min),
    .tx0_pop          (tx0_pop),
    .drain_done       (drain_done),
    .word_data        (word_data),
    .word_valid       (word_valid),
    .word_chirp       (word_chirp),
    .word_bin         (word_bin),
    .word_first       (word_first),
    .word_last        (word_last),
    .word_hold        (word_hold),
    .shadow_tx0_band  (shadow_tx0_band),
    .shadow_tx1_band  (shadow_tx1_band),
    .shadow_empty_a   (shadow_empty_a),
    .shadow_empty_b   (shadow_empty_b),
    .shadow_loop_en   (shadow_loop_en),
    .shadow_loop_gain (shadow_loop_gain),
    .shadow_p_min     (shadow_p_min),
    .status_running   (status_running),
    .status_aligned   (status_aligned),
    .marker_error     (marker_error),
    .config_error     (config_error)
  );

  // CHIRP STORE
  logic [127:0] store_chirp0;
  logic [127:0] store_chirp1;
  logic [127:0] store_chirp2;
  logic [127:0] store_chirp3;
  logic         store_valid;
  logic         store_first;
  logic         store_last;
  logic         store_hold;
  logic [BIN_BITS-1:0] store_bin;

  glz_chirp_store #(
    .BINS (BINS)
  ) u_chirp_store (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .word_data    (word_data),
    .word_valid   (word_valid),
    .word_chirp   (word_chirp),
    .word_bin     (word_bin),
    .word_first   (word_first),
    .word_last    (word_last),
    .word_hold    (word_hold),
    .store_chirp0 (store_chirp0),
    .store_chirp1 (store_chirp1),
    .store_chirp2 (store_chirp2),
    .store_chirp3 (store_chirp3),
    .store_valid  (store_valid),
    .store_first  (store_first),
    .store_last   (store_last),
    .store_hold   (store_hold),
    .store_bin    (store_bin)
  );

  // BAND COMBINER
  logic                  band_valid;
  logic                  band_first;
  logic                  band_last;
  logic                  band_hold;
  logic [BIN_BITS-1:0]   band_bin;
  logic [151:0]          band_tx0;
  logic [151:0]          band_tx1;
  logic [38*CORR_RX-1:0] band_ea;
  logic [38*CORR_RX-1:0] band_eb;

  glz_band_combiner #(
    .CORR_RX (CORR_RX),
    .BINS    (BINS)
  ) u_band_combiner (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .store_chirp0 (store_chirp0),
    .store_chirp1 (store_chirp1),
    .store_chirp2 (store_chirp2),
    .store_chirp3 (store_chirp3),
    .store_valid  (store_valid),
    .store_first  (store_first),
    .store_last   (store_last),
    .store_hold   (store_hold),
    .store_bin    (store_bin),
    .tx0_band     (shadow_tx0_band),
    .tx1_band     (shadow_tx1_band),
    .empty_a      (shadow_empty_a),
    .empty_b      (shadow_empty_b),
    .band_valid   (band_valid),
    .band_first   (band_first),
    .band_last    (band_last),
    .band_hold    (band_hold),
    .band_bin     (band_bin),
    .band_tx0     (band_tx0),
    .band_tx1     (band_tx1),
    .band_ea      (band_ea),
    .band_eb      (band_eb)
  );

  // OUTPUT PACKER
  glz_output_packer #(
    .POINTER_BITS (FIFO_POINTER_BITS),
    .BINS         (BINS)
  ) u_output_packer (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .band_valid (band_valid),
    .band_last  (band_last),
    .band_bin   (band_bin),
    .band_tx0   (band_tx0),
    .band_tx1   (band_tx1),
    .cube_data  (cube_data),
    .cube_valid (cube_valid),
    .cube_last  (cube_last),
    .cube_ready (cube_ready),
    .tx0_pop    (tx0_pop),
    .drain_done (drain_done)
  );

  // LEAK CORRELATOR
  logic               acc_valid;
  logic               acc_hold;
  logic [33:0]        p_tx0;
  logic [33:0]        p_tx1;
  logic signed [33:0] c_a_tx0_re;
  logic signed [33:0] c_a_tx0_im;
  logic signed [33:0] c_b_tx0_re;
  logic signed [33:0] c_b_tx0_im;
  logic signed [33:0] c_a_tx1_re;
  logic signed [33:0] c_a_tx1_im;
  logic signed [33:0] c_b_tx1_re;
  logic signed [33:0] c_b_tx1_im;

  glz_leak_correlator #(
    .CORR_RX (CORR_RX)
  ) u_leak_correlator (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .band_valid (band_valid),
    .band_first (band_first),
    .band_last  (band_last),
    .band_hold  (band_hold),
    .band_tx0   (band_tx0[38*CORR_RX-1:0]),
    .band_tx1   (band_tx1[38*CORR_RX-1:0]),
    .band_ea    (band_ea),
    .band_eb    (band_eb),
    .acc_valid  (acc_valid),
    .acc_hold   (acc_hold),
    .p_tx0      (p_tx0),
    .p_tx1      (p_tx1),
    .c_a_tx0_re (c_a_tx0_re),
    .c_a_tx0_im (c_a_tx0_im),
    .c_b_tx0_re (c_b_tx0_re),
    .c_b_tx0_im (c_b_tx0_im),
    .c_a_tx1_re (c_a_tx1_re),
    .c_a_tx1_im (c_a_tx1_im),
    .c_b_tx1_re (c_b_tx1_re),
    .c_b_tx1_im (c_b_tx1_im)
  );

  // RESIDUAL ESTIMATOR
  logic               slot_valid;
  logic               held_tx0;
  logic               held_tx1;
  logic               low_power_tx0;
  logic               low_power_tx1;
  logic               range_tx0;
  logic               range_tx1;
  logic [33:0]        power_tx0;
  logic [33:0]        power_tx1;
  logic signed [36:0] leak_tx0;
  logic signed [36:0] leak_tx1;
  logic signed [17:0] error_tx0;
  logic signed [17:0] error_tx1;
  logic               trim_load_pending;

  glz_residual_estimator u_residual_estimator (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .acc_valid         (acc_valid),
    .acc_hold          (acc_hold),
    .p_tx0             (p_tx0),
    .p_tx1             (p_tx1),
    .c_a_tx0_re        (c_a_tx0_re),
    .c_a_tx0_im        (c_a_tx0_im),
    .c_b_tx0_re        (c_b_tx0_re),
    .c_b_tx0_im        (c_b_tx0_im),
    .c_a_tx1_re        (c_a_tx1_re),
    .c_a_tx1_im        (c_a_tx1_im),
    .c_b_tx1_re        (c_b_tx1_re),
    .c_b_tx1_im        (c_b_tx1_im),
    .tx0_band          (shadow_tx0_band),
    .tx1_band          (shadow_tx1_band),
    .loop_en           (shadow_loop_en),
    .loop_gain         (shadow_loop_gain),
    .p_min             (shadow_p_min),
    .running           (status_running),
    .trim_load         (trim_load),
    .trim_load_tx0     (trim_load_tx0),
    .trim_load_tx1     (trim_load_tx1),
    .trim_load_pending (trim_load_pending),
    .trim_tx0          (trim_tx0),
    .trim_tx1          (trim_tx1),
    .trim_valid        (trim_valid),
    .slot_valid        (slot_valid),
    .held_tx0          (held_tx0),
    .held_tx1          (held_tx1),
    .low_power_tx0     (low_power_tx0),
    .low_power_tx1     (low_power_tx1),
    .range_tx0         (range_tx0),
    .range_tx1         (range_tx1),
    .power_tx0         (power_tx0),
    .power_tx1         (power_tx1),
    .leak_tx0          (leak_tx0),
    .leak_tx1          (leak_tx1),
    .error_tx0         (error_tx0),
    .error_tx1         (error_tx1)
  );

  // REGISTER FILE
  logic        req;
  logic        req_write;
  logic [9:0]  req_address;
  logic [31:0] req_write_data;
  logic [3:0]  req_strobe;
  logic        ack;
  logic [31:0] ack_read_data;

  glz_regfile #(
    .BINS (BINS)
  ) u_regfile (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .sync_reset_n      (core_sync_reset_n),
    .scan_en           (scan_en),
    .req               (req),
    .req_write         (req_write),
    .req_address       (req_address),
    .req_write_data    (req_write_data),
    .req_strobe        (req_strobe),
    .ack               (ack),
    .ack_read_data     (ack_read_data),
    .cfg_enable        (cfg_enable),
    .cfg_loop_en       (cfg_loop_en),
    .cfg_tx0_band      (cfg_tx0_band),
    .cfg_tx1_band      (cfg_tx1_band),
    .cfg_loop_gain     (cfg_loop_gain),
    .cfg_p_min         (cfg_p_min),
    .trim_load         (trim_load),
    .trim_load_tx0     (trim_load_tx0),
    .trim_load_tx1     (trim_load_tx1),
    .trim_tx0          (trim_tx0),
    .trim_tx1          (trim_tx1),
    .status_running    (status_running),
    .status_aligned    (status_aligned),
    .marker_error      (marker_error),
    .config_error      (config_error),
    .slot_valid        (slot_valid),
    .held_tx0          (held_tx0),
    .held_tx1          (held_tx1),
    .low_power_tx0     (low_power_tx0),
    .low_power_tx1     (low_power_tx1),
    .range_tx0         (range_tx0),
    .range_tx1         (range_tx1),
    .power_tx0         (power_tx0),
    .power_tx1         (power_tx1),
    .leak_tx0          (leak_tx0),
    .leak_tx1          (leak_tx1),
    .error_tx0         (error_tx0),
    .error_tx1         (error_tx1),
    .trim_load_pending (trim_load_pending)
  );

  // AXI SLAVE
  glz_axi_slave u_axi_slave (
    .axi_aclk          (axi_aclk),
    .reset_n           (axi_reset_n),
    .sync_reset_n      (axi_sync_reset_n),
    .core_reset_n      (core_on_axi_reset_n),
    .core_sync_reset_n (core_on_axi_sync_reset_n),
    .axi_awaddr        (axi_awaddr),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .req               (req),
    .req_write         (req_write),
    .req_address       (req_address),
    .req_write_data    (req_write_data),
    .req_strobe        (req_strobe),
    .ack               (ack),
    .ack_read_data     (ack_read_data)
  );

endmodule
