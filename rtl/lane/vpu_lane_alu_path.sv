// ============================================================================
// vpu_lane_alu_path.sv : ALU operand staging, execute and write
// ============================================================================

module vpu_lane_alu_path (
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
    input  logic [1:0][7:0]      op,
    input  logic [1:0][8:0]      control,
    input  logic [1:0][4:0]      vd,
    input  logic [1:0][4:0]      vs1,
    input  logic [1:0][4:0]      vs2,
    input  logic [1:0][31:0]     scalar,

    // read buffers and masks
    input  logic [1:0][63:0]     buffer,
    input  logic [7:0][31:0]     mask_regs,

    // done count of vector results and of mask results
    output logic                 done_valid,
    output logic [1:0]           done_slot,
    output logic [5:0]           done_value,
    output logic                 mask_done_valid,
    output logic [1:0]           mask_done_slot,
    output logic [5:0]           mask_done_value,

    // vector write
    output logic                 write_valid,
    output logic [2:0]           write_bank,
    output logic [5:0]           write_address,
    output logic                 write_high,
    output logic [31:0]          write_data,

    // mask write
    output logic                 mask_write,
    output logic [2:0]           mask_write_reg,
    output logic [4:0]           mask_write_element,
    output logic                 mask_write_bit,

    // flags
    output logic                 flags_valid,
    output logic [1:0]           flags_slot,
    output logic [4:0]           flags
);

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
    logic [31:0] half_a;
    logic [31:0] half_b;
    logic [31:0] stage_b;
    logic        stage_mask_a;
    logic        stage_mask_b;
    logic [4:0]  stage_vs1;
    logic [4:0]  stage_vs2;

    logic [8:0]  stage_control;
    logic [31:0] stage_mask_reg_a;
    logic [31:0] stage_mask_reg_b;

    assign stage_control    = control[stage_entry];
    assign stage_mask_reg_a = mask_regs[stage_vs1[2:0]];
    assign stage_mask_reg_b = mask_regs[stage_vs2[2:0]];

    assign stage_vs1    = vs1[stage_entry];
    assign stage_vs2    = vs2[stage_entry];
    assign half_a       = stage_element[0] ? buffer[0][63:32] : buffer[0][31:0];
    assign half_b       = stage_element[0] ? buffer[1][63:32] : buffer[1][31:0];
    assign stage_b      = stage_control[5] ? scalar[stage_entry] : half_b;
    assign stage_mask_a = stage_mask_reg_a[stage_element];
    assign stage_mask_b = stage_mask_reg_b[stage_element];

    // ========================================================================
    // Execute
    // ========================================================================

    logic        execute_valid;
    logic        execute_token;
    logic [4:0]  execute_element;
    logic [5:0]  execute_done_after;
    logic [31:0] execute_a;
    logic [31:0] execute_b;
    logic        execute_mask_a;
    logic        execute_mask_b;
    logic [7:0]  execute_op;
    logic [8:0]  execute_control;
    logic [4:0]  execute_vd;
    logic [1:0]  execute_slot;

    always_ff @(posedge clk) begin
        if (!rst_n)
            execute_valid <= 1'b0;
        else
            execute_valid <= stage_valid;
    end

    always_ff @(posedge clk) begin
        execute_token      <= stage_token;
        execute_element    <= stage_element;
        execute_done_after <= stage_done_after;
        execute_a          <= half_a;
        execute_b          <= stage_b;
        execute_mask_a     <= stage_mask_a;
        execute_mask_b     <= stage_mask_b;
        execute_op         <= op[stage_entry];
        execute_control    <= stage_control;
        execute_vd         <= vd[stage_entry];
        execute_slot       <= slot[stage_entry];
    end

    logic [31:0] alu_result;
    logic        alu_mask;
    logic        alu_invalid;
    logic        execute_element_valid;

    assign execute_element_valid = execute_valid & ~execute_token;

    vpu_alu u_alu (
        .operation   (execute_op),
        .operand_a   (execute_a),
        .operand_b   (execute_b),
        .mask_a      (execute_mask_a),
        .mask_b      (execute_mask_b),
        .result      (alu_result),
        .mask_result (alu_mask),
        .invalid     (alu_invalid)
    );

    // A vector result raises the done count one cycle before it reaches its
    // bank. A mask result raises it at the edge that writes the mask bit.
    assign done_valid = execute_valid & ~execute_control[7];
    assign done_slot  = execute_slot;
    assign done_value = execute_done_after;

    assign write_valid   = execute_element_valid & execute_control[6];
    assign write_bank    = execute_vd[2:0];
    assign write_address = {execute_vd[4:3], execute_element[4:1]};
    assign write_high    = execute_element[0];


    // ========================================================================
    // Write stage
    // ========================================================================

    logic       result_invalid;
    logic [1:0] result_slot;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flags_valid     <= 1'b0;
            mask_write      <= 1'b0;
            mask_done_valid <= 1'b0;
        end else begin
            flags_valid     <= execute_element_valid;
            mask_write      <= execute_element_valid & execute_control[7];
            mask_done_valid <= execute_valid & execute_control[7];
        end
    end

    always_ff @(posedge clk) begin
        write_data         <= alu_result;
        result_invalid     <= alu_invalid;
        result_slot        <= execute_slot;
        mask_write_reg     <= execute_vd[2:0];
        mask_write_element <= execute_element;
        mask_write_bit     <= alu_mask;
        mask_done_value    <= execute_done_after;
    end

    assign mask_done_slot = result_slot;

    assign flags_slot = result_slot;
    assign flags      = {result_invalid, 4'b0000};

endmodule
