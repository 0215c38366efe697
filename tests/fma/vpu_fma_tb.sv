// ============================================================================
// vpu_fma_tb.sv : vector testbench for the FMA pipeline
// ============================================================================

`timescale 1ns / 1ps

module vpu_fma_tb;

    localparam int    MAX_VECTORS = 1 << 20;
    localparam int    LATENCY     = 5;
    localparam real   PERIOD_NS   = 1.25;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        in_valid = 1'b0;
    logic [31:0] in_a = '0;
    logic [31:0] in_b = '0;
    logic [31:0] in_c = '0;
    logic        in_neg_product = 1'b0;
    logic        in_neg_addend = 1'b0;
    logic        out_valid;
    logic [31:0] out_result;
    logic [4:0]  out_flags;

    vpu_fma dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (in_valid),
        .in_a           (in_a),
        .in_b           (in_b),
        .in_c           (in_c),
        .in_neg_product (in_neg_product),
        .in_neg_addend  (in_neg_addend),
        .out_valid      (out_valid),
        .out_result     (out_result),
        .out_flags      (out_flags)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // ========================================================================
    // Vectors
    // ========================================================================
    // a, b, c, result, control {neg_product, neg_addend}, flags
    logic [143:0] vectors [MAX_VECTORS];
    string        vector_file;
    int           vector_count;

    // ========================================================================
    // Expected pipeline
    // ========================================================================
    logic         expect_valid [LATENCY+1];
    int           expect_index [LATENCY+1];
    int           next_index;
    int           checked;
    int           mismatches;
    int           valid_errors;
    int           reset_at;
    int           cycle;
    bit           done;

    task automatic check_outputs();
        logic [31:0] want_result;
        logic [4:0]  want_flags;
        logic [143:0] vector;

        if (out_valid !== expect_valid[LATENCY]) begin
            valid_errors++;
            if (valid_errors <= 10) begin
                $display("VALID MISMATCH cycle %0d: out_valid %b, expected %b", cycle, out_valid, expect_valid[LATENCY]);
            end
        end
        if (expect_valid[LATENCY]) begin
            vector      = vectors[expect_index[LATENCY]];
            want_result = vector[47:16];
            want_flags  = vector[4:0];
            checked++;
            if (out_result !== want_result || out_flags !== want_flags) begin
                mismatches++;
                if (mismatches <= 20) begin
                    $display("MISMATCH vector %0d: a %08x b %08x c %08x np %0d na %0d: got %08x flags %05b, expected %08x flags %05b",
                             expect_index[LATENCY], vector[143:112], vector[111:80], vector[79:48], vector[9], vector[8],
                             out_result, out_flags, want_result, want_flags);
                end
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            $fatal(1, "FMA TEST FAIL: no +vectors=FILE");
        end
        if (!$value$plusargs("count=%d", vector_count)) begin
            $fatal(1, "FMA TEST FAIL: no +count=N");
        end
        if (vector_count < 1 || vector_count > MAX_VECTORS) begin
            $fatal(1, "FMA TEST FAIL: bad vector count %0d", vector_count);
        end
        for (int i = 0; i < vector_count; i++) begin
            vectors[i] = 'x;
        end
        $readmemh(vector_file, vectors, 0, vector_count - 1);
        if ($isunknown(vectors[vector_count - 1])) begin
            $fatal(1, "FMA TEST FAIL: %s holds fewer than %0d vectors", vector_file, vector_count);
        end

        for (int k = 0; k <= LATENCY; k++) begin
            expect_valid[k] = 1'b0;
            expect_index[k] = 0;
        end
        next_index   = 0;
        checked      = 0;
        mismatches   = 0;
        valid_errors = 0;
        cycle        = 0;
        done         = 1'b0;
        reset_at     = vector_count / 2;

        // random valid inputs during reset must not come out
        repeat (4) begin
            @(negedge clk);
            in_valid <= 1'b1;
            in_a     <= $urandom;
        end
        @(negedge clk);
        rst_n    <= 1'b1;
        in_valid <= 1'b0;

        // Inputs change and outputs are checked at the falling edge, away
        // from the rising edge at which the DUT samples and updates.
        while (!done) begin
            @(negedge clk);
            cycle++;

            // advance the expected pipe with what the DUT sampled at the last rising edge
            for (int k = LATENCY; k > 1; k--) begin
                expect_valid[k] = expect_valid[k-1];
                expect_index[k] = expect_index[k-1];
            end
            expect_valid[1] = in_valid && rst_n;
            expect_index[1] = next_index - 1;
            if (!rst_n) begin
                for (int k = 1; k <= LATENCY; k++) begin
                    expect_valid[k] = 1'b0;
                end
            end
            check_outputs();

            // A reset in mid-traffic clears the valid pipe. The operations in
            // flight are lost and are issued again after the reset.
            if (rst_n && next_index == reset_at && reset_at > 0) begin
                rst_n    <= 1'b0;
                in_valid <= 1'b1;
                reset_at = 0;
                for (int k = 1; k < LATENCY; k++) begin
                    if (expect_valid[k] && expect_index[k] < next_index) begin
                        next_index = expect_index[k];
                    end
                end
            end else if (!rst_n) begin
                rst_n    <= 1'b1;
                in_valid <= 1'b0;
            end else if (next_index < vector_count && ($urandom_range(7) != 0)) begin
                in_valid       <= 1'b1;
                in_a           <= vectors[next_index][143:112];
                in_b           <= vectors[next_index][111:80];
                in_c           <= vectors[next_index][79:48];
                in_neg_product <= vectors[next_index][9];
                in_neg_addend  <= vectors[next_index][8];
                next_index++;
            end else begin
                in_valid <= 1'b0;
                in_a     <= $urandom;
                in_b     <= $urandom;
                in_c     <= $urandom;
            end

            done = (checked == vector_count);
            if (cycle > 4 * vector_count + 100) begin
                $fatal(1, "FMA TEST FAIL: watchdog at cycle %0d", cycle);
            end
        end

        // drain
        in_valid <= 1'b0;
        repeat (LATENCY + 2) begin
            @(negedge clk);
            for (int k = LATENCY; k > 1; k--) begin
                expect_valid[k] = expect_valid[k-1];
                expect_index[k] = expect_index[k-1];
            end
            expect_valid[1] = 1'b0;
            check_outputs();
        end

        $display("FMA TEST: %0d vectors, %0d results checked, %0d mismatches, %0d valid errors",
                 vector_count, checked, mismatches, valid_errors);
        if (mismatches == 0 && valid_errors == 0 && checked == vector_count) begin
            $display("FMA TEST PASS");
            $finish;
        end else begin
            $fatal(1, "FMA TEST FAIL");
        end
    end

endmodule
