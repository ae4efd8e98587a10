  // SHARED PIECES OF THE TESTS

  // Distance of a trim from an ideal value, modulo 4096
  function automatic real trim_distance(int trim, real ideal);
    real d;
    d = real'(trim) - ideal;
    while (d > 2048.0) d -= 4096.0;
    while (d < -2048.0) d += 4096.0;
    return (d < 0.0) ? -d : d;
  endfunction

  function automatic real ideal_trim(real d_rad);
    real v;
    v = d_rad * 4096.0 / (2.0 * PI);
    if (v < 0.0) v += 4096.0;
    return v;
  endfunction

  task automatic wait_model(int chirp, int bin, int limit = 30000);
    int k;
    k = 0;
    while (!(m_state == ST_ALIGNED && m_chirp == chirp && m_bin >= bin)) begin
      @(tick_ev);
      k++;
      if (k > limit) begin
        fail($sformatf("lane model never reached chirp %0d bin %0d", chirp, bin));
        return;
      end
    end
  endtask

  task automatic wait_taken();
    int k;
    k = 0;
    while (fft_q.size() != 0 || fft_pres) begin
      @(tick_ev);
      k++;
      if (k > 20000) begin
        fail("stream words never taken");
        return;
      end
    end
  endtask

  task automatic status_expect(bit running, bit aligned);
    logic [31:0] d;
    axi_result_t res;
    axi_read_raw(A_STATUS, 0, 0, res);
    if (res.resp !== OKAY || res.data[0] !== running || res.data[1] !== aligned)
      fail($sformatf("STATUS %h, expected RUNNING %0d ALIGNED %0d", res.data, running, aligned));
  endtask

  task automatic clear_sticky();
    reg_write(A_STATUS, 32'h00F0_0300);
  endtask

  // A group drawn in the band domain that gives |L_t| near f times the range limit of each
  // transmitter. Transmitter t sits on receiver 0 in bins HALF t .. HALF t + n - 1 with T = a.
  real craft_reach[2];

  task automatic craft_leak(int k0, int k1, real f0, real f1, int a, int n);
    int k[2];
    real f[2];
    int ea;
    int eb;
    int pa;
    int qa;
    int pb;
    int qb;
    int s;
    int w2a;
    int w2b;
    longint target;
    longint rest;
    longint ma;
    longint mb;
    longint sign;
    int b;
    k[0] = k0;
    k[1] = k1;
    f[0] = f0;
    f[1] = f1;
    do_gen(GEN_CLEAR);
    empty_bands(k0, k1, ea, eb);
    for (b = 0; b < BINS; b++) begin
      for (int r = 2; r < 4; r++) begin
        for (int kk = 0; kk < 4; kk++) begin
          bb_i[b][r][kk] = 4 * longint'(rng_range(-1500, 1500));
          bb_q[b][r][kk] = 4 * longint'(rng_range(-1500, 1500));
        end
      end
    end
    for (int t = 0; t < 2; t++) begin
      est_weights(k0, k1, t, pa, qa, pb, qb, s);
      w2a = pa * pa + qa * qa;
      w2b = pb * pb + qb * qb;
      sign = (f[t] < 0.0) ? -1 : 1;
      target = longint'($floor(((f[t] < 0.0) ? -f[t] : f[t]) * real'(n) * real'(a) * real'(a) * real'(16 << s)));
      rest = target / a;
      for (int i = 0; i < n; i++) begin
        b = HALF * t + i;
        bb_i[b][0][k[t]] = 64 * longint'(a);
        ma = rest / w2a;
        if (ma > 2047) ma = 2047;
        rest -= ma * w2a;
        mb = rest / w2b;
        if (mb > 2047) mb = 2047;
        rest -= mb * w2b;
        bb_i[b][0][ea] = 4 * sign * qa * ma;
        bb_q[b][0][ea] = 4 * sign * pa * ma;
        bb_i[b][0][eb] = 4 * sign * qb * mb;
        bb_q[b][0][eb] = 4 * sign * pb * mb;
      end
      craft_reach[t] = real'(target - rest * a) / (real'(n) * real'(a) * real'(a) * real'(16 << s));
    end
    do_gen(GEN_BANDS);
  endtask

  // WORKLOAD
  // Back-to-back groups with cube_ready high, the loop closed, and register reads alongside.
  task automatic test_workload();
    longint d;
    int n;
    watchdog_cycles = 60000;
    cube_force = 1;
    sc_d[0] = deg(1.0);
    sc_d[1] = deg(-0.6);
    lane_setup(0, 1, 1, P_MIN_RESET, 1);
    expect_full_rate = 1;
    fork
      send_scene_groups(9);
      begin
        repeat (8) begin
          @(slot_ev);
          wait_cycles(30);
          read_snapshots();
        end
      end
    join
    wait_idle();
    expect_full_rate = 0;
    read_snapshots();
    n = group_starts.size();
    if (n < 3) begin
      fail("too few groups for the throughput figure");
    end else begin
      d = group_starts[n - 1] - group_starts[n - 2];
      for (int i = 2; i < n; i++) begin
        if (group_starts[i] - group_starts[i - 1] != d)
          fail($sformatf("group %0d took %0d cycles, group %0d took %0d", i, group_starts[i] - group_starts[i - 1], n - 1, d));
      end
      $display("FIGURE group_cycles %0d", d);
      if (d != GROUP_WORDS) fail($sformatf("steady-state group takes %0d input cycles, not %0d", d, GROUP_WORDS));
    end
  endtask

  // BACKPRESSURE

  task automatic stall_at(int grp, int chirp, int bin, int cycles, output longint taken);
    longint w0;
    while (!(m_grp == grp && m_state == ST_ALIGNED && m_chirp == chirp && m_bin >= bin)) @(tick_ev);
    cube_force = 0;
    w0 = n_taken_words;
    wait_cycles(cycles);
    taken = n_taken_words - w0;
    cube_force = -1;
  endtask

  task automatic test_backpressure();
    longint taken;
    int k;
    watchdog_cycles = 80000;
    sc_d[0] = deg(0.8);
    sc_d[1] = deg(-1.3);
    lane_setup(2, 3, 1, P_MIN_RESET, 1);
    fft_gap_pct = 12;
    cube_ready_pct = 60;
    fork
      send_scene_groups(7);
      begin
        // chirp 3: the FIFO fills and fft_ready must fall on credits
        stall_at(1, 3, 20, 300, taken);
        note($sformatf("cube_ready low 300 cycles in chirp 3: %0d words taken", taken));
        if (taken > 40) fail($sformatf("%0d words taken in chirp 3 while cube_ready was low", taken));

        // TX1 drain stalled across the next group's chirps 0..2 and into its chirp 3
        k = 0;
        while (!(cube_q.size() != 0 && cube_q[0].grp == 2 && cube_q[0].idx >= BINS + 44)) @(tick_ev);
        cube_force = 0;
        wait_cycles(3 * BINS + 330);
        if (m_grp != 3 || m_chirp != 3 || m_bin != 0)
          fail($sformatf("chirp 3 of group 3 not held off by the stalled drain (chirp %0d bin %0d)", m_chirp, m_bin));
        cube_force = -1;

        // chirps 0..2 do not see cube_ready
        stall_at(4, 1, 10, 400, taken);
        if (taken < 300) fail($sformatf("only %0d words taken in chirp 1 while cube_ready was low", taken));

        // every cycle toggling, then one-cycle lows during the TX0 phase
        while (!(m_grp == 5 && m_chirp == 2)) @(tick_ev);
        cube_ready_pct = 50;
        while (!(m_grp == 6 && m_chirp == 3)) @(tick_ev);
        cube_ready_pct = 90;
        fft_gap_pct = 40;
      end
    join
    cube_ready_pct = 100;
    fft_gap_pct = 0;
    wait_idle();
    read_snapshots();
    note($sformatf("most previous-group words left at a chirp-3 start: %0d", max_prev_left));
  endtask

  // RESETS
  // A read and a write presented at the first axi_aclk edge after a reset ends. Both wait for the
  // readys and are then carried out, the write ahead of the read.
  task automatic first_cycle_access(bit core, logic [31:0] config_value, bit at_first_edge = 1);
    axi_result_t rd;
    axi_result_t wr;
    longint released;
    longint first_edge;
    released = core ? rst_release_cyc : arst_release_cyc;
    first_edge = released + ((released % 2 == 0) ? 1 : 2);
    fork
      axi_read_raw(A_PMIN, 0, 0, rd);
      axi_write_raw(A_CONFIG, config_value, 4'hF, 0, 0, 0, wr);
    join
    if (at_first_edge && (rd.t_valid != first_edge || wr.t_valid != first_edge))
      fail($sformatf("bench: accesses presented at edges %0d and %0d, not at %0d", rd.t_valid, wr.t_valid, first_edge));
    if (rd.dropped || rd.resp !== OKAY || rd.data !== r_pmin)
      fail($sformatf("read in the first cycle after the %s reset: response %0d, P_MIN %h, expected OKAY and %h",
                     core ? "core" : "AXI", rd.resp, rd.data, r_pmin));
    if (wr.dropped || wr.resp !== OKAY)
      fail($sformatf("write in the first cycle after the %s reset: response %0d", core ? "core" : "AXI", wr.resp));
    else
      model_reg_write(A_CONFIG, config_value, 4'hF, wr.t_b);
    note($sformatf("%s reset released after edge %0d: read and write presented at edge %0d, taken at edges %0d and %0d",
                   core ? "core" : "AXI", released, first_edge, rd.t_addr, wr.t_addr));
    reg_check(A_CONFIG);
  endtask

  // READYS AROUND A CORE RESET
  // rst_n falls (phase + at) clk periods after edge_before, the axi_aclk edge at which the master
  // takes an access started with the call. A write of CONFIG and a read of ID are presented to be
  // taken at that edge (delay 0), at the first axi_aclk edge after the fall (delay 1), or from the
  // second on, so that they are held from the first (delay 2). BREADY and RREADY stay high.
  bit watch_done;
  int watch_high;                           // edges from the release to the first sample with the readys up

  task automatic watch_readys(int falls, int rises);
    int after_fall;
    int after_release;
    bit bad;
    bit taken;
    logic [2:0] readys;
    after_fall = 0;
    after_release = 0;
    bad = 0;
    watch_high = -1;
    while (!(watch_done && after_release >= 9) && after_fall < 100) begin
      @(axi_edge_ev);
      if (core_falls == falls) continue;
      after_fall++;
      if (core_rises != rises) after_release++;
      readys = {axi_awready, axi_wready, axi_arready};
      taken = (axi_awvalid && axi_awready === 1'b1) || (axi_wvalid && axi_wready === 1'b1) ||
              (axi_arvalid && axi_arready === 1'b1);

      // Low from the fall up to the fifth edge after the release, high by the eighth.
      if (after_release <= 5 && !bad && (readys !== 3'b000 || taken)) begin
        bad = 1;
        fail($sformatf("AXI readys %b at axi_aclk edge %0d after rst_n fell, %0d after it rose, handshake %0d",
                       readys, after_fall, after_release, taken));
      end
      if (after_release > 0 && watch_high < 0 && (readys === 3'b111 || taken)) watch_high = after_release;
      if (after_release == 9 && watch_high < 0)
        fail("AXI readys not up by the eighth axi_aclk edge after rst_n rose");
    end
  endtask

  task automatic reset_against_access(int phase, real at, real length, int delay, logic [31:0] config_value);
    axi_result_t wr;
    axi_result_t rd;
    longint edge_before;
    int falls;
    int rises;
    axi_sync();
    edge_before = cyc + 3;
    falls = core_falls;
    rises = core_rises;
    watch_done = 0;
    fork
      core_reset(length, 0, 2.5 + real'(phase) + at);
      begin
        fork
          axi_write_raw(A_CONFIG, config_value, 4'hF, delay, delay, -1, wr);
          axi_read_raw(A_ID, delay, -1, rd);
        join
        watch_done = 1;
      end
      watch_readys(falls, rises);
    join
    if (wr.t_valid != edge_before + 2 * delay || rd.t_valid != edge_before + 2 * delay)
      fail($sformatf("bench: accesses presented at edges %0d and %0d, not at %0d", wr.t_valid, rd.t_valid,
                     edge_before + 2 * delay));
    if (delay == 0) begin
      if (wr.t_cap != edge_before || rd.t_cap != edge_before)
        fail($sformatf("bench: accesses taken at edges %0d and %0d, not at %0d", wr.t_cap, rd.t_cap, edge_before));
      if (wr.dropped || wr.resp !== SLVERR)
        fail($sformatf("write taken at the last axi_aclk edge before rst_n fell: response %0d, expected SLVERR", wr.resp));
      if (rd.dropped || rd.resp !== SLVERR || rd.data !== 32'h0)
        fail($sformatf("read taken at the last axi_aclk edge before rst_n fell: response %0d, data %h, expected SLVERR and 0",
                       rd.resp, rd.data));
    end else begin
      if (wr.dropped || wr.resp !== OKAY)
        fail($sformatf("write presented at edge %0d, rst_n low from %0.2f cycles after edge %0d for %0.2f: response %0d",
                       wr.t_valid, real'(phase) + at, edge_before, length, wr.resp));
      else
        model_reg_write(A_CONFIG, config_value, 4'hF, wr.t_b);
      if (rd.dropped || rd.resp !== OKAY || rd.data !== LANE_ID)
        fail($sformatf("read of ID presented at edge %0d, rst_n low from %0.2f cycles after edge %0d for %0.2f: response %0d, data %h",
                       rd.t_valid, real'(phase) + at, edge_before, length, rd.resp, rd.data));
      reg_check(A_CONFIG);
    end
    wait_cycles(4);
  endtask

  task automatic test_resets();
    axi_result_t res;
    logic [31:0] d;
    fft_word_t w;
    watchdog_cycles = 120000;
    sc_d[0] = deg(1.0);
    sc_d[1] = deg(0.5);
    cube_ready_pct = 85;
    lane_setup(0, 1, 1, P_MIN_RESET, 1);
    send_scene_groups(2);

    // AXI RESET ALONE, WITH A READ IN FLIGHT AND TRAFFIC RUNNING
    send_scene_groups(1);
    wait_model(1, 30);
    fork
      axi_read_raw(A_STATUS, 0, 0, res);
      begin
        wait_cycles(3);
        axi_reset(3, 0);
      end
    join
    first_cycle_access(0, 32'h0000_0310);
    if (!res.dropped) fail("read survived the AXI reset");
    reg_check(A_ID);
    reg_write(A_PMIN, 32'h0000_0123);
    reg_check(A_PMIN);
    reg_check(A_CONFIG);
    reg_check(A_CTRL);
    send_scene_groups(1);

    // CORE RESET IN EACH CHIRP AND DURING THE DRAIN, A WORD WAITING IN THE FIRST CYCLE AFTER
    for (int k = 0; k < 5; k++) begin
      case (k)
        0: wait_model(0, 40);
        1: wait_model(1, 100);
        2: wait_model(2, 200);
        3: wait_model(3, 100);
        default: begin
          wait_model(3, LAST_BIN);
          while (!(cube_q.size() != 0 && cube_q[0].idx >= BINS + 44)) @(tick_ev);
        end
      endcase
      fft_q.delete();
      do_gen(GEN_SCENE);
      push_group();
      if (k % 2 == 1) fft_q[0].first = 1'b0;
      core_reset(8, 0);
      first_cycle_access(1, 32'h0000_0530);
      reg_check(A_ID);
      read_snapshots();
      reg_check(A_CTRL);
      reg_check(A_CONFIG);
      reg_check(A_PMIN);
      wait_taken();
      lane_setup(0, 1, 1, P_MIN_RESET, 1);
      send_scene_groups(1);
    end
    send_scene_groups(1);
    wait_idle();
    read_snapshots();

    // CORE RESET AT TEN POINTS OF AN AXI_ACLK CYCLE, LONG AND SHORT, AROUND AN ACCESS
    // Pulses of 0.35 to 3.45 clk cycles are shorter than two axi_aclk cycles. No fall or release
    // lands on an edge of clk.
    begin
      real at[5] = '{0.1, 0.3, 0.45, 0.7, 0.9};
      real length[5] = '{8.0, 0.35, 1.25, 2.15, 3.45};
      int n;
      n = 0;
      for (int phase = 0; phase < 2; phase++)
        for (int i = 0; i < 5; i++)
          for (int j = 0; j < 5; j++)
            for (int delay = 0; delay < 3; delay++) begin
              reset_against_access(phase, at[i], length[j], delay, {20'b0, 4'(n % 16), 2'b0, 2'(1 + n % 3), 4'b0});
              n++;
            end
      note($sformatf("%0d core resets around an access", n));
    end
    reg_check(A_ID);
    read_snapshots();
  endtask

  // AXI
  task automatic check_reset_access(bit core, bit rd, logic [31:0] oldv, logic [31:0] newv, axi_result_t res);
    axi_result_t chk;
    longint a;
    longint r;
    bit need_err;
    bit need_ok;
    a = core ? rst_assert_cyc : -1;
    r = rst_release_cyc;
    if (core) begin
      if (res.dropped) begin
        fail("access lost in a core reset");
        return;
      end
      need_err = (res.t_cap > a && res.t_cap <= r + 1) || (res.t_cap <= a && a < res.t_cap + 2);
      need_ok = (res.t_b >= 0 && res.t_b <= a) || res.t_cap > r + 1;
      if (need_err && res.resp !== SLVERR)
        fail($sformatf("%s captured at %0d, core reset %0d..%0d: response %0d, expected SLVERR",
                       rd ? "read" : "write", res.t_cap, a, r, res.resp));
      if (need_ok && res.resp !== OKAY)
        fail($sformatf("%s captured at %0d, core reset %0d..%0d: response %0d, expected OKAY",
                       rd ? "read" : "write", res.t_cap, a, r, res.resp));
      if (res.resp !== OKAY && res.resp !== SLVERR) fail("response neither OKAY nor SLVERR");
      if (rd && res.resp === SLVERR && res.data !== 32'h0) fail("SLVERR read with data");
      if (rd && res.resp === OKAY && res.data !== oldv && res.data !== 32'(P_MIN_RESET)) fail($sformatf("read gave %h", res.data));
    end else if (!res.dropped && res.resp !== OKAY) begin
      fail("response other than OKAY around an AXI reset");
    end
    axi_read_raw(A_ID, 0, 0, chk);
    if (chk.resp !== OKAY || chk.data !== LANE_ID)
      fail($sformatf("ID read after a reset during an access: response %0d, data %h", chk.resp, chk.data));
    axi_read_raw(A_PMIN, 0, 0, chk);
    if (chk.resp !== OKAY) fail("read after reset not OKAY");
    if (core) begin
      if (!rd && chk.data !== 32'(P_MIN_RESET) && chk.data !== newv) fail($sformatf("P_MIN %h after a core reset during a write", chk.data));
      if (!rd && res.resp === OKAY && res.t_cap > r + 1 && chk.data !== newv) fail("write after the core reset lost");
      if (rd && chk.data !== 32'(P_MIN_RESET)) fail($sformatf("P_MIN %h after a core reset", chk.data));
    end else begin
      if (chk.data !== oldv && (rd || chk.data !== newv)) fail($sformatf("P_MIN %h after an AXI reset, old %h new %h", chk.data, oldv, newv));
    end
    r_pmin = chk.data;
  endtask

  task automatic test_axi();
    axi_result_t res;
    axi_result_t res2;
    axi_result_t res3;
    logic [31:0] expected;
    logic [31:0] d;
    logic [31:0] oldv;
    logic [31:0] newv;
    int sweep_bit[$];
    longint sweep_delta[$];
    longint t_bad;
    watchdog_cycles = 120000;

    // RESET VALUES AND UNLISTED OFFSETS
    for (int a = 0; a < 20; a++) reg_check(12'(4 * a));
    reg_check(12'h04C);
    reg_check(12'h100);
    reg_check(12'hFFC);
    reg_check(12'h02E);

    // ACCESS TYPES
    for (int a = 0; a < 20; a++) begin
      if (a == 1 || a == 4 || a == 5) continue;
      reg_write(12'(4 * a), 32'hFFFF_FFFF);
      reg_check(12'(4 * a));
    end
    reg_write(12'h0FC, 32'hFFFF_FFFF);
    reg_check(12'h0FC);
    reg_write(A_CTRL, 32'hFFFF_FFFF);
    reg_check(A_CTRL);
    wait_cycles(20);
    status_expect(1, 0);
    reg_write(A_CTRL, 32'h0);
    wait_cycles(20);
    status_expect(0, 0);
    reg_write(A_TRIM, 32'hFFFF_FFFF);
    wait_cycles(10);
    reg_check(A_TRIM);
    reg_check(A_GROUPS);
    reg_check(A_STATUS);

    // STROBES
    reg_write(A_PMIN, 32'h0000_0000);
    reg_write(A_PMIN, 32'h1122_3344, 4'b0001);
    reg_check(A_PMIN);
    reg_write(A_PMIN, 32'hAABB_CCDD, 4'b1010);
    reg_check(A_PMIN);
    reg_write(A_PMIN, 32'h5566_7788, 4'b0000);
    reg_check(A_PMIN);
    reg_write(A_CONFIG, 32'h0000_0532, 4'b0010);
    reg_check(A_CONFIG);
    reg_write(A_CONFIG, 32'h0000_0021, 4'b0001);
    reg_check(A_CONFIG);
    reg_write(A_TRIM, 32'h0ABC_0123, 4'b0001);
    wait_cycles(10);
    reg_check(A_TRIM);
    reg_write(A_TRIM, 32'h0ABC_0123, 4'b0100);
    wait_cycles(10);
    reg_check(A_TRIM);
    reg_write(A_TRIM, 32'h0000_0000);
    wait_cycles(10);
    reg_check(A_TRIM);

    // CHANNELS TOGETHER AND APART
    axi_write_raw(A_PMIN, 32'h0000_1111, 4'hF, 3, 0, 0, res);
    if (res.resp !== OKAY) fail("W before AW");
    model_reg_write(A_PMIN, 32'h0000_1111, 4'hF, 0);
    reg_check(A_PMIN);
    axi_write_raw(A_PMIN, 32'h0000_2222, 4'hF, 0, 4, 6, res);
    if (res.resp !== OKAY) fail("AW before W, late BREADY");
    model_reg_write(A_PMIN, 32'h0000_2222, 4'hF, 0);
    axi_read_raw(A_PMIN, 0, 5, res);
    if (res.data !== 32'h2222) fail("read with late RREADY");
    fork
      axi_write_raw(A_PMIN, 32'h0000_3333, 4'hF, 0, 0, 0, res);
      axi_read_raw(A_PMIN, 0, 0, res2);
    join
    if (res.t_addr != res2.t_addr) note("AW and AR did not meet on one at_edge");
    else if (res2.data !== 32'h3333) fail($sformatf("AW, W, AR on one at_edge: read %h, expected the written 3333", res2.data));
    model_reg_write(A_PMIN, 32'h0000_3333, 4'hF, 0);
    fork
      axi_write_raw(A_PMIN, 32'h0000_4444, 4'hF, 0, 6, 0, res);
      axi_read_raw(A_PMIN, 1, 0, res2);
    join
    if (res2.data !== 32'h3333) fail($sformatf("read while the write waits for W: %h, expected 3333", res2.data));
    model_reg_write(A_PMIN, 32'h0000_4444, 4'hF, 0);
    fork
      axi_write_raw(A_PMIN, 32'h0000_5555, 4'hF, 0, 0, 0, res);
      axi_read_raw(A_PMIN, 1, 0, res2);
    join
    if (res2.data !== 32'h5555) fail($sformatf("read one cycle after a complete write: %h, expected 5555", res2.data));
    model_reg_write(A_PMIN, 32'h0000_5555, 4'hF, 0);
    fork
      axi_read_raw(A_PMIN, 0, 0, res2);
      axi_write_raw(A_PMIN, 32'h0000_6666, 4'hF, 1, 1, 0, res);
    join
    if (res2.data !== 32'h5555) fail($sformatf("read one cycle before a write: %h, expected 5555", res2.data));
    model_reg_write(A_PMIN, 32'h0000_6666, 4'hF, 0);
    reg_check(A_PMIN);

    // A READ WAITING BEHIND A WRITE, THEN A SECOND WRITE
    // The accesses reach the register file in the order of their address handshakes, a write first
    // on a tie, so the read returns the value of the last write taken before it.
    for (int d = 0; d < 20; d++) begin
      reg_write(A_PMIN, 32'h0000_7000);
      fork
        begin
          axi_write_raw(A_PMIN, 32'h0000_7100 + 32'(d), 4'hF, 0, 0, -1, res);
          axi_write_raw(A_PMIN, 32'h0000_7200 + 32'(d), 4'hF, 0, 0, -1, res3);
        end
        begin
          wait_cycles(d);
          axi_read_raw(A_PMIN, 0, 0, res2);
        end
      join
      if (res2.t_addr < res.t_addr) expected = 32'h0000_7000;
      else if (res2.t_addr < res3.t_addr) expected = 32'h0000_7100 + 32'(d);
      else expected = 32'h0000_7200 + 32'(d);
      if (res.resp !== OKAY || res2.resp !== OKAY || res3.resp !== OKAY || res2.data !== expected)
        fail($sformatf("read taken at %0d between writes taken at %0d and %0d: %h, expected %h", res2.t_addr,
                       res.t_addr, res3.t_addr, res2.data, expected));
      note($sformatf("read %0d edges after the first write's handshake, %0d before the second's: %h",
                     res2.t_addr - res.t_addr, res3.t_addr - res2.t_addr, res2.data));
      model_reg_write(A_PMIN, 32'h0000_7200 + 32'(d), 4'hF, 0);
    end
    reg_check(A_PMIN);

    // AXI RESET PULSES SHORTER THAN AN AXI_ACLK CYCLE DURING A READ, AN ACCESS AT ONCE AFTER
    for (int off = 0; off < 16; off++) begin
      fork
        axi_read_raw((off % 2 == 0) ? A_PMIN : A_ID, 0, (off % 3 == 0) ? 2 : 0, res);
        begin
          wait_cycles(off);
          axi_reset(0.25 + 0.25 * real'(off % 4), 0);
        end
      join
      // The dropped read returns at the bench's next sample, which can follow the release.
      first_cycle_access(0, 32'h0000_0210 + 32'(off % 3) * 32'h100, 0);
      reg_check(A_ID);
    end

    // RESETS AT EVERY OFFSET OF A WRITE AND A READ
    for (int core = 1; core >= 0; core--) begin
      for (int rd = 0; rd < 2; rd++) begin
        for (int off = 0; off < 24; off++) begin
          oldv = 32'h0A50_0000 + 32'(off);
          newv = 32'h5C0F_FEE0 + 32'(off);
          reg_write(A_PMIN, oldv);
          fork
            begin
              if (rd) axi_read_raw(A_PMIN, 0, (off % 3 == 1) ? 4 : 0, res);
              else axi_write_raw(A_PMIN, newv, 4'hF, 0, 0, (off % 5 == 4) ? 3 : 0, res);
            end
            begin
              wait_cycles(off);
              if (core) core_reset((off % 2 == 0) ? 1 : 5);
              else axi_reset(1 + 3 * (off % 4));
            end
          join
          check_reset_access(core, rd, oldv, newv, res);
          note($sformatf("%s reset %0d edges into a %s: captured at %0d, response %s", core ? "core" : "AXI", off,
                         rd ? "read" : "write", res.t_cap - (core ? rst_assert_cyc : arst_assert_cyc), res.dropped ? "none" :
                         (res.resp === OKAY ? "OKAY" : "SLVERR")));
        end
      end
    end

    // STICKY BITS WITH STROBES
    // A marker mismatch and equal bands in one group closed by a disable in chirp 3.
    reg_write(A_CONFIG, 32'h0000_0222);
    reg_write(A_CTRL, 32'h1);
    wait_cycles(6);
    do_gen(GEN_SCENE);
    push_words(0, 0, 3, 0);
    fft_q[5].last = 1'b1;
    wait_taken();
    wait_cycles(4);
    reg_write(A_CTRL, 32'h0);
    wait_idle(4000);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'hFFFF_FFFF, 4'b1101);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'h0000_0100, 4'b0010);
    reg_check(A_STATUS);
    reg_write(A_STATUS, 32'h0000_0200, 4'b0010);
    reg_check(A_STATUS);
    reg_check(A_GROUPS);

    // W1C AGAINST A MARKER MISMATCH (one access at a time, so a repeated clear would show)
    reg_write(A_CONFIG, 32'h0000_0210);
    st_unsure = 1;
    for (int off = -6; off <= 22; off++) begin
      reg_write(A_CTRL, 32'h1);
      wait_cycles(6);
      do_gen(GEN_SCENE);
      push_words(0, 0, 0, 7);
      if (off == -6) fft_q[3].first = 1'b1;
      wait_taken();
      wait_cycles(2);
      fork
        axi_write_raw(A_STATUS, 32'h0000_0100, 4'b0010, 0, 0, 0, res);
        begin
          wait_cycles(off + 6);
          push_words(0, 8, 0, 8);
          fft_q[0].first = 1'b1;
          wait_taken();
          t_bad = cyc;
        end
      join
      wait_cycles(4);
      axi_read_raw(A_STATUS, 0, 0, res2);
      if (off > -6) begin
        sweep_bit.push_back(int'(res2.data[8]));
        sweep_delta.push_back(t_bad - res.t_cap);
        if (t_bad < res.t_cap && res2.data[8] !== 1'b0) fail("mismatch before the W1C write survived it");
        if (t_bad > res.t_b + 2 && res2.data[8] !== 1'b1) fail("mismatch after the W1C response was cleared");
      end
      reg_write(A_CTRL, 32'h0);
      wait_cycles(10);
    end
    for (int i = 0; i < sweep_bit.size(); i++)
      note($sformatf("W1C against a mismatch %0d edges after the write was taken: MARKER_ERR %0d", sweep_delta[i], sweep_bit[i]));
    for (int i = 1; i < sweep_bit.size(); i++) begin
      if (sweep_delta[i] > sweep_delta[i - 1] && sweep_bit[i] < sweep_bit[i - 1])
        fail($sformatf("W1C against a mismatch %0d edges after the write left the bit clear", sweep_delta[i]));
    end
    reg_write(A_STATUS, 32'h00F0_0300);
    st_marker = 0;
    st_cfgerr = 0;
    st_unsure = 0;
    reg_check(A_STATUS);

    // ONE ORDINARY GROUP, FOR THE LATENCY FIGURE
    lane_setup(0, 1, 3, P_MIN_RESET, 1);
    send_scene_groups(1);
    wait_idle();
    read_snapshots();
  endtask

  // ESTIMATOR

  // Transmitter t on receiver 0 with P(t) exactly p, as sums of two squares per bin, and a small
  // leakage in one empty band so that a held and an updated trim differ.
  longint pair_x;

  function automatic longint isqrt(longint v);
    longint r;
    r = longint'($floor($sqrt(real'(v))));
    while (r * r > v) r--;
    while ((r + 1) * (r + 1) <= v) r++;
    return r;
  endfunction

  function automatic void fill_power(int t, int k, int e, longint p);
    longint rest;
    longint a;
    longint b;
    int bin;
    rest = p;
    bin = HALF * t;
    while (rest > 0 && bin < HALF * t + HALF) begin
      a = isqrt(rest);
      if (a > 2000) a = 2000;
      rest -= a * a;
      b = isqrt(rest);
      if (b > 2000) b = 2000;
      rest -= b * b;
      bb_i[bin][0][k] = 64 * a;
      bb_q[bin][0][k] = 64 * b;
      bin++;
    end
    if (rest != 0) fail("bench: power not reachable");
    bb_q[bin - 1][0][e] = 4 * 300;
  endfunction

  task automatic power_pair(longint x);
    int ea;
    int eb;
    pair_x = x;
    wait_stream();
    do_gen(GEN_CLEAR);
    empty_bands(sc_band[0], sc_band[1], ea, eb);
    fill_power(0, sc_band[0], ea, x);
    fill_power(1, sc_band[1], ea, x + 1);
    do_gen(GEN_BANDS);
    push_group();
  endtask

  // Random T per bin (log-uniform size) and E scaled to a random fraction of the range limit
  task automatic craft_random(int k0, int k1);
    int k[2];
    int ea;
    int eb;
    int pa;
    int qa;
    int pb;
    int qb;
    int s;
    int n;
    int b;
    longint a;
    longint amax;
    longint m;
    real f;
    k[0] = k0;
    k[1] = k1;
    do_gen(GEN_CLEAR);
    empty_bands(k0, k1, ea, eb);
    for (int t = 0; t < 2; t++) begin
      est_weights(k0, k1, t, pa, qa, pb, qb, s);
      n = rng_range(1, HALF);
      amax = longint'($exp(rng_unit() * $ln(1700.0)));
      if (amax < 1) amax = 1;
      f = 2.2 * rng_unit() - 1.1;
      for (int i = 0; i < n; i++) begin
        b = HALF * t + i;
        a = 1 + longint'(rng64() % u64_t'(amax));
        bb_i[b][0][k[t]] = 64 * a;
        bb_q[b][0][k[t]] = (i % 3 == 0) ? 64 * longint'(rng_range(-20, 20)) : 0;
        m = longint'(f * real'(a) * real'(16 << s) / real'(pa * pa + qa * qa + pb * pb + qb * qb));
        m = clamp(m + longint'(rng_range(-2, 2)), -2047, 2047);
        bb_i[b][0][ea] = 4 * qa * m;
        bb_q[b][0][ea] = 4 * pa * m;
        bb_i[b][0][eb] = 4 * qb * m;
        bb_q[b][0][eb] = 4 * pb * m;
      end
    end
    do_gen(GEN_BANDS);
  endtask

  // P values whose e^2 lies within 2^25 of a multiple of 2^31, so that ope2 = 2^17 + (E2 >> 31)
  // sits at a rounding edge, for both signs of e
  longint edge_p[$];

  function automatic void find_ope2_edges();
    longint pn;
    longint y;
    longint x0;
    longint e;
    longint r;
    int lz;
    int found[2];
    found[0] = 0;
    found[1] = 0;
    for (longint p = 4096; p < 65536; p++) begin
      lz = lzc34(p);
      pn = (p << lz) & 64'h3_FFFF_FFFF;
      y = pn >> 17;
      x0 = 128 + seed_entry((pn >> 26) & 127);
      e = (longint'(1) <<< 24) - y * x0;
      if (e * e < (longint'(1) << 31)) continue;
      r = (e * e) & 64'h7FFF_FFFF;
      if (r >= (1 << 25) && r <= (1 << 31) - (1 << 25)) continue;
      if (found[e < 0] >= 6) continue;
      found[e < 0]++;
      edge_p.push_back(p);
      p += 1500;
    end
    note($sformatf("ope2 rounding edges: %0d values of P with e > 0 and %0d with e < 0", found[0], found[1]));
  endfunction

  // Transmitter t with P(t) exactly p from small T, and E = mu j conj(w_a) T on band ea, so that
  // L_t is about f P(t) 2^(4+s)
  function automatic void edge_tx(int t, int k0, int k1, longint p, real f);
    int k[2];
    int ea;
    int eb;
    int pa;
    int qa;
    int pb;
    int qb;
    int s;
    longint rest;
    longint a;
    longint b;
    real mu;
    int bin;
    k[0] = k0;
    k[1] = k1;
    empty_bands(k0, k1, ea, eb);
    est_weights(k0, k1, t, pa, qa, pb, qb, s);
    mu = f * real'(16 << s) / real'(pa * pa + qa * qa);
    rest = p;
    bin = HALF * t;
    while (rest > 0) begin
      a = isqrt(rest);
      if (a > 90) a = 90;
      rest -= a * a;
      b = isqrt(rest);
      if (b > 90) b = 90;
      rest -= b * b;
      bb_i[bin][0][k[t]] = 64 * a;
      bb_q[bin][0][k[t]] = 64 * b;
      bb_i[bin][0][ea] = 4 * clamp(longint'(mu * real'(qa * a - pa * b)), -2047, 2047);
      bb_q[bin][0][ea] = 4 * clamp(longint'(mu * real'(pa * a + qa * b)), -2047, 2047);
      bin++;
    end
  endfunction

  task automatic craft_group(int gain, real f0, real f1, int a, int n);
    wait_stream();
    craft_leak(sc_band[0], sc_band[1], f0, f1, a, n);
    push_group();
    reg_write(A_CONFIG, {20'b0, 4'(gain), 2'b0, 2'(sc_band[1]), 2'b0, 2'(sc_band[0])});
  endtask

  // The bench's checks of a drawn group wait until the lane model has closed it.
  task automatic wait_made(longint p0);
    int k;
    k = 0;
    while (last_made.p[0] != p0 && k < 3 * GROUP_WORDS) begin
      @(tick_ev);
      k++;
    end
    if (last_made.p[0] != p0) fail($sformatf("bench: no group with P(0) = %0d closed", p0));
  endtask

  task automatic after_slot_check();
    wait_slot();
    wait_cycles(20);
    read_snapshots();
  endtask

  task automatic test_estimator();
    real f[6] = '{0.99, 1.0, 2.0, 4.0, 64.0, 1024.0};
    longint pair_values[4] = '{64'h2AA_AAAA, 64'h1555_5555, 64'h3555_5555, 64'h6AAA_AAAA};
    int gain;
    int rnd_bands[2];
    watchdog_cycles = 240000;
    lane_setup(1, 3, 0, 0, 1);

    // |L| AGAINST THE RANGE LIMIT FOR EVERY GAIN
    for (int g = 0; g < 16; g++) begin
      craft_group(g, 0.99, -0.99, 8, 64);
      if (g == 0) note($sformatf("factors reached: %f %f", craft_reach[0], craft_reach[1]));
    end
    for (int g = 0; g < 16; g++) begin
      craft_group(15 - g, (g % 2 == 0 ? 1.0 : -1.0) * f[1 + g % 5], (g % 2 == 0 ? -1.0 : 1.0) * f[1 + (g + 2) % 5],
                  (g % 5 < 3) ? 8 : 1, 64);
      if (g % 5 >= 3) note($sformatf("factors reached: %f %f", craft_reach[0], craft_reach[1]));
    end
    wait_idle();
    read_snapshots();
    clear_sticky();

    // ZERO BAND WITH P_MIN = 0, AND P AROUND P_MIN
    wait_stream();
    do_gen(GEN_CLEAR);
    bb_i[7][0][sc_band[1]] = 64;
    do_gen(GEN_BANDS);
    push_group();
    after_slot_check();
    reg_write(A_PMIN, 32'(P_MIN_RESET));
    wait_stream();
    do_gen(GEN_CLEAR);
    bb_i[3][0][sc_band[0]] = 64 * 22;
    bb_i[4][0][sc_band[0]] = 64 * 5;
    bb_i[5][0][sc_band[0]] = 64 * 1;
    bb_q[HALF + 50][0][sc_band[0]] = -64;
    bb_i[200][0][sc_band[1]] = 64 * 16;
    bb_q[HALF + 200][0][sc_band[1]] = 64 * 16;
    do_gen(GEN_BANDS);
    push_group();
    wait_made(P_MIN_RESET - 1);
    after_slot_check();
    if (!last_made.low[0] || last_made.low[1] || last_made.p[1] != P_MIN_RESET)
      fail("bench: powers P_MIN - 1 and P_MIN not formed");
    reg_write(A_STATUS, 32'h00F0_0000, 4'b0100);
    reg_check(A_STATUS);

    // P_MIN AGAINST P(t) AT EVERY BIT: P(0) = X is low, P(1) = X + 1 = P_MIN is not
    for (int i = 0; i < 4; i++) begin
      power_pair(pair_values[i]);
      reg_write(A_PMIN, 32'(pair_x + 1));
      wait_made(pair_x);
      after_slot_check();
      if (last_made.p[0] != pair_x || !last_made.low[0] || last_made.low[1])
        fail($sformatf("bench: power pair %0d not at the threshold", pair_x));
    end
    reg_write(A_PMIN, 32'd0);
    reg_write(A_STATUS, 32'h00F0_0000, 4'b0100);

    // OPE2 AT ITS ROUNDING EDGES, |eps| NEAR 1
    find_ope2_edges();
    for (int i = 0; i + 1 < edge_p.size(); i += 2) begin
      wait_stream();
      do_gen(GEN_CLEAR);
      edge_tx(0, sc_band[0], sc_band[1], edge_p[i], (i % 4 == 0) ? 0.97 : -0.97);
      edge_tx(1, sc_band[0], sc_band[1], edge_p[i + 1], (i % 4 == 0) ? -0.97 : 0.97);
      do_gen(GEN_BANDS);
      push_group();
      wait_made(edge_p[i]);
      after_slot_check();
      if (last_made.low[0] || last_made.low[1] || last_made.range[0] || last_made.range[1])
        fail("bench: rounding-edge group held");
    end

    // RANDOM SWEEP OF DRAWN GROUPS: RANDOM MANTISSAS AND BAND PAIRS
    for (int i = 0; i < 24; i++) begin
      wait_stream();
      rnd_bands[0] = rng_range(0, 3);
      rnd_bands[1] = (rnd_bands[0] + rng_range(1, 3)) % 4;
      craft_random(rnd_bands[0], rnd_bands[1]);
      push_group();
      reg_write(A_CONFIG, {20'b0, 4'(rng_range(0, 15)), 2'b0, 2'(rnd_bands[1]), 2'b0, 2'(rnd_bands[0])});
      reg_write(A_PMIN, (i % 4 == 0) ? 32'(rng_range(0, 1 << 20)) : 32'd0);
      after_slot_check();
    end
    reg_write(A_CONFIG, {20'b0, 4'd2, 2'b0, 2'(sc_band[1]), 2'b0, 2'(sc_band[0])});

    // RANDOM SWEEP
    for (int i = 0; i < 10; i++) begin
      wait_stream();
      gain = rng_range(0, 15);
      if (i % 2 == 0) begin
        sc_d[0] = deg(6.0 * rng_unit() - 3.0);
        sc_d[1] = deg(6.0 * rng_unit() - 3.0);
        sc_amp[0] = 30.0 + 9000.0 * rng_unit() * rng_unit();
        sc_amp[1] = 30.0 + 9000.0 * rng_unit() * rng_unit();
        sc_noise = 1.0 + 40.0 * rng_unit();
        do_gen(GEN_SCENE);
      end else begin
        craft_leak(sc_band[0], sc_band[1], 2.0 * rng_unit() - 1.0, 3.0 * rng_unit() - 1.5, rng_range(1, 40), rng_range(1, HALF));
      end
      push_group();
      reg_write(A_CONFIG, {20'b0, 4'(gain), 2'b0, 2'(sc_band[1]), 2'b0, 2'(sc_band[0])});
      reg_write(A_PMIN, (i % 3 == 0) ? 32'(rng_range(0, 800000)) : 32'(P_MIN_RESET));
      after_slot_check();
    end
    wait_idle();
    read_snapshots();
  endtask

  // MARKERS
  task automatic test_markers();
    real ideal0;
    real ideal1;
    watchdog_cycles = 120000;
    sc_d[0] = deg(1.0);
    sc_d[1] = deg(-1.0);
    ideal0 = ideal_trim(sc_d[0]);
    ideal1 = ideal_trim(sc_d[1]);
    cube_ready_pct = 90;
    lane_setup(0, 1, 0, P_MIN_RESET, 1);
    send_scene_groups(2);

    // FFT DROPS TWO CHIRPS
    wait_stream();
    do_gen(GEN_SCENE);
    push_words(0, 0, 1, LAST_BIN);
    send_scene_groups(3);
    wait_idle();
    reg_check(A_STATUS);
    read_snapshots();

    // FFT DROPS ONE CHIRP
    wait_stream();
    do_gen(GEN_SCENE);
    push_words(0, 0, 0, LAST_BIN);
    push_words(2, 0, 3, LAST_BIN);
    send_scene_groups(3);

    // FFT DROPS ONE BIN
    wait_stream();
    do_gen(GEN_SCENE);
    push_words(0, 0, 1, 76);
    push_words(1, 78, 3, LAST_BIN);
    send_scene_groups(3);

    // LAST WORD OF A GROUP WITHOUT fft_last, FIRST WORD WITH fft_last
    wait_stream();
    do_gen(GEN_SCENE);
    push_group();
    fft_q[fft_q.size() - 1].last = 1'b0;
    send_scene_groups(4);
    wait_idle();
    read_snapshots();
    if (trim_distance(m_trim[0], ideal0) > 1.0 || trim_distance(m_trim[1], ideal1) > 1.0)
      fail($sformatf("trims %0d %0d not within 1 LSB of %f %f after realignment", m_trim[0], m_trim[1], ideal0, ideal1));
  endtask

  // ENABLE
  task automatic disable_at(int chirp, int bin, bit keep_stream);
    wait_model(chirp, bin);
    if (!keep_stream) wait_taken();
    reg_write(A_CTRL, 32'h2);
  endtask

  task automatic test_enable();
    watchdog_cycles = 120000;
    sc_d[0] = deg(0.5);
    sc_d[1] = deg(-0.5);
    cube_ready_pct = 80;

    // IDLE, AND DISCARD STATE
    reg_write(A_CTRL, 32'h2);
    wait_cycles(10);
    status_expect(0, 0);
    reg_write(A_CTRL, 32'h3);
    wait_cycles(10);
    status_expect(1, 0);
    reg_write(A_CTRL, 32'h2);
    wait_cycles(10);
    status_expect(0, 0);
    lane_setup(0, 1, 1, P_MIN_RESET, 1);
    send_scene_groups(1);

    // DISABLE IN CHIRPS 0, 1 AND 2 WITH THE STREAM RUNNING, PREVIOUS DRAIN IN FLIGHT
    for (int c = 0; c < 3; c++) begin
      send_scene_groups(1);
      wait_stream(0);
      do_gen(GEN_SCENE);
      push_group();
      disable_at(c, (c == 0) ? 30 : 120, 1);
      wait_taken();
      wait_idle();
      status_expect(0, 0);
      reg_write(A_CTRL, 32'h3);
      wait_cycles(8);
      status_expect(1, 0);
      send_scene_groups(1);
    end

    // DISABLE IN CHIRP 3 WITH THE STREAM STOPPED: ZERO FILL
    wait_stream(0);
    do_gen(GEN_SCENE);
    push_words(0, 0, 3, 99);
    wait_model(3, 100);
    wait_cycles(5);
    status_expect(1, 1);
    reg_write(A_CTRL, 32'h2);
    wait_idle();
    status_expect(0, 0);
    read_snapshots();

    // DISABLE AT THE CHIRP 3 BOUNDARY, THEN WORDS ON A STOPPED LANE
    lane_setup(0, 1, 1, P_MIN_RESET, 1);
    do_gen(GEN_SCENE);
    push_words(0, 0, 2, LAST_BIN);
    wait_taken();
    wait_cycles(3);
    reg_write(A_CTRL, 32'h2);
    wait_idle();
    do_gen(GEN_SCENE);
    push_group();
    wait_taken();
    wait_idle();
    status_expect(0, 0);

    // DISABLE WHILE THE DRAIN IS STALLED, AND IN CHIRP 3 WHILE CUBE_READY IS LOW
    lane_setup(0, 1, 1, P_MIN_RESET, 1);
    send_scene_groups(1);
    wait_stream(0);
    do_gen(GEN_SCENE);
    push_words(0, 0, 0, 40);
    while (!(cube_q.size() != 0 && cube_q[0].idx >= BINS + 24)) @(tick_ev);
    cube_force = 0;
    wait_taken();
    reg_write(A_CTRL, 32'h2);
    wait_cycles(30);
    status_expect(1, 0);
    cube_force = -1;
    wait_idle();
    status_expect(0, 0);
    lane_setup(0, 1, 1, P_MIN_RESET, 1);
    do_gen(GEN_SCENE);
    push_words(0, 0, 3, 30);
    wait_taken();
    cube_force = 0;
    wait_cycles(20);
    reg_write(A_CTRL, 32'h2);
    wait_cycles(100);
    status_expect(1, 1);
    cube_force = -1;
    wait_idle();
    status_expect(0, 0);

    // RE-ENABLE DURING A DISABLE, AND A TOGGLE DURING A DISABLE
    for (int v = 0; v < 2; v++) begin
      lane_setup(0, 1, 1, P_MIN_RESET, 1);
      send_scene_groups(1);
      wait_stream(0);
      while (!(cube_q.size() != 0 && cube_q[0].idx >= BINS + 44)) @(tick_ev);
      cube_force = 0;
      reg_write(A_CTRL, 32'h2);
      wait_cycles(10);
      reg_write(A_CTRL, 32'h3);
      if (v == 1) reg_write(A_CTRL, 32'h2);
      wait_cycles(10);
      status_expect(1, 0);
      cube_force = -1;
      wait_idle();
      wait_cycles(10);
      status_expect(v == 0, 0);
      if (v == 0) begin
        send_scene_groups(1);
        wait_idle();
      end
    end
    read_snapshots();
  endtask

  // CONFIGURATION
  task automatic test_config();
    int taken_at[$];
    int offs[$];
    int v0;
    int v1;
    int n0;
    int target;
    axi_result_t res;
    watchdog_cycles = 120000;
    sc_d[0] = deg(0.7);
    sc_d[1] = deg(-0.9);
    cube_force = 1;
    lane_setup(0, 1, 2, P_MIN_RESET, 1);
    send_scene_groups(1);

    // WRITES 12 TO 30 CYCLES AFTER THE LAST BIN
    // A one-cycle gap before every other group moves the last bin against the axi_aclk phase.
    for (int k = 10; k <= 41; k++) begin
      if (load_q.size() != 0) begin
        send_scene_groups(1);
        while (load_q.size() != 0) @(tick_ev);
      end
      target = m_grp_done + 1;
      wait_stream();
      do_gen(GEN_SCENE);
      push_group();
      fft_q[fft_q.size() - GROUP_WORDS].gap = 4'(k % 2);
      while (m_grp_done < target) @(tick_ev);
      if (k <= 30) begin
        while (cyc < last_end_edge + k - 1) @(tick_ev);
        v0 = 100 + 7 * k;
        v1 = 3000 - 11 * k;
        n0 = n_taken;
        axi_write_raw(A_TRIM, {4'b0, 12'(v1), 4'b0, 12'(v0)}, 4'hF, 0, 0, 0, res);
        if (res.resp !== OKAY) fail("TRIM write not OKAY");
        offs.push_back(int'(res.t_cap - last_end_edge));
        wait_cycles(30);
        reg_check(A_STATUS);
        taken_at.push_back(n_taken - n0);
        reg_write(A_CONFIG, {20'b0, 4'(k % 3), 2'b0, 2'b01, 2'b0, 2'b00});
        reg_write(A_PMIN, 32'(100 + k));
      end else begin
        // Shadowed settings landing around the slot of the group in flight must not touch it.
        while (cyc < last_end_edge + k - 17) @(tick_ev);
        case (k % 3)
          0: reg_write(A_CONFIG, {20'b0, 4'((k + 5) % 16), 2'b0, 2'b01, 2'b0, 2'b00});
          1: reg_write(A_CTRL, {30'b0, ~r_ctrl[1], 1'b1});
          default: reg_write(A_PMIN, (r_pmin == 32'hFFFF_FFFF) ? 32'(P_MIN_RESET) : 32'hFFFF_FFFF);
        endcase
        note($sformatf("settings write %0d complete %0d edges after the last bin", k % 3, cyc - last_end_edge));
      end
    end
    reg_write(A_CTRL, 32'h3);
    reg_write(A_PMIN, 32'(P_MIN_RESET));
    for (int i = 0; i < offs.size(); i++) note($sformatf("trim write complete %0d edges after the last bin: taken in its slot %0d", offs[i], taken_at[i]));
    for (int i = 0; i < offs.size(); i++) begin
      for (int j = 0; j < offs.size(); j++) begin
        if (offs[j] > offs[i] && taken_at[j] > taken_at[i])
          fail($sformatf("trim write at %0d edges taken in its slot, one at %0d was not", offs[j], offs[i]));
      end
    end
    wait_idle();

    // TWO TRIM WRITES BEFORE ONE SLOT
    send_scene_groups(1);
    wait_model(1, 0);
    reg_write(A_TRIM, {4'b0, 12'd1111, 4'b0, 12'd2222});
    reg_write(A_TRIM, {4'b0, 12'd3333, 4'b0, 12'd444});
    reg_check(A_STATUS);
    wait_idle();
    reg_check(A_TRIM);

    // BAND CHANGES AROUND THE SAMPLING POINT
    cube_force = -1;
    cube_ready_pct = 85;
    wait_stream(0);
    do_gen(GEN_SCENE);
    push_words(0, 0, 2, LAST_BIN);
    wait_taken();
    reg_write(A_CONFIG, 32'h0000_0223);
    push_words(3, 0, 3, LAST_BIN);
    wait_stream(0);
    do_gen(GEN_SCENE);
    push_words(0, 0, 3, 0);
    wait_taken();
    reg_write(A_CONFIG, 32'h0000_0132);
    push_words(3, 1, 3, LAST_BIN);
    send_scene_groups(1);
    wait_model(3, 120);
    reg_write(A_CONFIG, 32'h0000_0310);
    send_scene_groups(1);
    wait_model(3, LAST_BIN - 9);
    reg_write(A_CONFIG, 32'h0000_0201);
    reg_write(A_CTRL, 32'h1);
    send_scene_groups(1);
    wait_model(0, 10);
    reg_write(A_CTRL, 32'h3);
    reg_write(A_PMIN, 32'd100000000);
    send_scene_groups(1);
    wait_model(1, 10);
    reg_write(A_PMIN, 32'(P_MIN_RESET));

    // EQUAL BANDS AT THE SAMPLING POINT, AND EQUAL BANDS CORRECTED IN TIME
    send_scene_groups(1);
    wait_model(0, 100);
    reg_write(A_CONFIG, 32'h0000_0222);
    wait_model(3, 10);
    reg_check(A_STATUS);
    reg_write(A_CONFIG, 32'h0000_0210);
    send_scene_groups(1);
    wait_idle();
    reg_check(A_STATUS);
    clear_sticky();
    send_scene_groups(1);
    wait_model(0, 50);
    reg_write(A_CONFIG, 32'h0000_0233);
    wait_model(1, 50);
    reg_write(A_CONFIG, 32'h0000_0230);
    wait_idle();
    reg_check(A_STATUS);
    read_snapshots();
  endtask

  // LOOP
  // The sequencer model applies the trims latched during one group from the next group on, so a
  // phase error d of transmitter t needs a trim of d 4096 / 2 pi.
  task automatic loop_run(int gain, real d0, real d1, int groups, bit converge);
    real ideal[2];
    real gap_now[2];
    real gap_prev[2];
    int last_trim[2];
    wait_idle();
    reg_write(A_CTRL, 32'h0);
    reg_write(A_TRIM, 32'h0);
    wait_cycles(20);
    sc_d[0] = d0;
    sc_d[1] = d1;
    ideal[0] = ideal_trim(d0);
    ideal[1] = ideal_trim(d1);
    gap_prev[0] = trim_distance(0, ideal[0]);
    gap_prev[1] = trim_distance(0, ideal[1]);
    lane_setup(0, 1, gain, P_MIN_RESET, 1);
    for (int g = 0; g < groups; g++) begin
      send_scene_groups(1);
      if (g > 0) begin
        wait_slot();
        for (int t = 0; t < 2; t++) begin
          gap_now[t] = trim_distance(m_trim[t], ideal[t]);
          if (gain >= 1 && gap_now[t] > gap_prev[t] + 0.001 && gap_now[t] > 1.0)
            fail($sformatf("gain %0d: trim %0d of TX%0d moved away from %f", gain, m_trim[t], t, ideal[t]));
          gap_prev[t] = gap_now[t];
        end
      end
    end
    wait_idle();
    for (int t = 0; t < 2; t++) begin
      gap_now[t] = trim_distance(m_trim[t], ideal[t]);
      if (converge && gap_now[t] > 1.0)
        fail($sformatf("gain %0d: trim %0d of TX%0d not within 1 LSB of %f after %0d groups", gain, m_trim[t], t, ideal[t], groups));
    end
    note($sformatf("loop gain %0d errors %f %f deg: trims %0d %0d after %0d groups (ideal %f %f)",
                   gain, d0 * 180.0 / PI, d1 * 180.0 / PI, m_trim[0], m_trim[1], groups, ideal[0], ideal[1]));
  endtask

  task automatic test_loop();
    int need[3] = '{9, 13, 30};
    watchdog_cycles = 800000;
    cube_force = 1;
    sc_noise = 2.0;
    for (int g = 0; g < 3; g++) begin
      loop_run(g, deg(1.0), 0.0, need[g], 1);
      loop_run(g, 0.0, deg(1.0), need[g], 1);
      loop_run(g, deg(1.0), deg(-1.0), need[g], 1);
    end
    loop_run(3, deg(1.0), deg(-1.0), 52, 1);
    for (int g = 4; g < 16; g++) loop_run(g, deg(1.0), deg(-1.0), 4, 0);
    read_snapshots();
  endtask

  // BANDS
  task automatic test_bands();
    logic [31:0] d;
    axi_result_t res;
    int pairs[12][2];
    int n;
    watchdog_cycles = 120000;
    cube_ready_pct = 90;

    // A HIGH WORD BEFORE ANY LOW WORD READS 0
    reg_check(A_LEAK0_LO + 12'h4);
    reg_check(A_POWER1_LO + 12'h4);

    // TX1 CODED j^n LANDS IN THE TX1 WORDS, BAND 3 STAYS EMPTY
    sc_on[0] = 0;
    sc_on[1] = 1;
    sc_band[0] = 0;
    sc_band[1] = 1;
    lane_setup(0, 1, 2, P_MIN_RESET, 0);
    send_scene_groups(1);
    wait_idle();
    if (!(last_energy[1] > 1000.0 * (last_energy[0] + 1.0)))
      fail($sformatf("TX1 coded j^n: band energies %e (TX0 words) %e (TX1 words)", last_energy[0], last_energy[1]));
    reg_write(A_CONFIG, 32'h0000_0213);
    sc_band[0] = 3;
    do_gen(GEN_SCENE);
    sc_band[0] = 0;
    push_group();
    wait_idle();
    if (!(last_energy[1] > 1000.0 * (last_energy[0] + 1.0)))
      fail($sformatf("band 3 with TX1 coded j^n: energies %e (band 3) %e (band 1)", last_energy[0], last_energy[1]));
    sc_on[0] = 1;

    // EVERY BAND PAIR, ERROR ON TX0 ONLY: THE OTHER TRANSMITTER CANCELS
    n = 0;
    for (int k0 = 0; k0 < 4; k0++)
      for (int k1 = 0; k1 < 4; k1++)
        if (k0 != k1) begin
          pairs[n][0] = k0;
          pairs[n][1] = k1;
          n++;
        end
    sc_d[0] = deg(1.5);
    sc_d[1] = 0.0;
    sc_noise = 1.0;
    for (int i = 0; i < 12; i++) begin
      wait_stream();
      sc_band[0] = pairs[i][0];
      sc_band[1] = pairs[i][1];
      do_gen(GEN_SCENE);
      push_group();
      reg_write(A_CONFIG, {20'b0, 4'd15, 2'b0, 2'(pairs[i][1]), 2'b0, 2'(pairs[i][0])});
      reg_write(A_CTRL, 32'h3);
      wait_idle();
      read_snapshots();
      if (last_made.eps[1] > 120 || last_made.eps[1] < -120 || last_made.eps[0] > -300 || last_made.eps[0] < -1500)
        fail($sformatf("bands %0d %0d: eps %0d %0d, expected about -857 and 0", pairs[i][0], pairs[i][1],
                       last_made.eps[0], last_made.eps[1]));
    end
    wait_idle();

    // SNAPSHOT PAIRS DO NOT TEAR
    sc_band[0] = 0;
    sc_band[1] = 1;
    reg_write(A_CONFIG, 32'h0000_0210);
    sc_d[0] = deg(2.0);
    send_scene_groups(1);
    wait_idle();
    reg_check(A_LEAK0_LO);
    reg_check(A_POWER0_LO);
    reg_check(A_LEAK0_LO + 12'h4);
    sc_d[0] = deg(-2.0);
    send_scene_groups(1);
    wait_idle();
    reg_check(A_STATUS);
    reg_check(A_GROUPS);
    reg_check(A_POWER0_LO);
    reg_check(A_LEAK1_LO);
    reg_check(A_POWER1_LO);
    reg_check(A_ERROR0);
    reg_check(A_LEAK0_LO + 12'h4);
    reg_check(A_POWER0_LO + 12'h4);
    reg_check(A_LEAK1_LO + 12'h4);
    reg_check(A_LEAK0_LO);
    reg_check(A_LEAK0_LO + 12'h4);

    // ROUNDING EDGES: +-2047.5 TO 2047, PACKER SATURATION
    wait_stream();
    do_gen(GEN_CLEAR);
    for (int b = 0; b < BINS; b++) begin
      for (int r = 0; r < 2; r++) begin
        if (b % 2 == 0) begin
          bb_i[b][r][0] = (b % 4 == 0) ? 131040 : -131040;
          bb_q[b][r][0] = (b % 3 == 0) ? 131008 : -131068 + 4 * (b % 3);
        end else begin
          bb_i[b][r][0] = 320;
          bb_i[b][r][2] = (b % 4 == 1) ? 8188 : -8188;
          bb_q[b][r][3] = (b % 3 == 0) ? -8192 : 8184 + 4 * (b % 2);
        end
      end
    end
    do_gen(GEN_BANDS);
    for (int b = BINS - 15; b < BINS; b += 2) begin
      for (int n = 0; n < 4; n++) begin
        gw[n][b][0 +: 16] = (n % 2 == 0) ? 16'sd2048 : -16'sd2047;
        gw[n][b][16 +: 16] = (n % 2 == 0) ? -16'sd2048 : 16'sd2047;
      end
    end
    for (int b = 0; b < BINS; b += 3) begin
      gw[0][b][32*3 +: 32] = {16'h0000, 16'h7FFF};
      gw[1][b][32*3 +: 32] = {16'h7FFF, 16'h0000};
      gw[2][b][32*3 +: 32] = {16'h0000, 16'h8000};
      gw[3][b][32*3 +: 32] = {16'h8000, 16'h0000};
    end
    push_group();
    reg_write(A_CONFIG, 32'h0000_0210);
    wait_idle();
    read_snapshots();
    reg_write(A_CONFIG, 32'h0000_0201);
    for (int b = 1; b < BINS; b += 2) begin
      gw[0][b][32*2 +: 32] = {16'h0000, 16'h7FFF};
      gw[1][b][32*2 +: 32] = {16'h7FFF, 16'h0000};
      gw[2][b][32*2 +: 32] = {16'h0000, 16'h8000};
      gw[3][b][32*2 +: 32] = {16'h8000, 16'h0000};
    end
    push_group();
    wait_idle();
    read_snapshots();
  endtask

  // VECTORS OF THE REFERENCE MODEL
  logic [255:0] vec_est [0:399];
  logic [131:0] vec_fft [0:GROUP_WORDS-1];
  logic [127:0] vec_cube [0:CUBE_WORDS-1];
  logic [63:0] vec_rx1 [0:29];
  logic [63:0] vec_rx2 [0:29];

  function automatic logic [63:0] expect_line(int f, int i);
    return (f == 0) ? vec_rx1[i] : vec_rx2[i];
  endfunction

  function automatic longint sext(logic [63:0] v, int bits);
    longint r;
    r = longint'(v) <<< (64 - bits);
    return r >>> (64 - bits);
  endfunction

  function automatic void check_estimator_vectors();
    longint p;
    longint l;
    longint pmin;
    int s;
    bit low;
    bit range;
    est_steps_t r;
    logic [255:0] v;
    int bad;
    bad = 0;
    for (int i = 0; i < 400; i++) begin
      v = vec_est[i];
      p = longint'(v[255:216]);
      l = sext(64'(v[215:176]), 40);
      s = int'(v[175:172]);
      pmin = longint'(v[171:140]);
      low = p < ((pmin > 1) ? pmin : 1);
      range = !low && (((l < 0) ? -l : l) >= (p <<< (4 + s)));
      if ({range, low} != v[137:136]) begin
        fail($sformatf("estimator vector %0d: flags %b, model file %b", i, {range, low}, v[137:136]));
        bad++;
        continue;
      end
      r = estimate_steps(p, l, s);
      if (low || range) begin
        if (sext(64'(v[135:116]), 20) != 0) fail($sformatf("estimator vector %0d: held case with eps", i));
        continue;
      end
      if (r.eps != sext(64'(v[135:116]), 20) || r.lz != int'(v[115:108]) || r.ln != sext(64'(v[107:88]), 20) ||
          r.x0 != longint'(v[87:80]) || r.e != sext(64'(v[79:60]), 20) || r.q0 != sext(64'(v[59:40]), 20) ||
          r.q1 != sext(64'(v[39:20]), 20) || r.ope != longint'(v[19:0])) begin
        fail($sformatf("estimator vector %0d: P %0d L %0d s %0d gives eps %0d lz %0d Ln %0d X0 %0d e %0d q0 %0d q1 %0d ope %0d, model file %h",
                       i, p, l, s, r.eps, r.lz, r.ln, r.x0, r.e, r.q0, r.q1, r.ope, v));
        bad++;
      end
    end
    note($sformatf("estimator vectors: 400 cases, %0d disagree", bad));
  endfunction

  // The model's values of one correlator variant against an expect file
  function automatic void check_expect(int v, int fileidx, string name);
    int ea;
    int eb;
    int pa;
    int qa;
    int pb;
    int qb;
    int sh;
    longint got[30];
    longint p;
    longint l;
    bit low;
    bit range;
    empty_bands(sh_band[0], sh_band[1], ea, eb);
    got[0] = v + 1;
    got[1] = sh_band[0];
    got[2] = sh_band[1];
    got[3] = sh_gain;
    got[4] = sh_loop;
    got[5] = sh_pmin;
    for (int t = 0; t < 2; t++) begin
      got[6 + 4 * t] = m_cre[v][ea][t];
      got[7 + 4 * t] = m_cim[v][ea][t];
      got[8 + 4 * t] = m_cre[v][eb][t];
      got[9 + 4 * t] = m_cim[v][eb][t];
      est_weights(sh_band[0], sh_band[1], t, pa, qa, pb, qb, sh);
      p = m_pw[v][t];
      l = pa * m_cim[v][ea][t] + qa * m_cre[v][ea][t] + pb * m_cim[v][eb][t] + qb * m_cre[v][eb][t];
      low = p < ((sh_pmin > 1) ? sh_pmin : 1);
      range = !low && (((l < 0) ? -l : l) >= (p <<< (4 + sh)));
      got[14 + t] = p;
      got[16 + t] = l;
      got[18 + t] = (low || range) ? 0 : estimate_eps(p, l, sh);
      got[20 + t] = !sh_loop || low || range;
      got[22 + t] = low;
      got[24 + t] = range;
      got[26 + t] = (v == CORR_RX - 1) ? m_acc[t] : longint'(expect_line(fileidx, 26 + t));
      got[28 + t] = (v == CORR_RX - 1) ? m_trim[t] : longint'(expect_line(fileidx, 28 + t));
    end
    for (int i = 0; i < 30; i++) begin
      if (got[i] != longint'(expect_line(fileidx, i)))
        fail($sformatf("%s CORR_RX %0d line %0d: bench %0d, model file %0d", name, v + 1, i, got[i], longint'(expect_line(fileidx, i))));
    end
  endfunction

  // A scene from the core reset. With keep_pmin the threshold stays at its reset value.
  task automatic run_scene(string name, bit keep_pmin = 0);
    int cfg_b0;
    int cfg_b1;
    core_reset(8);
    wait_cycles(20);
    $readmemh({"tests/cases/lr/", name, "_fft.hex"}, vec_fft);
    $readmemh({"tests/cases/lr/", name, "_cube.hex"}, vec_cube);
    $readmemh({"tests/cases/lr/", name, "_rx1_expect.hex"}, vec_rx1);
    $readmemh({"tests/cases/lr/", name, "_rx2_expect.hex"}, vec_rx2);
    cfg_b0 = int'(vec_rx1[1]);
    cfg_b1 = int'(vec_rx1[2]);
    reg_write(A_CONFIG, {20'b0, 4'(vec_rx1[3]), 2'b0, 2'(cfg_b1), 2'b0, 2'(cfg_b0)});
    if (keep_pmin) begin
      if (vec_rx1[5] != 64'(P_MIN_RESET)) fail($sformatf("%s: model file has P_MIN %0d, not the reset value", name, vec_rx1[5]));
    end else begin
      reg_write(A_PMIN, 32'(vec_rx1[5]));
    end
    reg_write(A_CTRL, {30'b0, vec_rx1[4][0], 1'b1});
    wait_cycles(6);
    cube_log.delete();
    cube_logging = 1;
    for (int i = 0; i < GROUP_WORDS; i++)
      fft_q.push_back('{gap: 4'd0, data: vec_fft[i][127:0], first: vec_fft[i][129], last: vec_fft[i][128]});
    wait_idle();
    cube_logging = 0;
    if (cube_log.size() != CUBE_WORDS) fail($sformatf("%s: model gave %0d cube words", name, cube_log.size()));
    for (int i = 0; i < CUBE_WORDS && i < cube_log.size(); i++) begin
      if (cube_log[i].data !== vec_cube[i] || cube_log[i].last != (i == CUBE_WORDS - 1))
        fail($sformatf("%s cube word %0d: bench %h, model file %h", name, i, cube_log[i].data, vec_cube[i]));
    end
    check_expect(0, 0, name);
    check_expect(1, 1, name);
    read_snapshots();
    note($sformatf("%s: %0d cube words and the estimator values agree with the model's files", name, CUBE_WORDS));
  endtask

  // The ID, the threshold's reset value, and a transmitter one below it
  task automatic check_id_and_threshold();
    axi_result_t res;
    axi_read_raw(A_ID, 0, 0, res);
    if (res.resp !== OKAY || res.data !== 32'h474C_5A82) fail($sformatf("ID reads %h, expected 474c5a82", res.data));
    axi_read_raw(A_PMIN, 0, 0, res);
    if (res.resp !== OKAY || res.data !== 32'h0000_0200) fail($sformatf("P_MIN reads %h after reset, expected 00000200", res.data));
    run_scene("scene_pmin", 1);
    axi_read_raw(A_POWER0_LO, 0, 0, res);
    if (res.data !== 32'd511) fail($sformatf("POWER_TX0 reads %0d, expected 511", res.data));
    axi_read_raw(A_POWER1_LO, 0, 0, res);
    if (res.data !== 32'd512) fail($sformatf("POWER_TX1 reads %0d, expected 512", res.data));
    axi_read_raw(A_STATUS, 0, 0, res);
    if (res.data[21:20] !== 2'b01 || res.data[17:16] !== 2'b01)
      fail($sformatf("STATUS %h: TX0 at P = 511 must be held for low power and TX1 at 512 not", res.data));
    if (trim_tx0 !== 12'd0 || trim_tx1 === 12'd0)
      fail($sformatf("trims %0d %0d: TX0 must hold 0 and TX1 move", trim_tx0, trim_tx1));
  endtask

  task automatic test_vectors();
    watchdog_cycles = 40000;
    $readmemh("tests/cases/lr/estimator_vectors.hex", vec_est);
    check_estimator_vectors();
    check_id_and_threshold();
    cube_ready_pct = 70;
    fft_gap_pct = 5;
    run_scene("scene_a");
    run_scene("scene_b");
    run_scene("scene_c");
  endtask

  // SEQUENCER
  // The sequencer samples trim_valid on axi_aclk, so every update must be latched exactly once
  // whichever phase of axi_aclk the stream has. A gap of one cycle before a group moves its first
  // bin to the other phase.
  task automatic seq_group(int gap);
    wait_stream();
    do_gen(GEN_SCENE);
    push_group();
    fft_q[fft_q.size() - GROUP_WORDS].gap = 4'(gap);
  endtask

  // On an idle stream the first word is taken two edges after the push, plus the gap.
  task automatic seq_group_at(int parity);
    seq_group(int'((cyc + 2 + longint'(parity)) % 2));
  endtask

  task automatic seq_after_last_bin(int edges);
    int target;
    target = m_grp_done + 1;
    while (m_grp_done < target) @(tick_ev);
    while (cyc < last_end_edge + edges) @(tick_ev);
  endtask

  // TRIM WRITE AGAINST THE LOAD THAT RUNNING FALLING APPLIES
  // A TRIM write left pending after a slot is applied when a disable in chirp 0 of the next group
  // completes at the end of the previous group's drain. A second TRIM write is taken offset edges
  // from the handshake of that drain's cube_last.
  localparam logic [31:0] TRIM_FIRST = 32'h0123_045A;
  localparam logic [31:0] TRIM_SECOND = 32'h0ABC_0E2F;
  int idle_load_edges = -1;                 // from taking a TRIM write to its pulse on a quiet stopped lane

  task automatic measure_idle_load();
    axi_result_t res;
    int first;
    first = pulse_log.size();
    axi_write_raw(A_TRIM, 32'h0555_0AAA, 4'hF, 0, 0, 0, res);
    wait_cycles(20);
    if (pulse_log.size() != first + 1) begin
      fail($sformatf("%0d trim_valid pulses for one TRIM write on a stopped lane", pulse_log.size() - first));
    end else begin
      idle_load_edges = int'(pulse_log[first].start - res.t_cap);
      note($sformatf("TRIM write on a stopped lane taken at edge %0d, trim_valid rises %0d edges later",
                     res.t_cap, idle_load_edges));
    end
  endtask

  function automatic bit shows(pulse_t p, logic [31:0] trim_value);
    return p.v[0] == int'(trim_value[11:0]) && p.v[1] == int'(trim_value[27:16]);
  endfunction

  task automatic trim_against_stop(int parity, int offset, output int realized);
    axi_result_t res;
    axi_result_t rd;
    longint last_due;
    longint due;
    longint arrival;
    int first;
    pulse_t p[$];
    lane_setup(0, 1, 0, P_MIN_RESET, 1);
    seq_group_at(parity);
    seq_group(0);
    seq_after_last_bin(28);
    reg_write(A_TRIM, TRIM_FIRST);
    reg_write(A_CTRL, 32'h2);

    // With cube_ready high the drain moves a word every cycle, so its last word is known ahead.
    while (cube_q.size() > 40 || cyc[0] != 1'b0) @(tick_ev);
    last_due = cyc + 1 + cube_q.size();
    realized = ((last_due + offset) % 2 == 0) ? offset + 1 : offset;
    due = last_due + realized;
    first = pulse_log.size();
    while (cyc < due - 3) @(tick_ev);
    axi_write_raw(A_TRIM, TRIM_SECOND, 4'hF, 0, 0, 0, res);
    wait_idle();
    wait_cycles(20);
    if (res.resp !== OKAY || res.t_cap != due || cube_last_edge != last_due)
      fail($sformatf("bench: TRIM write taken at edge %0d (response %0d), cube_last at %0d, meant %0d and %0d",
                     res.t_cap, res.resp, cube_last_edge, due, last_due));

    // PULSES
    // The second write replaces the pending values only if it reaches the register file before
    // the first load shows. It reaches it one edge before the one at which it would show on a
    // quiet stopped lane.
    for (int i = first; i < pulse_log.size(); i++) p.push_back(pulse_log[i]);
    arrival = res.t_cap + idle_load_edges;
    foreach (p[i]) begin
      if (p[i].cycles != 2 || p[i].changed)
        fail($sformatf("TRIM write %0d edges from cube_last: pulse at edge %0d is %0d cycles wide, trims changed in it %0d",
                       realized, p[i].start, p[i].cycles, p[i].changed));
    end
    if (p.size() == 0) begin
      fail($sformatf("TRIM write %0d edges from cube_last: no trim_valid pulse", realized));
    end else if (arrival <= p[0].start) begin
      if (p.size() != 1 || !shows(p[0], TRIM_SECOND))
        fail($sformatf("TRIM write %0d edges from cube_last replaced the pending load, but %0d pulse(s) from edge %0d show %0d %0d",
                       realized, p.size(), p[0].start, p[0].v[0], p[0].v[1]));
      else
        note($sformatf("TRIM write %0d edges from cube_last: it replaces the pending load, shown %0d edges after cube_last",
                       realized, p[0].start - cube_last_edge));
    end else if (p.size() != 2) begin
      fail($sformatf("TRIM write %0d edges from cube_last: %0d trim_valid pulse(s) from edge %0d, expected the pending load's and its own",
                     realized, p.size(), p[0].start));
    end else begin
      if (!shows(p[0], TRIM_FIRST) || !shows(p[1], TRIM_SECOND))
        fail($sformatf("TRIM write %0d edges from cube_last: pulses show %0d %0d and %0d %0d", realized,
                       p[0].v[0], p[0].v[1], p[1].v[0], p[1].v[1]));
      if (p[1].start < p[0].start + p[0].cycles + 1)
        fail($sformatf("TRIM write %0d edges from cube_last: pulses at edges %0d and %0d touch", realized, p[0].start, p[1].start));
      if (p[1].start > arrival + 2)
        fail($sformatf("TRIM write %0d edges from cube_last: its pulse at edge %0d, more than 3 cycles after it reached the register file (by edge %0d)",
                       realized, p[1].start, arrival - 1));
      note($sformatf("TRIM write %0d edges from cube_last: the pending load shows %0d edges after cube_last, the write %0d",
                     realized, p[0].start - cube_last_edge, p[1].start - cube_last_edge));
    end

    // TRIMS AGAINST THE REGISTER AND THE SEQUENCER
    // The sequencer model takes the trims once a pulse, as it rises.
    axi_read_raw(A_TRIM, 0, 0, rd);
    if (rd.resp !== OKAY || rd.data !== TRIM_SECOND || rd.data !== {4'b0, trim_tx1, 4'b0, trim_tx0} ||
        seq_latched[0] != int'(trim_tx0) || seq_latched[1] != int'(trim_tx1))
      fail($sformatf("TRIM write %0d edges from cube_last: TRIM reads %h, trims shown %0d %0d, sequencer holds %0d %0d",
                     realized, rd.data, trim_tx0, trim_tx1, seq_latched[0], seq_latched[1]));
  endtask

  task automatic test_sequencer();
    int reset_at[5] = '{-1, 10, 24, 25, 26};
    axi_result_t res;
    watchdog_cycles = 200000;
    cube_force = 1;
    sc_d[0] = deg(1.5);
    sc_d[1] = deg(-1.0);

    // UPDATE SLOTS, THE FIRST BIN ON EITHER PHASE
    lane_setup(0, 1, 0, P_MIN_RESET, 1);
    for (int g = 0; g < 6; g++) seq_group(1);
    wait_idle();

    // HELD GROUPS: LOOP OFF, THEN LOW POWER
    reg_write(A_CTRL, 32'h1);
    for (int g = 0; g < 2; g++) seq_group(1);
    wait_idle();
    reg_write(A_CTRL, 32'h3);
    reg_write(A_PMIN, 32'hFFFF_FFFF);
    for (int g = 0; g < 2; g++) seq_group(1);
    wait_idle();
    reg_write(A_PMIN, 32'(P_MIN_RESET));

    // TRIM LOADS TAKEN IN A SLOT
    for (int g = 0; g < 2; g++) begin
      seq_group(1);
      wait_model(1, 10);
      reg_write(A_TRIM, {4'b0, 12'(3000 + 7 * g), 4'b0, 12'(200 + 5 * g)});
    end
    wait_idle();

    // TRIM WRITES LANDING FROM BEFORE THE SLOT TO AFTER THE PULSE
    // A write too late for a slot waits for the next one, and the trims hold in both cycles. A
    // load still pending is taken by a group of its own first, so no write replaces another.
    for (int k = 0; k < 8; k++) begin
      if (load_q.size() != 0) begin
        seq_group(1);
        while (load_q.size() != 0) @(tick_ev);
      end
      seq_group(1);
      seq_after_last_bin(15 + k);
      axi_write_raw(A_TRIM, {4'b0, 12'(500 + k), 4'b0, 12'(3500 - k)}, 4'hF, 0, 0, 0, res);
      if (res.resp !== OKAY) fail("TRIM write not OKAY");
    end
    seq_group(1);
    wait_idle();

    // IMMEDIATE LOADS, THE LANE STOPPED
    reg_write(A_CTRL, 32'h0);
    wait_idle();
    wait_cycles(20);
    for (int i = 0; i < 6; i++) begin
      reg_write(A_TRIM, {4'b0, 12'(rng_range(0, 4095)), 4'b0, 12'(rng_range(0, 4095))});
      wait_cycles(i % 3);
    end
    wait_cycles(20);

    // IMMEDIATE LOADS AT THE END OF A DISABLE
    // A disable in chirp 0 completes when the previous group's drain has finished, so the load
    // written before it is applied at a time that follows the stream.
    for (int k = 0; k < 4; k++) begin
      lane_setup(0, 1, 0, P_MIN_RESET, 1);
      seq_group_at(k % 2);
      seq_group(0);
      seq_after_last_bin(60);
      reg_write(A_TRIM, {4'b0, 12'(1000 + 9 * k), 4'b0, 12'(2000 + 3 * k)});
      reg_write(A_CTRL, 32'h2);
      wait_idle();
      wait_cycles(10);
    end

    // CORE RESETS IN A GROUP, BEFORE THE PULSE, IN EACH OF ITS CYCLES AND AFTER IT
    // The reset is asserted a quarter period after the edge reset_at[k] edges after the last bin.
    for (int k = 0; k < 5; k++) begin
      lane_setup(0, 1, 0, P_MIN_RESET, 1);
      seq_group_at(k % 2);
      if (reset_at[k] < 0) wait_model(2, 100);
      else seq_after_last_bin(reset_at[k] - 1);
      fft_q.delete();
      core_reset(3);
      wait_cycles(8);
    end

    // AXI RESET DURING A PULSE, THEN TWO GROUPS ON EACH PHASE
    lane_setup(0, 1, 0, P_MIN_RESET, 1);
    seq_group_at(0);
    seq_after_last_bin(24);
    axi_reset(2);
    for (int g = 0; g < 4; g++) seq_group(1);
    wait_idle();

    // TRIM WRITE AROUND THE LAST WORD OF A DRAIN THAT ENDS A DISABLE
    // The offsets of one parity come from one phase of the stream, the others from the other.
    reg_write(A_CTRL, 32'h0);
    wait_idle();
    wait_cycles(20);
    measure_idle_load();
    begin
      bit offset_done[18];
      int realized;
      for (int parity = 0; parity < 2; parity++) begin
        for (int offset = -7; offset <= 5; offset++) begin
          if (offset_done[offset + 8]) continue;
          trim_against_stop(parity, offset, realized);
          offset_done[realized + 8] = 1;
        end
      end
      if (!offset_done[-2 + 8]) fail("bench: no TRIM write two edges before cube_last");
    end

    // BOTH PHASES SEEN
    for (int kind = 0; kind < 2; kind++) begin
      for (int p = 0; p < 2; p++) begin
        if (seq_seen[kind][p] < 2) begin
          fail($sformatf("only %0d %s %s", seq_seen[kind][p], kind ? "immediate loads rising at an" : "groups with the first bin at an",
                         p ? "odd edge" : "even edge"));
        end
      end
    end
    $display("SEQUENCER %s: %0d of %0d updates latched exactly once on axi_aclk; slots with the first bin at even/odd edges %0d/%0d, immediate loads rising at even/odd edges %0d/%0d",
             (errors == 0) ? "PASS" : "FAIL", seq_updates, seq_pulses, seq_seen[0][0], seq_seen[0][1], seq_seen[1][0], seq_seen[1][1]);
  endtask
