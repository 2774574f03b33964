// Deskew of the four elastic buffer heads into 64-bit stream words. After an
// arm it hunts for the START tag on every lane, discarding older words, then
// pops one word per lane whenever all four heads are present. ALIGN tags must
// pop together, and a START tag parks the deskew until the next arm.
module pvd_deskew (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             arm,
    input  logic             stop,
    input  logic [3:0]       head_valid,
    input  logic [3:0][17:0] head_data,
    output logic [3:0]       head_pop,
    output logic             fifo_wr_valid,
    output logic [63:0]      fifo_wr_data,
    output logic             marker_error,
    output logic             started,
    output logic             hunting,
    output logic             parked
);

    typedef enum logic [1:0] {
        StateStop = 2'd0,
        StateHunt = 2'd1,
        StateRun  = 2'd2,
        StatePark = 2'd3
    } state_t;

    state_t state_q;
    state_t state_next;

    // head tags
    logic [3:0] head_align;
    logic [3:0] head_start;
    logic       all_valid;
    logic       all_start;
    logic       any_start;
    logic       align_split;

    for (genvar lane = 0; lane < 4; lane++) begin : g_tag
        assign head_align[lane] = head_valid[lane] && (head_data[lane][17:16] == 2'd1);
        assign head_start[lane] = head_valid[lane] && (head_data[lane][17:16] == 2'd2);
    end

    assign all_valid   = (head_valid == 4'hF);
    assign all_start   = (head_start == 4'hF);
    assign any_start   = (head_start != 4'h0);
    assign align_split = (head_align != 4'h0) && (head_align != 4'hF);

    // next state and pops
    logic write_group;
    logic align_error;

    always_comb begin
        state_next  = state_q;
        head_pop    = 4'h0;
        write_group = 1'b0;
        align_error = 1'b0;

        // arm wins over stop so that a re-arm during a pattern hunts again
        if (arm) begin
            state_next = StateHunt;
        end else if (stop) begin
            state_next = StateStop;
        end else begin
            case (state_q)
                StateHunt: begin
                    if (all_start) begin
                        head_pop    = 4'hF;
                        write_group = 1'b1;
                        state_next  = StateRun;
                    end else begin
                        head_pop = head_valid & ~head_start;
                    end
                end

                StateRun: begin
                    if (any_start) begin
                        state_next = StatePark;
                    end else if (all_valid && align_split) begin
                        align_error = 1'b1;
                        state_next  = StateStop;
                    end else if (all_valid) begin
                        head_pop    = 4'hF;
                        write_group = 1'b1;
                    end
                end

                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= StateStop;
        end else begin
            state_q <= state_next;
        end
    end

    // stream word register
    // The word is taken whenever all four heads are present, which covers
    // every written group and keeps the 64 enables off the pop decision.
    // It is only seen with the registered write.
    logic write_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q      <= 1'b0;
            fifo_wr_data <= '0;
            marker_error <= 1'b0;
        end else begin
            write_q      <= write_group;
            marker_error <= align_error;
            if (all_valid) begin
                fifo_wr_data <= {head_data[3][15:0], head_data[2][15:0], head_data[1][15:0], head_data[0][15:0]};
            end
        end
    end

    // A word registered just before an arm or stop belongs to the old stream,
    // so it is dropped in the cycle of the pulse.
    assign fifo_wr_valid = write_q && !arm && !stop;

    assign started = (state_q == StateRun) || (state_q == StatePark);
    assign hunting = (state_q == StateHunt);
    assign parked  = (state_q == StatePark);

endmodule
