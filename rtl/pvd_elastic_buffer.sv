// Elastic buffer between a lane clock and the core clock. An 80-entry flop
// FIFO of tagged lane words. Each side counts its pointer modulo 160 (twice
// the depth) and passes it to the other side as an 8-bit Gray code through a
// two-flop synchronizer. Each side's reset reaches the other side through a
// synchronizer and clears its pointers and flags there synchronously, so
// nothing is reset across the crossing. The head word is copied into a
// core-side register ahead of the pop, so no core decision reads the storage
// directly.
module pvd_elastic_buffer (
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        wr_valid,
    input  logic [17:0] wr_data,
    input  logic        wr_locked,

    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        rd_pop,
    output logic        rd_valid,
    output logic [17:0] rd_data,
    output logic [6:0]  rd_level,
    input  logic        rd_hwm_clear,
    output logic [6:0]  rd_hwm,
    output logic        rd_locked,
    output logic        rd_overflow,
    output logic        rd_partner_reset
);

    localparam int Depth = 80;

    // Pointer codes
    // A pointer counts 0 to 159. Its code is the 8-bit Gray code of the
    // pointer plus 48, XORed with the code of 48. Codes 48 to 207 are the
    // middle 160 of the 256, and the codes of k and 255 - k differ only in
    // the top bit, so each step, the wrap from 159 to 0 included, changes
    // one bit. The XOR makes pointer 0 code 0, the synchronizers' reset value.
    localparam logic [7:0] Offset = 8'd48;
    localparam logic [7:0] Last   = 8'd159;

    function automatic logic [7:0] to_gray(input logic [7:0] value);
        logic [7:0] shifted;
        shifted = value + Offset;
        return (shifted ^ (shifted >> 1)) ^ (Offset ^ (Offset >> 1));
    endfunction

    function automatic logic [7:0] to_binary(input logic [7:0] code);
        logic [7:0] gray;
        logic [7:0] value;
        gray     = code ^ (Offset ^ (Offset >> 1));
        value[7] = gray[7];
        for (int bit_index = 6; bit_index >= 0; bit_index--) begin
            value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
        end
        return value - Offset;
    endfunction

    function automatic logic [7:0] step(input logic [7:0] value);
        return (value == Last) ? 8'd0 : value + 8'd1;
    endfunction

    function automatic logic [6:0] step_index(input logic [6:0] index);
        return (index == 7'(Depth - 1)) ? 7'd0 : index + 7'd1;
    endfunction

    // core reset and read pointer into the lane side
    logic       wr_partner_rst_n;
    logic       wr_clear;
    logic [7:0] wr_rd_gray;

    pvd_sync #(
        .WIDTH (1)
    ) u_wr_partner_reset (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_rst_n),
        .q     (wr_partner_rst_n)
    );

    assign wr_clear = !wr_partner_rst_n;

    logic [7:0] rd_gray_q;

    pvd_sync #(
        .WIDTH (8)
    ) u_rd_pointer_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray_q),
        .q     (wr_rd_gray)
    );

    // write pointer
    // The buffer is full when the read pointer, as synchronized, is 80 steps
    // behind the write pointer, so the code of the write pointer plus 80 is
    // kept beside it for the compare. The write index is the pointer modulo
    // 80.
    localparam logic [7:0] FullCode = to_gray(8'(Depth));

    logic [7:0] wr_bin_q;
    logic [7:0] wr_gray_q;
    logic [7:0] wr_full_bin_q;
    logic [7:0] wr_full_gray_q;
    logic [6:0] wr_index_q;
    logic [1:0] wr_overflow_q;
    logic       wr_full;
    logic       wr_write;
    logic [7:0] wr_bin_next;
    logic [7:0] wr_full_bin_next;

    assign wr_full          = (wr_rd_gray == wr_full_gray_q);
    assign wr_write         = wr_valid && !wr_full && !wr_clear;
    assign wr_bin_next      = step(wr_bin_q);
    assign wr_full_bin_next = step(wr_full_bin_q);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin_q       <= '0;
            wr_gray_q      <= '0;
            wr_full_bin_q  <= 8'(Depth);
            wr_full_gray_q <= FullCode;
            wr_index_q     <= '0;
            wr_overflow_q  <= 2'd0;
        end else if (wr_clear) begin
            wr_bin_q       <= '0;
            wr_gray_q      <= '0;
            wr_full_bin_q  <= 8'(Depth);
            wr_full_gray_q <= FullCode;
            wr_index_q     <= '0;
            wr_overflow_q  <= 2'd0;
        end else begin
            if (wr_write) begin
                wr_bin_q       <= wr_bin_next;
                wr_gray_q      <= to_gray(wr_bin_next);
                wr_full_bin_q  <= wr_full_bin_next;
                wr_full_gray_q <= to_gray(wr_full_bin_next);
                wr_index_q     <= step_index(wr_index_q);
            end
            // Each dropped word steps a 2-bit Gray count, so two drops
            // within one core period still show as a change.
            if (wr_valid && wr_full) begin
                wr_overflow_q <= {wr_overflow_q[0], !wr_overflow_q[1]};
            end
        end
    end

    // Storage has no reset on purpose. A lane reset must never change a word
    // under the core-side read mux, which reads it on the core clock.
    logic [17:0] storage_q [Depth];

    always_ff @(posedge wr_clk) begin
        if (wr_write) begin
            storage_q[wr_index_q] <= wr_data;
        end
    end

    // lane reset and lock flag into the core side
    logic rd_partner_rst_n;
    logic rd_clear;

    pvd_sync #(
        .WIDTH (1)
    ) u_rd_partner_reset (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_rst_n),
        .q     (rd_partner_rst_n)
    );

    assign rd_clear         = !rd_partner_rst_n;
    assign rd_partner_reset = rd_clear;

    pvd_sync #(
        .WIDTH (1)
    ) u_locked_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_locked),
        .q     (rd_locked)
    );

    // write pointer and drop count into the core
    logic [7:0] rd_wr_gray_sync;
    logic [1:0] rd_overflow_sync;

    pvd_sync #(
        .WIDTH (8)
    ) u_wr_pointer_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray_q),
        .q     (rd_wr_gray_sync)
    );

    pvd_sync #(
        .WIDTH (2)
    ) u_overflow_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_overflow_q),
        .q     (rd_overflow_sync)
    );

    // A lane reset clears the write pointer and drop count asynchronously, so a
    // torn value can leave the synchronizer. One more stage here makes the
    // synchronized lane reset arrive no later than that value, and the clear
    // masks it.
    logic [7:0] rd_wr_bin_q;
    logic [1:0] rd_overflow_q;
    logic [1:0] rd_overflow_seen_q;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_wr_bin_q        <= '0;
            rd_overflow_q      <= 2'd0;
            rd_overflow_seen_q <= 2'd0;
        end else begin
            rd_wr_bin_q        <= to_binary(rd_wr_gray_sync);
            rd_overflow_q      <= rd_overflow_sync;
            rd_overflow_seen_q <= rd_overflow_q;
        end
    end

    assign rd_overflow = (rd_overflow_q != rd_overflow_seen_q) && !rd_clear;

    // read pointers
    // The read pointer marks the head word and is the one returned to the
    // lane side, so a word keeps its entry until it is popped and the level
    // still counts at most 80 words. The fetch pointer runs one word ahead of
    // it while the head register is full, and its index is the fetch pointer
    // modulo 80. The level is the pointer difference modulo 160.
    logic [7:0] rd_bin_q;
    logic [7:0] rd_bin_next;
    logic [7:0] rd_fetch_q;
    logic [6:0] rd_fetch_index_q;
    logic       rd_head_valid_q;
    logic       rd_read;
    logic       rd_load;
    logic [7:0] rd_difference;
    logic [7:0] rd_span;

    assign rd_difference = rd_wr_bin_q - rd_bin_q;
    assign rd_span       = (rd_wr_bin_q < rd_bin_q) ? rd_difference - 8'd96 : rd_difference;
    assign rd_level      = rd_clear ? 7'd0 : rd_span[6:0];
    assign rd_read       = rd_pop && rd_head_valid_q;
    assign rd_load       = (rd_fetch_q != rd_wr_bin_q) && (rd_pop || !rd_head_valid_q);
    assign rd_bin_next   = step(rd_bin_q);

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin_q         <= '0;
            rd_gray_q        <= '0;
            rd_fetch_q       <= '0;
            rd_fetch_index_q <= '0;
            rd_head_valid_q  <= 1'b0;
        end else if (rd_clear) begin
            rd_bin_q         <= '0;
            rd_gray_q        <= '0;
            rd_fetch_q       <= '0;
            rd_fetch_index_q <= '0;
            rd_head_valid_q  <= 1'b0;
        end else begin
            if (rd_read) begin
                rd_bin_q  <= rd_bin_next;
                rd_gray_q <= to_gray(rd_bin_next);
            end
            if (rd_load) begin
                rd_fetch_q       <= step(rd_fetch_q);
                rd_fetch_index_q <= step_index(rd_fetch_index_q);
            end
            rd_head_valid_q <= rd_load || (rd_head_valid_q && !rd_read);
        end
    end

    // head register
    // Only the read mux lies between the storage and this register, which
    // keeps the lane to core paths inside the crossing bound. The fetch
    // pointer is behind the synchronized write pointer, so the word is stable.
    logic [17:0] rd_head_data_q;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_head_data_q <= '0;
        end else if (rd_load) begin
            rd_head_data_q <= storage_q[rd_fetch_index_q];
        end
    end

    assign rd_valid = rd_head_valid_q && !rd_clear;
    assign rd_data  = rd_head_data_q;

    // high-water mark
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_hwm <= '0;
        end else if (rd_hwm_clear) begin
            rd_hwm <= rd_level;
        end else if (rd_level > rd_hwm) begin
            rd_hwm <= rd_level;
        end
    end

endmodule
