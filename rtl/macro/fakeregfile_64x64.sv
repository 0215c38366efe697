// ============================================================================
// fakeregfile_64x64.sv : simulation model of the 64x64 two-port SRAM
// ============================================================================

module fakeregfile_64x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [5:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] memory [64];

    // write port
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // A read of the word that is written at the same edge returns X. The
    // check holds when both clocks rise together, as in the lane.
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && wclk && (waddr_in == raddr_in))
                rdata_out <= 'x;
            else
                rdata_out <= memory[raddr_in];
        end
    end

endmodule
