// 256 x 32 dual-port SRAM, port 0 read/write, port 1 read only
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

    // The macro drives dout after the falling edge, so read data is captured
    // at the rising edge after the one that sampled the address.
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~cs0),
        .web0   (~we0),
        .wmask0 (4'hf),
        .addr0  (addr0),
        .din0   (din0),
        .dout0  (dout0),
        .clk1   (clk),
        .csb1   (~cs1),
        .addr1  (addr1),
        .dout1  (dout1)
    );

endmodule
