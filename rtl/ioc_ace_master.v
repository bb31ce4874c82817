// ACE master channel registers

module ioc_ace_master (
    input              clk,
    input              rst,
    input              core_ready,

    // AR channel
    output [4:0]       ace_arid,
    output [39:0]      ace_araddr,
    output [7:0]       ace_arlen,
    output [2:0]       ace_arsize,
    output [1:0]       ace_arburst,
    output             ace_arlock,
    output [3:0]       ace_arcache,
    output [2:0]       ace_arprot,
    output [3:0]       ace_arqos,
    output [1:0]       ace_ardomain,
    output [3:0]       ace_arsnoop,
    output [1:0]       ace_arbar,
    output reg         ace_arvalid,
    input              ace_arready,

    // R channel
    input  [4:0]       ace_rid,
    input  [255:0]     ace_rdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [3:0]       ace_rresp,
    /* verilator lint_on UNUSEDSIGNAL */
    input              ace_rlast,
    input              ace_rvalid,
    output reg         ace_rready,
    output reg         ace_rack,

    // AW channel
    output [4:0]       ace_awid,
    output [39:0]      ace_awaddr,
    output [7:0]       ace_awlen,
    output [2:0]       ace_awsize,
    output [1:0]       ace_awburst,
    output             ace_awlock,
    output [3:0]       ace_awcache,
    output [2:0]       ace_awprot,
    output [3:0]       ace_awqos,
    output [1:0]       ace_awdomain,
    output [2:0]       ace_awsnoop,
    output [1:0]       ace_awbar,
    output reg         ace_awvalid,
    input              ace_awready,

    // W channel
    output reg [255:0] ace_wdata,
    output [31:0]      ace_wstrb,
    output reg         ace_wlast,
    output reg         ace_wvalid,
    input              ace_wready,

    // B channel
    input  [4:0]       ace_bid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [1:0]       ace_bresp,
    /* verilator lint_on UNUSEDSIGNAL */
    input              ace_bvalid,
    output reg         ace_bready,
    output reg         ace_wack,

    // snoop channels
    /* verilator lint_off UNUSEDSIGNAL */
    input  [39:0]      ace_acaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [3:0]       ace_acsnoop,
    input              ace_acvalid,
    output reg         ace_acready,
    output reg [4:0]   ace_crresp,
    output reg         ace_crvalid,
    input              ace_crready,
    output reg [255:0] ace_cddata,
    output reg         ace_cdlast,
    output reg         ace_cdvalid,
    input              ace_cdready,

    // tracker side
    input              ar_valid,
    output             ar_ready,
    input  [4:0]       ar_id,
    input  [39:6]      ar_line,
    input              ar_make_unique,
    output             r_valid,
    input              r_take,
    output [4:0]       r_id,
    output [255:0]     r_data,
    output             r_error,
    output             r_pass_dirty,
    output             r_last,
    input              aw_valid,
    output             aw_ready,
    input  [1:0]       aw_buffer,
    input  [39:6]      aw_line,
    input              w_valid,
    output             w_ready,
    input  [255:0]     w_data,
    input              w_last,
    output reg         b_valid,
    output reg [4:0]   b_id,
    output reg         b_error,
    output reg         ac_valid,
    output reg [39:6]  ac_line,
    output reg [3:0]   ac_snoop,
    input              ac_done,
    input              cr_valid,
    output             cr_ready,
    input  [4:0]       cr_resp,
    input              cd_valid,
    output             cd_ready,
    input  [255:0]     cd_data,
    input              cd_last
);

    // fixed attributes of every request
    assign ace_arlen = 8'd1;
    assign ace_arsize = 3'd5;
    assign ace_arburst = 2'b01;
    assign ace_arlock = 1'b0;
    assign ace_arcache = 4'b1111;
    assign ace_arprot = 3'b000;
    assign ace_arqos = 4'd0;
    assign ace_ardomain = 2'b01;
    assign ace_arbar = 2'b00;
    assign ace_awlen = 8'd1;
    assign ace_awsize = 3'd5;
    assign ace_awburst = 2'b01;
    assign ace_awlock = 1'b0;
    assign ace_awcache = 4'b1111;
    assign ace_awprot = 3'b000;
    assign ace_awqos = 4'd0;
    assign ace_awdomain = 2'b01;
    assign ace_awsnoop = 3'b011;
    assign ace_awbar = 2'b00;
    assign ace_wstrb = {32{1'b1}};

    // AR register
    reg  [4:0]   ar_id_q;
    reg  [33:0]  ar_line_q;
    reg          ar_make_unique_q;

    assign ar_ready = ~ace_arvalid | ace_arready;
    assign ace_arid = ar_id_q;
    assign ace_araddr = {ar_line_q, 6'd0};
    assign ace_arsnoop = ar_make_unique_q ? 4'b1100 : 4'b0111;

    always @(posedge clk) begin
        if (rst) begin
            ace_arvalid <= 1'b0;
        end else if (ar_ready) begin
            ace_arvalid <= ar_valid;
        end
    end

    always @(posedge clk) begin
        if (ar_ready & ar_valid) begin
            ar_id_q <= ar_id;
            ar_line_q <= ar_line;
            ar_make_unique_q <= ar_make_unique;
        end
    end

    // queue two R beats so that RREADY comes from a register, and pass a beat on when the queue is empty
    reg  [1:0]   r_count;
    reg          r_read_slot;
    reg          r_write_slot;
    reg  [4:0]   r_slot_id [0:1];
    reg  [255:0] r_slot_data [0:1];
    reg  [2:1]   r_slot_resp [0:1];
    reg          r_slot_last [0:1];
    wire         r_arrive = ace_rvalid & ace_rready;
    wire         r_queued = (r_count != 2'd0);
    wire         r_push = r_arrive & ~(~r_queued & r_take);
    wire         r_pop = r_queued & r_take;
    wire [1:0]   r_count_next = r_count + {1'b0, r_push} - {1'b0, r_pop};

    assign r_valid = r_queued | r_arrive;
    assign r_id = r_queued ? r_slot_id[r_read_slot] : ace_rid;
    assign r_data = r_queued ? r_slot_data[r_read_slot] : ace_rdata;
    assign r_error = r_queued ? r_slot_resp[r_read_slot][1] : ace_rresp[1];
    assign r_pass_dirty = r_queued ? r_slot_resp[r_read_slot][2] : ace_rresp[2];
    assign r_last = r_queued ? r_slot_last[r_read_slot] : ace_rlast;

    always @(posedge clk) begin
        if (rst) begin
            r_count <= 2'd0;
            r_read_slot <= 1'b0;
            r_write_slot <= 1'b0;
            ace_rready <= 1'b0;
            ace_rack <= 1'b0;
        end else begin
            r_count <= r_count_next;
            if (r_push) begin
                r_write_slot <= ~r_write_slot;
            end
            if (r_pop) begin
                r_read_slot <= ~r_read_slot;
            end
            ace_rready <= core_ready & (r_count_next != 2'd2);
            ace_rack <= r_arrive & ace_rlast;
        end
    end

    always @(posedge clk) begin
        if (r_push) begin
            r_slot_id[r_write_slot] <= ace_rid;
            r_slot_data[r_write_slot] <= ace_rdata;
            r_slot_resp[r_write_slot] <= ace_rresp[2:1];
            r_slot_last[r_write_slot] <= ace_rlast;
        end
    end

    // AW and W registers
    reg  [1:0]   aw_buffer_q;
    reg  [33:0]  aw_line_q;

    assign aw_ready = ~ace_awvalid | ace_awready;
    assign w_ready = ~ace_wvalid | ace_wready;
    assign ace_awid = {3'b111, aw_buffer_q};
    assign ace_awaddr = {aw_line_q, 6'd0};

    always @(posedge clk) begin
        if (rst) begin
            ace_awvalid <= 1'b0;
            ace_wvalid <= 1'b0;
        end else begin
            if (aw_ready) begin
                ace_awvalid <= aw_valid;
            end
            if (w_ready) begin
                ace_wvalid <= w_valid;
            end
        end
    end

    always @(posedge clk) begin
        if (aw_ready & aw_valid) begin
            aw_buffer_q <= aw_buffer;
            aw_line_q <= aw_line;
        end
        if (w_ready & w_valid) begin
            ace_wdata <= w_data;
            ace_wlast <= w_last;
        end
    end

    // B register
    always @(posedge clk) begin
        if (rst) begin
            ace_bready <= 1'b0;
            ace_wack <= 1'b0;
            b_valid <= 1'b0;
        end else begin
            ace_bready <= core_ready;
            ace_wack <= ace_bvalid & ace_bready;
            b_valid <= ace_bvalid & ace_bready;
        end
    end

    always @(posedge clk) begin
        b_id <= ace_bid;
        b_error <= ace_bresp[1];
    end

    // take one snoop at a time, and the next only once CR and CD have left the pins
    always @(posedge clk) begin
        if (rst) begin
            ac_valid <= 1'b0;
            ace_acready <= 1'b0;
        end else begin
            if (ace_acvalid & ace_acready) begin
                ac_valid <= 1'b1;
            end else if (ac_done) begin
                ac_valid <= 1'b0;
            end
            ace_acready <= core_ready & ~ac_valid & ~(ace_acvalid & ace_acready) & ~ace_crvalid & ~ace_cdvalid & ~ac_done;
        end
    end

    always @(posedge clk) begin
        if (ace_acvalid & ace_acready) begin
            ac_line <= ace_acaddr[39:6];
            ac_snoop <= ace_acsnoop;
        end
    end

    // CR and CD registers
    assign cr_ready = ~ace_crvalid | ace_crready;
    assign cd_ready = ~ace_cdvalid | ace_cdready;

    always @(posedge clk) begin
        if (rst) begin
            ace_crvalid <= 1'b0;
            ace_cdvalid <= 1'b0;
        end else begin
            if (cr_ready) begin
                ace_crvalid <= cr_valid;
            end
            if (cd_ready) begin
                ace_cdvalid <= cd_valid;
            end
        end
    end

    always @(posedge clk) begin
        if (cr_ready & cr_valid) begin
            ace_crresp <= cr_resp;
        end
        if (cd_ready & cd_valid) begin
            ace_cddata <= cd_data;
            ace_cdlast <= cd_last;
        end
    end

endmodule
