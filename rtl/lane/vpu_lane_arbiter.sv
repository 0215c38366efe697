// ============================================================================
// vpu_lane_arbiter.sv : round robin read arbiter of one bank
// ============================================================================

module vpu_lane_arbiter (
    input  logic            clk,
    input  logic            rst_n,
    input  logic [5:0]      request,
    input  logic [5:0][5:0] address,
    input  logic            write_enable,
    input  logic [5:0]      write_address,
    output logic [5:0]      grant,
    output logic            read_enable,
    output logic [5:0]      read_address
);

    // The pointer names the requester with the first turn. A requester that
    // holds the turn but is blocked by a write to its word keeps it, so a
    // collision costs it no place in the rotation.
    logic [5:0] pointer;
    logic [5:0] at_or_after;
    logic [5:0] eligible;
    logic [5:0] turn;
    logic [5:0] head;
    logic [5:0] blocked;

    // A read never samples the word that is written at the same edge.
    for (genvar r = 0; r < 6; r++) begin : g_blocked
        assign blocked[r] = write_enable & (write_address == address[r]);
    end

    always_comb begin
        at_or_after = '0;
        for (int i = 0; i < 6; i++)
            for (int j = 0; j < 6; j++)
                if (j <= i)
                    at_or_after[i] = at_or_after[i] | pointer[j];
    end

    assign eligible = request & ~blocked;

    function automatic logic [5:0] first_in_turn(input logic [5:0] vector, input logic [5:0] upper);
        logic [5:0] high;
        logic [5:0] result;
        logic       seen;
        high   = vector & upper;
        result = '0;
        seen   = 1'b0;
        for (int i = 0; i < 6; i++) begin
            if (high[i] && !seen) begin
                result[i] = 1'b1;
                seen      = 1'b1;
            end
        end
        for (int i = 0; i < 6; i++) begin
            if (vector[i] && !seen) begin
                result[i] = 1'b1;
                seen      = 1'b1;
            end
        end
        return result;
    endfunction

    assign turn  = first_in_turn(eligible, at_or_after);
    assign head  = first_in_turn(request, at_or_after);
    assign grant = turn;

    always_ff @(posedge clk) begin
        if (!rst_n)
            pointer <= 6'b000001;
        else if (|(head & eligible))
            pointer <= {head[4:0], head[5]};
        else if (|request)
            pointer <= head;
    end

    // read port
    assign read_enable = |turn;

    always_comb begin
        read_address = '0;
        for (int i = 0; i < 6; i++)
            read_address = read_address | ({6{turn[i]}} & address[i]);
    end

endmodule
