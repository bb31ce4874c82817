// Cache bank

module ioc_bank #(
    parameter BANK = 0,
    parameter ENTRIES = 17
) (
    input              clk,
    input              rst,
    input              scan_en,
    output reg         ready,

    // request beat from the crossbar
    input              req_valid,
    output reg         req_ready,
    input  [1:0]       req_port,
    input              req_write,
    input              req_first,
    input              req_last,
    input  [39:4]      req_addr,
    input  [127:0]     req_wdata,
    input  [15:0]      req_wstrb,
    input              req_full_line,
    input  [2:0]       req_slot,

    // piece outcome
    output reg         out_valid,
    output reg [1:0]   out_port,
    output reg         out_write,
    output reg [1:0]   out_result,
    output reg [4:0]   out_entry,

    // hit read data
    output reg         rsp_valid,
    output reg [1:0]   rsp_port,
    output reg [2:0]   rsp_slot,
    output [127:0]     rsp_data,

    // entry offers and tracker state
    input              offer_valid,
    input  [4:0]       offer_entry,
    input              reserve_offer,
    input  [3:0]       port_write_busy,
    input              wb_free,
    input              snoop_active,
    input  [5:0]       snoop_set,

    // allocation record
    output reg         entry_wanted,
    output reg         alloc_valid,
    output reg         alloc_reserve,
    output     [4:0]   alloc_entry,
    output reg [39:6]  alloc_addr,
    output reg [1:0]   alloc_way,
    output     [1:0]   alloc_port,
    output             alloc_write,
    output reg         alloc_full_line,
    output reg         alloc_owned,
    output reg         alloc_dirty,
    output reg         evict_valid,
    output     [39:6]  evict_addr,
    output reg [1:0]   evict_way,
    output reg         evict_flush,

    // posted write beats
    output reg         post_valid,
    output reg [4:0]   post_entry,
    output reg [1:0]   post_quarter,
    output reg         post_last,
    output [127:0]     post_data,
    output [15:0]      post_strobe,

    // commands from the tracker
    input              cmd_valid,
    input              fill_coming,
    output             cmd_accept,
    input  [2:0]       cmd_type,
    input  [4:0]       cmd_entry,
    input  [5:0]       cmd_set,
    input  [1:0]       cmd_way,
    input  [25:0]      cmd_tag,
    input              cmd_dirty,
    input              cmd_release,
    input              cmd_invalidate,
    input              cmd_nodata,
    input  [255:0]     cmd_data,
    input  [31:0]      cmd_mask,
    output reg         cmd_done,
    output reg [4:0]   done_entry,
    output reg         snoop_done,
    output reg         snoop_hit,
    output reg         snoop_dirty,
    output reg         line_valid,
    output reg         line_half,
    output reg         line_for_snoop,
    output [255:0]     line_data,

    // flush walk
    input              flush_start,
    output reg         flush_busy,

    // error injection and reporting
    input              inject_parity,
    input              inject_hit,
    input              inject_victim,
    output reg         inject_parity_ack,
    output reg         inject_hit_ack,
    output reg         inject_victim_ack,
    output reg         err_valid,
    output reg [1:0]   err_kind,
    output     [5:0]   err_set,
    output reg [1:0]   err_way
);

    localparam integer RESERVE_INDEX = ENTRIES - 1;
    localparam [4:0] RESERVE = RESERVE_INDEX[4:0];
    localparam integer INDEX_BITS = (ENTRIES > 16) ? 5 : 4;
    localparam [1:0] BANK_INDEX = BANK;

    localparam [2:0] CMD_FILL       = 3'd0;
    localparam [2:0] CMD_COMMIT     = 3'd1;
    localparam [2:0] CMD_READ       = 3'd2;
    localparam [2:0] CMD_SNOOP      = 3'd3;
    localparam [2:0] CMD_INVALIDATE = 3'd4;

    localparam [3:0] OP_NONE   = 4'd0;
    localparam [3:0] OP_PORT   = 4'd1;
    localparam [3:0] OP_FILL0  = 4'd2;
    localparam [3:0] OP_FILL1  = 4'd3;
    localparam [3:0] OP_MERGE0 = 4'd4;
    localparam [3:0] OP_MERGE1 = 4'd5;
    localparam [3:0] OP_COMMIT = 4'd6;
    localparam [3:0] OP_READ0  = 4'd7;
    localparam [3:0] OP_READ1  = 4'd8;
    localparam [3:0] OP_SNOOP  = 4'd9;
    localparam [3:0] OP_SNOOP1 = 4'd10;
    localparam [3:0] OP_INVAL  = 4'd11;
    localparam [3:0] OP_WALK   = 4'd12;

    localparam [1:0] STATE_INVALID = 2'd0;
    localparam [1:0] STATE_CLEAN   = 2'd1;
    localparam [1:0] STATE_DIRTY   = 2'd2;
    localparam [1:0] STATE_PENDING = 2'd3;

    localparam [1:0] RESULT_HIT    = 2'd0;
    localparam [1:0] RESULT_ENTRY  = 2'd1;
    localparam [1:0] RESULT_REFUSE = 2'd2;
    localparam [1:0] RESULT_WAIT   = 2'd3;

    integer entry_index;

    // invalidate the tags after reset
    reg         init_active;
    reg [5:0]   init_set;

    always @(posedge clk) begin
        if (rst) begin
            init_active <= 1'b1;
            init_set <= 6'd0;
            ready <= 1'b0;
        end else if (init_active) begin
            init_set <= init_set + 6'd1;
            if (init_set == 6'd63) begin
                init_active <= 1'b0;
                ready <= 1'b1;
            end
        end
    end

    // select stage state
    reg         take_command;
    reg         take_walk;
    reg         sequence_valid;
    reg [3:0]   sequence_op;
    reg         piece_open;

    // tag stage registers
    reg [3:0]   t_op;
    reg [1:0]   t_port;
    reg         t_write;
    reg         t_first;
    reg         t_last;
    reg [39:4]  t_addr;
    reg [127:0] t_wdata;
    reg [15:0]  t_wstrb;
    reg         t_full_line;
    reg [2:0]   t_slot;
    reg [4:0]   t_entry;
    reg [5:0]   t_set;
    reg [1:0]   t_way;
    reg [25:0]  t_tag;
    reg         t_dirty;
    reg         t_release;
    reg         t_invalidate;
    reg         t_nodata;

    // walker position
    reg         walk_active;
    reg [5:0]   walk_set;
    reg [1:0]   walk_way;

    // pick the operation of the select stage; an idle bank takes a command at once
    reg         hold;
    wire        select_port = req_ready & req_valid;
    // Use ready, which is exactly ~init_active, so the select chain starts at a flop of low fanout
    wire        take_now = ready & cmd_valid & ~sequence_valid & ~take_command & ~take_walk & ~hold & ~piece_open & ~select_port;
    reg  [3:0]  s_op;
    reg  [3:0]  command_first_op;

    always @(*) begin
        case (cmd_type)
            CMD_FILL:       command_first_op = OP_FILL0;
            CMD_COMMIT:     command_first_op = OP_MERGE0;
            CMD_READ:       command_first_op = OP_READ0;
            CMD_SNOOP:      command_first_op = OP_SNOOP;
            CMD_INVALIDATE: command_first_op = OP_INVAL;
            default:        command_first_op = OP_INVAL;
        endcase
    end

    always @(*) begin
        if (init_active) begin
            s_op = OP_NONE;
        end else if (sequence_valid) begin
            s_op = sequence_op;
        end else if (take_command | take_now) begin
            s_op = command_first_op;
        end else if (take_walk) begin
            s_op = OP_WALK;
        end else if (select_port) begin
            s_op = OP_PORT;
        end else begin
            s_op = OP_NONE;
        end
    end

    wire        s_from_command = ~sequence_valid & (take_command | take_now);
    wire        s_from_walk = ~sequence_valid & ~take_command & take_walk;
    // Decode the port's turn without init_active, which would otherwise head the select chain
    // into the set multiplexer; req_ready is registered low for the whole tag invalidation.
    wire        s_from_port = select_port & ~sequence_valid & ~take_command & ~take_now & ~take_walk;
    wire [5:0]  s_set = s_from_port ? req_addr[13:8] : (s_from_command ? cmd_set : (s_from_walk ? walk_set : t_set));
    assign      cmd_accept = s_from_command;
    wire        s_tag_read = (s_op == OP_PORT) | (s_op == OP_SNOOP) | (s_op == OP_WALK);

    // plan the next select stage
    reg  [3:0]  next_sequence_op;
    reg         next_sequence_valid;

    always @(*) begin
        next_sequence_valid = 1'b1;
        case (s_op)
            OP_FILL0:  next_sequence_op = OP_FILL1;
            OP_MERGE0: next_sequence_op = OP_MERGE1;
            OP_MERGE1: next_sequence_op = OP_COMMIT;
            OP_READ0:  next_sequence_op = OP_READ1;
            OP_SNOOP:  next_sequence_op = OP_SNOOP1;
            default: begin
                next_sequence_op = OP_NONE;
                next_sequence_valid = 1'b0;
            end
        endcase
    end

    // A partial beat holds the bank for its merge, unless its piece is known to have missed
    wire        piece_missed;
    wire        hold_next = select_port & req_write & ~(&req_wstrb) & ~piece_missed;
    wire        piece_open_next = select_port ? ~req_last : piece_open;
    wire        busy_next = hold_next | next_sequence_valid;
    wire        walk_blocked = snoop_active & (snoop_set == walk_set);
    wire        wb_ok;
    // A fill may also go between the beats of an open piece that returns no read data, so that
    // the entry it frees is not held behind other ports' pieces. A read piece that hits keeps its
    // beats together, because a port takes the read beats of all banks on one path.
    wire        cmd_fill = (cmd_type == CMD_FILL);
    wire        piece_quiet;
    wire        take_command_next = ready & cmd_valid & ~s_from_command & ~busy_next & (~piece_open_next | (cmd_fill & piece_quiet));
    // keep the input free for a fill that the tracker loads now, unless a piece that returns read data is open
    wire        keep_for_fill = fill_coming & (~piece_open_next | piece_quiet);
    wire        take_walk_next = ready & walk_active & ~walk_blocked & wb_ok & ~take_walk & ~take_command_next & ~busy_next & ~piece_open_next;

    always @(posedge clk) begin
        if (rst) begin
            take_command <= 1'b0;
            take_walk <= 1'b0;
            sequence_valid <= 1'b0;
            sequence_op <= OP_NONE;
            piece_open <= 1'b0;
            req_ready <= 1'b0;
            hold <= 1'b0;
            t_op <= OP_NONE;
        end else begin
            take_command <= take_command_next;
            take_walk <= take_walk_next;
            sequence_valid <= next_sequence_valid;
            sequence_op <= next_sequence_op;
            piece_open <= piece_open_next;
            req_ready <= ~init_active & ~hold_next & ~next_sequence_valid & ~take_command_next & ~take_walk_next & ~keep_for_fill;
            hold <= hold_next;
            t_op <= s_op;
        end
    end

    // load the tag stage registers, each group only from its own source
    wire        t_port_clock;
    wire        t_command_clock;
    wire        t_way_clock;
    wire        t_line_clock;

    ioc_clock_gate u_gate_tag_port (
        .clk     (clk),
        .enable  (s_from_port),
        .scan_en (scan_en),
        .gclk    (t_port_clock)
    );

    ioc_clock_gate u_gate_tag_command (
        .clk     (clk),
        .enable  (s_from_command),
        .scan_en (scan_en),
        .gclk    (t_command_clock)
    );

    ioc_clock_gate u_gate_tag_way (
        .clk     (clk),
        .enable  (s_from_command | s_from_walk),
        .scan_en (scan_en),
        .gclk    (t_way_clock)
    );

    ioc_clock_gate u_gate_tag_line (
        .clk     (clk),
        .enable  (s_from_port | s_from_command | s_from_walk),
        .scan_en (scan_en),
        .gclk    (t_line_clock)
    );

    always @(posedge t_port_clock) begin
        t_port <= req_port;
        t_write <= req_write;
        t_first <= req_first;
        t_last <= req_last;
        t_addr <= req_addr;
        t_wdata <= req_wdata;
        t_wstrb <= req_wstrb;
        t_full_line <= req_full_line;
        t_slot <= req_slot;
    end

    always @(posedge t_command_clock) begin
        t_entry <= cmd_entry;
        t_dirty <= cmd_dirty;
        t_release <= cmd_release;
        t_invalidate <= cmd_invalidate;
        t_nodata <= cmd_nodata;
    end

    always @(posedge t_way_clock) begin
        t_way <= s_from_command ? cmd_way : walk_way;
    end

    always @(posedge t_line_clock) begin
        t_set <= s_set;
        t_tag <= s_from_port ? req_addr[39:14] : cmd_tag;
    end

    // read and write the tag macros
    wire [63:0] tag0_read_data;
    wire [63:0] tag1_read_data;
    reg         tag_write;
    reg  [3:0]  tag_write_ways;
    reg  [31:0] tag_write_word;
    wire        tag0_write_enable = init_active | (tag_write & (tag_write_ways[0] | tag_write_ways[1]));
    wire        tag1_write_enable = init_active | (tag_write & (tag_write_ways[2] | tag_write_ways[3]));
    wire [5:0]  tag_write_set = init_active ? init_set : t_set;
    wire [63:0] tag0_write_data = init_active ? 64'd0 : {tag_write_word, tag_write_word};
    wire [63:0] tag1_write_data = init_active ? 64'd0 : {tag_write_word, tag_write_word};
    wire [63:0] tag0_write_mask = init_active ? {64{1'b1}} : {{32{tag_write_ways[1]}}, {32{tag_write_ways[0]}}};
    wire [63:0] tag1_write_mask = init_active ? {64{1'b1}} : {{32{tag_write_ways[3]}}, {32{tag_write_ways[2]}}};

    ioc_tag_ram u_tag0 (
        .clk           (clk),
        .read_enable   (s_tag_read),
        .read_address  (s_set),
        .read_data     (tag0_read_data),
        .write_enable  (tag0_write_enable),
        .write_address (tag_write_set),
        .write_data    (tag0_write_data),
        .write_mask    (tag0_write_mask)
    );

    ioc_tag_ram u_tag1 (
        .clk           (clk),
        .read_enable   (s_tag_read),
        .read_address  (s_set),
        .read_data     (tag1_read_data),
        .write_enable  (tag1_write_enable),
        .write_address (tag_write_set),
        .write_data    (tag1_write_data),
        .write_mask    (tag1_write_mask)
    );

    // forward the word written last cycle, since the macro returns the old one
    // The forwarded word is rebuilt from its registered parts, so that the compare of this cycle reaches only the few select bits.
    reg  [3:0]  bypass_select;
    reg  [1:0]  bypass_state;
    reg         bypass_clear;
    reg         bypass_walk;
    reg         bypass_inject;
    reg  [25:0] bypass_lookup_tag;
    reg         bypass_lookup_parity;
    reg  [25:0] bypass_walk_tag;
    reg         bypass_walk_parity;
    reg  [1:0]  write_state;
    reg         write_clear;
    reg         write_walk;
    wire        inject_parity_now;
    wire [25:0] walk_tag;
    wire        lookup_tag_parity = ^t_tag;
    wire        walk_tag_parity = ^walk_tag;

    // select the forwarded ways for the set of the next tag stage
    always @(posedge clk) begin
        if (rst) begin
            bypass_select <= 4'd0;
        end else begin
            bypass_select <= {4{tag_write & ~init_active & (t_set == s_set)}} & tag_write_ways;
        end
    end

    // capture every candidate, whether or not the tags are written
    always @(posedge clk) begin
        bypass_state <= write_state;
        bypass_clear <= write_clear;
        bypass_walk <= write_walk;
        bypass_inject <= inject_parity_now;
        bypass_lookup_tag <= t_tag;
        bypass_lookup_parity <= lookup_tag_parity;
        bypass_walk_tag <= walk_tag;
        bypass_walk_parity <= walk_tag_parity;
    end

    // rebuild the forwarded word
    wire [25:0] bypass_tag = bypass_clear ? 26'd0 : (bypass_walk ? bypass_walk_tag : bypass_lookup_tag);
    wire        bypass_tag_parity = ~bypass_clear & (bypass_walk ? bypass_walk_parity : bypass_lookup_parity);
    wire        bypass_parity = bypass_tag_parity ^ bypass_state[1] ^ bypass_state[0] ^ bypass_inject;
    wire [31:0] bypass_word = {3'b000, bypass_parity, bypass_state, bypass_tag};

    wire [31:0] way_word0 = bypass_select[0] ? bypass_word : tag0_read_data[31:0];
    wire [31:0] way_word1 = bypass_select[1] ? bypass_word : tag0_read_data[63:32];
    wire [31:0] way_word2 = bypass_select[2] ? bypass_word : tag1_read_data[31:0];
    wire [31:0] way_word3 = bypass_select[3] ? bypass_word : tag1_read_data[63:32];
    wire [127:0] way_words = {way_word3, way_word2, way_word1, way_word0};

    // check parity and compare the tags
    reg  [3:0]  parity_error;
    reg  [3:0]  way_valid;
    reg  [3:0]  way_pending;
    reg  [3:0]  way_dirty;
    reg  [3:0]  tag_match;
    integer     way_index;

    always @(*) begin
        for (way_index = 0; way_index < 4; way_index = way_index + 1) begin
            parity_error[way_index] = ^way_words[way_index * 32 +: 29];
            way_valid[way_index] = ~parity_error[way_index] & (way_words[way_index * 32 + 26 +: 2] == STATE_CLEAN | way_words[way_index * 32 + 26 +: 2] == STATE_DIRTY);
            way_dirty[way_index] = ~parity_error[way_index] & (way_words[way_index * 32 + 26 +: 2] == STATE_DIRTY);
            way_pending[way_index] = ~parity_error[way_index] & (way_words[way_index * 32 + 26 +: 2] == STATE_PENDING);
            tag_match[way_index] = (way_words[way_index * 32 +: 26] == t_tag);
        end
    end

    // find the ways in flight in the set of the next tag stage
    // The copy is written a cycle after its lookup, so the allocation record and the
    // lookup of this cycle are added here, and a release of this cycle is left out.
    reg         copy_valid [0:ENTRIES-1];
    reg  [5:0]  copy_set [0:ENTRIES-1];
    reg  [1:0]  copy_way [0:ENTRIES-1];
    reg  [3:0]  in_flight;
    reg  [3:0]  next_in_flight;
    wire        copy_release = ((t_op == OP_FILL1) & t_release) | (t_op == OP_COMMIT) | ((t_op == OP_INVAL) & t_release);
    wire [INDEX_BITS-1:0] release_index = t_entry[INDEX_BITS-1:0];
    wire [INDEX_BITS-1:0] alloc_index = alloc_entry[INDEX_BITS-1:0];
    wire        lookup_allocate;
    wire [1:0]  lookup_way;

    always @(*) begin
        next_in_flight = 4'd0;
        for (entry_index = 0; entry_index < ENTRIES; entry_index = entry_index + 1) begin
            if (copy_valid[entry_index] & ~(copy_release & (release_index == entry_index)) & (copy_set[entry_index] == s_set)) begin
                next_in_flight[copy_way[entry_index]] = 1'b1;
            end
        end
        if (alloc_valid & (alloc_addr[13:8] == s_set)) begin
            next_in_flight[alloc_way] = 1'b1;
        end
        if (lookup_allocate & (t_set == s_set)) begin
            next_in_flight[lookup_way] = 1'b1;
        end
    end

    always @(posedge clk) begin
        in_flight <= next_in_flight;
    end

    // hit vector and the way it selects
    wire [3:0]  hit_vector = way_valid & tag_match;
    wire        hit = |hit_vector;
    wire [1:0]  hit_way = hit_vector[0] ? 2'd0 : (hit_vector[1] ? 2'd1 : (hit_vector[2] ? 2'd2 : 2'd3));
    wire        hit_multiple = (hit_vector[0] & hit_vector[1]) | (hit_vector[0] & hit_vector[2]) | (hit_vector[0] & hit_vector[3]) | (hit_vector[1] & hit_vector[2]) | (hit_vector[1] & hit_vector[3]) | (hit_vector[2] & hit_vector[3]);
    wire        pending_match = |(way_pending & tag_match);
    wire        parity_in_flight = |(parity_error & in_flight);
    wire [1:0]  hit_state = way_words[hit_way * 32 + 26 +: 2];

    // use each injection once, until its request is withdrawn
    reg         parity_injected;
    reg         hit_injected;
    reg         victim_injected;
    assign      inject_parity_now = inject_parity & ~parity_injected;
    wire        inject_hit_now = inject_hit & ~hit_injected;
    wire        inject_victim_now = inject_victim & ~victim_injected;

    // choose the victim
    wire [1:0]  plru_way;
    wire [3:0]  victim_candidates = ~in_flight & ~way_pending;
    wire [3:0]  invalid_candidates = victim_candidates & ~way_valid;
    wire        no_victim = ~(|victim_candidates);
    wire [1:0]  lowest_candidate = victim_candidates[0] ? 2'd0 : (victim_candidates[1] ? 2'd1 : (victim_candidates[2] ? 2'd2 : 2'd3));
    wire [1:0]  lowest_invalid = invalid_candidates[0] ? 2'd0 : (invalid_candidates[1] ? 2'd1 : (invalid_candidates[2] ? 2'd2 : 2'd3));
    wire [1:0]  decoded_victim = (|invalid_candidates) ? lowest_invalid : (victim_candidates[plru_way] ? plru_way : lowest_candidate);
    wire [1:0]  victim_way = inject_victim_now ? lowest_candidate : decoded_victim;
    wire        victim_dirty = way_dirty[victim_way];
    wire [25:0] victim_tag = way_words[victim_way * 32 +: 26];

    // take an entry: the bank's own offer, or the reserve for a port's oldest write
    wire        offer_usable = offer_valid & ~(alloc_valid & ~alloc_reserve);
    wire        reserve_usable = reserve_offer & ~(alloc_valid & alloc_reserve) & t_write & ~port_write_busy[t_port];
    wire        entry_available = offer_usable | reserve_usable;
    wire [4:0]  new_entry = offer_usable ? offer_entry : RESERVE;
    assign      wb_ok = wb_free & ~evict_valid;

    // decide the outcome of a piece at its first beat
    // An active snoop on the set arrives late from the tracker, so the outcome is first decided
    // without it and the snoop only blocks the enables at the end.
    wire        lookup = (t_op == OP_PORT) & t_first;
    wire        set_blocked = snoop_active & (snoop_set == t_set);
    wire        refuse_local = pending_match | parity_in_flight;
    wire        refuse_always = set_blocked | refuse_local;
    wire        earlier_writes = port_write_busy[t_port];
    wire        miss_allowed = entry_available & ~no_victim & (~victim_dirty | wb_ok);
    wire        unblocked_hit = ~refuse_local & hit & (~t_write | ~earlier_writes);
    reg  [1:0]  unblocked_result;
    reg         lookup_owned;

    // a piece refused only for want of an entry waits for the tracker's wake-up
    wire        want_entry = ~refuse_always & ~entry_available & ((hit & t_write & earlier_writes) | (~hit & ~no_victim & (~victim_dirty | wb_ok)));

    always @(*) begin
        lookup_owned = 1'b0;
        if (refuse_local) begin
            unblocked_result = RESULT_REFUSE;
        end else if (hit) begin
            if (~t_write | ~earlier_writes) begin
                unblocked_result = RESULT_HIT;
            end else if (entry_available) begin
                unblocked_result = RESULT_ENTRY;
                lookup_owned = 1'b1;
            end else begin
                unblocked_result = RESULT_REFUSE;
            end
        end else if (miss_allowed) begin
            unblocked_result = RESULT_ENTRY;
        end else begin
            unblocked_result = RESULT_REFUSE;
        end
    end

    wire [1:0]  lookup_result = set_blocked ? RESULT_REFUSE : unblocked_result;

    // remember the first beat's outcome for the rest of the piece
    reg  [1:0]  piece_result;
    reg  [1:0]  piece_way;
    reg  [4:0]  piece_entry;

    always @(posedge clk) begin
        if (lookup) begin
            piece_result <= lookup_result;
            piece_way <= hit_way;
            piece_entry <= new_entry;
        end
    end

    // note whether the open piece returns read data
    reg         piece_write;
    reg         piece_known;
    wire        piece_starts = select_port & req_first;

    always @(posedge clk) begin
        if (rst) begin
            piece_known <= 1'b0;
        end else if (piece_starts) begin
            piece_known <= 1'b0;
        end else if (lookup) begin
            piece_known <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (piece_starts) begin
            piece_write <= req_write;
        end
    end

    assign      piece_missed = ~piece_starts & piece_known & (piece_result != RESULT_HIT);
    assign      piece_quiet = piece_starts ? req_write : (piece_write | piece_missed);

    wire        beat_port = (t_op == OP_PORT);
    wire [1:0]  beat_result = t_first ? lookup_result : piece_result;
    wire [1:0]  beat_way = t_first ? hit_way : piece_way;
    wire [4:0]  beat_entry = t_first ? new_entry : piece_entry;
    wire        beat_hit = t_first ? (unblocked_hit & ~set_blocked) : (piece_result == RESULT_HIT);
    wire        beat_read_hit = beat_port & ~t_write & beat_hit;
    wire        beat_write_hit = beat_port & t_write & beat_hit;
    wire        beat_post = beat_port & t_write & (beat_result == RESULT_ENTRY);
    wire        beat_full = &t_wstrb;
    wire [1:0]  beat_quarter = t_addr[5:4];

    // look up a snoop
    wire        snoop_lookup = (t_op == OP_SNOOP);
    wire [3:0]  snoop_vector = way_valid & tag_match;
    wire        snoop_found = |snoop_vector;
    wire [1:0]  snoop_way = snoop_vector[0] ? 2'd0 : (snoop_vector[1] ? 2'd1 : (snoop_vector[2] ? 2'd2 : 2'd3));
    wire        snoop_found_dirty = way_dirty[snoop_way];
    wire        snoop_read = snoop_found & snoop_found_dirty & ~t_nodata;
    reg  [1:0]  snoop_read_way;
    reg         snoop_read_second;

    always @(posedge clk) begin
        if (rst) begin
            snoop_read_second <= 1'b0;
        end else if (snoop_lookup) begin
            snoop_read_second <= snoop_read;
        end
    end

    always @(posedge clk) begin
        if (snoop_lookup) begin
            snoop_read_way <= snoop_way;
        end
    end

    // visit one way of the flush walk
    wire        walk_step = (t_op == OP_WALK);
    wire [1:0]  walk_state = way_words[t_way * 32 + 26 +: 2];
    assign      walk_tag = way_words[t_way * 32 +: 26];
    wire        walk_parity = parity_error[t_way];
    wire        walk_in_flight = in_flight[t_way];
    wire        walk_dirty = ~walk_parity & (walk_state == STATE_DIRTY);
    wire        walk_clean = ~walk_parity & (walk_state == STATE_CLEAN);
    wire        walk_evict_unblocked = walk_step & ~walk_in_flight & walk_dirty & wb_ok;
    wire        walk_drop_unblocked = walk_step & ~walk_in_flight & (walk_clean | walk_parity);
    wire        walk_evict = walk_evict_unblocked & ~set_blocked;
    wire        walk_advance = walk_step & ~set_blocked & (walk_in_flight | ~walk_dirty | wb_ok);

    always @(posedge clk) begin
        if (rst) begin
            walk_active <= 1'b0;
            walk_set <= 6'd0;
            walk_way <= 2'd0;
            flush_busy <= 1'b0;
        end else begin
            if (flush_start & ~walk_active) begin
                walk_active <= 1'b1;
                walk_set <= 6'd0;
                walk_way <= 2'd0;
            end else if (walk_advance) begin
                {walk_set, walk_way} <= {walk_set, walk_way} + 8'd1;
                if (walk_set == 6'd63 & walk_way == 2'd3) begin
                    walk_active <= 1'b0;
                end
            end
            flush_busy <= walk_active | (flush_start & ~walk_active);
        end
    end

    // build the tag word written at the end of the tag stage
    // Its parity is built from the parities of the candidate tags, so that only the choice
    // among them comes late.
    wire        unblocked_allocate = lookup & (unblocked_result == RESULT_ENTRY);
    assign      lookup_allocate = unblocked_allocate & ~set_blocked;
    wire        lookup_miss = lookup_allocate & ~lookup_owned;
    wire        unblocked_dirty = lookup & t_write & unblocked_hit & (hit_state == STATE_CLEAN);
    assign      lookup_way = lookup_owned ? hit_way : victim_way;
    reg  [25:0] write_tag;
    reg         write_tag_parity;
    reg         unblocked_write;

    always @(*) begin
        unblocked_write = 1'b0;
        tag_write_ways = 4'd0;
        write_state = STATE_INVALID;
        write_tag = t_tag;
        write_tag_parity = lookup_tag_parity;
        write_clear = 1'b0;
        write_walk = 1'b0;
        if (unblocked_allocate) begin
            unblocked_write = 1'b1;
            tag_write_ways[lookup_way] = 1'b1;
            write_state = STATE_PENDING;
        end else if (unblocked_dirty) begin
            unblocked_write = 1'b1;
            tag_write_ways[hit_way] = 1'b1;
            write_state = STATE_DIRTY;
        end else if (t_op == OP_FILL1 & t_release) begin
            unblocked_write = 1'b1;
            tag_write_ways[t_way] = 1'b1;
            write_state = t_dirty ? STATE_DIRTY : STATE_CLEAN;
        end else if (t_op == OP_COMMIT) begin
            unblocked_write = 1'b1;
            tag_write_ways[t_way] = 1'b1;
            write_state = STATE_DIRTY;
        end else if ((t_op == OP_READ1 & t_invalidate) | t_op == OP_INVAL) begin
            unblocked_write = 1'b1;
            tag_write_ways[t_way] = 1'b1;
            write_tag = 26'd0;
            write_tag_parity = 1'b0;
            write_clear = 1'b1;
        end else if (snoop_lookup & snoop_found) begin
            unblocked_write = 1'b1;
            tag_write_ways[snoop_way] = 1'b1;
            write_tag = 26'd0;
            write_tag_parity = 1'b0;
            write_clear = 1'b1;
        end else if (walk_evict_unblocked) begin
            unblocked_write = 1'b1;
            tag_write_ways[t_way] = 1'b1;
            write_state = STATE_PENDING;
            write_tag = walk_tag;
            write_tag_parity = walk_tag_parity;
            write_walk = 1'b1;
        end else if (walk_drop_unblocked) begin
            unblocked_write = 1'b1;
            tag_write_ways[t_way] = 1'b1;
            write_tag = 26'd0;
            write_tag_parity = 1'b0;
            write_clear = 1'b1;
        end
        tag_write_word = {3'b000, write_tag_parity ^ write_state[1] ^ write_state[0] ^ inject_parity_now, write_state, write_tag};
    end

    always @(*) begin
        tag_write = unblocked_write & ~(set_blocked & (lookup | walk_step));
    end

    // update the pseudo-LRU on a hit or an allocation
    wire        plru_update = lookup & ~set_blocked & (unblocked_hit | unblocked_allocate);
    wire [1:0]  plru_update_way = unblocked_hit ? hit_way : lookup_way;

    ioc_plru u_plru (
        .clk          (clk),
        .rst          (rst),
        .next_set     (s_set),
        .victim_way   (plru_way),
        .update_valid (plru_update),
        .update_set   (t_set),
        .update_way   (plru_update_way)
    );

    // keep the ways of entries in flight, from the allocation record
    always @(posedge clk) begin
        if (rst) begin
            for (entry_index = 0; entry_index < ENTRIES; entry_index = entry_index + 1) begin
                copy_valid[entry_index] <= 1'b0;
            end
        end else begin
            if (alloc_valid) begin
                copy_valid[alloc_index] <= 1'b1;
            end
            if (copy_release) begin
                copy_valid[release_index] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (alloc_valid) begin
            copy_set[alloc_index] <= alloc_addr[13:8];
            copy_way[alloc_index] <= alloc_way;
        end
    end

    // drive the data macros, merge writes first
    reg         merge_port;
    reg         merge_line;
    reg         merge_half;
    wire [1:0]  merge_quarter;
    reg  [1:0]  merge_way;
    wire [7:0]  merge_address;
    reg  [127:0] m_wdata;
    reg  [15:0] m_wstrb;
    wire [127:0] data_read [0:3];
    reg  [3:0]  data_enable;
    reg  [3:0]  data_write;
    reg  [7:0]  data_address [0:3];
    reg  [127:0] data_write_data [0:3];
    integer     quarter_index;
    integer     byte_index;

    // stage the write beat of a post
    wire        m_gated_clock;
    wire        m_capture = beat_port & t_write;

    ioc_clock_gate u_gate_merge (
        .clk     (clk),
        .enable  (m_capture),
        .scan_en (scan_en),
        .gclk    (m_gated_clock)
    );

    always @(posedge m_gated_clock) begin
        m_wdata <= t_wdata;
        m_wstrb <= t_wstrb;
    end


    assign post_data = m_wdata;
    assign post_strobe = m_wstrb;

    // Write port or command data, and keep the read bytes outside the strobes of a merge. A port
    // merge reads the tag stage register, which holds its beat through the merge cycle.
    reg  [3:0]  take_port_data;
    reg  [15:0] keep_bytes [0:3];

    always @(*) begin
        for (quarter_index = 0; quarter_index < 4; quarter_index = quarter_index + 1) begin
            take_port_data[quarter_index] = merge_port | beat_port;
            keep_bytes[quarter_index] = 16'd0;
            if (merge_port & (merge_quarter == quarter_index[1:0])) begin
                keep_bytes[quarter_index] = ~t_wstrb;
            end else if (merge_line & (merge_half == quarter_index[1])) begin
                keep_bytes[quarter_index] = ~cmd_mask[quarter_index % 2 * 16 +: 16];
            end
            for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin
                data_write_data[quarter_index][byte_index * 8 +: 8] = keep_bytes[quarter_index][byte_index] ? data_read[quarter_index][byte_index * 8 +: 8] : (take_port_data[quarter_index] ? t_wdata[byte_index * 8 +: 8] : cmd_data[quarter_index % 2 * 128 + byte_index * 8 +: 8]);
            end
        end
    end

    always @(*) begin
        for (quarter_index = 0; quarter_index < 4; quarter_index = quarter_index + 1) begin
            data_enable[quarter_index] = 1'b0;
            data_write[quarter_index] = 1'b0;
            data_address[quarter_index] = {t_set, beat_way};
            if (merge_port & (merge_quarter == quarter_index[1:0])) begin
                data_enable[quarter_index] = 1'b1;
                data_write[quarter_index] = 1'b1;
                data_address[quarter_index] = merge_address;
            end else if (merge_line & (merge_half == quarter_index[1])) begin
                data_enable[quarter_index] = 1'b1;
                data_write[quarter_index] = 1'b1;
                data_address[quarter_index] = merge_address;
            end else if (beat_port & (beat_quarter == quarter_index[1:0])) begin
                data_enable[quarter_index] = ~t_write | beat_write_hit;
                data_write[quarter_index] = beat_write_hit & beat_full;
            end else if (t_op == OP_FILL0 | t_op == OP_FILL1) begin
                data_enable[quarter_index] = ((t_op == OP_FILL1) == quarter_index[1]);
                data_write[quarter_index] = 1'b1;
                data_address[quarter_index] = {t_set, t_way};
            end else if (t_op == OP_MERGE0 | t_op == OP_MERGE1 | t_op == OP_READ0 | t_op == OP_READ1) begin
                data_enable[quarter_index] = ((t_op == OP_MERGE1 | t_op == OP_READ1) == quarter_index[1]);
                data_address[quarter_index] = {t_set, t_way};
            end else if (snoop_lookup) begin
                data_enable[quarter_index] = snoop_read & ~quarter_index[1];
                data_address[quarter_index] = {t_set, snoop_way};
            end else if (t_op == OP_SNOOP1) begin
                data_enable[quarter_index] = snoop_read_second & quarter_index[1];
                data_address[quarter_index] = {t_set, snoop_read_way};
            end
        end
    end

    ioc_data_ram u_data0 (
        .clk        (clk),
        .enable     (data_enable[0]),
        .write      (data_write[0]),
        .address    (data_address[0]),
        .write_data (data_write_data[0]),
        .read_data  (data_read[0])
    );

    ioc_data_ram u_data1 (
        .clk        (clk),
        .enable     (data_enable[1]),
        .write      (data_write[1]),
        .address    (data_address[1]),
        .write_data (data_write_data[1]),
        .read_data  (data_read[1])
    );

    ioc_data_ram u_data2 (
        .clk        (clk),
        .enable     (data_enable[2]),
        .write      (data_write[2]),
        .address    (data_address[2]),
        .write_data (data_write_data[2]),
        .read_data  (data_read[2])
    );

    ioc_data_ram u_data3 (
        .clk        (clk),
        .enable     (data_enable[3]),
        .write      (data_write[3]),
        .address    (data_address[3]),
        .write_data (data_write_data[3]),
        .read_data  (data_read[3])
    );

    // schedule the merge writes and the output captures
    wire        port_merge_next = beat_write_hit & ~beat_full;
    wire        line_merge_next = (t_op == OP_MERGE0) | (t_op == OP_MERGE1);
    wire        capture_beat_next = beat_read_hit;
    wire        capture_line_next = (t_op == OP_READ0) | (t_op == OP_READ1) | (snoop_lookup & snoop_read) | ((t_op == OP_SNOOP1) & snoop_read_second);
    wire        capture_half_next = (t_op == OP_READ1) | (t_op == OP_SNOOP1);
    reg         capture_beat;
    reg         capture_line;
    reg         capture_half;
    reg         capture_snoop;
    wire [1:0]  capture_quarter;
    wire [1:0]  capture_port;
    reg  [2:0]  capture_slot;

    always @(posedge clk) begin
        if (rst) begin
            merge_port <= 1'b0;
            merge_line <= 1'b0;
            capture_beat <= 1'b0;
            capture_line <= 1'b0;
        end else begin
            merge_port <= port_merge_next;
            merge_line <= line_merge_next;
            capture_beat <= capture_beat_next;
            capture_line <= capture_line_next;
        end
    end

    always @(posedge clk) begin
        merge_half <= (t_op == OP_MERGE1);
        merge_way <= line_merge_next ? t_way : beat_way;
        capture_half <= capture_half_next;
        capture_snoop <= (t_entry == 5'd31);
        capture_slot <= t_slot;
    end

    // register the read data at the bank output
    wire        out_gated_clock;
    reg  [255:0] output_data;

    ioc_clock_gate u_gate_output (
        .clk     (clk),
        .enable  (capture_beat | capture_line),
        .scan_en (scan_en),
        .gclk    (out_gated_clock)
    );

    wire [1:0]  capture_low = capture_beat ? capture_quarter : {capture_half, 1'b0};

    always @(posedge out_gated_clock) begin
        output_data[127:0] <= data_read[capture_low];
        output_data[255:128] <= capture_half ? data_read[3] : data_read[1];
    end

    assign rsp_data = output_data[127:0];
    assign line_data = output_data;

    always @(posedge clk) begin
        if (rst) begin
            rsp_valid <= 1'b0;
            line_valid <= 1'b0;
        end else begin
            rsp_valid <= capture_beat;
            line_valid <= capture_line;
        end
    end

    always @(posedge clk) begin
        rsp_port <= capture_port;
        rsp_slot <= capture_slot;
        line_half <= capture_half;
        line_for_snoop <= capture_snoop;
    end

    // report the outcome, the allocation and the posted beats
    wire        report_parity = (lookup | snoop_lookup) ? (|parity_error) : (walk_step & walk_parity);
    wire [1:0]  parity_way = walk_step ? t_way : (parity_error[0] ? 2'd0 : (parity_error[1] ? 2'd1 : (parity_error[2] ? 2'd2 : 2'd3)));
    wire        report_hit = lookup & hit & (hit_multiple | inject_hit_now);
    wire        report_victim = lookup_miss & inject_victim_now;

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            alloc_valid <= 1'b0;
            entry_wanted <= 1'b0;
            evict_valid <= 1'b0;
            post_valid <= 1'b0;
            cmd_done <= 1'b0;
            snoop_done <= 1'b0;
            err_valid <= 1'b0;
            inject_parity_ack <= 1'b0;
            inject_hit_ack <= 1'b0;
            inject_victim_ack <= 1'b0;
        end else begin
            out_valid <= lookup;
            alloc_valid <= lookup_allocate;
            if (lookup & want_entry) begin
                entry_wanted <= 1'b1;
            end else if (lookup & (lookup_result != RESULT_REFUSE)) begin
                entry_wanted <= 1'b0;
            end
            evict_valid <= (lookup_miss & victim_dirty) | walk_evict;
            post_valid <= beat_post;
            cmd_done <= (t_op == OP_FILL1) | (t_op == OP_COMMIT) | (t_op == OP_READ1) | (t_op == OP_SNOOP1) | (t_op == OP_INVAL);
            snoop_done <= snoop_lookup;
            err_valid <= report_parity | report_hit | report_victim;
            inject_parity_ack <= inject_parity_now & tag_write;
            inject_hit_ack <= inject_hit_now & lookup & hit;
            inject_victim_ack <= inject_victim_now & lookup_miss;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            parity_injected <= 1'b0;
            hit_injected <= 1'b0;
            victim_injected <= 1'b0;
        end else begin
            parity_injected <= inject_parity & (parity_injected | tag_write);
            hit_injected <= inject_hit & (hit_injected | (lookup & hit));
            victim_injected <= inject_victim & (victim_injected | lookup_miss);
        end
    end

    // Keep one register for each value that several outputs and stages take from the tag stage, since
    // synthesis merges copies and the sign-off comparison against the RTL leaves them without a partner
    reg  [25:0] evict_tag;
    reg  [5:0]  last_set;

    assign alloc_entry = out_entry;
    assign alloc_port = out_port;
    assign alloc_write = out_write;
    assign evict_addr = {evict_tag, last_set, BANK_INDEX};
    assign err_set = last_set;
    assign merge_address = {last_set, merge_way};
    assign merge_quarter = post_quarter;
    assign capture_quarter = post_quarter;
    assign capture_port = out_port;

    always @(posedge clk) begin
        out_port <= t_port;
        out_write <= t_write;
        out_result <= want_entry ? RESULT_WAIT : lookup_result;
        out_entry <= new_entry;
        alloc_reserve <= ~offer_usable;
        alloc_addr <= t_addr[39:6];
        alloc_way <= lookup_way;
        alloc_full_line <= t_full_line;
        alloc_owned <= lookup_owned;
        alloc_dirty <= lookup_owned & (hit_state == STATE_DIRTY);
        evict_tag <= walk_step ? walk_tag : victim_tag;
        last_set <= t_set;
        evict_way <= walk_step ? t_way : victim_way;
        evict_flush <= walk_step;
        post_entry <= beat_entry;
        done_entry <= t_entry;
        post_quarter <= beat_quarter;
        post_last <= t_last;
        snoop_hit <= snoop_found;
        snoop_dirty <= snoop_found_dirty;
        err_kind <= report_parity ? 2'd0 : (report_hit ? 2'd1 : 2'd2);
        err_way <= report_parity ? parity_way : (report_hit ? hit_way : victim_way);
    end

endmodule
