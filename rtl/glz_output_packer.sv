// Rounds the transmitter bands and sends them to the cube stream, TX0 first, then TX1 from the buffer.
module glz_output_packer #(
  parameter int POINTER_BITS = 3,
  parameter int BINS = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // transmitter bands
  input  logic         band_valid,
  input  logic         band_last,
  input  logic [$clog2(BINS)-1:0] band_bin,
  input  logic [151:0] band_tx0,
  input  logic [151:0] band_tx1,

  // cube stream
  output logic [127:0] cube_data,
  output logic         cube_valid,
  output logic         cube_last,
  input  logic         cube_ready,

  // to the ingress
  output logic         tx0_pop,
  output logic         drain_done
);

  localparam int FIFO_DEPTH = 2 ** POINTER_BITS;
  localparam int BIN_BITS = $clog2(BINS);
  localparam logic [BIN_BITS-1:0] LAST_BIN = BIN_BITS'(BINS - 1);

  // ROUNDING
  // Half to even at two fraction bits, then clamp to 16 bits.
  function automatic logic [15:0] round_to_16(input logic signed [18:0] value);
    logic               round_up;
    logic signed [17:0] rounded;
    round_up = value[1] && (value[0] || value[2]);
    rounded = 18'(signed'(value[18:2])) + 18'(round_up);
    if (rounded > 18'sd32767) begin
      round_to_16 = 16'h7fff;
    end else if (rounded < -18'sd32768) begin
      round_to_16 = 16'h8000;
    end else begin
      round_to_16 = rounded[15:0];
    end
  endfunction

  logic [127:0] tx0_word;
  logic [127:0] tx1_word;

  for (genvar k = 0; k < 8; k++) begin : g_round
    assign tx0_word[16*k+:16] = round_to_16(band_tx0[19*k+:19]);
    assign tx1_word[16*k+:16] = round_to_16(band_tx1[19*k+:19]);
  end

  // TX1 BUFFER
  logic         drain_read_q;
  logic [BIN_BITS-1:0] drain_address_q;
  logic [127:0] buffer_read_data;
  logic [127:0] buffer_read_q;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    glz_sram u_sram (
      .clk        (clk),
      .enable     (band_valid || drain_read_q),
      .write      (band_valid),
      .address    (band_valid ? band_bin : drain_address_q),
      .write_data (tx1_word[64*b+:64]),
      .write_mask ({64{1'b1}}),
      .scan_en    (scan_en),
      .read_data  (buffer_read_data[64*b+:64])
    );
  end

  // DRAIN READS
  logic       drain_mode_q;
  logic       drain_active_q;
  logic [BIN_BITS-1:0] drain_next_q;
  logic       drain_read_end_q;
  logic       drain_pins_q;
  logic       drain_pins_end_q;
  logic       drain_write_q;
  logic       drain_write_end_q;
  logic [3:0] drain_reserved_q;
  logic [4:0] drain_claim;
  logic       drain_issue;
  logic       pop;
  logic       head_end;

  assign drain_claim = {1'b0, drain_reserved_q} + {4'd0, drain_read_q};
  assign drain_issue = drain_active_q && (drain_claim < 5'(FIFO_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active_q <= 1'b0;
      drain_next_q <= 8'd0;
      drain_read_q <= 1'b0;
      drain_address_q <= 8'd0;
      drain_read_end_q <= 1'b0;
      drain_pins_q <= 1'b0;
      drain_pins_end_q <= 1'b0;
      drain_write_q <= 1'b0;
      drain_write_end_q <= 1'b0;
      drain_reserved_q <= 4'd0;
    end else begin
      if (pop && head_end && !drain_mode_q) begin
        drain_active_q <= 1'b1;
      end else if (drain_issue && (drain_next_q == LAST_BIN)) begin
        drain_active_q <= 1'b0;
      end
      if (drain_issue) begin
        drain_next_q <= drain_next_q + 8'd1;
      end
      drain_read_q <= drain_issue;
      drain_address_q <= drain_next_q;
      drain_read_end_q <= drain_next_q == LAST_BIN;
      drain_pins_q <= drain_read_q;
      drain_pins_end_q <= drain_read_end_q;
      drain_write_q <= drain_pins_q;
      drain_write_end_q <= drain_pins_end_q;
      drain_reserved_q <= drain_reserved_q + {3'd0, drain_read_q} - {3'd0, pop && drain_mode_q};
    end
  end

  // Read data goes straight into this register, which is placed at the macro pins. It loads
  // only at the edge after a drain read.
  logic buffer_read_clk;

  glz_clock_gate u_buffer_read_gate (
    .clk         (clk),
    .enable      (drain_pins_q),
    .test_enable (scan_en),
    .gated_clk   (buffer_read_clk)
  );

  always_ff @(posedge buffer_read_clk) begin
    buffer_read_q <= buffer_read_data;
  end

  // FIFO
  logic [FIFO_DEPTH-1:0][127:0] fifo_data;  // packed, since every entry has its own clock
  logic [FIFO_DEPTH-1:0]   fifo_end;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0]   fifo_count_q;
  logic                    fifo_write;
  logic [127:0]            fifo_write_data;
  logic                    fifo_write_end;
  logic [127:0]            head_data;

  assign fifo_write = band_valid || drain_write_q;
  assign fifo_write_data = drain_write_q ? buffer_read_q : tx0_word;
  assign fifo_write_end = drain_write_q ? drain_write_end_q : band_last;
  assign head_data = fifo_data[read_pointer_q];
  assign head_end = fifo_end[read_pointer_q];

  // One clock gate an entry, so that only the entry being written sees an edge.
  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_entry
    logic entry_clk;

    glz_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fifo_write && (write_pointer_q == POINTER_BITS'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_data[k] <= fifo_write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_end <= '0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      fifo_count_q <= '0;
    end else begin
      if (fifo_write) begin
        fifo_end[write_pointer_q] <= fifo_write_end;
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      fifo_count_q <= fifo_count_q + (POINTER_BITS + 1)'(fifo_write) - (POINTER_BITS + 1)'(pop);
    end
  end

  // OUTPUT ORDER
  // tx0_pop comes from registers only, so the ingress credit count sees a word leave in the same cycle.
  assign tx0_pop = pop && !drain_mode_q;

  // The mode turns to the drain when the last TX0 word of a group leaves the FIFO and back when
  // the last TX1 word leaves it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_mode_q <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      if (pop && head_end) begin
        drain_mode_q <= !drain_mode_q;
      end
      drain_done <= pop && head_end && drain_mode_q;
    end
  end

  // CUBE STREAM
  // cube_ready only enables registers. The skid register catches the word that leaves the FIFO
  // in the cycle in which the output stalls.
  logic [127:0] skid_data;
  logic         skid_last;
  logic         skid_valid;
  logic         output_free;

  assign pop = (fifo_count_q != '0) && !skid_valid;
  assign output_free = cube_ready || !cube_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cube_data <= 128'd0;
      cube_last <= 1'b0;
      cube_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        cube_data <= skid_data;
        cube_last <= skid_last;
        cube_valid <= 1'b1;
        skid_valid <= 1'b0;
      end else begin
        if (pop) begin
          cube_data <= head_data;
          cube_last <= head_end && drain_mode_q;
        end
        cube_valid <= pop;
      end
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid register takes the FIFO head whenever a word leaves the FIFO, so only its valid flag
  // waits for cube_ready.
  logic skid_clk;

  glz_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= head_data;
    skid_last <= head_end && drain_mode_q;
  end

endmodule
