// Lane receiver. The lane pins are registered first, then the word slot
// counter checks that a marker stands in every 256th slot. Two markers
// exactly 256 slots apart give lock, and a missing or misplaced marker or an
// invalid code drops it. While locked, data words are passed on with the tag
// of the marker before them (START over ALIGN), and control words are dropped.
module pvd_lane_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] lane_data,
    input  logic        lane_mark,
    output logic        wr_valid,
    output logic [15:0] wr_data,
    output logic [1:0]  wr_tag,
    output logic        locked
);

    localparam logic [15:0] CodeIdle  = 16'h0F0F;
    localparam logic [15:0] CodeAlign = 16'hA55A;
    localparam logic [15:0] CodeStart = 16'hA5F0;

    localparam logic [1:0] TagNone  = 2'd0;
    localparam logic [1:0] TagAlign = 2'd1;
    localparam logic [1:0] TagStart = 2'd2;

    // input register
    logic [15:0] data_q;
    logic        mark_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_q <= '0;
            mark_q <= 1'b0;
        end else begin
            data_q <= lane_data;
            mark_q <= lane_mark;
        end
    end

    // word decode
    logic is_data;
    logic is_align;
    logic is_start;
    logic is_marker;
    logic is_invalid;

    assign is_data    = !mark_q;
    assign is_align   = mark_q && (data_q == CodeAlign);
    assign is_start   = mark_q && (data_q == CodeStart);
    assign is_marker  = is_align || is_start;
    assign is_invalid = mark_q && !is_marker && (data_q != CodeIdle);

    // slot counter and lock
    logic [7:0] slot_q;
    logic       seen_q;
    logic       locked_q;
    logic       marker_due;

    // seen_q is set while the slot of the next marker is still ahead
    assign marker_due = seen_q && (slot_q == 8'd255);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_q   <= '0;
            seen_q   <= 1'b0;
            locked_q <= 1'b0;
        end else begin
            if (is_marker) begin
                slot_q <= '0;
            end else begin
                slot_q <= slot_q + 8'd1;
            end

            if (is_invalid) begin
                seen_q   <= 1'b0;
                locked_q <= 1'b0;
            end else if (is_marker) begin
                seen_q   <= 1'b1;
                locked_q <= marker_due;
            end else if (marker_due) begin
                seen_q   <= 1'b0;
                locked_q <= 1'b0;
            end
        end
    end

    // pending tag
    logic [1:0] tag_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_q <= TagNone;
        end else if (is_start) begin
            tag_q <= TagStart;
        end else if (is_align && (tag_q != TagStart)) begin
            tag_q <= TagAlign;
        end else if (is_data || is_invalid) begin
            tag_q <= TagNone;
        end
    end

    // output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
            wr_data  <= '0;
            wr_tag   <= TagNone;
        end else begin
            wr_valid <= is_data && locked_q;
            wr_data  <= data_q;
            wr_tag   <= tag_q;
        end
    end

    assign locked = locked_q;

endmodule
