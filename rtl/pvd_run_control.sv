// Pattern run control. An arm flushes the stream path and waits for the
// registered sync strobe, which either starts the engine at once or, when
// the block is not primed, raises the start error. A stream error during a
// pattern sets its sticky bit, ends the pattern and forces the east outputs
// safe in the same cycle. A pattern error or an underrun ends the pattern at
// the faulting group instead: the engine stops issuing and the vectors
// already issued drain to the pins. An arm is refused while the lanes may
// hold a stream that does not start at its own START on every lane: a lane
// unlocked, reset or overflowed since software last cleared its flag, or a
// pattern cut while the deskew was hunting.
module pvd_run_control (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            sync_strobe,
    input  logic            arm,
    input  logic            abort,
    input  logic [8:0]      prefill,
    input  logic [8:0]      hold_level,
    input  logic [9:0]      error_clear,
    input  logic [4:0]      lanes_clear,
    input  logic [8:0]      fifo_level,
    input  logic [3:0][6:0] eb_level,
    input  logic [3:0]      lane_locked,
    input  logic [3:0]      eb_overflow,
    input  logic [3:0]      eb_partner_reset,
    input  logic            deskew_started,
    input  logic            deskew_hunting,
    input  logic            deskew_parked,
    input  logic            marker_error,
    input  logic            fifo_overflow,
    input  logic            decoder_error,
    input  logic [3:0]      decoder_cause,
    input  logic            engine_primed,
    input  logic            engine_done,
    input  logic            engine_underrun,
    input  logic            engine_error,
    input  logic [3:0]      engine_cause,
    input  logic            symbol_error,
    output logic            flush,
    output logic            running,
    output logic            safe,
    output logic            deskew_stop,
    output logic            stream_hold,
    output logic [9:0]      status,
    output logic [9:0]      error_bits,
    output logic [3:0]      error_cause,
    output logic [4:0]      lane_flags
);

    typedef enum logic [2:0] {
        StateIdle    = 3'd0,
        StateArmed   = 3'd1,
        StateRunning = 3'd2,
        StateDone    = 3'd3,
        StateStopped = 3'd4
    } state_t;

    state_t state_q;
    state_t state_next;

    // input registers
    logic       strobe_q;
    logic [3:0] locked_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_q <= 1'b0;
            locked_q <= 4'h0;
        end else begin
            strobe_q <= sync_strobe;
            locked_q <= lane_locked;
        end
    end

    // lane flags and the arm check
    // A lane's flag is set in every cycle in which the lane is unlocked or
    // its buffer is reset or drops a word, so a clear only takes while the
    // lane is locked.
    logic [3:0] lost_q;
    logic       cut_q;
    logic       arm_refused;
    logic       arm_taken;
    logic       stop;

    assign arm_refused = arm && ((lost_q != 4'h0) || (lane_locked != 4'hF) || cut_q || deskew_hunting);
    assign arm_taken   = arm && !arm_refused;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_q <= 4'hF;
            cut_q  <= 1'b0;
        end else begin
            lost_q <= (lost_q & ~lanes_clear[3:0]) | ~lane_locked | eb_partner_reset | eb_overflow;
            cut_q  <= (cut_q && !lanes_clear[4]) || (stop && deskew_hunting);
        end
    end

    assign lane_flags = {cut_q, lost_q};

    // start decision
    // Primed is registered beside the strobe, so both are sampled at the same
    // edge and the start decision and run come from flops. An arm clears it
    // because the engine and FIFO still show the old pattern in that cycle.
    logic armed;
    logic in_pattern;
    logic primed_q;
    logic start_check;
    logic start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            primed_q <= 1'b0;
        end else begin
            primed_q <= !arm_taken && deskew_started && engine_primed && (fifo_level >= prefill);
        end
    end

    assign armed       = (state_q == StateArmed);
    assign in_pattern  = armed || (state_q == StateRunning);
    assign start_check = armed && strobe_q && !arm_taken;
    assign start       = start_check && primed_q;

    // A decoder fault seen while running is held until the engine runs dry
    // at the faulting group, so the vectors before it still reach the pins.
    logic       decoder_pending_q;
    logic [3:0] decoder_cause_q;
    logic       decoder_report;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decoder_pending_q <= 1'b0;
            decoder_cause_q   <= 4'd0;
        end else if (arm_taken) begin
            decoder_pending_q <= 1'b0;
        end else if (decoder_error && !decoder_pending_q) begin
            decoder_pending_q <= 1'b1;
            decoder_cause_q   <= decoder_cause;
        end
    end

    // The decoder raises its fault one cycle after E2 runs empty, which can
    // be after the engine has already found no vector. An underrun is
    // therefore judged three cycles later, and a decoder fault that comes
    // in that window is the cause.
    logic [1:0] dry_wait_q;
    logic       dry;
    logic       underrun_report;

    assign dry             = (state_q == StateRunning) && (engine_underrun || (dry_wait_q != 2'd0));
    assign decoder_report  = (armed && decoder_error)
                             || (dry && (decoder_pending_q || decoder_error));
    assign underrun_report = (state_q == StateRunning) && (dry_wait_q == 2'd1) && !decoder_pending_q && !decoder_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dry_wait_q <= 2'd0;
        end else if (arm_taken || (state_q != StateRunning) || decoder_report) begin
            dry_wait_q <= 2'd0;
        end else if (engine_underrun) begin
            dry_wait_q <= 2'd3;
        end else if (dry_wait_q != 2'd0) begin
            dry_wait_q <= dry_wait_q - 2'd1;
        end
    end

    // error events
    logic [7:0] event_bits;
    logic       stop_error;
    logic       hard_error;
    logic       pattern_error;

    assign event_bits[0] = start_check && !primed_q && !decoder_report;
    assign event_bits[1] = underrun_report;
    assign event_bits[2] = ((locked_q & ~lane_locked) != 4'h0);
    assign event_bits[3] = (eb_partner_reset != 4'h0);
    assign event_bits[4] = (eb_overflow != 4'h0);
    assign event_bits[5] = fifo_overflow;
    assign event_bits[6] = marker_error;
    assign event_bits[7] = decoder_report || engine_error;

    assign stop_error    = in_pattern && (event_bits != 8'h00);
    assign hard_error    = in_pattern && (event_bits[6:2] != 5'd0 || event_bits[0]);
    assign pattern_error = in_pattern && event_bits[7];

    // pattern state
    always_comb begin
        state_next = state_q;
        if (arm_taken) begin
            state_next = StateArmed;
        end else if (in_pattern && (stop_error || abort)) begin
            state_next = StateStopped;
        end else if (start) begin
            state_next = StateRunning;
        end else if ((state_q == StateRunning) && engine_done) begin
            state_next = StateDone;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= StateIdle;
        end else begin
            state_q <= state_next;
        end
    end

    // The engine must take the first vector at the edge after the strobe
    // register is seen, so run is raised by the start decision itself.
    assign running = (state_q == StateRunning) || start;

    // A pattern that ends at HALT, a pattern error or an underrun still
    // drains the pipeline, so those ends are not forced safe. The engine
    // issues nothing after them, and invalid vectors show the safe byte.
    logic drain_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_q <= 1'b0;
        end else if (arm_taken || hard_error || (in_pattern && abort)) begin
            drain_q <= 1'b0;
        end else if ((state_q == StateRunning) && stop_error) begin
            drain_q <= 1'b1;
        end
    end

    assign safe = !((state_q == StateRunning) || (state_q == StateDone) || drain_q)
                  || hard_error
                  || (in_pattern && abort)
                  || arm_taken;

    assign stop        = !arm_taken && (stop_error || abort);
    assign flush       = arm_taken;
    assign deskew_stop = stop;

    // sticky errors
    logic [9:0] error_set;

    assign error_set = {arm_refused, symbol_error, in_pattern ? event_bits : 8'h00};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_bits <= 10'd0;
        end else begin
            error_bits <= (error_bits & ~error_clear) | error_set;
        end
    end

    // first pattern cause, engine first because its vector is older
    logic       cause_free;
    logic [3:0] cause_new;

    assign cause_free = !error_bits[7] || error_clear[7];
    assign cause_new  = engine_error ? engine_cause : (decoder_pending_q ? decoder_cause_q : decoder_cause);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_cause <= 4'd0;
        end else if (pattern_error && cause_free) begin
            error_cause <= cause_new;
        end else if (error_clear[7]) begin
            error_cause <= 4'd0;
        end
    end

    // source pause
    // A buffer must still take the 49 words that a source at its limits can
    // send after the word that reaches this level: about 9 slots until the
    // rise leaves the block and 40 slots of its reaction. 24 + 49 = 73 of the
    // 80 entries. At the fall each buffer still holds 22 words, which bridge
    // the 220 ns until the first word sent after the fall reaches a lane that
    // lags by eight words.
    localparam logic [6:0] BufferHigh = 7'd24;

    logic buffer_high;

    assign buffer_high = (eb_level[0] >= BufferHigh)
                         || (eb_level[1] >= BufferHigh)
                         || (eb_level[2] >= BufferHigh)
                         || (eb_level[3] >= BufferHigh);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_hold <= 1'b0;
        end else begin
            stream_hold <= (fifo_level >= hold_level) || buffer_high;
        end
    end

    // status
    assign status[0]   = armed;
    assign status[1]   = armed && primed_q;
    assign status[2]   = (state_q == StateRunning);
    assign status[3]   = (state_q == StateDone);
    assign status[7:4] = lane_locked;
    assign status[8]   = deskew_hunting;
    assign status[9]   = deskew_parked;

endmodule
