// Store for chirps 0 to 2 of a group, read back beside each word of chirp 3.
module glz_chirp_store #(
  parameter int BINS = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // accepted word
  input  logic [127:0] word_data,
  input  logic         word_valid,
  input  logic [1:0]   word_chirp,
  input  logic [$clog2(BINS)-1:0] word_bin,
  input  logic         word_first,
  input  logic         word_last,
  input  logic         word_hold,

  // four chirps of one bin
  output logic [127:0] store_chirp0,
  output logic [127:0] store_chirp1,
  output logic [127:0] store_chirp2,
  output logic [127:0] store_chirp3,
  output logic         store_valid,
  output logic         store_first,
  output logic         store_last,
  output logic         store_hold,
  output logic [$clog2(BINS)-1:0] store_bin
);

  // SLOT MAP
  // SRAM 3p+n holds chirp n of receivers 2p (low half) and 2p+1 (high half), so each SRAM is
  // written in one chirp only, as whole words, and its data input needs no multiplexer.
  logic [63:0] read_data [6];
  logic [63:0] read_q [6];
  logic        reading;
  logic        read_taken;
  logic        read_clk;
  logic        delay_clk;
  logic [127:0] delay_data;
  logic         delay_valid;
  logic         delay_first;
  logic         delay_last;
  logic         delay_hold;
  logic [$clog2(BINS)-1:0] delay_bin;

  assign reading = word_chirp == 2'd3;
  assign read_taken = word_valid && reading;

  // MEMORIES
  for (genvar m = 0; m < 6; m++) begin : g_sram
    localparam int PAIR = m / 3;
    localparam logic [1:0] CHIRP = 2'(m % 3);

    logic enable;

    assign enable = word_valid && (reading || (word_chirp == CHIRP));

    glz_sram u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (!reading),
      .address    (word_bin),
      .write_data (word_data[64*PAIR+:64]),
      .write_mask ({64{1'b1}}),
      .scan_en    (scan_en),
      .read_data  (read_data[m])
    );
  end

  // READ REGISTERS
  // They load only at the edge after a chirp-3 read, so the combiner's inputs hold in chirps 0
  // to 2. Read data goes straight into them, and they are placed at the macro pins.
  glz_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (delay_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= read_data;
    store_chirp3 <= delay_data;
  end

  // CHIRP 3 DELAY
  glz_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_data <= word_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      delay_first <= 1'b0;
      delay_last <= 1'b0;
      delay_hold <= 1'b0;
      delay_bin <= 8'd0;
      store_valid <= 1'b0;
      store_first <= 1'b0;
      store_last <= 1'b0;
      store_hold <= 1'b0;
      store_bin <= 8'd0;
    end else begin
      delay_valid <= read_taken;
      delay_first <= word_first;
      delay_last <= word_last;
      delay_hold <= word_hold;
      delay_bin <= word_bin;
      store_valid <= delay_valid;
      store_first <= delay_first;
      store_last <= delay_last;
      store_hold <= delay_hold;
      store_bin <= delay_bin;
    end
  end

  // READ MAP
  for (genvar r = 0; r < 4; r++) begin : g_receiver
    localparam int FIRST = 3 * (r / 2);
    localparam int HALF = r % 2;

    assign store_chirp0[32*r+:32] = read_q[FIRST][32*HALF+:32];
    assign store_chirp1[32*r+:32] = read_q[FIRST + 1][32*HALF+:32];
    assign store_chirp2[32*r+:32] = read_q[FIRST + 2][32*HALF+:32];
  end

endmodule
