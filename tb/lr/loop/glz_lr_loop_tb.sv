module glz_lr_loop_tb;

  // SETTINGS
  localparam int CORR_RX = 1;               // the default of glazing_ddm_lr
  localparam int BINS = 512;
  localparam int COPIES = BINS / 256;       // bins that hold the reflector
  localparam int GROUP_CYCLES = 24;
  localparam int TRIM_LATENCY = 17;         // acc_valid in cycle c, trim_valid in cycle c+17
  localparam int VECTOR_BITS = 784;
  localparam int VECTOR_DEPTH = 1024;
  localparam int MAX_MISMATCHES = 20;
  localparam real PI = 3.141592653589793;
  localparam real TWO_PI = 2.0 * PI;
  localparam real START_ERROR = 11.377777777777778;   // 1 degree in trim steps
  localparam real BUDGET_MARGIN = 1.25;
  localparam int BUDGET_EXTRA = 20;

  // CLOCK
  logic clk = 1'b0;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic               rst_n = 1'b0;
  logic               acc_valid = 1'b0;
  logic               acc_hold = 1'b0;
  logic        [33:0] p_tx [2];
  logic signed [33:0] c_re [2][2];      // [empty band a, b][transmitter]
  logic signed [33:0] c_im [2][2];
  logic         [1:0] tx_band [2];
  logic         [3:0] loop_gain = '0;
  logic        [31:0] p_min = 32'(BINS);
  logic               loop_en = 1'b1;
  logic               running = 1'b1;
  wire         [11:0] trim_tx0;
  wire         [11:0] trim_tx1;
  wire                trim_valid;
  wire                trim_load_pending;
  wire                slot_valid;
  wire                held_tx0;
  wire                held_tx1;
  wire                low_power_tx0;
  wire                low_power_tx1;
  wire                range_tx0;
  wire                range_tx1;
  wire         [33:0] power_tx0;
  wire         [33:0] power_tx1;
  wire signed  [36:0] leak_tx0;
  wire signed  [36:0] leak_tx1;
  wire signed  [17:0] error_tx0;
  wire signed  [17:0] error_tx1;

  glz_residual_estimator dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .acc_valid         (acc_valid),
    .acc_hold          (acc_hold),
    .p_tx0             (p_tx[0]),
    .p_tx1             (p_tx[1]),
    .c_a_tx0_re        (c_re[0][0]),
    .c_a_tx0_im        (c_im[0][0]),
    .c_b_tx0_re        (c_re[1][0]),
    .c_b_tx0_im        (c_im[1][0]),
    .c_a_tx1_re        (c_re[0][1]),
    .c_a_tx1_im        (c_im[0][1]),
    .c_b_tx1_re        (c_re[1][1]),
    .c_b_tx1_im        (c_im[1][1]),
    .tx0_band          (tx_band[0]),
    .tx1_band          (tx_band[1]),
    .loop_gain         (loop_gain),
    .p_min             (p_min),
    .loop_en           (loop_en),
    .running           (running),
    .trim_load         (1'b0),
    .trim_load_tx0     (12'd0),
    .trim_load_tx1     (12'd0),
    .trim_tx0          (trim_tx0),
    .trim_tx1          (trim_tx1),
    .trim_valid        (trim_valid),
    .trim_load_pending (trim_load_pending),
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

  // REPORTING
  int errors = 0;
  string misses [$];

  function automatic void fail(string message);
    errors++;
    $display("LOOP FAIL %s", message);
  endfunction

  // ROUNDING
  // Nearest integer with ties to even, as numpy's rint.
  function automatic real rint(real x);
    real size;
    real whole;
    real rest;
    size = (x < 0.0) ? -x : x;
    whole = $floor(size);
    rest = size - whole;
    if (rest > 0.5 || (rest == 0.5 && $floor(whole / 2.0) * 2.0 != whole)) begin
      whole = whole + 1.0;
    end
    return (x < 0.0) ? -whole : whole;
  endfunction

  // x - n 2 pi with n nearest to x / 2 pi, which is math.remainder(x, 2 pi). The product n 2 pi is
  // taken in two halves of 26 and 27 bits, so that both subtractions are exact.
  function automatic real remainder_two_pi(real x);
    real turns;
    real high;
    real low;
    turns = rint(x / TWO_PI);
    if (turns == 0.0) begin
      return x;
    end
    high = $bitstoreal($realtobits(TWO_PI) & ~64'h7FF_FFFF);
    low = TWO_PI - high;
    return (x - turns * high) - turns * low;
  endfunction

  function automatic longint rhe(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1)) - 1 + ((value >>> shift) & 1)) >>> shift;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    return (value < low) ? low : ((value > high) ? high : value);
  endfunction

  // SCENE
  // The boresight scene of the model without noise: one reflector, reached by both transmitters
  // with equal amplitude and phase on every receiver, repeated in every 256th bin so that P(t) and
  // C(e, t) take twice the base's range. Every other bin is zero and adds nothing to the
  // accumulators.
  real scene_error [2];
  real scene_amplitude;
  real scene_phase [2];

  function automatic void scene_start(real error0, real error1, real amplitude);
    scene_error[0] = error0;
    scene_error[1] = error1;
    scene_amplitude = amplitude;
    scene_phase[0] = 0.0;
    scene_phase[1] = 0.0;
  endfunction

  // The operations and their order follow the model, so that every double rounds as it does
  // there: the rotation times a complex amplitude with a zero imaginary part, summed over TX0 then TX1.
  function automatic void scene_group(input int trims [2], output longint chirp_i [4],
                                      output longint chirp_q [4]);
    real x_re [4];
    real x_im [4];
    real step;
    real angle;
    real c;
    real s;
    for (int n = 0; n < 4; n++) begin
      x_re[n] = 0.0;
      x_im[n] = 0.0;
    end
    for (int t = 0; t < 2; t++) begin
      step = real'(tx_band[t]) * PI / 2.0 + scene_error[t] - real'(trims[t] * 2) * PI / 4096.0;
      for (int n = 0; n < 4; n++) begin
        angle = scene_phase[t] + real'(n) * step;
        c = $cos(angle);
        s = $sin(angle);
        x_re[n] = x_re[n] + (c * scene_amplitude - s * 0.0);
        x_im[n] = x_im[n] + (c * 0.0 + s * scene_amplitude);
      end
      scene_phase[t] = remainder_two_pi(scene_phase[t] + 4.0 * step);
    end
    for (int n = 0; n < 4; n++) begin
      chirp_i[n] = clamp(longint'(rint(x_re[n])), -32768, 32767);
      chirp_q[n] = clamp(longint'(rint(x_im[n])), -32768, 32767);
    end
  endfunction

  // COMBINER AND CORRELATOR
  longint acc_power [2];
  longint acc_re [2][2];
  longint acc_im [2][2];

  function automatic void correlate(input longint chirp_i [4], input longint chirp_q [4]);
    longint band_i [4];
    longint band_q [4];
    longint ti [2];
    longint tq [2];
    longint ei [2];
    longint eq [2];
    int empty [2];
    int count;

    // B_k = sum of x_n (-j)^(kn)
    for (int k = 0; k < 4; k++) begin
      band_i[k] = 0;
      band_q[k] = 0;
      for (int n = 0; n < 4; n++) begin
        case ((k * n) % 4)
          0: begin band_i[k] += chirp_i[n]; band_q[k] += chirp_q[n]; end
          1: begin band_i[k] += chirp_q[n]; band_q[k] -= chirp_i[n]; end
          2: begin band_i[k] -= chirp_i[n]; band_q[k] -= chirp_q[n]; end
          default: begin band_i[k] -= chirp_q[n]; band_q[k] += chirp_i[n]; end
        endcase
      end
    end

    // Operands
    count = 0;
    for (int k = 0; k < 4; k++) begin
      if (k != tx_band[0] && k != tx_band[1]) begin
        empty[count] = k;
        count++;
      end
    end
    for (int t = 0; t < 2; t++) begin
      ti[t] = clamp(rhe(band_i[tx_band[t]], 6), -2047, 2047);
      tq[t] = clamp(rhe(band_q[tx_band[t]], 6), -2047, 2047);
    end
    for (int b = 0; b < 2; b++) begin
      ei[b] = clamp(rhe(band_i[empty[b]], 2), -2047, 2047);
      eq[b] = clamp(rhe(band_q[empty[b]], 2), -2047, 2047);
    end

    // Sums over the reflector's bins and the correlated receivers, which all see the same values
    for (int t = 0; t < 2; t++) begin
      acc_power[t] = COPIES * CORR_RX * (ti[t] * ti[t] + tq[t] * tq[t]);
      for (int b = 0; b < 2; b++) begin
        acc_re[b][t] = COPIES * CORR_RX * (ei[b] * ti[t] + eq[b] * tq[t]);
        acc_im[b][t] = COPIES * CORR_RX * (eq[b] * ti[t] - ei[b] * tq[t]);
      end
    end
  endfunction

  // SEQUENCER
  // Trims latched with the pulse of one group act from the group after it.
  int applied [2];
  int latched [2];

  function automatic void sequencer_latch(int trim0, int trim1);
    applied = latched;
    latched[0] = trim0;
    latched[1] = trim1;
  endfunction

  // GROUP
  int trim_out [2];
  int error_out [2];

  task automatic core_reset(int band0, int band1, int gain);
    @(negedge clk);
    rst_n = 1'b0;
    acc_valid = 1'b0;
    tx_band[0] = 2'(band0);
    tx_band[1] = 2'(band1);
    loop_gain = 4'(gain);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    applied = '{0, 0};
    latched = '{0, 0};
  endtask

  // One group: accumulators of the scene under the applied trims, the estimator's slot, and the
  // trims latched by the sequencer.
  task automatic run_group();
    longint chirp_i [4];
    longint chirp_q [4];
    int wait_cycles;
    scene_group(applied, chirp_i, chirp_q);
    correlate(chirp_i, chirp_q);

    @(negedge clk);
    for (int t = 0; t < 2; t++) begin
      p_tx[t] = 34'(acc_power[t]);
      for (int b = 0; b < 2; b++) begin
        c_re[b][t] = 34'(acc_re[b][t]);
        c_im[b][t] = 34'(acc_im[b][t]);
      end
    end
    acc_valid = 1'b1;
    @(negedge clk);
    acc_valid = 1'b0;

    wait_cycles = 1;
    while (trim_valid !== 1'b1 && wait_cycles < TRIM_LATENCY + 4) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (wait_cycles != TRIM_LATENCY) begin
      fail($sformatf("trim_valid %0d cycles after acc_valid, expected %0d", wait_cycles, TRIM_LATENCY));
    end
    trim_out[0] = int'(trim_tx0);
    trim_out[1] = int'(trim_tx1);
    error_out[0] = int'(error_tx0);
    error_out[1] = int'(error_tx1);
    if ($isunknown({trim_tx0, trim_tx1, error_tx0, error_tx1})) begin
      fail("unknown trim or error at trim_valid");
    end
    sequencer_latch(trim_out[0], trim_out[1]);
    repeat (GROUP_CYCLES - wait_cycles - 1) @(negedge clk);
  endtask

  // VECTORS
  // Closed-loop groups of the reference model: the scene's phases and accumulators must match bit
  // for bit, and the estimator's eps and trims must equal the model's.
  logic [VECTOR_BITS-1:0] vectors [VECTOR_DEPTH];

  function automatic void compare(string what, int line, longint got, longint expected,
                                  ref int mismatches);
    if (got != expected) begin
      mismatches++;
      if (mismatches <= MAX_MISMATCHES) begin
        fail($sformatf("vector %0d: %s %0d, model %0d", line, what, got, expected));
      end
    end
  endfunction

  task automatic check_vectors(string path);
    int count;
    int cases;
    int mismatches;
    logic [VECTOR_BITS-1:0] v;
    logic signed [35:0] value;
    // Lines not in the file stay all ones, which no group has in its first field.
    for (int i = 0; i < VECTOR_DEPTH; i++) vectors[i] = '1;
    $readmemh(path, vectors);
    count = 0;
    while (count < VECTOR_DEPTH && !$isunknown(vectors[count]) && vectors[count][783:781] == 3'd0) begin
      count++;
    end
    if (count == 0 || vectors[0][783:780] != 4'd1) begin
      fail($sformatf("no vectors read from %s", path));
      return;
    end

    cases = 0;
    mismatches = 0;
    for (int i = 0; i < count; i++) begin
      v = vectors[i];
      if (v[783:780] == 4'd1) begin
        cases++;
        core_reset(int'(v[779:776]), int'(v[775:772]), int'(v[771:768]));
        scene_start($bitstoreal(v[767:704]), $bitstoreal(v[703:640]), $bitstoreal(v[639:576]));
      end
      compare("applied trim TX0", i, applied[0], longint'(v[575:564]), mismatches);
      compare("applied trim TX1", i, applied[1], longint'(v[563:552]), mismatches);
      run_group();
      compare("phase TX0 bits", i, longint'($realtobits(scene_phase[0])), longint'(v[551:488]),
              mismatches);
      compare("phase TX1 bits", i, longint'($realtobits(scene_phase[1])), longint'(v[487:424]),
              mismatches);
      compare("P(0)", i, acc_power[0], longint'(v[423:388]), mismatches);
      compare("P(1)", i, acc_power[1], longint'(v[387:352]), mismatches);
      for (int t = 0; t < 2; t++) begin
        for (int b = 0; b < 2; b++) begin
          value = v[351 - 144 * t - 72 * b -: 36];
          compare($sformatf("C(e%s,%0d) re", b ? "b" : "a", t), i, acc_re[b][t], longint'(value),
                  mismatches);
          value = v[315 - 144 * t - 72 * b -: 36];
          compare($sformatf("C(e%s,%0d) im", b ? "b" : "a", t), i, acc_im[b][t], longint'(value),
                  mismatches);
        end
      end
      compare("eps_0", i, error_out[0], longint'($signed(v[63:44])), mismatches);
      compare("eps_1", i, error_out[1], longint'($signed(v[43:24])), mismatches);
      compare("trim_tx0", i, trim_out[0], longint'(v[23:12]), mismatches);
      compare("trim_tx1", i, trim_out[1], longint'(v[11:0]), mismatches);
    end
    $display("LOOP vectors %0d groups in %0d cases, %0d mismatches", count, cases, mismatches);
  endtask

  // LOOP RUNS
  function automatic string signed_text(real value);
    return $sformatf("%s%.1f", (value < 0.0) ? "-" : "+", (value < 0.0) ? -value : value);
  endfunction

  function automatic real ideal_trim(real error);
    real value;
    value = error * 4096.0 / TWO_PI;
    return (value < 0.0) ? value + 4096.0 : value;
  endfunction

  function automatic real trim_distance(int trim, real ideal);
    real gap;
    gap = real'(trim) - ideal;
    while (gap > 2048.0) gap -= 4096.0;
    while (gap < -2048.0) gap += 4096.0;
    return (gap < 0.0) ? -gap : gap;
  endfunction

  // Groups until both trims are within one step of their points and stay there for the settling
  // window of the model's own loop check. The run fails when that takes longer than the budget.
  task automatic loop_run(input int gain, input int dut_gain, input real degrees0,
                          input real degrees1, input real ideal_offset, input int budget,
                          input int settle, output int needed, output bit converged);
    real ideal [2];
    real gap_now [2];
    real gap_before [2];
    int away_count [2];
    int away_group [2];
    int away_trim [2];
    int last_outside;
    bit settled_now;
    int group;

    core_reset(0, 1, dut_gain);
    scene_start(degrees0 * (PI / 180.0), degrees1 * (PI / 180.0), 6000.0);
    for (int t = 0; t < 2; t++) begin
      ideal[t] = ideal_trim(scene_error[t]) + ideal_offset;
      gap_before[t] = trim_distance(0, ideal[t]);
      away_count[t] = 0;
    end

    last_outside = -1;
    group = 0;
    while (group < budget + settle) begin
      run_group();
      settled_now = 1'b1;
      for (int t = 0; t < 2; t++) begin
        gap_now[t] = trim_distance(trim_out[t], ideal[t]);
        settled_now &= (gap_now[t] <= 1.0);

        // At G = 0 the loop's roots are complex and the trim overshoots by design.
        if (gain >= 1 && gap_now[t] > gap_before[t] + 0.001 && gap_now[t] > 1.0) begin
          if (away_count[t] == 0) begin
            away_group[t] = group;
            away_trim[t] = trim_out[t];
          end
          away_count[t]++;
        end
        gap_before[t] = gap_now[t];
      end
      if (!settled_now) begin
        last_outside = group;
      end else if (group - last_outside >= settle) begin
        break;
      end
      group++;
    end
    for (int t = 0; t < 2; t++) begin
      if (away_count[t] > 0) begin
        fail($sformatf("gain %0d, d %s %s deg: trim of TX%0d moved away from %.2f in %0d groups, %s",
                       gain, signed_text(degrees0), signed_text(degrees1), t, ideal[t], away_count[t],
                       $sformatf("first in group %0d to %0d", away_group[t], away_trim[t])));
      end
    end
    needed = last_outside + 1;
    converged = (needed <= budget) && (group < budget + settle);
  endtask

  // MAIN
  initial begin
    string vector_path;
    int gain_first;
    int gain_last;
    int gain_offset;
    real ideal_offset;
    real degrees [2][2];
    real rate;
    int budget;
    int settle;
    int needed [2];
    bit converged [2];
    string line;

    vector_path = "tests/cases/lr/loop_scene.hex";
    gain_first = 0;
    gain_last = 15;
    gain_offset = 0;
    ideal_offset = 0.0;
    void'($value$plusargs("vectors=%s", vector_path));
    void'($value$plusargs("gain_first=%d", gain_first));
    void'($value$plusargs("gain_last=%d", gain_last));
    void'($value$plusargs("gain_offset=%d", gain_offset));
    void'($value$plusargs("ideal_offset=%f", ideal_offset));
    degrees = '{'{1.0, -1.0}, '{-1.0, 1.0}};
    tx_band[0] = 2'd0;
    tx_band[1] = 2'd1;

    check_vectors(vector_path);

    // Settling window and budget per gain, from the loop gain K = (pi/8) 2^-G of the specification
    for (int gain = gain_first; gain <= gain_last; gain++) begin
      rate = (PI / 8.0) / real'(longint'(1) << gain);
      settle = int'($floor(0.25 / rate));
      if (settle < 200) settle = 200;
      budget = int'($ceil(BUDGET_MARGIN * $ln(START_ERROR) / rate)) + BUDGET_EXTRA;
      line = $sformatf("LOOP gain %0d budget %0d settle %0d", gain, budget, settle);
      for (int run = 0; run < 2; run++) begin
        loop_run(gain, (gain + gain_offset > 15) ? 15 : gain + gain_offset, degrees[run][0],
                 degrees[run][1], ideal_offset, budget, settle, needed[run], converged[run]);
        line = {line, $sformatf(" | d %s %s groups %0d trims %0d %0d ideal %.2f %.2f %s",
                                signed_text(degrees[run][0]), signed_text(degrees[run][1]), needed[run],
                                trim_out[0], trim_out[1],
                                ideal_trim(scene_error[0]) + ideal_offset,
                                ideal_trim(scene_error[1]) + ideal_offset,
                                converged[run] ? "converged" : "missed")};
        if (!converged[run]) begin
          misses.push_back($sformatf("gain %0d d %s %s: %0d groups against a budget of %0d", gain,
                                     signed_text(degrees[run][0]), signed_text(degrees[run][1]),
                                     needed[run], budget));
        end
      end
      $display("%s", line);
    end

    foreach (misses[i]) fail($sformatf("miss: %s", misses[i]));
    $display("LOOP %0d errors, %0d cycles", errors, cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("loop bench failed");
    end
    $finish;
  end

endmodule
