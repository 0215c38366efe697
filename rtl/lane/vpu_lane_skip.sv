// ============================================================================
// vpu_lane_skip.sv : skip stage and element scoreboard check of one unit
// ============================================================================

module vpu_lane_skip #(
    parameter bit EMPTY_TOKEN = 1'b0
) (
    input  logic                 clk,
    input  logic                 rst_n,

    // operation entries
    input  logic [1:0]           pending,
    output logic [1:0]           issue_clear,
    input  logic [1:0][5:0]      count,
    input  logic [1:0]           masked,
    input  logic [1:0][2:0]      mask_sel,
    input  logic [1:0][3:0]      dep_valid,
    input  logic [1:0][7:0]      dep_slot,
    input  logic [1:0][2:0]      source_used,

    // scoreboard and masks
    input  logic [7:0][31:0]     mask_regs,
    input  logic [3:0][31:0]     known,
    input  logic [3:0][5:0]      done,
    input  logic [3:0]           complete,

    // element to the fetch stage
    input  logic                 fetch_ready,
    output logic                 push_valid,
    output logic                 push_token,
    output logic                 push_entry,
    output logic [4:0]           push_element,
    output logic [5:0]           push_done_after,
    output logic                 push_last,
    output logic                 push_resolved,
    output logic [2:0]           push_waited,

    // operation without any element
    output logic                 finish_valid,
    output logic                 finish_entry
);

    // ========================================================================
    // State
    // ========================================================================

    logic        current;
    logic        fresh;
    logic        sent;
    logic [31:0] remaining;

    logic        cand_valid;
    logic        cand_token;
    logic        cand_entry;
    logic [4:0]  cand_element;
    logic        cand_last;
    logic [2:0]  blocked;

    // ========================================================================
    // Next active element of the current operation
    // ========================================================================

    logic        op_valid;
    logic [5:0]  op_count;
    logic [31:0] count_mask;
    logic [31:0] candidates;
    logic [31:0] mask_bits;
    logic [31:0] mask_known;
    logic [31:0] eligible;
    logic        unknown_left;
    logic        mask_chained;
    logic [1:0]  mask_producer;

    logic [3:0] current_dep_valid;
    logic [7:0] current_dep_slot;

    assign current_dep_valid = dep_valid[current];
    assign current_dep_slot  = dep_slot[current];

    assign op_valid      = pending[current];
    assign op_count      = count[current];
    assign mask_chained  = masked[current] & current_dep_valid[3];
    assign mask_producer = current_dep_slot[7:6];

    always_comb begin
        for (int i = 0; i < 32; i++)
            count_mask[i] = (6'(i) < op_count);
    end

    assign candidates   = fresh ? count_mask : remaining;
    assign mask_bits    = masked[current] ? mask_regs[mask_sel[current]] : {32{1'b1}};
    assign mask_known   = mask_chained ? known[mask_producer] : {32{1'b1}};
    assign eligible     = op_valid ? (candidates & mask_bits & mask_known) : '0;
    assign unknown_left = |(candidates & ~mask_known);

    // prefix OR, then the lowest set bit
    logic [31:0] prefix [6];
    logic [31:0] first_onehot;
    logic [31:0] after_first;
    logic [4:0]  first_index;
    logic        any_found;
    logic        more_found;

    assign prefix[0] = eligible;
    for (genvar level = 0; level < 5; level++) begin : g_prefix
        assign prefix[level+1] = prefix[level] | (prefix[level] << (1 << level));
    end

    assign after_first  = {prefix[5][30:0], 1'b0};
    assign first_onehot = eligible & ~after_first;
    assign any_found    = prefix[5][31];
    assign more_found   = |(eligible & after_first);

    always_comb begin
        for (int b = 0; b < 5; b++) begin
            first_index[b] = 1'b0;
            for (int i = 0; i < 32; i++)
                if (((i >> b) & 1) == 1)
                    first_index[b] = first_index[b] | first_onehot[i];
        end
    end

    // ========================================================================
    // Element scoreboard check
    // ========================================================================

    logic [2:0] source_pass;
    logic       check_pass;
    logic       cand_leave;
    logic       cand_free;
    logic       cand_current;

    logic [3:0] cand_dep_valid;
    logic [7:0] cand_dep_slot;
    logic [2:0] cand_source_used;

    assign cand_dep_valid   = dep_valid[cand_entry];
    assign cand_dep_slot    = dep_slot[cand_entry];
    assign cand_source_used = source_used[cand_entry];

    for (genvar k = 0; k < 3; k++) begin : g_check
        logic [1:0] producer;

        assign producer       = cand_dep_slot[2*k +: 2];
        assign source_pass[k] = ~(cand_source_used[k] & cand_dep_valid[k])
                              | ({1'b0, cand_element} < done[producer])
                              | complete[producer];
    end

    assign check_pass   = cand_token | (&source_pass);
    assign cand_leave   = cand_valid & check_pass & fetch_ready;
    assign cand_free    = ~cand_valid | cand_leave;
    assign cand_current = cand_valid & ~cand_token & ~cand_last;

    // ========================================================================
    // Candidate register and operation switch
    // ========================================================================

    logic finish_now;
    logic load_element;
    logic last_at_load;
    logic close_leaving;
    logic close_idle;
    logic load_token;
    logic switch_op;

    assign finish_now    = op_valid & ~any_found & ~unknown_left;
    assign load_element  = cand_free & any_found;
    assign last_at_load  = ~more_found & ~unknown_left;
    assign close_leaving = cand_current & cand_leave & finish_now;
    assign close_idle    = cand_free & ~cand_current & finish_now;
    assign load_token    = close_idle & (sent | EMPTY_TOKEN);
    assign switch_op     = (load_element & last_at_load) | close_leaving | close_idle;

    // An operation without an element finishes here, a cycle after it is
    // found empty.
    always_ff @(posedge clk) begin
        if (!rst_n)
            finish_valid <= 1'b0;
        else
            finish_valid <= close_idle & ~sent & ~EMPTY_TOKEN;
    end

    always_ff @(posedge clk) begin
        finish_entry <= current;
    end

    assign issue_clear[0] = switch_op & ~current;
    assign issue_clear[1] = switch_op &  current;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            current    <= 1'b0;
            fresh      <= 1'b1;
            sent       <= 1'b0;
            cand_valid <= 1'b0;
            blocked    <= 3'b000;
        end else begin
            if (switch_op) begin
                current <= ~current;
                fresh   <= 1'b1;
                sent    <= 1'b0;
            end else if (load_element) begin
                fresh   <= 1'b0;
                sent    <= 1'b1;
            end

            if (cand_free)
                cand_valid <= load_element | load_token;

            blocked <= {3{cand_valid & ~cand_token & ~cand_leave}} & ~source_pass;
        end
    end

    always_ff @(posedge clk) begin
        if (load_element & ~last_at_load)
            remaining <= eligible & after_first | (candidates & ~mask_known);
    end

    always_ff @(posedge clk) begin
        if (cand_free) begin
            cand_token   <= ~load_element;
            cand_entry   <= current;
            cand_element <= load_element ? first_index : 5'd0;
            cand_last    <= ~load_element | last_at_load;
        end
    end

    // ========================================================================
    // Element to the fetch stage
    // ========================================================================

    assign push_valid    = cand_leave;
    assign push_token    = cand_token;
    assign push_entry    = cand_entry;
    assign push_element  = cand_element;
    assign push_waited   = blocked;

    always_comb begin
        if (!cand_current) begin
            push_done_after = count[cand_entry];
            push_last       = 1'b1;
            push_resolved   = 1'b1;
        end else begin
            push_last     = finish_now;
            push_resolved = any_found | ~unknown_left;
            if (any_found)
                push_done_after = {1'b0, first_index};
            else if (unknown_left)
                push_done_after = {1'b0, cand_element} + 6'd1;
            else
                push_done_after = op_count;
        end
    end

endmodule
