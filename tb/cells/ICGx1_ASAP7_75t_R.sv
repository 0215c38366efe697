// ============================================================================
// ICGx1_ASAP7_75t_R.sv : behavioural model of the kit's clock gate
// ============================================================================

// Used by the project's own simulations only. The sign-off tool brings its
// own model of the kit cell.
module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
