// BERNAU-IOC testbench shared state
`timescale 1ns/1ps

package bernau_ioc_tb_pkg;

  import bernau_ioc_model_pkg::*;

  // Random numbers of the bench
  bit [63:0] rng_state = 64'h2545_f491_4f6c_dd1d;

  function automatic void seed_rng(int seed);
    rng_state = 64'h2545_f491_4f6c_dd1d ^ {32'h9e37_79b9, seed[31:0]};
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic bit [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int rnd_range(int lo, int hi);
    if (hi <= lo)
      return lo;
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int pct);
    if (pct >= 100)
      return 1;
    if (pct <= 0)
      return 0;
    return (rnd() % 100) < pct;
  endfunction

  // NoC commands
  typedef struct {
    int        tag;
    bit [5:0]  id;
    bit [39:0] addr;
    bit [7:0]  len;
    bit [2:0]  size;
    bit [1:0]  burst;
    bit        lock;
    bit [1:0]  resp;
    longint    last_seq;
  } burst_t;

  typedef struct {
    bit [127:0] data;
    bit [15:0]  strb;
    bit         last;
    bit [39:0]  addr;
    longint     seq;
    longint     piece;
    bit         record;
  } wbeat_t;

  typedef struct {
    bit [39:0] addr;
    int        beats;
    int        strb_mode;
    bit [15:0] strb_given;
    longint    first_seq;
    bit        ok;
  } wburst_t;

  burst_t ar_q [4][$];
  burst_t aw_q [4][$];
  wburst_t w_q [4][$];

  // Port behaviour
  int rready_pct [4] = '{100, 100, 100, 100};
  bit rready_hold [4] = '{0, 0, 0, 0};
  int bready_pct [4] = '{100, 100, 100, 100};
  int valid_pct [4] = '{100, 100, 100, 100};
  int max_rd_out [4] = '{32, 32, 32, 32};
  int max_wr_out [4] = '{32, 32, 32, 32};

  // Port results
  int rd_issued [4] = '{0, 0, 0, 0};
  int rd_done [4] = '{0, 0, 0, 0};
  int wr_issued [4] = '{0, 0, 0, 0};
  int wr_done [4] = '{0, 0, 0, 0};
  longint r_beats [4] = '{0, 0, 0, 0};
  longint w_beats [4] = '{0, 0, 0, 0};
  longint wseq [4] = '{0, 0, 0, 0};
  longint start_t [int];
  longint first_t [int];
  longint done_t [int];
  int next_tag = 1;


  // Interconnect model settings
  int tracker_entries = 24;
  int ace_latency = 220;
  int ace_jitter = 0;
  bit ace_hold = 0;
  bit hold_line [bit [33:0]];
  bit err_line [bit [33:0]];
  bit err_first_beat_only = 0;
  int pass_dirty_pct = 0;
  int b_delay_min = 8;
  int b_delay_max = 24;
  int arready_pct = 100;
  int r_gap_pct = 0;
  int r_gap_max = 4;
  int awready_pct = 100;
  int wready_pct = 100;
  int crready_pct = 100;
  int cdready_pct = 100;
  int snoop_max_out = 1;

  // Snoop the line in the cycle after RACK (reads that race a polling core)
  bit snoop_after_rack = 0;
  bit [3:0] snoop_after_rack_kind = SN_READ_UNIQUE;

  // Snoop chosen lines a set number of cycles after their RACK
  bit [3:0] rack_snoop_kind [bit [33:0]];
  int rack_snoop_delay [bit [33:0]];
  int rack_snoop_tag [bit [33:0]];

  // Snoop a line when its WriteBack address is accepted
  bit snoop_on_wb = 0;
  bit [3:0] snoop_on_wb_kind = SN_READ_ONCE;
  int snoop_on_wb_b_delay = 60;

  // Check the line of each WriteBack against the writes that the block has made visible
  bit wb_check = 0;

  // WriteBacks of these lines are answered SLVERR. With the hold set, such a B waits
  // and is given together with the last R beat of an erroring ownership answer.
  bit b_err_line [bit [33:0]];
  bit b_err_hold = 0;

  typedef struct {
    bit [39:0] addr;
    bit [3:0]  snoop;
    bit        agent_write;
    int        tag;
  } snoop_t;

  snoop_t snoop_q [$];
  bit [4:0] snoop_cr [int];
  int snoop_mask [int];

  // Interconnect model results
  longint ru_count = 0;
  longint mu_count = 0;
  longint wb_count = 0;
  bit mu_ids [int];
  longint fill_beats = 0;
  longint fill_first_t = -1;
  longint fill_last_t = -1;
  longint rack_t [bit [33:0]];
  longint ar_t [bit [33:0]];
  int wb_snoop_tags [$];
  longint line_done_t [$];
  bit line_log = 0;
  longint r_lines = 0;
  longint r_lines_late = 0;
  int ace_ar_out = 0;
  int ace_wb_out = 0;
  int ace_snoop_out = 0;
  int ace_aw_waiting = 0;
  bit ace_r_busy = 0;
  int last_rack_snoop = 0;
  bit noc_r_mid [4] = '{0, 0, 0, 0};
  bit keep_data [int];
  bit [127:0] kept_data [int][$];
  bit lock_next = 0;

  // Command helpers
  function automatic int new_tag();
    next_tag = next_tag + 1;
    return next_tag;
  endfunction

  function automatic bit [127:0] write_data(int port, longint seq, bit [39:0] addr);
    bit [127:0] d;
    /*verilator unroll_disable*/
    for (int w = 0; w < 4; w++)
      d[w*32 +: 32] = mix32({port[1:0], seq[21:0], w[1:0], 6'h2a}) ^ mix32(addr[35:4]);
    return d;
  endfunction

  function automatic bit supported(bit [2:0] size, bit [1:0] burst);
    return size == 3'd4 && burst == 2'b01;
  endfunction

  function automatic bit line_error(bit [39:0] addr);
    return err_line.exists(addr[39:6]);
  endfunction

  function automatic int read_burst(int port, bit [39:0] addr, int beats, bit [5:0] id = 0,
                                    bit [2:0] size = 3'd4, bit [1:0] burst = 2'b01);
    burst_t b;
    b.tag = new_tag();
    b.id = id;
    b.addr = addr;
    b.len = 8'(beats - 1);
    b.size = size;
    b.burst = burst;
    b.lock = lock_next;
    b.resp = supported(size, burst) ? 2'b00 : 2'b10;
    b.last_seq = 0;
    ar_q[port].push_back(b);
    rd_issued[port] = rd_issued[port] + 1;
    return b.tag;
  endfunction

  // Strobe modes: 0 every byte, 1 random bytes, 2 the given mask, 3 every
  // byte on the first beat and the given mask on the others. The beats
  // are made by the port driver as it sends them.
  function automatic int write_burst(int port, bit [39:0] addr, int beats, int strb_mode = 0,
                                     bit [15:0] strb_given = 16'hffff, bit [5:0] id = 0,
                                     bit [2:0] size = 3'd4, bit [1:0] burst = 2'b01);
    burst_t b;
    wburst_t w;
    bit [33:0] last_line;
    b.tag = new_tag();
    b.id = id;
    b.addr = addr;
    b.len = 8'(beats - 1);
    b.size = size;
    b.burst = burst;
    b.lock = lock_next;
    w.addr = addr;
    w.beats = beats;
    w.strb_mode = strb_mode;
    w.strb_given = strb_given;
    w.first_seq = wseq[port] + 1;
    w.ok = supported(size, burst);
    wseq[port] = wseq[port] + beats;
    b.resp = w.ok ? 2'b00 : 2'b10;
    last_line = 34'((addr + 40'(16 * (beats - 1))) >> 6);
    /*verilator unroll_disable*/
    for (bit [33:0] l = addr[39:6]; w.ok && l <= last_line; l++)
      if (err_line.exists(l))
        b.resp = 2'b10;
    b.last_seq = wseq[port];
    w_q[port].push_back(w);
    aw_q[port].push_back(b);
    wr_issued[port] = wr_issued[port] + 1;
    return b.tag;
  endfunction

  // One W beat of a burst
  function automatic wbeat_t make_beat(int port, wburst_t w, int i);
    wbeat_t b;
    b.addr = w.addr + 40'(i * 16);
    b.seq = w.first_seq + i;
    // the piece is named by the seq of its first beat
    b.piece = w.first_seq + ((int'(w.addr[5:4]) + i) / 4 == 0 ? 0 : 4 * ((int'(w.addr[5:4]) + i) / 4) - int'(w.addr[5:4]));
    b.data = write_data(port, b.seq, b.addr);
    case (w.strb_mode)
      0: b.strb = 16'hffff;
      1: b.strb = 16'(rnd()) | 16'(1 << (rnd() % 16));
      3: b.strb = (i == 0) ? 16'hffff : w.strb_given;
      default: b.strb = w.strb_given;
    endcase
    b.last = (i == w.beats - 1);
    b.record = w.ok && !line_error(b.addr);
    return b;
  endfunction

  function automatic int snoop(bit [39:0] addr, bit [3:0] kind, bit agent_write = 0);
    snoop_t s;
    s.addr = {addr[39:6], 6'h0};
    s.snoop = kind;
    s.agent_write = agent_write;
    s.tag = new_tag();
    snoop_q.push_back(s);
    return s.tag;
  endfunction

  function automatic bit ports_idle();
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++)
      if (rd_done[p] != rd_issued[p] || wr_done[p] != wr_issued[p])
        return 0;
    return 1;
  endfunction

  function automatic bit ace_idle();
    return ace_ar_out == 0 && ace_wb_out == 0 && ace_snoop_out == 0 && snoop_q.size() == 0;
  endfunction

endpackage
