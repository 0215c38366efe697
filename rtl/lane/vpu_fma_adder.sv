// ============================================================================
// vpu_fma_adder.sv : compound prefix adder with magnitude select
// ============================================================================

module vpu_fma_adder (
    input  logic [77:0] in_x,
    input  logic [77:0] in_y,
    input  logic        subtract,
    output logic [76:0] magnitude,
    output logic        negative
);

    localparam int WIDTH  = 78;
    localparam int LEVELS = 7;

    logic [WIDTH-1:0] generate_tree [LEVELS+1];
    logic [WIDTH-1:0] propagate_tree [LEVELS+1];
    logic [WIDTH-1:0] half_sum;
    logic [WIDTH-1:0] carry_zero;
    logic [WIDTH-1:0] carry_one;
    logic [WIDTH-1:0] sum_zero;
    logic [WIDTH-1:0] sum_one;

    assign half_sum          = in_x ^ in_y;
    assign generate_tree[0]  = in_x & in_y;
    assign propagate_tree[0] = half_sum;

    // sklansky prefix tree
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        for (genvar i = 0; i < WIDTH; i++) begin : g_bit
            if (((i >> level) & 1) == 1) begin : g_merge
                localparam int LOWER = ((i >> level) << level) - 1;

                assign generate_tree[level+1][i]  = generate_tree[level][i] | (propagate_tree[level][i] & generate_tree[level][LOWER]);
                assign propagate_tree[level+1][i] = propagate_tree[level][i] & propagate_tree[level][LOWER];
            end else begin : g_pass
                assign generate_tree[level+1][i]  = generate_tree[level][i];
                assign propagate_tree[level+1][i] = propagate_tree[level][i];
            end
        end
    end

    // sums with carry-in 0 and 1
    assign carry_zero = {generate_tree[LEVELS][WIDTH-2:0], 1'b0};
    assign carry_one  = {generate_tree[LEVELS][WIDTH-2:0] | propagate_tree[LEVELS][WIDTH-2:0], 1'b1};
    assign sum_zero   = half_sum ^ carry_zero;
    assign sum_one    = half_sum ^ carry_one;

    // An effective subtraction arrives as x + y = difference - 1. A negative
    // difference is returned as the complement of the carry-in 0 sum.
    assign negative  = subtract & sum_one[WIDTH-1];
    assign magnitude = !subtract ? sum_zero[WIDTH-2:0] : (sum_one[WIDTH-1] ? ~sum_zero[WIDTH-2:0] : sum_one[WIDTH-2:0]);

endmodule
