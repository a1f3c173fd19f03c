// ======================================================================
// sfe_tb.sv  Self-checking top-level testbench of sfe_top
// ======================================================================

`timescale 1ns / 1fs

import sfe_tb_pkg::*;

interface sfe_tb_if;
  logic         clk            = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         rst_n          = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         in_valid       = 1'b0;
  logic [511:0] in_data        = '0;
  logic         out_valid;
  logic [639:0] out_data;
  logic         err_valid      = 1'b0;
  logic [63:0]  err_sign       = '0;
  logic         ring_in_valid  = 1'b0;
  logic [15:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
endinterface

// Every bench procedure is a class method, so Verilator keeps each one a
// separate function instead of inlining all of them into one coroutine.
class sfe_bench;
  virtual sfe_tb_if vif;

  // ====================================================================
  // Plusargs and clocks
  // ====================================================================
  real   period_ns;
  real   ring_phase_ns;
  string test_name;
  int    seed;
  int    max_fail;
  int    fail_count;
  bit    verbose;
  bit    sim_done = 1'b0;

  function new(virtual sfe_tb_if vif);
    this.vif = vif;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_fail=%d", max_fail)) max_fail = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL +period_ns is missing");
      $finish;
    end
    void'($urandom(seed * 7919 + 17));
    // Ring clock phase taken from the seed
    ring_phase_ns = 0.5 + 7.0 * ((seed * 0.6180339887498949 + 0.1414213562373095)
                                 - $floor(seed * 0.6180339887498949 + 0.1414213562373095));
  endfunction

  // ====================================================================
  // Failure reporting and watchdog
  // ====================================================================
  longint unsigned clk_edges = 0;
  longint unsigned ring_edges  = 0;
  realtime clk_t1, ring_t1;

  task fail(string msg);
    fail_count++;
    $display("BENCH FAIL %s (test %s, clk edge %0d, ring edge %0d, %0.3f ns)", msg, test_name, clk_edges,
             ring_edges, $realtime);
    if (fail_count >= max_fail) $finish;
  endtask

  function void note(string msg);
    $display("[%0d] %s", clk_edges, msg);
  endfunction

  real watchdog_ns = 2.5e5;

  // Polled, so the simulation can end by running out of events
  task watchdog();
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    while (!sim_done && $realtime < watchdog_ns) #1000.0;
    if (!sim_done) begin
      fail("watchdog expired");
      $finish;
    end
  endtask

  function realtime t_clk(longint edge_no);
    return clk_t1 + (edge_no - 1) * period_ns;
  endfunction

  function realtime t_ring(longint edge_no);
    return ring_t1 + (edge_no - 1) * 8.0;
  endfunction

  // First clk edge at or after a time
  function longint unsigned clk_edge_at(realtime t);
    return longint'($ceil((t - clk_t1) / period_ns)) + 1;
  endfunction

  // ====================================================================
  // Reference model state
  // ====================================================================
  int m_first[4];
  int m_len[4][4];
  int m_cr[4][TAPS];
  int m_ci[4][TAPS];
  int m_gain[4][4];
  bit [27:0] m_bank[4][64];
  int  m_profile[4];
  bit [31:0] m_lane_ctrl[4];
  bit [31:0] m_scratch;
  bit [4:0]  m_stop;
  bit [1:0]  m_control[4];
  int  m_dist[4];
  bit  m_known[4];

  // Output check masks
  int  cfg_busy[4];
  longint unsigned quiet_until[4];
  bit  zero_out[4];
  bit  check_on = 1'b1;

  // Outputs across a stop or a start, whose edge the bench does not know
  localparam int SETTLE_NONE      = 0;
  localparam int SETTLE_TO_ZERO   = 1;
  localparam int SETTLE_FROM_ZERO = 2;
  int  settle[4];
  bit  settle_zero_seen[4];
  bit  settle_model_seen[4];

  // Sample history, two samples per word
  int hist_i[SUBBANDS][64];
  int hist_q[SUBBANDS][64];
  int hist_ptr;

  typedef struct {
    longint unsigned edge_no;
    logic [639:0]    data;
  } expect_t;
  expect_t exp_q[$];

  function void model_reset();
    for (int k = 0; k < 4; k++) begin
      m_first[k] = 0;
      for (int s = 0; s < 4; s++) m_len[k][s] = default_len(k, s);
      for (int t = 0; t < TAPS; t++) begin
        m_cr[k][t] = default_first_tap(k, t) ? 8 : 0;
        m_ci[k][t] = 0;
      end
      for (int s = 0; s < 4; s++) m_gain[k][s] = DEFAULT_GAIN;
      for (int a = 0; a < 64; a++) m_bank[k][a] = bank_default(k, a);
      m_profile[k]   = 0;
      m_lane_ctrl[k] = LANE_CTRL_RESET;
      m_control[k]   = 0;
      m_dist[k]      = DEFAULT_D;
      zero_out[k]    = 1'b0;
      settle[k]      = SETTLE_NONE;
      m_known[k]     = 1'b1;
    end
    m_scratch = 0;
    m_stop    = 0;
    for (int s = 0; s < SUBBANDS; s++)
      for (int j = 0; j < 64; j++) begin
        hist_i[s][j] = 0;
        hist_q[s][j] = 0;
      end
    hist_ptr = 0;
    exp_q.delete();
  endfunction

  function int seg_start(int k, int s);
    int a = m_first[k];
    for (int i = 0; i < s; i++) a += m_len[k][i];
    return a;
  endfunction

  // Levels of an active-profile word reach the slice tap or gain
  function void send_word(int k, int w, bit [27:0] word);
    if (w < TAPS) begin
      m_cr[k][w] = level_of(word_re(word));
      m_ci[k][w] = level_of(word_im(word));
    end else if (w >= 28) begin
      m_gain[k][w - 28] = int'(word[13:0]);
    end
  endfunction

  function void rewrite_lane(int k);
    for (int w = 0; w < 32; w++) send_word(k, w, m_bank[k][32 * m_profile[k] + w]);
  endfunction

  function int stop_bit(int k);
    case (k)
      0: return 0;
      1: return 1;
      2: return 3;
      default: return 4;
    endcase
  endfunction

  function bit slice_stopped(int k);
    return m_stop[stop_bit(k)];
  endfunction

  function logic [639:0] model_accept(logic [511:0] d);
    logic [639:0] w = '0;
    for (int s = 0; s < SUBBANDS; s++) begin
      hist_i[s][(hist_ptr + 1) & 63] = sx(int'(d[32 * s + 8 +: 8]), 8);
      hist_q[s][(hist_ptr + 1) & 63] = sx(int'(d[32 * s +: 8]), 8);
      hist_i[s][(hist_ptr + 2) & 63] = sx(int'(d[32 * s + 24 +: 8]), 8);
      hist_q[s][(hist_ptr + 2) & 63] = sx(int'(d[32 * s + 16 +: 8]), 8);
    end
    for (int s = 0; s < SUBBANDS; s++) begin
      int k  = s / 4;
      int ls = s % 4;
      int a  = seg_start(k, ls);
      int len = m_len[k][ls];
      for (int p = 0; p < 2; p++) begin
        int n = hist_ptr + 1 + p;
        longint vr = 0;
        longint vi = 0;
        int yi, yq;
        for (int j = 0; j < len; j++) begin
          int cr = m_cr[k][a + j];
          int ci = m_ci[k][a + j];
          int ui = hist_i[s][(n - j) & 63];
          int uq = hist_q[s][(n - j) & 63];
          vr += cr * ui - ci * uq;
          vi += cr * uq + ci * ui;
        end
        yi = out_sample(vr, m_gain[k][ls]);
        yq = out_sample(vi, m_gain[k][ls]);
        w[40 * s + 20 * p +: 20] = {10'(yi), 10'(yq)};
      end
    end
    hist_ptr = (hist_ptr + 2) & 63;
    return w;
  endfunction

  // ====================================================================
  // clk domain: accept tracking, output check, stimulus
  // ====================================================================
  logic [511:0] in_log [IN_LOG];

  // Accepted error words
  typedef struct {
    longint unsigned edge_no;
    logic [63:0]     signs;
  } err_rec_t;
  err_rec_t err_log[$];
  bit       err_log_on = 1'b0;

  bit  rst_low = 1'b1;
  bit  judge   = 1'b0;
  int  rst_edges;
  longint unsigned e0 = 0;
  longint unsigned accepted_words;
  longint unsigned out_words;
  int lat_min = 1000;
  int lat_max = 0;

  typedef struct {
    longint unsigned edge_no;
    logic [639:0]    data;
  } outrec_t;
  outrec_t out_log[$];
  logic [639:0] exp_log[$];
  bit      out_log_on = 1'b0;

  // Registers reset on the fourth edge after the assertion, words due
  // before it may still come out
  expect_t grace_q[$];
  longint unsigned grace_until;
  longint unsigned rst_edge;

  bit rst_was_high = 1'b0;

  function void on_rst_assert(longint unsigned last_grace);
    rst_edge = last_grace - 2;
    grace_q = exp_q;
    grace_until = last_grace;
    model_reset();
  endfunction

  function void clk_rise();
    clk_edges++;
    if (rst_was_high && !vif.rst_n) on_rst_assert(clk_edges + 2);
    rst_was_high = vif.rst_n;
    if (clk_edges == 1) clk_t1 = $realtime;
    if (!vif.rst_n) begin
      rst_low = 1'b1;
      rst_edges++;
      if (rst_edges >= 4) judge = 1'b1;
    end else if (rst_low) begin
      rst_low   = 1'b0;
      rst_edges = 0;
      e0 = clk_edges;
    end
    in_log[clk_edges % IN_LOG] = vif.in_data;
    if (err_log_on && vif.rst_n && !rst_low && clk_edges >= e0 + 4 && vif.err_valid) begin
      err_rec_t r;
      r.edge_no = clk_edges;
      r.signs   = vif.err_sign;
      err_log.push_back(r);
    end
    if (vif.rst_n && !rst_low && clk_edges >= e0 + 4 && vif.in_valid) begin
      expect_t e;
      e.edge_no = clk_edges;
      e.data    = model_accept(vif.in_data);
      exp_q.push_back(e);
      if (out_log_on) exp_log.push_back(e.data);
      accepted_words++;
    end
  endfunction

  function bit slice_checked(int k);
    return check_on && m_known[k] && cfg_busy[k] == 0 && clk_edges >= quiet_until[k];
  endfunction

  function void show_subbands(int k, logic [639:0] got, logic [639:0] want);
    for (int s = 4 * k; s < 4 * k + 4; s++)
      if (got[40 * s +: 40] != want[40 * s +: 40])
        $display("  subband %0d: got I0 %0d Q0 %0d I1 %0d Q1 %0d, expected I0 %0d Q0 %0d I1 %0d Q1 %0d",
                 s, sx(int'(got[40 * s + 10 +: 10]), 10), sx(int'(got[40 * s +: 10]), 10),
                 sx(int'(got[40 * s + 30 +: 10]), 10), sx(int'(got[40 * s + 20 +: 10]), 10),
                 sx(int'(want[40 * s + 10 +: 10]), 10), sx(int'(want[40 * s +: 10]), 10),
                 sx(int'(want[40 * s + 30 +: 10]), 10), sx(int'(want[40 * s + 20 +: 10]), 10));
  endfunction

  function void set_settle(int k, int mode);
    settle[k] = mode;
    settle_zero_seen[k]  = 1'b0;
    settle_model_seen[k] = 1'b0;
  endfunction

  // A settling slice reads either 0 or the model, and changes between the
  // two only once, in the direction given by its mode
  task check_settle(int k, expect_t e);
    logic [159:0] got  = vif.out_data[160 * k +: 160];
    logic [159:0] want = e.data[160 * k +: 160];
    if (got == '0) begin
      if (settle[k] == SETTLE_FROM_ZERO && settle_model_seen[k] && want != '0)
        fail($sformatf("slice %0d output fell back to 0 after its hold ended, word accepted at edge %0d", k, e.edge_no));
      settle_zero_seen[k] = 1'b1;
    end else if (settle[k] == SETTLE_TO_ZERO && settle_zero_seen[k]) begin
      fail($sformatf("slice %0d output left 0 during its stop, word accepted at edge %0d", k, e.edge_no));
    end else if (slice_checked(k)) begin
      if (got != want) begin
        show_subbands(k, vif.out_data, e.data);
        fail($sformatf("slice %0d output is neither 0 nor the model for the word accepted at edge %0d", k, e.edge_no));
      end else begin
        settle_model_seen[k] = 1'b1;
      end
    end
  endtask

  task check_output();
    if (!judge) return;
    if (!vif.out_valid && vif.out_data != '0) fail("out_data is not 0 while out_valid is 0");
    if (clk_edges <= grace_until) begin
      while (grace_q.size() > 0 && grace_q[0].edge_no + 9 < clk_edges) void'(grace_q.pop_front());
      if (grace_q.size() > 0 && grace_q[0].edge_no + 9 == clk_edges) void'(grace_q.pop_front());
      else if (vif.out_valid) fail($sformatf("out_valid is 1 at edge %0d after rst_n with no word due", clk_edges));
      return;
    end
    if (exp_q.size() > 0 && exp_q[0].edge_no + 9 < clk_edges) begin
      fail($sformatf("word accepted at edge %0d never came out", exp_q[0].edge_no));
      void'(exp_q.pop_front());
    end
    if (exp_q.size() > 0 && exp_q[0].edge_no + 9 == clk_edges) begin
      expect_t e = exp_q.pop_front();
      if (!vif.out_valid) begin
        fail($sformatf("out_valid is 0 at edge %0d for the word accepted at edge %0d", clk_edges, e.edge_no));
        return;
      end
      out_words++;
      lat_min = (int'(clk_edges + 1 - e.edge_no) < lat_min) ? int'(clk_edges + 1 - e.edge_no) : lat_min;
      lat_max = (int'(clk_edges + 1 - e.edge_no) > lat_max) ? int'(clk_edges + 1 - e.edge_no) : lat_max;
      if (out_log_on) begin
        outrec_t r;
        r.edge_no = e.edge_no;
        r.data    = vif.out_data;
        out_log.push_back(r);
      end
      for (int k = 0; k < 4; k++) begin
        logic [159:0] got = vif.out_data[160 * k +: 160];
        if (zero_out[k]) begin
          if (got != '0) fail($sformatf("stopped slice %0d drives out_data %h", k, got));
        end else if (settle[k] != SETTLE_NONE) begin
          check_settle(k, e);
        end else if (slice_checked(k) && got != e.data[160 * k +: 160]) begin
          show_subbands(k, vif.out_data, e.data);
          fail($sformatf("slice %0d output differs from the model for the word accepted at edge %0d", k, e.edge_no));
        end
      end
    end else if (vif.out_valid) begin
      fail($sformatf("out_valid is 1 at edge %0d with no accepted word due (rst_n last asserted before edge %0d, E0 %0d)",
                     clk_edges, rst_edge, e0));
    end
  endtask

  // --------------------------------------------------------------------
  // Stimulus generators
  // --------------------------------------------------------------------
  typedef enum int { GEN_IDLE, GEN_RANDOM, GEN_QUEUE, GEN_ADAPT } gen_t;
  typedef enum int { ERR_OFF, ERR_RANDOM, ERR_GAPS, ERR_ADAPT, ERR_WINDOW } err_gen_t;

  gen_t     gen      = GEN_IDLE;
  err_gen_t err_gen  = ERR_OFF;
  longint unsigned err_from, err_to;
  int       valid_permille = 1000;
  logic [512:0] in_queue[$];

  // Channel of the adaptation run
  int  prev_si[SUBBANDS];
  int  prev_sq[SUBBANDS];
  logic [63:0] err_plan [256];
  bit          err_plan_ok [256];
  real mse_acc[4];
  int  mse_cnt[4];
  bit  mse_on = 1'b0;

  function logic [511:0] rand512();
    logic [511:0] d;
    for (int i = 0; i < 16; i++) d[32 * i +: 32] = $urandom;
    return d;
  endfunction

  function logic [31:0] channel_sample(int s);
    logic [31:0] r;
    for (int p = 0; p < 2; p++) begin
      int si = ($urandom & 1) ? SYM : -SYM;
      int sq = ($urandom & 1) ? SYM : -SYM;
      int ui, uq;
      case (s % 4)
        0: begin ui = si + prev_si[s] / 2; uq = sq + prev_sq[s] / 2; end
        1: begin ui = si - prev_sq[s] / 2; uq = sq + prev_si[s] / 2; end
        2: begin ui = si - prev_si[s] / 2; uq = sq - prev_sq[s] / 2; end
        default: begin ui = si + prev_sq[s] / 2; uq = sq - prev_si[s] / 2; end
      endcase
      prev_si[s] = si;
      prev_sq[s] = sq;
      r[16 * p +: 16] = {8'(ui), 8'(uq)};
    end
    return r;
  endfunction

  // Error signs of one output word, decision minus output
  task plan_errors();
    longint unsigned src;
    if (exp_q.size() > 0 && exp_q[0].edge_no + 9 == clk_edges) src = exp_q[0].edge_no;
    else return;
    if (!vif.out_valid) return;
    for (int k = 0; k < 4; k++) begin
      longint unsigned target = src + longint'(m_dist[k]);
      int slot = int'(target % 256);
      if (!err_plan_ok[slot]) begin
        err_plan[slot]    = 64'($urandom) << 32 | 64'($urandom);
        err_plan_ok[slot] = 1'b1;
      end
      for (int ls = 0; ls < 4; ls++) begin
        int s = 4 * k + ls;
        for (int p = 0; p < 2; p++) begin
          int yi = sx(int'(vif.out_data[40 * s + 20 * p + 10 +: 10]), 10);
          int yq = sx(int'(vif.out_data[40 * s + 20 * p +: 10]), 10);
          int ei = ((yi >= 0) ? DEC : -DEC) - yi;
          int eq = ((yq >= 0) ? DEC : -DEC) - yq;
          err_plan[slot][4 * s + 2 * p + 1] = (ei < 0);
          err_plan[slot][4 * s + 2 * p]     = (eq < 0);
          if (mse_on) begin
            mse_acc[k] += real'(ei * ei + eq * eq);
            mse_cnt[k] += 2;
          end
        end
      end
    end
  endtask

  task drive_inputs();
    logic [512:0] q;
    case (gen)
      GEN_IDLE: begin
        vif.in_valid = 1'b0;
        vif.in_data  = rand512();
      end
      GEN_RANDOM: begin
        vif.in_valid = ($urandom_range(999, 0) < valid_permille);
        vif.in_data  = rand512();
      end
      GEN_QUEUE: begin
        if (in_queue.size() > 0) begin
          q = in_queue.pop_front();
          vif.in_valid = q[512];
          vif.in_data  = q[511:0];
        end else begin
          vif.in_valid = 1'b0;
          vif.in_data  = '0;
        end
      end
      GEN_ADAPT: begin
        vif.in_valid = 1'b1;
        for (int s = 0; s < SUBBANDS; s++) vif.in_data[32 * s +: 32] = channel_sample(s);
      end
    endcase
    case (err_gen)
      ERR_OFF: begin
        vif.err_valid = 1'b0;
        vif.err_sign  = {$urandom, $urandom};
      end
      ERR_RANDOM: begin
        vif.err_valid = ($urandom_range(99, 0) < 90);
        vif.err_sign  = {$urandom, $urandom};
      end
      ERR_GAPS: begin
        vif.err_valid = ($urandom_range(99, 0) < 45);
        vif.err_sign  = {$urandom, $urandom};
      end
      ERR_ADAPT: begin
        int slot = int'((clk_edges + 1) % 256);
        vif.err_valid = 1'b1;
        vif.err_sign  = err_plan_ok[slot] ? err_plan[slot] : {$urandom, $urandom};
        err_plan_ok[slot] = 1'b0;
      end
      ERR_WINDOW: begin
        vif.err_valid = (clk_edges + 1 >= err_from && clk_edges + 1 <= err_to);
        vif.err_sign  = {$urandom, $urandom};
      end
    endcase
  endtask

  // One process for both edges keeps the scheduler load low
  task clk_loop();
    forever begin
      @(posedge vif.clk);
      clk_rise();
      @(negedge vif.clk);
      if (rst_was_high && !vif.rst_n) on_rst_assert(clk_edges + 3);
      rst_was_high = vif.rst_n;
      if (err_gen == ERR_ADAPT) plan_errors();
      check_output();
      drive_inputs();
    end
  endtask

  // ====================================================================
  // Ring driver and monitor
  // ====================================================================
  typedef struct {
    int        id;
    bit [1:0]  op;
    bit [2:0]  node;
    bit [15:0] addr;
    bit [31:0] data;
    int        gap;
    longint    not_before;
    bit [3:0]  mask;
    int        mask_len;
  } req_t;

  typedef struct {
    int        id;
    longint    r_edge;
    bit [15:0] beats[4];
  } flight_t;

  req_t    tx_q[$];
  flight_t flight[$];
  req_t    req_of[int];
  bit [2:0]  rsp_st[int];
  bit [31:0] rsp_rd[int];
  longint    rsp_edge[int];
  longint    sent_edge[int];
  event      rsp_ev;
  int        next_id = 1;
  longint    last_start[8];
  bit        ring_pause = 1'b0;
  bit        ring_low = 1'b1;
  longint    r0 = 0;
  longint    accept_from = 0;
  bit        ring_judge = 1'b0;
  int        ring_rst_edges;
  longint    idle_beats;
  longint    ring_grace_until;

  // Lost frames that had entered the ring, and frames cut by a release
  bit        flight_lost[int];
  bit        cut_lost[int];
  bit        cut_ok = 1'b0;

  flight_t cur;
  int      cur_idx = 4;
  bit [15:0] rx_beats[4];
  int      rx_idx = 0;

  function bit [15:0] beat_of(req_t r, int i);
    case (i)
      0: return {r.op, r.node, 3'b000, 8'(r.id)};
      1: return r.addr;
      2: return r.data[31:16];
      default: return r.data[15:0];
    endcase
  endfunction

  bit ring_rst_was_high = 1'b0;

  // Frames in flight are lost, beats due in the next three edges are not judged
  function void on_ring_rst_assert(longint last_grace);
    ring_grace_until = last_grace;
    foreach (flight[i]) begin
      flight_lost[flight[i].id] = 1'b1;
      rsp_st[flight[i].id] = ST_LOST;
      rsp_rd[flight[i].id] = 0;
      release_mask(req_of[flight[i].id]);
    end
    flight.delete();
    rx_idx = 0;
    ->rsp_ev;
  endfunction

  function void ring_rise();
    ring_edges++;
    if (ring_rst_was_high && !vif.ring_rst_n) on_ring_rst_assert(longint'(ring_edges) + 3);
    ring_rst_was_high = vif.ring_rst_n;
    if (ring_edges == 1) ring_t1 = $realtime;
    if (!vif.ring_rst_n) begin
      ring_low = 1'b1;
      ring_rst_edges++;
      if (ring_rst_edges >= 4) ring_judge = 1'b1;
    end else if (ring_low) begin
      ring_low = 1'b0;
      ring_rst_edges = 0;
      r0 = ring_edges;
      accept_from = ring_edges + 4;
    end
  endfunction

  // Register map seen by a correct node
  function bit [2:0] map_status(bit [1:0] op, bit [2:0] node, bit [15:0] addr, bit [31:0] data,
                                          output bit known);
    int k = node_slice(node);
    known = 1'b1;
    if (op == OP_NONE || op == OP_RSVD || node >= 6) return ST_UNSERVED;
    if (node == N_TOP) begin
      if (addr == A_ID || addr == A_GATE_STATUS) return (op == OP_READ) ? ST_DONE : ST_BADADDR;
      if (addr == A_SCRATCH || addr == A_STOP) return ST_DONE;
      return ST_BADADDR;
    end
    if (node == N_UPD) begin
      if (addr == A_ID) return (op == OP_READ) ? ST_DONE : ST_BADADDR;
      if (addr >= A_LANE_CTRL && addr < A_LANE_CTRL + 4) return ST_DONE;
      if (addr >= A_LANE_STATUS && addr < A_LANE_STATUS + 4) return (op == OP_READ) ? ST_DONE : ST_BADADDR;
      if (addr >= A_BANK && addr < A_BANK + 256) return ST_DONE;
      return ST_BADADDR;
    end
    if (addr == A_ID || addr == A_STATUS) return (op == OP_READ) ? ST_DONE : ST_BADADDR;
    if (addr == A_CONTROL) return ST_DONE;
    if (addr == A_DISTANCE) begin
      if (op == OP_READ) return ST_DONE;
      return (data[6:0] == 0) ? ST_BADVAL : ST_DONE;
    end
    if (addr == A_TABLE) begin
      int sum = int'(data[24:20]);
      bit bad = 1'b0;
      if (op == OP_READ) return ST_DONE;
      for (int s = 0; s < 4; s++) begin
        if (data[5 * s +: 5] == 0) bad = 1'b1;
        sum += int'(data[5 * s +: 5]);
      end
      return (bad || sum > TAPS) ? ST_BADVAL : ST_DONE;
    end
    if ((addr >= A_TAP && addr < A_TAP + TAP_SLOTS) || (addr >= A_GAIN && addr < A_GAIN + 4) ||
        (addr >= A_CORR && addr < A_CORR + TAP_SLOTS) ||
        (addr >= A_CAPTURE && addr < A_CAPTURE + 512))
      return (op == OP_READ) ? ST_DONE : ST_BADADDR;
    // CORR beyond the tap slots is not defined
    if (addr >= A_CORR + TAP_SLOTS && addr < 16'h100) known = 1'b0;
    return ST_BADADDR;
  endfunction

  function void apply_write(req_t r);
    int k = node_slice(r.node);
    if (r.node == N_TOP) begin
      if (r.addr == A_SCRATCH) m_scratch = r.data;
      if (r.addr == A_STOP) m_stop = r.data[4:0];
    end else if (r.node == N_UPD) begin
      if (r.addr >= A_LANE_CTRL && r.addr < A_LANE_CTRL + 4) begin
        int l = int'(r.addr - A_LANE_CTRL);
        m_lane_ctrl[l] = r.data & 32'hF3;
        if (int'(r.data[1]) != m_profile[l]) begin
          m_profile[l] = int'(r.data[1]);
          rewrite_lane(l);
        end
      end else if (r.addr >= A_BANK && r.addr < A_BANK + 256) begin
        int l = int'(r.addr - A_BANK) / 64;
        int a = int'(r.addr - A_BANK) % 64;
        m_bank[l][a] = r.data[27:0];
        if (a / 32 == m_profile[l] && !slice_stopped(l)) send_word(l, a % 32, r.data[27:0]);
      end
    end else if (k >= 0) begin
      if (r.addr == A_CONTROL) m_control[k] = r.data[1:0];
      if (r.addr == A_DISTANCE) m_dist[k] = int'(r.data[6:0]);
      if (r.addr == A_TABLE) begin
        m_first[k] = int'(r.data[24:20]);
        for (int s = 0; s < 4; s++) m_len[k][s] = int'(r.data[5 * s +: 5]);
      end
    end
  endfunction

  // Slices whose output a write can change
  function bit [3:0] write_effect(bit [2:0] node, bit [15:0] addr, bit [31:0] data, output int len);
    int k = node_slice(node);
    bit [3:0] m = 0;
    len = 64;
    if (k >= 0 && addr == A_TABLE && data[24:0] != table_word(m_first[k], m_len[k][0], m_len[k][1],
                                                              m_len[k][2], m_len[k][3]))
      m[k] = 1'b1;
    if (node == N_UPD && addr >= A_LANE_CTRL && addr < A_LANE_CTRL + 4) begin
      int l = int'(addr - A_LANE_CTRL);
      if (int'(data[1]) != m_profile[l]) begin
        m[l] = 1'b1;
        len = 3000;
      end
    end
    if (node == N_UPD && addr >= A_BANK && addr < A_BANK + 256) begin
      int l = int'(addr - A_BANK) / 64;
      int a = int'(addr - A_BANK) % 64;
      int w = a % 32;
      if (a / 32 == m_profile[l]) begin
        if (w < TAPS && (level_of(word_re(data[27:0])) != m_cr[l][w] ||
                         level_of(word_im(data[27:0])) != m_ci[l][w])) m[l] = 1'b1;
        if (w >= 28 && int'(data[13:0]) != m_gain[l][w - 28]) m[l] = 1'b1;
      end
    end
    return m;
  endfunction

  function void release_mask(req_t r);
    for (int k = 0; k < 4; k++)
      if (r.mask[k]) begin
        cfg_busy[k]--;
        if (clk_edges + longint'(r.mask_len) > quiet_until[k]) quiet_until[k] = clk_edges + longint'(r.mask_len);
      end
  endfunction

  task complete_frame(flight_t f, bit [15:0] b[4], longint last_edge);
    req_t r = req_of[f.id];
    bit [2:0] st = b[0][10:8];
    bit known;
    bit [2:0] exp_st = map_status(r.op, r.node, r.addr, r.data, known);
    bit [31:0] d = {b[2], b[3]};
    if (b[0][15:14] != r.op || b[0][13:11] != r.node || b[0][7:0] != 8'(r.id))
      fail($sformatf("frame %0d returned op/node/tag %h, sent %h", f.id, b[0], beat_of(r, 0)));
    if (b[1] != r.addr) fail($sformatf("frame %0d returned address %h, sent %h", f.id, b[1], r.addr));
    if (exp_st == ST_UNSERVED) begin
      if (st != ST_UNSERVED || d != r.data)
        fail($sformatf("frame %0d (op %0d node %0d) should pass unserved and unchanged, got status %0d data %h",
                       f.id, r.op, r.node, st, d));
    end else begin
      if (st == ST_UNSERVED || st > ST_BADVAL)
        fail($sformatf("frame %0d to node %0d address %h returned status %0d", f.id, r.node, r.addr, st));
      else if (known && st != exp_st && st != ST_REFUSED)
        fail($sformatf("frame %0d (op %0d node %0d address %h data %h) returned %s, expected %s",
                       f.id, r.op, r.node, r.addr, r.data, status_name(st), status_name(exp_st)));
      if (r.op == OP_READ && st != ST_DONE && d != 0)
        fail($sformatf("frame %0d read with status %s returned data %h", f.id, status_name(st), d));
      if (r.op == OP_WRITE && d != r.data)
        fail($sformatf("frame %0d write returned data %h, sent %h", f.id, d, r.data));
    end
    if (r.op == OP_WRITE && st == ST_DONE) apply_write(r);
    release_mask(r);
    rsp_st[f.id]   = st;
    rsp_rd[f.id]   = (r.op == OP_READ) ? d : 32'd0;
    rsp_edge[f.id] = last_edge;
    ->rsp_ev;
  endtask

  // Drive on the falling edge, so a beat is sampled at edge ring_edges + 1
  task ring_drive();
    longint nxt = longint'(ring_edges) + 1;
    if (cur_idx < 4) begin
      vif.ring_in_valid = 1'b1;
      vif.ring_in_data  = cur.beats[cur_idx];
      cur_idx++;
      return;
    end
    if (!ring_pause) begin
      bit blocked[8] = '{default: 1'b0};
      for (int i = 0; i < tx_q.size(); i++) begin
        req_t r = tx_q[i];
        if (blocked[r.node]) continue;
        if (r.not_before > nxt || nxt - last_start[r.node] < longint'(r.gap)) begin
          blocked[r.node] = 1'b1;
          continue;
        end
        tx_q.delete(i);
        cur.id     = r.id;
        cur.r_edge = nxt;
        for (int j = 0; j < 4; j++) cur.beats[j] = beat_of(r, j);
        last_start[r.node] = nxt;
        sent_edge[r.id] = nxt;
        vif.ring_in_valid = 1'b1;
        vif.ring_in_data  = cur.beats[0];
        cur_idx = 1;
        if (nxt < accept_from || ring_low) begin
          // Sent before the ring accepts beats
          rsp_st[r.id] = ST_LOST;
          rsp_rd[r.id] = 0;
          release_mask(r);
          if (nxt + 3 >= accept_from && !ring_low) begin
            if (cut_ok) cut_lost[r.id] = 1'b1;
            else fail("bench error: a frame straddles the first accepted beat");
          end
          ->rsp_ev;
        end else begin
          flight.push_back(cur);
        end
        return;
      end
    end
    vif.ring_in_valid = 1'b0;
    vif.ring_in_data  = 16'($urandom);
    idle_beats++;
  endtask

  // A frame that will not return ends as lost, so no waiter hangs
  function void drop_frame(flight_t f);
    rsp_st[f.id] = ST_LOST;
    rsp_rd[f.id] = 0;
    release_mask(req_of[f.id]);
    ->rsp_ev;
  endfunction

  task ring_monitor();
    longint s_edge = longint'(ring_edges) + 1;
    if (!ring_judge || s_edge <= ring_grace_until) return;
    if (flight.size() > 0 && s_edge == flight[0].r_edge + RING_LAT + rx_idx) begin
      if (!vif.ring_out_valid) begin
        fail($sformatf("ring beat %0d of frame %0d missing at edge %0d (sent at %0d)",
                       rx_idx, flight[0].id, s_edge, flight[0].r_edge + rx_idx));
        rx_idx = 0;
        drop_frame(flight.pop_front());
        return;
      end
      rx_beats[rx_idx] = vif.ring_out_data;
      rx_idx++;
      if (rx_idx == 4) begin
        flight_t f = flight.pop_front();
        rx_idx = 0;
        complete_frame(f, rx_beats, s_edge);
      end
    end else begin
      if (vif.ring_out_valid)
        fail($sformatf("ring_out_valid is 1 at edge %0d with no beat due", s_edge));
      if (flight.size() > 0 && s_edge > flight[0].r_edge + RING_LAT + rx_idx) begin
        fail($sformatf("frame %0d overdue", flight[0].id));
        drop_frame(flight.pop_front());
        rx_idx = 0;
      end
    end
  endtask

  task ring_loop();
    forever begin
      @(posedge vif.ring_clk);
      ring_rise();
      @(negedge vif.ring_clk);
      if (ring_rst_was_high && !vif.ring_rst_n) on_ring_rst_assert(longint'(ring_edges) + 4);
      ring_rst_was_high = vif.ring_rst_n;
      ring_monitor();
      ring_drive();
    end
  endtask

  // --------------------------------------------------------------------
  // Ring access tasks
  // --------------------------------------------------------------------
  task ring_post(input bit [1:0] op, input bit [2:0] node, input bit [15:0] addr,
                           input bit [31:0] data, output int id, input int gap = 8,
                           input longint not_before = 0, input bit keep_beats = 1'b0);
    req_t r;
    int len;
    r.id   = next_id++;
    r.op   = op;
    r.node = node;
    r.addr = addr;
    r.data = (op == OP_READ && !keep_beats) ? 32'd0 : data;
    r.gap  = gap;
    r.not_before = not_before;
    r.mask = (op == OP_WRITE) ? write_effect(node, addr, data, len) : 4'b0;
    r.mask_len = len;
    for (int k = 0; k < 4; k++) if (r.mask[k]) cfg_busy[k]++;
    req_of[r.id] = r;
    tx_q.push_back(r);
    id = r.id;
  endtask

  task ring_wait(input int id, output bit [2:0] st, output bit [31:0] d);
    while (!rsp_st.exists(id)) @(rsp_ev);
    st = rsp_st[id];
    d  = rsp_rd[id];
  endtask

  int posted[$];

  task post(input bit [1:0] op, input bit [2:0] node, input bit [15:0] addr,
                    input bit [31:0] data, input int gap = 8);
    int id;
    ring_post(op, node, addr, data, id, gap);
    posted.push_back(id);
  endtask

  task rd(input bit [2:0] node, input bit [15:0] addr, output bit [2:0] st, output bit [31:0] d,
                    input int gap = 8);
    int id;
    ring_post(OP_READ, node, addr, 0, id, gap);
    ring_wait(id, st, d);
  endtask

  task wr(input bit [2:0] node, input bit [15:0] addr, input bit [31:0] data,
                    output bit [2:0] st, input int gap = 8);
    int id;
    bit [31:0] d;
    ring_post(OP_WRITE, node, addr, data, id, gap);
    ring_wait(id, st, d);
  endtask

  // Read that must be done with the given value
  task expect_rd(bit [2:0] node, bit [15:0] addr, bit [31:0] value, string what,
                           bit [31:0] mask = 32'hFFFF_FFFF);
    bit [2:0] st;
    bit [31:0] d;
    int tries = 0;
    do begin
      rd(node, addr, st, d);
      tries++;
    end while (st == ST_REFUSED && tries < 4);
    if (st != ST_DONE) fail($sformatf("%s: read of node %0d address %h returned %s", what, node, addr, status_name(st)));
    else if ((d & mask) != (value & mask))
      fail($sformatf("%s: node %0d address %h read %h, expected %h", what, node, addr, d, value));
  endtask

  // Write that must end with the given status, refused ones are retried
  task cfg_wr(bit [2:0] node, bit [15:0] addr, bit [31:0] data, bit [2:0] want = ST_DONE);
    bit [2:0] st;
    int tries = 0;
    do begin
      wr(node, addr, data, st);
      tries++;
    end while (st == ST_REFUSED && tries < 4);
    if (st != want)
      fail($sformatf("write of %h to node %0d address %h returned %s, expected %s",
                     data, node, addr, status_name(st), status_name(want)));
  endtask

  task ring_read_value(bit [2:0] node, bit [15:0] addr, output bit [31:0] d);
    bit [2:0] st;
    int tries = 0;
    do begin
      rd(node, addr, st, d);
      tries++;
    end while (st == ST_REFUSED && tries < 4);
    if (st != ST_DONE) fail($sformatf("read of node %0d address %h returned %s", node, addr, status_name(st)));
  endtask

  // Many posted writes, all must end done
  int batch_ids[$];

  task batch_wr(bit [2:0] node, bit [15:0] addr, bit [31:0] data, int gap = 8);
    int id;
    ring_post(OP_WRITE, node, addr, data, id, gap);
    batch_ids.push_back(id);
  endtask

  task batch_wait();
    bit [2:0] st;
    bit [31:0] d;
    foreach (batch_ids[i]) begin
      ring_wait(batch_ids[i], st, d);
      if (st == ST_REFUSED) begin
        req_t r = req_of[batch_ids[i]];
        cfg_wr(r.node, r.addr, r.data);
      end else if (st != ST_DONE) begin
        req_t r = req_of[batch_ids[i]];
        fail($sformatf("configuration write to node %0d address %h returned %s", r.node, r.addr, status_name(st)));
      end
    end
    batch_ids.delete();
  endtask

  // ====================================================================
  // Common sequences
  // ====================================================================
  task wait_cycles(int n);
    repeat (n) @(posedge vif.clk);
  endtask

  task wait_beats(int n);
    repeat (n) @(posedge vif.ring_clk);
  endtask

  task wait_quiet();
    for (int k = 0; k < 4; k++) while (cfg_busy[k] != 0 || clk_edges < quiet_until[k]) @(posedge vif.clk);
  endtask

  task assert_rst();
    @(negedge vif.clk);
    #(period_ns * (0.05 + 0.4 * ($urandom_range(1000, 0) / 1000.0)));
    vif.rst_n = 1'b0;
    if (verbose) note("rst_n asserted");
  endtask

  task release_rst();
    @(negedge vif.clk);
    #(period_ns * 0.25);
    vif.rst_n = 1'b1;
    @(posedge vif.clk);
    #(0.01);
    if (verbose) note($sformatf("rst_n released, E0 is edge %0d", e0));
  endtask

  task release_ring_rst();
    @(negedge vif.ring_clk);
    #(1.3);
    vif.ring_rst_n = 1'b1;
    @(posedge vif.ring_clk);
  endtask

  task reset_all();
    vif.rst_n = 1'b0;
    vif.ring_rst_n = 1'b0;
    wait_beats(6);
    if ($urandom & 1) begin
      release_ring_rst();
      release_rst();
    end else begin
      release_rst();
      release_ring_rst();
    end
    wait_beats(8);
  endtask

  // Random levels at the centre of each level pair, gains in range
  task config_random(bit [3:0] slices, int profile, int gain_lo, int gain_hi);
    for (int w = 0; w < 32; w++)
      for (int k = 0; k < 4; k++) begin
        bit [27:0] word;
        if (!slices[k] || (w >= TAPS && w < 28)) continue;
        if (w < TAPS) begin
          int cr = $urandom_range(16, 0) - 8;
          int ci = $urandom_range(16, 0) - 8;
          if ($urandom_range(3, 0) == 0) begin cr = 0; ci = 0; end
          word = level_word(cr, ci);
        end else begin
          word = 28'($urandom_range(gain_hi, gain_lo));
        end
        batch_wr(N_UPD, A_BANK + 16'(64 * k + 32 * profile + w), {4'b0, word});
      end
    batch_wait();
  endtask

  task poll_rewrite_done(int k);
    bit [31:0] d;
    int n = 0;
    do begin
      ring_read_value(N_UPD, A_LANE_STATUS + 16'(k), d);
      n++;
    end while (d[2] && n < 40);
    if (d[2]) fail($sformatf("lane %0d rewrite sweep does not end", k));
  endtask

  task read_tap_levels(int k, int t, output int cr, output int ci);
    bit [31:0] d;
    ring_read_value(slice_node(k), A_TAP + 16'(t), d);
    cr = sx(int'(d[4:0]), 5);
    ci = sx(int'(d[12:8]), 5);
    if (d[31:13] != 0 || d[7:5] != 0) fail($sformatf("TAP[%0d] of slice %0d has bits outside its fields: %h", t, k, d));
  endtask

  // ====================================================================
  // Test: workload
  // ====================================================================
  task test_workload();
    longint unsigned w0, c0;
    int spc;
    bit [31:0] d;
    bit [27:0] start_word[4];
    reset_all();
    gen = GEN_RANDOM;
    valid_permille = 1000;
    err_gen = ERR_RANDOM;

    // Non-default tables and coefficients
    batch_wr(slice_node(0), A_TABLE, table_word(1, 4, TAPS - 11, 3, 3));
    batch_wr(slice_node(3), A_TABLE, table_word(2, 3, 3, 4, TAPS - 12));
    // Segment boundary of slice 2 between taps 12 and 13, tap 12 nonzero
    batch_wr(slice_node(2), A_TABLE, table_word(1, 12, 1, 1, 1));
    batch_wait();
    config_random(4'hF, 0, 1024, 16383);
    batch_wr(N_UPD, A_BANK + 16'(64 * 2 + 12), {4'b0, level_word(-5, 6)});
    batch_wait();
    for (int k = 0; k < 4; k++) ring_read_value(N_UPD, A_BANK + 16'(64 * k + 5), d);
    for (int k = 0; k < 4; k++) start_word[k] = m_bank[k][5];

    // Every partition adapts. Step 15 moves a word by at most one per sweep,
    // so the levels stay put and the outputs can still be checked exactly.
    for (int k = 0; k < 4; k++) batch_wr(N_UPD, A_LANE_CTRL + 16'(k), 32'hF1);
    for (int k = 0; k < 4; k++) batch_wr(slice_node(k), A_CONTROL, 32'h1);
    batch_wait();
    wait_quiet();
    wait_cycles(400);

    w0 = out_words;
    c0 = clk_edges;
    wait_cycles(8000);
    spc = int'(((out_words - w0) * 32 + (clk_edges - c0) / 2) / (clk_edges - c0));
    $display("FIGURE samples_per_cycle %0d", spc);
    $display("FIGURE latency_cycles %0d", lat_max);
    if (spc != 32) fail($sformatf("throughput is %0d samples per cycle", spc));
    if (lat_min != LATENCY || lat_max != LATENCY) fail($sformatf("latency %0d to %0d cycles", lat_min, lat_max));

    for (int k = 0; k < 4; k++) begin
      bit [31:0] st, ls, word;
      ring_read_value(slice_node(k), A_STATUS, st);
      if (st[2:0] != 3'b110) fail($sformatf("slice %0d STATUS %h while adapting", k, st));
      ring_read_value(N_UPD, A_LANE_STATUS + 16'(k), ls);
      if (ls[0] || ls[31:16] < 2) fail($sformatf("lane %0d LANE_STATUS %h, no sweeps", k, ls));
      ring_read_value(N_UPD, A_BANK + 16'(64 * k + 5), word);
      if (word_re(word[27:0]) > word_re(start_word[k]) || word_im(word[27:0]) > word_im(start_word[k]) ||
          word_re(word[27:0]) < word_re(start_word[k]) - int'(ls[31:16]) - 2 ||
          word_im(word[27:0]) < word_im(start_word[k]) - int'(ls[31:16]) - 2)
        fail($sformatf("lane %0d word 5 went from %h to %h with step 15 over %0d sweeps",
                       k, start_word[k], word, ls[31:16]));
    end
    wait_cycles(200);
  endtask

  // ====================================================================
  // Test: impulse
  // ====================================================================
  task push_word(bit valid, logic [511:0] d);
    in_queue.push_back({valid, d});
  endtask

  task wait_queue_drained();
    while (in_queue.size() > 0) @(posedge vif.clk);
    wait_cycles(20);
  endtask

  // Taps -1, 8, -1 in every segment, complex ones in local subband 1
  task impulse_taps(int first);
    for (int k = 0; k < 4; k++) begin
      int lens[4];
      for (int s = 0; s < 4; s++) lens[s] = default_len(k, s);
      if (first == 1) begin
        if (strap_of(k)) lens[3]--; else lens[0]--;
      end
      batch_wr(slice_node(k), A_TABLE, table_word(first, lens[0], lens[1], lens[2], lens[3]));
    end
    batch_wait();
    for (int k = 0; k < 4; k++) begin
      int lv_r[TAPS];
      int lv_i[TAPS];
      for (int t = 0; t < TAPS; t++) begin lv_r[t] = 0; lv_i[t] = 0; end
      for (int s = 0; s < 4; s++) begin
        int a = seg_start(k, s);
        if (s == 1) begin
          lv_r[a] = -1; lv_i[a] = 2;
          lv_r[a + 1] = 7; lv_i[a + 1] = -3;
          lv_r[a + 2] = -1; lv_i[a + 2] = 0;
        end else begin
          lv_r[a] = -1;
          lv_r[a + 1] = 8;
          lv_r[a + 2] = -1;
        end
      end
      for (int t = 0; t < TAPS; t++)
        batch_wr(N_UPD, A_BANK + 16'(64 * k + t), {4'b0, level_word(lv_r[t], lv_i[t])});
    end
    batch_wait();
    wait_quiet();
  endtask

  task impulse_train();
    // I and Q impulses in the older and the newer sample, with gaps
    for (int kind = 0; kind < 4; kind++) begin
      logic [511:0] d = '0;
      for (int s = 0; s < SUBBANDS; s++) begin
        int pos = (kind < 2) ? 8 : 0;
        d[32 * s + 16 * (kind % 2) + pos +: 8] = 8'd64;
      end
      push_word(1'b1, d);
      for (int i = 0; i < 6; i++) begin
        if (i == 1) push_word(1'b0, rand512());
        push_word(1'b1, '0);
      end
    end
    wait_queue_drained();
  endtask

  // The specification example, taps -1, 8, -1 and impulse 64
  task check_example();
    int found = 0;
    for (int i = 0; i + 1 < out_log.size(); i++) begin
      int y0 = sx(int'(out_log[i].data[10 +: 10]), 10);
      int y1 = sx(int'(out_log[i].data[30 +: 10]), 10);
      int y2 = sx(int'(out_log[i + 1].data[10 +: 10]), 10);
      if (y0 == -32 && y1 == 256 && y2 == -32) found++;
    end
    if (found == 0) fail("impulse 64 through taps -1, 8, -1 did not give -32, 256, -32 on subband 0");
  endtask

  // Data lines of a case file, -1 when it cannot be opened
  function int data_lines(string path);
    int fd = $fopen(path, "r");
    int n = 0;
    string line;
    if (fd == 0) return -1;
    while ($fgets(line, fd) != 0) begin
      bit blank = 1'b1;
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      for (int i = 0; i < line.len(); i++)
        if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t") blank = 1'b0;
      if (!blank) n++;
    end
    $fclose(fd);
    return n;
  endfunction

  task run_case(string name);
    logic [51:0]  cfg_mem [256];
    logic [515:0] in_mem  [64];
    logic [639:0] out_mem [64];
    int n_cfg, n_in, n_exp;
    int n_valid = 0;
    int diffs   = 0;
    int model_diffs = 0;
    string base = {"tests/cases/", name};
    n_cfg = data_lines({base, "_cfg.hex"});
    n_in  = data_lines({base, "_in.hex"});
    n_exp = data_lines({base, "_out.hex"});
    if (n_cfg < 1 || n_in < 0 || n_exp < 0) begin
      fail({"case files missing or empty: ", base, "_*.hex"});
      return;
    end
    if (n_cfg > 256 || n_in != 64 || n_exp > 64) begin
      fail($sformatf("%s: %0d configuration, %0d input and %0d output lines", name, n_cfg, n_in, n_exp));
      return;
    end
    $readmemh({base, "_cfg.hex"}, cfg_mem, 0, n_cfg - 1);
    $readmemh({base, "_in.hex"}, in_mem);
    if (n_exp > 0) $readmemh({base, "_out.hex"}, out_mem, 0, n_exp - 1);
    if (cfg_mem[n_cfg - 1][51:48] != 4'hF) fail({name, ": configuration list does not end with node F"});

    reset_all();
    gen = GEN_QUEUE;
    for (int i = 0; i < n_cfg - 1; i++) begin
      if (cfg_mem[i][51:48] == 4'hF) begin
        fail({name, ": end entry before the last configuration line"});
        break;
      end
      if (cfg_mem[i][51:48] > 4'd7) fail({name, ": configuration line with a bad node"});
      batch_wr(3'(cfg_mem[i][50:48]), cfg_mem[i][47:32], cfg_mem[i][31:0]);
    end
    batch_wait();
    wait_quiet();
    wait_cycles(64);
    out_log.delete();
    exp_log.delete();
    out_log_on = 1'b1;
    foreach (in_mem[i]) begin
      if (in_mem[i][515:513] != 0) fail({name, ": input line with bits above in_valid"});
      push_word(in_mem[i][512], in_mem[i][511:0]);
      if (in_mem[i][512]) n_valid++;
    end
    wait_queue_drained();
    out_log_on = 1'b0;
    if (n_exp != n_valid) fail($sformatf("%s: %0d expected lines for %0d valid input words", name, n_exp, n_valid));
    if (out_log.size() != n_valid)
      fail($sformatf("%s: %0d output words for %0d valid input words", name, out_log.size(), n_valid));
    for (int i = 0; i < n_exp && i < out_log.size(); i++) begin
      if (out_log[i].data != out_mem[i]) begin
        diffs++;
        if (diffs <= 4) $display("  %s word %0d: got %h, file %h", name, i, out_log[i].data, out_mem[i]);
      end
      if (exp_log[i] != out_mem[i]) begin
        model_diffs++;
        if (model_diffs <= 4) $display("  %s word %0d: bench model %h, file %h", name, i, exp_log[i], out_mem[i]);
      end
    end
    if (model_diffs != 0) fail($sformatf("%s: the bench model and the expected file differ in %0d words", name, model_diffs));
    if (diffs != 0) fail($sformatf("%s: %0d of %0d output words differ from the expected file", name, diffs, n_exp));
    else note($sformatf("%s: %0d output words match the expected file", name, n_exp));
  endtask

  task test_impulse();
    reset_all();
    gen = GEN_QUEUE;
    err_gen = ERR_OFF;
    for (int first = 0; first < 2; first++) begin
      impulse_taps(first);
      out_log.delete();
      out_log_on = 1'b1;
      impulse_train();
      out_log_on = 1'b0;
      if (first == 0) check_example();
    end
    run_case("impulse_a");
    run_case("impulse_b");
  endtask

  // ====================================================================
  // Test: ring
  // ====================================================================
  bit [31:0] scratch_pattern[4] = '{32'hFFFF_FFFF, 32'hA5C3_0F96, 32'h0000_0001, 32'h8000_0000};
  bit [15:0] slice_ro[8] = '{A_ID, A_STATUS, A_TAP, A_TAP + 16'd27, A_GAIN + 16'd3, A_CORR, A_CAPTURE,
                             A_CAPTURE + 16'h1FF};
  bit [15:0] top_unlisted[4] = '{16'h004, 16'h0FF, 16'h8000, 16'hFFFF};
  bit [15:0] slice_unlisted[9] = '{16'h005, 16'h03F, 16'h05C, 16'h064, 16'h07F, 16'h100, 16'h1FF, 16'h400,
                                   16'hFFFF};
  bit [15:0] upd_unlisted[7] = '{16'h001, 16'h00F, 16'h014, 16'h024, 16'h0FF, 16'h200, 16'hFFFF};

  task ring_rw_top();
    for (int i = 0; i < 4; i++) begin
      cfg_wr(N_TOP, A_SCRATCH, scratch_pattern[i]);
      expect_rd(N_TOP, A_SCRATCH, scratch_pattern[i], "SCRATCH");
    end
    cfg_wr(N_TOP, A_STOP, 32'hFFFF_FFE0);
    expect_rd(N_TOP, A_STOP, 0, "STOP unlisted bits");
    expect_rd(N_TOP, A_GATE_STATUS, 0, "GATE_STATUS with no stop");
  endtask

  task ring_rw_update();
    cfg_wr(N_UPD, A_LANE_CTRL + 1, 32'h1234_5650);
    expect_rd(N_UPD, A_LANE_CTRL + 1, 32'h50, "LANE_CTRL unlisted bits");
    cfg_wr(N_UPD, A_LANE_CTRL + 1, LANE_CTRL_RESET);
    cfg_wr(N_UPD, A_BANK + 64 + 40, 32'hFFFF_FFFF);
    expect_rd(N_UPD, A_BANK + 64 + 40, 32'h0FFF_FFFF, "BANK bits above 27");
    cfg_wr(N_UPD, A_BANK + 128 + 63, 32'h0ABC_DEF1);
    expect_rd(N_UPD, A_BANK + 128 + 63, 32'h0ABC_DEF1, "BANK gain word");
  endtask

  task ring_rw_slice(int k);
    bit [2:0] node = slice_node(k);
    cfg_wr(node, A_CONTROL, 32'hFFFF_FFFC);
    expect_rd(node, A_CONTROL, 0, "CONTROL unlisted bits");
    cfg_wr(node, A_DISTANCE, 0, ST_BADVAL);
    cfg_wr(node, A_DISTANCE, 32'hFFFF_FF80, ST_BADVAL);
    expect_rd(node, A_DISTANCE, DEFAULT_D, "DISTANCE after bad value");
    cfg_wr(node, A_DISTANCE, 32'h0000_0085);
    expect_rd(node, A_DISTANCE, 5, "DISTANCE");
    cfg_wr(node, A_DISTANCE, 127);
    expect_rd(node, A_DISTANCE, 127, "DISTANCE 127");
    cfg_wr(node, A_DISTANCE, 1);
    expect_rd(node, A_DISTANCE, 1, "DISTANCE 1");
    cfg_wr(node, A_DISTANCE, DEFAULT_D);
    cfg_wr(node, A_TABLE, table_word(0, 0, 8, 8, 8), ST_BADVAL);
    cfg_wr(node, A_TABLE, table_word(0, TAPS - 7, 3, 3, 2), ST_BADVAL);
    cfg_wr(node, A_TABLE, table_word(1, default_len(k, 0), default_len(k, 1), default_len(k, 2),
                                     default_len(k, 3)), ST_BADVAL);
    cfg_wr(node, A_TABLE, table_word(TAPS - 4, 1, 1, 1, 2), ST_BADVAL);
    expect_rd(node, A_TABLE, default_table(k), "TABLE after bad values");
    cfg_wr(node, A_TABLE, 32'hFE00_0000 | table_word(2, 5, TAPS - 13, 3, 3));
    expect_rd(node, A_TABLE, table_word(2, 5, TAPS - 13, 3, 3), "TABLE");
    cfg_wr(node, A_TABLE, table_word(31, 1, 1, 1, 1), ST_BADVAL);
    cfg_wr(node, A_TABLE, table_word(TAPS - 5, 1, 0, 1, 1), ST_BADVAL);
    cfg_wr(node, A_TABLE, table_word(TAPS - 4, 1, 1, 1, 1));
    expect_rd(node, A_TABLE, table_word(TAPS - 4, 1, 1, 1, 1), "TABLE at the pool end");
    cfg_wr(node, A_TABLE, default_table(k));
  endtask

  // Twelve frames to one node, every four beats. A frame that completes four
  // beats behind a served one finds that access still open, so it must be
  // refused.
  task ring_burst(bit [2:0] node, bit [15:0] addr, bit [31:0] start_value);
    bit [2:0] st;
    bit [31:0] d;
    bit [31:0] last_done = start_value;
    bit        prev_done = 1'b0;
    int done_n = 0;
    for (int i = 0; i < 12; i++) begin
      bit [31:0] v = $urandom;
      if (node == N_UPD) v[31:28] = 0;
      else if (node != N_TOP) v = 32'($urandom_range(127, 1));
      post(OP_WRITE, node, addr, v, 0);
      if (i % 4 == 3) post(OP_READ, node, addr, 0, 0);
    end
    foreach (posted[i]) begin
      req_t r = req_of[posted[i]];
      ring_wait(posted[i], st, d);
      if (st != ST_DONE && st != ST_REFUSED)
        fail($sformatf("burst frame to node %0d address %h returned %s", node, r.addr, status_name(st)));
      if (i > 0 && prev_done && sent_edge[posted[i]] == sent_edge[posted[i - 1]] + 4 && st != ST_REFUSED)
        fail($sformatf("burst frame to node %0d four beats behind a served one returned %s", node, status_name(st)));
      if (sent_edge[posted[i]] != sent_edge[posted[0]] + 4 * i) fail("bench error: burst frames are not back to back");
      prev_done = (st == ST_DONE);
      if (st == ST_DONE && r.op == OP_WRITE) begin
        last_done = r.data;
        done_n++;
      end
      if (st == ST_DONE && r.op == OP_READ && r.addr == addr && d != last_done)
        fail($sformatf("burst read of node %0d address %h returned %h, last performed write %h", node, addr, d, last_done));
    end
    if (done_n == 0) fail($sformatf("no write of a back-to-back burst to node %0d was performed", node));
    note($sformatf("%0d of 12 back-to-back writes to node %0d performed", done_n, node));
    posted.delete();
    expect_rd(node, addr, last_done, "register after a burst");
  endtask

  task test_ring();
    bit [2:0] st;
    bit [31:0] d;
    bit [31:0] shadow_scratch;
    bit [31:0] shadow_dist[4];
    bit [31:0] shadow_bank[int];
    bit [31:0] expect_val[int];
    bit        expect_chk[int];
    int last_node[3];
    longint first_sent, last_sent;

    reset_all();
    gen = GEN_RANDOM;
    valid_permille = 900;
    err_gen = ERR_OFF;
    wait_cycles(300);

    // Reset values
    expect_rd(N_TOP, A_ID, TOP_ID, "top ID");
    expect_rd(N_TOP, A_SCRATCH, 0, "SCRATCH reset");
    expect_rd(N_TOP, A_STOP, 0, "STOP reset");
    expect_rd(N_TOP, A_GATE_STATUS, 0, "GATE_STATUS reset");
    expect_rd(N_UPD, A_ID, UPD_ID, "update engine ID");
    for (int k = 0; k < 4; k++) begin
      expect_rd(N_UPD, A_LANE_CTRL + 16'(k), LANE_CTRL_RESET, "LANE_CTRL reset");
      expect_rd(N_UPD, A_LANE_STATUS + 16'(k), 0, "LANE_STATUS reset", 32'hFFFF_FFFE);
    end
    for (int k = 0; k < 4; k++) begin
      bit [2:0] node = slice_node(k);
      post(OP_READ, node, A_ID, 0);
      expect_val[posted[$]] = slice_id(k);
      post(OP_READ, node, A_CONTROL, 0);
      expect_val[posted[$]] = 0;
      post(OP_READ, node, A_STATUS, 0);
      expect_val[posted[$]] = 32'h2;
      post(OP_READ, node, A_DISTANCE, 0);
      expect_val[posted[$]] = DEFAULT_D;
      post(OP_READ, node, A_TABLE, 0);
      expect_val[posted[$]] = default_table(k);
      for (int t = 0; t < TAP_SLOTS; t++) begin
        post(OP_READ, node, A_TAP + 16'(t), 0);
        expect_val[posted[$]] = (t < TAPS && default_first_tap(k, t)) ? 32'h8 : 32'h0;
      end
      for (int s = 0; s < 4; s++) begin
        post(OP_READ, node, A_GAIN + 16'(s), 0);
        expect_val[posted[$]] = DEFAULT_GAIN;
      end
      for (int t = 0; t < TAPS; t++) begin
        post(OP_READ, node, A_CORR + 16'(t), 0);
        expect_val[posted[$]] = 0;
      end
    end
    foreach (posted[i]) begin
      req_t r = req_of[posted[i]];
      ring_wait(posted[i], st, d);
      if (st != ST_DONE) fail($sformatf("reset value read of node %0d address %h returned %s", r.node, r.addr, status_name(st)));
      else if (d != expect_val[posted[i]])
        fail($sformatf("node %0d address %h reset value %h, expected %h", r.node, r.addr, d, expect_val[posted[i]]));
    end
    posted.delete();

    // Read and write, one sequence per node at a time
    fork
      ring_rw_top();
      ring_rw_update();
      ring_rw_slice(0);
      ring_rw_slice(1);
      ring_rw_slice(2);
      ring_rw_slice(3);
    join

    // Read-only registers
    post(OP_WRITE, N_TOP, A_ID, 32'h1);
    post(OP_WRITE, N_TOP, A_GATE_STATUS, 32'h1F);
    post(OP_WRITE, N_UPD, A_ID, 32'h1);
    post(OP_WRITE, N_UPD, A_LANE_STATUS + 2, 32'h7);
    foreach (slice_ro[i]) post(OP_WRITE, slice_node(i % 4), slice_ro[i], 32'h1F1F_1F1F);
    // Unlisted addresses
    foreach (top_unlisted[i]) begin
      bit [15:0] a = top_unlisted[i];
      post(OP_READ, N_TOP, a, 0);
      post(OP_WRITE, N_TOP, a, 32'h5);
    end
    foreach (slice_unlisted[i]) begin
      bit [15:0] a = slice_unlisted[i];
      post(OP_READ, slice_node(i % 4), a, 0);
      post(OP_WRITE, slice_node((i + 1) % 4), a, 32'h5);
    end
    foreach (upd_unlisted[i]) begin
      bit [15:0] a = upd_unlisted[i];
      post(OP_READ, N_UPD, a, 0);
      post(OP_WRITE, N_UPD, a, 32'h5);
    end
    foreach (posted[i]) begin
      req_t r = req_of[posted[i]];
      ring_wait(posted[i], st, d);
      if (st != ST_BADADDR) fail($sformatf("node %0d address %h op %0d returned %s, expected bad address",
                                           r.node, r.addr, r.op, status_name(st)));
    end
    posted.delete();
    post(OP_READ, N_TOP, A_ID, 0);
    expect_val[posted[$]] = TOP_ID;
    post(OP_READ, N_UPD, A_ID, 0);
    expect_val[posted[$]] = UPD_ID;
    for (int k = 0; k < 4; k++) begin
      post(OP_READ, slice_node(k), A_ID, 0);
      expect_val[posted[$]] = slice_id(k);
      post(OP_READ, slice_node(k), A_TAP, 0);
      expect_val[posted[$]] = 32'h8;
    end
    foreach (posted[i]) begin
      req_t r = req_of[posted[i]];
      ring_wait(posted[i], st, d);
      if (st != ST_DONE || d != expect_val[posted[i]])
        fail($sformatf("node %0d address %h after a write to read-only registers: %s %h, expected %h",
                       r.node, r.addr, status_name(st), d, expect_val[posted[i]]));
    end
    posted.delete();

    // Unserved frames pass unchanged, reserved and empty ops perform nothing
    cfg_wr(N_TOP, A_SCRATCH, 32'h1357_9BDF);
    post(OP_WRITE, 3'd6, A_SCRATCH, 32'hDEAD_0006);
    post(OP_READ, 3'd7, A_ID, 0);
    post(OP_NONE, N_TOP, A_SCRATCH, 32'hDEAD_0000);
    post(OP_RSVD, N_TOP, A_SCRATCH, 32'hDEAD_0003);
    post(OP_NONE, slice_node(1), A_DISTANCE, 32'h7);
    post(OP_RSVD, N_UPD, A_BANK, 32'h0);
    post(OP_WRITE, 3'd7, A_STOP, 32'h1F);
    foreach (posted[i]) begin
      ring_wait(posted[i], st, d);
      if (st != ST_UNSERVED) fail($sformatf("frame %0d returned %s, expected unserved", posted[i], status_name(st)));
    end
    posted.delete();
    expect_rd(N_TOP, A_SCRATCH, 32'h1357_9BDF, "SCRATCH after unserved frames");
    expect_rd(N_TOP, A_STOP, 0, "STOP after unserved frames");
    expect_rd(slice_node(1), A_DISTANCE, DEFAULT_D, "DISTANCE after op 0");
    expect_rd(N_UPD, A_BANK, 32'h07FF_C000, "BANK after op 3");

    // Back-to-back frames, a node at most every fourth frame
    shadow_scratch = 32'h1357_9BDF;
    for (int k = 0; k < 4; k++) shadow_dist[k] = DEFAULT_D;
    last_node = '{7, 7, 7};
    wait_beats(100);
    for (int i = 0; i < 160; i++) begin
      bit [2:0] node;
      bit [1:0] op = ($urandom & 1) ? OP_WRITE : OP_READ;
      bit [15:0] a;
      bit [31:0] v = $urandom;
      int id;
      do node = 3'($urandom_range(6, 0)); while (node == 3'(last_node[0]) || node == 3'(last_node[1]) ||
                                                   node == 3'(last_node[2]));
      last_node = '{last_node[1], last_node[2], int'(node)};
      if (node == 6) node = 3'($urandom_range(7, 6));
      if (node == N_TOP) begin
        a = ($urandom_range(3, 0) == 0) ? A_ID : A_SCRATCH;
        if (a == A_ID) op = OP_READ;
      end else if (node == N_UPD) begin
        a = A_BANK + 16'(64 * $urandom_range(3, 0) + 32 + $urandom_range(31, 0));
        v[31:28] = 0;
      end else if (node < 6) begin
        a = ($urandom_range(3, 0) == 0) ? A_ID : A_DISTANCE;
        if (a == A_ID) op = OP_READ;
        v = 32'($urandom_range(127, 1));
      end else begin
        a = A_SCRATCH;
      end
      ring_post(op, node, a, v, id, 16);
      posted.push_back(id);
      expect_chk[id] = 1'b0;
      if (node >= 6) continue;
      if (op == OP_WRITE) begin
        if (node == N_TOP) shadow_scratch = v;
        else if (node == N_UPD) shadow_bank[int'(a)] = v;
        else shadow_dist[node_slice(node)] = v;
      end else begin
        expect_chk[id] = 1'b1;
        if (node == N_TOP) expect_val[id] = (a == A_ID) ? TOP_ID : shadow_scratch;
        else if (node == N_UPD) begin
          // Words not written here keep what the earlier writes left
          expect_val[id] = shadow_bank.exists(int'(a)) ? shadow_bank[int'(a)]
                                                       : 32'(m_bank[int'(a - A_BANK) / 64][int'(a - A_BANK) % 64]);
        end else expect_val[id] = (a == A_ID) ? slice_id(node_slice(node)) : shadow_dist[node_slice(node)];
      end
    end
    first_sent = -1;
    foreach (posted[i]) begin
      req_t r = req_of[posted[i]];
      ring_wait(posted[i], st, d);
      if (first_sent < 0) first_sent = sent_edge[posted[i]];
      last_sent = sent_edge[posted[i]];
      if (r.node >= 6) continue;
      if (st != ST_DONE) fail($sformatf("back-to-back frame %0d to node %0d address %h returned %s",
                                        posted[i], r.node, r.addr, status_name(st)));
      else if (expect_chk[posted[i]] && d != expect_val[posted[i]])
        fail($sformatf("back-to-back read of node %0d address %h returned %h, expected %h",
                       r.node, r.addr, d, expect_val[posted[i]]));
    end
    note($sformatf("160 mixed frames sent over %0d beats", last_sent - first_sent + 4));
    if (last_sent - first_sent + 4 > 160 * 4 + 40) fail("mixed frames were not sent back to back");
    posted.delete();

    // Frames to one node every four beats, refused ones are not performed
    ring_burst(N_TOP, A_SCRATCH, shadow_scratch);
    ring_burst(slice_node(2), A_DISTANCE, shadow_dist[2]);
    ring_burst(slice_node(0), A_DISTANCE, shadow_dist[0]);
    ring_burst(N_UPD, A_BANK + 16'(64 * 1 + 32 + 7), 32'(m_bank[1][32 + 7]));
  endtask

  // ====================================================================
  // Test: rmw
  // ====================================================================
  task rmw_trials(int trials, bit adapting, int profile);
    int tap = 2;
    bit [27:0] last_done[4];
    bit [31:0] d;
    int ids[$];
    int kind[$];
    int lane_of[$];
    bit [27:0] val_of[$];
    bit [2:0] st;
    for (int k = 0; k < 4; k++) last_done[k] = m_bank[k][32 * profile + tap];
    for (int i = 0; i < trials; i++) begin
      for (int k = 0; k < 4; k++) begin
        int sign = ((i + k) % 2) ? 1 : -1;
        int re = sign * $urandom_range(400, 250);
        int im = -sign * $urandom_range(400, 250);
        bit [27:0] v = make_word(re, im);
        int id;
        ring_post(OP_WRITE, N_UPD, A_BANK + 16'(64 * k + 32 * profile + tap), {4'b0, v}, id, 8,
                  longint'(ring_edges) + $urandom_range(3, 0));
        ids.push_back(id); kind.push_back(0); lane_of.push_back(k); val_of.push_back(v);
        ring_post(OP_READ, N_UPD, A_BANK + 16'(64 * k + 32 * profile + tap), 0, id, 8);
        ids.push_back(id); kind.push_back(1); lane_of.push_back(k); val_of.push_back(v);
      end
      wait_beats($urandom_range(24, 0));
    end
    foreach (ids[i]) begin
      int k = lane_of[i];
      ring_wait(ids[i], st, d);
      if (kind[i] == 0) begin
        if (st == ST_DONE) last_done[k] = val_of[i];
        else if (st != ST_REFUSED) fail($sformatf("bank write returned %s", status_name(st)));
      end else if (st == ST_DONE) begin
        int dr = word_re(last_done[k]) - word_re(d[27:0]);
        int di = word_im(last_done[k]) - word_im(d[27:0]);
        int slack = adapting ? 64 : 0;
        if (dr < 0 || di < 0 || dr > slack || di > slack)
          fail($sformatf("lane %0d bank word %0d reads %h after ring write %h, the lane write-back won",
                         k, 32 * profile + tap, d[27:0], last_done[k]));
      end
    end
  endtask

  task test_rmw();
    bit [31:0] d;
    reset_all();
    gen = GEN_RANDOM;
    valid_permille = 950;
    err_gen = ERR_RANDOM;
    config_random(4'hF, 0, 2048, 8192);
    for (int k = 0; k < 4; k++) batch_wr(N_UPD, A_BANK + 16'(64 * k + 2), {4'b0, make_word(100, -100)});
    batch_wait();
    for (int k = 0; k < 4; k++) batch_wr(N_UPD, A_LANE_CTRL + 16'(k), 32'hF1);
    batch_wait();
    wait_quiet();

    // Write-backs equal to the word read
    rmw_trials(14, 1'b0, 0);

    // Write-backs that move the word
    for (int k = 0; k < 4; k++) batch_wr(slice_node(k), A_CONTROL, 32'h1);
    batch_wait();
    wait_cycles(300);
    rmw_trials(14, 1'b1, 0);

    // Profile switch during sweeps
    config_random(4'hF, 1, 1024, 12000);
    for (int k = 0; k < 4; k++) batch_wr(N_UPD, A_BANK + 16'(64 * k + 34), {4'b0, make_word(0, 0)});
    batch_wait();
    for (int k = 0; k < 4; k++) batch_wr(N_UPD, A_LANE_CTRL + 16'(k), 32'hF3);
    batch_wait();
    for (int k = 0; k < 4; k++) begin
      bit [31:0] ls;
      poll_rewrite_done(k);
      ring_read_value(N_UPD, A_LANE_STATUS + 16'(k), ls);
      if (ls[1] != 1'b1 || ls[0]) fail($sformatf("lane %0d LANE_STATUS %h after the switch to profile 1", k, ls));
    end
    for (int k = 0; k < 4; k++) quiet_until[k] = clk_edges + 64;
    wait_quiet();
    wait_cycles(300);
    rmw_trials(8, 1'b1, 1);

    // Gain and tap of the active profile reach the output
    for (int k = 0; k < 4; k++) begin
      batch_wr(N_UPD, A_BANK + 16'(64 * k + 32 + 28 + k), 32'($urandom_range(16383, 9000)));
      batch_wr(N_UPD, A_BANK + 16'(64 * k + 32 + seg_start(k, 1)), {4'b0, level_word(-6, 5)});
    end
    batch_wait();
    wait_quiet();
    wait_cycles(200);
    for (int k = 0; k < 4; k++) begin
      int cr, ci;
      expect_rd(slice_node(k), A_GAIN + 16'(k), 32'(m_gain[k][k]), "GAIN after bank write");
      read_tap_levels(k, seg_start(k, 1), cr, ci);
      if (cr != -6 || ci != 5) fail($sformatf("slice %0d TAP[%0d] levels %0d %0d, expected -6 5", k, seg_start(k, 1), cr, ci));
    end
    wait_cycles(200);
  endtask

  // ====================================================================
  // Test: adapt
  // ====================================================================
  task test_adapt();
    real first_mse[4], last_mse[4];
    reset_all();
    gen = GEN_ADAPT;
    err_gen = ERR_ADAPT;
    check_on = 1'b1;
    batch_wr(slice_node(2), A_DISTANCE, 13);
    batch_wr(slice_node(3), A_DISTANCE, 31);
    batch_wait();
    wait_cycles(200);
    for (int k = 0; k < 4; k++) m_known[k] = 1'b0;
    for (int k = 0; k < 4; k++) batch_wr(N_UPD, A_LANE_CTRL + 16'(k), 32'h21);
    for (int k = 0; k < 4; k++) batch_wr(slice_node(k), A_CONTROL, 32'h1);
    batch_wait();
    for (int k = 0; k < 4; k++) begin mse_acc[k] = 0; mse_cnt[k] = 0; end
    mse_on = 1'b1;
    wait_cycles(1500);
    mse_on = 1'b0;
    for (int k = 0; k < 4; k++) first_mse[k] = mse_acc[k] / mse_cnt[k];
    wait_cycles(14000);
    for (int k = 0; k < 4; k++) begin mse_acc[k] = 0; mse_cnt[k] = 0; end
    mse_on = 1'b1;
    wait_cycles(1500);
    mse_on = 1'b0;
    for (int k = 0; k < 4; k++) begin
      last_mse[k] = mse_acc[k] / mse_cnt[k];
      note($sformatf("slice %0d mean squared error %0.1f at start, %0.1f at end", k, first_mse[k], last_mse[k]));
      if (!(last_mse[k] < 0.5 * first_mse[k])) fail($sformatf("slice %0d error did not fall", k));
    end
    // Postcursor tap opposes the channel
    for (int s = 0; s < SUBBANDS; s++) begin
      post(OP_READ, slice_node(s / 4), A_TAP + 16'(seg_start(s / 4, s % 4)), 0);
      post(OP_READ, slice_node(s / 4), A_TAP + 16'(seg_start(s / 4, s % 4) + 1), 0);
    end
    for (int s = 0; s < SUBBANDS; s++) begin
      bit [2:0] st0, st1;
      bit [31:0] main_tap, post_tap;
      int cr0, ci0, cr1, ci1;
      ring_wait(posted[2 * s], st0, main_tap);
      ring_wait(posted[2 * s + 1], st1, post_tap);
      if (st0 != ST_DONE || st1 != ST_DONE) begin
        fail($sformatf("tap reads of subband %0d returned %s and %s", s, status_name(st0), status_name(st1)));
        continue;
      end
      cr0 = sx(int'(main_tap[4:0]), 5);
      ci0 = sx(int'(main_tap[12:8]), 5);
      cr1 = sx(int'(post_tap[4:0]), 5);
      ci1 = sx(int'(post_tap[12:8]), 5);
      note($sformatf("subband %0d main tap (%0d, %0d), postcursor tap (%0d, %0d)", s, cr0, ci0, cr1, ci1));
      if (cr0 < 5) fail($sformatf("subband %0d main tap fell to %0d", s, cr0));
      case (s % 4)
        0: if (cr1 > -2 || ci1 < -1 || ci1 > 1) fail($sformatf("subband %0d postcursor tap (%0d, %0d), expected near -4", s, cr1, ci1));
        1: if (ci1 > -2 || cr1 < -1 || cr1 > 1) fail($sformatf("subband %0d postcursor tap (%0d, %0d), expected near -4j", s, cr1, ci1));
        2: if (cr1 < 2 || ci1 < -1 || ci1 > 1) fail($sformatf("subband %0d postcursor tap (%0d, %0d), expected near +4", s, cr1, ci1));
        default: if (ci1 < 2 || cr1 < -1 || cr1 > 1) fail($sformatf("subband %0d postcursor tap (%0d, %0d), expected near +4j", s, cr1, ci1));
      endcase
    end
    posted.delete();
  endtask

  // ====================================================================
  // Test: stop
  // ====================================================================
  task poll_gate(int b, bit closed);
    bit [31:0] d;
    int n = 0;
    do begin
      ring_read_value(N_TOP, A_GATE_STATUS, d);
      n++;
    end while ((d[b] != closed || d[8 + b]) && n < 20);
    if (d[b] != closed || d[8 + b]) fail($sformatf("GATE_STATUS %h, partition bit %0d does not settle", d, b));
    if ((d[4:0] & ~(5'b1 << b)) != 0) fail($sformatf("GATE_STATUS %h shows other partitions", d));
  endtask

  // Start by a STOP write. Eight reads of the partition reach its node every
  // eight beats across the moment of the write, and GATE_STATUS is read right
  // behind the write. Reads that reach the node before the write reaches the
  // top must be refused, reads from 16 beats after it on must be served, and
  // no read may be refused after one has been served.
  task start_partition(int b, bit [2:0] node);
    bit [2:0] st;
    bit [31:0] d;
    int id_stop, id_gate;
    int ids[8];
    longint base = longint'(ring_edges) + 4;
    longint p = longint'(NODE_DELAY * node_position(node));
    longint stop_done;
    bit served = 1'b0;
    for (int i = 0; i < 8; i++) ring_post(OP_READ, node, A_ID, 0, ids[i], 8, base + 8 * i);
    ring_post(OP_WRITE, N_TOP, A_STOP, 0, id_stop, 8, base + p + 28);
    ring_post(OP_READ, N_TOP, A_GATE_STATUS, 0, id_gate, 12);
    ring_wait(id_stop, st, d);
    if (st != ST_DONE) fail($sformatf("STOP write for the start returned %s", status_name(st)));
    stop_done = sent_edge[id_stop] + 3;
    foreach (ids[i]) begin
      longint arrive = sent_edge[ids[i]] + 3 + p;
      ring_wait(ids[i], st, d);
      if (st != ST_DONE && st != ST_REFUSED) fail($sformatf("read around the start returned %s", status_name(st)));
      if (arrive < stop_done && st != ST_REFUSED)
        fail($sformatf("read reaching partition %0d %0d beats before the start returned %s", b, stop_done - arrive,
                       status_name(st)));
      if (arrive > stop_done + 16 && st != ST_DONE)
        fail($sformatf("read reaching partition %0d %0d beats after the start returned %s", b, arrive - stop_done,
                       status_name(st)));
      if (served && st != ST_DONE) fail($sformatf("partition %0d refused a read after serving one during its start", b));
      if (st == ST_DONE) served = 1'b1;
      if (verbose) note($sformatf("read at %0d beats from the start: %s", arrive - stop_done, status_name(st)));
    end
    ring_wait(id_gate, st, d);
    if (sent_edge[id_gate] > sent_edge[id_stop] + 16) fail("bench error: GATE_STATUS read is not right behind STOP");
    if (st != ST_DONE) fail($sformatf("GATE_STATUS read right behind the start returned %s", status_name(st)));
    else if (d[b] || d[8 + b]) fail($sformatf("GATE_STATUS %h right behind the start of partition %0d", d, b));
  endtask

  task stop_partition(int b);
    int k = (b == 2) ? -1 : (b < 2) ? b : b - 1;
    bit [2:0] node = (k < 0) ? N_UPD : slice_node(k);
    bit [2:0] st;
    bit [31:0] d;
    int id_stop, id_side;
    note($sformatf("stop of partition %0d", b));
    if (k >= 0) cfg_busy[k]++;
    ring_post(OP_WRITE, N_TOP, A_STOP, 32'(1 << b), id_stop, 8);
    ring_post(OP_READ, node, A_ID, 0, id_side, 0);
    ring_wait(id_stop, st, d);
    if (st != ST_DONE) fail($sformatf("STOP write returned %s", status_name(st)));
    ring_wait(id_side, st, d);
    if (st != ST_DONE && st != ST_REFUSED) fail($sformatf("access during the stop returned %s", status_name(st)));
    poll_gate(b, 1'b1);
    if (k >= 0) begin
      zero_out[k] = 1'b1;
      cfg_busy[k]--;
    end
    rd(node, A_ID, st, d);
    if (st != ST_REFUSED) fail($sformatf("read of stopped partition %0d returned %s", b, status_name(st)));
    if (k >= 0) begin
      wr(node, A_DISTANCE, 7, st);
      if (st != ST_REFUSED) fail($sformatf("write to stopped slice %0d returned %s", k, status_name(st)));
      expect_rd(N_UPD, A_LANE_STATUS + 16'(k), 32'h1, "lane of a stopped slice", 32'h1);
      // Stored while parked, sent by the rewrite sweep after the start
      cfg_busy[k]++;
      cfg_wr(N_UPD, A_BANK + 16'(64 * k + seg_start(k, 2)), {4'b0, level_word(3, -7)});
      cfg_busy[k]--;
    end else begin
      wr(N_UPD, A_LANE_CTRL, 32'h0, st);
      if (st != ST_REFUSED) fail($sformatf("write to the stopped update engine returned %s", status_name(st)));
    end
    wait_cycles(400);

    note($sformatf("start of partition %0d", b));
    if (k >= 0) begin
      cfg_busy[k]++;
      zero_out[k] = 1'b0;
    end
    start_partition(b, node);
    poll_gate(b, 1'b0);
    if (k >= 0) begin
      poll_rewrite_done(k);
      rewrite_lane(k);
      cfg_busy[k]--;
      quiet_until[k] = clk_edges + 64;
      expect_rd(node, A_DISTANCE, DEFAULT_D, "DISTANCE after a refused write");
      expect_rd(N_UPD, A_LANE_STATUS + 16'(k), 32'h0, "lane after the start", 32'h7);
    end else begin
      for (int l = 0; l < 4; l++) poll_rewrite_done(l);
      expect_rd(N_UPD, A_LANE_CTRL, 32'hF1, "LANE_CTRL after a refused write");
    end
    wait_quiet();
    wait_cycles(200);
  endtask

  // Lane k enabled alone: it sweeps, and every other lane stays parked with
  // its sweep count and bank words unchanged
  int probe_words[4] = '{0, 5, 10, 15};

  task read_lanes(output bit [31:0] status[4], output bit [31:0] words[4][4]);
    bit [2:0] st;
    bit [31:0] d;
    for (int l = 0; l < 4; l++) begin
      post(OP_READ, N_UPD, A_LANE_STATUS + 16'(l), 0);
      foreach (probe_words[i]) post(OP_READ, N_UPD, A_BANK + 16'(64 * l + probe_words[i]), 0);
    end
    foreach (posted[n]) begin
      req_t r = req_of[posted[n]];
      int l = n / 5;
      ring_wait(posted[n], st, d);
      if (st == ST_REFUSED) ring_read_value(N_UPD, r.addr, d);
      else if (st != ST_DONE) fail($sformatf("read of update engine address %h returned %s", r.addr, status_name(st)));
      if (n % 5 == 0) status[l] = d;
      else words[l][n % 5 - 1] = d;
    end
    posted.delete();
  endtask

  task lane_alone(int k);
    bit [31:0] status_before[4];
    bit [31:0] status_after[4];
    bit [31:0] word_before[4][4];
    bit [31:0] word_after[4][4];
    bit [31:0] d;
    int n = 0;
    note($sformatf("lane %0d enabled alone", k));
    read_lanes(status_before, word_before);
    for (int l = 0; l < 4; l++)
      if (!status_before[l][0]) fail($sformatf("lane %0d LANE_STATUS %h before lane %0d is enabled", l, status_before[l], k));
    cfg_wr(N_UPD, A_LANE_CTRL + 16'(k), 32'hF1);
    wait_cycles(600);
    read_lanes(status_after, word_after);
    cfg_wr(N_UPD, A_LANE_CTRL + 16'(k), 32'hF0);
    for (int l = 0; l < 4; l++) begin
      int swept = int'(status_after[l][31:16] - status_before[l][31:16]);
      if (l == k) begin
        if (status_after[l][0] || swept < 3)
          fail($sformatf("lane %0d enabled alone: LANE_STATUS %h, %0d sweeps", k, status_after[l], swept));
        continue;
      end
      if (!status_after[l][0] || swept != 0)
        fail($sformatf("lane %0d LANE_STATUS %h (%0d sweeps) while lane %0d alone is enabled", l, status_after[l],
                       swept, k));
      foreach (probe_words[i])
        if (word_after[l][i] != word_before[l][i])
          fail($sformatf("lane %0d bank word %0d moved from %h to %h while lane %0d alone is enabled", l,
                         probe_words[i], word_before[l][i], word_after[l][i], k));
    end
    do begin
      ring_read_value(N_UPD, A_LANE_STATUS + 16'(k), d);
      n++;
    end while (!d[0] && n < 10);
    if (!d[0]) fail($sformatf("lane %0d does not park after enable is cleared", k));
  endtask

  int stop_order[5] = '{0, 2, 1, 3, 4};

  task test_stop();
    bit [2:0] st;
    bit [31:0] d;
    reset_all();
    gen = GEN_RANDOM;
    valid_permille = 950;
    err_gen = ERR_RANDOM;
    config_random(4'hF, 0, 2048, 12000);
    for (int k = 0; k < 4; k++) batch_wr(slice_node(k), A_CONTROL, 32'h1);
    batch_wait();
    wait_cycles(300);
    for (int k = 0; k < 4; k++) lane_alone(k);
    for (int k = 0; k < 4; k++) batch_wr(N_UPD, A_LANE_CTRL + 16'(k), 32'hF1);
    batch_wait();
    wait_quiet();
    wait_cycles(300);
    foreach (stop_order[i]) stop_partition(stop_order[i]);

    // Reset with a gate closed
    cfg_busy[2]++;
    cfg_wr(N_TOP, A_STOP, 32'h8);
    poll_gate(3, 1'b1);
    zero_out[2] = 1'b1;
    cfg_busy[2]--;
    wait_cycles(100);
    assert_rst();
    wait_cycles(6);
    release_rst();
    wait_beats(6);
    expect_rd(N_TOP, A_STOP, 0, "STOP after rst_n");
    expect_rd(N_TOP, A_GATE_STATUS, 0, "GATE_STATUS after rst_n");
    expect_rd(slice_node(2), A_ID, slice_id(2), "slice 2 after rst_n");
    expect_rd(slice_node(2), A_TAP + 16'(seg_start(2, 1)), 32'h8, "slice 2 tap after rst_n");
    wait_cycles(300);
  endtask

  // ====================================================================
  // Test: reset_coef
  // ====================================================================
  // Node window of a frame, from its first beat in to its last beat out
  function realtime node_in(int id);
    return t_ring(sent_edge[id] + 1 + NODE_DELAY * node_position(req_of[id].node));
  endfunction

  function realtime node_out(int id);
    return t_ring(sent_edge[id] + 4 + NODE_DELAY * (node_position(req_of[id].node) + 1));
  endfunction

  // The node's ring side sees an assertion of rst_n within four clk edges
  // and its synchronizer. A frame that is still at the node 6 beats after
  // the assertion, and whose last beat came in before the release, held an
  // access open across the reset.
  function bit open_across(int id, realtime t_a, realtime t_rel);
    return node_in(id) + 3 * 8.0 < t_rel && node_in(id) + NODE_DELAY * 8.0 > t_a + 6 * 8.0;
  endfunction

  task test_reset_coef();
    bit [2:0] st;
    bit [31:0] d;
    reset_all();
    gen = GEN_RANDOM;
    valid_permille = 950;
    err_gen = ERR_OFF;

    // Bank defaults
    for (int k = 0; k < 4; k++)
      for (int a = 0; a < 64; a++)
        if (k < 2 || a < 32) post(OP_READ, N_UPD, A_BANK + 16'(64 * k + a), 0, 8);
    foreach (posted[i]) begin
      req_t r = req_of[posted[i]];
      int k = int'(r.addr - A_BANK) / 64;
      int a = int'(r.addr - A_BANK) % 64;
      ring_wait(posted[i], st, d);
      if (st == ST_REFUSED) ring_read_value(N_UPD, r.addr, d);
      else if (st != ST_DONE) fail($sformatf("bank read returned %s", status_name(st)));
      if (d != 32'(bank_default(k, a))) fail($sformatf("lane %0d bank word %0d default %h, expected %h", k, a, d, bank_default(k, a)));
    end
    posted.delete();

    for (int trial = 0; trial < 4; trial++) begin
      int k = trial;
      int spacing = (trial < 2) ? 4 : 16;
      int w = seg_start(k, 1) + 1;
      bit [27:0] last_done;
      longint unsigned e_rel;
      realtime t_served, t_e0;
      assert_rst();
      wait_cycles(8);
      last_done = bank_default(k, w);
      // The release falls among the arrivals of the writes at the update
      // engine, three node delays after they enter the ring
      for (int i = 0; i < 14; i++) begin
        int id;
        ring_post(OP_WRITE, N_UPD, A_BANK + 16'(64 * k + w), {4'b0, make_word(-3072 + 8 * i, 2048 - i)}, id, spacing);
        posted.push_back(id);
      end
      wait_beats(1 + NODE_DELAY * 3 + spacing * 4 + 3 * trial);
      release_rst();
      e_rel = e0;
      t_e0 = t_clk(e_rel);
      t_served = t_clk(e_rel + 4) + 10 * 8.0;
      foreach (posted[i]) begin
        req_t r = req_of[posted[i]];
        ring_wait(posted[i], st, d);
        if (node_out(posted[i]) < t_e0 && st != ST_REFUSED)
          fail($sformatf("bank write that left the node before the reset release returned %s", status_name(st)));
        if (node_in(posted[i]) > t_served && st != ST_DONE && spacing >= 16)
          fail($sformatf("bank write reaching the node %0.1f ns after edge E0+4 returned %s",
                         node_in(posted[i]) - t_clk(e_rel + 4), status_name(st)));
        if (st == ST_DONE) last_done = r.data[27:0];
        else if (st != ST_REFUSED) fail($sformatf("bank write after reset returned %s", status_name(st)));
      end
      posted.delete();
      if (last_done == bank_default(k, w)) fail("no bank write after the reset release was performed");
      expect_rd(N_UPD, A_BANK + 16'(64 * k + w), {4'b0, last_done}, "bank word written after rst_n");
      wait_cycles(500);
      expect_rd(N_UPD, A_BANK + 16'(64 * k + w), {4'b0, last_done}, "bank word 500 cycles later");
      begin
        int cr, ci;
        read_tap_levels(k, w, cr, ci);
        if (cr != -3 || ci != 2) fail($sformatf("slice %0d TAP[%0d] levels %0d %0d after the write, expected -3 2", k, w, cr, ci));
      end
      wait_cycles(100);
    end
  endtask

  // ====================================================================
  // Test: resets
  // ====================================================================
  bit [2:0] reset_nodes[4] = '{N_TOP, 3'd2, N_UPD, 3'd5};
  int ring_reset_offset[5] = '{2, 9, 15, 33, 66};

  // rst_n pulses around three back-to-back writes to one register, stepped
  // by half a beat over 18 beats from 5 beats before the first write
  // reaches the node. A short pulse lets the node see the clk side running
  // again while the first access still waits for its acknowledge, and a
  // write behind it must then be either refused or performed, never both.
  localparam bit [15:0] PULSE_BANK = A_BANK + 16'(64 * 1 + 32 + 9);

  function bit [31:0] pulse_value(bit [2:0] node, int i, int half_beats);
    if (node == N_UPD) return {4'b0, make_word(-2000 - 40 * i - half_beats, 1000 + 3 * half_beats + i)};
    return 32'(21 + i + 3 * (half_beats % 32));
  endfunction

  task pulses_around_writes(bit [2:0] node, bit [15:0] addr, bit [31:0] dflt);
    bit [2:0] st;
    bit [31:0] d;
    int first_beat = 1 + NODE_DELAY * node_position(node) - 5;
    for (int half_beats = 2 * first_beat; half_beats < 2 * (first_beat + 18); half_beats++) begin
      int ids[3];
      bit [31:0] v[3];
      bit [2:0] st_w[3];
      realtime t_served;
      bit [31:0] expect_d = dflt;
      bit allowed = 1'b0;
      realtime t_a;
      for (int i = 0; i < 3; i++) begin
        v[i] = pulse_value(node, i, half_beats);
        ring_post(OP_WRITE, node, addr, v[i], ids[i], 0, longint'(ring_edges) + 2);
      end
      while (!sent_edge.exists(ids[0])) @(posedge vif.ring_clk);
      while (longint'(ring_edges) < sent_edge[ids[0]] + half_beats / 2) @(posedge vif.ring_clk);
      if (half_beats % 2) @(negedge vif.ring_clk);
      assert_rst();
      t_a = $realtime;
      wait_cycles($urandom_range(4, 1));
      release_rst();
      t_served = t_clk(e0 + 4) + 10 * 8.0;
      for (int i = 0; i < 3; i++) begin
        ring_wait(ids[i], st_w[i], d);
        if (st_w[i] != ST_DONE && st_w[i] != ST_REFUSED)
          fail($sformatf("back-to-back write %0d to node %0d across rst_n returned %s", i, node, status_name(st_w[i])));
        if (open_across(ids[i], t_a, t_clk(e0)) && st_w[i] != ST_REFUSED)
          fail($sformatf("write %0d to node %0d open across a short rst_n pulse (in %0.1f ns before the assertion) returned %s",
                         i, node, t_a - node_in(ids[i]), status_name(st_w[i])));
        if (i > 0 && st_w[i - 1] == ST_DONE && st_w[i] != ST_REFUSED)
          fail($sformatf("write to node %0d four beats behind a served one returned %s", node, status_name(st_w[i])));
        if (st_w[i] == ST_DONE && node_in(ids[i]) > t_served) expect_d = v[i];
      end
      wait_beats(4);
      ring_read_value(node, addr, d);
      if (d == dflt) allowed = 1'b1;
      for (int i = 0; i < 3; i++) if (st_w[i] == ST_DONE && d == v[i]) allowed = 1'b1;
      if (!allowed)
        fail($sformatf("node %0d address %h reads %h after writes %h %h %h returned %s, %s, %s", node, addr, d, v[0],
                       v[1], v[2], status_name(st_w[0]), status_name(st_w[1]), status_name(st_w[2])));
      else if (expect_d != dflt && d != expect_d)
        fail($sformatf("node %0d address %h reads %h, last write after rst_n %h", node, addr, d, expect_d));
      if (verbose) note($sformatf("node %0d offset %0.1f: %s, %s, %s, read %h", node, half_beats / 2.0,
                                  status_name(st_w[0]), status_name(st_w[1]), status_name(st_w[2]), d));
      wait_cycles(50);
    end
  endtask

  task test_resets();
    bit [2:0] st;
    bit [31:0] d;
    reset_all();
    gen = GEN_RANDOM;
    valid_permille = 1000;
    err_gen = ERR_RANDOM;
    wait_cycles(200);

    // rst_n alone in traffic, ring frames keep their latency
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 6; j++) post(OP_READ, (j % 2) ? N_UPD : N_TOP, A_ID, 0, 8);
      wait_beats($urandom_range(20, 2));
      assert_rst();
      wait_cycles($urandom_range(12, 1));
      release_rst();
      foreach (posted[j]) begin
        ring_wait(posted[j], st, d);
        if (st == ST_DONE && d != ((req_of[posted[j]].node == N_TOP) ? TOP_ID : UPD_ID)) fail("ID read across rst_n returned wrong data");
      end
      posted.delete();
      wait_cycles(150);
    end
    if (accepted_words == 0) fail("no word accepted");

    // rst_n in every phase of writes to the top, two slices and the update
    // engine, one pulse meets each node in a different phase
    for (int off = -4; off < 84; off += 8) begin
      int ids[4];
      bit [15:0] addr[4];
      bit [31:0] dflt[4];
      bit [31:0] v[4];
      bit [2:0]  st_w[4];
      realtime t_a, t_rel, t_served;
      for (int n = 0; n < 4; n++) begin
        bit [2:0] node = reset_nodes[n];
        addr[n] = (node == N_TOP) ? A_SCRATCH : (node == N_UPD) ? A_LANE_CTRL + 16'd2 : A_DISTANCE;
        dflt[n] = (node == N_TOP) ? 0 : (node == N_UPD) ? LANE_CTRL_RESET : DEFAULT_D;
        // The lane value changes only the step, and never to its reset value 6
        v[n] = (node == N_TOP) ? $urandom | 1 : (node == N_UPD) ? 32'(((off + 4) / 8 + 7) % 16) << 4 : 32'(40 + off);
        ring_post(OP_WRITE, node, addr[n], v[n], ids[n], 16, longint'(ring_edges) + 2);
      end
      while (!sent_edge.exists(ids[0])) @(posedge vif.ring_clk);
      while (longint'(ring_edges) < sent_edge[ids[0]] + off) @(posedge vif.ring_clk);
      assert_rst();
      t_a = $realtime;
      wait_cycles($urandom_range(30, 4));
      release_rst();
      t_rel = t_clk(e0);
      t_served = t_clk(e0 + 4) + 10 * 8.0;
      for (int n = 0; n < 4; n++) begin
        int id = ids[n];
        ring_wait(id, st_w[n], d);
        if (node_out(id) < t_a - 8.0 && st_w[n] != ST_DONE)
          fail($sformatf("write to node %0d finished before rst_n returned %s", reset_nodes[n], status_name(st_w[n])));
        if (node_in(id) > t_a + 3 * 8.0 && node_out(id) < t_rel && st_w[n] != ST_REFUSED)
          fail($sformatf("write to node %0d inside rst_n returned %s", reset_nodes[n], status_name(st_w[n])));
        if (open_across(id, t_a, t_rel) && st_w[n] != ST_REFUSED)
          fail($sformatf("write to node %0d open across rst_n returned %s", reset_nodes[n], status_name(st_w[n])));
        if (node_in(id) > t_served && st_w[n] != ST_DONE)
          fail($sformatf("write to node %0d after rst_n returned %s", reset_nodes[n], status_name(st_w[n])));
      end
      wait_beats(4);
      for (int n = 0; n < 4; n++) begin
        int id = ids[n];
        bit [2:0] node = reset_nodes[n];
        ring_read_value(node, addr[n], d);
        if (st_w[n] == ST_REFUSED && d != dflt[n])
          fail($sformatf("refused write across rst_n was performed: node %0d reads %h", node, d));
        if (st_w[n] == ST_DONE && node_out(id) < t_rel && d != dflt[n])
          fail($sformatf("write before rst_n survived the reset: node %0d reads %h", node, d));
        if (st_w[n] == ST_DONE && node_in(id) > t_rel && d != v[n])
          fail($sformatf("write after rst_n lost: node %0d reads %h", node, d));
        if (d != dflt[n] && d != v[n]) fail($sformatf("node %0d reads %h after a write across rst_n", node, d));
      end
      wait_cycles(50);
    end

    pulses_around_writes(slice_node(2), A_DISTANCE, DEFAULT_D);
    pulses_around_writes(N_UPD, PULSE_BANK, 32'(bank_default(1, 32 + 9)));

    // ring_rst_n alone in each phase of a write, clk side untouched
    begin
      bit [31:0] prev = 32'hC0DE_0001;
      cfg_wr(N_TOP, A_SCRATCH, prev);
      for (int i = 0; i < 5; i++) begin
        int off = ring_reset_offset[i];
        int id_w, id_a, id_b;
        longint p;
        req_t stash[$];
        bit [31:0] v = 32'hC0DE_1000 + 32'(i);
        ring_post(OP_WRITE, N_TOP, A_SCRATCH, v, id_w, 8);
        for (int j = 0; j < 8; j++) post(OP_READ, slice_node(j % 4), A_ID, 0, 8);
        while (!sent_edge.exists(id_w)) @(posedge vif.ring_clk);
        while (longint'(ring_edges) < sent_edge[id_w] + off) @(posedge vif.ring_clk);
        ring_pause = 1'b1;
        while (cur_idx < 4) @(posedge vif.ring_clk);
        @(negedge vif.ring_clk);
        #(2.1 + i);
        vif.ring_rst_n = 1'b0;
        wait_beats(5 + i);

        // Frame A wholly before R0+4 is dropped, frame B at R0+4 is served.
        // The beat count is read on falling edges, where it is settled.
        @(negedge vif.ring_clk);
        p = longint'(ring_edges);
        stash = tx_q;
        tx_q.delete();
        ring_post(OP_READ, N_TOP, A_ID, 0, id_a, 0, p + 3);
        ring_post(OP_READ, N_TOP, A_SCRATCH, 0, id_b, 0, p + 7);
        ring_pause = 1'b0;
        while (longint'(ring_edges) < p + 2) @(negedge vif.ring_clk);
        #(1.3);
        vif.ring_rst_n = 1'b1;
        ring_wait(id_a, st, d);
        if (st != ST_LOST || sent_edge[id_a] != p + 3) fail("bench error: frame A is not at edge R0");
        while (tx_q.size() > 0) @(posedge vif.ring_clk);
        foreach (stash[j]) tx_q.push_back(stash[j]);
        ring_wait(id_b, st, d);
        if (r0 != p + 3 || sent_edge[id_b] != r0 + 4) fail("bench error: frame B is not at edge R0+4");
        // Served or refused, the specification gives no time for the node
        if (st != ST_DONE && st != ST_REFUSED)
          fail($sformatf("first frame after ring_rst_n returned %s", status_name(st)));
        else if (st == ST_DONE && d != v && d != prev)
          fail($sformatf("SCRATCH reads %h after ring_rst_n, written %h and %h", d, prev, v));
        wait_beats(16);
        ring_read_value(N_TOP, A_SCRATCH, d);
        if (d != v && d != prev) fail($sformatf("SCRATCH reads %h after ring_rst_n, written %h and %h", d, prev, v));
        foreach (posted[j]) ring_wait(posted[j], st, d);
        posted.delete();
        cfg_wr(N_TOP, A_SCRATCH, v);
        prev = v;
        wait_beats(10);
      end
    end
    wait_cycles(200);
  endtask

  // ====================================================================
  // Test: capture
  // ====================================================================
  // Sign of one sample, +1 for a sign bit of 0
  function int sign_of(logic [7:0] v);
    return v[7] ? -1 : 1;
  endfunction

  // Correlation of section 4.2 over the logged error words from index
  // first on, for tap a(s) + j of slice k
  function void model_corr(int k, int s, int j, int first, output int re, output int im);
    int sb = 4 * k + s;
    re = 0;
    im = 0;
    for (int i = first; i < err_log.size(); i++)
      for (int p = 0; p < 2; p++) begin
        int n = 2 * i + p - j;
        logic [511:0] w = in_log[(err_log[n / 2].edge_no - longint'(m_dist[k])) % IN_LOG];
        int si = sign_of(w[32 * sb + 16 * (n % 2) + 8 +: 8]);
        int sq = sign_of(w[32 * sb + 16 * (n % 2) +: 8]);
        int ei = err_log[i].signs[4 * sb + 2 * p + 1] ? -1 : 1;
        int eq = err_log[i].signs[4 * sb + 2 * p] ? -1 : 1;
        re += ei * si + eq * sq;
        im += eq * si - ei * sq;
      end
  endfunction

  // Error words with gaps while every slice adapts and every lane is off.
  // CORR is read without clear and compared with the model.
  task corr_check();
    bit [2:0] st;
    bit [31:0] d;
    int first;
    int checked = 0;
    err_log.delete();
    err_log_on = 1'b1;
    wait_cycles(100);
    err_gen = ERR_OFF;
    wait_cycles(4);
    first = err_log.size();
    for (int k = 0; k < 4; k++) batch_wr(slice_node(k), A_CONTROL, 32'h1);
    batch_wait();
    err_gen = ERR_GAPS;
    wait_cycles(400);
    err_gen = ERR_OFF;
    wait_cycles(4);
    err_log_on = 1'b0;
    if (first < 8 || err_log.size() - first < 100)
      fail($sformatf("bench error: %0d error words before and %0d during the check", first, err_log.size() - first));
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < TAPS; t++) post(OP_READ, slice_node(k), A_CORR + 16'(t), 0);
    foreach (posted[n]) begin
      req_t r = req_of[posted[n]];
      int k = node_slice(r.node);
      int t = int'(r.addr - A_CORR);
      ring_wait(posted[n], st, d);
      if (st == ST_REFUSED) ring_read_value(r.node, r.addr, d);
      else if (st != ST_DONE) fail($sformatf("CORR read returned %s", status_name(st)));
      for (int s = 0; s < 4; s++) begin
        int j = t - seg_start(k, s);
        int re, im;
        if (j < 0 || j >= m_len[k][s]) continue;
        model_corr(k, s, j, first, re, im);
        checked++;
        if (sx(int'(d[31:16]), 16) != re || sx(int'(d[15:0]), 16) != im)
          fail($sformatf("slice %0d CORR[%0d] reads %0d %0d, expected %0d %0d", k, t, sx(int'(d[31:16]), 16),
                         sx(int'(d[15:0]), 16), re, im));
      end
    end
    posted.delete();
    note($sformatf("%0d correlations over %0d error words match the model", checked, err_log.size() - first));
    for (int k = 0; k < 4; k++) batch_wr(slice_node(k), A_CONTROL, 32'h0);
    batch_wait();
    err_gen = ERR_RANDOM;
  endtask

  task test_capture();
    bit [2:0] st;
    bit [31:0] d;
    logic [127:0] cap[4][HISTORY];
    logic [511:0] window[$];
    bit [3:0] cap_read[4][HISTORY];
    longint unsigned c_post, c_done;
    reset_all();
    gen = GEN_RANDOM;
    valid_permille = 800;
    err_gen = ERR_RANDOM;
    wait_cycles(200);
    for (int k = 0; k < 4; k++) expect_rd(slice_node(k), A_STATUS, 32'h6, "STATUS with errors, before capture");
    cfg_wr(slice_node(3), A_DISTANCE, 37);
    corr_check();
    wait_cycles(100);

    for (int k = 0; k < 4; k++) begin
      rd(slice_node(k), A_CAPTURE + 16'(4 * k), st, d);
      if (st != ST_REFUSED) fail($sformatf("capture read while not frozen returned %s", status_name(st)));
    end
    c_post = clk_edges;
    for (int k = 0; k < 4; k++) batch_wr(slice_node(k), A_CONTROL, 32'h2);
    batch_wait();
    c_done = clk_edges;
    for (longint unsigned c = c_post - 300; c <= c_done; c++) window.push_back(in_log[c % IN_LOG]);
    for (int k = 0; k < 4; k++) expect_rd(slice_node(k), A_STATUS, 32'h1, "STATUS frozen", 32'h5);

    // Every quarter of slices 0 and 3, one quarter a word of slices 1 and 2
    for (int i = 0; i < HISTORY; i++)
      for (int q = 0; q < 4; q++)
        for (int k = 0; k < 4; k++)
          if (k == 0 || k == 3 || q == i % 4) begin
            post(OP_READ, slice_node(k), A_CAPTURE + 16'(4 * i + q), 0, 8);
            cap_read[k][i][q] = 1'b1;
          end
    foreach (posted[n]) begin
      req_t r = req_of[posted[n]];
      int k = node_slice(r.node);
      int i = int'(r.addr - A_CAPTURE) / 4;
      int q = int'(r.addr - A_CAPTURE) % 4;
      ring_wait(posted[n], st, d);
      if (st == ST_REFUSED) ring_read_value(r.node, r.addr, d);
      else if (st != ST_DONE) fail($sformatf("capture read returned %s", status_name(st)));
      cap[k][i][32 * q +: 32] = d;
    end
    posted.delete();

    // Match 128 consecutive recorded input words
    for (int k = 0; k < 4; k++) begin
      int hits = 0;
      for (longint unsigned c = c_post - 300; c + HISTORY - 1 <= c_done; c++) begin
        bit ok = 1'b1;
        for (int i = 0; i < HISTORY && ok; i++)
          for (int q = 0; q < 4; q++)
            if (cap_read[k][i][q] && cap[k][i][32 * q +: 32] != window[c - (c_post - 300) + i][128 * k + 32 * q +: 32])
              ok = 1'b0;
        if (ok) begin
          hits++;
          note($sformatf("slice %0d capture holds the inputs of edges %0d to %0d", k, c, c + 127));
        end
      end
      if (hits != 1) fail($sformatf("slice %0d capture matches %0d windows of 128 consecutive inputs", k, hits));
    end

    // Refused while adapting, served again when adapt returns to 0
    cfg_wr(slice_node(0), A_CONTROL, 32'h3);
    rd(slice_node(0), A_CAPTURE + 16'd20, st, d);
    if (st != ST_REFUSED) fail($sformatf("capture read with adapt 1 returned %s", status_name(st)));
    expect_rd(slice_node(0), A_STATUS, 32'h1, "STATUS frozen and adapting", 32'h5);
    cfg_wr(slice_node(0), A_CONTROL, 32'h2);
    expect_rd(slice_node(0), A_CAPTURE + 16'd20, cap[0][5][31:0], "capture word kept while frozen");

    // Release and hold-off
    for (int k = 0; k < 4; k++) begin
      int id_w, id_s;
      ring_post(OP_WRITE, slice_node(k), A_CONTROL, 32'h0, id_w, 8);
      ring_post(OP_READ, slice_node(k), A_STATUS, 0, id_s, 8);
      ring_wait(id_w, st, d);
      if (st != ST_DONE) fail($sformatf("release write returned %s", status_name(st)));
      ring_wait(id_s, st, d);
      if (st == ST_DONE && d[2:0] != 3'b000)
        fail($sformatf("slice %0d STATUS %h just after the release, hold-off expected", k, d));
      wait_beats(20);
      expect_rd(slice_node(k), A_STATUS, 32'h6, "STATUS after the hold-off");
      rd(slice_node(k), A_CAPTURE, st, d);
      if (st != ST_REFUSED) fail($sformatf("capture read after the release returned %s", status_name(st)));
    end

    // Error words only within the hold-off of a release
    holdoff_release(0);
    holdoff_release(3);
    wait_cycles(100);
  endtask

  // ====================================================================
  // Test: ring_burst
  // ====================================================================
  typedef struct {
    bit [1:0]  op;
    bit [15:0] addr;
    bit [31:0] data;
  } access_t;

  int burst_done[17];
  int burst_refused[17];
  int burst_refused_writes[8];

  function bit [31:0] model_reg(bit [2:0] node, bit [15:0] addr);
    int k = node_slice(node);
    if (node == N_TOP) return (addr == A_ID) ? TOP_ID : m_scratch;
    if (node == N_UPD) return (addr == A_ID) ? UPD_ID : 32'(m_bank[int'(addr - A_BANK) / 64][int'(addr - A_BANK) % 64]);
    case (addr)
      A_ID:       return slice_id(k);
      A_CONTROL:  return 32'(m_control[k]);
      A_DISTANCE: return 32'(m_dist[k]);
      default:    return table_word(m_first[k], m_len[k][0], m_len[k][1], m_len[k][2], m_len[k][3]);
    endcase
  endfunction

  // New value of a writable register, never its present one
  function bit [31:0] fresh_value(bit [2:0] node, bit [15:0] addr, bit [31:0] now);
    bit [31:0] v;
    do begin
      if (node == N_TOP) v = $urandom;
      else if (node == N_UPD) v = $urandom & 32'h0FFF_FFFF;
      else if (addr == A_CONTROL) v = 32'($urandom_range(3, 0));
      else v = 32'($urandom_range(127, 1));
    end while (v == now);
    return v;
  endfunction

  // Frames to one node every spacing beats from a chosen beat. Every
  // register is written at most once, so the read-back after the burst
  // shows whether each write was performed.
  task spaced_burst(bit [2:0] node, bit [15:0] rw[$], bit [15:0] ro[$], int length, int spacing,
                    int first_write);
    access_t   acc[$];
    bit [31:0] shadow[bit [15:0]];
    int        write_at[$];
    int        ids[$];
    longint    base;
    longint    last_served = -1000;
    bit [2:0]  st;
    bit [31:0] d;

    foreach (rw[i]) shadow[rw[i]] = model_reg(node, rw[i]);
    foreach (ro[i]) shadow[ro[i]] = model_reg(node, ro[i]);

    // Write positions, the first one possibly fixed
    foreach (rw[i]) begin
      int p;
      bit taken;
      do begin
        p = (i == 0 && first_write >= 0) ? first_write : $urandom_range(length - 1, 0);
        taken = 1'b0;
        foreach (write_at[j]) if (write_at[j] == p) taken = 1'b1;
      end while (taken);
      write_at.push_back(p);
    end
    for (int i = 0; i < length; i++) begin
      access_t a;
      a.op = OP_READ;
      a.data = 0;
      if ($urandom_range(1, 0) == 0 || ro.size() == 0) a.addr = rw[$urandom_range(rw.size() - 1, 0)];
      else a.addr = ro[$urandom_range(ro.size() - 1, 0)];
      foreach (write_at[j])
        if (write_at[j] == i) begin
          a.op   = OP_WRITE;
          a.addr = rw[j];
          a.data = fresh_value(node, rw[j], shadow[rw[j]]);
        end
      acc.push_back(a);
    end

    base = longint'(ring_edges) + 2 + $urandom_range(7, 0);
    foreach (acc[i]) begin
      int id;
      ring_post(acc[i].op, node, acc[i].addr, acc[i].data, id, 0, base + longint'(spacing * i));
      ids.push_back(id);
    end

    // Outcome by the distance to the last frame the node served
    foreach (ids[i]) begin
      req_t r = req_of[ids[i]];
      longint behind;
      ring_wait(ids[i], st, d);
      if (sent_edge[ids[i]] != base + longint'(spacing * i)) fail("bench error: burst frame is not at its beat");
      behind = sent_edge[ids[i]] - last_served;
      if (st != ST_DONE && st != ST_REFUSED) begin
        fail($sformatf("burst frame to node %0d address %h returned %s", node, r.addr, status_name(st)));
        continue;
      end
      if (behind <= 16) begin
        if (st == ST_DONE) burst_done[behind]++;
        else burst_refused[behind]++;
      end
      if (behind == 4 && st != ST_REFUSED)
        fail($sformatf("frame to node %0d address %h 4 beats behind a served one returned %s", node, r.addr,
                       status_name(st)));
      if (behind >= 12 && st != ST_DONE)
        fail($sformatf("frame to node %0d address %h %0d beats behind the last served one returned %s", node, r.addr,
                       behind, status_name(st)));
      if (st == ST_REFUSED) begin
        if (r.op == OP_WRITE) burst_refused_writes[node]++;
        continue;
      end
      last_served = sent_edge[ids[i]];
      if (r.op == OP_WRITE) shadow[r.addr] = r.data;
      else if (d != shadow[r.addr])
        fail($sformatf("burst read of node %0d address %h returned %h, expected %h", node, r.addr, d, shadow[r.addr]));
    end

    // Read-back, refused writes left no trace
    ids.delete();
    foreach (rw[i]) begin
      int id;
      ring_post(OP_READ, node, rw[i], 0, id, 16);
      ids.push_back(id);
    end
    foreach (ids[i]) begin
      ring_wait(ids[i], st, d);
      if (st != ST_DONE) fail($sformatf("read-back of node %0d address %h returned %s", node, rw[i], status_name(st)));
      else if (d != shadow[rw[i]])
        fail($sformatf("node %0d address %h reads %h after a burst, the frames left %h", node, rw[i], d,
                       shadow[rw[i]]));
    end
  endtask

  int burst_spacing[4] = '{4, 8, 12, 16};

  task test_ring_burst();
    reset_all();
    gen = GEN_RANDOM;
    valid_permille = 900;
    err_gen = ERR_OFF;
    wait_cycles(300);

    foreach (burst_spacing[i]) begin
      int spacing = burst_spacing[i];
      int repeats = (spacing <= 8) ? 4 : 2;
      for (int n = 0; n < repeats; n++) begin
        int k = (2 * i + n) % 4;
        // The second frame of a burst every four beats is always refused
        int first_write = (spacing == 4 && n == 0) ? 1 : -1;
        bit [15:0] rw[$];
        bit [15:0] ro[$];

        // Top
        rw = '{A_SCRATCH};
        ro = '{A_ID};
        spaced_burst(N_TOP, rw, ro, 6, spacing, first_write);

        // Slice
        rw = '{A_DISTANCE, A_CONTROL};
        ro = '{A_ID, A_TABLE};
        spaced_burst(slice_node(k), rw, ro, 7, spacing, first_write);

        // Update engine, words of the profile that is not in use
        rw.delete();
        while (rw.size() < 4) begin
          bit [15:0] a = A_BANK + 16'(64 * $urandom_range(3, 0) + 32 + $urandom_range(31, 0));
          bit dup = 1'b0;
          foreach (rw[j]) if (rw[j] == a) dup = 1'b1;
          if (!dup) rw.push_back(a);
        end
        ro = '{A_ID};
        spaced_burst(N_UPD, rw, ro, 8, spacing, first_write);
      end
    end

    foreach (burst_spacing[i]) begin
      int sp = burst_spacing[i];
      note($sformatf("frames %0d beats behind a served one: %0d done, %0d refused", sp, burst_done[sp],
                     burst_refused[sp]));
    end
    note($sformatf("refused writes shown not performed: top %0d, slices %0d, update engine %0d",
                   burst_refused_writes[N_TOP],
                   burst_refused_writes[1] + burst_refused_writes[2] + burst_refused_writes[4] + burst_refused_writes[5],
                   burst_refused_writes[N_UPD]));
    if (burst_refused_writes[N_TOP] == 0 || burst_refused_writes[N_UPD] == 0 ||
        burst_refused_writes[1] + burst_refused_writes[2] + burst_refused_writes[4] + burst_refused_writes[5] == 0)
      fail("bench error: a node type saw no refused write");
    foreach (burst_spacing[i])
      if (burst_done[burst_spacing[i]] + burst_refused[burst_spacing[i]] == 0)
        fail($sformatf("bench error: no frame %0d beats behind a served one", burst_spacing[i]));
    wait_cycles(100);
  endtask

  // ====================================================================
  // Test: restart_held
  // ====================================================================
  // Polls GATE_STATUS until it reads want. No read may show a held bit
  // outside held_ok.
  task poll_gate_status(bit [31:0] want, string what, bit [4:0] held_ok = 5'h1F);
    bit [31:0] d;
    int n = 0;
    do begin
      ring_read_value(N_TOP, A_GATE_STATUS, d);
      n++;
      if ((d[20:16] & ~held_ok) != 0) fail($sformatf("%s: GATE_STATUS %h shows an unexpected held bit", what, d));
      if ((d & 32'hFFE4_E0E0) != 0) fail($sformatf("%s: GATE_STATUS %h has bits outside its fields", what, d));
    end while (d != want && n < 30);
    if (d != want) fail($sformatf("%s: GATE_STATUS reads %h, expected %h", what, d, want));
  endtask

  task expect_gate_status(bit [31:0] want, string what);
    bit [31:0] d;
    ring_read_value(N_TOP, A_GATE_STATUS, d);
    if (d != want) fail($sformatf("%s: GATE_STATUS reads %h, expected %h", what, d, want));
  endtask

  // GATE_STATUS right behind a STOP write, every twelve beats
  task gate_reads_behind(int count, output bit [31:0] reads[$]);
    bit [2:0] st;
    bit [31:0] d;
    int ids[$];
    reads.delete();
    for (int i = 0; i < count; i++) begin
      int id;
      ring_post(OP_READ, N_TOP, A_GATE_STATUS, 0, id, 12);
      ids.push_back(id);
    end
    foreach (ids[i]) begin
      ring_wait(ids[i], st, d);
      if (st != ST_DONE) fail($sformatf("GATE_STATUS read behind a STOP write returned %s", status_name(st)));
      reads.push_back(d);
    end
  endtask

  // Update engine alone, running slices keep their outputs
  task engine_alone();
    bit [31:0] reads[$];
    note("stop of the update engine alone");
    cfg_wr(N_TOP, A_STOP, 32'h4);
    poll_gate_status(32'h0000_0004, "update engine stopped alone", 5'h00);
    wait_cycles(600);
    expect_gate_status(32'h0000_0004, "update engine stopped alone, 600 cycles later");
    note("start of the update engine alone");
    cfg_wr(N_TOP, A_STOP, 32'h0);
    gate_reads_behind(8, reads);
    foreach (reads[i])
      if (reads[i][20:16] != 0) fail($sformatf("GATE_STATUS %h during the start of the update engine alone", reads[i]));
    for (int l = 0; l < 4; l++) poll_rewrite_done(l);
    poll_gate_status(32'h0, "update engine started alone", 5'h00);
    wait_cycles(300);
  endtask

  // Slice k stopped and started with the update engine running. The first
  // and the last tap of the sweep and the last gain get new values while the
  // slice is stopped, so a release before the rewrite sweep has ended shows
  // at the output.
  task restart_new_taps(int k);
    bit [4:0] mask = 5'(1 << stop_bit(k));
    bit [31:0] stopped = {11'b0, mask, 11'b0, mask};
    int taps[2] = '{seg_start(k, 0), seg_start(k, 3) + m_len[k][3] - 1};
    int new_cr[2], new_ci[2];
    int gain;
    int ids[$];
    bit [2:0] st;
    bit [31:0] d;
    bit was_held;

    note($sformatf("stop of slice %0d", k));
    set_settle(k, SETTLE_TO_ZERO);
    cfg_wr(N_TOP, A_STOP, 32'(mask));
    poll_gate_status(stopped, $sformatf("slice %0d stopped", k), mask);
    zero_out[k] = 1'b1;
    set_settle(k, SETTLE_NONE);
    expect_rd(N_UPD, A_LANE_STATUS + 16'(k), 32'h1, "lane of a stopped slice", 32'h1);

    // New values, stored and not sent
    foreach (taps[i]) begin
      int t = taps[i];
      new_cr[i] = (m_cr[k][t] >= 0) ? m_cr[k][t] - 6 : m_cr[k][t] + 6;
      new_ci[i] = (m_ci[k][t] >= 0) ? m_ci[k][t] - 5 : m_ci[k][t] + 5;
      note($sformatf("lane %0d tap %0d from levels %0d %0d to %0d %0d while slice %0d is stopped", k, t, m_cr[k][t],
                     m_ci[k][t], new_cr[i], new_ci[i], k));
      cfg_wr(N_UPD, A_BANK + 16'(64 * k + 32 * m_profile[k] + t), {4'b0, level_word(new_cr[i], new_ci[i])});
      if (m_cr[k][t] == new_cr[i]) fail("bench error: the model sent a word to a stopped slice");
    end
    gain = (m_gain[k][3] < 1800) ? m_gain[k][3] + 900 : m_gain[k][3] - 900;
    cfg_wr(N_UPD, A_BANK + 16'(64 * k + 32 * m_profile[k] + 31), 32'(gain));
    wait_cycles(300);

    // Start, every GATE_STATUS read right behind the STOP write
    note($sformatf("start of slice %0d", k));
    zero_out[k] = 1'b0;
    rewrite_lane(k);
    set_settle(k, SETTLE_FROM_ZERO);
    begin
      int id;
      ring_post(OP_WRITE, N_TOP, A_STOP, 32'h0, id, 8);
      ids.push_back(id);
      for (int i = 0; i < 6; i++) begin
        ring_post(OP_READ, N_TOP, A_GATE_STATUS, 0, id, 12);
        ids.push_back(id);
      end
    end
    was_held = 1'b1;
    foreach (ids[i]) begin
      ring_wait(ids[i], st, d);
      if (st != ST_DONE) fail($sformatf("access %0d of the start of slice %0d returned %s", i, k, status_name(st)));
      if (i == 0) continue;
      if (verbose) note($sformatf("GATE_STATUS %h, read %0d beats behind the STOP write", d,
                                  sent_edge[ids[i]] - sent_edge[ids[0]]));
      if ((d & ~{11'b0, mask, 16'b0}) != 0) fail($sformatf("GATE_STATUS %h during the start of slice %0d", d, k));
      if (d[16 + stop_bit(k)] && !was_held) fail($sformatf("GATE_STATUS %h, held bit of slice %0d set again", d, k));
      was_held = d[16 + stop_bit(k)];
    end
    poll_gate_status(32'h0, $sformatf("slice %0d started", k), mask);
    if (!settle_model_seen[k]) fail($sformatf("slice %0d output never took up the model after its start", k));
    set_settle(k, SETTLE_NONE);

    // New values in the slice, lane sweeping
    foreach (taps[i]) begin
      int cr, ci;
      read_tap_levels(k, taps[i], cr, ci);
      if (cr != new_cr[i] || ci != new_ci[i])
        fail($sformatf("slice %0d TAP[%0d] levels %0d %0d after the start, expected %0d %0d", k, taps[i], cr, ci,
                       new_cr[i], new_ci[i]));
    end
    expect_rd(slice_node(k), A_GAIN + 16'd3, 32'(gain), "GAIN[3] after the start");
    ring_read_value(N_UPD, A_LANE_STATUS + 16'(k), d);
    if (d[2:0] != 3'b000) fail($sformatf("lane %0d LANE_STATUS %h after slice %0d was released", k, d, k));
    wait_cycles(300);
  endtask

  task test_restart_held();
    int t0 = 0;
    int old_cr, old_ci, new_cr, new_ci;
    int cr, ci;
    bit [31:0] reads[$];
    bit [31:0] d;
    longint unsigned hold_from;
    bit was_held;

    reset_all();
    gen = GEN_RANDOM;
    valid_permille = 950;
    err_gen = ERR_RANDOM;
    config_random(4'hF, 0, 2048, 12000);
    // Lanes sweep with adapt at 0, so the bank words hold their values
    for (int k = 0; k < 4; k++) batch_wr(N_UPD, A_LANE_CTRL + 16'(k), 32'hF1);
    batch_wait();
    wait_quiet();
    wait_cycles(300);

    engine_alone();

    // Stop slice 0
    note("stop of slice 0");
    set_settle(0, SETTLE_TO_ZERO);
    cfg_wr(N_TOP, A_STOP, 32'h1);
    poll_gate_status(32'h0001_0001, "slice 0 stopped", 5'h01);
    zero_out[0] = 1'b1;
    set_settle(0, SETTLE_NONE);

    // New level for the undelayed tap of local subband 0, stored and not sent
    t0 = seg_start(0, 0);
    old_cr = m_cr[0][t0];
    old_ci = m_ci[0][t0];
    new_cr = (old_cr >= 0) ? old_cr - 6 : old_cr + 6;
    new_ci = (old_ci >= 0) ? -3 : 3;
    note($sformatf("lane 0 tap %0d from levels %0d %0d to %0d %0d while slice 0 is stopped", t0, old_cr, old_ci,
                   new_cr, new_ci));
    cfg_wr(N_UPD, A_BANK + 16'(t0), {4'b0, level_word(new_cr, new_ci)});
    if (m_cr[0][t0] != old_cr || m_ci[0][t0] != old_ci) fail("bench error: the model sent a word to a stopped slice");

    // Stop the update engine, then start slice 0
    note("stop of the update engine");
    cfg_wr(N_TOP, A_STOP, 32'h5);
    poll_gate_status(32'h0001_0005, "slice 0 and update engine stopped", 5'h01);
    note("start of slice 0 with the update engine stopped");
    cfg_wr(N_TOP, A_STOP, 32'h4);
    poll_gate_status(32'h0001_0004, "slice 0 started, update engine stopped", 5'h01);

    // Held while the update engine stays stopped
    hold_from = clk_edges;
    read_tap_levels(0, t0, cr, ci);
    if (cr != old_cr || ci != old_ci)
      fail($sformatf("slice 0 TAP[%0d] levels %0d %0d while held, the stored write was sent (old %0d %0d)", t0, cr, ci,
                     old_cr, old_ci));
    expect_rd(slice_node(0), A_ID, slice_id(0), "slice 0 ID while held");
    while (clk_edges < hold_from + 2500) begin
      wait_cycles(200);
      expect_gate_status(32'h0001_0004, "slice 0 held");
    end
    note($sformatf("slice 0 held at 0 for %0d cycles", clk_edges - hold_from));

    // Start of the update engine releases slice 0 with the new tap
    note("start of the update engine");
    zero_out[0] = 1'b0;
    rewrite_lane(0);
    set_settle(0, SETTLE_FROM_ZERO);
    cfg_wr(N_TOP, A_STOP, 32'h0);
    gate_reads_behind(6, reads);
    was_held = 1'b1;
    foreach (reads[i]) begin
      if ((reads[i] & ~32'h0001_0404) != 0)
        fail($sformatf("GATE_STATUS %h during the start of the update engine", reads[i]));
      if (reads[i][16] && !was_held) fail($sformatf("GATE_STATUS %h, held bit 0 set again", reads[i]));
      was_held = reads[i][16];
    end
    poll_gate_status(32'h0, "update engine started, slice 0 released", 5'h01);
    if (!settle_model_seen[0]) fail("slice 0 output never took up the model after its hold");
    set_settle(0, SETTLE_NONE);
    read_tap_levels(0, t0, cr, ci);
    if (cr != new_cr || ci != new_ci)
      fail($sformatf("slice 0 TAP[%0d] levels %0d %0d after the release, expected %0d %0d", t0, cr, ci, new_cr, new_ci));
    wait_cycles(400);

    engine_alone();

    // Stop and start of slice 1 with the update engine running
    note("stop of slice 1");
    set_settle(1, SETTLE_TO_ZERO);
    cfg_wr(N_TOP, A_STOP, 32'h2);
    poll_gate_status(32'h0002_0002, "slice 1 stopped", 5'h02);
    zero_out[1] = 1'b1;
    set_settle(1, SETTLE_NONE);
    wait_cycles(500);
    expect_gate_status(32'h0002_0002, "slice 1 stopped, 500 cycles later");
    note("start of slice 1");
    zero_out[1] = 1'b0;
    rewrite_lane(1);
    set_settle(1, SETTLE_FROM_ZERO);
    cfg_wr(N_TOP, A_STOP, 32'h0);
    poll_gate_status(32'h0, "slice 1 started", 5'h02);
    if (!settle_model_seen[1]) fail("slice 1 output never took up the model after its start");
    set_settle(1, SETTLE_NONE);
    ring_read_value(N_UPD, A_LANE_STATUS + 16'd1, d);
    if (d[2:0] != 3'b000) fail($sformatf("lane 1 LANE_STATUS %h after slice 1 was released", d));
    wait_cycles(400);

    // Low gains keep the outputs off the limits, so every new value shows
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < 4; s++)
        batch_wr(N_UPD, A_BANK + 16'(64 * k + 28 + s), 32'($urandom_range(1536, 1024)));
    batch_wait();
    wait_quiet();
    wait_cycles(200);
    for (int k = 0; k < 4; k++) restart_new_taps(k);

    // Accumulators after the hold-off of a start, lane disabled
    for (int k = 0; k < 4; k += 3) begin
      cfg_wr(N_UPD, A_LANE_CTRL + 16'(k), 32'hF0);
      holdoff_start(k);
      cfg_wr(N_UPD, A_LANE_CTRL + 16'(k), 32'hF1);
    end
    wait_cycles(200);
  endtask

  // ====================================================================
  // Test: ring_cut
  // ====================================================================
  // The stream visits every node once in ring order, so each node sees a
  // frame every 24 beats. Beats 2 and 3 of every frame, read as a header
  // and an address, make a write to SCRATCH or to DISTANCE of slice 0.
  localparam bit [15:0] CUT_BANK = A_BANK + 16'(64 * 3 + 32 + 13);
  localparam bit [31:0] CUT_SCRATCH = 32'h5EED_C0DE;
  localparam int CUT_DIST0 = 57;
  localparam int CUT_DIST2 = 33;
  localparam int CUT_PULSES = 12;

  // Beat position of R0 in its frame, and the kind of the frame at R0+4
  int cut_position[CUT_PULSES] = '{0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3};
  int cut_kind[CUT_PULSES]     = '{0, 1, 2, 3, 4, 5, 3, 0, 3, 3, 1, 2};

  function bit [31:0] false_write(bit [2:0] node, bit [15:0] addr, int tag);
    return {OP_WRITE, node, 3'b000, 8'(tag), addr};
  endfunction

  // Kind 3 writes the bank word in even rounds and reads it in odd ones
  task post_stream_frame(int m, output int id);
    int tag = next_id;
    case (m % 6)
      0: ring_post(OP_READ, N_TOP, A_SCRATCH, false_write(slice_node(0), A_DISTANCE, tag), id, 0, 0, 1'b1);
      1: ring_post(OP_READ, slice_node(0), A_DISTANCE, false_write(N_TOP, A_SCRATCH, tag), id, 0, 0, 1'b1);
      2: ring_post(OP_READ, slice_node(1), A_ID, false_write(slice_node(0), A_DISTANCE, tag), id, 0, 0, 1'b1);
      3: ring_post((m % 12 == 3) ? OP_WRITE : OP_READ, N_UPD, CUT_BANK, false_write(N_TOP, A_SCRATCH, tag), id, 0, 0,
                   1'b1);
      4: ring_post(OP_READ, slice_node(2), A_DISTANCE, false_write(N_TOP, A_SCRATCH, tag), id, 0, 0, 1'b1);
      default: ring_post(OP_READ, slice_node(3), A_ID, false_write(slice_node(0), A_DISTANCE, tag), id, 0, 0, 1'b1);
    endcase
  endtask

  function bit [31:0] stream_read_value(int m);
    case (m % 6)
      0: return CUT_SCRATCH;
      1: return CUT_DIST0;
      2: return slice_id(1);
      4: return CUT_DIST2;
      default: return slice_id(3);
    endcase
  endfunction

  task wait_ring_fall_after(longint e);
    if (longint'(ring_edges) >= e) fail($sformatf("bench error: ring edge %0d already passed", e));
    do @(negedge vif.ring_clk); while (longint'(ring_edges) < e);
  endtask

  function bit value_allowed(bit [31:0] v, bit [31:0] allowed[$]);
    foreach (allowed[i]) if (allowed[i] == v) return 1'b1;
    return 1'b0;
  endfunction

  task test_ring_cut();
    int frame_at[CUT_PULSES];
    int total;
    int ids[$];
    longint s0;
    longint r0_of[CUT_PULSES];
    bit [31:0] bank_may[$];
    bit [2:0] st;
    bit [31:0] d;
    int served_n = 0;
    int lost_n = 0;
    int cut_n = 0;

    reset_all();
    gen = GEN_RANDOM;
    valid_permille = 900;
    err_gen = ERR_OFF;
    wait_cycles(200);
    cfg_wr(N_TOP, A_SCRATCH, CUT_SCRATCH);
    cfg_wr(slice_node(0), A_DISTANCE, CUT_DIST0);
    cfg_wr(slice_node(2), A_DISTANCE, CUT_DIST2);
    bank_may.push_back(32'(m_bank[3][32 + 13]));

    // Frame index at R0+4 of every pulse, about 200 beats apart
    begin
      int m = 30;
      for (int j = 0; j < CUT_PULSES; j++) begin
        m += 48;
        while (m % 6 != cut_kind[j] || (cut_kind[j] == 3 && m % 12 != 3)) m++;
        frame_at[j] = m;
      end
      total = m + 48;
    end

    // One continuous stream
    cut_ok = 1'b1;
    for (int m = 0; m < total; m++) begin
      int id;
      post_stream_frame(m, id);
      ids.push_back(id);
    end
    while (!sent_edge.exists(ids[0])) @(posedge vif.ring_clk);
    s0 = sent_edge[ids[0]];

    for (int j = 0; j < CUT_PULSES; j++) begin
      longint r0_want = s0 + 4 * frame_at[j] - 4 + cut_position[j];
      int low = 5 + $urandom_range(5, 0);
      wait_ring_fall_after(r0_want - low - 1);
      #(0.5 + 3.0 * $urandom_range(100, 0) / 100.0);
      vif.ring_rst_n = 1'b0;
      wait_ring_fall_after(r0_want - 1);
      #(0.5 + 3.0 * $urandom_range(100, 0) / 100.0);
      vif.ring_rst_n = 1'b1;
      @(negedge vif.ring_clk);
      if (r0 != r0_want) fail($sformatf("bench error: R0 is edge %0d, planned %0d", r0, r0_want));
      r0_of[j] = r0;
      while (!sent_edge.exists(ids[frame_at[j]])) @(posedge vif.ring_clk);
      if (sent_edge[ids[frame_at[j]]] != r0 + 4 - cut_position[j])
        fail("bench error: the stream is not aligned to the plan");
      if ((cut_position[j] != 0) != cut_lost.exists(ids[frame_at[j]]))
        fail($sformatf("bench error: frame at R0+4 cut %0d, release at position %0d", cut_lost.exists(ids[frame_at[j]]),
                       cut_position[j]));
      if (verbose) note($sformatf("ring_rst_n low for %0d edges, R0 at beat %0d of frame %0d", low, cut_position[j],
                                  frame_at[j] - 1));
    end

    // Outcome of every frame in stream order. The monitor fails on a valid
    // beat where no frame is due, so a cut or false frame coming back ends
    // the run there.
    foreach (ids[m]) begin
      req_t r = req_of[ids[m]];
      ring_wait(ids[m], st, d);
      if (sent_edge[ids[m]] != s0 + 4 * m) fail($sformatf("stream frame %0d sent at edge %0d, not back to back", m,
                                                          sent_edge[ids[m]]));
      if (st == ST_LOST) begin
        lost_n++;
        if (cut_lost.exists(ids[m])) cut_n++;
        // Possibly performed only when it had entered the ring
        if (r.op == OP_WRITE && flight_lost.exists(ids[m])) bank_may.push_back(r.data & 32'h0FFF_FFFF);
        continue;
      end
      served_n++;
      if (st != ST_DONE) begin
        fail($sformatf("stream frame %0d to node %0d sent at edge %0d returned %s", m, r.node, sent_edge[ids[m]],
                       status_name(st)));
        continue;
      end
      if (r.op == OP_WRITE) begin
        bank_may.delete();
        bank_may.push_back(r.data & 32'h0FFF_FFFF);
      end else if (r.node == N_UPD) begin
        if (!value_allowed(d, bank_may))
          fail($sformatf("stream read of the bank word returned %h, sent at edge %0d", d, sent_edge[ids[m]]));
        bank_may.delete();
        bank_may.push_back(d);
      end else if (d != stream_read_value(m)) begin
        fail($sformatf("stream read of node %0d address %h sent at edge %0d returned %h, expected %h", r.node, r.addr,
                       sent_edge[ids[m]], d, stream_read_value(m)));
      end
    end
    cut_ok = 1'b0;
    note($sformatf("%0d stream frames over %0d pulses: %0d served, %0d lost, %0d of them cut", total, CUT_PULSES,
                   served_n, lost_n, cut_n));
    if (cut_n != 9) fail($sformatf("bench error: %0d frames cut, planned 9", cut_n));

    // No false frame wrote a register
    wait_beats(20);
    expect_rd(N_TOP, A_SCRATCH, CUT_SCRATCH, "SCRATCH after the ring_rst_n pulses");
    expect_rd(slice_node(0), A_DISTANCE, CUT_DIST0, "slice 0 DISTANCE after the ring_rst_n pulses");
    expect_rd(slice_node(2), A_DISTANCE, CUT_DIST2, "slice 2 DISTANCE after the ring_rst_n pulses");
    ring_read_value(N_UPD, CUT_BANK, d);
    if (!value_allowed(d, bank_may)) fail($sformatf("bank word reads %h after the ring_rst_n pulses", d));
    wait_cycles(100);
  endtask

  // ====================================================================
  // Test: corr_sum
  // ====================================================================
  // Reads posted together, refused ones repeated one by one
  task collect_posted(output bit [31:0] values[$]);
    bit [2:0] st;
    bit [31:0] d;
    values.delete();
    foreach (posted[n]) begin
      req_t r = req_of[posted[n]];
      ring_wait(posted[n], st, d);
      if (st == ST_REFUSED) ring_read_value(r.node, r.addr, d);
      else if (st != ST_DONE) fail($sformatf("read of node %0d address %h returned %s", r.node, r.addr, status_name(st)));
      values.push_back(d);
    end
    posted.delete();
  endtask

  // Bank words and accumulators left by the last phase
  bit [27:0] sum_bank[4][TAPS];
  int        sum_left_re[4][TAPS];
  int        sum_left_im[4][TAPS];

  // A read r adds floor(r / 2^step), so over n reads the change, scaled
  // back by 2^step, lies between taken - (2^step - 1) n and taken. Step 0
  // leaves no room at all.
  function bit sum_holds(int step, int change, int taken, int reads);
    int scaled = change * (1 << step);
    return scaled <= taken && scaled >= taken - ((1 << step) - 1) * reads;
  endfunction

  task sum_part(int step, int k, int t, string part, int old_value, int new_value, int carried, int added, int left,
                int reads);
    int taken = carried + added - left;
    if (new_value > 7168 || new_value < -7168 || carried + added > 30000 || carried + added < -30000)
      fail($sformatf("bench error: lane %0d tap %0d %s part at %0d, accumulated %0d, a limit may have been reached",
                     k, t, part, new_value, carried + added));
    else if (!sum_holds(step, new_value - old_value, taken, reads))
      fail($sformatf({"lane %0d tap %0d %s part moved from %0d to %0d with step %0d over at most %0d reads, while ",
                      "the slice accumulated %0d (%0d carried in, %0d added) and still holds %0d"},
                     k, t, part, old_value, new_value, step, reads, carried + added, carried, added, left));
  endtask

  // Every slice adapts while every lane sweeps with the given step. The
  // lanes are disabled while increments still arrive, so the accumulators
  // keep a part that no lane read took.
  task corr_sum_phase(int step, int window);
    bit [31:0] values[$];
    bit [15:0] sweeps_before[4];
    int inc_re[4][TAPS];
    int inc_im[4][TAPS];
    bit covered[4][TAPS];
    int first;
    int errors;

    for (int k = 0; k < 4; k++) post(OP_READ, N_UPD, A_LANE_STATUS + 16'(k), 0, 12);
    collect_posted(values);
    for (int k = 0; k < 4; k++) begin
      if (!values[k][0]) fail($sformatf("lane %0d LANE_STATUS %h before the step %0d phase", k, values[k], step));
      sweeps_before[k] = values[k][31:16];
    end

    // Error words ahead of the window give the signs of the delayed taps
    err_log.delete();
    err_log_on = 1'b1;
    err_gen = ERR_RANDOM;
    wait_cycles(60);
    err_gen = ERR_OFF;
    wait_cycles(4);
    first = err_log.size();
    for (int k = 0; k < 4; k++) batch_wr(slice_node(k), A_CONTROL, 32'h1);
    for (int k = 0; k < 4; k++) batch_wr(N_UPD, A_LANE_CTRL + 16'(k), 32'(step << 4) | 32'h1);
    batch_wait();

    // Accumulation window
    err_gen = ERR_RANDOM;
    wait_cycles(window);
    for (int k = 0; k < 4; k++) batch_wr(N_UPD, A_LANE_CTRL + 16'(k), 32'(step << 4));
    batch_wait();
    wait_cycles($urandom_range(80, 0));
    err_gen = ERR_OFF;
    wait_cycles(4);
    err_log_on = 1'b0;
    errors = err_log.size() - first;
    if (first < 8 || errors < window / 2)
      fail($sformatf("bench error: %0d error words before and %0d in the step %0d phase", first, errors, step));

    // Model increments, while the input log still holds the window
    if (clk_edges - err_log[0].edge_no + HISTORY > IN_LOG)
      fail($sformatf("bench error: the step %0d phase spans more than the input log", step));
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < 4; s++)
        for (int j = 0; j < m_len[k][s]; j++) begin
          int re, im;
          model_corr(k, s, j, first, re, im);
          inc_re[k][seg_start(k, s) + j] = re;
          inc_im[k][seg_start(k, s) + j] = im;
          covered[k][seg_start(k, s) + j] = 1'b1;
        end
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < TAPS; t++)
        if (!covered[k][t]) fail($sformatf("bench error: tap %0d of slice %0d is outside the segments", t, k));
    for (int k = 0; k < 4; k++) batch_wr(slice_node(k), A_CONTROL, 32'h0);
    batch_wait();

    // Lanes parked, accumulators read without clear, then the bank
    for (int k = 0; k < 4; k++) post(OP_READ, N_UPD, A_LANE_STATUS + 16'(k), 0, 12);
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < TAPS; t++) post(OP_READ, slice_node(k), A_CORR + 16'(t), 0, 12);
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < TAPS; t++) post(OP_READ, N_UPD, A_BANK + 16'(64 * k + t), 0, 12);
    collect_posted(values);

    for (int k = 0; k < 4; k++) begin
      int reads = int'(16'(values[k][31:16] - sweeps_before[k])) + 1;
      int left_parts = 0;
      if (!values[k][0]) fail($sformatf("lane %0d LANE_STATUS %h after it was disabled", k, values[k]));
      if (reads < 5) fail($sformatf("lane %0d made %0d sweeps in the step %0d phase", k, reads - 1, step));
      for (int t = 0; t < TAPS; t++) begin
        bit [31:0] corr = values[4 + TAPS * k + t];
        bit [27:0] word = values[4 + TAPS * (4 + k) + t][27:0];
        int left_re = sx(int'(corr[31:16]), 16);
        int left_im = sx(int'(corr[15:0]), 16);
        sum_part(step, k, t, "real", word_re(sum_bank[k][t]), word_re(word), sum_left_re[k][t], inc_re[k][t], left_re,
                 reads);
        sum_part(step, k, t, "imaginary", word_im(sum_bank[k][t]), word_im(word), sum_left_im[k][t], inc_im[k][t],
                 left_im, reads);
        sum_bank[k][t] = word;
        sum_left_re[k][t] = left_re;
        sum_left_im[k][t] = left_im;
        left_parts += int'(left_re != 0) + int'(left_im != 0);
      end
      note($sformatf("lane %0d step %0d: %0d sweeps, %0d tap words match the accumulated correlation", k, step,
                     reads - 1, TAPS));
      if (verbose) note($sformatf("lane %0d: %0d parts left in the accumulators", k, left_parts));
    end
    note($sformatf("step %0d phase over %0d error words", step, errors));
  endtask

  task test_corr_sum();
    bit [31:0] values[$];
    reset_all();
    gen = GEN_RANDOM;
    valid_permille = 950;
    err_gen = ERR_RANDOM;
    wait_cycles(200);

    // Tap words at level centres, far from the limits of sat14
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < TAPS; t++)
        batch_wr(N_UPD, A_BANK + 16'(64 * k + t),
                 {4'b0, level_word($urandom_range(12, 0) - 6, $urandom_range(12, 0) - 6)});
    batch_wait();
    wait_quiet();
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < TAPS; t++) begin
        sum_bank[k][t] = m_bank[k][t];
        sum_left_re[k][t] = 0;
        sum_left_im[k][t] = 0;
      end

    // Step 0 changes the levels, so outputs are compared again afterwards
    for (int k = 0; k < 4; k++) m_known[k] = 1'b0;
    corr_sum_phase(0, 2500);
    corr_sum_phase(3, 2500);
    corr_sum_phase(0, 1500);

    // Taps hold the levels of the words last written
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < TAPS; t++) m_bank[k][t] = sum_bank[k][t];
      rewrite_lane(k);
    end
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < TAPS; t++) post(OP_READ, slice_node(k), A_TAP + 16'(t), 0, 8);
    collect_posted(values);
    foreach (values[n]) begin
      int k = n / TAPS;
      int t = n % TAPS;
      bit [31:0] want = {19'b0, 5'(m_ci[k][t]), 3'b0, 5'(m_cr[k][t])};
      if (values[n] != want)
        fail($sformatf("slice %0d TAP[%0d] reads %h, the lane's last word %h gives %h", k, t, values[n], m_bank[k][t],
                       want));
    end
    for (int k = 0; k < 4; k++) begin
      m_known[k] = 1'b1;
      quiet_until[k] = clk_edges + 64;
    end
    wait_cycles(400);
  endtask

  // ====================================================================
  // Test: stop_random
  // ====================================================================
  localparam int RANDOM_STOPS = 32;
  localparam int SWEEP_BEATS  = 160;

  int random_stops[4];

  // LANE_STATUS of every lane at uneven spacing, parked must read 0
  task parked_reads(int count);
    bit [31:0] values[$];
    for (int n = 0; n < count; n++)
      for (int k = 0; k < 4; k++) post(OP_READ, N_UPD, A_LANE_STATUS + 16'(k), 0, 12 + $urandom_range(9, 0));
    collect_posted(values);
    foreach (values[n])
      if (values[n][0])
        fail($sformatf("lane %0d LANE_STATUS %h while enabled and not stopped, read %0d of %0d", n % 4, values[n],
                       n / 4 + 1, count));
    for (int k = 0; k < 4; k++)
      if (16'(values[values.size() - 4 + k][31:16] - values[k][31:16]) < 2)
        fail($sformatf("lane %0d sweeps went from %0d to %0d during the LANE_STATUS reads", k, values[k][31:16],
                       values[values.size() - 4 + k][31:16]));
    note($sformatf("%0d LANE_STATUS reads of each lane, none parked", count));
  endtask

  // Stop and start of the given slices at a random point of their lanes'
  // sweeps. After the start each lane must sweep again.
  task stop_start(bit [3:0] slices);
    bit [4:0] mask = 0;
    bit [31:0] values[$];
    bit [2:0] st;
    bit [31:0] d;
    int id_stop, id_gate;
    int ids_a[4], ids_b[4];
    int ids_side[4];
    int lead[4];
    longint stop_at;
    for (int k = 0; k < 4; k++) if (slices[k]) mask[stop_bit(k)] = 1'b1;

    wait_cycles($urandom_range(300, 0));
    if (verbose) note($sformatf("stop of slices %b", slices));
    for (int k = 0; k < 4; k++)
      if (slices[k]) begin
        set_settle(k, SETTLE_TO_ZERO);
        random_stops[k]++;
      end

    // A DISTANCE write to each stopped slice reaches its node 0 to 5 beats
    // after the STOP write reaches the top, at another beat at each stop, so
    // some of them arrive as the node stops taking accesses. Each must be
    // either performed or refused.
    stop_at = longint'(ring_edges) + 4 + NODE_DELAY * 5;
    for (int k = 3; k >= 0; k--)
      if (slices[k]) begin
        lead[k] = NODE_DELAY * node_position(slice_node(k)) - random_stops[k] % 6;
        ring_post(OP_WRITE, slice_node(k), A_DISTANCE, fresh_value(slice_node(k), A_DISTANCE, 32'(m_dist[k])),
                  ids_side[k], 8, stop_at - longint'(lead[k]));
      end
    ring_post(OP_WRITE, N_TOP, A_STOP, 32'(mask), id_stop, 8, stop_at);
    ring_post(OP_READ, N_TOP, A_GATE_STATUS, 0, id_gate, 12);
    for (int k = 0; k < 4; k++)
      if (slices[k]) begin
        int id;
        ring_post(OP_READ, N_UPD, A_LANE_STATUS + 16'(k), 0, id, 12, stop_at + 4);
        posted.push_back(id);
      end
    ring_wait(id_stop, st, d);
    if (st != ST_DONE) fail($sformatf("STOP write of slices %b returned %s", slices, status_name(st)));
    if (sent_edge[id_stop] != stop_at) fail("bench error: STOP write is not at its beat");
    for (int k = 0; k < 4; k++)
      if (slices[k]) begin
        ring_wait(ids_side[k], st, d);
        if (sent_edge[ids_side[k]] != stop_at - longint'(lead[k])) fail("bench error: DISTANCE write is not at its beat");
        if (st != ST_DONE && st != ST_REFUSED)
          fail($sformatf("DISTANCE write to slice %0d at its stop returned %s", k, status_name(st)));
        if (verbose) note($sformatf("DISTANCE write to slice %0d %0d beats ahead of STOP: %s", k,
                                    stop_at - sent_edge[ids_side[k]], status_name(st)));
      end
    ring_wait(id_gate, st, d);
    if (st != ST_DONE || d != {11'b0, mask, 11'b0, mask})
      poll_gate_status({11'b0, mask, 11'b0, mask}, $sformatf("slices %b stopped", slices), mask);
    for (int k = 0; k < 4; k++)
      if (slices[k]) begin
        zero_out[k] = 1'b1;
        set_settle(k, SETTLE_NONE);
      end
    collect_posted(values);
    begin
      int n = 0;
      for (int k = 0; k < 4; k++)
        if (slices[k]) begin
          if (!values[n][0]) fail($sformatf("lane %0d LANE_STATUS %h while slice %0d is stopped", k, values[n], k));
          n++;
        end
    end
    wait_cycles($urandom_range(200, 0));

    // Start, then two reads of each lane SWEEP_BEATS apart
    for (int k = 0; k < 4; k++)
      if (slices[k]) begin
        zero_out[k] = 1'b0;
        rewrite_lane(k);
        set_settle(k, SETTLE_FROM_ZERO);
      end
    ring_post(OP_WRITE, N_TOP, A_STOP, 32'h0, id_stop, 8);
    for (int k = 0; k < 4; k++)
      if (slices[k]) ring_post(OP_READ, N_UPD, A_LANE_STATUS + 16'(k), 0, ids_a[k], 12);
    for (int k = 0; k < 4; k++)
      if (slices[k])
        ring_post(OP_READ, N_UPD, A_LANE_STATUS + 16'(k), 0, ids_b[k], 12, longint'(ring_edges) + SWEEP_BEATS + 8);
    ring_wait(id_stop, st, d);
    if (st != ST_DONE) fail($sformatf("STOP write for the start of slices %b returned %s", slices, status_name(st)));
    poll_gate_status(32'h0, $sformatf("slices %b started", slices), mask);
    for (int k = 0; k < 4; k++) if (slices[k]) post(OP_READ, slice_node(k), A_DISTANCE, 0, 12);
    for (int k = 0; k < 4; k++)
      if (slices[k]) begin
        bit [2:0] st_b;
        bit [31:0] a, b;
        if (!settle_model_seen[k]) fail($sformatf("slice %0d output never took up the model after its start", k));
        set_settle(k, SETTLE_NONE);
        ring_wait(ids_a[k], st, a);
        ring_wait(ids_b[k], st_b, b);
        if (st != ST_DONE || st_b != ST_DONE)
          fail($sformatf("LANE_STATUS reads after the start of slice %0d returned %s and %s", k, status_name(st),
                         status_name(st_b)));
        else if (a[0] || b[0] || 16'(b[31:16] - a[31:16]) < 2)
          fail($sformatf("lane %0d LANE_STATUS %h then %h, %0d beats apart, after the start of slice %0d", k, a, b,
                         sent_edge[ids_b[k]] - sent_edge[ids_a[k]], k));
      end

    // The write at the stop left DISTANCE as its status says
    collect_posted(values);
    begin
      int n = 0;
      for (int k = 0; k < 4; k++)
        if (slices[k]) begin
          if (values[n] != 32'(m_dist[k]))
            fail($sformatf("slice %0d DISTANCE reads %0d after its start, the write at the stop returned %s for %0d",
                           k, values[n], status_name(rsp_st[ids_side[k]]), req_of[ids_side[k]].data));
          n++;
        end
    end
  endtask

  task test_stop_random();
    bit [31:0] values[$];
    bit [15:0] start_sweeps[4];
    bit [15:0] quiet_sweeps[4];
    reset_all();
    gen = GEN_RANDOM;
    valid_permille = 950;
    err_gen = ERR_RANDOM;
    config_random(4'hF, 0, 1024, 4096);
    for (int k = 0; k < 4; k++) batch_wr(slice_node(k), A_CONTROL, 32'h1);
    batch_wait();

    // Sweep counts while the lanes are still parked
    for (int k = 0; k < 4; k++) post(OP_READ, N_UPD, A_LANE_STATUS + 16'(k), 0, 12);
    collect_posted(values);
    foreach (start_sweeps[k]) start_sweeps[k] = values[k][31:16];

    for (int k = 0; k < 4; k++) batch_wr(N_UPD, A_LANE_CTRL + 16'(k), 32'hF1);
    batch_wait();
    wait_quiet();
    wait_cycles(300);
    parked_reads(40);

    // Error words are turned off before the stops. At step 15 a lane read
    // lowers a word by one whenever its correlation is negative, so over the
    // thousand sweeps of the stops a level word drifts out of its level.
    err_gen = ERR_OFF;
    wait_cycles(20);
    for (int k = 0; k < 4; k++) post(OP_READ, N_UPD, A_LANE_STATUS + 16'(k), 0, 12);
    collect_posted(values);
    foreach (quiet_sweeps[k]) quiet_sweeps[k] = values[k][31:16];
    wait_cycles(1000);

    // Words left by the adaptation, still in the levels of the model
    for (int k = 0; k < 4; k++) post(OP_READ, N_UPD, A_LANE_STATUS + 16'(k), 0, 12);
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < TAPS; t++) post(OP_READ, N_UPD, A_BANK + 16'(64 * k + t), 0, 12);
    collect_posted(values);
    for (int k = 0; k < 4; k++) begin
      int reads = int'(16'(values[k][31:16] - start_sweeps[k])) + 2;
      if (16'(values[k][31:16] - quiet_sweeps[k]) < 2)
        fail($sformatf("bench error: lane %0d made %0d sweeps after the error words stopped", k,
                       16'(values[k][31:16] - quiet_sweeps[k])));
      // A level word is 512 steps from the next level
      if (reads > 511)
        fail($sformatf("bench error: lane %0d made %0d reads with error words, a level may have moved", k, reads));
      for (int t = 0; t < TAPS; t++) begin
        bit [27:0] word = values[4 + TAPS * k + t][27:0];
        bit [27:0] was  = m_bank[k][t];
        if (word_re(word) > word_re(was) || word_im(word) > word_im(was) ||
            word_re(word) < word_re(was) - reads || word_im(word) < word_im(was) - reads)
          fail($sformatf("lane %0d tap %0d word went from %h to %h with step 15 over at most %0d reads", k, t, was,
                         word, reads));
        m_bank[k][t] = word;
      end
      note($sformatf("lane %0d: %0d sweeps with error words, every tap word within its level", k, reads - 2));
    end

    // Each slice alone first, then random sets
    for (int n = 0; n < RANDOM_STOPS; n++) stop_start((n < 8) ? 4'(1 << (n % 4)) : 4'($urandom_range(15, 1)));
    for (int k = 0; k < 4; k++) begin
      note($sformatf("slice %0d stopped and started %0d times", k, random_stops[k]));
      if (random_stops[k] < 8) fail($sformatf("bench error: slice %0d stopped only %0d times", k, random_stops[k]));
    end
    parked_reads(10);

    // Bank words unchanged by the stops, taps at the levels of the model
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < TAPS; t++) post(OP_READ, N_UPD, A_BANK + 16'(64 * k + t), 0, 12);
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < TAPS; t++) post(OP_READ, slice_node(k), A_TAP + 16'(t), 0, 8);
    collect_posted(values);
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < TAPS; t++) begin
        bit [27:0] word = values[TAPS * k + t][27:0];
        bit [31:0] tap = values[TAPS * (4 + k) + t];
        bit [31:0] want = {19'b0, 5'(m_ci[k][t]), 3'b0, 5'(m_cr[k][t])};
        if (word != m_bank[k][t])
          fail($sformatf("lane %0d tap %0d word went from %h to %h during the stops", k, t, m_bank[k][t], word));
        if (tap != want) fail($sformatf("slice %0d TAP[%0d] reads %h, model %h", k, t, tap, want));
      end
    wait_cycles(200);
  endtask

  // ====================================================================
  // Hold-off checks of the capture and restart_held runs
  // ====================================================================
  task read_corr(int k, output bit [31:0] values[$]);
    for (int t = 0; t < TAPS; t++) post(OP_READ, slice_node(k), A_CORR + 16'(t), 0, 12);
    collect_posted(values);
  endtask

  // Release of a capture with adapt 1. The write cannot act before the
  // frame's last beat reaches the node, so the hold-off ends no earlier than
  // 128 cycles after that beat. Error words stop 10 cycles later, too few to
  // reach the 16th, and none of them may reach an accumulator.
  task holdoff_release(int k);
    int id;
    bit [2:0] st;
    bit [31:0] d;
    bit [31:0] values[$];
    longint unsigned w0;

    cfg_wr(slice_node(k), A_CONTROL, 32'h2);
    wait_cycles(100);
    ring_post(OP_WRITE, slice_node(k), A_CONTROL, 32'h1, id, 8);
    while (!sent_edge.exists(id)) @(posedge vif.clk);
    w0 = clk_edge_at(node_in(id) + 3 * 8.0);
    err_from = w0 + 16;
    err_to   = w0 + HISTORY + 10;
    err_gen  = ERR_WINDOW;
    ring_wait(id, st, d);
    if (st != ST_DONE) fail($sformatf("release write to slice %0d returned %s", k, status_name(st)));
    while (clk_edges < err_to + 100) @(posedge vif.clk);
    err_gen = ERR_OFF;

    read_corr(k, values);
    foreach (values[t])
      if (values[t] != 0)
        fail($sformatf("slice %0d CORR[%0d] reads %h, every error word fell within 128 cycles of the release", k, t,
                       values[t]));
    expect_rd(slice_node(k), A_STATUS, 32'h2, "STATUS after fewer than 16 error words past the hold-off");
    cfg_wr(slice_node(k), A_CONTROL, 32'h0);
  endtask

  // Start of a slice while the update engine is stopped, so no lane read
  // clears its accumulators. The hold-off of the start must end by
  // clearing them.
  task holdoff_start(int k);
    bit [4:0] mask = 5'(1 << stop_bit(k));
    bit [31:0] values[$];
    int nonzero = 0;

    cfg_wr(slice_node(k), A_CONTROL, 32'h1);
    err_gen = ERR_RANDOM;
    wait_cycles(400);
    err_gen = ERR_OFF;
    wait_cycles(20);
    read_corr(k, values);
    foreach (values[t]) if (values[t] != 0) nonzero++;
    if (nonzero == 0) fail($sformatf("bench error: slice %0d accumulated nothing before its stop", k));

    // Update engine, then the slice
    cfg_wr(N_TOP, A_STOP, 32'h4);
    poll_gate_status(32'h0000_0004, "update engine stopped", 5'h00);
    set_settle(k, SETTLE_TO_ZERO);
    cfg_wr(N_TOP, A_STOP, 32'h4 | 32'(mask));
    poll_gate_status({11'b0, mask, 11'b0, mask | 5'h4}, $sformatf("slice %0d and update engine stopped", k), mask);
    zero_out[k] = 1'b1;
    set_settle(k, SETTLE_NONE);
    wait_cycles(200);

    // Slice started and held, accumulators cleared at the end of its hold-off
    cfg_wr(N_TOP, A_STOP, 32'h4);
    poll_gate_status({11'b0, mask, 16'h0004}, $sformatf("slice %0d started, update engine stopped", k), mask);
    wait_cycles(300);
    read_corr(k, values);
    foreach (values[t])
      if (values[t] != 0)
        fail($sformatf("slice %0d CORR[%0d] reads %h after the hold-off of its start, with no error words since the stop",
                       k, t, values[t]));
    expect_rd(slice_node(k), A_STATUS, 32'h2, "STATUS after the hold-off of a start");

    // Update engine started, slice released
    zero_out[k] = 1'b0;
    rewrite_lane(k);
    set_settle(k, SETTLE_FROM_ZERO);
    cfg_wr(N_TOP, A_STOP, 32'h0);
    poll_gate_status(32'h0, $sformatf("update engine started, slice %0d released", k), mask);
    if (!settle_model_seen[k]) fail($sformatf("slice %0d output never took up the model after its hold", k));
    set_settle(k, SETTLE_NONE);
    cfg_wr(slice_node(k), A_CONTROL, 32'h0);
  endtask

  // ====================================================================
  // Sequencer
  // ====================================================================
  task run();
    model_reset();
    fork
      watchdog();
      clk_loop();
      ring_loop();
    join_none
    #1;
    // A run may name several tests, separated by commas, run in turn
    begin
      string names[$];
      string list = test_name;
      int start = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          names.push_back(list.substr(start, i - 1));
          start = i + 1;
        end
      end
      foreach (names[n]) begin
        test_name = names[n];
        run_one();
      end
      test_name = list;
    end
    wait_cycles(20);
    $display("[%0d] %0d words accepted, %0d words out, %0d frames", clk_edges, accepted_words, out_words, next_id - 1);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", fail_count);
    sim_done = 1'b1;
  endtask

  task run_one();
    case (test_name)
      "workload":     test_workload();
      "impulse":      test_impulse();
      "ring":         test_ring();
      "rmw":          test_rmw();
      "adapt":        test_adapt();
      "stop":         test_stop();
      "reset_coef":   test_reset_coef();
      "resets":       test_resets();
      "capture":      test_capture();
      "ring_burst":   test_ring_burst();
      "restart_held": test_restart_held();
      "ring_cut":     test_ring_cut();
      "corr_sum":     test_corr_sum();
      "stop_random":  test_stop_random();
      default:        fail({"unknown test ", test_name});
    endcase
  endtask

endclass

module sfe_tb;
  sfe_tb_if tif ();

  logic [41:0] scan_out;

  sfe_top dut (
    .clk            (tif.clk),
    .rst_n          (tif.rst_n),
    .ring_clk       (tif.ring_clk),
    .ring_rst_n     (tif.ring_rst_n),
    .in_valid       (tif.in_valid),
    .in_data        (tif.in_data),
    .out_valid      (tif.out_valid),
    .out_data       (tif.out_data),
    .err_valid      (tif.err_valid),
    .err_sign       (tif.err_sign),
    .ring_in_valid  (tif.ring_in_valid),
    .ring_in_data   (tif.ring_in_data),
    .ring_out_valid (tif.ring_out_valid),
    .ring_out_data  (tif.ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (42'd0),
    .scan_out       (scan_out)
  );

  sfe_bench bench;

  // Clocks are driven from the module and not through the virtual
  // interface. Verilator evaluates the gated partition clocks only after the
  // main clock's flops have updated when the main clock is written through a
  // virtual interface, so every slice would take its input one cycle early.
  initial begin
    bench = new(tif);
    fork
      while (!bench.sim_done) begin
        #(bench.period_ns / 2.0) tif.clk = 1'b1;
        #(bench.period_ns - bench.period_ns / 2.0) tif.clk = 1'b0;
      end
      begin
        #(bench.ring_phase_ns);
        while (!bench.sim_done) #4.0 tif.ring_clk = ~tif.ring_clk;
      end
    join_none
    bench.run();
  end

endmodule
