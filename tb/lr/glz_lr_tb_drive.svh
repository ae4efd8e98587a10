  // Every input is driven at the falling edge of clk and every output is sampled there, so the
  // bench needs no ordering against the design's own edges, also on a netlist without delays.
  // The AXI handshakes are also taken just before the edge (below).
  event tick_ev;
  bit live = 0;
  longint watchdog_cycles = 400000;

  // STREAM DRIVER
  fft_word_t fft_q[$];
  int fft_gap_pct = 0;
  bit fft_pres = 0;
  fft_word_t fft_cur;
  longint n_taken_words = 0;

  // CUBE SIDE
  int cube_ready_pct = 100;
  int cube_force = -1;                      // -1 random by cube_ready_pct, 0 low, 1 high
  bit cube_stall = 0;
  logic [127:0] cube_hold_data;
  bit cube_hold_last;
  longint cube_last_edge = -1;              // edge of the latest cube_last handshake

  // PORT RULE STATE
  longint rst_assert_cyc = -1000;
  longint rst_release_cyc = -1000;
  longint arst_release_cyc = -1000;
  longint arst_assert_cyc = -1000;
  int arst_events = 0;                      // AXI reset pulses so far, also those between two samples
  int core_falls = 0;
  int core_rises = 0;
  int rst_low_edges = 0;
  int rst_last_low_edges = 0;               // axi_aclk edges that the last core reset spanned
  bit rst_seen_low = 1;
  int rst_high_edges = 100;
  int arst_high_edges = 100;
  bit rst_ready_seen = 1;
  bit arst_ready_seen = 1;
  int prev_trim[2];
  bit expect_full_rate = 0;
  int ctrl_writes = 0;                      // CTRL writes between their first valid and their response
  int sequencer_on = 1;

  // AXI MONITOR
  bit mon_b_hs;
  bit mon_r_hs;
  bit mon_bvalid;
  bit mon_rvalid;
  logic [1:0] mon_bresp;
  logic [1:0] mon_rresp;
  logic [31:0] mon_rdata;
  int mon_aw = 0;
  int mon_w = 0;
  int mon_b = 0;
  int mon_ar = 0;
  int mon_r = 0;
  bit mon_aw_hs;
  bit mon_w_hs;
  bit mon_ar_hs;
  int axi_hs_since_release = 0;
  int mon_arst_events = 0;

  always @(negedge clk) begin
    if (live) tick(cyc);
    -> tick_ev;
  end

  function automatic void tick(longint c);
    bit xfer;
    if (c > watchdog_cycles) begin
      fail($sformatf("watchdog at cycle %0d in test %s", c, test_name));
      $display("BENCH FAIL watchdog");
      $finish;
    end
    check_core_reset(c);
    observe_trims(c);
    observe_cube_hold(c);

    // FFT WORD FOR THE NEXT EDGE
    if (!fft_pres && fft_q.size() != 0 && fft_q[0].gap != 0) begin
      fft_q[0].gap = fft_q[0].gap - 4'd1;
    end else if (!fft_pres && fft_q.size() != 0) begin
      if (fft_gap_pct == 0 || rng_range(0, 99) >= fft_gap_pct) begin
        fft_cur = fft_q.pop_front();
        fft_pres = 1;
      end
    end
    fft_valid = fft_pres;
    fft_data = fft_pres ? fft_cur.data : '0;
    fft_first = fft_pres && fft_cur.first;
    fft_last = fft_pres && fft_cur.last;
    check_fft_ready(c);
    if (fft_pres && fft_ready === 1'b1 && rst_n) begin
      fft_pres = 0;
      n_taken_words++;
      model_accept(fft_cur, c + 1);
    end

    // CUBE WORD FOR THE NEXT EDGE
    if (cube_force >= 0) cube_ready = cube_force[0];
    else cube_ready = (rng_range(0, 99) < cube_ready_pct);
    xfer = (cube_valid === 1'b1) && cube_ready && rst_n;
    if (xfer) model_cube(c + 1);
    cube_stall = (cube_valid === 1'b1) && !cube_ready;
    cube_hold_data = cube_data;
    cube_hold_last = cube_last;

    if (m_state == ST_STOPPING && cube_q.size() == 0 && slot_q.size() == 0) model_stop_done(c + 1);
    axi_monitor(c);
  endfunction

  // RESET RULES
  function automatic void check_core_reset(longint c);
    if (!rst_n) begin
      if (fft_ready !== 1'b0) fail("fft_ready high during the core reset");
      if (cube_valid !== 1'b0) fail("cube_valid high during the core reset");
      if (trim_valid !== 1'b0) fail("trim_valid high during the core reset");
      if (trim_tx0 !== 12'd0 || trim_tx1 !== 12'd0) fail("trims not 0 during the core reset");
      return;
    end
    if (c - rst_release_cyc <= 2 && fft_ready !== 1'b0)
      fail($sformatf("fft_ready high %0d edges after rst_n rose", c - rst_release_cyc));
    if (c - rst_release_cyc == 3 && fft_ready !== 1'b1)
      fail("fft_ready not high at the third edge after rst_n rose");
  endfunction

  function automatic void check_fft_ready(longint c);
    bit quiet;
    if (!rst_n || c - rst_release_cyc <= 3) return;
    quiet = (ctrl_writes == 0) && (c - m_status_cyc > 8);
    if (!quiet) return;
    if ((m_state == ST_IDLE || m_state == ST_DISCARD) && fft_ready !== 1'b1)
      fail($sformatf("fft_ready low while the lane is %s", m_state == ST_IDLE ? "stopped" : "discarding"));
    if (m_state == ST_ALIGNED && m_chirp < 3 && fft_ready !== 1'b1)
      fail($sformatf("fft_ready low in chirp %0d bin %0d", m_chirp, m_bin));
    if (expect_full_rate && m_state == ST_ALIGNED && fft_ready !== 1'b1)
      fail($sformatf("fft_ready low in chirp %0d bin %0d with cube_ready high", m_chirp, m_bin));
  endfunction

  // TRIMS
  // A pulse counts once, at the edge that raises trim_valid. The trims must hold in its second
  // cycle, and it must last exactly two cycles.
  int pulse_cycles = 0;                     // cycles of the present trim_valid pulse so far
  longint pulse_start;                      // edge that raised it
  longint pulse_due;                        // last edge at which the sequencer may latch it
  bit pulse_load;                           // an immediate load, not an update slot
  int pulse_trims[2];

  typedef struct {
    longint start;
    int cycles;
    int v[2];
    bit changed;                            // trims changed while trim_valid was high
  } pulse_t;

  pulse_t pulse_log[$];

  // SEQUENCER ON AXI_ACLK
  // The chip's sequencer latches the trims at every rising edge of axi_aclk that finds trim_valid
  // high. axi_aclk rises at the odd edges of clk, so the tick before an odd edge sees what it samples.
  int seq_axi[2];                           // trims held by the sequencer on axi_aclk
  int seq_latches;                          // its latches during the present pulse
  longint seq_latch_edge;
  int seq_slot_phase;                       // parity of the first bin's edge, -1 for a zero fill
  int seq_pulses = 0;
  int seq_updates = 0;                      // pulses latched exactly once, in time, with their trims
  int seq_seen[2][2];                       // [0: slot by first bin, 1: load by rise][edge parity]

  function automatic void observe_trims(longint c);
    int obs[2];
    slot_t s;
    obs[0] = int'(trim_tx0);
    obs[1] = int'(trim_tx1);
    if (!rst_n) begin
      prev_trim[0] = obs[0];
      prev_trim[1] = obs[1];
      pulse_cycles = 0;
      return;
    end
    if ($isunknown({trim_valid, trim_tx0, trim_tx1})) fail("trim outputs unknown");
    if (slot_q.size() != 0 && c > slot_q[0].t_hi) begin
      s = slot_q.pop_front();
      fail($sformatf("no trim_valid for group %0d (last bin at edge %0d)", s.grp, s.t_last));
    end
    if (m_state == ST_IDLE && load_q.size() != 0 && load_q[0].t_b >= 0 &&
        c > load_q[0].t_b + 12 && c > m_stop_cyc + 12) begin
      fail("immediate trim load not applied while the lane is stopped");
      load_q.pop_front();
    end
    if (trim_valid === 1'b1 && pulse_cycles == 0) begin
      pulse_start = c;
      pulse_due = c + 2;
      pulse_load = 0;
      seq_latches = 0;
      pulse_trims[0] = obs[0];
      pulse_trims[1] = obs[1];
      pulse_log.push_back('{start: c, cycles: 0, v: '{obs[0], obs[1]}, changed: 0});
      if (slot_q.size() != 0 && c >= slot_q[0].t_lo && c <= slot_q[0].t_hi) begin
        s = slot_q.pop_front();
        if (s.t_last >= 0) begin
          if (c - s.t_last > max_latency) max_latency = int'(c - s.t_last);
          if (c - s.t_last != TRIM_LATENCY)
            fail($sformatf("trim latency %0d for group %0d, expected %0d", c - s.t_last, s.grp, TRIM_LATENCY));
          pulse_due = s.t_last + TRIM_LATENCY_BOUND;
        end
        seq_slot_phase = (s.t_first >= 0) ? int'(s.t_first[0]) : -1;
        model_slot(s, c, obs[0], obs[1]);
      end else if (load_q.size() != 0 && (c > load_q[0].t_cap || load_q[0].replaced) &&
                   (m_state == ST_IDLE || m_state == ST_STOPPING)) begin
        pulse_load = 1;
        model_idle_load(c, obs[0], obs[1]);
      end else begin
        fail($sformatf("unexpected trim_valid with trims %0d %0d", obs[0], obs[1]));
      end
      if (sequencer_on != 0) begin
        seq_latched[0] = obs[0];
        seq_latched[1] = obs[1];
      end
      -> slot_ev;
    end else if (obs[0] != prev_trim[0] || obs[1] != prev_trim[1]) begin
      if (trim_valid === 1'b1) begin
        fail($sformatf("trims changed in cycle %0d of trim_valid: %0d %0d -> %0d %0d", pulse_cycles + 1,
                       prev_trim[0], prev_trim[1], obs[0], obs[1]));
        pulse_log[$].changed = 1;
      end else begin
        fail($sformatf("trims changed without trim_valid: %0d %0d -> %0d %0d", prev_trim[0], prev_trim[1], obs[0], obs[1]));
      end
    end
    if (trim_valid === 1'b1) begin
      pulse_cycles++;
      pulse_log[$].cycles = pulse_cycles;
      if (pulse_cycles == 3)
        fail($sformatf("trim_valid high in a third cycle from edge %0d: two pulses touch or one is too long", pulse_start));
      if (c[0] == 1'b0) axi_sequencer_latch(c + 1, obs);
    end else if (pulse_cycles != 0) begin
      if (pulse_cycles != 2)
        fail($sformatf("trim_valid high for %0d cycle(s) from edge %0d, expected 2", pulse_cycles, pulse_start));
      axi_sequencer_check();
      pulse_cycles = 0;
    end
    prev_trim[0] = obs[0];
    prev_trim[1] = obs[1];
  endfunction

  function automatic void axi_sequencer_latch(longint at_edge, int obs[2]);
    seq_latches++;
    seq_latch_edge = at_edge;
    seq_axi[0] = obs[0];
    seq_axi[1] = obs[1];
  endfunction

  function automatic void axi_sequencer_check();
    string what;
    what = pulse_load ? "immediate load" : "update slot";
    seq_pulses++;
    if (seq_latches == 0) begin
      fail($sformatf("sequencer on axi_aclk missed the %s at edge %0d (trims %0d %0d)", what, pulse_start,
                     pulse_trims[0], pulse_trims[1]));
    end else if (seq_latches > 1) begin
      fail($sformatf("sequencer on axi_aclk latched the %s at edge %0d %0d times", what, pulse_start, seq_latches));
    end else if (seq_latch_edge > pulse_due) begin
      fail($sformatf("sequencer on axi_aclk latched the %s at edge %0d, after edge %0d", what, seq_latch_edge, pulse_due));
    end else if (seq_axi[0] != pulse_trims[0] || seq_axi[1] != pulse_trims[1]) begin
      fail($sformatf("sequencer on axi_aclk latched %0d %0d, the %s at edge %0d showed %0d %0d", seq_axi[0], seq_axi[1],
                     what, pulse_start, pulse_trims[0], pulse_trims[1]));
    end else begin
      seq_updates++;
    end
    if (pulse_load) seq_seen[1][pulse_start[0]]++;
    else if (seq_slot_phase >= 0) seq_seen[0][seq_slot_phase]++;
  endfunction

  // CUBE STREAM
  function automatic void observe_cube_hold(longint c);
    if (!rst_n) begin
      cube_stall = 0;
      return;
    end
    if (cube_stall) begin
      if (cube_valid !== 1'b1) fail("cube_valid fell without a handshake");
      else if (cube_data !== cube_hold_data || cube_last !== cube_hold_last) fail("cube word changed while stalled");
    end
  endfunction

  cube_word_t early_q[$];

  function automatic void match_early();
    cube_word_t e;
    cube_word_t w;
    while (early_q.size() != 0) begin
      w = early_q.pop_front();
      if (cube_q.size() == 0) begin
        fail($sformatf("unexpected cube word %h last %0d", w.data, w.last));
        continue;
      end
      e = cube_q.pop_front();
      if (w.data !== e.data || w.last !== e.last)
        fail($sformatf("group %0d cube word %0d is %h last %0d, expected %h last %0d",
                       e.grp, e.idx, w.data, w.last, e.data, e.last));
    end
  endfunction

  function automatic void model_cube(longint at_edge);
    cube_word_t e;
    n_cube++;
    if (cube_q.size() == 0) begin
      // A disable fills chirp 3 as soon as it reaches the register file, before its response.
      if (ctrl_writes != 0 && early_q.size() < 2 * BINS) early_q.push_back('{data: cube_data, last: cube_last, grp: -1, idx: -1});
      else fail($sformatf("unexpected cube word %h last %0d", cube_data, cube_last));
      return;
    end
    e = cube_q.pop_front();
    if (cube_last === 1'b1) cube_last_edge = at_edge;
    if (cube_data !== e.data || cube_last !== e.last)
      fail($sformatf("group %0d cube word %0d is %h last %0d, expected %h last %0d",
                     e.grp, e.idx, cube_data, cube_last, e.data, e.last));
  endfunction

  // AXI MONITOR
  function automatic void axi_monitor(longint c);
    bit ready_all;
    // The master posts its handshakes for the coming edge after this tick.
    if (c[0] == 1'b0) begin
      mon_aw_hs = 0;
      mon_w_hs = 0;
      mon_ar_hs = 0;
      mon_b_hs = 0;
      mon_r_hs = 0;
      mon_bvalid = axi_bvalid === 1'b1;
      mon_rvalid = axi_rvalid === 1'b1;
      mon_bresp = axi_bresp;
      mon_rresp = axi_rresp;
      mon_rdata = axi_rdata;
      return;
    end
    // A reset pulse shorter than a cycle can fall between two samples and is counted all the same.
    if (!axi_aresetn || arst_events != mon_arst_events) begin
      if (!axi_aresetn && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail("AXI ready or valid high during the AXI reset");
      mon_arst_events = arst_events;
      mon_aw = 0;
      mon_w = 0;
      mon_b = 0;
      mon_ar = 0;
      mon_r = 0;
      mon_aw_hs = 0;
      mon_w_hs = 0;
      mon_ar_hs = 0;
      mon_b_hs = 0;
      mon_r_hs = 0;
      arst_high_edges = 0;
      arst_ready_seen = 0;
      if (!axi_aresetn) return;
    end
    if (mon_aw_hs) mon_aw++;
    if (mon_w_hs) mon_w++;
    if (mon_ar_hs) mon_ar++;
    if (mon_b_hs) mon_b++;
    if (mon_r_hs) mon_r++;
    if (mon_aw_hs || mon_w_hs || mon_ar_hs) axi_hs_since_release++;
    if (mon_bvalid && !mon_b_hs && (axi_bvalid !== 1'b1 || axi_bresp !== mon_bresp))
      fail("BVALID or BRESP changed before the handshake");
    if (mon_rvalid && !mon_r_hs && (axi_rvalid !== 1'b1 || axi_rresp !== mon_rresp || axi_rdata !== mon_rdata))
      fail("RVALID, RRESP or RDATA changed before the handshake");
    if (axi_bvalid === 1'b1 && !(mon_aw > mon_b && mon_w > mon_b))
      fail("BVALID without a captured write");
    if (mon_aw > mon_b && axi_awready === 1'b1) fail("AWREADY high before the write's response");
    if (mon_w > mon_b && axi_wready === 1'b1) fail("WREADY high before the write's response");
    if (mon_ar > mon_r && axi_arready === 1'b1) fail("ARREADY high before the read's response");
    if (axi_rvalid === 1'b1 && !(mon_ar > mon_r))
      fail("RVALID without a captured read");
    ready_all = (axi_awready === 1'b1) && (axi_wready === 1'b1) && (axi_arready === 1'b1);

    // READYS AROUND THE RESETS
    if (c > arst_release_cyc) arst_high_edges++;
    if (arst_high_edges <= 2 && {axi_awready, axi_wready, axi_arready} !== 3'b0)
      fail($sformatf("AXI ready high %0d edges after axi_aresetn rose", arst_high_edges));
    if (ready_all) arst_ready_seen = 1;
    if (arst_high_edges == 8 && !arst_ready_seen && axi_hs_since_release == 0 && rst_n && rst_high_edges > 8)
      fail("AXI readys not high by the eighth edge after axi_aresetn rose");
    if (!rst_n) begin
      if (c > rst_assert_cyc) rst_low_edges++;
      rst_last_low_edges = rst_low_edges;
      rst_high_edges = 0;
      rst_ready_seen = 0;
      rst_seen_low = 0;
      if (rst_low_edges >= 3 && {axi_awready, axi_wready, axi_arready} !== 3'b0)
        fail("AXI ready high three edges into the core reset");
    end else begin
      rst_low_edges = 0;
      if (c > rst_release_cyc) rst_high_edges++;
      if ({axi_awready, axi_wready, axi_arready} != 3'b111) rst_seen_low = 1;
      if (rst_last_low_edges >= 3 && rst_high_edges <= 4 && {axi_awready, axi_wready, axi_arready} !== 3'b0)
        fail($sformatf("AXI ready high %0d edges after rst_n rose", rst_high_edges));
      if (rst_high_edges == 6 && !rst_seen_low)
        fail("AXI readys never fell for a short core reset");
      if (ready_all) rst_ready_seen = 1;
      if (rst_high_edges == 8 && !rst_ready_seen && axi_hs_since_release == 0 && arst_high_edges > 8)
        fail("AXI readys not high by the eighth edge after rst_n rose");
    end
  endfunction

  // HANDSHAKES AT THE EDGE
  // A core reset clears the readys at once, also between the bench's sample and the edge, so the
  // master and this check take the handshakes from the ports 10 ps before each edge of axi_aclk.
  event axi_edge_ev;

  always @(negedge clk) begin
    if (cyc[0] == 1'b0) begin
      #(period_ns / 2.0 - 0.01);
      if (live) check_edge_handshakes(cyc + 1);
      -> axi_edge_ev;
    end
  end

  function automatic void check_edge_handshakes(longint e);
    string taken;
    taken = "";
    if (axi_awvalid && axi_awready === 1'b1) taken = {taken, " AW"};
    if (axi_wvalid && axi_wready === 1'b1) taken = {taken, " W"};
    if (axi_arvalid && axi_arready === 1'b1) taken = {taken, " AR"};
    if (!rst_n && taken != "") fail($sformatf("handshake on%s at edge %0d while rst_n is low", taken, e));
  endfunction

  // AXI MASTER
  typedef struct {
    logic [1:0] resp;
    logic [31:0] data;
    bit dropped;
    longint t_valid;                        // first edge with the address valid
    longint t_addr;                         // edge of the address handshake
    longint t_cap;                          // edge at which the access was complete at the slave
    longint t_b;                            // first edge with BVALID or RVALID
    longint t_end;                          // edge of the response handshake
  } axi_result_t;

  int load_id = 0;

  // Returns at a falling edge of clk that is followed by a rising edge of axi_aclk.
  task automatic axi_sync();
    @(tick_ev);
    while (cyc[0] != 1'b0) @(tick_ev);
  endtask

  task automatic axi_write_body(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               input int aw_delay, input int w_delay, input int b_delay,
                               output axi_result_t res);
    bit aw_done;
    bit w_done;
    bit aw_hs;
    bit w_hs;
    bit is_ctrl;
    int events;
    int k;
    int kb;
    longint t_aw;
    longint t_w;
    logic [31:0] merged;
    aw_done = 0;
    w_done = 0;
    aw_hs = 0;
    w_hs = 0;
    k = 0;
    kb = 0;
    t_aw = -1;
    t_w = -1;
    res.resp = 2'bxx;
    res.data = 0;
    res.dropped = 0;
    res.t_b = -1;
    res.t_cap = -1;
    res.t_addr = -1;
    res.t_valid = -1;
    is_ctrl = (addr[11:2] == A_CTRL[11:2]);
    if (is_ctrl) ctrl_writes++;
    events = arst_events;
    if (b_delay < 0) axi_bready = 1;
    forever begin
      axi_sync();
      if (aw_hs) axi_awvalid = 0;
      if (w_hs) axi_wvalid = 0;
      aw_hs = 0;
      w_hs = 0;
      if (!axi_aresetn || arst_events != events) begin
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_bready = 0;
        res.dropped = 1;
        break;
      end
      if (!aw_done && k >= aw_delay) begin
        if (!axi_awvalid) res.t_valid = cyc + 1;
        axi_awvalid = 1;
        axi_awaddr = addr;
      end
      if (!w_done && k >= w_delay) begin
        axi_wvalid = 1;
        axi_wdata = data;
        axi_wstrb = strb;
      end
      if (axi_bvalid === 1'b1 && res.t_b < 0) begin
        res.t_b = cyc;
        if (addr[11:2] == A_TRIM[11:2] && load_q.size() != 0 && load_q[$].t_b < 0 && load_q[$].t_cap == res.t_cap)
          load_q[$].t_b = cyc;
      end
      if (axi_bvalid === 1'b1) begin
        if (kb >= b_delay) axi_bready = 1;
        kb++;
      end
      @(axi_edge_ev);
      if (axi_awvalid && axi_awready === 1'b1) begin
        mon_aw_hs = 1;
        aw_hs = 1;
        aw_done = 1;
        t_aw = cyc + 1;
        res.t_addr = t_aw;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        mon_w_hs = 1;
        w_hs = 1;
        w_done = 1;
        t_w = cyc + 1;
      end
      if (aw_done && w_done && res.t_cap < 0) begin
        res.t_cap = (t_aw > t_w) ? t_aw : t_w;
        if (addr[11:2] == A_TRIM[11:2]) begin
          merged = {4'b0, 12'(m_trim[1]), 4'b0, 12'(m_trim[0])};
          for (int b = 0; b < 4; b++) if (strb[b]) merged[8*b +: 8] = data[8*b +: 8];
          if (load_q.size() != 0 && load_q[$].t_b >= 0 && last_slot_cyc < load_q[$].t_b) begin
            load_q[$].earlier = load_q[$].v;
            load_q[$].replaced = 1;
            load_q[$].v[0] = int'(merged[11:0]);
            load_q[$].v[1] = int'(merged[27:16]);
            load_q[$].t_cap = res.t_cap;
            load_q[$].t_b = -1;
          end else begin
            load_q.push_back('{v: '{int'(merged[11:0]), int'(merged[27:16])}, earlier: '{0, 0}, replaced: 0,
                               t_cap: res.t_cap, t_b: -1});
          end
          load_id++;
        end
      end
      if (axi_bvalid === 1'b1 && axi_bready) begin
        mon_b_hs = 1;
        res.resp = axi_bresp;
        res.t_end = cyc + 1;
        axi_sync();
        axi_bready = 0;
        break;
      end
      k++;
      if (k > 600) begin
        fail($sformatf("AXI write to %h got no response", addr));
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_bready = 0;
        res.dropped = 1;
        break;
      end
    end
    if (is_ctrl) ctrl_writes--;
  endtask

  task automatic axi_read_body(input logic [11:0] addr, input int ar_delay, input int r_delay,
                              output axi_result_t res);
    bit ar_done;
    bit ar_hs;
    int events;
    int k;
    int kr;
    ar_done = 0;
    ar_hs = 0;
    k = 0;
    kr = 0;
    res.resp = 2'bxx;
    res.data = 'x;
    res.dropped = 0;
    res.t_b = -1;
    res.t_cap = -1;
    res.t_addr = -1;
    res.t_valid = -1;
    events = arst_events;
    if (r_delay < 0) axi_rready = 1;
    forever begin
      axi_sync();
      if (ar_hs) axi_arvalid = 0;
      ar_hs = 0;
      if (!axi_aresetn || arst_events != events) begin
        axi_arvalid = 0;
        axi_rready = 0;
        res.dropped = 1;
        break;
      end
      if (!ar_done && k >= ar_delay) begin
        if (!axi_arvalid) res.t_valid = cyc + 1;
        axi_arvalid = 1;
        axi_araddr = addr;
      end
      if (axi_rvalid === 1'b1 && res.t_b < 0) res.t_b = cyc;
      if (axi_rvalid === 1'b1) begin
        if (kr >= r_delay) axi_rready = 1;
        kr++;
      end
      @(axi_edge_ev);
      if (axi_arvalid && axi_arready === 1'b1) begin
        mon_ar_hs = 1;
        ar_hs = 1;
        ar_done = 1;
        res.t_addr = cyc + 1;
        res.t_cap = cyc + 1;
      end
      if (axi_rvalid === 1'b1 && axi_rready) begin
        mon_r_hs = 1;
        res.resp = axi_rresp;
        res.data = axi_rdata;
        res.t_end = cyc + 1;
        axi_sync();
        axi_rready = 0;
        break;
      end
      k++;
      if (k > 600) begin
        fail($sformatf("AXI read of %h got no response", addr));
        axi_arvalid = 0;
        axi_rready = 0;
        res.dropped = 1;
        break;
      end
    end
  endtask

  // AXI WORKERS
  // Each channel pair has one worker process, so the access code exists once in the build; the
  // tests only post a request and wait for its completion.
  bit wr_busy = 0;
  bit wr_check;
  logic [11:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0] wr_strb;
  int wr_delay[3];
  axi_result_t wr_res;
  bit rd_busy = 0;
  bit rd_check;
  logic [11:0] rd_addr;
  int rd_delay[2];
  axi_result_t rd_res;

  initial begin
    forever begin
      wait (wr_busy);
      axi_write_body(wr_addr, wr_data, wr_strb, wr_delay[0], wr_delay[1], wr_delay[2], wr_res);
      if (wr_check) begin
        if (wr_res.dropped) fail($sformatf("write to %h dropped", wr_addr));
        else if (wr_res.resp !== OKAY) fail($sformatf("write to %h gave response %0d", wr_addr, wr_res.resp));
        else model_reg_write(wr_addr, wr_data, wr_strb, wr_res.t_b);
      end
      match_early();
      wr_busy = 0;
    end
  end

  initial begin
    logic [31:0] value;
    logic [31:0] mask;
    forever begin
      wait (rd_busy);
      axi_read_body(rd_addr, rd_delay[0], rd_delay[1], rd_res);
      if (rd_check) begin
        if (rd_res.dropped) begin
          fail($sformatf("read of %h dropped", rd_addr));
        end else begin
          if (rd_res.resp !== OKAY) fail($sformatf("read of %h gave response %0d", rd_addr, rd_res.resp));
          model_reg_read(rd_addr, rd_res.t_addr, value, mask);
          if ((rd_res.data & mask) !== (value & mask))
            fail($sformatf("register %h reads %h, expected %h (mask %h)", rd_addr, rd_res.data, value, mask));
        end
      end
      rd_busy = 0;
    end
  end

  task automatic axi_write_raw(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               input int aw_delay, input int w_delay, input int b_delay,
                               output axi_result_t res);
    wait (!wr_busy);
    wr_addr = addr;
    wr_data = data;
    wr_strb = strb;
    wr_delay[0] = aw_delay;
    wr_delay[1] = w_delay;
    wr_delay[2] = b_delay;
    wr_check = 0;
    wr_busy = 1;
    wait (!wr_busy);
    res = wr_res;
  endtask

  task automatic axi_read_raw(input logic [11:0] addr, input int ar_delay, input int r_delay,
                              output axi_result_t res);
    wait (!rd_busy);
    rd_addr = addr;
    rd_delay[0] = ar_delay;
    rd_delay[1] = r_delay;
    rd_check = 0;
    rd_busy = 1;
    wait (!rd_busy);
    res = rd_res;
  endtask

  // Checked register access through the model
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    wait (!wr_busy);
    wr_addr = addr;
    wr_data = data;
    wr_strb = strb;
    wr_delay[0] = 0;
    wr_delay[1] = 0;
    wr_delay[2] = -rng_range(0, 1);
    wr_check = 1;
    wr_busy = 1;
    wait (!wr_busy);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    wait (!rd_busy);
    rd_addr = addr;
    rd_delay[0] = 0;
    rd_delay[1] = -rng_range(0, 1);
    rd_check = 1;
    rd_busy = 1;
    wait (!rd_busy);
    data = rd_res.data;
  endtask

  task automatic reg_check(input logic [11:0] addr);
    logic [31:0] d;
    reg_read(addr, d);
  endtask

  task automatic read_snapshots();
    logic [31:0] d;
    reg_check(A_STATUS);
    reg_check(A_GROUPS);
    reg_check(A_TRIM);
    for (int i = 0; i < 4; i++) begin
      reg_check(A_POWER0_LO + 12'(8 * i));
      reg_check(A_POWER0_LO + 12'(8 * i + 4));
    end
    reg_check(A_ERROR0);
    reg_check(A_ERROR1);
  endtask

  // CLOCK WAITS
  task automatic wait_cycles(int n);
    repeat (n) @(tick_ev);
  endtask

  task automatic wait_slot();
    int k;
    k = 0;
    while (slot_q.size() != 0 && k < 8000) begin
      @(tick_ev);
      k++;
    end
  endtask

  // RESETS
  // Resets change a quarter period after a rising edge of clk, away from the bench's own edge,
  // unless a core reset is given its own delay from the call. Without settle a reset task returns
  // at the release, so that an access can follow at once.
  task automatic core_reset(real cycles, bit settle = 1, real delay = 0.75);
    #(period_ns * delay);
    rst_n = 1'b0;
    core_falls++;
    rst_assert_cyc = cyc;
    model_core_reset();
    fft_pres = 0;

    // A pulse shorter than a cycle can fall between two samples and still clears the trims.
    prev_trim[0] = 0;
    prev_trim[1] = 0;
    pulse_cycles = 0;

    #(period_ns * cycles);
    rst_n = 1'b1;
    core_rises++;
    rst_release_cyc = cyc;
    axi_hs_since_release = 0;
    if (settle) @(tick_ev);
  endtask

  task automatic axi_reset(real cycles, bit settle = 1);
    #(period_ns * 0.75);
    axi_aresetn = 1'b0;
    arst_assert_cyc = cyc;
    arst_events++;
    #(period_ns * cycles);
    axi_aresetn = 1'b1;
    arst_release_cyc = cyc;
    axi_hs_since_release = 0;
    if (settle) @(tick_ev);
  endtask

  task automatic bench_start();
    #(1.0);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    model_core_reset();
    @(tick_ev);
    @(tick_ev);
    live = 1;
    prev_trim[0] = 0;
    prev_trim[1] = 0;
    seq_latched[0] = 0;
    seq_latched[1] = 0;
    wait_cycles(6);
    #(period_ns * 0.75);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    rst_release_cyc = cyc;
    arst_release_cyc = cyc;
    axi_hs_since_release = 0;
    @(tick_ev);
    wait_cycles(12);
  endtask

  task automatic bench_finish();
    wait_cycles(40);
    if (cube_q.size() != 0) fail($sformatf("%0d cube words never came", cube_q.size()));
    if (slot_q.size() != 0) fail($sformatf("%0d update slots never came", slot_q.size()));
    if (max_latency >= 0) $display("FIGURE trim_latency_cycles %0d", max_latency);
    $display("test %s: %0d cycles, %0d words in, %0d cube words, %0d update slots, %0d trim loads taken",
             test_name, cyc, n_taken_words, n_cube, n_slots, n_taken);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // SCENE
  real sc_amp[2] = '{7000.0, 7000.0};
  real sc_d[2] = '{0.0, 0.0};               // per-chirp phase step error in radians
  int sc_band[2] = '{0, 1};                 // code band of each transmitter in the sequencer
  bit sc_on[2] = '{1, 1};
  real sc_noise = 3.0;
  int sc_targets = 5;
  real sc_floor = 0.03;
  int seq_applied[2];
  real sc_ar [2][BINS][4];
  real sc_ai [2][BINS][4];
  logic [127:0] gw [4][BINS];               // generated group, [chirp][bin]
  longint bb_i [BINS][4][4];                // band values for a drawn group, [bin][receiver][band]
  longint bb_q [BINS][4][4];

  localparam real PI = 3.14159265358979;

  function automatic real deg(real d);
    return d * PI / 180.0;
  endfunction

  function automatic void gen_scene();
    real shape[5] = '{0.12, -0.45, 1.0, -0.45, 0.12};
    real a;
    real ph;
    real psi;
    real adv;
    real vr;
    real vi;
    real cr;
    real ci;
    int b0;
    int b;
    for (int t = 0; t < 2; t++) begin
      seq_applied[t] = seq_latched[t];
      for (b = 0; b < BINS; b++) begin
        for (int r = 0; r < 4; r++) begin
          sc_ar[t][b][r] = sc_floor * sc_amp[t] * rng_gauss();
          sc_ai[t][b][r] = sc_floor * sc_amp[t] * rng_gauss();
        end
      end
      for (int i = 0; i < sc_targets; i++) begin
        b0 = rng_range(2, BINS - 3);
        a = sc_amp[t] * (0.3 + 0.7 * rng_unit());
        ph = 2.0 * PI * rng_unit();
        psi = PI * (2.0 * rng_unit() - 1.0);
        for (int d = -2; d <= 2; d++) begin
          for (int r = 0; r < 4; r++) begin
            sc_ar[t][b0 + d][r] += a * shape[d + 2] * $cos(ph + psi * r);
            sc_ai[t][b0 + d][r] += a * shape[d + 2] * $sin(ph + psi * r);
          end
        end
      end
    end
    for (int n = 0; n < 4; n++) begin
      for (b = 0; b < BINS; b++) begin
        for (int r = 0; r < 4; r++) begin
          vr = sc_noise * rng_gauss();
          vi = sc_noise * rng_gauss();
          for (int t = 0; t < 2; t++) begin
            if (!sc_on[t]) continue;
            adv = sc_band[t] * PI / 2.0 + sc_d[t] - real'(seq_applied[t]) * 2.0 * PI / 4096.0;
            cr = $cos(adv * n);
            ci = $sin(adv * n);
            vr += sc_ar[t][b][r] * cr - sc_ai[t][b][r] * ci;
            vi += sc_ar[t][b][r] * ci + sc_ai[t][b][r] * cr;
          end
          gw[n][b][32*r +: 16] = 16'(sat16(longint'(vr)));
          gw[n][b][32*r+16 +: 16] = 16'(sat16(longint'(vi)));
        end
      end
    end
  endfunction

  // x_n = (1/4) sum over k of B_k j^(k n); every B_k must be a multiple of 4
  function automatic void gen_from_bands();
    longint xi;
    longint xq;
    for (int n = 0; n < 4; n++) begin
      for (int b = 0; b < BINS; b++) begin
        for (int r = 0; r < 4; r++) begin
          xi = 0;
          xq = 0;
          for (int k = 0; k < 4; k++) begin
            if (bb_i[b][r][k] % 4 != 0 || bb_q[b][r][k] % 4 != 0) fail("bench: band value not a multiple of 4");
            case ((k * n) % 4)
              0: begin xi += bb_i[b][r][k]; xq += bb_q[b][r][k]; end
              1: begin xi -= bb_q[b][r][k]; xq += bb_i[b][r][k]; end
              2: begin xi -= bb_i[b][r][k]; xq -= bb_q[b][r][k]; end
              default: begin xi += bb_q[b][r][k]; xq -= bb_i[b][r][k]; end
            endcase
          end
          xi = xi / 4;
          xq = xq / 4;
          if (xi != sat16(xi) || xq != sat16(xq)) fail("bench: drawn group does not fit 16 bits");
          gw[n][b][32*r +: 16] = 16'(xi);
          gw[n][b][32*r+16 +: 16] = 16'(xq);
        end
      end
    end
  endfunction

  function automatic void clear_bands();
    for (int b = 0; b < BINS; b++)
      for (int r = 0; r < 4; r++)
        for (int k = 0; k < 4; k++) begin
          bb_i[b][r][k] = 0;
          bb_q[b][r][k] = 0;
        end
  endfunction

  // STREAM
  function automatic void push_words(int n0, int b0, int n1, int b1);
    int first_n;
    int first_b;
    first_n = n0;
    first_b = b0;
    for (int n = n0; n <= n1; n++) begin
      for (int b = (n == n0) ? b0 : 0; b <= ((n == n1) ? b1 : LAST_BIN); b++)
        fft_q.push_back('{gap: 4'd0, data: gw[n][b], first: (n == 0 && b == 0), last: (b == LAST_BIN)});
    end
  endfunction

  function automatic void push_group();
    push_words(0, 0, 3, LAST_BIN);
  endfunction

  task automatic wait_stream(int level = 48);
    int k;
    k = 0;
    while (fft_q.size() + (fft_pres ? 1 : 0) > level) begin
      @(tick_ev);
      k++;
      if (k > 50000) begin
        fail("stream does not move");
        return;
      end
    end
  endtask

  // SCENE WORKER
  localparam int GEN_SCENE = 1;
  localparam int GEN_BANDS = 2;
  localparam int GEN_CLEAR = 3;
  int gen_op = 0;

  initial begin
    forever begin
      wait (gen_op != 0);
      case (gen_op)
        GEN_SCENE: gen_scene();
        GEN_BANDS: gen_from_bands();
        default: clear_bands();
      endcase
      gen_op = 0;
    end
  end

  task automatic do_gen(int op);
    wait (gen_op == 0);
    gen_op = op;
    wait (gen_op == 0);
  endtask

  task automatic send_scene_groups(int n);
    for (int i = 0; i < n; i++) begin
      wait_stream();
      do_gen(GEN_SCENE);
      push_group();
    end
  endtask

  task automatic wait_idle(int limit = 40000);
    int k;
    k = 0;
    while (fft_q.size() != 0 || fft_pres || cube_q.size() != 0 || slot_q.size() != 0) begin
      @(tick_ev);
      k++;
      if (k > limit) begin
        fail($sformatf("lane not idle: %0d words to send, %0d cube words and %0d slots expected",
                       fft_q.size(), cube_q.size(), slot_q.size()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // LANE SET-UP
  task automatic lane_setup(int b0, int b1, int gain, longint pmin, bit loop_en);
    reg_write(A_CONFIG, {20'b0, 4'(gain), 2'b0, 2'(b1), 2'b0, 2'(b0)});
    reg_write(A_PMIN, 32'(pmin));
    reg_write(A_CTRL, {30'b0, loop_en, 1'b1});
    sc_band[0] = b0;
    sc_band[1] = b1;
    wait_cycles(4);
  endtask
