// Stand-in for pvd_sync: a changing bit may take one more cycle at random,
// as it can when the first stage goes metastable
module pvd_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage1_q;
    logic [WIDTH-1:0] stage2_q;
    logic [WIDTH-1:0] held_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_q <= '0;
            stage2_q <= '0;
            held_q   <= '0;
        end else begin
            for (int index = 0; index < WIDTH; index++) begin
                if (d[index] != stage1_q[index] && !held_q[index] && ($urandom % 2 == 1)) begin
                    held_q[index] <= 1'b1;
                end else begin
                    stage1_q[index] <= d[index];
                    held_q[index]   <= 1'b0;
                end
            end
            stage2_q <= stage1_q;
        end
    end

    assign q = stage2_q;

endmodule
