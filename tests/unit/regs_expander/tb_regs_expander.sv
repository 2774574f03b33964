// Register bridge, run control, vector cache and format expander unit test
`timescale 1ns/1ps

module tb_regs_expander;

    // clocks and reset pins
    logic core_clk = 1'b0;
    logic pclk     = 1'b0;
    logic core_rst_pin = 1'b0;
    logic presetn_pin  = 1'b0;

    initial begin
        #(3.1);
        forever #(6.25) core_clk = !core_clk;
    end

    initial begin
        forever #(10.0) pclk = !pclk;
    end

    int  errors = 0;
    real reset_ns = 80.0;
    int checks = 0;
    int corrupt = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t: %s", $realtime, message);
        end
        if (corrupt != 0) begin
            $display("FAIL regs_expander (corrupted expectation %0d)", corrupt);
            $finish;
        end
    endtask

    // The message is formatted only on a failure, because the hot loops
    // would spend most of their time in it.
    `define CHECK(condition, message) \
        begin \
            checks++; \
            if (!(condition)) begin \
                fail($sformatf message); \
            end \
        end

    // resets
    logic core_rst_n;
    logic apb_rst_n;

    pvd_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_pin),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    pvd_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn_pin),
        .test_mode (1'b0),
        .rst_n_out (apb_rst_n)
    );

    // APB pins
    logic        psel    = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite  = 1'b0;
    logic [11:0] paddr   = 12'd0;
    logic [31:0] pwdata  = 32'd0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    // core side nets
    logic            arm;
    logic            abort;
    logic [8:0]      prefill;
    logic [8:0]      hold_level;
    logic [9:0]      error_clear;
    logic [4:0]      lanes_clear;
    logic [9:0]      status;
    logic [9:0]      error_bits;
    logic [4:0]      lane_flags;
    logic [3:0]      error_cause;
    logic            desc_cs;
    logic            desc_we;
    logic [7:0]      desc_addr;
    logic [31:0]     desc_wdata;
    logic [31:0]     desc_rdata;
    logic            wt_we;
    logic [6:0]      wt_addr;
    logic [31:0]     wt_wdata;
    logic [31:0]     wt_rdata;

    // unit inputs driven by the test
    logic [8:0]      fifo_level       = 9'd0;
    logic [3:0][6:0] eb_level         = '0;
    logic [3:0][6:0] eb_hwm           = '0;
    logic [3:0]      lane_locked      = 4'h0;
    logic [3:0]      eb_overflow      = 4'h0;
    logic [3:0]      eb_partner_reset = 4'h0;
    logic            deskew_started   = 1'b0;
    logic            deskew_hunting   = 1'b0;
    logic            deskew_parked    = 1'b0;
    logic            marker_error     = 1'b0;
    logic            fifo_overflow    = 1'b0;
    logic            decoder_error    = 1'b0;
    logic [3:0]      decoder_cause    = 4'd0;
    logic            engine_primed    = 1'b0;
    logic            engine_underrun  = 1'b0;
    logic            engine_error     = 1'b0;
    logic [3:0]      engine_cause     = 4'd0;
    logic            sync_strobe      = 1'b0;

    logic            engine_done;
    logic            flush;
    logic            running;
    logic            safe;
    logic            deskew_stop;
    logic            stream_hold;
    logic            symbol_error;

    pvd_apb_regs u_regs (
        .pclk        (pclk),
        .prst_n      (apb_rst_n),
        .psel        (psel),
        .penable     (penable),
        .pwrite      (pwrite),
        .paddr       (paddr),
        .pwdata      (pwdata),
        .prdata      (prdata),
        .pready      (pready),
        .pslverr     (pslverr),
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .arm         (arm),
        .abort       (abort),
        .prefill     (prefill),
        .hold_level  (hold_level),
        .error_clear (error_clear),
        .lanes_clear (lanes_clear),
        .status      (status),
        .error_bits  (error_bits),
        .error_cause (error_cause),
        .lane_flags  (lane_flags),
        .fifo_level  (fifo_level),
        .eb_hwm      (eb_hwm),
        .desc_cs     (desc_cs),
        .desc_we     (desc_we),
        .desc_addr   (desc_addr),
        .desc_wdata  (desc_wdata),
        .desc_rdata  (desc_rdata),
        .wt_we       (wt_we),
        .wt_addr     (wt_addr),
        .wt_wdata    (wt_wdata),
        .wt_rdata    (wt_rdata)
    );

    // descriptor SRAM port 0: data one cycle after the read, noise otherwise
    logic [31:0] desc_memory [256];

    always @(posedge core_clk) begin
        if (desc_cs && desc_we) begin
            desc_memory[desc_addr] <= desc_wdata;
        end
        if (desc_cs && !desc_we) begin
            desc_rdata <= desc_memory[desc_addr];
        end else begin
            desc_rdata <= $urandom;
        end
    end

    pvd_run_control u_run (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .sync_strobe      (sync_strobe),
        .arm              (arm),
        .abort            (abort),
        .prefill          (prefill),
        .hold_level       (hold_level),
        .error_clear      (error_clear),
        .lanes_clear      (lanes_clear),
        .fifo_level       (fifo_level),
        .eb_level         (eb_level),
        .lane_locked      (lane_locked),
        .eb_overflow      (eb_overflow),
        .eb_partner_reset (eb_partner_reset),
        .deskew_started   (deskew_started),
        .deskew_hunting   (deskew_hunting),
        .deskew_parked    (deskew_parked),
        .marker_error     (marker_error),
        .fifo_overflow    (fifo_overflow),
        .decoder_error    (decoder_error),
        .decoder_cause    (decoder_cause),
        .engine_primed    (engine_primed),
        .engine_done      (engine_done),
        .engine_underrun  (engine_underrun),
        .engine_error     (engine_error),
        .engine_cause     (engine_cause),
        .symbol_error     (symbol_error),
        .flush            (flush),
        .running          (running),
        .safe             (safe),
        .deskew_stop      (deskew_stop),
        .stream_hold      (stream_hold),
        .status           (status),
        .error_bits       (error_bits),
        .error_cause      (error_cause),
        .lane_flags       (lane_flags)
    );

    // loop engine stand-in: plays a list of streamed and replayed lines
    localparam int MaxOps = 64;

    logic         op_replay [MaxOps];
    logic         op_write  [MaxOps];
    logic [8:0]   op_line   [MaxOps];
    logic [127:0] op_vector [MaxOps];
    int           op_count = 0;
    int           op_index = 0;

    logic         cache_cs;
    logic         cache_we;
    logic [8:0]   cache_addr;
    logic [127:0] cache_wdata;
    logic         e3_valid  = 1'b0;
    logic         e3_replay = 1'b0;
    logic [127:0] e3_vector = '0;
    logic         done_q    = 1'b0;
    logic         issuing;

    assign issuing     = running && (op_index < op_count);
    assign engine_done = done_q;

    always_comb begin
        cache_cs    = 1'b0;
        cache_we    = 1'b0;
        cache_addr  = 9'd0;
        cache_wdata = '0;
        if (issuing) begin
            cache_cs    = op_replay[op_index] || op_write[op_index];
            cache_we    = !op_replay[op_index];
            cache_addr  = op_line[op_index];
            cache_wdata = op_vector[op_index];
        end
    end

    always @(posedge core_clk) begin
        e3_valid  <= issuing;
        e3_replay <= issuing && op_replay[op_index];
        e3_vector <= (issuing && !op_replay[op_index]) ? op_vector[op_index] : {4{$urandom}};
        done_q    <= issuing && (op_index == op_count - 1);
        if (issuing) begin
            op_index <= op_index + 1;
        end
    end

    logic         e4_valid;
    logic [127:0] e4_vector;
    logic [255:0] pin_out;
    logic         vec_strobe;

    pvd_vector_cache u_cache (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .cache_cs    (cache_cs),
        .cache_we    (cache_we),
        .cache_addr  (cache_addr),
        .cache_wdata (cache_wdata),
        .e3_valid    (e3_valid),
        .e3_replay   (e3_replay),
        .e3_vector   (e3_vector),
        .e4_valid    (e4_valid),
        .e4_vector   (e4_vector)
    );

    // The direct expander test drives the system expander (WT_DEPTH 8)
    // through this mux, and two more expanders at depths 12 and 16.
    localparam int Depths [3] = '{8, 12, 16};

    bit           direct   = 1'b0;
    logic         x_valid  = 1'b0;
    logic [127:0] x_vector = '0;
    logic         x_safe   = 1'b1;
    logic         x_we     = 1'b0;
    logic [6:0]   x_addr   = 7'd0;
    logic [31:0]  x_wdata  = 32'd0;
    logic [31:0]  x_rdata  [3];
    logic [255:0] x_pins   [3];
    logic         x_strobe [3];
    logic         x_symbol [3];

    pvd_format_expander #(
        .WT_DEPTH (8)
    ) u_expander (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .test_mode    (1'b0),
        .e4_valid     (direct ? x_valid : e4_valid),
        .e4_vector    (direct ? x_vector : e4_vector),
        .safe         (direct ? x_safe : safe),
        .wt_we        (direct ? x_we : wt_we),
        .wt_addr      (direct ? x_addr : wt_addr),
        .wt_wdata     (direct ? x_wdata : wt_wdata),
        .wt_rdata     (wt_rdata),
        .pin_out      (pin_out),
        .vec_strobe   (vec_strobe),
        .symbol_error (symbol_error)
    );

    assign x_rdata[0]  = wt_rdata;
    assign x_pins[0]   = pin_out;
    assign x_strobe[0] = vec_strobe;
    assign x_symbol[0] = symbol_error;

    for (genvar index = 1; index < 3; index++) begin : g_depth
        pvd_format_expander #(
            .WT_DEPTH (Depths[index])
        ) u_expander (
            .clk          (core_clk),
            .rst_n        (core_rst_n),
            .test_mode    (1'b0),
            .e4_valid     (x_valid),
            .e4_vector    (x_vector),
            .safe         (x_safe),
            .wt_we        (x_we),
            .wt_addr      (x_addr),
            .wt_wdata     (x_wdata),
            .wt_rdata     (x_rdata[index]),
            .pin_out      (x_pins[index]),
            .vec_strobe   (x_strobe[index]),
            .symbol_error (x_symbol[index])
        );
    end

    // core-side write log
    int          log_table_writes = 0;
    logic [6:0]  log_table_addr [16];
    logic [31:0] log_table_data [16];
    int          log_desc_writes = 0;
    int          log_pulses      = 0;

    always @(posedge core_clk) begin
        if (wt_we) begin
            if (log_table_writes < 16) begin
                log_table_addr[log_table_writes] <= wt_addr;
                log_table_data[log_table_writes] <= wt_wdata;
            end
            log_table_writes <= log_table_writes + 1;
        end
        if (desc_cs && desc_we) begin
            log_desc_writes <= log_desc_writes + 1;
        end
        if (arm || abort || (error_clear != 10'd0) || (lanes_clear != 5'd0)) begin
            log_pulses <= log_pulses + 1;
        end
    end

    // flush and deskew stop pulses
    int flush_count = 0;
    int stop_count  = 0;

    always @(posedge core_clk) begin
        if (flush) begin
            flush_count <= flush_count + 1;
        end
        if (deskew_stop) begin
            stop_count <= stop_count + 1;
        end
    end

    // APB master. One process drives the bus and the access tasks hand it
    // their requests, which keeps the bus sequence in one place.
    int          last_wait;
    int          bus_requests = 0;
    int          bus_served   = 0;
    bit          bus_write;
    logic [11:0] bus_addr;
    logic [31:0] bus_wdata;
    logic [31:0] bus_rdata;
    bit          bus_error;

    initial begin
        int waited;
        forever begin
            wait (bus_served < bus_requests);
            @(negedge pclk);
            psel    = 1'b1;
            penable = 1'b0;
            pwrite  = bus_write;
            paddr   = bus_addr;
            pwdata  = bus_wdata;
            @(negedge pclk);
            penable = 1'b1;
            waited  = 0;
            while (!pready && waited < 400) begin
                @(negedge pclk);
                waited++;
            end
            `CHECK(waited < 400, ("APB access to %h never completed", bus_addr));
            bus_rdata = prdata;
            bus_error = pslverr;
            last_wait = waited;
            @(negedge pclk);
            psel    = 1'b0;
            penable = 1'b0;
            bus_served++;
        end
    end

    task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data,
                       output logic [31:0] rdata, output bit error);
        bus_write = write;
        bus_addr  = addr;
        bus_wdata = data;
        bus_requests++;
        wait (bus_served == bus_requests);
        rdata = bus_rdata;
        error = bus_error;
    endtask

    task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] rdata;
        bit          error;
        apb(1'b1, addr, data, rdata, error);
        `CHECK(!error, ("write %h ended with pslverr", addr));
    endtask

    task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
        bit error;
        apb(1'b0, addr, 32'd0, data, error);
        `CHECK(!error, ("read %h ended with pslverr", addr));
    endtask

    task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
        logic [31:0] data;
        apb_read(addr, data);
        `CHECK(data === expected, ("%s read %h, expected %h", name, data, expected));
    endtask

    // retries until the bridge is ready again
    task automatic apb_retry(input bit write, input logic [11:0] addr, input logic [31:0] data,
                             output logic [31:0] rdata);
        bit error;
        int tries;
        tries = 0;
        error = 1'b1;
        while (error && tries < 100) begin
            apb(write, addr, data, rdata, error);
            tries++;
        end
        `CHECK(!error, ("access to %h never became ready", addr));
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    // register map
    logic [11:0] unmapped_addr [7] = '{12'h02C, 12'h028, 12'h3FC, 12'h200, 12'hA00, 12'hC00, 12'hFFC};

    task automatic test_registers();
        logic [31:0] data;
        bit          error;

        apb_expect(12'h000, 32'h5056_4401, "ID");
        $display("wait states: register read %0d", last_wait);
        apb_expect(12'h003, 32'h5056_4401, "ID with low address bits");
        apb_write(12'h000, 32'hFFFF_FFFF);
        apb_expect(12'h000, 32'h5056_4401, "ID after write");
        apb_expect(12'h004, 32'd0, "CTRL");
        apb_expect(12'h010, 32'd64, "PREFILL reset");
        apb_expect(12'h014, 32'd160, "HOLD_LEVEL reset");
        apb_write(12'h010, 32'hFFFF_FE05);
        apb_write(12'h014, 32'h0000_01AA);
        apb_expect(12'h010, 32'h0000_0005, "PREFILL");
        apb_expect(12'h014, 32'h0000_01AA, "HOLD_LEVEL");
        `CHECK(prefill == 9'd5 && hold_level == 9'h1AA, ("settings at the run control"));

        fifo_level  = 9'h15A;
        eb_hwm      = {7'd64, 7'd7, 7'd63, 7'd1};
        lane_locked = 4'b1010;
        deskew_hunting = 1'b1;
        apb_expect(12'h018, 32'h0000_015A, "FIFO_LEVEL");
        apb_expect(12'h01C, {1'd0, 7'd64, 1'd0, 7'd7, 1'd0, 7'd63, 1'd0, 7'd1}, "EB_HWM");
        apb_expect(12'h008, 32'h0000_01A0, "STATUS lanes and hunting");
        deskew_hunting = 1'b0;
        deskew_parked  = 1'b1;
        apb_expect(12'h008, 32'h0000_02A0, "STATUS parked");
        apb_write(12'h008, 32'hFFFF_FFFF);
        apb_expect(12'h008, 32'h0000_02A0, "STATUS after write");
        deskew_parked = 1'b0;
        lane_locked   = 4'h0;
        fifo_level    = 9'd0;
        apb_expect(12'h00C, 32'd0, "ERROR after reset");
        apb_expect(12'h020, 32'd0, "CAUSE after reset");
        apb_expect(12'h024, 32'h0000_000F, "LANES after reset");

        // unmapped words answer pslverr, read zero and write nothing
        foreach (unmapped_addr[index]) begin
            int writes_before;
            int pulses_before;
            writes_before = log_table_writes + log_desc_writes;
            pulses_before = log_pulses;
            apb(1'b0, unmapped_addr[index], 32'd0, data, error);
            `CHECK(error && data == 32'd0 && last_wait == 0,
                   ("unmapped read %h: error %0d data %h wait %0d", unmapped_addr[index], error, data, last_wait));
            apb(1'b1, unmapped_addr[index], 32'hFFFF_FFFF, data, error);
            `CHECK(error && last_wait == 0, ("unmapped write %h: error %0d", unmapped_addr[index], error));
            core_cycles(8);
            `CHECK(log_table_writes + log_desc_writes == writes_before && log_pulses == pulses_before,
                   ("unmapped write %h reached the core", unmapped_addr[index]));
        end
        apb_expect(12'h010, 32'h0000_0005, "PREFILL after unmapped writes");
        apb_expect(12'h00C, 32'd0, "ERROR after unmapped writes");
        apb_expect(12'h008, 32'd0, "STATUS after unmapped writes");

        // locked lanes from here on, as every pattern needs
        lane_locked = 4'hF;
    endtask

    // descriptor table
    task automatic test_descriptors();
        logic [31:0] expected [256];
        foreach (expected[index]) begin
            expected[index] = $urandom;
            apb_write(12'h400 + 12'(4 * index), expected[index]);
        end
        $display("wait states: descriptor write %0d", last_wait);
        foreach (expected[index]) begin
            apb_expect(12'h400 + 12'(4 * index), expected[index], $sformatf("DESC[%0d]", index));
        end
        $display("wait states: descriptor read %0d", last_wait);
    endtask

    // waveform tables of the system expander (WT_DEPTH 8)
    logic [7:0] system_table [32][16];

    task automatic test_tables();
        logic [31:0] word_data;
        logic [31:0] expected;
        int          order [];
        for (int pin = 0; pin < 32; pin++) begin
            for (int word = 0; word < 4; word++) begin
                word_data = $urandom;
                apb_write(12'h800 + 12'(16 * pin + 4 * word), word_data);
                for (int lane = 0; lane < 4; lane++) begin
                    system_table[pin][4*word+lane] = word_data[8*lane +: 8];
                end
            end
        end
        if (corrupt == 1) begin
            system_table[5][3] = system_table[5][3] ^ 8'h10;
        end
        for (int pin = 0; pin < 32; pin++) begin
            for (int word = 0; word < 4; word++) begin
                for (int lane = 0; lane < 4; lane++) begin
                    expected[8*lane +: 8] = (4 * word + lane < 8) ? system_table[pin][4*word+lane] : 8'd0;
                end
                apb_expect(12'h800 + 12'(16 * pin + 4 * word), expected, $sformatf("WT pin %0d word %0d", pin, word));
            end
        end

        // every word again in a random order, so each read changes group
        // and slice against the one before it
        order = new[128];
        foreach (order[index]) begin
            order[index] = index;
        end
        order.shuffle();
        foreach (order[index]) begin
            for (int lane = 0; lane < 4; lane++) begin
                expected[8*lane +: 8] = (4 * (order[index] % 4) + lane < 8) ? system_table[order[index] / 4][4 * (order[index] % 4) + lane] : 8'd0;
            end
            apb_expect(12'h800 + 12'(4 * order[index]), expected, $sformatf("WT word %0d in random order", order[index]));
        end
    endtask

    // direct expander test at depths 8, 12 and 16
    logic [7:0] model_table [3][32][16];

    function automatic logic [7:0] pin_byte(input int index, input int pin, input logic [3:0] symbol);
        if (symbol >= Depths[index]) begin
            return 8'h08;
        end
        return model_table[index][pin][symbol];
    endfunction

    task automatic test_expander_direct();
        logic         valid5 = 1'b0;
        logic [127:0] vector5 = '0;
        logic [255:0] expected_pins [3];
        logic         expected_strobe;
        logic         expected_symbol [3];
        logic [31:0]  expected_word;
        int           symbol_hits [3];

        // load every word, then read every word back
        @(negedge core_clk);
        direct = 1'b1;
        for (int address = 0; address < 128; address++) begin
            x_we    = 1'b1;
            x_addr  = 7'(address);
            x_wdata = $urandom;
            for (int index = 0; index < 3; index++) begin
                for (int lane = 0; lane < 4; lane++) begin
                    if ((address % 4) * 4 + lane < Depths[index]) begin
                        model_table[index][address/4][(address%4)*4+lane] = x_wdata[8*lane +: 8];
                    end
                end
            end
            @(negedge core_clk);
        end
        x_we = 1'b0;
        @(negedge core_clk);
        // the read word comes from the group registers one edge later
        for (int address = 0; address < 128; address++) begin
            x_addr = 7'(address);
            @(negedge core_clk);
            for (int index = 0; index < 3; index++) begin
                for (int lane = 0; lane < 4; lane++) begin
                    int entry;
                    entry = (address % 4) * 4 + lane;
                    expected_word[8*lane +: 8] = (entry < Depths[index]) ? model_table[index][address/4][entry] : 8'd0;
                end
                `CHECK(x_rdata[index] === expected_word,
                       ("depth %0d table word %0d read %h expected %h", Depths[index], address, x_rdata[index], expected_word));
            end
        end
        if (corrupt == 2) begin
            model_table[2][7][9] = model_table[2][7][9] ^ 8'h01;
        end

        // random vectors, safe and table rewrites
        symbol_hits = '{0, 0, 0};
        for (int cycle = 0; cycle < 2000; cycle++) begin
            x_valid  = ($urandom % 10) < 8;
            x_safe   = ($urandom % 10) == 0;
            for (int pin = 0; pin < 32; pin++) begin
                x_vector[4*pin +: 4] = ($urandom % 4 == 0) ? 4'(8 + $urandom % 8) : 4'($urandom % 8);
            end
            x_we    = ($urandom % 20) == 0;
            x_addr  = 7'($urandom);
            x_wdata = $urandom;
            @(negedge core_clk);

            // the edge just passed: E6 from the old E5 and the old table
            expected_strobe = valid5 && !x_safe;
            for (int index = 0; index < 3; index++) begin
                expected_symbol[index] = 1'b0;
                for (int pin = 0; pin < 32; pin++) begin
                    if (x_safe || !valid5) begin
                        expected_pins[index][8*pin +: 8] = 8'h08;
                    end else begin
                        expected_pins[index][8*pin +: 8] = pin_byte(index, pin, vector5[4*pin +: 4]);
                        if (vector5[4*pin +: 4] >= Depths[index]) begin
                            expected_symbol[index] = 1'b1;
                        end
                    end
                end
                if (x_we) begin
                    for (int lane = 0; lane < 4; lane++) begin
                        if ((x_addr % 4) * 4 + lane < Depths[index]) begin
                            model_table[index][x_addr/4][(x_addr%4)*4+lane] = x_wdata[8*lane +: 8];
                        end
                    end
                end
            end
            valid5  = x_valid;
            vector5 = x_vector;

            for (int index = 0; index < 3; index++) begin
                `CHECK(x_pins[index] === expected_pins[index],
                       ("depth %0d cycle %0d pins %h expected %h", Depths[index], cycle, x_pins[index], expected_pins[index]));
                `CHECK(x_strobe[index] === expected_strobe,
                       ("depth %0d cycle %0d strobe %b", Depths[index], cycle, x_strobe[index]));
                `CHECK(x_symbol[index] === expected_symbol[index],
                       ("depth %0d cycle %0d symbol error %b", Depths[index], cycle, x_symbol[index]));
                if (expected_symbol[index]) begin
                    symbol_hits[index]++;
                end
            end
        end
        x_valid = 1'b0;
        x_we    = 1'b0;
        x_safe  = 1'b1;
        @(negedge core_clk);
        direct = 1'b0;
        apb_expect(12'h00C, 32'h0000_0100, "ERROR SYMBOL from the direct test");
        apb_write(12'h00C, 32'h0000_0100);

        // the direct test has overwritten the system tables
        for (int pin = 0; pin < 32; pin++) begin
            for (int entry = 0; entry < 8; entry++) begin
                system_table[pin][entry] = model_table[0][pin][entry];
            end
        end
        `CHECK(symbol_hits[0] > 50 && symbol_hits[1] > 50 && symbol_hits[2] == 0,
               ("symbol error counts %0d %0d %0d", symbol_hits[0], symbol_hits[1], symbol_hits[2]));
    endtask

    // pipeline through the cache and the system expander
    function automatic logic [255:0] expand(input logic [127:0] vector);
        logic [255:0] pins;
        for (int pin = 0; pin < 32; pin++) begin
            pins[8*pin +: 8] = (vector[4*pin +: 4] < 8) ? system_table[pin][vector[4*pin +: 4]] : 8'h08;
        end
        return pins;
    endfunction

    function automatic logic [127:0] random_vector(input bit in_range);
        logic [127:0] vector;
        for (int pin = 0; pin < 32; pin++) begin
            vector[4*pin +: 4] = in_range ? 4'($urandom % 8) : 4'($urandom);
        end
        return vector;
    endfunction

    task automatic add_stream(input logic [127:0] vector, input bit write, input int line);
        op_replay[op_count] = 1'b0;
        op_write[op_count]  = write;
        op_line[op_count]   = 9'(line);
        op_vector[op_count] = vector;
        op_count++;
    endtask

    task automatic add_replay(input int line);
        op_replay[op_count] = 1'b1;
        op_write[op_count]  = 1'b0;
        op_line[op_count]   = 9'(line);
        op_vector[op_count] = '0;
        op_count++;
    endtask

    // arms over APB and primes the stand-in units
    task automatic arm_pattern();
        op_count       = 0;
        op_index       = 0;
        deskew_started = 1'b0;
        engine_primed  = 1'b0;
        fifo_level     = 9'd0;
        core_cycles(2);
        apb_write(12'h024, 32'h0000_001F);
        apb_write(12'h004, 32'd1);
        apb_expect(12'h008, {24'd0, lane_locked, 4'h1}, "STATUS armed");
    endtask

    task automatic prime();
        deskew_started = 1'b1;
        engine_primed  = 1'b1;
        fifo_level     = prefill;
    endtask

    // strobe sampled at the next core edge; returns once that edge has passed
    task automatic strobe();
        @(negedge core_clk);
        sync_strobe = 1'b1;
        @(negedge core_clk);
        sync_strobe = 1'b0;
    endtask

    // expected pins of the stand-in program
    logic [127:0] played [MaxOps];

    task automatic test_pipeline();
        logic [127:0] vectors [6];
        int           start_flush;
        int           count;

        apb_write(12'h010, 32'd16);
        foreach (vectors[index]) begin
            vectors[index] = random_vector(1'b1);
        end

        // streamed lines 0 to 3 written, replayed twice, then one bypass line
        start_flush = flush_count;
        arm_pattern();
        `CHECK(flush_count == start_flush + 1, ("one flush pulse per arm"));
        for (int index = 0; index < 4; index++) begin
            add_stream(vectors[index], 1'b1, 100 + index);
        end
        for (int pass = 0; pass < 2; pass++) begin
            for (int index = 0; index < 4; index++) begin
                add_replay(100 + index);
            end
        end
        add_stream(vectors[4], 1'b0, 0);
        add_stream(vectors[5], 1'b0, 0);
        count = 0;
        for (int index = 0; index < 4; index++) played[count++] = vectors[index];
        for (int pass = 0; pass < 2; pass++) begin
            for (int index = 0; index < 4; index++) played[count++] = vectors[index];
        end
        played[count++] = vectors[4];
        played[count++] = vectors[5];
        prime();
        apb_expect(12'h008, 32'h0000_00F3, "STATUS primed");

        // strobe sampled at edge t: pins from t+4
        @(negedge core_clk);
        sync_strobe = 1'b1;
        @(posedge core_clk);
        @(negedge core_clk);
        sync_strobe = 1'b0;
        for (int edge_index = 1; edge_index <= 3; edge_index++) begin
            @(negedge core_clk);
            `CHECK(!vec_strobe && pin_out == {32{8'h08}}, ("pins before t+4 at t+%0d", edge_index));
        end
        for (int index = 0; index < count; index++) begin
            @(negedge core_clk);
            `CHECK(vec_strobe, ("strobe low for vector %0d", index));
            `CHECK(pin_out === (expand(played[index]) ^ ((corrupt == 3 && index == 5) ? 256'd1 : 256'd0)),
                   ("vector %0d on the pins %h expected %h", index, pin_out, expand(played[index])));
        end
        @(negedge core_clk);
        `CHECK(!vec_strobe && pin_out == {32{8'h08}}, ("pins after the last vector"));
        apb_expect(12'h008, 32'h0000_00F8, "STATUS done");
        apb_expect(12'h00C, 32'd0, "ERROR after a clean pattern");
    endtask

    // start without prime
    task automatic test_start_error();
        int stops;
        for (int variant = 0; variant < 4; variant++) begin
            arm_pattern();
            add_stream(random_vector(1'b1), 1'b0, 0);
            prime();
            case (variant)
                0: deskew_started = 1'b0;
                1: engine_primed  = 1'b0;
                2: fifo_level     = prefill - 9'd1;
                default: begin
                    deskew_started = 1'b0;
                    engine_primed  = 1'b0;
                    fifo_level     = 9'd0;
                end
            endcase
            apb_expect(12'h008, {24'd0, lane_locked, 4'h1}, $sformatf("STATUS armed, not primed, variant %0d", variant));
            stops = stop_count;
            strobe();
            @(negedge core_clk);
            `CHECK(stop_count == stops + 1, ("deskew stop on the start error"));
            for (int edge_index = 0; edge_index < 10; edge_index++) begin
                `CHECK(!running && !vec_strobe && pin_out == {32{8'h08}}, ("outputs after a start error"));
                @(negedge core_clk);
            end
            apb_expect(12'h00C, 32'h0000_0001, "ERROR START");
            apb_expect(12'h008, 32'h0000_00F0, "STATUS after a start error");
            apb_write(12'h00C, 32'h0000_0001);
            apb_expect(12'h00C, 32'd0, "ERROR cleared");
        end
    endtask

    // each error during a running pattern
    task automatic inject(input int bit_index, input int variant);
        case (bit_index)
            1: engine_underrun = 1'b1;
            2: lane_locked[variant % 4] = 1'b0;
            3: eb_partner_reset[variant % 4] = 1'b1;
            4: eb_overflow[variant % 4] = 1'b1;
            5: fifo_overflow = 1'b1;
            6: marker_error = 1'b1;
            default: begin
                if (variant % 2 == 0) begin
                    decoder_error = 1'b1;
                    decoder_cause = 4'(1 + variant % 4);
                end else begin
                    engine_error = 1'b1;
                    engine_cause = 4'(5 + variant % 6);
                end
            end
        endcase
    endtask

    task automatic release_events();
        engine_underrun  = 1'b0;
        eb_partner_reset = 4'h0;
        eb_overflow      = 4'h0;
        fifo_overflow    = 1'b0;
        marker_error     = 1'b0;
        decoder_error    = 1'b0;
        engine_error     = 1'b0;
    endtask

    task automatic test_errors();
        int           stops;
        logic [3:0]   cause;
        logic         soft_end;
        logic         decoder_late;
        for (int bit_index = 1; bit_index <= 7; bit_index++) begin
            for (int variant = 0; variant < 2; variant++) begin
                int run_for;
                arm_pattern();
                for (int index = 0; index < 40; index++) begin
                    add_stream(random_vector(1'b1), 1'b0, 0);
                end
                lane_locked = 4'hF;
                prime();
                strobe();
                run_for = 5 + $urandom % 8;
                core_cycles(run_for);

                // error high across the next edge
                stops = stop_count;
                soft_end = (bit_index == 1) || (bit_index == 7);
                decoder_late = (bit_index == 7) && ((variant + 2 * bit_index) % 2 == 0);
                inject(bit_index, variant + 2 * bit_index);
                if (decoder_late) begin
                    // a decoder fault while running waits for the engine to run dry
                    @(negedge core_clk);
                    release_events();
                    core_cycles(3);
                    `CHECK(error_bits == 9'd0, ("decoder fault held until the engine runs dry"));
                    stops = stop_count;
                    engine_underrun = 1'b1;
                end
                #1;
                `CHECK(safe != soft_end, ("safe in the error cycle, bit %0d", bit_index));
                @(negedge core_clk);
                release_events();
                // an underrun is judged three cycles later, in case the decoder reports a fault
                if (bit_index == 1) begin
                    `CHECK(stop_count == stops, ("no early stop for an underrun"));
                    core_cycles(3);
                end
                `CHECK(stop_count == stops + 1, ("deskew stop for error bit %0d", bit_index));
                if (!soft_end) begin
                    `CHECK(!vec_strobe && pin_out == {32{8'h08}}, ("pins at the error edge, bit %0d", bit_index));
                end
                // a soft_end end drains the three vectors in flight
                for (int edge_index = 0; edge_index < 8; edge_index++) begin
                    @(negedge core_clk);
                    if (!soft_end || edge_index >= 3) begin
                        `CHECK(!vec_strobe && pin_out == {32{8'h08}}, ("pins after error bit %0d", bit_index));
                    end
                end
                apb_expect(12'h00C, 32'(1 << bit_index), $sformatf("ERROR for bit %0d", bit_index));
                apb_expect(12'h008, 32'h0000_00F0 & {24'd0, lane_locked, 4'd0}, "STATUS stopped");
                if (bit_index == 7) begin
                    cause = ((variant + 14) % 2 == 0) ? 4'(1 + (variant + 14) % 4) : 4'(5 + (variant + 14) % 6);
                    apb_expect(12'h020, 32'(cause), "CAUSE");
                end
                lane_locked = 4'hF;
                apb_write(12'h00C, 32'h0000_01FF);
                apb_expect(12'h00C, 32'd0, "ERROR cleared");
                apb_expect(12'h020, 32'd0, "CAUSE cleared");
            end
        end
        lane_locked = 4'hF;
    endtask

    // the first pattern cause stays until ERROR bit 7 is cleared
    task automatic test_cause();
        arm_pattern();
        @(negedge core_clk);
        decoder_error = 1'b1;
        decoder_cause = 4'd3;
        @(negedge core_clk);
        decoder_error = 1'b0;
        apb_expect(12'h020, 32'd3, "CAUSE from the decoder while armed");
        arm_pattern();
        @(negedge core_clk);
        engine_error = 1'b1;
        engine_cause = 4'd9;
        @(negedge core_clk);
        engine_error = 1'b0;
        apb_expect(12'h020, 32'd3, "CAUSE keeps the first cause");
        apb_expect(12'h00C, 32'h0000_0080, "ERROR PATTERN");
        apb_write(12'h00C, 32'h0000_017F);
        apb_expect(12'h00C, 32'h0000_0080, "W1C leaves bit 7");
        apb_expect(12'h020, 32'd3, "CAUSE with bit 7 set");
        apb_write(12'h00C, 32'h0000_0080);
        apb_expect(12'h020, 32'd0, "CAUSE cleared with bit 7");

        // errors outside a pattern set nothing
        @(negedge core_clk);
        marker_error = 1'b1;
        fifo_overflow = 1'b1;
        @(negedge core_clk);
        release_events();
        apb_expect(12'h00C, 32'd0, "ERROR outside a pattern");
    endtask

    // symbols at or above WT_DEPTH 8, abort, re-arm while running
    task automatic test_symbols_and_abort();
        int           flushes;
        int           stops;
        arm_pattern();
        for (int index = 0; index < 30; index++) begin
            add_stream(random_vector(1'b0), 1'b0, 0);
        end
        prime();
        strobe();
        core_cycles(3);
        for (int index = 0; index < 20; index++) begin
            @(negedge core_clk);
            `CHECK(vec_strobe && pin_out === expand(op_vector[index]), ("out of range vector %0d", index));
        end
        apb_expect(12'h008, 32'h0000_00F4, "STATUS running with symbol errors");
        apb_expect(12'h00C, 32'h0000_0100, "ERROR SYMBOL");

        // re-arm while running
        flushes = flush_count;
        apb_write(12'h004, 32'd1);
        `CHECK(flush_count == flushes + 1, ("flush on a re-arm"));
        `CHECK(!vec_strobe, ("strobe after a re-arm"));
        apb_expect(12'h008, 32'h0000_00F3, "STATUS armed again");

        // abort while running
        op_count = 0;
        op_index = 0;
        for (int index = 0; index < 40; index++) begin
            add_stream(random_vector(1'b1), 1'b0, 0);
        end
        strobe();
        core_cycles(6);
        `CHECK(vec_strobe, ("running before the abort"));
        stops = stop_count;
        apb_write(12'h004, 32'd2);
        `CHECK(stop_count == stops + 1 && !vec_strobe && pin_out == {32{8'h08}}, ("abort"));
        apb_expect(12'h008, 32'h0000_00F0, "STATUS after abort");
        apb_write(12'h00C, 32'h0000_01FF);
    endtask

    // arm refused on lane flags, an unlocked lane, a cut HUNT or a HUNT
    task automatic refused_arm(input string name);
        int flushes;
        logic [31:0] status_before;
        apb_read(12'h008, status_before);
        flushes = flush_count;
        apb_write(12'h004, 32'd1);
        `CHECK(flush_count == flushes, ("flush on a refused arm, %s", name));
        apb_expect(12'h00C, 32'h0000_0200, $sformatf("ERROR ARM, %s", name));
        apb_expect(12'h008, status_before, $sformatf("STATUS kept by a refused arm, %s", name));
        apb_write(12'h00C, 32'h0000_0200);
        apb_expect(12'h00C, 32'd0, $sformatf("ERROR ARM cleared, %s", name));
    endtask

    task automatic test_arm_checks();
        int flushes;
        lane_locked = 4'hF;
        core_cycles(2);
        apb_write(12'h024, 32'h0000_001F);
        apb_expect(12'h024, 32'd0, "LANES cleared");

        // one cycle of lost lock, buffer reset or overflow on each lane while idle
        for (int step = 0; step < 8; step++) begin
            int lane;
            lane = step % 4;
            @(negedge core_clk);
            case ((step + step / 4) % 3)
                0: lane_locked[lane] = 1'b0;
                1: eb_partner_reset[lane] = 1'b1;
                default: eb_overflow[lane] = 1'b1;
            endcase
            @(negedge core_clk);
            lane_locked      = 4'hF;
            eb_partner_reset = 4'h0;
            eb_overflow      = 4'h0;
            apb_expect(12'h024, 32'(1 << lane), $sformatf("LANES after an event on lane %0d", lane));
            apb_expect(12'h00C, 32'd0, "no ERROR bit outside a pattern");
            refused_arm($sformatf("lane %0d flag", lane));
            apb_write(12'h024, 32'(1 << lane));
            apb_expect(12'h024, 32'd0, $sformatf("LANES lane %0d cleared", lane));
        end

        // a clear does not take while the lane is unlocked
        lane_locked = 4'b1011;
        core_cycles(2);
        apb_write(12'h024, 32'h0000_001F);
        apb_expect(12'h024, 32'h0000_0004, "LANES cleared while lane 2 is unlocked");
        refused_arm("lane 2 unlocked");
        lane_locked = 4'hF;
        core_cycles(2);
        apb_expect(12'h024, 32'h0000_0004, "LANES after lane 2 locks again");
        apb_write(12'h024, 32'h0000_0004);
        apb_expect(12'h024, 32'd0, "LANES cleared after lane 2 locks");

        // lock falling in the very cycle of the arm
        flushes = flush_count;
        fork
            apb_write(12'h004, 32'd1);
            begin
                @(posedge arm);
                #1;
                lane_locked[1] = 1'b0;
            end
        join
        core_cycles(2);
        lane_locked = 4'hF;
        `CHECK(flush_count == flushes, ("flush on an arm in the cycle lock fell"));
        apb_expect(12'h00C, 32'h0000_0200, "ERROR ARM with lock falling at the arm");
        apb_write(12'h00C, 32'h0000_0200);
        apb_write(12'h024, 32'h0000_001F);

        // re-arm while hunting, then an abort during HUNT
        arm_pattern();
        deskew_hunting = 1'b1;
        refused_arm("re-arm during HUNT");
        apb_write(12'h004, 32'd2);
        deskew_hunting = 1'b0;
        apb_expect(12'h024, 32'h0000_0010, "LANES CUT after an abort during HUNT");
        apb_expect(12'h00C, 32'd0, "no ERROR bit from an abort");
        refused_arm("CUT");
        apb_write(12'h024, 32'h0000_0010);
        apb_expect(12'h024, 32'd0, "LANES CUT cleared");

        // an abort after HUNT leaves no CUT
        arm_pattern();
        apb_write(12'h004, 32'd2);
        apb_expect(12'h024, 32'd0, "no CUT from an abort after HUNT");

        // a START error during HUNT cuts too
        arm_pattern();
        deskew_hunting = 1'b1;
        strobe();
        @(negedge core_clk);
        deskew_hunting = 1'b0;
        apb_expect(12'h00C, 32'h0000_0001, "ERROR START during HUNT");
        apb_expect(12'h024, 32'h0000_0010, "LANES CUT after a START error during HUNT");
        apb_write(12'h00C, 32'h0000_03FF);
        apb_write(12'h024, 32'h0000_001F);
        arm_pattern();
        apb_write(12'h004, 32'd2);
    endtask

    task automatic test_stream_hold();
        apb_write(12'h014, 32'd100);
        fifo_level = 9'd99;
        eb_level   = {7'd14, 7'd14, 7'd14, 7'd14};
        core_cycles(2);
        `CHECK(!stream_hold, ("hold below both levels"));
        fifo_level = 9'd100;
        core_cycles(2);
        `CHECK(stream_hold, ("hold at the FIFO level"));
        fifo_level = 9'd99;
        eb_level[2] = 7'd15;
        core_cycles(2);
        `CHECK(stream_hold, ("hold at 15 buffer words"));
        eb_level[2] = 7'd14;
        core_cycles(2);
        `CHECK(!stream_hold, ("hold released"));
        fifo_level = 9'd0;
        eb_level   = '0;
    endtask

    // accesses while the core side is held in reset
    task automatic test_core_held();
        logic [31:0] data;
        bit          error;
        log_table_writes = 0;
        core_rst_pin = 1'b0;
        #200;
        apb(1'b1, 12'h800, 32'h1234_5678, data, error);
        `CHECK(error && last_wait == 0, ("write during core reset"));
        apb(1'b0, 12'h000, 32'd0, data, error);
        `CHECK(error && last_wait == 0 && data == 32'd0, ("read during core reset"));
        core_rst_pin = 1'b1;
        apb_retry(1'b0, 12'h000, 32'd0, data);
        `CHECK(data == 32'h5056_4401, ("ID after core reset"));
        `CHECK(log_table_writes == 0, ("no table write from a rejected access"));
    endtask

    // a reset of either side in every phase of a table write
    int trial_count [4] = '{0, 0, 0, 0};
    int toggle_count [2] = '{0, 0};

    task automatic reset_trial(input int side, input real delay, input bit second_write);
        int          pin;
        int          word;
        logic [11:0] address;
        logic [11:0] address2;
        logic [6:0]  table_address;
        logic [6:0]  table_address2;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] old_value2;
        logic [31:0] new_value2;
        logic [31:0] data;
        logic [31:0] result;
        logic [31:0] result2;
        bit          first_done;
        bit          first_error;
        bit          second_error;
        int          writes;
        int          writes2;

        pin      = $urandom % 32;
        word     = $urandom % 2;
        address  = 12'h800 + 12'(16 * pin + 4 * word);
        address2 = 12'h800 + 12'(16 * ((pin + 1) % 32) + 4 * word);
        table_address  = address[8:2];
        table_address2 = address2[8:2];
        apb_retry(1'b0, address, 32'd0, old_value);
        apb_retry(1'b0, address2, 32'd0, old_value2);
        new_value  = ~old_value;
        new_value2 = ~old_value2;

        // one more access in half the trials varies the request toggle
        if ($urandom % 2 == 1) begin
            apb_retry(1'b0, 12'h000, 32'd0, data);
        end

        log_table_writes = 0;
        log_desc_writes  = 0;
        log_pulses       = 0;
        first_done       = 1'b0;

        fork
            begin
                apb(1'b1, address, new_value, data, first_error);
                first_done = 1'b1;
            end
        join_none

        @(negedge pclk);
        #(delay);
        if (side != 1) core_rst_pin = 1'b0;
        if (side != 0) presetn_pin  = 1'b0;
        toggle_count[u_regs.request_q]++;
        #(reset_ns);
        core_rst_pin = 1'b1;
        presetn_pin  = 1'b1;
        wait (first_done);

        // The next access follows at once. After presetn the pclk side
        // itself is held by its reset synchronizer for up to two cycles.
        apb(second_write, second_write ? address2 : address, new_value2, result, second_error);
        `CHECK(!second_error || last_wait <= (side == 0 ? 0 : 2),
               ("side %0d delay %0.1f: pslverr after %0d wait states", side, delay, last_wait));
        if (!second_error) begin
            trial_count[3]++;
        end

        apb_retry(1'b0, address, 32'd0, result);
        apb_retry(1'b0, address2, 32'd0, result2);
        core_cycles(4);

        writes  = 0;
        writes2 = 0;
        for (int index = 0; index < log_table_writes && index < 16; index++) begin
            if (log_table_addr[index] == table_address && log_table_data[index] == new_value) begin
                writes++;
            end else if (second_write && log_table_addr[index] == table_address2 && log_table_data[index] == new_value2) begin
                writes2++;
            end else begin
                fail($sformatf("stray table write %h = %h", log_table_addr[index], log_table_data[index]));
            end
        end
        if (corrupt == 4 && delay > 100.0) begin
            writes = writes + 1;
        end
        `CHECK(log_desc_writes == 0 && log_pulses == 0, ("stray descriptor or control write"));
        `CHECK(writes <= 1 && writes2 <= 1, ("repeated write: %0d %0d", writes, writes2));
        `CHECK(result == (writes == 1 ? new_value : old_value),
               ("side %0d delay %0.1f: word %h after %0d writes, old %h new %h", side, delay, result, writes, old_value, new_value));
        `CHECK(first_error || writes == 1, ("side %0d delay %0.1f: acknowledged write lost", side, delay));
        if (second_write) begin
            `CHECK(result2 == (writes2 == 1 ? new_value2 : old_value2), ("second word torn"));
            `CHECK(writes2 == (second_error ? 0 : 1), ("second write count %0d with pslverr %0d", writes2, second_error));
        end
        trial_count[first_error ? 1 : 0]++;
        if (writes == 1 && first_error) begin
            trial_count[2]++;
        end
    endtask

    task automatic test_resets();
        for (int side = 0; side < 3; side++) begin
            for (int step = 0; step < 52; step++) begin
                reset_trial(side, 5.0 * step, step[0]);
            end
        end
        $display("reset trials: %0d acknowledged, %0d pslverr (%0d of them written), %0d second accesses ready at once",
                 trial_count[0], trial_count[1], trial_count[2], trial_count[3]);
        $display("reset trials: request toggle 0 in %0d, 1 in %0d", toggle_count[0], toggle_count[1]);
        `CHECK(trial_count[0] > 20 && trial_count[1] > 50 && toggle_count[0] > 20 && toggle_count[1] > 20,
               ("reset trials cover both outcomes and both toggle values"));
    endtask

    // sequence
    initial begin
        logic [31:0] data;
        void'($value$plusargs("corrupt=%d", corrupt));
        void'($value$plusargs("reset_ns=%f", reset_ns));

        #100;
        core_rst_pin = 1'b1;
        presetn_pin  = 1'b1;
        apb_retry(1'b0, 12'h000, 32'd0, data);

        // a corrupted run goes straight to the check that it corrupts
        case (corrupt)
            1: test_tables();
            2: test_expander_direct();
            3: begin
                test_tables();
                test_pipeline();
            end
            4: test_resets();
            default: ;
        endcase

        test_registers();
        test_descriptors();
        test_tables();
        test_expander_direct();
        test_pipeline();
        test_start_error();
        test_errors();
        test_cause();
        test_symbols_and_abort();
        test_arm_checks();
        test_stream_hold();
        test_core_held();
        test_resets();

        if (errors == 0) begin
            $display("PASS regs_expander (%0d checks)", checks);
        end else begin
            $display("FAIL regs_expander (%0d errors in %0d checks)", errors, checks);
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL regs_expander (timeout)");
        $finish;
    end

endmodule
