// ============================================================================
// vpu_ring_station.sv : control ring station and ring-side registers
// ============================================================================

module vpu_ring_station #(
    parameter int LANES = 8
) (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        scan_en,

    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    input  logic        core_rst_n,
    output logic        ring_req,
    output logic        ring_write,
    output logic [1:0]  ring_select,
    output logic [31:0] ring_data,
    input  logic        ring_ack,
    input  logic [5:0]  snap_flags,
    input  logic [31:0] snap_op_count,
    input  logic [31:0] snap_element_count
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam logic [31:0] ID_VALUE      = 32'h4156_0100 + 32'(LANES);

    localparam logic [1:0]  CMD_READ      = 2'b01;
    localparam logic [1:0]  CMD_WRITE     = 2'b10;
    localparam logic [1:0]  CMD_RESPONSE  = 2'b11;

    localparam logic [5:0]  STATUS_DONE   = 6'd0;
    localparam logic [5:0]  STATUS_RESET  = 6'd1;
    localparam logic [5:0]  STATUS_NO_REG = 6'd2;
    localparam logic [5:0]  STATUS_BUSY   = 6'd3;

    localparam logic [7:0]  ADDR_ID       = 8'h00;
    localparam logic [7:0]  ADDR_STATUS   = 8'h01;
    localparam logic [7:0]  ADDR_FLAGS    = 8'h02;
    localparam logic [7:0]  ADDR_OPS      = 8'h03;
    localparam logic [7:0]  ADDR_ELEMENTS = 8'h04;
    localparam logic [7:0]  ADDR_SCRATCH  = 8'h05;

    localparam logic [1:0]  MODE_FORWARD  = 2'd0;
    localparam logic [1:0]  MODE_READ     = 2'd1;
    localparam logic [1:0]  MODE_WRITE    = 2'd2;

    // ------------------------------------------------------------------------
    // Reset and synchronizers
    // ------------------------------------------------------------------------

    logic reset_n;
    logic core_running;
    logic ack_sync;
    logic core_in_reset;

    always_ff @(posedge ring_clk) begin
        reset_n <= ring_rst_n;
    end

    // The core's reset state is sampled on every ring edge, through a ring
    // reset too, so that a clk register access in the first ring cycle after
    // a ring reset alone sees the core as it is (interface datasheet, ring
    // reset). Cleared with the station, the copy read "in reset" for two
    // ring cycles and such an access ended with status 1.
    vpu_sync2 u_core_reset_sync (
        .clk      (ring_clk),
        .rst_n    (1'b1),
        .async_in (core_rst_n),
        .sync_out (core_running)
    );

    vpu_sync2 u_ack_sync (
        .clk      (ring_clk),
        .rst_n    (reset_n),
        .async_in (ring_ack),
        .sync_out (ack_sync)
    );

    assign core_in_reset = ~core_running;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic       in_valid;
    logic [7:0] in_data;

    always_ff @(posedge ring_clk) begin
        in_valid <= ring_in_valid & ring_rst_n;
        in_data  <= ring_in_data;
    end

    // ------------------------------------------------------------------------
    // Packet position
    // ------------------------------------------------------------------------

    logic [2:0] position;
    logic       header;
    logic [1:0] command;
    logic [5:0] hop;

    assign header  = in_valid & (position == 3'd0);
    assign command = in_data[7:6];
    assign hop     = in_data[5:0];

    always_ff @(posedge ring_clk) begin
        if (!reset_n || !in_valid)
            position <= 3'd0;
        else
            position <= (position == 3'd5) ? 3'd0 : position + 3'd1;
    end

    // ------------------------------------------------------------------------
    // Status of an access
    // ------------------------------------------------------------------------

    // The response header leaves one cycle after the address word arrives,
    // so its status is decoded from the address on the ring_in pins.
    logic       write_pending;
    logic       known_address;
    logic       core_address;
    logic [5:0] read_status;
    logic [5:0] write_status;

    assign known_address = (ring_in_data <= ADDR_SCRATCH);
    assign core_address  = (ring_in_data >= ADDR_FLAGS) & (ring_in_data <= ADDR_ELEMENTS);

    always_comb begin
        read_status  = STATUS_DONE;
        write_status = STATUS_DONE;
        if (!known_address) begin
            read_status  = STATUS_NO_REG;
            write_status = STATUS_NO_REG;
        end else if (core_address && core_in_reset) begin
            read_status  = STATUS_RESET;
            write_status = STATUS_RESET;
        end else if (core_address && write_pending) begin
            write_status = STATUS_BUSY;
        end
    end

    // ------------------------------------------------------------------------
    // Packet decode
    // ------------------------------------------------------------------------

    logic       access;
    logic       execute_read;
    logic       execute_write;
    logic [1:0] mode;
    logic       status_done;

    assign access        = (command == CMD_READ) | (command == CMD_WRITE);
    assign execute_read  = header & (command == CMD_READ) & (hop == 6'd0);
    assign execute_write = header & (command == CMD_WRITE) & (hop == 6'd0);

    always_ff @(posedge ring_clk) begin
        if (!reset_n || !in_valid) begin
            mode <= MODE_FORWARD;
        end else if (header) begin
            mode <= MODE_FORWARD;
            if (execute_read)
                mode <= MODE_READ;
            if (execute_write)
                mode <= MODE_WRITE;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (header)
            status_done <= execute_read ? (read_status == STATUS_DONE) : (write_status == STATUS_DONE);
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic [31:0] scratch;
    logic [5:0]  shadow_flags;
    logic [31:0] shadow_op_count;
    logic [31:0] shadow_element_count;
    logic [31:0] register_value;

    always_comb begin
        case (in_data)
            ADDR_ID:       register_value = ID_VALUE;
            ADDR_STATUS:   register_value = {30'd0, write_pending, core_in_reset};
            ADDR_FLAGS:    register_value = {26'd0, shadow_flags};
            ADDR_OPS:      register_value = shadow_op_count;
            ADDR_ELEMENTS: register_value = shadow_element_count;
            ADDR_SCRATCH:  register_value = scratch;
            default:       register_value = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Data words
    // ------------------------------------------------------------------------

    logic [7:0]  address;
    logic [31:0] read_data;
    logic [23:0] write_data;
    logic        address_word;
    logic        data_word;
    logic        final_word;
    logic        write_done;

    assign address_word = in_valid & (position == 3'd1);
    assign data_word    = in_valid & (position >= 3'd2);
    assign final_word   = in_valid & (position == 3'd5);
    assign write_done   = final_word & (mode == MODE_WRITE) & status_done;

    always_ff @(posedge ring_clk) begin
        if (address_word) begin
            address   <= in_data;
            read_data <= status_done ? register_value : 32'd0;
        end else if (data_word) begin
            read_data <= {8'd0, read_data[31:8]};
        end
        if (data_word)
            write_data <= {in_data, write_data[23:8]};
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    logic [7:0] out_word;

    always_comb begin
        out_word = in_data;
        if (execute_read)
            out_word = {CMD_RESPONSE, read_status};
        else if (execute_write)
            out_word = {CMD_RESPONSE, write_status};
        else if (header && access)
            out_word = {command, hop - 6'd1};
        else if (data_word && (mode == MODE_READ))
            out_word = read_data[7:0];
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'd0;
        end else begin
            ring_out_valid <= in_valid;
            ring_out_data  <= in_valid ? out_word : 8'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Register writes and clk-domain handshake
    // ------------------------------------------------------------------------

    logic [31:0] written_value;
    logic        core_write;

    assign written_value = {in_data, write_data};
    assign core_write    = write_done & (address >= ADDR_FLAGS) & (address <= ADDR_ELEMENTS);

    always_ff @(posedge ring_clk) begin
        if (!reset_n)
            scratch <= 32'd0;
        else if (write_done && (address == ADDR_SCRATCH))
            scratch <= written_value;
    end

    // The write data only changes while no write is pending, so it is stable
    // whenever the clk side can act on it.
    always_ff @(posedge ring_clk) begin
        if (core_write) begin
            ring_select <= 2'(address - ADDR_FLAGS);
            ring_data   <= written_value;
        end
    end

    // shadow copies
    logic shadow_load;
    logic shadow_clk;

    assign shadow_load = ring_req & ack_sync;

    vpu_clock_gate u_shadow_gate (
        .clk       (ring_clk),
        .enable    (shadow_load | ~reset_n),
        .scan_en   (scan_en),
        .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        if (!reset_n) begin
            shadow_flags         <= 6'd0;
            shadow_op_count      <= 32'd0;
            shadow_element_count <= 32'd0;
        end else begin
            shadow_flags         <= snap_flags;
            shadow_op_count      <= snap_op_count;
            shadow_element_count <= snap_element_count;
        end
    end

    // A write whose request is not yet up when the station sees the core in
    // reset is dropped, since the reset can be over before the request
    // reaches the clk side. A request raised before that lands within four
    // clk cycles, inside the shortest reset.
    logic drop_write;

    assign drop_write = core_in_reset & ~(ring_req & ring_write);

    always_ff @(posedge ring_clk) begin
        if (!reset_n) begin
            ring_req      <= 1'b0;
            ring_write    <= 1'b0;
            write_pending <= 1'b0;
        end else begin
            if (shadow_load) begin
                ring_req <= 1'b0;
                if (ring_write)
                    write_pending <= 1'b0;
            end else if (!ring_req && !ack_sync) begin
                ring_req   <= 1'b1;
                ring_write <= write_pending & ~core_in_reset;
            end
            if (drop_write)
                write_pending <= 1'b0;
            if (core_write && !core_in_reset)
                write_pending <= 1'b1;
        end
    end

endmodule
