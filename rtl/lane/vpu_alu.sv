// ============================================================================
// vpu_alu.sv : integer, logical, compare and mask datapath
// ============================================================================

module vpu_alu (
    input  logic [7:0]  operation,
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    input  logic        mask_a,
    input  logic        mask_b,
    output logic [31:0] result,
    output logic        mask_result,
    output logic        invalid
);

    // ========================================================================
    // Adder and integer compares
    // ========================================================================

    logic        subtract;
    logic [31:0] addend;
    logic [31:0] propagate;
    logic [31:0] generate_bit;
    logic [31:0] group_generate [6];
    logic [31:0] group_propagate [6];
    logic [32:0] carry;
    logic [31:0] sum;
    logic        less_unsigned;
    logic        less_signed;
    logic        equal;

    assign subtract     = (operation != 8'h20) && (operation != 8'h2A);
    assign addend       = operand_b ^ {32{subtract}};
    assign propagate    = operand_a ^ addend;
    assign generate_bit = operand_a & addend;

    // Kogge-Stone carry tree with the carry-in folded into bit 0
    assign group_generate[0]  = {generate_bit[31:1], generate_bit[0] | (propagate[0] & subtract)};
    assign group_propagate[0] = propagate;

    for (genvar level = 0; level < 5; level++) begin : g_tree
        localparam int SPAN = 1 << level;
        for (genvar i = 0; i < 32; i++) begin : g_bit
            if (i >= SPAN) begin : g_merge
                assign group_generate[level+1][i]  = group_generate[level][i]
                                                   | (group_propagate[level][i] & group_generate[level][i-SPAN]);
                assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-SPAN];
            end else begin : g_pass
                assign group_generate[level+1][i]  = group_generate[level][i];
                assign group_propagate[level+1][i] = group_propagate[level][i];
            end
        end
    end

    assign carry = {group_generate[5], subtract};
    assign sum   = propagate ^ carry[31:0];

    // carry[31] compares the low 31 bits, which is the FP magnitude compare
    assign less_unsigned = ~carry[32];
    assign less_signed   = (operand_a[31] != operand_b[31]) ? operand_a[31] : sum[31];
    assign equal         = (operand_a == operand_b);

    // ========================================================================
    // Shifter
    // ========================================================================

    logic [4:0]  shift;
    logic [31:0] shift_left;
    logic [31:0] shift_right;
    logic        fill;

    assign shift       = operand_b[4:0];
    assign fill        = (operation == 8'h27) & operand_a[31];
    assign shift_left  = operand_a << shift;
    assign shift_right = 32'($signed({fill, operand_a}) >>> shift);

    // ========================================================================
    // FP compares
    // ========================================================================

    logic a_nan;
    logic b_nan;
    logic a_signaling;
    logic b_signaling;
    logic both_zero;
    logic magnitude_less;
    logic float_equal;
    logic float_less;

    assign a_nan       = (&operand_a[30:23]) & (|operand_a[22:0]);
    assign b_nan       = (&operand_b[30:23]) & (|operand_b[22:0]);
    assign a_signaling = a_nan & ~operand_a[22];
    assign b_signaling = b_nan & ~operand_b[22];
    assign both_zero   = ~(|operand_a[30:0]) & ~(|operand_b[30:0]);

    assign magnitude_less = ~carry[31];

    assign float_equal = ~a_nan & ~b_nan & (equal | both_zero);

    always_comb begin
        if (a_nan | b_nan | both_zero)
            float_less = 1'b0;
        else
            case ({operand_a[31], operand_b[31]})
                2'b00:   float_less = magnitude_less;
                2'b01:   float_less = 1'b0;
                2'b10:   float_less = 1'b1;
                default: float_less = ~magnitude_less & ~equal;
            endcase
    end

    // ========================================================================
    // Result select
    // ========================================================================

    always_comb begin
        case (operation)
            8'h20, 8'h21, 8'h2A: result = sum;
            8'h22:               result = operand_a & operand_b;
            8'h23:               result = operand_a | operand_b;
            8'h24:               result = operand_a ^ operand_b;
            8'h25:               result = shift_left;
            8'h26, 8'h27:        result = shift_right;
            8'h28:               result = less_signed ? operand_a : operand_b;
            8'h29:               result = less_signed ? operand_b : operand_a;
            8'h2B:               result = operand_b;
            default:             result = operand_a;
        endcase
    end

    always_comb begin
        case (operation)
            8'h30:        mask_result = equal;
            8'h31:        mask_result = ~equal;
            8'h32:        mask_result = less_signed;
            8'h33:        mask_result = less_unsigned;
            8'h34:        mask_result = float_equal;
            8'h35, 8'h37: mask_result = float_less;
            8'h36:        mask_result = float_less | float_equal;
            8'h38:        mask_result = mask_a & mask_b;
            8'h39:        mask_result = mask_a | mask_b;
            8'h3A:        mask_result = mask_a ^ mask_b;
            8'h3B:        mask_result = mask_a & ~mask_b;
            default:      mask_result = ~mask_a;
        endcase
    end

    // signaling NaN for equality, any NaN for ordered compares
    always_comb begin
        case (operation)
            8'h34:               invalid = a_signaling | b_signaling;
            8'h35, 8'h36, 8'h37: invalid = a_nan | b_nan;
            default:             invalid = 1'b0;
        endcase
    end

endmodule
