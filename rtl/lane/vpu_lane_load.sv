// ============================================================================
// vpu_lane_load.sv : load buffer and load element sequencer
// ============================================================================

module vpu_lane_load (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    // boundary
    input  logic                 ld_valid,
    input  logic [31:0]          ld_data,
    input  logic                 ld_present,
    output logic                 ld_credit,

    // operation entries
    input  logic [1:0]           pending,
    output logic [1:0]           issue_clear,
    input  logic [1:0][1:0]      slot,
    input  logic [1:0][4:0]      vd,
    input  logic [1:0]           masked,
    input  logic [1:0][2:0]      mask_sel,
    input  logic [1:0][5:0]      count,
    input  logic [1:0][5:0]      beats,
    input  logic [1:0][3:0]      dep_valid,
    input  logic [1:0][7:0]      dep_slot,

    // masks, scoreboard and write port
    input  logic [7:0][31:0]     mask_regs,
    input  logic [3:0][31:0]     known,
    input  logic [7:0]           next_reserved,

    // done count
    output logic                 done_valid,
    output logic [1:0]           done_slot,
    output logic [5:0]           done_value,

    // vector write
    output logic                 write_valid,
    output logic [2:0]           write_bank,
    output logic [5:0]           write_address,
    output logic                 write_high,
    output logic [31:0]          write_data
);

    localparam int DEPTH = 8;

    // ========================================================================
    // Input register and load buffer
    // ========================================================================

    logic        input_valid;
    logic [31:0] input_data;
    logic        input_present;

    always_ff @(posedge clk) begin
        if (!rst_n)
            input_valid <= 1'b0;
        else
            input_valid <= ld_valid;
    end

    always_ff @(posedge clk) begin
        input_data    <= ld_data;
        input_present <= ld_present;
    end

    logic [DEPTH-1:0][32:0] buffer;
    logic [2:0]             write_pointer;
    logic [2:0]             read_pointer;
    logic [3:0]             occupancy;
    logic                   take;

    for (genvar i = 0; i < DEPTH; i++) begin : g_buffer
        logic        gated_clk;
        logic [32:0] value;

        vpu_clock_gate u_gate (
            .clk       (clk),
            .enable    (input_valid && (write_pointer == 3'(i))),
            .scan_en   (scan_en),
            .gated_clk (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            value <= {input_present, input_data};
        end

        assign buffer[i] = value;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            occupancy     <= 4'd0;
            ld_credit     <= 1'b0;
        end else begin
            if (input_valid)
                write_pointer <= write_pointer + 3'd1;
            if (take)
                read_pointer <= read_pointer + 3'd1;
            occupancy <= occupancy + {3'b000, input_valid} - {3'b000, take};
            ld_credit <= take;
        end
    end

    // ========================================================================
    // Element sequencer
    // ========================================================================

    // A load takes every one of its beats, one per cycle, whatever its mask.
    // Its done count stays below the element count until the last beat is
    // taken, because the top retires the load on the done counts alone.
    logic       current;
    logic [5:0] taken;

    logic       op_valid;
    logic [5:0] op_beats;
    logic [5:0] op_count;
    logic [4:0] op_vd;
    logic [4:0] element;
    logic       at_end;
    logic       in_range;
    logic       mask_bit;
    logic       mask_ready;
    logic [32:0] head_entry;
    logic       writes;
    logic       last_beat;
    logic [5:0] next_taken;

    assign op_valid   = pending[current];
    assign op_beats   = beats[current];
    assign op_count   = count[current];
    assign op_vd      = vd[current];
    assign element    = taken[4:0];
    assign at_end     = (taken == op_beats);
    assign in_range   = (taken < op_count);
    assign head_entry = buffer[read_pointer];
    assign next_taken = taken + 6'd1;
    assign last_beat  = (next_taken == op_beats);

    logic [31:0] op_mask;
    logic [3:0]  op_dep_valid;
    logic [7:0]  op_dep_slot;
    logic [31:0] op_mask_known;

    assign op_mask       = mask_regs[mask_sel[current]];
    assign op_dep_valid  = dep_valid[current];
    assign op_dep_slot   = dep_slot[current];
    assign op_mask_known = known[op_dep_slot[7:6]];

    assign mask_bit   = ~masked[current] | op_mask[element];
    assign mask_ready = ~(masked[current] & op_dep_valid[3]) | op_mask_known[element];

    assign writes = in_range & mask_bit & head_entry[32];
    assign take   = op_valid & ~at_end & (occupancy != 4'd0)
                  & (~in_range | mask_ready)
                  & (~writes | ~next_reserved[op_vd[2:0]]);

    logic finish;

    assign finish = op_valid & (at_end | (take & last_beat));

    assign issue_clear[0] = finish & ~current;
    assign issue_clear[1] = finish &  current;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            current <= 1'b0;
            taken   <= 6'd0;
        end else if (finish) begin
            current <= ~current;
            taken   <= 6'd0;
        end else if (take) begin
            taken <= next_taken;
        end
    end

    // done count
    logic [5:0] held_limit;

    assign held_limit = (op_count == 6'd0) ? 6'd0 : (op_count - 6'd1);
    assign done_valid = take;
    assign done_slot  = slot[current];
    assign done_value = last_beat ? op_count : ((next_taken < held_limit) ? next_taken : held_limit);

    // ========================================================================
    // Write stage
    // ========================================================================

    assign write_valid   = take & writes;
    assign write_bank    = op_vd[2:0];
    assign write_address = {op_vd[4:3], element[4:1]};
    assign write_high    = element[0];

    always_ff @(posedge clk) begin
        if (take)
            write_data <= head_entry[31:0];
    end

endmodule
