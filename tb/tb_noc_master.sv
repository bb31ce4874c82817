// NoC port master and response checker
`timescale 1ns/1ps

module tb_noc_master #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic [5:0]   awid,
  output logic [39:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic         awlock,
  output logic [3:0]   awcache,
  output logic [2:0]   awprot,
  output logic [3:0]   awqos,
  output logic         awvalid,
  input  logic         awready,
  output logic [127:0] wdata,
  output logic [15:0]  wstrb,
  output logic         wlast,
  output logic         wvalid,
  input  logic         wready,
  input  logic [5:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  output logic         bready,
  output logic [5:0]   arid,
  output logic [39:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic         arlock,
  output logic [3:0]   arcache,
  output logic [2:0]   arprot,
  output logic [3:0]   arqos,
  output logic         arvalid,
  input  logic         arready,
  input  logic [5:0]   rid,
  input  logic [127:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         rvalid,
  output logic         rready
);

  import bernau_ioc_model_pkg::*;
  import bernau_ioc_tb_pkg::*;

  typedef struct {
    burst_t b;
    longint t_start;
    int     beat;
  } open_t;

  open_t rd_open [$];
  bit [511:0] piece_seen = '0;
  bit [63:0] piece_valid = '0;
  open_t wr_open [$];
  wbeat_t w_cur;
  wburst_t w_burst;
  int w_index = -1;
  burst_t burst_cur;
  burst_t aw_hold;
  open_t o;
  bit was_in_reset = 1;
  bit r_stall = 0;
  bit b_stall = 0;
  logic [127:0] r_prev_data = '0;
  logic [5:0] r_prev_id = '0;
  logic [1:0] r_prev_resp = '0;
  logic r_prev_last = 0;
  logic [5:0] b_prev_id = '0;
  logic [1:0] b_prev_resp = '0;

  bit trace = 0;

  initial begin
    trace = $test$plusargs("trace");
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = 3'd4;
    awburst = 2'b01;
    awlock = 0;
    awcache = '0;
    awprot = '0;
    awqos = '0;
    awvalid = 0;
    wdata = '0;
    wstrb = '0;
    wlast = 0;
    wvalid = 0;
    bready = 0;
    arid = '0;
    araddr = '0;
    arlen = '0;
    arsize = 3'd4;
    arburst = 2'b01;
    arlock = 0;
    arcache = '0;
    arprot = '0;
    arqos = '0;
    arvalid = 0;
    rready = 0;
  end

  function automatic string name();
    return $sformatf("port %0d", PORT);
  endfunction

  // Check one R beat against its request
  function automatic void check_r();
    bit [39:0] a;
    bit [1:0] want;
    if (rd_open.size() == 0) begin
      fail($sformatf("%s: R beat with no read outstanding (rid %0d)", name(), rid));
      return;
    end
    o = rd_open[0];
    if (rid != o.b.id)
      fail($sformatf("%s: R beat has rid %0d, oldest read has id %0d (tag %0d)", name(), rid,
                     o.b.id, o.b.tag));
    if (rlast != (o.beat == int'(o.b.len)))
      fail($sformatf("%s: rlast %0d on beat %0d of %0d (tag %0d)", name(), rlast, o.beat,
                     o.b.len + 1, o.b.tag));
    a = o.b.addr + 40'(o.beat * 16);
    want = o.b.resp;
    if (want == 2'b00 && line_error(a))
      want = 2'b10;
    if (rresp != want)
      fail($sformatf("%s: rresp %0d, expected %0d, address %h (tag %0d)", name(), rresp, want, a,
                     o.b.tag));
    if (o.b.resp != 2'b00) begin
      if (rdata != '0)
        fail($sformatf("%s: unsupported read returns data %h", name(), rdata));
    end else if (want == 2'b00) begin
      void'(check_beat(a[39:4], rdata, o.t_start, now, $sformatf("%s read", name())));
      piece_seen[a[5:4]*128 +: 128] = rdata;
      piece_valid[a[5:4]*16 +: 16] = '1;
      if (a[5:4] == 2'd3 || o.beat == int'(o.b.len)) begin
        void'(check_piece(a[39:6], piece_seen, piece_valid, o.t_start, now, $sformatf("%s read", name())));
        piece_valid = '0;
      end
    end
    if (keep_data.exists(o.b.tag))
      kept_data[o.b.tag].push_back(rdata);
    if (o.beat == 0) begin
      first_t[o.b.tag] = now;
    end
    r_beats[PORT] = r_beats[PORT] + 1;
    if (o.beat == int'(o.b.len) || rlast) begin
      if (trace)
        $display("%0d port %0d R done tag %0d address %h", now, PORT, o.b.tag, o.b.addr);
      done_t[o.b.tag] = now;
      rd_done[PORT] = rd_done[PORT] + 1;
      void'(rd_open.pop_front());
    end else begin
      rd_open[0].beat = o.beat + 1;
    end
  endfunction

  function automatic void check_b();
    if (wr_open.size() == 0) begin
      fail($sformatf("%s: B with no write outstanding (bid %0d)", name(), bid));
      return;
    end
    o = wr_open[0];
    if (bid != o.b.id)
      fail($sformatf("%s: B has bid %0d, oldest write has id %0d (tag %0d)", name(), bid, o.b.id,
                     o.b.tag));
    if (bresp != o.b.resp)
      fail($sformatf("%s: bresp %0d, expected %0d, address %h (tag %0d)", name(), bresp, o.b.resp,
                     o.b.addr, o.b.tag));
    noc_visible(PORT, o.b.last_seq);
    if (trace)
      $display("%0d port %0d B tag %0d address %h resp %0d", now, PORT, o.b.tag, o.b.addr, bresp);
    done_t[o.b.tag] = now;
    wr_done[PORT] = wr_done[PORT] + 1;
    void'(wr_open.pop_front());
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // drop everything in flight: the interface resets with the core
      if (!was_in_reset) begin
        ar_q[PORT].delete();
        aw_q[PORT].delete();
        w_q[PORT].delete();
        w_index = -1;
        rd_open.delete();
        wr_open.delete();
        rd_done[PORT] = rd_issued[PORT];
        wr_done[PORT] = wr_issued[PORT];
      end
      was_in_reset = 1;
      awvalid <= 0;
      wvalid <= 0;
      arvalid <= 0;
      rready <= 0;
      bready <= 0;
      r_stall = 0;
      b_stall = 0;
      open_start[PORT] = NEVER;
      noc_r_mid[PORT] = 0;
      piece_valid = '0;
    end else begin
      was_in_reset = 0;

      // responses
      if (rvalid && rready)
        check_r();
      if (bvalid && bready)
        check_b();

      // outputs of the block must hold while stalled
      if (r_stall && !rvalid)
        fail($sformatf("%s: rvalid dropped without a handshake", name()));
      else if (r_stall && (rdata != r_prev_data || rid != r_prev_id || rresp != r_prev_resp
                           || rlast != r_prev_last))
        fail($sformatf("%s: R changed while stalled", name()));
      if (b_stall && !bvalid)
        fail($sformatf("%s: bvalid dropped without a handshake", name()));
      else if (b_stall && (bid != b_prev_id || bresp != b_prev_resp))
        fail($sformatf("%s: B changed while stalled", name()));
      r_stall = rvalid && !rready;
      b_stall = bvalid && !bready;
      r_prev_data = rdata;
      r_prev_id = rid;
      r_prev_resp = rresp;
      r_prev_last = rlast;
      b_prev_id = bid;
      b_prev_resp = bresp;

      // read addresses
      if (arvalid && arready) begin
        o.b = burst_cur;
        o.t_start = now;
        o.beat = 0;
        rd_open.push_back(o);
        start_t[burst_cur.tag] = now;
        if (trace)
          $display("%0d port %0d AR tag %0d address %h beats %0d", now, PORT, burst_cur.tag, burst_cur.addr, burst_cur.len + 1);
      end
      if (!arvalid || arready) begin
        if (ar_q[PORT].size() > 0 && rd_open.size() + 1 <= max_rd_out[PORT] && chance(valid_pct[PORT])) begin
          burst_cur = ar_q[PORT].pop_front();
          arid <= burst_cur.id;
          araddr <= burst_cur.addr;
          arlen <= burst_cur.len;
          arsize <= burst_cur.size;
          arburst <= burst_cur.burst;
          arlock <= burst_cur.lock;
          arvalid <= 1;
        end else begin
          arvalid <= 0;
        end
      end

      // write addresses
      if (awvalid && awready) begin
        o.b = aw_hold;
        o.t_start = now;
        o.beat = 0;
        wr_open.push_back(o);
        start_t[aw_hold.tag] = now;
        if (trace)
          $display("%0d port %0d AW tag %0d address %h beats %0d", now, PORT, aw_hold.tag, aw_hold.addr, aw_hold.len + 1);
      end
      if (!awvalid || awready) begin
        if (aw_q[PORT].size() > 0 && wr_open.size() + 1 <= max_wr_out[PORT] && chance(valid_pct[PORT])) begin
          aw_hold = aw_q[PORT].pop_front();
          awid <= aw_hold.id;
          awaddr <= aw_hold.addr;
          awlen <= aw_hold.len;
          awsize <= aw_hold.size;
          awburst <= aw_hold.burst;
          awlock <= aw_hold.lock;
          awvalid <= 1;
        end else begin
          awvalid <= 0;
        end
      end

      // write data, independent of AW as AXI requires
      if (wvalid && wready) begin
        if (w_cur.record)
          noc_write(PORT, w_cur.seq, w_cur.addr[39:4], w_cur.data, w_cur.strb, w_cur.piece);
        w_beats[PORT] = w_beats[PORT] + 1;
      end
      if (!wvalid || wready) begin
        if (w_index < 0 && w_q[PORT].size() > 0) begin
          w_burst = w_q[PORT].pop_front();
          w_index = 0;
        end
        if (w_index >= 0 && chance(valid_pct[PORT])) begin
          w_cur = make_beat(PORT, w_burst, w_index);
          w_index = (w_index + 1 < w_burst.beats) ? w_index + 1 : -1;
          wdata <= w_cur.data;
          wstrb <= w_cur.strb;
          wlast <= w_cur.last;
          wvalid <= 1;
        end else begin
          wvalid <= 0;
        end
      end

      rready <= !rready_hold[PORT] && chance(rready_pct[PORT]);
      bready <= chance(bready_pct[PORT]);
      open_start[PORT] = rd_open.size() > 0 ? rd_open[0].t_start : NEVER;
      noc_r_mid[PORT] = rd_open.size() > 0 && rd_open[0].beat > 0;
    end
  end

endmodule
