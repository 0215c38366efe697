// ============================================================================
// vpu_op_port.sv : sequencer input registers and operation queue
// ============================================================================

module vpu_op_port #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    input  logic        scan_en,

    input  logic        seq_op_valid,
    input  logic [95:0] seq_op_data,
    output logic        seq_op_ready,

    output logic        head_valid,
    output logic [7:0]  head_opcode,
    output logic [4:0]  head_vd,
    output logic [4:0]  head_vs1,
    output logic [4:0]  head_vs2,
    output logic [4:0]  head_vs3,
    output logic [2:0]  head_vm,
    output logic        head_masked,
    output logic [8:0]  head_vl,
    output logic [31:0] head_scalar,
    output logic        head_illegal,
    output logic [1:0]  head_unit,
    output logic        head_read_vs1,
    output logic        head_read_vs2,
    output logic        head_read_vs3,
    output logic        head_read_ms1,
    output logic        head_read_ms2,
    output logic        head_write_vd,
    output logic        head_write_md,
    output logic [5:0]  head_quotient,
    output logic [2:0]  head_remainder,
    output logic [5:0]  head_beats,
    input  logic        head_pop
);

    localparam int DEPTH = 3;
    localparam int WIDTH = 92;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    logic        in_valid;
    logic [95:0] in_word;
    logic        in_enable;
    logic        in_clk;

    assign in_enable = seq_op_valid & seq_op_ready;

    vpu_clock_gate u_in_gate (
        .clk       (clk),
        .enable    (in_enable),
        .scan_en   (scan_en),
        .gated_clk (in_clk)
    );

    always_ff @(posedge in_clk) begin
        in_word <= seq_op_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= in_enable;
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    logic        illegal;
    logic [1:0]  unit;
    logic        read_vs1;
    logic        read_vs2;
    logic        read_vs3;
    logic        read_ms1;
    logic        read_ms2;
    logic        write_vd;
    logic        write_md;
    logic [5:0]  quotient;
    logic [2:0]  remainder;

    vpu_op_decode #(
        .LANES (LANES)
    ) u_decode (
        .op_word   (in_word),
        .illegal   (illegal),
        .unit      (unit),
        .read_vs1  (read_vs1),
        .read_vs2  (read_vs2),
        .read_vs3  (read_vs3),
        .read_ms1  (read_ms1),
        .read_ms2  (read_ms2),
        .write_vd  (write_vd),
        .write_md  (write_md),
        .quotient  (quotient),
        .remainder (remainder)
    );

    logic [WIDTH-1:0] in_entry;

    assign in_entry = {in_word[95:64],
                       in_word[40:32],
                       in_word[31],
                       in_word[30:28],
                       in_word[27:23],
                       in_word[22:18],
                       in_word[17:13],
                       in_word[12:8],
                       in_word[7:0],
                       illegal,
                       unit,
                       read_vs1,
                       read_vs2,
                       read_vs3,
                       read_ms1,
                       read_ms2,
                       write_vd,
                       write_md,
                       quotient,
                       remainder};

    // ------------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0][WIDTH-1:0] entries;
    logic [1:0]                  write_ptr;
    logic [1:0]                  read_ptr;
    logic [1:0]                  count;
    logic                        pop;

    assign pop = head_pop & head_valid;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic entry_clk;

        vpu_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (in_valid & (write_ptr == 2'(entry))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        logic [WIDTH-1:0] entry_word;

        always_ff @(posedge entry_clk) begin
            entry_word <= in_entry;
        end

        assign entries[entry] = entry_word;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr  <= 2'd0;
            count     <= 2'd0;
        end else begin
            if (in_valid)
                write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
            if (pop)
                read_ptr <= (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
            count <= count + 2'(in_valid) - 2'(pop);
        end
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // Ready is a flop, so it must leave room for a transfer in the cycle in
    // which it is computed and one in the next. The pop term is split off
    // because it arrives late from the issue grant.
    logic [2:0] demand;
    logic       room_without_pop;
    logic       room_with_pop;

    assign demand           = 3'(count) + 3'(in_valid) + 3'(seq_op_ready) + 3'd1;
    assign room_without_pop = (demand <= 3'(DEPTH));
    assign room_with_pop    = (demand == 3'(DEPTH + 1));

    always_ff @(posedge clk) begin
        if (!port_rst_n || !rst_n)
            seq_op_ready <= 1'b0;
        else
            seq_op_ready <= room_without_pop | (pop & room_with_pop);
    end

    // ------------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------------

    logic [WIDTH-1:0] head;

    assign head       = entries[read_ptr];
    assign head_valid = (count != 2'd0);

    assign {head_scalar,
            head_vl,
            head_masked,
            head_vm,
            head_vs3,
            head_vs2,
            head_vs1,
            head_vd,
            head_opcode,
            head_illegal,
            head_unit,
            head_read_vs1,
            head_read_vs2,
            head_read_vs3,
            head_read_ms1,
            head_read_ms2,
            head_write_vd,
            head_write_md,
            head_quotient,
            head_remainder} = head;

    assign head_beats = head_quotient + {5'd0, head_remainder != 3'd0};

endmodule
