// ============================================================================
// vpu_store_window.sv : store reorder window and store credits
// ============================================================================

module vpu_store_window #(
    parameter int LANES = 8
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic [LANES-1:0]       st_valid,
    input  logic [LANES-1:0][31:0] st_data,
    input  logic [LANES-1:0][4:0]  st_beat,
    input  logic [LANES-1:0]       st_active,
    input  logic [LANES-1:0]       st_last,
    output logic [LANES-1:0]       st_credit,

    input  logic                   fifo_room,
    output logic                   release_beat,
    output logic [LANES-1:0][31:0] beat_data,
    output logic [LANES-1:0]       beat_mask,
    output logic [4:0]             beat_index,
    output logic                   beat_last
);

    // ------------------------------------------------------------------------
    // Lane queues
    // ------------------------------------------------------------------------

    logic [LANES-1:0]       head_valid;
    logic [LANES-1:0][4:0]  head_beat;
    logic [LANES-1:0]       head_active;
    logic [LANES-1:0]       head_last;
    logic [LANES-1:0]       pop;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
        vpu_store_queue u_queue (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .msg_valid   (st_valid[lane]),
            .msg_data    (st_data[lane]),
            .msg_beat    (st_beat[lane]),
            .msg_active  (st_active[lane]),
            .msg_last    (st_last[lane]),
            .head_valid  (head_valid[lane]),
            .head_data   (beat_data[lane]),
            .head_beat   (head_beat[lane]),
            .head_active (head_active[lane]),
            .head_last   (head_last[lane]),
            .pop         (pop[lane])
        );
    end

    // ------------------------------------------------------------------------
    // Lane state within the current store
    // ------------------------------------------------------------------------

    // A lane that has delivered its end mark may already queue messages of
    // the next store. Its head is ignored until the current store's final
    // beat has left.
    logic [LANES-1:0] ended;
    logic [LANES-1:0] lane_ready;
    logic [LANES-1:0] head_current;
    logic [LANES-1:0] head_element;
    logic [LANES-1:0] head_end_only;

    assign head_current  = head_valid & ~ended;
    assign head_element  = head_current & head_active;
    assign head_end_only = head_current & ~head_active;
    assign lane_ready    = ended | head_valid;

    // ------------------------------------------------------------------------
    // Lowest beat index
    // ------------------------------------------------------------------------

    logic [LANES-1:0] lowest;
    logic [LANES-1:0] finishing;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lowest[lane] = head_element[lane];
            for (int other = 0; other < LANES; other++) begin
                if (other != lane)
                    lowest[lane] = lowest[lane] & (~head_element[other] | (head_beat[lane] <= head_beat[other]));
            end
        end
    end

    assign finishing = ended | head_end_only | (lowest & head_last);

    always_comb begin
        beat_index = 5'd0;
        for (int lane = 0; lane < LANES; lane++)
            beat_index = beat_index | (lowest[lane] ? head_beat[lane] : 5'd0);
    end

    assign release_beat = fifo_room & (&lane_ready);
    assign beat_mask    = lowest;
    assign beat_last    = &finishing;

    // ------------------------------------------------------------------------
    // Queue pops and credits
    // ------------------------------------------------------------------------

    // An entry written at one edge can leave, and return its credit, at the
    // next. The lanes' four credits cover the four-cycle loop exactly, so no
    // stage may be added between the lane flops, the queues and st_credit.
    assign pop = {LANES{release_beat}} & (lowest | head_end_only);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ended     <= '0;
            st_credit <= '0;
        end else begin
            st_credit <= pop;
            if (release_beat && beat_last)
                ended <= '0;
            else
                ended <= ended | (pop & head_last);
        end
    end

endmodule
