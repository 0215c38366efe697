// ============================================================================
// vpu_store_queue.sv : four-entry store message queue of one lane
// ============================================================================

module vpu_store_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        msg_valid,
    input  logic [31:0] msg_data,
    input  logic [4:0]  msg_beat,
    input  logic        msg_active,
    input  logic        msg_last,

    output logic        head_valid,
    output logic [31:0] head_data,
    output logic [4:0]  head_beat,
    output logic        head_active,
    output logic        head_last,
    input  logic        pop
);

    logic [3:0][31:0] data;
    logic [3:0][6:0]  control;
    logic [6:0]       msg_control;
    logic [1:0]       write_ptr;
    logic [1:0]       read_ptr;
    logic [2:0]       count;

    assign msg_control = {msg_beat, msg_active, msg_last};

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
        logic entry_clk;

        vpu_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (msg_valid & (write_ptr == 2'(entry))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        logic [31:0] entry_data;
        logic [6:0]  entry_control;

        always_ff @(posedge entry_clk) begin
            entry_data    <= msg_data;
            entry_control <= msg_control;
        end

        assign data[entry]    = entry_data;
        assign control[entry] = entry_control;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr  <= 2'd0;
            count     <= 3'd0;
        end else begin
            if (msg_valid)
                write_ptr <= write_ptr + 2'd1;
            if (pop)
                read_ptr <= read_ptr + 2'd1;
            count <= count + 3'(msg_valid) - 3'(pop);
        end
    end

    // ------------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------------

    // The head's control bits have a register of their own, so the window's
    // release logic starts from flops rather than from the read multiplexer.
    // Both candidates are formed early and the late pop only selects.
    logic [6:0] head_control;
    logic [6:0] next_control;
    logic       next_valid;
    logic [6:0] kept_control;
    logic       kept_valid;

    assign next_valid   = (count >= 3'd2) | msg_valid;
    assign next_control = (count >= 3'd2) ? control[read_ptr + 2'd1] : msg_control;
    assign kept_valid   = (count != 3'd0) | msg_valid;
    assign kept_control = (count != 3'd0) ? head_control : msg_control;

    always_ff @(posedge clk) begin
        if (!rst_n)
            head_valid <= 1'b0;
        else
            head_valid <= pop ? next_valid : kept_valid;
    end

    always_ff @(posedge clk) begin
        head_control <= pop ? next_control : kept_control;
    end

    assign {head_beat, head_active, head_last} = head_control;
    assign head_data = data[read_ptr];

endmodule
