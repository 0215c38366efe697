// ============================================================================
// scan_shift_tb.sv : scan shift harness of the lane and the cluster
// ============================================================================

`timescale 1ns/10ps

// CLUSTER selects the cluster, with CLUSTER_CHAINS chains of which the last
// is on ring_clk; without it the harness holds a lone lane.
module scan_shift_tb;

`ifdef CLUSTER
    localparam int Chains    = `CLUSTER_CHAINS;
    localparam int RingChain = Chains - 1;
`else
    localparam int Chains    = 4;
    localparam int RingChain = -1;
`endif
    localparam real ShiftClock = 10.0;
    localparam real RingPhase  = 3.0;

    logic              clk      = 1'b0;
    logic              ring_clk = 1'b0;
    logic              scan_en  = 1'b1;
    logic [Chains-1:0] scan_in  = '0;
    logic [Chains-1:0] scan_out;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    // Every functional input is held at 0. In shift the scan flops take SI
    // whatever D is, and the clock gates pass the clock on SE.
`ifdef CLUSTER
    agogo_vpu dut (
        .clk            (clk),
        .rst_n          (1'b0),
        .seq_op_valid   (1'b0),
        .seq_op_data    (96'd0),
        .seq_op_ready   (),
        .seq_cmp_valid  (),
        .seq_cmp_flags  (),
        .lsu_ld_valid   (1'b0),
        .lsu_ld_data    (256'd0),
        .lsu_ld_mask    (8'd0),
        .lsu_ld_ready   (),
        .lsu_st_valid   (),
        .lsu_st_data    (),
        .lsu_st_mask    (),
        .lsu_st_index   (),
        .lsu_st_last    (),
        .lsu_st_ready   (1'b0),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b0),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`else
    vpu_lane dut (
        .clk           (clk),
        .rst_n         (1'b0),
        .iss_valid     (1'b0),
        .iss_slot      (2'd0),
        .iss_phase     (1'b0),
        .iss_unit      (2'd0),
        .iss_op        (8'd0),
        .iss_vd        (5'd0),
        .iss_vs1       (5'd0),
        .iss_vs2       (5'd0),
        .iss_vs3       (5'd0),
        .iss_masked    (1'b0),
        .iss_mask_sel  (3'd0),
        .iss_count     (6'd0),
        .iss_beats     (6'd0),
        .iss_scalar    (32'd0),
        .iss_dep_valid (4'd0),
        .iss_dep_slot  (8'd0),
        .ld_valid      (1'b0),
        .ld_data       (32'd0),
        .ld_present    (1'b0),
        .ld_credit     (),
        .st_valid      (),
        .st_data       (),
        .st_beat       (),
        .st_active     (),
        .st_last       (),
        .st_credit     (1'b0),
        .sb_done       (),
        .sb_phase      (),
        .sb_flags      (),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`endif

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    always #(ShiftClock / 2) clk = ~clk;

    initial begin
        #(RingPhase);
        forever #(ShiftClock / 2) ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------------
    // Patterns
    // ------------------------------------------------------------------------
    // One 32-bit LFSR a chain, each with its own seed, so that two crossed
    // chains show each other's stream. Each bit is held for +hold cycles so
    // that fewer flops toggle; a hold of 8 halves the run time in Icarus.
    logic [31:0] pattern [Chains];

    function automatic logic [31:0] advance(logic [31:0] state);
        return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    endfunction

    initial begin
        for (int k = 0; k < Chains; k++)
            pattern[k] = (32'h1f3a_c6d5 ^ (k * 32'h9e37_79b9)) | 32'd1;
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // At each falling edge the output is recorded and the next input bit is
    // applied, so record t holds the output after t rising edges.
    int cycles;
    int hold;
    int record;
    int finished;

    task automatic shift(input bit ring);
        logic [Chains-1:0] sampled;
        for (int t = 0; t < cycles; t++) begin
            if (ring)
                @(negedge ring_clk);
            else
                @(negedge clk);
            sampled = scan_out;
            for (int k = 0; k < Chains; k++) begin
                if ((k == RingChain) == ring) begin
                    scan_in[k] = pattern[k][0];
                    if ((t + 1) % hold == 0)
                        pattern[k] = advance(pattern[k]);
                end
            end
            $fdisplay(record, "%0s %0d %b %b", ring ? "ring" : "clk", t, scan_in, sampled);
        end
        finished++;
    endtask

    initial begin
        string path;
        if (!$value$plusargs("cycles=%d", cycles))
            $fatal(1, "scan_shift_tb: +cycles missing");
        if (!$value$plusargs("hold=%d", hold) || hold < 1)
            hold = 1;
        if (!$value$plusargs("record=%s", path))
            $fatal(1, "scan_shift_tb: +record missing");
        record = $fopen(path, "w");
        if (record == 0)
            $fatal(1, "scan_shift_tb: cannot write %0s", path);
        finished = 0;
        fork
            shift(1'b0);
            if (RingChain >= 0)
                shift(1'b1);
        join
        $fclose(record);
        $display("scan_shift_tb: %0d chains, %0d cycles on %0d clocks", Chains, cycles, finished);
        $finish;
    end

endmodule
