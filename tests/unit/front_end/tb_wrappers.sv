// Clock mux, clock gate, reset synchronizer and pvd_sync against the kit cell models
`timescale 1ns / 1ps

module tb_wrappers;

    int error_count;

    task automatic check(input logic condition, input string message);
        if (!condition) begin
            $display("ERROR %0t: %s", $time, message);
            error_count++;
        end
    endtask

    logic clk;
    logic clk_test;

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    initial begin
        clk_test = 1'b0;
        forever #3.5 clk_test = ~clk_test;
    end

    // clock mux
    logic select;
    logic mux_out;

    pvd_clock_mux u_mux (
        .clk_func (clk),
        .clk_test (clk_test),
        .select   (select),
        .clk_out  (mux_out)
    );

    // clock gate
    logic enable;
    logic test_enable;
    logic gclk;
    int   gclk_edges;

    pvd_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gclk        (gclk)
    );

    always @(posedge gclk) gclk_edges++;

    // reset synchronizer and pvd_sync
    logic rst_n_in;
    logic test_mode;
    logic rst_n_out;
    logic [2:0] sync_d;
    logic [2:0] sync_q;

    pvd_reset_sync u_reset (
        .clk       (clk),
        .rst_n_in  (rst_n_in),
        .test_mode (test_mode),
        .rst_n_out (rst_n_out)
    );

    pvd_sync #(
        .WIDTH (3)
    ) u_sync (
        .clk   (clk),
        .rst_n (rst_n_out),
        .d     (sync_d),
        .q     (sync_q)
    );

    initial begin
        error_count = 0;
        gclk_edges  = 0;
        select      = 1'b0;
        enable      = 1'b0;
        test_enable = 1'b0;
        rst_n_in    = 1'b0;
        test_mode   = 1'b0;
        sync_d      = 3'b101;

        // mux follows the selected clock
        #12;
        for (int step = 0; step < 20; step++) begin
            #0.7;
            check(mux_out === clk, "mux: clk_func not passed");
        end
        select = 1'b1;
        for (int step = 0; step < 20; step++) begin
            #0.7;
            check(mux_out === clk_test, "mux: clk_test not passed");
        end

        // gate: no edges while disabled, every edge while enabled or in test
        @(negedge clk);
        gclk_edges = 0;
        repeat (4) @(negedge clk);
        check(gclk_edges == 0, $sformatf("gate: %0d edges while disabled", gclk_edges));
        enable = 1'b1;
        repeat (4) @(negedge clk);
        check(gclk_edges == 4, $sformatf("gate: %0d edges of 4 while enabled", gclk_edges));
        @(posedge clk);
        #1;
        enable = 1'b0;
        #2;
        check(gclk === 1'b1, "gate: enable not latched while the clock is high");
        @(negedge clk);
        gclk_edges = 0;
        test_enable = 1'b1;
        repeat (3) @(negedge clk);
        check(gclk_edges == 3, $sformatf("gate: %0d edges of 3 with test enable", gclk_edges));
        test_enable = 1'b0;

        // reset: held, released on the second edge, then asserted at once
        check(rst_n_out === 1'b0 && sync_q === 3'b000, "reset: not held");
        @(negedge clk);
        rst_n_in = 1'b1;
        @(posedge clk);
        #1;
        check(rst_n_out === 1'b0, "reset: released on the first edge");
        @(posedge clk);
        #1;
        check(rst_n_out === 1'b1, "reset: not released on the second edge");
        check(sync_q === 3'b000, "sync: not cleared");
        @(posedge clk);
        #1;
        check(sync_q === 3'b000, "sync: passed after one edge");
        @(posedge clk);
        #1;
        check(sync_q === 3'b101, "sync: not passed after two edges");
        #1;
        rst_n_in = 1'b0;
        #0.1;
        check(rst_n_out === 1'b0 && sync_q === 3'b000, "reset: not asserted asynchronously");

        // test mode bypass
        test_mode = 1'b1;
        #0.1;
        check(rst_n_out === 1'b0, "bypass: not low");
        rst_n_in = 1'b1;
        #0.1;
        check(rst_n_out === 1'b1, "bypass: does not follow the pin");

        if (error_count == 0) begin
            $display("PASS wrappers");
        end else begin
            $display("FAIL wrappers: %0d errors", error_count);
        end
        $finish;
    end

endmodule
