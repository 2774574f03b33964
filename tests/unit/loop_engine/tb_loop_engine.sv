// Loop engine unit testbench
`timescale 1ns/1ps

module tb_loop_engine;

    `include "loop_engine_dut.svh"

    // Token-level stand-in for the decoder's E2 register. Each entry is one
    // issued vector with the loop tokens of its group, and a REPEAT is
    // already expanded into one entry per vector.
    localparam int MaxItems = 2048;

    logic [127:0] item_vector [MaxItems];
    logic [3:0]   item_pushes [MaxItems];
    logic [3:0]   item_pops   [MaxItems];
    logic         item_halt   [MaxItems];
    int           item_count;
    int           item_head;

    assign issue_valid  = (item_head < item_count);
    assign issue_vector = issue_valid ? item_vector[item_head] : 128'd0;
    assign issue_pushes = issue_valid ? item_pushes[item_head] : 4'd0;
    assign issue_pops   = issue_valid ? item_pops[item_head] : 4'd0;
    assign issue_halt   = issue_valid ? item_halt[item_head] : 1'b0;

    always @(posedge clk) begin
        if (issue_take) begin
            if (!issue_valid) begin
                $display("FAIL take while E2 is empty");
                failures++;
            end
            item_head <= item_head + 1;
        end
    end

    // observation
    localparam int MaxVectors = 4096;

    logic [127:0] seen [MaxVectors];
    logic [127:0] expected [MaxVectors];
    int           seen_count;
    int           expected_count;
    int           failures = 0;

    always @(posedge clk) begin
        if (tracking) begin
            if (e4_valid) begin
                if (seen_count < MaxVectors) begin
                    seen[seen_count] = e4_vector;
                end
                seen_count++;
            end
            // stream pushes take the queue head, so the head must be back at
            // the stream's next loop-begin whenever a vector is streamed
            if (issue_take && (dut.queue_head_q != dut.stream_next_q)) begin
                $display("FAIL queue head %0d, stream expects %0d", dut.queue_head_q, dut.stream_next_q);
                failures++;
            end
        end
    end

    // pattern building
    function automatic logic [127:0] vec(input int id);
        vec = {32'(id), 32'h5A5A_0000 ^ 32'(id), ~32'(id), 32'(id) * 32'h0100_0193};
    endfunction

    logic [31:0] table_word [256];
    int          table_used;

    task automatic clear_pattern();
        item_count     = 0;
        item_head      = 0;
        expected_count = 0;
        table_used     = 0;
        for (int n = 0; n < 256; n++) begin
            table_word[n] = 32'd0;
        end
    endtask

    task automatic desc(input int number, input int start, input int length, input int count);
        table_word[number] = {2'b00, 12'(count - 1), 9'(length - 1), 9'(start)};
        if (number + 1 > table_used) begin
            table_used = number + 1;
        end
    endtask

    task automatic lit(input int id, input int pushes = 0, input int pops = 0);
        item_vector[item_count] = vec(id);
        item_pushes[item_count] = 4'(pushes);
        item_pops[item_count]   = 4'(pops);
        item_halt[item_count]   = 1'b0;
        item_count++;
    endtask

    task automatic rep(input int id, input int times, input int pushes = 0, input int pops = 0);
        for (int r = 0; r < times; r++) begin
            lit(id, (r == 0) ? pushes : 0, (r == 0) ? pops : 0);
        end
    endtask

    task automatic halt(input int pops = 0);
        item_vector[item_count] = 128'd0;
        item_pushes[item_count] = 4'd0;
        item_pops[item_count]   = 4'(pops);
        item_halt[item_count]   = 1'b1;
        item_count++;
    endtask

    task automatic ex(input int id, input int times = 1);
        for (int r = 0; r < times; r++) begin
            expected[expected_count] = vec(id);
            expected_count++;
        end
    endtask

    // running one pattern
    task automatic load_table();
        for (int n = 0; n < table_used; n++) begin
            @(negedge clk);
            desc_cs    = 1'b1;
            desc_we    = 1'b1;
            desc_addr  = 8'(n);
            desc_wdata = table_word[n];
        end
        @(negedge clk);
        desc_cs = 1'b0;
        desc_we = 1'b0;
    endtask

    task automatic run_pattern(input string name, input int want_cause, input logic want_underrun = 1'b0);
        int wait_cycles;
        int failures_before;

        failures_before = failures;
        load_table();
        @(negedge clk);
        flush = 1'b1;
        @(negedge clk);
        flush = 1'b0;

        wait_cycles = 0;
        while (!primed && wait_cycles < 50) begin
            @(negedge clk);
            wait_cycles++;
        end
        if (!primed) begin
            $display("FAIL %s: never primed", name);
            failures++;
            return;
        end

        seen_count     = 0;
        holes          = 0;
        done_count     = 0;
        underrun_count = 0;
        error_count    = 0;
        error_cause    = 4'd0;
        e3_started     = 1'b0;
        e3_ended       = 1'b0;
        tracking       = 1'b1;
        run            = 1'b1;
        @(posedge clk);
        #1;
        if (!e3_valid) begin
            $display("FAIL %s: first vector not in E3 one edge after run", name);
            failures++;
        end

        wait_cycles = 0;
        while (!(done || underrun || error) && wait_cycles < 3000) begin
            @(negedge clk);
            wait_cycles++;
        end
        @(negedge clk);
        run = 1'b0;
        repeat (4) @(negedge clk);
        tracking = 1'b0;

        if (want_cause != 0) begin
            if (error_count != 1 || error_cause != 4'(want_cause)) begin
                $display("FAIL %s: %0d errors, cause %0d, expected cause %0d", name, error_count, error_cause, want_cause);
                failures++;
            end
            if (done_count != 0) begin
                $display("FAIL %s: done after an error", name);
                failures++;
            end
        end else if (want_underrun) begin
            if (underrun_count != 1 || error_count != 0 || done_count != 0) begin
                $display("FAIL %s: underrun %0d, error %0d, done %0d", name, underrun_count, error_count, done_count);
                failures++;
            end
        end else begin
            if (error_count != 0 || underrun_count != 0 || done_count != 1) begin
                $display("FAIL %s: error %0d (cause %0d), underrun %0d, done %0d", name, error_count, error_cause, underrun_count, done_count);
                failures++;
            end
            if (holes != 0) begin
                $display("FAIL %s: %0d holes in e3_valid", name, holes);
                failures++;
            end
            if (item_head != item_count - 1) begin
                $display("FAIL %s: %0d of %0d stream entries taken before HALT", name, item_head, item_count - 1);
                failures++;
            end
        end

        if (want_cause == 0) begin
            if (seen_count != expected_count) begin
                $display("FAIL %s: %0d vectors, expected %0d", name, seen_count, expected_count);
                failures++;
            end
            for (int v = 0; v < expected_count && v < seen_count; v++) begin
                if (seen[v] !== expected[v]) begin
                    $display("FAIL %s: vector %0d is %h, expected %h", name, v, seen[v], expected[v]);
                    failures++;
                    break;
                end
            end
        end

        if (failures == failures_before) begin
            $display("ok   %-22s %0d vectors%s", name, seen_count, (want_cause != 0) ? $sformatf(", cause %0d", error_cause) : "");
        end
    endtask

    // patterns
    initial begin
        logic corrupt;

        corrupt = $test$plusargs("corrupt");
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // descriptor read back through port 0
        clear_pattern();
        desc(3, 17, 5, 9);
        load_table();
        @(negedge clk);
        desc_cs   = 1'b1;
        desc_addr = 8'd3;
        @(negedge clk);
        desc_cs = 1'b0;
        @(posedge clk);
        if (desc_rdata !== table_word[3]) begin
            $display("FAIL descriptor read back %h, expected %h", desc_rdata, table_word[3]);
            failures++;
        end

        // A x2 { a, B x3 { b, c } }, B ends on A's last line
        clear_pattern();
        desc(0, 0, 3, 2);
        desc(1, 1, 2, 3);
        lit(1, 1);
        lit(2, 1);
        lit(3);
        halt(2);
        for (int a = 0; a < 2; a++) begin
            ex(1);
            for (int b = 0; b < 3; b++) begin
                ex(2);
                ex(3);
            end
        end
        if (corrupt) begin
            expected[9] = vec(99);
        end
        run_pattern("shared end", 0);

        // A x2 { B x3 { X } }, shared first line
        clear_pattern();
        desc(0, 0, 1, 2);
        desc(1, 0, 1, 3);
        lit(10, 2);
        halt(2);
        ex(10, 6);
        run_pattern("shared start", 0);

        // siblings back to back, at the top and inside a loop
        clear_pattern();
        desc(0, 10, 2, 2);
        desc(1, 20, 1, 3);
        desc(2, 0, 3, 2);
        desc(3, 0, 1, 2);
        desc(4, 1, 2, 3);
        lit(1, 1);
        lit(2);
        lit(3, 1, 1);
        lit(4, 2, 1);
        lit(5, 1, 1);
        lit(6);
        halt(2);
        ex(1);
        ex(2);
        ex(1);
        ex(2);
        ex(3, 3);
        for (int o = 0; o < 2; o++) begin
            ex(4, 2);
            for (int q = 0; q < 3; q++) begin
                ex(5);
                ex(6);
            end
        end
        run_pattern("siblings", 0);

        // eight levels on one line
        clear_pattern();
        for (int n = 0; n < 8; n++) begin
            desc(n, 5, 1, 2);
        end
        lit(1);
        lit(2, 8);
        lit(3, 0, 8);
        halt();
        ex(1);
        ex(2, 256);
        ex(3);
        run_pattern("eight on one line", 0);

        // body lengths 512 and 1
        clear_pattern();
        desc(0, 0, 512, 2);
        desc(1, 300, 1, 3);
        lit(1000, 1);
        for (int v = 1; v < 512; v++) begin
            lit(1000 + v);
        end
        lit(7, 1, 1);
        halt(1);
        for (int p = 0; p < 2; p++) begin
            for (int v = 0; v < 512; v++) begin
                ex(1000 + v);
            end
        end
        ex(7, 3);
        run_pattern("lengths 512 and 1", 0);

        // counts 1 and 2
        clear_pattern();
        desc(0, 0, 2, 1);
        desc(1, 2, 1, 2);
        desc(2, 3, 3, 2);
        desc(3, 3, 2, 1);
        lit(1, 1);
        lit(2);
        lit(3, 1, 1);
        lit(4, 2, 1);
        lit(5);
        lit(6, 0, 1);
        halt(1);
        ex(1);
        ex(2);
        ex(3, 2);
        for (int c = 0; c < 2; c++) begin
            ex(4);
            ex(5);
            ex(6);
        end
        run_pattern("counts 1 and 2", 0);

        // a stale table entry after the last loop starts inside the body
        clear_pattern();
        desc(0, 0, 4, 2);
        desc(1, 2, 1, 3);
        desc(2, 3, 1, 4);
        lit(1, 1);
        lit(2);
        lit(3);
        lit(4);
        halt(1);
        for (int p = 0; p < 2; p++) begin
            ex(1);
            ex(2);
            ex(3);
            ex(4);
        end
        run_pattern("stale descriptor", 0);

        // loop tokens on the vector after a repeat, repeats inside a body
        clear_pattern();
        desc(0, 0, 1, 2);
        desc(1, 0, 1, 3);
        desc(2, 40, 3, 2);
        lit(1);
        rep(1, 7);
        lit(2, 2);
        rep(3, 3, 1, 2);
        lit(4, 0, 1);
        halt();
        ex(1, 8);
        ex(2, 6);
        ex(3, 6);
        ex(4);
        run_pattern("after a repeat", 0);

        // nested loop-begins back to back, then a count-1 loop
        clear_pattern();
        desc(0, 0, 2, 2);
        desc(1, 0, 2, 2);
        desc(2, 0, 2, 2);
        desc(3, 50, 1, 1);
        lit(1, 3);
        lit(2);
        lit(3, 1, 3);
        lit(4, 0, 1);
        halt();
        for (int p = 0; p < 8; p++) begin
            ex(1);
            ex(2);
        end
        ex(3);
        ex(4);
        run_pattern("back to back begins", 0);

        // Queue refill across jumps. With a literal, the line 2 group would
        // not fit in 20 units, and a stream carries it as a REPEAT instead.
        clear_pattern();
        desc(0, 0, 3, 2);
        for (int n = 1; n < 8; n++) begin
            desc(n, 1, 1, 2);
        end
        for (int n = 8; n < 15; n++) begin
            desc(n, 2, 1, 2);
        end
        lit(1, 1);
        lit(2, 7);
        lit(3, 7, 7);
        halt(8);
        for (int p = 0; p < 2; p++) begin
            ex(1);
            ex(2, 128);
            ex(3, 128);
        end
        run_pattern("queue refill", 0);

        // rejected shapes
        clear_pattern();
        for (int n = 0; n < 9; n++) begin
            desc(n, n, 9 - n, 2);
            lit(n + 1, 1);
        end
        halt(9);
        run_pattern("ninth level", 5);

        clear_pattern();
        for (int n = 0; n < 7; n++) begin
            desc(n, 0, 1, 1);
        end
        desc(7, 1, 1, 1);
        desc(8, 1, 1, 1);
        lit(1, 7);
        lit(2, 2, 7);
        halt(2);
        run_pattern("queue outpaced", 6);

        // A descriptor can be pushed from the third cycle after its slot
        // was freed, so 4, 2 and 3 loop-begins on consecutive lines fail
        // and 4, 2 and 2 do not.
        for (int last = 3; last >= 2; last--) begin
            clear_pattern();
            for (int n = 0; n < 6 + last; n++) begin
                desc(n, (n < 4) ? 0 : (n < 6) ? 1 : 2, 1, 1);
            end
            lit(1, 4);
            lit(2, 2, 4);
            lit(3, last, 2);
            halt(last);
            ex(1);
            ex(2);
            ex(3);
            run_pattern((last == 3) ? "4, 2, 3 begins" : "4, 2, 2 begins", (last == 3) ? 6 : 0);
        end

        clear_pattern();
        desc(0, 500, 20, 2);
        lit(1, 1);
        lit(2);
        halt(1);
        run_pattern("end beyond 511", 7);

        clear_pattern();
        desc(0, 0, 3, 2);
        desc(1, 5, 1, 2);
        lit(1, 1);
        lit(2, 1);
        lit(3, 0, 1);
        halt(1);
        run_pattern("nested start", 8);

        clear_pattern();
        desc(0, 0, 2, 2);
        lit(1, 1);
        lit(2, 0, 1);
        halt();
        run_pattern("loop-end count", 9);

        clear_pattern();
        desc(0, 0, 2, 2);
        lit(1, 1);
        halt();
        run_pattern("halt inside a loop", 10);

        clear_pattern();
        desc(0, 0, 2, 2);
        lit(1, 1);
        lit(2);
        ex(1);
        ex(2);
        ex(1);
        ex(2);
        run_pattern("underrun", 0, 1'b1);

        if (failures == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d checks", failures);
        end
        $finish;
    end

endmodule
