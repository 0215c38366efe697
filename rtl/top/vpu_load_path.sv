// ============================================================================
// vpu_load_path.sv : load beat registers, lane pair staging and credits
// ============================================================================

module vpu_load_path #(
    parameter int LANES = 8
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   port_rst_n,
    input  logic                   scan_en,

    input  logic                   lsu_ld_valid,
    input  logic [255:0]           lsu_ld_data,
    input  logic [7:0]             lsu_ld_mask,
    output logic                   lsu_ld_ready,

    output logic [LANES-1:0]       ld_valid,
    output logic [LANES-1:0][31:0] ld_data,
    output logic [LANES-1:0]       ld_present,
    input  logic [LANES-1:0]       ld_credit,
    output logic [LANES-1:0]       load_taken
);

    localparam int PAIRS  = 4;
    localparam int BUFFER = 8;

    // ------------------------------------------------------------------------
    // West edge register
    // ------------------------------------------------------------------------

    // The beat registers load whenever ready is high, and the valid flop
    // records whether a beat was taken. The clock gate's enable is the
    // ready flop, so no input port reaches a clock gate: a gate's clock
    // arrives ahead of its registers by its own tree, and an enable from
    // lsu_ld_valid had that much less of the port budget. A beat register
    // loaded while lsu_ld_valid is low holds data that no stage reads,
    // since the distribution registers load only behind edge_valid.
    logic                   edge_valid;
    logic [LANES-1:0][31:0] edge_data;
    logic [LANES-1:0]       edge_present;
    logic                   edge_taken;
    logic                   edge_clk;

    assign edge_taken = lsu_ld_valid & lsu_ld_ready;

    vpu_clock_gate u_edge_gate (
        .clk       (clk),
        .enable    (lsu_ld_ready),
        .scan_en   (scan_en),
        .gated_clk (edge_clk)
    );

    always_ff @(posedge edge_clk) begin
        edge_data    <= lsu_ld_data[32*LANES-1:0];
        edge_present <= lsu_ld_mask[LANES-1:0];
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            edge_valid <= 1'b0;
        else
            edge_valid <= edge_taken;
    end

    // ------------------------------------------------------------------------
    // Lane pair registers
    // ------------------------------------------------------------------------

    // Pair p serves lane p in the north row and lane p + 4 in the south row,
    // which sit at the same x position along the spine.
    logic [PAIRS-1:0] pair_valid;

    always_ff @(posedge clk) begin
        if (!rst_n)
            pair_valid <= '0;
        else
            pair_valid <= {PAIRS{edge_valid}};
    end

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
        logic pair_clk;

        vpu_clock_gate u_pair_gate (
            .clk       (clk),
            .enable    (edge_valid),
            .scan_en   (scan_en),
            .gated_clk (pair_clk)
        );

        for (genvar lane = pair; lane < LANES; lane += PAIRS) begin : g_lane
            logic [31:0] data;
            logic        present;

            always_ff @(posedge pair_clk) begin
                data    <= edge_data[lane];
                present <= edge_present[lane];
            end

            assign ld_data[lane]    = data;
            assign ld_present[lane] = present;
            assign ld_valid[lane]   = pair_valid[pair];
        end
    end

    // ------------------------------------------------------------------------
    // Load buffer credits
    // ------------------------------------------------------------------------

    // A lane's count holds the beats sent towards it whose buffer entry has
    // not been reported free. Ready leaves room for a transfer in the cycle
    // in which it is computed and one in the next.
    logic [LANES-1:0]      credit;
    logic [LANES-1:0][3:0] in_flight;
    logic [LANES-1:0]      lane_room;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit    <= '0;
            in_flight <= '0;
        end else begin
            credit <= ld_credit;
            for (int lane = 0; lane < LANES; lane++)
                in_flight[lane] <= in_flight[lane] + 4'(edge_valid) - 4'(credit[lane]);
        end
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++)
            lane_room[lane] = (5'(in_flight[lane]) + 5'(edge_valid) - 5'(credit[lane])
                               + 5'(lsu_ld_ready) + 5'd1) <= 5'(BUFFER);
    end

    assign load_taken = credit;

    always_ff @(posedge clk) begin
        if (!port_rst_n || !rst_n)
            lsu_ld_ready <= 1'b0;
        else
            lsu_ld_ready <= &lane_room;
    end

endmodule
