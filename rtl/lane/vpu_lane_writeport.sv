// ============================================================================
// vpu_lane_writeport.sv : bank write port reservation and write registers
// ============================================================================

module vpu_lane_writeport (
    input  logic                 clk,
    input  logic                 rst_n,

    // reservations made at bank arbitration
    input  logic                 fma_reserve,
    input  logic [2:0]           fma_reserve_bank,
    input  logic                 alu_reserve,
    input  logic [2:0]           alu_reserve_bank,
    output logic [7:0]           alu_slot_taken,
    output logic [7:0]           next_reserved,

    // writes of the next cycle
    input  logic                 fma_write,
    input  logic [2:0]           fma_bank,
    input  logic [5:0]           fma_address,
    input  logic                 fma_high,
    input  logic                 alu_write,
    input  logic [2:0]           alu_bank,
    input  logic [5:0]           alu_address,
    input  logic                 alu_high,
    input  logic                 load_write,
    input  logic [2:0]           load_bank,
    input  logic [5:0]           load_address,
    input  logic                 load_high,

    // bank write registers
    output logic [7:0]           bank_write,
    output logic [7:0][5:0]      bank_address,
    output logic [7:0]           bank_high,
    output logic [7:0][1:0]      bank_source
);

    // Bit k of a bank's vector reserves its write port k cycles ahead. The
    // FMA claims its cycle eight ahead and never waits. An ALU element takes
    // the cycle four ahead, and a load the next cycle, only if it is free.
    localparam int FMA_AHEAD = 8;
    localparam int ALU_AHEAD = 4;

    logic [7:0][FMA_AHEAD-1:1] reserved;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic fma_here;
        logic alu_here;
        logic load_here;

        assign fma_here  = fma_write  & (fma_bank  == 3'(b));
        assign alu_here  = alu_write  & (alu_bank  == 3'(b));
        assign load_here = load_write & (load_bank == 3'(b));

        assign alu_slot_taken[b] = reserved[b][ALU_AHEAD];
        assign next_reserved[b]  = reserved[b][1];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                reserved[b]   <= '0;
                bank_write[b] <= 1'b0;
            end else begin
                for (int k = 1; k < FMA_AHEAD - 1; k++)
                    reserved[b][k] <= reserved[b][k+1];
                reserved[b][FMA_AHEAD-1]   <= fma_reserve & (fma_reserve_bank == 3'(b));
                reserved[b][ALU_AHEAD-1]   <= reserved[b][ALU_AHEAD] | (alu_reserve & (alu_reserve_bank == 3'(b)));
                bank_write[b] <= fma_here | alu_here | load_here;
            end
        end

        always_ff @(posedge clk) begin
            if (fma_here) begin
                bank_address[b] <= fma_address;
                bank_high[b]    <= fma_high;
                bank_source[b]  <= 2'd0;
            end else if (alu_here) begin
                bank_address[b] <= alu_address;
                bank_high[b]    <= alu_high;
                bank_source[b]  <= 2'd1;
            end else if (load_here) begin
                bank_address[b] <= load_address;
                bank_high[b]    <= load_high;
                bank_source[b]  <= 2'd2;
            end
        end
    end

endmodule
