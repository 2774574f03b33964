// Clock, reset, port signals and instance of the loop engine, shared by its benches

logic clk = 1'b0;
logic rst_n = 1'b0;

always #6.25 clk = ~clk;

// engine ports
logic         flush = 1'b0;
logic         run = 1'b0;
logic         issue_valid;
logic [127:0] issue_vector;
logic [3:0]   issue_pushes;
logic [3:0]   issue_pops;
logic         issue_halt;
logic         issue_take;
logic         desc_cs = 1'b0;
logic         desc_we = 1'b0;
logic [7:0]   desc_addr = 8'd0;
logic [31:0]  desc_wdata = 32'd0;
logic [31:0]  desc_rdata;
logic         cache_cs;
logic         cache_we;
logic [8:0]   cache_addr;
logic [127:0] cache_wdata;
logic         e3_valid;
logic         e3_replay;
logic [127:0] e3_vector;
logic         primed;
logic         done;
logic         underrun;
logic         error;
logic [3:0]   cause;

pvd_loop_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .run          (run),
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
    .primed       (primed),
    .done         (done),
    .underrun     (underrun),
    .error        (error),
    .cause        (cause)
);
