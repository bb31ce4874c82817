// Interconnect model on the ACE port
`timescale 1ns/1ps

module tb_ace_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic [1:0]   ardomain,
  input  logic [3:0]   arsnoop,
  input  logic [1:0]   arbar,
  input  logic         arvalid,
  output logic         arready,
  output logic [4:0]   rid,
  output logic [255:0] rdata,
  output logic [3:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,
  input  logic         rack,
  input  logic [4:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic [1:0]   awdomain,
  input  logic [2:0]   awsnoop,
  input  logic [1:0]   awbar,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [4:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic         wack,
  output logic [39:0]  acaddr,
  output logic [3:0]   acsnoop,
  output logic [2:0]   acprot,
  output logic         acvalid,
  input  logic         acready,
  input  logic [4:0]   crresp,
  input  logic         crvalid,
  output logic         crready,
  input  logic [255:0] cddata,
  input  logic         cdlast,
  input  logic         cdvalid,
  output logic         cdready
);

  import bernau_ioc_model_pkg::*;
  import bernau_ioc_tb_pkg::*;

  localparam int SNOOP_TIMEOUT = 4000;

  typedef struct {
    bit [4:0]  id;
    bit [33:0] line;
    bit        make_unique;
    longint    t_ar;
    longint    due;
    bit        err;
    bit        pass_dirty;
  } ar_rec_t;

  typedef struct {
    bit [4:0]  id;
    bit [33:0] line;
    longint    delay;
    longint    t_aw;
  } aw_rec_t;

  typedef struct {
    bit [255:0] data;
    bit [31:0]  strb;
    bit         last;
  } beat_t;

  typedef struct {
    bit [4:0]  id;
    bit [33:0] line;
    longint    due;
  } b_rec_t;

  typedef struct {
    snoop_t     s;
    longint     t_ac;
    int         mask;
    bit         cr_done;
    bit [4:0]   cr;
    int         cd_got;
    bit [511:0] cd;
  } sn_rec_t;

  ar_rec_t ar_open [$];
  ar_rec_t r_cur;
  bit r_busy = 0;
  int r_beat = 0;
  int r_gap = 0;
  bit [511:0] r_line = '0;
  longint r_first_t = 0;
  bit rack_expect = 0;
  bit [33:0] rack_line = '0;
  bit rack_err = 0;
  bit r_err_last_driven = 0;

  aw_rec_t aw_open [$];
  beat_t w_in [$];
  b_rec_t b_open [$];
  b_rec_t b_cur;
  bit b_busy = 0;
  bit wack_expect = 0;

  sn_rec_t sn_open [$];
  snoop_t ac_cur;
  bit ac_busy = 0;
  beat_t cd_in [$];
  snoop_t rack_snoop_q [$];
  longint rack_snoop_due [$];
  bit was_in_reset = 1;
  bit snoop_late_reported = 0;
  bit trace = 0;

  initial trace = $test$plusargs("trace");

  initial begin
    arready = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    rvalid = 0;
    awready = 0;
    wready = 0;
    bid = '0;
    bresp = '0;
    bvalid = 0;
    acaddr = '0;
    acsnoop = '0;
    acprot = '0;
    acvalid = 0;
    crready = 0;
    cdready = 0;
  end

  function automatic bit snoop_open_on(bit [33:0] line);
    /*verilator unroll_disable*/
    for (int i = 0; i < sn_open.size(); i++)
      if (!snoop_is_dvm(sn_open[i].s.snoop) && sn_open[i].s.addr[39:6] == line)
        return 1;
    if (ac_busy && !snoop_is_dvm(ac_cur.snoop) && ac_cur.addr[39:6] == line)
      return 1;
    return 0;
  endfunction

  function automatic bit id_in_use(bit [4:0] id);
    /*verilator unroll_disable*/
    for (int i = 0; i < ar_open.size(); i++)
      if (ar_open[i].id == id)
        return 1;
    if (r_busy && r_cur.id == id)
      return 1;
    return 0;
  endfunction

  function automatic int wb_id_count(bit [4:0] id);
    int n;
    n = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < aw_open.size(); i++)
      if (aw_open[i].id == id)
        n = n + 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < b_open.size(); i++)
      if (b_open[i].id == id)
        n = n + 1;
    if (b_busy && b_cur.id == id)
      n = n + 1;
    return n;
  endfunction

  // Check the fields of a ReadUnique or MakeUnique
  function automatic void take_ar();
    ar_rec_t a;
    int state;
    a.id = arid;
    a.line = araddr[39:6];
    a.make_unique = (arsnoop == 4'b1100);
    a.t_ar = now;
    a.due = now + ace_latency + rnd_range(0, ace_jitter);
    a.err = err_line.exists(a.line);
    a.pass_dirty = !a.make_unique && !a.err && chance(pass_dirty_pct);
    if (arsnoop != 4'b0111 && arsnoop != 4'b1100)
      fail($sformatf("ACE AR: arsnoop %b is neither ReadUnique nor MakeUnique", arsnoop));
    if (ardomain != 2'b01 || arbar != 2'b00 || arburst != 2'b01 || arsize != 3'd5 || arlen != 8'd1
        || arcache != 4'b1111 || arprot != 3'd0 || arlock != 1'b0 || arqos != 4'd0)
      fail($sformatf("ACE AR: fields domain %b bar %b burst %b size %0d len %0d cache %b prot %0d lock %0d qos %0d",
                     ardomain, arbar, arburst, arsize, arlen, arcache, arprot, arlock, arqos));
    if (araddr[5:0] != 0)
      fail($sformatf("ACE AR: address %h is not line aligned", araddr));
    if (int'(arid) > tracker_entries)
      fail($sformatf("ACE AR: arid %0d beyond the entries", arid));
    if (id_in_use(arid))
      fail($sformatf("ACE AR: arid %0d already outstanding", arid));
    state = dir_of(a.line);
    if (state == D_PEND || state == D_RWIN)
      fail($sformatf("ACE AR: second request for line %h while one is outstanding", {a.line, 6'h0}));
    if (state == D_WB)
      fail($sformatf("ACE AR: request for line %h while its WriteBack is outstanding", {a.line, 6'h0}));
    if (trace)
      $display("%0d ACE AR id %0d line %h %s", now, a.id, {a.line, 6'h0}, a.make_unique ? "MakeUnique" : "ReadUnique");
    dir_set(a.line, D_PEND);
    ar_t[a.line] = now;
    if (a.make_unique) begin
      mu_count = mu_count + 1;
      mu_ids[int'(a.id)] = 1;
    end
    else
      ru_count = ru_count + 1;
    ar_open.push_back(a);
  endfunction

  // Pick the request whose data is due first and may go now
  function automatic int pick_r();
    int best;
    best = -1;
    if (ace_hold)
      return -1;
    /*verilator unroll_disable*/
    for (int i = 0; i < ar_open.size(); i++) begin
      if (ar_open[i].due - 1 > now)
        continue;
      if (hold_line.exists(ar_open[i].line))
        continue;
      if (snoop_open_on(ar_open[i].line))
        continue;
      if (best < 0 || ar_open[i].due < ar_open[best].due)
        best = i;
    end
    return best;
  endfunction

  function automatic void drive_r_beat();
    rid <= r_cur.id;
    rresp <= {1'b0, r_cur.pass_dirty, (r_cur.err && !(err_first_beat_only && r_beat == 1)) ? 2'b10 : 2'b00};
    if (r_cur.make_unique) begin
      rdata <= '0;
      rlast <= 1;
    end else begin
      rdata <= r_line[r_beat*256 +: 256];
      rlast <= (r_beat == 1);
    end
    rvalid <= 1;
    if (r_cur.err && (r_cur.make_unique || r_beat == 1))
      r_err_last_driven = 1;
  endfunction

  function automatic void take_aw();
    aw_rec_t a;
    a.id = awid;
    a.line = awaddr[39:6];
    a.delay = rnd_range(b_delay_min, b_delay_max);
    a.t_aw = now;
    if (awsnoop != 3'b011 || awdomain != 2'b01 || awlen != 8'd1 || awsize != 3'd5 || awburst != 2'b01
        || awcache != 4'b1111 || awbar != 2'b00 || awlock != 1'b0)
      fail($sformatf("ACE AW: WriteBack fields snoop %b domain %b len %0d size %0d burst %b cache %b bar %b lock %0d",
                     awsnoop, awdomain, awlen, awsize, awburst, awcache, awbar, awlock));
    if (awaddr[5:0] != 0)
      fail($sformatf("ACE AW: address %h is not line aligned", awaddr));
    if (awid != 5'd28 + 5'(awaddr[7:6]))
      fail($sformatf("ACE AW: awid %0d for a line of bank %0d", awid, awaddr[7:6]));
    if (wb_id_count(awid) >= 4)
      fail($sformatf("ACE AW: a fifth WriteBack of bank %0d without B", awaddr[7:6]));
    if (dir_of(a.line) != D_HELD)
      fail($sformatf("ACE AW: WriteBack of line %h, which the block does not hold (state %0d)",
                     {a.line, 6'h0}, dir_of(a.line)));
    if (trace)
      $display("%0d ACE AW id %0d line %h WriteBack", now, a.id, {a.line, 6'h0});
    dir_set(a.line, D_WB);
    wb_count = wb_count + 1;
    ace_wb_out = ace_wb_out + 1;
    if (snoop_on_wb) begin
      snoop_t s;
      s.addr = {a.line, 6'h0};
      s.snoop = snoop_on_wb_kind;
      s.agent_write = 0;
      s.tag = new_tag();
      snoop_q.push_front(s);
      wb_snoop_tags.push_back(s.tag);
      a.delay = snoop_on_wb_b_delay;
    end
    aw_open.push_back(a);
  endfunction

  // Pair WriteBack addresses with their two data beats
  function automatic void match_wb();
    beat_t b0;
    beat_t b1;
    b_rec_t b;
    while (aw_open.size() > 0 && w_in.size() >= 2) begin
      b0 = w_in.pop_front();
      if (b0.last) begin
        fail("ACE W: wlast on the first beat of a WriteBack");
        continue;
      end
      b1 = w_in.pop_front();
      if (!b1.last)
        fail("ACE W: no wlast on the second beat of a WriteBack");
      b.id = aw_open[0].id;
      b.line = aw_open[0].line;
      b.due = now + aw_open[0].delay;
      if (wb_check)
        void'(check_line(b.line, {b1.data, b0.data}, aw_open[0].t_aw, now, "WriteBack"));
      void'(aw_open.pop_front());
      mem_write(b.line, {b1.data, b0.data});
      b_open.push_back(b);
    end
  endfunction

  // B responses of one ID keep their order
  function automatic int pick_b();
    int best;
    bit older;
    best = -1;
    /*verilator unroll_disable*/
    for (int i = 0; i < b_open.size(); i++) begin
      older = 0;
      /*verilator unroll_disable*/
      for (int j = 0; j < i; j++)
        if (b_open[j].id == b_open[i].id)
          older = 1;
      if (b_err_hold && b_err_line.exists(b_open[i].line) && !r_err_last_driven)
        continue;
      if (!older && b_open[i].due <= now && (best < 0 || b_open[i].due < b_open[best].due))
        best = i;
    end
    return best;
  endfunction

  function automatic void take_cr();
    int k;
    k = -1;
    /*verilator unroll_disable*/
    for (int i = 0; i < sn_open.size(); i++)
      if (!sn_open[i].cr_done) begin
        k = i;
        break;
      end
    if (k < 0) begin
      fail($sformatf("ACE CR: response %b with no snoop outstanding", crresp));
      return;
    end
    sn_open[k].cr_done = 1;
    sn_open[k].cr = crresp;
    if (trace)
      $display("%0d ACE CR %b for snoop %b line %h", now, crresp, sn_open[k].s.snoop, sn_open[k].s.addr);
    if (!cr_allowed(sn_open[k].mask, sn_open[k].s.snoop, crresp))
      fail($sformatf("ACE CR: snoop %b of line %h answered %b, line states seen %b",
                     sn_open[k].s.snoop, sn_open[k].s.addr, crresp, sn_open[k].mask[4:0]));
    if (snoop_invalidating(sn_open[k].s.snoop) && dir_of(sn_open[k].s.addr[39:6]) == D_WB)
      fail($sformatf("ACE CR: invalidating snoop %b of line %h answered before the WriteBack's B",
                     sn_open[k].s.snoop, sn_open[k].s.addr));
  endfunction

  // Hand data beats to snoops in order
  function automatic void match_cd();
    beat_t c;
    /*verilator unroll_disable*/
    for (int i = 0; i < sn_open.size(); i++) begin
      if (!sn_open[i].cr_done)
        break;
      while (sn_open[i].cr[0] && sn_open[i].cd_got < 2 && cd_in.size() > 0) begin
        c = cd_in.pop_front();
        if (c.last != (sn_open[i].cd_got == 1))
          fail($sformatf("ACE CD: cdlast %0d on beat %0d", c.last, sn_open[i].cd_got));
        sn_open[i].cd[sn_open[i].cd_got*256 +: 256] = c.data;
        sn_open[i].cd_got = sn_open[i].cd_got + 1;
      end
    end
  endfunction

  function automatic void finish_snoop(sn_rec_t r);
    bit [33:0] line;
    bit [511:0] seen;
    bit [511:0] nd;
    bit [63:0] mask;
    int state;
    line = r.s.addr[39:6];
    snoop_cr[r.s.tag] = r.cr;
    snoop_mask[r.s.tag] = r.mask;
    done_t[r.s.tag] = now;
    ace_snoop_out = ace_snoop_out - 1;
    if (snoop_is_dvm(r.s.snoop))
      return;
    // MakeInvalid reads nothing: the dirty data may be dropped, and the
    // requester then writes the whole line
    seen = r.cr[0] ? r.cd : mem_line(line);
    if (r.s.snoop != SN_MAKE_INVALID)
      void'(check_line(line, seen, r.t_ac, now, $sformatf("snoop %b answered %b%s", r.s.snoop, r.cr,
                                                        r.cr[0] ? " with data" : ", memory")));
    if (r.cr[2])
      mem_write(line, r.cd);
    state = dir_of(line);
    if (state == D_HELD && r.cr != CR_WB)
      dir_set(line, D_NONE);

    // the requesting agent may now change the line
    if (snoop_invalidating(r.s.snoop) && (r.s.agent_write || r.s.snoop == SN_MAKE_INVALID)) begin
      /*verilator unroll_disable*/
      for (int w = 0; w < 16; w++)
        nd[w*32 +: 32] = rnd();
      if (r.s.snoop == SN_MAKE_INVALID)
        mask = '1;
      else
        mask = {rnd(), rnd()};
      seen = mem_line(line);
      /*verilator unroll_disable*/
      for (int b = 0; b < 64; b++)
        if (mask[b])
          seen[b*8 +: 8] = nd[b*8 +: 8];
      mem_write(line, seen);
      agent_write(line, nd, mask);
    end
  endfunction

  function automatic void reset_model();
    ar_open.delete();
    aw_open.delete();
    w_in.delete();
    b_open.delete();
    sn_open.delete();
    cd_in.delete();
    snoop_q.delete();
    rack_snoop_q.delete();
    rack_snoop_due.delete();
    dir.delete();
    r_busy = 0;
    r_gap = 0;
    b_busy = 0;
    ac_busy = 0;
    rack_expect = 0;
    wack_expect = 0;
    ace_ar_out = 0;
    ace_wb_out = 0;
    ace_snoop_out = 0;
    open_start[4] = NEVER;
  endfunction

  // Queue the snoop planned for the line of this RACK
  function automatic void plan_rack_snoop();
    snoop_t s;
    s.addr = {rack_line, 6'h0};
    s.snoop = rack_snoop_kind[rack_line];
    s.agent_write = 1;
    s.tag = new_tag();
    rack_snoop_tag[rack_line] = s.tag;
    rack_snoop_q.push_back(s);
    rack_snoop_due.push_back(now + longint'(rack_snoop_delay[rack_line]));
    rack_snoop_kind.delete(rack_line);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!was_in_reset)
        reset_model();
      was_in_reset = 1;
      arready <= 0;
      rvalid <= 0;
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
      acvalid <= 0;
      crready <= 0;
      cdready <= 0;
    end else begin
      was_in_reset = 0;
      r_err_last_driven = 0;

      // acknowledges, one cycle after the last R beat and after B
      if (rack !== rack_expect)
        fail($sformatf("ACE: rack is %b, expected %b", rack, rack_expect));
      if (rack_expect && rack) begin
        dir_set(rack_line, rack_err ? D_NONE : D_HELD);
        rack_t[rack_line] = now;
        ace_ar_out = ace_ar_out - 1;
        if (snoop_after_rack && !rack_err) begin
          snoop_t s;
          s.addr = {rack_line, 6'h0};
          s.snoop = snoop_after_rack_kind;
          s.agent_write = 1;
          s.tag = new_tag();
          snoop_q.push_front(s);
          last_rack_snoop = s.tag;
        end
        if (rack_snoop_kind.exists(rack_line) && !rack_err)
          plan_rack_snoop();
      end
      rack_expect = 0;
      if (wack !== wack_expect)
        fail($sformatf("ACE: wack is %b, expected %b", wack, wack_expect));
      wack_expect = 0;

      // read requests
      if (arvalid && arready) begin
        take_ar();
        ace_ar_out = ace_ar_out + 1;
      end
      arready <= chance(arready_pct);

      // read data
      if (rvalid && rready) begin
        fill_beats = fill_beats + 1;
        if (fill_first_t < 0)
          fill_first_t = now;
        fill_last_t = now;

        // count lines whose first beat is late or whose second beat is not next
        if (r_beat == 0) begin
          r_first_t = now;
          r_lines = r_lines + 1;
          if (now > r_cur.due)
            r_lines_late = r_lines_late + 1;
        end else if (r_first_t <= r_cur.due && now > r_first_t + 1) begin
          r_lines_late = r_lines_late + 1;
        end
        if (r_cur.make_unique || r_beat == 1) begin
          if (line_log)
            line_done_t.push_back(now);
          if (trace)
            $display("%0d ACE R last id %0d line %h resp %b", now, r_cur.id, {r_cur.line, 6'h0}, rresp);
          r_busy = 0;
          rack_expect = 1;
          rack_line = r_cur.line;
          rack_err = r_cur.err;
          if (r_cur.pass_dirty)
            mem_write(r_cur.line, ~r_line ^ {16{32'hdead_beef}});
        end else begin
          // ACE allows idle cycles between the beats of a burst
          r_beat = 1;
          r_gap = chance(r_gap_pct) ? rnd_range(1, r_gap_max) : 0;
          if (r_gap == 0)
            drive_r_beat();
          else
            rvalid <= 0;
        end
      end else if (r_busy && r_gap > 0) begin
        r_gap = r_gap - 1;
        if (r_gap == 0)
          drive_r_beat();
      end
      if (!r_busy) begin
        int k;
        k = pick_r();
        if (k >= 0) begin
          r_cur = ar_open[k];
          ar_open.delete(k);
          r_busy = 1;
          r_beat = 0;
          r_line = r_cur.make_unique ? '0 : mem_line(r_cur.line);
          dir_set(r_cur.line, D_RWIN);
          drive_r_beat();
        end else begin
          rvalid <= 0;
        end
      end

      if (bvalid && bready) begin
        if (trace)
          $display("%0d ACE B id %0d line %h", now, b_cur.id, {b_cur.line, 6'h0});
        b_busy = 0;
        wack_expect = 1;
        if (dir_of(b_cur.line) == D_WB)
          dir_set(b_cur.line, D_NONE);
        ace_wb_out = ace_wb_out - 1;
      end
      ace_r_busy = r_busy;

      // write-backs
      if (awvalid && awready)
        take_aw();
      if (wvalid && wready) begin
        beat_t b;
        b.data = wdata;
        b.strb = wstrb;
        b.last = wlast;
        if (wstrb != '1)
          fail($sformatf("ACE W: wstrb %h is not all ones", wstrb));
        w_in.push_back(b);
      end
      match_wb();
      ace_aw_waiting = aw_open.size();
      awready <= chance(awready_pct);
      wready <= chance(wready_pct);

      if (!b_busy) begin
        int k;
        k = pick_b();
        if (k >= 0) begin
          b_cur = b_open[k];
          b_open.delete(k);
          b_busy = 1;
          bid <= b_cur.id;
          bresp <= b_err_line.exists(b_cur.line) ? 2'b10 : 2'b00;
          bvalid <= 1;
        end else begin
          bvalid <= 0;
        end
      end

      // snoop responses and data
      if (crvalid && crready)
        take_cr();
      if (cdvalid && cdready) begin
        beat_t c;
        c.data = cddata;
        c.strb = '1;
        c.last = cdlast;
        cd_in.push_back(c);
      end
      match_cd();
      while (sn_open.size() > 0 && sn_open[0].cr_done && (!sn_open[0].cr[0] || sn_open[0].cd_got == 2))
        finish_snoop(sn_open.pop_front());
      if (sn_open.size() == 0 && cd_in.size() > 0) begin
        fail("ACE CD: data beat with no snoop that transfers data");
        cd_in.delete();
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < sn_open.size(); i++)
        if (!snoop_is_dvm(sn_open[i].s.snoop))
          sn_open[i].mask = sn_open[i].mask | (1 << dir_of(sn_open[i].s.addr[39:6]));
      if (sn_open.size() > 0 && now - sn_open[0].t_ac > SNOOP_TIMEOUT && !snoop_late_reported) begin
        fail($sformatf("ACE: snoop %b of line %h not answered after %0d cycles", sn_open[0].s.snoop,
                       sn_open[0].s.addr, SNOOP_TIMEOUT));
        snoop_late_reported = 1;
      end
      crready <= chance(crready_pct);
      cdready <= chance(cdready_pct);

      // snoop requests
      while (rack_snoop_due.size() > 0 && rack_snoop_due[0] <= now) begin
        snoop_q.push_front(rack_snoop_q.pop_front());
        void'(rack_snoop_due.pop_front());
      end
      if (acvalid && acready) begin
        sn_rec_t r;
        if (sn_open.size() > 0)
          fail($sformatf("ACE AC: snoop of line %h taken while the snoop of line %h is not done (CR %0s, CD beats %0d)",
                         ac_cur.addr, sn_open[0].s.addr, sn_open[0].cr_done ? "done" : "not given",
                         sn_open[0].cd_got));
        r.s = ac_cur;
        r.t_ac = now;
        r.mask = snoop_is_dvm(ac_cur.snoop) ? 0 : (1 << dir_of(ac_cur.addr[39:6]));
        r.cr_done = 0;
        r.cr = '0;
        r.cd_got = 0;
        r.cd = '0;
        if (trace)
          $display("%0d ACE AC snoop %b line %h (state %0d)", now, ac_cur.snoop, ac_cur.addr, dir_of(ac_cur.addr[39:6]));
        sn_open.push_back(r);
        ac_busy = 0;
      end
      if (!ac_busy) begin
        if (snoop_q.size() > 0 && sn_open.size() < snoop_max_out
            && (snoop_is_dvm(snoop_q[0].snoop)
                || (dir_of(snoop_q[0].addr[39:6]) != D_RWIN && !snoop_open_on(snoop_q[0].addr[39:6])))) begin
          ac_cur = snoop_q.pop_front();
          ac_busy = 1;
          ace_snoop_out = ace_snoop_out + 1;
          acaddr <= ac_cur.addr;
          acsnoop <= ac_cur.snoop;
          acprot <= 3'd0;
          acvalid <= 1;
        end else begin
          acvalid <= 0;
        end
      end
      open_start[4] = sn_open.size() > 0 ? sn_open[0].t_ac : NEVER;
    end
  end

endmodule
