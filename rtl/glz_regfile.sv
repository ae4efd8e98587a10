// Configuration and status registers of the lane on the core clock.
module glz_regfile #(
  parameter int BINS = 256
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               sync_reset_n,
  input  logic               scan_en,

  // CROSSING FROM THE AXI SLAVE
  input  logic               req,
  input  logic               req_write,
  input  logic [9:0]         req_address,
  input  logic [31:0]        req_write_data,
  input  logic [3:0]         req_strobe,
  output logic               ack,
  output logic [31:0]        ack_read_data,

  // CONFIGURATION
  output logic               cfg_enable,
  output logic               cfg_loop_en,
  output logic [1:0]         cfg_tx0_band,
  output logic [1:0]         cfg_tx1_band,
  output logic [3:0]         cfg_loop_gain,
  output logic [31:0]        cfg_p_min,

  // TRIM LOAD
  output logic               trim_load,
  output logic [11:0]        trim_load_tx0,
  output logic [11:0]        trim_load_tx1,
  input  logic [11:0]        trim_tx0,
  input  logic [11:0]        trim_tx1,

  // LANE STATUS
  input  logic               status_running,
  input  logic               status_aligned,
  input  logic               marker_error,
  input  logic               config_error,

  // ESTIMATOR SLOT
  input  logic               slot_valid,
  input  logic               held_tx0,
  input  logic               held_tx1,
  input  logic               low_power_tx0,
  input  logic               low_power_tx1,
  input  logic               range_tx0,
  input  logic               range_tx1,
  input  logic [33:0]        power_tx0,
  input  logic [33:0]        power_tx1,
  input  logic signed [36:0] leak_tx0,
  input  logic signed [36:0] leak_tx1,
  input  logic signed [17:0] error_tx0,
  input  logic signed [17:0] error_tx1,
  input  logic               trim_load_pending
);

  localparam logic [31:0] ID_VALUE = (BINS == 512) ? 32'h474C5A82 : 32'h474C5A02;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_CONFIG = 10'h002;
  localparam logic [9:0] ADDR_P_MIN = 10'h003;
  localparam logic [9:0] ADDR_TRIM = 10'h004;
  localparam logic [9:0] ADDR_STATUS = 10'h005;
  localparam logic [9:0] ADDR_GROUP_COUNT = 10'h006;
  localparam logic [9:0] ADDR_POWER_TX0_LO = 10'h008;
  localparam logic [9:0] ADDR_POWER_TX0_HI = 10'h009;
  localparam logic [9:0] ADDR_POWER_TX1_LO = 10'h00A;
  localparam logic [9:0] ADDR_POWER_TX1_HI = 10'h00B;
  localparam logic [9:0] ADDR_LEAK_TX0_LO = 10'h00C;
  localparam logic [9:0] ADDR_LEAK_TX0_HI = 10'h00D;
  localparam logic [9:0] ADDR_LEAK_TX1_LO = 10'h00E;
  localparam logic [9:0] ADDR_LEAK_TX1_HI = 10'h00F;
  localparam logic [9:0] ADDR_ERROR_TX0 = 10'h010;
  localparam logic [9:0] ADDR_ERROR_TX1 = 10'h011;

  logic               req_sync;
  logic               armed_first;
  logic               armed_second;
  logic               req_seen;             // request history
  logic               access;
  logic               write_access;
  logic               read_access;
  logic [31:0]        write_mask;
  logic               status_write;
  logic               marker_error_clear;
  logic               config_error_clear;
  logic               low_power_tx0_clear;
  logic               low_power_tx1_clear;
  logic               range_tx0_clear;
  logic               range_tx1_clear;
  logic [31:0]        read_value;
  logic               trim_write;

  logic               marker_error_seen;
  logic               config_error_seen;
  logic               low_power_tx0_seen;
  logic               low_power_tx1_seen;
  logic               range_tx0_seen;
  logic               range_tx1_seen;

  logic               snapshot_clk;
  logic [31:0]        group_count;
  logic               held_tx0_last;
  logic               held_tx1_last;
  logic [33:0]        power_tx0_last;
  logic [33:0]        power_tx1_last;
  logic signed [36:0] leak_tx0_last;
  logic signed [36:0] leak_tx1_last;
  logic signed [17:0] error_tx0_last;
  logic signed [17:0] error_tx1_last;

  logic [1:0]         power_tx0_high;
  logic [1:0]         power_tx1_high;
  logic [4:0]         leak_tx0_high;
  logic [4:0]         leak_tx1_high;

  // REQUEST EDGE
  glz_bit_sync u_req_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (req),
    .q       (req_sync)
  );

  // The history is held at 1 for two cycles after the synchronous reset is released. A request
  // launched by the slave before it has seen a short core reset then ends with SLVERR and is never
  // taken, and one that was already high before the reset is not taken a second time.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      armed_first <= 1'b0;
      armed_second <= 1'b0;
      req_seen <= 1'b1;
    end else begin
      armed_first <= sync_reset_n;
      armed_second <= armed_first;
      req_seen <= req_sync | ~armed_second;
    end
  end

  assign access = req_sync & ~req_seen;
  assign write_access = access & req_write;
  assign read_access = access & ~req_write;

  // WRITE DECODE
  assign write_mask = {{8{req_strobe[3]}}, {8{req_strobe[2]}}, {8{req_strobe[1]}}, {8{req_strobe[0]}}};
  assign status_write = write_access && req_address == ADDR_STATUS;
  assign marker_error_clear = status_write & req_strobe[1] & req_write_data[8];
  assign config_error_clear = status_write & req_strobe[1] & req_write_data[9];
  assign low_power_tx0_clear = status_write & req_strobe[2] & req_write_data[20];
  assign low_power_tx1_clear = status_write & req_strobe[2] & req_write_data[21];
  assign range_tx0_clear = status_write & req_strobe[2] & req_write_data[22];
  assign range_tx1_clear = status_write & req_strobe[2] & req_write_data[23];
  assign trim_write = write_access && req_address == ADDR_TRIM && req_strobe != 4'd0;

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_enable <= 1'b0;
      cfg_loop_en <= 1'b0;
      cfg_tx0_band <= 2'd0;
      cfg_tx1_band <= 2'd1;
      cfg_loop_gain <= 4'd2;
      cfg_p_min <= 32'(BINS);
    end else if (write_access) begin
      if (req_address == ADDR_CTRL && req_strobe[0]) begin
        cfg_enable <= req_write_data[0];
        cfg_loop_en <= req_write_data[1];
      end
      if (req_address == ADDR_CONFIG && req_strobe[0]) begin
        cfg_tx0_band <= req_write_data[1:0];
        cfg_tx1_band <= req_write_data[5:4];
      end
      if (req_address == ADDR_CONFIG && req_strobe[1]) begin
        cfg_loop_gain <= req_write_data[11:8];
      end
      if (req_address == ADDR_P_MIN) begin
        cfg_p_min <= (req_write_data & write_mask) | (cfg_p_min & ~write_mask);
      end
    end
  end

  // TRIM LOAD
  // Bytes left out of a partial write keep the trim outputs of that moment.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      trim_load <= 1'b0;
      trim_load_tx0 <= 12'd0;
      trim_load_tx1 <= 12'd0;
    end else begin
      trim_load <= trim_write;
      if (trim_write) begin
        trim_load_tx0[7:0] <= req_strobe[0] ? req_write_data[7:0] : trim_tx0[7:0];
        trim_load_tx0[11:8] <= req_strobe[1] ? req_write_data[11:8] : trim_tx0[11:8];
        trim_load_tx1[7:0] <= req_strobe[2] ? req_write_data[23:16] : trim_tx1[7:0];
        trim_load_tx1[11:8] <= req_strobe[3] ? req_write_data[27:24] : trim_tx1[11:8];
      end
    end
  end

  // STICKY STATUS
  // A hardware set in the cycle of a clearing write wins.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      marker_error_seen <= 1'b0;
      config_error_seen <= 1'b0;
      low_power_tx0_seen <= 1'b0;
      low_power_tx1_seen <= 1'b0;
      range_tx0_seen <= 1'b0;
      range_tx1_seen <= 1'b0;
    end else begin
      marker_error_seen <= marker_error | (marker_error_seen & ~marker_error_clear);
      config_error_seen <= config_error | (config_error_seen & ~config_error_clear);
      low_power_tx0_seen <= (slot_valid & low_power_tx0) | (low_power_tx0_seen & ~low_power_tx0_clear);
      low_power_tx1_seen <= (slot_valid & low_power_tx1) | (low_power_tx1_seen & ~low_power_tx1_clear);
      range_tx0_seen <= (slot_valid & range_tx0) | (range_tx0_seen & ~range_tx0_clear);
      range_tx1_seen <= (slot_valid & range_tx1) | (range_tx1_seen & ~range_tx1_clear);
    end
  end

  // SLOT SNAPSHOT
  glz_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (slot_valid),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge reset_n) begin
    if (!reset_n) begin
      group_count <= 32'd0;
      held_tx0_last <= 1'b0;
      held_tx1_last <= 1'b0;
      power_tx0_last <= 34'd0;
      power_tx1_last <= 34'd0;
      leak_tx0_last <= 37'sd0;
      leak_tx1_last <= 37'sd0;
      error_tx0_last <= 18'sd0;
      error_tx1_last <= 18'sd0;
    end else begin
      group_count <= group_count + 32'd1;
      held_tx0_last <= held_tx0;
      held_tx1_last <= held_tx1;
      power_tx0_last <= power_tx0;
      power_tx1_last <= power_tx1;
      leak_tx0_last <= leak_tx0;
      leak_tx1_last <= leak_tx1;
      error_tx0_last <= error_tx0;
      error_tx1_last <= error_tx1;
    end
  end

  // HIGH WORD LATCHES
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      power_tx0_high <= 2'd0;
      power_tx1_high <= 2'd0;
      leak_tx0_high <= 5'd0;
      leak_tx1_high <= 5'd0;
    end else if (read_access) begin
      if (req_address == ADDR_POWER_TX0_LO) begin
        power_tx0_high <= power_tx0_last[33:32];
      end
      if (req_address == ADDR_POWER_TX1_LO) begin
        power_tx1_high <= power_tx1_last[33:32];
      end
      if (req_address == ADDR_LEAK_TX0_LO) begin
        leak_tx0_high <= leak_tx0_last[36:32];
      end
      if (req_address == ADDR_LEAK_TX1_LO) begin
        leak_tx1_high <= leak_tx1_last[36:32];
      end
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    case (req_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {30'd0, cfg_loop_en, cfg_enable};
      ADDR_CONFIG: read_value = {20'd0, cfg_loop_gain, 2'd0, cfg_tx1_band, 2'd0, cfg_tx0_band};
      ADDR_P_MIN: read_value = cfg_p_min;
      ADDR_TRIM: read_value = {4'd0, trim_tx1, 4'd0, trim_tx0};
      ADDR_STATUS: read_value = {8'd0,
                                 range_tx1_seen, range_tx0_seen, low_power_tx1_seen, low_power_tx0_seen,
                                 2'd0, held_tx1_last, held_tx0_last,
                                 6'd0, config_error_seen, marker_error_seen,
                                 5'd0, trim_load_pending, status_aligned, status_running};
      ADDR_GROUP_COUNT: read_value = group_count;
      ADDR_POWER_TX0_LO: read_value = power_tx0_last[31:0];
      ADDR_POWER_TX0_HI: read_value = {30'd0, power_tx0_high};
      ADDR_POWER_TX1_LO: read_value = power_tx1_last[31:0];
      ADDR_POWER_TX1_HI: read_value = {30'd0, power_tx1_high};
      ADDR_LEAK_TX0_LO: read_value = leak_tx0_last[31:0];
      ADDR_LEAK_TX0_HI: read_value = {{27{leak_tx0_high[4]}}, leak_tx0_high};
      ADDR_LEAK_TX1_LO: read_value = leak_tx1_last[31:0];
      ADDR_LEAK_TX1_HI: read_value = {{27{leak_tx1_high[4]}}, leak_tx1_high};
      ADDR_ERROR_TX0: read_value = {{14{error_tx0_last[17]}}, error_tx0_last};
      ADDR_ERROR_TX1: read_value = {{14{error_tx1_last[17]}}, error_tx1_last};
      default: read_value = 32'd0;
    endcase
  end

  // CROSSING LAUNCH
  always_ff @(posedge clk) begin
    if (!sync_reset_n) begin
      ack <= 1'b0;
      ack_read_data <= 32'd0;
    end else begin
      ack <= access | (ack & req_sync);
      if (read_access) begin
        ack_read_data <= read_value;
      end
    end
  end

endmodule
