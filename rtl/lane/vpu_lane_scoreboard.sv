// ============================================================================
// vpu_lane_scoreboard.sv : done counts, phases and flags of the four slots
// ============================================================================

module vpu_lane_scoreboard #(
    parameter int PORTS = 7
) (
    input  logic                  clk,
    input  logic                  rst_n,

    // issue capture
    input  logic                  capture,
    input  logic [1:0]            capture_slot,
    input  logic                  capture_phase,
    input  logic [5:0]            capture_count,

    // done count updates
    input  logic [PORTS-1:0]      update_valid,
    input  logic [PORTS-1:0][1:0] update_slot,
    input  logic [PORTS-1:0][5:0] update_value,

    // flag updates
    input  logic [1:0]            flags_valid,
    input  logic [1:0][1:0]       flags_slot,
    input  logic [1:0][4:0]       flags_in,

    // element state for the lane
    output logic [3:0][5:0]       done,
    output logic [3:0]            complete,
    output logic [3:0][31:0]      known,

    // boundary
    output logic [23:0]           sb_done,
    output logic [3:0]            sb_phase,
    output logic [19:0]           sb_flags
);

    logic [3:0][5:0] count;
    logic [3:0]      phase;
    logic [3:0][4:0] flags;

    // Each port's new element state is decoded from its value alone, so a
    // late port valid only selects it.
    logic [PORTS-1:0][31:0] port_below;
    logic [PORTS-1:0]       port_complete;

    for (genvar p = 0; p < PORTS; p++) begin : g_port
        always_comb begin
            for (int i = 0; i < 32; i++)
                port_below[p][i] = (6'(i) < update_value[p]);
        end

        assign port_complete[p] = (update_value[p] == count[update_slot[p]]);
    end

    for (genvar s = 0; s < 4; s++) begin : g_slot
        logic        captured;
        logic        updated;
        logic [5:0]  value;
        logic        value_complete;
        logic [31:0] value_below;
        logic [4:0]  new_flags;

        assign captured = capture & (capture_slot == 2'(s));

        always_comb begin
            updated        = 1'b0;
            value          = '0;
            value_complete = 1'b0;
            value_below    = '0;
            for (int p = 0; p < PORTS; p++) begin
                if (update_valid[p] && (update_slot[p] == 2'(s))) begin
                    updated        = 1'b1;
                    value          = value | update_value[p];
                    value_complete = value_complete | port_complete[p];
                    value_below    = value_below | port_below[p];
                end
            end
        end

        always_comb begin
            new_flags = '0;
            for (int p = 0; p < 2; p++)
                if (flags_valid[p] && (flags_slot[p] == 2'(s)))
                    new_flags = new_flags | flags_in[p];
        end

        // Elements below the done count are written. Past a finished
        // producer every element holds its final value.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                count[s]    <= 6'd0;
                done[s]     <= 6'd0;
                complete[s] <= 1'b1;
                known[s]    <= {32{1'b1}};
                phase[s]    <= 1'b0;
                flags[s]    <= 5'd0;
            end else if (captured) begin
                count[s]    <= capture_count;
                done[s]     <= 6'd0;
                complete[s] <= (capture_count == 6'd0);
                known[s]    <= {32{capture_count == 6'd0}};
                phase[s]    <= capture_phase;
                flags[s]    <= 5'd0;
            end else begin
                if (updated) begin
                    done[s]     <= value;
                    complete[s] <= value_complete;
                    known[s]    <= value_below | {32{value_complete}};
                end
                flags[s] <= flags[s] | new_flags;
            end
        end

        // The outputs trail the internal count by a cycle, so a count
        // raised ahead of its write reaches the top with the write's flags.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                sb_done[6*s +: 6] <= 6'd0;
                sb_phase[s]       <= 1'b0;
            end else begin
                sb_done[6*s +: 6] <= done[s];
                sb_phase[s]       <= phase[s];
            end
        end

        assign sb_flags[5*s +: 5] = flags[s];
    end

endmodule
