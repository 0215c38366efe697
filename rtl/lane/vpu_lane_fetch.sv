// ============================================================================
// vpu_lane_fetch.sv : bank read requests and read buffer tags of one unit
// ============================================================================

module vpu_lane_fetch (
    input  logic                 clk,
    input  logic                 rst_n,

    // element from the skip stage
    output logic                 ready,
    input  logic                 push_valid,
    input  logic                 push_token,
    input  logic                 push_entry,
    input  logic [4:0]           push_element,
    input  logic [5:0]           push_done_after,
    input  logic                 push_last,
    input  logic                 push_resolved,
    input  logic [2:0]           push_waited,

    // operation entries
    input  logic [1:0][2:0]      source_read,
    input  logic [1:0][2:0][4:0] source_reg,
    input  logic [1:0][3:0]      dep_valid,
    input  logic [1:0][7:0]      dep_slot,

    // scoreboard
    input  logic [3:0][5:0]      done,
    input  logic [3:0]           complete,

    // bank requests
    output logic [2:0]           request,
    output logic [2:0][2:0]      request_bank,
    output logic [2:0][5:0]      request_address,
    input  logic [2:0]           grant,

    // element leaving to the read stage
    input  logic                 leave_allowed,
    output logic                 head_valid,
    output logic                 head_token,
    output logic                 head_entry,
    output logic [4:0]           head_element,
    output logic [5:0]           head_done_after,
    output logic                 head_last,
    output logic                 head_resolved,
    output logic                 leave
);

    // ========================================================================
    // Head and spare element
    // ========================================================================

    logic        spare_valid;
    logic        spare_token;
    logic        spare_entry;
    logic [4:0]  spare_element;
    logic [5:0]  spare_done_after;
    logic        spare_last;
    logic        spare_resolved;
    logic [2:0]  granted;
    logic        head_free;

    // source requests are decoded once, when the element arrives
    logic [2:0]      push_read;
    logic [2:0][2:0] push_bank;
    logic [2:0][5:0] push_address;
    logic [2:0]      spare_read;
    logic [2:0][2:0] spare_bank;
    logic [2:0][5:0] spare_address;
    logic [2:0]      head_read;
    logic [2:0][2:0] head_bank;
    logic [2:0][5:0] head_address;

    logic [2:0][4:0] push_registers;
    logic [2:0]      push_sources;

    assign push_registers = source_reg[push_entry];
    assign push_sources   = source_read[push_entry];

    for (genvar k = 0; k < 3; k++) begin : g_push
        logic [4:0] register;

        assign register        = push_registers[k];
        assign push_read[k]    = push_sources[k] & ~push_token;
        assign push_bank[k]    = register[2:0];
        assign push_address[k] = {register[4:3], push_element[4:1]};
    end

    assign ready     = ~spare_valid;
    assign head_free = ~head_valid | leave;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
            granted     <= 3'b000;
        end else begin
            if (head_free) begin
                head_valid  <= spare_valid | push_valid;
                spare_valid <= 1'b0;
                granted     <= 3'b000;
            end else begin
                granted <= granted | grant;
                if (push_valid)
                    spare_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (head_free) begin
            if (spare_valid) begin
                head_token      <= spare_token;
                head_entry      <= spare_entry;
                head_element    <= spare_element;
                head_done_after <= spare_done_after;
                head_last       <= spare_last;
                head_resolved   <= spare_resolved;
                head_read       <= spare_read;
                head_bank       <= spare_bank;
                head_address    <= spare_address;
            end else begin
                head_token      <= push_token;
                head_entry      <= push_entry;
                head_element    <= push_element;
                head_done_after <= push_done_after;
                head_last       <= push_last;
                head_resolved   <= push_resolved;
                head_read       <= push_read;
                head_bank       <= push_bank;
                head_address    <= push_address;
            end
        end
        if (push_valid & ~head_free) begin
            spare_token      <= push_token;
            spare_entry      <= push_entry;
            spare_element    <= push_element;
            spare_done_after <= push_done_after;
            spare_last       <= push_last;
            spare_resolved   <= push_resolved;
            spare_read       <= push_read;
            spare_bank       <= push_bank;
            spare_address    <= push_address;
        end
    end

    // ========================================================================
    // Requests, buffer hits and read buffer tags
    // ========================================================================

    logic [2:0]      tag_valid;
    logic [2:0][3:0] tag_word;
    logic [2:0]      tag_covered;
    logic [2:0]      hit;
    logic [2:0]      covered;
    logic [2:0]      need;
    logic            clear_tags;
    logic [5:0]      odd_element;

    logic [3:0] head_dep_valid;
    logic [7:0] head_dep_slot;

    assign head_dep_valid = dep_valid[head_entry];
    assign head_dep_slot  = dep_slot[head_entry];
    assign odd_element    = {1'b0, head_element[4:1], 1'b1};
    assign clear_tags  = leave & (head_last | head_token);

    for (genvar k = 0; k < 3; k++) begin : g_source
        logic [1:0] producer;

        assign producer = head_dep_slot[2*k +: 2];

        // a buffered high half serves the odd element only if it was written
        // before the word was read
        assign covered[k] = ~head_dep_valid[k]
                          | (odd_element < done[producer])
                          | complete[producer];

        assign hit[k] = tag_valid[k] & tag_covered[k] & head_element[0]
                      & (tag_word[k] == head_element[4:1]);

        assign need[k] = head_valid & head_read[k] & ~granted[k] & ~hit[k];

        assign request[k]         = need[k];
        assign request_bank[k]    = head_bank[k];
        assign request_address[k] = head_address[k];

        always_ff @(posedge clk) begin
            if (!rst_n)
                tag_valid[k] <= 1'b0;
            else if (clear_tags)
                tag_valid[k] <= 1'b0;
            else if (grant[k])
                tag_valid[k] <= 1'b1;
        end

        always_ff @(posedge clk) begin
            if (grant[k]) begin
                tag_word[k]    <= head_element[4:1];
                tag_covered[k] <= covered[k];
            end
        end
    end

    assign leave = head_valid & (&(~need | grant)) & leave_allowed;

    // ========================================================================
    // Chaining bound
    // ========================================================================

    // A read that waited on its producer enters L2 in W + 1 at the earliest
    // and must be granted by its seventh cycle there, so that its word is
    // captured by W + 8.
    logic [2:0]      track;
    logic [2:0][2:0] age;
    logic            push_to_head;

    assign push_to_head = push_valid & head_free & ~spare_valid;

    for (genvar k = 0; k < 3; k++) begin : g_bound
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                track[k] <= 1'b0;
                age[k]   <= 3'd0;
            end else if (push_to_head) begin
                track[k] <= push_waited[k];
                age[k]   <= 3'd0;
            end else if (head_free | grant[k]) begin
                track[k] <= 1'b0;
            end else if (track[k]) begin
                if (age[k] != 3'd7)
                    age[k] <= age[k] + 3'd1;
                else
                    track[k] <= 1'b0;
            end
        end

        chained_read_bound : assert property (
            @(posedge clk) disable iff (!rst_n)
            ~(track[k] & need[k] & (age[k] == 3'd6) & ~grant[k])
        );
    end

endmodule
