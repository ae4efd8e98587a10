// Four-point slow-time transform per bin and receiver, with band select.
module glz_band_combiner #(
  parameter int CORR_RX = 1,
  parameter int BINS = 256
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // four chirps of one bin
  input  logic [127:0]           store_chirp0,
  input  logic [127:0]           store_chirp1,
  input  logic [127:0]           store_chirp2,
  input  logic [127:0]           store_chirp3,
  input  logic                   store_valid,
  input  logic                   store_first,
  input  logic                   store_last,
  input  logic                   store_hold,
  input  logic [$clog2(BINS)-1:0] store_bin,

  // band numbers from the shadow
  input  logic [1:0]             tx0_band,
  input  logic [1:0]             tx1_band,
  input  logic [1:0]             empty_a,
  input  logic [1:0]             empty_b,

  // selected bands, receiver r at [38r+37:38r], I low
  output logic                   band_valid,
  output logic                   band_first,
  output logic                   band_last,
  output logic                   band_hold,
  output logic [$clog2(BINS)-1:0] band_bin,
  output logic [151:0]           band_tx0,
  output logic [151:0]           band_tx1,
  output logic [38*CORR_RX-1:0]  band_ea,
  output logic [38*CORR_RX-1:0]  band_eb
);

  // CONTROL PIPELINE
  logic       stage_valid;
  logic       stage_first;
  logic       stage_last;
  logic       stage_hold;
  logic [$clog2(BINS)-1:0] stage_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
      stage_hold <= 1'b0;
      stage_bin <= 8'd0;
      band_valid <= 1'b0;
      band_first <= 1'b0;
      band_last <= 1'b0;
      band_hold <= 1'b0;
      band_bin <= 8'd0;
    end else begin
      stage_valid <= store_valid;
      stage_first <= store_first;
      stage_last <= store_last;
      stage_hold <= store_hold;
      stage_bin <= store_bin;
      band_valid <= stage_valid;
      band_first <= stage_first;
      band_last <= stage_last;
      band_hold <= stage_hold;
      band_bin <= stage_bin;
    end
  end

  // DATAPATH CLOCKS
  // Each stage loads only in the cycle after a valid one upstream, so nothing switches in
  // chirps 0 to 2 or in stalls.
  logic stage_clk;
  logic band_clk;

  glz_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (store_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  glz_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  // RECEIVERS
  for (genvar r = 0; r < 4; r++) begin : g_receiver
    logic signed [15:0] x0_i;
    logic signed [15:0] x0_q;
    logic signed [15:0] x1_i;
    logic signed [15:0] x1_q;
    logic signed [15:0] x2_i;
    logic signed [15:0] x2_q;
    logic signed [15:0] x3_i;
    logic signed [15:0] x3_q;

    assign x0_i = store_chirp0[32*r+:16];
    assign x0_q = store_chirp0[32*r+16+:16];
    assign x1_i = store_chirp1[32*r+:16];
    assign x1_q = store_chirp1[32*r+16+:16];
    assign x2_i = store_chirp2[32*r+:16];
    assign x2_q = store_chirp2[32*r+16+:16];
    assign x3_i = store_chirp3[32*r+:16];
    assign x3_q = store_chirp3[32*r+16+:16];

    // first radix-2 stage, chirps 0 and 2, chirps 1 and 3
    logic signed [16:0] sum02_i;
    logic signed [16:0] sum02_q;
    logic signed [16:0] diff02_i;
    logic signed [16:0] diff02_q;
    logic signed [16:0] sum13_i;
    logic signed [16:0] sum13_q;
    logic signed [16:0] diff13_i;
    logic signed [16:0] diff13_q;

    assign sum02_i = 17'(x0_i) + 17'(x2_i);
    assign sum02_q = 17'(x0_q) + 17'(x2_q);
    assign diff02_i = 17'(x0_i) - 17'(x2_i);
    assign diff02_q = 17'(x0_q) - 17'(x2_q);
    assign sum13_i = 17'(x1_i) + 17'(x3_i);
    assign sum13_q = 17'(x1_q) + 17'(x3_q);
    assign diff13_i = 17'(x1_i) - 17'(x3_i);
    assign diff13_q = 17'(x1_q) - 17'(x3_q);

    if (r < CORR_RX) begin : g_all_bands
      // All four bands are formed, since the correlators also take the two empty ones.
      logic signed [16:0] sum02_i_q;
      logic signed [16:0] sum02_q_q;
      logic signed [16:0] diff02_i_q;
      logic signed [16:0] diff02_q_q;
      logic signed [16:0] sum13_i_q;
      logic signed [16:0] sum13_q_q;
      logic signed [16:0] diff13_i_q;
      logic signed [16:0] diff13_q_q;

      always_ff @(posedge stage_clk) begin
        sum02_i_q <= sum02_i;
        sum02_q_q <= sum02_q;
        diff02_i_q <= diff02_i;
        diff02_q_q <= diff02_q;
        sum13_i_q <= sum13_i;
        sum13_q_q <= sum13_q;
        diff13_i_q <= diff13_i;
        diff13_q_q <= diff13_q;
      end

      // second stage, B1 takes diff13 times -j and B3 times +j
      logic signed [18:0] band_i [4];
      logic signed [18:0] band_q [4];

      assign band_i[0] = 19'(sum02_i_q) + 19'(sum13_i_q);
      assign band_q[0] = 19'(sum02_q_q) + 19'(sum13_q_q);
      assign band_i[1] = 19'(diff02_i_q) + 19'(diff13_q_q);
      assign band_q[1] = 19'(diff02_q_q) - 19'(diff13_i_q);
      assign band_i[2] = 19'(sum02_i_q) - 19'(sum13_i_q);
      assign band_q[2] = 19'(sum02_q_q) - 19'(sum13_q_q);
      assign band_i[3] = 19'(diff02_i_q) - 19'(diff13_q_q);
      assign band_q[3] = 19'(diff02_q_q) + 19'(diff13_i_q);

      // band select
      always_ff @(posedge band_clk) begin
        band_tx0[38*r+:19] <= band_i[tx0_band];
        band_tx0[38*r+19+:19] <= band_q[tx0_band];
        band_tx1[38*r+:19] <= band_i[tx1_band];
        band_tx1[38*r+19+:19] <= band_q[tx1_band];
        band_ea[38*r+:19] <= band_i[empty_a];
        band_ea[38*r+19+:19] <= band_q[empty_a];
        band_eb[38*r+:19] <= band_i[empty_b];
        band_eb[38*r+19+:19] <= band_q[empty_b];
      end
    end else begin : g_two_bands
      // Only the transmitter bands are formed. Band k is left + (-j)^k right, with left and right
      // chosen by k[0] in the first stage, so the second stage is one sum or difference.
      logic [1:0] band [2];

      assign band[0] = tx0_band;
      assign band[1] = tx1_band;

      for (genvar t = 0; t < 2; t++) begin : g_transmitter
        logic signed [16:0] left_i;
        logic signed [16:0] left_q;
        logic signed [16:0] right_i;
        logic signed [16:0] right_q;
        logic signed [18:0] value_i;
        logic signed [18:0] value_q;

        always_ff @(posedge stage_clk) begin
          left_i <= band[t][0] ? diff02_i : sum02_i;
          left_q <= band[t][0] ? diff02_q : sum02_q;
          right_i <= band[t][0] ? diff13_q : sum13_i;
          right_q <= band[t][0] ? diff13_i : sum13_q;
        end

        assign value_i = band[t][1] ? 19'(left_i) - 19'(right_i) : 19'(left_i) + 19'(right_i);
        assign value_q = (band[t][1] ^ band[t][0]) ? 19'(left_q) - 19'(right_q) : 19'(left_q) + 19'(right_q);

        if (t == 0) begin : g_tx0
          always_ff @(posedge band_clk) begin
            band_tx0[38*r+:19] <= value_i;
            band_tx0[38*r+19+:19] <= value_q;
          end
        end else begin : g_tx1
          always_ff @(posedge band_clk) begin
            band_tx1[38*r+:19] <= value_i;
            band_tx1[38*r+19+:19] <= value_q;
          end
        end
      end
    end
  end

endmodule
