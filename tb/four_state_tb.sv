// ============================================================================
// four_state_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns/10ps

// The cluster with every input idle. Both resets are held for their
// minimum lengths with both clocks running, and after that no control
// output of the cluster or of a lane may be X or Z at a sampling point.
module four_state_tb;

    localparam int  Lanes        = 6;
    localparam int  ScanWidth    = 4 * Lanes + 5;
    localparam real CorePeriod   = 1.25;
    localparam real RingPeriod   = 10.0;
    localparam real RingPhase    = 0.35;
    localparam int  CoreReset    = 32;
    localparam int  RingReset    = 8;

    logic clk        = 1'b0;
    logic ring_clk   = 1'b0;
    logic rst_n      = 1'b0;
    logic ring_rst_n = 1'b0;

    logic                 seq_op_ready;
    logic                 seq_cmp_valid;
    logic [7:0]           seq_cmp_flags;
    logic                 lsu_ld_ready;
    logic                 lsu_st_valid;
    logic [255:0]         lsu_st_data;
    logic [7:0]           lsu_st_mask;
    logic [4:0]           lsu_st_index;
    logic                 lsu_st_last;
    logic                 ring_out_valid;
    logic [7:0]           ring_out_data;
    logic [ScanWidth-1:0] scan_out;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    agogo_vpu dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .seq_op_valid   (1'b0),
        .seq_op_data    (96'd0),
        .seq_op_ready   (seq_op_ready),
        .seq_cmp_valid  (seq_cmp_valid),
        .seq_cmp_flags  (seq_cmp_flags),
        .lsu_ld_valid   (1'b0),
        .lsu_ld_data    (256'd0),
        .lsu_ld_mask    (8'd0),
        .lsu_ld_ready   (lsu_ld_ready),
        .lsu_st_valid   (lsu_st_valid),
        .lsu_st_data    (lsu_st_data),
        .lsu_st_mask    (lsu_st_mask),
        .lsu_st_index   (lsu_st_index),
        .lsu_st_last    (lsu_st_last),
        .lsu_st_ready   (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        ('0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    always #(CorePeriod / 2) clk = ~clk;

    initial begin
        #(RingPhase);
        forever #(RingPeriod / 2) ring_clk = ~ring_clk;
    end

    // Each reset is released at a falling edge after its minimum count of
    // rising edges.
    initial begin
        repeat (CoreReset) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
    end

    initial begin
        repeat (RingReset) @(posedge ring_clk);
        @(negedge ring_clk) ring_rst_n = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    int samples  = 0;
    int unknowns = 0;
    string reported [$];

    function automatic string bits(input logic [255:0] value, input int width);
        string text = "";
        for (int i = width - 1; i >= 0; i--)
            text = {text, $sformatf("%b", value[i])};
        return text;
    endfunction

    task automatic check(input string name, input logic [255:0] value, input int width);
        logic [255:0] mask;
        mask = width >= 256 ? '1 : (256'd1 << width) - 1;
        samples++;
        if ($isunknown(value & mask)) begin
            unknowns++;
            foreach (reported[i])
                if (reported[i] == name)
                    return;
            reported.push_back(name);
            $display("UNKNOWN %0t %s = %s", $time, name, bits(value, width));
        end
    endtask

    // Store data is data: a 32-bit position is checked only while a beat
    // is valid and its mask bit is set.
    task automatic check_store_data();
        for (int j = 0; j < 8; j++)
            if (lsu_st_valid === 1'b1 && lsu_st_mask[j] === 1'b1)
                check($sformatf("lsu_st_data[%0d+:32]", 32 * j), 256'(lsu_st_data[32 * j +: 32]), 32);
    endtask

`define CHECK(signal) check(`"signal`", 256'(signal), $bits(signal))

`define CHECK_LANE(lane) \
    `CHECK(dut.lane.ld_credit); \
    `CHECK(dut.lane.st_valid); \
    `CHECK(dut.lane.st_beat); \
    `CHECK(dut.lane.st_active); \
    `CHECK(dut.lane.st_last); \
    `CHECK(dut.lane.sb_done); \
    `CHECK(dut.lane.sb_phase); \
    `CHECK(dut.lane.sb_flags); \
    if (dut.lane.st_valid === 1'b1) `CHECK(dut.lane.st_data);

    int idle_cycles;
    int start_unknowns = 0;

    // Before the first clock edge every flop must still be X; a design
    // that starts known would make the check pass for nothing.
    initial begin
        #(CorePeriod / 8);
        for (int i = 0; i < $bits(seq_cmp_flags); i++)
            start_unknowns += $isunknown(seq_cmp_flags[i]);
        for (int i = 0; i < $bits(dut.u_lane0.sb_done); i++)
            start_unknowns += $isunknown(dut.u_lane0.sb_done[i]);
        start_unknowns += $isunknown(seq_op_ready) + $isunknown(lsu_st_valid) + $isunknown(ring_out_valid);
        $display("four_state_tb: %0d output bits unknown at start", start_unknowns);
    end

    initial begin
        if (!$value$plusargs("idle=%d", idle_cycles))
            idle_cycles = 200;
        wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
        repeat (idle_cycles) @(posedge clk);
        @(negedge clk);
        $display("four_state_tb: %0d samples, %0d unknown, %0d signals", samples, unknowns, reported.size());
        $finish;
    end

    // Each domain is checked from the end of its own reset.
    always @(negedge clk) begin
        if (rst_n === 1'b1) begin
            `CHECK(seq_op_ready);
            `CHECK(seq_cmp_valid);
            `CHECK(seq_cmp_flags);
            `CHECK(lsu_ld_ready);
            `CHECK(lsu_st_valid);
            `CHECK(lsu_st_mask);
            `CHECK(lsu_st_index);
            `CHECK(lsu_st_last);
            check_store_data();
            `CHECK_LANE(u_lane0)
            `CHECK_LANE(u_lane1)
            `CHECK_LANE(u_lane2)
            `CHECK_LANE(u_lane3)
            `CHECK_LANE(u_lane4)
            `CHECK_LANE(u_lane5)
        end
    end

    always @(negedge ring_clk) begin
        if (ring_rst_n === 1'b1) begin
            `CHECK(ring_out_valid);
            `CHECK(ring_out_data);
        end
    end

endmodule
