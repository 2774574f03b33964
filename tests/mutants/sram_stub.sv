// Descriptor table stand-in for the proof: reads are fixed functions of the inputs
module pvd_sram_256x32 (
    input  logic        clk,
    input  logic        cs0,
    input  logic        we0,
    input  logic [7:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        cs1,
    input  logic [7:0]  addr1,
    output logic [31:0] dout1
);
    assign dout0 = din0 ^ {24'd0, addr0};
    assign dout1 = {23'd0, cs1, addr1};
endmodule
