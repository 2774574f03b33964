// Vector cache in four 512x32 macros, with the E4 capture and bypass register
module pvd_vector_cache (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cache_cs,
    input  logic         cache_we,
    input  logic [8:0]   cache_addr,
    input  logic [127:0] cache_wdata,
    input  logic         e3_valid,
    input  logic         e3_replay,
    input  logic [127:0] e3_vector,
    output logic         e4_valid,
    output logic [127:0] e4_vector
);

    // four macros, 32 bits each
    logic [127:0] read_data;

    for (genvar column = 0; column < 4; column++) begin : g_macro
        pvd_sram_512x32 u_sram (
            .clk   (clk),
            .cs0   (cache_cs),
            .we0   (cache_we),
            .addr0 (cache_addr),
            .din0  (cache_wdata[32*column +: 32]),
            .dout0 (read_data[32*column +: 32]),
            .cs1   (1'b0),
            .addr1 (9'd0),
            .dout1 ()
        );
    end

    // E4 capture and bypass
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e4_valid  <= 1'b0;
            e4_vector <= '0;
        end else begin
            e4_valid  <= e3_valid;
            e4_vector <= e3_replay ? read_data : e3_vector;
        end
    end

endmodule
