// ============================================================================
// vpu_lane_optable.sv : active and queued operation of one unit
// ============================================================================

module vpu_lane_optable (
    input  logic                 clk,
    input  logic                 rst_n,

    // issue capture
    input  logic                 capture,
    input  logic                 capture_any,
    input  logic [1:0]           iss_slot,
    input  logic [7:0]           iss_op,
    input  logic [8:0]           iss_control,
    input  logic [4:0]           iss_vd,
    input  logic [4:0]           iss_vs1,
    input  logic [4:0]           iss_vs2,
    input  logic [4:0]           iss_vs3,
    input  logic                 iss_masked,
    input  logic [2:0]           iss_mask_sel,
    input  logic [5:0]           iss_count,
    input  logic [5:0]           iss_beats,
    input  logic [31:0]          iss_scalar,
    input  logic [3:0]           iss_dep_valid,
    input  logic [7:0]           iss_dep_slot,

    // issue progress
    input  logic [1:0]           issue_clear,
    output logic [1:0]           pending,

    // entries
    output logic [1:0][1:0]      slot,
    output logic [1:0][7:0]      op,
    output logic [1:0][8:0]      control,
    output logic [1:0][4:0]      vd,
    output logic [1:0][4:0]      vs1,
    output logic [1:0][4:0]      vs2,
    output logic [1:0][4:0]      vs3,
    output logic [1:0]           masked,
    output logic [1:0][2:0]      mask_sel,
    output logic [1:0][5:0]      count,
    output logic [1:0][5:0]      beats,
    output logic [1:0][31:0]     scalar,
    output logic [1:0][3:0]      dep_valid,
    output logic [1:0][7:0]      dep_slot
);

    logic       write_pointer;
    logic [1:0] write_entry;

    assign write_entry[0] = capture & ~write_pointer;
    assign write_entry[1] = capture &  write_pointer;

    // capture pointer and issue state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            pending       <= 2'b00;
        end else begin
            if (capture)
                write_pointer <= ~write_pointer;
            pending <= (pending & ~issue_clear) | write_entry;
        end
    end

    // operation fields
    for (genvar i = 0; i < 2; i++) begin : g_entry
        always_ff @(posedge clk) begin
            if (write_entry[i]) begin
                slot[i]     <= iss_slot;
                op[i]       <= iss_op;
                control[i]  <= iss_control;
                vd[i]       <= iss_vd;
                vs1[i]      <= iss_vs1;
                vs2[i]      <= iss_vs2;
                vs3[i]      <= iss_vs3;
                masked[i]   <= iss_masked;
                mask_sel[i] <= iss_mask_sel;
                count[i]    <= iss_count;
                beats[i]    <= iss_beats;
                scalar[i]   <= iss_scalar;
                dep_slot[i] <= iss_dep_slot;
            end
        end

        // The top reissues a slot only after its operation completed, so a
        // tag naming the captured slot is stale and is dropped.
        for (genvar k = 0; k < 4; k++) begin : g_tag
            always_ff @(posedge clk) begin
                if (!rst_n)
                    dep_valid[i][k] <= 1'b0;
                else if (write_entry[i])
                    dep_valid[i][k] <= iss_dep_valid[k];
                else if (capture_any && (dep_slot[i][2*k +: 2] == iss_slot))
                    dep_valid[i][k] <= 1'b0;
            end
        end
    end

endmodule
