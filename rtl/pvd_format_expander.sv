// Format expander: 32 pin slices, each mapping its 4-bit symbol through its
// own waveform table into the east output register. The table write port
// decodes pin and word from the table address. The read port is registered
// once per group of eight slices, beside them, and the register bridge takes
// the group word one cycle after its access cycle.
module pvd_format_expander #(
    parameter int WT_DEPTH = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         e4_valid,
    input  logic [127:0] e4_vector,
    input  logic         safe,
    input  logic         wt_we,
    input  logic [6:0]   wt_addr,
    input  logic [31:0]  wt_wdata,
    output logic [31:0]  wt_rdata,
    output logic [255:0] pin_out,
    output logic         vec_strobe,
    output logic         symbol_error
);

    localparam int Words = (WT_DEPTH + 3) / 4;

    logic [4:0] write_pin;
    logic [1:0] write_word;

    assign write_pin  = wt_addr[6:2];
    assign write_word = wt_addr[1:0];

    // pin slices
    logic [31:0]                 range_error;
    logic [31:0][WT_DEPTH*8-1:0] slice_entries;
    logic [31:0][Words*32-1:0]   slice_words;

    for (genvar pin = 0; pin < 32; pin++) begin : g_pin
        logic [3:0] word_write;

        for (genvar word = 0; word < 4; word++) begin : g_decode
            assign word_write[word] = wt_we && (write_pin == 5'(pin)) && (write_word == 2'(word));
        end

        pvd_waveform_table #(
            .WT_DEPTH (WT_DEPTH)
        ) u_slice (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_mode   (test_mode),
            .write_word  (word_write),
            .write_data  (wt_wdata),
            .e4_valid    (e4_valid),
            .e4_symbol   (e4_vector[4*pin +: 4]),
            .safe        (safe),
            .entries     (slice_entries[pin]),
            .pin_byte    (pin_out[8*pin +: 8]),
            .range_error (range_error[pin])
        );

        // entries at or above WT_DEPTH read zero
        assign slice_words[pin] = (Words*32)'(slice_entries[pin]);
    end

    // table read, one register per group of eight slices
    // The table readback crosses the die from the bridge to the slices and
    // back. Registering it here splits that into two core cycles.
    localparam int Groups    = 4;
    localparam int GroupPins = 8;

    logic [Groups-1:0][31:0] group_rdata_q;

    for (genvar group = 0; group < Groups; group++) begin : g_group
        logic [Words*32-1:0] read_pin;
        logic [31:0]         read_word;

        assign read_pin = slice_words[GroupPins * group + int'(wt_addr[4:2])];

        always_comb begin
            read_word = 32'd0;
            for (int word = 0; word < Words; word++) begin
                if (wt_addr[1:0] == 2'(word)) begin
                    read_word = read_pin[32*word +: 32];
                end
            end
        end

        always_ff @(posedge clk) begin
            group_rdata_q[group] <= read_word;
        end
    end

    assign wt_rdata = group_rdata_q[wt_addr[6:5]];

    // strobe and symbol error
    logic valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q      <= 1'b0;
            vec_strobe   <= 1'b0;
            symbol_error <= 1'b0;
        end else begin
            valid_q      <= e4_valid;
            vec_strobe   <= valid_q && !safe;
            symbol_error <= (range_error != 32'd0);
        end
    end

endmodule
