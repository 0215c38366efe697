// ============================================================================
// vpu_fma_align.sv : addend alignment shifter with sticky bit
// ============================================================================

module vpu_fma_align (
    input  logic [23:0] mantissa,
    input  logic [6:0]  amount,
    input  logic [6:0]  sticky_threshold,
    input  logic        nonzero,
    output logic [76:0] aligned
);

    logic [76:0] stage [8];
    logic        sticky;

    assign stage[0] = {mantissa, 53'd0};

    for (genvar j = 0; j < 7; j++) begin : g_stage
        assign stage[j+1] = amount[j] ? (stage[j] >> (1 << j)) : stage[j];
    end

    // The sticky bit comes from the trailing zero count of the mantissa
    // instead of an OR over the shifted-out bits, so it is ready in parallel
    // with the shifter.
    assign sticky  = nonzero & (amount >= sticky_threshold);
    assign aligned = {stage[7][76:1], sticky};

endmodule
