// ============================================================================
// vpu_issue.sv : issue grant, hazard check and lane issue register
// ============================================================================

module vpu_issue #(
    parameter int LANES = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic                  head_valid,
    input  logic [7:0]            head_opcode,
    input  logic [4:0]            head_vd,
    input  logic [4:0]            head_vs1,
    input  logic [4:0]            head_vs2,
    input  logic [4:0]            head_vs3,
    input  logic [2:0]            head_vm,
    input  logic                  head_masked,
    input  logic [31:0]           head_scalar,
    input  logic                  head_illegal,
    input  logic [1:0]            head_unit,
    input  logic                  head_read_vs1,
    input  logic                  head_read_vs2,
    input  logic                  head_read_vs3,
    input  logic                  head_read_ms1,
    input  logic                  head_read_ms2,
    input  logic                  head_write_vd,
    input  logic                  head_write_md,
    input  logic [5:0]            head_quotient,
    input  logic [2:0]            head_remainder,
    input  logic [5:0]            head_beats,
    output logic                  grant,

    input  logic [3:0]            slot_busy,
    input  logic [3:0]            slot_complete,
    input  logic [3:0]            slot_illegal,
    input  logic [3:0][1:0]       slot_unit,
    input  logic [3:0]            slot_phase,
    input  logic [1:0]            alloc_slot,
    input  logic [1:0]            oldest_slot,
    output logic [LANES-1:0][5:0] lane_count,

    output logic                  iss_valid,
    output logic [1:0]            iss_slot,
    output logic                  iss_phase,
    output logic [1:0]            iss_unit,
    output logic [7:0]            iss_op,
    output logic [4:0]            iss_vd,
    output logic [4:0]            iss_vs1,
    output logic [4:0]            iss_vs2,
    output logic [4:0]            iss_vs3,
    output logic                  iss_masked,
    output logic [2:0]            iss_mask_sel,
    output logic [LANES-1:0][5:0] iss_count,
    output logic [5:0]            iss_beats,
    output logic [31:0]           iss_scalar,
    output logic [3:0]            iss_dep_valid,
    output logic [7:0]            iss_dep_slot
);

    // ------------------------------------------------------------------------
    // Slot register table and hazards
    // ------------------------------------------------------------------------

    logic [3:0] slot_clk;
    logic [3:0] hazard;
    logic [3:0] blocked;
    logic [3:0] same_unit;
    logic [3:0] match_vs1;
    logic [3:0] match_vs2;
    logic [3:0] match_vs3;
    logic [3:0] match_mask;
    logic       head_legal;
    logic [2:0] head_md;

    assign head_legal = ~head_illegal;
    assign head_md    = head_vd[2:0];

    for (genvar s = 0; s < 4; s++) begin : g_slot
        logic [4:0] vd;
        logic [4:0] vs1;
        logic [4:0] vs2;
        logic [4:0] vs3;
        logic [2:0] vm;
        logic       read_vs1;
        logic       read_vs2;
        logic       read_vs3;
        logic       read_ms1;
        logic       read_ms2;
        logic       read_mask;
        logic       write_vd;
        logic       write_md;

        vpu_clock_gate u_slot_gate (
            .clk       (clk),
            .enable    (~slot_busy[s] & (alloc_slot == 2'(s))),
            .scan_en   (scan_en),
            .gated_clk (slot_clk[s])
        );

        // A free slot follows the queue head, so its fields need no write
        // enable from the grant.
        always_ff @(posedge slot_clk[s]) begin
            vd        <= head_vd;
            vs1       <= head_vs1;
            vs2       <= head_vs2;
            vs3       <= head_vs3;
            vm        <= head_vm;
            read_vs1  <= head_legal & head_read_vs1;
            read_vs2  <= head_legal & head_read_vs2;
            read_vs3  <= head_legal & head_read_vs3;
            read_ms1  <= head_legal & head_read_ms1;
            read_ms2  <= head_legal & head_read_ms2;
            read_mask <= head_legal & head_masked;
            write_vd  <= head_legal & head_write_vd;
            write_md  <= head_legal & head_write_md;
        end

        // WAR and WAW against this slot
        assign hazard[s] = (head_write_vd & write_vd & (vd == head_vd))
                         | (head_write_vd & read_vs1 & (vs1 == head_vd))
                         | (head_write_vd & read_vs2 & (vs2 == head_vd))
                         | (head_write_vd & read_vs3 & (vs3 == head_vd))
                         | (head_write_md & write_md & (vd[2:0] == head_md))
                         | (head_write_md & read_ms1 & (vs1[2:0] == head_md))
                         | (head_write_md & read_ms2 & (vs2[2:0] == head_md))
                         | (head_write_md & read_mask & (vm == head_md));

        assign blocked[s]   = slot_busy[s] & ~slot_complete[s] & hazard[s];
        assign same_unit[s] = slot_busy[s] & ~slot_illegal[s] & (slot_unit[s] == head_unit);

        // producer of each source
        assign match_vs1[s]  = slot_busy[s]
                             & ((head_read_vs1 & write_vd & (vd == head_vs1))
                              | (head_read_ms1 & write_md & (vd[2:0] == head_vs1[2:0])));
        assign match_vs2[s]  = slot_busy[s]
                             & ((head_read_vs2 & write_vd & (vd == head_vs2))
                              | (head_read_ms2 & write_md & (vd[2:0] == head_vs2[2:0])));
        assign match_vs3[s]  = slot_busy[s] & head_read_vs3 & write_vd & (vd == head_vs3);
        assign match_mask[s] = slot_busy[s] & head_masked & write_md & (vd[2:0] == head_vm);
    end

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------

    logic [2:0] unit_in_flight;
    logic       unit_free;
    logic       slot_free;

    assign unit_in_flight = {2'b00, same_unit[0]}
                          + {2'b00, same_unit[1]}
                          + {2'b00, same_unit[2]}
                          + {2'b00, same_unit[3]};
    assign unit_free      = (unit_in_flight < 3'd2);
    assign slot_free      = ~slot_busy[alloc_slot];
    assign grant          = head_valid & slot_free & (head_illegal | (unit_free & (blocked == 4'b0000)));

    // ------------------------------------------------------------------------
    // Youngest producer in flight
    // ------------------------------------------------------------------------

    logic [3:0]      dep_valid;
    logic [3:0][1:0] dep_slot;
    logic [3:0][3:0] source_match;

    assign source_match = {match_mask, match_vs3, match_vs2, match_vs1};

    always_comb begin
        for (int n = 0; n < 4; n++) begin
            logic [3:0] match;
            match        = source_match[n];
            dep_valid[n] = 1'b0;
            dep_slot[n]  = 2'd0;
            for (int age = 0; age < 4; age++) begin
                if (match[oldest_slot + 2'(age)]) begin
                    dep_valid[n] = 1'b1;
                    dep_slot[n]  = oldest_slot + 2'(age);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Element counts
    // ------------------------------------------------------------------------

    always_comb begin
        for (int lane = 0; lane < LANES; lane++)
            lane_count[lane] = head_quotient + 6'(head_remainder > 3'(lane));
    end

    // ------------------------------------------------------------------------
    // Issue register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n)
            iss_valid <= 1'b0;
        else
            iss_valid <= grant & head_legal;
    end

    always_ff @(posedge clk) begin
        iss_slot      <= alloc_slot;
        iss_phase     <= ~slot_phase[alloc_slot];
        iss_unit      <= head_unit;
        iss_op        <= head_opcode;
        iss_vd        <= head_vd;
        iss_vs1       <= head_vs1;
        iss_vs2       <= head_vs2;
        iss_vs3       <= head_vs3;
        iss_masked    <= head_masked;
        iss_mask_sel  <= head_vm;
        iss_count     <= lane_count;
        iss_beats     <= head_beats;
        iss_scalar    <= head_scalar;
        iss_dep_valid <= dep_valid;
        iss_dep_slot  <= {dep_slot[3], dep_slot[2], dep_slot[1], dep_slot[0]};
    end

endmodule
