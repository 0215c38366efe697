// ============================================================================
// agogo_vpu_tb.sv : self-checking top-level testbench of Agogo-VPU
// ============================================================================

`timescale 1ns/1ps

module agogo_vpu_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int LANES            = 6;
    localparam int VLMAX            = 32 * LANES;
    localparam int SCAN_CHAINS      = 4 * LANES + 5;
    localparam int RECORD_BITS      = 280;
    localparam int PROGRAM_DEPTH    = 1 << 16;
    localparam int HANG_CYCLES      = 5000;
    localparam real DRIVE_SKEW_NS   = 0.1;
    localparam real RING_HALF_NS    = 5.0;
    localparam real TIME_LIMIT_NS   = 4.0e6;

    localparam logic [7:0] KIND_OP      = 8'h01;
    localparam logic [7:0] KIND_LOAD    = 8'h02;
    localparam logic [7:0] KIND_CMP     = 8'h03;
    localparam logic [7:0] KIND_STORE   = 8'h04;
    localparam logic [7:0] KIND_IDLE    = 8'h05;
    localparam logic [7:0] KIND_RESET   = 8'h06;
    localparam logic [7:0] KIND_RELEASE = 8'h07;
    localparam logic [7:0] KIND_BOUND   = 8'h08;
    localparam logic [7:0] KIND_STALL   = 8'h09;
    localparam logic [7:0] KIND_MEASURE = 8'h0A;
    localparam logic [7:0] KIND_DELAY   = 8'h0B;
    localparam logic [7:0] KIND_CHAINED = 8'h0C;
    localparam logic [7:0] KIND_END     = 8'hFF;

    localparam int TRIGGER_NONE       = 0;
    localparam int TRIGGER_OP         = 1;
    localparam int TRIGGER_LOAD       = 2;
    localparam int TRIGGER_STORE      = 3;
    localparam int TRIGGER_COMPLETION = 4;

    localparam logic [7:0] RING_ID            = 8'h00;
    localparam logic [7:0] RING_STATUS        = 8'h01;
    localparam logic [7:0] RING_FLAGS         = 8'h02;
    localparam logic [7:0] RING_OP_COUNT      = 8'h03;
    localparam logic [7:0] RING_ELEMENT_COUNT = 8'h04;
    localparam logic [7:0] RING_SCRATCH       = 8'h05;
    localparam logic [31:0] RING_ID_VALUE     = 32'h41560100 + LANES;

    localparam logic [1:0] CMD_READ     = 2'b01;
    localparam logic [1:0] CMD_WRITE    = 2'b10;
    localparam logic [1:0] CMD_RESPONSE = 2'b11;

    // ========================================================================
    // Ports
    // ========================================================================

    logic                   clk = 1'b0;
    logic                   rst_n = 1'b0;
    logic                   ring_clk = 1'b0;
    logic                   ring_rst_n = 1'b0;

    logic                   seq_op_valid = 1'b0;
    logic [95:0]            seq_op_data = '0;
    logic                   seq_op_ready;
    logic                   seq_cmp_valid;
    logic [7:0]             seq_cmp_flags;

    logic                   lsu_ld_valid = 1'b0;
    logic [255:0]           lsu_ld_data = '0;
    logic [7:0]             lsu_ld_mask = '0;
    logic                   lsu_ld_ready;

    logic                   lsu_st_valid;
    logic [255:0]           lsu_st_data;
    logic [7:0]             lsu_st_mask;
    logic [4:0]             lsu_st_index;
    logic                   lsu_st_last;
    logic                   lsu_st_ready = 1'b0;

    logic                   ring_in_valid = 1'b0;
    logic [7:0]             ring_in_data = '0;
    logic                   ring_out_valid;
    logic [7:0]             ring_out_data;

    logic                   scan_en = 1'b0;
    logic [SCAN_CHAINS-1:0] scan_in = '0;
    logic [SCAN_CHAINS-1:0] scan_out;

    agogo_vpu dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .seq_op_valid   (seq_op_valid),
        .seq_op_data    (seq_op_data),
        .seq_op_ready   (seq_op_ready),
        .seq_cmp_valid  (seq_cmp_valid),
        .seq_cmp_flags  (seq_cmp_flags),
        .lsu_ld_valid   (lsu_ld_valid),
        .lsu_ld_data    (lsu_ld_data),
        .lsu_ld_mask    (lsu_ld_mask),
        .lsu_ld_ready   (lsu_ld_ready),
        .lsu_st_valid   (lsu_st_valid),
        .lsu_st_data    (lsu_st_data),
        .lsu_st_mask    (lsu_st_mask),
        .lsu_st_index   (lsu_st_index),
        .lsu_st_last    (lsu_st_last),
        .lsu_st_ready   (lsu_st_ready),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Run state
    // ========================================================================

    string       test_name;
    int          seed = 1;
    real         clk_half_ns = 0.625;
    bit          clk_running = 1'b1;
    longint      cycle = 0;
    bit          failed = 1'b0;
    bit          keep_going = 1'b0;

    logic [RECORD_BITS-1:0] program_words [PROGRAM_DEPTH];

    logic [95:0]  op_queue [$];
    logic [263:0] load_queue [$];
    logic [7:0]   completion_queue [$];
    logic [269:0] store_queue [$];
    logic [95:0]  accepted_queue [$];

    // traffic shaping
    int          seq_idle_pct = 0;
    int          load_idle_pct = 0;
    int          store_low_pct = 0;
    int          store_mode = 0;
    logic [31:0] seq_random = 32'h1234_5677;
    logic [31:0] load_random = 32'h0bad_cafe;
    logic [31:0] store_random = 32'h5eed_0001;
    logic [31:0] misc_random = 32'h7777_1111;

    // counters
    longint      ops_accepted = 0;
    longint      completions = 0;
    longint      load_beats = 0;
    longint      store_beats = 0;
    longint      last_progress = 0;
    longint      resets_done = 0;
    longint      triggers_hit = 0;
    longint      bounds_checked = 0;
    longint      stability_checks = 0;

    // clk-domain register model, from completions seen
    logic [31:0] model_op_count = '0;
    logic [31:0] model_element_count = '0;
    logic [7:0]  model_flags = '0;

    // finish-time bound
    bit          bound_armed = 1'b0;
    bit          bound_active = 1'b0;
    int          bound_limit = 0;
    int          bound_floor = 0;
    int          bound_ordinal = 0;
    longint      bound_op_number = 0;
    longint      bound_accept_cycle = 0;
    longint      bound_least_margin = 0;

    // chaining: a store beat that must leave before its producer completes
    bit          chain_armed = 1'b0;
    bit          chain_waiting_store = 1'b0;
    int          chain_ordinal = 0;
    longint      chain_producer = 0;
    longint      chain_beat = 0;
    bit          chain_producer_done = 1'b0;
    longint      chain_producer_cycle = 0;
    longint      chains_checked = 0;

    // load completion after its beats
    longint      load_beats_earlier = 0;
    longint      load_beats_owed = 0;
    longint      loads_checked = 0;

    // throughput window
    bit          measure_active = 1'b0;
    longint      measure_base = 0;
    int          measure_skip = 0;
    int          measure_window = 0;
    longint      measure_start_cycle = 0;
    longint      measure_elements = 0;
    real         dense_figure = 0.0;
    bit          measure_done = 1'b0;

    // reset bookkeeping
    bit          rst_sampled_prev = 1'b1;
    int          reset_low_edges = 0;
    int          edges_since_release = 1000;
    bit          seq_ready_seen = 1'b1;
    bit          load_ready_seen = 1'b1;

    // store stability
    bit          store_pending_prev = 1'b0;
    logic [270:0] store_word_prev = '0;

    // random stimulus, whose outputs are not checked
    bit          random_core_traffic = 1'b0;
    bit          random_ring_traffic = 1'b0;
    bit          seq_drove_random = 1'b0;
    bit          load_drove_random = 1'b0;
    bit          core_judged = 1'b1;
    bit          ring_judged = 1'b1;
    logic [31:0] traffic_random = 32'h3141_5926;
    longint      last_random_completion = 0;
    longint      random_ops_accepted = 0;
    longint      random_load_beats = 0;
    longint      random_completions = 0;
    real         ring_stretch_ns = 0.0;

    // ========================================================================
    // Helpers
    // ========================================================================

    function automatic logic [31:0] xorshift(logic [31:0] value);
        logic [31:0] x;
        x = value;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    function automatic logic [95:0] make_op(logic [7:0] opcode, logic [4:0] vd, logic [4:0] vs1,
                                            logic [4:0] vs2, logic [4:0] vs3, logic [2:0] vm,
                                            logic masked, logic [8:0] vl, logic [31:0] scalar);
        logic [95:0] word;
        word = '0;
        word[7:0] = opcode;
        word[12:8] = vd;
        word[17:13] = vs1;
        word[22:18] = vs2;
        word[27:23] = vs3;
        word[30:28] = vm;
        word[31] = masked;
        word[40:32] = vl;
        word[95:64] = scalar;
        return word;
    endfunction

    // Operation words for random stimulus: mostly legal opcodes, so that every unit is reached.
    function automatic logic [95:0] random_op_word(logic [31:0] first, logic [31:0] second, logic [31:0] third);
        logic [7:0] opcode;
        int         pick;
        if (first[2:0] == 3'd0)
            return {first, second, third};
        pick = int'(second % 48);
        if (pick < 10)
            opcode = 8'h10 + 8'(pick);
        else if (pick < 23)
            opcode = 8'h20 + 8'(pick - 10);
        else if (pick < 31)
            opcode = 8'h30 + 8'(pick - 23);
        else if (pick < 36)
            opcode = 8'h38 + 8'(pick - 31);
        else if (pick < 42)
            opcode = 8'h40;
        else
            opcode = 8'h48;
        return make_op(opcode, third[4:0], third[9:5], third[14:10], third[19:15], third[22:20],
                       third[23], 9'(third % (VLMAX + 1)), xorshift(third));
    endfunction

    // +keep_going prints every miss and runs on, to count them
    task automatic fail(string reason);
        if (!failed || keep_going)
            $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
        failed = 1'b1;
        if (!keep_going)
            $finish;
    endtask

    final begin
        if (failed)
            $display("  ops accepted %0d, completions %0d, load beats %0d, store beats %0d, queued ops %0d, load beats %0d, completions %0d, store beats %0d",
                     ops_accepted, completions, load_beats, store_beats,
                     op_queue.size(), load_queue.size(), completion_queue.size(), store_queue.size());
    end

    function automatic bit queues_empty();
        return op_queue.size() == 0 && load_queue.size() == 0 &&
               completion_queue.size() == 0 && store_queue.size() == 0;
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin : clock_core
        real period_ns;
        if ($value$plusargs("period_ns=%f", period_ns))
            clk_half_ns = period_ns / 2.0;
        forever begin
            #(clk_half_ns);
            if (clk_running || clk)
                clk = ~clk;
        end
    end

    // The ring clock starts off the core clock's edges and is never in phase with them.
    // A stretch delays every later ring edge, moving the phase between the clocks.
    initial begin : clock_ring
        #(0.37);
        forever begin
            #(RING_HALF_NS + ring_stretch_ns);
            ring_stretch_ns = 0.0;
            ring_clk = ~ring_clk;
        end
    end

    initial begin : time_limit
        #(TIME_LIMIT_NS);
        fail("time limit reached");
        $finish;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ========================================================================
    // Reset and port-state checks
    // ========================================================================

    always @(posedge clk) begin
        if (!rst_n && !rst_sampled_prev) begin
            if (seq_op_ready !== 1'b0)
                fail("seq_op_ready high from the second cycle of rst_n");
            if (lsu_ld_ready !== 1'b0)
                fail("lsu_ld_ready high from the second cycle of rst_n");
            if (lsu_st_valid !== 1'b0)
                fail("lsu_st_valid high from the second cycle of rst_n");
            if (seq_cmp_valid !== 1'b0)
                fail("seq_cmp_valid high from the second cycle of rst_n");
        end

        if (!rst_n) begin
            reset_low_edges = reset_low_edges + 1;
            edges_since_release = 0;
            seq_ready_seen = 1'b0;
            load_ready_seen = 1'b0;
        end else begin
            if (seq_op_ready === 1'b1)
                seq_ready_seen = 1'b1;
            if (lsu_ld_ready === 1'b1)
                load_ready_seen = 1'b1;
            edges_since_release = edges_since_release + 1;
            // ready may rise at the fourth edge after rst_n was first sampled high
            if (edges_since_release == 5 && !(seq_ready_seen && load_ready_seen))
                fail("seq_op_ready or lsu_ld_ready not high within 4 cycles after rst_n");
        end

        if (rst_n && core_judged && (seq_cmp_valid === 1'bx || lsu_st_valid === 1'bx ||
                      seq_op_ready === 1'bx || lsu_ld_ready === 1'bx))
            fail("control output unknown after reset");

        rst_sampled_prev = rst_n;
    end

    // ========================================================================
    // Sequencer driver
    // ========================================================================

    always @(posedge clk) begin
        if (rst_n && seq_op_valid && seq_op_ready && seq_drove_random)
            random_ops_accepted = random_ops_accepted + 1;
        if (rst_n && seq_op_valid && seq_op_ready && !seq_drove_random) begin
            if (op_queue.size() == 0 || op_queue[0] !== seq_op_data)
                fail("bench sequencer queue out of step");
            accepted_queue.push_back(op_queue.pop_front());
            ops_accepted = ops_accepted + 1;
            last_progress = cycle;
            if (bound_armed) begin
                bound_armed = 1'b0;
                bound_active = 1'b1;
                bound_op_number = ops_accepted + longint'(bound_ordinal);
                bound_accept_cycle = cycle;
            end
        end

        #(DRIVE_SKEW_NS);

        seq_random = xorshift(seq_random);
        seq_drove_random = random_core_traffic;
        if (random_core_traffic) begin
            traffic_random = xorshift(traffic_random);
            seq_op_valid = seq_random[7];
            seq_op_data = random_op_word(seq_random, traffic_random, xorshift(traffic_random));
        end else if (op_queue.size() != 0 && (seq_random % 100) >= seq_idle_pct) begin
            seq_op_valid = 1'b1;
            seq_op_data = op_queue[0];
        end else begin
            seq_op_valid = 1'b0;
            seq_op_data = {seq_random, xorshift(seq_random), seq_random ^ 32'h5a5a_5a5a};
        end
    end

    // ========================================================================
    // Completion monitor
    // ========================================================================

    always @(posedge clk) begin
        if (seq_cmp_valid && !core_judged) begin
            last_random_completion = cycle;
            random_completions = random_completions + 1;
        end
        if (rst_n && seq_cmp_valid && core_judged) begin
            logic [95:0] op_word;
            logic [7:0]  expected;
            if (completion_queue.size() == 0 || accepted_queue.size() == 0)
                fail($sformatf("completion without an accepted operation (flags %02h)", seq_cmp_flags));
            expected = completion_queue.pop_front();
            op_word = accepted_queue.pop_front();
            completions = completions + 1;
            last_progress = cycle;
            if (seq_cmp_flags !== expected)
                fail($sformatf("completion %0d flags %02h, expected %02h (op %024h)",
                               completions, seq_cmp_flags, expected, op_word));

            if (op_word[7:0] == 8'h40 && !expected[5]) begin
                loads_checked = loads_checked + 1;
                load_beats_owed = load_beats_owed + (longint'(op_word[40:32]) + LANES - 1) / LANES;
                if (load_beats_earlier < load_beats_owed)
                    fail($sformatf("load %024h completed with %0d of its beats not yet transferred",
                                   op_word, load_beats_owed - load_beats_earlier));
            end

            if (chain_armed && completions == chain_producer) begin
                chain_producer_done = 1'b1;
                chain_producer_cycle = cycle;
            end

            model_op_count = model_op_count + 1;
            model_flags = model_flags | (seq_cmp_flags & 8'h3f);
            if (!seq_cmp_flags[5])
                model_element_count = model_element_count + 32'(op_word[40:32]);

            if (bound_active && completions == bound_op_number) begin
                bound_active = 1'b0;
                bounds_checked = bounds_checked + 1;
                if (bounds_checked == 1 || longint'(bound_limit) - (cycle - bound_accept_cycle) < bound_least_margin)
                    bound_least_margin = longint'(bound_limit) - (cycle - bound_accept_cycle);
                if (cycle - bound_accept_cycle > longint'(bound_limit))
                    fail($sformatf("operation %024h completed %0d cycles after acceptance, bound %0d",
                                   op_word, cycle - bound_accept_cycle, bound_limit));
                if (cycle - bound_accept_cycle < longint'(bound_floor))
                    fail($sformatf("operation %024h completed %0d cycles after acceptance, earlier than %0d",
                                   op_word, cycle - bound_accept_cycle, bound_floor));
            end

            if (measure_active) begin
                if (completions - measure_base == longint'(measure_skip))
                    measure_start_cycle = cycle;
                else if (completions - measure_base > longint'(measure_skip)) begin
                    measure_elements = measure_elements + longint'(op_word[40:32]);
                    if (completions - measure_base == longint'(measure_skip + measure_window)) begin
                        measure_active = 1'b0;
                        measure_done = 1'b1;
                        dense_figure = real'(measure_elements) / real'(LANES) /
                                       real'(cycle - measure_start_cycle);
                    end
                end
            end
        end
    end

    // ========================================================================
    // Load driver
    // ========================================================================

    always @(posedge clk) begin
        if (rst_n && lsu_ld_valid && lsu_ld_ready && load_drove_random)
            random_load_beats = random_load_beats + 1;
        if (rst_n && lsu_ld_valid && lsu_ld_ready && !load_drove_random) begin
            if (load_queue.size() == 0 || load_queue[0] !== {lsu_ld_mask, lsu_ld_data})
                fail("bench load queue out of step");
            void'(load_queue.pop_front());
            load_beats = load_beats + 1;
            // Nonblocking, so the completion monitor counts only transfers at earlier edges.
            load_beats_earlier <= load_beats_earlier + 1;
            last_progress = cycle;
        end

        #(DRIVE_SKEW_NS);

        load_random = xorshift(load_random);
        load_drove_random = random_core_traffic;
        if (random_core_traffic) begin
            lsu_ld_valid = load_random[11];
            lsu_ld_mask = load_random[7:0];
            lsu_ld_data = {8{xorshift(load_random)}} ^ {32{load_random[31:24]}};
        end else if (load_queue.size() != 0 && (load_random % 100) >= load_idle_pct) begin
            lsu_ld_valid = 1'b1;
            {lsu_ld_mask, lsu_ld_data} = load_queue[0];
        end else begin
            lsu_ld_valid = 1'b0;
            lsu_ld_mask = load_random[7:0];
            lsu_ld_data = {8{load_random ^ 32'h3c3c_c3c3}};
        end
    end

    // ========================================================================
    // Store monitor
    // ========================================================================

    always @(posedge clk) begin
        logic [270:0] store_word;
        store_word = {lsu_st_valid, lsu_st_last, lsu_st_index, lsu_st_mask, lsu_st_data};

        // an offered beat stays until it is transferred
        if (rst_n && rst_sampled_prev && store_pending_prev && core_judged) begin
            stability_checks = stability_checks + 1;
            if (lsu_st_valid !== 1'b1)
                fail("lsu_st_valid dropped before its beat was transferred");
            if (store_word !== store_word_prev)
                fail("store beat changed while waiting for lsu_st_ready");
        end
        store_pending_prev = rst_n && lsu_st_valid && !lsu_st_ready;
        store_word_prev = store_word;

        if (rst_n && lsu_st_valid && lsu_st_ready && core_judged) begin
            logic [269:0] expected;
            logic [255:0] data_mask;
            if (store_queue.size() == 0)
                fail($sformatf("unexpected store beat index %0d mask %02h last %0d",
                               lsu_st_index, lsu_st_mask, lsu_st_last));
            expected = store_queue.pop_front();
            store_beats = store_beats + 1;
            last_progress = cycle;
            for (int j = 0; j < 8; j++)
                data_mask[32*j +: 32] = {32{expected[256 + j]}};
            if (lsu_st_last !== expected[269] || lsu_st_index !== expected[268:264] ||
                lsu_st_mask !== expected[263:256] ||
                (lsu_st_data & data_mask) !== (expected[255:0] & data_mask))
                fail($sformatf("store beat %0d: index %0d mask %02h last %0d data %064h, expected index %0d mask %02h last %0d data %064h",
                               store_beats, lsu_st_index, lsu_st_mask, lsu_st_last, lsu_st_data & data_mask,
                               expected[268:264], expected[263:256], expected[269], expected[255:0] & data_mask));
            if (chain_armed && !chain_waiting_store && store_beats == chain_beat) begin
                chain_armed = 1'b0;
                chains_checked = chains_checked + 1;
                if (chain_producer_done && chain_producer_cycle < cycle)
                    fail($sformatf("store beat %0d left %0d cycles after its producer (operation %0d) completed",
                                   store_beats, cycle - chain_producer_cycle, chain_producer));
            end
        end

        #(DRIVE_SKEW_NS);

        store_random = xorshift(store_random);
        case (store_mode)
            0: lsu_st_ready = 1'b1;
            1: lsu_st_ready = (store_random % 100) >= store_low_pct;
            2: lsu_st_ready = cycle[0];
            3: lsu_st_ready = cycle[1];
            default: lsu_st_ready = (store_random % 100) >= store_low_pct && cycle[0];
        endcase
    end

    // ========================================================================
    // Watchdog
    // ========================================================================

    always @(posedge clk) begin
        if (queues_empty() || !rst_n)
            last_progress = cycle;
        if (cycle - last_progress > HANG_CYCLES)
            fail($sformatf("hang: no transfer or completion for %0d cycles", HANG_CYCLES));
    end

    // ========================================================================
    // Ring monitor and driver
    // ========================================================================

    logic [8:0]  ring_tx_queue [$];
    int          ring_tx_tag_queue [$];
    longint      ring_edges = 0;
    logic [2:0]  ring_rst_history = '0;
    logic [2:0]  ring_valid_history = '0;
    logic [7:0]  ring_data_history [3] = '{default: 8'h00};
    int          ring_tag_history [3] = '{default: 0};
    int          ring_drive_tag = 0;
    logic [8:0]  ring_result [int];
    logic [31:0] ring_random = 32'h2468_ace1;
    longint      ring_words_checked = 0;

    always @(posedge ring_clk) begin
        bit expected_valid;

        ring_edges = ring_edges + 1;
        ring_rst_history = {ring_rst_history[1:0], ring_rst_n};
        ring_valid_history = {ring_valid_history[1:0], ring_in_valid};
        ring_data_history[2] = ring_data_history[1];
        ring_data_history[1] = ring_data_history[0];
        ring_data_history[0] = ring_in_data;
        ring_tag_history[2] = ring_tag_history[1];
        ring_tag_history[1] = ring_tag_history[0];
        ring_tag_history[0] = ring_drive_tag;

        // a word sampled at edge n leaves in the cycle sampled at edge n+2
        if (ring_edges >= 4) begin
            expected_valid = ring_rst_history[2] && ring_rst_history[1] && ring_valid_history[2];
            if (ring_judged && ring_out_valid !== expected_valid)
                fail($sformatf("ring_out_valid %0b, expected %0b two ring cycles after the input word",
                               ring_out_valid, expected_valid));
            if (ring_judged && !ring_out_valid && ring_out_data !== 8'h00)
                fail("ring_out_data not zero while ring_out_valid is low");
            if (expected_valid && ring_tag_history[2] != 0)
                ring_result[ring_tag_history[2]] = {1'b1, ring_out_data};
            ring_words_checked = ring_words_checked + 1;
        end

        #(DRIVE_SKEW_NS);

        ring_random = xorshift(ring_random);
        if (ring_tx_queue.size() != 0) begin
            {ring_in_valid, ring_in_data} = ring_tx_queue.pop_front();
            ring_drive_tag = ring_tx_tag_queue.pop_front();
            if (!ring_in_valid)
                ring_in_data = ring_random[7:0];
        end else if (random_ring_traffic) begin
            // mostly valid words, with many executed headers and known addresses
            ring_in_valid = ring_random[31:29] != 3'd0;
            case (ring_random[28:27])
                2'd0:    ring_in_data = {ring_random[26] ? CMD_WRITE : CMD_READ, 6'd0};
                2'd1:    ring_in_data = {5'd0, ring_random[10:8]};
                default: ring_in_data = ring_random[7:0];
            endcase
            ring_drive_tag = 0;
        end else begin
            ring_in_valid = 1'b0;
            ring_in_data = ring_random[7:0];
            ring_drive_tag = 0;
        end
    end

    // ========================================================================
    // Program interpreter
    // ========================================================================

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
        #(2 * DRIVE_SKEW_NS);
    endtask

    task automatic wait_idle();
        while (!queues_empty() || bound_active || bound_armed) begin
            @(posedge clk);
            #(2 * DRIVE_SKEW_NS);
        end
    endtask

    task automatic flush_queues();
        op_queue.delete();
        load_queue.delete();
        completion_queue.delete();
        store_queue.delete();
        accepted_queue.delete();
        bound_armed = 1'b0;
        bound_active = 1'b0;
        measure_active = 1'b0;
        store_pending_prev = 1'b0;
        chain_armed = 1'b0;
        chain_waiting_store = 1'b0;
        load_beats_owed = load_beats_earlier;
    endtask

    // rst_n falls in a cycle where the chosen handshake is presented, so the DUT samples it
    // low at the edge that would have made the transfer.
    task automatic assert_core_reset(int trigger, bit required, int delay);
        int  waited;
        bit  hit;
        wait_cycles(delay);
        hit = (trigger == TRIGGER_NONE);
        waited = 0;
        while (!hit && waited < 4000) begin
            case (trigger)
                TRIGGER_OP:         hit = seq_op_valid && seq_op_ready;
                TRIGGER_LOAD:       hit = lsu_ld_valid && lsu_ld_ready;
                TRIGGER_STORE:      hit = lsu_st_valid && lsu_st_ready;
                TRIGGER_COMPLETION: hit = seq_cmp_valid;
                default:            hit = 1'b1;
            endcase
            if (!hit) begin
                wait_cycles(1);
                waited = waited + 1;
            end
        end
        if (trigger != TRIGGER_NONE && hit)
            triggers_hit = triggers_hit + 1;
        if (required && !hit)
            fail($sformatf("reset trigger %0d never seen", trigger));
        start_core_reset();
    endtask

    task automatic start_core_reset();
        rst_n = 1'b0;
        reset_low_edges = 0;
        flush_queues();
        resets_done = resets_done + 1;
    endtask

    task automatic release_core_reset(int length);
        while (reset_low_edges < length) begin
            @(posedge clk);
            #(2 * DRIVE_SKEW_NS);
        end
        rst_n = 1'b1;
        model_op_count = '0;
        model_element_count = '0;
        model_flags = '0;
    endtask

    task automatic power_on_reset();
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (100) @(posedge clk);
        #(2 * DRIVE_SKEW_NS);
        rst_n = 1'b1;
        @(posedge ring_clk);
        #(DRIVE_SKEW_NS);
        ring_rst_n = 1'b1;
        wait_cycles(8);
    endtask

    task automatic run_program(string file_name);
        int  pc;
        bit  running;
        logic [RECORD_BITS-1:0] word;
        logic [RECORD_BITS-9:0] payload;
        int  reset_length;

        for (int i = 0; i < PROGRAM_DEPTH; i++)
            program_words[i] = {272'h0, 8'hEE};
        $readmemh(file_name, program_words);
        if (program_words[0][7:0] == 8'hEE)
            fail($sformatf("vector file %s missing or empty", file_name));

        // $finish takes effect only once time moves, so a failed read stops here
        pc = 0;
        running = !failed;
        reset_length = 32;
        while (running) begin
            if (pc >= PROGRAM_DEPTH) begin
                fail("vector file has no end record");
                break;
            end
            word = program_words[pc];
            payload = word[RECORD_BITS-1:8];
            pc = pc + 1;
            case (word[7:0])
                KIND_OP:      op_queue.push_back(payload[95:0]);
                KIND_LOAD:    load_queue.push_back(payload[263:0]);
                KIND_CMP:     completion_queue.push_back(payload[7:0]);
                KIND_STORE: begin
                    store_queue.push_back(payload[269:0]);
                    if (chain_waiting_store) begin
                        chain_waiting_store = 1'b0;
                        chain_beat = store_beats + longint'(store_queue.size()) + longint'(chain_ordinal);
                    end
                end
                // the last operation pushed is a producer, and the given beat of the
                // next store must be transferred no later than the producer's completion
                KIND_CHAINED: begin
                    chain_armed = 1'b1;
                    chain_waiting_store = 1'b1;
                    chain_ordinal = int'(payload[15:0]);
                    chain_producer = completions + longint'(accepted_queue.size()) + longint'(op_queue.size());
                    chain_producer_done = 1'b0;
                end
                KIND_IDLE:    wait_idle();
                KIND_DELAY:   wait_cycles(int'(payload[31:0]));
                KIND_STALL: begin
                    seq_idle_pct = int'(payload[7:0]);
                    load_idle_pct = int'(payload[15:8]);
                    store_low_pct = int'(payload[23:16]);
                    store_mode = int'(payload[31:24]);
                end
                // the operation that follows, or the given one after it, completes between
                // the two limits, counted from the acceptance of the one that follows
                KIND_BOUND: begin
                    wait_idle();
                    bound_armed = 1'b1;
                    bound_limit = int'(payload[15:0]);
                    bound_floor = int'(payload[31:16]);
                    bound_ordinal = int'(payload[39:32]);
                end
                KIND_MEASURE: begin
                    measure_active = 1'b1;
                    measure_base = completions;
                    measure_skip = int'(payload[15:0]);
                    measure_window = int'(payload[31:16]);
                    measure_elements = 0;
                end
                KIND_RESET: begin
                    reset_length = int'(payload[15:0]);
                    assert_core_reset(int'(payload[23:16]), payload[24], int'(payload[63:32]));
                end
                KIND_RELEASE: release_core_reset(reset_length);
                KIND_END:     running = 1'b0;
                default:      fail($sformatf("vector file record %0d has unknown kind %02h", pc - 1, word[7:0]));
            endcase
            if (failed)
                running = 1'b0;
        end

        wait_idle();
        wait_cycles(200);
        if (!queues_empty())
            fail("traffic left after the end of the vector file");
    endtask

    // ========================================================================
    // Ring access helpers
    // ========================================================================

    int ring_next_tag = 1;

    task automatic ring_wait(int count);
        repeat (count) @(posedge ring_clk);
        #(2 * DRIVE_SKEW_NS);
    endtask

    task automatic ring_push(bit valid, logic [7:0] data, output int tag);
        tag = valid ? ring_next_tag : 0;
        if (valid)
            ring_next_tag = ring_next_tag + 1;
        ring_tx_queue.push_back({valid, data});
        ring_tx_tag_queue.push_back(tag);
    endtask

    task automatic ring_collect(int tag, output logic [7:0] data);
        int waited;
        waited = 0;
        while (!ring_result.exists(tag)) begin
            ring_wait(1);
            waited = waited + 1;
            if (waited > 400)
                fail($sformatf("ring word %0d never left the station", tag));
        end
        data = ring_result[tag][7:0];
        ring_result.delete(tag);
    endtask

    // One process sends every packet, so that the many call sites stay small.
    logic [7:0] packet_words_in [6];
    logic [7:0] packet_words_out [6];
    int         packet_length = 0;
    bit         packet_idle_after = 1'b0;
    bit         packet_pending = 1'b0;

    initial begin : packet_server
        int tags[6];
        int idle_tag;
        forever begin
            wait (packet_pending);
            for (int i = 0; i < 6; i++)
                packet_words_out[i] = 8'h00;
            for (int i = 0; i < packet_length; i++)
                ring_push(1'b1, packet_words_in[i], tags[i]);
            if (packet_idle_after)
                ring_push(1'b0, 8'h00, idle_tag);
            for (int i = 0; i < packet_length; i++)
                ring_collect(tags[i], packet_words_out[i]);
            packet_pending = 1'b0;
        end
    end

    // Sends one packet of six words (fewer when cut short), optionally followed by an idle
    // word, and returns the words that left the station.
    task automatic ring_packet(logic [7:0] words_in[6], int length, bit idle_after, output logic [7:0] words_out[6]);
        packet_words_in = words_in;
        packet_length = length;
        packet_idle_after = idle_after;
        packet_pending = 1'b1;
        wait (!packet_pending);
        words_out = packet_words_out;
    endtask

    // One process makes every register access as well.
    logic [1:0]  access_command;
    logic [5:0]  access_hop;
    logic [7:0]  access_address;
    logic [31:0] access_data;
    int          access_check = 0;
    logic [5:0]  access_expected_status;
    logic [31:0] access_expected_value;
    string       access_what;
    logic [5:0]  access_status;
    logic [31:0] access_value;
    logic [7:0]  access_words_out [6];
    bit          access_pending = 1'b0;

    initial begin : access_server
        logic [7:0] words_in[6];
        forever begin
            wait (access_pending);
            words_in[0] = {access_command, access_hop};
            words_in[1] = access_address;
            for (int i = 0; i < 4; i++)
                words_in[2 + i] = access_data[8*i +: 8];
            packet_words_in = words_in;
            packet_length = 6;
            packet_idle_after = 1'b1;
            packet_pending = 1'b1;
            wait (!packet_pending);
            access_words_out = packet_words_out;
            access_status = access_words_out[0][5:0];
            access_value = {access_words_out[5], access_words_out[4], access_words_out[3], access_words_out[2]};
            if (access_hop == 6'd0 && (access_command == CMD_READ || access_command == CMD_WRITE)) begin
                if (access_words_out[0][7:6] !== CMD_RESPONSE)
                    fail($sformatf("ring access to %02h answered with header %02h", access_address, access_words_out[0]));
                if (access_words_out[1] !== access_address)
                    fail("ring response changed the address word");
                if (access_command == CMD_WRITE && access_value !== access_data)
                    fail("ring write response changed the data words");
                if (access_command == CMD_READ && access_status != 6'd0 && access_value !== 32'h0)
                    fail($sformatf("ring read of %02h with status %0d returned data %08h",
                                   access_address, access_status, access_value));
            end
            if (access_check == 1 && (access_status !== access_expected_status || access_value !== access_expected_value))
                fail($sformatf("%s: ring read of %02h gave status %0d data %08h, expected status %0d data %08h",
                               access_what, access_address, access_status, access_value,
                               access_expected_status, access_expected_value));
            if (access_check == 2 && access_status !== access_expected_status)
                fail($sformatf("%s: ring write of %02h gave status %0d, expected %0d",
                               access_what, access_address, access_status, access_expected_status));
            access_pending = 1'b0;
        end
    end

    task automatic ring_request(logic [1:0] command, logic [5:0] hop, logic [7:0] address, logic [31:0] data, int check);
        access_command = command;
        access_hop = hop;
        access_address = address;
        access_data = data;
        access_check = check;
        access_pending = 1'b1;
        wait (!access_pending);
    endtask

    task automatic ring_access(logic [1:0] command, logic [5:0] hop, logic [7:0] address, logic [31:0] data,
                               output logic [5:0] status, output logic [31:0] value, output logic [7:0] words_out[6]);
        ring_request(command, hop, address, data, 0);
        status = access_status;
        value = access_value;
        words_out = access_words_out;
    endtask

    task automatic ring_read(logic [7:0] address, output logic [5:0] status, output logic [31:0] value);
        ring_request(CMD_READ, 6'd0, address, 32'h0, 0);
        status = access_status;
        value = access_value;
    endtask

    task automatic ring_write(logic [7:0] address, logic [31:0] data, output logic [5:0] status);
        ring_request(CMD_WRITE, 6'd0, address, data, 0);
        status = access_status;
    endtask

    task automatic ring_expect_read(logic [7:0] address, logic [5:0] status_expected, logic [31:0] value_expected, string what);
        access_expected_status = status_expected;
        access_expected_value = value_expected;
        access_what = what;
        ring_request(CMD_READ, 6'd0, address, 32'h0, 1);
    endtask

    task automatic ring_expect_write(logic [7:0] address, logic [31:0] data, logic [5:0] status_expected, string what);
        access_expected_status = status_expected;
        access_what = what;
        ring_request(CMD_WRITE, 6'd0, address, data, 2);
    endtask

    task automatic expect_counters(string what);
        ring_expect_read(RING_OP_COUNT, 6'd0, model_op_count, {what, " OP_COUNT"});
        ring_expect_read(RING_ELEMENT_COUNT, 6'd0, model_element_count, {what, " ELEMENT_COUNT"});
        ring_expect_read(RING_FLAGS, 6'd0, {26'h0, model_flags[5:0]}, {what, " FLAGS"});
    endtask

    // ========================================================================
    // Core-side traffic for the ring test
    // ========================================================================

    // vmv.vx, an overflowing vfmul.vf, an sNaN add and a rejected operation
    task automatic ring_core_traffic(int variant);
        logic [8:0] vl;
        vl = 9'((17 + 40 * variant) % VLMAX);
        op_queue.push_back(make_op(8'h2B, 5'd1, 5'd0, 5'd0, 5'd0, 3'd0, 1'b0, 9'(VLMAX), 32'h7F00_0000));
        completion_queue.push_back(8'h00);
        op_queue.push_back(make_op(8'h16, 5'd2, 5'd1, 5'd0, 5'd0, 3'd0, 1'b0, vl, 32'h4080_0000));
        completion_queue.push_back(vl == 0 ? 8'h00 : 8'h05);
        op_queue.push_back(make_op(8'h19, 5'd3, 5'd1, 5'd0, 5'd0, 3'd0, 1'b0, 9'd8, 32'h7FA0_0000));
        completion_queue.push_back(8'h10);
        op_queue.push_back(make_op(8'h00, 5'd4, 5'd0, 5'd0, 5'd0, 3'd0, 1'b0, 9'd5, 32'h0));
        completion_queue.push_back(8'h20);
    endtask

    task automatic ring_vmv_traffic(int count);
        for (int i = 0; i < count; i++) begin
            op_queue.push_back(make_op(8'h2B, 5'(i % 32), 5'd0, 5'd0, 5'd0, 3'd0, 1'b0, 9'(i * 37 % (VLMAX + 1)), 32'(i)));
            completion_queue.push_back(8'h00);
        end
    endtask

    // expected beats of an unmasked store of vl elements
    task automatic expect_dense_store(int vl, logic [31:0] values [VLMAX]);
        int           beats;
        logic [269:0] beat;
        beats = (vl + LANES - 1) / LANES;
        if (vl == 0)
            store_queue.push_back({1'b1, 5'd0, 8'h00, 256'h0});
        for (int k = 0; k < beats; k++) begin
            beat = '0;
            beat[269] = (k == beats - 1);
            beat[268:264] = 5'(k);
            for (int j = 0; j < LANES; j++)
                if (k * LANES + j < vl) begin
                    beat[256 + j] = 1'b1;
                    beat[32*j +: 32] = values[k * LANES + j];
                end
            store_queue.push_back(beat);
        end
    endtask

    // vle of vl values made from seed (not zero), then vse of the same register
    task automatic queue_load_store(int register, int vl, logic [31:0] seed);
        logic [31:0]  values [VLMAX];
        logic [31:0]  value;
        logic [263:0] beat;
        value = seed;
        for (int i = 0; i < VLMAX; i++) begin
            value = xorshift(value);
            values[i] = value;
        end
        for (int k = 0; k < (vl + LANES - 1) / LANES; k++) begin
            beat = '0;
            beat[263:256] = 8'hFF;
            for (int j = 0; j < 8; j++)
                beat[32*j +: 32] = (j < LANES && k * LANES + j < VLMAX) ? values[k * LANES + j] : 32'hDEAD_0000 + 32'(j);
            load_queue.push_back(beat);
        end
        op_queue.push_back(make_op(8'h40, 5'(register), 5'd0, 5'd0, 5'd0, 3'd0, 1'b0, 9'(vl), 32'h0));
        completion_queue.push_back(8'h00);
        op_queue.push_back(make_op(8'h48, 5'd0, 5'd0, 5'd0, 5'(register), 3'd0, 1'b0, 9'(vl), 32'h0));
        completion_queue.push_back(8'h00);
        expect_dense_store(vl, values);
    endtask

    // vmv.vx of a scalar, then vse of the same register
    task automatic queue_move_store(int register, int vl, logic [31:0] scalar);
        logic [31:0] values [VLMAX];
        for (int i = 0; i < VLMAX; i++)
            values[i] = scalar;
        op_queue.push_back(make_op(8'h2B, 5'(register), 5'd0, 5'd0, 5'd0, 3'd0, 1'b0, 9'(vl), scalar));
        completion_queue.push_back(8'h00);
        op_queue.push_back(make_op(8'h48, 5'd0, 5'd0, 5'd0, 5'(register), 3'd0, 1'b0, 9'(vl), 32'h0));
        completion_queue.push_back(8'h00);
        expect_dense_store(vl, values);
    endtask

    // A full-length load first, which would take any beat left from before a reset.
    task automatic queue_checked_traffic(int variant);
        queue_load_store(5 + variant, VLMAX, 32'h5150_0001 + 32'(variant));
        queue_move_store(9 + variant, (13 + 40 * variant) % VLMAX, 32'h0C0F_FEE0 + 32'(variant));
        ring_core_traffic(variant);
        queue_load_store(12, 7 + variant, 32'h7A11_0003 + 32'(variant));
    endtask

    task automatic core_idle_wait();
        int waited;
        waited = 0;
        while (!queues_empty()) begin
            wait_cycles(1);
            waited = waited + 1;
            if (waited > 20000)
                fail("core traffic of the ring test did not finish");
        end
    endtask

    // ========================================================================
    // Ring test
    // ========================================================================

    // settle: a write reaches the clk domain and the shadows refresh within 16 ring cycles each
    localparam int RING_SETTLE = 36;

    task automatic ring_basic();
        logic [7:0]  words_in[6];
        logic [7:0]  words_out[6];
        logic [5:0]  status;
        logic [31:0] value;

        ring_expect_read(RING_ID, 6'd0, RING_ID_VALUE, "ID");
        ring_expect_read(RING_STATUS, 6'd0, 32'h0, "STATUS at rest");
        ring_expect_read(RING_SCRATCH, 6'd0, 32'h0, "SCRATCH after ring reset");
        expect_counters("after power-on");

        // counters from completions
        ring_core_traffic(2);
        core_idle_wait();
        ring_wait(RING_SETTLE);
        expect_counters("after core traffic");

        // scratch
        ring_expect_write(RING_SCRATCH, 32'hA5C3_0F81, 6'd0, "SCRATCH write");
        ring_expect_read(RING_SCRATCH, 6'd0, 32'hA5C3_0F81, "SCRATCH readback");
        ring_expect_write(RING_SCRATCH, 32'h0000_0000, 6'd0, "SCRATCH clear");
        ring_expect_read(RING_SCRATCH, 6'd0, 32'h0, "SCRATCH readback");
        ring_expect_write(RING_SCRATCH, 32'h8000_0001, 6'd0, "SCRATCH write");

        // ID and STATUS ignore writes
        ring_expect_write(RING_ID, 32'h1234_5678, 6'd0, "ID write");
        ring_expect_write(RING_STATUS, 32'hFFFF_FFFF, 6'd0, "STATUS write");
        ring_wait(RING_SETTLE);
        ring_expect_read(RING_ID, 6'd0, RING_ID_VALUE, "ID after write");
        ring_expect_read(RING_STATUS, 6'd0, 32'h0, "STATUS after write");

        // counter writes and wrap
        ring_expect_write(RING_OP_COUNT, 32'hFFFF_FFFE, 6'd0, "OP_COUNT write");
        ring_wait(RING_SETTLE);
        model_op_count = 32'hFFFF_FFFE;
        expect_counters("after OP_COUNT write");
        ring_expect_write(RING_ELEMENT_COUNT, 32'hFFFF_FF00, 6'd0, "ELEMENT_COUNT write");
        ring_wait(RING_SETTLE);
        model_element_count = 32'hFFFF_FF00;
        expect_counters("after ELEMENT_COUNT write");
        ring_core_traffic(6);
        core_idle_wait();
        ring_wait(RING_SETTLE);
        expect_counters("after counter wrap");

        // FLAGS write one to clear
        ring_expect_write(RING_FLAGS, 32'h0000_0004, 6'd0, "FLAGS clear OF");
        ring_wait(RING_SETTLE);
        model_flags = model_flags & ~8'h04;
        expect_counters("after clearing OF");
        ring_expect_write(RING_FLAGS, 32'hFFFF_FFFF, 6'd0, "FLAGS clear all");
        ring_wait(RING_SETTLE);
        model_flags = '0;
        expect_counters("after clearing FLAGS");

        // bad addresses
        foreach (words_in[i])
            words_in[i] = 8'h00;
        for (int address = 6; address < 256; address = address + 1 + (address / 3)) begin
            ring_expect_read(8'(address), 6'd2, 32'h0, "bad address read");
            ring_expect_write(8'(address), 32'hDEAD_BEEF, 6'd2, "bad address write");
        end
        ring_expect_read(8'hFF, 6'd2, 32'h0, "bad address read");
        ring_expect_read(RING_SCRATCH, 6'd0, 32'h8000_0001, "SCRATCH after bad writes");

        // hop counts: forwarded with the hop count decreased, never executed
        for (int hop = 1; hop < 64; hop = hop * 2 + 1) begin
            ring_access(CMD_WRITE, 6'(hop), RING_SCRATCH, 32'h1111_0000 + 32'(hop), status, value, words_out);
            if (words_out[0] !== {CMD_WRITE, 6'(hop - 1)} || words_out[1] !== RING_SCRATCH ||
                value !== 32'h1111_0000 + 32'(hop))
                fail($sformatf("write with hop count %0d forwarded as %02h %02h %08h", hop, words_out[0], words_out[1], value));
            ring_access(CMD_READ, 6'(hop), RING_ID, 32'hCAFE_0000 + 32'(hop), status, value, words_out);
            if (words_out[0] !== {CMD_READ, 6'(hop - 1)} || words_out[1] !== RING_ID ||
                value !== 32'hCAFE_0000 + 32'(hop))
                fail($sformatf("read with hop count %0d forwarded as %02h %02h %08h", hop, words_out[0], words_out[1], value));
        end
        ring_expect_read(RING_SCRATCH, 6'd0, 32'h8000_0001, "SCRATCH after forwarded writes");

        // responses and command 00 pass unchanged
        for (int k = 0; k < 8; k++) begin
            ring_random = xorshift(ring_random);
            words_in[0] = {(k % 2 == 0) ? CMD_RESPONSE : 2'b00, ring_random[5:0]};
            words_in[1] = (k < 4) ? RING_SCRATCH : ring_random[15:8];
            for (int i = 2; i < 6; i++)
                words_in[i] = 8'(ring_random >> (4 * i));
            ring_packet(words_in, 6, 1'b1, words_out);
            for (int i = 0; i < 6; i++)
                if (words_out[i] !== words_in[i])
                    fail($sformatf("passed packet word %0d changed from %02h to %02h", i, words_in[i], words_out[i]));
        end
        ring_expect_read(RING_SCRATCH, 6'd0, 32'h8000_0001, "SCRATCH after passed packets");
    endtask

    task automatic ring_packet_framing();
        logic [7:0]  words_in[6];
        logic [7:0]  words_out[6];
        logic [7:0]  outs[18];
        int          tags[18];
        int          idle_tag;

        // three packets with no idle word between them
        for (int p = 0; p < 3; p++) begin
            words_in[0] = (p == 1) ? {CMD_WRITE, 6'd0} : {CMD_READ, 6'd0};
            words_in[1] = (p == 0) ? RING_ID : RING_SCRATCH;
            for (int i = 0; i < 4; i++)
                words_in[2 + i] = 8'(16 * p + i + 1);
            for (int i = 0; i < 6; i++)
                ring_push(1'b1, words_in[i], tags[6 * p + i]);
        end
        ring_push(1'b0, 8'h00, idle_tag);
        for (int i = 0; i < 18; i++)
            ring_collect(tags[i], outs[i]);
        if (outs[0] !== {CMD_RESPONSE, 6'd0} || {outs[5], outs[4], outs[3], outs[2]} !== RING_ID_VALUE)
            fail("first of three back-to-back packets not executed");
        if (outs[6] !== {CMD_RESPONSE, 6'd0} || {outs[11], outs[10], outs[9], outs[8]} !== 32'h1413_1211)
            fail("second of three back-to-back packets not executed");
        if (outs[12] !== {CMD_RESPONSE, 6'd0} || {outs[17], outs[16], outs[15], outs[14]} !== 32'h1413_1211)
            fail("third of three back-to-back packets did not read the second one's write");

        // packets cut short are not executed; the words before the cut leave as in a full packet
        for (int length = 1; length < 6; length++) begin
            words_in[0] = {CMD_WRITE, 6'd0};
            words_in[1] = (length % 2 == 0) ? RING_OP_COUNT : RING_SCRATCH;
            for (int i = 0; i < 4; i++)
                words_in[2 + i] = 8'hC0 + 8'(i);
            ring_packet(words_in, length, 1'b1, words_out);
            if (words_out[0][7:6] !== CMD_RESPONSE)
                fail($sformatf("header of a write cut after %0d words left as %02h", length, words_out[0]));
            if (length > 1 && words_out[0] !== {CMD_RESPONSE, 6'd0})
                fail($sformatf("header of a write cut after %0d words left as %02h", length, words_out[0]));
            for (int i = 1; i < length; i++)
                if (words_out[i] !== words_in[i])
                    fail($sformatf("word %0d of a write cut after %0d words changed", i, length));
            ring_expect_read(RING_SCRATCH, 6'd0, 32'h1413_1211, "SCRATCH after a cut-short write");
        end
        ring_wait(RING_SETTLE);
        expect_counters("after cut-short writes");
        for (int length = 1; length < 6; length++) begin
            words_in[0] = {CMD_READ, 6'd0};
            words_in[1] = RING_ID;
            for (int i = 0; i < 4; i++)
                words_in[2 + i] = 8'h50 + 8'(i);
            ring_packet(words_in, length, 1'b1, words_out);
            if (words_out[0][7:6] !== CMD_RESPONSE || (length > 1 && words_out[0] !== {CMD_RESPONSE, 6'd0}))
                fail($sformatf("header of a read cut after %0d words left as %02h", length, words_out[0]));
            if (length > 1 && words_out[1] !== RING_ID)
                fail("address word of a cut-short read changed");
            for (int i = 2; i < length; i++)
                if (words_out[i] !== RING_ID_VALUE[8*(i-2) +: 8])
                    fail($sformatf("data word %0d of a read cut after %0d words left as %02h", i, length, words_out[i]));
        end
        for (int length = 1; length < 6; length++) begin
            words_in[0] = {CMD_WRITE, 6'd5};
            words_in[1] = RING_SCRATCH;
            for (int i = 0; i < 4; i++)
                words_in[2 + i] = 8'h30 + 8'(i);
            ring_packet(words_in, length, 1'b1, words_out);
            if (words_out[0] !== {CMD_WRITE, 6'd4})
                fail($sformatf("forwarded header cut after %0d words left as %02h", length, words_out[0]));
            for (int i = 1; i < length; i++)
                if (words_out[i] !== words_in[i])
                    fail($sformatf("word %0d of a forwarded packet cut after %0d words changed", i, length));
        end

        // a seventh valid word starts a new packet, which is then cut short
        words_in[0] = {CMD_WRITE, 6'd0};
        words_in[1] = RING_SCRATCH;
        for (int i = 0; i < 4; i++)
            words_in[2 + i] = 8'h70 + 8'(i);
        for (int i = 0; i < 6; i++)
            ring_push(1'b1, words_in[i], tags[i]);
        ring_push(1'b1, {CMD_WRITE, 6'd0}, tags[6]);
        ring_push(1'b0, 8'h00, idle_tag);
        for (int i = 0; i < 7; i++)
            ring_collect(tags[i], outs[i]);
        if (outs[0] !== {CMD_RESPONSE, 6'd0})
            fail("write before a one-word packet not executed");
        if (outs[6][7:6] !== CMD_RESPONSE)
            fail($sformatf("one-word packet after a full packet left as %02h", outs[6]));
        ring_expect_read(RING_SCRATCH, 6'd0, 32'h7372_7170, "SCRATCH after packet and stray header");
    endtask

    // Stopping clk holds a write before the clk domain, so a second write must find it busy.
    task automatic ring_busy();
        logic [5:0] status_first;
        logic [5:0] status_second;

        clk_running = 1'b0;
        ring_wait(2);
        ring_expect_write(RING_OP_COUNT, 32'h0000_1234, 6'd0, "first write with clk stopped");
        ring_expect_read(RING_STATUS, 6'd0, 32'h2, "STATUS with a write on its way");
        ring_expect_write(RING_ELEMENT_COUNT, 32'h0000_5678, 6'd3, "second write with clk stopped");
        ring_expect_write(RING_FLAGS, 32'hFFFF_FFFF, 6'd3, "third write with clk stopped");
        clk_running = 1'b1;
        ring_wait(RING_SETTLE);
        model_op_count = 32'h0000_1234;
        ring_expect_read(RING_STATUS, 6'd0, 32'h0, "STATUS after the write landed");
        expect_counters("after busy writes");

        // two writes back to back: the second is either busy and dropped or done
        ring_write(RING_OP_COUNT, 32'h0000_0777, status_first);
        ring_write(RING_ELEMENT_COUNT, 32'h0000_0888, status_second);
        if (status_first != 6'd0 || (status_second != 6'd0 && status_second != 6'd3))
            fail($sformatf("back-to-back writes gave status %0d and %0d", status_first, status_second));
        ring_wait(RING_SETTLE);
        model_op_count = 32'h0000_0777;
        if (status_second == 6'd0)
            model_element_count = 32'h0000_0888;
        expect_counters("after back-to-back writes");
        $display("ring back-to-back write status %0d", status_second);
    endtask

    // rst_n long enough that every access in it is made while the ring side sees the reset
    task automatic ring_long_core_reset();
        logic [5:0]  status;
        logic [31:0] value;

        ring_vmv_traffic(40);
        wait_cycles(30);
        start_core_reset();
        ring_wait(4);
        ring_expect_read(RING_STATUS, 6'd0, 32'h1, "STATUS in core reset");
        ring_expect_read(RING_FLAGS, 6'd1, 32'h0, "FLAGS in core reset");
        ring_expect_read(RING_OP_COUNT, 6'd1, 32'h0, "OP_COUNT in core reset");
        ring_expect_read(RING_ELEMENT_COUNT, 6'd1, 32'h0, "ELEMENT_COUNT in core reset");
        ring_expect_write(RING_OP_COUNT, 32'h0000_4444, 6'd1, "OP_COUNT write in core reset");
        ring_expect_write(RING_FLAGS, 32'h0000_0001, 6'd1, "FLAGS write in core reset");
        ring_expect_read(RING_ID, 6'd0, RING_ID_VALUE, "ID in core reset");
        ring_expect_write(RING_SCRATCH, 32'h0000_5555, 6'd0, "SCRATCH write in core reset");
        ring_expect_read(RING_SCRATCH, 6'd0, 32'h0000_5555, "SCRATCH in core reset");

        // the core's first cycle after reset already offers an operation
        ring_vmv_traffic(6);
        release_core_reset(32);
        core_idle_wait();
        ring_wait(RING_SETTLE);
        ring_expect_read(RING_STATUS, 6'd0, 32'h0, "STATUS after core reset");
        expect_counters("after long core reset");
    endtask

    // DR-12: rst_n at its minimum length. rst_n falls between ring edges r0 and r1, so the
    // synchronized reset is seen at edges r3 to r6; header and address arrive at r4 and r5.
    // The variants put the registered rst_n on each of the eight clk edges of a ring period,
    // the last just after r1.
    task automatic ring_short_core_reset(int variant);
        logic [7:0]  words_in[6];
        logic [7:0]  words_out[6];
        int          tags[6];
        int          idle_tag;

        ring_vmv_traffic(12);
        wait_cycles(5 + variant);
        @(posedge ring_clk);
        #(variant < 6 ? 1.0 + 0.9 * variant : 6.4 + 1.2 * (variant - 6));
        start_core_reset();
        words_in[0] = {CMD_READ, 6'd0};
        words_in[1] = (variant % 3 == 0) ? RING_OP_COUNT : (variant % 3 == 1) ? RING_FLAGS : RING_ELEMENT_COUNT;
        for (int i = 2; i < 6; i++)
            words_in[i] = 8'h00;
        ring_push(1'b0, 8'h00, idle_tag);
        ring_push(1'b0, 8'h00, idle_tag);
        for (int i = 0; i < 6; i++)
            ring_push(1'b1, words_in[i], tags[i]);
        ring_push(1'b0, 8'h00, idle_tag);
        release_core_reset(32);
        for (int i = 0; i < 6; i++)
            ring_collect(tags[i], words_out[i]);
        if (words_out[0] !== {CMD_RESPONSE, 6'd1} ||
            {words_out[5], words_out[4], words_out[3], words_out[2]} !== 32'h0)
            fail($sformatf("access during a minimum-length rst_n answered %02h data %02h%02h%02h%02h",
                           words_out[0], words_out[5], words_out[4], words_out[3], words_out[2]));
        ring_vmv_traffic(3);
        core_idle_wait();
        ring_wait(RING_SETTLE);
        expect_counters("after minimum-length core reset");
    endtask

    // An access right after rst_n ends may still see the reset through the synchronizer.
    task automatic ring_access_after_core_reset();
        logic [5:0]  status;
        logic [31:0] value;
        logic [31:0] previous_count;

        previous_count = model_op_count;
        start_core_reset();
        release_core_reset(32);
        ring_read(RING_OP_COUNT, status, value);
        if (!((status == 6'd1 && value == 32'h0) || (status == 6'd0 && (value == 32'h0 || value == previous_count))))
            fail($sformatf("read right after rst_n gave status %0d data %08h", status, value));
        ring_wait(RING_SETTLE);
        expect_counters("after a read right after rst_n");
    endtask

    // ring_rst_n alone, at its minimum length, in the middle of a packet
    task automatic ring_reset_mid_packet(int cut);
        logic [7:0]  words_in[6];
        logic [7:0]  words_out[6];
        logic [5:0]  status;
        logic [31:0] value;
        int          tags[6];
        int          tag;

        words_in[0] = {CMD_WRITE, 6'd0};
        words_in[1] = RING_SCRATCH;
        for (int i = 2; i < 6; i++)
            words_in[i] = 8'h90 + 8'(i);
        ring_expect_write(RING_SCRATCH, 32'h0123_4567, 6'd0, "SCRATCH before ring reset");
        for (int i = 0; i < cut; i++)
            ring_push(1'b1, words_in[i], tags[i]);
        while (ring_tx_queue.size() != 0)
            ring_wait(1);
        ring_rst_n = 1'b0;

        // words keep arriving while the station is in reset and are dropped
        for (int i = cut; i < 6; i++)
            ring_push(1'b1, words_in[i], tag);
        ring_wait(7);
        ring_release_with_read(RING_ID, words_out);
        if (words_out[0] !== {CMD_RESPONSE, 6'd0} ||
            {words_out[5], words_out[4], words_out[3], words_out[2]} !== RING_ID_VALUE)
            fail($sformatf("ID read in the first ring cycle after ring reset answered %02h data %02h%02h%02h%02h",
                           words_out[0], words_out[5], words_out[4], words_out[3], words_out[2]));

        ring_expect_read(RING_SCRATCH, 6'd0, 32'h0, "SCRATCH after ring reset");
        ring_read(RING_OP_COUNT, status, value);
        if (status != 6'd0 || (value != 32'h0 && value != model_op_count))
            fail($sformatf("OP_COUNT right after ring reset gave status %0d data %08h", status, value));
        ring_wait(RING_SETTLE);
        expect_counters("after ring reset");
    endtask

    // Called two ring cycles before the end of a ring reset: queues a read whose header
    // arrives in the first ring cycle after ring_rst_n rises, releases the reset and
    // returns the response.
    task automatic ring_release_with_read(logic [7:0] address, output logic [7:0] words_out[6]);
        ring_release_with_access(CMD_READ, address, 32'h0, words_out);
    endtask

    task automatic ring_release_with_access(logic [1:0] command, logic [7:0] address, logic [31:0] data,
                                            output logic [7:0] words_out[6]);
        int tags[6];
        int idle_tag;
        while (ring_tx_queue.size() != 0)
            ring_wait(1);
        ring_result.delete();
        ring_push(1'b1, {command, 6'd0}, tags[0]);
        ring_push(1'b1, address, tags[1]);
        for (int i = 2; i < 6; i++)
            ring_push(1'b1, data[8*(i-2) +: 8], tags[i]);
        ring_push(1'b0, 8'h00, idle_tag);
        // the driver pops the header at this edge plus the drive skew
        @(posedge ring_clk);
        #(DRIVE_SKEW_NS);
        ring_rst_n = 1'b1;
        for (int i = 0; i < 6; i++)
            ring_collect(tags[i], words_out[i]);
    endtask

    // Both resets at their minimum lengths, started together in mid-traffic.
    task automatic ring_both_resets(int offset);
        logic [7:0]  words_out[6];
        int          tag;

        ring_vmv_traffic(20);
        ring_push(1'b1, {CMD_READ, 6'd0}, tag);
        ring_push(1'b1, RING_OP_COUNT, tag);
        for (int i = 0; i < 4; i++)
            ring_push(1'b1, 8'h00, tag);
        ring_wait(offset % 5);
        wait_cycles(offset % 8);
        start_core_reset();
        ring_rst_n = 1'b0;
        fork
            release_core_reset(32);
            begin
                ring_wait(7);
                ring_release_with_read(RING_ID, words_out);
            end
        join
        if (words_out[0] !== {CMD_RESPONSE, 6'd0} ||
            {words_out[5], words_out[4], words_out[3], words_out[2]} !== RING_ID_VALUE)
            fail("ID read in the first ring cycle after both resets failed");
        ring_expect_read(RING_SCRATCH, 6'd0, 32'h0, "SCRATCH after both resets");
        ring_vmv_traffic(2);
        core_idle_wait();
        ring_wait(RING_SETTLE);
        ring_expect_read(RING_STATUS, 6'd0, 32'h0, "STATUS after both resets");
        expect_counters("after both resets");
    endtask

    // Sweeps a reset start over every cycle of a write's way into the clk domain, counted
    // from the cycle in which the write's last word is presented.
    // kind 0: rst_n alone (offset in clk cycles), 1: ring_rst_n alone, 2: both (ring cycles).
    task automatic ring_reset_sweep(int kind, int offset);
        logic [5:0]  status;
        logic [31:0] value;
        logic [31:0] previous_count;
        logic [31:0] written;
        logic [7:0]  words_out[6];
        int          tags[6];
        int          idle_tag;

        previous_count = model_op_count;
        written = 32'h00A0_0000 + 32'(kind << 8) + 32'(offset);
        while (ring_tx_queue.size() != 0)
            ring_wait(1);
        ring_push(1'b1, {CMD_WRITE, 6'd0}, tags[0]);
        ring_push(1'b1, RING_OP_COUNT, tags[1]);
        for (int i = 0; i < 4; i++)
            ring_push(1'b1, written[8*i +: 8], tags[2 + i]);
        ring_push(1'b0, 8'h00, idle_tag);
        ring_wait(6);

        if (kind == 0) begin
            wait_cycles(offset);
            start_core_reset();
            release_core_reset(32);
            for (int i = 0; i < 6; i++)
                ring_collect(tags[i], words_out[i]);
            status = words_out[0][5:0];
            if (words_out[0][7:6] !== CMD_RESPONSE || (status != 6'd0 && status != 6'd1))
                fail($sformatf("write previous_count rst_n at sweep point %0d answered %02h", offset, words_out[0]));
        end else begin
            ring_wait(offset);
            if (kind == 2) begin
                start_core_reset();
            end
            ring_rst_n = 1'b0;
            fork
                if (kind == 2)
                    release_core_reset(32);
                begin
                    ring_wait(7);
                    ring_release_with_read(RING_ID, words_out);
                end
            join
            if (words_out[0] !== {CMD_RESPONSE, 6'd0} ||
                {words_out[5], words_out[4], words_out[3], words_out[2]} !== RING_ID_VALUE)
                fail($sformatf("ID read in the first ring cycle after ring reset at sweep point %0d/%0d failed", kind, offset));
        end
        ring_result.delete();
        ring_wait(RING_SETTLE);
        ring_expect_read(RING_STATUS, 6'd0, 32'h0, "STATUS after a reset during a write");
        ring_read(RING_OP_COUNT, status, value);
        if (status != 6'd0)
            fail($sformatf("OP_COUNT read after sweep point %0d/%0d gave status %0d", kind, offset, status));
        // rst_n clears the count, and a write never lands after it; a write cut
        // by ring_rst_n alone may or may not land
        if (kind == 1 ? (value != previous_count && value != written) : (value != 32'h0))
            fail($sformatf("OP_COUNT %08h after reset sweep point %0d/%0d, written %08h", value, kind, offset, written));
        model_op_count = value;
        if (offset % 4 == 0) begin
            ring_expect_write(RING_OP_COUNT, written + 1, 6'd0, "write after a reset during a write");
            ring_wait(RING_SETTLE);
            model_op_count = written + 1;
            ring_expect_read(RING_OP_COUNT, 6'd0, model_op_count, "OP_COUNT after the next write");
        end
    endtask

    task automatic expect_id_response(logic [7:0] words_out[6], string what);
        if (words_out[0] !== {CMD_RESPONSE, 6'd0} ||
            {words_out[5], words_out[4], words_out[3], words_out[2]} !== RING_ID_VALUE)
            fail($sformatf("ID read in the first ring cycle after %s answered %02h data %02h%02h%02h%02h", what,
                           words_out[0], words_out[5], words_out[4], words_out[3], words_out[2]));
    endtask

    // ring_rst_n alone at its minimum length while loads, stores and operations run and a
    // read is on the ring. The clk domain must not notice it.
    task automatic ring_reset_core_traffic(int variant);
        logic [7:0] words_out[6];
        int         tag;

        queue_load_store(20, VLMAX, 32'h1357_0001 + 32'(variant));
        queue_move_store(21, (13 + 50 * variant) % VLMAX, 32'h0BAD_0000 + 32'(variant));
        ring_core_traffic(variant);
        queue_load_store(22, VLMAX - 1 - variant, 32'h2468_0001 + 32'(variant));
        ring_push(1'b1, {CMD_READ, 6'd0}, tag);
        ring_push(1'b1, RING_FLAGS, tag);
        for (int i = 0; i < 4; i++)
            ring_push(1'b1, 8'h00, tag);
        wait_cycles(8 + 9 * variant);
        if (queues_empty())
            fail("core traffic ended before the ring reset");
        ring_rst_n = 1'b0;
        ring_wait(7);
        ring_release_with_read(RING_ID, words_out);
        expect_id_response(words_out, "a ring reset during core traffic");
        ring_expect_read(RING_SCRATCH, 6'd0, 32'h0, "SCRATCH after a ring reset during core traffic");
        core_idle_wait();
        ring_wait(RING_SETTLE);
        ring_expect_read(RING_STATUS, 6'd0, 32'h0, "STATUS after a ring reset during core traffic");
        expect_counters("after a ring reset during core traffic");
    endtask

    // Both resets at their minimum lengths, one started lag ring cycles after the other.
    task automatic ring_reset_overlap(bit core_first, int lag);
        logic [7:0] words_out[6];

        ring_vmv_traffic(16);
        wait_cycles(4 + lag);
        fork
            begin
                if (core_first)
                    ring_wait(lag);
                ring_rst_n = 1'b0;
                ring_wait(7);
                ring_release_with_read(RING_ID, words_out);
            end
            begin
                if (!core_first)
                    ring_wait(lag);
                start_core_reset();
                release_core_reset(32);
            end
        join
        expect_id_response(words_out, $sformatf("overlapping resets (%0d, %0d)", core_first, lag));
        ring_expect_read(RING_SCRATCH, 6'd0, 32'h0, "SCRATCH after overlapping resets");
        ring_vmv_traffic(2);
        core_idle_wait();
        ring_wait(RING_SETTLE);
        ring_expect_read(RING_STATUS, 6'd0, 32'h0, "STATUS after overlapping resets");
        expect_counters("after overlapping resets");
    endtask

    // ring_rst_n alone, then an access to a clk register in the first ring cycle after it:
    // 0 reads OP_COUNT, 1 reads STATUS, 2 writes OP_COUNT. rst_n stays high throughout,
    // so the access is handled as at any other time.
    task automatic ring_clk_access_after_ring_reset(int variant, inout string misses);
        logic [7:0]  words_out[6];
        logic [31:0] value;
        logic [31:0] written;

        ring_vmv_traffic(3);
        core_idle_wait();
        ring_wait(RING_SETTLE);
        ring_rst_n = 1'b0;
        ring_wait(7);
        written = 32'h00C0_0000 + 32'(variant);
        case (variant)
            0:       ring_release_with_access(CMD_READ, RING_OP_COUNT, 32'h0, words_out);
            1:       ring_release_with_access(CMD_READ, RING_STATUS, 32'h0, words_out);
            default: ring_release_with_access(CMD_WRITE, RING_OP_COUNT, written, words_out);
        endcase
        value = {words_out[5], words_out[4], words_out[3], words_out[2]};
        // the shadow may still be the cleared one
        if (words_out[0] !== {CMD_RESPONSE, 6'd0} ||
            (variant == 0 && value !== 32'h0 && value !== model_op_count) ||
            (variant == 1 && value !== 32'h0))
            misses = {misses, $sformatf(" [access %0d answered %02h data %08h]", variant, words_out[0], value)};
        ring_wait(RING_SETTLE);
        if (variant == 2 && words_out[0] === {CMD_RESPONSE, 6'd0})
            model_op_count = written;
        expect_counters("after an access right after ring_rst_n");
    endtask

    task automatic run_ring_test();
        string misses;
        misses = "";
        power_on_reset();
        ring_wait(RING_SETTLE);
        $display("ring: basic accesses");
        ring_basic();
        $display("ring: packet framing");
        ring_packet_framing();
        $display("ring: busy writes");
        ring_busy();
        $display("ring: core reset during accesses");
        ring_long_core_reset();
        for (int variant = 0; variant < 9; variant++)
            ring_short_core_reset(variant);
        ring_access_after_core_reset();
        $display("ring: ring reset in mid-packet");
        for (int cut = 1; cut < 6; cut++)
            ring_reset_mid_packet(cut);
        $display("ring: both resets");
        for (int offset = 0; offset < 6; offset++)
            ring_both_resets(offset);
        $display("ring: reset sweeps over a write");
        for (int offset = 0; offset < 64; offset++)
            ring_reset_sweep(0, offset);
        for (int offset = 0; offset < 12; offset++)
            ring_reset_sweep(1, offset);
        for (int offset = 0; offset < 12; offset++)
            ring_reset_sweep(2, offset);

        // the specification's bound on a write's way into the clk domain is 16 ring cycles
        $display("ring: reset sweeps over a write, to 18 ring cycles");
        for (int offset = 64; offset < 144; offset++)
            ring_reset_sweep(0, offset);
        for (int offset = 12; offset < 18; offset++) begin
            ring_reset_sweep(1, offset);
            ring_reset_sweep(2, offset);
        end
        $display("ring: ring reset during core traffic");
        for (int variant = 0; variant < 4; variant++)
            ring_reset_core_traffic(variant);
        $display("ring: overlapping resets");
        for (int lag = 1; lag < 9; lag++)
            ring_reset_overlap(1'b0, lag);
        for (int lag = 1; lag < 5; lag++)
            ring_reset_overlap(1'b1, lag);

        // 0.29 ns steps never put a ring edge on a clk edge
        $display("ring: reset sweeps with the ring clock moved against clk");
        for (int point = 0; point < 24; point++) begin
            ring_stretch_ns = 0.29;
            ring_reset_sweep(0, 6 * point + point % 6);
        end
        for (int point = 0; point < 8; point++) begin
            ring_stretch_ns = 0.29;
            ring_reset_sweep(1 + point % 2, 2 * point + point % 2);
        end

        $display("ring: clk register access right after ring_rst_n");
        for (int variant = 0; variant < 3; variant++)
            ring_clk_access_after_ring_reset(variant, misses);
        if (misses != "")
            fail({"access in the first ring cycle after ring_rst_n alone, with rst_n high:", misses});
        core_idle_wait();
    endtask

    // ========================================================================
    // Core reset after a ring write
    // ========================================================================

    // rst_n start offsets, past the latest landing
    localparam int WRITE_RESET_OFFSETS = 76;
    localparam int REFRESH_BOUND       = 16;
    localparam int STATUS_POLLS        = 6;
    localparam int STATUS_WAIT         = 12;

    int          refresh_period = 0;
    int          phase_wait [REFRESH_BOUND];
    longint      write_reset_cases = 0;
    int          write_reset_misses [3] = '{default: 0};

    function automatic string clk_register_name(int register);
        case (register)
            0:       return "FLAGS";
            1:       return "OP_COUNT";
            default: return "ELEMENT_COUNT";
        endcase
    endfunction

    // The refresh handshake starts afresh when ring_rst_n ends, so a write that starts a set
    // number of ring cycles later meets it in a set phase. Core traffic ends first.
    task automatic ring_reset_anchor(int start);
        int waited;

        while (ring_tx_queue.size() != 0)
            ring_wait(1);
        ring_rst_n = 1'b0;
        ring_wait(8);
        waited = 0;
        while (!queues_empty()) begin
            ring_wait(1);
            waited = waited + 1;
            if (waited > 2000)
                fail("core traffic before a ring write did not finish");
        end
        ring_rst_n = 1'b1;
        ring_wait(2 + start);
    endtask

    task automatic push_write(logic [7:0] address, logic [31:0] data, output int tags[6]);
        ring_push(1'b1, {CMD_WRITE, 6'd0}, tags[0]);
        ring_push(1'b1, address, tags[1]);
        for (int i = 0; i < 4; i++)
            ring_push(1'b1, data[8*i +: 8], tags[2 + i]);
    endtask

    // Ring cycles from a write's last word to the address word of the first STATUS read that
    // shows bit 1 low. The reads are cut short after their first data word, so one starts
    // every four ring cycles, and four runs with the reads moved by a cycle each give the
    // time to the cycle.
    task automatic write_pending_time(int start, output int cycles);
        logic [7:0] words[3];
        int         write_tags[6];
        int         read_tags[STATUS_POLLS][3];
        int         tag;

        cycles = -1;
        for (int shift = 0; shift < 4; shift++) begin
            ring_reset_anchor(start);
            push_write(RING_OP_COUNT, 32'h00D0_0000 + 32'(start << 4) + 32'(shift), write_tags);
            for (int i = 0; i < shift; i++)
                ring_push(1'b0, 8'h00, tag);
            for (int poll = 0; poll < STATUS_POLLS; poll++) begin
                ring_push(1'b1, {CMD_READ, 6'd0}, read_tags[poll][0]);
                ring_push(1'b1, RING_STATUS, read_tags[poll][1]);
                ring_push(1'b1, 8'h00, read_tags[poll][2]);
                ring_push(1'b0, 8'h00, tag);
            end

            ring_collect(write_tags[0], words[0]);
            if (words[0] !== {CMD_RESPONSE, 6'd0})
                fail($sformatf("OP_COUNT write at refresh start %0d answered %02h", start, words[0]));
            for (int poll = 0; poll < STATUS_POLLS; poll++) begin
                for (int i = 0; i < 3; i++)
                    ring_collect(read_tags[poll][i], words[i]);
                if (words[0] !== {CMD_RESPONSE, 6'd0})
                    fail($sformatf("STATUS read cut after one data word answered %02h", words[0]));
                if (!words[2][1] && (cycles < 0 || 2 + shift + 4 * poll < cycles))
                    cycles = 2 + shift + 4 * poll;
            end
            ring_result.delete();
        end
        if (cycles < 0)
            fail($sformatf("write at refresh start %0d still pending after %0d ring cycles", start, 4 * STATUS_POLLS + 1));
    endtask

    // A write waits for the refresh in flight, so its pending time less the least one is its
    // phase in the handshake. Starts are tried until the pending time repeats.
    task automatic find_refresh_phases();
        int pending [REFRESH_BOUND];
        int least;

        write_pending_time(0, pending[0]);
        least = pending[0];
        refresh_period = 0;
        for (int start = 1; start < REFRESH_BOUND && refresh_period == 0; start++) begin
            write_pending_time(start, pending[start]);
            if (pending[start] == pending[0])
                refresh_period = start;
            else if (pending[start] < least)
                least = pending[start];
        end
        if (refresh_period == 0)
            fail($sformatf("no refresh period within %0d ring cycles", REFRESH_BOUND));
        for (int start = 0; start < refresh_period; start++)
            phase_wait[start] = pending[start] - least;
        $display("ring core reset: refresh period %0d ring cycles, write pending %0d to %0d ring cycles",
                 refresh_period, least, least + refresh_period - 1);
    endtask

    // rst_n at its minimum length from the given clk cycle after a ring write's last word. The
    // write lands before the reset ends or is dropped. For FLAGS a rejected operation follows
    // the reset, and a clear that landed after the reset would remove its ILLEGAL flag.
    task automatic ring_write_then_core_reset(int register, int start, int offset);
        logic [7:0]  address;
        logic [31:0] written;
        logic [31:0] expected;
        logic [7:0]  header;
        logic [5:0]  status;
        logic [31:0] value;
        int          tags[6];
        int          tag;
        int          phase;
        longint      released_edge;

        address = RING_FLAGS + 8'(register);
        phase = phase_wait[start];
        written = (register == 0) ? 32'h0000_003F : {16'h5A5A, 8'(phase), 8'(offset + 1)};
        expected = (register == 0) ? 32'h0000_0020 : 32'h0;

        // every register nonzero before the write
        op_queue.push_back(make_op(8'h16, 5'd2, 5'd1, 5'd0, 5'd0, 3'd0, 1'b0, 9'(1 + offset % 24), 32'h4080_0000));
        completion_queue.push_back(8'h05);
        ring_reset_anchor(start);

        push_write(address, written, tags);
        ring_push(1'b0, 8'h00, tag);
        ring_wait(6);

        wait_cycles(offset);
        start_core_reset();
        if (register == 0) begin
            op_queue.push_back(make_op(8'h00, 5'd4, 5'd0, 5'd0, 5'd0, 3'd0, 1'b0, 9'd5, 32'h0));
            completion_queue.push_back(8'h20);
        end
        release_core_reset(32);
        released_edge = ring_edges;

        ring_collect(tags[0], header);
        if (header !== {CMD_RESPONSE, 6'd0})
            fail($sformatf("%s write before rst_n from clk cycle %0d, refresh phase %0d, answered %02h",
                           clk_register_name(register), offset, phase, header));
        ring_result.delete();

        // no write pending after 16 ring cycles
        ring_wait(STATUS_WAIT);
        ring_read(RING_STATUS, status, value);
        if (status !== 6'd0 || value !== 32'h0)
            fail($sformatf("STATUS read status %0d data %08h, expected 0, after a %s write of %08h and rst_n from clk cycle %0d after the last word, refresh phase %0d",
                           status, value, clk_register_name(register), written, offset, phase));

        while (ring_edges < released_edge + RING_SETTLE)
            ring_wait(1);
        ring_read(address, status, value);
        write_reset_cases = write_reset_cases + 1;
        if (status !== 6'd0 || value !== expected) begin
            write_reset_misses[register] = write_reset_misses[register] + 1;
            fail($sformatf("%s read status %0d data %08h, expected %08h, after its write of %08h and rst_n from clk cycle %0d after the last word, refresh phase %0d",
                           clk_register_name(register), status, value, expected, written, offset, phase));
        end
        core_idle_wait();
    endtask

    // Each pair of phase and offset takes the next register in turn, which with three phases
    // or more gives every register every offset and every phase.
    task automatic run_ring_core_reset_test();
        power_on_reset();
        find_refresh_phases();

        // v1 holds large values, so that vfmul.vf by 4.0 overflows
        op_queue.push_back(make_op(8'h2B, 5'd1, 5'd0, 5'd0, 5'd0, 3'd0, 1'b0, 9'(VLMAX), 32'h7F00_0000));
        completion_queue.push_back(8'h00);
        core_idle_wait();

        for (int start = 0; start < refresh_period; start++)
            for (int offset = 0; offset < WRITE_RESET_OFFSETS; offset++)
                ring_write_then_core_reset((phase_wait[start] + offset) % 3, start, offset);

        $display("ring core reset: %0d cases checked, misses FLAGS %0d, OP_COUNT %0d, ELEMENT_COUNT %0d",
                 write_reset_cases, write_reset_misses[0], write_reset_misses[1], write_reset_misses[2]);
    endtask

    // ========================================================================
    // Resets from a random start
    // ========================================================================

    task automatic start_random_traffic();
        random_core_traffic = 1'b1;
        random_ring_traffic = 1'b1;
        core_judged = 1'b0;
        store_mode = 1;
        store_low_pct = 50;
    endtask

    task automatic stop_random_core_traffic();
        random_core_traffic = 1'b0;
        store_mode = 0;
        store_low_pct = 0;
    endtask

    task automatic random_traffic_cycles();
        misc_random = xorshift(misc_random);
        wait_cycles(200 + int'(misc_random % 400));
    endtask

    // rst_n falls with random traffic at the ports; checked traffic waits there when it ends
    task automatic core_reset_from_random(int variant);
        start_core_reset();
        stop_random_core_traffic();
        core_judged = 1'b1;
        queue_checked_traffic(variant);
    endtask

    // Once no completion has come for 400 cycles, the counters stay as they are.
    task automatic core_quiet_wait();
        int waited;
        waited = 0;
        last_random_completion = cycle;
        while (cycle - last_random_completion < 400) begin
            wait_cycles(1);
            waited = waited + 1;
            if (waited > 20000)
                fail("completions of random operations never stopped");
        end
    endtask

    // A write cut by a ring reset may or may not land, so the counters are written afresh.
    task automatic write_counters(logic [31:0] base, string what);
        ring_expect_write(RING_OP_COUNT, base + 32'h11, 6'd0, {what, " OP_COUNT write"});
        ring_wait(RING_SETTLE);
        ring_expect_write(RING_ELEMENT_COUNT, base + 32'h22, 6'd0, {what, " ELEMENT_COUNT write"});
        ring_wait(RING_SETTLE);
        ring_expect_write(RING_FLAGS, 32'hFFFF_FFFF, 6'd0, {what, " FLAGS clear"});
        ring_wait(RING_SETTLE);
        model_op_count = base + 32'h11;
        model_element_count = base + 32'h22;
        model_flags = '0;
        expect_counters(what);
    endtask

    // No reset acts before the first of these. Until then every input is random and no
    // output is judged, so each reset starts from a state that no reset has set up.
    task automatic random_start_resets();
        logic [7:0] words_out[6];

        start_random_traffic();
        ring_judged = 1'b0;
        #(DRIVE_SKEW_NS);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        random_traffic_cycles();

        $display("reset: both resets from a random start");
        core_reset_from_random(0);
        ring_rst_n = 1'b0;
        fork
            release_core_reset(32);
            begin
                ring_wait(2);
                ring_judged = 1'b1;
                ring_wait(4);
                random_ring_traffic = 1'b0;
                ring_wait(1);
                ring_release_with_read(RING_ID, words_out);
            end
        join
        expect_id_response(words_out, "both resets from a random start");
        ring_expect_read(RING_SCRATCH, 6'd0, 32'h0, "SCRATCH after both resets from a random start");
        core_idle_wait();
        ring_wait(RING_SETTLE);
        ring_expect_read(RING_STATUS, 6'd0, 32'h0, "STATUS after both resets from a random start");
        write_counters(32'h0001_0000, "after both resets from a random start");

        $display("reset: ring_rst_n alone from a random start");
        start_random_traffic();
        random_traffic_cycles();
        ring_rst_n = 1'b0;
        ring_wait(6);
        random_ring_traffic = 1'b0;
        ring_wait(1);
        ring_release_with_read(RING_ID, words_out);
        expect_id_response(words_out, "ring_rst_n alone from a random start");
        ring_expect_read(RING_SCRATCH, 6'd0, 32'h0, "SCRATCH after ring_rst_n alone from a random start");
        stop_random_core_traffic();
        core_quiet_wait();
        ring_wait(RING_SETTLE);
        ring_expect_read(RING_STATUS, 6'd0, 32'h0, "STATUS after ring_rst_n alone from a random start");
        write_counters(32'h0002_0000, "after ring_rst_n alone from a random start");

        // the ring is quiet for longer than a write takes to land, so the counters start at the reset
        $display("reset: rst_n alone from a random start");
        start_random_traffic();
        random_traffic_cycles();
        random_ring_traffic = 1'b0;
        ring_wait(18);
        core_reset_from_random(1);
        release_core_reset(32);
        core_idle_wait();
        ring_wait(RING_SETTLE);
        ring_expect_read(RING_STATUS, 6'd0, 32'h0, "STATUS after rst_n alone from a random start");
        expect_counters("after rst_n alone from a random start");
        $display("random stimulus: %0d operations and %0d load beats accepted, %0d completions",
                 random_ops_accepted, random_load_beats, random_completions);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin : main
        string file_name;
        string program_names [$];
        int    first;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        void'($value$plusargs("seed=%d", seed));
        keep_going = $test$plusargs("keep_going");
        seq_random = seq_random ^ (32'(seed) * 32'h9E37_79B9);
        load_random = load_random ^ (32'(seed) * 32'h85EB_CA6B);
        store_random = store_random ^ (32'(seed) * 32'hC2B2_AE35);
        ring_random = ring_random ^ (32'(seed) * 32'h27D4_EB2F);

        $display("test %s seed %0d clk half period %0.4f ns", test_name, seed, clk_half_ns);

        if (test_name == "ring") begin
            run_ring_test();
            $display("ring words checked %0d, resets %0d", ring_words_checked, resets_done);
        end else if (test_name == "ring_core_reset") begin
            run_ring_core_reset_test();
        end else begin
            // Vector files joined by '+' run in turn in one run, each from a power-on reset.
            // Sign-off allows twelve runs, and this keeps short ones together.
            program_names = {};
            first = 0;
            for (int i = 0; i <= test_name.len(); i++)
                if (i == test_name.len() || test_name.getc(i) == "+") begin
                    program_names.push_back(test_name.substr(first, i - 1));
                    first = i + 1;
                end
            foreach (program_names[i]) begin
                if (program_names[i] == "random")
                    file_name = $sformatf("tests/cases/random_%0d.hex", seed);
                else
                    file_name = $sformatf("tests/cases/%s.hex", program_names[i]);
                if (program_names[i] == "reset")
                    random_start_resets();
                else
                    power_on_reset();
                run_program(file_name);
            end
        end

        $display("ops accepted %0d, completions %0d, load beats %0d, store beats %0d",
                 ops_accepted, completions, load_beats, store_beats);
        $display("resets %0d, reset triggers hit %0d, finish-time bounds checked %0d, stalled store beats checked %0d, chained stores checked %0d, load completions checked %0d",
                 resets_done, triggers_hit, bounds_checked, stability_checks, chains_checked, loads_checked);
        if (bounds_checked != 0)
            $display("least finish-time margin %0d cycles", bound_least_margin);
        if (chain_armed)
            fail("a chained store beat was never transferred");
        if (measure_done) begin
            $display("FIGURE dense_elements_per_lane_cycle %0.4f", dense_figure);
            if (dense_figure < 1.0)
                fail($sformatf("dense throughput %0.4f elements per lane per cycle, below 1.0", dense_figure));
        end else if (test_name == "workload")
            fail("throughput window never completed");
        $display("FIGURE cycles %0d", cycle);
        if (!failed)
            $display("BENCH PASS");
        $finish;
    end

endmodule
