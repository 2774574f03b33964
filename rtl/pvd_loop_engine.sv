// Loop engine: picks the cache line of the next vector in one cycle and
// decides whether it is streamed from the decoder or replayed from the cache.
// The eight stack levels sit in flops with their end-line matches already
// registered, so the decision is a priority pick over flags and one mux into
// the cache address. Loops that begin on the next line are pushed from a queue
// of prefetched descriptors, and a level that jumps back restores the copy of
// the queue that it saved at its own push. The table is read from registered
// requests, and the saved copies are loaded two cycles after the push from
// registered enables, so that neither hangs on the decision.
module pvd_loop_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         flush,
    input  logic         run,
    input  logic         issue_valid,
    input  logic [127:0] issue_vector,
    input  logic [3:0]   issue_pushes,
    input  logic [3:0]   issue_pops,
    input  logic         issue_halt,
    output logic         issue_take,
    input  logic         desc_cs,
    input  logic         desc_we,
    input  logic [7:0]   desc_addr,
    input  logic [31:0]  desc_wdata,
    output logic [31:0]  desc_rdata,
    output logic         cache_cs,
    output logic         cache_we,
    output logic [8:0]   cache_addr,
    output logic [127:0] cache_wdata,
    output logic         e3_valid,
    output logic         e3_replay,
    output logic [127:0] e3_vector,
    output logic         primed,
    output logic         done,
    output logic         underrun,
    output logic         error,
    output logic [3:0]   cause
);

    localparam logic [3:0] CauseNinthLevel = 4'd5;
    localparam logic [3:0] CauseNotFetched = 4'd6;
    localparam logic [3:0] CauseEndLine    = 4'd7;
    localparam logic [3:0] CauseStartLine  = 4'd8;
    localparam logic [3:0] CauseLoopEnds   = 4'd9;
    localparam logic [3:0] CauseHaltOpen   = 4'd10;

    // A queue slot and a saved slot hold the raw descriptor word: start line
    // in 8:0, body length minus one in 17:9, count minus one in 29:18.
    function automatic logic [8:0] field_start(input logic [29:0] word);
        field_start = word[8:0];
    endfunction

    function automatic logic [8:0] field_length(input logic [29:0] word);
        field_length = word[17:9];
    endfunction

    function automatic logic [11:0] field_count(input logic [29:0] word);
        field_count = word[29:18];
    endfunction

    function automatic logic [3:0] count_ones(input logic [7:0] bits);
        count_ones = 4'd0;
        for (int b = 0; b < 8; b++) begin
            count_ones = count_ones + {3'd0, bits[b]};
        end
    endfunction

    // length of a run of ones from bit 0
    function automatic logic [3:0] run_length(input logic [7:0] bits);
        run_length[3] = bits[7];
        run_length[2] = bits[3] & ~bits[7];
        run_length[1] = (bits[1] & ~bits[3]) | (bits[5] & ~bits[7]);
        run_length[0] = (bits[0] & ~bits[1]) | (bits[2] & ~bits[3]) | (bits[4] & ~bits[5]) | (bits[6] & ~bits[7]);
    endfunction

    // Word i of the result is word (i + by) mod 8 of the input: three
    // stages of two-way muxes on the bits of by, with no add before them.
    function automatic logic [7:0][29:0] rotate_words(input logic [7:0][29:0] words,
                                                      input logic [2:0] by);
        logic [7:0][29:0] stage1;
        logic [7:0][29:0] stage2;
        for (int i = 0; i < 8; i++) begin
            stage1[i] = by[0] ? words[(i + 1) % 8] : words[i];
        end
        for (int i = 0; i < 8; i++) begin
            stage2[i] = by[1] ? stage1[(i + 2) % 8] : stage1[i];
        end
        for (int i = 0; i < 8; i++) begin
            rotate_words[i] = by[2] ? stage2[(i + 4) % 8] : stage2[i];
        end
    endfunction

    function automatic logic [7:0] rotate_flags(input logic [7:0] flags, input logic [2:0] by);
        logic [7:0] stage1;
        logic [7:0] stage2;
        for (int i = 0; i < 8; i++) begin
            stage1[i] = by[0] ? flags[(i + 1) % 8] : flags[i];
        end
        for (int i = 0; i < 8; i++) begin
            stage2[i] = by[1] ? stage1[(i + 2) % 8] : stage1[i];
        end
        for (int i = 0; i < 8; i++) begin
            rotate_flags[i] = by[2] ? stage2[(i + 4) % 8] : stage2[i];
        end
    endfunction

    // descriptor table
    logic        fetch_req_q;
    logic [8:0]  fetch_number_q;
    logic [31:0] fetch_data;

    pvd_sram_256x32 u_table (
        .clk   (clk),
        .cs0   (desc_cs),
        .we0   (desc_we),
        .addr0 (desc_addr),
        .din0  (desc_wdata),
        .dout0 (desc_rdata),
        .cs1   (fetch_req_q),
        .addr1 (fetch_number_q[7:0]),
        .dout1 (fetch_data)
    );

    // Descriptor n lives in queue slot n mod 8 while it is in the window
    // [queue_head, queue_head + 8). Slots [queue_head, fill_end) are valid.
    // Every read carries its descriptor number and is kept only when it is
    // the next one to fill, so a read that a jump has made useless just
    // falls out.
    logic [7:0][29:0] slot_q;
    logic [8:0]       queue_head_q;
    logic [8:0]       fill_end_q;
    logic [8:0]       request_q;
    logic             arrive_q;
    logic [8:0]       arrive_number_q;
    logic [8:0]       stream_next_q;

    // Stack levels, level 0 outermost. A level's saved copy holds the
    // entries from its own descriptor + 1 up to saved_end.
    logic [7:0]            open_q;
    logic [7:0]            at_end_q;
    logic [7:0]            last_q;
    logic [7:0]            fresh_q;
    logic [7:0][8:0]       start_q;
    logic [7:0][8:0]       length_q;
    logic [7:0][11:0]      left_q;
    logic [7:0][8:0]       number_q;
    logic [7:0][2:0]       rearm_q;
    logic [7:0]            push_q;
    logic [7:0]            capture_q;
    logic [7:0][8:0]       top_q;
    logic [7:0][8:0]       saved_end_q;
    logic [7:0][7:0]       saved_mask_q;
    logic [7:0][7:0][29:0] saved_q;

    // line and mode
    logic [8:0] line_q;
    logic [8:0] line_plus_q;
    logic       replaying_q;
    logic [7:0] replay_level_q;
    logic       streamed_q;
    logic [3:0] expect_pops_q;
    logic       stopped_q;

    // end of each open body, with the carry that flags a line beyond 511
    logic [7:0][9:0] end_line;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            end_line[i] = {1'b0, start_q[i]} + {1'b0, length_q[i]};
        end
    end

    // jump pick
    logic [7:0] jump_cand;
    logic [7:0] jump_sel;
    logic [7:0] outer_of_jump;
    logic       jump;

    always_comb begin
        jump_cand = at_end_q & ~last_q;
        jump_sel  = 8'd0;
        for (int i = 0; i < 8; i++) begin
            jump_sel[i] = jump_cand[i];
            for (int j = i + 1; j < 8; j++) begin
                if (jump_cand[j]) begin
                    jump_sel[i] = 1'b0;
                end
            end
        end
        jump = |jump_cand;
        for (int i = 0; i < 8; i++) begin
            outer_of_jump[i] = 1'b0;
            for (int j = i + 1; j < 8; j++) begin
                outer_of_jump[i] = outer_of_jump[i] | jump_sel[j];
            end
        end
    end

    // Restore candidates, formed for every level in parallel from registered
    // state so that a jump only selects among them. The live queue is kept
    // when it continues the saved copy, so a jump every cycle does not
    // starve the refill. Until its copy is loaded, a level that was pushed
    // in the last two cycles restores from the live queue, which then still
    // holds every entry after its own descriptor.
    logic [7:0]      recent;
    logic [7:0][8:0] level_anchor;
    logic [7:0][8:0] restore_head;
    logic [7:0]      restore_join;
    logic [7:0]      restore_live;
    logic [7:0]      restore_live_room;
    logic [7:0][8:0] restore_end;
    logic [7:0]      restore_room;

    assign recent = push_q | capture_q;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            logic       below;
            logic [4:0] ahead;
            level_anchor[i]      = number_q[i] - 9'(i);
            restore_head[i]      = number_q[i] + 9'd1 + {6'd0, rearm_q[i]};
            restore_join[i]      = recent[i] | ((queue_head_q <= saved_end_q[i]) & (saved_end_q[i] <= fill_end_q));
            below                = push_q[i] | (fill_end_q < top_q[i]);
            restore_live[i]      = restore_join[i] & below;
            ahead                = request_q[4:0] - number_q[i][4:0];
            restore_live_room[i] = (ahead < (5'd9 + {2'd0, rearm_q[i]}));
            restore_end[i]       = restore_join[i] ? top_q[i] : saved_end_q[i];
            restore_room[i]      = ~restore_join[i] | (rearm_q[i] != 3'd0);
        end
    end

    // fields of the jumping level
    logic [8:0]       jump_start;
    logic [8:0]       jump_anchor;
    logic [8:0]       jump_head;
    logic [2:0]       jump_rearm;
    logic             jump_live;
    logic             jump_live_room;
    logic [8:0]       jump_end;
    logic             jump_room;
    logic [7:0]       jump_mask;
    logic [7:0][29:0] restored;

    always_comb begin
        jump_start     = 9'd0;
        jump_anchor    = 9'd0;
        jump_head      = 9'd0;
        jump_rearm     = 3'd0;
        jump_live      = 1'b0;
        jump_live_room = 1'b0;
        jump_end       = 9'd0;
        jump_room      = 1'b0;
        jump_mask      = 8'd0;
        restored       = '0;
        for (int i = 0; i < 8; i++) begin
            if (jump_sel[i]) begin
                jump_start     = jump_start | start_q[i];
                jump_anchor    = jump_anchor | level_anchor[i];
                jump_head      = jump_head | restore_head[i];
                jump_rearm     = jump_rearm | rearm_q[i];
                jump_live      = jump_live | restore_live[i];
                jump_live_room = jump_live_room | restore_live_room[i];
                jump_end       = jump_end | restore_end[i];
                jump_room      = jump_room | restore_room[i];
                jump_mask      = jump_mask | (saved_mask_q[i] & {8{~recent[i]}});
                restored       = restored | saved_q[i];
            end
        end
        for (int k = 0; k < 8; k++) begin
            if (!jump_mask[k]) begin
                restored[k] = slot_q[k];
            end
        end
    end

    // Levels that end on this line and are not kept pop. At a jump every
    // level inside the jumping one pops, and its same-start loops are pushed
    // again from the restored queue with their full counts. Both keep masks
    // run from level 0 up, so base is a run length.
    logic [7:0] keep_pop;
    logic [7:0] keep_jump;
    logic [7:0] keep;
    logic [3:0] base;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            keep_pop[i]  = open_q[i];
            keep_jump[i] = open_q[i];
            for (int j = 0; j <= i; j++) begin
                if (at_end_q[j]) begin
                    keep_pop[i] = 1'b0;
                end
            end
            for (int j = 0; j < i; j++) begin
                if (jump_sel[j]) begin
                    keep_jump[i] = 1'b0;
                end
            end
        end
        keep = jump ? keep_jump : keep_pop;
        base = run_length(keep);
    end

    // mode of the next vector
    logic ready;
    logic replay_go_on;
    logic stream_mode;
    logic stream_item;
    logic take;
    logic halt_seen;
    logic starve;
    logic decide;
    logic next_in_loop;

    assign ready        = run & ~flush;
    assign replay_go_on = ~jump & replaying_q & ~|(replay_level_q & at_end_q);
    assign stream_mode  = ~jump & ~replay_go_on;
    assign stream_item  = ~stopped_q & stream_mode & issue_valid & ~issue_halt;
    assign take         = ready & stream_item;
    assign halt_seen    = ready & ~stopped_q & stream_mode & issue_valid & issue_halt;
    assign starve       = ready & ~stopped_q & stream_mode & ~issue_valid;
    assign decide       = ready & ~stopped_q & (jump | replay_go_on | (issue_valid & ~issue_halt));
    assign next_in_loop = keep_pop[0] | (issue_pushes != 4'd0);

    // next line and cache access
    logic [8:0] head_start;
    logic [8:0] next_line;

    assign head_start = field_start(slot_q[queue_head_q[2:0]]);

    always_comb begin
        if (jump) begin
            next_line = jump_start;
        end else if (keep_pop[0]) begin
            next_line = line_plus_q;
        end else begin
            next_line = head_start;
        end
    end

    // End compares against each candidate line, made in parallel so that
    // only the jump compare follows the pick.
    logic [7:0] at_end_next;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            if (jump) begin
                at_end_next[i] = (end_line[i] == {1'b0, jump_start});
            end else if (keep_pop[0]) begin
                at_end_next[i] = (end_line[i] == {1'b0, line_plus_q});
            end else begin
                at_end_next[i] = (end_line[i] == {1'b0, head_start});
            end
        end
    end

    assign issue_take  = take;
    assign cache_cs    = ready & ~stopped_q & (jump | replay_go_on | (stream_item & next_in_loop));
    assign cache_we    = stream_mode;
    assign cache_addr  = next_line;
    assign cache_wdata = issue_vector;

    // Queue room. The fill runs at most eight and the reads at most sixteen
    // ahead of the head, so the low bits give the exact distance.
    logic [3:0] fill_avail;
    logic [8:0] stream_avail;
    logic [4:0] request_avail;

    assign fill_avail    = fill_end_q[3:0] - queue_head_q[3:0];
    assign stream_avail  = stream_next_q - queue_head_q;
    assign request_avail = request_q[4:0] - queue_head_q[4:0];

    // Replay pushes: the leading queue entries that start on the next line
    // and that the stream has already pushed.
    logic [7:0] slot_on_next;
    logic [7:0] replay_match;
    logic [7:0] replay_run;
    logic [3:0] replay_pushes;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            slot_on_next[k] = (field_start(slot_q[k]) == line_plus_q);
        end
        for (int p = 0; p < 8; p++) begin
            replay_match[p] = slot_on_next[3'(queue_head_q[2:0] + 3'(p))]
                              & (fill_avail > 4'(p))
                              & (stream_avail > 9'(p));
        end
        for (int p = 0; p < 8; p++) begin
            replay_run[p] = 1'b1;
            for (int q = 0; q <= p; q++) begin
                replay_run[p] = replay_run[p] & replay_match[q];
            end
        end
        replay_pushes = run_length(replay_run);
    end

    // pushes of this cycle
    logic [3:0]       push_count;
    logic [4:0]       push_limit;
    logic [8:0]       push_anchor;
    logic [8:0]       stream_anchor;

    assign stream_anchor = queue_head_q - {5'd0, base};
    logic [7:0][8:0]  push_number;
    logic [8:0]       queue_next;
    logic [7:0]       push_en;

    always_comb begin
        if (jump) begin
            push_count = {1'b0, jump_rearm};
        end else if (replay_go_on) begin
            push_count = replay_pushes;
        end else begin
            push_count = issue_pushes;
        end
        push_limit = {1'b0, base} + {1'b0, push_count};
        // Loops pushed again at a jump keep the numbers of their first push,
        // which follow the jumping level's own.
        if (jump) begin
            push_anchor = jump_anchor;
            queue_next  = jump_head;
        end else begin
            push_anchor = stream_anchor;
            queue_next  = queue_head_q + {5'd0, push_count};
        end
        for (int i = 0; i < 8; i++) begin
            push_number[i] = push_anchor + 9'(i);
        end
    end

    // Push enables from thermometer codes. The kept levels are a run from
    // level 0, so the pushed ones are the push count's thermometer shifted up
    // to the run's end. This keeps the count and the add of push_limit off
    // the enables of every stack register.
    logic [7:0] push_therm;
    logic [7:0] keep_edge;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            if (jump) begin
                push_therm[p] = (3'(p) < jump_rearm);
            end else if (replay_go_on) begin
                push_therm[p] = replay_run[p];
            end else begin
                push_therm[p] = (4'(p) < issue_pushes);
            end
        end
        keep_edge[0] = ~keep[0];
        for (int b = 1; b < 8; b++) begin
            keep_edge[b] = keep[b - 1] & ~keep[b];
        end
        for (int i = 0; i < 8; i++) begin
            push_en[i] = 1'b0;
            for (int b = 0; b <= i; b++) begin
                push_en[i] = push_en[i] | (keep_edge[b] & push_therm[i - b]);
            end
            push_en[i] = decide & push_en[i];
        end
    end

    // Queue fill. A read is kept when it is the next descriptor to fill and
    // its slot is free. At a jump that keeps the live queue, the read joins
    // the restored copy. Otherwise the fill restarts at the end of the copy.
    logic             arrive_next;
    logic             arrive_keep;
    logic             restart;
    logic             jump_now;
    logic [8:0]       fill_next;
    logic             slot_write;
    logic [7:0][29:0] slot_next;

    assign jump_now    = decide & jump;
    assign arrive_next = arrive_q & (arrive_number_q == fill_end_q);
    assign arrive_keep = arrive_next & ~fill_avail[3];
    assign restart     = jump_now & ~jump_live;
    assign slot_write  = jump_now ? (jump_live & arrive_next) : arrive_keep;

    always_comb begin
        if (restart) begin
            fill_next = jump_end;
        end else if (jump_now) begin
            fill_next = fill_end_q + {8'd0, arrive_next};
        end else begin
            fill_next = fill_end_q + {8'd0, arrive_keep};
        end
        for (int k = 0; k < 8; k++) begin
            if (jump_now & jump_mask[k]) begin
                slot_next[k] = restored[k];
            end else if (slot_write & (fill_end_q[2:0] == 3'(k))) begin
                slot_next[k] = fetch_data[29:0];
            end else begin
                slot_next[k] = slot_q[k];
            end
        end
    end

    // Next read. Room is judged against the head after this cycle's pushes,
    // so a read is issued only when its slot will be free when it arrives.
    // A read refused for room is issued again at once.
    logic       refused;
    logic [8:0] request_number;
    logic       request_room;
    logic       request_go;

    assign refused    = ~jump_now & arrive_next & ~arrive_keep;
    // Room is distance < 8 + push count, taken from the push thermometer so
    // that the count's add stays off the read request path.
    logic wide_room_request;
    logic fill_room;
    logic request_room_fast;

    assign wide_room_request = ({1'b0, issue_pushes} + 5'd8) > request_avail;
    assign fill_room         = ~fill_avail[3] | (decide & push_therm[fill_avail[2:0]]);

    always_comb begin
        if (request_avail[4]) begin
            request_room_fast = decide & ~jump & ~replay_go_on & wide_room_request;
        end else if (request_avail[3]) begin
            request_room_fast = decide & push_therm[request_avail[2:0]];
        end else begin
            request_room_fast = 1'b1;
        end
    end

    always_comb begin
        if (restart) begin
            request_number = jump_end;
            request_room   = jump_room;
        end else if (jump_now) begin
            request_number = request_q;
            request_room   = jump_live_room;
        end else if (refused) begin
            request_number = fill_end_q;
            request_room   = fill_room;
        end else begin
            request_number = request_q;
            request_room   = request_room_fast;
        end
        request_go = ~flush & request_room & ~request_number[8];
    end

    // Each pushed level records the numbers of its restore. Its saved copy
    // is taken two cycles later, so that it holds every read that was on its
    // way at the push.
    logic [7:0][29:0] push_word;
    logic [7:0][2:0]  push_rearm;
    logic [7:0][8:0]  capture_end;
    logic [7:0][7:0]  capture_mask;

    assign push_word = rotate_words(jump ? restored : slot_q, push_anchor[2:0]);

    // The pushed levels' end and last flags. The zero tests are made on every
    // queue and saved slot, and for each level the flags that its jump would
    // push are rotated into place from registered state, so that a jump only
    // selects them; a stream push rotates the queue's flags.
    logic [7:0]      slot_end_flag;
    logic [7:0]      slot_last_flag;
    logic [7:0][7:0] jump_end_flags;
    logic [7:0][7:0] jump_last_flags;
    logic [7:0]      push_end_flag;
    logic [7:0]      push_last_flag;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            slot_end_flag[k]  = (field_length(slot_q[k]) == 9'd0);
            slot_last_flag[k] = (field_count(slot_q[k]) == 12'd0);
        end
        for (int j = 0; j < 8; j++) begin
            logic [7:0] end_flags;
            logic [7:0] last_flags;
            for (int k = 0; k < 8; k++) begin
                if (saved_mask_q[j][k] & ~recent[j]) begin
                    end_flags[k]  = (field_length(saved_q[j][k]) == 9'd0);
                    last_flags[k] = (field_count(saved_q[j][k]) == 12'd0);
                end else begin
                    end_flags[k]  = slot_end_flag[k];
                    last_flags[k] = slot_last_flag[k];
                end
            end
            jump_end_flags[j]  = rotate_flags(end_flags, level_anchor[j][2:0]);
            jump_last_flags[j] = rotate_flags(last_flags, level_anchor[j][2:0]);
        end
        if (jump) begin
            push_end_flag  = 8'd0;
            push_last_flag = 8'd0;
            for (int j = 0; j < 8; j++) begin
                if (jump_sel[j]) begin
                    push_end_flag  = push_end_flag | jump_end_flags[j];
                    push_last_flag = push_last_flag | jump_last_flags[j];
                end
            end
        end else begin
            push_end_flag  = rotate_flags(slot_end_flag, stream_anchor[2:0]);
            push_last_flag = rotate_flags(slot_last_flag, stream_anchor[2:0]);
        end
    end

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            logic [3:0] after;
            logic [2:0] count;
            push_rearm[i] = 3'(push_limit - 5'(i) - 5'd1);
            // at the capture the fill lies 1 to 9 past the level's own number
            after         = fill_end_q[3:0] - number_q[i][3:0] - 4'd1;
            if (after[3]) begin
                count          = 3'd7;
                capture_end[i] = number_q[i] + 9'd8;
            end else begin
                count          = after[2:0];
                capture_end[i] = fill_end_q;
            end
            for (int k = 0; k < 8; k++) begin
                capture_mask[i][k] = (3'(3'(k) - number_q[i][2:0] - 3'd1) < count);
            end
        end
    end

    // pattern checks
    logic [3:0] pops_due;
    logic       late_start;
    logic       late_end;
    logic       bad_pops;
    logic       bad_halt;
    logic       bad_queue;
    logic       bad_depth;
    logic       fault;
    logic [3:0] fault_cause;

    always_comb begin
        pops_due   = streamed_q ? count_ones(at_end_q) : expect_pops_q;
        late_start = 1'b0;
        late_end   = 1'b0;
        for (int i = 0; i < 8; i++) begin
            late_start = late_start | (fresh_q[i] & (start_q[i] != line_q));
            late_end   = late_end | (fresh_q[i] & end_line[i][9]);
        end
        bad_pops  = (take | halt_seen) & (issue_pops != pops_due);
        bad_halt  = halt_seen & ((base != 4'd0) | (issue_pushes != 4'd0));
        bad_queue = take & (issue_pushes > fill_avail);
        // take streams, so the push count is the token's own
        bad_depth = take & (({1'b0, base} + {1'b0, issue_pushes}) > 5'd8);
        fault     = ~stopped_q & (late_start | late_end | bad_pops | bad_halt | bad_queue | bad_depth);
        if (late_start) begin
            fault_cause = CauseStartLine;
        end else if (late_end) begin
            fault_cause = CauseEndLine;
        end else if (bad_pops) begin
            fault_cause = CauseLoopEnds;
        end else if (bad_halt) begin
            fault_cause = CauseHaltOpen;
        end else if (bad_queue) begin
            fault_cause = CauseNotFetched;
        end else begin
            fault_cause = CauseNinthLevel;
        end
    end

    // queue registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_q          <= '0;
            queue_head_q    <= 9'd0;
            fill_end_q      <= 9'd0;
            request_q       <= 9'd0;
            fetch_req_q     <= 1'b0;
            fetch_number_q  <= 9'd0;
            arrive_q        <= 1'b0;
            arrive_number_q <= 9'd0;
            stream_next_q   <= 9'd0;
        end else if (flush) begin
            queue_head_q    <= 9'd0;
            fill_end_q      <= 9'd0;
            request_q       <= 9'd0;
            fetch_req_q     <= 1'b0;
            arrive_q        <= 1'b0;
            stream_next_q   <= 9'd0;
        end else begin
            slot_q          <= slot_next;
            fill_end_q      <= fill_next;
            request_q       <= request_number + {8'd0, request_go};
            fetch_req_q     <= request_go;
            fetch_number_q  <= request_number;
            arrive_q        <= fetch_req_q;
            arrive_number_q <= fetch_number_q;
            if (decide) begin
                queue_head_q <= queue_next;
            end
            if (take) begin
                stream_next_q <= stream_next_q + {5'd0, issue_pushes};
            end
        end
    end

    // stack registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_q    <= 8'd0;
            at_end_q  <= 8'd0;
            last_q    <= 8'd0;
            fresh_q   <= 8'd0;
            push_q    <= 8'd0;
            capture_q <= 8'd0;
            start_q   <= '0;
            length_q  <= '0;
            left_q    <= '0;
            number_q  <= '0;
            rearm_q   <= '0;
        end else if (flush) begin
            open_q    <= 8'd0;
            at_end_q  <= 8'd0;
            last_q    <= 8'd0;
            fresh_q   <= 8'd0;
            push_q    <= 8'd0;
            capture_q <= 8'd0;
        end else begin
            fresh_q   <= push_en;
            push_q    <= push_en;
            capture_q <= push_q;
            for (int i = 0; i < 8; i++) begin
                if (push_en[i]) begin
                    open_q[i]   <= 1'b1;
                    start_q[i]  <= field_start(push_word[i]);
                    length_q[i] <= field_length(push_word[i]);
                    left_q[i]   <= field_count(push_word[i]);
                    last_q[i]   <= push_last_flag[i];
                    at_end_q[i] <= push_end_flag[i];
                    number_q[i] <= push_number[i];
                    rearm_q[i]  <= push_rearm[i];
                end else if (decide & keep[i]) begin
                    at_end_q[i] <= at_end_next[i];
                    if (jump_sel[i]) begin
                        left_q[i] <= left_q[i] - 12'd1;
                        last_q[i] <= (left_q[i] == 12'd1);
                    end
                end else if (decide) begin
                    open_q[i]   <= 1'b0;
                    at_end_q[i] <= 1'b0;
                end
            end
        end
    end

    // saved copies, loaded from registered enables
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            top_q        <= '0;
            saved_end_q  <= '0;
            saved_mask_q <= '0;
            saved_q      <= '0;
        end else begin
            for (int i = 0; i < 8; i++) begin
                if (push_q[i]) begin
                    top_q[i] <= number_q[i] + 9'd9;
                end
                if (capture_q[i]) begin
                    saved_end_q[i]  <= capture_end[i];
                    saved_mask_q[i] <= capture_mask[i];
                    saved_q[i]      <= slot_q;
                end
            end
        end
    end

    // line, mode and checks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_q         <= 9'd0;
            line_plus_q    <= 9'd0;
            replaying_q    <= 1'b0;
            replay_level_q <= 8'd0;
            streamed_q     <= 1'b0;
            expect_pops_q  <= 4'd0;
            stopped_q      <= 1'b0;
        end else if (flush) begin
            replaying_q    <= 1'b0;
            replay_level_q <= 8'd0;
            streamed_q     <= 1'b0;
            expect_pops_q  <= 4'd0;
            stopped_q      <= 1'b0;
        end else begin
            if (fault | starve | halt_seen) begin
                stopped_q <= 1'b1;
            end
            if (decide) begin
                line_q      <= next_line;
                line_plus_q <= next_line + 9'd1;
                replaying_q <= jump | replay_go_on;
                streamed_q  <= stream_mode;
                if (streamed_q) begin
                    expect_pops_q <= count_ones(at_end_q);
                end
                if (jump & ~(replaying_q & |(replay_level_q & outer_of_jump))) begin
                    replay_level_q <= jump_sel;
                end
            end
        end
    end

    // E3 and status
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e3_valid  <= 1'b0;
            e3_replay <= 1'b0;
            e3_vector <= '0;
            primed    <= 1'b0;
            done      <= 1'b0;
            underrun  <= 1'b0;
            error     <= 1'b0;
            cause     <= 4'd0;
        end else begin
            e3_valid  <= decide & ~fault;
            e3_replay <= ~stream_mode;
            // Loaded without run to keep issue_take light. The register is
            // only read with e3_valid.
            if (stream_item) begin
                e3_vector <= issue_vector;
            end
            // A full queue covers the leading pushes and any pushes on the
            // vectors right after the start.
            primed   <= ~flush & ~stopped_q & issue_valid & ((fill_avail == 4'd8) | fill_end_q[8]);
            done     <= halt_seen & ~fault;
            underrun <= starve;
            error    <= fault;
            if (fault) begin
                cause <= fault_cause;
            end
        end
    end

endmodule
