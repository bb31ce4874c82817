// BERNAU-IOC top-level testbench
`timescale 1ns/1ps

module bernau_ioc_tb;

  import bernau_ioc_model_pkg::*;
  import bernau_ioc_tb_pkg::*;

  // Registers
  localparam bit [11:0] R_ID = 12'h000;
  localparam bit [11:0] R_CONFIG = 12'h004;
  localparam bit [11:0] R_CONTROL = 12'h008;
  localparam bit [11:0] R_STATUS = 12'h00c;
  localparam bit [11:0] R_FLUSH = 12'h010;
  localparam bit [11:0] R_ERR_STATUS = 12'h020;
  localparam bit [11:0] R_ERR_INFO = 12'h024;
  localparam bit [11:0] R_ERR_COUNT_PARITY = 12'h028;
  localparam bit [11:0] R_ERR_COUNT_ONEHOT = 12'h02c;
  localparam bit [11:0] R_ERR_COUNT_BUS = 12'h030;
  localparam bit [11:0] R_ERR_INJECT = 12'h034;
  localparam bit [11:0] R_CNT_READ_HIT = 12'h100;
  localparam bit [11:0] R_CNT_READ_MISS = 12'h104;
  localparam bit [11:0] R_CNT_WRITE_HIT = 12'h108;
  localparam bit [11:0] R_CNT_WRITE_MISS = 12'h10c;
  localparam bit [11:0] R_CNT_REFUSED = 12'h110;
  localparam bit [11:0] R_CNT_SNOOP = 12'h114;
  localparam bit [11:0] R_CNT_WRITEBACK = 12'h118;
  localparam bit [11:0] R_CNT_FILL = 12'h11c;
  localparam bit [31:0] ID_VALUE = 32'h10c0_0100;

  // Clocks, resets and test pins
  logic clk = 0;
  logic clk_reg = 0;
  logic rst_n = 0;
  logic rst_reg_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  real period_ns = 1.176;

  // Register port
  logic [11:0] csr_awaddr = '0;
  logic csr_awvalid = 0;
  logic csr_awready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_wvalid = 0;
  logic csr_wready;
  logic [1:0] csr_bresp;
  logic csr_bvalid;
  logic csr_bready = 0;
  logic [11:0] csr_araddr = '0;
  logic csr_arvalid = 0;
  logic csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_rvalid;
  logic csr_rready = 0;
  logic csr_irq;

  // NoC ports
  logic [5:0] noc_awid [4];
  logic [39:0] noc_awaddr [4];
  logic [7:0] noc_awlen [4];
  logic [2:0] noc_awsize [4];
  logic [1:0] noc_awburst [4];
  logic noc_awlock [4];
  logic [3:0] noc_awcache [4];
  logic [2:0] noc_awprot [4];
  logic [3:0] noc_awqos [4];
  logic noc_awvalid [4];
  logic noc_awready [4];
  logic [127:0] noc_wdata [4];
  logic [15:0] noc_wstrb [4];
  logic noc_wlast [4];
  logic noc_wvalid [4];
  logic noc_wready [4];
  logic [5:0] noc_bid [4];
  logic [1:0] noc_bresp [4];
  logic noc_bvalid [4];
  logic noc_bready [4];
  logic [5:0] noc_arid [4];
  logic [39:0] noc_araddr [4];
  logic [7:0] noc_arlen [4];
  logic [2:0] noc_arsize [4];
  logic [1:0] noc_arburst [4];
  logic noc_arlock [4];
  logic [3:0] noc_arcache [4];
  logic [2:0] noc_arprot [4];
  logic [3:0] noc_arqos [4];
  logic noc_arvalid [4];
  logic noc_arready [4];
  logic [5:0] noc_rid [4];
  logic [127:0] noc_rdata [4];
  logic [1:0] noc_rresp [4];
  logic noc_rlast [4];
  logic noc_rvalid [4];
  logic noc_rready [4];


  // ACE port
  logic [4:0] ace_arid;
  logic [39:0] ace_araddr;
  logic [7:0] ace_arlen;
  logic [2:0] ace_arsize;
  logic [1:0] ace_arburst;
  logic ace_arlock;
  logic [3:0] ace_arcache;
  logic [2:0] ace_arprot;
  logic [3:0] ace_arqos;
  logic [1:0] ace_ardomain;
  logic [3:0] ace_arsnoop;
  logic [1:0] ace_arbar;
  logic ace_arvalid;
  logic ace_arready;
  logic [4:0] ace_rid;
  logic [255:0] ace_rdata;
  logic [3:0] ace_rresp;
  logic ace_rlast;
  logic ace_rvalid;
  logic ace_rready;
  logic ace_rack;
  logic [4:0] ace_awid;
  logic [39:0] ace_awaddr;
  logic [7:0] ace_awlen;
  logic [2:0] ace_awsize;
  logic [1:0] ace_awburst;
  logic ace_awlock;
  logic [3:0] ace_awcache;
  logic [2:0] ace_awprot;
  logic [3:0] ace_awqos;
  logic [1:0] ace_awdomain;
  logic [2:0] ace_awsnoop;
  logic [1:0] ace_awbar;
  logic ace_awvalid;
  logic ace_awready;
  logic [255:0] ace_wdata;
  logic [31:0] ace_wstrb;
  logic ace_wlast;
  logic ace_wvalid;
  logic ace_wready;
  logic [4:0] ace_bid;
  logic [1:0] ace_bresp;
  logic ace_bvalid;
  logic ace_bready;
  logic ace_wack;
  logic [39:0] ace_acaddr;
  logic [3:0] ace_acsnoop;
  logic [2:0] ace_acprot;
  logic ace_acvalid;
  logic ace_acready;
  logic [4:0] ace_crresp;
  logic ace_crvalid;
  logic ace_crready;
  logic [255:0] ace_cddata;
  logic ace_cdlast;
  logic ace_cdvalid;
  logic ace_cdready;

  bernau_ioc dut (
    .clk(clk),
    .clk_reg(clk_reg),
    .rst_n(rst_n),
    .rst_reg_n(rst_reg_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .noc0_awid(noc_awid[0]),
    .noc0_awaddr(noc_awaddr[0]),
    .noc0_awlen(noc_awlen[0]),
    .noc0_awsize(noc_awsize[0]),
    .noc0_awburst(noc_awburst[0]),
    .noc0_awlock(noc_awlock[0]),
    .noc0_awcache(noc_awcache[0]),
    .noc0_awprot(noc_awprot[0]),
    .noc0_awqos(noc_awqos[0]),
    .noc0_awvalid(noc_awvalid[0]),
    .noc0_awready(noc_awready[0]),
    .noc0_wdata(noc_wdata[0]),
    .noc0_wstrb(noc_wstrb[0]),
    .noc0_wlast(noc_wlast[0]),
    .noc0_wvalid(noc_wvalid[0]),
    .noc0_wready(noc_wready[0]),
    .noc0_bid(noc_bid[0]),
    .noc0_bresp(noc_bresp[0]),
    .noc0_bvalid(noc_bvalid[0]),
    .noc0_bready(noc_bready[0]),
    .noc0_arid(noc_arid[0]),
    .noc0_araddr(noc_araddr[0]),
    .noc0_arlen(noc_arlen[0]),
    .noc0_arsize(noc_arsize[0]),
    .noc0_arburst(noc_arburst[0]),
    .noc0_arlock(noc_arlock[0]),
    .noc0_arcache(noc_arcache[0]),
    .noc0_arprot(noc_arprot[0]),
    .noc0_arqos(noc_arqos[0]),
    .noc0_arvalid(noc_arvalid[0]),
    .noc0_arready(noc_arready[0]),
    .noc0_rid(noc_rid[0]),
    .noc0_rdata(noc_rdata[0]),
    .noc0_rresp(noc_rresp[0]),
    .noc0_rlast(noc_rlast[0]),
    .noc0_rvalid(noc_rvalid[0]),
    .noc0_rready(noc_rready[0]),
    .noc1_awid(noc_awid[1]),
    .noc1_awaddr(noc_awaddr[1]),
    .noc1_awlen(noc_awlen[1]),
    .noc1_awsize(noc_awsize[1]),
    .noc1_awburst(noc_awburst[1]),
    .noc1_awlock(noc_awlock[1]),
    .noc1_awcache(noc_awcache[1]),
    .noc1_awprot(noc_awprot[1]),
    .noc1_awqos(noc_awqos[1]),
    .noc1_awvalid(noc_awvalid[1]),
    .noc1_awready(noc_awready[1]),
    .noc1_wdata(noc_wdata[1]),
    .noc1_wstrb(noc_wstrb[1]),
    .noc1_wlast(noc_wlast[1]),
    .noc1_wvalid(noc_wvalid[1]),
    .noc1_wready(noc_wready[1]),
    .noc1_bid(noc_bid[1]),
    .noc1_bresp(noc_bresp[1]),
    .noc1_bvalid(noc_bvalid[1]),
    .noc1_bready(noc_bready[1]),
    .noc1_arid(noc_arid[1]),
    .noc1_araddr(noc_araddr[1]),
    .noc1_arlen(noc_arlen[1]),
    .noc1_arsize(noc_arsize[1]),
    .noc1_arburst(noc_arburst[1]),
    .noc1_arlock(noc_arlock[1]),
    .noc1_arcache(noc_arcache[1]),
    .noc1_arprot(noc_arprot[1]),
    .noc1_arqos(noc_arqos[1]),
    .noc1_arvalid(noc_arvalid[1]),
    .noc1_arready(noc_arready[1]),
    .noc1_rid(noc_rid[1]),
    .noc1_rdata(noc_rdata[1]),
    .noc1_rresp(noc_rresp[1]),
    .noc1_rlast(noc_rlast[1]),
    .noc1_rvalid(noc_rvalid[1]),
    .noc1_rready(noc_rready[1]),
    .noc2_awid(noc_awid[2]),
    .noc2_awaddr(noc_awaddr[2]),
    .noc2_awlen(noc_awlen[2]),
    .noc2_awsize(noc_awsize[2]),
    .noc2_awburst(noc_awburst[2]),
    .noc2_awlock(noc_awlock[2]),
    .noc2_awcache(noc_awcache[2]),
    .noc2_awprot(noc_awprot[2]),
    .noc2_awqos(noc_awqos[2]),
    .noc2_awvalid(noc_awvalid[2]),
    .noc2_awready(noc_awready[2]),
    .noc2_wdata(noc_wdata[2]),
    .noc2_wstrb(noc_wstrb[2]),
    .noc2_wlast(noc_wlast[2]),
    .noc2_wvalid(noc_wvalid[2]),
    .noc2_wready(noc_wready[2]),
    .noc2_bid(noc_bid[2]),
    .noc2_bresp(noc_bresp[2]),
    .noc2_bvalid(noc_bvalid[2]),
    .noc2_bready(noc_bready[2]),
    .noc2_arid(noc_arid[2]),
    .noc2_araddr(noc_araddr[2]),
    .noc2_arlen(noc_arlen[2]),
    .noc2_arsize(noc_arsize[2]),
    .noc2_arburst(noc_arburst[2]),
    .noc2_arlock(noc_arlock[2]),
    .noc2_arcache(noc_arcache[2]),
    .noc2_arprot(noc_arprot[2]),
    .noc2_arqos(noc_arqos[2]),
    .noc2_arvalid(noc_arvalid[2]),
    .noc2_arready(noc_arready[2]),
    .noc2_rid(noc_rid[2]),
    .noc2_rdata(noc_rdata[2]),
    .noc2_rresp(noc_rresp[2]),
    .noc2_rlast(noc_rlast[2]),
    .noc2_rvalid(noc_rvalid[2]),
    .noc2_rready(noc_rready[2]),
    .noc3_awid(noc_awid[3]),
    .noc3_awaddr(noc_awaddr[3]),
    .noc3_awlen(noc_awlen[3]),
    .noc3_awsize(noc_awsize[3]),
    .noc3_awburst(noc_awburst[3]),
    .noc3_awlock(noc_awlock[3]),
    .noc3_awcache(noc_awcache[3]),
    .noc3_awprot(noc_awprot[3]),
    .noc3_awqos(noc_awqos[3]),
    .noc3_awvalid(noc_awvalid[3]),
    .noc3_awready(noc_awready[3]),
    .noc3_wdata(noc_wdata[3]),
    .noc3_wstrb(noc_wstrb[3]),
    .noc3_wlast(noc_wlast[3]),
    .noc3_wvalid(noc_wvalid[3]),
    .noc3_wready(noc_wready[3]),
    .noc3_bid(noc_bid[3]),
    .noc3_bresp(noc_bresp[3]),
    .noc3_bvalid(noc_bvalid[3]),
    .noc3_bready(noc_bready[3]),
    .noc3_arid(noc_arid[3]),
    .noc3_araddr(noc_araddr[3]),
    .noc3_arlen(noc_arlen[3]),
    .noc3_arsize(noc_arsize[3]),
    .noc3_arburst(noc_arburst[3]),
    .noc3_arlock(noc_arlock[3]),
    .noc3_arcache(noc_arcache[3]),
    .noc3_arprot(noc_arprot[3]),
    .noc3_arqos(noc_arqos[3]),
    .noc3_arvalid(noc_arvalid[3]),
    .noc3_arready(noc_arready[3]),
    .noc3_rid(noc_rid[3]),
    .noc3_rdata(noc_rdata[3]),
    .noc3_rresp(noc_rresp[3]),
    .noc3_rlast(noc_rlast[3]),
    .noc3_rvalid(noc_rvalid[3]),
    .noc3_rready(noc_rready[3]),
    .ace_arid(ace_arid),
    .ace_araddr(ace_araddr),
    .ace_arlen(ace_arlen),
    .ace_arsize(ace_arsize),
    .ace_arburst(ace_arburst),
    .ace_arlock(ace_arlock),
    .ace_arcache(ace_arcache),
    .ace_arprot(ace_arprot),
    .ace_arqos(ace_arqos),
    .ace_ardomain(ace_ardomain),
    .ace_arsnoop(ace_arsnoop),
    .ace_arbar(ace_arbar),
    .ace_arvalid(ace_arvalid),
    .ace_arready(ace_arready),
    .ace_rid(ace_rid),
    .ace_rdata(ace_rdata),
    .ace_rresp(ace_rresp),
    .ace_rlast(ace_rlast),
    .ace_rvalid(ace_rvalid),
    .ace_rready(ace_rready),
    .ace_rack(ace_rack),
    .ace_awid(ace_awid),
    .ace_awaddr(ace_awaddr),
    .ace_awlen(ace_awlen),
    .ace_awsize(ace_awsize),
    .ace_awburst(ace_awburst),
    .ace_awlock(ace_awlock),
    .ace_awcache(ace_awcache),
    .ace_awprot(ace_awprot),
    .ace_awqos(ace_awqos),
    .ace_awdomain(ace_awdomain),
    .ace_awsnoop(ace_awsnoop),
    .ace_awbar(ace_awbar),
    .ace_awvalid(ace_awvalid),
    .ace_awready(ace_awready),
    .ace_wdata(ace_wdata),
    .ace_wstrb(ace_wstrb),
    .ace_wlast(ace_wlast),
    .ace_wvalid(ace_wvalid),
    .ace_wready(ace_wready),
    .ace_bid(ace_bid),
    .ace_bresp(ace_bresp),
    .ace_bvalid(ace_bvalid),
    .ace_bready(ace_bready),
    .ace_wack(ace_wack),
    .ace_acaddr(ace_acaddr),
    .ace_acsnoop(ace_acsnoop),
    .ace_acprot(ace_acprot),
    .ace_acvalid(ace_acvalid),
    .ace_acready(ace_acready),
    .ace_crresp(ace_crresp),
    .ace_crvalid(ace_crvalid),
    .ace_crready(ace_crready),
    .ace_cddata(ace_cddata),
    .ace_cdlast(ace_cdlast),
    .ace_cdvalid(ace_cdvalid),
    .ace_cdready(ace_cdready),
    .csr_awaddr(csr_awaddr),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_bresp(csr_bresp),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_araddr(csr_araddr),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_irq(csr_irq)
  );

  // NoC masters
  for (genvar p = 0; p < 4; p++) begin : g_port
    tb_noc_master #(.PORT(p)) u_master (
      .clk(clk),
      .rst_n(rst_n),
      .awid(noc_awid[p]),
      .awaddr(noc_awaddr[p]),
      .awlen(noc_awlen[p]),
      .awsize(noc_awsize[p]),
      .awburst(noc_awburst[p]),
      .awlock(noc_awlock[p]),
      .awcache(noc_awcache[p]),
      .awprot(noc_awprot[p]),
      .awqos(noc_awqos[p]),
      .awvalid(noc_awvalid[p]),
      .awready(noc_awready[p]),
      .wdata(noc_wdata[p]),
      .wstrb(noc_wstrb[p]),
      .wlast(noc_wlast[p]),
      .wvalid(noc_wvalid[p]),
      .wready(noc_wready[p]),
      .bid(noc_bid[p]),
      .bresp(noc_bresp[p]),
      .bvalid(noc_bvalid[p]),
      .bready(noc_bready[p]),
      .arid(noc_arid[p]),
      .araddr(noc_araddr[p]),
      .arlen(noc_arlen[p]),
      .arsize(noc_arsize[p]),
      .arburst(noc_arburst[p]),
      .arlock(noc_arlock[p]),
      .arcache(noc_arcache[p]),
      .arprot(noc_arprot[p]),
      .arqos(noc_arqos[p]),
      .arvalid(noc_arvalid[p]),
      .arready(noc_arready[p]),
      .rid(noc_rid[p]),
      .rdata(noc_rdata[p]),
      .rresp(noc_rresp[p]),
      .rlast(noc_rlast[p]),
      .rvalid(noc_rvalid[p]),
      .rready(noc_rready[p])
    );
  end

  // Interconnect
  tb_ace_model u_ace (
    .clk(clk),
    .rst_n(rst_n),
    .arid(ace_arid),
    .araddr(ace_araddr),
    .arlen(ace_arlen),
    .arsize(ace_arsize),
    .arburst(ace_arburst),
    .arlock(ace_arlock),
    .arcache(ace_arcache),
    .arprot(ace_arprot),
    .arqos(ace_arqos),
    .ardomain(ace_ardomain),
    .arsnoop(ace_arsnoop),
    .arbar(ace_arbar),
    .arvalid(ace_arvalid),
    .arready(ace_arready),
    .rid(ace_rid),
    .rdata(ace_rdata),
    .rresp(ace_rresp),
    .rlast(ace_rlast),
    .rvalid(ace_rvalid),
    .rready(ace_rready),
    .rack(ace_rack),
    .awid(ace_awid),
    .awaddr(ace_awaddr),
    .awlen(ace_awlen),
    .awsize(ace_awsize),
    .awburst(ace_awburst),
    .awlock(ace_awlock),
    .awcache(ace_awcache),
    .awprot(ace_awprot),
    .awqos(ace_awqos),
    .awdomain(ace_awdomain),
    .awsnoop(ace_awsnoop),
    .awbar(ace_awbar),
    .awvalid(ace_awvalid),
    .awready(ace_awready),
    .wdata(ace_wdata),
    .wstrb(ace_wstrb),
    .wlast(ace_wlast),
    .wvalid(ace_wvalid),
    .wready(ace_wready),
    .bid(ace_bid),
    .bresp(ace_bresp),
    .bvalid(ace_bvalid),
    .bready(ace_bready),
    .wack(ace_wack),
    .acaddr(ace_acaddr),
    .acsnoop(ace_acsnoop),
    .acprot(ace_acprot),
    .acvalid(ace_acvalid),
    .acready(ace_acready),
    .crresp(ace_crresp),
    .crvalid(ace_crvalid),
    .crready(ace_crready),
    .cddata(ace_cddata),
    .cdlast(ace_cdlast),
    .cdvalid(ace_cdvalid),
    .cdready(ace_cdready)
  );


  // Clocks: clk_reg rises with every other rising edge of clk
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      now = now + 1;
      clk = 1;
      clk_reg = !clk_reg;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // Watchdog and failure limit
  longint max_cycles = 100000;
  bit finishing = 0;

  always @(posedge clk) begin
    if (!finishing && now > max_cycles) begin
      fail($sformatf("watchdog: the run is still going after %0d cycles", max_cycles));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (!finishing && errors > 300) begin
      $display("BENCH FAIL: stopped after %0d failed checks", errors);
      $finish;
    end
  end

  // Nothing may pass a port while its domain is in reset
  int core_low = 0;
  int core_since = 1000;
  int reg_low = 0;
  bit quiet_reported = 0;
  bit csr_quiet_reported = 0;
  longint core_rise_t = 0;

  function automatic string loud_outputs();
    string s;
    s = "";
    for (int p = 0; p < 4; p++) begin
      if (noc_awready[p])
        s = {s, $sformatf(" noc%0d_awready", p)};
      if (noc_wready[p])
        s = {s, $sformatf(" noc%0d_wready", p)};
      if (noc_arready[p])
        s = {s, $sformatf(" noc%0d_arready", p)};
      if (noc_bvalid[p])
        s = {s, $sformatf(" noc%0d_bvalid", p)};
      if (noc_rvalid[p])
        s = {s, $sformatf(" noc%0d_rvalid", p)};
    end
    if (ace_arvalid)
      s = {s, " ace_arvalid"};
    if (ace_rready)
      s = {s, " ace_rready"};
    if (ace_awvalid)
      s = {s, " ace_awvalid"};
    if (ace_wvalid)
      s = {s, " ace_wvalid"};
    if (ace_bready)
      s = {s, " ace_bready"};
    if (ace_acready)
      s = {s, " ace_acready"};
    if (ace_crvalid)
      s = {s, " ace_crvalid"};
    if (ace_cdvalid)
      s = {s, " ace_cdvalid"};
    return s;
  endfunction

  always @(posedge clk) begin
    string loud;
    if (!rst_n) begin
      core_low = core_low + 1;
      core_since = 0;
    end else begin
      if (core_low > 0)
        core_rise_t = now;
      core_low = 0;
      if (core_since < 1000)
        core_since = core_since + 1;
    end
    // the synchronizer takes two edges, or none in test_mode. The first edge after the rise
    // follows the edge rule below, as after a pulse across one edge the outputs may still be high.
    if (core_low >= (test_mode ? 2 : 4) || (rst_n && core_since >= 2 && core_since <= 64)) begin
      loud = loud_outputs();
      if (loud != "" && !quiet_reported) begin
        fail($sformatf("core domain in reset (%0d cycles after rst_n rose): outputs high:%s",
                       core_since, loud));
        quiet_reported = 1;
      end
    end else begin
      quiet_reported = 0;
    end
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n)
      reg_low = reg_low + 1;
    else
      reg_low = 0;
    if (reg_low >= 4 && (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid)) begin
      if (!csr_quiet_reported)
        fail("register domain in reset: a csr ready or valid output is high");
      csr_quiet_reported = 1;
    end else if (reg_low == 0) begin
      csr_quiet_reported = 0;
    end
  end

  // Ready and valid outputs are low at every edge at which the logic behind them is reset. The
  // synchronizer resets the logic at the second edge after each edge with the pin low, and
  // test_mode at that edge itself, whose outputs are then low from the next edge.
  bit [1:0] core_pin_low = '0;
  bit [1:0] reg_pin_low = '0;
  bit core_edge_reported = 0;
  bit reg_edge_reported = 0;

  function automatic string handshake_outputs();
    string s;
    s = loud_outputs();
    if (ace_rack)
      s = {s, " ace_rack"};
    if (ace_wack)
      s = {s, " ace_wack"};
    return s;
  endfunction

  always @(posedge clk) begin
    string loud;
    if (test_mode ? core_pin_low[0] : core_pin_low[1]) begin
      loud = handshake_outputs();
      if (loud != "" && !core_edge_reported) begin
        fail($sformatf("core logic reset at this edge (rst_n low %0d edges before): outputs high:%s",
                       test_mode ? 1 : 2, loud));
        core_edge_reported = 1;
      end
    end else begin
      core_edge_reported = 0;
    end
    core_pin_low = {core_pin_low[0], !rst_n};
  end

  always @(posedge clk_reg) begin
    if ((test_mode ? reg_pin_low[0] : reg_pin_low[1])
        && (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid)) begin
      if (!reg_edge_reported)
        fail($sformatf("register logic reset at this edge (rst_reg_n low %0d edges before): awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                       test_mode ? 1 : 2, csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid));
      reg_edge_reported = 1;
    end else if (!(test_mode ? reg_pin_low[0] : reg_pin_low[1])) begin
      reg_edge_reported = 0;
    end
    reg_pin_low = {reg_pin_low[0], !rst_reg_n};
  end

  // Register accesses
  // The port is driven from its own clocked process, so that every change
  // is an update at a clk_reg edge. The tasks only post requests.
  int csr_limit = 6000;
  bit csr_req = 0;
  bit csr_req_write = 0;
  bit [11:0] csr_req_addr = '0;
  bit [31:0] csr_req_data = '0;
  bit [3:0] csr_req_strb = 4'hf;
  bit csr_done = 0;
  bit [31:0] csr_resp_data = '0;
  bit [1:0] csr_resp = '0;
  int csr_state = 0;
  bit csr_aw_done = 0;
  bit csr_w_done = 0;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      csr_awvalid <= 0;
      csr_wvalid <= 0;
      csr_bready <= 0;
      csr_arvalid <= 0;
      csr_rready <= 0;
      if (csr_state != 0) begin
        csr_resp = 2'b11;
        csr_resp_data = '0;
        csr_done = 1;
        csr_req = 0;
      end
      csr_state = 0;
    end else begin
      case (csr_state)
        0: if (csr_req && !csr_done) begin
          if (csr_req_write) begin
            csr_awaddr <= csr_req_addr;
            csr_awvalid <= 1;
            csr_wdata <= csr_req_data;
            csr_wstrb <= csr_req_strb;
            csr_wvalid <= 1;
            csr_bready <= 1;
            csr_aw_done = 0;
            csr_w_done = 0;
            csr_state = 1;
          end else begin
            csr_araddr <= csr_req_addr;
            csr_arvalid <= 1;
            csr_rready <= 1;
            csr_state = 3;
          end
        end
        1: begin
          if (csr_awvalid && csr_awready) begin
            csr_aw_done = 1;
            csr_awvalid <= 0;
          end
          if (csr_wvalid && csr_wready) begin
            csr_w_done = 1;
            csr_wvalid <= 0;
          end
          if (csr_aw_done && csr_w_done)
            csr_state = 2;
        end
        2: if (csr_bvalid) begin
          csr_bready <= 0;
          csr_resp = csr_bresp;
          csr_done = 1;
          csr_req = 0;
          csr_state = 0;
        end
        3: if (csr_arready) begin
          csr_arvalid <= 0;
          csr_state = 4;
        end
        4: if (csr_rvalid) begin
          csr_rready <= 0;
          csr_resp = csr_rresp;
          csr_resp_data = csr_rdata;
          csr_done = 1;
          csr_req = 0;
          csr_state = 0;
        end
        default: csr_state = 0;
      endcase
    end
  end

  task automatic csr_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit [1:0] resp, output bit ok);
    int n;
    csr_req_write = write;
    csr_req_addr = addr;
    csr_req_data = wdata;
    csr_done = 0;
    csr_req = 1;
    n = 0;
    while (!csr_done && n < csr_limit) begin
      @(posedge clk_reg);
      n = n + 1;
    end
    ok = csr_done && csr_resp != 2'b11;
    rdata = csr_resp_data;
    resp = csr_resp;
    if (!csr_done) begin
      csr_req = 0;
      ok = 0;
    end
    csr_done = 0;
  endtask

  task automatic csr_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hf);
    bit [31:0] unused;
    bit [1:0] resp;
    bit ok;
    csr_req_strb = strb;
    csr_access(1, addr, data, unused, resp, ok);
    csr_req_strb = 4'hf;
    if (!ok)
      fail($sformatf("csr write of %h to %h not completed", data, addr));
    else if (resp != 2'b00)
      fail($sformatf("csr write to %h answered %0d", addr, resp));
  endtask

  task automatic csr_read(input bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    bit ok;
    csr_access(0, addr, 0, data, resp, ok);
    if (!ok) begin
      fail($sformatf("csr read of %h not completed", addr));
      data = '0;
    end else if (resp != 2'b00) begin
      fail($sformatf("csr read of %h answered %0d", addr, resp));
    end
  endtask

  task automatic csr_expect(input bit [11:0] addr, input bit [31:0] mask, input bit [31:0] want,
                            input string what);
    bit [31:0] v;
    csr_read(addr, v);
    if ((v & mask) != (want & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, v, want, mask));
  endtask

  // Waiting
  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_tag(input int tag, input int limit, input string what);
    int n;
    n = 0;
    while (!done_t.exists(tag) && n < limit) begin
      @(posedge clk);
      n = n + 1;
    end
    if (!done_t.exists(tag))
      fail($sformatf("%s: transfer %0d not complete after %0d cycles", what, tag, limit));
  endtask

  function automatic string progress();
    string s;
    s = "";
    for (int p = 0; p < 4; p++)
      s = {s, $sformatf(" port%0d rd %0d/%0d wr %0d/%0d", p, rd_done[p], rd_issued[p], wr_done[p],
                        wr_issued[p])};
    return {s, $sformatf(" ace ar %0d wb %0d snoops %0d+%0d", ace_ar_out, ace_wb_out,
                         ace_snoop_out, snoop_q.size())};
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int n;
    n = 0;
    while (!(ports_idle() && ace_idle()) && n < limit) begin
      @(posedge clk);
      n = n + 1;
    end
    if (!(ports_idle() && ace_idle()))
      fail($sformatf("%s: not idle after %0d cycles:%s", what, limit, progress()));
  endtask

  task automatic wait_ports(input int limit, input string what);
    int n;
    n = 0;
    while (!ports_idle() && n < limit) begin
      @(posedge clk);
      n = n + 1;
    end
    if (!ports_idle())
      fail($sformatf("%s: ports not done after %0d cycles:%s", what, limit, progress()));
  endtask

  int entries = 16;

  task automatic wait_core_ready(input int limit);
    bit [31:0] v;
    int n;
    n = 0;
    do begin
      csr_read(R_STATUS, v);
      n = n + 1;
    end while (!v[0] && n < limit);
    if (!v[0])
      fail("STATUS.core_ready never set after reset");
  endtask

  task automatic check_config();
    bit [31:0] v;
    csr_expect(R_ID, '1, ID_VALUE, "ID");
    csr_read(R_CONFIG, v);
    entries = int'(v[4:0]);
    tracker_entries = entries;
    if (v[10:8] != 3'd4 || v[15:12] != 4'd4 || v[23:16] != 8'd64 || v[31:24] != 8'd4)
      fail($sformatf("CONFIG reads %h", v));
    if (entries < 12 || entries > 24)
      fail($sformatf("CONFIG gives %0d tracker entries, outside 12 to 24", entries));
  endtask

  // Address of line index of a stream: consecutive lines rotate over the banks
  function automatic bit [39:0] stream_addr(int tag, int index, int set_base = 0, int set_count = 64);
    int set;
    set = set_base + (index / 4) % set_count;
    return make_addr(tag + index / (4 * set_count), set, index % 4);
  endfunction

  // Miss rate over whole rounds of the entries. The entries of a miss stream
  // move in step, so the rate is taken from the last R beat of one line to
  // that of the line a whole number of rounds later, after two rounds to
  // settle, while the port queues still hold a line for every entry.
  task automatic measure_rounds(input int lines, output real rate);
    int first;
    int rounds;
    int n;
    longint span;
    longint late0;
    line_done_t.delete();
    line_log = 1;
    first = 2 * entries;
    rounds = (lines - 3 * entries - 1) / entries;
    late0 = -1;
    n = 0;
    while (line_done_t.size() <= first + rounds * entries && n < 40000) begin
      @(posedge clk);
      n = n + 1;
      if (late0 < 0 && line_done_t.size() > first)
        late0 = r_lines_late;
    end
    line_log = 0;
    if (line_done_t.size() <= first + rounds * entries) begin
      fail($sformatf("measure: %0d of %0d lines done", line_done_t.size(), first + rounds * entries + 1));
      rate = 0.0;
      return;
    end
    span = line_done_t[first + rounds * entries] - line_done_t[first];
    rate = 64.0 * real'(rounds * entries) / real'(span);
    $display("%0d rounds of %0d entries in %0d cycles, %0.2f cycles per round, %0d lines with a late or split R",
             rounds, entries, span, real'(span) / real'(rounds), r_lines_late - late0);
  endtask

  // Loops are kept rolled, which holds the build time of the bench down

  // Hit latency in every bank, from every port
  task automatic test_latency();
    int worst [4];
    int tag;
    int lat;
    bit [39:0] a;
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++)
      worst[b] = 0;
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++) begin
        a = make_addr(16 + p, 4 * p + b, b);
        tag = read_burst(p, a, 4);
        wait_tag(tag, 3000, "latency fill");
        cycles(20);
        /*verilator unroll_disable*/
        for (int q = 0; q < 5; q++) begin
          if (q == 4) begin
            tag = write_burst(p, a + 40'(16 * (p % 4)), 1, 1);
            wait_tag(tag, 3000, "latency write");
            cycles(12);
            tag = read_burst(p, a, 4);
          end else begin
            tag = read_burst(p, a + 40'(16 * q), 1);
          end
          wait_tag(tag, 3000, "latency read");
          lat = int'(first_t[tag] - start_t[tag]);
          if (lat > worst[b])
            worst[b] = lat;
          cycles(12);
        end
      end
      $display("bank %0d: worst read-hit latency %0d cycles over 4 ports", b, worst[b]);
    end
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++)
      $display("FIGURE hit_latency_bank%0d %0d", b, worst[b]);

    // every piece of this run is known: one miss, five read hits and a write
    // hit for each port and bank
    expect_counters('{80, 16, 16, 0, 0, 0, 0, 16});
    test_victim_choice();
    test_fill_count();
    test_victim_every_set();
  endtask

  // A whole-line write miss with no older write of its port takes MakeUnique,
  // which brings no data, and the partial write right behind it takes
  // ReadUnique. CNT_FILL counts only the lines that came with data. Reads held
  // at the interconnect take the low entries first, so that over the rounds
  // the MakeUnique writes move through the entries.
  task automatic test_fill_count();
    bit [31:0] start_count [8];
    bit [31:0] end_count [8];
    bit [39:0] a;
    longint ru0;
    longint mu0;
    int reads;
    int want [8];
    string names [8];
    string ids;
    names = '{"read hit", "read miss", "write hit", "write miss", "refused", "snoop", "WriteBack", "fill"};
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      csr_read(R_CNT_READ_HIT + 12'(4 * i), start_count[i]);
    ru0 = ru_count;
    mu0 = mu_count;
    mu_ids.delete();

    reads = 0;
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 3 * round; i++) begin
        a = make_addr(64 + round, 52 + i / 4, i % 4);
        hold_line[a >> 6] = 1;
        void'(read_burst(i % 4, a, 4));
      end
      reads = reads + 3 * round;
      wait_requests(3 * round, 1000, "reads held ahead of the write misses");
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++) begin
        void'(write_burst(p, make_addr(68 + round, 48 + p, (p + 1) % 4), 4));
        void'(write_burst(p, make_addr(72 + round, 48 + p, (p + 2) % 4), 1, 1));
      end
      cycles(40);
      hold_line.delete();
      wait_idle(5000, "whole-line and partial write misses");
    end
    cycles(8);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      csr_read(R_CNT_READ_HIT + 12'(4 * i), end_count[i]);

    ids = "";
    foreach (mu_ids[id])
      ids = {ids, $sformatf(" %0d", id)};
    $display("fill count: %0d MakeUnique (entries%s) and %0d ReadUnique gave %0d fills", mu_count - mu0, ids,
             ru_count - ru0, end_count[7] - start_count[7]);
    if (mu_count - mu0 != 16 || ru_count - ru0 != 16 + reads)
      fail($sformatf("16 whole-line and 16 partial write misses and %0d read misses issued %0d MakeUnique and %0d ReadUnique, expected 16 and %0d",
                     reads, mu_count - mu0, ru_count - ru0, 16 + reads));
    // refusals depend on how the ports meet in the banks, so they are not counted
    want = '{0, reads, 0, 32, 0, 0, 0, 16 + reads};
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      if (i != 4 && int'(end_count[i] - start_count[i]) != want[i])
        fail($sformatf("counter %s rose by %0d over 16 MakeUnique and %0d ReadUnique misses, expected %0d",
                       names[i], end_count[i] - start_count[i], 16 + reads, want[i]));
  endtask

  // Victims of an empty set in every bank against a tree pseudo-LRU model
  task automatic test_victim_choice();
    int order [16];
    int way_line [4][4];
    bit [2:0] tree [4];
    bit [39:0] a;
    bit hit;
    int way;
    longint t_step;
    order = '{0, 1, 2, 3, 0, 4, 1, 5, 2, 0, 3, 4, 5, 1, 2, 0};
    ace_latency = 40;
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      tree[b] = 3'b000;
      for (int w = 0; w < 4; w++)
        way_line[b][w] = -1;
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      t_step = now;
      /*verilator unroll_disable*/
      for (int b = 0; b < 4; b++)
        void'(read_burst(b, make_addr(40 + order[(k + 2 * b) % 16], 44, b), 4));
      wait_idle(3000, "victim choice step");
      /*verilator unroll_disable*/
      for (int b = 0; b < 4; b++) begin
        a = make_addr(40 + order[(k + 2 * b) % 16], 44, b);

        // predict: a hit, else the lowest invalid way, else the tree's way
        hit = 0;
        way = -1;
        for (int w = 0; w < 4; w++)
          if (way_line[b][w] == order[(k + 2 * b) % 16]) begin
            hit = 1;
            way = w;
          end
        if (!hit) begin
          for (int w = 3; w >= 0; w--)
            if (way_line[b][w] < 0)
              way = w;
          if (way < 0)
            way = tree[b][0] ? (tree[b][2] ? 3 : 2) : (tree[b][1] ? 1 : 0);
          way_line[b][way] = order[(k + 2 * b) % 16];
        end
        tree[b][0] = !way[1];
        if (way[1])
          tree[b][2] = !way[0];
        else
          tree[b][1] = !way[0];

        if (hit == (ar_t.exists(a[39:6]) && ar_t[a[39:6]] >= t_step))
          fail($sformatf("bank %0d step %0d: read of %h %s, expected the pseudo-LRU victim choice to %s it",
                         b, k, a, hit ? "missed" : "hit", hit ? "keep" : "drop"));
      end
    end
    ace_latency = 220;
  endtask

  // Victims in every set of every bank against the tree pseudo-LRU model.
  // After a flush, four misses fill the ways of a set in order and leave its
  // tree at 0. Two hits then point the tree at way 1, 2 or 3, and a fifth miss
  // must evict that way, so every set's tree has to keep the bits of lookups
  // that lie far apart.
  int sweep_line [4][64][4];
  bit [2:0] sweep_tree [4][64];
  bit sweep_hit [4][64][4];

  // Look a line up in the model: a hit, else the lowest invalid way, else the tree's way
  function automatic bit sweep_touch(int b, int s, int tag);
    int way;
    bit hit;
    hit = 0;
    way = -1;
    for (int w = 0; w < 4; w++)
      if (sweep_line[b][s][w] == tag) begin
        hit = 1;
        way = w;
      end
    if (!hit) begin
      for (int w = 3; w >= 0; w--)
        if (sweep_line[b][s][w] < 0)
          way = w;
      if (way < 0)
        way = sweep_tree[b][s][0] ? (sweep_tree[b][s][2] ? 3 : 2) : (sweep_tree[b][s][1] ? 1 : 0);
      sweep_line[b][s][way] = tag;
    end
    sweep_tree[b][s][0] = !way[1];
    if (way[1])
      sweep_tree[b][s][2] = !way[0];
    else
      sweep_tree[b][s][1] = !way[0];
    return hit;
  endfunction

  task automatic test_victim_every_set();
    int first_way [4];
    int second_way [4];
    int wrong;
    int checked;
    bit missed;
    bit [39:0] a;
    longint t_check;
    // hit ways by set number modulo 4, which leave the victims at ways 1, 3, 2 and 3
    first_way = '{0, 2, 3, 2};
    second_way = '{2, 0, 1, 1};
    ace_latency = 16;

    // empty every way
    csr_write(R_FLUSH, 1);
    wait_flush(20000);
    wait_idle(3000, "flush ahead of the victim sweep");
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < 64; s++) begin
        sweep_tree[b][s] = 3'b000;
        for (int w = 0; w < 4; w++)
          sweep_line[b][s][w] = -1;
      end
    end

    // fill the four ways of every set, port b on bank b
    /*verilator unroll_disable*/
    for (int s = 0; s < 64; s++) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < 4; t++) begin
        /*verilator unroll_disable*/
        for (int b = 0; b < 4; b++) begin
          void'(read_burst(b, make_addr(320 + t, s, b), 1));
          void'(sweep_touch(b, s, 320 + t));
        end
      end
    end
    wait_idle(20000, "victim sweep fills");

    // turn each tree away from way 0 with two hits
    /*verilator unroll_disable*/
    for (int s = 0; s < 64; s++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < 4; b++) begin
        void'(read_burst(b, make_addr(320 + first_way[s % 4], s, b), 1));
        void'(sweep_touch(b, s, 320 + first_way[s % 4]));
        void'(read_burst(b, make_addr(320 + second_way[s % 4], s, b), 1));
        void'(sweep_touch(b, s, 320 + second_way[s % 4]));
      end
    end
    wait_idle(5000, "victim sweep hits");

    // miss once more in every set
    /*verilator unroll_disable*/
    for (int s = 0; s < 64; s++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < 4; b++) begin
        void'(read_burst(b, make_addr(324, s, b), 1));
        void'(sweep_touch(b, s, 324));
      end
    end
    wait_idle(10000, "victim sweep misses");

    // read the first four lines again: only the victim may miss
    t_check = now;
    /*verilator unroll_disable*/
    for (int s = 0; s < 64; s++) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < 4; t++) begin
        /*verilator unroll_disable*/
        for (int b = 0; b < 4; b++) begin
          void'(read_burst(b, make_addr(320 + t, s, b), 1));
          sweep_hit[b][s][t] = sweep_touch(b, s, 320 + t);
        end
      end
    end
    wait_idle(20000, "victim sweep checks");
    wrong = 0;
    checked = 0;
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < 64; s++) begin
        /*verilator unroll_disable*/
        for (int t = 0; t < 4; t++) begin
          a = make_addr(320 + t, s, b);
          missed = ar_t.exists(a[39:6]) && ar_t[a[39:6]] >= t_check;
          checked = checked + 1;
          if (missed == sweep_hit[b][s][t]) begin
            wrong = wrong + 1;
            if (wrong <= 8)
              fail($sformatf("bank %0d set %0d: read of %h %s, expected the pseudo-LRU victim choice to %s it",
                             b, s, a, missed ? "missed" : "hit", missed ? "keep" : "drop"));
          end
        end
      end
    end
    if (wrong > 8)
      fail($sformatf("victim sweep: %0d more reads against the pseudo-LRU victim choice", wrong - 8));
    $display("victim sweep: %0d reads over 256 sets, %0d against the pseudo-LRU victim choice, done at cycle %0d",
             checked, wrong, now);
    ace_latency = 220;
  endtask

  task automatic expect_counters(input int want [8]);
    bit [31:0] v;
    string names [8];
    names = '{"read hit", "read miss", "write hit", "write miss", "refused", "snoop", "WriteBack", "fill"};
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      csr_read(R_CNT_READ_HIT + 12'(4 * i), v);
      if (int'(v) != want[i])
        fail($sformatf("counter %s reads %0d, expected %0d", names[i], v, want[i]));
    end
  endtask

  // Sustained workload: hit, fill and miss throughput
  task automatic test_workload();
    int tag;
    int n;
    longint base [4];
    longint b0 [4];
    longint t0;
    longint wb0;
    real rate;
    real hit_rate [2][4];
    real hit_min;
    real fill_worst;
    real miss_rate [5];
    real miss_min;
    string miss_name [5];
    int lines;
    int wb_b_latency = 20;
    longint r_lines0;
    longint r_late0;

    // prefill 32 lines of bank p for port p
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 32; i++)
        void'(read_burst(p, make_addr(32 + p, i, p), 4));
    wait_idle(20000, "hit prefill");
    cycles(20);

    // hit reads, then hit writes, four ports on four banks
    /*verilator unroll_disable*/
    for (int wr = 0; wr < 2; wr++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++) begin
        base[p] = wr ? w_beats[p] : r_beats[p];
        /*verilator unroll_disable*/
        for (int i = 0; i < 128; i++)
          if (wr)
            void'(write_burst(p, make_addr(32 + p, i % 32, p), 4));
          else
            void'(read_burst(p, make_addr(32 + p, i % 32, p), 4));
      end
      n = 0;
      while (n < 4000) begin
        bit ready;
        ready = 1;
        /*verilator unroll_disable*/
        for (int p = 0; p < 4; p++)
          if ((wr ? w_beats[p] : r_beats[p]) - base[p] < 64)
            ready = 0;
        if (ready)
          break;
        @(posedge clk);
        n = n + 1;
      end
      t0 = now;
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++)
        b0[p] = wr ? w_beats[p] : r_beats[p];
      cycles(256);
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++) begin
        hit_rate[wr][p] = 16.0 * real'((wr ? w_beats[p] : r_beats[p]) - b0[p]) / real'(now - t0);
        $display("hit %s port %0d: %0.2f bytes per cycle", wr ? "writes" : "reads", p, hit_rate[wr][p]);
      end
      wait_idle(20000, "hit phase");
    end
    // whole-line write hits from one port, rotating over the banks
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++)
      void'(read_burst(i % 4, stream_addr(48, i, 0, 16), 4));
    wait_idle(20000, "rotating prefill");
    t0 = now;
    b0[0] = w_beats[0];
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++)
      void'(write_burst(0, stream_addr(48, 4 * i, 0, 16), 16));
    wait_idle(20000, "rotating write hits");
    $display("hit writes of one port rotating over the banks: %0.2f bytes per cycle from AW to last B",
             16.0 * real'(w_beats[0] - b0[0]) / real'(now - t0));

    hit_min = 16.0;
    /*verilator unroll_disable*/
    for (int wr = 0; wr < 2; wr++)
      for (int p = 0; p < 4; p++)
        if (hit_rate[wr][p] < hit_min)
          hit_min = hit_rate[wr][p];

    // fills: hold the ownership data of one miss per entry, then release it at once
    fill_worst = 0.0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      ace_hold = 1;
      /*verilator unroll_disable*/
      for (int j = 0; j < entries; j++)
        void'(read_burst(j % 4, make_addr(64 + k, 40 + j / 4, (j + j / 4) % 4), 4));
      n = 0;
      while (ace_ar_out < entries && n < 800) begin
        @(posedge clk);
        n = n + 1;
      end
      cycles(ace_latency + 10);
      fill_beats = 0;
      fill_first_t = -1;
      ace_hold = 0;
      wait_idle(5000, "fill batch");
      if (fill_beats > 0) begin
        rate = real'(fill_last_t - fill_first_t + 1) / (real'(fill_beats) / 2.0);
        $display("fill batch %0d: %0d lines in %0d cycles, %0.2f cycles per line", k, fill_beats / 2,
                 fill_last_t - fill_first_t + 1, rate);
        if (rate > fill_worst)
          fill_worst = rate;
      end
    end

    // Miss phases: one-line bursts to fresh lines keep each port full, every
    // ownership request gets its first R beat 220 cycles after AR with the
    // two beats back to back, and every WriteBack its B a fixed time after
    // its last W beat
    void'($value$plusargs("wb_b_latency=%d", wb_b_latency));
    b_delay_min = wb_b_latency - 1;
    b_delay_max = wb_b_latency - 1;
    lines = 10 * entries;
    r_lines0 = r_lines;
    r_late0 = r_lines_late;

    // read misses from one port
    miss_name[0] = "read misses, one port";
    /*verilator unroll_disable*/
    for (int i = 0; i < lines; i++)
      void'(read_burst(0, stream_addr(272, i), 4));
    measure_rounds(lines, miss_rate[0]);
    wait_idle(20000, "read misses, one port");

    // read misses from four ports, each port on its own tag and bank order
    miss_name[1] = "read misses, four ports";
    /*verilator unroll_disable*/
    for (int i = 0; i < lines / 4; i++)
      for (int p = 0; p < 4; p++)
        void'(read_burst(p, make_addr(256 + p + i / 256, (i / 4) % 64, (i + p) % 4), 4));
    measure_rounds(lines, miss_rate[1]);
    wait_idle(20000, "read misses, four ports");

    // whole-line write misses from one port, every way of sets 0 to 15 in every bank
    miss_name[2] = "whole-line write misses, one port";
    /*verilator unroll_disable*/
    for (int i = 0; i < 256; i++)
      void'(write_burst(0, stream_addr(288, i, 0, 16), 4));
    measure_rounds(256, miss_rate[2]);
    wait_idle(20000, "whole-line write misses, one port");

    // partial write misses from one port, on sets 16 to 31
    miss_name[3] = "partial write misses, one port";
    /*verilator unroll_disable*/
    for (int i = 0; i < lines; i++)
      void'(write_burst(0, stream_addr(320, i, 16, 16), 4, 1));
    measure_rounds(lines, miss_rate[3]);
    wait_idle(20000, "partial write misses, one port");

    // read misses from four ports on the dirty sets: each of the four lines
    // of a set evicts a dirty way
    miss_name[4] = "read misses evicting dirty lines, four ports";
    wb0 = wb_count;
    /*verilator unroll_disable*/
    for (int i = 0; i < lines / 4; i++)
      for (int p = 0; p < 4; p++)
        void'(read_burst(p, make_addr(336 + p, i / 4, (i + p) % 4), 4));
    measure_rounds(lines, miss_rate[4]);
    wait_idle(20000, "read misses evicting dirty lines");
    $display("read misses on dirty sets caused %0d WriteBacks", wb_count - wb0);
    if (wb_count - wb0 < lines)
      fail($sformatf("%0d read misses on dirty sets caused only %0d WriteBacks", lines, wb_count - wb0));
    b_delay_min = 8;
    b_delay_max = 24;
    $display("miss phases: %0d of %0d lines had a late or split R", r_lines_late - r_late0, r_lines - r_lines0);

    // read back what was written back, from another port, and some of the
    // partial writes, by reads and by snoops
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++)
      void'(read_burst(1 + i % 3, stream_addr(288, 4 * i, 0, 16), 16));
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      void'(read_burst(i % 4, stream_addr(320 + i % 4, 4 * i, 16, 16), 16));
      void'(snoop(stream_addr(320 + (i + 1) % 4, 4 * i + i % 4, 16, 16), SN_READ_SHARED));
    end
    wait_idle(20000, "read back");

    miss_min = 1.0e9;
    /*verilator unroll_disable*/
    for (int k = 0; k < 5; k++) begin
      $display("%s: %0.4f bytes per cycle, %0.5f per entry", miss_name[k], miss_rate[k],
               miss_rate[k] / real'(entries));
      if (miss_rate[k] < miss_min)
        miss_min = miss_rate[k];
    end
    $display("FIGURE hit_bytes_per_port_cycle %0.2f", hit_min);
    $display("FIGURE fill_cycles_per_line %0.2f", fill_worst);
    $display("FIGURE miss_bytes_per_cycle %0.4f", miss_min);
    $display("FIGURE tracker_entries %0d", entries);
  endtask

  // A write piece that hits, with a whole first beat and partial beats after
  // it, right behind a one-beat read piece that misses in the same bank. Each
  // partial beat of the hit is merged into the line (interface specification,
  // section Latency and throughput: a partial beat holds its bank for its
  // merge), and the line read back must show every written byte. The read
  // comes from the write's own port or from another, 0 to 7 cycles after the
  // write is queued, so that its piece reaches the bank just before the
  // write's at some offsets.
  task automatic test_merge_after_miss();
    bit [39:0] h;
    bit [39:0] m;
    int tag;
    int p;
    int q;
    /*verilator unroll_disable*/
    for (int k = 0; k < 32; k++) begin
      p = k % 4;
      q = (k / 8) % 2 == 0 ? p : (p + 1 + k / 16) % 4;
      h = make_addr(470 + k, 40 + k % 16, k % 4);
      m = make_addr(510 + k, 56 + k % 8, k % 4, k % 3);
      tag = read_burst(p, h, 4);
      wait_tag(tag, 5000, "merge prefill");
      wait_idle(5000, "merge prefill");
      void'(write_burst(p, h, 4, 3, 16'h0ff0 ^ 16'(k)));
      cycles(k % 8);
      void'(read_burst(q, m, 1));
      wait_idle(5000, "partial write hit behind a miss");
      tag = read_burst(p, h, 4);
      wait_tag(tag, 5000, "merge read-back");
    end
  endtask

  // Write order across banks with hits and misses, and B only after visibility
  task automatic test_order();
    int tags [$];
    int tag;
    int t_flag;
    bit [39:0] a;
    bit [39:0] d;
    bit [39:0] f;
    longint w0;
    longint t0;

    // half of a 4 KB stream is held before port 0 writes it
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i += 2)
      void'(read_burst(1, stream_addr(400, i), 4));
    wait_idle(20000, "order prefill");

    // port 0 writes the stream twice (whole lines, then partial beats) while
    // port 2 reads it backwards and the interconnect snoops after each B
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 2; pass++) begin
      tags.delete();
      w0 = w_beats[0];
      t0 = now;
      /*verilator unroll_disable*/
      for (int i = 0; i < 16; i++)
        tags.push_back(write_burst(0, stream_addr(400, 4 * i), 16, pass));
      /*verilator unroll_disable*/
      for (int k = 0; k < 3; k++)
        for (int i = 63; i >= 0; i--)
          void'(read_burst(2, stream_addr(400, i), 4));
      /*verilator unroll_disable*/
      for (int i = 0; i < 16; i++) begin
        wait_tag(tags[i], 20000, "order stream write");
        void'(snoop(stream_addr(400, 4 * i + int'(rnd() % 4)), SN_READ_ONCE));
      end
      $display("order pass %0d: port 0 wrote 4 KB at %0.2f bytes per cycle", pass,
               16.0 * real'(w_beats[0] - w0) / real'(now - t0));
      wait_idle(30000, "order stream");
    end

    // B of a missing write, then a flag through another port, then a CPU
    // read of the data: the snoop must see the data
    ace_latency = 300;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      d = stream_addr(420 + i, 4 * i + i % 4);
      f = make_addr(440, 50, (i + 1) % 4);
      tag = read_burst(1, f, 4);
      wait_tag(tag, 5000, "flag prefill");
      if (i < 4)
        tag = write_burst(0, d, 1 + i, 1);
      else if (i < 6)
        tag = write_burst(0, {d[39:6], 6'h0}, 4);
      else
        tag = write_burst(0, {d[39:6], 6'h0}, 8, 1);
      wait_tag(tag, 5000, "data write");
      t_flag = write_burst(1, f, 1, 1);
      void'(snoop(d, SN_READ_SHARED));
      if (!rack_t.exists(d[39:6]) || rack_t[d[39:6]] < start_t[tag] || rack_t[d[39:6]] >= done_t[tag])
        fail($sformatf("B of the write to %h at cycle %0d came before its ownership response", d,
                       done_t[tag]));
      wait_tag(t_flag, 5000, "flag write");
      wait_idle(5000, "flag");
    end
    ace_latency = 220;

    // a partial write holds bank 0 while port 0 writes W1 (bank 0, miss)
    // and W2 (bank 1, hit); port 2 reads W2's line, then W1's
    /*verilator unroll_disable*/
    for (int d_off = 0; d_off < 8; d_off++) begin
      bit [39:0] p_line;
      bit [39:0] x;
      bit [39:0] y;
      p_line = make_addr(460, 20 + d_off, 0);
      x = make_addr(461, 30 + d_off, 0);
      y = make_addr(462, 30 + d_off, 1);
      tag = read_burst(1, p_line, 4);
      void'(read_burst(2, y, 4));
      wait_tag(tag, 5000, "hold prefill");
      wait_idle(5000, "hold prefill");
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        void'(write_burst(1, p_line + 40'(16 * k), 1, 1));
      cycles(d_off % 4);
      void'(write_burst(0, x, 1, 1));
      tag = write_burst(0, y, 1, 1);
      /*verilator unroll_disable*/
      for (int k = 0; k < 40; k++) begin
        void'(read_burst(2, y, 1));
        void'(read_burst(2, x, 1));
      end
      wait_idle(10000, "partial-write hold");
    end

    test_b_at_commit();
    test_hit_order();
    test_tag_bypass();
    test_merge_after_miss();
  endtask

  task automatic wait_snoop(input int tag, input int limit);
    int n;
    n = 0;
    while (!snoop_cr.exists(tag) && n < limit) begin
      @(posedge clk);
      n = n + 1;
    end
  endtask

  task automatic counter(input bit [11:0] addr, output longint value);
    bit [31:0] v;
    csr_read(addr, v);
    value = longint'(v);
  endtask

  // A write waiting for ownership answers a snoop without data, and its B
  // follows the ownership response
  task automatic test_b_at_commit();
    bit [39:0] d;
    int tag;
    int stag;
    d = make_addr(470, 12, 2);
    hold_line[d >> 6] = 1;
    tag = write_burst(0, d, 1, 1);
    wait_ar(d, 2000);
    stag = snoop(d, SN_READ_ONCE);
    wait_snoop(stag, 500);
    expect_cr(stag, CR_NONE, "snoop of a write waiting for ownership");
    cycles(20);
    if (done_t.exists(tag))
      fail("B of a write before its ownership response");
    hold_line.delete(d >> 6);
    wait_tag(tag, 3000, "write after its ownership response");
    if (!rack_t.exists(d[39:6]) || done_t[tag] <= rack_t[d[39:6]])
      fail("B of a write not after the RACK of its ownership response");
    stag = snoop(d, SN_READ_ONCE);
    wait_idle(3000, "snoop after B");
    expect_cr(stag, CR_DIRTY, "snoop after the B of a write");
  endtask

  // A write hit behind an older write of its port that waits for ownership
  task automatic test_hit_order();
    bit [39:0] x;
    bit [39:0] y;
    int tx;
    int ty;
    int stag;
    longint hit0;
    longint miss0;
    longint hit1;
    longint miss1;
    longint t_snoop;
    x = make_addr(0, 0, 0);
    y = make_addr(1, 0, 0);
    void'(read_burst(1, x, 4));
    wait_idle(3000, "hit order setup");
    counter(R_CNT_WRITE_HIT, hit0);
    counter(R_CNT_WRITE_MISS, miss0);
    hold_line[y >> 6] = 1;
    ty = write_burst(1, y, 1, 1);
    tx = write_burst(1, x, 1, 1);
    wait_ar(y, 2000);
    cycles(30);
    t_snoop = now;
    stag = snoop(x, SN_READ_ONCE);
    wait_snoop(stag, 200);
    if (!snoop_cr.exists(stag))
      fail("snoop of a write hit held behind an older write not answered at once");
    expect_cr(stag, CR_CLEAN, "snoop of a write hit held behind an older write");
    cycles(20);
    if (!ar_t.exists(x[39:6]) || ar_t[x[39:6]] < t_snoop)
      fail("write hit gave up its line to a snoop but did not ask for it again");
    hold_line.delete(y >> 6);
    wait_idle(3000, "hit order");
    counter(R_CNT_WRITE_HIT, hit1);
    counter(R_CNT_WRITE_MISS, miss1);
    if (hit1 != hit0 || miss1 - miss0 != 2)
      fail($sformatf("write hit behind an older write: CNT_WRITE_HIT +%0d, CNT_WRITE_MISS +%0d, expected +0 and +2",
                     hit1 - hit0, miss1 - miss0));
    if (done_t[ty] >= done_t[tx])
      fail("B of the younger write before the B of the older one");
    void'(read_burst(2, x, 4));
    void'(read_burst(2, y, 4));
    wait_idle(3000, "hit order check");
  endtask

  // Two pieces for one missing line granted back to back in a bank
  task automatic test_tag_bypass();
    bit [39:0] x;
    int tag;
    int rtag;
    longint ru0;
    longint ref0;
    longint ref1;
    longint seq;
    bit [127:0] want;
    ace_latency = 40;
    /*verilator unroll_disable*/
    for (int v = 0; v < 2; v++) begin
      x = make_addr(2 + v, 0, 0);
      counter(R_CNT_REFUSED, ref0);
      ru0 = ru_count;
      @(posedge clk);
      tag = write_burst(1, x, 1, v == 0 ? 1 : 0);
      seq = wseq[1];
      if (v == 0) begin
        void'(write_burst(0, x + 40'h10, 1, 1));
      end else begin
        rtag = read_burst(0, x, 4);
        keep_data[rtag] = 1;
      end
      wait_idle(3000, "two pieces on one missing line");
      counter(R_CNT_REFUSED, ref1);
      if (ru_count - ru0 != 1)
        fail($sformatf("two pieces on one missing line issued %0d ownership requests", ru_count - ru0));
      if (ref1 == ref0)
        fail("the second piece on a pending line was not refused");
      // the arbiter decides which piece goes first, so the read returns the
      // written beat whole or not at all
      if (v == 1) begin
        want = write_data(1, seq, x);
        if (kept_data[rtag].size() == 0
            || (kept_data[rtag][0] != want && kept_data[rtag][0] != base_beat(x[39:4])))
          fail($sformatf("read racing a write on its line returns %h, expected %h or %h",
                         kept_data[rtag].size() > 0 ? kept_data[rtag][0] : 128'h0, want,
                         base_beat(x[39:4])));
      end
      void'(read_burst(2, x, 4));
      wait_idle(3000, "two pieces check");
    end
    ace_latency = 220;
  endtask

  // Snoops right after RACK, during WriteBacks, and in every line state
  // A snoop that follows the RACK of a line finds the line owned, even while the line's R beats
  // still wait in the block behind the staging line
  task automatic test_snoop_after_held_rack();
    bit [39:0] first;
    bit [39:0] second;
    bit [39:0] third;
    bit [3:0] kinds [5];
    bit [3:0] kind;
    int tags [$];
    int stag;
    int p;
    int latency;
    int owned;
    int delay;
    int n;

    kinds = '{SN_READ_SHARED, SN_READ_ONCE, SN_READ_UNIQUE, SN_CLEAN_INVALID, SN_MAKE_INVALID};
    latency = ace_latency;
    ace_latency = 20;
    owned = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 20; i++) begin
      p = i % 4;
      kind = kinds[(i / 2) % 5];
      delay = (i < 10) ? i % 2 : 2 + i % 3;
      first = make_addr(610 + i, 20, p);
      second = make_addr(610 + i, 21, (p + 1) % 4);
      third = make_addr(610 + i, 22, (p + 2) % 4);
      pass_dirty_pct = (i % 2 == 1) ? 100 : 0;

      // one partial write whose answer the interconnect holds, then two whole lines behind it
      ace_hold = 1;
      hold_line[first[39:6]] = 1;
      tags.delete();
      tags.push_back(write_burst(p, first, 1, 1));
      tags.push_back(write_burst(p, second, 4));
      tags.push_back(write_burst(p, third, 4));
      wait_ar(first, 2000);
      wait_ar(second, 2000);
      wait_ar(third, 2000);
      cycles(ace_latency + 4);

      // the two answers go back to back, and the third line is snooped after its RACK
      rack_snoop_kind[third[39:6]] = kind;
      rack_snoop_delay[third[39:6]] = delay;
      ace_hold = 0;
      n = 0;
      while (!rack_snoop_tag.exists(third[39:6]) && n < 2000) begin
        @(posedge clk);
        n = n + 1;
      end
      stag = rack_snoop_tag.exists(third[39:6]) ? rack_snoop_tag[third[39:6]] : 0;
      wait_snoop(stag, 500);
      if (!snoop_cr.exists(stag))
        fail($sformatf("snoop %b of %h, delay %0d after its RACK, not answered", kind, third, delay));
      else if (!snoop_cr[stag][4])
        fail($sformatf("snoop %b of %h, delay %0d after its RACK, answered %b without WasUnique",
                       kind, third, delay, snoop_cr[stag]));
      else
        owned = owned + 1;
      rack_snoop_tag.delete(third[39:6]);
      hold_line.delete(first[39:6]);
      foreach (tags[k])
        wait_tag(tags[k], 3000, "write behind a held answer");
      wait_idle(3000, "writes behind a held answer");

      // the block holds no line that the interconnect counts as gone
      void'(read_burst((p + 1) % 4, third, 4));
      void'(snoop(third, SN_CLEAN_INVALID));
      wait_idle(3000, "line snooped after its RACK");
    end
    $display("snoop after a RACK with its beats held: %0d of 20 lines answered as owned", owned);
    pass_dirty_pct = 0;
    ace_latency = latency;
    csr_write(R_FLUSH, 1);
    wait_flush(20000);
    wait_idle(3000, "flush after the snoops that follow RACK");
  endtask

  task automatic test_snoop();
    int tags [$];
    int tag;
    int stag;
    bit [39:0] a;
    bit [3:0] kinds [8];
    longint late;
    longint ru_before;
    longint t_filled;
    int met;

    kinds = '{SN_READ_ONCE, SN_READ_SHARED, SN_READ_CLEAN, SN_READ_NSD, SN_CLEAN_SHARED,
              SN_READ_UNIQUE, SN_CLEAN_INVALID, SN_MAKE_INVALID};

    // snoop each bank and flush before any piece has reached a bank: nothing
    // waits, so each must finish at once
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      stag = snoop(make_addr(495, 2, b), kinds[b]);
      wait_snoop(stag, 200);
      expect_cr(stag, CR_NONE, $sformatf("snoop of bank %0d before any traffic", b));
    end
    csr_write(R_FLUSH, 1);
    wait_flush(2000);

    // hold the write-back of the flush's only dirty line, the last way of its
    // set, and read a line into the empty set after it meanwhile. The walk
    // steps one way per cycle and takes that set's first way before the
    // write-back buffer fills, so the line lands behind the walk and must stay.
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++)
      void'(read_burst(1, make_addr(496 + i, 10, 1), 4));
    wait_idle(3000, "clean lines ahead of the walk");
    void'(write_burst(1, make_addr(499, 10, 1), 4));
    wait_idle(3000, "dirty line ahead of the walk");
    wready_pct = 0;
    csr_write(R_FLUSH, 1);
    late = 0;
    while (ace_wb_out == 0 && late < 2000) begin
      @(posedge clk);
      late = late + 1;
    end
    if (ace_wb_out == 0)
      fail("the flush wrote back no dirty line");
    a = make_addr(500, 11, 1);
    tag = read_burst(2, a, 4);
    wait_tag(tag, 2000, "read behind a held write-back");
    t_filled = now;
    wready_pct = 100;
    wait_flush(2000);
    wait_idle(3000, "flush after the held write-back");
    tag = read_burst(3, a, 4);
    wait_idle(3000, "line read in behind the walk");
    if (ar_t[a[39:6]] > t_filled)
      fail("the flush dropped a line read in after its walk had passed the way");
    test_flush_passes_in_flight();

    // a core polls each line that a port reads: its snoop follows every RACK
    snoop_after_rack = 1;
    snoop_after_rack_kind = SN_READ_UNIQUE;
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) begin
      tags.delete();
      /*verilator unroll_disable*/
      for (int i = 0; i < 6; i++)
        tags.push_back(read_burst(p, make_addr(500 + p, 8 + i, (i + p) % 4), i < 3 ? 4 : 1 + i % 4));
      /*verilator unroll_disable*/
      for (int i = 0; i < 6; i++) begin
        a = make_addr(500 + p, 8 + i, (i + p) % 4);
        wait_tag(tags[i], 3000, "read racing a snoop after RACK");
        if (done_t.exists(tags[i]) && rack_t.exists(a[39:6])) begin
          late = done_t[tags[i]] - rack_t[a[39:6]];
          if (late > 64 || late < -64)
            fail($sformatf("read of %h done %0d cycles after the RACK of its fill (bound 64)", a, late));
        end
      end
      // writes too: the snoop waits for the commit of the oldest entry
      tag = write_burst(p, make_addr(510 + p, 9, p), 2, 1);
      wait_tag(tag, 3000, "write racing a snoop after RACK");
    end
    wait_idle(10000, "snoop after RACK");
    snoop_after_rack = 0;

    // the line of a filled read is lost (snoop, flush, clean eviction) while
    // RREADY is low: the beats still come from the fill, with no new request
    /*verilator unroll_disable*/
    for (int v = 0; v < 3; v++) begin
      a = make_addr(590 + v, 7, 2);
      rready_hold[0] = 1;
      ru_before = ru_count;
      snoop_after_rack = (v == 0);
      last_rack_snoop = 0;
      tag = read_burst(0, a, 4);
      wait_ar(a, 2000);
      late = 0;
      while (!rack_t.exists(a[39:6]) && late < 2000) begin
        @(posedge clk);
        late = late + 1;
      end
      snoop_after_rack = 0;
      if (v == 0) begin
        cycles(4);
        wait_snoop(last_rack_snoop, 500);
        expect_cr(last_rack_snoop, CR_CLEAN, "snoop right after RACK of a read waiting for RREADY");
      end else if (v == 1) begin
        csr_write(R_FLUSH, 1);
        wait_flush(20000);
      end else begin
        /*verilator unroll_disable*/
        for (int i = 1; i <= 5; i++)
          void'(read_burst(1, make_addr(590 + 16 * i, 7, 2), 4));
        wait_ports_of(4'b0010, 5000, "clean eviction under a waiting read");
      end
      cycles(40);
      rready_hold[0] = 0;
      wait_tag(tag, 2000, "read served from its fill");
      if (ru_count - ru_before != (v == 2 ? 6 : 1))
        fail($sformatf("read whose line was lost issued %0d ownership requests", ru_count - ru_before));
      wait_idle(3000, "read served from its fill");
    end

    // every snoop kind during a WriteBack, forced by a flush and by eviction

    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      snoop_on_wb = 1;
      snoop_on_wb_kind = kinds[k];
      snoop_on_wb_b_delay = 80;
      wb_snoop_tags.delete();
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++)
        void'(write_burst(i, make_addr(520 + k, 12 + i, i), 4, i));
      wait_idle(5000, "dirty lines");
      csr_write(R_FLUSH, 1);
      wait_flush(20000);
      wait_idle(5000, "flush with snoops");
      // eviction: five misses into the set of a dirty line
      void'(write_burst(3, make_addr(530 + k, 14, 3), 4));
      wait_idle(5000, "dirty line");
      /*verilator unroll_disable*/
      for (int i = 1; i <= 5; i++)
        void'(read_burst(3, make_addr(530 + k + 16 * i, 14, 3), 4));
      wait_idle(10000, "eviction with snoop");
      snoop_on_wb = 0;
      met = 0;
      foreach (wb_snoop_tags[i]) begin
        stag = wb_snoop_tags[i];
        if (!snoop_mask.exists(stag) || !snoop_mask[stag][D_WB])
          continue;
        met = met + 1;
        if (snoop_invalidating(kinds[k]))
          expect_cr(stag, CR_NONE, "invalidating snoop during a WriteBack");
        else if (!snoop_mask[stag][D_NONE] && !snoop_mask[stag][D_HELD])
          expect_cr(stag, CR_WB, "snoop during a WriteBack");
      end
      $display("snoop %b: %0d of %0d WriteBacks met their snoop while outstanding", kinds[k], met,
               wb_snoop_tags.size());
      if (met < 3)
        fail($sformatf("snoop %b: only %0d WriteBacks met a snoop", kinds[k], met));
    end

    // each kind on a line that is absent, clean, dirty, or waiting for ownership
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      // absent
      stag = snoop(make_addr(540 + k, 3, 0), kinds[k]);
      wait_idle(3000, "snoop of an absent line");
      expect_cr(stag, CR_NONE, "absent line");

      // clean
      tag = read_burst(0, make_addr(541 + k, 3, 1), 4);
      wait_idle(3000, "clean line");
      stag = snoop(make_addr(541 + k, 3, 1), kinds[k], 1);
      wait_idle(3000, "snoop of a clean line");
      expect_cr(stag, CR_CLEAN, "clean line");
      tag = read_burst(1, make_addr(541 + k, 3, 1), 4);

      // dirty
      tag = write_burst(1, make_addr(542 + k, 3, 2), 4, 1);
      wait_idle(3000, "dirty line");
      stag = snoop(make_addr(542 + k, 3, 2), kinds[k], 1);
      wait_idle(3000, "snoop of a dirty line");
      expect_cr(stag, kinds[k] == SN_MAKE_INVALID ? CR_CLEAN : CR_DIRTY, "dirty line");
      tag = read_burst(2, make_addr(542 + k, 3, 2), 4);

      // waiting for ownership
      hold_line[make_addr(543 + k, 3, 3) >> 6] = 1;
      tag = write_burst(2, make_addr(543 + k, 3, 3), 1, 1);
      wait_ar(make_addr(543 + k, 3, 3), 2000);
      stag = snoop(make_addr(543 + k, 3, 3), kinds[k], 1);
      cycles(40);
      hold_line.delete(make_addr(543 + k, 3, 3) >> 6);
      wait_idle(3000, "snoop of a pending line");
      expect_cr(stag, CR_NONE, "line waiting for ownership");
      tag = read_burst(3, make_addr(543 + k, 3, 3), 4);
      wait_idle(3000, "after snoop");
    end

    // DVM leaves a held line in place
    tag = read_burst(0, make_addr(560, 4, 0), 4);
    wait_idle(3000, "DVM line");
    stag = snoop(40'h0, SN_DVM_MESSAGE);
    wait_idle(3000, "DVM");
    expect_cr(stag, CR_NONE, "DVM message");
    stag = snoop(40'h0, SN_DVM_COMPLETE);
    wait_idle(3000, "DVM");
    expect_cr(stag, CR_NONE, "DVM complete");
    ru_before = ru_count;
    tag = read_burst(1, make_addr(560, 4, 0), 4);
    wait_idle(3000, "DVM line read");
    if (ru_count != ru_before)
      fail("a DVM snoop took a line from the cache");

    // ownership data with PassDirty must come back as dirty data
    pass_dirty_pct = 100;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++)
      void'(read_burst(i, make_addr(570, 5, i), 4));
    wait_idle(3000, "PassDirty fills");
    pass_dirty_pct = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      stag = snoop(make_addr(570, 5, i), i == 3 ? SN_MAKE_INVALID : kinds[i], 1);
      wait_idle(3000, "snoop of a PassDirty line");
      expect_cr(stag, i == 3 ? CR_CLEAN : CR_DIRTY, "line filled with PassDirty");
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++)
      void'(read_burst(i, make_addr(570, 5, i), 4));

    // the same random mix with several snoops in flight and slow CR and CD
    snoop_max_out = 4;
    crready_pct = 50;
    cdready_pct = 50;
    /*verilator unroll_disable*/
    for (int i = 0; i < 200; i++) begin
      a = make_addr(580 + int'(rnd() % 3), 6 + int'(rnd() % 2), int'(rnd() % 4));
      case (rnd() % 4)
        0: void'(read_burst(int'(rnd() % 4), a, 4));
        1: void'(write_burst(int'(rnd() % 4), a, 1, 1));
        2: void'(write_burst(int'(rnd() % 4), a, 4));
        default: void'(snoop(a, kinds[rnd() % 8], chance(50)));
      endcase
      cycles(int'(rnd() % 12));
    end
    wait_idle(20000, "snoop mix");
    snoop_max_out = 1;
    crready_pct = 100;
    cdready_pct = 100;

    test_snoop_after_held_rack();
  endtask

  // Four dirty lines fill the write-back addresses of every bank, their B held
  // back, and the next way of the walk is in flight for a read. The walk must
  // leave that way alone and go on, so the line stays held once its fill is
  // written, although the walk waits for a B before the way after it.
  task automatic test_flush_passes_in_flight();
    bit [39:0] lines [4];
    int tags [4];
    longint wb0;
    longint t_filled;
    int n;
    b_delay_min = 400;
    b_delay_max = 400;
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < 4; w++)
        void'(write_burst(b, make_addr(600 + w, 30, b), 4));
    wait_idle(3000, "dirty set ahead of the walk");
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      lines[b] = make_addr(610, 31, b);
      hold_line[lines[b] >> 6] = 1;
      tags[b] = read_burst((b + 1) % 4, lines[b], 4);
    end
    wait_requests(4, 1000, "reads in flight ahead of the walk");
    wb0 = wb_count;
    csr_write(R_FLUSH, 1);
    n = 0;
    while (wb_count - wb0 < 16 && n < 2000) begin
      @(posedge clk);
      n = n + 1;
    end
    if (wb_count - wb0 < 16)
      fail($sformatf("the flush wrote back %0d of 16 dirty lines", wb_count - wb0));
    cycles(40);
    $display("flush over in-flight ways: %0d WriteBacks wait for B, reads released at cycle %0d", ace_wb_out, now);
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      hold_line.delete(lines[b] >> 6);
      wait_tag(tags[b], 1000, "read in flight during the flush");
    end
    t_filled = now;
    wait_flush(20000);
    b_delay_min = 8;
    b_delay_max = 24;
    wait_idle(3000, "flush over in-flight ways");
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++)
      void'(read_burst((b + 2) % 4, lines[b], 4));
    wait_idle(3000, "lines in flight during the flush");
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++)
      if (ar_t[lines[b] >> 6] > t_filled)
        fail($sformatf("bank %0d: the flush dropped a line that was in flight when its walk passed the way", b));
  endtask

  task automatic expect_cr(input int tag, input bit [4:0] want, input string what);
    if (!snoop_cr.exists(tag))
      fail($sformatf("%s: snoop %0d not answered", what, tag));
    else if (snoop_cr[tag] != want)
      fail($sformatf("%s: snoop answered %b, expected %b", what, snoop_cr[tag], want));
  endtask

  task automatic wait_ar(input bit [39:0] a, input int limit);
    int n;
    n = 0;
    while (dir_of(a[39:6]) != D_PEND && n < limit) begin
      @(posedge clk);
      n = n + 1;
    end
    if (dir_of(a[39:6]) != D_PEND)
      fail($sformatf("no ownership request for %h", a));
  endtask

  task automatic wait_flush(input int limit);
    bit [31:0] v;
    int n;
    n = 0;
    do begin
      csr_read(R_STATUS, v);
      n = n + 1;
    end while (!v[2] && n < limit / 8);
    if (!v[2])
      fail($sformatf("flush not done, STATUS %h", v));
    if (v[1])
      fail($sformatf("STATUS %h: flush_busy with flush_done", v));
  endtask

  // Deadlock cases: two ports on two lines, refused reads, reads waiting for RREADY
  task automatic test_hang();
    int tag;
    int tags [$];
    bit [39:0] x;
    bit [39:0] y;
    bit [39:0] fill;
    bit [39:0] a;
    longint t_hold;

    // two ports on lines X and Y with only two free entries
    /*verilator unroll_disable*/
    for (int round = 0; round < 6; round++) begin
      x = make_addr(600 + round, 40, 0);
      y = make_addr(600 + round, 40, round % 2 == 0 ? 1 : 0);
      if (y == x)
        y = make_addr(620 + round, 40, 0);
      tag = read_burst(0, x, 4);
      wait_idle(3000, "X prefill");
      /*verilator unroll_disable*/
      for (int i = 0; i < entries - 2; i++) begin
        fill = make_addr(640 + round, i % 16, i / 16 + 2);
        hold_line[fill >> 6] = 1;
        void'(read_burst(2 + i % 2, fill, 1));
      end
      cycles(60);
      void'(write_burst(1, y, 1, 1));
      cycles(round % 3);
      void'(write_burst(0, y, 1, 1));
      void'(write_burst(0, x, round < 3 ? 1 : 4, round < 3 ? 1 : 0));
      cycles(round % 2);
      void'(write_burst(1, x, 1, 1));
      void'(write_burst(1, y, 1, 1));
      t_hold = now;
      wait_ports_of(2'b11, 4000, "two-port sequence with two entries");
      hold_line.delete();
      wait_idle(6000, "two-port sequence");
      void'(read_burst(2, x, 4));
      void'(read_burst(3, y, 4));
      void'(snoop(x, SN_READ_SHARED));
      void'(snoop(y, SN_READ_ONCE));
      wait_idle(3000, "two-port check");
    end

    // a refused read: four write misses hold every way of set 17 in bank 0
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      a = make_addr(660 + i, 17, 0);
      hold_line[a >> 6] = 1;
      void'(write_burst(1, a, 1, 1));
    end
    cycles(80);
    void'(read_burst(0, make_addr(670, 17, 0), 4));
    /*verilator unroll_disable*/
    for (int i = 0; i < 20; i++)
      void'(read_burst(0, make_addr(671, i, 1 + i % 3), 4));
    cycles(400);
    /*verilator unroll_disable*/
    for (int i = 0; i < 20; i++) begin
      a = make_addr(671, i, 1 + i % 3);
      if (ar_t.exists(a[39:6]))
        fail($sformatf("read of %h took an entry while an older read of its port was refused", a));
    end
    hold_line.delete();
    wait_idle(10000, "refused read");

    // reads waiting for RREADY hold every entry, and writes must still complete
    rready_hold[0] = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < entries + 8; i++)
      void'(read_burst(0, make_addr(680, i % 64, i / 64), 4));
    cycles(ace_latency + 200);
    tag = write_burst(0, make_addr(690, 1, 2), 1, 1);
    wait_tag(tag, 2000, "write while reads wait for RREADY");
    tag = write_burst(1, make_addr(691, 1, 3), 1, 1);
    wait_tag(tag, 2000, "second port's write while reads wait for RREADY");
    tag = write_burst(0, make_addr(692, 2, 2), 4);
    wait_tag(tag, 2000, "whole-line write while reads wait for RREADY");
    rready_hold[0] = 0;
    wait_idle(10000, "reads after RREADY");

    test_replay_with_entries_taken();
  endtask

  // Wait until the interconnect has a given number of requests open
  task automatic wait_requests(input int count, input int limit, input string what);
    int n;
    n = 0;
    while (ace_ar_out < count && n < limit) begin
      @(posedge clk);
      n = n + 1;
    end
    if (ace_ar_out < count)
      fail($sformatf("%s: %0d of %0d ownership requests after %0d cycles", what, ace_ar_out, count, limit));
  endtask

  // Refusals with every entry taken, the reserve one too. A refused piece is
  // presented again in the cycle after its outcome, and a bank that refused a
  // miss for want of an entry is offered the next one freed. So a hit behind a
  // snoop returns within a presentation round (4 cycles) and its hit latency
  // (6) of the snoop's end, and a waiting miss is looked up and issued within
  // a few cycles of an entry freeing. The bound leaves margin on both.
  localparam int REPLAY_BOUND = 16;

  task automatic test_replay_with_entries_taken();
    bit [39:0] dirty;
    bit [39:0] held;
    bit [39:0] miss;
    bit [39:0] fillers [$];
    int filler_tags [$];
    int stag;
    int rtag;
    int wtag;
    longint late;
    string kind;
    ace_latency = 60;
    /*verilator unroll_disable*/
    for (int r = 0; r < 4; r++) begin
      // make a dirty and a clean line in one set of bank r
      dirty = make_addr(1300 + r, 50, r);
      held = make_addr(1304 + r, 50, r);
      void'(write_burst(r, dirty, 4));
      void'(read_burst(r, held, 4));
      wait_idle(3000, "lines for the replay checks");

      // take every entry: reads of the other ports, then the reserve entry
      // by the oldest write of one of them
      fillers.delete();
      filler_tags.delete();
      /*verilator unroll_disable*/
      for (int i = 0; i < entries; i++) begin
        fillers.push_back(make_addr(1310 + r, 51 + i / 4, i % 4));
        hold_line[fillers[i] >> 6] = 1;
        filler_tags.push_back(read_burst((r + 1 + i % 3) % 4, fillers[i], 1));
      end
      wait_requests(entries, 1000, "reads taking every entry");
      miss = make_addr(1320 + r, 52, (r + 1) % 4);
      hold_line[miss >> 6] = 1;
      void'(write_burst((r + 1) % 4, miss, 1, 1));
      wait_requests(entries + 1, 1000, "write taking the reserve entry");

      // hold a read hit and a write hit behind a snoop whose data waits
      cdready_pct = 0;
      stag = snoop(dirty, SN_READ_SHARED);
      cycles(30);
      rtag = read_burst(r, held, 4);
      wtag = write_burst(r, held + 40'h10, 1, 1);
      cycles(20);
      cdready_pct = 100;
      wait_tag(rtag, 1000, "read hit behind a snoop");
      wait_tag(wtag, 1000, "write hit behind a snoop");
      if (!done_t.exists(stag)) begin
        fail("snoop of a dirty line not done with its data taken");
      end else begin
        late = first_t[rtag] - done_t[stag];
        $display("port %0d: read hit %0d cycles after the snoop it waited for", r, late);
        if (late > REPLAY_BOUND)
          fail($sformatf("port %0d: read hit behind a snoop returned %0d cycles after the snoop (bound %0d)", r,
                         late, REPLAY_BOUND));
        late = done_t[wtag] - done_t[stag];
        $display("port %0d: write hit %0d cycles after the snoop it waited for", r, late);
        if (late > REPLAY_BOUND)
          fail($sformatf("port %0d: write hit behind a snoop answered %0d cycles after the snoop (bound %0d)", r,
                         late, REPLAY_BOUND));
      end

      // free one filler for a waiting write miss, then one for a waiting read miss
      /*verilator unroll_disable*/
      for (int k = 0; k < 2; k++) begin
        kind = k == 0 ? "write" : "read";
        miss = make_addr(1330 + r, 53 + k, (r + 2 + k) % 4);
        hold_line[miss >> 6] = 1;
        if (k == 0)
          void'(write_burst(r, miss, 1, 1));
        else
          void'(read_burst(r, miss, 1));
        cycles(8);
        hold_line.delete(fillers[k] >> 6);
        wait_tag(filler_tags[k], 1000, "filler read");
        late = 0;
        while (!ar_t.exists(miss[39:6]) && late < 1000) begin
          @(posedge clk);
          late = late + 1;
        end
        late = ar_t.exists(miss[39:6]) ? ar_t[miss[39:6]] - done_t[filler_tags[k]] : 1000;
        $display("port %0d: %s miss took a freed entry after %0d cycles", r, kind, late);
        if (late > REPLAY_BOUND)
          fail($sformatf("port %0d: %s miss took a freed entry %0d cycles after it was freed (bound %0d)", r,
                         kind, late, REPLAY_BOUND));
      end

      hold_line.delete();
      wait_idle(5000, "replays with every entry taken");
    end
    ace_latency = 220;
  endtask

  task automatic wait_ports_of(input bit [3:0] mask, input int limit, input string what);
    int n;
    bit busy;
    n = 0;
    do begin
      busy = 0;
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++)
        if (mask[p] && (rd_done[p] != rd_issued[p] || wr_done[p] != wr_issued[p]))
          busy = 1;
      if (busy) begin
        @(posedge clk);
        n = n + 1;
      end
    end while (busy && n < limit);
    if (busy)
      fail($sformatf("%s: not done after %0d cycles:%s", what, limit, progress()));
  endtask

  // Error reporting: injected parity and one-hot errors, interconnect errors,
  // unsupported bursts, and four aligned streams on one set
  task automatic check_error(input int bit_index, input int bank, input int set, input int kind,
                             input string what);
    bit [31:0] v;
    csr_read(R_ERR_STATUS, v);
    if (!v[bit_index])
      fail($sformatf("%s: ERR_STATUS %h lacks bit %0d", what, v, bit_index));
    csr_read(R_ERR_INFO, v);
    if (int'(v[11:10]) != kind || (bank >= 0 && int'(v[1:0]) != bank) || (set >= 0 && int'(v[7:2]) != set))
      fail($sformatf("%s: ERR_INFO %h, expected bank %0d set %0d kind %0d", what, v, bank, set, kind));
    cycles(4);
    if (!csr_irq)
      fail($sformatf("%s: csr_irq low with the error enabled", what));
    check_irq_enable(bit_index, what);
  endtask

  // The interrupt follows the enable of its own kind only
  task automatic check_irq_enable(input int bit_index, input string what);
    bit [2:0] enable;
    enable = bit_index == 0 ? 3'b001 : (bit_index == 3 ? 3'b100 : 3'b010);
    csr_write(R_CONTROL, 32'(~enable & 3'b111));
    cycles(6);
    if (csr_irq)
      fail($sformatf("%s: csr_irq high with CONTROL %b", what, ~enable & 3'b111));
    csr_write(R_CONTROL, 32'(enable));
    cycles(6);
    if (!csr_irq)
      fail($sformatf("%s: csr_irq low with CONTROL %b", what, enable));
    csr_write(R_CONTROL, 32'h7);
  endtask

  task automatic clear_errors();
    csr_write(R_ERR_STATUS, 32'hf);
    csr_expect(R_ERR_STATUS, 32'hf, 32'h0, "ERR_STATUS after clearing");
    cycles(4);
    if (csr_irq)
      fail("csr_irq high with every error bit clear");
  endtask

  // Three B responses wait for BREADY on every port, so that the second sits
  // in the skid register while the third burst is at the head of the queue.
  // Each must leave with its own code, an SLVERR between two OKAYs and an
  // SLVERR behind two.
  task automatic test_held_b_codes();
    bit [39:0] a;
    int tags [$];
    /*verilator unroll_disable*/
    for (int order = 0; order < 2; order++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++)
        void'(read_burst(p, make_addr(732 + p, 26, p), 4));
      wait_idle(3000, "lines for the held B responses");
      tags.delete();
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++) begin
        a = make_addr(732 + p, 26, p);
        bready_pct[p] = 0;
        tags.push_back(write_burst(p, a, 1, 1, 16'hffff, 6'(48 + p)));
        if (order == 0) begin
          tags.push_back(write_burst(p, a, 2, 0, 16'hffff, 6'(52 + p), 3'd3, 2'b01));
          tags.push_back(write_burst(p, a + 40'h10, 1, 1, 16'hffff, 6'(56 + p)));
        end else begin
          tags.push_back(write_burst(p, a + 40'h10, 1, 1, 16'hffff, 6'(52 + p)));
          tags.push_back(write_burst(p, a, 2, 0, 16'hffff, 6'(56 + p), 3'd4, 2'b00));
        end
      end
      cycles(120);
      foreach (tags[i])
        if (done_t.exists(tags[i]))
          fail("a B response passed with BREADY low");
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++)
        bready_pct[p] = 100;
      $display("held B responses, %s: BREADY raised at cycle %0d", order == 0 ? "SLVERR between OKAYs" : "SLVERR last", now);
      wait_idle(3000, "held B responses");
    end
  endtask

  task automatic test_errors();
    int stags [$];
    bit [31:0] v;
    bit [39:0] a;
    int tag;
    int tags [$];

    clear_errors();

    // Leave idle cycles between R beats, so that an error is seen only on the last beat
    r_gap_pct = 50;

    // parity on a pending way: the way must not be taken by another miss
    a = make_addr(700, 21, 1);
    csr_write(R_ERR_INJECT, 32'h1 | (1 << 4));
    csr_expect(R_ERR_INJECT, 32'h31, 32'h11, "parity injection armed");
    hold_line[a >> 6] = 1;
    void'(read_burst(0, a, 4));
    wait_ar(a, 2000);
    cycles(20);
    csr_expect(R_ERR_INJECT, 32'h1, 32'h0, "parity injection taken");
    void'(read_burst(1, a, 4));
    cycles(30);
    /*verilator unroll_disable*/
    for (int i = 1; i <= 4; i++)
      void'(read_burst(2, make_addr(700 + i, 21, 1), 4));
    cycles(300);
    hold_line.delete();
    wait_idle(10000, "parity on a pending way");
    check_error(0, 1, 21, 0, "parity on a pending way");
    csr_read(R_ERR_COUNT_PARITY, v);
    if (v == 0)
      fail("ERR_COUNT_PARITY is 0 after a parity error");
    clear_errors();

    // parity on a dirty line: the line reads as invalid and its data is lost
    a = make_addr(705, 22, 2);
    tag = read_burst(0, a, 4);
    wait_idle(3000, "line for the parity loss");
    csr_write(R_ERR_INJECT, 32'h1 | (2 << 4));
    tag = write_burst(0, a, 4);
    wait_tag(tag, 3000, "write with parity injection");
    cycles(10);
    csr_expect(R_ERR_INJECT, 32'h1, 32'h0, "parity injection on a write hit");
    lose_line(a[39:6]);
    tag = read_burst(1, a, 4);
    wait_idle(3000, "read of the lost line");
    check_error(0, 2, 22, 0, "parity on a dirty line");
    clear_errors();

    // hit vector with a second way: logged, and the read is served from its hit way
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++)
      void'(read_burst(i, make_addr(710 + i, 23, 3), 4));
    wait_idle(3000, "set for the hit injection");
    csr_write(R_ERR_INJECT, 32'h2 | (3 << 4));
    tag = read_burst(0, make_addr(712, 23, 3), 4);
    wait_idle(3000, "hit injection");
    csr_expect(R_ERR_INJECT, 32'h2, 32'h0, "hit injection taken");
    check_error(1, 3, 23, 1, "hit vector not one-hot");

    // victim with a second way: logged, and a legal victim is used
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++)
      void'(read_burst(i, make_addr(715 + i, 24, 0), 4));
    wait_idle(3000, "set for the victim injection");
    csr_write(R_ERR_INJECT, 32'h4);
    tag = read_burst(1, make_addr(719, 24, 0), 4);
    wait_idle(3000, "victim injection");
    csr_expect(R_ERR_INJECT, 32'h4, 32'h0, "victim injection taken");

    // ERR_INFO keeps the first error until every bit is clear
    csr_expect(R_ERR_STATUS, 32'hf, 32'h6, "hit and victim errors");
    csr_read(R_ERR_INFO, v);
    if (v[11:10] != 2'd1 || v[1:0] != 2'd3 || v[7:2] != 6'd23)
      fail($sformatf("ERR_INFO %h after a second error, expected the first (bank 3, set 23, hit)", v));
    csr_write(R_ERR_STATUS, 32'h2);
    csr_expect(R_ERR_STATUS, 32'hf, 32'h4, "victim error after clearing the hit error");
    csr_read(R_ERR_INFO, v);
    if (v[11:10] != 2'd1)
      fail($sformatf("ERR_INFO %h changed while an error bit was still set", v));
    clear_errors();
    csr_write(R_ERR_INJECT, 32'h4);
    void'(read_burst(1, make_addr(720, 24, 0), 4));
    wait_idle(3000, "second victim injection");
    check_error(2, 0, 24, 2, "victim not one-hot");
    csr_read(R_ERR_COUNT_ONEHOT, v);
    if (v != 3)
      fail($sformatf("ERR_COUNT_ONEHOT reads %0d after one hit and two victim errors", v));
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++)
      void'(read_burst(2, make_addr(715 + i, 24, 0), 4));
    wait_idle(3000, "set after the victim injection");
    clear_errors();

    // inject a hit error in each bank: only the next hit is reported, with its
    // set and the way that the line took in an empty set
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      a = make_addr(760 + b, 28, b);
      void'(read_burst(b, a, 4));
      wait_idle(3000, "line for the hit injection");
      csr_write(R_ERR_INJECT, 32'h2 | (b << 4));
      void'(read_burst((b + 1) % 4, a, 4));
      wait_idle(3000, "hit injection");
      csr_expect(R_ERR_INJECT, 32'h2, 32'h0, $sformatf("hit injection taken in bank %0d", b));
      check_error(1, b, 28, 1, $sformatf("hit injection in bank %0d", b));
      csr_read(R_ERR_INFO, v);
      if (v[9:8] != 2'd0)
        fail($sformatf("hit injection in bank %0d: ERR_INFO %h gives way %0d, expected 0", b, v, v[9:8]));
      clear_errors();
      void'(read_burst((b + 2) % 4, a, 4));
      wait_idle(3000, "hit after the hit injection");
      csr_expect(R_ERR_STATUS, 32'hf, 32'h0, $sformatf("second hit after the injection in bank %0d", b));
      csr_read(R_ERR_COUNT_ONEHOT, v);
      if (v != 32'(4 + b))
        fail($sformatf("ERR_COUNT_ONEHOT reads %0d after hit injection in bank %0d, expected %0d", v, b, 4 + b));
    end

    // an injection that is replaced by 0 never happens
    csr_write(R_ERR_INJECT, 32'h7 | (1 << 4));
    csr_write(R_ERR_INJECT, 32'h0);
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++)
      void'(read_burst(i % 4, make_addr(716 + i, 24 + i % 2, 1), 4));
    void'(write_burst(0, make_addr(716, 24, 1), 1, 1));
    wait_idle(3000, "cancelled injection");
    csr_expect(R_ERR_STATUS, 32'hf, 32'h0, "after a cancelled injection");

    // interconnect errors on ReadUnique and MakeUnique
    /*verilator unroll_disable*/
    for (int b = 0; b < 3; b++)
      err_line[make_addr(720, 25, b) >> 6] = 1;
    tags.push_back(read_burst(0, make_addr(720, 25, 0), 4));
    tags.push_back(write_burst(1, make_addr(720, 25, 1), 1, 1));
    tags.push_back(write_burst(2, make_addr(720, 25, 2), 4));
    tags.push_back(write_burst(3, make_addr(720, 25, 2), 8, 1));
    wait_idle(3000, "interconnect errors");
    tags.push_back(read_burst(0, make_addr(720, 25, 2), 8));
    wait_idle(3000, "interconnect errors");
    check_error(3, 0, 0, 3, "interconnect error");
    csr_read(R_ERR_COUNT_BUS, v);
    if (v < 4)
      fail($sformatf("ERR_COUNT_BUS reads %0d after at least 4 error responses", v));
    csr_write(R_CONTROL, 32'h3);
    cycles(4);
    if (csr_irq)
      fail("csr_irq high with the interconnect error disabled");
    csr_write(R_CONTROL, 32'h7);
    clear_errors();
    err_line.delete();

    // unsupported bursts change nothing and answer SLVERR on every beat
    a = make_addr(730, 26, 1);
    tag = write_burst(0, a, 4);
    wait_idle(3000, "line for unsupported bursts");
    void'(read_burst(0, a, 4, 6'd3, 3'd2, 2'b01));
    void'(read_burst(1, a, 4, 6'd4, 3'd4, 2'b00));
    void'(read_burst(2, a, 4, 6'd5, 3'd4, 2'b10));
    void'(write_burst(3, a, 4, 0, 16'hffff, 6'd6, 3'd4, 2'b00));
    void'(write_burst(0, a, 2, 0, 16'hffff, 6'd7, 3'd3, 2'b01));
    void'(write_burst(1, a, 4, 0, 16'hffff, 6'd8, 3'd4, 2'b10));
    void'(read_burst(3, a, 2, 6'd12, 3'd4, 2'b11));
    void'(write_burst(2, a, 2, 0, 16'hffff, 6'd13, 3'd4, 2'b11));
    wait_idle(3000, "unsupported bursts");

    // send unsupported bursts of one to three pieces on every port, so that
    // either piece buffer holds the last piece of a burst
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) begin
      void'(write_burst(p, a + 40'h20, 6, 0, 16'hffff, 6'(20 + p), 3'd4, 2'b00));
      void'(write_burst(p, a, 1, 0, 16'hffff, 6'(24 + p), 3'd3, 2'b01));
      void'(write_burst(p, a + 40'h10, 9, 0, 16'hffff, 6'(28 + p), 3'd2, 2'b01));
      void'(write_burst(p, a + 40'h30, 2, 1, 16'hffff, 6'(32 + p)));
      void'(write_burst(p, a + 40'h30, 5, 0, 16'hffff, 6'(36 + p), 3'd4, 2'b10));
      void'(write_burst(p, a, 4, 0, 16'hffff, 6'(40 + p), 3'd4, 2'b00));
    end
    wait_idle(3000, "unsupported bursts of several pieces");
    test_held_b_codes();

    // address bits [3:0] are ignored
    void'(write_burst(0, a + 40'h1b, 2, 1));
    void'(read_burst(1, a + 40'h07, 3));
    void'(read_burst(2, a + 40'h3f, 1));
    wait_idle(3000, "unaligned addresses");
    lock_next = 1;
    void'(read_burst(2, a, 4, 6'd9));
    void'(write_burst(2, a, 1, 1, 16'hffff, 6'd10));
    lock_next = 0;
    void'(read_burst(3, a, 4, 6'd11));
    wait_idle(3000, "locked accesses");

    // four ports stream from 16 KB aligned buffers, with a fifth stream
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++) begin
        void'(write_burst(p, stream_addr(800 + p, 4 * i), 16, p % 2));
        void'(read_burst(p, stream_addr(800 + p, 4 * i), 16));
      end
      void'(read_burst(i % 4, stream_addr(804, 4 * i), 16));
    end
    wait_idle(60000, "aligned streams");
    /*verilator unroll_disable*/
    for (int p = 0; p < 5; p++)
      void'(read_burst(p % 4, stream_addr(800 + p, 4 * int'(rnd() % 16)), 16));
    wait_idle(5000, "aligned streams read back");
    csr_expect(R_ERR_STATUS, 32'hf, 32'h0, "aligned streams");

    // a flush with the traffic stopped leaves no line in the block
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      void'(write_burst(i % 4, make_addr(740 + i, 27, i % 4), 1 + i % 4, i % 2));
      void'(read_burst((i + 1) % 4, make_addr(750 + i, 27, i % 4), 4));
    end
    wait_idle(5000, "lines before the flush");
    csr_write(R_FLUSH, 1);
    wait_flush(20000);
    wait_idle(5000, "flush");
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      stags.push_back(snoop(make_addr(740 + i, 27, i % 4), SN_READ_SHARED));
      stags.push_back(snoop(make_addr(750 + i, 27, i % 4), SN_READ_ONCE));
    end
    wait_idle(5000, "snoops after the flush");
    foreach (stags[i])
      expect_cr(stags[i], CR_NONE, "snoop after a flush");
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      void'(read_burst(i % 4, make_addr(740 + i, 27, i % 4), 4));
    wait_idle(5000, "reads after the flush");

    // unmapped addresses, read-only registers and byte 0 strobes
    csr_expect(12'h040, '1, 32'h0, "unmapped address");
    csr_expect(12'hffc, '1, 32'h0, "unmapped address");
    csr_write(12'h040, 32'hffff_ffff);
    csr_expect(12'h040, '1, 32'h0, "unmapped address after a write");
    csr_write(R_ID, 32'h0);
    csr_expect(R_ID, '1, ID_VALUE, "ID after a write");
    csr_write(R_CONFIG, 32'h0);
    csr_expect(R_CONFIG, 32'h1f, 32'(entries), "CONFIG after a write");
    csr_write(R_CONTROL, 32'h2, 4'he);
    csr_expect(R_CONTROL, '1, 32'h7, "CONTROL after a write without the byte 0 strobe");
    csr_write(R_CONTROL, 32'h2);
    csr_expect(R_CONTROL, '1, 32'h2, "CONTROL written");
    csr_write(R_CONTROL, 32'h7);
    csr_expect(R_FLUSH, '1, 32'h0, "FLUSH read");
  endtask

  // Core reset alone in mid-traffic, register accesses held across it
  task automatic core_reset_episode(input int episode);
    bit [31:0] v;
    longint t_ack;
    int n;

    n = 0;
    while (n < 4000 && !(episode == 0 ? ace_aw_waiting > 0 && ace_snoop_out > 0 && ace_ar_out > 0
                       : episode == 1 ? ace_r_busy && (noc_r_mid[0] || noc_r_mid[1] || noc_r_mid[2] || noc_r_mid[3])
                       : ace_ar_out > 0)) begin
      @(posedge clk);
      n = n + 1;
    end
    $display("core reset %0d at cycle %0d: WriteBacks waiting for data %0d, snoops %0d, requests %0d, ACE R busy %0d, NoC R mid-burst %0d%0d%0d%0d",
             episode, now, ace_aw_waiting, ace_snoop_out, ace_ar_out, ace_r_busy, noc_r_mid[0],
             noc_r_mid[1], noc_r_mid[2], noc_r_mid[3]);
    if (n >= 4000)
      fail($sformatf("core reset %0d: the traffic never reached the state to reset in", episode));
    @(negedge clk);
    rst_n = 0;
    cycles(3);
    fork
      begin
        csr_expect(R_ID, '1, ID_VALUE, "ID during a core reset");
        csr_read(R_STATUS, v);
        if (v[0])
          fail($sformatf("STATUS %h: core_ready during a core reset", v));
        if (episode == 0 && !v[3])
          fail($sformatf("STATUS %h: no flush_aborted after a core reset ended a flush", v));
        t_ack = now;
        csr_write(R_CNT_READ_HIT, 32'h5);
        if (now - t_ack > 24)
          fail($sformatf("a write to a counter during the core reset took %0d cycles", now - t_ack));
        csr_write(R_FLUSH, 1);
        t_ack = now;
        if (t_ack < core_rise_t + 64 || rst_n == 0)
          fail($sformatf("FLUSH written during the core reset was answered at cycle %0d, before the core was ready",
                         t_ack));
        csr_read(R_CNT_READ_HIT, v);
        if (v != 0)
          fail($sformatf("CNT_READ_HIT reads %0d right after a core reset", v));
        wait_flush(20000);
      end
      begin
        cycles(40);
        baseline();
        /*verilator unroll_disable*/
        for (int p = 0; p < 4; p++) begin
          void'(read_burst(p, make_addr(980 + episode, 30 + p, p), 4));
          void'(write_burst(p, make_addr(981 + episode, 30 + p, p), 1, 1));
        end
        @(negedge clk);
        rst_n = 1;
      end
    join
    wait_idle(10000, "after the core reset");
  endtask

  function automatic string mode_text(input bit bypass);
    string text;
    text = "";
    if (bypass)
      text = " in test_mode";
    return text;
  endfunction

  function automatic string access_text(input bit write);
    string text;
    text = "read";
    if (write)
      text = "write";
    return text;
  endfunction

  // Short and long core resets with the ports idle, each followed by a read and a write on
  // every port presented at the first edge after rst_n rises
  task automatic core_reset_pulse(input int edges, input bit bypass);
    int tags [$];
    int limit;

    wait_idle(10000, "before a core reset pulse");
    cycles(4);
    test_mode = bypass;
    @(negedge clk);
    rst_n = 0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) begin
      tags.push_back(read_burst(p, make_addr(990 + edges, 36 + p, p), 4));
      tags.push_back(write_burst(p, make_addr(991 + edges, 36 + p, p), 1, 1));
    end
    $display("core reset pulse across %0d edge(s)%s at cycle %0d, transfers presented from the next edge",
             edges, mode_text(bypass), now);
    cycles(4);
    test_mode = 0;
    limit = 2000;
    foreach (tags[i])
      wait_tag(tags[i], limit, $sformatf("transfer presented after a core reset pulse across %0d edge(s)", edges));
    wait_idle(3000, "after a core reset pulse");
  endtask

  task automatic test_reset_core_pulses();
    core_reset_pulse(1, 0);
    core_reset_pulse(1, 0);
    core_reset_pulse(5, 0);
    core_reset_pulse(1, 1);
  endtask

  task automatic test_reset_core();
    bit [31:0] v;

    // dirty lines, then slow write-backs behind a flush and read misses
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 8; i++)
        void'(write_burst(p, stream_addr(900 + p, 4 * i), 16, i % 2));
    wait_idle(20000, "dirty lines before the core reset");
    wready_pct = 15;
    b_delay_min = 100;
    b_delay_max = 200;
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 8; i++)
        void'(read_burst(p, stream_addr(910 + p, 4 * i, 0, 8), 16));
    cycles(300);
    csr_write(R_FLUSH, 1);
    csr_expect(R_STATUS, 32'h2, 32'h2, "flush running before the core reset");
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++)
      void'(snoop(stream_addr(900 + i % 4, 4 * i), SN_READ_SHARED));
    core_reset_episode(0);

    // lines written before the reset read as memory holds them
    wready_pct = 100;
    b_delay_min = 8;
    b_delay_max = 24;
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++)
      void'(read_burst(p, stream_addr(900 + (p + 1) % 4, 0), 16));
    wait_idle(10000, "reads after the core reset");

    // second reset with read data in flight on both sides
    ace_jitter = 40;
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) begin
      rready_pct[p] = 50;
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++)
        void'(read_burst(p, stream_addr(920 + p, 4 * i), 16));
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++)
      void'(write_burst(i, stream_addr(900 + i, 4), 8, 1));
    cycles(ace_latency + 60);
    void'(snoop(stream_addr(920, 0), SN_READ_UNIQUE, 1));
    core_reset_episode(1);
    ace_jitter = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++)
      rready_pct[p] = 100;
    csr_read(R_CNT_READ_MISS, v);
    if (v == 0 || v > 16)
      fail($sformatf("CNT_READ_MISS reads %0d after the reset and four read misses", v));

    // third reset in test_mode, which takes the reset pin past the synchronizer
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 2; i++) begin
        void'(read_burst(p, stream_addr(930 + p, 4 * i), 16));
        void'(write_burst((p + 1) % 4, stream_addr(934 + p, 4 * i), 8, 1));
      end
    cycles(ace_latency + 30);
    test_mode = 1;
    core_reset_episode(2);
    test_mode = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++)
      void'(read_burst(p, stream_addr(934 + (p + 3) % 4, 0), 8));
    wait_idle(10000, "reads after the test_mode reset");

    test_reset_core_pulses();
  endtask

  // Register reset alone: the core keeps running on the reset values
  task automatic reg_reset_pulse(input int clk_reg_cycles);
    @(negedge clk_reg);
    rst_reg_n = 0;
    repeat (clk_reg_cycles) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1;
  endtask

  bit background_stop = 0;

  task automatic background_traffic(input int tag_base);
    bit [39:0] a;
    int p;
    while (!background_stop) begin
      p = int'(rnd() % 4);
      a = make_addr(tag_base + int'(rnd() % 6), 40 + int'(rnd() % 2), int'(rnd() % 4),
                    int'(rnd() % 4));
      if (rd_issued[p] - rd_done[p] < 8 && wr_issued[p] - wr_done[p] < 8) begin
        case (rnd() % 5)
          0, 1: void'(read_burst(p, a, 1 + int'(rnd() % (4 - int'(a[5:4])))));
          2: void'(write_burst(p, a, 1, 1));
          3: void'(write_burst(p, {a[39:6], 6'h0}, 4));
          default: void'(snoop(a, SN_READ_SHARED, 0));
        endcase
      end
      cycles(1 + int'(rnd() % 6));
    end
  endtask

  // Short and long register resets, each followed by an access presented at the first edge
  // after rst_reg_n rises
  task automatic reg_reset_then_access(input int edges, input bit write, input bit bypass);
    bit [31:0] v;
    bit [1:0] resp;
    bit ok;
    int limit;

    limit = csr_limit;
    csr_limit = 200;
    @(posedge clk_reg);
    test_mode = bypass;
    reg_reset_pulse(edges);
    csr_access(write, write ? R_CONTROL : R_ID, 32'h5, v, resp, ok);
    test_mode = 0;
    $display("register reset pulse across %0d edge(s)%s, %s presented from the next edge, %s",
             edges, mode_text(bypass), access_text(write), ok ? "answered" : "not answered");
    if (!ok)
      fail($sformatf("register %s presented after a register reset pulse across %0d edge(s) not answered",
                     access_text(write), edges));
    else if (!write && v != ID_VALUE)
      fail($sformatf("ID read after a register reset pulse across %0d edge(s) reads %h", edges, v));
    csr_limit = limit;
    if (write)
      csr_expect(R_CONTROL, 32'h7, 32'h5, "CONTROL written right after a register reset");
  endtask

  task automatic test_reset_reg_pulses();
    /*verilator unroll_disable*/
    for (int w = 0; w < 2; w++) begin
      reg_reset_then_access(1, w, 0);
      reg_reset_then_access(3, w, 0);
      reg_reset_then_access(1, w, 1);
    end
    reg_reset_pulse(1);
    csr_expect(R_CONTROL, 32'h7, 32'h7, "CONTROL after a register reset pulse across one edge");
  endtask

  task automatic test_reset_reg();
    int tag;
    bit [31:0] v;
    bit [1:0] resp;
    bit ok;
    background_stop = 0;
    fork
      background_traffic(1100);
      begin
        // a read cut by the reset, then a read in the first cycle after it
        csr_write(R_CONTROL, 32'h0);
        csr_expect(R_CONTROL, 32'h7, 32'h0, "CONTROL written");
        fork
          csr_access(0, R_CNT_READ_MISS, 0, v, resp, ok);
          begin
            cycles(3);
            reg_reset_pulse(12);
          end
        join
        csr_expect(R_CONTROL, 32'h7, 32'h7, "CONTROL in the first access after the register reset");
        csr_expect(R_ERR_STATUS, 32'hf, 32'h0, "ERR_STATUS after the register reset");
        csr_expect(R_ERR_INJECT, 32'h37, 32'h0, "ERR_INJECT after the register reset");
        check_config();

        // a write cut by the reset
        fork
          csr_access(1, R_CONTROL, 32'h0, v, resp, ok);
          begin
            cycles(1);
            reg_reset_pulse(6);
          end
        join
        csr_expect(R_CONTROL, 32'h7, 32'h7, "CONTROL after a write cut by the register reset");
        cycles(2000);

        // the core runs on the reset values: an interconnect error interrupts
        err_line[make_addr(1120, 50, 2) >> 6] = 1;
        tag = read_burst(2, make_addr(1120, 50, 2), 4);
        wait_tag(tag, 4000, "read of a line that the interconnect refuses");
        cycles(8);
        check_error(3, 0, 0, 3, "interconnect error after the register reset");
        clear_errors();
        err_line.delete();
        background_stop = 1;
      end
    join
    wait_idle(10000, "register reset");

    test_reset_reg_pulses();
  endtask

  // Random traffic over a small set of lines with snoops and agent writes
  task automatic test_random();
    int n_ops;
    int p;
    int r;
    int beats;
    int room;
    bit [39:0] a;
    bit [3:0] kinds [8];
    kinds = '{SN_READ_ONCE, SN_READ_SHARED, SN_READ_CLEAN, SN_READ_NSD, SN_CLEAN_SHARED,
              SN_READ_UNIQUE, SN_CLEAN_INVALID, SN_MAKE_INVALID};

    if (seed % 2 == 0) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        rready_pct[i] = 60;
        bready_pct[i] = 70;
        valid_pct[i] = 70;
      end
      arready_pct = 60;
      awready_pct = 70;
      wready_pct = 60;
      crready_pct = 70;
      cdready_pct = 60;
      pass_dirty_pct = 40;
      ace_jitter = 300;
      ace_latency = 20;
      snoop_max_out = 4;
      r_gap_pct = 40;
      err_first_beat_only = 1;
    end else begin
      pass_dirty_pct = 10;
      ace_jitter = 60;
      ace_latency = 120;
      snoop_max_out = 2;
      r_gap_pct = 20;
    end
    err_line[make_addr(1210, 5, 0) >> 6] = 1;
    err_line[make_addr(1210, 5, 1) >> 6] = 1;

    n_ops = 1500;
    /*verilator unroll_disable*/
    for (int i = 0; i < n_ops; i++) begin
      p = int'(rnd() % 4);
      a = make_addr(1200 + int'(rnd() % 6), (rnd() % 2) ? 5 : 9, int'(rnd() % 4), int'(rnd() % 4));
      room = (4 - int'(a[7:6])) * 4 - int'(a[5:4]);
      beats = 1 + int'(rnd() % (room < 16 ? room : 16));
      if (chance(10))
        a[3:0] = 4'(rnd());
      r = int'(rnd() % 100);
      if (r < 34)
        void'(read_burst(p, a, beats, 6'(rnd())));
      else if (r < 52)
        void'(write_burst(p, a, beats, 1, 16'hffff, 6'(rnd())));
      else if (r < 66)
        void'(write_burst(p, {a[39:6], 6'h0}, 4 * (1 + int'(rnd() % (4 - int'(a[7:6])))), 0,
                          16'hffff, 6'(rnd())));
      else if (r < 84)
        void'(snoop(a, kinds[rnd() % 8], chance(60)));
      else if (r < 86)
        void'(read_burst(p, a, 2, 6'(rnd()), 3'd4, 2'b00));
      else if (r < 88)
        void'(write_burst(p, {a[39:6], 6'h0}, 2, 0, 16'hffff, 6'(rnd()), 3'd2, 2'b01));
      else if (r < 90)
        void'(read_burst(p, make_addr(1210, 5, int'(rnd() % 2)), 4));
      else if (r < 91)
        void'(write_burst(p, make_addr(1210, 5, int'(rnd() % 2)), 1, 1));
      if (i == n_ops / 3 || i == 2 * n_ops / 3) begin
        csr_write(R_FLUSH, 1);
        wait_flush(20000);
      end
      while (rd_issued[p] - rd_done[p] > 12 || wr_issued[p] - wr_done[p] > 12)
        @(posedge clk);
      cycles(int'(rnd() % 4));
    end
    wait_idle(40000, "random traffic");

    // every line once more, read and snooped
    /*verilator unroll_disable*/
    for (int t = 0; t < 6; t++)
      for (int s = 0; s < 2; s++)
        for (int b = 0; b < 4; b++) begin
          a = make_addr(1200 + t, s == 0 ? 5 : 9, b);
          void'(read_burst(b, a, 4));
          void'(snoop(a, kinds[rnd() % 5]));
        end
    wait_idle(20000, "random traffic check");
    err_line.delete();
  endtask

  // Interconnect error responses seen at the ACE pins, each ownership answer
  // counted once whichever of its beats carries the error
  longint ace_error_answers = 0;
  longint ace_errors_together = 0;
  bit ace_r_beat_error [32];

  always @(posedge clk) begin
    bit r_error_end;
    bit b_error_end;
    r_error_end = 0;
    b_error_end = 0;
    if (rst_n && ace_rvalid && ace_rready) begin
      if (ace_rlast) begin
        r_error_end = ace_rresp[1] || ace_r_beat_error[ace_rid];
        ace_r_beat_error[ace_rid] = 0;
      end else begin
        ace_r_beat_error[ace_rid] = ace_rresp[1];
      end
    end
    if (rst_n && ace_bvalid && ace_bready)
      b_error_end = ace_bresp[1];
    ace_error_answers = ace_error_answers + longint'(r_error_end) + longint'(b_error_end);
    if (r_error_end && b_error_end)
      ace_errors_together = ace_errors_together + 1;
  end

  // Wait for the next WriteBack address at the ACE pins
  task automatic wait_writeback(input int limit, output bit [39:0] a);
    int n;
    n = 0;
    a = '0;
    while (!(ace_awvalid && ace_awready) && n < limit) begin
      @(posedge clk);
      n = n + 1;
    end
    if (ace_awvalid && ace_awready)
      a = ace_awaddr;
    else
      fail($sformatf("no WriteBack within %0d cycles", limit));
  endtask

  // Four ports write 12 lines into one set of each bank, so that nearly every
  // miss evicts a dirty line, and the interconnect answers each ownership
  // request at once, with PassDirty on half of them. Each WriteBack must carry
  // the victim's line, never the data of the line that takes its way.
  task automatic test_victim_fill();
    int p;
    int r;
    bit [39:0] a;
    longint wb0;
    ace_latency = 1;
    pass_dirty_pct = 50;
    r_gap_pct = 0;
    wb_check = 1;
    wb0 = wb_count;
    /*verilator unroll_disable*/
    for (int i = 0; i < 2000; i++) begin
      p = i % 4;
      a = make_addr(1300 + int'(rnd() % 12), 32, int'(rnd() % 4), int'(rnd() % 3));
      r = int'(rnd() % 100);
      if (r < 70)
        void'(write_burst(p, a, 2, r < 35 ? 1 : 0));
      else if (r < 85)
        void'(write_burst(p, {a[39:6], 6'h0}, 4));
      else
        void'(read_burst(p, a, 2));
      while (rd_issued[p] - rd_done[p] > 6 || wr_issued[p] - wr_done[p] > 6)
        @(posedge clk);
      if (i % 500 == 499)
        $display("victim fills: %0d accesses, %0d WriteBacks checked", i + 1, wb_count - wb0);
    end
    wait_idle(20000, "writes into dirty sets");

    // read every line back through memory or the block
    /*verilator unroll_disable*/
    for (int t = 0; t < 12; t++)
      for (int b = 0; b < 4; b++)
        void'(read_burst(b, make_addr(1300 + t, 32, b), 4));
    wait_idle(20000, "dirty sets read back");
    $display("victim fills: %0d WriteBacks checked", wb_count - wb0);
    if (wb_count - wb0 < 400)
      fail($sformatf("writes into dirty sets caused only %0d WriteBacks", wb_count - wb0));
    wb_check = 0;
    pass_dirty_pct = 0;
    ace_latency = 220;
  endtask

  // A miss on a line whose WriteBack waits for its B, with the B arriving at
  // every offset around the miss's first attempt to issue. The ReadUnique
  // must go out after the B, with no later WriteBack to help it along.
  task automatic test_request_after_b();
    bit [39:0] victim;
    int tag;
    int met;
    met = 0;
    ace_latency = 10;
    b_delay_min = 24;
    b_delay_max = 24;
    /*verilator unroll_disable*/
    for (int k = 0; k < 32; k++) begin
      // one dirty line in way 0 and three clean ones, so that only its WriteBack is open
      void'(write_burst(0, make_addr(1500, k, k % 2), 4));
      wait_idle(3000, "dirty line ahead of the WriteBack");
      /*verilator unroll_disable*/
      for (int i = 1; i < 4; i++)
        void'(read_burst(0, make_addr(1500 + i, k, k % 2), 4));
      wait_idle(3000, "clean lines ahead of the WriteBack");
      void'(read_burst(2, make_addr(1504, k, k % 2), 4));
      wait_writeback(500, victim);
      cycles(k);
      tag = read_burst(1, victim, 4);
      wait_tag(tag, 1000, $sformatf("read of %h, %0d cycles after its WriteBack's AW", victim, k));
      if (!done_t.exists(tag))
        break;
      met = met + 1;
      wait_idle(3000, "read behind a WriteBack");
    end
    $display("requests after B: %0d of 32 reads answered after their WriteBack's B", met);
    b_delay_min = 8;
    b_delay_max = 24;
    ace_latency = 220;
  endtask

  // The last R beat of an erroring ownership answer and an erroring WriteBack B
  // in one cycle are two errors, and ERR_COUNT_BUS must rise by two
  task automatic test_errors_together();
    bit [31:0] count0;
    bit [31:0] count1;
    bit [39:0] e;
    bit [39:0] a;
    longint answers0;
    longint together0;
    longint wb0;
    int n;
    clear_errors();
    csr_read(R_ERR_COUNT_BUS, count0);
    answers0 = ace_error_answers;
    together0 = ace_errors_together;
    ace_latency = 10;
    b_err_hold = 1;
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      e = make_addr(1420, 48 + round, (round + 1) % 4);
      err_line[e >> 6] = 1;
      hold_line[e >> 6] = 1;
      void'(read_burst(0, e, 4));
      wait_ar(e, 2000);

      // five whole-line writes on one set: the fifth evicts a dirty line
      wb0 = wb_count;
      /*verilator unroll_disable*/
      for (int i = 0; i < 5; i++) begin
        a = make_addr(1400 + i, 48 + round, round);
        b_err_line[a >> 6] = 1;
        void'(write_burst(1 + i % 3, a, 4));
      end
      n = 0;
      while ((wb_count == wb0 || ace_aw_waiting > 0) && n < 3000) begin
        @(posedge clk);
        n = n + 1;
      end
      wait_ports_of(4'b1110, 3000, "writes ahead of the erroring WriteBack");
      cycles(40);
      hold_line.delete();
      wait_idle(3000, "erroring answer and WriteBack");
    end
    b_err_hold = 0;
    cycles(20);
    csr_read(R_ERR_COUNT_BUS, count1);
    $display("errors together: ERR_COUNT_BUS rose by %0d over %0d error answers at the pins, %0d pairs in one cycle",
             count1 - count0, ace_error_answers - answers0, ace_errors_together - together0);
    if (ace_errors_together - together0 < 2)
      fail($sformatf("only %0d erroring WriteBack B met the last beat of an erroring answer", ace_errors_together - together0));
    if (longint'(count1 - count0) != ace_error_answers - answers0)
      fail($sformatf("ERR_COUNT_BUS rose by %0d over %0d interconnect error answers (%0d pairs in one cycle)",
                     count1 - count0, ace_error_answers - answers0, ace_errors_together - together0));
    check_error(3, 0, 0, 3, "errors together");
    clear_errors();
    err_line.delete();
    b_err_line.delete();
    ace_latency = 220;
  endtask

  // Races between an allocation, a WriteBack and the answers of the interconnect
  task automatic test_races();
    test_errors_together();
    test_request_after_b();
    test_victim_fill();
  endtask

  // Run
  string test_name = "workload";
  int seed = 1;

  task automatic start_block();
    rst_n = 0;
    rst_reg_n = 0;
    cycles(16);
    @(negedge clk);
    rst_n = 1;
    rst_reg_n = 1;
    wait_core_ready(200);
    check_config();
    csr_expect(R_CONTROL, 32'h7, 32'h7, "CONTROL after reset");
    csr_expect(R_ERR_STATUS, 32'hf, 32'h0, "ERR_STATUS after reset");
  endtask

  task automatic finish_run();
    bit [31:0] v [8];
    wait_idle(30000, "end of run");
    cycles(20);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      csr_read(R_CNT_READ_HIT + 12'(4 * i), v[i]);
    $display("counters: read hit %0d, read miss %0d, write hit %0d, write miss %0d, refused %0d, snoop %0d, WriteBack %0d, fill %0d",
             v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7]);
    finishing = 1;
    $display("run %s: %0d cycles, %0d beats and %0d snoop lines checked, %0d ReadUnique, %0d MakeUnique, %0d WriteBack",
             test_name, now, checked_beats, checked_snoops, ru_count, mu_count, wb_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      seed_rng(seed);
    void'($value$plusargs("max_cycles=%d", max_cycles));
    $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    start_block();
    case (test_name)
      "latency": test_latency();
      "workload": test_workload();
      "order": test_order();
      "snoop": test_snoop();
      "hang": test_hang();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "random": test_random();
      "races": test_races();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
