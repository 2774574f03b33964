// Stream FIFO of 256 x 64 bits in two SRAMs, followed by a 13-word
// read-ahead window in flops whose first six words feed the decoder.
// A read is issued only while the window has room for it, counting the read
// still in flight, and its data is captured into the window at the next edge.
// The window shifts by window_pop words each cycle and the landing word goes
// behind the words that remain.
module pvd_stream_fifo (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         flush,
    input  logic         wr_valid,
    input  logic [63:0]  wr_data,
    output logic         overflow,
    output logic [8:0]   level,
    input  logic [2:0]   window_pop,
    output logic [383:0] window_data,
    output logic [3:0]   window_count
);

    localparam int WINDOW_WORDS = 13;

    // SRAM pointers and occupancy
    logic [7:0]  write_pointer;
    logic [7:0]  read_pointer;
    logic [8:0]  stored_words;
    logic        write_accept;
    logic        read_issue;
    logic        read_pending;
    logic        sram_full;
    logic        sram_empty;

    // window
    logic [WINDOW_WORDS-1:0][63:0] window;
    logic [3:0]                    window_words;
    logic                          window_room;
    logic [63:0]                   read_data;

    assign sram_full  = stored_words[8];
    assign sram_empty = (stored_words == 9'd0);

    assign write_accept = wr_valid & ~flush & ~sram_full;

    // The pop of this cycle frees a slot in time for a read issued now, so it
    // is included. It arrives late from the decoder and only gates cs1.
    assign window_room = ({1'b0, window_words} + {4'd0, read_pending}) < 5'(WINDOW_WORDS);
    assign read_issue  = ~flush & ~sram_empty & (window_room | (window_pop != 3'd0));

    pvd_sram_256x32 u_low (
        .clk   (clk),
        .cs0   (write_accept),
        .we0   (1'b1),
        .addr0 (write_pointer),
        .din0  (wr_data[31:0]),
        .dout0 (),
        .cs1   (read_issue),
        .addr1 (read_pointer),
        .dout1 (read_data[31:0])
    );

    pvd_sram_256x32 u_high (
        .clk   (clk),
        .cs0   (write_accept),
        .we0   (1'b1),
        .addr0 (write_pointer),
        .din0  (wr_data[63:32]),
        .dout0 (),
        .cs1   (read_issue),
        .addr1 (read_pointer),
        .dout1 (read_data[63:32])
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            read_pointer  <= 8'd0;
            stored_words  <= 9'd0;
            read_pending  <= 1'b0;
            overflow      <= 1'b0;
        end else if (flush) begin
            write_pointer <= 8'd0;
            read_pointer  <= 8'd0;
            stored_words  <= 9'd0;
            read_pending  <= 1'b0;
            overflow      <= 1'b0;
        end else begin
            if (write_accept) begin
                write_pointer <= write_pointer + 8'd1;
            end
            if (read_issue) begin
                read_pointer <= read_pointer + 8'd1;
            end
            stored_words <= stored_words + {8'd0, write_accept} - {8'd0, read_issue};
            read_pending <= read_issue;
            overflow     <= wr_valid & sram_full;
        end
    end

    // window shift and refill
    // Words at or beyond window_words are don't-care, so every one of them
    // takes the landing word. The candidates for every pop are ready from
    // registered state and window_pop picks one of them through a one-hot
    // AND-OR, because it arrives late from the decoder.
    logic [WINDOW_WORDS+4:0][63:0] extended;
    logic [5:0]                    pop_select;
    logic [WINDOW_WORDS-1:0][63:0] window_next;

    for (genvar p = 0; p < 6; p++) begin : g_pop_select
        assign pop_select[p] = (window_pop == 3'(p));
    end

    always_comb begin
        for (int j = 0; j < WINDOW_WORDS + 5; j++) begin
            if (j < WINDOW_WORDS && 4'(j) < window_words) begin
                extended[j] = window[j];
            end else begin
                extended[j] = read_data;
            end
        end
        for (int i = 0; i < WINDOW_WORDS; i++) begin
            window_next[i] = '0;
            for (int p = 0; p < 6; p++) begin
                window_next[i] = window_next[i] | ({64{pop_select[p]}} & extended[i + p]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= '0;
        end else begin
            window <= window_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_words <= 4'd0;
        end else if (flush) begin
            window_words <= 4'd0;
        end else begin
            window_words <= window_words - window_pop + {3'd0, read_pending};
        end
    end

    // outputs
    assign window_data  = window[5:0];
    assign window_count = window_words;
    assign level        = stored_words + {8'd0, read_pending} + {5'd0, window_words};

endmodule
