// ============================================================================
// vpu_fma_lzc.sv : leading-zero counter tree
// ============================================================================

module vpu_fma_lzc #(
    parameter int LEVELS = 7
) (
    input  logic [(1<<LEVELS)-1:0] value,
    output logic [LEVELS-1:0]      count
);

    localparam int WIDTH = 1 << LEVELS;

    logic [WIDTH-1:0]             found [LEVELS+1];
    logic [WIDTH-1:0][LEVELS-1:0] position [LEVELS+1];

    for (genvar i = 0; i < WIDTH; i++) begin : g_leaf
        assign found[0][i]    = value[i];
        assign position[0][i] = '0;
    end

    // tree of group counts
    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
        for (genvar group = 0; group < (WIDTH >> level); group++) begin : g_group
            logic upper_found;

            assign upper_found            = found[level-1][2*group+1];
            assign found[level][group]    = upper_found | found[level-1][2*group];
            assign position[level][group] = upper_found ? position[level-1][2*group+1] : (position[level-1][2*group] | LEVELS'(1 << (level - 1)));
        end
    end

    assign count = position[LEVELS][0];

endmodule
