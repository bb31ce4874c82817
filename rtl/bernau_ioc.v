// BERNAU-IOC coherent I/O cache bridge

module bernau_ioc #(
    parameter TRACKER_ENTRIES = 12
) (
    input            clk,
    input            clk_reg,
    input            rst_n,
    input            rst_reg_n,
    input            scan_en,
    input            test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0]    scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0]    scan_out,

    // NoC port 0
    input  [5:0]     noc0_awid,
    input  [39:0]    noc0_awaddr,
    input  [7:0]     noc0_awlen,
    input  [2:0]     noc0_awsize,
    input  [1:0]     noc0_awburst,
    input            noc0_awlock,
    input  [3:0]     noc0_awcache,
    input  [2:0]     noc0_awprot,
    input  [3:0]     noc0_awqos,
    input            noc0_awvalid,
    output           noc0_awready,
    input  [127:0]   noc0_wdata,
    input  [15:0]    noc0_wstrb,
    input            noc0_wlast,
    input            noc0_wvalid,
    output           noc0_wready,
    output [5:0]     noc0_bid,
    output [1:0]     noc0_bresp,
    output           noc0_bvalid,
    input            noc0_bready,
    input  [5:0]     noc0_arid,
    input  [39:0]    noc0_araddr,
    input  [7:0]     noc0_arlen,
    input  [2:0]     noc0_arsize,
    input  [1:0]     noc0_arburst,
    input            noc0_arlock,
    input  [3:0]     noc0_arcache,
    input  [2:0]     noc0_arprot,
    input  [3:0]     noc0_arqos,
    input            noc0_arvalid,
    output           noc0_arready,
    output [5:0]     noc0_rid,
    output [127:0]   noc0_rdata,
    output [1:0]     noc0_rresp,
    output           noc0_rlast,
    output           noc0_rvalid,
    input            noc0_rready,

    // NoC port 1
    input  [5:0]     noc1_awid,
    input  [39:0]    noc1_awaddr,
    input  [7:0]     noc1_awlen,
    input  [2:0]     noc1_awsize,
    input  [1:0]     noc1_awburst,
    input            noc1_awlock,
    input  [3:0]     noc1_awcache,
    input  [2:0]     noc1_awprot,
    input  [3:0]     noc1_awqos,
    input            noc1_awvalid,
    output           noc1_awready,
    input  [127:0]   noc1_wdata,
    input  [15:0]    noc1_wstrb,
    input            noc1_wlast,
    input            noc1_wvalid,
    output           noc1_wready,
    output [5:0]     noc1_bid,
    output [1:0]     noc1_bresp,
    output           noc1_bvalid,
    input            noc1_bready,
    input  [5:0]     noc1_arid,
    input  [39:0]    noc1_araddr,
    input  [7:0]     noc1_arlen,
    input  [2:0]     noc1_arsize,
    input  [1:0]     noc1_arburst,
    input            noc1_arlock,
    input  [3:0]     noc1_arcache,
    input  [2:0]     noc1_arprot,
    input  [3:0]     noc1_arqos,
    input            noc1_arvalid,
    output           noc1_arready,
    output [5:0]     noc1_rid,
    output [127:0]   noc1_rdata,
    output [1:0]     noc1_rresp,
    output           noc1_rlast,
    output           noc1_rvalid,
    input            noc1_rready,

    // NoC port 2
    input  [5:0]     noc2_awid,
    input  [39:0]    noc2_awaddr,
    input  [7:0]     noc2_awlen,
    input  [2:0]     noc2_awsize,
    input  [1:0]     noc2_awburst,
    input            noc2_awlock,
    input  [3:0]     noc2_awcache,
    input  [2:0]     noc2_awprot,
    input  [3:0]     noc2_awqos,
    input            noc2_awvalid,
    output           noc2_awready,
    input  [127:0]   noc2_wdata,
    input  [15:0]    noc2_wstrb,
    input            noc2_wlast,
    input            noc2_wvalid,
    output           noc2_wready,
    output [5:0]     noc2_bid,
    output [1:0]     noc2_bresp,
    output           noc2_bvalid,
    input            noc2_bready,
    input  [5:0]     noc2_arid,
    input  [39:0]    noc2_araddr,
    input  [7:0]     noc2_arlen,
    input  [2:0]     noc2_arsize,
    input  [1:0]     noc2_arburst,
    input            noc2_arlock,
    input  [3:0]     noc2_arcache,
    input  [2:0]     noc2_arprot,
    input  [3:0]     noc2_arqos,
    input            noc2_arvalid,
    output           noc2_arready,
    output [5:0]     noc2_rid,
    output [127:0]   noc2_rdata,
    output [1:0]     noc2_rresp,
    output           noc2_rlast,
    output           noc2_rvalid,
    input            noc2_rready,

    // NoC port 3
    input  [5:0]     noc3_awid,
    input  [39:0]    noc3_awaddr,
    input  [7:0]     noc3_awlen,
    input  [2:0]     noc3_awsize,
    input  [1:0]     noc3_awburst,
    input            noc3_awlock,
    input  [3:0]     noc3_awcache,
    input  [2:0]     noc3_awprot,
    input  [3:0]     noc3_awqos,
    input            noc3_awvalid,
    output           noc3_awready,
    input  [127:0]   noc3_wdata,
    input  [15:0]    noc3_wstrb,
    input            noc3_wlast,
    input            noc3_wvalid,
    output           noc3_wready,
    output [5:0]     noc3_bid,
    output [1:0]     noc3_bresp,
    output           noc3_bvalid,
    input            noc3_bready,
    input  [5:0]     noc3_arid,
    input  [39:0]    noc3_araddr,
    input  [7:0]     noc3_arlen,
    input  [2:0]     noc3_arsize,
    input  [1:0]     noc3_arburst,
    input            noc3_arlock,
    input  [3:0]     noc3_arcache,
    input  [2:0]     noc3_arprot,
    input  [3:0]     noc3_arqos,
    input            noc3_arvalid,
    output           noc3_arready,
    output [5:0]     noc3_rid,
    output [127:0]   noc3_rdata,
    output [1:0]     noc3_rresp,
    output           noc3_rlast,
    output           noc3_rvalid,
    input            noc3_rready,

    // ACE master
    output [4:0]     ace_arid,
    output [39:0]    ace_araddr,
    output [7:0]     ace_arlen,
    output [2:0]     ace_arsize,
    output [1:0]     ace_arburst,
    output           ace_arlock,
    output [3:0]     ace_arcache,
    output [2:0]     ace_arprot,
    output [3:0]     ace_arqos,
    output [1:0]     ace_ardomain,
    output [3:0]     ace_arsnoop,
    output [1:0]     ace_arbar,
    output           ace_arvalid,
    input            ace_arready,
    input  [4:0]     ace_rid,
    input  [255:0]   ace_rdata,
    input  [3:0]     ace_rresp,
    input            ace_rlast,
    input            ace_rvalid,
    output           ace_rready,
    output           ace_rack,
    output [4:0]     ace_awid,
    output [39:0]    ace_awaddr,
    output [7:0]     ace_awlen,
    output [2:0]     ace_awsize,
    output [1:0]     ace_awburst,
    output           ace_awlock,
    output [3:0]     ace_awcache,
    output [2:0]     ace_awprot,
    output [3:0]     ace_awqos,
    output [1:0]     ace_awdomain,
    output [2:0]     ace_awsnoop,
    output [1:0]     ace_awbar,
    output           ace_awvalid,
    input            ace_awready,
    output [255:0]   ace_wdata,
    output [31:0]    ace_wstrb,
    output           ace_wlast,
    output           ace_wvalid,
    input            ace_wready,
    input  [4:0]     ace_bid,
    input  [1:0]     ace_bresp,
    input            ace_bvalid,
    output           ace_bready,
    output           ace_wack,
    input  [39:0]    ace_acaddr,
    input  [3:0]     ace_acsnoop,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [2:0]     ace_acprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input            ace_acvalid,
    output           ace_acready,
    output [4:0]     ace_crresp,
    output           ace_crvalid,
    input            ace_crready,
    output [255:0]   ace_cddata,
    output           ace_cdlast,
    output           ace_cdvalid,
    input            ace_cdready,

    // register port
    input  [11:0]    csr_awaddr,
    input            csr_awvalid,
    output           csr_awready,
    input  [31:0]    csr_wdata,
    input  [3:0]     csr_wstrb,
    input            csr_wvalid,
    output           csr_wready,
    output [1:0]     csr_bresp,
    output           csr_bvalid,
    input            csr_bready,
    input  [11:0]    csr_araddr,
    input            csr_arvalid,
    output           csr_arready,
    output [31:0]    csr_rdata,
    output [1:0]     csr_rresp,
    output           csr_rvalid,
    input            csr_rready,
    output           csr_irq
);

    localparam ENTRIES = TRACKER_ENTRIES + 1;

    // scan chains are stitched by the flow
    assign scan_out = 16'd0;

    // resets
    wire rst;
    wire rst_synced;
    wire rst_reg;
    wire rst_reg_synced;

    ioc_reset_sync u_rst_core (
        .clk         (clk),
        .rst_async_n (rst_n),
        .test_mode   (test_mode),
        .rst         (rst),
        .rst_synced  (rst_synced)
    );

    ioc_reset_sync u_rst_reg (
        .clk         (clk_reg),
        .rst_async_n (rst_reg_n),
        .test_mode   (test_mode),
        .rst         (rst_reg),
        .rst_synced  (rst_reg_synced)
    );

    // ready and valid pins, low while the logic behind them is reset
    // Each pin register is cleared by the reset only at its first edge, so the pins are also gated
    // with the synchronized reset: a transfer at that edge would otherwise be taken and then
    // dropped by the reset.
    wire noc0_arready_q;
    wire noc0_awready_q;
    wire noc0_wready_q;
    wire noc0_rvalid_q;
    wire noc0_bvalid_q;
    wire noc1_arready_q;
    wire noc1_awready_q;
    wire noc1_wready_q;
    wire noc1_rvalid_q;
    wire noc1_bvalid_q;
    wire noc2_arready_q;
    wire noc2_awready_q;
    wire noc2_wready_q;
    wire noc2_rvalid_q;
    wire noc2_bvalid_q;
    wire noc3_arready_q;
    wire noc3_awready_q;
    wire noc3_wready_q;
    wire noc3_rvalid_q;
    wire noc3_bvalid_q;
    wire ace_arvalid_q;
    wire ace_rready_q;
    wire ace_rack_q;
    wire ace_awvalid_q;
    wire ace_wvalid_q;
    wire ace_bready_q;
    wire ace_wack_q;
    wire ace_acready_q;
    wire ace_crvalid_q;
    wire ace_cdvalid_q;
    wire csr_awready_q;
    wire csr_wready_q;
    wire csr_arready_q;
    wire csr_bvalid_q;
    wire csr_rvalid_q;

    assign noc0_arready = noc0_arready_q & ~rst_synced;
    assign noc0_awready = noc0_awready_q & ~rst_synced;
    assign noc0_wready = noc0_wready_q & ~rst_synced;
    assign noc0_rvalid = noc0_rvalid_q & ~rst_synced;
    assign noc0_bvalid = noc0_bvalid_q & ~rst_synced;
    assign noc1_arready = noc1_arready_q & ~rst_synced;
    assign noc1_awready = noc1_awready_q & ~rst_synced;
    assign noc1_wready = noc1_wready_q & ~rst_synced;
    assign noc1_rvalid = noc1_rvalid_q & ~rst_synced;
    assign noc1_bvalid = noc1_bvalid_q & ~rst_synced;
    assign noc2_arready = noc2_arready_q & ~rst_synced;
    assign noc2_awready = noc2_awready_q & ~rst_synced;
    assign noc2_wready = noc2_wready_q & ~rst_synced;
    assign noc2_rvalid = noc2_rvalid_q & ~rst_synced;
    assign noc2_bvalid = noc2_bvalid_q & ~rst_synced;
    assign noc3_arready = noc3_arready_q & ~rst_synced;
    assign noc3_awready = noc3_awready_q & ~rst_synced;
    assign noc3_wready = noc3_wready_q & ~rst_synced;
    assign noc3_rvalid = noc3_rvalid_q & ~rst_synced;
    assign noc3_bvalid = noc3_bvalid_q & ~rst_synced;
    assign ace_arvalid = ace_arvalid_q & ~rst_synced;
    assign ace_rready = ace_rready_q & ~rst_synced;
    assign ace_rack = ace_rack_q & ~rst_synced;
    assign ace_awvalid = ace_awvalid_q & ~rst_synced;
    assign ace_wvalid = ace_wvalid_q & ~rst_synced;
    assign ace_bready = ace_bready_q & ~rst_synced;
    assign ace_wack = ace_wack_q & ~rst_synced;
    assign ace_acready = ace_acready_q & ~rst_synced;
    assign ace_crvalid = ace_crvalid_q & ~rst_synced;
    assign ace_cdvalid = ace_cdvalid_q & ~rst_synced;
    assign csr_awready = csr_awready_q & ~rst_reg_synced;
    assign csr_wready = csr_wready_q & ~rst_reg_synced;
    assign csr_arready = csr_arready_q & ~rst_reg_synced;
    assign csr_bvalid = csr_bvalid_q & ~rst_reg_synced;
    assign csr_rvalid = csr_rvalid_q & ~rst_reg_synced;

    // port to crossbar streams
    wire [3:0]       p_req_valid;
    wire [3:0]       p_req_ready;
    wire [7:0]       p_req_bank;
    wire [3:0]       p_req_write;
    wire [3:0]       p_req_first;
    wire [3:0]       p_req_last;
    wire [143:0]     p_req_addr;
    wire [511:0]     p_req_wdata;
    wire [63:0]      p_req_wstrb;
    wire [3:0]       p_req_full_line;
    wire [11:0]      p_req_slot;

    // crossbar to bank streams
    wire [3:0]       b_req_valid;
    wire [3:0]       b_req_ready;
    wire [7:0]       b_req_port;
    wire [3:0]       b_req_write;
    wire [3:0]       b_req_first;
    wire [3:0]       b_req_last;
    wire [143:0]     b_req_addr;
    wire [511:0]     b_req_wdata;
    wire [63:0]      b_req_wstrb;
    wire [3:0]       b_req_full_line;
    wire [11:0]      b_req_slot;

    // bank outcomes and hit data
    wire [3:0]       out_valid;
    wire [7:0]       out_port;
    wire [3:0]       out_write;
    wire [7:0]       out_result;
    wire [19:0]      out_entry;
    wire [3:0]       b_rsp_valid;
    wire [7:0]       b_rsp_port;
    wire [11:0]      b_rsp_slot;
    wire [511:0]     b_rsp_data;
    wire [3:0]       p_rsp_valid;
    wire [11:0]      p_rsp_slot;
    wire [511:0]     p_rsp_data;

    // tracker and ports
    wire [3:0]       commit_valid;
    wire [3:0]       commit_error;
    wire [ENTRIES-1:0] entry_filled;
    wire [3:0]       miss_rd_valid;
    wire [19:0]      miss_rd_entry;
    wire [7:0]       miss_rd_beat;
    wire [511:0]     miss_rd_data;
    wire [3:0]       miss_rd_error;
    wire [3:0]       miss_release;
    wire [19:0]      miss_release_entry;

    // tracker and banks
    wire [3:0]       bank_ready;
    wire             core_ready = &bank_ready;
    wire [3:0]       offer_valid;
    wire [19:0]      offer_entry;
    wire [3:0]       reserve_offer;
    wire [3:0]       port_write_busy;
    wire [3:0]       wb_free;
    wire [3:0]       snoop_active;
    wire [5:0]       snoop_set;
    wire [3:0]       entry_wanted;
    wire [3:0]       entry_wake;
    wire [3:0]       alloc_valid;
    wire [3:0]       alloc_reserve;
    wire [19:0]      alloc_entry;
    wire [135:0]     alloc_addr;
    wire [7:0]       alloc_way;
    wire [7:0]       alloc_port;
    wire [3:0]       alloc_write;
    wire [3:0]       alloc_full_line;
    wire [3:0]       alloc_owned;
    wire [3:0]       alloc_dirty;
    wire [3:0]       evict_valid;
    wire [135:0]     evict_addr;
    wire [7:0]       evict_way;
    wire [3:0]       evict_flush;
    wire [3:0]       post_valid;
    wire [19:0]      post_entry;
    wire [7:0]       post_quarter;
    wire [3:0]       post_last;
    wire [511:0]     post_data;
    wire [63:0]      post_strobe;
    wire [3:0]       cmd_valid;
    wire [2:0]       cmd_type;
    wire [4:0]       cmd_entry;
    wire [5:0]       cmd_set;
    wire [1:0]       cmd_way;
    wire [25:0]      cmd_tag;
    wire             cmd_dirty;
    wire             cmd_release;
    wire             cmd_invalidate;
    wire             cmd_nodata;
    wire [255:0]     cmd_data;
    wire [31:0]      cmd_mask;
    wire [3:0]       cmd_accept;
    wire [3:0]       fill_coming;
    wire [3:0]       cmd_done;
    wire [19:0]      done_entry;
    wire [3:0]       snoop_done;
    wire [3:0]       snoop_hit;
    wire [3:0]       snoop_dirty;
    wire [3:0]       line_valid;
    wire [3:0]       line_half;
    wire [3:0]       line_for_snoop;
    wire [1023:0]    line_data;
    wire [3:0]       bank_flush_busy;

    // registers and the core
    wire             flush_start;
    wire             flush_busy;
    wire             flush_done;
    wire [3:0]       inject_parity;
    wire [3:0]       inject_hit;
    wire [3:0]       inject_victim;
    wire [3:0]       inject_parity_ack;
    wire [3:0]       inject_hit_ack;
    wire [3:0]       inject_victim_ack;
    wire [3:0]       err_valid;
    wire [7:0]       err_kind;
    wire [23:0]      err_set;
    wire [7:0]       err_way;
    wire [1:0]       bus_err_count;
    wire             ev_snoop;
    wire             ev_writeback;
    wire             ev_fill;
    wire [3:0]       ev_read_hit;
    wire [3:0]       ev_read_miss;
    wire [3:0]       ev_write_hit;
    wire [3:0]       ev_write_miss;
    wire [3:0]       ev_refused;

    // tracker and ACE master
    wire             ar_valid;
    wire             ar_ready;
    wire [4:0]       ar_id;
    wire [39:6]      ar_line;
    wire             ar_make_unique;
    wire             r_valid;
    wire             r_take;
    wire [4:0]       r_id;
    wire [255:0]     r_data;
    wire             r_error;
    wire             r_pass_dirty;
    wire             r_last;
    wire [31:0]      r_last_held;
    wire             aw_valid;
    wire             aw_ready;
    wire [1:0]       aw_buffer;
    wire [39:6]      aw_line;
    wire             w_valid;
    wire             w_ready;
    wire [255:0]     w_data;
    wire             w_last;
    wire             b_valid;
    wire [4:0]       b_id;
    wire             b_error;
    wire             ac_valid;
    wire [39:6]      ac_line;
    wire [3:0]       ac_snoop;
    wire             ac_done;
    wire             cr_valid;
    wire             cr_ready;
    wire [4:0]       cr_resp;
    wire             cd_valid;
    wire             cd_ready;
    wire [255:0]     cd_data;
    wire             cd_last;

    // NoC ports
    ioc_port #(
        .PORT            (0),
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_port0 (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .core_ready         (core_ready),
        .s_awid              (noc0_awid),
        .s_awaddr            (noc0_awaddr),
        .s_awlen             (noc0_awlen),
        .s_awsize            (noc0_awsize),
        .s_awburst           (noc0_awburst),
        .s_awlock            (noc0_awlock),
        .s_awcache           (noc0_awcache),
        .s_awprot            (noc0_awprot),
        .s_awqos             (noc0_awqos),
        .s_awvalid           (noc0_awvalid),
        .s_awready           (noc0_awready_q),
        .s_wdata             (noc0_wdata),
        .s_wstrb             (noc0_wstrb),
        .s_wlast             (noc0_wlast),
        .s_wvalid            (noc0_wvalid),
        .s_wready            (noc0_wready_q),
        .s_bid               (noc0_bid),
        .s_bresp             (noc0_bresp),
        .s_bvalid            (noc0_bvalid_q),
        .s_bready            (noc0_bready),
        .s_arid              (noc0_arid),
        .s_araddr            (noc0_araddr),
        .s_arlen             (noc0_arlen),
        .s_arsize            (noc0_arsize),
        .s_arburst           (noc0_arburst),
        .s_arlock            (noc0_arlock),
        .s_arcache           (noc0_arcache),
        .s_arprot            (noc0_arprot),
        .s_arqos             (noc0_arqos),
        .s_arvalid           (noc0_arvalid),
        .s_arready           (noc0_arready_q),
        .s_rid               (noc0_rid),
        .s_rdata             (noc0_rdata),
        .s_rresp             (noc0_rresp),
        .s_rlast             (noc0_rlast),
        .s_rvalid            (noc0_rvalid_q),
        .s_rready            (noc0_rready),
        .req_valid          (p_req_valid[0]),
        .req_ready          (p_req_ready[0]),
        .req_bank           (p_req_bank[1:0]),
        .req_write          (p_req_write[0]),
        .req_first          (p_req_first[0]),
        .req_last           (p_req_last[0]),
        .req_addr           (p_req_addr[35:0]),
        .req_wdata          (p_req_wdata[127:0]),
        .req_wstrb          (p_req_wstrb[15:0]),
        .req_full_line      (p_req_full_line[0]),
        .req_slot           (p_req_slot[2:0]),
        .out_valid          (out_valid),
        .out_port           (out_port),
        .out_write          (out_write),
        .out_result         (out_result),
        .out_entry          (out_entry),
        .entry_wake         (entry_wake),
        .commit_valid       (commit_valid[0]),
        .commit_error       (commit_error[0]),
        .entry_filled       (entry_filled),
        .miss_rd_valid      (miss_rd_valid[0]),
        .miss_rd_entry      (miss_rd_entry[4:0]),
        .miss_rd_beat       (miss_rd_beat[1:0]),
        .miss_rd_data       (miss_rd_data[127:0]),
        .miss_rd_error      (miss_rd_error[0]),
        .miss_release       (miss_release[0]),
        .miss_release_entry (miss_release_entry[4:0]),
        .rsp_valid          (p_rsp_valid[0]),
        .rsp_slot           (p_rsp_slot[2:0]),
        .rsp_data           (p_rsp_data[127:0])
    );

    ioc_port #(
        .PORT            (1),
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_port1 (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .core_ready         (core_ready),
        .s_awid              (noc1_awid),
        .s_awaddr            (noc1_awaddr),
        .s_awlen             (noc1_awlen),
        .s_awsize            (noc1_awsize),
        .s_awburst           (noc1_awburst),
        .s_awlock            (noc1_awlock),
        .s_awcache           (noc1_awcache),
        .s_awprot            (noc1_awprot),
        .s_awqos             (noc1_awqos),
        .s_awvalid           (noc1_awvalid),
        .s_awready           (noc1_awready_q),
        .s_wdata             (noc1_wdata),
        .s_wstrb             (noc1_wstrb),
        .s_wlast             (noc1_wlast),
        .s_wvalid            (noc1_wvalid),
        .s_wready            (noc1_wready_q),
        .s_bid               (noc1_bid),
        .s_bresp             (noc1_bresp),
        .s_bvalid            (noc1_bvalid_q),
        .s_bready            (noc1_bready),
        .s_arid              (noc1_arid),
        .s_araddr            (noc1_araddr),
        .s_arlen             (noc1_arlen),
        .s_arsize            (noc1_arsize),
        .s_arburst           (noc1_arburst),
        .s_arlock            (noc1_arlock),
        .s_arcache           (noc1_arcache),
        .s_arprot            (noc1_arprot),
        .s_arqos             (noc1_arqos),
        .s_arvalid           (noc1_arvalid),
        .s_arready           (noc1_arready_q),
        .s_rid               (noc1_rid),
        .s_rdata             (noc1_rdata),
        .s_rresp             (noc1_rresp),
        .s_rlast             (noc1_rlast),
        .s_rvalid            (noc1_rvalid_q),
        .s_rready            (noc1_rready),
        .req_valid          (p_req_valid[1]),
        .req_ready          (p_req_ready[1]),
        .req_bank           (p_req_bank[3:2]),
        .req_write          (p_req_write[1]),
        .req_first          (p_req_first[1]),
        .req_last           (p_req_last[1]),
        .req_addr           (p_req_addr[71:36]),
        .req_wdata          (p_req_wdata[255:128]),
        .req_wstrb          (p_req_wstrb[31:16]),
        .req_full_line      (p_req_full_line[1]),
        .req_slot           (p_req_slot[5:3]),
        .out_valid          (out_valid),
        .out_port           (out_port),
        .out_write          (out_write),
        .out_result         (out_result),
        .out_entry          (out_entry),
        .entry_wake         (entry_wake),
        .commit_valid       (commit_valid[1]),
        .commit_error       (commit_error[1]),
        .entry_filled       (entry_filled),
        .miss_rd_valid      (miss_rd_valid[1]),
        .miss_rd_entry      (miss_rd_entry[9:5]),
        .miss_rd_beat       (miss_rd_beat[3:2]),
        .miss_rd_data       (miss_rd_data[255:128]),
        .miss_rd_error      (miss_rd_error[1]),
        .miss_release       (miss_release[1]),
        .miss_release_entry (miss_release_entry[9:5]),
        .rsp_valid          (p_rsp_valid[1]),
        .rsp_slot           (p_rsp_slot[5:3]),
        .rsp_data           (p_rsp_data[255:128])
    );

    ioc_port #(
        .PORT            (2),
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_port2 (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .core_ready         (core_ready),
        .s_awid              (noc2_awid),
        .s_awaddr            (noc2_awaddr),
        .s_awlen             (noc2_awlen),
        .s_awsize            (noc2_awsize),
        .s_awburst           (noc2_awburst),
        .s_awlock            (noc2_awlock),
        .s_awcache           (noc2_awcache),
        .s_awprot            (noc2_awprot),
        .s_awqos             (noc2_awqos),
        .s_awvalid           (noc2_awvalid),
        .s_awready           (noc2_awready_q),
        .s_wdata             (noc2_wdata),
        .s_wstrb             (noc2_wstrb),
        .s_wlast             (noc2_wlast),
        .s_wvalid            (noc2_wvalid),
        .s_wready            (noc2_wready_q),
        .s_bid               (noc2_bid),
        .s_bresp             (noc2_bresp),
        .s_bvalid            (noc2_bvalid_q),
        .s_bready            (noc2_bready),
        .s_arid              (noc2_arid),
        .s_araddr            (noc2_araddr),
        .s_arlen             (noc2_arlen),
        .s_arsize            (noc2_arsize),
        .s_arburst           (noc2_arburst),
        .s_arlock            (noc2_arlock),
        .s_arcache           (noc2_arcache),
        .s_arprot            (noc2_arprot),
        .s_arqos             (noc2_arqos),
        .s_arvalid           (noc2_arvalid),
        .s_arready           (noc2_arready_q),
        .s_rid               (noc2_rid),
        .s_rdata             (noc2_rdata),
        .s_rresp             (noc2_rresp),
        .s_rlast             (noc2_rlast),
        .s_rvalid            (noc2_rvalid_q),
        .s_rready            (noc2_rready),
        .req_valid          (p_req_valid[2]),
        .req_ready          (p_req_ready[2]),
        .req_bank           (p_req_bank[5:4]),
        .req_write          (p_req_write[2]),
        .req_first          (p_req_first[2]),
        .req_last           (p_req_last[2]),
        .req_addr           (p_req_addr[107:72]),
        .req_wdata          (p_req_wdata[383:256]),
        .req_wstrb          (p_req_wstrb[47:32]),
        .req_full_line      (p_req_full_line[2]),
        .req_slot           (p_req_slot[8:6]),
        .out_valid          (out_valid),
        .out_port           (out_port),
        .out_write          (out_write),
        .out_result         (out_result),
        .out_entry          (out_entry),
        .entry_wake         (entry_wake),
        .commit_valid       (commit_valid[2]),
        .commit_error       (commit_error[2]),
        .entry_filled       (entry_filled),
        .miss_rd_valid      (miss_rd_valid[2]),
        .miss_rd_entry      (miss_rd_entry[14:10]),
        .miss_rd_beat       (miss_rd_beat[5:4]),
        .miss_rd_data       (miss_rd_data[383:256]),
        .miss_rd_error      (miss_rd_error[2]),
        .miss_release       (miss_release[2]),
        .miss_release_entry (miss_release_entry[14:10]),
        .rsp_valid          (p_rsp_valid[2]),
        .rsp_slot           (p_rsp_slot[8:6]),
        .rsp_data           (p_rsp_data[383:256])
    );

    ioc_port #(
        .PORT            (3),
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_port3 (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .core_ready         (core_ready),
        .s_awid              (noc3_awid),
        .s_awaddr            (noc3_awaddr),
        .s_awlen             (noc3_awlen),
        .s_awsize            (noc3_awsize),
        .s_awburst           (noc3_awburst),
        .s_awlock            (noc3_awlock),
        .s_awcache           (noc3_awcache),
        .s_awprot            (noc3_awprot),
        .s_awqos             (noc3_awqos),
        .s_awvalid           (noc3_awvalid),
        .s_awready           (noc3_awready_q),
        .s_wdata             (noc3_wdata),
        .s_wstrb             (noc3_wstrb),
        .s_wlast             (noc3_wlast),
        .s_wvalid            (noc3_wvalid),
        .s_wready            (noc3_wready_q),
        .s_bid               (noc3_bid),
        .s_bresp             (noc3_bresp),
        .s_bvalid            (noc3_bvalid_q),
        .s_bready            (noc3_bready),
        .s_arid              (noc3_arid),
        .s_araddr            (noc3_araddr),
        .s_arlen             (noc3_arlen),
        .s_arsize            (noc3_arsize),
        .s_arburst           (noc3_arburst),
        .s_arlock            (noc3_arlock),
        .s_arcache           (noc3_arcache),
        .s_arprot            (noc3_arprot),
        .s_arqos             (noc3_arqos),
        .s_arvalid           (noc3_arvalid),
        .s_arready           (noc3_arready_q),
        .s_rid               (noc3_rid),
        .s_rdata             (noc3_rdata),
        .s_rresp             (noc3_rresp),
        .s_rlast             (noc3_rlast),
        .s_rvalid            (noc3_rvalid_q),
        .s_rready            (noc3_rready),
        .req_valid          (p_req_valid[3]),
        .req_ready          (p_req_ready[3]),
        .req_bank           (p_req_bank[7:6]),
        .req_write          (p_req_write[3]),
        .req_first          (p_req_first[3]),
        .req_last           (p_req_last[3]),
        .req_addr           (p_req_addr[143:108]),
        .req_wdata          (p_req_wdata[511:384]),
        .req_wstrb          (p_req_wstrb[63:48]),
        .req_full_line      (p_req_full_line[3]),
        .req_slot           (p_req_slot[11:9]),
        .out_valid          (out_valid),
        .out_port           (out_port),
        .out_write          (out_write),
        .out_result         (out_result),
        .out_entry          (out_entry),
        .entry_wake         (entry_wake),
        .commit_valid       (commit_valid[3]),
        .commit_error       (commit_error[3]),
        .entry_filled       (entry_filled),
        .miss_rd_valid      (miss_rd_valid[3]),
        .miss_rd_entry      (miss_rd_entry[19:15]),
        .miss_rd_beat       (miss_rd_beat[7:6]),
        .miss_rd_data       (miss_rd_data[511:384]),
        .miss_rd_error      (miss_rd_error[3]),
        .miss_release       (miss_release[3]),
        .miss_release_entry (miss_release_entry[19:15]),
        .rsp_valid          (p_rsp_valid[3]),
        .rsp_slot           (p_rsp_slot[11:9]),
        .rsp_data           (p_rsp_data[511:384])
    );

    // request crossbar
    ioc_req_xbar u_req_xbar (
        .clk             (clk),
        .rst             (rst),
        .p_req_valid     (p_req_valid),
        .p_req_ready     (p_req_ready),
        .p_req_bank      (p_req_bank),
        .p_req_write     (p_req_write),
        .p_req_first     (p_req_first),
        .p_req_last      (p_req_last),
        .p_req_addr      (p_req_addr),
        .p_req_wdata     (p_req_wdata),
        .p_req_wstrb     (p_req_wstrb),
        .p_req_full_line (p_req_full_line),
        .p_req_slot      (p_req_slot),
        .b_req_valid     (b_req_valid),
        .b_req_port      (b_req_port),
        .b_req_write     (b_req_write),
        .b_req_first     (b_req_first),
        .b_req_last      (b_req_last),
        .b_req_addr      (b_req_addr),
        .b_req_wdata     (b_req_wdata),
        .b_req_wstrb     (b_req_wstrb),
        .b_req_full_line (b_req_full_line),
        .b_req_slot      (b_req_slot),
        .b_req_ready     (b_req_ready)
    );

    // response crossbar
    ioc_rsp_xbar u_rsp_xbar (
        .b_rsp_valid (b_rsp_valid),
        .b_rsp_port  (b_rsp_port),
        .b_rsp_slot  (b_rsp_slot),
        .b_rsp_data  (b_rsp_data),
        .p_rsp_valid (p_rsp_valid),
        .p_rsp_slot  (p_rsp_slot),
        .p_rsp_data  (p_rsp_data)
    );

    // bank 0
    ioc_bank #(
        .BANK    (0),
        .ENTRIES (ENTRIES)
    ) u_bank0 (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .ready             (bank_ready[0]),
        .req_valid         (b_req_valid[0]),
        .req_ready         (b_req_ready[0]),
        .req_port          (b_req_port[1:0]),
        .req_write         (b_req_write[0]),
        .req_first         (b_req_first[0]),
        .req_last          (b_req_last[0]),
        .req_addr          (b_req_addr[35:0]),
        .req_wdata         (b_req_wdata[127:0]),
        .req_wstrb         (b_req_wstrb[15:0]),
        .req_full_line     (b_req_full_line[0]),
        .req_slot          (b_req_slot[2:0]),
        .out_valid         (out_valid[0]),
        .out_port          (out_port[1:0]),
        .out_write         (out_write[0]),
        .out_result        (out_result[1:0]),
        .out_entry         (out_entry[4:0]),
        .rsp_valid         (b_rsp_valid[0]),
        .rsp_port          (b_rsp_port[1:0]),
        .rsp_slot          (b_rsp_slot[2:0]),
        .rsp_data          (b_rsp_data[127:0]),
        .offer_valid       (offer_valid[0]),
        .offer_entry       (offer_entry[4:0]),
        .reserve_offer     (reserve_offer[0]),
        .port_write_busy   (port_write_busy),
        .wb_free           (wb_free[0]),
        .snoop_active      (snoop_active[0]),
        .snoop_set         (snoop_set),
        .entry_wanted      (entry_wanted[0]),
        .alloc_valid       (alloc_valid[0]),
        .alloc_reserve     (alloc_reserve[0]),
        .alloc_entry       (alloc_entry[4:0]),
        .alloc_addr        (alloc_addr[33:0]),
        .alloc_way         (alloc_way[1:0]),
        .alloc_port        (alloc_port[1:0]),
        .alloc_write       (alloc_write[0]),
        .alloc_full_line   (alloc_full_line[0]),
        .alloc_owned       (alloc_owned[0]),
        .alloc_dirty       (alloc_dirty[0]),
        .evict_valid       (evict_valid[0]),
        .evict_addr        (evict_addr[33:0]),
        .evict_way         (evict_way[1:0]),
        .evict_flush       (evict_flush[0]),
        .post_valid        (post_valid[0]),
        .post_entry        (post_entry[4:0]),
        .post_quarter      (post_quarter[1:0]),
        .post_last         (post_last[0]),
        .post_data         (post_data[127:0]),
        .post_strobe       (post_strobe[15:0]),
        .cmd_valid         (cmd_valid[0]),
        .fill_coming       (fill_coming[0]),
        .cmd_accept        (cmd_accept[0]),
        .cmd_type          (cmd_type),
        .cmd_entry         (cmd_entry),
        .cmd_set           (cmd_set),
        .cmd_way           (cmd_way),
        .cmd_tag           (cmd_tag),
        .cmd_dirty         (cmd_dirty),
        .cmd_release       (cmd_release),
        .cmd_invalidate    (cmd_invalidate),
        .cmd_nodata        (cmd_nodata),
        .cmd_data          (cmd_data),
        .cmd_mask          (cmd_mask),
        .cmd_done          (cmd_done[0]),
        .done_entry        (done_entry[4:0]),
        .snoop_done        (snoop_done[0]),
        .snoop_hit         (snoop_hit[0]),
        .snoop_dirty       (snoop_dirty[0]),
        .line_valid        (line_valid[0]),
        .line_half         (line_half[0]),
        .line_for_snoop    (line_for_snoop[0]),
        .line_data         (line_data[255:0]),
        .flush_start       (flush_start),
        .flush_busy        (bank_flush_busy[0]),
        .inject_parity     (inject_parity[0]),
        .inject_hit        (inject_hit[0]),
        .inject_victim     (inject_victim[0]),
        .inject_parity_ack (inject_parity_ack[0]),
        .inject_hit_ack    (inject_hit_ack[0]),
        .inject_victim_ack (inject_victim_ack[0]),
        .err_valid         (err_valid[0]),
        .err_kind          (err_kind[1:0]),
        .err_set           (err_set[5:0]),
        .err_way           (err_way[1:0])
    );

    // bank 1
    ioc_bank #(
        .BANK    (1),
        .ENTRIES (ENTRIES)
    ) u_bank1 (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .ready             (bank_ready[1]),
        .req_valid         (b_req_valid[1]),
        .req_ready         (b_req_ready[1]),
        .req_port          (b_req_port[3:2]),
        .req_write         (b_req_write[1]),
        .req_first         (b_req_first[1]),
        .req_last          (b_req_last[1]),
        .req_addr          (b_req_addr[71:36]),
        .req_wdata         (b_req_wdata[255:128]),
        .req_wstrb         (b_req_wstrb[31:16]),
        .req_full_line     (b_req_full_line[1]),
        .req_slot          (b_req_slot[5:3]),
        .out_valid         (out_valid[1]),
        .out_port          (out_port[3:2]),
        .out_write         (out_write[1]),
        .out_result        (out_result[3:2]),
        .out_entry         (out_entry[9:5]),
        .rsp_valid         (b_rsp_valid[1]),
        .rsp_port          (b_rsp_port[3:2]),
        .rsp_slot          (b_rsp_slot[5:3]),
        .rsp_data          (b_rsp_data[255:128]),
        .offer_valid       (offer_valid[1]),
        .offer_entry       (offer_entry[9:5]),
        .reserve_offer     (reserve_offer[1]),
        .port_write_busy   (port_write_busy),
        .wb_free           (wb_free[1]),
        .snoop_active      (snoop_active[1]),
        .snoop_set         (snoop_set),
        .entry_wanted      (entry_wanted[1]),
        .alloc_valid       (alloc_valid[1]),
        .alloc_reserve     (alloc_reserve[1]),
        .alloc_entry       (alloc_entry[9:5]),
        .alloc_addr        (alloc_addr[67:34]),
        .alloc_way         (alloc_way[3:2]),
        .alloc_port        (alloc_port[3:2]),
        .alloc_write       (alloc_write[1]),
        .alloc_full_line   (alloc_full_line[1]),
        .alloc_owned       (alloc_owned[1]),
        .alloc_dirty       (alloc_dirty[1]),
        .evict_valid       (evict_valid[1]),
        .evict_addr        (evict_addr[67:34]),
        .evict_way         (evict_way[3:2]),
        .evict_flush       (evict_flush[1]),
        .post_valid        (post_valid[1]),
        .post_entry        (post_entry[9:5]),
        .post_quarter      (post_quarter[3:2]),
        .post_last         (post_last[1]),
        .post_data         (post_data[255:128]),
        .post_strobe       (post_strobe[31:16]),
        .cmd_valid         (cmd_valid[1]),
        .fill_coming       (fill_coming[1]),
        .cmd_accept        (cmd_accept[1]),
        .cmd_type          (cmd_type),
        .cmd_entry         (cmd_entry),
        .cmd_set           (cmd_set),
        .cmd_way           (cmd_way),
        .cmd_tag           (cmd_tag),
        .cmd_dirty         (cmd_dirty),
        .cmd_release       (cmd_release),
        .cmd_invalidate    (cmd_invalidate),
        .cmd_nodata        (cmd_nodata),
        .cmd_data          (cmd_data),
        .cmd_mask          (cmd_mask),
        .cmd_done          (cmd_done[1]),
        .done_entry        (done_entry[9:5]),
        .snoop_done        (snoop_done[1]),
        .snoop_hit         (snoop_hit[1]),
        .snoop_dirty       (snoop_dirty[1]),
        .line_valid        (line_valid[1]),
        .line_half         (line_half[1]),
        .line_for_snoop    (line_for_snoop[1]),
        .line_data         (line_data[511:256]),
        .flush_start       (flush_start),
        .flush_busy        (bank_flush_busy[1]),
        .inject_parity     (inject_parity[1]),
        .inject_hit        (inject_hit[1]),
        .inject_victim     (inject_victim[1]),
        .inject_parity_ack (inject_parity_ack[1]),
        .inject_hit_ack    (inject_hit_ack[1]),
        .inject_victim_ack (inject_victim_ack[1]),
        .err_valid         (err_valid[1]),
        .err_kind          (err_kind[3:2]),
        .err_set           (err_set[11:6]),
        .err_way           (err_way[3:2])
    );

    // bank 2
    ioc_bank #(
        .BANK    (2),
        .ENTRIES (ENTRIES)
    ) u_bank2 (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .ready             (bank_ready[2]),
        .req_valid         (b_req_valid[2]),
        .req_ready         (b_req_ready[2]),
        .req_port          (b_req_port[5:4]),
        .req_write         (b_req_write[2]),
        .req_first         (b_req_first[2]),
        .req_last          (b_req_last[2]),
        .req_addr          (b_req_addr[107:72]),
        .req_wdata         (b_req_wdata[383:256]),
        .req_wstrb         (b_req_wstrb[47:32]),
        .req_full_line     (b_req_full_line[2]),
        .req_slot          (b_req_slot[8:6]),
        .out_valid         (out_valid[2]),
        .out_port          (out_port[5:4]),
        .out_write         (out_write[2]),
        .out_result        (out_result[5:4]),
        .out_entry         (out_entry[14:10]),
        .rsp_valid         (b_rsp_valid[2]),
        .rsp_port          (b_rsp_port[5:4]),
        .rsp_slot          (b_rsp_slot[8:6]),
        .rsp_data          (b_rsp_data[383:256]),
        .offer_valid       (offer_valid[2]),
        .offer_entry       (offer_entry[14:10]),
        .reserve_offer     (reserve_offer[2]),
        .port_write_busy   (port_write_busy),
        .wb_free           (wb_free[2]),
        .snoop_active      (snoop_active[2]),
        .snoop_set         (snoop_set),
        .entry_wanted      (entry_wanted[2]),
        .alloc_valid       (alloc_valid[2]),
        .alloc_reserve     (alloc_reserve[2]),
        .alloc_entry       (alloc_entry[14:10]),
        .alloc_addr        (alloc_addr[101:68]),
        .alloc_way         (alloc_way[5:4]),
        .alloc_port        (alloc_port[5:4]),
        .alloc_write       (alloc_write[2]),
        .alloc_full_line   (alloc_full_line[2]),
        .alloc_owned       (alloc_owned[2]),
        .alloc_dirty       (alloc_dirty[2]),
        .evict_valid       (evict_valid[2]),
        .evict_addr        (evict_addr[101:68]),
        .evict_way         (evict_way[5:4]),
        .evict_flush       (evict_flush[2]),
        .post_valid        (post_valid[2]),
        .post_entry        (post_entry[14:10]),
        .post_quarter      (post_quarter[5:4]),
        .post_last         (post_last[2]),
        .post_data         (post_data[383:256]),
        .post_strobe       (post_strobe[47:32]),
        .cmd_valid         (cmd_valid[2]),
        .fill_coming       (fill_coming[2]),
        .cmd_accept        (cmd_accept[2]),
        .cmd_type          (cmd_type),
        .cmd_entry         (cmd_entry),
        .cmd_set           (cmd_set),
        .cmd_way           (cmd_way),
        .cmd_tag           (cmd_tag),
        .cmd_dirty         (cmd_dirty),
        .cmd_release       (cmd_release),
        .cmd_invalidate    (cmd_invalidate),
        .cmd_nodata        (cmd_nodata),
        .cmd_data          (cmd_data),
        .cmd_mask          (cmd_mask),
        .cmd_done          (cmd_done[2]),
        .done_entry        (done_entry[14:10]),
        .snoop_done        (snoop_done[2]),
        .snoop_hit         (snoop_hit[2]),
        .snoop_dirty       (snoop_dirty[2]),
        .line_valid        (line_valid[2]),
        .line_half         (line_half[2]),
        .line_for_snoop    (line_for_snoop[2]),
        .line_data         (line_data[767:512]),
        .flush_start       (flush_start),
        .flush_busy        (bank_flush_busy[2]),
        .inject_parity     (inject_parity[2]),
        .inject_hit        (inject_hit[2]),
        .inject_victim     (inject_victim[2]),
        .inject_parity_ack (inject_parity_ack[2]),
        .inject_hit_ack    (inject_hit_ack[2]),
        .inject_victim_ack (inject_victim_ack[2]),
        .err_valid         (err_valid[2]),
        .err_kind          (err_kind[5:4]),
        .err_set           (err_set[17:12]),
        .err_way           (err_way[5:4])
    );

    // bank 3
    ioc_bank #(
        .BANK    (3),
        .ENTRIES (ENTRIES)
    ) u_bank3 (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .ready             (bank_ready[3]),
        .req_valid         (b_req_valid[3]),
        .req_ready         (b_req_ready[3]),
        .req_port          (b_req_port[7:6]),
        .req_write         (b_req_write[3]),
        .req_first         (b_req_first[3]),
        .req_last          (b_req_last[3]),
        .req_addr          (b_req_addr[143:108]),
        .req_wdata         (b_req_wdata[511:384]),
        .req_wstrb         (b_req_wstrb[63:48]),
        .req_full_line     (b_req_full_line[3]),
        .req_slot          (b_req_slot[11:9]),
        .out_valid         (out_valid[3]),
        .out_port          (out_port[7:6]),
        .out_write         (out_write[3]),
        .out_result        (out_result[7:6]),
        .out_entry         (out_entry[19:15]),
        .rsp_valid         (b_rsp_valid[3]),
        .rsp_port          (b_rsp_port[7:6]),
        .rsp_slot          (b_rsp_slot[11:9]),
        .rsp_data          (b_rsp_data[511:384]),
        .offer_valid       (offer_valid[3]),
        .offer_entry       (offer_entry[19:15]),
        .reserve_offer     (reserve_offer[3]),
        .port_write_busy   (port_write_busy),
        .wb_free           (wb_free[3]),
        .snoop_active      (snoop_active[3]),
        .snoop_set         (snoop_set),
        .entry_wanted      (entry_wanted[3]),
        .alloc_valid       (alloc_valid[3]),
        .alloc_reserve     (alloc_reserve[3]),
        .alloc_entry       (alloc_entry[19:15]),
        .alloc_addr        (alloc_addr[135:102]),
        .alloc_way         (alloc_way[7:6]),
        .alloc_port        (alloc_port[7:6]),
        .alloc_write       (alloc_write[3]),
        .alloc_full_line   (alloc_full_line[3]),
        .alloc_owned       (alloc_owned[3]),
        .alloc_dirty       (alloc_dirty[3]),
        .evict_valid       (evict_valid[3]),
        .evict_addr        (evict_addr[135:102]),
        .evict_way         (evict_way[7:6]),
        .evict_flush       (evict_flush[3]),
        .post_valid        (post_valid[3]),
        .post_entry        (post_entry[19:15]),
        .post_quarter      (post_quarter[7:6]),
        .post_last         (post_last[3]),
        .post_data         (post_data[511:384]),
        .post_strobe       (post_strobe[63:48]),
        .cmd_valid         (cmd_valid[3]),
        .fill_coming       (fill_coming[3]),
        .cmd_accept        (cmd_accept[3]),
        .cmd_type          (cmd_type),
        .cmd_entry         (cmd_entry),
        .cmd_set           (cmd_set),
        .cmd_way           (cmd_way),
        .cmd_tag           (cmd_tag),
        .cmd_dirty         (cmd_dirty),
        .cmd_release       (cmd_release),
        .cmd_invalidate    (cmd_invalidate),
        .cmd_nodata        (cmd_nodata),
        .cmd_data          (cmd_data),
        .cmd_mask          (cmd_mask),
        .cmd_done          (cmd_done[3]),
        .done_entry        (done_entry[19:15]),
        .snoop_done        (snoop_done[3]),
        .snoop_hit         (snoop_hit[3]),
        .snoop_dirty       (snoop_dirty[3]),
        .line_valid        (line_valid[3]),
        .line_half         (line_half[3]),
        .line_for_snoop    (line_for_snoop[3]),
        .line_data         (line_data[1023:768]),
        .flush_start       (flush_start),
        .flush_busy        (bank_flush_busy[3]),
        .inject_parity     (inject_parity[3]),
        .inject_hit        (inject_hit[3]),
        .inject_victim     (inject_victim[3]),
        .inject_parity_ack (inject_parity_ack[3]),
        .inject_hit_ack    (inject_hit_ack[3]),
        .inject_victim_ack (inject_victim_ack[3]),
        .err_valid         (err_valid[3]),
        .err_kind          (err_kind[7:6]),
        .err_set           (err_set[23:18]),
        .err_way           (err_way[7:6])
    );

    // bank events for the counters
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_events
            assign ev_read_hit[bank] = out_valid[bank] & ~out_write[bank] & (out_result[bank * 2 +: 2] == 2'd0);
            assign ev_read_miss[bank] = out_valid[bank] & ~out_write[bank] & (out_result[bank * 2 +: 2] == 2'd1);
            assign ev_write_hit[bank] = out_valid[bank] & out_write[bank] & (out_result[bank * 2 +: 2] == 2'd0);
            assign ev_write_miss[bank] = out_valid[bank] & out_write[bank] & (out_result[bank * 2 +: 2] == 2'd1);
            assign ev_refused[bank] = out_valid[bank] & out_result[bank * 2 + 1];
        end
    endgenerate

    // ownership tracker
    ioc_tracker #(
        .ENTRIES (ENTRIES)
    ) u_tracker (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .core_ready         (core_ready),
        .offer_valid        (offer_valid),
        .offer_entry        (offer_entry),
        .reserve_offer      (reserve_offer),
        .port_write_busy    (port_write_busy),
        .wb_free            (wb_free),
        .snoop_active       (snoop_active),
        .snoop_set          (snoop_set),
        .entry_wanted       (entry_wanted),
        .lookup_coming      (b_req_valid & b_req_first),
        .entry_wake         (entry_wake),
        .alloc_valid        (alloc_valid),
        .alloc_reserve      (alloc_reserve),
        .alloc_entry        (alloc_entry),
        .alloc_addr         (alloc_addr),
        .alloc_way          (alloc_way),
        .alloc_port         (alloc_port),
        .alloc_write        (alloc_write),
        .alloc_full_line    (alloc_full_line),
        .alloc_owned        (alloc_owned),
        .alloc_dirty        (alloc_dirty),
        .evict_valid        (evict_valid),
        .evict_addr         (evict_addr),
        .evict_way          (evict_way),
        .evict_flush        (evict_flush),
        .post_valid         (post_valid),
        .post_entry         (post_entry),
        .post_quarter       (post_quarter),
        .post_last          (post_last),
        .post_data          (post_data),
        .post_strobe        (post_strobe),
        .cmd_valid          (cmd_valid),
        .cmd_type           (cmd_type),
        .cmd_entry          (cmd_entry),
        .cmd_set            (cmd_set),
        .cmd_way            (cmd_way),
        .cmd_tag            (cmd_tag),
        .cmd_dirty          (cmd_dirty),
        .cmd_release        (cmd_release),
        .cmd_invalidate     (cmd_invalidate),
        .cmd_nodata         (cmd_nodata),
        .cmd_data           (cmd_data),
        .cmd_mask           (cmd_mask),
        .cmd_accept         (cmd_accept),
        .fill_coming        (fill_coming),
        .cmd_done           (cmd_done),
        .done_entry         (done_entry),
        .snoop_done         (snoop_done),
        .snoop_hit          (snoop_hit),
        .snoop_dirty        (snoop_dirty),
        .line_valid         (line_valid),
        .line_half          (line_half),
        .line_for_snoop     (line_for_snoop),
        .line_data          (line_data),
        .bank_flush_busy    (bank_flush_busy),
        .commit_valid       (commit_valid),
        .commit_error       (commit_error),
        .entry_filled       (entry_filled),
        .miss_rd_valid      (miss_rd_valid),
        .miss_rd_entry      (miss_rd_entry),
        .miss_rd_beat       (miss_rd_beat),
        .miss_rd_data       (miss_rd_data),
        .miss_rd_error      (miss_rd_error),
        .miss_release       (miss_release),
        .miss_release_entry (miss_release_entry),
        .flush_start        (flush_start),
        .flush_busy         (flush_busy),
        .flush_done         (flush_done),
        .bus_err_count      (bus_err_count),
        .ev_snoop           (ev_snoop),
        .ev_writeback       (ev_writeback),
        .ev_fill            (ev_fill),
        .ar_valid           (ar_valid),
        .ar_ready           (ar_ready),
        .ar_id              (ar_id),
        .ar_line            (ar_line),
        .ar_make_unique     (ar_make_unique),
        .r_valid            (r_valid),
        .r_take             (r_take),
        .r_id               (r_id),
        .r_data             (r_data),
        .r_error            (r_error),
        .r_pass_dirty       (r_pass_dirty),
        .r_last             (r_last),
        .r_last_held        (r_last_held[ENTRIES-1:0]),
        .aw_valid           (aw_valid),
        .aw_ready           (aw_ready),
        .aw_buffer          (aw_buffer),
        .aw_line            (aw_line),
        .w_valid            (w_valid),
        .w_ready            (w_ready),
        .w_data             (w_data),
        .w_last             (w_last),
        .b_valid            (b_valid),
        .b_id               (b_id),
        .b_error            (b_error),
        .ac_valid           (ac_valid),
        .ac_line            (ac_line),
        .ac_snoop           (ac_snoop),
        .ac_done            (ac_done),
        .cr_valid           (cr_valid),
        .cr_ready           (cr_ready),
        .cr_resp            (cr_resp),
        .cd_valid           (cd_valid),
        .cd_ready           (cd_ready),
        .cd_data            (cd_data),
        .cd_last            (cd_last)
    );

    // ACE master
    ioc_ace_master u_ace (
        .clk              (clk),
        .rst              (rst),
        .core_ready       (core_ready),
        .ace_arid          (ace_arid),
        .ace_araddr        (ace_araddr),
        .ace_arlen         (ace_arlen),
        .ace_arsize        (ace_arsize),
        .ace_arburst       (ace_arburst),
        .ace_arlock        (ace_arlock),
        .ace_arcache       (ace_arcache),
        .ace_arprot        (ace_arprot),
        .ace_arqos         (ace_arqos),
        .ace_ardomain      (ace_ardomain),
        .ace_arsnoop       (ace_arsnoop),
        .ace_arbar         (ace_arbar),
        .ace_arvalid       (ace_arvalid_q),
        .ace_arready       (ace_arready),
        .ace_rid           (ace_rid),
        .ace_rdata         (ace_rdata),
        .ace_rresp         (ace_rresp),
        .ace_rlast         (ace_rlast),
        .ace_rvalid        (ace_rvalid),
        .ace_rready        (ace_rready_q),
        .ace_rack          (ace_rack_q),
        .ace_awid          (ace_awid),
        .ace_awaddr        (ace_awaddr),
        .ace_awlen         (ace_awlen),
        .ace_awsize        (ace_awsize),
        .ace_awburst       (ace_awburst),
        .ace_awlock        (ace_awlock),
        .ace_awcache       (ace_awcache),
        .ace_awprot        (ace_awprot),
        .ace_awqos         (ace_awqos),
        .ace_awdomain      (ace_awdomain),
        .ace_awsnoop       (ace_awsnoop),
        .ace_awbar         (ace_awbar),
        .ace_awvalid       (ace_awvalid_q),
        .ace_awready       (ace_awready),
        .ace_wdata         (ace_wdata),
        .ace_wstrb         (ace_wstrb),
        .ace_wlast         (ace_wlast),
        .ace_wvalid        (ace_wvalid_q),
        .ace_wready        (ace_wready),
        .ace_bid           (ace_bid),
        .ace_bresp         (ace_bresp),
        .ace_bvalid        (ace_bvalid),
        .ace_bready        (ace_bready_q),
        .ace_wack          (ace_wack_q),
        .ace_acaddr        (ace_acaddr),
        .ace_acsnoop       (ace_acsnoop),
        .ace_acvalid       (ace_acvalid),
        .ace_acready       (ace_acready_q),
        .ace_crresp        (ace_crresp),
        .ace_crvalid       (ace_crvalid_q),
        .ace_crready       (ace_crready),
        .ace_cddata        (ace_cddata),
        .ace_cdlast        (ace_cdlast),
        .ace_cdvalid       (ace_cdvalid_q),
        .ace_cdready       (ace_cdready),
        .ar_valid         (ar_valid),
        .ar_ready         (ar_ready),
        .ar_id            (ar_id),
        .ar_line          (ar_line),
        .ar_make_unique   (ar_make_unique),
        .r_valid          (r_valid),
        .r_take           (r_take),
        .r_id             (r_id),
        .r_data           (r_data),
        .r_error          (r_error),
        .r_pass_dirty     (r_pass_dirty),
        .r_last           (r_last),
        .r_last_held      (r_last_held),
        .aw_valid         (aw_valid),
        .aw_ready         (aw_ready),
        .aw_buffer        (aw_buffer),
        .aw_line          (aw_line),
        .w_valid          (w_valid),
        .w_ready          (w_ready),
        .w_data           (w_data),
        .w_last           (w_last),
        .b_valid          (b_valid),
        .b_id             (b_id),
        .b_error          (b_error),
        .ac_valid         (ac_valid),
        .ac_line          (ac_line),
        .ac_snoop         (ac_snoop),
        .ac_done          (ac_done),
        .cr_valid         (cr_valid),
        .cr_ready         (cr_ready),
        .cr_resp          (cr_resp),
        .cd_valid         (cd_valid),
        .cd_ready         (cd_ready),
        .cd_data          (cd_data),
        .cd_last          (cd_last)
    );

    // register block
    ioc_csr #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_csr (
        .clk_reg           (clk_reg),
        .rst_reg           (rst_reg),
        .clk               (clk),
        .rst               (rst),
        .core_ready        (core_ready),
        .s_awaddr          (csr_awaddr),
        .s_awvalid         (csr_awvalid),
        .s_awready         (csr_awready_q),
        .s_wdata           (csr_wdata),
        .s_wstrb           (csr_wstrb),
        .s_wvalid          (csr_wvalid),
        .s_wready          (csr_wready_q),
        .s_bresp           (csr_bresp),
        .s_bvalid          (csr_bvalid_q),
        .s_bready          (csr_bready),
        .s_araddr          (csr_araddr),
        .s_arvalid         (csr_arvalid),
        .s_arready         (csr_arready_q),
        .s_rdata           (csr_rdata),
        .s_rresp           (csr_rresp),
        .s_rvalid          (csr_rvalid_q),
        .s_rready          (csr_rready),
        .irq               (csr_irq),
        .flush_start       (flush_start),
        .flush_busy        (flush_busy),
        .flush_done        (flush_done),
        .inject_parity     (inject_parity),
        .inject_hit        (inject_hit),
        .inject_victim     (inject_victim),
        .inject_parity_ack (inject_parity_ack),
        .inject_hit_ack    (inject_hit_ack),
        .inject_victim_ack (inject_victim_ack),
        .err_valid         (err_valid),
        .err_kind          (err_kind),
        .err_set           (err_set),
        .err_way           (err_way),
        .bus_err_count     (bus_err_count),
        .ev_read_hit       (ev_read_hit),
        .ev_read_miss      (ev_read_miss),
        .ev_write_hit      (ev_write_hit),
        .ev_write_miss     (ev_write_miss),
        .ev_refused        (ev_refused),
        .ev_snoop          (ev_snoop),
        .ev_writeback      (ev_writeback),
        .ev_fill           (ev_fill)
    );

endmodule
