// Pattern vector decompressor and per-pin format expander.
// Four lanes are aligned and deskewed into the stream FIFO, the decoder and
// loop engine issue one vector per core cycle, and the format expander maps
// each pin's symbol through its waveform table onto pin_out.
module pvd #(
    parameter int WT_DEPTH = 8
) (
    // west: lanes
    input  logic         lane_clk0,
    input  logic         lane_clk1,
    input  logic         lane_clk2,
    input  logic         lane_clk3,
    input  logic [15:0]  lane_data0,
    input  logic [15:0]  lane_data1,
    input  logic [15:0]  lane_data2,
    input  logic [15:0]  lane_data3,
    input  logic         lane_mark0,
    input  logic         lane_mark1,
    input  logic         lane_mark2,
    input  logic         lane_mark3,
    input  logic         lane_rst_n0,
    input  logic         lane_rst_n1,
    input  logic         lane_rst_n2,
    input  logic         lane_rst_n3,
    output logic         stream_hold,

    // east: pins
    output logic [255:0] pin_out,
    output logic         vec_strobe,

    // north: APB
    input  logic         pclk,
    input  logic         presetn,
    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [11:0]  paddr,
    input  logic [31:0]  pwdata,
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,

    // south: core clock, strobe, test
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         sync_strobe,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // lane pins as arrays
    logic [3:0]       lane_clk_pin;
    logic [3:0][15:0] lane_data_pin;
    logic [3:0]       lane_mark_pin;
    logic [3:0]       lane_rst_pin;

    assign lane_clk_pin  = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
    assign lane_data_pin = {lane_data3, lane_data2, lane_data1, lane_data0};
    assign lane_mark_pin = {lane_mark3, lane_mark2, lane_mark1, lane_mark0};
    assign lane_rst_pin  = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};

    // scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // core and APB clocks and resets
    logic core_rst_sync_n;
    logic apb_clk;
    logic apb_rst_sync_n;

    pvd_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_sync_n)
    );

    pvd_clock_mux u_pclk_mux (
        .clk_func (pclk),
        .clk_test (core_clk),
        .select   (test_mode),
        .clk_out  (apb_clk)
    );

    pvd_reset_sync u_apb_reset (
        .clk       (apb_clk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_sync_n)
    );

    // lanes and elastic buffers
    logic [3:0]       lane_clk;
    logic [3:0]       lane_rst_sync_n;
    logic [3:0]       rx_valid;
    logic [3:0][15:0] rx_data;
    logic [3:0][1:0]  rx_tag;
    logic [3:0]       rx_locked;
    logic [3:0]       head_valid;
    logic [3:0][17:0] head_data;
    logic [3:0]       head_pop;
    logic [3:0][6:0]  eb_level;
    logic [3:0][6:0]  eb_hwm;
    logic [3:0]       eb_locked;
    logic [3:0]       eb_overflow;
    logic [3:0]       eb_partner_reset;
    logic             flush;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        pvd_clock_mux u_clock_mux (
            .clk_func (lane_clk_pin[lane]),
            .clk_test (core_clk),
            .select   (test_mode),
            .clk_out  (lane_clk[lane])
        );

        pvd_reset_sync u_reset (
            .clk       (lane_clk[lane]),
            .rst_n_in  (lane_rst_pin[lane]),
            .test_mode (test_mode),
            .rst_n_out (lane_rst_sync_n[lane])
        );

        pvd_lane_rx u_rx (
            .clk       (lane_clk[lane]),
            .rst_n     (lane_rst_sync_n[lane]),
            .lane_data (lane_data_pin[lane]),
            .lane_mark (lane_mark_pin[lane]),
            .wr_valid  (rx_valid[lane]),
            .wr_data   (rx_data[lane]),
            .wr_tag    (rx_tag[lane]),
            .locked    (rx_locked[lane])
        );

        pvd_elastic_buffer u_buffer (
            .wr_clk           (lane_clk[lane]),
            .wr_rst_n         (lane_rst_sync_n[lane]),
            .wr_valid         (rx_valid[lane]),
            .wr_data          ({rx_tag[lane], rx_data[lane]}),
            .wr_locked        (rx_locked[lane]),
            .rd_clk           (core_clk),
            .rd_rst_n         (core_rst_sync_n),
            .rd_pop           (head_pop[lane]),
            .rd_valid         (head_valid[lane]),
            .rd_data          (head_data[lane]),
            .rd_level         (eb_level[lane]),
            .rd_hwm_clear     (flush),
            .rd_hwm           (eb_hwm[lane]),
            .rd_locked        (eb_locked[lane]),
            .rd_overflow      (eb_overflow[lane]),
            .rd_partner_reset (eb_partner_reset[lane])
        );
    end

    // deskew and stream FIFO
    logic        deskew_stop;
    logic        deskew_started;
    logic        deskew_hunting;
    logic        deskew_parked;
    logic        marker_error;
    logic        fifo_wr_valid;
    logic [63:0] fifo_wr_data;
    logic        fifo_overflow;
    logic [8:0]  fifo_level;
    logic [2:0]  window_pop;
    logic [383:0] window_data;
    logic [3:0]  window_count;

    pvd_deskew u_deskew (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .arm           (flush),
        .stop          (deskew_stop),
        .head_valid    (head_valid),
        .head_data     (head_data),
        .head_pop      (head_pop),
        .fifo_wr_valid (fifo_wr_valid),
        .fifo_wr_data  (fifo_wr_data),
        .marker_error  (marker_error),
        .started       (deskew_started),
        .hunting       (deskew_hunting),
        .parked        (deskew_parked)
    );

    pvd_stream_fifo u_stream_fifo (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .flush        (flush),
        .wr_valid     (fifo_wr_valid),
        .wr_data      (fifo_wr_data),
        .overflow     (fifo_overflow),
        .level        (fifo_level),
        .window_pop   (window_pop),
        .window_data  (window_data),
        .window_count (window_count)
    );

    // decoder and loop engine
    logic         issue_valid;
    logic [127:0] issue_vector;
    logic [3:0]   issue_pushes;
    logic [3:0]   issue_pops;
    logic         issue_halt;
    logic         issue_take;
    logic         decoder_error;
    logic [3:0]   decoder_cause;
    logic         running;
    logic         engine_primed;
    logic         engine_done;
    logic         engine_underrun;
    logic         engine_error;
    logic [3:0]   engine_cause;
    logic         desc_cs;
    logic         desc_we;
    logic [7:0]   desc_addr;
    logic [31:0]  desc_wdata;
    logic [31:0]  desc_rdata;
    logic         cache_cs;
    logic         cache_we;
    logic [8:0]   cache_addr;
    logic [127:0] cache_wdata;
    logic         e3_valid;
    logic         e3_replay;
    logic [127:0] e3_vector;

    pvd_token_decoder u_decoder (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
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
        .error        (decoder_error),
        .cause        (decoder_cause)
    );

    pvd_loop_engine u_engine (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .flush        (flush),
        .run          (running),
        .issue_valid  (issue_valid),
        .issue_vector (issue_vector),
        .issue_pushes (issue_pushes),
        .issue_pops   (issue_pops),
        .issue_halt   (issue_halt),
        .issue_take   (issue_take),
        .desc_cs      (desc_cs),
        .desc_we      (desc_we),
        .desc_addr    (desc_addr),
        .desc_wdata   (desc_wdata),
        .desc_rdata   (desc_rdata),
        .cache_cs     (cache_cs),
        .cache_we     (cache_we),
        .cache_addr   (cache_addr),
        .cache_wdata  (cache_wdata),
        .e3_valid     (e3_valid),
        .e3_replay    (e3_replay),
        .e3_vector    (e3_vector),
        .primed       (engine_primed),
        .done         (engine_done),
        .underrun     (engine_underrun),
        .error        (engine_error),
        .cause        (engine_cause)
    );

    // cache and format expander
    logic         e4_valid;
    logic [127:0] e4_vector;
    logic         safe;
    logic         wt_we;
    logic [6:0]   wt_addr;
    logic [31:0]  wt_wdata;
    logic [31:0]  wt_rdata;
    logic         symbol_error;

    pvd_vector_cache u_cache (
        .clk         (core_clk),
        .rst_n       (core_rst_sync_n),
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

    pvd_format_expander #(
        .WT_DEPTH (WT_DEPTH)
    ) u_expander (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .test_mode    (test_mode),
        .e4_valid     (e4_valid),
        .e4_vector    (e4_vector),
        .safe         (safe),
        .wt_we        (wt_we),
        .wt_addr      (wt_addr),
        .wt_wdata     (wt_wdata),
        .wt_rdata     (wt_rdata),
        .pin_out      (pin_out),
        .vec_strobe   (vec_strobe),
        .symbol_error (symbol_error)
    );

    // run control and registers
    logic        arm;
    logic        abort;
    logic [8:0]  prefill;
    logic [8:0]  hold_level;
    logic [9:0]  error_clear;
    logic [9:0]  error_bits;
    logic [3:0]  error_cause;
    logic [9:0]  status;
    logic [4:0]  lanes_clear;
    logic [4:0]  lane_flags;

    pvd_run_control u_run_control (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .sync_strobe      (sync_strobe),
        .arm              (arm),
        .abort            (abort),
        .prefill          (prefill),
        .hold_level       (hold_level),
        .error_clear      (error_clear),
        .lanes_clear      (lanes_clear),
        .fifo_level       (fifo_level),
        .eb_level         (eb_level),
        .lane_locked      (eb_locked),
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

    pvd_apb_regs u_regs (
        .pclk          (apb_clk),
        .prst_n        (apb_rst_sync_n),
        .psel          (psel),
        .penable       (penable),
        .pwrite        (pwrite),
        .paddr         (paddr),
        .pwdata        (pwdata),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .arm           (arm),
        .abort         (abort),
        .prefill       (prefill),
        .hold_level    (hold_level),
        .error_clear   (error_clear),
        .lanes_clear   (lanes_clear),
        .status        (status),
        .error_bits    (error_bits),
        .error_cause   (error_cause),
        .lane_flags    (lane_flags),
        .fifo_level    (fifo_level),
        .eb_hwm        (eb_hwm),
        .desc_cs       (desc_cs),
        .desc_we       (desc_we),
        .desc_addr     (desc_addr),
        .desc_wdata    (desc_wdata),
        .desc_rdata    (desc_rdata),
        .wt_we         (wt_we),
        .wt_addr       (wt_addr),
        .wt_wdata      (wt_wdata),
        .wt_rdata      (wt_rdata)
    );

endmodule
