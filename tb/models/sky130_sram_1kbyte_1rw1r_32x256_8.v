// Behavioural model of the 256 x 32 kit SRAM for simulation
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    clk0, csb0, web0, wmask0, addr0, din0, dout0,
    clk1, csb1, addr1, dout1
);

    parameter ADDR_WIDTH = 8;
    parameter DEPTH = 256;

    input                   clk0;
    input                   csb0;
    input                   web0;
    input  [3:0]            wmask0;
    input  [ADDR_WIDTH-1:0] addr0;
    input  [31:0]           din0;
    output [31:0]           dout0;
    input                   clk1;
    input                   csb1;
    input  [ADDR_WIDTH-1:0] addr1;
    output [31:0]           dout1;

    reg [31:0] mem [0:DEPTH-1];

    reg                  csb0_q;
    reg                  web0_q;
    reg [3:0]            wmask0_q;
    reg [ADDR_WIDTH-1:0] addr0_q;
    reg [31:0]           din0_q;
    reg                  csb1_q;
    reg [ADDR_WIDTH-1:0] addr1_q;
    reg [31:0]           dout0;
    reg [31:0]           dout1;

    initial begin
        csb0_q = 1'b1;
        csb1_q = 1'b1;
    end

    // input registers
    always @(posedge clk0) begin
        csb0_q   <= csb0;
        web0_q   <= web0;
        wmask0_q <= wmask0;
        addr0_q  <= addr0;
        din0_q   <= din0;
    end

    always @(posedge clk1) begin
        csb1_q  <= csb1;
        addr1_q <= addr1;
    end

    // port 0 write and read
    always @(negedge clk0) begin
        if (!csb0_q && !web0_q) begin
            if (wmask0_q[0])
                mem[addr0_q][7:0] <= din0_q[7:0];
            if (wmask0_q[1])
                mem[addr0_q][15:8] <= din0_q[15:8];
            if (wmask0_q[2])
                mem[addr0_q][23:16] <= din0_q[23:16];
            if (wmask0_q[3])
                mem[addr0_q][31:24] <= din0_q[31:24];
        end
        if (!csb0_q && web0_q)
            dout0 <= mem[addr0_q];
    end

    // port 1 read
    // A read of the word port 0 writes in the same cycle returns X, because
    // the macro does not define the result.
    always @(negedge clk1) begin
        if (!csb1_q) begin
            if (!csb0_q && !web0_q && addr0_q == addr1_q)
                dout1 <= 32'bx;
            else
                dout1 <= mem[addr1_q];
        end
    end

endmodule
