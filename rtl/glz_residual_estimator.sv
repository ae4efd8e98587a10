// Turns a group's accumulators into a phase error per transmitter and steps the two trims.
module glz_residual_estimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // ACCUMULATORS
  input  logic               acc_valid,
  input  logic               acc_hold,
  input  logic        [33:0] p_tx0,
  input  logic        [33:0] p_tx1,
  input  logic signed [33:0] c_a_tx0_re,
  input  logic signed [33:0] c_a_tx0_im,
  input  logic signed [33:0] c_b_tx0_re,
  input  logic signed [33:0] c_b_tx0_im,
  input  logic signed [33:0] c_a_tx1_re,
  input  logic signed [33:0] c_a_tx1_im,
  input  logic signed [33:0] c_b_tx1_re,
  input  logic signed [33:0] c_b_tx1_im,

  // CONFIGURATION SHADOW
  input  logic         [1:0] tx0_band,
  input  logic         [1:0] tx1_band,
  input  logic         [3:0] loop_gain,
  input  logic        [31:0] p_min,
  input  logic               loop_en,

  // LANE STATUS AND TRIM LOAD
  input  logic               running,
  input  logic               trim_load,
  input  logic        [11:0] trim_load_tx0,
  input  logic        [11:0] trim_load_tx1,

  // TRIMS
  output logic        [11:0] trim_tx0,
  output logic        [11:0] trim_tx1,
  output logic               trim_valid,
  output logic               trim_load_pending,

  // SLOT SNAPSHOT
  output logic               slot_valid,
  output logic               held_tx0,
  output logic               held_tx1,
  output logic               low_power_tx0,
  output logic               low_power_tx1,
  output logic               range_tx0,
  output logic               range_tx1,
  output logic        [33:0] power_tx0,
  output logic        [33:0] power_tx1,
  output logic signed [36:0] leak_tx0,
  output logic signed [36:0] leak_tx1,
  output logic signed [17:0] error_tx0,
  output logic signed [17:0] error_tx1
);

  // WEIGHT CODES
  // A weight p + jq is coded as {p, q}, two signed bits each.
  localparam logic [3:0] W_ONE           = 4'b0100;
  localparam logic [3:0] W_MINUS_ONE     = 4'b1100;
  localparam logic [3:0] W_J             = 4'b0001;
  localparam logic [3:0] W_MINUS_J       = 4'b0011;
  localparam logic [3:0] W_ONE_PLUS_J    = 4'b0101;
  localparam logic [3:0] W_ONE_MINUS_J   = 4'b0111;

  // SEQUENCE
  // phase[k] is high in the (k+1)th cycle after acc_valid.
  logic [15:0] phase;
  logic        work_enable;
  logic        work_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[14:0], acc_valid};
    end
  end

  assign work_enable = acc_valid | (|phase[13:0]);

  glz_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // INPUTS BY TRANSMITTER
  logic        [33:0] power_in [2];
  logic signed [33:0] a_re_in  [2];
  logic signed [33:0] a_im_in  [2];
  logic signed [33:0] b_re_in  [2];
  logic signed [33:0] b_im_in  [2];

  assign power_in[0] = p_tx0;
  assign power_in[1] = p_tx1;
  assign a_re_in[0] = c_a_tx0_re;
  assign a_im_in[0] = c_a_tx0_im;
  assign b_re_in[0] = c_b_tx0_re;
  assign b_im_in[0] = c_b_tx0_im;
  assign a_re_in[1] = c_a_tx1_re;
  assign a_im_in[1] = c_a_tx1_im;
  assign b_re_in[1] = c_b_tx1_re;
  assign b_im_in[1] = c_b_tx1_im;

  // CANCELLING WEIGHTS
  // Entry: {w_a, w_b, s} of transmitter 0, then of transmitter 1.
  logic [17:0] weight_table;
  logic [3:0]  weight_a [2];
  logic [3:0]  weight_b [2];
  logic        weight_shift [2];

  always_comb begin
    case ({tx0_band, tx1_band})
      4'h1:    weight_table = {W_MINUS_ONE,  W_ONE_MINUS_J, 1'b0, W_ONE_PLUS_J,  W_MINUS_ONE,   1'b0};
      4'h2:    weight_table = {W_J,          W_ONE,         1'b1, W_MINUS_J,     W_ONE,         1'b1};
      4'h3:    weight_table = {W_ONE_PLUS_J, W_MINUS_ONE,   1'b0, W_MINUS_ONE,   W_ONE_MINUS_J, 1'b0};
      4'h4:    weight_table = {W_ONE_PLUS_J, W_MINUS_ONE,   1'b0, W_MINUS_ONE,   W_ONE_MINUS_J, 1'b0};
      4'h6:    weight_table = {W_ONE_MINUS_J, W_MINUS_ONE,  1'b0, W_MINUS_ONE,   W_ONE_PLUS_J,  1'b0};
      4'h7:    weight_table = {W_MINUS_J,    W_ONE,         1'b1, W_J,           W_ONE,         1'b1};
      4'h8:    weight_table = {W_MINUS_J,    W_ONE,         1'b1, W_J,           W_ONE,         1'b1};
      4'h9:    weight_table = {W_MINUS_ONE,  W_ONE_PLUS_J,  1'b0, W_ONE_MINUS_J, W_MINUS_ONE,   1'b0};
      4'hB:    weight_table = {W_MINUS_ONE,  W_ONE_MINUS_J, 1'b0, W_ONE_PLUS_J,  W_MINUS_ONE,   1'b0};
      4'hC:    weight_table = {W_MINUS_ONE,  W_ONE_MINUS_J, 1'b0, W_ONE_PLUS_J,  W_MINUS_ONE,   1'b0};
      4'hD:    weight_table = {W_J,          W_ONE,         1'b1, W_MINUS_J,     W_ONE,         1'b1};
      4'hE:    weight_table = {W_ONE_PLUS_J, W_MINUS_ONE,   1'b0, W_MINUS_ONE,   W_ONE_MINUS_J, 1'b0};
      default: weight_table = '0;
    endcase
  end

  assign weight_a[0] = weight_table[17:14];
  assign weight_b[0] = weight_table[13:10];
  assign weight_shift[0] = weight_table[9];
  assign weight_a[1] = weight_table[8:5];
  assign weight_b[1] = weight_table[4:1];
  assign weight_shift[1] = weight_table[0];

  function automatic logic signed [36:0] weighted(input logic [1:0] weight, input logic signed [33:0] value);
    case (weight)
      2'b01:   return 37'(value);
      2'b11:   return -37'(value);
      default: return '0;
    endcase
  endfunction

  // LEADING ZEROS
  function automatic logic [2:0] byte_zeros(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      if (value[7-i]) begin
        return 3'(i);
      end
    end
    return 3'd7;
  endfunction

  // A one below the value ends the count at 34 for a zero power.
  function automatic logic [5:0] leading_zeros(input logic [33:0] value);
    logic [39:0] padded;
    padded = {value, 6'b100000};
    if (|padded[39:32]) begin
      return {3'd0, byte_zeros(padded[39:32])};
    end
    if (|padded[31:24]) begin
      return {3'd1, byte_zeros(padded[31:24])};
    end
    if (|padded[23:16]) begin
      return {3'd2, byte_zeros(padded[23:16])};
    end
    if (|padded[15:8]) begin
      return {3'd3, byte_zeros(padded[15:8])};
    end
    return {3'd4, byte_zeros(padded[7:0])};
  endfunction

  // GROUP VALUES
  logic signed [36:0] leak       [2];
  logic        [33:0] power      [2];
  logic         [5:0] zeros      [2];
  logic               low_power  [2];
  logic               shift      [2];
  logic               group_hold;
  logic         [3:0] gain;
  logic signed [36:0] leak_sum   [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      leak_sum[t] = weighted(weight_a[t][3:2], a_im_in[t])
                  + weighted(weight_a[t][1:0], a_re_in[t])
                  + weighted(weight_b[t][3:2], b_im_in[t])
                  + weighted(weight_b[t][1:0], b_re_in[t]);
    end
  end

  always_ff @(posedge work_clk) begin
    if (acc_valid) begin
      for (int t = 0; t < 2; t++) begin
        leak[t] <= leak_sum[t];
        power[t] <= power_in[t];
        zeros[t] <= leading_zeros(power_in[t]);
        low_power[t] <= (power_in[t] == 34'd0) || (power_in[t] < {2'b00, p_min});
        shift[t] <= weight_shift[t];
      end
      group_hold <= acc_hold | ~loop_en;
      gain <= loop_gain;
    end
  end

  // NORMALISATION AND RANGE
  logic        [33:0] normal      [2];
  logic        [36:0] magnitude   [2];
  logic        [38:0] limit       [2];
  logic         [5:0] leak_shift  [2];
  logic signed [48:0] leak_wide   [2];
  logic        [16:0] divisor     [2];
  logic         [6:0] index       [2];
  logic signed [17:0] leak_scaled [2];
  logic               out_of_range [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      normal[t] = power[t] << zeros[t];
      magnitude[t] = leak[t][36] ? 37'(-leak[t]) : 37'(leak[t]);
      limit[t] = {1'b0, power[t], 4'b0000} << shift[t];
      leak_shift[t] = 6'd33 - zeros[t] + 6'(shift[t]);
      leak_wide[t] = {leak[t], 12'h000};
    end
  end

  always_ff @(posedge work_clk) begin
    if (phase[0]) begin
      for (int t = 0; t < 2; t++) begin
        divisor[t] <= normal[t][33:17];
        index[t] <= normal[t][32:26];
        leak_scaled[t] <= 18'(leak_wide[t] >>> leak_shift[t]);
        out_of_range[t] <= !low_power[t] && ({2'b00, magnitude[t]} >= limit[t]);
      end
    end
  end

  // HOLD FLAGS
  logic held [2];

  always_ff @(posedge work_clk) begin
    if (phase[1]) begin
      for (int t = 0; t < 2; t++) begin
        held[t] <= group_hold | low_power[t] | out_of_range[t];
      end
    end
  end

  // SEED TABLE
  // One table serves both transmitters, transmitter 0 in the first cycle and 1 in the next.
  logic [6:0] seed_index;
  logic [6:0] seed_value;
  logic [6:0] seed        [2];

  assign seed_index = phase[1] ? index[0] : index[1];

  always_ff @(posedge work_clk) begin
    if (phase[1]) begin
      seed[0] <= seed_value;
    end
    if (phase[2]) begin
      seed[1] <= seed_value;
    end
  end

  // Case items generated by python3 model/gen_seed_table.py --index seed_index --value seed_value
  always_comb begin
    case (seed_index)
      7'd0: seed_value = 7'd127;
      7'd1: seed_value = 7'd125;
      7'd2: seed_value = 7'd123;
      7'd3: seed_value = 7'd121;
      7'd4: seed_value = 7'd119;
      7'd5: seed_value = 7'd117;
      7'd6: seed_value = 7'd116;
      7'd7: seed_value = 7'd114;
      7'd8: seed_value = 7'd112;
      7'd9: seed_value = 7'd110;
      7'd10: seed_value = 7'd109;
      7'd11: seed_value = 7'd107;
      7'd12: seed_value = 7'd105;
      7'd13: seed_value = 7'd104;
      7'd14: seed_value = 7'd102;
      7'd15: seed_value = 7'd100;
      7'd16: seed_value = 7'd99;
      7'd17: seed_value = 7'd97;
      7'd18: seed_value = 7'd96;
      7'd19: seed_value = 7'd94;
      7'd20: seed_value = 7'd93;
      7'd21: seed_value = 7'd91;
      7'd22: seed_value = 7'd90;
      7'd23: seed_value = 7'd88;
      7'd24: seed_value = 7'd87;
      7'd25: seed_value = 7'd85;
      7'd26: seed_value = 7'd84;
      7'd27: seed_value = 7'd83;
      7'd28: seed_value = 7'd81;
      7'd29: seed_value = 7'd80;
      7'd30: seed_value = 7'd79;
      7'd31: seed_value = 7'd77;
      7'd32: seed_value = 7'd76;
      7'd33: seed_value = 7'd75;
      7'd34: seed_value = 7'd74;
      7'd35: seed_value = 7'd72;
      7'd36: seed_value = 7'd71;
      7'd37: seed_value = 7'd70;
      7'd38: seed_value = 7'd69;
      7'd39: seed_value = 7'd68;
      7'd40: seed_value = 7'd66;
      7'd41: seed_value = 7'd65;
      7'd42: seed_value = 7'd64;
      7'd43: seed_value = 7'd63;
      7'd44: seed_value = 7'd62;
      7'd45: seed_value = 7'd61;
      7'd46: seed_value = 7'd60;
      7'd47: seed_value = 7'd59;
      7'd48: seed_value = 7'd58;
      7'd49: seed_value = 7'd57;
      7'd50: seed_value = 7'd56;
      7'd51: seed_value = 7'd55;
      7'd52: seed_value = 7'd54;
      7'd53: seed_value = 7'd53;
      7'd54: seed_value = 7'd52;
      7'd55: seed_value = 7'd51;
      7'd56: seed_value = 7'd50;
      7'd57: seed_value = 7'd49;
      7'd58: seed_value = 7'd48;
      7'd59: seed_value = 7'd47;
      7'd60: seed_value = 7'd46;
      7'd61: seed_value = 7'd45;
      7'd62: seed_value = 7'd44;
      7'd63: seed_value = 7'd43;
      7'd64: seed_value = 7'd42;
      7'd65: seed_value = 7'd41;
      7'd66: seed_value = 7'd40;
      7'd67: seed_value = 7'd40;
      7'd68: seed_value = 7'd39;
      7'd69: seed_value = 7'd38;
      7'd70: seed_value = 7'd37;
      7'd71: seed_value = 7'd36;
      7'd72: seed_value = 7'd35;
      7'd73: seed_value = 7'd35;
      7'd74: seed_value = 7'd34;
      7'd75: seed_value = 7'd33;
      7'd76: seed_value = 7'd32;
      7'd77: seed_value = 7'd31;
      7'd78: seed_value = 7'd31;
      7'd79: seed_value = 7'd30;
      7'd80: seed_value = 7'd29;
      7'd81: seed_value = 7'd28;
      7'd82: seed_value = 7'd28;
      7'd83: seed_value = 7'd27;
      7'd84: seed_value = 7'd26;
      7'd85: seed_value = 7'd25;
      7'd86: seed_value = 7'd25;
      7'd87: seed_value = 7'd24;
      7'd88: seed_value = 7'd23;
      7'd89: seed_value = 7'd23;
      7'd90: seed_value = 7'd22;
      7'd91: seed_value = 7'd21;
      7'd92: seed_value = 7'd21;
      7'd93: seed_value = 7'd20;
      7'd94: seed_value = 7'd19;
      7'd95: seed_value = 7'd19;
      7'd96: seed_value = 7'd18;
      7'd97: seed_value = 7'd17;
      7'd98: seed_value = 7'd17;
      7'd99: seed_value = 7'd16;
      7'd100: seed_value = 7'd15;
      7'd101: seed_value = 7'd15;
      7'd102: seed_value = 7'd14;
      7'd103: seed_value = 7'd14;
      7'd104: seed_value = 7'd13;
      7'd105: seed_value = 7'd12;
      7'd106: seed_value = 7'd12;
      7'd107: seed_value = 7'd11;
      7'd108: seed_value = 7'd11;
      7'd109: seed_value = 7'd10;
      7'd110: seed_value = 7'd9;
      7'd111: seed_value = 7'd9;
      7'd112: seed_value = 7'd8;
      7'd113: seed_value = 7'd8;
      7'd114: seed_value = 7'd7;
      7'd115: seed_value = 7'd7;
      7'd116: seed_value = 7'd6;
      7'd117: seed_value = 7'd5;
      7'd118: seed_value = 7'd5;
      7'd119: seed_value = 7'd4;
      7'd120: seed_value = 7'd4;
      7'd121: seed_value = 7'd3;
      7'd122: seed_value = 7'd3;
      7'd123: seed_value = 7'd2;
      7'd124: seed_value = 7'd2;
      7'd125: seed_value = 7'd1;
      7'd126: seed_value = 7'd1;
      7'd127: seed_value = 7'd0;
    endcase
  end

  // SHARED MULTIPLIER
  // Issue order A0, A1, B0, E2_0, B1, E2_1, C0, C1, D0, D1 in phases 2 to 11. Each product is
  // ready two cycles after its issue. D takes q1 straight from the product register because C
  // is ready only in the cycle in which D is issued.
  logic signed [17:0] operand_a;
  logic        [17:0] operand_b;
  logic signed [26:0] partial_low;
  logic signed [26:0] partial_high;
  logic signed [34:0] product;         // bit 35 of the full product is never used
  logic        [16:0] error_magnitude [2];
  logic        [17:0] one_plus_error  [2];
  logic        [2:0]  error_square    [2];
  logic signed [17:0] quotient_first  [2];

  always_comb begin
    case (1'b1)
      phase[2]: begin
        operand_a = {1'b0, divisor[0]};
        operand_b = {10'd0, 1'b1, seed[0]};
      end
      phase[3]: begin
        operand_a = {1'b0, divisor[1]};
        operand_b = {10'd0, 1'b1, seed[1]};
      end
      phase[4]: begin
        operand_a = leak_scaled[0];
        operand_b = {10'd0, 1'b1, seed[0]};
      end
      phase[5]: begin
        operand_a = {1'b0, error_magnitude[0]};
        operand_b = {1'b0, error_magnitude[0]};
      end
      phase[6]: begin
        operand_a = leak_scaled[1];
        operand_b = {10'd0, 1'b1, seed[1]};
      end
      phase[7]: begin
        operand_a = {1'b0, error_magnitude[1]};
        operand_b = {1'b0, error_magnitude[1]};
      end
      phase[8]: begin
        operand_a = quotient_first[0];
        operand_b = one_plus_error[0];
      end
      phase[9]: begin
        operand_a = quotient_first[1];
        operand_b = one_plus_error[1];
      end
      phase[10]: begin
        operand_a = product[34:17];
        operand_b = {1'b1, 14'd0, error_square[0]};
      end
      phase[11]: begin
        operand_a = product[34:17];
        operand_b = {1'b1, 14'd0, error_square[1]};
      end
      default: begin
        operand_a = '0;
        operand_b = '0;
      end
    endcase
  end

  // Operand B is split in two 9-bit halves, summed in the second stage.
  always_ff @(posedge work_clk) begin
    partial_low <= 27'(operand_a * $signed({1'b0, operand_b[8:0]}));
    partial_high <= 27'(operand_a * $signed({1'b0, operand_b[17:9]}));
    product <= (35'(partial_high) <<< 9) + 35'(partial_low);
  end

  // PRODUCT RESULTS
  logic signed [25:0] error_value;

  assign error_value = 26'sd16777216 - $signed({1'b0, product[24:0]});

  always_ff @(posedge work_clk) begin
    for (int t = 0; t < 2; t++) begin
      if (phase[4+t]) begin
        error_magnitude[t] <= error_value[25] ? 17'(-error_value) : 17'(error_value);
        one_plus_error[t] <= 18'(26'sd131072 + (error_value >>> 7));
      end
    end
    if (phase[6]) begin
      quotient_first[0] <= product[25:8];
    end
    if (phase[7]) begin
      error_square[0] <= product[33:31];
    end
    if (phase[8]) begin
      quotient_first[1] <= product[25:8];
    end
    if (phase[9]) begin
      error_square[1] <= product[33:31];
    end
  end

  // ERROR
  // eps is reported as zero where it is not computed, at low power or out of range.
  logic signed [17:0] error [2];

  always_ff @(posedge work_clk) begin
    for (int t = 0; t < 2; t++) begin
      if (phase[12+t]) begin
        error[t] <= (low_power[t] || out_of_range[t]) ? 18'sd0 : product[34:17];
      end
    end
  end

  // TRIM LOOP
  // A load reaching the estimator up to the cycle before trim_valid still lands in that slot, so
  // the trims shown with the pulse are the written values.
  logic               slot;
  logic               late_load;
  logic               load_now;
  logic               window;
  logic        [11:0] pending_value [2];
  logic        [11:0] load_value    [2];
  logic        [11:0] load_in       [2];
  logic        [29:0] trim_acc      [2];
  logic signed [28:0] delta         [2];
  logic        [11:0] trim          [2];
  logic               trim_first;           // first cycle of trim_valid

  assign slot = phase[14];
  assign window = acc_valid | (|phase);
  assign late_load = phase[15] & trim_load;
  // A load waits for a pulse in progress to end, because the load applied when RUNNING falls
  // needs no register write and can meet one.
  assign load_now = ~running & ~window & ~trim_first & ~trim_valid & (trim_load | trim_load_pending);
  assign load_in[0] = trim_load_tx0;
  assign load_in[1] = trim_load_tx1;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      load_value[t] = trim_load ? load_in[t] : pending_value[t];
      delta[t] = $signed({error[t], 11'd0}) >>> gain;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_load_pending <= 1'b0;
      trim_first <= 1'b0;
      trim_valid <= 1'b0;
      for (int t = 0; t < 2; t++) begin
        pending_value[t] <= '0;
        trim_acc[t] <= '0;
        trim[t] <= '0;
      end
    end else begin
      if (slot || late_load || load_now) begin
        trim_load_pending <= 1'b0;
      end else if (trim_load) begin
        trim_load_pending <= 1'b1;
      end
      // Two cycles wide, so that exactly one rising edge of axi_aclk (clk / 2) falls inside.
      trim_first <= phase[15] | load_now;
      trim_valid <= phase[15] | load_now | trim_first;
      for (int t = 0; t < 2; t++) begin
        if (trim_load) begin
          pending_value[t] <= load_in[t];
        end
        if (slot) begin
          if (trim_load || trim_load_pending) begin
            trim_acc[t] <= {load_value[t], 18'd0};
          end else if (!held[t]) begin
            trim_acc[t] <= trim_acc[t] - 30'(delta[t]);
          end
        end
        if (late_load || load_now) begin
          trim_acc[t] <= {load_value[t], 18'd0};
          trim[t] <= load_value[t];
        end else if (phase[15]) begin
          trim[t] <= trim_acc[t][29:18] + 12'(trim_acc[t][17]);
        end
      end
    end
  end

  // OUTPUTS
  assign trim_tx0 = trim[0];
  assign trim_tx1 = trim[1];
  assign slot_valid = slot;
  assign held_tx0 = held[0];
  assign held_tx1 = held[1];
  assign low_power_tx0 = low_power[0];
  assign low_power_tx1 = low_power[1];
  assign range_tx0 = out_of_range[0];
  assign range_tx1 = out_of_range[1];
  assign power_tx0 = power[0];
  assign power_tx1 = power[1];
  assign leak_tx0 = leak[0];
  assign leak_tx1 = leak[1];
  assign error_tx0 = error[0];
  assign error_tx1 = error[1];

endmodule
