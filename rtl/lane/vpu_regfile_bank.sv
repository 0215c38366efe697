// ============================================================================
// vpu_regfile_bank.sv : one register file bank around the SRAM macro
// ============================================================================

module vpu_regfile_bank (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic        write_high,
    input  logic [31:0] write_data
);

    logic [63:0] write_mask;

    // half select
    assign write_mask = write_high ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

    fakeregfile_64x64 u_sram (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  ({write_data, write_data}),
        .wmask_in  (write_mask)
    );

endmodule
