// Correlates the empty bands against both transmitter bands over the chirp-3 bins of a group.
module glz_leak_correlator #(
  parameter int CORR_RX = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // BANDS FROM THE COMBINER
  input  logic                      band_valid,
  input  logic                      band_first,
  input  logic                      band_last,
  input  logic                      band_hold,
  input  logic [38*CORR_RX-1:0]     band_tx0,    // receiver r at [38r+37:38r], I low
  input  logic [38*CORR_RX-1:0]     band_tx1,
  input  logic [38*CORR_RX-1:0]     band_ea,
  input  logic [38*CORR_RX-1:0]     band_eb,

  // ACCUMULATORS
  output logic                      acc_valid,
  output logic                      acc_hold,
  output logic        [33:0]        p_tx0,
  output logic        [33:0]        p_tx1,
  output logic signed [33:0]        c_a_tx0_re,
  output logic signed [33:0]        c_a_tx0_im,
  output logic signed [33:0]        c_b_tx0_re,
  output logic signed [33:0]        c_b_tx0_im,
  output logic signed [33:0]        c_a_tx1_re,
  output logic signed [33:0]        c_a_tx1_im,
  output logic signed [33:0]        c_b_tx1_re,
  output logic signed [33:0]        c_b_tx1_im
);

  localparam int TERM_W = 24 + $clog2(CORR_RX);

  // ROUNDING
  // Round half to even by dropping bits, then clamp symmetrically to +-2047.
  function automatic logic signed [11:0] round_operand(input logic signed [18:0] value, input int drop);
    logic signed [18:0] quotient;
    logic        [18:0] remainder;
    logic        [18:0] half;
    logic               round_up;
    logic signed [19:0] rounded;
    quotient = value >>> drop;
    remainder = value & ((19'd1 << drop) - 19'd1);
    half = 19'd1 << (drop - 1);
    round_up = (remainder > half) || ((remainder == half) && quotient[0]);
    rounded = 20'(quotient) + 20'(round_up);
    if (rounded > 20'sd2047) begin
      return 12'sd2047;
    end
    if (rounded < -20'sd2047) begin
      return -12'sd2047;
    end
    return rounded[11:0];
  endfunction

  // ACCUMULATE
  function automatic logic signed [33:0] accumulate_signed(input logic signed [33:0] sum, input logic signed [TERM_W-1:0] term, input logic load);
    logic [TERM_W:0]    low;
    logic [33-TERM_W:0] high;
    logic [33-TERM_W:0] high_up;
    logic [33-TERM_W:0] high_down;
    logic               carry;
    logic               negative;
    if (load) begin
      return 34'(term);
    end
    low = {1'b0, sum[TERM_W-1:0]} + {1'b0, term};
    high = sum[33:TERM_W];
    high_up = high + 1'b1;
    high_down = high - 1'b1;
    carry = low[TERM_W];
    negative = term[TERM_W-1];
    if (carry && !negative) begin
      return {high_up, low[TERM_W-1:0]};
    end
    if (!carry && negative) begin
      return {high_down, low[TERM_W-1:0]};
    end
    return {high, low[TERM_W-1:0]};
  endfunction

  function automatic logic [33:0] accumulate_unsigned(input logic [33:0] sum, input logic [TERM_W-1:0] term, input logic load);
    logic [TERM_W:0]    low;
    logic [33-TERM_W:0] high;
    if (load) begin
      return 34'(term);
    end
    low = {1'b0, sum[TERM_W-1:0]} + {1'b0, term};
    high = sum[33:TERM_W] + (34-TERM_W)'(low[TERM_W]);
    return {high, low[TERM_W-1:0]};
  endfunction

  // PIPELINE CONTROL
  logic valid_round;
  logic first_round;
  logic last_round;
  logic hold_round;
  logic valid_product;
  logic first_product;
  logic last_product;
  logic hold_product;
  logic valid_term;
  logic first_term;
  logic last_term;
  logic hold_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_round <= 1'b0;
      first_round <= 1'b0;
      last_round <= 1'b0;
      hold_round <= 1'b0;
      valid_product <= 1'b0;
      first_product <= 1'b0;
      last_product <= 1'b0;
      hold_product <= 1'b0;
      valid_term <= 1'b0;
      first_term <= 1'b0;
      last_term <= 1'b0;
      hold_term <= 1'b0;
      acc_valid <= 1'b0;
      acc_hold <= 1'b0;
    end else begin
      valid_round <= band_valid;
      first_round <= band_valid & band_first;
      last_round <= band_valid & band_last;
      hold_round <= band_hold;
      valid_product <= valid_round;
      first_product <= first_round;
      last_product <= last_round;
      hold_product <= hold_round;
      valid_term <= valid_product;
      first_term <= first_product;
      last_term <= last_product;
      hold_term <= hold_product;
      acc_valid <= valid_term & last_term;
      if (valid_term && last_term) begin
        acc_hold <= hold_term;
      end
    end
  end

  // OPERANDS
  // Transmitter bands drop six bits, empty bands only two.
  logic signed [11:0] tx_re    [CORR_RX][2];
  logic signed [11:0] tx_im    [CORR_RX][2];
  logic signed [11:0] empty_re [CORR_RX][2];
  logic signed [11:0] empty_im [CORR_RX][2];

  // Operands, products and terms each load only in the cycle after a valid one upstream, so the
  // multipliers' inputs hold between the chirp-3 bins.
  logic operand_clk;
  logic product_clk;
  logic term_clk;

  glz_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (band_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  glz_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_round),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  glz_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (valid_product),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int r = 0; r < CORR_RX; r++) begin
      tx_re[r][0] <= round_operand(band_tx0[38*r+:19], 6);
      tx_im[r][0] <= round_operand(band_tx0[38*r+19+:19], 6);
      tx_re[r][1] <= round_operand(band_tx1[38*r+:19], 6);
      tx_im[r][1] <= round_operand(band_tx1[38*r+19+:19], 6);
      empty_re[r][0] <= round_operand(band_ea[38*r+:19], 2);
      empty_im[r][0] <= round_operand(band_ea[38*r+19+:19], 2);
      empty_re[r][1] <= round_operand(band_eb[38*r+:19], 2);
      empty_im[r][1] <= round_operand(band_eb[38*r+19+:19], 2);
    end
  end

  // PRODUCTS
  // Index order is [receiver][empty band][transmitter].
  logic signed [22:0] product_re_re [CORR_RX][2][2];
  logic signed [22:0] product_im_im [CORR_RX][2][2];
  logic signed [22:0] product_im_re [CORR_RX][2][2];
  logic signed [22:0] product_re_im [CORR_RX][2][2];
  logic        [21:0] square_re     [CORR_RX][2];
  logic        [21:0] square_im     [CORR_RX][2];

  always_ff @(posedge product_clk) begin
    for (int r = 0; r < CORR_RX; r++) begin
      for (int e = 0; e < 2; e++) begin
        for (int t = 0; t < 2; t++) begin
          product_re_re[r][e][t] <= 23'(empty_re[r][e] * tx_re[r][t]);
          product_im_im[r][e][t] <= 23'(empty_im[r][e] * tx_im[r][t]);
          product_im_re[r][e][t] <= 23'(empty_im[r][e] * tx_re[r][t]);
          product_re_im[r][e][t] <= 23'(empty_re[r][e] * tx_im[r][t]);
        end
      end
      for (int t = 0; t < 2; t++) begin
        square_re[r][t] <= 22'(tx_re[r][t] * tx_re[r][t]);
        square_im[r][t] <= 22'(tx_im[r][t] * tx_im[r][t]);
      end
    end
  end

  // TERMS
  logic signed [TERM_W-1:0] term_re    [2][2];
  logic signed [TERM_W-1:0] term_im    [2][2];
  logic        [TERM_W-1:0] term_power [2];
  logic signed [TERM_W-1:0] sum_re     [2][2];
  logic signed [TERM_W-1:0] sum_im     [2][2];
  logic        [TERM_W-1:0] sum_power  [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int t = 0; t < 2; t++) begin
        sum_re[e][t] = '0;
        sum_im[e][t] = '0;
        for (int r = 0; r < CORR_RX; r++) begin
          sum_re[e][t] = sum_re[e][t] + TERM_W'(product_re_re[r][e][t]) + TERM_W'(product_im_im[r][e][t]);
          sum_im[e][t] = sum_im[e][t] + TERM_W'(product_im_re[r][e][t]) - TERM_W'(product_re_im[r][e][t]);
        end
      end
    end
    for (int t = 0; t < 2; t++) begin
      sum_power[t] = '0;
      for (int r = 0; r < CORR_RX; r++) begin
        sum_power[t] = sum_power[t] + TERM_W'(square_re[r][t]) + TERM_W'(square_im[r][t]);
      end
    end
  end

  always_ff @(posedge term_clk) begin
    term_re <= sum_re;
    term_im <= sum_im;
    term_power <= sum_power;
  end

  // ACCUMULATOR BANK
  logic               accumulate_clk;
  logic signed [33:0] acc_re    [2][2];
  logic signed [33:0] acc_im    [2][2];
  logic        [33:0] acc_power [2];

  glz_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (valid_term),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  // The term is only TERM_W bits wide, so the upper accumulator bits only step by one. They are
  // selected from an increment and a decrement built beside the lower add to keep the loop short.
  logic signed [33:0] next_re    [2][2];
  logic signed [33:0] next_im    [2][2];
  logic        [33:0] next_power [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int t = 0; t < 2; t++) begin
        next_re[e][t] = accumulate_signed(acc_re[e][t], term_re[e][t], first_term);
        next_im[e][t] = accumulate_signed(acc_im[e][t], term_im[e][t], first_term);
      end
    end
    for (int t = 0; t < 2; t++) begin
      next_power[t] = accumulate_unsigned(acc_power[t], term_power[t], first_term);
    end
  end

  // The first bin of a group loads the term, so no separate clear is needed.
  always_ff @(posedge accumulate_clk) begin
    acc_re <= next_re;
    acc_im <= next_im;
    acc_power <= next_power;
  end

  // OUTPUTS
  assign p_tx0 = acc_power[0];
  assign p_tx1 = acc_power[1];
  assign c_a_tx0_re = acc_re[0][0];
  assign c_a_tx0_im = acc_im[0][0];
  assign c_b_tx0_re = acc_re[1][0];
  assign c_b_tx0_im = acc_im[1][0];
  assign c_a_tx1_re = acc_re[0][1];
  assign c_a_tx1_im = acc_im[0][1];
  assign c_b_tx1_re = acc_re[1][1];
  assign c_b_tx1_im = acc_im[1][1];

endmodule
