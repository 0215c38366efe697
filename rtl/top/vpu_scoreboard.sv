// ============================================================================
// vpu_scoreboard.sv : operation slots, lane done counts and retirement
// ============================================================================

module vpu_scoreboard #(
    parameter int LANES = 8
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   port_rst_n,
    input  logic                   scan_en,

    input  logic [LANES-1:0][23:0] sb_done,
    input  logic [LANES-1:0][3:0]  sb_phase,
    input  logic [LANES-1:0][19:0] sb_flags,

    input  logic                   grant,
    input  logic                   head_illegal,
    input  logic [1:0]             head_unit,
    input  logic [8:0]             head_vl,
    input  logic [LANES-1:0][5:0]  lane_count,
    input  logic [5:0]             head_beats,

    input  logic [LANES-1:0]       load_taken,
    input  logic [1:0]             store_last_count,

    output logic [3:0]             slot_busy,
    output logic [3:0]             slot_complete,
    output logic [3:0]             slot_illegal,
    output logic [3:0][1:0]        slot_unit,
    output logic [3:0]             slot_phase,
    output logic [1:0]             alloc_slot,
    output logic [1:0]             oldest_slot,

    output logic                   seq_cmp_valid,
    output logic [7:0]             seq_cmp_flags,
    output logic [8:0]             cmp_elements
);

    localparam logic [1:0] UNIT_LOAD  = 2'd2;
    localparam logic [1:0] UNIT_STORE = 2'd3;

    // ------------------------------------------------------------------------
    // Lane count registers
    // ------------------------------------------------------------------------

    logic [LANES-1:0][3:0][5:0] done_count;
    logic [LANES-1:0][3:0]      done_phase;
    logic [LANES-1:0][3:0][4:0] done_flags;
    logic [LANES-1:0][3:0][3:0] flag_regs;

    always_ff @(posedge clk) begin
        done_count <= sb_done;
        done_phase <= sb_phase;
    end

    // No operation divides, so the lanes drive DZ low and it is not captured.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_flag_lane
        for (genvar slot = 0; slot < 4; slot++) begin : g_flag_slot
            always_ff @(posedge clk) begin
                flag_regs[lane][slot] <= {sb_flags[lane][5*slot+4], sb_flags[lane][5*slot+2 -: 3]};
            end

            assign done_flags[lane][slot] = {flag_regs[lane][slot][3], 1'b0, flag_regs[lane][slot][2:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Slot table
    // ------------------------------------------------------------------------

    logic [3:0][LANES-1:0][5:0] target;
    logic [3:0][8:0]            slot_vl;
    logic [3:0][7:0]            beats_end;
    logic [7:0]                 beats_issued;
    logic                       retire;

    logic [3:0] slot_clk;

    for (genvar s = 0; s < 4; s++) begin : g_slot_gate
        vpu_clock_gate u_slot_gate (
            .clk       (clk),
            .enable    (~slot_busy[s] & (alloc_slot == 2'(s))),
            .scan_en   (scan_en),
            .gated_clk (slot_clk[s])
        );
    end

    // A free slot follows the queue head, so its fields need no write
    // enable from the grant.
    for (genvar s = 0; s < 4; s++) begin : g_slot
        logic [LANES-1:0][5:0] counts;
        logic [8:0]            vl;
        logic                  illegal;
        logic [1:0]            unit;
        logic [7:0]            beats;

        always_ff @(posedge slot_clk[s]) begin
            counts  <= lane_count;
            vl      <= head_vl;
            illegal <= head_illegal;
            unit    <= head_unit;
            beats   <= beats_issued + 8'(head_beats);
        end

        assign target[s]       = counts;
        assign slot_vl[s]      = vl;
        assign slot_illegal[s] = illegal;
        assign slot_unit[s]    = unit;
        assign beats_end[s]    = beats;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_busy   <= 4'b0000;
            slot_phase  <= 4'b0000;
            alloc_slot  <= 2'd0;
            oldest_slot <= 2'd0;
        end else begin
            if (grant) begin
                slot_busy[alloc_slot] <= 1'b1;
                alloc_slot            <= alloc_slot + 2'd1;
                if (!head_illegal)
                    slot_phase[alloc_slot] <= ~slot_phase[alloc_slot];
            end
            if (retire) begin
                slot_busy[oldest_slot] <= 1'b0;
                oldest_slot            <= oldest_slot + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Load beats taken
    // ------------------------------------------------------------------------

    // A lane with no element of a load reports its count of zero at once, so
    // the lanes' load buffer credits decide when such a lane has taken the
    // load's beats. Each load records the running beat total that ends it.
    logic [LANES-1:0][7:0] beats_taken;
    logic                  grant_load;

    assign grant_load = grant & ~head_illegal & (head_unit == UNIT_LOAD);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beats_issued <= 8'd0;
            beats_taken  <= '0;
        end else begin
            if (grant_load)
                beats_issued <= beats_issued + 8'(head_beats);
            for (int lane = 0; lane < LANES; lane++)
                beats_taken[lane] <= beats_taken[lane] + {7'd0, load_taken[lane]};
        end
    end

    // ------------------------------------------------------------------------
    // Completion check
    // ------------------------------------------------------------------------

    // A lane's count only counts once the lane echoes the slot's phase, so a
    // reused slot never looks complete on its previous operation's counts.
    logic [3:0][4:0] slot_flags;

    for (genvar s = 0; s < 4; s++) begin : g_check
        logic             slot_load;
        logic [LANES-1:0] lane_done;
        logic [LANES-1:0]      beats_waiting;
        logic [LANES-1:0][4:0] lane_flags;
        logic [4:0]            flags_or;

        assign slot_load = slot_busy[s] & (slot_unit[s] == UNIT_LOAD) & ~slot_illegal[s];

        for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
            logic [7:0] beats_left;

            assign beats_left = beats_end[s] - beats_taken[lane];

            always_ff @(posedge clk) begin
                if (!rst_n)
                    beats_waiting[lane] <= 1'b0;
                else
                    beats_waiting[lane] <= slot_load & ~beats_left[7] & (beats_left != 8'd0);
            end

            assign lane_done[lane]  = (done_count[lane][s] == target[s][lane])
                                    & (done_phase[lane][s] == slot_phase[s])
                                    & ~beats_waiting[lane];
            assign lane_flags[lane] = done_flags[lane][s];
        end

        always_comb begin
            flags_or = 5'b00000;
            for (int lane = 0; lane < LANES; lane++)
                flags_or = flags_or | lane_flags[lane];
        end

        assign slot_complete[s] = slot_illegal[s] | (&lane_done);
        assign slot_flags[s]    = flags_or;
    end

    // ------------------------------------------------------------------------
    // Retirement
    // ------------------------------------------------------------------------

    logic [1:0] store_retired_count;
    logic       store_beat_waiting;
    logic       oldest_is_store;
    logic [4:0] oldest_flags;

    assign store_beat_waiting = (store_last_count != store_retired_count);
    assign oldest_is_store    = (slot_unit[oldest_slot] == UNIT_STORE) & ~slot_illegal[oldest_slot];
    assign retire             = slot_busy[oldest_slot]
                              & slot_complete[oldest_slot]
                              & (~oldest_is_store | store_beat_waiting);

    assign oldest_flags = slot_flags[oldest_slot];

    always_ff @(posedge clk) begin
        if (!rst_n)
            store_retired_count <= 2'd0;
        else if (retire && oldest_is_store)
            store_retired_count <= store_retired_count + 2'd1;
    end

    // ------------------------------------------------------------------------
    // Completion port
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!port_rst_n || !rst_n) begin
            seq_cmp_valid <= 1'b0;
            seq_cmp_flags <= 8'h00;
            cmp_elements  <= 9'd0;
        end else begin
            seq_cmp_valid <= retire;
            if (retire) begin
                seq_cmp_flags <= slot_illegal[oldest_slot] ? 8'h20 : {3'b000, oldest_flags};
                cmp_elements  <= slot_illegal[oldest_slot] ? 9'd0 : slot_vl[oldest_slot];
            end
        end
    end

endmodule
