// ============================================================================
// vpu_lane.sv : one vector lane partition
// ============================================================================

module vpu_lane (
    input  logic        clk,
    input  logic        rst_n,

    // issue
    input  logic        iss_valid,
    input  logic [1:0]  iss_slot,
    input  logic        iss_phase,
    input  logic [1:0]  iss_unit,
    input  logic [7:0]  iss_op,
    input  logic [4:0]  iss_vd,
    input  logic [4:0]  iss_vs1,
    input  logic [4:0]  iss_vs2,
    input  logic [4:0]  iss_vs3,
    input  logic        iss_masked,
    input  logic [2:0]  iss_mask_sel,
    input  logic [5:0]  iss_count,
    input  logic [5:0]  iss_beats,
    input  logic [31:0] iss_scalar,
    input  logic [3:0]  iss_dep_valid,
    input  logic [7:0]  iss_dep_slot,

    // load
    input  logic        ld_valid,
    input  logic [31:0] ld_data,
    input  logic        ld_present,
    output logic        ld_credit,

    // store
    output logic        st_valid,
    output logic [31:0] st_data,
    output logic [4:0]  st_beat,
    output logic        st_active,
    output logic        st_last,
    input  logic        st_credit,

    // scoreboard
    output logic [23:0] sb_done,
    output logic [3:0]  sb_phase,
    output logic [19:0] sb_flags,

    // test
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    localparam logic [1:0] UNIT_FMA   = 2'd0;
    localparam logic [1:0] UNIT_ALU   = 2'd1;
    localparam logic [1:0] UNIT_LOAD  = 2'd2;
    localparam logic [1:0] UNIT_STORE = 2'd3;

    // Chains are stitched in layout.
    assign scan_out = 4'b0000;

    // ========================================================================
    // Issue decode
    // ========================================================================

    // FMA: reads vs1/vs2/vs3, operand b (vs2, f, 1.0), operand c (vs3, vs2,
    // -0, f), negated product, negated addend
    logic [8:0] fma_decode;
    logic [8:0] alu_decode;
    logic [8:0] store_decode;

    always_comb begin
        fma_decode = '0;
        fma_decode[0] = 1'b1;
        case (iss_op[3:0])
            4'h0, 4'h1, 4'h2, 4'h3: fma_decode[6:1] = 6'b00_00_11;
            4'h4:                   fma_decode[6:1] = 6'b00_01_10;
            4'h5:                   fma_decode[6:1] = 6'b10_00_01;
            4'h6:                   fma_decode[6:1] = 6'b10_01_00;
            4'h7, 4'h8:             fma_decode[6:1] = 6'b01_10_01;
            default:                fma_decode[6:1] = 6'b11_10_00;
        endcase
        fma_decode[7] = (iss_op[3:0] == 4'h2) | (iss_op[3:0] == 4'h3);
        fma_decode[8] = (iss_op[3:0] == 4'h1) | (iss_op[3:0] == 4'h2) | (iss_op[3:0] == 4'h8);
    end

    // ALU: reads vs1, reads vs2, unused, reads m1, reads m2, scalar operand b,
    // writes a vector register, writes a mask register
    always_comb begin
        alu_decode = '0;
        if (iss_op[4]) begin
            alu_decode[7] = 1'b1;
            if (iss_op[3]) begin
                alu_decode[3] = 1'b1;
                alu_decode[4] = (iss_op[2:0] != 3'd4);
            end else begin
                alu_decode[0] = 1'b1;
                alu_decode[1] = (iss_op[2:0] != 3'd7);
                alu_decode[5] = (iss_op[2:0] == 3'd7);
            end
        end else begin
            alu_decode[6] = 1'b1;
            alu_decode[0] = (iss_op[3:0] != 4'hB);
            alu_decode[1] = (iss_op[3:0] <= 4'h9);
            alu_decode[5] = (iss_op[3:0] == 4'hA) | (iss_op[3:0] == 4'hB);
        end
    end

    assign store_decode = 9'b000000100;

    // ========================================================================
    // Operation tables
    // ========================================================================

    logic [3:0]           capture;
    logic [3:0][1:0]      table_pending;
    logic [3:0][1:0]      table_clear;
    logic [3:0][1:0][1:0] table_slot;
    logic [3:0][1:0][7:0] table_op;
    logic [3:0][1:0][8:0] table_control;
    logic [3:0][1:0][4:0] table_vd;
    logic [3:0][1:0][4:0] table_vs1;
    logic [3:0][1:0][4:0] table_vs2;
    logic [3:0][1:0][4:0] table_vs3;
    logic [3:0][1:0]      table_masked;
    logic [3:0][1:0][2:0] table_mask_sel;
    logic [3:0][1:0][5:0] table_count;
    logic [3:0][1:0][5:0] table_beats;
    logic [3:0][1:0][31:0] table_scalar;
    logic [3:0][1:0][3:0] table_dep_valid;
    logic [3:0][1:0][7:0] table_dep_slot;
    logic [3:0][8:0]      unit_decode;

    assign unit_decode[UNIT_FMA]   = fma_decode;
    assign unit_decode[UNIT_ALU]   = alu_decode;
    assign unit_decode[UNIT_LOAD]  = '0;
    assign unit_decode[UNIT_STORE] = store_decode;

    for (genvar u = 0; u < 4; u++) begin : g_table
        assign capture[u] = iss_valid & (iss_unit == 2'(u));

        vpu_lane_optable u_table (
            .clk           (clk),
            .rst_n         (rst_n),
            .capture       (capture[u]),
            .capture_any   (iss_valid),
            .iss_slot      (iss_slot),
            .iss_op        (iss_op),
            .iss_control   (unit_decode[u]),
            .iss_vd        (iss_vd),
            .iss_vs1       (iss_vs1),
            .iss_vs2       (iss_vs2),
            .iss_vs3       (iss_vs3),
            .iss_masked    (iss_masked),
            .iss_mask_sel  (iss_mask_sel),
            .iss_count     (iss_count),
            .iss_beats     (iss_beats),
            .iss_scalar    (iss_scalar),
            .iss_dep_valid (iss_dep_valid),
            .iss_dep_slot  (iss_dep_slot),
            .issue_clear   (table_clear[u]),
            .pending       (table_pending[u]),
            .slot          (table_slot[u]),
            .op            (table_op[u]),
            .control       (table_control[u]),
            .vd            (table_vd[u]),
            .vs1           (table_vs1[u]),
            .vs2           (table_vs2[u]),
            .vs3           (table_vs3[u]),
            .masked        (table_masked[u]),
            .mask_sel      (table_mask_sel[u]),
            .count         (table_count[u]),
            .beats         (table_beats[u]),
            .scalar        (table_scalar[u]),
            .dep_valid     (table_dep_valid[u]),
            .dep_slot      (table_dep_slot[u])
        );
    end

    // ========================================================================
    // Scoreboard and masks
    // ========================================================================

    localparam int PORT_FMA        = 0;
    localparam int PORT_FMA_EMPTY  = 1;
    localparam int PORT_ALU        = 2;
    localparam int PORT_ALU_EMPTY  = 3;
    localparam int PORT_LOAD       = 4;
    localparam int PORT_STORE      = 5;
    localparam int PORT_ALU_MASK   = 6;

    logic [6:0]       update_valid;
    logic [6:0][1:0]  update_slot;
    logic [6:0][5:0]  update_value;
    logic [1:0]       flags_valid;
    logic [1:0][1:0]  flags_slot;
    logic [1:0][4:0]  flags_in;
    logic [3:0][5:0]  done;
    logic [3:0]       complete;
    logic [3:0][31:0] known;
    logic [7:0][31:0] mask_regs;

    vpu_lane_scoreboard #(
        .PORTS (7)
    ) u_scoreboard (
        .clk           (clk),
        .rst_n         (rst_n),
        .capture       (iss_valid),
        .capture_slot  (iss_slot),
        .capture_phase (iss_phase),
        .capture_count (iss_count),
        .update_valid  (update_valid),
        .update_slot   (update_slot),
        .update_value  (update_value),
        .flags_valid   (flags_valid),
        .flags_slot    (flags_slot),
        .flags_in      (flags_in),
        .done          (done),
        .complete      (complete),
        .known         (known),
        .sb_done       (sb_done),
        .sb_phase      (sb_phase),
        .sb_flags      (sb_flags)
    );

    logic       mask_write;
    logic [2:0] mask_write_reg;
    logic [4:0] mask_write_element;
    logic       mask_write_bit;

    vpu_lane_masks u_masks (
        .clk           (clk),
        .scan_en       (scan_en),
        .write         (mask_write),
        .write_reg     (mask_write_reg),
        .write_element (mask_write_element),
        .write_bit     (mask_write_bit),
        .mask_regs     (mask_regs)
    );

    // ========================================================================
    // Skip and fetch stages of the FMA, ALU and store units
    // ========================================================================

    localparam int PIPE_FMA   = 0;
    localparam int PIPE_ALU   = 1;
    localparam int PIPE_STORE = 2;

    logic [2:0]                 pipe_ready;
    logic [2:0]                 push_valid;
    logic [2:0]                 push_token;
    logic [2:0]                 push_entry;
    logic [2:0][4:0]            push_element;
    logic [2:0][5:0]            push_done_after;
    logic [2:0]                 push_last;
    logic [2:0]                 push_resolved;
    logic [2:0][2:0]            push_waited;
    logic [2:0]                 finish_valid;
    logic [2:0]                 finish_entry;

    logic [2:0][2:0]            request;
    logic [2:0][2:0][2:0]       request_bank;
    logic [2:0][2:0][5:0]       request_address;
    logic [2:0][2:0]            grant;
    logic [2:0]                 leave_allowed;
    logic [2:0]                 head_valid;
    logic [2:0]                 head_token;
    logic [2:0]                 head_entry;
    logic [2:0][4:0]            head_element;
    logic [2:0][5:0]            head_done_after;
    logic [2:0]                 head_last;
    logic [2:0]                 head_resolved;
    logic [2:0]                 leave;

    logic [2:0][1:0][2:0]       source_used;
    logic [2:0][1:0][2:0]       source_read;
    logic [2:0][1:0][2:0][4:0]  source_reg;

    for (genvar e = 0; e < 2; e++) begin : g_sources
        assign source_read[PIPE_FMA][e]   = table_control[UNIT_FMA][e][2:0];
        assign source_read[PIPE_ALU][e]   = {1'b0, table_control[UNIT_ALU][e][1:0]};
        assign source_read[PIPE_STORE][e] = {table_control[UNIT_STORE][e][2], 2'b00};

        assign source_used[PIPE_FMA][e]   = table_control[UNIT_FMA][e][2:0];
        assign source_used[PIPE_ALU][e]   = {1'b0,
                                             table_control[UNIT_ALU][e][1] | table_control[UNIT_ALU][e][4],
                                             table_control[UNIT_ALU][e][0] | table_control[UNIT_ALU][e][3]};
        assign source_used[PIPE_STORE][e] = {table_control[UNIT_STORE][e][2], 2'b00};
    end

    for (genvar p = 0; p < 3; p++) begin : g_pipe
        localparam int UNIT = (p == PIPE_FMA) ? 0 : ((p == PIPE_ALU) ? 1 : 3);

        for (genvar e = 0; e < 2; e++) begin : g_reg
            assign source_reg[p][e][0] = table_vs1[UNIT][e];
            assign source_reg[p][e][1] = table_vs2[UNIT][e];
            assign source_reg[p][e][2] = table_vs3[UNIT][e];
        end

        vpu_lane_skip #(
            .EMPTY_TOKEN (p == PIPE_STORE)
        ) u_skip (
            .clk             (clk),
            .rst_n           (rst_n),
            .pending         (table_pending[UNIT]),
            .issue_clear     (table_clear[UNIT]),
            .count           (table_count[UNIT]),
            .masked          (table_masked[UNIT]),
            .mask_sel        (table_mask_sel[UNIT]),
            .dep_valid       (table_dep_valid[UNIT]),
            .dep_slot        (table_dep_slot[UNIT]),
            .source_used     (source_used[p]),
            .mask_regs       (mask_regs),
            .known           (known),
            .done            (done),
            .complete        (complete),
            .fetch_ready     (pipe_ready[p]),
            .push_valid      (push_valid[p]),
            .push_token      (push_token[p]),
            .push_entry      (push_entry[p]),
            .push_element    (push_element[p]),
            .push_done_after (push_done_after[p]),
            .push_last       (push_last[p]),
            .push_resolved   (push_resolved[p]),
            .push_waited     (push_waited[p]),
            .finish_valid    (finish_valid[p]),
            .finish_entry    (finish_entry[p])
        );

        vpu_lane_fetch u_fetch (
            .clk             (clk),
            .rst_n           (rst_n),
            .ready           (pipe_ready[p]),
            .push_valid      (push_valid[p]),
            .push_token      (push_token[p]),
            .push_entry      (push_entry[p]),
            .push_element    (push_element[p]),
            .push_done_after (push_done_after[p]),
            .push_last       (push_last[p]),
            .push_resolved   (push_resolved[p]),
            .push_waited     (push_waited[p]),
            .source_read     (source_read[p]),
            .source_reg      (source_reg[p]),
            .dep_valid       (table_dep_valid[UNIT]),
            .dep_slot        (table_dep_slot[UNIT]),
            .done            (done),
            .complete        (complete),
            .request         (request[p]),
            .request_bank    (request_bank[p]),
            .request_address (request_address[p]),
            .grant           (grant[p]),
            .leave_allowed   (leave_allowed[p]),
            .head_valid      (head_valid[p]),
            .head_token      (head_token[p]),
            .head_entry      (head_entry[p]),
            .head_element    (head_element[p]),
            .head_done_after (head_done_after[p]),
            .head_last       (head_last[p]),
            .head_resolved   (head_resolved[p]),
            .leave           (leave[p])
        );
    end

    // ========================================================================
    // Bank arbitration and register file
    // ========================================================================

    // requesters: FMA vs1, vs2, vs3, ALU vs1, vs2, store vs3
    logic [5:0]        reader_request;
    logic [5:0][2:0]   reader_bank;
    logic [5:0][5:0]   reader_address;
    logic [5:0]        reader_grant;

    assign reader_request = {request[PIPE_STORE][2], request[PIPE_ALU][1:0], request[PIPE_FMA]};
    assign reader_bank    = {request_bank[PIPE_STORE][2], request_bank[PIPE_ALU][1:0], request_bank[PIPE_FMA]};
    assign reader_address = {request_address[PIPE_STORE][2], request_address[PIPE_ALU][1:0], request_address[PIPE_FMA]};

    assign grant[PIPE_FMA]   = reader_grant[2:0];
    assign grant[PIPE_ALU]   = {1'b0, reader_grant[4:3]};
    assign grant[PIPE_STORE] = {reader_grant[5], 2'b00};

    logic [7:0]        bank_write;
    logic [7:0][5:0]   bank_write_address;
    logic [7:0]        bank_write_high;
    logic [7:0][1:0]   bank_write_source;
    logic [7:0][63:0]  bank_read_data;
    logic [7:0][5:0]   bank_grant;

    // only the bank that a requester names can grant it
    always_comb begin
        reader_grant = '0;
        for (int b = 0; b < 8; b++)
            reader_grant = reader_grant | bank_grant[b];
    end

    logic [31:0] fma_write_data;
    logic [31:0] alu_write_data;
    logic [31:0] load_write_data;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic [5:0] bank_request;
        logic       read_enable;
        logic [5:0] read_address;
        logic [31:0] write_data;

        for (genvar r = 0; r < 6; r++) begin : g_match
            assign bank_request[r] = reader_request[r] & (reader_bank[r] == 3'(b));
        end

        vpu_lane_arbiter u_arbiter (
            .clk           (clk),
            .rst_n         (rst_n),
            .request       (bank_request),
            .address       (reader_address),
            .write_enable  (bank_write[b]),
            .write_address (bank_write_address[b]),
            .grant         (bank_grant[b]),
            .read_enable   (read_enable),
            .read_address  (read_address)
        );

        always_comb begin
            case (bank_write_source[b])
                2'd0:    write_data = fma_write_data;
                2'd1:    write_data = alu_write_data;
                default: write_data = load_write_data;
            endcase
        end

        vpu_regfile_bank u_bank (
            .clk           (clk),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (bank_read_data[b]),
            .write_enable  (bank_write[b]),
            .write_address (bank_write_address[b]),
            .write_high    (bank_write_high[b]),
            .write_data    (write_data)
        );
    end

    // read buffers
    logic [5:0][63:0] buffer;

    for (genvar r = 0; r < 6; r++) begin : g_buffer
        vpu_lane_readbuf u_readbuf (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .grant      (reader_grant[r]),
            .grant_bank (reader_bank[r]),
            .bank_data  (bank_read_data),
            .data       (buffer[r])
        );
    end

    // ========================================================================
    // Write port
    // ========================================================================

    logic [7:0] alu_slot_taken;
    logic [7:0] next_reserved;
    logic [4:0] fma_head_vd;
    logic [4:0] alu_head_vd;
    logic       alu_head_writes;

    logic       fma_write;
    logic [2:0] fma_write_bank;
    logic [5:0] fma_write_address;
    logic       fma_write_high;
    logic       alu_write;
    logic [2:0] alu_write_bank;
    logic [5:0] alu_write_address;
    logic       alu_write_high;
    logic       load_write;
    logic [2:0] load_write_bank;
    logic [5:0] load_write_address;
    logic       load_write_high;

    assign fma_head_vd     = table_vd[UNIT_FMA][head_entry[PIPE_FMA]];
    assign alu_head_vd     = table_vd[UNIT_ALU][head_entry[PIPE_ALU]];
    logic [1:0][8:0] alu_control;
    logic [8:0]      alu_head_control;

    assign alu_control      = table_control[UNIT_ALU];
    assign alu_head_control = alu_control[head_entry[PIPE_ALU]];
    assign alu_head_writes  = ~head_token[PIPE_ALU] & alu_head_control[6];

    assign leave_allowed[PIPE_FMA] = 1'b1;
    assign leave_allowed[PIPE_ALU] = ~alu_head_writes | ~alu_slot_taken[alu_head_vd[2:0]];

    vpu_lane_writeport u_writeport (
        .clk              (clk),
        .rst_n            (rst_n),
        .fma_reserve      (leave[PIPE_FMA] & ~head_token[PIPE_FMA]),
        .fma_reserve_bank (fma_head_vd[2:0]),
        .alu_reserve      (leave[PIPE_ALU] & alu_head_writes),
        .alu_reserve_bank (alu_head_vd[2:0]),
        .alu_slot_taken   (alu_slot_taken),
        .next_reserved    (next_reserved),
        .fma_write        (fma_write),
        .fma_bank         (fma_write_bank),
        .fma_address      (fma_write_address),
        .fma_high         (fma_write_high),
        .alu_write        (alu_write),
        .alu_bank         (alu_write_bank),
        .alu_address      (alu_write_address),
        .alu_high         (alu_write_high),
        .load_write       (load_write),
        .load_bank        (load_write_bank),
        .load_address     (load_write_address),
        .load_high        (load_write_high),
        .bank_write       (bank_write),
        .bank_address     (bank_write_address),
        .bank_high        (bank_write_high),
        .bank_source      (bank_write_source)
    );

    // ========================================================================
    // FMA unit
    // ========================================================================

    vpu_lane_fma_path u_fma_path (
        .clk              (clk),
        .rst_n            (rst_n),
        .leave            (leave[PIPE_FMA]),
        .leave_token      (head_token[PIPE_FMA]),
        .leave_entry      (head_entry[PIPE_FMA]),
        .leave_element    (head_element[PIPE_FMA]),
        .leave_done_after (head_done_after[PIPE_FMA]),
        .slot             (table_slot[UNIT_FMA]),
        .control          (table_control[UNIT_FMA]),
        .vd               (table_vd[UNIT_FMA]),
        .scalar           (table_scalar[UNIT_FMA]),
        .buffer           (buffer[2:0]),
        .done_valid       (update_valid[PORT_FMA]),
        .done_slot        (update_slot[PORT_FMA]),
        .done_value       (update_value[PORT_FMA]),
        .write_valid      (fma_write),
        .write_bank       (fma_write_bank),
        .write_address    (fma_write_address),
        .write_high       (fma_write_high),
        .write_data       (fma_write_data),
        .flags_valid      (flags_valid[0]),
        .flags_slot       (flags_slot[0]),
        .flags            (flags_in[0])
    );

    assign update_valid[PORT_FMA_EMPTY] = finish_valid[PIPE_FMA];
    assign update_slot[PORT_FMA_EMPTY]  = table_slot[UNIT_FMA][finish_entry[PIPE_FMA]];
    assign update_value[PORT_FMA_EMPTY] = table_count[UNIT_FMA][finish_entry[PIPE_FMA]];

    // ========================================================================
    // ALU unit
    // ========================================================================

    vpu_lane_alu_path u_alu_path (
        .clk                (clk),
        .rst_n              (rst_n),
        .leave              (leave[PIPE_ALU]),
        .leave_token        (head_token[PIPE_ALU]),
        .leave_entry        (head_entry[PIPE_ALU]),
        .leave_element      (head_element[PIPE_ALU]),
        .leave_done_after   (head_done_after[PIPE_ALU]),
        .slot               (table_slot[UNIT_ALU]),
        .op                 (table_op[UNIT_ALU]),
        .control            (table_control[UNIT_ALU]),
        .vd                 (table_vd[UNIT_ALU]),
        .vs1                (table_vs1[UNIT_ALU]),
        .vs2                (table_vs2[UNIT_ALU]),
        .scalar             (table_scalar[UNIT_ALU]),
        .buffer             (buffer[4:3]),
        .mask_regs          (mask_regs),
        .done_valid         (update_valid[PORT_ALU]),
        .done_slot          (update_slot[PORT_ALU]),
        .done_value         (update_value[PORT_ALU]),
        .mask_done_valid    (update_valid[PORT_ALU_MASK]),
        .mask_done_slot     (update_slot[PORT_ALU_MASK]),
        .mask_done_value    (update_value[PORT_ALU_MASK]),
        .write_valid        (alu_write),
        .write_bank         (alu_write_bank),
        .write_address      (alu_write_address),
        .write_high         (alu_write_high),
        .write_data         (alu_write_data),
        .mask_write         (mask_write),
        .mask_write_reg     (mask_write_reg),
        .mask_write_element (mask_write_element),
        .mask_write_bit     (mask_write_bit),
        .flags_valid        (flags_valid[1]),
        .flags_slot         (flags_slot[1]),
        .flags              (flags_in[1])
    );

    assign update_valid[PORT_ALU_EMPTY] = finish_valid[PIPE_ALU];
    assign update_slot[PORT_ALU_EMPTY]  = table_slot[UNIT_ALU][finish_entry[PIPE_ALU]];
    assign update_value[PORT_ALU_EMPTY] = table_count[UNIT_ALU][finish_entry[PIPE_ALU]];

    // ========================================================================
    // Load unit
    // ========================================================================

    vpu_lane_load u_load (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .ld_valid      (ld_valid),
        .ld_data       (ld_data),
        .ld_present    (ld_present),
        .ld_credit     (ld_credit),
        .pending       (table_pending[UNIT_LOAD]),
        .issue_clear   (table_clear[UNIT_LOAD]),
        .slot          (table_slot[UNIT_LOAD]),
        .vd            (table_vd[UNIT_LOAD]),
        .masked        (table_masked[UNIT_LOAD]),
        .mask_sel      (table_mask_sel[UNIT_LOAD]),
        .count         (table_count[UNIT_LOAD]),
        .beats         (table_beats[UNIT_LOAD]),
        .dep_valid     (table_dep_valid[UNIT_LOAD]),
        .dep_slot      (table_dep_slot[UNIT_LOAD]),
        .mask_regs     (mask_regs),
        .known         (known),
        .next_reserved (next_reserved),
        .done_valid    (update_valid[PORT_LOAD]),
        .done_slot     (update_slot[PORT_LOAD]),
        .done_value    (update_value[PORT_LOAD]),
        .write_valid   (load_write),
        .write_bank    (load_write_bank),
        .write_address (load_write_address),
        .write_high    (load_write_high),
        .write_data    (load_write_data)
    );

    // ========================================================================
    // Store unit
    // ========================================================================

    vpu_lane_store u_store (
        .clk            (clk),
        .rst_n          (rst_n),
        .leave          (leave[PIPE_STORE]),
        .leave_token    (head_token[PIPE_STORE]),
        .leave_entry    (head_entry[PIPE_STORE]),
        .leave_element  (head_element[PIPE_STORE]),
        .leave_last     (head_last[PIPE_STORE]),
        .leave_resolved (head_resolved[PIPE_STORE]),
        .leave_allowed  (leave_allowed[PIPE_STORE]),
        .slot           (table_slot[UNIT_STORE]),
        .count          (table_count[UNIT_STORE]),
        .buffer         (buffer[5]),
        .done_valid     (update_valid[PORT_STORE]),
        .done_slot      (update_slot[PORT_STORE]),
        .done_value     (update_value[PORT_STORE]),
        .st_valid       (st_valid),
        .st_data        (st_data),
        .st_beat        (st_beat),
        .st_active      (st_active),
        .st_last        (st_last),
        .st_credit      (st_credit)
    );

endmodule
