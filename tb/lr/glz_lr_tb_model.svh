  // LANE STATES
  localparam int ST_IDLE = 0;
  localparam int ST_DISCARD = 1;
  localparam int ST_ALIGNED = 2;
  localparam int ST_STOPPING = 3;

  typedef struct packed {
    logic [3:0] gap;                        // idle cycles before the word
    logic [127:0] data;
    logic first;
    logic last;
  } fft_word_t;

  typedef struct {
    logic [127:0] data;
    bit last;
    int grp;
    int idx;
  } cube_word_t;

  typedef struct {
    longint t_last;                         // at_edge that took the last bin, -1 for a zero fill
    longint t_first;                        // at_edge that took the first bin, -1 for a zero fill
    longint t_lo;
    longint t_hi;
    longint p[2];
    longint l[2];
    longint eps[2];
    bit low[2];
    bit range[2];
    bit held[2];
    int gain;
    int grp;
  } slot_t;

  typedef struct {
    int v[2];
    int earlier[2];                         // pending values that a later write replaced
    bit replaced;
    longint t_cap;                          // at_edge at which the later of AW and W was taken
    longint t_b;                            // first at_edge with BVALID, -1 until then
  } load_t;

  // LANE
  int m_state;
  bit m_running;
  bit m_restart;
  int m_bin;
  int m_chirp;
  int m_grp;                                // groups started since the core reset
  int m_grp_done;
  bit m_marker_bad;
  bit m_cfg_bad;
  bit m_fill;
  longint m_grp_start;
  logic [127:0] m_store [3][BINS];
  logic [127:0] m_tx1_words [BINS];
  longint m_cre [2][4][2];                  // [CORR_RX - 1][band][transmitter]
  longint m_cim [2][4][2];
  longint m_pw [2][2];
  longint m_status_cyc;                     // last change of RUNNING or ALIGNED
  longint m_stop_cyc;
  longint group_starts[$];
  longint last_end_edge = -1;
  slot_t last_made;
  real m_energy[2];
  real last_energy[2];
  int max_prev_left = 0;

  // SHADOW
  int sh_band[2];
  int sh_gain;
  longint sh_pmin;
  bit sh_loop;

  // REGISTERS AS WRITTEN
  logic [31:0] r_ctrl;
  logic [31:0] r_config;
  logic [31:0] r_pmin;

  // STATUS AND SNAPSHOTS
  bit st_marker;
  bit st_cfgerr;
  bit st_low[2];
  bit st_range[2];
  bit st_held[2];
  longint st_groups;
  longint snap_p[2];
  longint snap_l[2];
  longint snap_eps[2];
  logic [31:0] latch_hi[4];
  bit latch_known[4];
  longint last_slot_cyc;
  bit st_unsure;                            // sticky bits raced with a W1C in a test

  // TRIM LOOP
  longint m_acc[2];
  int m_trim[2];
  int seq_latched[2];                       // trims latched by the sequencer model

  // EXPECTATIONS
  cube_word_t cube_q[$];
  cube_word_t cube_log[$];                  // expected words of the groups, kept for the vector run
  bit cube_logging = 0;
  slot_t slot_q[$];
  load_t load_q[$];
  int max_latency = -1;
  int n_slots = 0;
  int n_cube = 0;
  int n_taken = 0;

  event slot_ev;

  function automatic void model_core_reset();
    m_state = ST_IDLE;
    m_running = 0;
    m_restart = 0;
    m_bin = 0;
    m_chirp = 0;
    m_grp = 0;
    m_grp_done = 0;
    m_marker_bad = 0;
    m_cfg_bad = 0;
    m_fill = 0;
    m_status_cyc = cyc;
    m_stop_cyc = -1;
    sh_band[0] = 0;
    sh_band[1] = 1;
    sh_gain = 2;
    sh_pmin = P_MIN_RESET;
    sh_loop = 0;
    r_ctrl = 0;
    r_config = 32'h210;
    r_pmin = 32'(P_MIN_RESET);
    st_marker = 0;
    st_cfgerr = 0;
    st_unsure = 0;
    for (int t = 0; t < 2; t++) begin
      st_low[t] = 0;
      st_range[t] = 0;
      st_held[t] = 0;
      snap_p[t] = 0;
      snap_l[t] = 0;
      snap_eps[t] = 0;
      m_acc[t] = 0;
      m_trim[t] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      latch_hi[i] = 0;
      latch_known[i] = 1;
    end
    st_groups = 0;
    last_slot_cyc = -100;
    cube_q.delete();
    slot_q.delete();
    load_q.delete();
  endfunction

  function automatic void set_running(bit v);
    if (m_running != v) m_status_cyc = cyc;
    m_running = v;
  endfunction

  function automatic void set_state(int v);
    if ((m_state == ST_ALIGNED) != (v == ST_ALIGNED)) m_status_cyc = cyc;
    m_state = v;
  endfunction

  // CHIRP 3 BIN
  function automatic void model_bin3(logic [127:0] w3, int bin);
    longint xi[4];
    longint xq[4];
    longint bi[4];
    longint bq[4];
    longint ti;
    longint tq;
    longint ei;
    longint eq;
    logic [127:0] out[2];
    int prev_left;
    if (bin == 0) begin
      if (r_config[1:0] == r_config[5:4]) begin
        st_cfgerr = 1;
        m_cfg_bad = 1;
      end else begin
        sh_band[0] = int'(r_config[1:0]);
        sh_band[1] = int'(r_config[5:4]);
        sh_gain = int'(r_config[11:8]);
        sh_pmin = longint'(r_pmin);
        sh_loop = r_ctrl[1];
      end
      m_energy[0] = 0.0;
      m_energy[1] = 0.0;
      prev_left = 0;
      foreach (cube_q[i]) if (cube_q[i].grp != m_grp) prev_left++;
      if (prev_left > max_prev_left) max_prev_left = prev_left;
      if (prev_left > 8)
        fail($sformatf("chirp 3 of group %0d taken with %0d words of the previous group not yet out", m_grp, prev_left));
      for (int v = 0; v < 2; v++) begin
        for (int t = 0; t < 2; t++) begin
          m_pw[v][t] = 0;
          for (int e = 0; e < 4; e++) begin
            m_cre[v][e][t] = 0;
            m_cim[v][e][t] = 0;
          end
        end
      end
    end
    for (int r = 0; r < 4; r++) begin
      for (int n = 0; n < 3; n++) begin
        xi[n] = word_i(m_store[n][bin], r);
        xq[n] = word_q(m_store[n][bin], r);
      end
      xi[3] = word_i(w3, r);
      xq[3] = word_q(w3, r);
      combine(xi, xq, bi, bq);
      for (int t = 0; t < 2; t++) begin
        out[t][32*r +: 16] = 16'(sat16(rhe(bi[sh_band[t]], 2)));
        out[t][32*r+16 +: 16] = 16'(sat16(rhe(bq[sh_band[t]], 2)));
        m_energy[t] += real'(sat16(rhe(bi[sh_band[t]], 2))) ** 2 + real'(sat16(rhe(bq[sh_band[t]], 2))) ** 2;
      end
      if (r < 2) begin
        for (int t = 0; t < 2; t++) begin
          ti = sat12(rhe(bi[sh_band[t]], 6));
          tq = sat12(rhe(bq[sh_band[t]], 6));
          for (int v = r; v < 2; v++) m_pw[v][t] += ti * ti + tq * tq;
          for (int e = 0; e < 4; e++) begin
            ei = sat12(rhe(bi[e], 2));
            eq = sat12(rhe(bq[e], 2));
            for (int v = r; v < 2; v++) begin
              m_cre[v][e][t] += ei * ti + eq * tq;
              m_cim[v][e][t] += eq * ti - ei * tq;
            end
          end
        end
      end
    end
    cube_q.push_back('{data: out[0], last: 1'b0, grp: m_grp, idx: bin});
    if (cube_logging) cube_log.push_back('{data: out[0], last: 1'b0, grp: m_grp, idx: bin});
    m_tx1_words[bin] = out[1];
  endfunction

  // END OF A GROUP
  function automatic void model_end_group(longint at_edge);
    slot_t s;
    int ea;
    int eb;
    int pa;
    int qa;
    int pb;
    int qb;
    int sh;
    int v;
    bit hold;
    for (int b = 0; b < BINS; b++) begin
      cube_q.push_back('{data: m_tx1_words[b], last: (b == LAST_BIN), grp: m_grp, idx: BINS + b});
      if (cube_logging) cube_log.push_back('{data: m_tx1_words[b], last: (b == LAST_BIN), grp: m_grp, idx: BINS + b});
    end
    empty_bands(sh_band[0], sh_band[1], ea, eb);
    v = CORR_RX - 1;
    hold = m_marker_bad || m_cfg_bad || m_fill || !sh_loop;
    for (int t = 0; t < 2; t++) begin
      est_weights(sh_band[0], sh_band[1], t, pa, qa, pb, qb, sh);
      s.p[t] = m_pw[v][t];
      s.l[t] = pa * m_cim[v][ea][t] + qa * m_cre[v][ea][t] + pb * m_cim[v][eb][t] + qb * m_cre[v][eb][t];
      s.low[t] = s.p[t] < ((sh_pmin > 1) ? sh_pmin : 1);
      s.range[t] = !s.low[t] && (((s.l[t] < 0) ? -s.l[t] : s.l[t]) >= (s.p[t] <<< (4 + sh)));
      s.eps[t] = (s.low[t] || s.range[t]) ? 0 : estimate_eps(s.p[t], s.l[t], sh);
      s.held[t] = hold || s.low[t] || s.range[t];
    end
    s.gain = sh_gain;
    s.grp = m_grp;
    if (m_fill) begin
      s.t_last = -1;
      s.t_first = -1;
      s.t_lo = at_edge;
      s.t_hi = at_edge + 6000;
    end else begin
      s.t_last = at_edge;
      s.t_first = m_grp_start;
      s.t_lo = at_edge + 1;
      s.t_hi = at_edge + TRIM_LATENCY_BOUND;
    end
    slot_q.push_back(s);
    last_made = s;
    last_end_edge = at_edge;
    last_energy[0] = m_energy[0];
    last_energy[1] = m_energy[1];
    m_grp_done++;
  endfunction

  // ACCEPTED WORD
  function automatic void model_accept(fft_word_t w, longint at_edge);
    if (!m_running) return;
    if (m_state == ST_DISCARD) begin
      if (!w.first) return;
      set_state(ST_ALIGNED);
      m_bin = 0;
      m_chirp = 0;
    end else if (m_state != ST_ALIGNED) begin
      return;
    end
    if (m_bin == 0 && m_chirp == 0) begin
      m_marker_bad = 0;
      m_cfg_bad = 0;
      m_fill = 0;
      m_grp++;
      m_grp_start = at_edge;
      group_starts.push_back(at_edge);
    end
    if (w.first != (m_bin == 0 && m_chirp == 0) || w.last != (m_bin == LAST_BIN)) begin
      if (!m_marker_bad) note($sformatf("model: marker mismatch at chirp %0d bin %0d of group %0d", m_chirp, m_bin, m_grp));
      m_marker_bad = 1;
      st_marker = 1;
    end
    if (m_chirp < 3) m_store[m_chirp][m_bin] = w.data;
    else model_bin3(w.data, m_bin);
    m_bin++;
    if (m_bin == BINS) begin
      m_bin = 0;
      m_chirp++;
      if (m_chirp == 4) begin
        m_chirp = 0;
        model_end_group(at_edge);
        if (m_marker_bad) set_state(ST_DISCARD);
      end
    end
  endfunction

  // ENABLE AND DISABLE
  function automatic void model_stop_done(longint at_edge);
    m_stop_cyc = at_edge;
    if (r_ctrl[0]) begin
      set_state(ST_DISCARD);
      m_status_cyc = at_edge;
    end else begin
      set_state(ST_IDLE);
      set_running(0);
    end
  endfunction

  function automatic void model_disable(longint at_edge);
    if (!m_running || m_state == ST_STOPPING) return;
    if (m_state == ST_ALIGNED && m_chirp == 3) begin
      m_fill = 1;
      note($sformatf("model: disable in chirp 3 at bin %0d, zero fill", m_bin));
      while (m_chirp == 3) begin
        model_bin3('0, m_bin);
        m_bin++;
        if (m_bin == BINS) begin
          m_bin = 0;
          m_chirp = 0;
          model_end_group(at_edge);
        end
      end
    end else if (m_state == ST_ALIGNED && !(m_bin == 0 && m_chirp == 0)) begin
      note($sformatf("model: disable in chirp %0d, group %0d dropped", m_chirp, m_grp));
      m_grp_done++;
    end
    m_bin = 0;
    m_chirp = 0;
    set_state(ST_STOPPING);
    if (cube_q.size() == 0 && slot_q.size() == 0) model_stop_done(at_edge);
  endfunction

  function automatic void model_enable(longint at_edge);
    if (!m_running) begin
      set_running(1);
      set_state(ST_DISCARD);
    end
  endfunction

  // REGISTER WRITE SEEN AS DONE
  function automatic void model_reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, longint at_edge);
    logic [31:0] mask;
    logic [31:0] old_ctrl;
    for (int b = 0; b < 4; b++) mask[8*b +: 8] = {8{strb[b]}};
    case (addr[11:2])
      10'd1: begin
        old_ctrl = r_ctrl;
        r_ctrl = ((r_ctrl & ~mask) | (data & mask)) & 32'h3;
        if (r_ctrl[0] && !old_ctrl[0]) model_enable(at_edge);
        if (!r_ctrl[0] && old_ctrl[0]) model_disable(at_edge);
      end
      10'd2: r_config = ((r_config & ~mask) | (data & mask)) & 32'hF33;
      10'd3: r_pmin = (r_pmin & ~mask) | (data & mask);
      10'd5: begin
        if (strb[1] && data[8]) st_marker = 0;
        if (strb[1] && data[9]) st_cfgerr = 0;
        if (strb[2] && data[20]) st_low[0] = 0;
        if (strb[2] && data[21]) st_low[1] = 0;
        if (strb[2] && data[22]) st_range[0] = 0;
        if (strb[2] && data[23]) st_range[1] = 0;
      end
      default: ;
    endcase
  endfunction

  // EXPECTED READ VALUE
  // mask has a 1 for every bit that the model knows at the time of the read.
  function automatic void model_reg_read(input logic [11:0] addr, input longint t_ar,
                                         output logic [31:0] value, output logic [31:0] mask);
    bit slot_near;
    slot_near = (last_slot_cyc >= t_ar - 6);
    value = 0;
    mask = '1;
    case (addr[11:2])
      10'd0: value = LANE_ID;
      10'd1: value = r_ctrl;
      10'd2: value = r_config;
      10'd3: value = r_pmin;
      10'd4: begin
        value = {4'b0, 12'(m_trim[1]), 4'b0, 12'(m_trim[0])};
        if (slot_near) mask = 0;
      end
      10'd5: begin
        value[0] = m_running;
        value[1] = (m_state == ST_ALIGNED);
        value[2] = (load_q.size() != 0);
        value[8] = st_marker;
        value[9] = st_cfgerr;
        value[16] = st_held[0];
        value[17] = st_held[1];
        value[20] = st_low[0];
        value[21] = st_low[1];
        value[22] = st_range[0];
        value[23] = st_range[1];
        if (m_status_cyc >= t_ar - 12) mask[1:0] = 0;
        if (load_q.size() != 0 && load_q[0].t_b < 0) mask[2] = 0;
        if (slot_near) begin
          mask[2] = 0;
          mask[23:16] = 0;
          mask[9:8] = 0;
        end
        if (st_unsure) mask[23:8] = 0;
      end
      10'd6: begin
        value = 32'(st_groups);
        if (slot_near) mask = 0;
      end
      10'd8, 10'd10: begin
        value = snap_p[addr[3]][31:0];
        latch_hi[addr[3]] = {30'b0, snap_p[addr[3]][33:32]};
        latch_known[addr[3]] = !slot_near;
        if (slot_near) mask = 0;
      end
      10'd9, 10'd11: begin
        value = latch_hi[addr[3]];
        if (!latch_known[addr[3]]) mask = 0;
      end
      10'd12, 10'd14: begin
        value = snap_l[addr[3]][31:0];
        latch_hi[2 + addr[3]] = {{27{snap_l[addr[3]][36]}}, snap_l[addr[3]][36:32]};
        latch_known[2 + addr[3]] = !slot_near;
        if (slot_near) mask = 0;
      end
      10'd13, 10'd15: begin
        value = latch_hi[2 + addr[3]];
        if (!latch_known[2 + addr[3]]) mask = 0;
      end
      10'd16, 10'd17: begin
        value = {{14{snap_eps[addr[2]][17]}}, snap_eps[addr[2]][17:0]};
        if (slot_near) mask = 0;
      end
      default: value = 0;
    endcase
  endfunction

  // UPDATE SLOT OBSERVED
  function automatic void model_slot(slot_t s, longint c, int obs0, int obs1);
    longint acc_loop[2];
    int loop_trim[2];
    bit take;
    bit can_take;
    bit can_skip;
    for (int t = 0; t < 2; t++) begin
      acc_loop[t] = s.held[t] ? m_acc[t] : loop_step(m_acc[t], s.eps[t], s.gain);
      loop_trim[t] = trim_of(acc_loop[t]);
    end
    take = 0;
    if (load_q.size() != 0) begin
      can_take = !(load_q[0].t_cap > c);
      can_skip = !(load_q[0].t_b >= 0 && load_q[0].t_b < c);
      if (can_take && !can_skip) take = 1;
      else if (can_take && can_skip) take = (obs0 == load_q[0].v[0] && obs1 == load_q[0].v[1]);
    end
    if (take) begin
      for (int t = 0; t < 2; t++) begin
        m_acc[t] = longint'(load_q[0].v[t]) << 18;
        m_trim[t] = load_q[0].v[t];
      end
      n_taken++;
      note($sformatf("model: trim load %0d %0d taken in the slot of group %0d", m_trim[0], m_trim[1], s.grp));
      load_q.pop_front();
    end else begin
      for (int t = 0; t < 2; t++) begin
        m_acc[t] = acc_loop[t];
        m_trim[t] = loop_trim[t];
      end
    end
    if (obs0 != m_trim[0] || obs1 != m_trim[1])
      fail($sformatf("group %0d trims %0d %0d, expected %0d %0d (P %0d %0d, L %0d %0d, eps %0d %0d, held %0d %0d)",
                     s.grp, obs0, obs1, m_trim[0], m_trim[1], s.p[0], s.p[1], s.l[0], s.l[1],
                     s.eps[0], s.eps[1], s.held[0], s.held[1]));
    for (int t = 0; t < 2; t++) begin
      snap_p[t] = s.p[t];
      snap_l[t] = s.l[t];
      snap_eps[t] = s.eps[t];
      st_held[t] = s.held[t];
      if (s.low[t]) st_low[t] = 1;
      if (s.range[t]) st_range[t] = 1;
    end
    st_groups++;
    last_slot_cyc = c;
    n_slots++;
  endfunction

  function automatic void model_idle_load(longint c, int obs0, int obs1);
    // A write that replaced the pending values can reach the register file after the load that
    // RUNNING falling applies, and then gives a pulse of its own.
    if (load_q[0].replaced && (load_q[0].t_b < 0 || load_q[0].t_b >= c) &&
        obs0 == load_q[0].earlier[0] && obs1 == load_q[0].earlier[1]) begin
      for (int t = 0; t < 2; t++) begin
        m_acc[t] = longint'(load_q[0].earlier[t]) << 18;
        m_trim[t] = load_q[0].earlier[t];
      end
      load_q[0].replaced = 0;
      last_slot_cyc = c;
      return;
    end
    if (obs0 != load_q[0].v[0] || obs1 != load_q[0].v[1])
      fail($sformatf("immediate trim load shows %0d %0d, expected %0d %0d", obs0, obs1,
                     load_q[0].v[0], load_q[0].v[1]));
    for (int t = 0; t < 2; t++) begin
      m_acc[t] = longint'(load_q[0].v[t]) << 18;
      m_trim[t] = load_q[0].v[t];
    end
    last_slot_cyc = c;
    load_q.pop_front();
  endfunction
