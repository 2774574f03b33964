`timescale 1ns/1ps

// Four-state reset check of a pvd gate-level netlist
module pvd_xcheck_tb;

    localparam real LANE_PERIOD = 10.0;
    localparam real CORE_PERIOD = 12.5;
    localparam real PCLK_PERIOD = 20.0;
    localparam real DRIVE_DELAY = 2.0;

    localparam [11:0] ADDR_ID     = 12'h000;
    localparam [11:0] ADDR_STATUS = 12'h008;
    localparam [31:0] ID_VALUE    = 32'h5056_4401;

    localparam integer APB_TIMEOUT = 64;
    localparam integer REPORT_LIMIT = 8;

    // ports
    reg          lane_clk0, lane_clk1, lane_clk2, lane_clk3;
    reg  [15:0]  lane_data0, lane_data1, lane_data2, lane_data3;
    reg          lane_mark0, lane_mark1, lane_mark2, lane_mark3;
    reg          lane_rst_n0, lane_rst_n1, lane_rst_n2, lane_rst_n3;
    wire         stream_hold;
    wire [255:0] pin_out;
    wire         vec_strobe;
    reg          pclk, presetn, psel, penable, pwrite;
    reg  [11:0]  paddr;
    reg  [31:0]  pwdata;
    wire [31:0]  prdata;
    wire         pready, pslverr;
    reg          core_clk, core_rst_n, sync_strobe, test_mode, scan_en;
    reg  [7:0]   scan_in;
    wire [7:0]   scan_out;

    pvd dut (
        .lane_clk0   (lane_clk0),
        .lane_clk1   (lane_clk1),
        .lane_clk2   (lane_clk2),
        .lane_clk3   (lane_clk3),
        .lane_data0  (lane_data0),
        .lane_data1  (lane_data1),
        .lane_data2  (lane_data2),
        .lane_data3  (lane_data3),
        .lane_mark0  (lane_mark0),
        .lane_mark1  (lane_mark1),
        .lane_mark2  (lane_mark2),
        .lane_mark3  (lane_mark3),
        .lane_rst_n0 (lane_rst_n0),
        .lane_rst_n1 (lane_rst_n1),
        .lane_rst_n2 (lane_rst_n2),
        .lane_rst_n3 (lane_rst_n3),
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

    // run settings
    real    lane_reset_ns = 50.0;
    real    core_reset_ns = 80.0;
    real    apb_reset_ns  = 80.0;
    integer settle_cycles = 32;
    integer check_cycles  = 200;
    reg [8*16:1] reset_x;

    initial begin
        if (!$value$plusargs("lane_reset_ns=%f", lane_reset_ns)) lane_reset_ns = 50.0;
        if (!$value$plusargs("core_reset_ns=%f", core_reset_ns)) core_reset_ns = 80.0;
        if (!$value$plusargs("apb_reset_ns=%f", apb_reset_ns)) apb_reset_ns = 80.0;
        if (!$value$plusargs("settle_cycles=%d", settle_cycles)) settle_cycles = 32;
        if (!$value$plusargs("check_cycles=%d", check_cycles)) check_cycles = 200;
        if (!$value$plusargs("reset_x=%s", reset_x)) reset_x = "";
    end

    // clocks, lanes offset in phase from each other
    initial begin
        lane_clk0 = 1'b0;
        #1.0 forever #(LANE_PERIOD / 2) lane_clk0 = ~lane_clk0;
    end
    initial begin
        lane_clk1 = 1'b0;
        #3.5 forever #(LANE_PERIOD / 2) lane_clk1 = ~lane_clk1;
    end
    initial begin
        lane_clk2 = 1'b0;
        #6.0 forever #(LANE_PERIOD / 2) lane_clk2 = ~lane_clk2;
    end
    initial begin
        lane_clk3 = 1'b0;
        #8.5 forever #(LANE_PERIOD / 2) lane_clk3 = ~lane_clk3;
    end
    initial begin
        core_clk = 1'b0;
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end
    initial begin
        pclk = 1'b0;
        #2.0 forever #(PCLK_PERIOD / 2) pclk = ~pclk;
    end

    // inputs held at defined values
    initial begin
        {lane_data0, lane_data1, lane_data2, lane_data3} = 64'd0;
        {lane_mark0, lane_mark1, lane_mark2, lane_mark3} = 4'd0;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = 12'd0;
        pwdata = 32'd0;
        sync_strobe = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'd0;
    end

    // resets, asserted from time zero
    // The reset named by +reset_x goes to X instead of 1 at its release, so
    // the run shows that the check catches an unknown control output.
    reg lanes_released, core_released, apb_released;

    function release_value;
        input [8*16:1] name;
        release_value = (reset_x == name) ? 1'bx : 1'b1;
    endfunction

    initial begin
        {lane_rst_n0, lane_rst_n1, lane_rst_n2, lane_rst_n3} = 4'd0;
        lanes_released = 1'b0;
        #(lane_reset_ns);
        lane_rst_n0 = release_value("lane_rst_n0");
        lane_rst_n1 = release_value("lane_rst_n1");
        lane_rst_n2 = release_value("lane_rst_n2");
        lane_rst_n3 = release_value("lane_rst_n3");
        lanes_released = 1'b1;
    end
    initial begin
        core_rst_n = 1'b0;
        core_released = 1'b0;
        #(core_reset_ns);
        core_rst_n = release_value("core_rst_n");
        core_released = 1'b1;
    end
    initial begin
        presetn = 1'b0;
        apb_released = 1'b0;
        #(apb_reset_ns);
        presetn = release_value("presetn");
        apb_released = 1'b1;
    end

`ifdef XCHECK_FORCE
    // fault injection, generated by the run script
    initial begin
        wait (lanes_released && core_released && apb_released);
        repeat (4) @(posedge core_clk);
        `include "xcheck_force.vh"
    end
`endif

    // output sampling on the falling edge of core_clk and pclk
    reg     checking;
    integer samples;
    integer control_x;
    integer data_x;
    integer pin_x [0:31];
    integer strobe_x, hold_x, ready_x, error_x;
    integer prdata_x, scan_out_x, pin_data_x;
    integer reported;
    integer pin;
    integer pins_x;

    initial begin
        checking = 1'b0;
        samples = 0;
        control_x = 0;
        data_x = 0;
        strobe_x = 0;
        hold_x = 0;
        ready_x = 0;
        error_x = 0;
        prdata_x = 0;
        scan_out_x = 0;
        pin_data_x = 0;
        reported = 0;
        for (pin = 0; pin < 32; pin = pin + 1)
            pin_x[pin] = 0;
    end

    function known;
        input [255:0] value;
        input integer width;
        integer bit_index;
        begin
            known = 1'b1;
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
                if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
                    known = 1'b0;
        end
    endfunction

    task report_control;
        input [8*24:1] name;
        input [7:0] value;
        begin
            control_x = control_x + 1;
            if (reported < REPORT_LIMIT)
                $display("XCHECK X %0s = %b at %0t ps", name, value, $time);
            reported = reported + 1;
        end
    endtask

    task sample_outputs;
        integer p;
        reg [7:0] pin_byte;
        reg [8*24:1] pin_label;
        begin
            samples = samples + 1;
            if (!known(vec_strobe, 1)) begin
                strobe_x = strobe_x + 1;
                report_control("vec_strobe", vec_strobe);
            end
            if (!known(stream_hold, 1)) begin
                hold_x = hold_x + 1;
                report_control("stream_hold", stream_hold);
            end
            if (!known(pready, 1)) begin
                ready_x = ready_x + 1;
                report_control("pready", pready);
            end
            if (!known(pslverr, 1)) begin
                error_x = error_x + 1;
                report_control("pslverr", pslverr);
            end
            for (p = 0; p < 32; p = p + 1) begin
                pin_byte = pin_out[8 * p +: 8];
                if (!known(pin_byte[1], 1)) begin
                    pin_x[p] = pin_x[p] + 1;
                    $sformat(pin_label, "pin %0d byte", p);
                    report_control(pin_label, pin_byte);
                end
                if (!known({pin_byte[7:2], pin_byte[0]}, 7))
                    pin_data_x = pin_data_x + 1;
            end
            if (!known(prdata, 32))
                prdata_x = prdata_x + 1;
            if (!known(scan_out, 8))
                scan_out_x = scan_out_x + 1;
        end
    endtask

    always @(negedge core_clk)
        if (checking)
            sample_outputs;

    always @(negedge pclk)
        if (checking)
            sample_outputs;

    // last unknown control output ahead of the check, for the log
    reg     seen_unknown;
    time    last_unknown;
    integer byte_index;
    reg     control_known;

    initial seen_unknown = 1'b0;

    always @(negedge core_clk or negedge pclk)
        if (!checking) begin
            control_known = known({vec_strobe, stream_hold, pready, pslverr}, 4);
            for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1)
                if (!known(pin_out[8 * byte_index + 1], 1))
                    control_known = 1'b0;
            if (!control_known) begin
                seen_unknown = 1'b1;
                last_unknown = $time;
            end
        end

    // APB read, sampled at the rising pclk edge that has pready high
    reg [31:0] read_data;
    reg        read_error;
    reg        read_ok;
    integer    wait_cycles;

    task apb_read;
        input [11:0] address;
        begin
            read_ok = 1'b0;
            @(posedge pclk);
            #(DRIVE_DELAY);
            psel = 1'b1;
            penable = 1'b0;
            pwrite = 1'b0;
            paddr = address;
            @(posedge pclk);
            #(DRIVE_DELAY);
            penable = 1'b1;
            wait_cycles = 0;
            while (!read_ok && wait_cycles < APB_TIMEOUT) begin
                @(posedge pclk);
                if (pready === 1'b1) begin
                    read_ok = 1'b1;
                    read_data = prdata;
                    read_error = pslverr;
                end
                wait_cycles = wait_cycles + 1;
            end
            #(DRIVE_DELAY);
            psel = 1'b0;
            penable = 1'b0;
            paddr = 12'd0;
        end
    endtask

    // sequence
    integer failures;
    reg [255:0] first_pins;

    initial begin
        failures = 0;
        #0.1;
        wait (lanes_released && core_released && apb_released);
        repeat (settle_cycles) @(posedge core_clk);
        if (seen_unknown)
            $display("XCHECK before the check, control outputs last unknown at %0t ps", last_unknown);
        else
            $display("XCHECK before the check, control outputs never unknown at a falling clock edge");
        $display("XCHECK reached check at %0t ps", $time);
        checking = 1'b1;
        @(negedge core_clk);
        first_pins = pin_out;
        $display("XCHECK after reset vec_strobe=%b stream_hold=%b pready=%b pslverr=%b",
                 vec_strobe, stream_hold, pready, pslverr);
        $display("XCHECK after reset pin_out=%h", first_pins);

        apb_read(ADDR_ID);
        if (!read_ok) begin
            $display("XCHECK FAIL ID read: no pready in %0d pclk cycles", APB_TIMEOUT);
            failures = failures + 1;
        end else begin
            $display("XCHECK read ID prdata=%h pslverr=%b wait=%0d", read_data, read_error, wait_cycles);
            if (read_data !== ID_VALUE || read_error !== 1'b0) begin
                $display("XCHECK FAIL ID read gave %h pslverr %b, expected %h pslverr 0",
                         read_data, read_error, ID_VALUE);
                failures = failures + 1;
            end
        end

        apb_read(ADDR_STATUS);
        if (!read_ok) begin
            $display("XCHECK FAIL STATUS read: no pready in %0d pclk cycles", APB_TIMEOUT);
            failures = failures + 1;
        end else begin
            $display("XCHECK read STATUS prdata=%h pslverr=%b wait=%0d", read_data, read_error, wait_cycles);
            if (!known(read_data, 32) || !known(read_error, 1)) begin
                $display("XCHECK FAIL STATUS read data %b pslverr %b", read_data, read_error);
                failures = failures + 1;
            end
        end

        repeat (check_cycles) @(posedge core_clk);
        checking = 1'b0;

        // summary
        $display("XCHECK samples %0d over %0d core cycles", samples, check_cycles);
        $display("XCHECK control vec_strobe=%0d stream_hold=%0d pready=%0d pslverr=%0d",
                 strobe_x, hold_x, ready_x, error_x);
        pins_x = 0;
        for (pin = 0; pin < 32; pin = pin + 1)
            if (pin_x[pin] != 0)
                pins_x = pins_x + 1;
        $display("XCHECK control pins with an unknown drive enable: %0d of 32", pins_x);
        $display("XCHECK data pin_bits=%0d prdata=%0d scan_out=%0d", pin_data_x, prdata_x, scan_out_x);
        data_x = pin_data_x + prdata_x + scan_out_x;
        if (control_x != 0) begin
            $display("XCHECK FAIL %0d unknown control samples", control_x);
            failures = failures + 1;
        end
`ifdef XCHECK_STRICT_DATA
        if (data_x != 0) begin
            $display("XCHECK FAIL %0d unknown data samples", data_x);
            failures = failures + 1;
        end
`endif
        if (failures == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL %0d failures", failures);
        $finish;
    end

    // watchdog
    initial begin
        #1;
        #(lane_reset_ns + core_reset_ns + apb_reset_ns + (settle_cycles + check_cycles) * CORE_PERIOD
          + 4 * APB_TIMEOUT * PCLK_PERIOD + 1000.0);
        $display("XCHECK TIMEOUT at %0t ps", $time);
        $finish;
    end

endmodule
