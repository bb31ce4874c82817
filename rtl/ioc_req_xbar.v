// Request crossbar

module ioc_req_xbar (
  input              clk,
  input              rst,

  // Port side
  input      [3:0]   p_req_valid,
  output reg [3:0]   p_req_ready,
  input      [7:0]   p_req_bank,
  input      [3:0]   p_req_write,
  input      [3:0]   p_req_first,
  input      [3:0]   p_req_last,
  input      [143:0] p_req_addr,
  input      [511:0] p_req_wdata,
  input      [63:0]  p_req_wstrb,
  input      [3:0]   p_req_full_line,
  input      [11:0]  p_req_slot,

  // Bank side
  output     [3:0]   b_req_valid,
  output     [7:0]   b_req_port,
  output     [3:0]   b_req_write,
  output     [3:0]   b_req_first,
  output     [3:0]   b_req_last,
  output     [143:0] b_req_addr,
  output     [511:0] b_req_wdata,
  output     [63:0]  b_req_wstrb,
  output     [3:0]   b_req_full_line,
  output     [11:0]  b_req_slot,
  input      [3:0]   b_req_ready
);

  wire [3:0] grant [0:3];

  genvar bank;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      reg  [3:0]   request;
      reg  [3:0]   win;
      reg  [3:0]   granted;
      reg          take;
      reg  [3:0]   priority_over [0:3];
      reg  [3:0]   allowed;
      reg          out_valid;
      reg  [1:0]   out_port;
      reg          out_write;
      reg          out_first;
      reg          out_last;
      reg  [35:0]  out_addr;
      reg  [127:0] out_wdata;
      reg  [15:0]  out_wstrb;
      reg          out_full_line;
      reg  [2:0]   out_slot;
      reg  [1:0]   next_port;
      reg          next_write;
      reg          next_first;
      reg          next_last;
      reg  [35:0]  next_addr;
      reg  [127:0] next_wdata;
      reg  [15:0]  next_wstrb;
      reg          next_full_line;
      reg  [2:0]   next_slot;
      integer      port;
      integer      other;

      // Collect the ports that ask for this bank and may have it
      always @* begin
        for (port = 0; port < 4; port = port + 1) begin
          request[port] = p_req_valid[port] && p_req_bank[2*port +: 2] == bank && allowed[port];
        end
      end

      // Pick the port that beats every other requester
      always @* begin
        take = !out_valid || b_req_ready[bank];
        for (port = 0; port < 4; port = port + 1) begin
          win[port] = request[port];
          for (other = 0; other < 4; other = other + 1) begin
            if (other != port && request[other] && !priority_over[port][other]) begin
              win[port] = 1'b0;
            end
          end
          granted[port] = take && win[port];
        end
      end

      // Steer the granted beat to the bank register
      always @* begin
        next_port = 2'b0;
        next_write = 1'b0;
        next_first = 1'b0;
        next_last = 1'b0;
        next_addr = 36'b0;
        next_wdata = 128'b0;
        next_wstrb = 16'b0;
        next_full_line = 1'b0;
        next_slot = 3'b0;
        for (port = 0; port < 4; port = port + 1) begin
          if (granted[port]) begin
            next_port = next_port | port[1:0];
            next_write = next_write | p_req_write[port];
            next_first = next_first | p_req_first[port];
            next_last = next_last | p_req_last[port];
            next_addr = next_addr | p_req_addr[36*port +: 36];
            next_wdata = next_wdata | p_req_wdata[128*port +: 128];
            next_wstrb = next_wstrb | p_req_wstrb[16*port +: 16];
            next_full_line = next_full_line | p_req_full_line[port];
            next_slot = next_slot | p_req_slot[3*port +: 3];
          end
        end
      end

      // Register the granted beat, and hold it while the bank stalls
      always @(posedge clk) begin
        if (rst) begin
          out_valid <= 1'b0;
        end else if (take) begin
          out_valid <= |granted;
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          out_port <= 2'b0;
          out_write <= 1'b0;
          out_first <= 1'b0;
          out_last <= 1'b0;
          out_full_line <= 1'b0;
          out_slot <= 3'b0;
        end else if (|granted) begin
          out_port <= next_port;
          out_write <= next_write;
          out_first <= next_first;
          out_last <= next_last;
          out_full_line <= next_full_line;
          out_slot <= next_slot;
        end
      end

      always @(posedge clk) begin
        if (|granted) begin
          out_addr <= next_addr;
          out_wdata <= next_wdata;
          out_wstrb <= next_wstrb;
        end
      end

      // Keep the bank for the granted port until the last beat of its piece
      always @(posedge clk) begin
        if (rst) begin
          allowed <= 4'b1111;
        end else if (|granted) begin
          allowed <= next_last ? 4'b1111 : granted;
        end
      end

      // Move the port that ends a piece behind every other port
      always @(posedge clk) begin
        for (port = 0; port < 4; port = port + 1) begin
          for (other = 0; other < 4; other = other + 1) begin
            if (rst) begin
              priority_over[port][other] <= port < other;
            end else if (|granted && next_last) begin
              if (granted[port]) begin
                priority_over[port][other] <= 1'b0;
              end else if (granted[other]) begin
                priority_over[port][other] <= 1'b1;
              end
            end
          end
        end
      end

      assign grant[bank] = granted;
      assign b_req_valid[bank] = out_valid;
      assign b_req_port[2*bank +: 2] = out_port;
      assign b_req_write[bank] = out_write;
      assign b_req_first[bank] = out_first;
      assign b_req_last[bank] = out_last;
      assign b_req_addr[36*bank +: 36] = out_addr;
      assign b_req_wdata[128*bank +: 128] = out_wdata;
      assign b_req_wstrb[16*bank +: 16] = out_wstrb;
      assign b_req_full_line[bank] = out_full_line;
      assign b_req_slot[3*bank +: 3] = out_slot;
    end
  endgenerate

  // Tell each port that its beat was taken
  always @* begin
    p_req_ready = grant[0] | grant[1] | grant[2] | grant[3];
  end

endmodule
