// ============================================================================
// vpu_fma_booth.sv : radix-4 Booth partial products, first compression
// ============================================================================

module vpu_fma_booth (
    input  logic [23:0] multiplicand,
    input  logic [23:0] multiplier,
    output logic [49:0] out_row0,
    output logic [49:0] out_row1,
    output logic [49:0] out_row2,
    output logic [49:0] out_row3
);

    // Negative rows are written as inverted magnitude plus one at the row
    // LSB, with the borrow at bit 25 of each row kept as a positive bit and
    // its weight folded into BIAS. Every term is nonnegative, so the rows sum
    // exactly to product + 2^49 and no carry is lost in the 50-bit tree.
    localparam logic [49:0] BIAS = 50'h1555556000000;

    logic [26:0] multiplier_ext;
    logic [12:0] digit_one;
    logic [12:0] digit_two;
    logic [12:0] digit_negative;
    logic [49:0] partial [13];
    logic [49:0] sign_bits;

    assign multiplier_ext = {2'b00, multiplier, 1'b0};

    // booth digits and partial products
    for (genvar i = 0; i < 13; i++) begin : g_digit
        logic [2:0]  triplet;
        logic [24:0] magnitude;

        assign triplet           = multiplier_ext[2*i+2:2*i];
        assign digit_one[i]      = triplet[1] ^ triplet[0];
        assign digit_two[i]      = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
        assign digit_negative[i] = triplet[2] & ~(triplet[1] & triplet[0]);

        assign magnitude  = ({25{digit_one[i]}} & {1'b0, multiplicand}) | ({25{digit_two[i]}} & {multiplicand, 1'b0});
        assign partial[i] = 50'({25{digit_negative[i]}} ^ magnitude) << (2 * i);
    end

    // row LSB ones and borrow bits
    always_comb begin
        sign_bits = '0;
        for (int i = 0; i < 12; i++) begin
            sign_bits[2*i]    = digit_negative[i];
            sign_bits[2*i+25] = ~digit_negative[i];
        end
    end

    // ------------------------------------------------------------------------
    // Compression 15 -> 4
    // ------------------------------------------------------------------------
    logic [49:0] sum1 [5];
    logic [49:0] carry1 [5];
    logic [49:0] sum2 [3];
    logic [49:0] carry2 [3];
    logic [49:0] sum3 [2];
    logic [49:0] carry3 [2];
    logic [49:0] sum4;
    logic [49:0] carry4;

    // level 1
    vpu_fma_csa #(.WIDTH(50)) u_csa1_0 (.in_x(partial[0]),  .in_y(partial[1]),  .in_z(partial[2]),  .out_sum(sum1[0]), .out_carry(carry1[0]));
    vpu_fma_csa #(.WIDTH(50)) u_csa1_1 (.in_x(partial[3]),  .in_y(partial[4]),  .in_z(partial[5]),  .out_sum(sum1[1]), .out_carry(carry1[1]));
    vpu_fma_csa #(.WIDTH(50)) u_csa1_2 (.in_x(partial[6]),  .in_y(partial[7]),  .in_z(partial[8]),  .out_sum(sum1[2]), .out_carry(carry1[2]));
    vpu_fma_csa #(.WIDTH(50)) u_csa1_3 (.in_x(partial[9]),  .in_y(partial[10]), .in_z(partial[11]), .out_sum(sum1[3]), .out_carry(carry1[3]));
    vpu_fma_csa #(.WIDTH(50)) u_csa1_4 (.in_x(partial[12]), .in_y(sign_bits),   .in_z(BIAS),        .out_sum(sum1[4]), .out_carry(carry1[4]));

    // level 2
    vpu_fma_csa #(.WIDTH(50)) u_csa2_0 (.in_x(sum1[0]),   .in_y(carry1[0]), .in_z(sum1[1]),   .out_sum(sum2[0]), .out_carry(carry2[0]));
    vpu_fma_csa #(.WIDTH(50)) u_csa2_1 (.in_x(carry1[1]), .in_y(sum1[2]),   .in_z(carry1[2]), .out_sum(sum2[1]), .out_carry(carry2[1]));
    vpu_fma_csa #(.WIDTH(50)) u_csa2_2 (.in_x(sum1[3]),   .in_y(carry1[3]), .in_z(sum1[4]),   .out_sum(sum2[2]), .out_carry(carry2[2]));

    // level 3
    vpu_fma_csa #(.WIDTH(50)) u_csa3_0 (.in_x(sum2[0]),   .in_y(carry2[0]), .in_z(sum2[1]),   .out_sum(sum3[0]), .out_carry(carry3[0]));
    vpu_fma_csa #(.WIDTH(50)) u_csa3_1 (.in_x(carry2[1]), .in_y(sum2[2]),   .in_z(carry2[2]), .out_sum(sum3[1]), .out_carry(carry3[1]));

    // level 4
    vpu_fma_csa #(.WIDTH(50)) u_csa4_0 (.in_x(sum3[0]),   .in_y(carry3[0]), .in_z(sum3[1]),   .out_sum(sum4),    .out_carry(carry4));

    assign out_row0 = sum4;
    assign out_row1 = carry4;
    assign out_row2 = carry3[1];
    assign out_row3 = carry1[4];

endmodule
