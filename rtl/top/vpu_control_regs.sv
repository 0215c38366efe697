// ============================================================================
// vpu_control_regs.sv : completion counters and their ring handshake
// ============================================================================

module vpu_control_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cmp_valid,
    input  logic [5:0]  cmp_flags,
    input  logic [8:0]  cmp_elements,

    input  logic        ring_req,
    input  logic        ring_write,
    input  logic [1:0]  ring_select,
    input  logic [31:0] ring_data,
    output logic        ring_ack,
    output logic [5:0]  snap_flags,
    output logic [31:0] snap_op_count,
    output logic [31:0] snap_element_count
);

    localparam logic [1:0] SELECT_FLAGS   = 2'd0;
    localparam logic [1:0] SELECT_OPS     = 2'd1;
    localparam logic [1:0] SELECT_ELEMENT = 2'd2;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    // The handshake flops have no reset and keep running through a core
    // reset, so a write that arrives during the reset is dropped instead of
    // being held until after it.
    logic req_sync;
    logic req_seen;
    logic req_taken;

    vpu_sync2 u_req_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .async_in (ring_req),
        .sync_out (req_sync)
    );

    always_ff @(posedge clk) begin
        req_seen  <= req_sync;
        req_taken <= req_seen;
    end

    assign ring_ack = req_taken;

    // ------------------------------------------------------------------------
    // Write from the ring
    // ------------------------------------------------------------------------

    logic apply;
    logic write_flags;
    logic write_ops;
    logic write_elements;

    assign apply          = req_sync & ~req_seen & ring_write;
    assign write_flags    = apply & (ring_select == SELECT_FLAGS);
    assign write_ops      = apply & (ring_select == SELECT_OPS);
    assign write_elements = apply & (ring_select == SELECT_ELEMENT);

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic [5:0]  flags;
    logic [31:0] op_count;
    logic [31:0] element_count;
    logic [5:0]  flags_kept;

    // A written count replaces the count, and the completion of the same
    // cycle is not counted. A flags clear acts before that cycle's flags.
    assign flags_kept = write_flags ? (flags & ~ring_data[5:0]) : flags;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flags         <= 6'd0;
            op_count      <= 32'd0;
            element_count <= 32'd0;
        end else begin
            flags <= flags_kept | (cmp_valid ? cmp_flags : 6'd0);
            if (write_ops)
                op_count <= ring_data;
            else if (cmp_valid)
                op_count <= op_count + 32'd1;
            if (write_elements)
                element_count <= ring_data;
            else if (cmp_valid)
                element_count <= element_count + 32'(cmp_elements);
        end
    end

    // ------------------------------------------------------------------------
    // Snapshot for the ring
    // ------------------------------------------------------------------------

    // Taken one cycle after a write is applied, so the snapshot shows it.
    logic snap_clk;

    vpu_clock_gate u_snap_gate (
        .clk       (clk),
        .enable    (req_seen & ~req_taken),
        .scan_en   (scan_en),
        .gated_clk (snap_clk)
    );

    always_ff @(posedge snap_clk) begin
        snap_flags         <= flags;
        snap_op_count      <= op_count;
        snap_element_count <= element_count;
    end

endmodule
