// ============================================================================
// vpu_lane_readbuf.sv : 64-bit read buffer of one source
// ============================================================================

module vpu_lane_readbuf (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            grant,
    input  logic [2:0]      grant_bank,
    input  logic [7:0][63:0] bank_data,
    output logic [63:0]     data
);

    logic        capture;
    logic [7:0]  bank;
    logic        gated_clk;
    logic [63:0] selected;

    // read in flight
    always_ff @(posedge clk) begin
        if (!rst_n)
            capture <= 1'b0;
        else
            capture <= grant;
    end

    // one-hot bank select for an AND-OR data mux
    always_ff @(posedge clk) begin
        if (grant)
            bank <= 8'b1 << grant_bank;
    end

    always_comb begin
        selected = '0;
        for (int b = 0; b < 8; b++)
            selected = selected | ({64{bank[b]}} & bank_data[b]);
    end

    vpu_clock_gate u_gate (
        .clk       (clk),
        .enable    (capture),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        data <= selected;
    end

endmodule
