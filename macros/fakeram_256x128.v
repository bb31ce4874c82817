// fakeram_256x128 simulation model

module fakeram_256x128 (
    input            clk,
    input            ce_in,
    input            we_in,
    input  [7:0]     addr_in,
    input  [127:0]   wd_in,
    output [127:0]   rd_out
);

    reg [127:0] memory [0:255];
    reg [127:0] read_data;

    // read the old word, write the new one, hold the output when idle
    always @(posedge clk) begin
        if (ce_in) begin
            read_data <= memory[addr_in];
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
        end
    end

    assign rd_out = read_data;

endmodule
