// Loop engine testbench for random nests read from a file
`timescale 1ns/1ps

module tb_nests;

    `include "loop_engine_dut.svh"

    // The nest file holds, for each nest, the table length, the item count,
    // the table words and one word per issued stream vector
    // ({halt, 3'b0, pushes, pops, 20-bit vector id}). A table length of
    // all ones ends the file.
    localparam int FileWords = 1 << 20;
    localparam int MaxItems = 4096;
    localparam int MaxVectors = 8192;

    logic [31:0] nest_file [FileWords];

    function automatic logic [127:0] vec(input logic [19:0] id);
        vec = {~{12'd0, id}, {12'd0, id} * 32'h0100_0193, {12'd0, id} ^ 32'h5A5A_0000, {12'd0, id}};
    endfunction

    // decoder stand-in
    logic [31:0] item [MaxItems];
    int          item_count;
    int          item_head;

    assign issue_valid  = (item_head < item_count);
    assign issue_vector = issue_valid ? vec(item[item_head][19:0]) : 128'd0;
    assign issue_pushes = issue_valid ? item[item_head][27:24] : 4'd0;
    assign issue_pops   = issue_valid ? item[item_head][23:20] : 4'd0;
    assign issue_halt   = issue_valid ? item[item_head][31] : 1'b0;

    int take_empty;

    always @(posedge clk) begin
        if (issue_take) begin
            if (!issue_valid) begin
                take_empty++;
            end
            item_head <= item_head + 1;
        end
    end

    // observation
    logic [19:0] seen [MaxVectors];
    int          seen_count;
    int          garbled;

    always @(posedge clk) begin
        if (tracking) begin
            if (e4_valid) begin
                if (seen_count < MaxVectors) begin
                    seen[seen_count] = e4_vector[19:0];
                end
                if (e4_vector !== vec(e4_vector[19:0])) begin
                    garbled++;
                end
                seen_count++;
            end
        end
    end

    // one nest
    task automatic run_nest(input int index, input int position, input int table_length);
        int wait_cycles;
        int limit;
        logic primed_seen;

        for (int n = 0; n < 256; n++) begin
            @(negedge clk);
            desc_cs    = 1'b1;
            desc_we    = 1'b1;
            desc_addr  = 8'(n);
            desc_wdata = (n < table_length) ? nest_file[position + n] : 32'd0;
        end
        @(negedge clk);
        desc_cs = 1'b0;
        desc_we = 1'b0;
        @(negedge clk);
        flush = 1'b1;
        @(negedge clk);
        flush = 1'b0;

        wait_cycles = 0;
        while (!primed && wait_cycles < 50) begin
            @(negedge clk);
            wait_cycles++;
        end
        primed_seen = primed;

        seen_count     = 0;
        garbled        = 0;
        holes          = 0;
        done_count     = 0;
        underrun_count = 0;
        error_count    = 0;
        error_cause    = 4'd0;
        take_empty     = 0;
        e3_started     = 1'b0;
        e3_ended       = 1'b0;
        tracking       = 1'b1;
        run            = primed_seen;

        limit = 4 * MaxVectors;
        wait_cycles = 0;
        while (primed_seen && !(done || underrun || error) && wait_cycles < limit) begin
            @(negedge clk);
            wait_cycles++;
        end
        @(negedge clk);
        run = 1'b0;
        repeat (4) @(negedge clk);
        tracking = 1'b0;

        $write("NEST %0d primed %0d done %0d underrun %0d error %0d cause %0d taken %0d items %0d",
               index, primed_seen, done_count, underrun_count, error_count, error_cause,
               item_head, item_count);
        $write(" holes %0d garbled %0d empty_takes %0d timeout %0d vectors %0d\n",
               holes, garbled, take_empty, (wait_cycles >= limit), seen_count);
        for (int v = 0; v < seen_count && v < MaxVectors; v++) begin
            if (v % 32 == 0) begin
                $write("V");
            end
            $write(" %0d", seen[v]);
            if (v % 32 == 31 || v == seen_count - 1) begin
                $write("\n");
            end
        end
    endtask

    initial begin
        string path;
        int    position;
        int    index;
        int    table_length;

        if (!$value$plusargs("nests=%s", path)) begin
            $display("FAIL no +nests=FILE");
            $finish;
        end
        for (int w = 0; w < FileWords; w++) begin
            nest_file[w] = 32'hFFFF_FFFF;
        end
        $readmemh(path, nest_file);

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        position = 0;
        index    = 0;
        while (nest_file[position] != 32'hFFFF_FFFF) begin
            table_length = nest_file[position];
            item_count   = nest_file[position + 1];
            if (item_count > MaxItems || table_length > 256) begin
                $display("FAIL nest %0d: %0d items, table of %0d", index, item_count, table_length);
                $finish;
            end
            for (int i = 0; i < item_count; i++) begin
                item[i] = nest_file[position + 2 + table_length + i];
            end
            item_head = 0;
            run_nest(index, position + 2, table_length);
            position = position + 2 + table_length + item_count;
            index++;
        end
        $display("END %0d nests", index);
        $finish;
    end

endmodule
