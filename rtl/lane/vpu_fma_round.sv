// ============================================================================
// vpu_fma_round.sv : round to nearest even, flags and special results
// ============================================================================

module vpu_fma_round (
    input  logic [76:0] normalized,
    input  logic [6:0]  shift,
    input  logic [8:0]  base_exponent,
    input  logic        sign,
    input  logic        special_nan,
    input  logic        special_inf,
    input  logic        inf_sign,
    input  logic        invalid,
    output logic [31:0] result,
    output logic [4:0]  flags
);

    localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;
    localparam logic [30:0] INFINITY      = 31'h7F800000;

    logic [9:0]  biased_exponent;
    logic        normal;
    logic [7:0]  exponent_field;
    logic        exponent_huge;
    logic        round_bit;
    logic        sticky;
    logic        increment;
    logic [30:0] rounded;
    logic        overflow;
    logic        inexact;
    logic        underflow;

    assign biased_exponent = {1'b0, base_exponent} - {3'b000, shift};

    // A subnormal result has a clear leading bit and biased exponent 1,
    // which encodes as exponent field 0.
    assign normal         = normalized[76];
    assign exponent_field = normal ? biased_exponent[7:0] : 8'd0;
    assign exponent_huge  = normal & ~biased_exponent[9] & (biased_exponent[8] | (&biased_exponent[7:0]));

    // round to nearest even
    assign round_bit = normalized[52];
    assign sticky    = |normalized[51:0];
    assign increment = round_bit & (sticky | normalized[53]);
    assign rounded   = {exponent_field, normalized[75:53]} + 31'(increment);

    // flags
    assign overflow  = exponent_huge | (&rounded[30:23]);
    assign inexact   = round_bit | sticky;
    assign underflow = ~normal & inexact;

    // result select
    always_comb begin
        if (special_nan) begin
            result = CANONICAL_NAN;
            flags  = {invalid, 4'b0000};
        end else if (special_inf) begin
            result = {inf_sign, INFINITY};
            flags  = 5'b00000;
        end else if (overflow) begin
            result = {sign, INFINITY};
            flags  = 5'b00101;
        end else begin
            result = {sign, rounded};
            flags  = {3'b000, underflow, inexact};
        end
    end

endmodule
