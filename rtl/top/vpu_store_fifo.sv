// ============================================================================
// vpu_store_fifo.sv : two-entry store output FIFO at the west edge
// ============================================================================

module vpu_store_fifo #(
    parameter int LANES = 8
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   port_rst_n,
    input  logic                   scan_en,

    input  logic                   release_beat,
    input  logic [LANES-1:0][31:0] beat_data,
    input  logic [LANES-1:0]       beat_mask,
    input  logic [4:0]             beat_index,
    input  logic                   beat_last,
    output logic                   fifo_room,
    output logic [1:0]             last_count,

    output logic                   lsu_st_valid,
    output logic [255:0]           lsu_st_data,
    output logic [7:0]             lsu_st_mask,
    output logic [4:0]             lsu_st_index,
    output logic                   lsu_st_last,
    input  logic                   lsu_st_ready
);

    localparam int WIDTH = 32 * LANES + LANES + 6;

    logic [WIDTH-1:0] beat;
    logic [WIDTH-1:0] skid;
    logic [WIDTH-1:0] out_beat;
    logic             skid_valid;

    assign beat = {beat_data, beat_mask, beat_index, beat_last};

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // lsu_st_ready is not registered. It reaches the clock gate enable and the
    // valid flops directly, so the FIFO advances in the cycle of the transfer.
    logic out_enable;
    logic out_clk;

    assign out_enable = lsu_st_ready | ~lsu_st_valid;

    vpu_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (out_enable),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_beat <= skid_valid ? skid : beat;
    end

    always_ff @(posedge clk) begin
        if (!port_rst_n || !rst_n)
            lsu_st_valid <= 1'b0;
        else
            lsu_st_valid <= (lsu_st_valid & ~lsu_st_ready) | skid_valid | release_beat;
    end

    // ------------------------------------------------------------------------
    // Skid entry
    // ------------------------------------------------------------------------

    logic skid_clk;

    vpu_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (release_beat),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid <= beat;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            skid_valid <= 1'b0;
        else
            skid_valid <= ~lsu_st_ready & (skid_valid | (release_beat & lsu_st_valid));
    end

    // The window releases on registered occupancy only.
    assign fifo_room = ~skid_valid;

    // ------------------------------------------------------------------------
    // Final beats transferred
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n)
            last_count <= 2'd0;
        else if (lsu_st_valid && lsu_st_ready && lsu_st_last)
            last_count <= last_count + 2'd1;
    end

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic [LANES-1:0][31:0] out_data;
    logic [LANES-1:0]       out_mask;

    assign {out_data, out_mask, lsu_st_index, lsu_st_last} = out_beat;
    assign lsu_st_data = 256'(out_data);
    assign lsu_st_mask = 8'(out_mask);

endmodule
