// Ownership tracker and write-back buffers

module ioc_tracker #(
    parameter ENTRIES = 17
) (
    input                    clk,
    input                    rst,
    input                    scan_en,
    input                    core_ready,

    // entry offers and state for the banks
    output reg [3:0]         offer_valid,
    output [19:0]            offer_entry,
    output reg [3:0]         reserve_offer,
    output reg [3:0]         port_write_busy,
    output [3:0]             wb_free,
    output [3:0]             snoop_active,
    output [5:0]             snoop_set,

    // allocations, evictions and posted beats from the banks
    input  [3:0]             entry_wanted,
    input  [3:0]             lookup_coming,
    output reg [3:0]         entry_wake,
    input  [3:0]             alloc_valid,
    input  [3:0]             alloc_reserve,
    input  [19:0]            alloc_entry,
    input  [4*34-1:0]        alloc_addr,
    input  [7:0]             alloc_way,
    input  [7:0]             alloc_port,
    input  [3:0]             alloc_write,
    input  [3:0]             alloc_full_line,
    input  [3:0]             alloc_owned,
    input  [3:0]             alloc_dirty,
    input  [3:0]             evict_valid,
    input  [4*34-1:0]        evict_addr,
    input  [7:0]             evict_way,
    input  [3:0]             evict_flush,
    input  [3:0]             post_valid,
    input  [19:0]            post_entry,
    input  [7:0]             post_quarter,
    input  [3:0]             post_last,
    input  [4*128-1:0]       post_data,
    input  [63:0]            post_strobe,

    // commands to the banks
    output reg [3:0]         cmd_valid,
    output reg [2:0]         cmd_type,
    output reg [4:0]         cmd_entry,
    output reg [5:0]         cmd_set,
    output reg [1:0]         cmd_way,
    output reg [25:0]        cmd_tag,
    output reg               cmd_dirty,
    output reg               cmd_release,
    output reg               cmd_invalidate,
    output reg               cmd_nodata,
    output [255:0]           cmd_data,
    output [31:0]            cmd_mask,
    input  [3:0]             cmd_accept,
    output [3:0]             fill_coming,
    input  [3:0]             cmd_done,
    input  [19:0]            done_entry,
    input  [3:0]             snoop_done,
    input  [3:0]             snoop_hit,
    input  [3:0]             snoop_dirty,
    input  [3:0]             line_valid,
    input  [3:0]             line_half,
    input  [3:0]             line_for_snoop,
    input  [4*256-1:0]       line_data,
    input  [3:0]             bank_flush_busy,

    // ports
    output reg [3:0]         commit_valid,
    output reg [3:0]         commit_error,
    output [ENTRIES-1:0]     entry_filled,
    input  [3:0]             miss_rd_valid,
    input  [19:0]            miss_rd_entry,
    input  [7:0]             miss_rd_beat,
    output [4*128-1:0]       miss_rd_data,
    output [3:0]             miss_rd_error,
    input  [3:0]             miss_release,
    input  [19:0]            miss_release_entry,

    // registers
    input                    flush_start,
    output reg               flush_busy,
    output reg               flush_done,
    output reg [1:0]         bus_err_count,
    output reg               ev_snoop,
    output reg               ev_writeback,
    output reg               ev_fill,

    // ACE master
    output                   ar_valid,
    input                    ar_ready,
    output [4:0]             ar_id,
    output [39:6]            ar_line,
    output                   ar_make_unique,
    input                    r_valid,
    output                   r_take,
    input  [4:0]             r_id,
    input  [255:0]           r_data,
    input                    r_error,
    input                    r_pass_dirty,
    input                    r_last,
    input  [ENTRIES-1:0]     r_last_held,
    output                   aw_valid,
    input                    aw_ready,
    output [1:0]             aw_buffer,
    output [39:6]            aw_line,
    output                   w_valid,
    input                    w_ready,
    output [255:0]           w_data,
    output                   w_last,
    input                    b_valid,
    input  [4:0]             b_id,
    input                    b_error,
    input                    ac_valid,
    input  [39:6]            ac_line,
    input  [3:0]             ac_snoop,
    output reg               ac_done,
    output                   cr_valid,
    input                    cr_ready,
    output [4:0]             cr_resp,
    output                   cd_valid,
    input                    cd_ready,
    output [255:0]           cd_data,
    output                   cd_last
);

    localparam REGULAR = ENTRIES - 1;
    localparam integer RESERVE_INDEX = ENTRIES - 1;
    localparam integer INDEX_BITS = (ENTRIES > 16) ? 5 : 4;
    localparam [4:0] TAG_EVICT = 5'd30;
    localparam [4:0] TAG_SNOOP = 5'd31;

    localparam [2:0] ST_ISSUE = 3'd0;
    localparam [2:0] ST_WAIT  = 3'd1;
    localparam [2:0] ST_FILL  = 3'd2;
    localparam [2:0] ST_OWNED = 3'd3;
    localparam [2:0] ST_DONE  = 3'd4;
    localparam [2:0] ST_ERROR = 3'd5;

    localparam [2:0] CMD_FILL       = 3'd0;
    localparam [2:0] CMD_COMMIT     = 3'd1;
    localparam [2:0] CMD_READ       = 3'd2;
    localparam [2:0] CMD_SNOOP      = 3'd3;
    localparam [2:0] CMD_INVALIDATE = 3'd4;

    integer e;
    integer j;
    integer b;
    integer k;

    // entry state
    reg  [ENTRIES-1:0]   entry_valid;
    reg  [2:0]           entry_state [0:ENTRIES-1];
    reg  [ENTRIES-1:0]   entry_write;
    reg  [1:0]           entry_port [0:ENTRIES-1];
    reg  [33:0]          entry_line [0:ENTRIES-1];
    reg  [1:0]           entry_way [0:ENTRIES-1];
    reg  [ENTRIES-1:0]   entry_full_line;
    reg  [ENTRIES-1:0]   entry_dirty;
    reg  [ENTRIES-1:0]   entry_posted;
    reg  [ENTRIES-1:0]   entry_released;
    reg  [ENTRIES-1:0]   entry_bank_done;
    reg  [ENTRIES-1:0]   entry_filled_flag;
    reg  [ENTRIES-1:0]   entry_error;
    reg  [ENTRIES-1:0]   entry_busy;
    reg  [ENTRIES-1:0]   entry_evict_wait;
    reg  [ENTRIES-1:0]   entry_wb_block;
    reg  [ENTRIES-1:0]   entry_make_unique;
    reg  [ENTRIES-1:0]   entry_second_beat;
    reg  [ENTRIES-1:0]   entry_last_beat;
    reg  [ENTRIES-1:0]   entry_beat_error;
    reg  [ENTRIES-1:0]   entry_merge;
    reg  [ENTRIES-1:0]   entry_older [0:ENTRIES-1];
    wire [511:0]         entry_data [0:ENTRIES-1];
    wire [63:0]          entry_mask [0:ENTRIES-1];


    // entry indices from the banks and ports, cut to the width of the entry vectors
    reg  [INDEX_BITS-1:0] alloc_index [0:3];
    reg  [INDEX_BITS-1:0] post_index [0:3];
    reg  [INDEX_BITS-1:0] release_index [0:3];
    reg  [ENTRIES-1:0]   allocating;

    always @(*) begin
        allocating = {ENTRIES{1'b0}};
        for (b = 0; b < 4; b = b + 1) begin
            alloc_index[b] = alloc_entry[b * 5 +: INDEX_BITS];
            post_index[b] = post_entry[b * 5 +: INDEX_BITS];
            release_index[b] = miss_release_entry[b * 5 +: INDEX_BITS];
            if (alloc_valid[b]) begin
                allocating[alloc_index[b]] = 1'b1;
            end
        end
    end

    // completions from the banks
    reg  [ENTRIES-1:0]   done_for_entry;
    reg  [3:0]           done_for_evict;
    reg                  done_for_snoop;

    // summarize the entries
    reg  [ENTRIES-1:0]   holds_ownership;
    reg  [ENTRIES-1:0]   earlier_all_held;
    reg  [ENTRIES-1:0]   entry_free_now;
    reg  [3:0]           port_busy_now;

    always @(*) begin
        port_busy_now = 4'd0;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            holds_ownership[e] = entry_valid[e] & entry_write[e] & (entry_state[e] == ST_FILL | entry_state[e] == ST_OWNED | entry_state[e] == ST_ERROR);
            if (entry_valid[e] & entry_write[e]) begin
                port_busy_now[entry_port[e]] = 1'b1;
            end
        end
        for (e = 0; e < ENTRIES; e = e + 1) begin
            earlier_all_held[e] = &(~entry_older[e] | holds_ownership);
        end
    end

    always @(*) begin
        port_write_busy = port_busy_now;
    end

    // offer one free regular entry to each bank
    reg  [4:0]           offer_index [0:3];
    reg  [ENTRIES-1:0]   offered;
    reg  [3:0]           offer_keep;
    reg                  free_found;
    reg  [4:0]           free_index;
    reg  [3:0]           offer_next;
    reg                  offer_given;
    wire [3:0]           offer_wanted = entry_wanted;
    reg                  revoke_given;
    reg  [4:0]           free_count;

    // find free entries, neither valid, offered nor just allocated
    always @(*) begin
        offered = {ENTRIES{1'b0}};
        for (b = 0; b < 4; b = b + 1) begin
            offer_keep[b] = offer_valid[b] & ~(alloc_valid[b] & ~alloc_reserve[b]);
            if (alloc_valid[b]) begin
                offered[alloc_index[b]] = 1'b1;
            end
            for (e = 0; e < ENTRIES; e = e + 1) begin
                if (offer_valid[b] & (offer_index[b] == e[4:0])) begin
                    offered[e] = 1'b1;
                end
            end
        end
        free_found = 1'b0;
        free_index = 5'd0;
        free_count = 5'd0;
        for (e = REGULAR - 1; e >= 0; e = e - 1) begin
            if ((~entry_valid[e] | entry_free_now[e]) & ~offered[e]) begin
                free_found = 1'b1;
                free_index = e[4:0];
                free_count = free_count + 5'd1;
            end
        end
        offer_given = 1'b0;
        revoke_given = 1'b0;
        for (b = 0; b < 4; b = b + 1) begin
            offer_next[b] = offer_keep[b];
        end
        for (b = 0; b < 4; b = b + 1) begin
            if (~offer_keep[b] & offer_wanted[b] & free_found & ~offer_given & core_ready) begin
                offer_next[b] = 1'b1;
                offer_given = 1'b1;
            end
        end
        // offer ahead of a piece about to be looked up, so that a miss finds its entry at once
        for (b = 0; b < 4; b = b + 1) begin
            if (~offer_keep[b] & lookup_coming[b] & free_found & ~offer_given & core_ready) begin
                offer_next[b] = 1'b1;
                offer_given = 1'b1;
            end
        end
        for (b = 0; b < 4; b = b + 1) begin
            if (~offer_keep[b] & (free_count > 5'd3) & ~offer_given & core_ready) begin
                offer_next[b] = 1'b1;
                offer_given = 1'b1;
            end
        end
        for (b = 0; b < 4; b = b + 1) begin
            if (offer_keep[b] & ~offer_wanted[b] & ~lookup_coming[b] & ~free_found & ~revoke_given & (|(offer_wanted & ~offer_keep))) begin
                offer_next[b] = 1'b0;
                revoke_given = 1'b1;
            end
        end
    end


    always @(posedge clk) begin
        if (rst) begin
            offer_valid <= 4'd0;
        end else begin
            offer_valid <= offer_next;
        end
    end

    // Wake the pieces that wait for an entry a few cycles before one frees: a
    // read entry frees once its beats are read, and a port's oldest write once
    // it commits. The lookup then arrives as the entry is offered.
    reg  [ENTRIES-1:0]   frees_soon;

    always @(*) begin
        for (e = 0; e < ENTRIES; e = e + 1) begin
            frees_soon[e] = entry_valid[e] & (entry_write[e] ? (holds_ownership[e] & (entry_older[e] == {ENTRIES{1'b0}})) : entry_filled_flag[e]);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            entry_wake <= 4'd0;
        end else begin
            entry_wake <= offer_next | reserve_offer | {4{free_found | (|frees_soon)}};
        end
    end

    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
            if (~offer_keep[b]) begin
                offer_index[b] <= free_index;
            end
        end
    end

    assign offer_entry = {offer_index[3], offer_index[2], offer_index[1], offer_index[0]};

    // offer the reserve entry to each bank in turn, with one idle cycle between turns
    reg  [4:0]           reserve_timer;
    reg  [1:0]           reserve_bank;
    wire                 reserve_taken = |(alloc_valid & alloc_reserve);
    wire [4:0]           reserve_timer_next = reserve_timer + 5'd1;
    wire [1:0]           reserve_bank_next = (reserve_timer == 5'd31) ? reserve_bank + 2'd1 : reserve_bank;

    always @(posedge clk) begin
        if (rst) begin
            reserve_timer <= 5'd0;
            reserve_bank <= 2'd0;
            reserve_offer <= 4'd0;
        end else begin
            reserve_timer <= reserve_timer_next;
            reserve_bank <= reserve_bank_next;
            for (b = 0; b < 4; b = b + 1) begin
                reserve_offer[b] <= core_ready & ~entry_valid[RESERVE_INDEX] & ~reserve_taken & (reserve_timer_next != 5'd31) & (reserve_bank_next == b[1:0]);
            end
        end
    end

    // keep write-back lines, and their addresses until B
    reg  [3:0]           wb_busy;
    reg  [33:0]          wb_line [0:3];
    reg  [1:0]           wb_way [0:3];
    reg  [3:0]           wb_flush;
    reg  [3:0]           wb_issued;
    reg  [1:0]           wb_halves [0:3];
    wire [511:0]         wb_data [0:3];
    reg  [33:0]          wb_fifo_line [0:15];
    reg  [2:0]           wb_count [0:3];
    reg  [1:0]           wb_head [0:3];
    reg  [1:0]           wb_tail [0:3];
    reg  [15:0]          wb_fifo_valid;

    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            for (k = 0; k < 4; k = k + 1) begin
                wb_fifo_valid[b * 4 + k] = ((k[1:0] - wb_head[b]) < wb_count[b][1:0]) | (wb_count[b] == 3'd4);
            end
        end
    end

    genvar buffer;
    generate
        for (buffer = 0; buffer < 4; buffer = buffer + 1) begin : g_wb_free
            assign wb_free[buffer] = ~wb_busy[buffer] & (wb_count[buffer] != 3'd4);
        end
    endgenerate

    // snoop address from the ACE master
    wire [33:0]          snoop_line = ac_line;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_snoop_active
            assign snoop_active[bank] = ac_valid & (ac_line[7:6] == bank);
        end
    endgenerate

    assign snoop_set = ac_line[13:8];

    // ACE R beats from the master's input queue
    reg                  staging_valid;
    reg  [INDEX_BITS-1:0] staging_entry;
    wire [511:0]         staging_data;
    wire [INDEX_BITS-1:0] r_entry = r_id[INDEX_BITS-1:0];

    // Decide per entry what its next R beat does, from registers only, so that the beat's ID
    // just selects an entry. A write merges the ownership data under the posted bytes when it
    // is next to commit, and otherwise fills through the staging line.
    reg  [ENTRIES-1:0]   r_select;
    reg  [ENTRIES-1:0]   r_waiting;
    reg  [ENTRIES-1:0]   r_merge_here;
    reg  [ENTRIES-1:0]   r_to_buffer;
    reg  [ENTRIES-1:0]   r_to_staging;
    reg  [ENTRIES-1:0]   r_staging_first;
    reg  [ENTRIES-1:0]   r_fire_here;

    always @(*) begin
        for (e = 0; e < ENTRIES; e = e + 1) begin
            r_select[e] = (r_id == e[4:0]);
            r_waiting[e] = entry_valid[e] & (entry_state[e] == ST_WAIT);
            r_merge_here[e] = entry_write[e] & ~entry_make_unique[e] & (entry_second_beat[e] ? entry_merge[e] : (earlier_all_held[e] & entry_posted[e]));
            r_to_buffer[e] = r_waiting[e] & (~entry_write[e] | r_merge_here[e]);
            r_to_staging[e] = r_waiting[e] & entry_write[e] & ~entry_make_unique[e] & ~r_merge_here[e];
            r_staging_first[e] = r_to_staging[e] & ~entry_second_beat[e];
        end
    end

    // hold R while the staging line is busy
    wire                 r_stall = staging_valid & (|(r_select & r_staging_first));
    assign r_take = r_valid & ~r_stall;

    always @(*) begin
        for (e = 0; e < ENTRIES; e = e + 1) begin
            r_fire_here[e] = r_valid & r_select[e] & r_waiting[e] & ~(staging_valid & r_staging_first[e]);
        end
    end

    wire                 r_fire = |r_fire_here;

    // An error on either beat fails the line
    wire                 r_any_error = r_error | (|(r_fire_here & entry_beat_error));

    // Show a read entry filled to its port from the cycle its last R beat is taken. The port
    // reads a beat two cycles after it asks, so the error of the last beat is in by then, while
    // the interconnect may leave any gap between the two beats.
    assign entry_filled = entry_filled_flag & (entry_last_beat | (r_fire_here & {ENTRIES{r_last}}));

    // The last R beat of an entry can load the entry's bank command in the same cycle, ahead of
    // its state change, when nothing else holds it: the fill of a read or of a write through the
    // staging line, or the commit of a write that is next in its port's order, whose line is
    // whole once the beat is merged.
    reg  [ENTRIES-1:0]   r_fill_here;
    reg  [ENTRIES-1:0]   r_commit_here;

    always @(*) begin
        for (e = 0; e < ENTRIES; e = e + 1) begin
            r_fill_here[e] = r_fire_here[e] & ~(entry_write[e] & (entry_make_unique[e] | r_merge_here[e])) & ~entry_busy[e] & ~entry_evict_wait[e];
            r_commit_here[e] = r_fire_here[e] & entry_write[e] & (entry_make_unique[e] | r_merge_here[e]) & entry_posted[e] & (entry_older[e] == {ENTRIES{1'b0}}) & ~entry_busy[e] & ~entry_evict_wait[e];
        end
    end

    wire                 direct_fill_found = r_last & ~r_any_error & (|(r_fill_here | r_commit_here));
    wire                 direct_commit = |r_commit_here;
    wire [33:0]          direct_fill_line = entry_line[r_entry];
    wire                 r_staging_low = r_valid & ~staging_valid & (|(r_select & r_staging_first));
    wire                 r_staging_high = |(r_fire_here & r_to_staging & entry_second_beat);
    wire                 r_staging_error = |(r_fire_here & r_to_staging) & r_last & r_any_error;

    always @(posedge clk) begin
        if (rst) begin
            staging_valid <= 1'b0;
        end else if (r_staging_low) begin
            staging_valid <= 1'b1;
        end else if (r_staging_error) begin
            staging_valid <= 1'b0;
        end else if (done_for_entry[staging_entry] & entry_write[staging_entry] & (entry_state[staging_entry] == ST_FILL)) begin
            staging_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (r_staging_low) begin
            staging_entry <= r_entry;
        end
    end

    ioc_line_register u_staging (
        .clk        (clk),
        .scan_en    (scan_en),
        .write_low  (r_staging_low),
        .write_high (r_staging_high),
        .low_data   (r_data),
        .high_data  (r_data),
        .line       (staging_data)
    );

    // command selection state
    localparam           BUS_SLICES = 8;
    localparam           SELECT_BITS = ENTRIES + 1;
    reg                  cmd_pending;
    reg  [BUS_SLICES*SELECT_BITS-1:0] bus_low_select;
    reg  [BUS_SLICES*SELECT_BITS-1:0] bus_high_select;
    reg  [1:0]           bus_count;
    wire                 cmd_accepted = |(cmd_accept & cmd_valid);

    // snoop state
    localparam [2:0] SN_IDLE    = 3'd0;
    localparam [2:0] SN_MATCH   = 3'd1;
    localparam [2:0] SN_COMMAND = 3'd2;
    localparam [2:0] SN_WAIT    = 3'd3;
    localparam [2:0] SN_RESPOND = 3'd4;

    reg  [2:0]           snoop_state;
    reg  [4:0]           snoop_response;
    reg                  snoop_with_data;
    reg                  snoop_lookup;
    reg  [1:0]           snoop_bank;
    reg  [1:0]           snoop_way;
    reg  [1:0]           snoop_halves;
    reg                  snoop_cr_sent;
    reg  [1:0]           snoop_cd_sent;
    wire [511:0]         snoop_data;

    wire                 snoop_dvm = (ac_snoop[3:1] == 3'b111);
    wire                 snoop_make_invalid = (ac_snoop == 4'b1101);
    wire                 snoop_keeps = (ac_snoop[3:2] == 2'b00) | (ac_snoop == 4'b1000);

    // Compare the snoop address with every entry and write-back line in the cycle before the
    // match, against the lines as they stand after that cycle's allocations and evictions. The
    // address holds from the cycle in which ac_valid rises until the snoop ends.
    reg  [3:0]           snoop_alloc_equal;
    reg  [3:0]           snoop_evict_equal;
    reg  [ENTRIES-1:0]   snoop_entry_equal;
    reg  [3:0]           snoop_wb_equal;
    reg  [15:0]          snoop_fifo_equal;

    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            snoop_alloc_equal[b] = (alloc_addr[b * 34 +: 34] == snoop_line);
            snoop_evict_equal[b] = (evict_addr[b * 34 +: 34] == snoop_line);
        end
    end

    always @(posedge clk) begin
        for (e = 0; e < ENTRIES; e = e + 1) begin
            snoop_entry_equal[e] <= (entry_line[e] == snoop_line);
            for (b = 0; b < 4; b = b + 1) begin
                if (alloc_valid[b] & (alloc_index[b] == e[INDEX_BITS-1:0])) begin
                    snoop_entry_equal[e] <= snoop_alloc_equal[b];
                end
            end
        end
        for (b = 0; b < 4; b = b + 1) begin
            snoop_wb_equal[b] <= evict_valid[b] ? snoop_evict_equal[b] : (wb_line[b] == snoop_line);
            for (k = 0; k < 4; k = k + 1) begin
                if (evict_valid[b] & (wb_tail[b] == k[1:0])) begin
                    snoop_fifo_equal[b * 4 + k] <= snoop_evict_equal[b];
                end else begin
                    snoop_fifo_equal[b * 4 + k] <= (wb_fifo_line[b * 4 + k] == snoop_line);
                end
            end
        end
    end

    // match the snoop against every entry and write-back line, keeping the lowest entry
    reg  [ENTRIES-1:0]   snoop_entry_match;
    reg  [ENTRIES-1:0]   snoop_entry_first;
    reg                  snoop_entry_found;
    reg  [3:0]           snoop_wb_data_match;
    reg                  snoop_wb_match;
    reg  [1:0]           snoop_wb_buffer;
    reg  [2:0]           matched_state;
    reg                  matched_write;
    reg                  matched_busy;
    reg                  matched_held;
    reg                  matched_line_dirty;
    reg  [1:0]           matched_way;
    reg                  matched_acked;

    always @(*) begin
        snoop_entry_found = 1'b0;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            snoop_entry_match[e] = entry_valid[e] & snoop_entry_equal[e] & ~(~entry_write[e] & entry_state[e] == ST_DONE);
            snoop_entry_first[e] = snoop_entry_match[e] & ~snoop_entry_found;
            snoop_entry_found = snoop_entry_found | snoop_entry_match[e];
        end
        matched_state = 3'd0;
        matched_write = 1'b0;
        matched_busy = 1'b0;
        matched_held = 1'b0;
        matched_line_dirty = 1'b0;
        matched_way = 2'd0;
        matched_acked = 1'b0;
        for (e = 0; e < ENTRIES; e = e + 1) begin
            matched_state = matched_state | ({3{snoop_entry_first[e]}} & entry_state[e]);
            matched_write = matched_write | (snoop_entry_first[e] & entry_write[e]);
            matched_busy = matched_busy | (snoop_entry_first[e] & entry_busy[e]);
            matched_held = matched_held | (snoop_entry_first[e] & earlier_all_held[e]);
            matched_line_dirty = matched_line_dirty | (snoop_entry_first[e] & entry_dirty[e]);
            matched_way = matched_way | ({2{snoop_entry_first[e]}} & entry_way[e]);
            matched_acked = matched_acked | (snoop_entry_first[e] & r_last_held[e]);
        end
        snoop_wb_match = |(wb_fifo_valid & snoop_fifo_equal);
        snoop_wb_buffer = 2'd0;
        for (b = 3; b >= 0; b = b - 1) begin
            snoop_wb_data_match[b] = wb_busy[b] & snoop_wb_equal[b];
            if (snoop_wb_data_match[b]) begin
                snoop_wb_buffer = b[1:0];
            end
        end
    end

    wire                 matched_waits = (matched_state == ST_FILL) | matched_busy | (matched_state == ST_OWNED & (matched_held | ~matched_write)) | (matched_state == ST_WAIT & matched_acked);
    wire                 matched_dirty = matched_line_dirty & ~snoop_make_invalid;
    wire                 wb_data_ready = (wb_halves[snoop_wb_buffer] == 2'b11);

    // decide the snoop answer in the match cycle
    reg                  decide_respond;
    reg                  decide_command;
    reg                  decide_lookup;
    reg                  decide_copy_wb;
    reg                  decide_reissue;
    reg  [4:0]           decide_response;
    reg                  decide_data;

    always @(*) begin
        decide_respond = 1'b0;
        decide_command = 1'b0;
        decide_lookup = 1'b0;
        decide_copy_wb = 1'b0;
        decide_reissue = 1'b0;
        decide_response = 5'b00000;
        decide_data = 1'b0;
        if (snoop_dvm) begin
            decide_respond = 1'b1;
        end else if (snoop_wb_match) begin
            if ((|snoop_wb_data_match) & snoop_keeps & wb_data_ready) begin
                decide_respond = 1'b1;
                decide_copy_wb = 1'b1;
                decide_response = 5'b10001;
                decide_data = 1'b1;
            end
        end else if (snoop_entry_found) begin
            if (matched_state == ST_ISSUE | (matched_state == ST_WAIT & ~matched_acked) | matched_state == ST_ERROR) begin
                decide_respond = 1'b1;
            end else if (~matched_waits) begin
                decide_reissue = 1'b1;
                if (matched_dirty) begin
                    decide_command = 1'b1;
                    decide_response = 5'b10101;
                    decide_data = 1'b1;
                end else begin
                    decide_respond = 1'b1;
                    decide_response = 5'b10000;
                end
            end
        end else begin
            decide_command = 1'b1;
            decide_lookup = 1'b1;
        end
    end

    // pick the next bank command
    reg  [ENTRIES-1:0]   mask_full;

    always @(*) begin
        for (e = 0; e < ENTRIES; e = e + 1) begin
            mask_full[e] = &entry_mask[e];
        end
    end

    reg  [ENTRIES-1:0]   fill_ready;
    reg  [ENTRIES-1:0]   finish_ready;
    reg                  fill_found;
    reg  [INDEX_BITS-1:0] fill_index;
    reg  [4:0]           fill_entry;
    reg                  finish_found;
    reg  [INDEX_BITS-1:0] finish_index;
    reg  [4:0]           finish_entry;
    reg                  evict_found;
    reg  [1:0]           evict_buffer;

    always @(*) begin
        fill_found = 1'b0;
        fill_index = {INDEX_BITS{1'b0}};
        fill_entry = 5'd0;
        finish_found = 1'b0;
        finish_index = {INDEX_BITS{1'b0}};
        finish_entry = 5'd0;
        for (e = ENTRIES - 1; e >= 0; e = e - 1) begin
            fill_ready[e] = entry_valid[e] & ~entry_busy[e] & ~entry_evict_wait[e] & (entry_state[e] == ST_FILL);
            finish_ready[e] = entry_valid[e] & ~entry_busy[e] & ~entry_evict_wait[e] & ((entry_write[e] & entry_posted[e] & (entry_older[e] == {ENTRIES{1'b0}}) & (entry_state[e] == ST_OWNED | entry_state[e] == ST_ERROR)) | (~entry_write[e] & entry_state[e] == ST_ERROR & ~entry_bank_done[e]));
            if (fill_ready[e]) begin
                fill_found = 1'b1;
                fill_index = e[INDEX_BITS-1:0];
                fill_entry = e[4:0];
            end
            if (finish_ready[e]) begin
                finish_found = 1'b1;
                finish_index = e[INDEX_BITS-1:0];
                finish_entry = e[4:0];
            end
        end
        evict_found = 1'b0;
        evict_buffer = 2'd0;
        for (b = 3; b >= 0; b = b - 1) begin
            if (wb_busy[b] & ~wb_issued[b]) begin
                evict_found = 1'b1;
                evict_buffer = b[1:0];
            end
        end
    end

    wire                 snoop_wants_command = (snoop_state == SN_COMMAND);
    wire [33:0]          fill_line = entry_line[fill_index];
    wire [33:0]          finish_line = entry_line[finish_index];
    wire [33:2]          evict_line = wb_line[evict_buffer][33:2];

    // prepare the next command by priority
    reg  [1:0]           next_bank;
    reg  [2:0]           next_type;
    reg  [4:0]           next_entry;
    reg  [5:0]           next_set;
    reg  [1:0]           next_way;
    reg  [25:0]          next_tag;
    reg                  next_dirty;
    reg                  next_release;
    reg                  next_invalidate;
    reg                  next_nodata;

    always @(*) begin
        if (snoop_wants_command) begin
            next_bank = snoop_bank;
            next_type = snoop_lookup ? CMD_SNOOP : CMD_READ;
            next_entry = TAG_SNOOP;
            next_set = snoop_line[7:2];
            next_way = snoop_way;
            next_tag = snoop_line[33:8];
            next_dirty = 1'b0;
            next_release = 1'b0;
            next_invalidate = 1'b0;
            next_nodata = snoop_make_invalid;
        end else if (fill_found) begin
            next_bank = fill_line[1:0];
            next_type = CMD_FILL;
            next_entry = fill_entry;
            next_set = fill_line[7:2];
            next_way = entry_way[fill_index];
            next_tag = fill_line[33:8];
            next_dirty = entry_dirty[fill_index];
            next_release = ~entry_write[fill_index];
            next_invalidate = 1'b0;
            next_nodata = 1'b0;
        end else if (direct_fill_found) begin
            next_bank = direct_fill_line[1:0];
            next_type = CMD_FILL;
            next_entry = r_id;
            next_set = direct_fill_line[7:2];
            next_way = entry_way[r_entry];
            next_tag = direct_fill_line[33:8];
            next_dirty = entry_write[r_entry] | r_pass_dirty;
            next_release = ~entry_write[r_entry] | direct_commit;
            next_invalidate = 1'b0;
            next_nodata = 1'b0;
        end else if (evict_found) begin
            next_bank = evict_buffer;
            next_type = CMD_READ;
            next_entry = TAG_EVICT;
            next_set = evict_line[7:2];
            next_way = wb_way[evict_buffer];
            next_tag = evict_line[33:8];
            next_dirty = 1'b0;
            next_release = 1'b0;
            next_invalidate = wb_flush[evict_buffer];
            next_nodata = 1'b0;
        end else begin
            next_bank = finish_line[1:0];
            next_type = (entry_state[finish_index] == ST_OWNED) ? (mask_full[finish_index] ? CMD_FILL : CMD_COMMIT) : CMD_INVALIDATE;
            next_entry = finish_entry;
            next_set = finish_line[7:2];
            next_way = entry_way[finish_index];
            next_tag = finish_line[33:8];
            next_dirty = 1'b1;
            next_release = 1'b1;
            next_invalidate = 1'b0;
            next_nodata = 1'b0;
        end
    end

    // Keep the data bus to one command: a fill holds it for two cycles, a commit for three, and an
    // idle bank can take the next command in the cycle it appears. The bank's accept arrives late
    // in the cycle, so it only picks between two load conditions prepared from registers.
    reg                  cmd_gap;
    wire                 load_after_accept = (cmd_type != CMD_FILL) & (cmd_type != CMD_COMMIT);
    wire                 load_when_idle = ~cmd_pending & ~cmd_gap;
    wire                 cmd_load = core_ready & (cmd_accepted ? load_after_accept : load_when_idle);
    wire                 cmd_waiting = snoop_wants_command | fill_found | direct_fill_found | evict_found | finish_found;
    wire                 load_command = cmd_load & cmd_waiting;
    wire                 load_snoop = cmd_load & snoop_wants_command;
    wire                 load_fill = cmd_load & ~snoop_wants_command & fill_found;
    wire                 load_direct_fill = cmd_load & ~snoop_wants_command & ~fill_found & direct_fill_found;
    wire                 load_evict = cmd_load & ~snoop_wants_command & ~fill_found & ~direct_fill_found & evict_found;
    wire                 load_finish = cmd_load & ~snoop_wants_command & ~evict_found & ~fill_found & ~direct_fill_found & finish_found;

    // Tell a bank of a fill loaded into the idle slot, so that it keeps its input free for the
    // fill in the next cycle. The accept of the bank is left out, because it arrives late.
    assign fill_coming = {4{core_ready & load_when_idle & ~snoop_wants_command & (fill_found | direct_fill_found)}} & (4'd1 << next_bank);

    always @(posedge clk) begin
        if (rst) begin
            cmd_pending <= 1'b0;
            cmd_valid <= 4'd0;
            bus_count <= 2'd0;
            cmd_gap <= 1'b0;
        end else begin
            cmd_gap <= cmd_accepted & (cmd_type == CMD_COMMIT);
            if (load_command) begin
                cmd_pending <= 1'b1;
                cmd_valid <= 4'd1 << next_bank;
            end else if (cmd_accepted) begin
                cmd_pending <= 1'b0;
                cmd_valid <= 4'd0;
            end
            if (cmd_accepted & (cmd_type == CMD_FILL | cmd_type == CMD_COMMIT)) begin
                bus_count <= (cmd_type == CMD_COMMIT) ? 2'd2 : 2'd1;
            end else if (bus_count != 2'd0) begin
                bus_count <= bus_count - 2'd1;
            end
        end
    end

    // Select the source of each half of the data bus with a one-hot register, the staging
    // line being the top bit, so that the bus needs no decode after the clock edge.
    reg  [ENTRIES:0]     bus_source;
    wire                 bus_staging = (cmd_type == CMD_FILL) & ~cmd_release;

    always @(*) begin
        for (e = 0; e < ENTRIES; e = e + 1) begin
            bus_source[e] = ~bus_staging & (cmd_entry == e[4:0]);
        end
        bus_source[ENTRIES] = bus_staging;
    end

    // Hold an equal copy of both selects for each 32-bit slice of the bus and its 4 mask bits, so
    // that a select flop drives 36 AND terms instead of 288. Yosys gives the flops of this block
    // its keep attribute, which stops synthesis from merging the copies.
    (* keep *)
    always @(posedge clk) begin
        if (cmd_accepted & (cmd_type == CMD_FILL | cmd_type == CMD_COMMIT)) begin
            bus_low_select <= {BUS_SLICES{bus_source}};
            bus_high_select <= {(BUS_SLICES * SELECT_BITS){1'b0}};
        end else if (bus_count == 2'd1) begin
            bus_low_select <= {(BUS_SLICES * SELECT_BITS){1'b0}};
            bus_high_select <= bus_low_select;
        end
    end

    always @(posedge clk) begin
        if (load_command) begin
            cmd_type <= next_type;
            cmd_entry <= next_entry;
            cmd_set <= next_set;
            cmd_way <= next_way;
            cmd_tag <= next_tag;
            cmd_dirty <= next_dirty;
            cmd_release <= next_release;
            cmd_invalidate <= next_invalidate;
            cmd_nodata <= next_nodata;
        end
    end

    // drive the data bus from an entry buffer or the staging line
    reg  [255:0]         bus_data;
    reg  [31:0]          bus_mask;
    integer              slice;

    always @(*) begin
        for (slice = 0; slice < BUS_SLICES; slice = slice + 1) begin
            bus_data[slice * 32 +: 32] = ({32{bus_low_select[slice * SELECT_BITS + ENTRIES]}} & staging_data[slice * 32 +: 32]) | ({32{bus_high_select[slice * SELECT_BITS + ENTRIES]}} & staging_data[256 + slice * 32 +: 32]);
            bus_mask[slice * 4 +: 4] = {4{bus_low_select[slice * SELECT_BITS + ENTRIES] | bus_high_select[slice * SELECT_BITS + ENTRIES]}};
            for (e = 0; e < ENTRIES; e = e + 1) begin
                bus_data[slice * 32 +: 32] = bus_data[slice * 32 +: 32] | ({32{bus_low_select[slice * SELECT_BITS + e]}} & entry_data[e][slice * 32 +: 32]) | ({32{bus_high_select[slice * SELECT_BITS + e]}} & entry_data[e][256 + slice * 32 +: 32]);
                bus_mask[slice * 4 +: 4] = bus_mask[slice * 4 +: 4] | ({4{bus_low_select[slice * SELECT_BITS + e]}} & entry_mask[e][slice * 4 +: 4]) | ({4{bus_high_select[slice * SELECT_BITS + e]}} & entry_mask[e][32 + slice * 4 +: 4]);
            end
        end
    end

    assign cmd_data = bus_data;
    assign cmd_mask = bus_mask;

    // decode the completions from the banks

    always @(*) begin
        done_for_entry = {ENTRIES{1'b0}};
        done_for_evict = 4'd0;
        done_for_snoop = 1'b0;
        for (b = 0; b < 4; b = b + 1) begin
            if (cmd_done[b]) begin
                if (done_entry[b * 5 +: 5] == TAG_SNOOP) begin
                    done_for_snoop = 1'b1;
                end else if (done_entry[b * 5 +: 5] == TAG_EVICT) begin
                    done_for_evict[b] = 1'b1;
                end else begin
                    for (e = 0; e < ENTRIES; e = e + 1) begin
                        if (done_entry[b * 5 +: 5] == e[4:0]) begin
                            done_for_entry[e] = 1'b1;
                        end
                    end
                end
            end
        end
    end

    // free entries: writes at commit, reads when released and written to the bank
    reg  [ENTRIES-1:0]   entry_committed;
    reg  [ENTRIES-1:0]   releasing;

    always @(*) begin
        releasing = {ENTRIES{1'b0}};
        for (j = 0; j < 4; j = j + 1) begin
            if (miss_release[j]) begin
                releasing[release_index[j]] = 1'b1;
            end
        end
    end

    always @(*) begin
        for (e = 0; e < ENTRIES; e = e + 1) begin
            entry_committed[e] = entry_valid[e] & entry_write[e] & done_for_entry[e] & (entry_state[e] == ST_OWNED | entry_state[e] == ST_ERROR);
            entry_free_now[e] = entry_committed[e] | (entry_valid[e] & ~entry_write[e] & (entry_released[e] | releasing[e]) & (entry_bank_done[e] | done_for_entry[e]));
        end
    end

    // list the older writes of each allocating port
    reg  [ENTRIES-1:0]   same_port_writes [0:3];

    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            for (e = 0; e < ENTRIES; e = e + 1) begin
                same_port_writes[b][e] = entry_valid[e] & entry_write[e] & (entry_port[e] == alloc_port[b * 2 +: 2]) & ~entry_free_now[e];
            end
        end
    end

    // pick an entry for AR, then check it against write-backs in flight
    reg                  issue_valid;
    reg  [4:0]           issue_id;
    wire [INDEX_BITS-1:0] issue_entry = issue_id[INDEX_BITS-1:0];
    reg  [ENTRIES-1:0]   direct_sent;
    reg                  direct_sent_make_unique;
    reg                  waiting_found;
    reg  [4:0]           waiting_pick_id;
    reg                  issue_blocked;

    always @(*) begin
        waiting_found = 1'b0;
        waiting_pick_id = 5'd0;
        for (e = ENTRIES - 1; e >= 0; e = e - 1) begin
            if (entry_valid[e] & (entry_state[e] == ST_ISSUE) & ~entry_wb_block[e] & ~(issue_valid & issue_entry == e[INDEX_BITS-1:0]) & ~direct_sent[e]) begin
                waiting_found = 1'b1;
                waiting_pick_id = e[4:0];
            end
        end
        issue_blocked = 1'b0;
        for (k = 0; k < 16; k = k + 1) begin
            if (wb_fifo_valid[k] & (wb_fifo_line[k] == entry_line[issue_entry])) begin
                issue_blocked = 1'b1;
            end
        end
    end

    wire                 issue_current = issue_valid & entry_valid[issue_entry] & (entry_state[issue_entry] == ST_ISSUE);

    // Rank the banks' new allocations and check each against the write-back lines of its own
    // bank in parallel, which are the only ones that can carry its line. A write of the port
    // that frees in this cycle has committed and so holds ownership.
    reg  [3:0]           alloc_wants_ar;
    reg  [3:0]           alloc_first;
    reg  [3:0]           alloc_second;
    reg                  alloc_seen_one;
    reg                  alloc_seen_two;
    reg  [3:0]           alloc_blocked;
    reg  [3:0]           alloc_make_unique;

    always @(*) begin
        alloc_seen_one = 1'b0;
        alloc_seen_two = 1'b0;
        for (b = 0; b < 4; b = b + 1) begin
            alloc_wants_ar[b] = alloc_valid[b] & ~alloc_owned[b];
            alloc_first[b] = alloc_wants_ar[b] & ~alloc_seen_one;
            alloc_second[b] = alloc_wants_ar[b] & alloc_seen_one & ~alloc_seen_two;
            alloc_seen_two = alloc_seen_two | (alloc_wants_ar[b] & alloc_seen_one);
            alloc_seen_one = alloc_seen_one | alloc_wants_ar[b];
            alloc_blocked[b] = 1'b0;
            for (k = 0; k < 4; k = k + 1) begin
                if (wb_fifo_valid[b * 4 + k] & (wb_fifo_line[b * 4 + k][33:2] == alloc_addr[b * 34 + 2 +: 32])) begin
                    alloc_blocked[b] = 1'b1;
                end
            end
            alloc_make_unique[b] = alloc_write[b] & alloc_full_line[b];
            for (e = 0; e < ENTRIES; e = e + 1) begin
                if (entry_valid[e] & entry_write[e] & (entry_port[e] == alloc_port[b * 2 +: 2]) & ~holds_ownership[e]) begin
                    alloc_make_unique[b] = 1'b0;
                end
            end
        end
    end

    // issue the first new allocation at once when no picked entry waits
    reg  [33:0]          direct_line;
    reg  [4:0]           direct_entry;
    reg  [4:0]           second_entry;

    always @(*) begin
        direct_line = 34'd0;
        direct_entry = 5'd0;
        second_entry = 5'd0;
        for (b = 0; b < 4; b = b + 1) begin
            direct_line = direct_line | ({34{alloc_first[b]}} & alloc_addr[b * 34 +: 34]);
            direct_entry = direct_entry | ({5{alloc_first[b]}} & alloc_entry[b * 5 +: 5]);
            second_entry = second_entry | ({5{alloc_second[b]}} & alloc_entry[b * 5 +: 5]);
        end
    end

    wire                 direct_blocked = |(alloc_first & alloc_blocked);
    wire                 direct_make_unique = |(alloc_first & alloc_make_unique);
    wire                 use_direct = ~issue_current & (|alloc_wants_ar) & ~direct_blocked;
    assign ar_valid = issue_current ? ~issue_blocked : use_direct;
    assign ar_id = issue_current ? issue_id : direct_entry;
    assign ar_line = issue_current ? entry_line[issue_entry] : direct_line;
    assign ar_make_unique = issue_current ? (entry_write[issue_entry] & entry_full_line[issue_entry] & earlier_all_held[issue_entry]) : direct_make_unique;
    wire                 ar_fire = ar_valid & ar_ready;
    wire                 direct_fire = use_direct & ar_ready;
    wire                 b_pop = b_valid & (b_id[4:2] == 3'b111);

    // pick a waiting entry first, else the first allocation that did not go out at once
    wire                 issue_advance = ~issue_current | issue_blocked | ar_ready;
    wire                 alloc_found = direct_fire ? (|alloc_second) : (|alloc_wants_ar);
    wire [4:0]           alloc_pick_id = direct_fire ? second_entry : direct_entry;

    always @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
        end else if (issue_advance) begin
            issue_valid <= waiting_found | alloc_found;
        end
    end

    always @(posedge clk) begin
        if (issue_advance) begin
            issue_id <= waiting_found ? waiting_pick_id : alloc_pick_id;
        end
    end

    // An allocation whose AR went out at once is marked as waiting in the next cycle, so that
    // the AR handshake does not reach the entry state. Until then it is kept out of the pick.
    always @(posedge clk) begin
        if (rst) begin
            direct_sent <= {ENTRIES{1'b0}};
        end else begin
            for (e = 0; e < ENTRIES; e = e + 1) begin
                direct_sent[e] <= 1'b0;
                for (b = 0; b < 4; b = b + 1) begin
                    if (direct_fire & alloc_first[b] & (alloc_index[b] == e[INDEX_BITS-1:0])) begin
                        direct_sent[e] <= 1'b1;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        direct_sent_make_unique <= direct_make_unique;
    end

    // update the entries

    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= {ENTRIES{1'b0}};
            entry_busy <= {ENTRIES{1'b0}};
            entry_filled_flag <= {ENTRIES{1'b0}};
            for (e = 0; e < ENTRIES; e = e + 1) begin
                entry_older[e] <= {ENTRIES{1'b0}};
                entry_state[e] <= ST_ISSUE;
            end
        end else begin
            // create entries from the banks' allocations
            for (b = 0; b < 4; b = b + 1) begin
                if (alloc_valid[b]) begin
                    entry_valid[alloc_index[b]] <= 1'b1;
                    entry_state[alloc_index[b]] <= alloc_owned[b] ? ST_OWNED : ST_ISSUE;
                    entry_write[alloc_index[b]] <= alloc_write[b];
                    entry_port[alloc_index[b]] <= alloc_port[b * 2 +: 2];
                    entry_line[alloc_index[b]] <= alloc_addr[b * 34 +: 34];
                    entry_way[alloc_index[b]] <= alloc_way[b * 2 +: 2];
                    entry_full_line[alloc_index[b]] <= alloc_full_line[b];
                    entry_dirty[alloc_index[b]] <= alloc_owned[b] & alloc_dirty[b];
                    entry_posted[alloc_index[b]] <= ~alloc_write[b];
                    entry_released[alloc_index[b]] <= 1'b0;
                    entry_bank_done[alloc_index[b]] <= 1'b0;
                    entry_filled_flag[alloc_index[b]] <= 1'b0;
                    entry_error[alloc_index[b]] <= 1'b0;
                    entry_busy[alloc_index[b]] <= 1'b0;
                    entry_evict_wait[alloc_index[b]] <= evict_valid[b] & ~evict_flush[b];
                    entry_wb_block[alloc_index[b]] <= 1'b0;
                    entry_make_unique[alloc_index[b]] <= 1'b0;
                    entry_merge[alloc_index[b]] <= 1'b0;
                    entry_second_beat[alloc_index[b]] <= 1'b0;
                    entry_last_beat[alloc_index[b]] <= 1'b0;
                    entry_beat_error[alloc_index[b]] <= 1'b0;
                    entry_older[alloc_index[b]] <= alloc_write[b] ? same_port_writes[b] : {ENTRIES{1'b0}};
                end
            end

            // mark the last posted beat
            for (b = 0; b < 4; b = b + 1) begin
                if (post_valid[b] & post_last[b]) begin
                    entry_posted[post_index[b]] <= 1'b1;
                end
            end

            // note the AR handshake
            if (ar_fire & issue_current) begin
                entry_state[issue_entry] <= ST_WAIT;
                entry_make_unique[issue_entry] <= ar_make_unique;
                entry_second_beat[issue_entry] <= 1'b0;
                entry_last_beat[issue_entry] <= 1'b0;
                entry_beat_error[issue_entry] <= 1'b0;
            end
            for (e = 0; e < ENTRIES; e = e + 1) begin
                if (direct_sent[e]) begin
                    entry_state[e] <= ST_WAIT;
                    entry_make_unique[e] <= direct_sent_make_unique;
                end
            end

            // take the R beats
            for (e = 0; e < ENTRIES; e = e + 1) begin
                if (r_fire_here[e]) begin
                    entry_second_beat[e] <= 1'b1;
                    entry_last_beat[e] <= r_last;
                    entry_beat_error[e] <= ~r_last & r_error;
                    if (~entry_write[e]) begin
                        entry_filled_flag[e] <= 1'b1;
                    end
                    if (~entry_second_beat[e]) begin
                        entry_merge[e] <= r_merge_here[e];
                    end
                    if (r_last) begin
                        if (r_error | entry_beat_error[e]) begin
                            entry_state[e] <= ST_ERROR;
                            entry_error[e] <= 1'b1;
                            entry_filled_flag[e] <= ~entry_write[e];
                        end else if (entry_write[e] & (entry_make_unique[e] | r_merge_here[e])) begin
                            entry_state[e] <= ST_OWNED;
                        end else begin
                            entry_state[e] <= ST_FILL;
                            entry_dirty[e] <= r_pass_dirty;
                            entry_filled_flag[e] <= ~entry_write[e];
                        end
                    end
                end
            end

            // mark entries whose command was picked
            if (load_fill) begin
                entry_busy[fill_index] <= 1'b1;
            end
            if (load_direct_fill) begin
                entry_busy[r_entry] <= 1'b1;
            end
            if (load_finish) begin
                entry_busy[finish_index] <= 1'b1;
            end

            // take the completions
            for (e = 0; e < ENTRIES; e = e + 1) begin
                if (done_for_entry[e]) begin
                    entry_busy[e] <= 1'b0;
                    if (entry_state[e] == ST_FILL) begin
                        entry_state[e] <= entry_write[e] ? ST_OWNED : ST_DONE;
                        entry_bank_done[e] <= ~entry_write[e];
                    end else begin
                        entry_bank_done[e] <= 1'b1;
                    end
                end
                // An entry allocated in this cycle waits for its own victim. Its
                // entry_line still names the previous line, whose bank may end an
                // earlier read-out now.
                if (done_for_evict[entry_line[e][1:0]] & ~allocating[e]) begin
                    entry_evict_wait[e] <= 1'b0;
                end
                if (b_pop) begin
                    entry_wb_block[e] <= 1'b0;
                end
            end

            // A B in this cycle may remove the blocking line, so the entry is then
            // left to try again rather than wait for a B that has come.
            if (issue_current & issue_blocked & ~b_pop) begin
                entry_wb_block[issue_entry] <= 1'b1;
            end

            // give the line up to a snoop and ask again
            for (e = 0; e < ENTRIES; e = e + 1) begin
                if (snoop_state == SN_MATCH & decide_reissue & snoop_entry_first[e]) begin
                    entry_state[e] <= ST_ISSUE;
                    entry_dirty[e] <= 1'b0;
                end
            end

            // release read entries once the port has sent their beats
            for (j = 0; j < 4; j = j + 1) begin
                if (miss_release[j]) begin
                    entry_released[release_index[j]] <= 1'b1;
                end
            end

            // free entries and clear their age bits
            for (e = 0; e < ENTRIES; e = e + 1) begin
                if (entry_free_now[e]) begin
                    entry_valid[e] <= 1'b0;
                    entry_filled_flag[e] <= 1'b0;
                end
                for (j = 0; j < ENTRIES; j = j + 1) begin
                    if (entry_free_now[j]) begin
                        entry_older[e][j] <= 1'b0;
                    end
                end
            end
        end
    end

    // signal commits to the ports in order
    always @(posedge clk) begin
        if (rst) begin
            commit_valid <= 4'd0;
            commit_error <= 4'd0;
        end else begin
            commit_valid <= 4'd0;
            commit_error <= 4'd0;
            for (e = 0; e < ENTRIES; e = e + 1) begin
                if (entry_committed[e]) begin
                    commit_valid[entry_port[e]] <= 1'b1;
                    commit_error[entry_port[e]] <= entry_state[e] == ST_ERROR;
                end
            end
        end
    end

    // entry data buffers
    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            reg  [3:0]   post_select;
            reg          allocate_here;

            always @(*) begin
                allocate_here = 1'b0;
                for (b = 0; b < 4; b = b + 1) begin
                    post_select[b] = post_valid[b] & (post_entry[b * 5 +: 5] == entry);
                    allocate_here = allocate_here | (alloc_valid[b] & (alloc_entry[b * 5 +: 5] == entry));
                end
            end

            ioc_entry_buffer u_buffer (
                .clk             (clk),
                .scan_en         (scan_en),
                .allocate        (allocate_here),
                .fill_write      (r_valid & r_select[entry] & r_to_buffer[entry]),
                .fill_half       (entry_second_beat[entry]),
                .fill_under_mask (entry_write[entry]),
                .fill_data       (r_data),
                .post_select     (post_select),
                .post_quarter    (post_quarter),
                .post_data       (post_data),
                .post_strobe     (post_strobe),
                .data            (entry_data[entry]),
                .mask            (entry_mask[entry])
            );
        end
    endgenerate

    // write-back buffer control
    reg                  send_active;
    reg  [1:0]           send_buffer;
    reg  [1:0]           send_stage;
    reg                  send_found;
    reg  [1:0]           send_pick;

    always @(*) begin
        send_found = 1'b0;
        send_pick = 2'd0;
        for (b = 3; b >= 0; b = b - 1) begin
            if (wb_busy[b] & (wb_halves[b] == 2'b11)) begin
                send_found = 1'b1;
                send_pick = b[1:0];
            end
        end
    end

    assign aw_valid = send_active & (send_stage == 2'd0);
    assign aw_buffer = send_buffer;
    assign aw_line = wb_line[send_buffer];
    assign w_valid = send_active & (send_stage != 2'd0);
    reg  [255:0]         send_data;

    always @(*) begin
        send_data = 256'd0;
        for (b = 0; b < 4; b = b + 1) begin
            send_data = send_data | ({256{(send_buffer == b[1:0]) & (send_stage == 2'd2)}} & wb_data[b][511:256]) | ({256{(send_buffer == b[1:0]) & (send_stage != 2'd2)}} & wb_data[b][255:0]);
        end
    end

    assign w_data = send_data;
    assign w_last = (send_stage == 2'd2);
    wire                 aw_fire = aw_valid & aw_ready;
    wire                 w_fire = w_valid & w_ready;
    wire                 send_finish = w_fire & w_last;

    always @(posedge clk) begin
        if (rst) begin
            send_active <= 1'b0;
            send_stage <= 2'd0;
        end else if (~send_active) begin
            send_active <= send_found;
            send_stage <= 2'd0;
        end else if (aw_fire | w_fire) begin
            send_stage <= send_stage + 2'd1;
            if (send_finish) begin
                send_active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (~send_active) begin
            send_buffer <= send_pick;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            wb_busy <= 4'd0;
            wb_issued <= 4'd0;
            for (b = 0; b < 4; b = b + 1) begin
                wb_count[b] <= 3'd0;
                wb_head[b] <= 2'd0;
                wb_tail[b] <= 2'd0;
                wb_halves[b] <= 2'd0;
            end
        end else begin
            for (b = 0; b < 4; b = b + 1) begin
                if (evict_valid[b]) begin
                    wb_busy[b] <= 1'b1;
                    wb_issued[b] <= 1'b0;
                    wb_halves[b] <= 2'd0;
                    wb_tail[b] <= wb_tail[b] + 2'd1;
                end
                if (load_evict & (evict_buffer == b[1:0])) begin
                    wb_issued[b] <= 1'b1;
                end
                if (line_valid[b] & ~line_for_snoop[b]) begin
                    wb_halves[b][line_half[b]] <= 1'b1;
                end
                if (send_finish & (send_buffer == b[1:0])) begin
                    wb_busy[b] <= 1'b0;
                end
                if (b_pop & (b_id[1:0] == b[1:0])) begin
                    wb_head[b] <= wb_head[b] + 2'd1;
                end
                if (evict_valid[b] & ~(b_pop & (b_id[1:0] == b[1:0]))) begin
                    wb_count[b] <= wb_count[b] + 3'd1;
                end else if (~evict_valid[b] & b_pop & (b_id[1:0] == b[1:0]) & (wb_count[b] != 3'd0)) begin
                    wb_count[b] <= wb_count[b] - 3'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (b = 0; b < 4; b = b + 1) begin
            if (evict_valid[b]) begin
                wb_line[b] <= evict_addr[b * 34 +: 34];
                wb_way[b] <= evict_way[b * 2 +: 2];
                wb_flush[b] <= evict_flush[b];
                wb_fifo_line[b * 4 + {30'd0, wb_tail[b]}] <= evict_addr[b * 34 +: 34];
            end
        end
    end

    // write-back data, each buffer behind its own clock gate
    generate
        for (buffer = 0; buffer < 4; buffer = buffer + 1) begin : g_wb_data
            wire         capture = line_valid[buffer] & ~line_for_snoop[buffer];

            ioc_line_register u_data (
                .clk        (clk),
                .scan_en    (scan_en),
                .write_low  (capture & ~line_half[buffer]),
                .write_high (capture & line_half[buffer]),
                .low_data   (line_data[buffer * 256 +: 256]),
                .high_data  (line_data[buffer * 256 +: 256]),
                .line       (wb_data[buffer])
            );
        end
    endgenerate

    // snoop sequence
    wire                 cr_fire = cr_valid & cr_ready;
    wire                 cd_fire = cd_valid & cd_ready;
    wire                 snoop_cr_done = snoop_cr_sent | cr_fire;
    wire                 snoop_cd_done = ~snoop_with_data | (snoop_cd_sent == 2'd2) | ((snoop_cd_sent == 2'd1) & cd_fire);
    wire                 snoop_finish = (snoop_state == SN_RESPOND) & snoop_cr_done & snoop_cd_done;
    reg                  snoop_command_done;

    always @(*) begin
        ac_done = snoop_finish;
    end

    always @(posedge clk) begin
        if (rst) begin
            snoop_state <= SN_IDLE;
            snoop_cr_sent <= 1'b0;
            snoop_cd_sent <= 2'd0;
            snoop_halves <= 2'd0;
            snoop_command_done <= 1'b0;
            snoop_with_data <= 1'b0;
        end else begin
            case (snoop_state)
                SN_IDLE: begin
                    snoop_cr_sent <= 1'b0;
                    snoop_cd_sent <= 2'd0;
                    snoop_halves <= 2'd0;
                            snoop_command_done <= 1'b0;
                    if (ac_valid) begin
                        snoop_state <= SN_MATCH;
                    end
                end
                SN_MATCH: begin
                    snoop_response <= decide_response;
                    snoop_with_data <= decide_data;
                    snoop_lookup <= decide_lookup;
                    snoop_bank <= snoop_line[1:0];
                    snoop_way <= matched_way;
                    if (decide_respond) begin
                        snoop_state <= SN_RESPOND;
                    end else if (decide_command) begin
                        snoop_state <= SN_COMMAND;
                    end
                end
                SN_COMMAND: begin
                    if (load_snoop) begin
                        snoop_state <= SN_WAIT;
                    end
                end
                SN_WAIT: begin
                    if (snoop_lookup & snoop_done[snoop_bank]) begin
                        if (snoop_hit[snoop_bank] & snoop_dirty[snoop_bank] & ~snoop_make_invalid) begin
                            snoop_response <= 5'b10101;
                            snoop_with_data <= 1'b1;
                        end else if (snoop_hit[snoop_bank]) begin
                            snoop_response <= 5'b10000;
                        end
                    end
                    if (line_valid[snoop_bank] & line_for_snoop[snoop_bank]) begin
                        snoop_halves[line_half[snoop_bank]] <= 1'b1;
                    end
                    if (done_for_snoop) begin
                        snoop_command_done <= 1'b1;
                    end
                    if (snoop_command_done & (~snoop_with_data | snoop_halves == 2'b11)) begin
                        snoop_state <= SN_RESPOND;
                    end
                end
                default: begin
                    if (cr_fire) begin
                        snoop_cr_sent <= 1'b1;
                    end
                    if (cd_fire) begin
                        snoop_cd_sent <= snoop_cd_sent + 2'd1;
                    end
                    if (snoop_finish) begin
                        snoop_state <= SN_IDLE;
                    end
                end
            endcase
        end
    end

    // snoop data, from a bank or a write-back buffer
    reg  [511:0]         snoop_wb_line;

    always @(*) begin
        snoop_wb_line = 512'd0;
        for (b = 0; b < 4; b = b + 1) begin
            snoop_wb_line = snoop_wb_line | ({512{snoop_wb_buffer == b[1:0]}} & wb_data[b]);
        end
    end

    wire                 snoop_copy = (snoop_state == SN_MATCH) & decide_copy_wb;
    wire                 snoop_line_in = (snoop_state == SN_WAIT) & line_valid[snoop_bank] & line_for_snoop[snoop_bank];
    reg  [255:0]         snoop_bank_line;

    always @(*) begin
        snoop_bank_line = 256'd0;
        for (b = 0; b < 4; b = b + 1) begin
            snoop_bank_line = snoop_bank_line | ({256{snoop_bank == b[1:0]}} & line_data[b * 256 +: 256]);
        end
    end

    ioc_line_register u_snoop_data (
        .clk        (clk),
        .scan_en    (scan_en),
        .write_low  (snoop_copy | (snoop_line_in & ~line_half[snoop_bank])),
        .write_high (snoop_copy | (snoop_line_in & line_half[snoop_bank])),
        .low_data   (snoop_copy ? snoop_wb_line[255:0] : snoop_bank_line),
        .high_data  (snoop_copy ? snoop_wb_line[511:256] : snoop_bank_line),
        .line       (snoop_data)
    );

    assign cr_valid = (snoop_state == SN_RESPOND) & ~snoop_cr_sent;
    assign cr_resp = snoop_response;
    assign cd_valid = (snoop_state == SN_RESPOND) & snoop_with_data & (snoop_cd_sent != 2'd2);
    assign cd_data = snoop_cd_sent[0] ? snoop_data[511:256] : snoop_data[255:0];
    assign cd_last = snoop_cd_sent[0];

    // Register the request and select the beat in the next cycle. A read entry belongs to one
    // port, so it first picks the beat that its own port asks for.
    reg  [19:0]          read_entry;
    reg  [7:0]           read_beat_index;
    reg  [127:0]         entry_beat [0:ENTRIES-1];
    reg  [1:0]           owner_beat;
    reg  [127:0]         read_beat [0:3];
    reg  [3:0]           read_error;

    always @(posedge clk) begin
        for (j = 0; j < 4; j = j + 1) begin
            if (miss_rd_valid[j]) begin
                read_entry[j * 5 +: 5] <= miss_rd_entry[j * 5 +: 5];
                read_beat_index[j * 2 +: 2] <= miss_rd_beat[j * 2 +: 2];
            end
        end
    end

    always @(*) begin
        for (e = 0; e < ENTRIES; e = e + 1) begin
            owner_beat = read_beat_index[entry_port[e] * 2 +: 2];
            entry_beat[e] = 128'd0;
            for (k = 0; k < 4; k = k + 1) begin
                entry_beat[e] = entry_beat[e] | ({128{owner_beat == k[1:0]}} & entry_data[e][k * 128 +: 128]);
            end
        end
        for (j = 0; j < 4; j = j + 1) begin
            read_beat[j] = 128'd0;
            for (e = 0; e < ENTRIES; e = e + 1) begin
                read_beat[j] = read_beat[j] | ({128{(read_entry[j * 5 +: 5] == e[4:0]) & (entry_port[e] == j[1:0])}} & entry_beat[e]);
            end
            read_error[j] = 1'b0;
            for (e = 0; e < ENTRIES; e = e + 1) begin
                read_error[j] = read_error[j] | ((read_entry[j * 5 +: 5] == e[4:0]) & entry_error[e]);
            end
        end
    end

    assign miss_rd_data = {read_beat[3], read_beat[2], read_beat[1], read_beat[0]};
    assign miss_rd_error = read_error;

    // end a flush when the walks are over and every write-back has its B
    reg  [1:0]           flush_settle;
    wire                 write_backs_idle = (wb_busy == 4'd0) & (wb_count[0] == 3'd0) & (wb_count[1] == 3'd0) & (wb_count[2] == 3'd0) & (wb_count[3] == 3'd0);

    always @(posedge clk) begin
        if (rst) begin
            flush_busy <= 1'b0;
            flush_done <= 1'b0;
            flush_settle <= 2'd0;
        end else begin
            flush_done <= 1'b0;
            if (flush_start) begin
                flush_busy <= 1'b1;
                flush_settle <= 2'd3;
            end else if (flush_settle != 2'd0) begin
                flush_settle <= flush_settle - 2'd1;
            end else if (flush_busy & (bank_flush_busy == 4'd0) & write_backs_idle) begin
                flush_busy <= 1'b0;
                flush_done <= 1'b1;
            end
        end
    end

    // events and interconnect errors
    reg  [ENTRIES-1:0]   filling;

    always @(*) begin
        for (e = 0; e < ENTRIES; e = e + 1) begin
            filling[e] = (entry_state[e] == ST_FILL) | ((entry_state[e] == ST_OWNED) & entry_merge[e]);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            bus_err_count <= 2'd0;
            ev_snoop <= 1'b0;
            ev_writeback <= 1'b0;
            ev_fill <= 1'b0;
        end else begin
            bus_err_count <= {1'b0, r_fire & r_last & r_any_error} + {1'b0, b_pop & b_error};
            ev_snoop <= snoop_finish;
            ev_writeback <= aw_fire;
            ev_fill <= |(done_for_entry & filling);
        end
    end

endmodule
