// Clock, reset, port signals and instance of the loop engine, with the
// vector cache, E4 and the shared observation, for both of its benches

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

// Vector cache and E4, with the SRAM read data one edge after the address
logic [127:0] cache_mem [512];
logic [127:0] cache_read;
logic         e4_valid = 1'b0;
logic [127:0] e4_vector;

always @(posedge clk) begin
    if (cache_cs && cache_we) begin
        cache_mem[cache_addr] <= cache_wdata;
    end
    if (cache_cs && !cache_we) begin
        cache_read <= cache_mem[cache_addr];
    end
    e4_valid  <= e3_valid;
    e4_vector <= e3_replay ? cache_read : e3_vector;
end

// Observation that both benches share, while tracking: holes in the E3
// stream, done and underrun pulses, and the first error's cause
int           holes;
int           done_count;
int           underrun_count;
int           error_count;
logic [3:0]   error_cause;
logic         e3_started;
logic         e3_ended;
logic         tracking = 1'b0;

always @(posedge clk) begin
    if (tracking) begin
        if (e3_valid) begin
            if (e3_ended) begin
                holes++;
            end
            e3_started = 1'b1;
        end else if (e3_started) begin
            e3_ended = 1'b1;
        end
        if (done) begin
            done_count++;
        end
        if (underrun) begin
            underrun_count++;
        end
        if (error) begin
            if (error_count == 0) begin
                error_cause = cause;
            end
            error_count++;
        end
    end
end
