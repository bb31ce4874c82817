// Ownership entry data buffer

module ioc_entry_buffer (
    input              clk,
    input              scan_en,
    input              allocate,
    input              fill_write,
    input              fill_half,
    input              fill_under_mask,
    input  [255:0]     fill_data,
    input  [3:0]       post_select,
    input  [7:0]       post_quarter,
    input  [511:0]     post_data,
    input  [63:0]      post_strobe,
    output reg [511:0] data,
    output reg [63:0]  mask
);

    integer bank;
    integer quarter;
    integer byte_index;

    // take the posted beat of the one bank that selects this entry
    reg          post_hit;
    reg  [1:0]   post_at;
    reg  [127:0] post_beat;
    reg  [15:0]  post_bytes;

    always @(*) begin
        post_hit = |post_select;
        post_at = 2'd0;
        post_beat = 128'd0;
        post_bytes = 16'd0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            post_at = post_at | ({2{post_select[bank]}} & post_quarter[bank * 2 +: 2]);
            post_beat = post_beat | ({128{post_select[bank]}} & post_data[bank * 128 +: 128]);
            post_bytes = post_bytes | ({16{post_select[bank]}} & post_strobe[bank * 16 +: 16]);
        end
    end

    // select each byte from the R beat, the posted beat or itself, and keep posted bytes under a merging fill
    reg  [63:0]  fill_bytes;
    reg  [63:0]  post_bytes_line;
    reg  [511:0] data_next;

    always @(*) begin
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
            for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin
                fill_bytes[quarter * 16 + byte_index] = fill_write & (fill_half == quarter[1]) & ~(fill_under_mask & mask[quarter * 16 + byte_index]);
                post_bytes_line[quarter * 16 + byte_index] = post_hit & (post_at == quarter[1:0]) & post_bytes[byte_index];
                data_next[quarter * 128 + byte_index * 8 +: 8] = ({8{fill_bytes[quarter * 16 + byte_index]}} & fill_data[quarter % 2 * 128 + byte_index * 8 +: 8]) | ({8{post_bytes_line[quarter * 16 + byte_index]}} & post_beat[byte_index * 8 +: 8]) | ({8{~fill_bytes[quarter * 16 + byte_index] & ~post_bytes_line[quarter * 16 + byte_index]}} & data[quarter * 128 + byte_index * 8 +: 8]);
            end
        end
    end

    // clock the buffer only when it changes
    wire         gated_clock;

    ioc_clock_gate u_gate (
        .clk     (clk),
        .enable  (fill_write | post_hit | allocate),
        .scan_en (scan_en),
        .gclk    (gated_clock)
    );

    always @(posedge gated_clock) begin
        data <= data_next;
        mask <= ({64{~allocate}} & mask) | fill_bytes | post_bytes_line;
    end

endmodule
