// One pin slice: waveform table, E5 symbol register and E6 pin byte.
// Each group of four table entries is clocked through its own clock gate,
// enabled only by a write to that word, so the table flops load the write
// data directly and need no hold mux.
module pvd_waveform_table #(
    parameter int WT_DEPTH = 16
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,
    input  logic [3:0]            write_word,
    input  logic [31:0]           write_data,
    input  logic                  e4_valid,
    input  logic [3:0]            e4_symbol,
    input  logic                  safe,
    output logic [WT_DEPTH*8-1:0] entries,
    output logic [7:0]            pin_byte,
    output logic                  range_error
);

    localparam int Words = (WT_DEPTH + 3) / 4;
    localparam logic [7:0] SafeByte = 8'h08;

    // table storage
    logic [Words*32-1:0] stored;

    for (genvar word = 0; word < Words; word++) begin : g_word
        logic word_clk;

        pvd_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_word[word]),
            .test_enable (test_mode),
            .gclk        (word_clk)
        );

        for (genvar lane = 0; lane < 4; lane++) begin : g_entry
            if (4 * word + lane < WT_DEPTH) begin : g_stored
                logic [7:0] entry_q;

                always_ff @(posedge word_clk) begin
                    entry_q <= write_data[8*lane +: 8];
                end

                assign stored[32*word + 8*lane +: 8] = entry_q;
            end else begin : g_absent
                assign stored[32*word + 8*lane +: 8] = 8'd0;
            end
        end
    end

    assign entries = stored[WT_DEPTH*8-1:0];

    // E5 symbol register
    logic [3:0] symbol_q;
    logic       valid_q;
    logic       in_range;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_q <= 4'd0;
            valid_q  <= 1'b0;
        end else begin
            symbol_q <= e4_symbol;
            valid_q  <= e4_valid;
        end
    end

    assign in_range    = (32'(symbol_q) < WT_DEPTH);
    assign range_error = valid_q && !safe && !in_range;

    // E6 pin byte
    logic [7:0] padded [16];

    for (genvar entry = 0; entry < 16; entry++) begin : g_pad
        if (entry < WT_DEPTH) begin : g_stored
            assign padded[entry] = stored[8*entry +: 8];
        end else begin : g_safe
            assign padded[entry] = SafeByte;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_byte <= SafeByte;
        end else if (safe || !valid_q) begin
            pin_byte <= SafeByte;
        end else begin
            pin_byte <= padded[symbol_q];
        end
    end

endmodule
