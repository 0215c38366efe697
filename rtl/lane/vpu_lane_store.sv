// ============================================================================
// vpu_lane_store.sv : store data staging, message queue and credits
// ============================================================================

module vpu_lane_store (
    input  logic                 clk,
    input  logic                 rst_n,

    // element leaving the fetch stage
    input  logic                 leave,
    input  logic                 leave_token,
    input  logic                 leave_entry,
    input  logic [4:0]           leave_element,
    input  logic                 leave_last,
    input  logic                 leave_resolved,
    output logic                 leave_allowed,

    // operation entries
    input  logic [1:0][1:0]      slot,
    input  logic [1:0][5:0]      count,

    // read buffer
    input  logic [63:0]          buffer,

    // done count
    output logic                 done_valid,
    output logic [1:0]           done_slot,
    output logic [5:0]           done_value,

    // boundary
    output logic                 st_valid,
    output logic [31:0]          st_data,
    output logic [4:0]           st_beat,
    output logic                 st_active,
    output logic                 st_last,
    input  logic                 st_credit
);

    localparam int DEPTH = 4;

    // ========================================================================
    // Read and staging stages
    // ========================================================================

    logic       read_valid;
    logic       read_token;
    logic       read_entry;
    logic [4:0] read_element;
    logic       read_last;
    logic       read_resolved;

    logic       stage_valid;
    logic       stage_token;
    logic       stage_entry;
    logic [4:0] stage_element;
    logic       stage_last;
    logic       stage_resolved;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid  <= 1'b0;
            stage_valid <= 1'b0;
        end else begin
            read_valid  <= leave;
            stage_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_token     <= leave_token;
        read_entry     <= leave_entry;
        read_element   <= leave_element;
        read_last      <= leave_last;
        read_resolved  <= leave_resolved;
        stage_token    <= read_token;
        stage_entry    <= read_entry;
        stage_element  <= read_element;
        stage_last     <= read_last;
        stage_resolved <= read_resolved;
    end

    // ========================================================================
    // Message queue
    // ========================================================================

    // An element whose successor is not yet known waits unresolved at the
    // tail. The next element or the end token of its store resolves it.
    logic [DEPTH-1:0][31:0] queue_data;
    logic [DEPTH-1:0][4:0]  queue_beat;
    logic [DEPTH-1:0]       queue_active;
    logic [DEPTH-1:0]       queue_last;
    logic [DEPTH-1:0]       queue_resolved;
    logic [DEPTH-1:0]       queue_entry;
    logic [1:0]             head;
    logic [1:0]             tail;
    logic [2:0]             occupancy;
    logic                   open;

    logic [1:0] open_index;
    logic       push;
    logic       pop;
    logic       close_open;

    assign open_index = tail - 2'd1;
    assign close_open = stage_valid & open;
    assign push       = stage_valid & ~(stage_token & open);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head      <= 2'd0;
            tail      <= 2'd0;
            occupancy <= 3'd0;
            open      <= 1'b0;
        end else begin
            if (push)
                tail <= tail + 2'd1;
            if (pop)
                head <= head + 2'd1;
            occupancy <= occupancy + {2'b00, push} - {2'b00, pop};
            if (stage_valid)
                open <= ~stage_token & ~stage_resolved;
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queue_data[tail]     <= stage_element[0] ? buffer[63:32] : buffer[31:0];
            queue_beat[tail]     <= stage_token ? 5'd0 : stage_element;
            queue_active[tail]   <= ~stage_token;
            queue_last[tail]     <= stage_last;
            queue_resolved[tail] <= stage_resolved;
            queue_entry[tail]    <= stage_entry;
        end
        if (close_open) begin
            queue_resolved[open_index] <= 1'b1;
            queue_last[open_index]     <= stage_token;
        end
    end

    assign leave_allowed = ({1'b0, occupancy} + {3'b000, read_valid} + {3'b000, stage_valid}) < 4'(DEPTH);

    // ========================================================================
    // Credits and messages
    // ========================================================================

    logic       credit_in;
    logic [2:0] credits;
    logic       head_ready;

    assign head_ready = (occupancy != 3'd0) & queue_resolved[head];
    assign pop        = head_ready & ((credits != 3'd0) | credit_in);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_in <= 1'b0;
            credits   <= 3'd4;
            st_valid  <= 1'b0;
        end else begin
            credit_in <= st_credit;
            credits   <= credits + {2'b00, credit_in} - {2'b00, pop};
            st_valid  <= pop;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            st_beat   <= 5'd0;
            st_active <= 1'b0;
            st_last   <= 1'b0;
        end else if (pop) begin
            st_beat   <= queue_beat[head];
            st_active <= queue_active[head];
            st_last   <= queue_last[head];
        end
    end

    always_ff @(posedge clk) begin
        if (pop)
            st_data <= queue_data[head];
    end

    // done count
    logic head_entry;

    assign head_entry = queue_entry[head];
    assign done_valid = pop;
    assign done_slot  = slot[head_entry];
    assign done_value = queue_last[head] ? count[head_entry] : ({1'b0, queue_beat[head]} + 6'd1);

endmodule
