// Scan shift flush of the stitched pvd netlist on the kit cell models
`timescale 1ns / 1ps

module tb_scan_flush;

    localparam int Chains    = 8;
    localparam int MaxCycles = 65536;
    localparam int Period    = 50;
    localparam int MaxReport = 10;

    // stimulus, per shift edge and chain
    logic [Chains-1:0] stimulus [1:MaxCycles];
    int                chain_length [Chains];
    int                walk_cycles;
    int                cycles;
    int                seed;

    int error_count;
    int checked [Chains];
    int chain_errors [Chains];

    // ports
    logic         core_clk;
    logic         core_rst_n;
    logic         pclk;
    logic         presetn;
    logic [3:0]   lane_clk;
    logic [3:0]   lane_rst_n;
    logic         test_mode;
    logic         scan_en;
    logic [7:0]   scan_in;
    wire  [7:0]   scan_out;
    wire  [255:0] pin_out;
    wire  [31:0]  prdata;
    wire          vec_strobe;
    wire          stream_hold;
    wire          pready;
    wire          pslverr;

    pvd dut (
        .lane_clk0   (lane_clk[0]),
        .lane_clk1   (lane_clk[1]),
        .lane_clk2   (lane_clk[2]),
        .lane_clk3   (lane_clk[3]),
        .lane_data0  (16'd0),
        .lane_data1  (16'd0),
        .lane_data2  (16'd0),
        .lane_data3  (16'd0),
        .lane_mark0  (1'b0),
        .lane_mark1  (1'b0),
        .lane_mark2  (1'b0),
        .lane_mark3  (1'b0),
        .lane_rst_n0 (lane_rst_n[0]),
        .lane_rst_n1 (lane_rst_n[1]),
        .lane_rst_n2 (lane_rst_n[2]),
        .lane_rst_n3 (lane_rst_n[3]),
        .stream_hold (stream_hold),
        .pin_out     (pin_out),
        .vec_strobe  (vec_strobe),
        .pclk        (pclk),
        .presetn     (presetn),
        .psel        (1'b0),
        .penable     (1'b0),
        .pwrite      (1'b0),
        .paddr       (12'd0),
        .pwdata      (32'd0),
        .prdata      (prdata),
        .pready      (pready),
        .pslverr     (pslverr),
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .sync_strobe (1'b0),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // settings
    initial begin
        string lengths_file;
        int    margin;
        int    longest;
        logic [31:0] lengths [Chains];

        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("FAIL scan flush: no +lengths file");
            $finish;
        end
        for (int chain = 0; chain < Chains; chain++) begin
            lengths[chain] = 'x;
        end
        $readmemh(lengths_file, lengths);
        if (!$value$plusargs("margin=%d", margin)) begin
            margin = 32;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end

        longest = 0;
        for (int chain = 0; chain < Chains; chain++) begin
            if ($isunknown(lengths[chain]) || lengths[chain] == 0) begin
                $display("FAIL scan flush: no length for chain %0d in %0s", chain, lengths_file);
                $finish;
            end
            chain_length[chain] = lengths[chain];
            if (chain_length[chain] > longest) begin
                longest = chain_length[chain];
            end
        end
        walk_cycles = longest + margin;
        cycles = 2 * walk_cycles;
        if (cycles > MaxCycles) begin
            $display("FAIL scan flush: %0d shift cycles exceed the bench's %0d", cycles, MaxCycles);
            $finish;
        end

        // 0011 walking pattern, offset by one bit per chain, then random bits
        for (int shift = 1; shift <= cycles; shift++) begin
            for (int chain = 0; chain < Chains; chain++) begin
                if (shift <= walk_cycles) begin
                    stimulus[shift][chain] = ((shift + chain) >> 1) & 1;
                end else begin
                    stimulus[shift][chain] = $random(seed) & 1;
                end
            end
        end
    end

    // shift
    // The tester drives scan_in before the rising edge and samples scan_out
    // 10 ns before the next one. The flop models switch 1 ns after the edge.
    initial begin
        core_clk   = 1'b0;
        pclk       = 1'b0;
        lane_clk   = 4'd0;
        test_mode  = 1'b1;
        scan_en    = 1'b1;
        scan_in    = 8'd0;
        core_rst_n = 1'b0;
        presetn    = 1'b0;
        lane_rst_n = 4'd0;
        error_count = 0;
        #(2 * Period);
        core_rst_n = 1'b1;
        presetn    = 1'b1;
        lane_rst_n = 4'hf;
        #(Period);

        for (int shift = 1; shift <= cycles; shift++) begin
            scan_in = stimulus[shift];
            #20 core_clk = 1'b1;
            #20 check(shift);
            #5 core_clk = 1'b0;
            #5;
        end

        for (int chain = 0; chain < Chains; chain++) begin
            $display("- chain %0d: length %0d, %0d bits checked, %0d errors",
                     chain, chain_length[chain], checked[chain], chain_errors[chain]);
        end
        if (error_count == 0) begin
            $display("PASS scan flush: %0d chains, %0d shift cycles", Chains, cycles);
        end else begin
            $display("FAIL scan flush: %0d errors", error_count);
        end
        $finish;
    end

    // After edge n the last flop of a chain of length L holds the bit shifted
    // in at edge n - L + 1.
    task automatic check(input int shift);
        for (int chain = 0; chain < Chains; chain++) begin
            int source;
            source = shift - chain_length[chain] + 1;
            if (source >= 1) begin
                checked[chain]++;
                if (scan_out[chain] !== stimulus[source][chain]) begin
                    error_count++;
                    chain_errors[chain]++;
                    if (error_count <= MaxReport) begin
                        $display("ERROR chain %0d shift %0d: scan_out %b, expected %b",
                                 chain, shift, scan_out[chain], stimulus[source][chain]);
                    end
                end
            end
        end
    endtask

endmodule
