// Response crossbar

module ioc_rsp_xbar (
  input      [3:0]   b_rsp_valid,
  input      [7:0]   b_rsp_port,
  input      [11:0]  b_rsp_slot,
  input      [511:0] b_rsp_data,
  output reg [3:0]   p_rsp_valid,
  output reg [11:0]  p_rsp_slot,
  output reg [511:0] p_rsp_data
);

  integer port;
  integer bank;

  // Steer each bank's beat to the port it belongs to
  always @* begin
    p_rsp_valid = 4'b0;
    p_rsp_slot = 12'b0;
    p_rsp_data = 512'b0;
    for (port = 0; port < 4; port = port + 1) begin
      for (bank = 0; bank < 4; bank = bank + 1) begin
        if (b_rsp_valid[bank] && b_rsp_port[2*bank +: 2] == port[1:0]) begin
          p_rsp_valid[port] = 1'b1;
          p_rsp_slot[3*port +: 3] = p_rsp_slot[3*port +: 3] | b_rsp_slot[3*bank +: 3];
          p_rsp_data[128*port +: 128] = p_rsp_data[128*port +: 128] | b_rsp_data[128*bank +: 128];
        end
      end
    end
  end

endmodule
