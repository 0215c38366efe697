// ============================================================================
// vpu_lane_masks.sv : eight 32-bit mask registers
// ============================================================================

module vpu_lane_masks (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             write,
    input  logic [2:0]       write_reg,
    input  logic [4:0]       write_element,
    input  logic             write_bit,
    output logic [7:0][31:0] mask_regs
);

    for (genvar m = 0; m < 8; m++) begin : g_mask
        logic        gated_clk;
        logic [31:0] value;

        vpu_clock_gate u_gate (
            .clk       (clk),
            .enable    (write && (write_reg == 3'(m))),
            .scan_en   (scan_en),
            .gated_clk (gated_clk)
        );

        for (genvar i = 0; i < 32; i++) begin : g_bit
            always_ff @(posedge gated_clk) begin
                if (write_element == 5'(i))
                    value[i] <= write_bit;
            end
        end

        assign mask_regs[m] = value;
    end

endmodule
