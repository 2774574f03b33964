// Testbench for the lane receivers, elastic buffers and deskew
`timescale 1ns / 1fs

module tb_front_end;

    // slot kinds
    localparam int KindNone    = -1;
    localparam int KindIdle    = 0;
    localparam int KindData    = 1;
    localparam int KindAlign   = 2;
    localparam int KindStart   = 3;
    localparam int KindInvalid = 4;

    localparam int MaxSlots     = 16384;
    localparam int MaxOverrides = 8;
    localparam int MaxExpected  = 8192;

    // stream script shared by the four sources
    int script_kind  [MaxSlots];
    int script_group [MaxSlots];
    int script_length;

    // per-lane faults
    int override_lane  [MaxOverrides];
    int override_slot  [MaxOverrides];
    int override_kind  [MaxOverrides];
    int override_group [MaxOverrides];
    int override_count;

    // source timing
    real lane_half [4];
    int  lane_skew [4];
    int  source_generation;

    // checker state
    int expected_group [MaxExpected];
    int expected_count;
    int expected_index;
    int error_count;
    int word_count;
    int marker_error_count;
    int overflow_count [4];
    int inject_error;

    function automatic logic [15:0] lane_value(input int lane, input int group);
        logic [31:0] mix;
        mix = group * 32'h9E3779B1 + lane * 32'h85EBCA6B + 32'h1234;
        mix = mix ^ (mix >> 15);
        mix = mix * 32'h2C1B3C6D;
        return mix[31:16];
    endfunction

    function automatic logic [63:0] group_word(input int group);
        return {lane_value(3, group), lane_value(2, group), lane_value(1, group), lane_value(0, group)};
    endfunction

    // {mark, data} sent by a lane in a slot of its own count
    function automatic logic [16:0] slot_word(input int lane, input int slot);
        int kind;
        int group;
        kind  = KindIdle;
        group = 0;
        if (slot >= script_length) begin
            kind = (slot % 256 == 0) ? KindAlign : KindIdle;
        end else if (slot >= 0) begin
            kind  = script_kind[slot];
            group = script_group[slot];
            for (int index = 0; index < override_count; index++) begin
                if (override_lane[index] == lane && override_slot[index] == slot) begin
                    kind  = override_kind[index];
                    group = override_group[index];
                end
            end
        end
        case (kind)
            KindData:    return {1'b0, lane_value(lane, group)};
            KindAlign:   return {1'b1, 16'hA55A};
            KindStart:   return {1'b1, 16'hA5F0};
            KindInvalid: return {1'b1, 16'h5A5A};
            default:     return {1'b1, 16'h0F0F};
        endcase
    endfunction

    // clocks and resets
    logic       core_clk;
    logic       core_rst_pin;
    logic       core_rst_n;
    logic [3:0] lane_rst_pin;

    initial begin
        core_clk = 1'b0;
        forever begin
            #6.25;
            core_clk = ~core_clk;
        end
    end

    pvd_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_pin),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    // lanes
    logic [3:0]       lane_clk;
    logic [3:0]       rx_locked;
    logic [3:0]       rx_valid;
    logic [3:0]       head_valid;
    logic [3:0][17:0] head_data;
    logic [3:0]       head_pop;
    logic [3:0][6:0]  eb_level;
    logic [3:0][6:0]  eb_hwm;
    logic [3:0]       eb_locked;
    logic [3:0]       eb_overflow;
    logic [3:0]       eb_partner_reset;
    logic             arm;
    logic             stop;
    int               lane_position [4];
    int               lock_rise_slot [4];
    int               lock_fall_count [4];
    int               lock_fall_slot [4];
    int               rx_word_count [4];
    logic [17:0]      rx_first_word [4];
    int               rx_capture_first [4];

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic        clk;
        logic        rst_n;
        logic [15:0] data_pin;
        logic        mark_pin;
        logic        rx_wr_valid;
        logic [15:0] rx_wr_data;
        logic [1:0]  rx_wr_tag;
        logic        locked;
        logic        locked_d;
        int          position;
        int          generation;

        initial begin
            clk = 1'b0;
            #($urandom_range(10000) * 0.001);
            forever begin
                #(lane_half[lane]);
                clk = ~clk;
            end
        end

        assign lane_clk[lane] = clk;

        // source
        initial begin
            generation = 0;
            position   = 0;
            data_pin   = 16'h0F0F;
            mark_pin   = 1'b1;
        end

        always @(posedge clk) begin
            logic [16:0] word;
            if (generation != source_generation) begin
                generation = source_generation;
                position   = -lane_skew[lane];
            end
            word = slot_word(lane, position);
            mark_pin <= word[16];
            data_pin <= word[15:0];
            lane_position[lane] = position;
            position = position + 1;
        end

        pvd_reset_sync u_reset (
            .clk       (clk),
            .rst_n_in  (lane_rst_pin[lane]),
            .test_mode (1'b0),
            .rst_n_out (rst_n)
        );

        pvd_lane_rx u_rx (
            .clk       (clk),
            .rst_n     (rst_n),
            .lane_data (data_pin),
            .lane_mark (mark_pin),
            .wr_valid  (rx_wr_valid),
            .wr_data   (rx_wr_data),
            .wr_tag    (rx_wr_tag),
            .locked    (locked)
        );

        pvd_elastic_buffer u_buffer (
            .wr_clk           (clk),
            .wr_rst_n         (rst_n),
            .wr_valid         (rx_wr_valid),
            .wr_data          ({rx_wr_tag, rx_wr_data}),
            .wr_locked        (locked),
            .rd_clk           (core_clk),
            .rd_rst_n         (core_rst_n),
            .rd_pop           (head_pop[lane]),
            .rd_valid         (head_valid[lane]),
            .rd_data          (head_data[lane]),
            .rd_level         (eb_level[lane]),
            .rd_hwm_clear     (arm),
            .rd_hwm           (eb_hwm[lane]),
            .rd_locked        (eb_locked[lane]),
            .rd_overflow      (eb_overflow[lane]),
            .rd_partner_reset (eb_partner_reset[lane])
        );

        assign rx_locked[lane] = locked;
        assign rx_valid[lane]  = rx_wr_valid;

        // lock and receive monitor
        always @(posedge clk) begin
            locked_d <= locked;
            if (locked && !locked_d && lock_rise_slot[lane] < 0) begin
                lock_rise_slot[lane] = position;
            end
            if (!locked && locked_d) begin
                lock_fall_count[lane] = lock_fall_count[lane] + 1;
                lock_fall_slot[lane]  = position;
            end
            if (rx_wr_valid) begin
                rx_word_count[lane] = rx_word_count[lane] + 1;
                if (rx_capture_first[lane] != 0) begin
                    rx_first_word[lane]    = {rx_wr_tag, rx_wr_data};
                    rx_capture_first[lane] = 0;
                end
            end
        end
    end

    // deskew
    logic        fifo_wr_valid;
    logic [63:0] fifo_wr_data;
    logic        marker_error;
    logic        started;
    logic        hunting;
    logic        parked;

    pvd_deskew u_deskew (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .arm           (arm),
        .stop          (stop),
        .head_valid    (head_valid),
        .head_data     (head_data),
        .head_pop      (head_pop),
        .fifo_wr_valid (fifo_wr_valid),
        .fifo_wr_data  (fifo_wr_data),
        .marker_error  (marker_error),
        .started       (started),
        .hunting       (hunting),
        .parked        (parked)
    );

    // run control model, stop on a lane fault while started
    logic auto_stop;
    logic arm_request;

    always @(posedge core_clk) begin
        arm  <= arm_request;
        stop <= auto_stop && started && !stop && ((eb_partner_reset != 4'h0) || (eb_locked != 4'hF));
    end

    // the reduction also works around a simulator whose $isunknown fails on concatenations
    function automatic logic has_unknown(input logic [127:0] value);
        return (^value) === 1'bx;
    endfunction

    // stream FIFO model and checks
    always @(posedge core_clk) begin
        if (core_rst_n) begin
            if (has_unknown(128'({head_valid, fifo_wr_valid, marker_error, eb_overflow, eb_partner_reset, eb_locked, eb_level}))) begin
                $display("ERROR %0t: unknown control value", $time);
                error_count++;
            end
            for (int lane = 0; lane < 4; lane++) begin
                if (head_valid[lane] && has_unknown(128'(head_data[lane]))) begin
                    $display("ERROR %0t: unknown head data on lane %0d", $time, lane);
                    error_count++;
                end
                if (eb_overflow[lane]) begin
                    overflow_count[lane]++;
                end
            end
            if (marker_error) begin
                marker_error_count++;
            end
            if (fifo_wr_valid && has_unknown(128'(fifo_wr_data))) begin
                $display("ERROR %0t: unknown stream word", $time);
                error_count++;
            end
            if (fifo_wr_valid) begin
                logic [63:0] expected;
                if (expected_index >= expected_count) begin
                    $display("ERROR %0t: extra stream word %h", $time, fifo_wr_data);
                    error_count++;
                end else begin
                    expected = group_word(expected_group[expected_index]);
                    if (inject_error != 0 && expected_index == 100) begin
                        expected[5] = ~expected[5];
                    end
                    if (fifo_wr_data !== expected) begin
                        $display("ERROR %0t: word %0d is %h, expected %h (group %0d)", $time,
                                 expected_index, fifo_wr_data, expected, expected_group[expected_index]);
                        error_count++;
                    end
                end
                expected_index++;
                word_count++;
            end
        end
    end

    // script building
    task automatic script_clear(input int length);
        script_length  = length;
        override_count = 0;
        for (int slot = 0; slot < length; slot++) begin
            script_kind[slot]  = (slot % 256 == 0) ? KindAlign : KindIdle;
            script_group[slot] = 0;
        end
    endtask

    // data words from slot first on, next_slot is the slot after the last one
    task automatic script_data(input int first, input int groups, input int group_base, input int idle_percent,
                               input int burst_data, input int burst_idle, output int next_slot);
        int slot;
        int sent;
        int in_burst;
        int gap;
        slot     = first;
        sent     = 0;
        in_burst = 0;
        gap      = 0;
        while (sent < groups) begin
            if (slot % 256 == 0) begin
                script_kind[slot] = KindAlign;
            end else if (gap > 0) begin
                gap--;
            end else if (burst_data == 0 && $urandom_range(99) < idle_percent) begin
                script_kind[slot] = KindIdle;
            end else begin
                script_kind[slot]  = KindData;
                script_group[slot] = group_base + sent;
                sent++;
                in_burst++;
                if (burst_data != 0 && in_burst == burst_data) begin
                    in_burst = 0;
                    gap      = burst_idle;
                end
            end
            slot++;
        end
        next_slot = slot;
    endtask

    task automatic script_renumber(input int first, input int group_base, input int last);
        int group;
        group = group_base;
        for (int slot = first; slot < last; slot++) begin
            if (script_kind[slot] == KindData) begin
                script_group[slot] = group;
                group++;
            end
        end
    endtask

    task automatic expect_groups(input int group_base, input int groups);
        expected_count = groups;
        expected_index = 0;
        for (int index = 0; index < groups; index++) begin
            expected_group[index] = group_base + index;
        end
    endtask

    task automatic add_override(input int lane, input int slot, input int kind, input int group);
        override_lane[override_count]  = lane;
        override_slot[override_count]  = slot;
        override_kind[override_count]  = kind;
        override_group[override_count] = group;
        override_count++;
    endtask

    // scenario control
    task automatic set_lanes(input int max_skew, input int ppm_mode);
        for (int lane = 0; lane < 4; lane++) begin
            int ppm;
            ppm = int'($urandom_range(400)) - 200;
            if (ppm_mode == 1) begin
                // leading lane fast, lagging lanes slow
                ppm = (lane == 0) ? 200 : -200;
            end
            lane_half[lane] = 5.0 * (1.0 + ppm * 1.0e-6);
            lane_skew[lane] = (max_skew < 0) ? $urandom_range(-max_skew) : ((lane == 0) ? 0 : max_skew);
        end
        if (max_skew < 0) begin
            lane_skew[$urandom_range(3)] = 0;
        end
    endtask

    task automatic restart();
        arm_request = 1'b0;
        auto_stop   = 1'b0;
        core_rst_pin = 1'b0;
        lane_rst_pin = 4'h0;
        #200;
        for (int lane = 0; lane < 4; lane++) begin
            overflow_count[lane]   = 0;
            lock_rise_slot[lane]   = -1;
            lock_fall_count[lane]  = 0;
            lock_fall_slot[lane]   = -1;
            rx_word_count[lane]    = 0;
            rx_capture_first[lane] = 0;
        end
        marker_error_count = 0;
        word_count         = 0;
        expected_count     = 0;
        expected_index     = 0;
        #($urandom_range(20000) * 0.001);
        core_rst_pin = 1'b1;
        lane_rst_pin = 4'hF;
        #100;
        source_generation++;
    endtask

    task automatic clear_overflows();
        for (int lane = 0; lane < 4; lane++) begin
            overflow_count[lane] = 0;
        end
    endtask

    task automatic core_cycles(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic pulse_arm();
        @(negedge core_clk);
        arm_request = 1'b1;
        @(negedge core_clk);
        arm_request = 1'b0;
    endtask

    task automatic wait_locked(input int timeout_cycles);
        int cycles;
        cycles = 0;
        while (eb_locked != 4'hF && cycles < timeout_cycles) begin
            core_cycles(1);
            cycles++;
        end
        if (eb_locked != 4'hF) begin
            $display("ERROR %0t: lanes not locked (%b)", $time, eb_locked);
            error_count++;
        end
    endtask

    task automatic wait_words(input int timeout_cycles);
        int cycles;
        cycles = 0;
        while (expected_index < expected_count && cycles < timeout_cycles) begin
            core_cycles(1);
            cycles++;
        end
        core_cycles(50);
    endtask

    task automatic check(input logic condition, input string message);
        if (!condition) begin
            $display("ERROR %0t: %s", $time, message);
            error_count++;
        end
    endtask

    task automatic check_stream(input string name, input int expect_overflow);
        int overflows;
        overflows = overflow_count[0] + overflow_count[1] + overflow_count[2] + overflow_count[3];
        check(expected_index == expected_count, $sformatf("%s: %0d of %0d words", name, expected_index, expected_count));
        check(marker_error_count == 0, $sformatf("%s: %0d marker errors", name, marker_error_count));
        if (expect_overflow == 0) begin
            check(overflows == 0, $sformatf("%s: %0d overflows", name, overflows));
        end
    endtask

    // normal streams with START on all lanes, random idles, skew and ppm
    task automatic scenario_stream(input int run, input int start_gap, input int next_pattern);
        int first_slot;
        int end_slot;
        int groups;
        groups = 1500 + $urandom_range(500);
        set_lanes(-8, 0);
        script_clear(MaxSlots);
        for (int slot = 300; slot < 500; slot++) begin
            if ($urandom_range(1) == 1) begin
                script_kind[slot]  = KindData;
                script_group[slot] = 100000 + slot;
            end
        end
        script_kind[768] = KindStart;
        first_slot = (start_gap != 0) ? 1025 : 769;
        script_data(first_slot, groups, 1000, 25, 0, 0, end_slot);
        script_length = end_slot + 300;
        if (next_pattern != 0) begin
            int next_start;
            int unused;
            next_start = ((end_slot + 255) / 256) * 256;
            script_kind[next_start] = KindStart;
            script_data(next_start + 1, 20, 50000, 0, 0, 0, unused);
            script_length = unused + 10;
        end
        restart();
        wait_locked(1000);
        pulse_arm();
        expect_groups(1000, groups);
        wait_words(4000 + groups * 2);
        check_stream($sformatf("stream %0d", run), 0);
        if (next_pattern != 0) begin
            for (int cycles = 0; cycles < 1000 && !parked; cycles++) core_cycles(1);
            check(parked && started, "deskew not parked at the next START");
        end else begin
            check(started && !parked && !hunting, "deskew not running");
        end
        $display("stream %0d: skew %0d %0d %0d %0d, %0d words, hwm %0d %0d %0d %0d, start gap %0d, parked %0d",
                 run, lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3], expected_index,
                 eb_hwm[0], eb_hwm[1], eb_hwm[2], eb_hwm[3], start_gap, parked);
    endtask

    // lock loss by a missing marker (lane 1), a misplaced marker (lane 2) and an invalid code (lane 3)
    task automatic scenario_lock();
        set_lanes(-8, 0);
        script_clear(3000);
        for (int slot = 1310; slot < 1320; slot++) begin
            script_kind[slot]  = KindData;
            script_group[slot] = slot;
        end
        add_override(1, 1280, KindIdle, 0);
        add_override(2, 1300, KindAlign, 0);
        add_override(3, 1400, KindInvalid, 0);
        restart();
        core_cycles(2600);
        for (int lane = 0; lane < 4; lane++) begin
            check(lock_rise_slot[lane] >= 257 && lock_rise_slot[lane] <= 260,
                  $sformatf("lock: lane %0d locked at slot %0d", lane, lock_rise_slot[lane]));
        end
        check(lock_fall_count[0] == 0, "lock: lane 0 lost lock");
        check(lock_fall_count[1] == 1 && lock_fall_slot[1] >= 1281 && lock_fall_slot[1] <= 1284,
              $sformatf("lock: lane 1 missing marker, %0d falls, slot %0d", lock_fall_count[1], lock_fall_slot[1]));
        check(lock_fall_count[2] == 1 && lock_fall_slot[2] >= 1301 && lock_fall_slot[2] <= 1304,
              $sformatf("lock: lane 2 misplaced marker, %0d falls, slot %0d", lock_fall_count[2], lock_fall_slot[2]));
        check(lock_fall_count[3] == 1 && lock_fall_slot[3] >= 1401 && lock_fall_slot[3] <= 1404,
              $sformatf("lock: lane 3 invalid code, %0d falls, slot %0d", lock_fall_count[3], lock_fall_slot[3]));
        check(rx_word_count[0] == 10 && rx_word_count[1] == 0 && rx_word_count[2] == 0 && rx_word_count[3] == 10,
              $sformatf("lock: words passed %0d %0d %0d %0d", rx_word_count[0], rx_word_count[1],
                        rx_word_count[2], rx_word_count[3]));
        check(eb_locked == 4'hF, $sformatf("lock: not locked again (%b)", eb_locked));
        check(eb_level[0] == 10 && eb_level[3] == 10, "lock: buffer levels");
        $display("lock: locked at slots %0d %0d %0d %0d, lost at %0d %0d %0d, relocked %b",
                 lock_rise_slot[0], lock_rise_slot[1], lock_rise_slot[2], lock_rise_slot[3],
                 lock_fall_slot[1], lock_fall_slot[2], lock_fall_slot[3], eb_locked);
    endtask

    // overflow before arm, then a core reset alone, then a clean stream
    task automatic scenario_overflow();
        int end_slot;
        set_lanes(-8, 0);
        script_clear(MaxSlots);
        script_data(300, 100, 200000, 0, 0, 0, end_slot);
        script_data(1100, 20, 300000, 0, 0, 0, end_slot);
        script_kind[1536] = KindStart;
        script_data(1537, 1000, 1000, 25, 0, 0, end_slot);
        script_length = end_slot + 300;
        restart();
        wait_locked(1000);
        while (lane_position[0] < 600) core_cycles(1);
        for (int lane = 0; lane < 4; lane++) begin
            check(overflow_count[lane] > 0, $sformatf("overflow: no flag on lane %0d", lane));
            check(eb_level[lane] == 80, $sformatf("overflow: lane %0d level %0d", lane, eb_level[lane]));
            check(eb_hwm[lane] == 80, $sformatf("overflow: lane %0d hwm %0d", lane, eb_hwm[lane]));
        end
        $display("overflow: flags %0d %0d %0d %0d, levels %0d %0d %0d %0d",
                 overflow_count[0], overflow_count[1], overflow_count[2], overflow_count[3],
                 eb_level[0], eb_level[1], eb_level[2], eb_level[3]);

        // core reset alone with full buffers
        while (lane_position[0] < 1000) core_cycles(1);
        core_rst_pin = 1'b0;
        #80;
        core_rst_pin = 1'b1;
        core_cycles(10);
        clear_overflows();
        check(eb_level == '0 && eb_partner_reset == 4'h0, "core reset: buffers not empty");
        while (lane_position[0] < 1300) core_cycles(1);
        check(eb_locked == 4'hF, "core reset: lanes lost lock");
        for (int lane = 0; lane < 4; lane++) begin
            check(eb_level[lane] == 20 && overflow_count[lane] == 0,
                  $sformatf("core reset: lane %0d level %0d, %0d overflows", lane, eb_level[lane], overflow_count[lane]));
        end
        $display("core reset: levels after %0d %0d %0d %0d", eb_level[0], eb_level[1], eb_level[2], eb_level[3]);

        clear_overflows();
        pulse_arm();
        expect_groups(1000, 1000);
        wait_words(5000);
        check_stream("overflow recovery", 0);
        $display("overflow recovery: %0d words", expected_index);
    endtask

    // ALIGN tag of lane 2 on the wrong group
    task automatic scenario_marker();
        int end_slot;
        int bad_group;
        set_lanes(-8, 0);
        script_clear(MaxSlots);
        script_kind[768] = KindStart;
        script_data(769, 1000, 1000, 20, 0, 0, end_slot);
        script_length = end_slot + 300;
        // data at 1279, idle at 1281, data at 1282
        script_kind[1279] = KindData;
        script_kind[1281] = KindIdle;
        script_kind[1282] = KindData;
        script_renumber(769, 1000, end_slot);
        bad_group = script_group[1279];
        add_override(2, 1279, KindIdle, 0);
        add_override(2, 1281, KindData, bad_group);
        restart();
        wait_locked(1000);
        pulse_arm();
        expect_groups(1000, bad_group - 1000);
        core_cycles(3000);
        check(marker_error_count == 1, $sformatf("marker: %0d marker errors", marker_error_count));
        check(expected_index == expected_count, $sformatf("marker: %0d of %0d words", expected_index, expected_count));
        check(!started && !hunting && !parked, "marker: deskew not stopped");
        $display("marker: %0d marker error, %0d words before it, stopped %0d", marker_error_count, expected_index,
                 !started && !hunting);
    endtask

    // lane 2 reset alone mid-stream, then re-arm on the next START
    task automatic scenario_lane_reset(input int reset_slot);
        int end_slot;
        int written;
        set_lanes(-8, 0);
        script_clear(MaxSlots);
        script_kind[768] = KindStart;
        script_data(769, 1800, 1000, 25, 0, 0, end_slot);
        script_kind[3328] = KindStart;
        script_data(3329, 800, 5000, 25, 0, 0, end_slot);
        script_length = end_slot + 300;
        restart();
        wait_locked(1000);
        pulse_arm();
        auto_stop = 1'b1;
        expect_groups(1000, 1800);
        while (lane_position[2] < reset_slot) core_cycles(1);
        #($urandom_range(10000) * 0.001);
        lane_rst_pin[2] = 1'b0;
        rx_word_count[2]    = 0;
        #50;
        lane_rst_pin[2]     = 1'b1;
        rx_capture_first[2] = 1;
        fork
            begin
                core_cycles(20);
            end
            begin
                while (!eb_partner_reset[2]) core_cycles(1);
                check(!head_valid[2] && eb_level[2] == 0, "lane reset: buffer not cleared");
            end
        join
        written = expected_index;
        check(!started, "lane reset: deskew not stopped");
        check(written < expected_count, "lane reset: stream ended before the reset");

        // first word after relock
        while (!head_valid[2] && lane_position[2] < 3200) core_cycles(1);
        check(head_valid[2] && head_data[2] === rx_first_word[2],
              $sformatf("lane reset: first head %h, first received %h", head_data[2], rx_first_word[2]));
        core_cycles(10);
        // the level lags the receiver by the pointer synchronizer
        check(int'(eb_level[2]) <= rx_word_count[2] && int'(eb_level[2]) + 6 >= rx_word_count[2],
              $sformatf("lane reset: level %0d, received %0d", eb_level[2], rx_word_count[2]));
        check(expected_index == written, "lane reset: words written after the stop");
        $display("lane reset: stopped after %0d words, lane 2 relocked, level %0d, received %0d",
                 written, eb_level[2], rx_word_count[2]);

        while (eb_locked != 4'hF) core_cycles(1);
        auto_stop = 1'b0;
        pulse_arm();
        expect_groups(5000, 800);

        // Without stream_hold the source keeps sending, so the full buffers
        // still overflow until the hunt has drained them.
        while (eb_level[0] > 16 || eb_level[1] > 16 || eb_level[3] > 16) core_cycles(1);
        core_cycles(10);
        clear_overflows();
        auto_stop = 1'b1;
        wait_words(8000);
        check_stream("lane reset recovery", 0);
        $display("lane reset recovery: %0d words", expected_index);
    endtask

    // skew 8 and bursts of 32 data and 8 idle words
    task automatic scenario_burst(input int run, input int ppm_mode);
        int end_slot;
        set_lanes(8, ppm_mode);
        script_clear(MaxSlots);
        script_kind[768] = KindStart;
        script_data(769, 4000, 1000, 0, 32, 8, end_slot);
        script_length = end_slot + 300;
        restart();
        wait_locked(1000);
        pulse_arm();
        expect_groups(1000, 4000);
        wait_words(12000);
        check_stream($sformatf("burst %0d", run), 0);
        $display("burst %0d: skew %0d %0d %0d %0d, ppm mode %0d, %0d words, overflows %0d, hwm %0d %0d %0d %0d",
                 run, lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3], ppm_mode, expected_index,
                 overflow_count[0] + overflow_count[1] + overflow_count[2] + overflow_count[3],
                 eb_hwm[0], eb_hwm[1], eb_hwm[2], eb_hwm[3]);
    endtask

    initial begin
        int seed;
        error_count       = 0;
        source_generation = 0;
        inject_error      = 0;
        arm_request       = 1'b0;
        auto_stop         = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
            lane_half[lane] = 5.0;
            lane_skew[lane] = 0;
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        if ($test$plusargs("inject_error")) begin
            inject_error = 1;
        end

        scenario_stream(0, 0, 1);
        if (inject_error == 0) begin
            scenario_stream(1, 1, 0);
            scenario_stream(2, 0, 1);
            scenario_lock();
            scenario_overflow();
            scenario_marker();
            scenario_lane_reset(1500);
            scenario_lane_reset(2000);
            for (int run = 0; run < 4; run++) begin
                scenario_burst(run, (run == 0) ? 1 : 0);
            end
        end

        if (error_count == 0) begin
            $display("PASS front end");
        end else begin
            $display("FAIL front end: %0d errors", error_count);
        end
        $finish;
    end

endmodule
