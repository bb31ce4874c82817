// BERNAU-IOC reference model
`timescale 1ns/1ps

package bernau_ioc_model_pkg;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int AGENT = 4;

  // cycle count and failures
  longint now = 0;
  int errors = 0;
  int checked_beats = 0;
  int checked_snoops = 0;

  function automatic void fail(string msg);
    errors = errors + 1;
    if (errors <= 40) $display("CHECK FAIL at cycle %0d: %s", now, msg);
    if (errors == 40) $display("(further failures are counted, not printed)");
  endfunction

  function automatic bit [31:0] mix32(bit [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Address fields
  function automatic bit [33:0] line_of(bit [39:0] addr);
    return addr[39:6];
  endfunction

  function automatic bit [39:0] make_addr(int tag, int set, int bank, int quarter = 0);
    bit [39:0] a;
    a = '0;
    a[39:14] = tag[25:0];
    a[13:8] = set[5:0];
    a[7:6] = bank[1:0];
    a[5:4] = quarter[1:0];
    return a;
  endfunction

  // Memory behind the interconnect
  // Lines absent from the table hold the initial pattern.
  bit [511:0] mem [bit [33:0]];
  bit [511:0] base_mem [bit [33:0]];

  function automatic bit [511:0] init_line(bit [33:0] line);
    bit [511:0] v;
    /*verilator unroll_disable*/
    for (int w = 0; w < 16; w++)
      v[w*32 +: 32] = mix32({line[27:0], w[3:0]} ^ 32'h5bd1_e995);
    return v;
  endfunction

  function automatic bit [511:0] mem_line(bit [33:0] line);
    if (mem.exists(line))
      return mem[line];
    return init_line(line);
  endfunction

  function automatic void mem_write(bit [33:0] line, bit [511:0] data);
    mem[line] = data;
  endfunction

  function automatic bit [127:0] base_beat(bit [35:0] beat);
    bit [511:0] l;
    if (base_mem.exists(beat[35:2]))
      l = base_mem[beat[35:2]];
    else
      l = init_line(beat[35:2]);
    return l[beat[1:0]*128 +: 128];
  endfunction

  // Write history
  // Every write that an observer may still see is kept for its beat. The
  // visibility bound is the time by which the write is known to be visible
  // (its B, or an observation of it or of a later write of its port).
  typedef struct {
    longint     t_issue;
    longint     t_vis;
    int         port;
    longint     seq;
    bit [127:0] data;
    bit [15:0]  strb;
    longint     piece;
  } wrec_t;

  wrec_t hist [bit [35:0]][$];

  // Per source, sorted by seq and time: every write with seq <= s is visible at t
  typedef struct {
    longint seq;
    longint t;
  } front_t;

  front_t front [5][$];
  longint agent_seq = 0;

  // Start of the oldest open observation of each source (reads of ports 0
  // to 3, snoops), NEVER when none is open
  longint open_start [5] = '{NEVER, NEVER, NEVER, NEVER, NEVER};

  function automatic void baseline();
    hist.delete();
    /*verilator unroll_disable*/
    for (int p = 0; p < 5; p++)
      front[p].delete();
    base_mem = mem;
  endfunction

  function automatic longint front_time(int port, longint seq);
    int lo;
    int hi;
    int mid;
    lo = 0;
    hi = front[port].size();
    while (lo < hi) begin
      mid = (lo + hi) / 2;
      if (front[port][mid].seq >= seq)
        hi = mid;
      else
        lo = mid + 1;
    end
    if (lo < front[port].size())
      return front[port][lo].t;
    return NEVER;
  endfunction

  function automatic void add_front(int port, longint seq, longint t);
    int n;
    n = front[port].size();
    if (n > 0 && front[port][n-1].seq >= seq)
      return;
    while (front[port].size() > 0 && front[port][front[port].size()-1].t >= t)
      void'(front[port].pop_back());
    front[port].push_back('{seq: seq, t: t});
  endfunction

  function automatic longint vis_of(wrec_t r);
    longint v;
    longint f;
    v = r.t_vis;
    f = front_time(r.port, r.seq);
    if (f < v)
      v = f;
    return v;
  endfunction

  function automatic bit ordered(wrec_t a, longint va, wrec_t b);
    if (a.port == b.port && a.seq < b.seq)
      return 1;
    return va < b.t_issue;
  endfunction

  function automatic longint open_floor();
    longint m;
    m = now;
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++)
      if (open_start[i] < m)
        m = open_start[i];
    return m;
  endfunction

  // Drop writes that no open or later observation can see
  function automatic void prune(bit [35:0] beat);
    longint floor_t;
    longint v [$];
    bit drop [$];
    int n;
    if (!hist.exists(beat))
      return;
    floor_t = open_floor();
    n = hist[beat].size();
    /*verilator unroll_disable*/
    for (int i = 0; i < n; i++) begin
      v.push_back(vis_of(hist[beat][i]));
      drop.push_back(0);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < n; i++)
      for (int j = 0; j < n; j++)
        if (j != i && !drop[j] && v[j] < floor_t
            && (hist[beat][j].strb & hist[beat][i].strb) == hist[beat][i].strb
            && ordered(hist[beat][i], v[i], hist[beat][j]))
          drop[i] = 1;
    /*verilator unroll_disable*/
    for (int i = n - 1; i >= 0; i--)
      if (drop[i])
        hist[beat].delete(i);
  endfunction

  function automatic void add_write(int port, longint seq, bit [35:0] beat, bit [127:0] data,
                                    bit [15:0] strb, longint t_vis, longint piece);
    wrec_t r;
    r.t_issue = now;
    r.t_vis = t_vis;
    r.port = port;
    r.seq = seq;
    r.data = data;
    r.strb = strb;
    r.piece = piece;
    prune(beat);
    hist[beat].push_back(r);
  endfunction

  // A NoC write beat handed over on W, with the line piece it belongs to
  function automatic void noc_write(int port, longint seq, bit [35:0] beat, bit [127:0] data,
                                    bit [15:0] strb, longint piece);
    add_write(port, seq, beat, data, strb, NEVER, (longint'(port) << 48) | piece);
  endfunction

  // A B response: every write of the port up to seq is visible
  function automatic void noc_visible(int port, longint seq);
    add_front(port, seq, now);
  endfunction

  // A write by another agent after it took the line from the block
  function automatic void agent_write(bit [33:0] line, bit [511:0] data, bit [63:0] mask);
    agent_seq = agent_seq + 1;
    /*verilator unroll_disable*/
    for (int q = 0; q < 4; q++)
      if (mask[q*16 +: 16] != 0)
        add_write(AGENT, agent_seq, {line, q[1:0]}, data[q*128 +: 128], mask[q*16 +: 16], now,
                  (longint'(AGENT) << 48) | agent_seq);
  endfunction

  // A line whose dirty data the block has lost: only memory can be seen
  function automatic void lose_line(bit [33:0] line);
    /*verilator unroll_disable*/
    for (int q = 0; q < 4; q++)
      hist.delete({line, q[1:0]});
    base_mem[line] = mem_line(line);
  endfunction

  // Check an observed beat against every outcome that the order allows
  function automatic bit check_beat(bit [35:0] beat, bit [127:0] seen, longint t_start,
                                    longint t_end, string who);
    wrec_t h [$];
    longint v [$];
    bit [127:0] base;
    bit ok;
    bit base_ok;
    bit allowed;
    bit sup;
    int n;
    int hits;
    int match_idx;
    longint seen_seq [4];
    bit [7:0] byte_seen;
    string alts;

    checked_beats = checked_beats + 1;
    if (hist.exists(beat))
      h = hist[beat];
    n = h.size();
    /*verilator unroll_disable*/
    for (int i = 0; i < n; i++)
      v.push_back(vis_of(h[i]));
    base = base_beat(beat);
    ok = 1;
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++)
      seen_seq[p] = -1;

    /*verilator unroll_disable*/
    for (int b = 0; b < 16; b++) begin
      byte_seen = seen[b*8 +: 8];
      allowed = 0;
      hits = 0;
      match_idx = -1;
      alts = "";

      // initial value, unless a write of this byte was visible before the start
      base_ok = 1;
      /*verilator unroll_disable*/
      for (int j = 0; j < n; j++)
        if (h[j].strb[b] && v[j] < t_start)
          base_ok = 0;
      if (base_ok) begin
        alts = $sformatf("%s base=%02h", alts, base[b*8 +: 8]);
        if (base[b*8 +: 8] == byte_seen)
          allowed = 1;
      end

      // each write that may have been seen and was not overwritten in order
      /*verilator unroll_disable*/
      for (int i = 0; i < n; i++) begin
        if (!h[i].strb[b] || h[i].t_issue > t_end)
          continue;
        sup = 0;
        /*verilator unroll_disable*/
        for (int j = 0; j < n; j++)
          if (j != i && h[j].strb[b] && v[j] < t_start && ordered(h[i], v[i], h[j]))
            sup = 1;
        if (sup)
          continue;
        alts = $sformatf("%s p%0d#%0d=%02h", alts, h[i].port, h[i].seq, h[i].data[b*8 +: 8]);
        if (h[i].data[b*8 +: 8] == byte_seen) begin
          allowed = 1;
          hits = hits + 1;
          match_idx = i;
        end
      end

      if (!allowed) begin
        if (ok)
          fail($sformatf("%s: address %h byte %0d reads %02h, allowed:%s (window %0d..%0d)",
                         who, {beat, 4'h0}, b, byte_seen, alts, t_start, t_end));
        ok = 0;
      end else if (hits == 1 && !(base_ok && base[b*8 +: 8] == byte_seen)) begin
        if (h[match_idx].port < 4 && h[match_idx].seq > seen_seq[h[match_idx].port])
          seen_seq[h[match_idx].port] = h[match_idx].seq;
      end
    end

    // what was seen is visible, and so is every earlier write of its port
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++)
      if (seen_seq[p] >= 0)
        add_front(p, seen_seq[p], t_end);
    return ok;
  endfunction

  function automatic bit check_line(bit [33:0] line, bit [511:0] seen, longint t_start,
                                    longint t_end, string who);
    bit ok;
    ok = 1;
    checked_snoops = checked_snoops + 1;
    /*verilator unroll_disable*/
    for (int q = 0; q < 4; q++)
      if (!check_beat({line, q[1:0]}, seen[q*128 +: 128], t_start, t_end, who))
        ok = 0;
    if (ok)
      ok = check_piece(line, seen, '1, t_start, t_end, who);
    return ok;
  endfunction

  // A write piece is seen whole or not at all: where an observation shows
  // one of its bytes, each other byte that it covers shows the piece or a
  // write that may be newer, never the initial value or an older write
  function automatic bit check_piece(bit [33:0] line, bit [511:0] seen, bit [63:0] valid,
                                     longint t_start, longint t_end, string who);
    wrec_t c [$];
    longint v [$];
    int quarter [$];
    bit [511:0] base;
    bit shown;
    bit sup;
    bit newer_ok;
    bit unique_value;
    int byte_index;
    bit [7:0] value;

    /*verilator unroll_disable*/
    for (int q = 0; q < 4; q++) begin
      base[q*128 +: 128] = base_beat({line, q[1:0]});
      if (hist.exists({line, q[1:0]}))
        foreach (hist[{line, q[1:0]}][k]) begin
          c.push_back(hist[{line, q[1:0]}][k]);
          v.push_back(vis_of(hist[{line, q[1:0]}][k]));
          quarter.push_back(q);
        end
    end

    foreach (c[i]) begin
      if (c[i].t_issue > t_end)
        continue;

      // shown somewhere by a value that no other write or the initial value has
      shown = 0;
      /*verilator unroll_disable*/
      for (int b = 0; b < 16 && !shown; b++) begin
        byte_index = quarter[i] * 16 + b;
        if (!valid[byte_index] || !c[i].strb[b] || seen[byte_index*8 +: 8] != c[i].data[b*8 +: 8])
          continue;
        if (base[byte_index*8 +: 8] == c[i].data[b*8 +: 8])
          continue;
        sup = 0;
        unique_value = 1;
        foreach (c[j])
          if (j != i && quarter[j] == quarter[i] && c[j].strb[b]) begin
            if (v[j] < t_start && ordered(c[i], v[i], c[j]))
              sup = 1;
            if (c[j].data[b*8 +: 8] == c[i].data[b*8 +: 8])
              unique_value = 0;
          end
        shown = !sup && unique_value;
      end
      if (!shown)
        continue;

      // every byte of the same piece
      foreach (c[j]) begin
        if (c[j].piece != c[i].piece)
          continue;
        /*verilator unroll_disable*/
        for (int b = 0; b < 16; b++) begin
          byte_index = quarter[j] * 16 + b;
          if (!valid[byte_index] || !c[j].strb[b])
            continue;
          value = seen[byte_index*8 +: 8];
          if (value == c[j].data[b*8 +: 8])
            continue;
          newer_ok = 0;
          foreach (c[k])
            if (c[k].piece != c[i].piece && quarter[k] == quarter[j] && c[k].strb[b]
                && c[k].data[b*8 +: 8] == value && c[k].t_issue <= t_end
                && !ordered(c[k], v[k], c[i]))
              newer_ok = 1;
          if (!newer_ok) begin
            fail($sformatf("%s: line %h shows part of the write piece of port %0d seq %0d: byte %0d reads %02h, the piece wrote %02h",
                           who, {line, 6'h0}, c[i].port, c[i].seq, byte_index, value, c[j].data[b*8 +: 8]));
            return 0;
          end
        end
      end
    end
    return 1;
  endfunction

  // Line state as the interconnect sees it
  localparam int D_NONE = 0;
  localparam int D_PEND = 1;
  localparam int D_RWIN = 2;
  localparam int D_HELD = 3;
  localparam int D_WB = 4;

  int dir [bit [33:0]];

  function automatic int dir_of(bit [33:0] line);
    if (dir.exists(line))
      return dir[line];
    return D_NONE;
  endfunction

  function automatic void dir_set(bit [33:0] line, int state);
    if (state == D_NONE)
      dir.delete(line);
    else
      dir[line] = state;
  endfunction

  // Snoop kinds
  localparam bit [3:0] SN_READ_ONCE = 4'b0000;
  localparam bit [3:0] SN_READ_SHARED = 4'b0001;
  localparam bit [3:0] SN_READ_CLEAN = 4'b0010;
  localparam bit [3:0] SN_READ_NSD = 4'b0011;
  localparam bit [3:0] SN_READ_UNIQUE = 4'b0111;
  localparam bit [3:0] SN_CLEAN_SHARED = 4'b1000;
  localparam bit [3:0] SN_CLEAN_INVALID = 4'b1001;
  localparam bit [3:0] SN_MAKE_INVALID = 4'b1101;
  localparam bit [3:0] SN_DVM_COMPLETE = 4'b1110;
  localparam bit [3:0] SN_DVM_MESSAGE = 4'b1111;

  function automatic bit snoop_is_dvm(bit [3:0] s);
    return s == SN_DVM_COMPLETE || s == SN_DVM_MESSAGE;
  endfunction

  function automatic bit snoop_invalidating(bit [3:0] s);
    return s == SN_READ_UNIQUE || s == SN_CLEAN_INVALID || s == SN_MAKE_INVALID;
  endfunction

  // CR answers: {WasUnique, IsShared, PassDirty, Error, DataTransfer}
  localparam bit [4:0] CR_NONE = 5'b00000;
  localparam bit [4:0] CR_CLEAN = 5'b10000;
  localparam bit [4:0] CR_DIRTY = 5'b10101;
  localparam bit [4:0] CR_WB = 5'b10001;

  // Answers allowed for a line that passed through the states in mask
  function automatic bit cr_allowed(int mask, bit [3:0] snoop, bit [4:0] cr);
    if (snoop_is_dvm(snoop))
      return cr == CR_NONE;
    if (mask[D_NONE] || mask[D_PEND] || mask[D_RWIN])
      if (cr == CR_NONE)
        return 1;
    if (mask[D_HELD]) begin
      if (cr == CR_NONE || cr == CR_CLEAN)
        return 1;
      if (cr == CR_DIRTY && snoop != SN_MAKE_INVALID)
        return 1;
      if (cr == CR_WB && !snoop_invalidating(snoop))
        return 1;
    end
    if (mask[D_WB]) begin
      if (cr == CR_WB && !snoop_invalidating(snoop))
        return 1;
      if (cr == CR_NONE && snoop_invalidating(snoop))
        return 1;
    end
    return 0;
  endfunction

endpackage
