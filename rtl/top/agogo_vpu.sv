// ============================================================================
// agogo_vpu.sv : Agogo-VPU lane cluster top level
// ============================================================================

module agogo_vpu #(
    parameter int LANES = 6
) (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 seq_op_valid,
    input  logic [95:0]          seq_op_data,
    output logic                 seq_op_ready,
    output logic                 seq_cmp_valid,
    output logic [7:0]           seq_cmp_flags,

    input  logic                 lsu_ld_valid,
    input  logic [255:0]         lsu_ld_data,
    input  logic [7:0]           lsu_ld_mask,
    output logic                 lsu_ld_ready,

    output logic                 lsu_st_valid,
    output logic [255:0]         lsu_st_data,
    output logic [7:0]           lsu_st_mask,
    output logic [4:0]           lsu_st_index,
    output logic                 lsu_st_last,
    input  logic                 lsu_st_ready,

    input  logic                 ring_clk,
    input  logic                 ring_rst_n,
    input  logic                 ring_in_valid,
    input  logic [7:0]           ring_in_data,
    output logic                 ring_out_valid,
    output logic [7:0]           ring_out_data,

    input  logic                 scan_en,
    input  logic [4*LANES+4:0]   scan_in,
    output logic [4*LANES+4:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // The spine runs on the registered reset. The four port flops that must
    // drop in the second cycle of a reset also see the pin. Each lane pair
    // gets its reset from a register at its own position.
    logic       core_rst_n;
    logic [3:0] lane_rst_n;

    always_ff @(posedge clk) begin
        core_rst_n <= rst_n;
        lane_rst_n <= {4{core_rst_n}};
    end

    // ------------------------------------------------------------------------
    // Lane signals
    // ------------------------------------------------------------------------

    logic                   iss_valid;
    logic [1:0]             iss_slot;
    logic                   iss_phase;
    logic [1:0]             iss_unit;
    logic [7:0]             iss_op;
    logic [4:0]             iss_vd;
    logic [4:0]             iss_vs1;
    logic [4:0]             iss_vs2;
    logic [4:0]             iss_vs3;
    logic                   iss_masked;
    logic [2:0]             iss_mask_sel;
    logic [LANES-1:0][5:0]  iss_count;
    logic [5:0]             iss_beats;
    logic [31:0]            iss_scalar;
    logic [3:0]             iss_dep_valid;
    logic [7:0]             iss_dep_slot;

    logic [LANES-1:0]       ld_valid;
    logic [LANES-1:0][31:0] ld_data;
    logic [LANES-1:0]       ld_present;
    logic [LANES-1:0]       ld_credit;

    logic [LANES-1:0]       st_valid;
    logic [LANES-1:0][31:0] st_data;
    logic [LANES-1:0][4:0]  st_beat;
    logic [LANES-1:0]       st_active;
    logic [LANES-1:0]       st_last;
    logic [LANES-1:0]       st_credit;

    logic [LANES-1:0][23:0] sb_done;
    logic [LANES-1:0][3:0]  sb_phase;
    logic [LANES-1:0][19:0] sb_flags;

    // ------------------------------------------------------------------------
    // Operation queue
    // ------------------------------------------------------------------------

    logic        head_valid;
    logic [7:0]  head_opcode;
    logic [4:0]  head_vd;
    logic [4:0]  head_vs1;
    logic [4:0]  head_vs2;
    logic [4:0]  head_vs3;
    logic [2:0]  head_vm;
    logic        head_masked;
    logic [8:0]  head_vl;
    logic [31:0] head_scalar;
    logic        head_illegal;
    logic [1:0]  head_unit;
    logic        head_read_vs1;
    logic        head_read_vs2;
    logic        head_read_vs3;
    logic        head_read_ms1;
    logic        head_read_ms2;
    logic        head_write_vd;
    logic        head_write_md;
    logic [5:0]  head_quotient;
    logic [2:0]  head_remainder;
    logic [5:0]  head_beats;
    logic        grant;

    vpu_op_port #(
        .LANES (LANES)
    ) u_op_port (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .port_rst_n     (rst_n),
        .scan_en        (scan_en),
        .seq_op_valid   (seq_op_valid),
        .seq_op_data    (seq_op_data),
        .seq_op_ready   (seq_op_ready),
        .head_valid     (head_valid),
        .head_opcode    (head_opcode),
        .head_vd        (head_vd),
        .head_vs1       (head_vs1),
        .head_vs2       (head_vs2),
        .head_vs3       (head_vs3),
        .head_vm        (head_vm),
        .head_masked    (head_masked),
        .head_vl        (head_vl),
        .head_scalar    (head_scalar),
        .head_illegal   (head_illegal),
        .head_unit      (head_unit),
        .head_read_vs1  (head_read_vs1),
        .head_read_vs2  (head_read_vs2),
        .head_read_vs3  (head_read_vs3),
        .head_read_ms1  (head_read_ms1),
        .head_read_ms2  (head_read_ms2),
        .head_write_vd  (head_write_vd),
        .head_write_md  (head_write_md),
        .head_quotient  (head_quotient),
        .head_remainder (head_remainder),
        .head_beats     (head_beats),
        .head_pop       (grant)
    );

    // ------------------------------------------------------------------------
    // Issue and scoreboard
    // ------------------------------------------------------------------------

    logic [3:0]            slot_busy;
    logic [3:0]            slot_complete;
    logic [3:0]            slot_illegal;
    logic [3:0][1:0]       slot_unit;
    logic [3:0]            slot_phase;
    logic [1:0]            alloc_slot;
    logic [1:0]            oldest_slot;
    logic [LANES-1:0][5:0] lane_count;
    logic [LANES-1:0]      load_taken;
    logic [1:0]            store_last_count;
    logic [8:0]            cmp_elements;

    vpu_issue #(
        .LANES (LANES)
    ) u_issue (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .head_valid     (head_valid),
        .head_opcode    (head_opcode),
        .head_vd        (head_vd),
        .head_vs1       (head_vs1),
        .head_vs2       (head_vs2),
        .head_vs3       (head_vs3),
        .head_vm        (head_vm),
        .head_masked    (head_masked),
        .head_scalar    (head_scalar),
        .head_illegal   (head_illegal),
        .head_unit      (head_unit),
        .head_read_vs1  (head_read_vs1),
        .head_read_vs2  (head_read_vs2),
        .head_read_vs3  (head_read_vs3),
        .head_read_ms1  (head_read_ms1),
        .head_read_ms2  (head_read_ms2),
        .head_write_vd  (head_write_vd),
        .head_write_md  (head_write_md),
        .head_quotient  (head_quotient),
        .head_remainder (head_remainder),
        .head_beats     (head_beats),
        .grant          (grant),
        .slot_busy      (slot_busy),
        .slot_complete  (slot_complete),
        .slot_illegal   (slot_illegal),
        .slot_unit      (slot_unit),
        .slot_phase     (slot_phase),
        .alloc_slot     (alloc_slot),
        .oldest_slot    (oldest_slot),
        .lane_count     (lane_count),
        .iss_valid      (iss_valid),
        .iss_slot       (iss_slot),
        .iss_phase      (iss_phase),
        .iss_unit       (iss_unit),
        .iss_op         (iss_op),
        .iss_vd         (iss_vd),
        .iss_vs1        (iss_vs1),
        .iss_vs2        (iss_vs2),
        .iss_vs3        (iss_vs3),
        .iss_masked     (iss_masked),
        .iss_mask_sel   (iss_mask_sel),
        .iss_count      (iss_count),
        .iss_beats      (iss_beats),
        .iss_scalar     (iss_scalar),
        .iss_dep_valid  (iss_dep_valid),
        .iss_dep_slot   (iss_dep_slot)
    );

    vpu_scoreboard #(
        .LANES (LANES)
    ) u_scoreboard (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .port_rst_n       (rst_n),
        .scan_en          (scan_en),
        .sb_done          (sb_done),
        .sb_phase         (sb_phase),
        .sb_flags         (sb_flags),
        .grant            (grant),
        .head_illegal     (head_illegal),
        .head_unit        (head_unit),
        .head_vl          (head_vl),
        .lane_count       (lane_count),
        .head_beats       (head_beats),
        .load_taken       (load_taken),
        .store_last_count (store_last_count),
        .slot_busy        (slot_busy),
        .slot_complete    (slot_complete),
        .slot_illegal     (slot_illegal),
        .slot_unit        (slot_unit),
        .slot_phase       (slot_phase),
        .alloc_slot       (alloc_slot),
        .oldest_slot      (oldest_slot),
        .seq_cmp_valid    (seq_cmp_valid),
        .seq_cmp_flags    (seq_cmp_flags),
        .cmp_elements     (cmp_elements)
    );

    // ------------------------------------------------------------------------
    // Store path
    // ------------------------------------------------------------------------

    logic                   fifo_room;
    logic                   release_beat;
    logic [LANES-1:0][31:0] beat_data;
    logic [LANES-1:0]       beat_mask;
    logic [4:0]             beat_index;
    logic                   beat_last;

    vpu_store_window #(
        .LANES (LANES)
    ) u_store_window (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .st_valid     (st_valid),
        .st_data      (st_data),
        .st_beat      (st_beat),
        .st_active    (st_active),
        .st_last      (st_last),
        .st_credit    (st_credit),
        .fifo_room    (fifo_room),
        .release_beat (release_beat),
        .beat_data    (beat_data),
        .beat_mask    (beat_mask),
        .beat_index   (beat_index),
        .beat_last    (beat_last)
    );

    vpu_store_fifo #(
        .LANES (LANES)
    ) u_store_fifo (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .port_rst_n   (rst_n),
        .scan_en      (scan_en),
        .release_beat (release_beat),
        .beat_data    (beat_data),
        .beat_mask    (beat_mask),
        .beat_index   (beat_index),
        .beat_last    (beat_last),
        .fifo_room    (fifo_room),
        .last_count   (store_last_count),
        .lsu_st_valid (lsu_st_valid),
        .lsu_st_data  (lsu_st_data),
        .lsu_st_mask  (lsu_st_mask),
        .lsu_st_index (lsu_st_index),
        .lsu_st_last  (lsu_st_last),
        .lsu_st_ready (lsu_st_ready)
    );

    // ------------------------------------------------------------------------
    // Load path
    // ------------------------------------------------------------------------

    vpu_load_path #(
        .LANES (LANES)
    ) u_load_path (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .port_rst_n   (rst_n),
        .scan_en      (scan_en),
        .lsu_ld_valid (lsu_ld_valid),
        .lsu_ld_data  (lsu_ld_data),
        .lsu_ld_mask  (lsu_ld_mask),
        .lsu_ld_ready (lsu_ld_ready),
        .ld_valid     (ld_valid),
        .ld_data      (ld_data),
        .ld_present   (ld_present),
        .ld_credit    (ld_credit),
        .load_taken   (load_taken)
    );

    // ------------------------------------------------------------------------
    // Control ring
    // ------------------------------------------------------------------------

    logic        ring_req;
    logic        ring_write;
    logic [1:0]  ring_select;
    logic [31:0] ring_data;
    logic        ring_ack;
    logic [5:0]  snap_flags;
    logic [31:0] snap_op_count;
    logic [31:0] snap_element_count;

    vpu_control_regs u_control_regs (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .cmp_valid          (seq_cmp_valid),
        .cmp_flags          (seq_cmp_flags[5:0]),
        .cmp_elements       (cmp_elements),
        .ring_req           (ring_req),
        .ring_write         (ring_write),
        .ring_select        (ring_select),
        .ring_data          (ring_data),
        .ring_ack           (ring_ack),
        .snap_flags         (snap_flags),
        .snap_op_count      (snap_op_count),
        .snap_element_count (snap_element_count)
    );

    vpu_ring_station #(
        .LANES (LANES)
    ) u_ring_station (
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_rst_n),
        .scan_en            (scan_en),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .core_rst_n         (core_rst_n),
        .ring_req           (ring_req),
        .ring_write         (ring_write),
        .ring_select        (ring_select),
        .ring_data          (ring_data),
        .ring_ack           (ring_ack),
        .snap_flags         (snap_flags),
        .snap_op_count      (snap_op_count),
        .snap_element_count (snap_element_count)
    );

    // ------------------------------------------------------------------------
    // Spine scan chains
    // ------------------------------------------------------------------------

    // The spine's chains are stitched in layout.
    assign scan_out[4*LANES+4:4*LANES] = 5'b00000;

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    vpu_lane u_lane0 (
        .clk           (clk),
        .rst_n         (lane_rst_n[0]),
        .iss_valid     (iss_valid),
        .iss_slot      (iss_slot),
        .iss_phase     (iss_phase),
        .iss_unit      (iss_unit),
        .iss_op        (iss_op),
        .iss_vd        (iss_vd),
        .iss_vs1       (iss_vs1),
        .iss_vs2       (iss_vs2),
        .iss_vs3       (iss_vs3),
        .iss_masked    (iss_masked),
        .iss_mask_sel  (iss_mask_sel),
        .iss_count     (iss_count[0]),
        .iss_beats     (iss_beats),
        .iss_scalar    (iss_scalar),
        .iss_dep_valid (iss_dep_valid),
        .iss_dep_slot  (iss_dep_slot),
        .ld_valid      (ld_valid[0]),
        .ld_data       (ld_data[0]),
        .ld_present    (ld_present[0]),
        .ld_credit     (ld_credit[0]),
        .st_valid      (st_valid[0]),
        .st_data       (st_data[0]),
        .st_beat       (st_beat[0]),
        .st_active     (st_active[0]),
        .st_last       (st_last[0]),
        .st_credit     (st_credit[0]),
        .sb_done       (sb_done[0]),
        .sb_phase      (sb_phase[0]),
        .sb_flags      (sb_flags[0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:0]),
        .scan_out      (scan_out[3:0])
    );

    vpu_lane u_lane1 (
        .clk           (clk),
        .rst_n         (lane_rst_n[1]),
        .iss_valid     (iss_valid),
        .iss_slot      (iss_slot),
        .iss_phase     (iss_phase),
        .iss_unit      (iss_unit),
        .iss_op        (iss_op),
        .iss_vd        (iss_vd),
        .iss_vs1       (iss_vs1),
        .iss_vs2       (iss_vs2),
        .iss_vs3       (iss_vs3),
        .iss_masked    (iss_masked),
        .iss_mask_sel  (iss_mask_sel),
        .iss_count     (iss_count[1]),
        .iss_beats     (iss_beats),
        .iss_scalar    (iss_scalar),
        .iss_dep_valid (iss_dep_valid),
        .iss_dep_slot  (iss_dep_slot),
        .ld_valid      (ld_valid[1]),
        .ld_data       (ld_data[1]),
        .ld_present    (ld_present[1]),
        .ld_credit     (ld_credit[1]),
        .st_valid      (st_valid[1]),
        .st_data       (st_data[1]),
        .st_beat       (st_beat[1]),
        .st_active     (st_active[1]),
        .st_last       (st_last[1]),
        .st_credit     (st_credit[1]),
        .sb_done       (sb_done[1]),
        .sb_phase      (sb_phase[1]),
        .sb_flags      (sb_flags[1]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:4]),
        .scan_out      (scan_out[7:4])
    );

    vpu_lane u_lane2 (
        .clk           (clk),
        .rst_n         (lane_rst_n[2]),
        .iss_valid     (iss_valid),
        .iss_slot      (iss_slot),
        .iss_phase     (iss_phase),
        .iss_unit      (iss_unit),
        .iss_op        (iss_op),
        .iss_vd        (iss_vd),
        .iss_vs1       (iss_vs1),
        .iss_vs2       (iss_vs2),
        .iss_vs3       (iss_vs3),
        .iss_masked    (iss_masked),
        .iss_mask_sel  (iss_mask_sel),
        .iss_count     (iss_count[2]),
        .iss_beats     (iss_beats),
        .iss_scalar    (iss_scalar),
        .iss_dep_valid (iss_dep_valid),
        .iss_dep_slot  (iss_dep_slot),
        .ld_valid      (ld_valid[2]),
        .ld_data       (ld_data[2]),
        .ld_present    (ld_present[2]),
        .ld_credit     (ld_credit[2]),
        .st_valid      (st_valid[2]),
        .st_data       (st_data[2]),
        .st_beat       (st_beat[2]),
        .st_active     (st_active[2]),
        .st_last       (st_last[2]),
        .st_credit     (st_credit[2]),
        .sb_done       (sb_done[2]),
        .sb_phase      (sb_phase[2]),
        .sb_flags      (sb_flags[2]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:8]),
        .scan_out      (scan_out[11:8])
    );

    vpu_lane u_lane3 (
        .clk           (clk),
        .rst_n         (lane_rst_n[3]),
        .iss_valid     (iss_valid),
        .iss_slot      (iss_slot),
        .iss_phase     (iss_phase),
        .iss_unit      (iss_unit),
        .iss_op        (iss_op),
        .iss_vd        (iss_vd),
        .iss_vs1       (iss_vs1),
        .iss_vs2       (iss_vs2),
        .iss_vs3       (iss_vs3),
        .iss_masked    (iss_masked),
        .iss_mask_sel  (iss_mask_sel),
        .iss_count     (iss_count[3]),
        .iss_beats     (iss_beats),
        .iss_scalar    (iss_scalar),
        .iss_dep_valid (iss_dep_valid),
        .iss_dep_slot  (iss_dep_slot),
        .ld_valid      (ld_valid[3]),
        .ld_data       (ld_data[3]),
        .ld_present    (ld_present[3]),
        .ld_credit     (ld_credit[3]),
        .st_valid      (st_valid[3]),
        .st_data       (st_data[3]),
        .st_beat       (st_beat[3]),
        .st_active     (st_active[3]),
        .st_last       (st_last[3]),
        .st_credit     (st_credit[3]),
        .sb_done       (sb_done[3]),
        .sb_phase      (sb_phase[3]),
        .sb_flags      (sb_flags[3]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:12]),
        .scan_out      (scan_out[15:12])
    );

    vpu_lane u_lane4 (
        .clk           (clk),
        .rst_n         (lane_rst_n[0]),
        .iss_valid     (iss_valid),
        .iss_slot      (iss_slot),
        .iss_phase     (iss_phase),
        .iss_unit      (iss_unit),
        .iss_op        (iss_op),
        .iss_vd        (iss_vd),
        .iss_vs1       (iss_vs1),
        .iss_vs2       (iss_vs2),
        .iss_vs3       (iss_vs3),
        .iss_masked    (iss_masked),
        .iss_mask_sel  (iss_mask_sel),
        .iss_count     (iss_count[4]),
        .iss_beats     (iss_beats),
        .iss_scalar    (iss_scalar),
        .iss_dep_valid (iss_dep_valid),
        .iss_dep_slot  (iss_dep_slot),
        .ld_valid      (ld_valid[4]),
        .ld_data       (ld_data[4]),
        .ld_present    (ld_present[4]),
        .ld_credit     (ld_credit[4]),
        .st_valid      (st_valid[4]),
        .st_data       (st_data[4]),
        .st_beat       (st_beat[4]),
        .st_active     (st_active[4]),
        .st_last       (st_last[4]),
        .st_credit     (st_credit[4]),
        .sb_done       (sb_done[4]),
        .sb_phase      (sb_phase[4]),
        .sb_flags      (sb_flags[4]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[19:16]),
        .scan_out      (scan_out[19:16])
    );

    vpu_lane u_lane5 (
        .clk           (clk),
        .rst_n         (lane_rst_n[1]),
        .iss_valid     (iss_valid),
        .iss_slot      (iss_slot),
        .iss_phase     (iss_phase),
        .iss_unit      (iss_unit),
        .iss_op        (iss_op),
        .iss_vd        (iss_vd),
        .iss_vs1       (iss_vs1),
        .iss_vs2       (iss_vs2),
        .iss_vs3       (iss_vs3),
        .iss_masked    (iss_masked),
        .iss_mask_sel  (iss_mask_sel),
        .iss_count     (iss_count[5]),
        .iss_beats     (iss_beats),
        .iss_scalar    (iss_scalar),
        .iss_dep_valid (iss_dep_valid),
        .iss_dep_slot  (iss_dep_slot),
        .ld_valid      (ld_valid[5]),
        .ld_data       (ld_data[5]),
        .ld_present    (ld_present[5]),
        .ld_credit     (ld_credit[5]),
        .st_valid      (st_valid[5]),
        .st_data       (st_data[5]),
        .st_beat       (st_beat[5]),
        .st_active     (st_active[5]),
        .st_last       (st_last[5]),
        .st_credit     (st_credit[5]),
        .sb_done       (sb_done[5]),
        .sb_phase      (sb_phase[5]),
        .sb_flags      (sb_flags[5]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[23:20]),
        .scan_out      (scan_out[23:20])
    );

    if (LANES > 6) begin : g_lane6
        vpu_lane u_lane6 (
            .clk           (clk),
            .rst_n         (lane_rst_n[2]),
            .iss_valid     (iss_valid),
            .iss_slot      (iss_slot),
            .iss_phase     (iss_phase),
            .iss_unit      (iss_unit),
            .iss_op        (iss_op),
            .iss_vd        (iss_vd),
            .iss_vs1       (iss_vs1),
            .iss_vs2       (iss_vs2),
            .iss_vs3       (iss_vs3),
            .iss_masked    (iss_masked),
            .iss_mask_sel  (iss_mask_sel),
            .iss_count     (iss_count[6]),
            .iss_beats     (iss_beats),
            .iss_scalar    (iss_scalar),
            .iss_dep_valid (iss_dep_valid),
            .iss_dep_slot  (iss_dep_slot),
            .ld_valid      (ld_valid[6]),
            .ld_data       (ld_data[6]),
            .ld_present    (ld_present[6]),
            .ld_credit     (ld_credit[6]),
            .st_valid      (st_valid[6]),
            .st_data       (st_data[6]),
            .st_beat       (st_beat[6]),
            .st_active     (st_active[6]),
            .st_last       (st_last[6]),
            .st_credit     (st_credit[6]),
            .sb_done       (sb_done[6]),
            .sb_phase      (sb_phase[6]),
            .sb_flags      (sb_flags[6]),
            .scan_en       (scan_en),
            .scan_in       (scan_in[27:24]),
            .scan_out      (scan_out[27:24])
        );
    end

    if (LANES > 7) begin : g_lane7
        vpu_lane u_lane7 (
            .clk           (clk),
            .rst_n         (lane_rst_n[3]),
            .iss_valid     (iss_valid),
            .iss_slot      (iss_slot),
            .iss_phase     (iss_phase),
            .iss_unit      (iss_unit),
            .iss_op        (iss_op),
            .iss_vd        (iss_vd),
            .iss_vs1       (iss_vs1),
            .iss_vs2       (iss_vs2),
            .iss_vs3       (iss_vs3),
            .iss_masked    (iss_masked),
            .iss_mask_sel  (iss_mask_sel),
            .iss_count     (iss_count[7]),
            .iss_beats     (iss_beats),
            .iss_scalar    (iss_scalar),
            .iss_dep_valid (iss_dep_valid),
            .iss_dep_slot  (iss_dep_slot),
            .ld_valid      (ld_valid[7]),
            .ld_data       (ld_data[7]),
            .ld_present    (ld_present[7]),
            .ld_credit     (ld_credit[7]),
            .st_valid      (st_valid[7]),
            .st_data       (st_data[7]),
            .st_beat       (st_beat[7]),
            .st_active     (st_active[7]),
            .st_last       (st_last[7]),
            .st_credit     (st_credit[7]),
            .sb_done       (sb_done[7]),
            .sb_phase      (sb_phase[7]),
            .sb_flags      (sb_flags[7]),
            .scan_en       (scan_en),
            .scan_in       (scan_in[31:28]),
            .scan_out      (scan_out[31:28])
        );
    end

endmodule
