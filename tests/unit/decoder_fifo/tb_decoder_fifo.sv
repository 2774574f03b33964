// Stream FIFO and token decoder unit testbench
module tb_decoder_fifo;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    logic         flush;
    logic         wr_valid;
    logic [63:0]  wr_data;
    logic         overflow;
    logic [8:0]   level;
    logic [2:0]   window_pop;
    logic [383:0] window_data;
    logic [3:0]   window_count;
    logic         issue_valid;
    logic [127:0] issue_vector;
    logic [3:0]   issue_pushes;
    logic [3:0]   issue_pops;
    logic         issue_halt;
    logic         issue_take;
    logic         error;
    logic [3:0]   cause;

    pvd_stream_fifo u_fifo (
        .clk          (clk),
        .rst_n        (rst_n),
        .flush        (flush),
        .wr_valid     (wr_valid),
        .wr_data      (wr_data),
        .overflow     (overflow),
        .level        (level),
        .window_pop   (window_pop),
        .window_data  (window_data),
        .window_count (window_count)
    );

    pvd_token_decoder u_decoder (
        .clk          (clk),
        .rst_n        (rst_n),
        .flush        (flush),
        .window_data  (window_data),
        .window_count (window_count),
        .window_pop   (window_pop),
        .issue_valid  (issue_valid),
        .issue_vector (issue_vector),
        .issue_pushes (issue_pushes),
        .issue_pops   (issue_pops),
        .issue_halt   (issue_halt),
        .issue_take   (issue_take),
        .error        (error),
        .cause        (cause)
    );

    // reference stream and expected issues
    typedef struct {
        logic [127:0] vector;
        int           pushes;
        int           pops;
        bit           halt;
    } issue_t;

    logic [15:0]  units[$];
    logic [63:0]  words[$];
    issue_t       expected[$];
    logic [127:0] last_vector;
    int           open_pushes;
    int           open_pops;
    int           next_descriptor;
    int           failures;
    bit           corrupt;

    function automatic void fail(string message);
        failures++;
        $display("FAIL %0t: %s", $time, message);
    endfunction

    function automatic void stream_clear();
        units.delete();
        words.delete();
        expected.delete();
        open_pushes = 0;
        open_pops = 0;
        next_descriptor = 0;
        last_vector = '0;
    endfunction

    function automatic logic [127:0] random_vector();
        return {$urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    function automatic void add_issue(logic [127:0] vector, bit halt);
        issue_t entry;
        entry.vector = vector;
        entry.pushes = open_pushes > 15 ? 15 : open_pushes;
        entry.pops = open_pops > 15 ? 15 : open_pops;
        entry.halt = halt;
        expected.push_back(entry);
        open_pushes = 0;
        open_pops = 0;
    endfunction

    function automatic void put_literal(logic [127:0] vector);
        units.push_back(16'h1000);
        for (int i = 0; i < 8; i++) begin
            units.push_back(vector[16*i +: 16]);
        end
        add_issue(vector, 1'b0);
        last_vector = vector;
    endfunction

    function automatic void put_repeat(int count);
        units.push_back(16'h2000 | 16'(count));
        for (int i = 0; i < count; i++) begin
            add_issue(last_vector, 1'b0);
        end
    endfunction

    // descriptor numbers stop at 255, later loop-begins become pads
    function automatic void put_begin();
        if (next_descriptor > 255) begin
            units.push_back(16'h0000);
            return;
        end
        units.push_back(16'h3000 | 16'(next_descriptor));
        next_descriptor++;
        open_pushes++;
    endfunction

    function automatic void put_end();
        units.push_back(16'h4000);
        open_pops++;
    endfunction

    function automatic void put_pad();
        units.push_back(16'h0000);
    endfunction

    function automatic void put_halt();
        units.push_back(16'h5000);
        add_issue('0, 1'b1);
    endfunction

    // unit not described in the expected list
    function automatic void put_raw(logic [15:0] unit);
        units.push_back(unit);
    endfunction

    function automatic void put_loop_tokens(int count);
        for (int i = 0; i < count; i++) begin
            case ($urandom_range(2))
                0: put_pad();
                1: put_begin();
                default: put_end();
            endcase
        end
    endfunction

    function automatic void pack_words();
        while (units.size() % 4 != 0) begin
            units.push_back(16'h0000);
        end
        for (int i = 0; i < units.size(); i += 4) begin
            words.push_back({units[i+3], units[i+2], units[i+1], units[i]});
        end
    endfunction

    // random group mix with boundary groups
    function automatic void build_random(int groups);
        stream_clear();
        put_literal(random_vector());
        for (int g = 0; g < groups; g++) begin
            case ($urandom_range(19))
                0: begin
                    repeat (11) put_pad();
                    put_literal(random_vector());
                end
                1: begin
                    put_loop_tokens(19);
                    put_repeat(1);
                end
                2: begin
                    repeat (17) put_begin();
                    put_repeat(2);
                end
                3: begin
                    put_loop_tokens(4);
                    put_repeat($urandom_range(40, 200));
                end
                default: begin
                    put_loop_tokens($urandom_range(3) == 0 ? $urandom_range(5) : 0);
                    if ($urandom_range(9) < 6) begin
                        put_literal(random_vector());
                    end else begin
                        put_repeat($urandom_range(1, 6));
                    end
                end
            endcase
        end
        put_loop_tokens(2);
        put_halt();
        pack_words();
    endfunction

    // stimulus controls
    int  take_percent;
    int  write_percent;
    bit  write_hold;
    bit  take_enable;
    bit  taking;
    int  issued;
    int  halts;
    int  errors;
    int  last_cause;
    int  gaps;
    int  overflows;
    int  popped_words;
    int  written_words;
    int  error_backlog;

    initial begin
        flush = 1'b0;
        wr_valid = 1'b0;
        wr_data = '0;
        take_enable = 1'b0;
        taking = 1'b0;
        take_percent = 100;
        write_percent = 100;
        write_hold = 1'b1;
        failures = 0;
        corrupt = $test$plusargs("corrupt");
        window_break = $test$plusargs("window_break");
        window_trace = 1'b0;
    end

    assign issue_take = issue_valid & take_enable;

    // writer with the source pause of the block at the default hold level
    always @(posedge clk) begin
        if (flush || words.size() == 0 || (write_hold && level >= 9'd160) ||
            $urandom_range(99) >= write_percent) begin
            wr_valid <= 1'b0;
        end else begin
            wr_valid <= 1'b1;
            wr_data <= words.pop_front();
            written_words++;
        end
    end

    always @(posedge clk) begin
        take_enable <= taking && ($urandom_range(99) < take_percent);
    end

    // issue checker
    always @(posedge clk) begin
        if (rst_n && !flush) begin
            if (issue_valid && issue_take) begin
                issued++;
                if (expected.size() == 0) begin
                    fail($sformatf("issue %0d beyond the expected sequence, halt %0b", issued, issue_halt));
                end else begin
                    issue_t entry;
                    entry = expected.pop_front();
                    if (corrupt && issued == 7) begin
                        entry.vector[3] = ~entry.vector[3];
                    end
                    if (issue_halt !== entry.halt) begin
                        fail($sformatf("issue %0d halt %0b, expected %0b", issued, issue_halt, entry.halt));
                    end
                    if (!entry.halt && issue_vector !== entry.vector) begin
                        fail($sformatf("issue %0d vector %h, expected %h", issued, issue_vector, entry.vector));
                    end
                    if (issue_pushes !== 4'(entry.pushes) || issue_pops !== 4'(entry.pops)) begin
                        fail($sformatf("issue %0d pushes/pops %0d/%0d, expected %0d/%0d", issued,
                                       issue_pushes, issue_pops, entry.pushes, entry.pops));
                    end
                    if (issue_halt) begin
                        halts++;
                    end
                end
            end
            if (taking && take_percent == 100 && halts == 0 && errors == 0 && !issue_valid) begin
                gaps++;
                if (window_trace && window_gap_prints < 4) begin
                    window_gap_prints++;
                    $display("  gap at %0t: window %0d words, read in flight %0b, offset %0d, parse entries %b",
                             $time, window_count, u_fifo.read_pending, u_decoder.offset, u_decoder.parsed_valid);
                end
            end
            if (error) begin
                errors++;
                last_cause = cause;
                error_backlog = expected.size();
            end
            if (overflow) begin
                overflows++;
            end
            popped_words += window_pop;
            if (window_pop > window_count || window_pop > 3'd5) begin
                fail($sformatf("window_pop %0d with window_count %0d", window_pop, window_count));
            end
            if (window_count > 4'd13) begin
                fail($sformatf("window_count %0d", window_count));
            end
        end
    end

    // sequencing
    task automatic clear_counters();
        issued = 0;
        halts = 0;
        errors = 0;
        last_cause = 0;
        gaps = 0;
        overflows = 0;
        popped_words = 0;
        written_words = 0;
        error_backlog = -1;
    endtask

    task automatic pulse_flush();
        taking = 1'b0;
        @(negedge clk);
        words.delete();
        expected.delete();
        flush = 1'b1;
        @(negedge clk);
        flush = 1'b0;
        @(posedge clk);
        if (level !== 9'd0 || issue_valid !== 1'b0 || window_count !== 4'd0) begin
            fail($sformatf("after flush level %0d issue_valid %0b window_count %0d",
                           level, issue_valid, window_count));
        end
        clear_counters();
    endtask

    // start taking once the FIFO holds the prefill or the whole stream
    task automatic run_stream(string name, int limit);
        int cycles;
        cycles = 0;
        while (!(issue_valid && (level >= 9'd64 || words.size() == 0)) && cycles < limit) begin
            @(posedge clk);
            cycles++;
        end
        taking = 1'b1;
        while (halts == 0 && errors == 0 && cycles < limit) begin
            @(posedge clk);
            cycles++;
        end
        repeat (20) @(posedge clk);
        taking = 1'b0;
        if (halts != 1) begin
            fail($sformatf("%s: no halt after %0d cycles", name, cycles));
        end
        if (expected.size() != 0) begin
            fail($sformatf("%s: %0d expected issues left", name, expected.size()));
        end
        if (errors != 0) begin
            fail($sformatf("%s: error cause %0d", name, last_cause));
        end
        $display("%-28s issued %5d in %5d cycles, gaps %0d", name, issued, cycles, gaps);
    endtask

    task automatic run_error(string name, int code);
        int cycles;
        cycles = 0;
        taking = 1'b1;
        while (errors == 0 && cycles < 3000) begin
            @(posedge clk);
            cycles++;
        end
        repeat (50) @(posedge clk);
        taking = 1'b0;
        if (errors != 1 || last_cause != code) begin
            fail($sformatf("%s: errors %0d cause %0d, expected one error with cause %0d",
                           name, errors, last_cause, code));
        end
        if (error_backlog != 0 || expected.size() != 0) begin
            fail($sformatf("%s: %0d issues missing at the error", name, error_backlog));
        end
        if (issue_valid) begin
            fail($sformatf("%s: issue after the error", name));
        end
        $display("%-28s cause %0d after %0d issues", name, last_cause, issued);
    endtask

    // one faulty group after a few good ones; raw units carry no expected issue
    task automatic error_case(string name, int code, int variant);
        stream_clear();
        put_literal(random_vector());
        put_repeat(3);
        put_begin();
        put_literal(random_vector());
        put_end();
        put_repeat(2);
        case (variant)
            0: put_raw(16'h6000);
            1: put_raw(16'hf123);
            2: begin
                stream_clear();
                put_pad();
                put_raw(16'h2004);
            end
            3: put_raw(16'h2000);
            4: begin
                put_raw(16'h3002);
                put_raw(16'h1000);
            end
            5: begin
                put_raw(16'h3001);
                put_raw(16'h3003);
                put_raw(16'h2001);
            end
            6: begin
                repeat (12) put_raw(16'h0000);
                put_raw(16'h1000);
            end
            7: begin
                repeat (24) put_raw(16'h4000);
                put_raw(16'h2001);
            end
            default: begin
                while (next_descriptor < 256) begin
                    repeat (5) put_begin();
                    put_literal(random_vector());
                end
                put_raw(16'h3000);
                put_raw(16'h2001);
            end
        endcase
        for (int i = 0; i < 40; i++) begin
            put_raw(16'h1000);
            repeat (8) put_raw(16'($urandom()));
        end
        put_raw(16'h5000);
        pack_words();
        take_percent = 60;
        run_error(name, code);
        pulse_flush();
    endtask

    // window rule
    // A run of groups g(i)..g(j) may hold at most 4 units per vector of
    // g(i)..g(j-1) plus 45, a LITERAL counting 9 units.
    localparam int WINDOW_AHEAD = 45;
    localparam int WINDOW_STREAMS = 40;

    typedef struct {
        int excess;
        int first;
        int last;
        int run_units;
        int run_vectors;
        int tight;
    } window_run_t;

    int  window_tight_runs[4];
    int  window_long_runs[4];
    int  window_gap_prints;
    int  window_tight_groups;
    bit  window_trace;
    bit  window_break;

    // Groups are recovered from the units alone, so the check does not share
    // its bookkeeping with the generator.
    function automatic window_run_t window_check(bit count_runs);
        window_run_t worst;
        int group_units[$];
        int group_vectors[$];
        int group_start[$];
        bit group_literal[$];
        int end_excess[$];
        int start;

        start = 0;
        for (int k = 0; k < units.size(); k++) begin
            logic [3:0] opcode;

            opcode = units[k][15:12];
            if (opcode == 4'd1 || opcode == 4'd2 || opcode == 4'd5) begin
                if (opcode == 4'd1) begin
                    k += 8;
                end
                group_units.push_back(k + 1 - start);
                group_vectors.push_back(opcode == 4'd1 ? 1 : opcode == 4'd2 ? int'(units[k][11:0]) : 0);
                group_start.push_back(start);
                group_literal.push_back(opcode == 4'd1);
                start = k + 1;
                if (opcode == 4'd5) begin
                    break;
                end
            end
        end

        // worst run overall and worst run ending at each group
        worst.excess = -1000000;
        worst.tight = 0;
        for (int j = 0; j < group_units.size(); j++) begin
            int run_units;
            int run_vectors;
            int excess;
            end_excess.push_back(-1000000);
            run_units = 0;
            run_vectors = 0;
            for (int i = j; i >= 0; i--) begin
                run_units += group_units[i];
                if (i < j) begin
                    run_vectors += group_vectors[i];
                end
                excess = run_units - 4 * run_vectors - WINDOW_AHEAD;
                if (excess > end_excess[j]) begin
                    end_excess[j] = excess;
                end
                if (excess > worst.excess) begin
                    worst.excess = excess;
                    worst.first = i;
                    worst.last = j;
                    worst.run_units = run_units;
                    worst.run_vectors = run_vectors;
                end
            end
            if (end_excess[j] == 0) begin
                worst.tight++;
            end
        end

        // literal runs that reach the limit, by the unit offset of their first group
        if (count_runs) begin
            for (int j = 0; j < group_units.size(); j++) begin
                if (group_literal[j] && (j == 0 || !group_literal[j-1])) begin
                    int length;
                    bit tight;
                    length = 0;
                    tight = 1'b0;
                    for (int k = j; k < group_units.size() && group_literal[k]; k++) begin
                        length++;
                        tight |= (end_excess[k] == 0);
                    end
                    if (tight && length >= 2) begin
                        window_tight_runs[group_start[j] % 4]++;
                    end
                    if (tight && length >= 7) begin
                        window_long_runs[group_start[j] % 4]++;
                    end
                end
            end
        end
        return worst;
    endfunction

    // group of prefix tokens and one vector token, literal when count is 0
    function automatic int window_group(int carry, int prefix, int count);
        int ahead;
        put_loop_tokens(prefix);
        if (count == 0) begin
            put_literal(random_vector());
            ahead = carry + prefix + 9 - 4;
        end else begin
            put_repeat(count);
            ahead = carry + prefix + 1 - 4 * count;
        end
        return ahead > 0 ? ahead : 0;
    endfunction

    // prefix that is either the largest the rule allows or a short random one
    function automatic int window_prefix(int room, int largest);
        if (room < 0) begin
            return -1;
        end
        if (room <= largest && $urandom_range(1) == 0) begin
            return room;
        end
        if ($urandom_range(3) == 0) begin
            return $urandom_range(room < largest ? room : largest);
        end
        return $urandom_range(room < 2 ? room : 2);
    endfunction

    // Random groups that meet the rule, many of them exactly at it. carry is
    // the most that a run ending at the last group holds beyond 4 units per
    // vector, its last group's vectors included, so the next group may hold
    // 45 less carry.
    function automatic void build_window(int limit_units);
        int carry;
        int budget;
        int prefix;

        stream_clear();
        carry = window_group(0, $urandom_range(11), 0);
        while (units.size() < limit_units) begin
            budget = WINDOW_AHEAD - carry;
            case ($urandom_range(19))
                // A run of k literals ends carry + 5k + 4 units ahead plus its
                // prefix tokens, which are shared out to end exactly at 45.
                0, 1, 2: begin
                    int lengths[$];
                    int length;
                    int spare;
                    for (int k = 3; k <= 8; k++) begin
                        spare = 41 - 5 * k - carry;
                        if (spare >= 0 && spare <= 11 * k) begin
                            lengths.push_back(k);
                        end
                    end
                    if (lengths.size() > 0) begin
                        length = lengths[$urandom_range(lengths.size() - 1)];
                        spare = 41 - 5 * length - carry;
                        for (int k = 0; k < length; k++) begin
                            int rest;
                            rest = 11 * (length - k - 1);
                            prefix = $urandom_range(spare > rest ? spare - rest : 0, spare < 11 ? spare : 11);
                            spare -= prefix;
                            carry = window_group(carry, prefix, 0);
                        end
                    end
                end

                // literal
                3, 4, 5, 6, 7, 8, 9, 10: begin
                    prefix = window_prefix(budget - 9, 11);
                    if (prefix >= 0) begin
                        carry = window_group(carry, prefix, 0);
                    end
                end

                // repeats of 1, a few and many vectors
                11, 12, 13, 14: begin
                    carry = window_group(carry, window_prefix(budget - 1, 19), 1);
                end
                15, 16, 17: begin
                    carry = window_group(carry, window_prefix(budget - 1, 19), $urandom_range(2, 9));
                end
                default: begin
                    carry = window_group(carry, window_prefix(budget - 1, 19), $urandom_range(10, 60));
                end
            endcase
        end

        budget = WINDOW_AHEAD - carry;
        put_loop_tokens($urandom_range(budget - 1 < 3 ? budget - 1 : 3));
        put_halt();
        pack_words();
    endfunction

    // LITERAL, REPEAT 40, REPEAT 1 ones times, a run of literals, two short
    // tails and HALT. Pads ahead of the REPEAT 40 place the run's first group
    // at the offset, and extra pads open that group.
    function automatic void build_literal_run(int ones, int offset, int literals, int extra);
        stream_clear();
        put_literal(random_vector());
        repeat ((offset - 10 - ones + 40) % 4) put_pad();
        put_repeat(40);
        repeat (ones) put_repeat(1);
        repeat (extra) put_pad();
        repeat (literals) put_literal(random_vector());
        put_repeat(20);
        put_literal(random_vector());
        put_literal(random_vector());
        put_repeat(20);
        put_halt();
        pack_words();
    endfunction

    // rule verdict on the stream built last
    function automatic void window_judge(string name, bit breaks, bit count_runs);
        window_run_t worst;
        worst = window_check(count_runs);
        if (breaks && worst.excess <= 0) begin
            fail($sformatf("%s: rule checker accepts it, worst excess %0d", name, worst.excess));
        end else if (breaks) begin
            $display("rule checker rejects %s: groups %0d to %0d hold %0d units for %0d vectors, %0d over",
                     name, worst.first, worst.last, worst.run_units, worst.run_vectors, worst.excess);
        end else if (worst.excess > 0) begin
            fail($sformatf("%s: groups %0d to %0d hold %0d units for %0d vectors, %0d over the rule",
                           name, worst.first, worst.last, worst.run_units, worst.run_vectors, worst.excess));
        end
        window_tight_groups += worst.tight;
    endfunction

    // whole stream in the FIFO before the engine takes, then a vector every cycle
    task automatic run_window(string name, bit breaks);
        window_judge(name, breaks, !breaks);
        if (words.size() > 256) begin
            fail($sformatf("%s: %0d words do not fit the FIFO", name, words.size()));
        end

        write_hold = 1'b0;
        take_percent = 100;
        write_percent = 100;
        while (words.size() > 0) begin
            @(posedge clk);
        end
        repeat (4) @(posedge clk);
        write_hold = 1'b1;

        window_trace = 1'b1;
        window_gap_prints = 0;
        run_stream(name, 20000);
        window_trace = 1'b0;
        if (overflows != 0) begin
            fail($sformatf("%s: %0d overflow pulses", name, overflows));
        end
        if (gaps != 0) begin
            fail($sformatf("%s: %0d cycles without a vector", name, gaps));
        end
        pulse_flush();
    endtask

    // Streams past the rule from a full window at offset 3, where the rule
    // is exact, so each must starve the engine for a cycle.
    localparam int WINDOW_BREAKS = 3;

    function automatic string build_window_break(int index);
        case (index)
            0: begin
                build_literal_run(2, 3, 9, 0);
                return "window break, nine at 3";
            end
            1: begin
                build_literal_run(2, 3, 8, 2);
                return "window break, eight+2 pads at 3";
            end
            default: begin
                build_literal_run(3, 0, 9, 0);
                return "window break, REPEAT 1 at 3, nine";
            end
        endcase
    endfunction

    task automatic finish_run();
        if (failures == 0) begin
            $display("PASS");
        end else begin
            $display("FAILED %0d checks", failures);
        end
        $finish;
    endtask

    int run_length;

    initial begin
        clear_counters();
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);

        // streams past the window rule, alone
        if (window_break) begin
            for (int index = 0; index < WINDOW_BREAKS; index++) begin
                run_window(build_window_break(index), 1'b1);
            end
            finish_run();
        end

        // random streams, every take and random take stalls
        for (int seed = 0; seed < 4; seed++) begin
            build_random(300);
            take_percent = 100;
            write_percent = 100;
            run_stream($sformatf("random %0d, take always", seed), 20000);
            pulse_flush();
            build_random(300);
            take_percent = 55;
            write_percent = 70;
            run_stream($sformatf("random %0d, take stalls", seed), 40000);
            pulse_flush();
        end

        // runs of 2 to 8 literals after long repeats, twice over all offsets
        stream_clear();
        put_literal(random_vector());
        put_repeat(100);
        for (int pass = 0; pass < 4; pass++) begin
            for (run_length = 2; run_length <= 8; run_length++) begin
                for (int i = 0; i < run_length; i++) begin
                    put_literal(random_vector());
                end
                put_repeat(40);
                if (pass == 1) begin
                    put_pad();
                end
                if (pass >= 2) begin
                    put_begin();
                    put_end();
                end
            end
        end
        put_halt();
        pack_words();
        take_percent = 100;
        write_percent = 100;
        run_stream("literal runs 2-8", 5000);
        if (gaps != 0) begin
            fail($sformatf("literal runs: %0d cycles without issue_valid", gaps));
        end
        pulse_flush();

        // random streams at the window rule
        window_tight_groups = 0;
        for (int stream = 0; stream < WINDOW_STREAMS; stream++) begin
            int tight_before;
            tight_before = window_tight_groups;
            build_window(840);
            run_window($sformatf("window rule %0d", stream), 1'b0);
            if (window_tight_groups == tight_before) begin
                fail($sformatf("window rule %0d: no run of groups reaches the limit", stream));
            end
        end
        $display("window rule: %0d streams, %0d groups end a run at the limit", WINDOW_STREAMS, window_tight_groups);
        for (int offset = 0; offset < 4; offset++) begin
            $display("window rule offset %0d: %0d literal runs at the limit, %0d of 7 or more literals",
                     offset, window_tight_runs[offset], window_long_runs[offset]);
            if (window_tight_runs[offset] == 0 || window_long_runs[offset] == 0) begin
                fail($sformatf("window rule: no literal run at the limit from offset %0d", offset));
            end
        end

        // eight literals after REPEAT 40 and zero to three REPEAT 1, at every offset
        for (int ones = 0; ones < 4; ones++) begin
            for (int offset = 0; offset < 4; offset++) begin
                for (int extra = 0; extra < 2; extra++) begin
                    build_literal_run(ones, offset, 8, extra);
                    run_window($sformatf("eight, %0d REPEAT 1, at %0d%s", ones, offset, extra ? "+pad" : ""), 1'b0);
                end
            end
        end

        // the rule checker on streams past the rule
        for (int index = 0; index < WINDOW_BREAKS; index++) begin
            window_judge(build_window_break(index), 1'b1, 1'b0);
            stream_clear();
        end

        // overflow: no reads, no pause
        build_random(400);
        write_hold = 1'b0;
        while (written_words < 300 && words.size() > 0) begin
            @(posedge clk);
        end
        words.delete();
        repeat (5) @(posedge clk);
        write_hold = 1'b1;
        if (overflows == 0 || overflows != written_words - (int'(level) + popped_words)) begin
            fail($sformatf("overflow pulses %0d, writes %0d, level %0d, popped %0d",
                           overflows, written_words, level, popped_words));
        end
        if (level != 9'd269) begin
            fail($sformatf("level %0d at overflow, expected 269", level));
        end
        $display("%-28s pulses %0d, writes %0d, level %0d", "overflow", overflows, written_words, level);
        pulse_flush();

        // flush mid-stream, then a fresh stream
        for (int point = 0; point < 3; point++) begin
            build_random(300);
            take_percent = 80;
            taking = 1'b1;
            repeat (150 + 97 * point) @(posedge clk);
            pulse_flush();
            build_random(100);
            take_percent = 100;
            run_stream($sformatf("after flush %0d", point), 20000);
            pulse_flush();
        end

        // decoder causes
        error_case("invalid opcode 6", 1, 0);
        error_case("invalid opcode 15", 1, 1);
        error_case("repeat before literal", 2, 2);
        error_case("repeat of 0", 2, 3);
        error_case("loop-begin skips", 3, 4);
        error_case("loop-begin reordered", 3, 5);
        error_case("literal beyond 20 units", 4, 6);
        error_case("no vector token", 4, 7);
        error_case("loop-begin after 255", 3, 8);

        // units after HALT are never parsed
        stream_clear();
        put_literal(random_vector());
        put_repeat(5);
        put_halt();
        repeat (30) put_raw(16'h6000);
        pack_words();
        run_stream("halt then invalid units", 2000);
        pulse_flush();

        finish_run();
    end

endmodule
