// ============================================================================
// vpu_op_decode.sv : operation word decode and legality check
// ============================================================================

module vpu_op_decode #(
    parameter int LANES = 8
) (
    input  logic [95:0] op_word,
    output logic        illegal,
    output logic [1:0]  unit,
    output logic        read_vs1,
    output logic        read_vs2,
    output logic        read_vs3,
    output logic        read_ms1,
    output logic        read_ms2,
    output logic        write_vd,
    output logic        write_md,
    output logic [5:0]  quotient,
    output logic [2:0]  remainder
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int          MAX_VL     = 32 * LANES;
    localparam int          DIV_SHIFT  = 12;
    localparam int          DIV_FACTOR = ((1 << DIV_SHIFT) + LANES - 1) / LANES;

    localparam logic [1:0]  UNIT_FMA   = 2'd0;
    localparam logic [1:0]  UNIT_ALU   = 2'd1;
    localparam logic [1:0]  UNIT_LOAD  = 2'd2;
    localparam logic [1:0]  UNIT_STORE = 2'd3;

    // ------------------------------------------------------------------------
    // Fields
    // ------------------------------------------------------------------------

    logic [7:0]  opcode;
    logic [4:0]  vd;
    logic [4:0]  vs1;
    logic [4:0]  vs2;
    logic [8:0]  vl;
    logic [22:0] reserved;

    assign opcode   = op_word[7:0];
    assign vd       = op_word[12:8];
    assign vs1      = op_word[17:13];
    assign vs2      = op_word[22:18];
    assign vl       = op_word[40:32];
    assign reserved = op_word[63:41];

    // ------------------------------------------------------------------------
    // Opcode classes
    // ------------------------------------------------------------------------

    logic is_fma;
    logic is_alu;
    logic is_compare;
    logic is_mask_op;
    logic is_load;
    logic is_store;
    logic known;

    assign is_fma     = (opcode >= 8'h10) && (opcode <= 8'h19);
    assign is_alu     = (opcode >= 8'h20) && (opcode <= 8'h2C);
    assign is_compare = (opcode >= 8'h30) && (opcode <= 8'h37);
    assign is_mask_op = (opcode >= 8'h38) && (opcode <= 8'h3C);
    assign is_load    = (opcode == 8'h40);
    assign is_store   = (opcode == 8'h48);
    assign known      = is_fma | is_alu | is_compare | is_mask_op | is_load | is_store;

    // ------------------------------------------------------------------------
    // Register use
    // ------------------------------------------------------------------------

    logic fma_reads_vs2;
    logic fma_reads_vs3;

    assign fma_reads_vs2 = (opcode <= 8'h13) || (opcode == 8'h15) || (opcode == 8'h17) || (opcode == 8'h18);
    assign fma_reads_vs3 = (opcode <= 8'h14);

    assign read_vs1 = is_fma | (is_alu & (opcode != 8'h2B)) | is_compare;
    assign read_vs2 = (is_fma & fma_reads_vs2) | (is_alu & (opcode <= 8'h29)) | (is_compare & (opcode != 8'h37));
    assign read_vs3 = (is_fma & fma_reads_vs3) | is_store;
    assign read_ms1 = is_mask_op;
    assign read_ms2 = is_mask_op & (opcode != 8'h3C);
    assign write_vd = is_fma | is_alu | is_load;
    assign write_md = is_compare | is_mask_op;

    always_comb begin
        unit = UNIT_ALU;
        if (is_fma)
            unit = UNIT_FMA;
        if (is_load)
            unit = UNIT_LOAD;
        if (is_store)
            unit = UNIT_STORE;
    end

    // ------------------------------------------------------------------------
    // Legality
    // ------------------------------------------------------------------------

    logic bad_length;
    logic bad_mask_fields;

    assign bad_length      = (vl > 9'(MAX_VL));
    assign bad_mask_fields = (write_md & (vd[4:3] != 2'b00))
                           | (read_ms1 & (vs1[4:3] != 2'b00))
                           | (read_ms2 & (vs2[4:3] != 2'b00));
    assign illegal         = ~known | bad_length | (reserved != '0) | bad_mask_fields;

    // ------------------------------------------------------------------------
    // Element split
    // ------------------------------------------------------------------------

    // The reciprocal product is exact for every vl below 512 and every
    // lane count from 6 to 8.
    logic [20:0] scaled;
    logic [8:0]  whole;
    logic [8:0]  split_back;

    assign scaled     = 21'(vl) * 21'(DIV_FACTOR);
    assign whole      = scaled[DIV_SHIFT +: 9];
    assign split_back = 9'(whole * 9'(LANES));
    assign quotient   = whole[5:0];
    assign remainder  = 3'(vl - split_back);

endmodule
