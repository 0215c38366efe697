// ============================================================================
// vpu_fma_normalize.sv : leading-zero count and normalizing left shift
// ============================================================================

module vpu_fma_normalize (
    input  logic [76:0] magnitude,
    input  logic [76:0] limit,
    output logic [76:0] normalized,
    output logic [6:0]  shift,
    output logic        zero
);

    logic [127:0] search;
    logic [76:0]  stage [8];

    // The limit bit caps the count where the result exponent reaches the
    // subnormal range. It takes part in the count only, not in the shift.
    assign search = {magnitude | limit, 51'd0};

    vpu_fma_lzc #(.LEVELS(7)) u_lzc (
        .value (search),
        .count (shift)
    );

    // Shift stages run from the largest step down, because the count's high
    // bits settle first.
    assign stage[7] = magnitude;

    for (genvar j = 6; j >= 0; j--) begin : g_stage
        assign stage[j] = shift[j] ? (stage[j+1] << (1 << j)) : stage[j+1];
    end

    assign normalized = stage[0];
    assign zero       = ~|magnitude;

endmodule
