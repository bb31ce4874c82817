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
    output [31:0]      r_last_held,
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

    // AR register and skid slot
    // A request that meets a low ARREADY waits in the skid slot, so that the pin reaches only these registers and the tracker sees a registered ready.
    reg  [4:0]   ar_id_q;
    reg  [33:0]  ar_line_q;
    reg          ar_make_unique_q;
    reg          ar_skid_valid;
    reg  [4:0]   ar_skid_id;
    reg  [33:0]  ar_skid_line;
    reg          ar_skid_make_unique;
    wire         ar_out_free = ~ace_arvalid | ace_arready;
    wire         ar_load = ar_valid & ~ar_skid_valid;

    assign ar_ready = ~ar_skid_valid;
    assign ace_arid = ar_id_q;
    assign ace_araddr = {ar_line_q, 6'd0};
    assign ace_arsnoop = ar_make_unique_q ? 4'b1100 : 4'b0111;

    always @(posedge clk) begin
        if (rst) begin
            ace_arvalid <= 1'b0;
            ar_skid_valid <= 1'b0;
        end else begin
            if (ar_out_free) begin
                ace_arvalid <= ar_skid_valid | ar_load;
            end
            ar_skid_valid <= ~ar_out_free & (ar_skid_valid | ar_load);
        end
    end

    always @(posedge clk) begin
        if (ar_out_free) begin
            ar_id_q <= ar_skid_valid ? ar_skid_id : ar_id;
            ar_line_q <= ar_skid_valid ? ar_skid_line : ar_line;
            ar_make_unique_q <= ar_skid_valid ? ar_skid_make_unique : ar_make_unique;
        end
        if (~ar_skid_valid) begin
            ar_skid_id <= ar_id;
            ar_skid_line <= ar_line;
            ar_skid_make_unique <= ar_make_unique;
        end
    end

    // capture R beats at the pins
    reg          r_in_valid;
    reg  [4:0]   r_in_id;
    reg  [255:0] r_in_data;
    reg  [2:1]   r_in_resp;
    reg          r_in_last;

    always @(posedge clk) begin
        if (rst) begin
            r_in_valid <= 1'b0;
        end else begin
            r_in_valid <= ace_rvalid & ace_rready;
        end
    end

    always @(posedge clk) begin
        if (ace_rready) begin
            r_in_id <= ace_rid;
            r_in_data <= ace_rdata;
            r_in_resp <= ace_rresp[2:1];
            r_in_last <= ace_rlast;
        end
    end

    // queue two R beats behind the pin register, and pass a beat on when the queue is empty
    // RREADY is raised only when the queue can also hold the beat in the pin register and one arriving in the cycle after, because both are on their way before the queue count shows them.
    // A register of its own selects the beat's ID and flags, which the tracker decodes in the
    // same cycle, so that the select of the 256 data bits does not load it.
    reg  [1:0]   r_count;
    reg          r_queued;
    reg          r_read_slot;
    reg          r_write_slot;
    reg  [4:0]   r_slot_id [0:1];
    reg  [255:0] r_slot_data [0:1];
    reg  [2:1]   r_slot_resp [0:1];
    reg          r_slot_last [0:1];
    wire         r_arrive = r_in_valid;
    wire         r_push = r_arrive & ~(~r_queued & r_take);
    wire         r_pop = r_queued & r_take;
    wire [1:0]   r_count_next = r_count + {1'b0, r_push} - {1'b0, r_pop};

    assign r_valid = r_queued | r_arrive;
    assign r_id = r_queued ? r_slot_id[r_read_slot] : r_in_id;
    assign r_data = (r_count != 2'd0) ? r_slot_data[r_read_slot] : r_in_data;
    assign r_error = r_queued ? r_slot_resp[r_read_slot][1] : r_in_resp[1];
    assign r_pass_dirty = r_queued ? r_slot_resp[r_read_slot][2] : r_in_resp[2];
    assign r_last = r_queued ? r_slot_last[r_read_slot] : r_in_last;

    always @(posedge clk) begin
        if (rst) begin
            r_count <= 2'd0;
            r_queued <= 1'b0;
            r_read_slot <= 1'b0;
            r_write_slot <= 1'b0;
            ace_rready <= 1'b0;
            ace_rack <= 1'b0;
        end else begin
            r_count <= r_count_next;
            r_queued <= (r_count_next != 2'd0);
            if (r_push) begin
                r_write_slot <= ~r_write_slot;
            end
            if (r_pop) begin
                r_read_slot <= ~r_read_slot;
            end
            ace_rready <= core_ready & (r_count_next == 2'd0 | (r_count_next == 2'd1 & ~ace_rready));
            ace_rack <= ace_rvalid & ace_rready & ace_rlast;
        end
    end

    // IDs whose last beat has had its RACK but still waits in the pin register or the queue
    // The interconnect may snoop a line from its RACK on, and the tracker still shows such an
    // entry as waiting, so its snoop waits for the beat.
    wire         r_slot0_held = ((r_count == 2'd2) | ((r_count == 2'd1) & ~r_read_slot)) & r_slot_last[0];
    wire         r_slot1_held = ((r_count == 2'd2) | ((r_count == 2'd1) & r_read_slot)) & r_slot_last[1];

    assign r_last_held = ({31'd0, r_in_valid & r_in_last} << r_in_id)
                       | ({31'd0, r_slot0_held} << r_slot_id[0])
                       | ({31'd0, r_slot1_held} << r_slot_id[1]);

    // write every arriving beat into the free slot, and count it only when it is pushed
    always @(posedge clk) begin
        if (r_arrive) begin
            r_slot_id[r_write_slot] <= r_in_id;
            r_slot_data[r_write_slot] <= r_in_data;
            r_slot_resp[r_write_slot] <= r_in_resp;
            r_slot_last[r_write_slot] <= r_in_last;
        end
    end

    // AW and W registers and skid slots
    reg  [1:0]   aw_buffer_q;
    reg  [33:0]  aw_line_q;
    reg          aw_skid_valid;
    reg  [1:0]   aw_skid_buffer;
    reg  [33:0]  aw_skid_line;
    reg          w_skid_valid;
    reg  [255:0] w_skid_data;
    reg          w_skid_last;
    wire         aw_out_free = ~ace_awvalid | ace_awready;
    wire         aw_load = aw_valid & ~aw_skid_valid;
    wire         w_out_free = ~ace_wvalid | ace_wready;
    wire         w_load = w_valid & ~w_skid_valid;

    assign aw_ready = ~aw_skid_valid;
    assign w_ready = ~w_skid_valid;
    assign ace_awid = {3'b111, aw_buffer_q};
    assign ace_awaddr = {aw_line_q, 6'd0};

    always @(posedge clk) begin
        if (rst) begin
            ace_awvalid <= 1'b0;
            ace_wvalid <= 1'b0;
            aw_skid_valid <= 1'b0;
            w_skid_valid <= 1'b0;
        end else begin
            if (aw_out_free) begin
                ace_awvalid <= aw_skid_valid | aw_load;
            end
            if (w_out_free) begin
                ace_wvalid <= w_skid_valid | w_load;
            end
            aw_skid_valid <= ~aw_out_free & (aw_skid_valid | aw_load);
            w_skid_valid <= ~w_out_free & (w_skid_valid | w_load);
        end
    end

    always @(posedge clk) begin
        if (aw_out_free) begin
            aw_buffer_q <= aw_skid_valid ? aw_skid_buffer : aw_buffer;
            aw_line_q <= aw_skid_valid ? aw_skid_line : aw_line;
        end
        if (~aw_skid_valid) begin
            aw_skid_buffer <= aw_buffer;
            aw_skid_line <= aw_line;
        end
        if (w_out_free) begin
            ace_wdata <= w_skid_valid ? w_skid_data : w_data;
            ace_wlast <= w_skid_valid ? w_skid_last : w_last;
        end
        if (~w_skid_valid) begin
            w_skid_data <= w_data;
            w_skid_last <= w_last;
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

    // CR register and skid slot
    reg          cr_skid_valid;
    reg  [4:0]   cr_skid_resp;
    wire         cr_out_free = ~ace_crvalid | ace_crready;
    wire         cr_load = cr_valid & ~cr_skid_valid;

    assign cr_ready = ~cr_skid_valid;

    always @(posedge clk) begin
        if (rst) begin
            ace_crvalid <= 1'b0;
            cr_skid_valid <= 1'b0;
        end else begin
            if (cr_out_free) begin
                ace_crvalid <= cr_skid_valid | cr_load;
            end
            cr_skid_valid <= ~cr_out_free & (cr_skid_valid | cr_load);
        end
    end

    always @(posedge clk) begin
        if (cr_out_free) begin
            ace_crresp <= cr_skid_valid ? cr_skid_resp : cr_resp;
        end
        if (~cr_skid_valid) begin
            cr_skid_resp <= cr_resp;
        end
    end

    // CD register
    // A CD beat is taken only into an empty register. A skid slot would let the
    // snoop finish, and release its set, while its last beat still waits at the
    // pins, so the beats of a line go out a cycle apart instead.
    wire         cd_load = cd_valid & ~ace_cdvalid;

    assign cd_ready = ~ace_cdvalid;

    always @(posedge clk) begin
        if (rst) begin
            ace_cdvalid <= 1'b0;
            ace_cdlast <= 1'b0;
        end else begin
            ace_cdvalid <= cd_load | (ace_cdvalid & ~ace_cdready);
            if (cd_load) begin
                ace_cdlast <= cd_last;
            end
        end
    end

    always @(posedge clk) begin
        if (cd_load) begin
            ace_cddata <= cd_data;
        end
    end

endmodule
