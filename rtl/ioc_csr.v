// Register block

module ioc_csr #(
  parameter TRACKER_ENTRIES = 16
) (
  input             clk_reg,
  input             rst_reg,
  input             clk,
  input             rst,
  input             core_ready,

  // AXI4-Lite slave on clk_reg
  /* verilator lint_off UNUSEDSIGNAL */
  input      [11:0] s_awaddr,
  input             s_awvalid,
  output reg        s_awready,
  input      [31:0] s_wdata,
  input      [3:0]  s_wstrb,
  input             s_wvalid,
  output reg        s_wready,
  output     [1:0]  s_bresp,
  output reg        s_bvalid,
  input             s_bready,
  input      [11:0] s_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input             s_arvalid,
  output reg        s_arready,
  output reg [31:0] s_rdata,
  output     [1:0]  s_rresp,
  output reg        s_rvalid,
  input             s_rready,
  output reg        irq,

  // Core side on clk
  output            flush_start,
  input             flush_busy,
  input             flush_done,
  output reg [3:0]  inject_parity,
  output reg [3:0]  inject_hit,
  output reg [3:0]  inject_victim,
  input      [3:0]  inject_parity_ack,
  input      [3:0]  inject_hit_ack,
  input      [3:0]  inject_victim_ack,
  input      [3:0]  err_valid,
  input      [7:0]  err_kind,
  input      [23:0] err_set,
  input      [7:0]  err_way,
  input      [1:0]  bus_err_count,
  input      [3:0]  ev_read_hit,
  input      [3:0]  ev_read_miss,
  input      [3:0]  ev_write_hit,
  input      [3:0]  ev_write_miss,
  input      [3:0]  ev_refused,
  input             ev_snoop,
  input             ev_writeback,
  input             ev_fill
);

  localparam [31:0] ID_VALUE = 32'h10C0_0100;
  localparam [4:0]  ENTRIES = TRACKER_ENTRIES;
  localparam [31:0] CONFIG_VALUE = {8'd4, 8'd64, 4'd4, 1'b0, 3'd4, 3'b0, ENTRIES};

  // Core domain

  reg         core_phase;
  reg  [3:0]  event_read_hit;
  reg  [3:0]  event_read_miss;
  reg  [3:0]  event_write_hit;
  reg  [3:0]  event_write_miss;
  reg  [3:0]  event_refused;
  reg         event_snoop;
  reg         event_writeback;
  reg         event_fill;
  reg  [31:0] counter [0:7];
  reg  [31:0] core_read_data;

  reg  [3:0]  cycle_status;
  reg  [11:0] cycle_info;
  reg  [2:0]  cycle_parity_count;
  reg  [2:0]  cycle_onehot_count;
  reg  [2:0]  cycle_ack;
  reg  [3:0]  window_status;
  reg  [11:0] window_info;
  reg  [3:0]  window_parity_count;
  reg  [3:0]  window_onehot_count;
  reg  [1:0]  window_bus_count;
  reg  [2:0]  window_ack;
  reg         window_flush_done;
  reg  [3:0]  transfer_status;
  reg  [11:0] transfer_info;
  reg  [3:0]  transfer_parity_count;
  reg  [3:0]  transfer_onehot_count;
  reg  [2:0]  transfer_bus_count;
  reg  [2:0]  transfer_ack;
  reg         transfer_flush_done;
  reg  [2:0]  inject_done;
  reg         flush_request_seen;

  // Register-domain state read by the core side
  reg  [2:0]  inject_request;
  reg  [1:0]  inject_bank;
  reg         flush_request;
  reg  [9:0]  read_address;

  integer bank;
  integer index;

  // Split each period of clk_reg into two core cycles
  always @(posedge clk) begin
    if (rst) begin
      core_phase <= 1'b0;
    end else begin
      core_phase <= !core_phase;
    end
  end

  // Register the event pulses near the counters
  always @(posedge clk) begin
    if (rst) begin
      event_read_hit <= 4'b0;
      event_read_miss <= 4'b0;
      event_write_hit <= 4'b0;
      event_write_miss <= 4'b0;
      event_refused <= 4'b0;
      event_snoop <= 1'b0;
      event_writeback <= 1'b0;
      event_fill <= 1'b0;
    end else begin
      event_read_hit <= ev_read_hit;
      event_read_miss <= ev_read_miss;
      event_write_hit <= ev_write_hit;
      event_write_miss <= ev_write_miss;
      event_refused <= ev_refused;
      event_snoop <= ev_snoop;
      event_writeback <= ev_writeback;
      event_fill <= ev_fill;
    end
  end

  // Count events, four banks at a time
  always @(posedge clk) begin
    if (rst) begin
      for (index = 0; index < 8; index = index + 1) begin
        counter[index] <= 32'b0;
      end
    end else begin
      counter[0] <= counter[0] + count_bits(event_read_hit);
      counter[1] <= counter[1] + count_bits(event_read_miss);
      counter[2] <= counter[2] + count_bits(event_write_hit);
      counter[3] <= counter[3] + count_bits(event_write_miss);
      counter[4] <= counter[4] + count_bits(event_refused);
      counter[5] <= counter[5] + {31'b0, event_snoop};
      counter[6] <= counter[6] + {31'b0, event_writeback};
      counter[7] <= counter[7] + {31'b0, event_fill};
    end
  end

  // Hold the addressed counter for two core cycles, for clk_reg to sample
  always @(posedge clk) begin
    if (rst) begin
      core_read_data <= 32'b0;
    end else if (core_phase) begin
      core_read_data <= counter[read_address[2:0]];
    end
  end

  // Sum up the errors and acknowledges of this cycle
  always @* begin
    cycle_status = 4'b0;
    cycle_info = 12'b0;
    cycle_parity_count = 3'b0;
    cycle_onehot_count = 3'b0;
    if (bus_err_count != 2'd0) begin
      cycle_status[3] = 1'b1;
      cycle_info = {2'd3, 10'b0};
    end
    for (bank = 3; bank >= 0; bank = bank - 1) begin
      if (err_valid[bank]) begin
        cycle_info = {err_kind[2*bank +: 2], err_way[2*bank +: 2], err_set[6*bank +: 6], bank[1:0]};
        if (err_kind[2*bank +: 2] == 2'd0) begin
          cycle_status[0] = 1'b1;
          cycle_parity_count = cycle_parity_count + 3'd1;
        end else if (err_kind[2*bank +: 2] == 2'd1) begin
          cycle_status[1] = 1'b1;
          cycle_onehot_count = cycle_onehot_count + 3'd1;
        end else begin
          cycle_status[2] = 1'b1;
          cycle_onehot_count = cycle_onehot_count + 3'd1;
        end
      end
    end
    cycle_ack = {|inject_victim_ack, |inject_hit_ack, |inject_parity_ack};
  end

  // Gather two cycles of errors, then hand them over for two cycles
  always @(posedge clk) begin
    if (rst) begin
      window_status <= 4'b0;
      window_info <= 12'b0;
      window_parity_count <= 4'b0;
      window_onehot_count <= 4'b0;
      window_bus_count <= 2'b0;
      window_ack <= 3'b0;
      window_flush_done <= 1'b0;
      transfer_status <= 4'b0;
      transfer_info <= 12'b0;
      transfer_parity_count <= 4'b0;
      transfer_onehot_count <= 4'b0;
      transfer_bus_count <= 3'b0;
      transfer_ack <= 3'b0;
      transfer_flush_done <= 1'b0;
    end else if (!core_phase) begin
      window_status <= cycle_status;
      window_info <= cycle_info;
      window_parity_count <= {1'b0, cycle_parity_count};
      window_onehot_count <= {1'b0, cycle_onehot_count};
      window_bus_count <= bus_err_count;
      window_ack <= cycle_ack;
      window_flush_done <= flush_done;
    end else begin
      transfer_status <= window_status | cycle_status;
      transfer_info <= (window_status != 4'b0) ? window_info : cycle_info;
      transfer_parity_count <= window_parity_count + {1'b0, cycle_parity_count};
      transfer_onehot_count <= window_onehot_count + {1'b0, cycle_onehot_count};
      transfer_bus_count <= {1'b0, window_bus_count} + {1'b0, bus_err_count};
      transfer_ack <= window_ack | cycle_ack;
      transfer_flush_done <= window_flush_done | flush_done;
    end
  end

  // Drive each injection until its bank acknowledges it
  always @(posedge clk) begin
    if (rst) begin
      inject_done <= 3'b0;
      inject_parity <= 4'b0;
      inject_hit <= 4'b0;
      inject_victim <= 4'b0;
    end else begin
      inject_done <= inject_request & (inject_done | cycle_ack);
      for (bank = 0; bank < 4; bank = bank + 1) begin
        inject_parity[bank] <= inject_request[0] && !inject_done[0] && !cycle_ack[0] && inject_bank == bank[1:0];
        inject_hit[bank] <= inject_request[1] && !inject_done[1] && !cycle_ack[1] && inject_bank == bank[1:0];
        inject_victim[bank] <= inject_request[2] && !inject_done[2] && !cycle_ack[2] && inject_bank == bank[1:0];
      end
    end
  end

  // Turn the flush request of clk_reg into one core cycle
  always @(posedge clk) begin
    if (rst) begin
      flush_request_seen <= 1'b0;
    end else begin
      flush_request_seen <= flush_request;
    end
  end

  assign flush_start = flush_request && !flush_request_seen;

  // Register domain

  reg         write_address_valid;
  reg  [9:0]  write_address;
  reg         write_data_valid;
  reg  [5:0]  write_data;
  reg         write_strobe;
  reg         read_address_valid;
  reg         core_settled;
  reg  [2:0]  control;
  reg  [3:0]  error_status;
  reg  [11:0] error_info;
  reg  [31:0] error_count_parity;
  reg  [31:0] error_count_onehot;
  reg  [31:0] error_count_bus;
  reg         flush_running;
  reg         flush_finished;
  reg         flush_aborted;
  reg  [31:0] read_value;

  wire        write_to_core = write_address == 10'h004;
  wire        read_from_core = read_address == 10'h004 || read_address[9:3] == 7'h08;
  wire        write_fire = write_address_valid && write_data_valid && !s_bvalid && (!write_to_core || core_ready);
  wire        read_fire = read_address_valid && !s_rvalid && (!read_from_core || (core_ready && core_settled));
  wire        write_done = s_bvalid && s_bready;
  wire        read_done = s_rvalid && s_rready;
  wire        write_byte = write_fire && write_strobe;
  wire        write_control = write_byte && write_address == 10'h002;
  wire        write_flush = write_byte && write_to_core && write_data[0];
  wire        write_error_status = write_byte && write_address == 10'h008;
  wire        write_inject = write_byte && write_address == 10'h00D;
  wire [3:0]  status_kept = error_status & ~({4{write_error_status}} & write_data[3:0]);
  wire        next_write_address_valid = (write_address_valid && !write_done) || (s_awready && s_awvalid);
  wire        next_write_data_valid = (write_data_valid && !write_done) || (s_wready && s_wvalid);
  wire        next_read_address_valid = (read_address_valid && !read_done) || (s_arready && s_arvalid);

  assign s_bresp = 2'b00;
  assign s_rresp = 2'b00;

  // Accept one write and one read at a time
  always @(posedge clk_reg) begin
    if (rst_reg) begin
      write_address_valid <= 1'b0;
      write_data_valid <= 1'b0;
      read_address_valid <= 1'b0;
      s_awready <= 1'b0;
      s_wready <= 1'b0;
      s_arready <= 1'b0;
      s_bvalid <= 1'b0;
      s_rvalid <= 1'b0;
    end else begin
      write_address_valid <= next_write_address_valid;
      write_data_valid <= next_write_data_valid;
      read_address_valid <= next_read_address_valid;
      s_awready <= !next_write_address_valid;
      s_wready <= !next_write_data_valid;
      s_arready <= !next_read_address_valid;
      s_bvalid <= (s_bvalid && !s_bready) || write_fire;
      s_rvalid <= (s_rvalid && !s_rready) || read_fire;
    end
  end

  always @(posedge clk_reg) begin
    if (s_awready && s_awvalid) begin
      write_address <= s_awaddr[11:2];
    end
    if (s_wready && s_wvalid) begin
      write_data <= s_wdata[5:0];
      write_strobe <= s_wstrb[0];
    end
    if (s_arready && s_arvalid) begin
      read_address <= s_araddr[11:2];
    end
  end

  // Let the addressed core value settle for one period before it is read
  always @(posedge clk_reg) begin
    if (rst_reg) begin
      core_settled <= 1'b0;
    end else begin
      core_settled <= read_address_valid && !s_rvalid && core_ready;
    end
  end

  // Control and injection
  always @(posedge clk_reg) begin
    if (rst_reg) begin
      control <= 3'b111;
      inject_request <= 3'b0;
      inject_bank <= 2'b0;
    end else begin
      if (write_control) begin
        control <= write_data[2:0];
      end
      if (write_inject) begin
        inject_request <= write_data[2:0] & ~transfer_ack;
        inject_bank <= write_data[5:4];
      end else begin
        inject_request <= inject_request & ~transfer_ack;
      end
    end
  end

  // Log errors, keeping the details of the first one
  always @(posedge clk_reg) begin
    if (rst_reg) begin
      error_status <= 4'b0;
      error_info <= 12'b0;
      error_count_parity <= 32'b0;
      error_count_onehot <= 32'b0;
      error_count_bus <= 32'b0;
    end else begin
      error_status <= status_kept | transfer_status;
      if (status_kept == 4'b0 && transfer_status != 4'b0) begin
        error_info <= transfer_info;
      end
      error_count_parity <= add_saturate(error_count_parity, transfer_parity_count);
      error_count_onehot <= add_saturate(error_count_onehot, transfer_onehot_count);
      error_count_bus <= add_saturate(error_count_bus, {1'b0, transfer_bus_count});
    end
  end

  // Flush command and its status
  always @(posedge clk_reg) begin
    if (rst_reg) begin
      flush_request <= 1'b0;
      flush_running <= 1'b0;
      flush_finished <= 1'b0;
      flush_aborted <= 1'b0;
    end else begin
      flush_request <= write_flush && !flush_running;
      if (write_flush && !flush_running) begin
        flush_running <= 1'b1;
        flush_finished <= 1'b0;
        flush_aborted <= 1'b0;
      end else if (transfer_flush_done) begin
        flush_running <= 1'b0;
        flush_finished <= 1'b1;
      end else if (flush_running && !core_ready) begin
        flush_running <= 1'b0;
        flush_aborted <= 1'b1;
      end
    end
  end

  // Raise the interrupt for enabled errors
  always @(posedge clk_reg) begin
    if (rst_reg) begin
      irq <= 1'b0;
    end else begin
      irq <= |(error_status & {control[2], control[1], control[1], control[0]});
    end
  end

  // Read multiplexer
  always @* begin
    case (read_address)
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = CONFIG_VALUE;
      10'h002: read_value = {29'b0, control};
      10'h003: read_value = {28'b0, flush_aborted, flush_finished, flush_running || flush_busy, core_ready};
      10'h008: read_value = {28'b0, error_status};
      10'h009: read_value = {20'b0, error_info};
      10'h00A: read_value = error_count_parity;
      10'h00B: read_value = error_count_onehot;
      10'h00C: read_value = error_count_bus;
      10'h00D: read_value = {26'b0, inject_bank, 1'b0, inject_request};
      default: read_value = (read_address[9:3] == 7'h08) ? core_read_data : 32'b0;
    endcase
  end

  always @(posedge clk_reg) begin
    if (read_fire) begin
      s_rdata <= read_value;
    end
  end

  function [31:0] count_bits;
    input [3:0] bits;
    begin
      count_bits = {31'b0, bits[0]} + {31'b0, bits[1]} + {31'b0, bits[2]} + {31'b0, bits[3]};
    end
  endfunction

  function [31:0] add_saturate;
    input [31:0] value;
    input [3:0]  increment;
    reg   [32:0] sum;
    begin
      sum = {1'b0, value} + {29'b0, increment};
      add_saturate = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    end
  endfunction

endmodule
