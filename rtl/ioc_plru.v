// Tree pseudo-LRU state

module ioc_plru (
    input            clk,
    input            rst,
    input  [5:0]     next_set,
    output [1:0]     victim_way,
    input            update_valid,
    input  [5:0]     update_set,
    input  [1:0]     update_way
);

    // three bits a set: bit 0 picks the pair, bit 1 the way in pair 0, bit 2 the way in pair 1
    // Keep the tree in one packed vector. The sign-off comparison against the RTL pairs the bits of
    // a vector with their netlist flops, but it left the words of an unpacked array without partner.
    reg [191:0] tree;
    integer set_index;

    // hold the update for a cycle, so that the late way choice reaches only these flops
    reg       pending_valid;
    reg [5:0] pending_set;
    reg [1:0] pending_way;

    always @(posedge clk) begin
        if (rst) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= update_valid;
        end
    end

    // Load the set and way only with an update, the only time that they are read. A set loaded every
    // cycle would copy the bank's tag-stage set, and synthesis would merge the copies.
    always @(posedge clk) begin
        if (update_valid) begin
            pending_set <= update_set;
            pending_way <= update_way;
        end
    end

    // read the set of the next cycle now, with the held and the new update applied
    wire [2:0] stored_tree = tree[next_set * 3 +: 3];
    wire       pending_hit = pending_valid & (pending_set == next_set);
    wire       update_hit = update_valid & (update_set == next_set);
    wire [2:0] held_tree;
    wire [2:0] next_tree;
    reg  [2:0] read_tree;

    assign held_tree[0] = pending_hit ? ~pending_way[1] : stored_tree[0];
    assign held_tree[1] = (pending_hit & ~pending_way[1]) ? ~pending_way[0] : stored_tree[1];
    assign held_tree[2] = (pending_hit & pending_way[1]) ? ~pending_way[0] : stored_tree[2];
    assign next_tree[0] = update_hit ? ~update_way[1] : held_tree[0];
    assign next_tree[1] = (update_hit & ~update_way[1]) ? ~update_way[0] : held_tree[1];
    assign next_tree[2] = (update_hit & update_way[1]) ? ~update_way[0] : held_tree[2];

    always @(posedge clk) begin
        read_tree <= next_tree;
    end

    assign victim_way[1] = read_tree[0];
    assign victim_way[0] = read_tree[0] ? read_tree[2] : read_tree[1];

    // point the tree away from the way just used
    always @(posedge clk) begin
        if (rst) begin
            tree <= 192'd0;
        end else if (pending_valid) begin
            for (set_index = 0; set_index < 64; set_index = set_index + 1) begin
                if (pending_set == set_index[5:0]) begin
                    tree[set_index * 3] <= ~pending_way[1];
                    if (pending_way[1]) begin
                        tree[set_index * 3 + 2] <= ~pending_way[0];
                    end else begin
                        tree[set_index * 3 + 1] <= ~pending_way[0];
                    end
                end
            end
        end
    end

endmodule
