// ============================================================================
// vpu_fma.sv : FP32 fused multiply-add pipeline
// ============================================================================

module vpu_fma (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [31:0] in_a,
    input  logic [31:0] in_b,
    input  logic [31:0] in_c,
    input  logic        in_neg_product,
    input  logic        in_neg_addend,
    output logic        out_valid,
    output logic [31:0] out_result,
    output logic [4:0]  out_flags
);

    // ========================================================================
    // Valid pipe
    // ========================================================================
    logic [5:1] valid_pipe;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[4:1], in_valid};
        end
    end

    assign out_valid = valid_pipe[5];

    // ========================================================================
    // E1 : operand decode, exponents, partial products
    // ========================================================================
    logic        sign_a;
    logic        sign_b;
    logic        sign_c;
    logic [7:0]  field_a;
    logic [7:0]  field_b;
    logic [7:0]  field_c;
    logic [7:0]  exponent_a;
    logic [7:0]  exponent_b;
    logic [7:0]  exponent_c;
    logic [23:0] mantissa_a;
    logic [23:0] mantissa_b;
    logic [23:0] mantissa_c;

    assign sign_a  = in_a[31];
    assign sign_b  = in_b[31];
    assign sign_c  = in_c[31];
    assign field_a = in_a[30:23];
    assign field_b = in_b[30:23];
    assign field_c = in_c[30:23];

    // subnormals take exponent 1 with a clear hidden bit
    assign exponent_a = {field_a[7:1], field_a[0] | ~|field_a};
    assign exponent_b = {field_b[7:1], field_b[0] | ~|field_b};
    assign exponent_c = {field_c[7:1], field_c[0] | ~|field_c};
    assign mantissa_a = {|field_a, in_a[22:0]};
    assign mantissa_b = {|field_b, in_b[22:0]};
    assign mantissa_c = {|field_c, in_c[22:0]};

    // operand classes
    logic zero_a;
    logic zero_b;
    logic zero_c;
    logic inf_a;
    logic inf_b;
    logic inf_c;
    logic nan_a;
    logic nan_b;
    logic nan_c;
    logic signaling;

    assign zero_a    = ~|in_a[30:0];
    assign zero_b    = ~|in_b[30:0];
    assign zero_c    = ~|in_c[30:0];
    assign inf_a     = (&field_a) & ~|in_a[22:0];
    assign inf_b     = (&field_b) & ~|in_b[22:0];
    assign inf_c     = (&field_c) & ~|in_c[22:0];
    assign nan_a     = (&field_a) & |in_a[22:0];
    assign nan_b     = (&field_b) & |in_b[22:0];
    assign nan_c     = (&field_c) & |in_c[22:0];
    assign signaling = (nan_a & ~in_a[22]) | (nan_b & ~in_b[22]) | (nan_c & ~in_c[22]);

    // signs
    logic sign_product;
    logic sign_addend;
    logic subtract;

    assign sign_product = sign_a ^ sign_b ^ in_neg_product;
    assign sign_addend  = sign_c ^ in_neg_addend;
    assign subtract     = sign_product ^ sign_addend;

    // special results
    logic invalid_product;
    logic inf_product;
    logic invalid_sum;
    logic special_nan;
    logic special_inf;
    logic inf_sign;
    logic invalid;

    assign invalid_product = (inf_a & zero_b) | (zero_a & inf_b);
    assign inf_product     = (inf_a | inf_b) & ~nan_a & ~nan_b & ~invalid_product;
    assign invalid_sum     = inf_product & inf_c & subtract;
    assign special_nan     = nan_a | nan_b | nan_c | invalid_product | invalid_sum;
    assign special_inf     = ~special_nan & (inf_product | inf_c);
    assign inf_sign        = inf_product ? sign_product : sign_addend;
    assign invalid         = signaling | invalid_product | invalid_sum;

    // ------------------------------------------------------------------------
    // Exponent difference and addend placement
    // ------------------------------------------------------------------------
    // The sum is formed in a 77-bit window with the product 8ab in bits 50:3
    // and sticky bits in bit 0. The addend starts in bits 76:53 and moves
    // right by ea + eb - ec - 100. A negative shift or a zero product keeps
    // the addend there and reduces the product to a sticky bit (far).
    // base_exponent is the biased exponent of window bit 76.
    logic        product_zero;
    logic [9:0]  product_exponent;
    logic [9:0]  difference;
    logic        far;
    logic [6:0]  align_amount;
    logic [8:0]  base_exponent;
    logic [4:0]  trailing_zeros;
    logic [6:0]  sticky_threshold;

    assign product_zero     = zero_a | zero_b;
    assign product_exponent = {2'b00, exponent_a} + {2'b00, exponent_b} - 10'd100;
    assign difference       = product_exponent - {2'b00, exponent_c};
    assign far              = difference[9] | product_zero;
    assign align_amount     = far ? 7'd0 : ((|difference[8:7]) ? 7'd127 : difference[6:0]);
    assign base_exponent    = far ? {1'b0, exponent_c} : product_exponent[8:0];

    // addend trailing zeros
    always_comb begin
        trailing_zeros = 5'd0;
        for (int i = 23; i >= 0; i--) begin
            if (mantissa_c[i]) begin
                trailing_zeros = 5'(i);
            end
        end
    end

    // Addend bit i drops below the window when the shift reaches 53 + i.
    assign sticky_threshold = 7'd53 + {2'b00, trailing_zeros};

    // partial products
    logic [49:0] row0;
    logic [49:0] row1;
    logic [49:0] row2;
    logic [49:0] row3;

    vpu_fma_booth u_booth (
        .multiplicand (mantissa_a),
        .multiplier   (mantissa_b),
        .out_row0     (row0),
        .out_row1     (row1),
        .out_row2     (row2),
        .out_row3     (row3)
    );

    // E1 registers
    logic [49:0] e1_row0;
    logic [49:0] e1_row1;
    logic [49:0] e1_row2;
    logic [49:0] e1_row3;
    logic [23:0] e1_mantissa_c;
    logic        e1_addend_nonzero;
    logic [6:0]  e1_align_amount;
    logic [6:0]  e1_sticky_threshold;
    logic        e1_far;
    logic        e1_product_sticky;
    logic [8:0]  e1_base_exponent;
    logic        e1_subtract;
    logic        e1_sign_product;
    logic        e1_special_nan;
    logic        e1_special_inf;
    logic        e1_inf_sign;
    logic        e1_invalid;

    always_ff @(posedge clk) begin
        e1_row0             <= row0;
        e1_row1             <= row1;
        e1_row2             <= row2;
        e1_row3             <= row3;
        e1_mantissa_c       <= mantissa_c;
        e1_addend_nonzero   <= ~zero_c;
        e1_align_amount     <= align_amount;
        e1_sticky_threshold <= sticky_threshold;
        e1_far              <= far;
        e1_product_sticky   <= ~product_zero;
        e1_base_exponent    <= base_exponent;
        e1_subtract         <= subtract;
        e1_sign_product     <= sign_product;
        e1_special_nan      <= special_nan;
        e1_special_inf      <= special_inf;
        e1_inf_sign         <= inf_sign;
        e1_invalid          <= invalid;
    end

    // ========================================================================
    // E2 : product carry-save pair, addend alignment, merge
    // ========================================================================
    logic [49:0] row_sum;
    logic [49:0] row_carry;
    logic [49:0] tree_sum;
    logic [49:0] tree_carry;

    vpu_fma_csa #(.WIDTH(50)) u_csa5 (
        .in_x      (e1_row0),
        .in_y      (e1_row1),
        .in_z      (e1_row2),
        .out_sum   (row_sum),
        .out_carry (row_carry)
    );

    vpu_fma_csa #(.WIDTH(50)) u_csa6 (
        .in_x      (row_sum),
        .in_y      (row_carry),
        .in_z      (e1_row3),
        .out_sum   (tree_sum),
        .out_carry (tree_carry)
    );

    // The pair sums to product + 2^49, so exactly one of its bits 49 is set
    // unless bits 48:0 carry into bit 49. In that case the ones above the
    // product cancel that carry modulo 2^78.
    logic        product_wrap;
    logic [77:0] product_x;
    logic [77:0] product_y;

    assign product_wrap = ~(tree_sum[49] | tree_carry[49]);
    assign product_x    = e1_far ? {77'd0, e1_product_sticky} : {{26{product_wrap}}, tree_sum[48:0], 3'b000};
    assign product_y    = e1_far ? 78'd0 : {26'd0, tree_carry[48:0], 3'b000};

    // addend alignment
    logic [76:0] addend_aligned;
    logic [77:0] addend_term;

    vpu_fma_align u_align (
        .mantissa         (e1_mantissa_c),
        .amount           (e1_align_amount),
        .sticky_threshold (e1_sticky_threshold),
        .nonzero          (e1_addend_nonzero),
        .aligned          (addend_aligned)
    );

    // A subtracted addend enters as its complement, one below its negation.
    assign addend_term = {1'b0, addend_aligned} ^ {78{e1_subtract}};

    // merge
    logic [77:0] merge_sum;
    logic [77:0] merge_carry;

    vpu_fma_csa #(.WIDTH(78)) u_csa_merge (
        .in_x      (product_x),
        .in_y      (product_y),
        .in_z      (addend_term),
        .out_sum   (merge_sum),
        .out_carry (merge_carry)
    );

    // E2 registers
    logic [77:0] e2_sum;
    logic [77:0] e2_carry;
    logic [8:0]  e2_base_exponent;
    logic        e2_subtract;
    logic        e2_sign_product;
    logic        e2_special_nan;
    logic        e2_special_inf;
    logic        e2_inf_sign;
    logic        e2_invalid;

    always_ff @(posedge clk) begin
        e2_sum           <= merge_sum;
        e2_carry         <= merge_carry;
        e2_base_exponent <= e1_base_exponent;
        e2_subtract      <= e1_subtract;
        e2_sign_product  <= e1_sign_product;
        e2_special_nan   <= e1_special_nan;
        e2_special_inf   <= e1_special_inf;
        e2_inf_sign      <= e1_inf_sign;
        e2_invalid       <= e1_invalid;
    end

    // ========================================================================
    // E3 : wide add, exponent limit
    // ========================================================================
    logic [76:0] magnitude;
    logic        negative;

    vpu_fma_adder u_adder (
        .in_x      (e2_sum),
        .in_y      (e2_carry),
        .subtract  (e2_subtract),
        .magnitude (magnitude),
        .negative  (negative)
    );

    // Bit 77 - base marks the largest left shift that keeps the result
    // exponent at 1 or above. With a larger base no bit is set.
    logic [76:0] shift_limit;

    for (genvar j = 0; j < 77; j++) begin : g_limit
        assign shift_limit[j] = (e2_base_exponent == 9'(77 - j));
    end

    // E3 registers
    logic [76:0] e3_magnitude;
    logic [76:0] e3_shift_limit;
    logic [8:0]  e3_base_exponent;
    logic        e3_subtract;
    logic        e3_sign_product;
    logic        e3_sign;
    logic        e3_special_nan;
    logic        e3_special_inf;
    logic        e3_inf_sign;
    logic        e3_invalid;

    always_ff @(posedge clk) begin
        e3_magnitude     <= magnitude;
        e3_shift_limit   <= shift_limit;
        e3_base_exponent <= e2_base_exponent;
        e3_subtract      <= e2_subtract;
        e3_sign_product  <= e2_sign_product;
        e3_sign          <= e2_sign_product ^ negative;
        e3_special_nan   <= e2_special_nan;
        e3_special_inf   <= e2_special_inf;
        e3_inf_sign      <= e2_inf_sign;
        e3_invalid       <= e2_invalid;
    end

    // ========================================================================
    // E4 : normalization
    // ========================================================================
    logic [76:0] normalized;
    logic [6:0]  shift;
    logic        exact_zero;
    logic        result_sign;

    vpu_fma_normalize u_normalize (
        .magnitude  (e3_magnitude),
        .limit      (e3_shift_limit),
        .normalized (normalized),
        .shift      (shift),
        .zero       (exact_zero)
    );

    // An exact zero sum is +0, except that two zeros of the same sign keep it.
    assign result_sign = exact_zero ? (e3_sign_product & ~e3_subtract) : e3_sign;

    // E4 registers
    logic [76:0] e4_normalized;
    logic [6:0]  e4_shift;
    logic [8:0]  e4_base_exponent;
    logic        e4_sign;
    logic        e4_special_nan;
    logic        e4_special_inf;
    logic        e4_inf_sign;
    logic        e4_invalid;

    always_ff @(posedge clk) begin
        e4_normalized    <= normalized;
        e4_shift         <= shift;
        e4_base_exponent <= e3_base_exponent;
        e4_sign          <= result_sign;
        e4_special_nan   <= e3_special_nan;
        e4_special_inf   <= e3_special_inf;
        e4_inf_sign      <= e3_inf_sign;
        e4_invalid       <= e3_invalid;
    end

    // ========================================================================
    // E5 : rounding and special results
    // ========================================================================
    logic [31:0] result;
    logic [4:0]  flags;

    vpu_fma_round u_round (
        .normalized    (e4_normalized),
        .shift         (e4_shift),
        .base_exponent (e4_base_exponent),
        .sign          (e4_sign),
        .special_nan   (e4_special_nan),
        .special_inf   (e4_special_inf),
        .inf_sign      (e4_inf_sign),
        .invalid       (e4_invalid),
        .result        (result),
        .flags         (flags)
    );

    always_ff @(posedge clk) begin
        out_result <= result;
        out_flags  <= flags;
    end

endmodule
