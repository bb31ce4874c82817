// Line register in two gated halves

module ioc_line_register (
    input              clk,
    input              scan_en,
    input              write_low,
    input              write_high,
    input  [255:0]     low_data,
    input  [255:0]     high_data,
    output [511:0]     line
);

    wire         low_clock;
    wire         high_clock;
    reg  [255:0] low;
    reg  [255:0] high;

    ioc_clock_gate u_gate_low (
        .clk     (clk),
        .enable  (write_low),
        .scan_en (scan_en),
        .gclk    (low_clock)
    );

    ioc_clock_gate u_gate_high (
        .clk     (clk),
        .enable  (write_high),
        .scan_en (scan_en),
        .gclk    (high_clock)
    );

    always @(posedge low_clock) begin
        low <= low_data;
    end

    always @(posedge high_clock) begin
        high <= high_data;
    end

    assign line = {high, low};

endmodule
