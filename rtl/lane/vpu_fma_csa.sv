// ============================================================================
// vpu_fma_csa.sv : 3:2 carry-save compressor row
// ============================================================================

module vpu_fma_csa #(
    parameter int WIDTH = 50
) (
    input  logic [WIDTH-1:0] in_x,
    input  logic [WIDTH-1:0] in_y,
    input  logic [WIDTH-1:0] in_z,
    output logic [WIDTH-1:0] out_sum,
    output logic [WIDTH-1:0] out_carry
);

    logic [WIDTH-1:0] majority;

    assign majority  = (in_x & in_y) | (in_x & in_z) | (in_y & in_z);
    assign out_sum   = in_x ^ in_y ^ in_z;
    assign out_carry = {majority[WIDTH-2:0], 1'b0};

endmodule
