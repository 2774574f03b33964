// Token decoder: takes one token group per cycle from the head of the
// read-ahead window (E0), holds parsed groups in a two-entry parse register
// (E1) and issues vectors from the issue register (E2) until they are taken.
// Only the group length, window_pop and the next unit offset must settle in
// E0, so every unit is classified in place and the first vector token is
// found word by word. The loop-begin order check and the token counts are
// finished at the head of E1 from registered data, and a bad group raises the
// error there only once E2 is empty, after every vector before it has been
// taken.
module pvd_token_decoder (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         flush,
    input  logic [383:0] window_data,
    input  logic [3:0]   window_count,
    output logic [2:0]   window_pop,
    output logic         issue_valid,
    output logic [127:0] issue_vector,
    output logic [3:0]   issue_pushes,
    output logic [3:0]   issue_pops,
    output logic         issue_halt,
    input  logic         issue_take,
    output logic         error,
    output logic [3:0]   cause
);

    localparam int UNITS = 24;
    localparam int WORDS = 6;
    localparam int GROUP_UNITS = 20;
    localparam int LEVELS = 5;

    typedef struct packed {
        logic             literal;
        logic             repeated;
        logic             invalid;
        logic             too_long;
        logic             orphan;
        logic             has_begin;
        logic             begin_gap;
        logic [7:0]       first_begin;
        logic [7:0]       last_begin;
        logic [WORDS-1:0][2:0] closes;
        logic [11:0]      repeats;
        logic [127:0]     vector;
    } group_t;

    logic [1:0] offset;
    logic       seen_literal;
    logic       parse_stopped;
    logic       slot_full;

    // unit classes
    logic [UNITS-1:0][15:0] units;
    logic [UNITS-1:0]       is_literal;
    logic [UNITS-1:0]       is_repeat;
    logic [UNITS-1:0]       is_invalid;
    logic [UNITS-1:0]       is_vector_token;
    logic [UNITS-1:0]       is_begin;
    logic [UNITS-1:0]       is_close;
    logic [UNITS-1:0]       visible;

    assign units = window_data;

    for (genvar k = 0; k < UNITS; k++) begin : g_class
        logic [3:0] opcode;

        assign opcode             = units[k][15:12];
        assign is_literal[k]      = (opcode == 4'd1);
        assign is_repeat[k]       = (opcode == 4'd2);
        assign is_begin[k]        = (opcode == 4'd3);
        assign is_close[k]        = (opcode == 4'd4);
        assign is_invalid[k]      = (opcode >= 4'd6);
        assign is_vector_token[k] = ~(opcode == 4'd0 || opcode == 4'd3 || opcode == 4'd4);

        if (k == 0) begin : g_start
            assign visible[k] = (offset == 2'd0);
        end else if (k < 4) begin : g_head
            assign visible[k] = (2'(k) >= offset);
        end else if (k < GROUP_UNITS) begin : g_middle
            assign visible[k] = 1'b1;
        end else begin : g_tail
            assign visible[k] = (2'(k - GROUP_UNITS) < offset);
        end
    end

    // first vector token at or after the offset
    logic [UNITS-1:0] stop;
    logic [UNITS-1:0] stop_before;
    logic [UNITS-1:0] first;
    logic [UNITS-1:0] in_group;

    assign stop = visible & is_vector_token;

    for (genvar k = 0; k < UNITS; k++) begin : g_first
        if (k == 0) begin : g_zero
            assign stop_before[k] = 1'b0;
        end else begin : g_rest
            assign stop_before[k] = |stop[k-1:0];
        end
    end

    assign first    = stop & ~stop_before;
    assign in_group = visible & ~stop_before & ~is_vector_token;

    // completeness against the valid window words
    logic [6:1]       words_at_least;
    logic [UNITS-1:0] literal_ready;
    logic [UNITS-1:0] single_ready;
    logic             group_ready;
    logic             group_none;
    logic             group_far_literal;
    logic             group_too_long;

    for (genvar n = 1; n < 7; n++) begin : g_words
        assign words_at_least[n] = (window_count >= 4'(n));
    end

    for (genvar k = 0; k < UNITS; k++) begin : g_ready
        localparam int LITERAL_WORDS = (k < 15) ? (k + 9 + 3) / 4 : 6;
        localparam int SINGLE_WORDS = (k + 1 + 3) / 4;

        // a literal must also end within 20 units of the offset
        if (k < 12) begin : g_near
            assign literal_ready[k] = words_at_least[LITERAL_WORDS];
        end else if (k < 15) begin : g_edge
            assign literal_ready[k] = (2'(k - 11) <= offset) & words_at_least[LITERAL_WORDS];
        end else begin : g_far
            assign literal_ready[k] = 1'b0;
        end

        assign single_ready[k] = words_at_least[SINGLE_WORDS];
    end

    assign group_none        = ~|stop;
    assign group_far_literal = |(first & is_literal & ~literal_ready);
    assign group_too_long    = words_at_least[6] & (group_none | group_far_literal);

    // window feedback
    // The first vector token is found inside each word and then among the
    // words, and each word's pop and next offset are small constants. This
    // keeps window_pop, which selects the whole window shift, a few gates
    // shorter than a scan over all 24 units.
    logic [WORDS-1:0]      word_stop;
    logic [WORDS-1:0]      word_first;
    logic [WORDS-1:0]      word_ready;
    logic [WORDS-1:0][2:0] word_pop;
    logic [WORDS-1:0][1:0] word_offset;
    logic [2:0]            group_pop;
    logic [1:0]            group_offset;
    logic                  parse_enable;
    logic                  group_take;

    for (genvar w = 0; w < WORDS; w++) begin : g_word
        logic [3:0] local_stop;
        logic [3:0] local_first;
        logic [3:0] local_ready;
        logic       literal_hit;

        assign local_stop     = stop[4*w +: 4];
        assign local_first[0] = local_stop[0];
        assign local_first[1] = local_stop[1] & ~local_stop[0];
        assign local_first[2] = local_stop[2] & ~|local_stop[1:0];
        assign local_first[3] = local_stop[3] & ~|local_stop[2:0];

        for (genvar j = 0; j < 4; j++) begin : g_unit
            assign local_ready[j] = local_first[j] &
                                    (is_literal[4*w+j] ? literal_ready[4*w+j] : single_ready[4*w+j]);
        end

        // a literal ends two words further on
        assign literal_hit    = |(local_ready & is_literal[4*w +: 4]);
        assign word_stop[w]   = |local_stop;
        assign word_ready[w]  = |local_ready;
        assign word_pop[w]    = {3{word_ready[w]}} & (3'(w) + {1'b0, literal_hit, local_ready[3]});
        assign word_offset[w] = {local_first[1] | local_first[2], local_first[0] | local_first[2]};

        if (w == 0) begin : g_lead
            assign word_first[w] = word_stop[w];
        end else begin : g_follow
            assign word_first[w] = word_stop[w] & ~|word_stop[w-1:0];
        end
    end

    always_comb begin
        group_pop    = 3'd0;
        group_offset = 2'd0;
        for (int w = 0; w < WORDS; w++) begin
            group_pop    = group_pop | ({3{word_first[w]}} & word_pop[w]);
            group_offset = group_offset | ({2{word_first[w]}} & word_offset[w]);
        end
    end

    assign group_ready  = |(word_first & word_ready);
    assign parse_enable = ~flush & ~parse_stopped & ~slot_full;
    assign group_take   = parse_enable & (group_ready | group_too_long);
    assign window_pop   = {3{parse_enable}} & group_pop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset <= 2'd0;
        end else if (flush) begin
            offset <= 2'd0;
        end else if (parse_enable & group_ready) begin
            offset <= group_offset;
        end
    end

    // loop-begin numbers, scanned from the offset
    // Every visible unit before the group's vector token is in the group, so
    // the scans need only the offset mask and not the first-token search.
    logic [UNITS-1:0]                   begin_visible;
    logic [LEVELS:0][UNITS-1:0]         last_found;
    logic [LEVELS:0][UNITS-1:0][7:0]    last_number;
    logic [UNITS-1:0]                   begin_misnumbered;
    logic [UNITS-1:0]                   begin_leading;
    logic [7:0][UNITS-1:0]              first_terms;
    logic [7:0][UNITS-1:0]              last_terms;

    assign begin_visible = visible & is_begin;

    for (genvar k = 0; k < UNITS; k++) begin : g_number_leaf
        assign last_found[0][k]  = begin_visible[k];
        assign last_number[0][k] = units[k][7:0];
    end

    for (genvar level = 0; level < LEVELS; level++) begin : g_number_level
        for (genvar k = 0; k < UNITS; k++) begin : g_node
            if (k >= (1 << level)) begin : g_merge
                assign last_found[level+1][k]  = last_found[level][k] | last_found[level][k - (1 << level)];
                assign last_number[level+1][k] = last_found[level][k] ? last_number[level][k]
                                                                      : last_number[level][k - (1 << level)];
            end else begin : g_pass
                assign last_found[level+1][k]  = last_found[level][k];
                assign last_number[level+1][k] = last_number[level][k];
            end
        end
    end

    for (genvar k = 0; k < UNITS; k++) begin : g_begin_check
        if (k == 0) begin : g_lead
            assign begin_leading[k]     = begin_visible[k];
            assign begin_misnumbered[k] = 1'b0;
        end else begin : g_follow
            logic [8:0] previous;

            assign previous             = {1'b0, last_number[LEVELS][k-1]} + 9'd1;
            assign begin_leading[k]     = begin_visible[k] & ~last_found[LEVELS][k-1];
            assign begin_misnumbered[k] = in_group[k] & is_begin[k] & last_found[LEVELS][k-1] &
                                          (previous != {1'b0, units[k][7:0]});
        end
    end

    for (genvar b = 0; b < 8; b++) begin : g_begin_select
        for (genvar k = 0; k < UNITS; k++) begin : g_unit
            assign first_terms[b][k] = begin_leading[k] & units[k][b];
            assign last_terms[b][k]  = first[k] & last_number[LEVELS][k][b];
        end
    end

    // group fields
    group_t                   group;
    logic [127:0][14:0]       vector_terms;
    logic [11:0][UNITS-1:0]   repeat_terms;
    logic [UNITS-1:0]         close_in_group;

    assign close_in_group = in_group & is_close;

    assign group.literal   = |(first & is_literal);
    assign group.repeated  = |(first & is_repeat);
    assign group.invalid   = |(first & is_invalid);
    assign group.too_long  = group_too_long;
    assign group.orphan    = ~seen_literal;
    assign group.has_begin = |(in_group & is_begin);
    assign group.begin_gap = |begin_misnumbered;

    for (genvar b = 0; b < 8; b++) begin : g_begin_fields
        assign group.first_begin[b] = |first_terms[b];
        assign group.last_begin[b]  = |last_terms[b];
    end

    for (genvar w = 0; w < WORDS; w++) begin : g_close_count
        assign group.closes[w] = 3'(close_in_group[4*w]) + 3'(close_in_group[4*w+1]) +
                                 3'(close_in_group[4*w+2]) + 3'(close_in_group[4*w+3]);
    end

    for (genvar k = 0; k < 15; k++) begin : g_vector_select
        for (genvar b = 0; b < 128; b++) begin : g_bit
            assign vector_terms[b][k] = first[k] & is_literal[k] & units[k + 1 + b / 16][b % 16];
        end
    end

    for (genvar b = 0; b < 128; b++) begin : g_vector
        assign group.vector[b] = |vector_terms[b];
    end

    for (genvar b = 0; b < 12; b++) begin : g_repeats
        for (genvar k = 0; k < UNITS; k++) begin : g_unit
            assign repeat_terms[b][k] = first[k] & units[k][b];
        end
        assign group.repeats[b] = |repeat_terms[b];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_literal <= 1'b0;
        end else if (flush) begin
            seen_literal <= 1'b0;
        end else if (group_take & group.literal) begin
            seen_literal <= 1'b1;
        end
    end

    // E1 parse register, two entries
    group_t      parsed [2];
    logic [1:0]  parsed_valid;
    logic [1:0]  parsed_final;
    logic        stop_seen;
    logic [8:0]  head_descriptor;
    logic        head_misordered;
    logic [3:0]  head_cause;
    logic [8:0]  head_pushes;
    logic [4:0]  head_pops;
    logic        issue_last;
    logic        issue_load;
    logic        raise_error;
    logic [11:0] issue_repeats;

    // A HALT or a group already known to be bad ends parsing. A loop-begin
    // number that only the head check finds wrong may let one more group in,
    // which is never issued.
    for (genvar s = 0; s < 2; s++) begin : g_final
        assign parsed_final[s] = parsed_valid[s] &
                                 ~(parsed[s].literal | (parsed[s].repeated & ~parsed[s].orphan)) |
                                 parsed_valid[s] & (parsed[s].too_long | parsed[s].begin_gap);
    end

    assign parse_stopped = stop_seen | (|parsed_final) | (parsed_valid[0] & (head_cause != 4'd0));
    assign slot_full     = parsed_valid[1];

    assign head_misordered = parsed[0].has_begin &
                             (parsed[0].begin_gap | ({1'b0, parsed[0].first_begin} != head_descriptor));

    always_comb begin
        head_cause = 4'd0;
        if (head_misordered) begin
            head_cause = 4'd3;
        end else if (parsed[0].too_long) begin
            head_cause = 4'd4;
        end else if (parsed[0].invalid) begin
            head_cause = 4'd1;
        end else if (parsed[0].repeated & (parsed[0].orphan | (parsed[0].repeats == 12'd0))) begin
            head_cause = 4'd2;
        end
    end

    assign head_pushes = parsed[0].has_begin ? {1'b0, parsed[0].last_begin} - {1'b0, parsed[0].first_begin} + 9'd1
                                             : 9'd0;
    assign head_pops   = 5'(parsed[0].closes[0]) + 5'(parsed[0].closes[1]) + 5'(parsed[0].closes[2]) +
                         5'(parsed[0].closes[3]) + 5'(parsed[0].closes[4]) + 5'(parsed[0].closes[5]);

    assign issue_last  = issue_take & (issue_repeats == 12'd1);
    assign issue_load  = parsed_valid[0] & (head_cause == 4'd0) & (~issue_valid | issue_last);
    assign raise_error = parsed_valid[0] & (head_cause != 4'd0) & ~issue_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parsed_valid <= 2'b00;
            parsed[0]    <= '0;
            parsed[1]    <= '0;
        end else if (flush) begin
            parsed_valid <= 2'b00;
        end else begin
            if (issue_load) begin
                parsed[0]       <= parsed_valid[1] ? parsed[1] : group;
                parsed_valid[0] <= parsed_valid[1] | group_take;
                parsed[1]       <= group;
                parsed_valid[1] <= 1'b0;
            end else if (group_take) begin
                if (parsed_valid[0]) begin
                    parsed[1]       <= group;
                    parsed_valid[1] <= 1'b1;
                end else begin
                    parsed[0]       <= group;
                    parsed_valid[0] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stop_seen       <= 1'b0;
            head_descriptor <= 9'd0;
        end else if (flush) begin
            stop_seen       <= 1'b0;
            head_descriptor <= 9'd0;
        end else begin
            if (parse_stopped) begin
                stop_seen <= 1'b1;
            end
            if (issue_load & parsed[0].has_begin) begin
                head_descriptor <= {1'b0, parsed[0].last_begin} + 9'd1;
            end
        end
    end

    // E2 issue register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid   <= 1'b0;
            issue_vector  <= '0;
            issue_repeats <= 12'd0;
            issue_pushes  <= 4'd0;
            issue_pops    <= 4'd0;
            issue_halt    <= 1'b0;
        end else if (flush) begin
            issue_valid   <= 1'b0;
            issue_repeats <= 12'd0;
            issue_pushes  <= 4'd0;
            issue_pops    <= 4'd0;
            issue_halt    <= 1'b0;
        end else if (issue_load) begin
            issue_valid   <= 1'b1;
            issue_repeats <= parsed[0].repeated ? parsed[0].repeats : 12'd1;
            issue_pushes  <= (head_pushes > 9'd15) ? 4'hf : head_pushes[3:0];
            issue_pops    <= (head_pops > 5'd15) ? 4'hf : head_pops[3:0];
            issue_halt    <= ~parsed[0].literal & ~parsed[0].repeated;
            if (parsed[0].literal) begin
                issue_vector <= parsed[0].vector;
            end
        end else if (issue_valid & issue_take) begin
            if (issue_last) begin
                issue_valid <= 1'b0;
            end
            issue_repeats <= issue_repeats - 12'd1;
            issue_pushes  <= 4'd0;
            issue_pops    <= 4'd0;
        end
    end

    // error report
    logic error_raised;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error        <= 1'b0;
            cause        <= 4'd0;
            error_raised <= 1'b0;
        end else if (flush) begin
            error        <= 1'b0;
            cause        <= 4'd0;
            error_raised <= 1'b0;
        end else begin
            error <= raise_error & ~error_raised;
            if (raise_error & ~error_raised) begin
                cause        <= head_cause;
                error_raised <= 1'b1;
            end
        end
    end

endmodule
