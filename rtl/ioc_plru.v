// Tree pseudo-LRU state

module ioc_plru (
    input            clk,
    input            rst,
    input  [5:0]     read_set,
    output [1:0]     victim_way,
    input            update_valid,
    input  [5:0]     update_set,
    input  [1:0]     update_way
);

    // bit 0 picks the pair, bit 1 the way in pair 0, bit 2 the way in pair 1
    reg [2:0] tree [0:63];
    wire [2:0] read_tree;
    integer set_index;

    assign read_tree = tree[read_set];
    assign victim_way[1] = read_tree[0];
    assign victim_way[0] = read_tree[0] ? read_tree[2] : read_tree[1];

    // point the tree away from the way just used
    always @(posedge clk) begin
        if (rst) begin
            for (set_index = 0; set_index < 64; set_index = set_index + 1) begin
                tree[set_index] <= 3'b000;
            end
        end else if (update_valid) begin
            tree[update_set][0] <= ~update_way[1];
            if (update_way[1]) begin
                tree[update_set][2] <= ~update_way[0];
            end else begin
                tree[update_set][1] <= ~update_way[0];
            end
        end
    end

endmodule
