// ============================================================================
// vpu_lane_fma_path.sv : FMA operand staging, pipeline control and write
// ============================================================================

module vpu_lane_fma_path (
    input  logic                 clk,
    input  logic                 rst_n,

    // element leaving the fetch stage
    input  logic                 leave,
    input  logic                 leave_token,
    input  logic                 leave_entry,
    input  logic [4:0]           leave_element,
    input  logic [5:0]           leave_done_after,

    // operation entries
    input  logic [1:0][1:0]      slot,
    input  logic [1:0][8:0]      control,
    input  logic [1:0][4:0]      vd,
    input  logic [1:0][31:0]     scalar,

    // read buffers
    input  logic [2:0][63:0]     buffer,

    // done count
    output logic                 done_valid,
    output logic [1:0]           done_slot,
    output logic [5:0]           done_value,

    // write port
    output logic                 write_valid,
    output logic [2:0]           write_bank,
    output logic [5:0]           write_address,
    output logic                 write_high,
    output logic [31:0]          write_data,

    // flags
    output logic                 flags_valid,
    output logic [1:0]           flags_slot,
    output logic [4:0]           flags
);

    localparam logic [31:0] ONE           = 32'h3F80_0000;
    localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;
    localparam int          STAGES        = 6;

    // ========================================================================
    // Read and staging stages
    // ========================================================================

    logic       read_valid;
    logic       read_token;
    logic       read_entry;
    logic [4:0] read_element;
    logic [5:0] read_done_after;

    logic       stage_valid;
    logic       stage_token;
    logic       stage_entry;
    logic [4:0] stage_element;
    logic [5:0] stage_done_after;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid  <= 1'b0;
            stage_valid <= 1'b0;
        end else begin
            read_valid  <= leave;
            stage_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_token       <= leave_token;
        read_entry       <= leave_entry;
        read_element     <= leave_element;
        read_done_after  <= leave_done_after;
        stage_token      <= read_token;
        stage_entry      <= read_entry;
        stage_element    <= read_element;
        stage_done_after <= read_done_after;
    end

    // operand staging
    logic [8:0]  stage_control;
    logic [31:0] stage_scalar;
    logic [2:0][31:0] half;
    logic [31:0] operand_b;
    logic [31:0] operand_c;

    assign stage_control = control[stage_entry];
    assign stage_scalar  = scalar[stage_entry];

    for (genvar k = 0; k < 3; k++) begin : g_half
        assign half[k] = stage_element[0] ? buffer[k][63:32] : buffer[k][31:0];
    end

    always_comb begin
        case (stage_control[4:3])
            2'd0:    operand_b = half[1];
            2'd1:    operand_b = stage_scalar;
            default: operand_b = ONE;
        endcase
        case (stage_control[6:5])
            2'd0:    operand_c = half[2];
            2'd1:    operand_c = half[1];
            2'd2:    operand_c = NEGATIVE_ZERO;
            default: operand_c = stage_scalar;
        endcase
    end

    logic        fma_valid;
    logic [31:0] fma_a;
    logic [31:0] fma_b;
    logic [31:0] fma_c;
    logic        fma_neg_product;
    logic        fma_neg_addend;

    always_ff @(posedge clk) begin
        if (!rst_n)
            fma_valid <= 1'b0;
        else
            fma_valid <= stage_valid & ~stage_token;
    end

    always_ff @(posedge clk) begin
        fma_a           <= half[0];
        fma_b           <= operand_b;
        fma_c           <= operand_c;
        fma_neg_product <= stage_control[7];
        fma_neg_addend  <= stage_control[8];
    end

    // ========================================================================
    // Arithmetic
    // ========================================================================

    logic        result_valid;
    logic [31:0] result;
    logic [4:0]  result_flags;

    vpu_fma u_fma (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (fma_valid),
        .in_a           (fma_a),
        .in_b           (fma_b),
        .in_c           (fma_c),
        .in_neg_product (fma_neg_product),
        .in_neg_addend  (fma_neg_addend),
        .out_valid      (result_valid),
        .out_result     (result),
        .out_flags      (result_flags)
    );

    // ========================================================================
    // Element control beside the arithmetic
    // ========================================================================

    // Stage 0 holds the element whose operands are in the FMA input flops,
    // stage 5 the one whose result is in the FMA output flops.
    logic [STAGES-1:0]      pipe_valid;
    logic [STAGES-1:0]      pipe_token;
    logic [STAGES-1:0]      pipe_entry;
    logic [STAGES-1:0][4:0] pipe_element;
    logic [STAGES-1:0][5:0] pipe_done_after;

    always_ff @(posedge clk) begin
        if (!rst_n)
            pipe_valid <= '0;
        else
            pipe_valid <= {pipe_valid[STAGES-2:0], stage_valid};
    end

    always_ff @(posedge clk) begin
        pipe_token      <= {pipe_token[STAGES-2:0], stage_token};
        pipe_entry      <= {pipe_entry[STAGES-2:0], stage_entry};
        pipe_element    <= {pipe_element[STAGES-2:0], stage_element};
        pipe_done_after <= {pipe_done_after[STAGES-2:0], stage_done_after};
    end

    // The done count rises one cycle before the write edge. The write is
    // already committed then, and a read can only be sampled a cycle later.
    logic [4:0] last_vd;

    assign last_vd       = vd[pipe_entry[4]];
    assign done_valid    = pipe_valid[4];
    assign done_slot     = slot[pipe_entry[4]];
    assign done_value    = pipe_done_after[4];

    assign write_valid   = pipe_valid[4] & ~pipe_token[4];
    assign write_bank    = last_vd[2:0];
    assign write_address = {last_vd[4:3], pipe_element[4][4:1]};
    assign write_high    = pipe_element[4][0];
    assign write_data    = result;

    assign flags_valid = result_valid;
    assign flags_slot  = slot[pipe_entry[5]];
    assign flags       = result_flags;

endmodule
