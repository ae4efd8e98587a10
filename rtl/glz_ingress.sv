// FFT stream input stage with group alignment, enable control and output credits.
module glz_ingress #(
  parameter int FIFO_DEPTH = 8,
  parameter int BINS = 256
) (
  input  logic         clk,
  input  logic         rst_n,

  // FFT stream
  input  logic [127:0] fft_data,
  input  logic         fft_valid,
  input  logic         fft_first,
  input  logic         fft_last,
  output logic         fft_ready,

  // live configuration
  input  logic         cfg_enable,
  input  logic         cfg_loop_en,
  input  logic [1:0]   cfg_tx0_band,
  input  logic [1:0]   cfg_tx1_band,
  input  logic [3:0]   cfg_loop_gain,
  input  logic [31:0]  cfg_p_min,

  // packer feedback
  input  logic         tx0_pop,
  input  logic         drain_done,

  // accepted word
  output logic [127:0] word_data,
  output logic         word_valid,
  output logic [1:0]   word_chirp,
  output logic [$clog2(BINS)-1:0] word_bin,
  output logic         word_first,  // bin 0 of chirp 3
  output logic         word_last,   // last bin of chirp 3
  output logic         word_hold,

  // configuration shadow
  output logic [1:0]   shadow_tx0_band,
  output logic [1:0]   shadow_tx1_band,
  output logic [1:0]   shadow_empty_a,
  output logic [1:0]   shadow_empty_b,
  output logic         shadow_loop_en,
  output logic [3:0]   shadow_loop_gain,
  output logic [31:0]  shadow_p_min,

  // status
  output logic         status_running,
  output logic         status_aligned,
  output logic         marker_error,
  output logic         config_error
);

  localparam int BIN_BITS = $clog2(BINS);
  localparam logic [BIN_BITS-1:0] LAST_BIN = BIN_BITS'(BINS - 1);

  typedef enum logic [2:0] {
    IDLE,
    DISCARD,
    ALIGNED,
    FLUSH,
    STOP
  } lane_state_t;

  lane_state_t state_q;
  lane_state_t state_d;

  logic [BIN_BITS-1:0] next_bin_q;
  logic [1:0]  next_chirp_q;
  logic        group_hold_q;
  logic        group_mismatch_q;
  logic        pending_q;
  logic [3:0]  reserved_q;
  logic        slot_ready_q;

  // POSITION DECODE
  logic at_chirp_end;
  logic at_group_start;
  logic at_shadow_bin;
  logic in_chirp3;
  logic at_group_end;
  logic position_chirp3;
  logic position_chirp3_after;

  assign at_chirp_end = next_bin_q == LAST_BIN;
  assign at_group_start = (next_bin_q == 8'd0) && (next_chirp_q == 2'd0);
  assign at_shadow_bin = (next_bin_q == 8'd0) && (next_chirp_q == 2'd3);
  assign in_chirp3 = next_chirp_q == 2'd3;
  assign at_group_end = at_chirp_end && (next_chirp_q == 2'd3);
  assign position_chirp3 = next_chirp_q == 2'd3;
  assign position_chirp3_after = ((next_chirp_q == 2'd2) && at_chirp_end) || ((next_chirp_q == 2'd3) && !at_chirp_end);

  // WORD ACCEPTANCE
  logic take;
  logic group_take;
  logic fill_take;
  logic advance;
  logic drop;
  logic disable_in_chirp3;
  logic mismatch;
  logic shadow_sample;
  logic shadow_reject;
  logic [1:0]  config_tx0_band_q;
  logic [1:0]  config_tx1_band_q;
  logic        config_loop_en_q;
  logic [3:0]  config_loop_gain_q;
  logic [31:0] config_p_min_q;

  assign take = fft_valid && fft_ready;
  assign fill_take = (state_q == FLUSH) && slot_ready_q && !pending_q;
  assign disable_in_chirp3 = (state_q == ALIGNED) && !cfg_enable && in_chirp3;
  assign drop = (state_q == ALIGNED) && !cfg_enable && !in_chirp3;
  assign advance = group_take || fill_take;
  assign mismatch = group_take && ((fft_first != at_group_start) || (fft_last != at_chirp_end));
  assign shadow_sample = word_valid && word_first;
  assign shadow_reject = shadow_sample && (config_tx0_band_q == config_tx1_band_q);

  always_comb begin
    state_d = state_q;
    group_take = 1'b0;
    case (state_q)
      IDLE: begin
        if (cfg_enable) begin
          state_d = DISCARD;
        end
      end
      DISCARD: begin
        if (!cfg_enable) begin
          state_d = STOP;
        end else if (take && fft_first) begin
          state_d = ALIGNED;
          group_take = 1'b1;
        end
      end
      ALIGNED: begin
        if (drop) begin
          state_d = STOP;
        end else begin
          group_take = take;
          if (take && at_group_end) begin
            if (!cfg_enable) begin
              state_d = STOP;
            end else if (group_mismatch_q || mismatch) begin
              state_d = DISCARD;
            end
          end else if (!cfg_enable) begin
            state_d = FLUSH;
          end
        end
      end
      FLUSH: begin
        if (fill_take && at_chirp_end) begin
          state_d = STOP;
        end
      end
      STOP: begin
        if (!pending_q) begin
          state_d = IDLE;
        end
      end
      default: begin
        state_d = IDLE;
      end
    endcase
  end

  // GROUP FLAGS
  logic hold_base;
  logic hold_d;
  logic mismatch_d;
  logic pending_d;

  assign hold_base = (group_take && at_group_start) ? 1'b0 : group_hold_q;
  assign hold_d = hold_base || mismatch || shadow_reject || disable_in_chirp3;
  assign mismatch_d = ((group_take && at_group_start) ? 1'b0 : group_mismatch_q) || mismatch;
  assign pending_d = (pending_q && !drain_done) || (advance && at_group_end);

  // CREDITS
  // The ready decision assumes that the word offered in the current cycle is taken and that
  // nothing leaves the FIFO, so only registers feed the comparison.
  logic take_chirp3;
  logic [3:0] reserved_d;
  logic [4:0] reserved_claim;
  logic slot_ready_d;

  assign take_chirp3 = (group_take && position_chirp3) || fill_take;
  assign reserved_d = reserved_q + {3'd0, take_chirp3} - {3'd0, tx0_pop};
  assign reserved_claim = {1'b0, reserved_q} + {4'd0, slot_ready_q};
  assign slot_ready_d = reserved_claim < 5'(FIFO_DEPTH);

  // READY
  logic position_chirp3_d;
  logic stall_d;

  assign position_chirp3_d = advance ? position_chirp3_after : position_chirp3;
  assign stall_d = (state_q == ALIGNED) && cfg_enable && position_chirp3_d && (pending_d || !slot_ready_d);

  // STATE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      fft_ready <= 1'b0;
      next_bin_q <= 8'd0;
      next_chirp_q <= 2'd0;
      group_hold_q <= 1'b0;
      group_mismatch_q <= 1'b0;
      pending_q <= 1'b0;
      reserved_q <= 4'd0;
      slot_ready_q <= 1'b1;
    end else begin
      state_q <= state_d;
      fft_ready <= !stall_d;
      group_hold_q <= hold_d;
      group_mismatch_q <= mismatch_d;
      pending_q <= pending_d;
      reserved_q <= reserved_d;
      slot_ready_q <= slot_ready_d;
      if (drop) begin
        next_bin_q <= 8'd0;
        next_chirp_q <= 2'd0;
      end else if (advance) begin
        next_bin_q <= next_bin_q + 8'd1;
        if (at_chirp_end) begin
          next_chirp_q <= next_chirp_q + 2'd1;
        end
      end
    end
  end

  // WORD REGISTERS
  always_ff @(posedge clk) begin
    word_data <= (state_q == FLUSH) ? 128'd0 : fft_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_chirp <= 2'd0;
      word_bin <= 8'd0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_hold <= 1'b0;
    end else begin
      word_valid <= advance;
      word_chirp <= next_chirp_q;
      word_bin <= next_bin_q;
      word_first <= at_shadow_bin;
      word_last <= at_group_end;
      word_hold <= hold_d;
    end
  end

  // CONFIGURATION SHADOW
  // The registers are copied at every edge and the shadow loads the copy one edge after bin 0 of
  // chirp 3 is taken, so it holds the values present before that edge and no FFT input reaches
  // the shadow's enables. Band select needs the shadow two cycles later.
  logic [1:0] empty_a_d;
  logic [1:0] empty_b_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_tx0_band_q <= 2'd0;
      config_tx1_band_q <= 2'd1;
      config_loop_en_q <= 1'b0;
      config_loop_gain_q <= 4'd2;
      config_p_min_q <= 32'(BINS);
    end else begin
      config_tx0_band_q <= cfg_tx0_band;
      config_tx1_band_q <= cfg_tx1_band;
      config_loop_en_q <= cfg_loop_en;
      config_loop_gain_q <= cfg_loop_gain;
      config_p_min_q <= cfg_p_min;
    end
  end

  always_comb begin
    empty_a_d = 2'd0;
    empty_b_d = 2'd0;
    case ({config_tx0_band_q, config_tx1_band_q})
      4'b0001, 4'b0100: begin
        empty_a_d = 2'd2;
        empty_b_d = 2'd3;
      end
      4'b0010, 4'b1000: begin
        empty_a_d = 2'd1;
        empty_b_d = 2'd3;
      end
      4'b0011, 4'b1100: begin
        empty_a_d = 2'd1;
        empty_b_d = 2'd2;
      end
      4'b0110, 4'b1001: begin
        empty_a_d = 2'd0;
        empty_b_d = 2'd3;
      end
      4'b0111, 4'b1101: begin
        empty_a_d = 2'd0;
        empty_b_d = 2'd2;
      end
      default: begin
        empty_a_d = 2'd0;
        empty_b_d = 2'd1;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_tx0_band <= 2'd0;
      shadow_tx1_band <= 2'd1;
      shadow_empty_a <= 2'd2;
      shadow_empty_b <= 2'd3;
      shadow_loop_en <= 1'b0;
      shadow_loop_gain <= 4'd2;
      shadow_p_min <= 32'(BINS);
    end else if (shadow_sample && !shadow_reject) begin
      shadow_tx0_band <= config_tx0_band_q;
      shadow_tx1_band <= config_tx1_band_q;
      shadow_empty_a <= empty_a_d;
      shadow_empty_b <= empty_b_d;
      shadow_loop_en <= config_loop_en_q;
      shadow_loop_gain <= config_loop_gain_q;
      shadow_p_min <= config_p_min_q;
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_running <= 1'b0;
      status_aligned <= 1'b0;
      marker_error <= 1'b0;
      config_error <= 1'b0;
    end else begin
      status_running <= state_d != IDLE;
      status_aligned <= (state_d == ALIGNED) || (state_d == FLUSH);
      marker_error <= mismatch;
      config_error <= shadow_reject;
    end
  end

endmodule
