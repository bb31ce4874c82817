// NoC slave port

module ioc_port #(
  parameter PORT = 0,
  parameter TRACKER_ENTRIES = 16
) (
  input                            clk,
  input                            rst,
  input                            scan_en,
  input                            core_ready,

  // AXI4 slave
  input      [5:0]                 s_awid,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [39:0]                s_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input      [7:0]                 s_awlen,
  input      [2:0]                 s_awsize,
  input      [1:0]                 s_awburst,
  /* verilator lint_off UNUSEDSIGNAL */
  input                            s_awlock,
  input      [3:0]                 s_awcache,
  input      [2:0]                 s_awprot,
  input      [3:0]                 s_awqos,
  /* verilator lint_on UNUSEDSIGNAL */
  input                            s_awvalid,
  output reg                       s_awready,
  input      [127:0]               s_wdata,
  input      [15:0]                s_wstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input                            s_wlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input                            s_wvalid,
  output reg                       s_wready,
  output reg [5:0]                 s_bid,
  output reg [1:0]                 s_bresp,
  output reg                       s_bvalid,
  input                            s_bready,
  input      [5:0]                 s_arid,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [39:0]                s_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input      [7:0]                 s_arlen,
  input      [2:0]                 s_arsize,
  input      [1:0]                 s_arburst,
  /* verilator lint_off UNUSEDSIGNAL */
  input                            s_arlock,
  input      [3:0]                 s_arcache,
  input      [2:0]                 s_arprot,
  input      [3:0]                 s_arqos,
  /* verilator lint_on UNUSEDSIGNAL */
  input                            s_arvalid,
  output reg                       s_arready,
  output reg [5:0]                 s_rid,
  output reg [127:0]               s_rdata,
  output reg [1:0]                 s_rresp,
  output reg                       s_rlast,
  output reg                       s_rvalid,
  input                            s_rready,

  // Request stream to the request crossbar
  output reg                       req_valid,
  input                            req_ready,
  output     [1:0]                 req_bank,
  output reg                       req_write,
  output reg                       req_first,
  output reg                       req_last,
  output reg [39:4]                req_addr,
  output     [127:0]               req_wdata,
  output     [15:0]                req_wstrb,
  output reg                       req_full_line,
  output reg [2:0]                 req_slot,

  // Outcome of each piece, from the banks
  input      [3:0]                 out_valid,
  input      [7:0]                 out_port,
  input      [3:0]                 out_write,
  input      [7:0]                 out_result,
  input      [19:0]                out_entry,
  input      [3:0]                 entry_wake,

  // Write commits of this port
  input                            commit_valid,
  input                            commit_error,

  // Read data of pieces held by entries
  input      [TRACKER_ENTRIES:0]   entry_filled,
  output reg                       miss_rd_valid,
  output reg [4:0]                 miss_rd_entry,
  output reg [1:0]                 miss_rd_beat,
  input      [127:0]               miss_rd_data,
  input                            miss_rd_error,
  output                           miss_release,
  output     [4:0]                 miss_release_entry,

  // Hit read data from the response crossbar
  input                            rsp_valid,
  input      [2:0]                 rsp_slot,
  input      [127:0]               rsp_data
);

  // Count the index bits of a queue
  function integer index_bits;
    input integer depth;
    integer count;
    begin
      index_bits = 1;
      for (count = 2; count < depth; count = count * 2) begin
        index_bits = index_bits + 1;
      end
    end
  endfunction

  localparam [1:0] PORT_ID = PORT;
  localparam [1:0] RESULT_HIT = 2'd0;
  localparam [1:0] RESULT_ENTRY = 2'd1;
  localparam [1:0] RESULT_REFUSED = 2'd2;
  localparam [1:0] RESULT_WAIT = 2'd3;
  localparam [5:0] WAIT_LIMIT = 6'd63;
  localparam [1:0] KIND_SLOT = 2'd0;
  localparam [1:0] KIND_MISS = 2'd1;
  localparam [1:0] KIND_ERROR = 2'd2;
  localparam [1:0] RESP_OKAY = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  // Response order words. Reads can hold every entry except the reserve one,
  // and one more word covers the piece in lookup, so read misses are limited
  // by the entries. Hit pieces take a slot each, so they never need more.
  localparam       ORDER_DEPTH = TRACKER_ENTRIES + 1;

  // Write bursts waiting for B. B goes out only at commit, so every waiting
  // burst holds an entry (the reserve one included), apart from the bursts of
  // the piece in lookup, the other piece buffer and the fill.
  localparam       BURST_DEPTH = TRACKER_ENTRIES + 4;

  // Held write pieces, one per entry including the reserve one
  localparam       HELD_DEPTH = TRACKER_ENTRIES + 1;

  localparam       ORDER_BITS = index_bits(ORDER_DEPTH);
  localparam       BURST_BITS = index_bits(BURST_DEPTH);
  localparam       HELD_BITS = index_bits(HELD_DEPTH);

  localparam       ORDER_LAST_VALUE = ORDER_DEPTH - 1;
  localparam       BURST_LAST_VALUE = BURST_DEPTH - 1;
  localparam       HELD_LAST_VALUE = HELD_DEPTH - 1;
  localparam [ORDER_BITS-1:0] ORDER_LAST = ORDER_LAST_VALUE[ORDER_BITS-1:0];
  localparam [ORDER_BITS:0]   ORDER_FULL = ORDER_DEPTH[ORDER_BITS:0];
  localparam [BURST_BITS-1:0] BURST_LAST = BURST_LAST_VALUE[BURST_BITS-1:0];
  localparam [BURST_BITS:0]   BURST_FULL = BURST_DEPTH[BURST_BITS:0];
  localparam [HELD_BITS-1:0]  HELD_LAST = HELD_LAST_VALUE[HELD_BITS-1:0];

  integer index;
  genvar  position;

  // Pick out the outcomes that belong to this port
  wire [3:0]  outcome_mine = out_valid & {out_port[7:6] == PORT_ID, out_port[5:4] == PORT_ID, out_port[3:2] == PORT_ID, out_port[1:0] == PORT_ID};
  wire [3:0]  outcome_read = outcome_mine & ~out_write;
  wire [3:0]  outcome_write = outcome_mine & out_write;
  wire        read_outcome_valid = |outcome_read;
  wire [1:0]  read_outcome_result = bank_result(out_result, outcome_read);
  wire [4:0]  read_outcome_entry = bank_entry(out_entry, outcome_read);
  wire        write_outcome_valid = |outcome_write;
  wire [1:0]  write_outcome_result = bank_result(out_result, outcome_write);

  // State

  reg         read_burst_valid;
  reg  [5:0]  read_burst_id;
  reg  [39:4] read_burst_address;
  reg  [7:0]  read_burst_length;
  reg         read_burst_supported;
  reg  [1:0]  read_burst_count;
  reg         read_burst_ends;

  reg         read_taken;
  reg         read_piece_pending;
  reg         read_active;
  reg         read_sent;
  reg         read_known;
  reg         read_refused;
  reg         read_waits;
  reg  [5:0]  read_wait_count;
  reg  [39:4] read_piece_address;
  reg  [1:0]  read_piece_count;
  reg  [5:0]  read_piece_id;
  reg         read_piece_last;
  reg  [2:0]  read_piece_slot;

  reg         write_burst_valid;
  reg  [5:0]  write_burst_id;
  reg  [39:4] write_burst_address;
  reg  [7:0]  write_burst_length;
  reg         write_burst_supported;

  reg         fill_valid;
  reg  [39:4] fill_address;
  reg  [7:0]  fill_length;
  reg         fill_supported;
  reg         fill_buffer;
  reg  [1:0]  fill_beat;

  reg  [1:0]  piece_used;
  reg  [1:0]  piece_ready;
  reg  [39:4] piece_address [0:1];
  reg  [1:0]  piece_count [0:1];
  reg  [1:0]  piece_supported;
  reg  [1:0]  piece_last;
  reg  [1:0]  piece_strobes_full;
  reg  [1:0]  piece_full_line;
  reg         present_buffer;

  reg         write_active;
  reg         write_sent;
  reg         write_known;
  reg         write_refused;
  reg         write_waits;
  reg  [5:0]  write_wait_count;
  reg  [3:0]  wake;

  reg         w_in_valid;
  reg  [127:0] w_in_data;
  reg  [15:0] w_in_strobe;
  reg  [1:0]  w_count;
  reg         aw_taken;
  reg  [9:0]  w_owed;
  reg         w_read_slot;
  reg         w_write_slot;
  reg  [127:0] w_slot_data [0:1];
  reg  [15:0] w_slot_strobe [0:1];

  reg         incoming_valid;
  reg  [2:0]  incoming_position;
  reg  [127:0] incoming_data;
  reg  [15:0] incoming_strobe;
  wire [1023:0] beat_data;
  wire [127:0] beat_strobe;

  reg  [1:0]  request_left;
  reg  [1:0]  request_beat;
  reg         request_buffer;
  reg         last_pick_read;

  reg  [6*BURST_DEPTH-1:0] burst_ids;
  reg  [BURST_DEPTH-1:0] burst_error;
  reg  [BURST_DEPTH-1:0] burst_complete;
  reg  [BURST_BITS-1:0] burst_head;
  reg  [BURST_BITS-1:0] burst_tail;
  reg  [BURST_BITS:0] burst_count;
  reg  [BURST_BITS-1:0] burst_present;

  reg  [BURST_BITS*HELD_DEPTH-1:0] held_bursts;
  reg  [HELD_BITS-1:0] held_head;
  reg  [HELD_BITS-1:0] held_tail;
  reg  [HELD_BITS:0] held_count;

  wire [18*ORDER_DEPTH-1:0] order_words;
  reg  [ORDER_BITS-1:0] order_head;
  reg  [ORDER_BITS-1:0] order_tail;
  reg  [ORDER_BITS:0] order_count;
  reg  [17:0] head_word;
  reg         head_valid;
  reg         order_room;
  reg  [1:0]  head_beat;

  wire [1023:0] slot_data;
  reg  [7:0]  slot_valid;
  reg  [2:0]  slot_head;
  reg  [2:0]  slot_tail;
  reg  [3:0]  slot_free;

  reg  [1:0]  miss_pending;
  reg  [5:0]  miss_issue_id;
  reg         miss_issue_last;
  reg         miss_issue_release;
  reg         land_valid;
  reg  [5:0]  land_id;
  reg         land_last;
  wire [271:0] queue_words;
  reg         queue_read;
  reg         queue_write;
  reg  [1:0]  queue_count;
  reg         r_skid_valid;
  reg         b_skid_valid;

  // The R register can take the oldest hit beat, used ahead of its logic below
  wire        slot_will_drain;

  // Request handshake

  wire        request_fire = req_valid && req_ready;
  wire        request_free = !req_valid || (request_fire && req_last);

  assign req_bank = req_addr[7:6];
  assign req_wdata = select_data(beat_data, {request_buffer, request_beat});
  assign req_wstrb = select_strobe(beat_strobe, {request_buffer, request_beat});

  // Next read piece, from the burst register or straight from the pins

  wire        read_address_fire = s_arvalid && s_arready;
  wire [39:4] read_source_address = read_burst_valid ? read_burst_address : s_araddr[39:4];
  wire [5:0]  read_source_id = read_burst_valid ? read_burst_id : s_arid;
  wire        read_pins_supported = s_arburst == 2'b01 && s_arsize == 3'b100;
  wire [1:0]  read_pins_span = read_pins_supported ? ~s_araddr[5:4] : 2'b11;
  wire        read_pins_ends = s_arlen <= {6'b0, read_pins_span};
  wire [1:0]  read_pins_count = read_pins_ends ? s_arlen[1:0] : read_pins_span;
  wire        read_source_ends = read_burst_valid ? read_burst_ends : read_pins_ends;
  wire [1:0]  read_source_count = read_burst_valid ? read_burst_count : read_pins_count;
  wire [7:0]  read_remaining = read_burst_length - {6'b0, read_burst_count} - 8'd1;
  wire        read_remaining_ends = read_remaining <= 8'd3;

  // Read channel: one piece in lookup at a time

  wire        read_sending_last = request_fire && req_last && !req_write;
  wire        read_arrival = read_active && !read_known && read_outcome_valid;
  wire        read_done_sending = read_sent || read_sending_last;
  wire        read_outcome_known = read_known || read_outcome_valid;
  wire        read_outcome_refused = read_known ? read_refused : read_outcome_result[1];
  wire        read_outcome_waits = read_known ? read_waits : (read_outcome_result == RESULT_WAIT);
  wire        read_wake = !read_outcome_waits || (read_known && read_wait_count == 6'd0) || wake[read_piece_address[7:6]];
  wire        read_settled = read_active && read_done_sending && read_outcome_known;

  // Assume the last beat in the request register goes now, because a new piece
  // enters only when the register frees; this keeps req_ready out of the choice
  wire        read_sent_assumed = read_sent || (req_valid && req_last && !req_write);
  wire        read_settled_assumed = read_active && read_sent_assumed && read_outcome_known;
  wire        read_can_start = !read_active || (read_settled_assumed && !read_outcome_refused);
  wire        read_must_replay = read_settled_assumed && read_outcome_refused && read_wake;
  wire [3:0]  read_burst_beats = {2'b0, read_burst_count} + 4'd1;
  wire        read_burst_room = slot_free >= read_burst_beats || (slot_will_drain && slot_free + 4'd1 >= read_burst_beats);

  // Ask for four slots when a piece comes straight from the pins, which keeps
  // the piece length out of that path
  wire        read_pins_room = slot_free[3:2] != 2'b00 || (slot_will_drain && slot_free == 4'd3);
  wire        read_burst_ready = read_can_start && read_burst_valid && read_burst_supported && read_burst_room && order_room;
  wire        read_pins_open = read_can_start && !read_burst_valid && read_pins_room && order_room;
  wire        read_pins_accept = read_address_fire && read_pins_supported;
  // Take pieces of unsupported bursts from the burst register only, so that the
  // gated order queue never captures the AR pins
  wire        read_error_take = !read_active && !read_taken && read_burst_valid && !read_burst_supported && order_room;
  wire        read_rollback = read_arrival && read_outcome_result == RESULT_ENTRY;
  wire [2:0]  read_piece_beats = {1'b0, read_piece_count} + 3'd1;
  wire [2:0]  read_new_slot = read_rollback ? slot_tail - read_piece_beats : slot_tail;
  wire        slot_to_read;
  wire        active_buffer;
  wire [3:0]  slot_free_kept = slot_free + (read_rollback ? {1'b0, read_piece_beats} : 4'd0) + {3'b0, slot_to_read};

  // Write fill and presentation

  wire        write_address_fire = s_awvalid && s_awready;
  wire        w_queued = w_count != 2'd0;
  wire        w_head_valid = w_queued || w_in_valid;
  wire [127:0] w_head_data = w_queued ? w_slot_data[w_read_slot] : w_in_data;
  wire [15:0] w_head_strobe = w_queued ? w_slot_strobe[w_read_slot] : w_in_strobe;
  wire        fill_accept = fill_valid && (fill_beat != 2'b00 || !piece_used[fill_buffer]);
  wire        write_data_fire = w_head_valid && fill_accept;
  wire        fill_ends = fill_supported ? (fill_address[5:4] == 2'b11 || fill_length == 8'd0) : (fill_beat == 2'b11 || fill_length == 8'd0);
  wire        fill_completes = write_data_fire && fill_ends;
  wire        fill_frees = !fill_valid || (write_data_fire && fill_length == 8'd0);
  wire        fill_load = fill_frees && write_burst_valid && burst_count != BURST_FULL;
  wire        strobes_full = &w_head_strobe;

  wire        write_sending_last = request_fire && req_last && req_write;
  wire        write_arrival = write_active && !write_known && write_outcome_valid;
  wire        write_done_sending = write_sent || write_sending_last;
  wire        write_outcome_known = write_known || write_outcome_valid;
  wire        write_outcome_refused = write_known ? write_refused : write_outcome_result[1];
  wire        write_outcome_waits = write_known ? write_waits : (write_outcome_result == RESULT_WAIT);
  wire        write_wake = !write_outcome_waits || (write_known && write_wait_count == 6'd0) || wake[piece_address[active_buffer][7:6]];
  wire        write_settled = write_active && write_done_sending && write_outcome_known;
  wire        write_sent_assumed = write_sent || (req_valid && req_last && req_write);
  wire        write_settled_assumed = write_active && write_sent_assumed && write_outcome_known;
  wire        write_can_start = !write_active || (write_settled_assumed && !write_outcome_refused);
  wire        write_must_replay = write_settled_assumed && write_outcome_refused && write_wake;
  wire        write_settle_keep = write_settled && !write_outcome_refused;
  assign active_buffer = !present_buffer;
  wire        piece_completing = fill_completes && fill_buffer == present_buffer && fill_beat != 2'b00 && fill_supported;
  wire        write_piece_ready = piece_ready[present_buffer] ? piece_supported[present_buffer] : piece_completing;
  wire        write_new_ready = write_can_start && write_piece_ready;
  wire        write_error_take = !write_active && piece_ready[present_buffer] && !piece_supported[present_buffer];
  wire        write_want = write_must_replay || write_new_ready;

  // Choose what enters the request register

  // Only the last choice, whether a piece is taken straight from the pins, depends on them.
  // Every other choice is made without the pins, which keeps them a few gates from the registers.
  wire        read_turn = request_free && (!write_want || !last_pick_read);
  wire        pick_replay = read_turn && read_must_replay;
  wire        pick_burst = read_turn && !read_must_replay && read_burst_ready;
  wire        take_pins = read_turn && !read_must_replay && read_pins_open && read_pins_accept;
  wire        pick_read = pick_replay || pick_burst || take_pins;
  wire        write_open = request_free && write_want && !pick_replay && !pick_burst;
  wire        pick_write = write_open && !take_pins;
  wire        read_new_load = pick_read && !read_must_replay;
  wire        read_replay_load = pick_read && read_must_replay;
  wire        write_new_load = pick_write && !write_must_replay;
  wire        write_replay_load = pick_write && write_must_replay;
  wire        read_take = read_new_load || read_error_take;
  wire        write_buffer_select = write_must_replay ? active_buffer : present_buffer;
  wire [1:0]  write_load_count = piece_ready[write_buffer_select] ? piece_count[write_buffer_select] : fill_beat;
  wire        write_load_full_line = piece_ready[write_buffer_select] ? piece_full_line[write_buffer_select] : (fill_beat == 2'b11 && piece_strobes_full[write_buffer_select] && strobes_full);

  // Response order queue entries

  wire        order_push = (read_arrival && !read_outcome_result[1]) || read_error_take;
  wire [ORDER_BITS-1:0] second_index = (order_head == ORDER_LAST) ? {ORDER_BITS{1'b0}} : order_head + 1'b1;
  wire [17:0] second_word = select_order(order_words, second_index);
  wire [1:0]  head_kind = head_word[17:16];
  wire [4:0]  head_entry = head_word[15:11];
  wire [1:0]  head_quarter = head_word[10:9];
  wire [1:0]  head_count = head_word[8:7];
  wire [5:0]  head_id = head_word[6:1];
  wire        head_last = head_word[0];
  wire [17:0] order_new_word = read_error_take
                             ? {KIND_ERROR, 5'b0, read_source_address[5:4], read_source_count, read_source_id, read_source_ends}
                             : {(read_outcome_result == RESULT_HIT) ? KIND_SLOT : KIND_MISS, read_outcome_entry, read_piece_address[5:4], read_piece_count, read_piece_id, read_piece_last};
  wire [135:0] queue_head = queue_words[136*queue_read +: 136];
  wire        head_last_beat = head_beat == head_count;

  // Read data out through the R register

  wire        read_advance = !r_skid_valid;
  wire        slot_arriving = rsp_valid && rsp_slot == slot_head;
  wire        slot_ready = slot_valid[slot_head] || slot_arriving;
  wire        miss_to_read = read_advance && (queue_count != 2'd0 || land_valid);
  // Count the oldest hit slot as free once the R register can take it: its data
  // is due from a bank before any beat of a piece presented now
  assign      slot_will_drain = read_advance && miss_pending == 2'd0 && head_valid && head_kind == KIND_SLOT;
  assign slot_to_read = slot_will_drain && slot_ready;
  wire        error_to_read = read_advance && miss_pending == 2'd0 && head_valid && head_kind == KIND_ERROR;
  wire        slot_direct = slot_to_read && !slot_valid[slot_head];
  wire        queue_pop = read_advance && queue_count != 2'd0;
  wire        queue_push = land_valid && !(read_advance && queue_count == 2'd0);
  wire [1:0]  miss_left = miss_pending - {1'b0, miss_to_read};
  wire        miss_issue = head_valid && head_kind == KIND_MISS && entry_ready(head_entry) && miss_left != 2'd2;
  wire        head_step = slot_to_read || error_to_read || miss_issue;
  wire        order_pop = head_step && head_last_beat;

  // Burst bookkeeping for B

  wire        held_empty = held_count == {(HELD_BITS+1){1'b0}};
  wire [BURST_BITS-1:0] commit_burst = select_held(held_bursts, held_head);
  wire [7:0]  head_burst = select_burst({burst_ids, burst_error, burst_complete}, burst_head);
  wire [5:0]  head_burst_id = head_burst[7:2];
  wire        head_burst_error = head_burst[1];
  wire        head_burst_complete = head_burst[0];

  // Held pieces commit in order, so the head burst is done once the oldest
  // uncommitted held piece belongs to a later burst
  wire        burst_send = burst_count != {(BURST_BITS+1){1'b0}} && head_burst_complete && (held_empty || commit_burst != burst_head);
  wire        write_advance = !b_skid_valid;
  wire        burst_pop = burst_send && write_advance;
  wire        held_push = write_arrival && write_outcome_result == RESULT_ENTRY;
  wire        burst_close = (write_settle_keep && piece_last[active_buffer]) || (write_error_take && piece_last[present_buffer]);

  // W queue steps
  wire        w_push = w_in_valid && !(!w_queued && write_data_fire);
  wire        w_pop = w_queued && write_data_fire;
  wire [1:0]  w_count_next = w_count + {1'b0, w_push} - {1'b0, w_pop};
  wire [9:0]  w_credit = aw_taken ? {2'b0, write_burst_length} + 10'd1 : 10'd0;
  wire [9:0]  w_owed_next = w_owed + w_credit - {9'b0, w_in_valid};
  wire        w_room = w_count_next == 2'd0 || (w_count_next == 2'd1 && !s_wready);
  wire        w_expected = w_owed_next > {9'b0, s_wready};

  // Next-cycle values for the ready outputs

  reg         next_read_burst_valid;
  reg         next_write_burst_valid;
  reg         next_fill_valid;
  reg         next_fill_buffer;
  reg  [1:0]  next_fill_beat;
  reg  [1:0]  next_piece_used;

  always @* begin
    next_read_burst_valid = read_taken ? !read_burst_ends : (read_burst_valid || read_address_fire);

    next_write_burst_valid = fill_load ? 1'b0 : (write_burst_valid || write_address_fire);

    next_fill_valid = fill_load || (fill_valid && !fill_frees);
    next_fill_buffer = fill_completes ? !fill_buffer : fill_buffer;
    next_fill_beat = fill_completes ? 2'b00 : (write_data_fire ? fill_beat + 2'd1 : fill_beat);

    next_piece_used = piece_used;
    if (write_settle_keep) begin
      next_piece_used[active_buffer] = 1'b0;
    end
    if (write_error_take) begin
      next_piece_used[present_buffer] = 1'b0;
    end
    if (write_data_fire && fill_beat == 2'b00) begin
      next_piece_used[fill_buffer] = 1'b1;
    end
  end

  // Readies

  always @(posedge clk) begin
    if (rst) begin
      s_arready <= 1'b0;
      s_awready <= 1'b0;
      s_wready <= 1'b0;
    end else begin
      s_arready <= core_ready && !next_read_burst_valid;
      s_awready <= core_ready && !next_write_burst_valid;
      s_wready <= core_ready && w_room && w_expected && next_fill_valid && (next_fill_beat != 2'b00 || !next_piece_used[next_fill_buffer]);
    end
  end

  // Read burst register, holding what is left of the burst

  always @(posedge clk) begin
    if (rst) begin
      read_burst_valid <= 1'b0;
    end else begin
      read_burst_valid <= next_read_burst_valid;
    end
  end

  // Step past a taken piece one cycle later, which keeps the late choice of the
  // next piece away from this register; the channel waits at least three cycles
  // for the outcome before it takes another piece
  always @(posedge clk) begin
    if (rst) begin
      read_taken <= 1'b0;
      read_piece_pending <= 1'b0;
    end else begin
      read_taken <= read_take;
      read_piece_pending <= read_new_load;
    end
  end

  // Keep the length of the next piece ready with the rest of the burst
  always @(posedge clk) begin
    if (read_taken) begin
      read_burst_address <= {read_burst_address[39:6] + 34'd1, 2'b00};
      read_burst_length <= read_remaining;
      read_burst_count <= read_remaining_ends ? read_remaining[1:0] : 2'b11;
      read_burst_ends <= read_remaining_ends;
    end else if (read_address_fire) begin
      read_burst_id <= s_arid;
      read_burst_address <= s_araddr[39:4];
      read_burst_length <= s_arlen;
      read_burst_supported <= read_pins_supported;
      read_burst_count <= read_pins_count;
      read_burst_ends <= read_pins_ends;
    end
  end

  // Read piece in lookup

  always @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_sent <= 1'b0;
      read_known <= 1'b0;
      read_refused <= 1'b0;
      read_waits <= 1'b0;
    end else if (read_new_load || read_replay_load) begin
      read_active <= 1'b1;
      read_sent <= 1'b0;
      read_known <= 1'b0;
    end else begin
      if (read_settled && !read_outcome_refused) begin
        read_active <= 1'b0;
      end
      if (read_sending_last) begin
        read_sent <= 1'b1;
      end
      if (read_arrival) begin
        read_known <= 1'b1;
        read_refused <= read_outcome_result[1];
        read_waits <= read_outcome_result == RESULT_WAIT;
      end
    end
  end

  // Hold a piece refused for want of an entry until the tracker expects one for
  // its bank, so that it leaves the bank to fills and commits meanwhile. The
  // count bounds the wait in case the wake-up goes to another bank.
  always @(posedge clk) begin
    if (rst) begin
      wake <= 4'b0;
      read_wait_count <= 6'b0;
      write_wait_count <= 6'b0;
    end else begin
      wake <= entry_wake;
      if (read_arrival) begin
        read_wait_count <= WAIT_LIMIT;
      end else if (read_wait_count != 6'd0) begin
        read_wait_count <= read_wait_count - 6'd1;
      end
      if (write_arrival) begin
        write_wait_count <= WAIT_LIMIT;
      end else if (write_wait_count != 6'd0) begin
        write_wait_count <= write_wait_count - 6'd1;
      end
    end
  end

  // Copy the piece in lookup the cycle after it enters the request register
  always @(posedge clk) begin
    if (read_piece_pending) begin
      read_piece_address <= read_burst_address;
      read_piece_count <= read_burst_count;
      read_piece_id <= read_burst_id;
      read_piece_last <= read_burst_ends;
      read_piece_slot <= req_slot;
    end
  end

  // Write burst register and the burst being filled

  always @(posedge clk) begin
    if (rst) begin
      write_burst_valid <= 1'b0;
      fill_valid <= 1'b0;
      fill_buffer <= 1'b0;
      fill_beat <= 2'b00;
    end else begin
      write_burst_valid <= next_write_burst_valid;
      fill_valid <= next_fill_valid;
      fill_buffer <= next_fill_buffer;
      fill_beat <= next_fill_beat;
    end
  end

  always @(posedge clk) begin
    if (write_address_fire) begin
      write_burst_id <= s_awid;
      write_burst_address <= s_awaddr[39:4];
      write_burst_length <= s_awlen;
      write_burst_supported <= s_awburst == 2'b01 && s_awsize == 3'b100;
    end
  end

  always @(posedge clk) begin
    if (fill_load) begin
      fill_address <= write_burst_address;
      fill_length <= write_burst_length;
      fill_supported <= write_burst_supported;
    end else if (write_data_fire) begin
      fill_address <= fill_address + 36'd1;
      fill_length <= fill_length - 8'd1;
    end
  end

  // Capture W beats at the pins, and queue two beats behind the pin register
  // WREADY is raised only when the queue can also hold the beat in the pin
  // register and one arriving in the cycle after, so the fill logic works from
  // registers only. The count of beats owed by accepted AW bursts keeps WREADY
  // low ahead of the AW, as before, although the fill state now lags the pins.
  always @(posedge clk) begin
    if (rst) begin
      aw_taken <= 1'b0;
      w_owed <= 10'd0;
      w_in_valid <= 1'b0;
      w_count <= 2'd0;
      w_read_slot <= 1'b0;
      w_write_slot <= 1'b0;
    end else begin
      aw_taken <= write_address_fire;
      w_owed <= w_owed_next;
      w_in_valid <= s_wvalid && s_wready;
      w_count <= w_count_next;
      if (w_push) begin
        w_write_slot <= !w_write_slot;
      end
      if (w_pop) begin
        w_read_slot <= !w_read_slot;
      end
    end
  end

  always @(posedge clk) begin
    if (s_wready) begin
      w_in_data <= s_wdata;
      w_in_strobe <= s_wstrb;
    end
    if (w_push) begin
      w_slot_data[w_write_slot] <= w_in_data;
      w_slot_strobe[w_write_slot] <= w_in_strobe;
    end
  end

  // Move W beats into the piece buffer a cycle after the fill takes them

  always @(posedge clk) begin
    if (rst) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= write_data_fire && fill_supported;
    end
  end

  always @(posedge clk) begin
    incoming_position <= {fill_buffer, fill_beat};
    incoming_data <= w_head_data;
    incoming_strobe <= w_head_strobe;
  end

  generate
    for (position = 0; position < 8; position = position + 1) begin : g_beat
      wire         beat_clock;
      reg  [127:0] data;
      reg  [15:0]  strobe;

      ioc_clock_gate u_gate (
        .clk     (clk),
        .enable  (incoming_valid && incoming_position == position),
        .scan_en (scan_en),
        .gclk    (beat_clock)
      );

      always @(posedge beat_clock) begin
        data <= incoming_data;
        strobe <= incoming_strobe;
      end

      assign beat_data[128*position +: 128] = data;
      assign beat_strobe[16*position +: 16] = strobe;
    end
  endgenerate

  // Piece buffer state

  always @(posedge clk) begin
    if (rst) begin
      piece_used <= 2'b00;
      piece_ready <= 2'b00;
      present_buffer <= 1'b0;
    end else begin
      piece_used <= next_piece_used;
      if (write_settle_keep) begin
        piece_ready[active_buffer] <= 1'b0;
      end
      if (write_error_take) begin
        piece_ready[present_buffer] <= 1'b0;
      end
      if (fill_completes) begin
        piece_ready[fill_buffer] <= 1'b1;
      end
      if (write_new_load || write_error_take) begin
        present_buffer <= !present_buffer;
      end
    end
  end

  always @(posedge clk) begin
    if (write_data_fire) begin
      piece_count[fill_buffer] <= fill_beat;
      if (fill_beat == 2'b00) begin
        piece_address[fill_buffer] <= fill_address;
        piece_supported[fill_buffer] <= fill_supported;
        piece_strobes_full[fill_buffer] <= strobes_full;
      end else begin
        piece_strobes_full[fill_buffer] <= piece_strobes_full[fill_buffer] && strobes_full;
      end
      if (fill_ends) begin
        piece_last[fill_buffer] <= fill_length == 8'd0;
        piece_full_line[fill_buffer] <= fill_beat == 2'b11 && piece_strobes_full[fill_buffer] && strobes_full;
      end
    end
  end

  // Write piece in lookup

  always @(posedge clk) begin
    if (rst) begin
      write_active <= 1'b0;
      write_sent <= 1'b0;
      write_known <= 1'b0;
      write_refused <= 1'b0;
      write_waits <= 1'b0;
    end else if (write_new_load || write_replay_load) begin
      write_active <= 1'b1;
      write_sent <= 1'b0;
      write_known <= 1'b0;
    end else begin
      if (write_settle_keep) begin
        write_active <= 1'b0;
      end
      if (write_sending_last) begin
        write_sent <= 1'b1;
      end
      if (write_arrival) begin
        write_known <= 1'b1;
        write_refused <= write_outcome_result[1];
        write_waits <= write_outcome_result == RESULT_WAIT;
      end
    end
  end

  // Request register

  always @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_first <= 1'b0;
      req_last <= 1'b0;
      req_full_line <= 1'b0;
      req_slot <= 3'b0;
      req_addr <= 36'b0;
      request_left <= 2'b0;
      request_beat <= 2'b0;
      request_buffer <= 1'b0;
      last_pick_read <= 1'b0;
    end else if (request_fire && !req_last) begin
      req_first <= 1'b0;
      req_last <= request_left == 2'd1;
      req_addr[5:4] <= req_addr[5:4] + 2'd1;
      req_slot <= req_slot + 3'd1;
      request_left <= request_left - 2'd1;
      request_beat <= request_beat + 2'd1;
    end else if (take_pins) begin
      req_valid <= 1'b1;
      req_first <= 1'b1;
      request_beat <= 2'b00;
      last_pick_read <= 1'b1;
      req_write <= 1'b0;
      req_last <= read_pins_count == 2'd0;
      req_addr <= s_araddr[39:4];
      req_slot <= read_new_slot;
      req_full_line <= 1'b0;
      request_left <= read_pins_count;
    end else if (request_free) begin
      req_valid <= pick_replay || pick_burst || write_open;
      req_first <= 1'b1;
      request_beat <= 2'b00;
      if (pick_replay || pick_burst || write_open) begin
        last_pick_read <= !write_open;
      end
      if (read_replay_load) begin
        req_write <= 1'b0;
        req_last <= read_piece_count == 2'd0;
        req_addr <= read_piece_address;
        req_slot <= read_piece_slot;
        req_full_line <= 1'b0;
        request_left <= read_piece_count;
      end else if (pick_burst) begin
        req_write <= 1'b0;
        req_last <= read_burst_count == 2'd0;
        req_addr <= read_burst_address;
        req_slot <= read_new_slot;
        req_full_line <= 1'b0;
        request_left <= read_burst_count;
      end else if (write_open) begin
        req_write <= 1'b1;
        req_last <= write_load_count == 2'd0;
        req_addr <= piece_address[write_buffer_select];
        req_slot <= 3'b0;
        req_full_line <= write_load_full_line;
        request_left <= write_load_count;
        request_buffer <= write_buffer_select;
      end
    end
  end

  // Response slots

  always @(posedge clk) begin
    if (rst) begin
      slot_valid <= 8'b0;
      slot_head <= 3'b0;
      slot_tail <= 3'b0;
      slot_free <= 4'd8;
    end else begin
      if (rsp_valid && !slot_direct) begin
        slot_valid[rsp_slot] <= 1'b1;
      end
      if (slot_to_read && !slot_direct) begin
        slot_valid[slot_head] <= 1'b0;
      end
      if (slot_to_read) begin
        slot_head <= slot_head + 3'd1;
      end
      if (take_pins) begin
        slot_tail <= read_new_slot + {1'b0, read_pins_count} + 3'd1;
      end else if (pick_burst) begin
        slot_tail <= read_new_slot + read_burst_beats[2:0];
      end else if (read_rollback) begin
        slot_tail <= slot_tail - read_piece_beats;
      end
      slot_free <= take_pins ? slot_free_kept - {2'b0, read_pins_count} - 4'd1 : slot_free_kept - (pick_burst ? read_burst_beats : 4'd0);
    end
  end

  generate
    for (position = 0; position < 8; position = position + 1) begin : g_slot
      wire         slot_clock;
      reg  [127:0] data;

      ioc_clock_gate u_gate (
        .clk     (clk),
        .enable  (rsp_valid && rsp_slot == position && !slot_direct),
        .scan_en (scan_en),
        .gclk    (slot_clock)
      );

      always @(posedge slot_clock) begin
        data <= rsp_data;
      end

      assign slot_data[128*position +: 128] = data;
    end
  endgenerate

  // Response order queue

  // Prepare both outcomes of a pop, which depends on RREADY late in the cycle
  wire [ORDER_BITS:0] pushed_order_count = order_count + order_push;
  wire        head_valid_kept = pushed_order_count != 0;
  wire        head_valid_popped = pushed_order_count != 1;
  wire        order_room_kept = pushed_order_count < ORDER_FULL - 1'b1;
  wire        order_room_popped = pushed_order_count < ORDER_FULL;

  always @(posedge clk) begin
    if (rst) begin
      order_head <= {ORDER_BITS{1'b0}};
      order_tail <= {ORDER_BITS{1'b0}};
      order_count <= {(ORDER_BITS+1){1'b0}};
      head_valid <= 1'b0;
      order_room <= 1'b1;
      head_beat <= 2'b0;
    end else begin
      if (order_push) begin
        order_tail <= (order_tail == ORDER_LAST) ? {ORDER_BITS{1'b0}} : order_tail + 1'b1;
      end
      order_count <= pushed_order_count - order_pop;
      head_valid <= order_pop ? head_valid_popped : head_valid_kept;
      order_room <= order_pop ? order_room_popped : order_room_kept;
      if (order_pop) begin
        order_head <= second_index;
        head_beat <= 2'b0;
      end else if (head_step) begin
        head_beat <= head_beat + 2'd1;
      end
    end
  end

  // Hold the oldest entry in its own register, taking the next one or the
  // entry being written when it leaves
  always @(posedge clk) begin
    if (order_pop) begin
      head_word <= (order_count == 1) ? order_new_word : second_word;
    end else if (!head_valid) begin
      head_word <= order_new_word;
    end
  end

  generate
    for (position = 0; position < ORDER_DEPTH; position = position + 1) begin : g_order
      wire        order_clock;
      reg  [17:0] word;

      ioc_clock_gate u_gate (
        .clk     (clk),
        .enable  (order_push && order_tail == position),
        .scan_en (scan_en),
        .gclk    (order_clock)
      );

      always @(posedge order_clock) begin
        word <= order_new_word;
      end

      assign order_words[18*position +: 18] = word;
    end
  endgenerate

  // Requests for read data held by entries

  always @(posedge clk) begin
    if (rst) begin
      miss_rd_valid <= 1'b0;
      miss_rd_entry <= 5'b0;
      miss_rd_beat <= 2'b0;
      miss_pending <= 2'b0;
      miss_issue_id <= 6'b0;
      miss_issue_last <= 1'b0;
      miss_issue_release <= 1'b0;
      land_valid <= 1'b0;
      land_id <= 6'b0;
      land_last <= 1'b0;
    end else begin
      miss_rd_valid <= miss_issue;
      if (miss_issue) begin
        miss_rd_entry <= head_entry;
        miss_rd_beat <= head_quarter + head_beat;
        miss_issue_id <= head_id;
        miss_issue_last <= head_last && head_last_beat;
        miss_issue_release <= head_last_beat;
      end
      miss_pending <= miss_left + {1'b0, miss_issue};
      land_valid <= miss_rd_valid;
      land_id <= miss_issue_id;
      land_last <= miss_issue_last;
    end
  end

  // Release the entry as its last beat is asked for. The tracker reads the beat
  // in the next cycle, before an allocation of the freed entry can land.
  assign miss_release = miss_rd_valid && miss_issue_release;
  assign miss_release_entry = miss_rd_entry;

  // Queue miss beats that the R register cannot take yet

  always @(posedge clk) begin
    if (rst) begin
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      queue_count <= 2'b0;
    end else begin
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
      if (queue_push) begin
        queue_write <= !queue_write;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  generate
    for (position = 0; position < 2; position = position + 1) begin : g_queue
      wire         queue_clock;
      reg  [135:0] word;

      ioc_clock_gate u_gate (
        .clk     (clk),
        .enable  (queue_push && queue_write == position),
        .scan_en (scan_en),
        .gclk    (queue_clock)
      );

      always @(posedge queue_clock) begin
        word <= {miss_rd_error, land_id, land_last, miss_rd_data};
      end

      assign queue_words[136*position +: 136] = word;
    end
  endgenerate

  // Choose the next R beat: queued miss beat, landing miss beat, then hit slot
  // or error. An error beat selects nothing, so zero is loaded.
  reg  [5:0]  r_next_id;
  reg  [1:0]  r_next_resp;
  reg         r_next_last;
  wire        r_next_valid = miss_to_read || slot_to_read || error_to_read;

  always @* begin
    if (queue_count != 2'd0) begin
      r_next_id = queue_head[134:129];
      r_next_resp = queue_head[135] ? RESP_SLVERR : RESP_OKAY;
      r_next_last = queue_head[128];
    end else if (land_valid) begin
      r_next_id = land_id;
      r_next_resp = miss_rd_error ? RESP_SLVERR : RESP_OKAY;
      r_next_last = land_last;
    end else begin
      r_next_id = head_id;
      r_next_resp = error_to_read ? RESP_SLVERR : RESP_OKAY;
      r_next_last = head_last && head_last_beat;
    end
  end

  wire        rdata_from_queue = queue_count != 2'd0;
  wire        rdata_from_land = !rdata_from_queue && land_valid;
  wire        rdata_from_bank = !rdata_from_queue && !land_valid && slot_direct;
  wire        rdata_from_slot = !rdata_from_queue && !land_valid && slot_to_read && !slot_direct;
  wire [127:0] rdata_next = ({128{rdata_from_queue}} & queue_head[127:0])
                          | ({128{rdata_from_land}} & miss_rd_data)
                          | ({128{rdata_from_bank}} & rsp_data)
                          | ({128{rdata_from_slot}} & select_data(slot_data, slot_head));

  // R output register and skid slot
  // RREADY moves beats only between these two registers. The beat logic above
  // sees the skid slot empty as its ready, so the slot credit and the request
  // choice never wait for the pin.
  reg  [5:0]  r_skid_id;
  reg  [1:0]  r_skid_resp;
  reg         r_skid_last;
  reg  [127:0] r_skid_data;
  wire        r_out_free = !s_rvalid || s_rready;
  wire        r_out_load = r_out_free && (r_skid_valid || r_next_valid);

  always @(posedge clk) begin
    if (rst) begin
      s_rvalid <= 1'b0;
      s_rid <= 6'b0;
      s_rresp <= RESP_OKAY;
      s_rlast <= 1'b0;
      r_skid_valid <= 1'b0;
    end else begin
      if (r_out_free) begin
        s_rvalid <= r_skid_valid || r_next_valid;
      end
      if (r_out_load) begin
        s_rid <= r_skid_valid ? r_skid_id : r_next_id;
        s_rresp <= r_skid_valid ? r_skid_resp : r_next_resp;
        s_rlast <= r_skid_valid ? r_skid_last : r_next_last;
      end
      r_skid_valid <= !r_out_free && (r_skid_valid || r_next_valid);
    end
  end

  always @(posedge clk) begin
    if (r_out_load) begin
      s_rdata <= r_skid_valid ? r_skid_data : rdata_next;
    end
    if (!r_skid_valid) begin
      r_skid_id <= r_next_id;
      r_skid_resp <= r_next_resp;
      r_skid_last <= r_next_last;
      r_skid_data <= rdata_next;
    end
  end

  // Bursts waiting for their B response

  always @(posedge clk) begin
    if (rst) begin
      burst_head <= {BURST_BITS{1'b0}};
      burst_tail <= {BURST_BITS{1'b0}};
      burst_count <= {(BURST_BITS+1){1'b0}};
      burst_present <= {BURST_BITS{1'b0}};
      held_head <= {HELD_BITS{1'b0}};
      held_tail <= {HELD_BITS{1'b0}};
      held_count <= {(HELD_BITS+1){1'b0}};
      burst_complete <= {BURST_DEPTH{1'b0}};
      burst_error <= {BURST_DEPTH{1'b0}};
    end else begin
      if (fill_load) begin
        burst_tail <= (burst_tail == BURST_LAST) ? {BURST_BITS{1'b0}} : burst_tail + 1'b1;
      end
      if (burst_pop) begin
        burst_head <= (burst_head == BURST_LAST) ? {BURST_BITS{1'b0}} : burst_head + 1'b1;
      end
      burst_count <= burst_count + fill_load - burst_pop;
      if (burst_close) begin
        burst_present <= (burst_present == BURST_LAST) ? {BURST_BITS{1'b0}} : burst_present + 1'b1;
      end
      if (held_push) begin
        held_tail <= (held_tail == HELD_LAST) ? {HELD_BITS{1'b0}} : held_tail + 1'b1;
      end
      if (commit_valid) begin
        held_head <= (held_head == HELD_LAST) ? {HELD_BITS{1'b0}} : held_head + 1'b1;
      end
      held_count <= held_count + held_push - commit_valid;
      for (index = 0; index < BURST_DEPTH; index = index + 1) begin
        if (fill_load && burst_tail == index[BURST_BITS-1:0]) begin
          burst_complete[index] <= 1'b0;
          burst_error[index] <= !write_burst_supported;
        end else begin
          if (burst_close && burst_present == index[BURST_BITS-1:0]) begin
            burst_complete[index] <= 1'b1;
          end
          if (commit_valid && commit_error && commit_burst == index[BURST_BITS-1:0]) begin
            burst_error[index] <= 1'b1;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    for (index = 0; index < BURST_DEPTH; index = index + 1) begin
      if (fill_load && burst_tail == index[BURST_BITS-1:0]) begin
        burst_ids[6*index +: 6] <= write_burst_id;
      end
    end
    for (index = 0; index < HELD_DEPTH; index = index + 1) begin
      if (held_push && held_tail == index[HELD_BITS-1:0]) begin
        held_bursts[BURST_BITS*index +: BURST_BITS] <= burst_present;
      end
    end
  end

  // B output register and skid slot
  reg  [5:0]  b_skid_id;
  reg  [1:0]  b_skid_resp;
  wire        b_out_free = !s_bvalid || s_bready;
  wire [1:0]  b_next_resp = head_burst_error ? RESP_SLVERR : RESP_OKAY;

  always @(posedge clk) begin
    if (rst) begin
      s_bvalid <= 1'b0;
      s_bid <= 6'b0;
      s_bresp <= RESP_OKAY;
      b_skid_valid <= 1'b0;
    end else begin
      if (b_out_free) begin
        s_bvalid <= b_skid_valid || burst_send;
        if (b_skid_valid) begin
          s_bid <= b_skid_id;
          s_bresp <= b_skid_resp;
        end else if (burst_send) begin
          s_bid <= head_burst_id;
          s_bresp <= b_next_resp;
        end
      end
      b_skid_valid <= !b_out_free && (b_skid_valid || burst_send);
    end
  end

  always @(posedge clk) begin
    if (!b_skid_valid) begin
      b_skid_id <= head_burst_id;
      b_skid_resp <= b_next_resp;
    end
  end

  // Select wide words as one-hot AND-OR terms, which synthesis would
  // otherwise build as shifters

  function [1:0] bank_result;
    input [7:0] results;
    input [3:0] banks;
    begin
      bank_result = ({2{banks[0]}} & results[1:0])
                  | ({2{banks[1]}} & results[3:2])
                  | ({2{banks[2]}} & results[5:4])
                  | ({2{banks[3]}} & results[7:6]);
    end
  endfunction

  function [4:0] bank_entry;
    input [19:0] entries;
    input [3:0]  banks;
    begin
      bank_entry = ({5{banks[0]}} & entries[4:0])
                 | ({5{banks[1]}} & entries[9:5])
                 | ({5{banks[2]}} & entries[14:10])
                 | ({5{banks[3]}} & entries[19:15]);
    end
  endfunction

  function [127:0] select_data;
    input [1023:0] words;
    input [2:0]    pick;
    integer        candidate;
    begin
      select_data = 128'b0;
      for (candidate = 0; candidate < 8; candidate = candidate + 1) begin
        select_data = select_data | ({128{pick == candidate[2:0]}} & words[128*candidate +: 128]);
      end
    end
  endfunction

  function [15:0] select_strobe;
    input [127:0] words;
    input [2:0]   pick;
    integer       candidate;
    begin
      select_strobe = 16'b0;
      for (candidate = 0; candidate < 8; candidate = candidate + 1) begin
        select_strobe = select_strobe | ({16{pick == candidate[2:0]}} & words[16*candidate +: 16]);
      end
    end
  endfunction

  function [17:0] select_order;
    input [18*ORDER_DEPTH-1:0] words;
    input [ORDER_BITS-1:0]     pick;
    integer                    candidate;
    begin
      select_order = 18'b0;
      for (candidate = 0; candidate < ORDER_DEPTH; candidate = candidate + 1) begin
        select_order = select_order | ({18{pick == candidate[ORDER_BITS-1:0]}} & words[18*candidate +: 18]);
      end
    end
  endfunction

  function [BURST_BITS-1:0] select_held;
    input [BURST_BITS*HELD_DEPTH-1:0] words;
    input [HELD_BITS-1:0]             pick;
    integer                           candidate;
    begin
      select_held = {BURST_BITS{1'b0}};
      for (candidate = 0; candidate < HELD_DEPTH; candidate = candidate + 1) begin
        select_held = select_held | ({BURST_BITS{pick == candidate[HELD_BITS-1:0]}} & words[BURST_BITS*candidate +: BURST_BITS]);
      end
    end
  endfunction

  // Words are {ID, error, complete}, from the three per-burst vectors
  function [7:0] select_burst;
    input [8*BURST_DEPTH-1:0] words;
    input [BURST_BITS-1:0]    pick;
    integer                   candidate;
    begin
      select_burst = 8'b0;
      for (candidate = 0; candidate < BURST_DEPTH; candidate = candidate + 1) begin
        select_burst = select_burst | ({8{pick == candidate[BURST_BITS-1:0]}}
                     & {words[2*BURST_DEPTH+6*candidate +: 6], words[BURST_DEPTH+candidate], words[candidate]});
      end
    end
  endfunction

  function entry_ready;
    input [4:0] entry;
    integer candidate;
    begin
      entry_ready = 1'b0;
      for (candidate = 0; candidate <= TRACKER_ENTRIES; candidate = candidate + 1) begin
        if (entry == candidate[4:0]) begin
          entry_ready = entry_filled[candidate];
        end
      end
    end
  endfunction

endmodule
