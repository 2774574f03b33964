`timescale 1ns/1ps

// Self-checking testbench of pvd, driven and observed at its ports only
module pvd_tb;

    // register map
    localparam logic [11:0] ADDR_ID         = 12'h000;
    localparam logic [11:0] ADDR_CTRL       = 12'h004;
    localparam logic [11:0] ADDR_STATUS     = 12'h008;
    localparam logic [11:0] ADDR_ERROR      = 12'h00C;
    localparam logic [11:0] ADDR_PREFILL    = 12'h010;
    localparam logic [11:0] ADDR_HOLD_LEVEL = 12'h014;
    localparam logic [11:0] ADDR_FIFO_LEVEL = 12'h018;
    localparam logic [11:0] ADDR_EB_HWM     = 12'h01C;
    localparam logic [11:0] ADDR_CAUSE      = 12'h020;
    localparam logic [11:0] ADDR_LANES      = 12'h024;
    localparam logic [11:0] ADDR_DESC       = 12'h400;
    localparam logic [11:0] ADDR_WT         = 12'h800;

    localparam logic [31:0] ID_VALUE = 32'h5056_4401;

    // STATUS bits
    localparam int ST_ARMED   = 0;
    localparam int ST_PRIMED  = 1;
    localparam int ST_RUNNING = 2;

    // ERROR bits
    localparam logic [31:0] ERR_START    = 32'h001;
    localparam logic [31:0] ERR_UNDERRUN = 32'h002;
    localparam logic [31:0] ERR_LOCK     = 32'h004;
    localparam logic [31:0] ERR_EB_RESET = 32'h008;
    localparam logic [31:0] ERR_PATTERN  = 32'h080;
    localparam logic [31:0] ERR_SYMBOL   = 32'h100;
    localparam logic [31:0] ERR_ARM      = 32'h200;
    localparam logic [31:0] ERR_ALL      = 32'h3FF;

    // LANES bits
    localparam logic [31:0] LANES_LOST = 32'h0F;
    localparam logic [31:0] LANES_CUT  = 32'h10;

    // lane control codes
    localparam logic [15:0] CODE_IDLE  = 16'h0F0F;
    localparam logic [15:0] CODE_ALIGN = 16'hA55A;
    localparam logic [15:0] CODE_START = 16'hA5F0;
    localparam logic [15:0] CODE_BAD   = 16'h3C3C;

    localparam logic [255:0] SAFE_PINS = {32{8'h08}};

    // sizes
    localparam int STREAM_MAX = 32768;
    localparam int VECTOR_MAX = 32768;
    localparam int RING       = 1024;
    localparam int MARKER_GAP = 256;

    // launch and sample points
    localparam real LANE_LAUNCH_NS  = 2.0;
    localparam real APB_DRIVE_NS    = 2.0;
    localparam real STROBE_DRIVE_NS = 3.0;
    localparam real PCLK_PERIOD_NS  = 20.0;

    // minimum reset lengths
    localparam real LANE_RESET_NS = 50.0;
    localparam real CORE_RESET_NS = 80.0;
    localparam real APB_RESET_NS  = 80.0;

    localparam int APB_TIMEOUT = 2000;
    localparam int START_LATENCY = 4;

    // slot kinds of the source schedule
    localparam logic [1:0] SLOT_IDLE  = 2'd0;
    localparam logic [1:0] SLOT_DATA  = 2'd1;
    localparam logic [1:0] SLOT_ALIGN = 2'd2;
    localparam logic [1:0] SLOT_START = 2'd3;

    // source limits of the PVD integration notes, section Pacing the source
    localparam int  WINDOW_SLOTS = 100;
    localparam int  WINDOW_DATA  = 85;
    localparam real REACTION_NS  = 400.0;
    localparam real RESUME_NS    = 50.0;

    // elastic buffer entries and the buffer term of stream_hold
    localparam int BUFFER_DEPTH = 80;
    localparam int BUFFER_HOLD  = 24;

    // ports
    logic           lane_clk [4];
    logic           lane_pin_clk [4];
    logic [15:0]    lane_data [4];
    logic           lane_mark [4];
    logic           lane_rst_n [4];
    logic           stream_hold;
    logic [255:0]   pin_out;
    logic           vec_strobe;
    logic           pclk;
    logic           presetn;
    logic           psel;
    logic           penable;
    logic           pwrite;
    logic [11:0]    paddr;
    logic [31:0]    pwdata;
    logic [31:0]    prdata;
    logic           pready;
    logic           pslverr;
    logic           core_clk;
    logic           core_rst_n;
    logic           sync_strobe;
    logic           test_mode;
    logic           scan_en;
    logic [7:0]     scan_in;
    logic [7:0]     scan_out;

    pvd dut (
        .lane_clk0   (lane_pin_clk[0]),
        .lane_clk1   (lane_pin_clk[1]),
        .lane_clk2   (lane_pin_clk[2]),
        .lane_clk3   (lane_pin_clk[3]),
        .lane_data0  (lane_data[0]),
        .lane_data1  (lane_data[1]),
        .lane_data2  (lane_data[2]),
        .lane_data3  (lane_data[3]),
        .lane_mark0  (lane_mark[0]),
        .lane_mark1  (lane_mark[1]),
        .lane_mark2  (lane_mark[2]),
        .lane_mark3  (lane_mark[3]),
        .lane_rst_n0 (lane_rst_n[0]),
        .lane_rst_n1 (lane_rst_n[1]),
        .lane_rst_n2 (lane_rst_n[2]),
        .lane_rst_n3 (lane_rst_n[3]),
        .stream_hold (stream_hold),
        .pin_out     (pin_out),
        .vec_strobe  (vec_strobe),
        .pclk        (pclk),
        .presetn     (presetn),
        .psel        (psel),
        .penable     (penable),
        .pwrite      (pwrite),
        .paddr       (paddr),
        .pwdata      (pwdata),
        .prdata      (prdata),
        .pready      (pready),
        .pslverr     (pslverr),
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .sync_strobe (sync_strobe),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------
    // run state and reporting

    string  test_name = "workload";
    int     fail_count = 0;
    int     fail_limit = 12;
    real    watchdog_ns = 1.5e6;
    logic [31:0] rng_state = 32'h2545_F491;

    function automatic void fail(input string message);
        fail_count++;
        $display("BENCH FAIL: %0.3f ns, core edge %0d: %s", $realtime, edge_count, message);
        if (fail_count >= fail_limit) begin
            $display("BENCH FAIL: stopping after %0d failures", fail_count);
            $finish;
        end
    endfunction

    function automatic int unsigned rnd();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 17);
        rng_state = rng_state ^ (rng_state << 5);
        return rng_state;
    endfunction

    function automatic int rnd_range(input int low, input int high);
        return low + int'(rnd() % (high - low + 1));
    endfunction

    // ------------------------------------------------------------------
    // clocks

    real core_half = 6.25;
    real pclk_half = 10.0;
    bit  pclk_on = 1'b1;
    bit  lane_clk_on [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
    real lane_half [4] = '{5.0, 5.0, 5.0, 5.0};
    real lane_phase [4] = '{0.0, 2.5, 5.0, 7.5};
    real lane_shift [4] = '{0.0, 0.0, 0.0, 0.0};
    int  lane_ppm [4] = '{0, 0, 0, 0};

    longint  edge_count = 0;
    realtime last_bus_rise = 0.0;

    initial begin
        core_clk = 1'b0;
        #1.0;
        forever begin
            #(core_half);
            core_clk = ~core_clk;
        end
    end

    initial begin
        pclk = 1'b0;
        #1.3;
        forever begin
            #(pclk_half);
            pclk = ~pclk & pclk_on;
        end
    end

    // In test mode the APB domain runs on core_clk, and so does the master.
    logic bus_clk;

    assign bus_clk = test_mode ? core_clk : pclk;

    function automatic real bus_half();
        return test_mode ? core_half : pclk_half;
    endfunction

    always @(posedge core_clk) edge_count <= edge_count + 1;

    always @(posedge bus_clk) last_bus_rise = $realtime;

    function automatic void set_lane_ppm(input int lane, input int ppm);
        lane_ppm[lane] = ppm;
        lane_half[lane] = 5.0 * (1.0 + ppm * 1.0e-6);
    endfunction

    // ------------------------------------------------------------------
    // case data

    logic [63:0]  stream_mem [STREAM_MAX];
    logic [255:0] expect_mem [VECTOR_MAX];
    logic [31:0]  desc_mem [256];
    logic [7:0]   wt_mem [512];
    logic [31:0]  meta [8];

    string       case_name = "";
    int          case_base = 0;
    int          case_words = 0;
    int          case_vectors = 0;
    int          case_desc_count = 0;
    logic [31:0] case_error = 0;
    logic [31:0] case_cause = 0;
    int          case_wt_depth = 16;

    // ------------------------------------------------------------------
    // lane sources
    //
    // The four lanes share one schedule of word slots, so every lane sends
    // the same kind of word in the same slot of its own count. A lane with a
    // skew of k words reaches each slot k lane cycles after an unskewed one.
    // The first lane to reach a slot decides it, and the pause is judged at
    // that lane's launch time.

    logic [1:0] ring_kind [RING];
    int         ring_index [RING];
    realtime    ring_launch [RING];
    longint     decided_slot = -1;
    longint     lane_slot [4] = '{-40, -40, -40, -40};
    int         lane_skew [4] = '{0, 0, 0, 0};
    longint     corrupt_slot [4] = '{-1, -1, -1, -1};
    bit         lanes_on_core = 0;
    logic [15:0] corrupt_code [4] = '{CODE_BAD, CODE_BAD, CODE_BAD, CODE_BAD};

    int      src_base = 0;
    int      src_words = 0;
    bit      src_pending = 0;
    bit      src_sending = 0;
    int      src_next = 0;
    int      src_limit = 1 << 30;
    bit      follow_pending = 0;
    int      follow_base = 0;
    int      follow_words = 0;
    int      idle_permille = 0;
    int      idle_override = -1;
    int      sparse_permille = 0;
    int      credit = 0;
    int      window_data = 0;
    real     reaction_ns = REACTION_NS;
    real     resume_ns = RESUME_NS;
    bit      hold_ignored = 0;
    bit      hold_high = 0;
    realtime hold_rise = 0.0;
    realtime resume_at = 0.0;
    longint  start_slot = -1;
    longint  start_edge = 0;
    int      hold_blocked = 0;
    int      hold_rises = 0;
    logic    hold_previous = 1'b0;

    always @(posedge core_clk) begin
        if (stream_hold === 1'b1 && hold_previous === 1'b0)
            hold_rises++;
        hold_previous <= stream_hold;
    end

    // stream_hold is asynchronous at the source, so its edges are timed as
    // they come. A pause begins reaction_ns after a rise and ends resume_ns
    // after the fall. A hold that falls sooner than reaction_ns after its
    // rise pauses nothing.
    always @(stream_hold) begin
        if (stream_hold === 1'b1 && !hold_high) begin
            hold_high = 1'b1;
            hold_rise = $realtime;
        end else if (stream_hold !== 1'b1 && hold_high) begin
            hold_high = 1'b0;
            if ($realtime >= hold_rise + reaction_ns)
                resume_at = $realtime + resume_ns;
        end
    end

    function automatic bit source_paused(input realtime launch);
        if (hold_ignored)
            return 1'b0;
        if (hold_high && launch >= hold_rise + reaction_ns)
            return 1'b1;
        return launch < resume_at;
    endfunction

    // A sparse source sends one word at a time at a fixed share of its slots.
    function automatic bit idle_now();
        if (sparse_permille > 0) begin
            credit = credit + sparse_permille;
            if (credit < 1000)
                return 1'b1;
            credit = credit - 1000;
            return 1'b0;
        end
        return (rnd() % 1000) < (idle_override >= 0 ? idle_override : idle_permille);
    endfunction

    // window_data counts the data words of the 99 slots before the one
    // decided, so no 100 slots carry more than WINDOW_DATA of them.
    function automatic void decide_upto(input longint slot);
        int position;
        while (decided_slot < slot) begin
            decided_slot++;
            position = int'(decided_slot % RING);
            ring_index[position] = 0;
            ring_launch[position] = $realtime + LANE_LAUNCH_NS;
            if (decided_slot % MARKER_GAP == 0) begin
                if (follow_pending && src_sending && src_next >= src_words) begin
                    src_base = follow_base;
                    src_words = follow_words;
                    follow_pending = 1'b0;
                    src_pending = 1'b1;
                end
                if (src_pending) begin
                    ring_kind[position] = SLOT_START;
                    src_pending = 1'b0;
                    src_sending = 1'b1;
                    src_next = 0;
                    credit = 0;
                    start_slot = decided_slot;
                    start_edge = edge_count;
                end else begin
                    ring_kind[position] = SLOT_ALIGN;
                end
            end else if (src_sending && src_next < src_words && src_next < src_limit && window_data < WINDOW_DATA) begin
                if (source_paused($realtime + LANE_LAUNCH_NS)) begin
                    ring_kind[position] = SLOT_IDLE;
                    hold_blocked++;
                end else if (idle_now()) begin
                    ring_kind[position] = SLOT_IDLE;
                end else begin
                    ring_kind[position] = SLOT_DATA;
                    ring_index[position] = src_base + src_next;
                    src_next++;
                end
            end else begin
                ring_kind[position] = SLOT_IDLE;
            end

            if (ring_kind[position] == SLOT_DATA)
                window_data++;
            if (decided_slot >= WINDOW_SLOTS - 1 && ring_kind[int'((decided_slot - WINDOW_SLOTS + 1) % RING)] == SLOT_DATA)
                window_data--;
        end
    endfunction

    // Source rules seen at the pins: data words in the last 100 words of
    // each lane, and how long after a stream_hold rise a data word on a pin
    // was decided.
    bit  pin_recent [4][WINDOW_SLOTS];
    int  pin_data [4] = '{0, 0, 0, 0};
    int  pin_words [4] = '{0, 0, 0, 0};
    int  window_most = 0;
    real reaction_latest = -1.0;

    function automatic void watch_source(input int lane, input longint slot, input bit data);
        int  position;
        real after;
        position = pin_words[lane] % WINDOW_SLOTS;
        pin_words[lane]++;
        pin_data[lane] += int'(data) - int'(pin_recent[lane][position]);
        pin_recent[lane][position] = data;
        if (pin_data[lane] > window_most)
            window_most = pin_data[lane];
        if (pin_data[lane] > WINDOW_DATA)
            fail($sformatf("lane %0d sent %0d data words in 100 slots", lane, pin_data[lane]));
        if (data && hold_high && !hold_ignored) begin
            after = ring_launch[int'(slot % RING)] - hold_rise;
            if (after > reaction_latest)
                reaction_latest = after;
            if (after >= REACTION_NS)
                fail($sformatf("lane %0d sent a data word %0.1f ns after stream_hold rose", lane, after));
        end
    endfunction

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        // a stopped lane clock leaves the source on its schedule
        assign lane_pin_clk[lane] = lane_clk[lane] & lane_clk_on[lane];

        initial begin
            lane_clk[lane] = 1'b0;
            #(1.0 + lane_phase[lane]);
            // a shift stretches one half period, which moves the phase
            forever begin
                #(lane_half[lane] + lane_shift[lane]);
                lane_shift[lane] = 0.0;
                lane_clk[lane] = ~lane_clk[lane];
            end
        end

        always @(posedge lane_clk[lane]) begin
            longint slot;
            int     position;
            logic [15:0] word;
            logic        mark;

            slot = lane_slot[lane];
            lane_slot[lane] = slot + 1;
            word = CODE_IDLE;
            mark = 1'b1;
            if (slot >= 0) begin
                decide_upto(slot);
                if (decided_slot - slot >= RING - 8)
                    fail($sformatf("lane %0d lags the source schedule by %0d slots", lane, decided_slot - slot));
                position = int'(slot % RING);
                case (ring_kind[position])
                    SLOT_DATA: begin
                        word = stream_mem[ring_index[position]][16 * lane +: 16];
                        mark = 1'b0;
                    end
                    SLOT_ALIGN: word = CODE_ALIGN;
                    SLOT_START: word = CODE_START;
                    default: word = CODE_IDLE;
                endcase
                if (slot == corrupt_slot[lane]) begin
                    word = corrupt_code[lane];
                    mark = 1'b1;
                end
            end

            #(LANE_LAUNCH_NS);
            if (!lanes_on_core) begin
                lane_data[lane] = word;
                lane_mark[lane] = mark;
                if (slot >= 0)
                    watch_source(lane, slot, !mark);
            end
        end
    end

    task automatic src_launch(input int words);
        src_base = 0;
        src_words = words;
        src_limit = 1 << 30;
        src_sending = 1'b0;
        src_pending = 1'b1;
        follow_pending = 1'b0;
        start_slot = -1;
    endtask

    // The next stream's START goes in the first marker slot after the last
    // data word of the one being sent.
    task automatic src_follow(input int words, input int base);
        follow_base = base;
        follow_words = words;
        follow_pending = 1'b1;
    endtask

    task automatic src_abandon();
        src_pending = 1'b0;
        src_sending = 1'b0;
        follow_pending = 1'b0;
    endtask

    // Moving a lane's slot count makes its receiver lose lock, so skews
    // change only between patterns and are followed by a wait for lock.
    task automatic set_skews(input int skew0, input int skew1, input int skew2, input int skew3);
        int target [4];
        bit moved;
        target[0] = skew0;
        target[1] = skew1;
        target[2] = skew2;
        target[3] = skew3;
        moved = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
            if (target[lane] != lane_skew[lane])
                moved = 1'b1;
            lane_slot[lane] = lane_slot[lane] + lane_skew[lane] - target[lane];
            lane_skew[lane] = target[lane];
        end
        // the receivers notice only at their next marker slot
        if (moved)
            repeat (MARKER_GAP + 20) @(posedge lane_clk[0]);
        wait_lock();
    endtask

    // ------------------------------------------------------------------
    // checker
    //
    // Outputs are sampled at the falling core edge, after the rising edge
    // that launched them. Edge k is the k-th rising edge.

    bit      monitor_on = 0;
    bit      pattern_open = 0;
    bit      prefix_ok = 0;
    int      exp_count = 0;
    longint  strobe_edge = -1;
    int      got = 0;
    bit      dropped = 0;
    longint  first_edge = 0;
    longint  last_edge = 0;
    realtime first_time = 0.0;
    realtime last_time = 0.0;
    int      first_latency = -1;
    int      mismatch_reports = 0;
    int      unsafe_reports = 0;
    int      total_vectors = 0;

    task automatic expect_pattern(input int count, input bit prefix);
        pattern_open = 1'b1;
        prefix_ok = prefix;
        exp_count = count;
        strobe_edge = -1;
        got = 0;
        dropped = 1'b0;
        first_latency = -1;
        mismatch_reports = 0;
    endtask

    function automatic string pin_diff(input logic [255:0] seen, input logic [255:0] wanted);
        string text;
        int shown;
        text = "";
        shown = 0;
        for (int pin = 0; pin < 32; pin++) begin
            if (seen[8 * pin +: 8] !== wanted[8 * pin +: 8] && shown < 4) begin
                text = {text, $sformatf(" pin %0d %02h (expected %02h)", pin, seen[8 * pin +: 8], wanted[8 * pin +: 8])};
                shown++;
            end
        end
        return text;
    endfunction

    always @(negedge core_clk) begin
        if (monitor_on) begin
            if (vec_strobe === 1'b1) begin
                if (!pattern_open || strobe_edge < 0) begin
                    fail("vec_strobe high with no pattern started");
                end else if (got == 0) begin
                    first_latency = int'(edge_count - strobe_edge);
                    if (first_latency != START_LATENCY)
                        fail($sformatf("first vector at edge t+%0d, expected t+%0d (t = %0d)", first_latency, START_LATENCY, strobe_edge));
                    first_edge = edge_count;
                    first_time = $realtime;
                end else if (dropped) begin
                    fail($sformatf("vector after vec_strobe dropped (vector %0d of %0d)", got, exp_count));
                end else if (edge_count != last_edge + 1) begin
                    fail($sformatf("vec_strobe hole before vector %0d", got));
                end
                if (pattern_open && strobe_edge >= 0) begin
                    if (got >= exp_count) begin
                        fail($sformatf("extra vector %0d, only %0d expected", got, exp_count));
                    end else if (pin_out !== expect_mem[got]) begin
                        if (mismatch_reports < 3)
                            fail($sformatf("case %s vector %0d:%s", case_name, got, pin_diff(pin_out, expect_mem[got])));
                        mismatch_reports++;
                    end
                    got++;
                    total_vectors++;
                    last_edge = edge_count;
                    last_time = $realtime;
                end
            end else begin
                if (vec_strobe !== 1'b0)
                    fail("vec_strobe unknown");
                if (pin_out !== SAFE_PINS && unsafe_reports < 3) begin
                    fail($sformatf("pins not safe with vec_strobe low:%s", pin_diff(pin_out, SAFE_PINS)));
                    unsafe_reports++;
                end
                if (pattern_open && got > 0 && !dropped) begin
                    dropped = 1'b1;
                    if (got < exp_count && !prefix_ok)
                        fail($sformatf("vec_strobe dropped after %0d of %0d vectors", got, exp_count));
                end
            end
            if (stream_hold !== 1'b0 && stream_hold !== 1'b1)
                fail("stream_hold unknown");
        end
    end

    // ------------------------------------------------------------------
    // APB master
    //
    // Signals change 2 ns after the rising pclk edge. pready is looked at
    // 1 ns before the next rising edge, which samples the same value.

    int      apb_cycles = 0;
    int      apb_accesses = 0;
    int      short_accesses = 0;

    // One process runs every access, so the bench's many call sites stay
    // small after Verilator inlines them.
    bit          request_write = 1'b0;
    logic [11:0] request_address = 12'h0;
    logic [31:0] request_wdata = 32'h0;
    logic [31:0] answer_rdata = 32'h0;
    logic        answer_error = 1'b0;
    int          requests = 0;
    int          answers = 0;

    initial begin : apb_master
        int  cycles;
        bit  finished;
        real since;
        forever begin
            wait (requests != answers);
            since = $realtime - last_bus_rise;
            if (since < APB_DRIVE_NS - 0.01 || since > APB_DRIVE_NS + 0.01) begin
                @(posedge bus_clk);
                #(APB_DRIVE_NS);
            end
            psel = 1'b1;
            penable = 1'b0;
            pwrite = request_write;
            paddr = request_address;
            pwdata = request_write ? request_wdata : 32'h0;

            @(posedge bus_clk);
            #(APB_DRIVE_NS);
            penable = 1'b1;
            cycles = 1;
            finished = 1'b0;
            answer_rdata = 32'h0;
            answer_error = 1'b0;
            while (!finished) begin
                @(negedge bus_clk);
                #(bus_half() - 1.0);
                if (pready === 1'b1) begin
                    finished = 1'b1;
                    answer_rdata = prdata;
                    answer_error = pslverr;
                end else if (pready !== 1'b0) begin
                    fail("pready unknown");
                end
                @(posedge bus_clk);
                cycles++;
                if (!finished && cycles > APB_TIMEOUT) begin
                    fail($sformatf("APB %s at %03h: no pready after %0d cycles", request_write ? "write" : "read", request_address, cycles));
                    finished = 1'b1;
                    answer_error = 1'bx;
                end
            end
            #(APB_DRIVE_NS);
            psel = 1'b0;
            penable = 1'b0;
            apb_cycles = cycles;
            apb_accesses++;

            // An access refused at once ends in two cycles with pslverr, any
            // other takes three or more. Reported once and counted, so the
            // run goes on to other checks.
            if (cycles < 3 && answer_error !== 1'b1) begin
                if (short_accesses == 0)
                    fail($sformatf("APB %s at %03h took %0d pclk cycles, at least 3 expected (pslverr %b)",
                                   request_write ? "write" : "read", request_address, cycles, answer_error));
                short_accesses++;
            end
            if (answer_error !== 1'b0 && answer_error !== 1'b1)
                fail($sformatf("pslverr unknown at %03h", request_address));
            else if (!request_write && answer_error === 1'b1 && answer_rdata !== 32'h0)
                fail($sformatf("read at %03h ended with pslverr but returned %08h", request_address, answer_rdata));
            else if (!request_write && answer_error === 1'b0 && $isunknown(answer_rdata))
                fail($sformatf("read at %03h returned %08h", request_address, answer_rdata));
            answers++;
        end
    end

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
        if (requests != answers)
            fail("two APB accesses at once in the bench");
        request_write = write;
        request_address = address;
        request_wdata = wdata;
        requests++;
        wait (answers == requests);
        rdata = answer_rdata;
        error = answer_error;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error = 1'b0);
        logic [31:0] rdata;
        logic        error;
        apb_access(1'b1, address, wdata, rdata, error);
        if (error !== expect_error)
            fail($sformatf("APB write %08h at %03h: pslverr %b, expected %b", wdata, address, error, expect_error));
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input bit expect_error = 1'b0);
        logic error;
        apb_access(1'b0, address, 32'h0, rdata, error);
        if (error !== expect_error)
            fail($sformatf("APB read at %03h: pslverr %b, expected %b", address, error, expect_error));
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] wanted, input logic [31:0] mask = '1);
        logic [31:0] value;
        apb_read(address, value);
        if ((value & mask) !== (wanted & mask))
            fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, value, wanted, mask));
    endtask

    // Repeat a read until the bridge answers without pslverr, as after a reset.
    task automatic wait_bridge_ready();
        logic [31:0] value;
        logic        error;
        int          tries;
        tries = 0;
        do begin
            apb_access(1'b0, ADDR_ID, 32'h0, value, error);
            tries++;
        end while (error === 1'b1 && tries < 40);
        if (error !== 1'b0)
            fail("APB bridge still ends accesses with pslverr");
        else if (value !== ID_VALUE)
            fail($sformatf("ID reads %08h", value));
    endtask

    // ------------------------------------------------------------------
    // table loader

    logic [31:0] desc_shadow [256];
    bit          desc_known [256];
    logic [31:0] wt_shadow [128];
    bit          wt_known [128];

    task automatic forget_tables();
        for (int n = 0; n < 256; n++)
            desc_known[n] = 1'b0;
        for (int n = 0; n < 128; n++)
            wt_known[n] = 1'b0;
    endtask

    function automatic logic [31:0] wt_word(input int index);
        int base;
        base = 4 * index;
        return {wt_mem[base + 3], wt_mem[base + 2], wt_mem[base + 1], wt_mem[base]};
    endfunction

    task automatic write_desc(input int n, input logic [31:0] value);
        apb_write(ADDR_DESC + 12'(4 * n), value);
        desc_shadow[n] = value;
        desc_known[n] = 1'b1;
    endtask

    task automatic write_wt(input int index, input logic [31:0] value);
        apb_write(ADDR_WT + 12'(4 * index), value);
        wt_shadow[index] = value;
        wt_known[index] = 1'b1;
    endtask

    task automatic load_tables();
        for (int n = 0; n < case_desc_count; n++) begin
            if (!desc_known[n] || desc_shadow[n] !== desc_mem[n]) begin
                write_desc(n, desc_mem[n]);
            end
        end
        for (int index = 0; index < 128; index++) begin
            if (!wt_known[index] || wt_shadow[index] !== wt_word(index)) begin
                write_wt(index, wt_word(index));
            end
        end
    endtask

    // Descriptors used are the loop-begins named in the stream and any entry
    // up to the last nonzero one, which covers a stale entry after the last loop.
    function automatic int descriptors_used();
        int unit_index;
        int units;
        int highest;
        logic [15:0] unit;
        units = 4 * case_words;
        highest = -1;
        unit_index = 0;
        while (unit_index < units) begin
            unit = stream_mem[case_base + unit_index / 4][16 * (unit_index % 4) +: 16];
            if (unit[15:12] == 4'd1) begin
                unit_index += 9;
            end else begin
                if (unit[15:12] == 4'd3 && int'(unit[7:0]) > highest)
                    highest = int'(unit[7:0]);
                unit_index++;
            end
        end
        for (int n = 0; n < 256; n++)
            if (desc_mem[n] != 32'h0 && n > highest)
                highest = n;
        return highest + 1;
    endfunction

    // A case may be loaded above word 0 of stream_mem, so that a second
    // stream can follow the first on the lanes.
    task automatic load_case(input string name, input int base = 0);
        string directory;
        directory = {"tests/cases/", name, "/"};
        for (int n = 0; n < 8; n++)
            meta[n] = 32'hDEAD_BEEF;
        $readmemh({directory, "meta.hex"}, meta);
        if (meta[0] === 32'hDEAD_BEEF || meta[0] == 0 || base + meta[0] > STREAM_MAX || meta[1] > VECTOR_MAX || $isunknown(meta[1]))
            $fatal(1, "BENCH FAIL: case %s: meta.hex missing or out of range", name);
        case_name = name;
        case_base = base;
        case_words = int'(meta[0]);
        case_vectors = int'(meta[1]);
        case_error = meta[2];
        case_cause = meta[3];
        case_wt_depth = int'(meta[4]);
        if (case_wt_depth != design_depth && name != "symbol_range") begin
            fail($sformatf("case %s was computed for WT_DEPTH %0d, the block stores %0d entries", name, case_wt_depth, design_depth));
            $finish;
        end

        stream_mem[base + case_words - 1] = 'x;
        $readmemh({directory, "stream.hex"}, stream_mem, base);
        if ($isunknown(stream_mem[base + case_words - 1]))
            $fatal(1, "BENCH FAIL: case %s: stream.hex shorter than %0d words", name, case_words);
        desc_mem[255] = 'x;
        $readmemh({directory, "desc.hex"}, desc_mem);
        wt_mem[511] = 'x;
        $readmemh({directory, "wt.hex"}, wt_mem);
        if ($isunknown(desc_mem[255]) || $isunknown(wt_mem[511]))
            $fatal(1, "BENCH FAIL: case %s: desc.hex or wt.hex incomplete", name);
        if (case_vectors > 0) begin
            expect_mem[case_vectors - 1] = 'x;
            $readmemh({directory, "expect.hex"}, expect_mem);
            if ($isunknown(expect_mem[case_vectors - 1]))
                $fatal(1, "BENCH FAIL: case %s: expect.hex shorter than %0d vectors", name, case_vectors);
        end
        case_desc_count = descriptors_used();
    endtask

    // ------------------------------------------------------------------
    // resets

    task automatic reset_everything();
        lane_rst_n = '{1'b1, 1'b1, 1'b1, 1'b1};
        core_rst_n = 1'b1;
        presetn = 1'b1;
        #2.0;
        lane_rst_n = '{1'b0, 1'b0, 1'b0, 1'b0};
        core_rst_n = 1'b0;
        presetn = 1'b0;
        #60.0;
        monitor_on = 1'b1;
        #140.0;
        for (int lane = 0; lane < 4; lane++)
            lane_rst_n[lane] = 1'b1;
        @(posedge pclk);
        #(APB_DRIVE_NS);
        core_rst_n = 1'b1;
        presetn = 1'b1;
        forget_tables();
    endtask

    // Pulse a reset so that it ends 2 ns after a rising pclk edge, where an
    // APB access can begin at once.
    task automatic pulse_reset(input bit lanes [4], input bit core, input bit apb);
        bit  any_lane;
        real width;
        any_lane = lanes[0] | lanes[1] | lanes[2] | lanes[3];
        width = 0.0;
        if (any_lane)
            width = LANE_RESET_NS;
        if (core && CORE_RESET_NS > width)
            width = CORE_RESET_NS;
        if (apb && APB_RESET_NS > width)
            width = APB_RESET_NS;

        @(posedge pclk);
        #(APB_DRIVE_NS + 4.0 * PCLK_PERIOD_NS - width);
        for (int lane = 0; lane < 4; lane++)
            if (lanes[lane])
                lane_rst_n[lane] = 1'b0;
        if (core)
            core_rst_n = 1'b0;
        if (apb)
            presetn = 1'b0;

        if (any_lane) begin
            #(LANE_RESET_NS);
            for (int lane = 0; lane < 4; lane++)
                lane_rst_n[lane] = 1'b1;
        end
        #(width - (any_lane ? LANE_RESET_NS : 0.0));
        core_rst_n = 1'b1;
        presetn = 1'b1;
        if (core)
            forget_tables();
    endtask

    // ------------------------------------------------------------------
    // pattern control

    task automatic wait_lock();
        logic [31:0] status;
        realtime limit;
        limit = $realtime + 12000.0;
        do begin
            repeat (20) @(posedge pclk);
            apb_read(ADDR_STATUS, status);
        end while (status[7:4] != 4'hF && $realtime < limit);
        if (status[7:4] != 4'hF)
            fail($sformatf("lanes not locked, STATUS %08h", status));
    endtask

    // Arm just ahead of a marker slot so the START follows within a few
    // hundred nanoseconds.
    // The lanes are locked and no stream is on its way, so the lane flags
    // may be cleared. A cut HUNT (LANES bit 4) is left for the run to clear.
    task automatic arm_and_launch(input int words);
        wait_lock();
        apb_write(ADDR_LANES, LANES_LOST);
        while (!((decided_slot % MARKER_GAP) >= 180 && (decided_slot % MARKER_GAP) <= 200))
            @(posedge lane_clk[0]);
        apb_write(ADDR_CTRL, 32'h1);
        src_launch(words);
    endtask

    // Short streams lower PREFILL, since the decoder holds up to about
    // twelve words once primed and the level can never reach 64.
    int prefill_override = -1;

    function automatic int prefill_for(input int words);
        if (prefill_override >= 0)
            return prefill_override;
        if (words >= 84)
            return 64;
        return words > 20 ? words - 20 : 0;
    endfunction

    task automatic prepare_pattern(input int words, input int vectors, input bit prefix);
        load_tables();
        apb_write(ADDR_PREFILL, prefill_for(words));
        apb_write(ADDR_ERROR, ERR_ALL);
        expect_pattern(vectors, prefix);
    endtask

    // Wait until PRIMED or an error; returns the STATUS and ERROR seen.
    // A stream shorter than the default PREFILL is strobed only once it is
    // all in the FIFO, because literal runs consume faster than the lanes
    // deliver and would underrun.
    task automatic wait_primed(output logic [31:0] status, output logic [31:0] error, input bit whole_stream = 1'b1,
                               input real limit_ns = 40000.0);
        realtime limit;
        limit = $realtime + limit_ns;
        error = 0;
        if (whole_stream && src_words < 84) begin
            while ((src_pending || src_next < src_words) && $realtime < limit)
                @(posedge lane_clk[0]);
            repeat (20) @(posedge lane_clk[0]);
            repeat (30) @(posedge core_clk);
        end
        do begin
            apb_read(ADDR_STATUS, status);
            if (!status[ST_PRIMED])
                apb_read(ADDR_ERROR, error);
        end while (!status[ST_PRIMED] && error == 0 && $realtime < limit);
        if (!status[ST_PRIMED] && error == 0)
            fail($sformatf("case %s not primed after %0.0f ns, STATUS %08h", case_name, limit_ns, status));
    endtask

    task automatic strobe(input int length = 1);
        @(posedge core_clk);
        #(STROBE_DRIVE_NS);
        sync_strobe = 1'b1;
        strobe_edge = edge_count + 1;
        repeat (length) @(posedge core_clk);
        #(STROBE_DRIVE_NS);
        sync_strobe = 1'b0;
    endtask

    // Lane reset, lock, then the flags cleared: the way out of a refused arm.
    task automatic recover_lanes();
        bit lanes [4];
        lanes = '{1'b1, 1'b1, 1'b1, 1'b1};
        pulse_reset(lanes, 1'b0, 1'b0);
        wait_lock();
        apb_write(ADDR_LANES, LANES_LOST | LANES_CUT);
        read_expect(ADDR_LANES, 32'h0);
    endtask

    // After a START error: a cut HUNT with its START still unsent is
    // cleared, and one whose START went out needs the lanes reset.
    task automatic after_start_error(input bit start_sent);
        logic [31:0] flags;
        apb_read(ADDR_LANES, flags);
        if (flags & LANES_CUT) begin
            if (start_sent)
                recover_lanes();
            else
                apb_write(ADDR_LANES, LANES_CUT);
        end
    endtask

    int fifo_min = 1000;
    int fifo_max = 0;
    int fifo_early_sum = 0;
    int fifo_early_count = 0;
    int fifo_late_sum = 0;
    int fifo_late_count = 0;
    bit sample_fifo = 0;

    // Wait for the pattern to end, then for the pipeline to drain.
    task automatic wait_end(input real limit_ns = 400000.0, input bit stop_source = 1'b1);
        logic [31:0] status;
        logic [31:0] level;
        realtime limit;
        limit = $realtime + limit_ns;
        forever begin
            repeat (24) @(posedge core_clk);
            apb_read(ADDR_STATUS, status);
            if (!status[ST_ARMED] && !status[ST_RUNNING])
                break;
            if (sample_fifo && got > exp_count / 10 && got < exp_count - exp_count / 10) begin
                apb_read(ADDR_FIFO_LEVEL, level);
                if (int'(level) < fifo_min)
                    fifo_min = int'(level);
                if (int'(level) > fifo_max)
                    fifo_max = int'(level);
                if (got < exp_count / 3) begin
                    fifo_early_sum += int'(level);
                    fifo_early_count++;
                end else if (got > exp_count - exp_count / 3) begin
                    fifo_late_sum += int'(level);
                    fifo_late_count++;
                end
            end
            if ($realtime > limit) begin
                fail($sformatf("case %s still running after %0.0f ns, STATUS %08h, %0d vectors", case_name, limit_ns, status, got));
                break;
            end
        end
        for (int wait_cycles = 0; wait_cycles < 64 && got < exp_count && !dropped; wait_cycles++)
            @(posedge core_clk);
        repeat (16) @(posedge core_clk);
        if (stop_source)
            src_abandon();
    endtask

    // Check the vector count, ERROR, CAUSE and STATUS after a pattern.
    task automatic check_end(input logic [31:0] wanted_error, input logic [31:0] allowed_error, input int wanted_cause);
        logic [31:0] error;
        logic [31:0] cause;
        logic [31:0] status;
        if (!prefix_ok && got != exp_count)
            fail($sformatf("case %s: %0d vectors reached the pins, %0d expected", case_name, got, exp_count));
        apb_read(ADDR_ERROR, error);
        apb_read(ADDR_CAUSE, cause);
        apb_read(ADDR_STATUS, status);
        if ((error & ~allowed_error) !== wanted_error)
            fail($sformatf("case %s: ERROR %03h, expected %03h (also allowed %03h)", case_name, error, wanted_error, allowed_error));
        if (wanted_cause >= 0 && cause !== wanted_cause)
            fail($sformatf("case %s: CAUSE %0d, expected %0d", case_name, cause, wanted_cause));
        if ((wanted_error & 32'hFF) == 0 && status[3:0] !== 4'b1000)
            fail($sformatf("case %s: STATUS %08h after HALT, DONE alone expected in bits 3:0", case_name, status));
        if ((wanted_error & 32'hFF) != 0 && status[3:0] !== 4'b0000)
            fail($sformatf("case %s: STATUS %08h after an error, bits 3:0 should be clear", case_name, status));
        $display("  case %-18s %6d vectors  ERROR %03h  CAUSE %0d  latency %0d", case_name, got, error, cause, first_latency);
        if ((error & ~allowed_error) !== wanted_error) begin
            logic [31:0] marks;
            logic [31:0] level;
            logic [31:0] flags;
            apb_read(ADDR_EB_HWM, marks);
            apb_read(ADDR_FIFO_LEVEL, level);
            apb_read(ADDR_LANES, flags);
            $display("    STATUS %08h, LANES %02h, EB_HWM %0d %0d %0d %0d, FIFO_LEVEL %0d, strobe at edge %0d, START sent at edge %0d",
                     status, flags, marks[6:0], marks[14:8], marks[22:16], marks[30:24], level, strobe_edge, start_edge);
        end
    endtask

    // One case from arm to the end, checked against its files.
    task automatic run_case(input string name);
        logic [31:0] status;
        logic [31:0] error;
        load_case(name);
        prepare_pattern(case_words, case_vectors, 1'b0);
        arm_and_launch(case_words);
        wait_primed(status, error);
        if (status[ST_PRIMED])
            strobe();
        wait_end();
        check_end(case_error, 32'h0, int'(case_cause));
    endtask

    // ------------------------------------------------------------------
    // bench-made stream: every symbol on every pin, then a repeat

    task automatic make_symbol_case(input int depth);
        int unit_index;
        int vector_index;
        logic [127:0] vector;
        logic [15:0]  units [200];
        for (int entry = 0; entry < 512; entry++)
            wt_mem[entry] = 8'(rnd());
        for (int n = 0; n < 256; n++)
            desc_mem[n] = 32'h0;
        unit_index = 0;
        vector_index = 0;
        for (int step = 0; step < 16; step++) begin
            for (int pin = 0; pin < 32; pin++)
                vector[4 * pin +: 4] = 4'((step + pin) % 16);
            units[unit_index] = 16'h1000;
            unit_index++;
            for (int part = 0; part < 8; part++) begin
                units[unit_index] = vector[16 * part +: 16];
                unit_index++;
            end
            for (int pin = 0; pin < 32; pin++) begin
                if ((step + pin) % 16 < depth)
                    expect_mem[vector_index][8 * pin +: 8] = wt_mem[16 * pin + (step + pin) % 16];
                else
                    expect_mem[vector_index][8 * pin +: 8] = 8'h08;
            end
            vector_index++;

            // runs of four literals keep the read-ahead window ahead of the decoder
            if (step % 4 == 3) begin
                units[unit_index] = 16'h2008;
                unit_index++;
                for (int copy = 0; copy < 8; copy++) begin
                    expect_mem[vector_index] = expect_mem[vector_index - 1];
                    vector_index++;
                end
            end
        end
        units[unit_index] = 16'h5000;
        unit_index++;
        while (unit_index % 4 != 0) begin
            units[unit_index] = 16'h0000;
            unit_index++;
        end
        for (int word = 0; word < unit_index / 4; word++)
            stream_mem[word] = {units[4 * word + 3], units[4 * word + 2], units[4 * word + 1], units[4 * word]};
        case_name = "bench_symbols";
        case_words = unit_index / 4;
        case_vectors = vector_index;
        case_error = depth < 16 ? ERR_SYMBOL : 32'h0;
        case_cause = 0;
        case_desc_count = 0;
    endtask

    // bench-made stream: an out-of-range symbol on each pin in turn, each
    // followed by a long run of clean vectors

    localparam int CLEAN_RUN = 120;

    function automatic logic [127:0] clean_vector(input int depth);
        logic [127:0] vector;
        for (int pin = 0; pin < 32; pin++)
            vector[4 * pin +: 4] = 4'(rnd() % depth);
        return vector;
    endfunction

    task automatic make_pin_range_case(input int depth);
        int unit_index;
        int vector_index;
        logic [127:0] vector;
        logic [15:0]  units [704];
        for (int entry = 0; entry < 512; entry++)
            wt_mem[entry] = 8'(rnd());
        for (int n = 0; n < 256; n++)
            desc_mem[n] = 32'h0;
        unit_index = 0;
        vector_index = 0;
        for (int step = 0; step < 64; step++) begin
            vector = clean_vector(depth);
            // The lowest symbol out of range, so a range bound raised by
            // any amount on one pin is seen.
            if (step % 2 == 0)
                vector[4 * (step / 2) +: 4] = 4'(depth);
            units[unit_index] = 16'h1000;
            unit_index++;
            for (int part = 0; part < 8; part++) begin
                units[unit_index] = vector[16 * part +: 16];
                unit_index++;
            end
            units[unit_index] = 16'h2000 | 16'(step % 2 == 0 ? 1 : CLEAN_RUN);
            unit_index++;
            for (int pin = 0; pin < 32; pin++) begin
                if (vector[4 * pin +: 4] < depth)
                    expect_mem[vector_index][8 * pin +: 8] = wt_mem[16 * pin + int'(vector[4 * pin +: 4])];
                else
                    expect_mem[vector_index][8 * pin +: 8] = 8'h08;
            end
            vector_index++;
            for (int copy = 0; copy < (step % 2 == 0 ? 1 : CLEAN_RUN); copy++) begin
                expect_mem[vector_index] = expect_mem[vector_index - 1];
                vector_index++;
            end
        end
        units[unit_index] = 16'h5000;
        unit_index++;
        while (unit_index % 4 != 0) begin
            units[unit_index] = 16'h0000;
            unit_index++;
        end
        for (int word = 0; word < unit_index / 4; word++)
            stream_mem[word] = {units[4 * word + 3], units[4 * word + 2], units[4 * word + 1], units[4 * word]};
        case_name = "bench_pin_range";
        case_words = unit_index / 4;
        case_vectors = vector_index;
        case_error = 32'h0;
        case_cause = 0;
        case_desc_count = 0;
    endtask

    task automatic wait_vectors(input int count);
        realtime limit;
        limit = $realtime + 20000.0;
        while (got < count && !dropped && $realtime < limit)
            @(posedge core_clk);
        if (got < count)
            fail($sformatf("case %s: %0d vectors reached the pins, waiting for %0d", case_name, got, count));
    endtask

    // ERROR bit 8 after each pin's symbol, cleared and still clear before the next one
    task automatic run_pin_range(input int depth);
        logic [31:0] status;
        logic [31:0] error;
        int clean_first;
        make_pin_range_case(depth);
        prepare_pattern(case_words, case_vectors, 1'b0);
        arm_and_launch(case_words);
        wait_primed(status, error);
        strobe();
        for (int pin = 0; pin < 32; pin++) begin
            clean_first = pin * (CLEAN_RUN + 3) + 2;
            wait_vectors(clean_first + 2);
            apb_read(ADDR_ERROR, error);
            if (error !== ERR_SYMBOL)
                fail($sformatf("symbol %0d on pin %0d alone: ERROR %03h, %03h expected", depth, pin, error, ERR_SYMBOL));
            apb_write(ADDR_ERROR, ERR_SYMBOL);
            apb_read(ADDR_ERROR, error);
            if (error !== 32'h0)
                fail($sformatf("ERROR %03h after clearing bit 8 during clean vectors of pin %0d", error, pin));
            if (got >= clean_first + CLEAN_RUN)
                fail($sformatf("bench: the ERROR check of pin %0d ran past its clean vectors", pin));
        end
        wait_end();
        check_end(32'h0, 32'h0, 0);
    endtask

    // ------------------------------------------------------------------
    // runs

    int debug_skew = 0;
    int design_depth = 16;

    // Entries at or above WT_DEPTH read zero, which gives the depth the
    // block was built with.
    task automatic probe_depth();
        logic [31:0] value;
        for (int word = 0; word < 4; word++)
            apb_write(ADDR_WT + 12'(4 * word), 32'hF1F1_F1F1);
        design_depth = 16;
        for (int word = 3; word >= 0; word--) begin
            apb_read(ADDR_WT + 12'(4 * word), value);
            for (int entry = 3; entry >= 0; entry--)
                if (value[8 * entry +: 8] == 8'h00)
                    design_depth = 4 * word + entry;
        end
        $display("  waveform table depth read back: %0d", design_depth);
    endtask

    task automatic start_run();
        reset_everything();
        wait_bridge_ready();
        probe_depth();
        wait_lock();
        if (debug_skew > 0)
            set_skews(0, 0, 0, debug_skew);
    endtask

    task automatic test_workload();
        real rate;
        real expected_rate;
        idle_permille = 0;
        run_case("workload");
        rate = (got - 1) * 1000.0 / (last_time - first_time);
        expected_rate = 1000.0 / (2.0 * core_half);
        $display("FIGURE mvectors_per_s %0.3f", rate);
        $display("FIGURE cycles %0d", last_edge - strobe_edge + 1);
        if (rate < expected_rate * 0.999)
            fail($sformatf("%0.3f Mvectors/s, %0.3f expected", rate, expected_rate));
        $display("covered: workload case, %0d vectors, source at the limits, %0d slots held back by stream_hold", got, hold_blocked);
    endtask

    bit trial_started = 0;

    task automatic latency_trial(input int delay, input int must, input int length, inout int starts, inout int refusals);
        logic [31:0] status;
        logic [31:0] error;
        prepare_pattern(case_words, case_vectors, 1'b0);
        arm_and_launch(case_words);
        if (must < 0) begin
            // Strobe at once and cancel the START. A START already in the
            // buffers would look like the next pattern's, which the errors
            // run covers on its own.
            strobe(length);
            if (start_slot >= 0)
                fail("bench: START sent before the early strobe");
            src_abandon();
        end else begin
            if (delay < 0) begin
                wait_primed(status, error, 1'b0);
            end else begin
                wait (start_slot >= 0);
                while (edge_count < start_edge + delay)
                    @(posedge core_clk);
            end
            strobe(length);
        end
        wait_end(60000.0);
        apb_read(ADDR_ERROR, error);
        if (error == ERR_START) begin
            refusals++;
            trial_started = 1'b0;
            if (got != 0)
                fail($sformatf("START error after %0d vectors", got));
            if (must > 0)
                fail($sformatf("case %s: START error with the strobe %0d cycles after START sent, block was primed", case_name, delay));
            expect_pattern(0, 1'b0);
            check_end(ERR_START, 32'h0, -1);
            after_start_error(start_slot >= 0);
        end else begin
            starts++;
            trial_started = 1'b1;
            if (must < 0)
                fail($sformatf("case %s: started from a strobe %0d cycles after START was sent", case_name, delay));
            check_end(case_error, 32'h0, int'(case_cause));
        end
    endtask

    task automatic test_latency();
        int starts;
        int refusals;
        int ppm_mode;
        int skews [4];
        int primed_delay;
        int low;
        int high;
        int middle;
        int stepped_refusals;
        string names [2];
        names[0] = "short_literal";
        names[1] = "short_loops";
        starts = 0;
        refusals = 0;
        stepped_refusals = 0;
        for (int skew = 0; skew <= 8; skew++) begin
            ppm_mode = skew % 3;
            for (int lane = 0; lane < 4; lane++) begin
                if (ppm_mode == 0)
                    set_lane_ppm(lane, 200);
                else if (ppm_mode == 1)
                    set_lane_ppm(lane, -200);
                else
                    set_lane_ppm(lane, lane % 2 == 0 ? 200 : -200);
            end
            skews[0] = 0;
            skews[1] = rnd_range(0, skew);
            skews[2] = rnd_range(0, skew);
            skews[3] = skew;
            if (skew % 2 == 1) begin
                skews[0] = skew;
                skews[3] = 0;
            end
            set_skews(skews[0], skews[1], skews[2], skews[3]);
            $display("skew %0d words (lanes %0d %0d %0d %0d), lane clocks %0d %0d %0d %0d ppm",
                     skew, skews[0], skews[1], skews[2], skews[3], lane_ppm[0], lane_ppm[1], lane_ppm[2], lane_ppm[3]);
            for (int which = 0; which < 2; which++) begin
                load_case(names[which]);
                // primed first: measures the fill time and must start
                latency_trial(-1, 1, 1 + (skew % 3), starts, refusals);
                primed_delay = int'(first_edge - START_LATENCY - start_edge);
                // stepped strobes across the fill window
                // strobes stepped by bisection onto the first cycle that starts
                low = 0;
                high = primed_delay;
                while (high - low > 1) begin
                    middle = (low + high) / 2;
                    latency_trial(middle, 0, 1, starts, refusals);
                    if (trial_started) begin
                        high = middle;
                    end else begin
                        low = middle;
                        stepped_refusals++;
                    end
                end
                $display("  %s: strobe %0d cycles after START refused, %0d cycles after started at t+%0d",
                         names[which], low, high, START_LATENCY);
            end
            // before the START is sent: must be refused
            latency_trial(0, -1, 1, starts, refusals);
        end
        if (stepped_refusals == 0)
            fail("the strobe sweep did not cross the fill window");
        $display("FIGURE start_latency_cycles %0d", START_LATENCY);
        $display("covered: skew 0..8 words, lane clocks +200, -200 and mixed ppm, short_literal and short_loops, %0d starts at t+%0d, %0d START errors",
                 starts, START_LATENCY, refusals);
    endtask

    task automatic run_case_list(input string names [$]);
        foreach (names[n])
            run_case(names[n]);
    endtask

    task automatic test_loops();
        string names [$];
        names = '{"dr1_shared_start", "dr1_shared_end", "dr1_siblings", "dr1_eight_deep", "dr1_body_lengths",
                  "dr1_counts", "dr1_stale", "dr1_queue", "dr1_early_jumps", "dr1_passed_copies",
                  "dr3_loop_tokens", "dr3_group_edges", "dr1_level_jumps", "dr1_restart_reads", "dr1_pushed_ends",
                  "dr1_pushed_lasts", "dr8_body_511", "dr8_body_512"};
        idle_permille = 10;
        run_case_list(names);
        $display("covered: %0d loop cases, every vector compared, no strobe hole", names.size());
    endtask

    // An error case: also checks that ERROR bits other than 7 leave CAUSE, and bit 7 clears it.
    task automatic test_body_errors();
        string names [$];
        names = '{"dr8_body_513", "dr8_body_602", "err_opcode", "err_repeat_first", "err_desc_order",
                  "err_halt_open", "err_nine_deep", "err_group_long"};
        foreach (names[n]) begin
            run_case(names[n]);
            if (case_error == 0)
                fail($sformatf("case %s is expected to end with an error", names[n]));
            apb_write(ADDR_ERROR, ERR_ALL & ~ERR_PATTERN);
            read_expect(ADDR_CAUSE, case_cause);
            read_expect(ADDR_ERROR, case_error & ERR_PATTERN);
            apb_write(ADDR_ERROR, ERR_PATTERN);
            read_expect(ADDR_ERROR, 32'h0);
            read_expect(ADDR_CAUSE, 32'h0);
        end
        $display("covered: %0d error cases, vectors before the error, safe outputs after, ERROR and CAUSE, CAUSE cleared with ERROR bit 7", names.size());
    endtask

    // Start a long pattern and let it run a while before something breaks it.
    task automatic start_long_pattern(input string name, input int run_cycles);
        logic [31:0] status;
        logic [31:0] error;
        load_case(name);
        prepare_pattern(case_words, case_vectors, 1'b1);
        arm_and_launch(case_words);
        wait_primed(status, error);
        strobe();
        repeat (run_cycles) @(posedge core_clk);
        if (got == 0)
            fail($sformatf("case %s did not start", name));
    endtask

    task automatic check_cut_pattern();
        repeat (64) @(posedge core_clk);
        if (!dropped)
            fail("vectors still driven after the fault");
        src_abandon();
    endtask

    task automatic clean_short_pattern();
        wait_lock();
        run_case("short_literal");
    endtask

    // First access after a reset: a descriptor write, which must land exactly
    // when it ends without pslverr.
    task automatic first_access_write(input int n, input logic [31:0] value);
        logic [31:0] rdata;
        logic        error;
        logic [31:0] old;
        old = desc_shadow[n];
        apb_access(1'b1, ADDR_DESC + 12'(4 * n), value, rdata, error);
        wait_bridge_ready();
        apb_read(ADDR_DESC + 12'(4 * n), rdata);
        if (error === 1'b0 && rdata !== value)
            fail($sformatf("descriptor %0d reads %08h after a write of %08h without pslverr", n, rdata, value));
        if (error === 1'b1 && rdata !== old)
            fail($sformatf("descriptor %0d reads %08h after a write of %08h with pslverr, %08h expected", n, rdata, value, old));
        desc_shadow[n] = rdata;
        desc_known[n] = 1'b1;
        $display("  first access after the reset: pslverr %b", error);
    endtask

    task automatic test_resets();
        bit lanes [4];
        logic [31:0] status;
        logic [31:0] error;
        idle_permille = 10;
        write_desc(200, 32'h0001_2345);

        // each lane alone
        for (int lane = 0; lane < 4; lane++) begin
            lanes = '{1'b0, 1'b0, 1'b0, 1'b0};
            lanes[lane] = 1'b1;
            start_long_pattern("long_2to1", 150);
            pulse_reset(lanes, 1'b0, 1'b0);
            apb_read(ADDR_STATUS, status);
            if (status[4 + lane] !== 1'b0)
                fail($sformatf("lane %0d still locked right after its reset, STATUS %08h", lane, status));
            check_cut_pattern();
            check_end(ERR_EB_RESET, ERR_LOCK, 0);
            $display("  lane_rst_n%0d alone, 50 ns: %0d vectors, then safe", lane, got);
            clean_short_pattern();
        end

        // core alone
        start_long_pattern("long_2to1", 150);
        lanes = '{1'b0, 1'b0, 1'b0, 1'b0};
        pulse_reset(lanes, 1'b1, 1'b0);
        first_access_write(200, 32'h0002_3456);
        check_cut_pattern();
        read_expect(ADDR_ERROR, 32'h0);
        // a core reset leaves the lane receivers locked
        read_expect(ADDR_STATUS, 32'h0F0, 32'hFF);
        $display("  core_rst_n alone, 80 ns: %0d vectors, then safe", got);
        clean_short_pattern();

        // APB alone: the pattern must not notice
        load_case("workload");
        prepare_pattern(case_words, case_vectors, 1'b0);
        arm_and_launch(case_words);
        wait_primed(status, error);
        strobe();
        repeat (200) @(posedge core_clk);
        pulse_reset(lanes, 1'b0, 1'b1);
        first_access_write(200, 32'h0003_4567);
        wait_end();
        check_end(32'h0, 32'h0, 0);
        $display("  presetn alone, 80 ns, mid-pattern: pattern completed");

        // everything together
        start_long_pattern("long_2to1", 150);
        lanes = '{1'b1, 1'b1, 1'b1, 1'b1};
        pulse_reset(lanes, 1'b1, 1'b1);
        first_access_write(200, 32'h0004_5678);
        check_cut_pattern();
        read_expect(ADDR_ERROR, 32'h0);
        $display("  all resets together: %0d vectors, then safe", got);
        clean_short_pattern();

        // Lane resets with the lane clocks stopped. The receivers are reset
        // asynchronously, so lock must fall with no lane clock edge.
        wait_lock();
        for (int lane = 0; lane < 4; lane++) begin
            @(negedge lane_clk[lane]);
            lane_clk_on[lane] = 1'b0;
        end
        #(20.0);
        lane_rst_n = '{1'b0, 1'b0, 1'b0, 1'b0};
        #(LANE_RESET_NS);
        lane_rst_n = '{1'b1, 1'b1, 1'b1, 1'b1};
        repeat (2) @(posedge pclk);
        apb_read(ADDR_STATUS, status);
        if (status[7:4] !== 4'h0)
            fail($sformatf("lanes still locked after a reset with their clocks stopped, STATUS %08h", status));
        for (int lane = 0; lane < 4; lane++) begin
            @(negedge lane_clk[lane]);
            lane_clk_on[lane] = 1'b1;
        end
        clean_short_pattern();
        $display("  lane resets with the lane clocks stopped: lock dropped, then a clean pattern");
        $display("covered: lane_rst_n0..3, core_rst_n, presetn alone and all together at minimum length mid-pattern, access in the first pclk cycle after each, lane resets with stopped lane clocks");
    endtask

    // A table write with a reset pulse starting in one of its pclk cycles.
    task automatic reset_during_write(input bit core, input int cycle, input int target);
        logic [11:0] address;
        logic [11:0] neighbour;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] next_value;
        logic [31:0] neighbour_value;
        logic [31:0] rdata;
        logic        write_error;
        logic        next_error;

        // core reset may clear the waveform tables, so it targets descriptors
        if (core) begin
            address = ADDR_DESC + 12'(4 * target);
            neighbour = ADDR_DESC + 12'(4 * (target + 1));
        end else begin
            // entries 0 to 3 of a pin, which every table depth stores
            address = ADDR_WT + 12'(16 * target);
            neighbour = ADDR_WT + 12'(16 * (target + 1));
        end
        old_value = rnd();
        new_value = ~old_value;
        next_value = rnd();
        apb_write(address, old_value);
        apb_read(neighbour, neighbour_value);

        fork
            apb_access(1'b1, address, new_value, rdata, write_error);
            begin
                #(PCLK_PERIOD_NS * cycle);
                if (core)
                    core_rst_n = 1'b0;
                else
                    presetn = 1'b0;
                #(CORE_RESET_NS);
                core_rst_n = 1'b1;
                presetn = 1'b1;
            end
        join
        // next access as soon as the reset has ended and the bus is free
        apb_access(1'b1, neighbour, next_value, rdata, next_error);
        wait_bridge_ready();

        apb_read(address, rdata);
        if (rdata !== new_value && rdata !== old_value)
            fail($sformatf("torn write: %03h reads %08h, %08h or %08h expected", address, rdata, old_value, new_value));
        if (write_error === 1'b0 && rdata !== new_value)
            fail($sformatf("%03h reads %08h after a write of %08h without pslverr", address, rdata, new_value));
        apb_read(neighbour, rdata);
        if (next_error === 1'b0 && rdata !== next_value)
            fail($sformatf("first access after reset: %03h reads %08h, %08h written without pslverr", neighbour, rdata, next_value));
        if (next_error === 1'b1 && rdata !== neighbour_value)
            fail($sformatf("first access after reset ended with pslverr, yet %03h changed to %08h", neighbour, rdata));

        // a held write must not be repeated later
        apb_write(address, next_value ^ 32'h5A5A_5A5A);
        read_expect(ADDR_ID, ID_VALUE);
        read_expect(ADDR_STATUS, 32'h0, 32'hF);
        read_expect(address, next_value ^ 32'h5A5A_5A5A);
        $display("  %s pulse in pclk cycle %0d of the write: write pslverr %b, next access pslverr %b",
                 core ? "core_rst_n" : "presetn", cycle, write_error, next_error);
    endtask

    // presetn falls 19 ns after the pclk edge that launches a table write,
    // and the master, reset with the bridge, puts other data on pwdata. When
    // the second core edge after the launch comes before the reset, the core
    // still takes the write, and it must store the launched word.
    task automatic reset_after_launch(input int target, inout int landed, inout int early);
        logic [11:0] address;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] rdata;
        logic        write_error;
        realtime     launch_time;
        realtime     core_edge;

        address = ADDR_WT + 12'(16 * target);
        old_value = rnd();
        new_value = ~old_value;
        apb_write(address, old_value);
        repeat (target % 5) @(posedge pclk);

        fork
            apb_access(1'b1, address, new_value, rdata, write_error);
            begin
                wait (psel === 1'b1 && penable === 1'b0);
                @(posedge pclk);
                launch_time = $realtime;
                @(posedge core_clk);
                core_edge = $realtime;
                #(launch_time + 19.0 - $realtime);
                presetn = 1'b0;
                pwdata = new_value ^ 32'h0F0F_0F0F;
                #(APB_RESET_NS);
                presetn = 1'b1;
            end
        join
        wait_bridge_ready();

        apb_read(address, rdata);
        if (rdata !== new_value && rdata !== old_value)
            fail($sformatf("write cut by presetn: %03h reads %08h, %08h or %08h expected", address, rdata, old_value, new_value));
        if (rdata === new_value)
            landed++;
        if (core_edge - launch_time < 6.0)
            early++;
    endtask

    task automatic test_reset_phase();
        bit lanes [4];
        logic [31:0] status;
        logic [31:0] error;
        int cycles;
        bit core;
        bit apb;
        int landed;
        int early;
        apb_write(ADDR_WT, 32'h0);
        cycles = apb_cycles;
        $display("  a table write takes %0d pclk cycles", cycles);
        for (int cycle = 0; cycle <= cycles + 1; cycle++)
            reset_during_write(1'b0, cycle, 4 + cycle);
        for (int cycle = 0; cycle <= cycles + 1; cycle++)
            reset_during_write(1'b1, cycle, 20 + cycle);

        landed = 0;
        early = 0;
        for (int target = 12; target < 22; target++)
            reset_after_launch(target, landed, early);
        $display("  presetn 19 ns after the launch edge, pwdata changed: %0d of 10 writes landed, %0d with a core edge within 6 ns", landed, early);
        if (landed == 0 || early == 0)
            fail("bench: no write was taken by the core after presetn");
        forget_tables();

        // resets from random points of the bench's own traffic
        for (int seed = 0; seed < 3; seed++) begin
            rng_state = 32'h1357_9BDF + 32'(seed) * 32'h0101_0101;
            idle_permille = rnd_range(0, 100);
            load_case(seed % 2 == 0 ? "workload" : "long_2to1");
            prepare_pattern(case_words, case_vectors, 1'b1);
            arm_and_launch(case_words);
            if (seed != 1) begin
                wait_primed(status, error);
                strobe();
            end
            repeat (rnd_range(0, 400)) @(posedge core_clk);
            lanes[0] = rnd() % 2;
            lanes[1] = rnd() % 2;
            lanes[2] = rnd() % 2;
            lanes[3] = rnd() % 2;
            core = rnd() % 2 == 1;
            apb = rnd() % 2 == 1;
            pulse_reset(lanes, core, apb);
            wait_bridge_ready();
            apb_write(ADDR_CTRL, 32'h2);
            repeat (16) @(posedge core_clk);
            if (vec_strobe !== 1'b0)
                fail("vectors still driven after reset and ABORT");
            src_abandon();
            $display("  random start %0d: lane resets %b%b%b%b, core %b, APB %b, %0d vectors before",
                     seed, lanes[3], lanes[2], lanes[1], lanes[0], core, apb, got);
            clean_short_pattern();
        end
        $display("covered: presetn and core_rst_n pulsed in every pclk cycle of a table write, presetn just after a write's launch with pwdata changed, resets at random points of traffic");
    endtask

    task automatic wait_all_slots(input longint slot);
        wait (lane_slot[0] > slot && lane_slot[1] > slot && lane_slot[2] > slot && lane_slot[3] > slot);
    endtask

    // Every lane sends IDLE in one marker slot. Lock must drop there and
    // come back only at the second marker after the gap, because the first
    // one is 512 words from the marker before the gap.
    task automatic check_missing_marker();
        logic [31:0] status;
        longint gap;
        wait_lock();
        gap = (lane_slot[0] / MARKER_GAP + 2) * MARKER_GAP;
        for (int lane = 0; lane < 4; lane++) begin
            corrupt_code[lane] = CODE_IDLE;
            corrupt_slot[lane] = gap;
        end

        wait_all_slots(gap + 20);
        apb_read(ADDR_STATUS, status);
        if (status[7:4] !== 4'h0)
            fail($sformatf("lanes still locked after a missing marker, STATUS %08h", status));

        wait_all_slots(gap + MARKER_GAP + 20);
        apb_read(ADDR_STATUS, status);
        if (status[7:4] !== 4'h0)
            fail($sformatf("lanes locked again on the first marker after a missing one, STATUS %08h", status));

        wait_all_slots(gap + 2 * MARKER_GAP + 20);
        apb_read(ADDR_STATUS, status);
        if (status[7:4] !== 4'hF)
            fail($sformatf("lanes not locked on the second marker after a missing one, STATUS %08h", status));

        for (int lane = 0; lane < 4; lane++) begin
            corrupt_code[lane] = CODE_BAD;
            corrupt_slot[lane] = -1;
        end
    endtask

    // Send data words up to a total of limit and let every lane's drops
    // reach the core.
    task automatic send_upto(input int limit);
        src_limit = limit;
        wait (start_slot >= 0 && src_next >= limit);
        wait_all_slots(decided_slot + 8);
        repeat (10) @(posedge core_clk);
    endtask

    // Single dropped words, with the source deaf to stream_hold and the
    // deskew parked on the START. The drop count crosses to the core as a
    // two-bit Gray code, and the second drop changes only its upper bit.
    task automatic check_single_drops();
        wait_lock();
        apb_write(ADDR_LANES, LANES_LOST);
        hold_ignored = 1'b1;
        src_launch(2 * BUFFER_DEPTH);
        send_upto(BUFFER_DEPTH);
        read_expect(ADDR_LANES, 32'h0);
        send_upto(BUFFER_DEPTH + 1);
        read_expect(ADDR_LANES, LANES_LOST);
        apb_write(ADDR_LANES, LANES_LOST);
        read_expect(ADDR_LANES, 32'h0);
        send_upto(BUFFER_DEPTH + 2);
        read_expect(ADDR_LANES, LANES_LOST);
        apb_write(ADDR_LANES, LANES_LOST);
        send_upto(BUFFER_DEPTH + 3);
        read_expect(ADDR_LANES, LANES_LOST);
        hold_ignored = 1'b0;
        src_abandon();
        recover_lanes();
    endtask

    // A lane reset clears both pointers of every buffer, so every entry must
    // be free for the words that follow it, before any pop.
    task automatic check_cleared_room();
        recover_lanes();
        hold_ignored = 1'b1;
        src_launch(2 * BUFFER_DEPTH);
        send_upto(BUFFER_DEPTH);
        read_expect(ADDR_LANES, 32'h0);
        hold_ignored = 1'b0;
        src_abandon();
        recover_lanes();
    endtask

    // Lane 2 misses the one rising edge that would take its 81st word, with
    // its pin clock held low from the falling edge before. The other lanes
    // drop that word and lane 2 must not. LANES is read before lane 2's next
    // marker, where the missing edge costs it the lock.
    task automatic check_missed_edge();
        longint slot;
        longint next_marker;
        bit     found;
        wait_lock();
        apb_write(ADDR_LANES, LANES_LOST);
        hold_ignored = 1'b1;
        src_launch(2 * BUFFER_DEPTH);
        send_upto(BUFFER_DEPTH);
        read_expect(ADDR_LANES, 32'h0);

        src_limit = BUFFER_DEPTH + 1;
        found = 1'b0;
        while (!found) begin
            @(posedge lane_clk[2]);
            #(LANE_LAUNCH_NS + 1.0);
            slot = lane_slot[2] - 1;
            found = ring_kind[int'(slot % RING)] == SLOT_DATA && ring_index[int'(slot % RING)] == BUFFER_DEPTH;
        end
        @(negedge lane_clk[2]);
        #(1.0);
        lane_clk_on[2] = 1'b0;
        @(negedge lane_clk[2]);
        #(1.0);
        lane_clk_on[2] = 1'b1;

        next_marker = (slot / MARKER_GAP + 1) * MARKER_GAP;
        wait_all_slots(slot + 8);
        repeat (10) @(posedge core_clk);
        read_expect(ADDR_LANES, 32'h0B);
        if (lane_slot[2] >= next_marker)
            fail("bench: LANES was read after lane 2's next marker");
        hold_ignored = 1'b0;
        src_abandon();
        recover_lanes();
    endtask

    // Lane 2 leads the other lanes by 60 slots (12 data words) with the
    // deskew stopped, so its buffer reaches the hold level while the others
    // hold 12 words less. The source sends one word in every fifth slot and
    // reacts in 40 ns, so that the word count shows which lane stopped it.
    //
    // stream_hold rises 67.5 to 92.5 ns after the slot of the word that takes
    // lane 2 to BUFFER_HOLD words (three lane cycles, then two to four core
    // cycles to the pointer register and one more). Slots that start less
    // than 40 ns after the rise still carry data, which is 10 to 13 slots
    // after that word. The next word always goes, five slots on, and the
    // one after it goes unless a marker pushes it past slot 10. A hold
    // from another lane would come 12 words later.
    task automatic check_lead_hold();
        int  saved_idle;
        real saved_reaction;
        longint hold_slot;
        realtime hold_slot_edge;
        saved_idle = idle_permille;
        saved_reaction = reaction_ns;
        set_skews(60, 60, 0, 60);
        apb_write(ADDR_CTRL, 32'h2);
        apb_write(ADDR_LANES, LANES_LOST);
        idle_permille = 0;
        sparse_permille = 200;
        reaction_ns = 40.0;
        src_launch(64);
        wait (start_slot >= 0);

        hold_slot = -1;
        while (hold_slot < 0 && lane_slot[2] < start_slot + 600) begin
            @(posedge lane_clk[2]);
            #(LANE_LAUNCH_NS + 1.0);
            if (ring_kind[int'((lane_slot[2] - 1) % RING)] == SLOT_DATA
                && ring_index[int'((lane_slot[2] - 1) % RING)] == BUFFER_HOLD - 1) begin
                hold_slot = lane_slot[2] - 1;
                hold_slot_edge = ring_launch[int'(hold_slot % RING)] - LANE_LAUNCH_NS;
            end
        end
        if (hold_slot < 0) begin
            fail($sformatf("word %0d never reached lane 2, %0d words sent", BUFFER_HOLD, src_next));
            hold_slot_edge = $realtime;
        end

        wait_all_slots(start_slot + 600);
        repeat (10) @(posedge core_clk);
        read_expect(ADDR_LANES, 32'h0);
        if (hold_rise > hold_slot_edge)
            $display("  lane 2 ahead by 60 slots: %0d words sent, stream_hold rose %0.1f ns after the slot of word %0d",
                     src_next, hold_rise - hold_slot_edge, BUFFER_HOLD);
        else
            $display("  lane 2 ahead by 60 slots: %0d words sent, stream_hold did not rise after the slot of word %0d",
                     src_next, BUFFER_HOLD);
        if (src_next < BUFFER_HOLD + 1 || src_next > BUFFER_HOLD + 2)
            fail($sformatf("%0d words sent, lane 2's own hold should stop the source after %0d or %0d words",
                           src_next, BUFFER_HOLD + 1, BUFFER_HOLD + 2));
        idle_permille = saved_idle;
        sparse_permille = 0;
        reaction_ns = saved_reaction;
        src_abandon();
        set_skews(0, 0, 0, 0);
        recover_lanes();
    endtask

    task automatic test_errors();
        bit lanes [4];
        logic [31:0] status;
        logic [31:0] error;
        logic [31:0] marks;

        // START error: strobe before primed, START cancelled
        load_case("short_literal");
        prepare_pattern(case_words, case_vectors, 1'b0);
        arm_and_launch(case_words);
        expect_pattern(0, 1'b0);
        strobe();
        src_abandon();
        repeat (40) @(posedge core_clk);
        check_end(ERR_START, 32'h0, 0);
        after_start_error(start_slot >= 0);
        $display("  strobe before primed: START error, no vector");

        // source at the limits with the largest skew
        for (int pass = 0; pass < 2; pass++) begin
            for (int lane = 0; lane < 4; lane++) begin
                set_lane_ppm(lane, pass == 0 ? 200 : -200);
                lane_shift[lane] = rnd_range(0, 9999) / 1000.0;
            end
            if (pass == 0)
                set_skews(0, 3, 5, 8);
            else
                set_skews(8, 4, 1, 0);
            run_case(pass == 0 ? "workload" : "dr1_body_lengths");
            apb_read(ADDR_EB_HWM, marks);
            $display("  skew 8, source at the limits, %0d ppm: high-water marks %0d %0d %0d %0d",
                     lane_ppm[0], marks[6:0], marks[14:8], marks[22:16], marks[30:24]);
            for (int lane = 0; lane < 4; lane++)
                if (marks[8 * lane +: 8] > BUFFER_DEPTH)
                    fail($sformatf("lane %0d high-water mark %0d", lane, marks[8 * lane +: 8]));
        end
        for (int lane = 0; lane < 4; lane++)
            set_lane_ppm(lane, 0);
        set_skews(0, 0, 0, 0);
        idle_permille = 10;

        // lock loss: lane 2 sends a bad code in its next marker slot
        start_long_pattern("long_2to1", 100);
        corrupt_slot[2] = (lane_slot[2] / MARKER_GAP + 1) * MARKER_GAP;
        wait (lane_slot[2] > corrupt_slot[2]);
        repeat (40) @(posedge core_clk);
        apb_read(ADDR_STATUS, status);
        if (status[6] !== 1'b0)
            fail($sformatf("lane 2 still locked after a bad marker, STATUS %08h", status));
        repeat (64) @(posedge core_clk);
        if (!dropped || vec_strobe !== 1'b0)
            fail("vectors still driven after the fault");
        check_end(ERR_LOCK, 32'h0, 0);
        corrupt_slot[2] = -1;
        $display("  bad marker on lane 2: LOCK after %0d vectors, safe outputs", got);

        // The source goes on deaf to stream_hold, so lanes 0, 1 and 3
        // overflow between patterns whatever the buffer depth. The next
        // pattern must not see it.
        hold_ignored = 1'b1;
        repeat (400) @(posedge lane_clk[0]);
        src_abandon();
        hold_ignored = 1'b0;
        read_expect(ADDR_LANES, LANES_LOST);
        clean_short_pattern();

        // underrun: the source stops mid-pattern
        start_long_pattern("long_2to1", 100);
        src_limit = src_next + 64;
        wait_end(100000.0);
        check_end(ERR_UNDERRUN, 32'h0, 0);
        if (got < 100)
            fail($sformatf("underrun after only %0d vectors", got));
        $display("  source stopped mid-pattern: UNDERRUN after %0d vectors", got);
        clean_short_pattern();
        // START error while the deskew hunts, with the START words already
        // sent. The old START would stand at the heads, so the next arm is
        // refused until the lanes are reset and LANES is cleared.
        load_case("short_literal");
        prepare_pattern(case_words, case_vectors, 1'b0);
        arm_and_launch(case_words);
        expect_pattern(0, 1'b0);
        wait (start_slot >= 0);
        repeat (2) @(posedge core_clk);
        strobe();
        src_abandon();
        repeat (40) @(posedge core_clk);
        check_end(ERR_START, 32'h0, 0);
        read_expect(ADDR_LANES, LANES_CUT);
        apb_write(ADDR_CTRL, 32'h1);
        read_expect(ADDR_ERROR, ERR_START | ERR_ARM);
        read_expect(ADDR_STATUS, 32'h0, 32'hF);
        recover_lanes();
        run_case("short_literal");
        $display("  START error during HUNT: next arm refused, lanes reset, then a new pattern");

        check_missing_marker();
        run_case("short_literal");
        $display("  missing marker on every lane: lock lost, back at the second marker after it");

        check_single_drops();
        check_cleared_room();
        run_case("short_literal");
        $display("  %0d words fill each buffer, also right after a lane reset, and each of three single drops sets LANES", BUFFER_DEPTH);
        check_missed_edge();
        run_case("short_literal");
        $display("  a word whose lane 2 clock edge is held back is not taken");
        check_lead_hold();
        run_case("short_literal");
        $display("  lane 2 ahead of the others holds the source by its own buffer level");
        test_arm_checks();
        $display("covered: START error, skew 8 with the source at the limits at +200 and -200 ppm, lock loss with overflow between patterns, underrun, START error during HUNT, relock after a missing marker, single drops, lane 2 alone at the hold level, refused arms");
    endtask

    task automatic test_long();
        real rate;
        int  early;
        int  late;
        idle_permille = 0;
        prefill_override = 150;
        sample_fifo = 1'b1;
        // The third pass has lane 3 lagging by 8 words. At exactly 2:1 every
        // word that the lagging lane lacks after a pause is lost for good.
        for (int pass = 0; pass < 3; pass++) begin
            for (int lane = 0; lane < 4; lane++)
                set_lane_ppm(lane, pass == 0 ? 200 : pass == 1 ? -200 : 0);
            if (pass == 2)
                set_skews(0, 0, 0, 8);
            fifo_min = 1000;
            fifo_max = 0;
            fifo_early_sum = 0;
            fifo_early_count = 0;
            fifo_late_sum = 0;
            fifo_late_count = 0;
            hold_blocked = 0;
            hold_rises = 0;
            run_case("long_2to1");
            rate = (got - 1) * 1000.0 / (last_time - first_time);
            if (fifo_early_count == 0 || fifo_late_count == 0) begin
                fail("FIFO level not sampled during the long pattern");
                fifo_early_count = 1;
                fifo_late_count = 1;
            end
            early = fifo_early_sum / fifo_early_count;
            late = fifo_late_sum / fifo_late_count;
            $display("  %0d ppm, skews %0d %0d %0d %0d: %0.3f Mvectors/s, FIFO level %0d..%0d, mean %0d in the first third and %0d in the last, stream_hold rose %0d times, %0d slots held",
                     lane_ppm[0], lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3], rate, fifo_min, fifo_max, early, late,
                     hold_rises, hold_blocked);
            if (rate < 0.999 * 1000.0 / (2.0 * core_half))
                fail("long pattern below one vector per core cycle");
            if (late < early - 32 || fifo_min < 8)
                fail("FIFO level trends down during the long pattern");
            if (hold_rises == 0 || hold_blocked == 0)
                fail("stream_hold never held the source back");
        end
        set_skews(0, 0, 0, 0);
        $display("covered: long_2to1 at +200 and -200 ppm, then with lane 3 lagging by 8 words, markers, source at the limits, stream_hold with %0.0f ns reaction",
                 reaction_ns);
    endtask

    // Shift mode with scan_en low and pclk stopped. The APB domain then runs
    // on core_clk at the scan period with its reset synchronizer bypassed,
    // and accesses must behave as they do on pclk. The lanes also run on
    // core_clk there, so words sent on core_clk must lock them.
    task automatic check_test_mode();
        real functional_half;
        logic [31:0] value;
        functional_half = core_half;
        core_rst_n = 1'b0;
        presetn = 1'b0;
        lane_rst_n = '{1'b0, 1'b0, 1'b0, 1'b0};
        repeat (4) @(posedge core_clk);
        pclk_on = 1'b0;
        core_half = 25.0;
        @(negedge core_clk);
        test_mode = 1'b1;
        repeat (4) @(posedge core_clk);
        #(APB_DRIVE_NS);
        core_rst_n = 1'b1;
        presetn = 1'b1;
        forget_tables();

        wait_bridge_ready();
        read_expect(ADDR_PREFILL, 32'd64);
        apb_write(ADDR_PREFILL, 32'h0A5);
        read_expect(ADDR_PREFILL, 32'h0A5);
        write_desc(3, 32'h2345_6789);
        read_expect(ADDR_DESC + 12'(4 * 3), 32'h2345_6789);
        write_wt(1, 32'h7E81_C33C);
        read_expect(ADDR_WT + 12'h4, 32'h7E81_C33C);
        apb_read(12'h02C, value, 1'b1);
        if (apb_cycles != 2)
            fail($sformatf("unmapped read in test mode took %0d core_clk cycles, 2 expected", apb_cycles));
        apb_write(12'hA00, 32'hFFFF_FFFF, 1'b1);
        if (apb_cycles != 2)
            fail($sformatf("unmapped write in test mode took %0d core_clk cycles, 2 expected", apb_cycles));
        read_expect(ADDR_PREFILL, 32'h0A5);

        // lanes on core_clk, with an ALIGN in every 256th cycle
        lanes_on_core = 1'b1;
        lane_rst_n = '{1'b1, 1'b1, 1'b1, 1'b1};
        for (int slot = 0; slot < 2 * MARKER_GAP + 8; slot++) begin
            @(posedge core_clk);
            #(LANE_LAUNCH_NS);
            for (int lane = 0; lane < 4; lane++) begin
                lane_data[lane] = (slot % MARKER_GAP == 0) ? CODE_ALIGN : CODE_IDLE;
                lane_mark[lane] = 1'b1;
            end
        end
        read_expect(ADDR_STATUS, 32'h0F0, 32'h0F0);
        lane_rst_n = '{1'b0, 1'b0, 1'b0, 1'b0};
        lanes_on_core = 1'b0;

        // back to functional mode
        core_rst_n = 1'b0;
        presetn = 1'b0;
        repeat (2) @(posedge core_clk);
        @(negedge core_clk);
        test_mode = 1'b0;
        core_half = functional_half;
        pclk_on = 1'b1;
        repeat (4) @(posedge pclk);
        reset_everything();
        wait_bridge_ready();
        read_expect(ADDR_PREFILL, 32'd64);
    endtask

    // A write driven by hand, with presetn falling 1 ns after the edge that
    // raises pready. The reset is asserted asynchronously, so the outputs must
    // clear before the next pclk edge.
    task automatic reset_in_response(input logic [11:0] address, input logic [31:0] wdata);
        int cycles;

        if (requests != answers)
            fail("APB access open before a hand-driven write");
        @(posedge pclk);
        #(APB_DRIVE_NS);
        psel = 1'b1;
        penable = 1'b0;
        pwrite = 1'b1;
        paddr = address;
        pwdata = wdata;
        @(posedge pclk);
        #(APB_DRIVE_NS);
        penable = 1'b1;

        cycles = 0;
        do begin
            @(posedge pclk);
            #1.0;
            cycles++;
        end while (pready !== 1'b1 && cycles < APB_TIMEOUT);
        if (pready !== 1'b1 || pslverr !== 1'b0)
            fail($sformatf("hand-driven write at %03h: pready %b, pslverr %b", address, pready, pslverr));

        presetn = 1'b0;
        #2.0;
        if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'h0)
            fail($sformatf("2 ns into presetn: pready %b, pslverr %b, prdata %08h", pready, pslverr, prdata));
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        pwdata = 32'h0;
        #(APB_RESET_NS - 2.0);
        presetn = 1'b1;
    endtask

    task automatic test_apb();
        logic [31:0] value;
        logic [31:0] error;
        logic [31:0] written [64];
        int          index [64];
        logic [11:0] unmapped [$];
        logic        flag;
        int depth;
        int order [128];

        // reset values
        read_expect(ADDR_ID, ID_VALUE);
        read_expect(ADDR_ID + 12'h3, ID_VALUE);
        read_expect(ADDR_CTRL, 32'h0);
        read_expect(ADDR_STATUS, 32'h0F0);
        read_expect(ADDR_ERROR, 32'h0);
        read_expect(ADDR_PREFILL, 32'd64);
        read_expect(ADDR_HOLD_LEVEL, 32'd160);
        read_expect(ADDR_FIFO_LEVEL, 32'h0);
        read_expect(ADDR_EB_HWM, 32'h0);
        read_expect(ADDR_CAUSE, 32'h0);
        read_expect(ADDR_LANES, LANES_LOST);
        apb_write(ADDR_LANES, LANES_LOST);
        read_expect(ADDR_LANES, 32'h0);

        // read-write registers keep bits 8:0
        foreach (index[n]) begin
            if (n >= 4)
                break;
            value = n == 0 ? 32'hFFFF_FFFF : rnd();
            apb_write(ADDR_PREFILL, value);
            read_expect(ADDR_PREFILL, value & 32'h1FF);
            apb_write(ADDR_HOLD_LEVEL, ~value);
            read_expect(ADDR_HOLD_LEVEL, ~value & 32'h1FF);
        end
        apb_write(ADDR_PREFILL, 32'd64);
        apb_write(ADDR_HOLD_LEVEL, 32'd160);

        // read-only registers ignore writes
        apb_access(1'b1, ADDR_ID, 32'h0, value, flag);
        apb_access(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, value, flag);
        apb_access(1'b1, ADDR_FIFO_LEVEL, 32'h1FF, value, flag);
        apb_access(1'b1, ADDR_EB_HWM, 32'hFFFF_FFFF, value, flag);
        apb_access(1'b1, ADDR_CAUSE, 32'hF, value, flag);
        apb_write(ADDR_CTRL, 32'h0);
        read_expect(ADDR_ID, ID_VALUE);
        read_expect(ADDR_STATUS, 32'h0F0);
        read_expect(ADDR_FIFO_LEVEL, 32'h0);
        read_expect(ADDR_EB_HWM, 32'h0);
        read_expect(ADDR_CAUSE, 32'h0);
        read_expect(ADDR_CTRL, 32'h0);

        // descriptors
        for (int n = 0; n < 64; n++) begin
            index[n] = n < 2 ? n * 255 : rnd_range(0, 255);
            written[n] = rnd() & 32'h3FFF_FFFF;
            write_desc(index[n], written[n]);
        end
        for (int n = 63; n >= 0; n--)
            read_expect(ADDR_DESC + 12'(4 * index[n]), desc_shadow[index[n]]);

        // waveform tables, and the depth they store
        for (int entry = 0; entry < 512; entry++)
            wt_mem[entry] = 8'(rnd()) | 8'h01;
        for (int word = 0; word < 128; word++)
            write_wt(word, wt_word(word));
        depth = -1;
        for (int word = 0; word < 128; word++) begin
            apb_read(ADDR_WT + 12'(4 * word), value);
            for (int lane = 0; lane < 4; lane++) begin
                if (value[8 * lane +: 8] === 8'h00) begin
                    if (depth < 0 || depth > 4 * (word % 4) + lane)
                        depth = 4 * (word % 4) + lane;
                end else if (value[8 * lane +: 8] !== wt_mem[4 * word + lane]) begin
                    fail($sformatf("waveform table word %0d byte %0d reads %02h, %02h written", word, lane, value[8 * lane +: 8], wt_mem[4 * word + lane]));
                end else if (depth >= 0 && 4 * (word % 4) + lane >= depth) begin
                    fail($sformatf("waveform table entry %0d of pin %0d stored beyond depth %0d", 4 * (word % 4) + lane, word / 4, depth));
                end
            end
        end
        if (depth < 0)
            depth = 16;
        if (depth != design_depth)
            fail($sformatf("waveform table depth %0d now, %0d at the start", depth, design_depth));
        if (depth < 8)
            fail($sformatf("waveform table depth %0d below 8", depth));

        // every table word again in a random order, back to back
        for (int word = 0; word < 128; word++)
            order[word] = word;
        for (int word = 127; word > 0; word--) begin
            int other;
            int swap;
            other = rnd_range(0, word);
            swap = order[word];
            order[word] = order[other];
            order[other] = swap;
        end
        for (int n = 0; n < 128; n++) begin
            logic [31:0] wanted;
            for (int lane = 0; lane < 4; lane++)
                wanted[8 * lane +: 8] = (4 * (order[n] % 4) + lane < design_depth) ? wt_mem[4 * order[n] + lane] : 8'h00;
            apb_read(ADDR_WT + 12'(4 * order[n]), value);
            if (value !== wanted)
                fail($sformatf("waveform table word %0d reads %08h in random order, %08h expected", order[n], value, wanted));
        end

        // unmapped addresses: refused at once with pslverr, zero, nothing written
        unmapped = '{12'h02C, 12'h028, 12'h03C, 12'h100, 12'h3FC, 12'hA00, 12'hA04, 12'hC00, 12'hFFC};
        foreach (unmapped[n]) begin
            apb_read(unmapped[n], value, 1'b1);
            if (apb_cycles != 2)
                fail($sformatf("unmapped read at %03h took %0d pclk cycles, 2 expected", unmapped[n], apb_cycles));
            apb_write(unmapped[n], 32'hFFFF_FFFF, 1'b1);
            if (apb_cycles != 2)
                fail($sformatf("unmapped write at %03h took %0d pclk cycles, 2 expected", unmapped[n], apb_cycles));
        end
        read_expect(ADDR_PREFILL, 32'd64);
        read_expect(ADDR_HOLD_LEVEL, 32'd160);
        for (int n = 0; n < 8; n++)
            read_expect(ADDR_DESC + 12'(4 * index[n]), desc_shadow[index[n]]);
        read_expect(ADDR_WT, wt_shadow[0]);
        read_expect(ADDR_WT + 12'h1F0, wt_shadow[124]);

        // W1C: a START error
        load_case("short_literal");
        prepare_pattern(case_words, case_vectors, 1'b0);
        arm_and_launch(case_words);
        read_expect(ADDR_STATUS, 32'h1, 32'h1);
        expect_pattern(0, 1'b0);
        strobe();
        src_abandon();
        repeat (40) @(posedge core_clk);
        read_expect(ADDR_ERROR, ERR_START);
        apb_write(ADDR_ERROR, 32'h0);
        read_expect(ADDR_ERROR, ERR_START);
        apb_write(ADDR_ERROR, ERR_ALL & ~ERR_START);
        read_expect(ADDR_ERROR, ERR_START);
        apb_write(ADDR_ERROR, ERR_START);
        read_expect(ADDR_ERROR, 32'h0);
        after_start_error(start_slot >= 0);

        // ABORT mid-pattern: the pattern ends without an error
        load_case("workload");
        prepare_pattern(case_words, case_vectors, 1'b1);
        arm_and_launch(case_words);
        wait_primed(value, error);
        strobe();
        repeat (100) @(posedge core_clk);
        if (got == 0)
            fail("pattern not running before ABORT");
        apb_write(ADDR_CTRL, 32'h2);
        repeat (8) @(posedge core_clk);
        if (!dropped || vec_strobe !== 1'b0)
            fail("vectors still driven after ABORT");
        read_expect(ADDR_ERROR, 32'h0);
        read_expect(ADDR_STATUS, 32'h0, 32'hF);
        $display("  ABORT after %0d vectors", got);

        // ARM mid-pattern: the old pattern ends, the new one starts cleanly
        prepare_pattern(case_words, case_vectors, 1'b1);
        arm_and_launch(case_words);
        wait_primed(value, error);
        strobe();
        repeat (100) @(posedge core_clk);
        if (got == 0)
            fail("pattern not running before ARM");
        // the same case again, so the old vectors still compare until the ARM lands
        apb_write(ADDR_CTRL, 32'h1);
        repeat (8) @(posedge core_clk);
        if (!dropped || vec_strobe !== 1'b0)
            fail("vectors still driven after ARM");
        read_expect(ADDR_ERROR, 32'h0);
        read_expect(ADDR_STATUS, 32'h1, 32'hD);
        expect_pattern(case_vectors, 1'b0);
        src_launch(case_words);
        wait_primed(value, error);
        strobe();
        wait_end();
        check_end(32'h0, 32'h0, 0);
        $display("  ARM while running: old pattern ended, new pattern clean");

        // every access during core reset ends with pslverr and writes nothing
        write_desc(7, 32'h0012_3456);
        @(posedge core_clk);
        core_rst_n = 1'b0;
        repeat (20) @(posedge pclk);
        apb_read(ADDR_ID, value, 1'b1);
        apb_read(ADDR_STATUS, value, 1'b1);
        apb_read(ADDR_DESC + 12'(4 * 7), value, 1'b1);
        apb_read(ADDR_WT, value, 1'b1);
        apb_write(ADDR_DESC + 12'(4 * 7), 32'h0065_4321, 1'b1);
        apb_write(ADDR_PREFILL, 32'd99, 1'b1);
        core_rst_n = 1'b1;
        forget_tables();
        wait_bridge_ready();
        read_expect(ADDR_DESC + 12'(4 * 7), 32'h0012_3456);

        // settings return to their reset values after either reset
        // The write just before each reset is the last access the core side
        // performed, so a bridge that repeats it after the reset shows here.
        reset_in_response(ADDR_PREFILL, 32'd99);
        wait_bridge_ready();
        read_expect(ADDR_PREFILL, 32'd64);
        apb_write(ADDR_HOLD_LEVEL, 32'd77);
        pulse_reset('{1'b0, 1'b0, 1'b0, 1'b0}, 1'b1, 1'b0);
        wait_bridge_ready();
        read_expect(ADDR_HOLD_LEVEL, 32'd160);

        check_test_mode();
        $display("  test mode with pclk stopped: accesses and lane lock clocked by core_clk at 50 ns");
        $display("covered: reset values, RW masks, RO, W1C, unmapped, %0d descriptors and 128 table words read back, ABORT, ARM while running, access during core reset, settings after APB and core reset, APB and lane lock in test mode", 64);
    endtask

    task automatic test_symbols();
        int depth;
        depth = design_depth;

        make_symbol_case(depth);
        prepare_pattern(case_words, case_vectors, 1'b0);
        arm_and_launch(case_words);
        begin
            logic [31:0] status;
            logic [31:0] error;
            wait_primed(status, error);
            strobe();
        end
        wait_end();
        check_end(case_error, 32'h0, 0);

        if (depth < 16) begin
            run_pin_range(depth);
            $display("  an out-of-range symbol on each pin alone sets ERROR bit 8");
        end else begin
            $display("  no symbol lies at or above a table depth of 16, per-pin symbol check skipped");
        end

        load_case("symbol_range");
        if (case_wt_depth < 16 && case_wt_depth == depth) begin
            run_case("symbol_range");
            $display("covered: every symbol on every pin through a bench-made stream, and symbol_range at depth %0d", depth);
        end else begin
            $display("covered: every symbol on every pin through a bench-made stream; symbol_range skipped, built for depth %0d, design depth %0d",
                     case_wt_depth, depth);
        end
    endtask

    // The arm must be refused with ERROR bit 9 and LANES as given, leaving
    // the block idle.
    task automatic refused_arm(input logic [31:0] flags, input logic [31:0] mask = '1);
        read_expect(ADDR_LANES, flags, mask);
        apb_write(ADDR_CTRL, 32'h1);
        read_expect(ADDR_ERROR, ERR_ARM);
        read_expect(ADDR_STATUS, 32'h0, 32'h7);
    endtask

    // A strobe after a refused arm starts nothing, so the stream in the
    // buffers never reaches the pins.
    task automatic nothing_runs();
        expect_pattern(0, 1'b0);
        repeat (200) @(posedge core_clk);
        strobe();
        repeat (200) @(posedge core_clk);
        if (got != 0)
            fail($sformatf("%0d vectors after a refused arm", got));
        read_expect(ADDR_ERROR, ERR_ARM);
        read_expect(ADDR_STATUS, 32'h0, 32'h7);
        apb_write(ADDR_ERROR, ERR_ALL);
        src_abandon();
    endtask

    task automatic test_arm_checks();
        bit lanes [4];
        longint slot;
        logic [31:0] status;
        // lock lost on lane 2 while a stream waits in the buffers. Nothing
        // pops the buffers before the arm, so the source sends 16 words only.
        load_case("workload");
        prepare_pattern(case_words, case_vectors, 1'b0);
        wait_lock();
        apb_write(ADDR_LANES, LANES_LOST);
        src_launch(case_words);
        src_limit = 16;
        wait (start_slot >= 0);
        slot = (lane_slot[2] / MARKER_GAP + 1) * MARKER_GAP;
        corrupt_slot[2] = slot;
        wait_all_slots(slot + 20);
        apb_read(ADDR_STATUS, status);
        if (status[6] !== 1'b0)
            fail($sformatf("lane 2 still locked after a bad marker, STATUS %08h", status));
        wait_all_slots(slot + 2 * MARKER_GAP + 20);
        corrupt_slot[2] = -1;
        wait_lock();
        refused_arm(32'h004);
        nothing_runs();
        recover_lanes();
        run_case("short_literal");
        $display("  lock lost on lane 2 with a stream waiting: arm refused, no vector, clean after a lane reset");

        // START sent before lane 1 has locked; a clear in between does not take
        load_case("short_literal");
        prepare_pattern(case_words, case_vectors, 1'b0);
        wait_lock();
        apb_write(ADDR_LANES, LANES_LOST);
        while ((lane_slot[0] % MARKER_GAP) < 60 || (lane_slot[0] % MARKER_GAP) > 100)
            @(posedge lane_clk[0]);
        lanes = '{1'b0, 1'b1, 1'b0, 1'b0};
        pulse_reset(lanes, 1'b0, 1'b0);
        apb_write(ADDR_LANES, LANES_LOST);
        read_expect(ADDR_LANES, 32'h002);
        src_launch(case_words);
        src_limit = 16;
        wait (start_slot >= 0);
        wait_all_slots(start_slot + 10);
        apb_read(ADDR_STATUS, status);
        if (status[7:4] !== 4'b1101)
            fail($sformatf("lane 1 should be unlocked when the START is sent, STATUS %08h", status));
        wait_lock();
        refused_arm(32'h002);
        nothing_runs();
        recover_lanes();
        run_case("short_literal");
        $display("  START sent before lane 1 locked: arm refused, no vector, clean after a lane reset");

        // lane 3 stopped, so the deskew hunts; re-arm, then abort during HUNT.
        // A few words only, since the deskew pops nothing from the other lanes.
        load_case("short_literal");
        prepare_pattern(case_words, case_vectors, 1'b0);
        expect_pattern(0, 1'b0);
        @(negedge lane_clk[3]);
        lane_clk_on[3] = 1'b0;
        arm_and_launch(case_words);
        src_limit = 8;
        wait (start_slot >= 0);
        repeat (60) @(posedge core_clk);
        read_expect(ADDR_STATUS, 32'h101, 32'h10F);
        apb_write(ADDR_CTRL, 32'h1);
        read_expect(ADDR_ERROR, ERR_ARM);
        read_expect(ADDR_STATUS, 32'h101, 32'h10F);
        apb_write(ADDR_ERROR, ERR_ARM);
        apb_write(ADDR_CTRL, 32'h2);
        read_expect(ADDR_LANES, LANES_CUT);
        read_expect(ADDR_ERROR, 32'h0);
        @(negedge lane_clk[3]);
        lane_clk_on[3] = 1'b1;
        src_abandon();
        repeat (100) @(posedge core_clk);
        refused_arm(LANES_CUT, LANES_CUT);
        src_launch(case_words);
        nothing_runs();
        recover_lanes();
        run_case("short_literal");
        $display("  abort during HUNT: re-arm refused while hunting, next arm refused, clean after a lane reset");
        $display("covered: arm refused after a lost lock with a waiting stream, a START before lock, a re-arm during HUNT and an abort during HUNT; LANES clear ignored while a lane is unlocked");
    endtask

    // bench-made stream of literals, each repeated three times, that fills
    // the stream FIFO to exactly its 256 SRAM words and 13 window words
    // The decoder takes 4 words before the strobe, so the stream is 273 words.
    // Each literal is followed by a repeat because the SRAM delivers one word
    // per cycle and a bare literal takes more than two.

    localparam int FIFO_CAPACITY = 269;
    localparam int FULL_FIFO_WORDS = 273;

    task automatic make_full_fifo_case(input int words, input int depth);
        int unit_index;
        int vector_index;
        logic [127:0] vector;
        logic [15:0]  units [];
        units = new[4 * words];
        for (int entry = 0; entry < 512; entry++)
            wt_mem[entry] = 8'(rnd());
        for (int n = 0; n < 256; n++)
            desc_mem[n] = 32'h0;
        unit_index = 0;
        vector_index = 0;
        while (unit_index + 10 <= 4 * words - 1) begin
            vector = clean_vector(depth);
            units[unit_index] = 16'h1000;
            unit_index++;
            for (int part = 0; part < 8; part++) begin
                units[unit_index] = vector[16 * part +: 16];
                unit_index++;
            end
            for (int pin = 0; pin < 32; pin++)
                expect_mem[vector_index][8 * pin +: 8] = wt_mem[16 * pin + int'(vector[4 * pin +: 4])];
            vector_index++;
            units[unit_index] = 16'h2003;
            unit_index++;
            for (int copy = 0; copy < 3; copy++) begin
                expect_mem[vector_index] = expect_mem[vector_index - 1];
                vector_index++;
            end
        end
        while (unit_index < 4 * words - 1) begin
            units[unit_index] = 16'h2001;
            unit_index++;
            expect_mem[vector_index] = expect_mem[vector_index - 1];
            vector_index++;
        end
        units[unit_index] = 16'h5000;
        for (int word = 0; word < words; word++)
            stream_mem[word] = {units[4 * word + 3], units[4 * word + 2], units[4 * word + 1], units[4 * word]};
        case_name = "bench_full_fifo";
        case_words = words;
        case_vectors = vector_index;
        case_error = 32'h0;
        case_cause = 0;
        case_desc_count = 0;
    endtask

    // The whole stream lands before the strobe, with HOLD_LEVEL above the
    // FIFO size so that only the buffer term of stream_hold paces the source.
    // The FIFO then sits full and idle until the strobe, which is where a
    // stray SRAM write would land on the oldest word.
    task automatic run_full_fifo(input int words);
        logic [31:0] status;
        logic [31:0] error;
        logic [31:0] level;
        realtime     limit;
        make_full_fifo_case(words, design_depth);
        apb_write(ADDR_HOLD_LEVEL, 32'h1FF);
        prepare_pattern(case_words, case_vectors, 1'b0);
        arm_and_launch(case_words);
        limit = $realtime + 40000.0;
        while ((src_pending || src_next < src_words) && $realtime < limit)
            @(posedge lane_clk[0]);
        if (src_next < src_words) begin
            apb_read(ADDR_ERROR, error);
            fail($sformatf("case %s: %0d of %0d words sent after 40 us, ERROR %03h", case_name, src_next, src_words, error));
        end
        repeat (20) @(posedge lane_clk[0]);
        repeat (200) @(posedge core_clk);
        apb_read(ADDR_FIFO_LEVEL, level);
        if (level !== FIFO_CAPACITY)
            fail($sformatf("case %s: FIFO_LEVEL %0d before the strobe, %0d expected", case_name, level, FIFO_CAPACITY));
        wait_primed(status, error);
        if (status[ST_PRIMED])
            strobe();
        wait_end();
        check_end(32'h0, 32'h0, 0);
        apb_write(ADDR_HOLD_LEVEL, 32'd160);
    endtask

    // Eight literals after a repeat of 40, which leaves the read-ahead window
    // full, with the run on each unit offset of its word and zero to three
    // one-unit groups before it. The stream is all in the FIFO at the strobe.
    task automatic run_window_cases();
        prefill_override = 13;
        for (int offset = 0; offset < 4; offset++)
            for (int ones = 0; ones < 4; ones++)
                run_case($sformatf("window_u%0d_r%0d", offset, ones));
        prefill_override = -1;
    endtask

    task automatic test_literal_runs();
        idle_permille = 0;
        run_case("literal_runs");
        $display("covered: literal_runs case, %0d vectors, no strobe hole", got);
        run_full_fifo(FULL_FIFO_WORDS);
        $display("covered: bench-made literal stream of %0d words held in a full FIFO until the strobe", FULL_FIFO_WORDS);
        run_window_cases();
        $display("covered: eight literals from a full window on each unit offset, after zero to three REPEAT 1 groups");
    endtask

    // ------------------------------------------------------------------
    // pacing: the source at the limits of the integration notes

    localparam int FOLLOW_BASE = 16384;

    // A pattern that replays from the cache, with the next pattern's START in
    // the marker slot after its last word. The deskew parks on that START,
    // and the next stream waits in the buffers, paced by stream_hold alone,
    // until it is armed.
    task automatic run_parked();
        logic [31:0] status;
        logic [31:0] error;
        int next_words;

        load_case("parked_next", FOLLOW_BASE);
        next_words = case_words;
        load_case("parked_first");
        prepare_pattern(case_words, case_vectors, 1'b0);
        arm_and_launch(case_words);
        src_follow(next_words, FOLLOW_BASE);
        wait_primed(status, error);
        if (status[ST_PRIMED])
            strobe();
        wait_end(400000.0, 1'b0);
        check_end(case_error, 32'h0, int'(case_cause));

        // parked and clean a while after the first pattern
        repeat (200) @(posedge core_clk);
        apb_read(ADDR_STATUS, status);
        if (status[9] !== 1'b1)
            fail($sformatf("deskew not parked on the next START after %s, STATUS %08h", case_name, status));
        read_expect(ADDR_LANES, 32'h0);
        read_expect(ADDR_ERROR, 32'h0);

        // LANES is not cleared, since the START of this stream is already sent
        load_case("parked_next", FOLLOW_BASE);
        prepare_pattern(case_words, case_vectors, 1'b0);
        apb_write(ADDR_CTRL, 32'h1);
        wait_primed(status, error);
        if (status[ST_PRIMED])
            strobe();
        wait_end();
        check_end(case_error, 32'h0, int'(case_cause));
        recover_lanes();
    endtask

    // Lanes 1 to 3 lag lane 0 by 8 words, and only the buffer term of
    // stream_hold paces the source. The block must prime with no error. A
    // hundred bare literals outrun the window, so the pattern is aborted
    // instead of strobed.
    task automatic run_skew_prime();
        logic [31:0] status;
        logic [31:0] error;
        logic [31:0] level;
        logic [31:0] marks;
        set_skews(0, 8, 8, 8);
        apb_write(ADDR_HOLD_LEVEL, 32'h1FF);
        prefill_override = 200;
        load_case("skew_prime");
        prepare_pattern(case_words, 0, 1'b0);
        arm_and_launch(case_words);
        wait_primed(status, error);
        apb_read(ADDR_FIFO_LEVEL, level);
        apb_read(ADDR_EB_HWM, marks);
        $display("  case %-18s primed %b, ERROR %03h, FIFO_LEVEL %0d, EB_HWM %0d %0d %0d %0d",
                 case_name, status[ST_PRIMED], error, level, marks[6:0], marks[14:8], marks[22:16], marks[30:24]);
        if (!status[ST_PRIMED] || error != 0)
            fail($sformatf("case %s: ERROR %03h before PRIMED, FIFO_LEVEL %0d", case_name, error, level));
        apb_write(ADDR_CTRL, 32'h2);
        src_abandon();
        read_expect(ADDR_ERROR, 32'h0);
        read_expect(ADDR_LANES, 32'h0);
        prefill_override = -1;
        apb_write(ADDR_HOLD_LEVEL, 32'd160);
        set_skews(0, 0, 0, 0);
        recover_lanes();
    endtask

    // Lane 3 lags the other three by 8 words on a stream just above 2:1.
    // After each pause the lagging lane must still hold words when the first
    // word sent after the fall reaches it, else the FIFO loses a word.
    task automatic run_lagging(input string name);
        set_skews(0, 0, 0, 8);
        hold_rises = 0;
        hold_blocked = 0;
        run_case(name);
        $display("covered: %s, %0d vectors with lane 3 lagging by 8 words, stream_hold rose %0d times, %0d slots held back",
                 name, got, hold_rises, hold_blocked);
        set_skews(0, 0, 0, 0);
    endtask

    task automatic test_pacing();
        idle_permille = 0;
        hold_blocked = 0;
        run_case("paced_run");
        $display("covered: paced_run, %0d vectors at 2.2:1 with the source at the limits, %0d slots held back by stream_hold",
                 got, hold_blocked);
        run_lagging("lagging_204");
        run_lagging("lagging_209");
        run_parked();
        $display("covered: parked_first ran from the cache while parked_next waited parked, then parked_next");
        set_skews(0, 8, 8, 8);
        run_parked();
        set_skews(0, 0, 0, 0);
        $display("covered: the same with lane 0 leading by 8 words");
        run_skew_prime();
        $display("covered: skew_prime primed with lane 0 leading by 8 words and HOLD_LEVEL 511");
        if (window_most < WINDOW_DATA || reaction_latest < REACTION_NS - 10.0)
            fail($sformatf("source below its limits: %0d data words in 100 slots, data up to %0.1f ns after a rise",
                           window_most, reaction_latest));
    endtask

    // Each run has its own process, which keeps every generated function
    // small enough to compile quickly.
    bit run_started = 0;
    bit run_finished = 0;

    initial begin
        wait (run_started);
        if (test_name == "workload") begin
            test_workload();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "latency") begin
            test_latency();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "loops") begin
            test_loops();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "body_errors") begin
            test_body_errors();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "resets") begin
            test_resets();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "reset_phase") begin
            test_reset_phase();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "errors") begin
            test_errors();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "long") begin
            test_long();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "apb") begin
            test_apb();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "symbols") begin
            test_symbols();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "literal_runs") begin
            test_literal_runs();
            run_finished = 1'b1;
        end
    end

    initial begin
        wait (run_started);
        if (test_name == "pacing") begin
            test_pacing();
            run_finished = 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // main

    initial begin
        real period;
        int  seed;
        lane_rst_n = '{1'b1, 1'b1, 1'b1, 1'b1};
        core_rst_n = 1'b1;
        presetn = 1'b1;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = 12'h0;
        pwdata = 32'h0;
        sync_strobe = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'h0;
        for (int lane = 0; lane < 4; lane++) begin
            lane_data[lane] = CODE_IDLE;
            lane_mark[lane] = 1'b1;
        end
        for (int n = 0; n < RING; n++) begin
            ring_kind[n] = SLOT_IDLE;
            ring_index[n] = 0;
        end
        if ($value$plusargs("test=%s", test_name))
            ;
        if ($value$plusargs("period_ns=%f", period))
            core_half = period / 2.0;
        if ($value$plusargs("idle_permille=%d", idle_override))
            ;
        if ($value$plusargs("skew=%d", debug_skew))
            ;
        if ($value$plusargs("fail_limit=%d", fail_limit))
            ;
        if ($value$plusargs("reaction_ns=%f", reaction_ns))
            ;
        if ($value$plusargs("resume_ns=%f", resume_ns))
            ;
        if ($value$plusargs("seed=%d", seed))
            rng_state = 32'(seed) ^ 32'h2545_F491;
        for (int lane = 0; lane < 4; lane++)
            lane_phase[lane] = rnd_range(0, 9999) / 1000.0;
        if (!(test_name inside {"workload", "latency", "loops", "body_errors", "resets", "reset_phase", "errors", "long", "apb", "symbols", "literal_runs", "pacing"}))
            $fatal(1, "BENCH FAIL: unknown test %s", test_name);
        if (test_name == "latency")
            watchdog_ns = 3.0e6;
        $display("run %s: core %0.3f ns, pclk %0.1f ns, lanes 10 ns", test_name, 2.0 * core_half, 2.0 * pclk_half);

        start_run();
        run_started = 1'b1;
        wait (run_finished);

        repeat (20) @(posedge core_clk);
        $display("run %s: %0d vectors, %0d APB accesses, %0.1f us simulated", test_name, total_vectors, apb_accesses, $realtime / 1000.0);
        if (reaction_latest < 0.0)
            $display("  source: at most %0d data words in 100 slots of a lane, none while stream_hold was high", window_most);
        else
            $display("  source: at most %0d data words in 100 slots of a lane, data up to %0.1f ns after a stream_hold rise",
                     window_most, reaction_latest);
        if (short_accesses > 0)
            $display("  %0d APB accesses without pslverr shorter than three pclk cycles", short_accesses);
        if (fail_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d failures", fail_count);
        $finish;
    end

    initial begin
        #1.0;
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s not finished after %0.0f ns", test_name, watchdog_ns));
        $finish;
    end

endmodule
