// APB slave and its bridge to the core clock. The pclk side holds each
// access in registers and toggles a request, the core side performs it on its
// registers, the descriptor SRAM or the waveform tables, holds the read data
// and toggles an acknowledge back. Each side learns of the other's reset
// through a synchronizer and clears its half of the handshake, and the pclk
// side answers pslverr at once while the core side does not report ready.
module pvd_apb_regs (
    input  logic            pclk,
    input  logic            prst_n,
    input  logic            psel,
    input  logic            penable,
    input  logic            pwrite,
    input  logic [11:0]     paddr,
    input  logic [31:0]     pwdata,
    output logic [31:0]     prdata,
    output logic            pready,
    output logic            pslverr,

    input  logic            clk,
    input  logic            rst_n,
    output logic            arm,
    output logic            abort,
    output logic [8:0]      prefill,
    output logic [8:0]      hold_level,
    output logic [9:0]      error_clear,
    output logic [4:0]      lanes_clear,
    input  logic [9:0]      status,
    input  logic [9:0]      error_bits,
    input  logic [3:0]      error_cause,
    input  logic [4:0]      lane_flags,
    input  logic [8:0]      fifo_level,
    input  logic [3:0][6:0] eb_hwm,
    output logic            desc_cs,
    output logic            desc_we,
    output logic [7:0]      desc_addr,
    output logic [31:0]     desc_wdata,
    input  logic [31:0]     desc_rdata,
    output logic            wt_we,
    output logic [6:0]      wt_addr,
    output logic [31:0]     wt_wdata,
    input  logic [31:0]     wt_rdata
);

    localparam logic [31:0] IdValue        = 32'h5056_4401;
    localparam logic [8:0]  PrefillReset   = 9'd64;
    localparam logic [8:0]  HoldLevelReset = 9'd160;

    // word address map
    function automatic logic is_register(input logic [9:0] word);
        return (word <= 10'd9);
    endfunction

    function automatic logic is_descriptor(input logic [9:0] word);
        return (word[9:8] == 2'b01);
    endfunction

    function automatic logic is_table(input logic [9:0] word);
        return (word[9:7] == 3'b100);
    endfunction

    // registers that cross between the clocks
    logic        request_q;
    logic [9:0]  hold_addr_q;
    logic [31:0] hold_wdata_q;
    logic        hold_write_q;
    logic        core_ready_q;
    logic        core_ack_q;
    logic [31:0] core_rdata_q;

    // pclk side synchronizers
    logic core_ready_sync;
    logic ack_sync;
    logic ack_q;

    pvd_sync #(
        .WIDTH (2)
    ) u_pclk_sync (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     ({core_ready_q, core_ack_q}),
        .q     ({core_ready_sync, ack_sync})
    );

    // The acknowledge passes one flop more than the ready flag. A core reset
    // clears both at once, so the ready flag is seen low no later than the
    // cleared acknowledge, which therefore never completes an access.
    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            ack_q <= 1'b0;
        end else begin
            ack_q <= ack_sync;
        end
    end

    // The ready flag may still show the core from before our own reset, so
    // it is trusted only after the core has had time to see that reset.
    logic [2:0] warm_q;
    logic       link_up;

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            warm_q <= 3'd0;
        end else begin
            warm_q <= {warm_q[1:0], 1'b1};
        end
    end

    assign link_up = core_ready_sync && warm_q[2];

    // access decode
    logic [9:0] word_addr;
    logic       mapped;
    logic       setup;

    assign word_addr = paddr[11:2];
    assign mapped    = is_register(word_addr) || is_descriptor(word_addr) || is_table(word_addr);
    assign setup     = psel && !penable;

    typedef enum logic [1:0] {
        ApbIdle    = 2'd0,
        ApbWait    = 2'd1,
        ApbRespond = 2'd2
    } apb_state_t;

    apb_state_t apb_state_q;
    logic       launch;

    assign launch = (apb_state_q == ApbIdle) && setup && mapped && link_up;

    // Held access, without reset so that no reset of either side can change
    // it while the core side samples it.
    always_ff @(posedge pclk) begin
        if (launch) begin
            hold_addr_q  <= word_addr;
            hold_wdata_q <= pwdata;
            hold_write_q <= pwrite;
        end
    end

    // request toggle and response
    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            apb_state_q <= ApbIdle;
            request_q   <= 1'b0;
            pready      <= 1'b0;
            pslverr     <= 1'b0;
            prdata      <= 32'd0;
        end else begin
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= 32'd0;

            // core not ready: the handshake restarts from zero
            if (!link_up) begin
                request_q <= 1'b0;
            end

            case (apb_state_q)
                ApbIdle: begin
                    if (launch) begin
                        request_q   <= !request_q;
                        apb_state_q <= ApbWait;
                    end else if (psel) begin
                        // unmapped, core not ready, or a setup phase lost to our reset
                        pready      <= 1'b1;
                        pslverr     <= 1'b1;
                        apb_state_q <= ApbRespond;
                    end
                end
                ApbWait: begin
                    if (!link_up) begin
                        pready      <= 1'b1;
                        pslverr     <= 1'b1;
                        apb_state_q <= ApbRespond;
                    end else if (ack_q == request_q) begin
                        pready      <= 1'b1;
                        prdata      <= hold_write_q ? 32'd0 : core_rdata_q;
                        apb_state_q <= ApbRespond;
                    end
                end
                default: begin
                    apb_state_q <= ApbIdle;
                end
            endcase
        end
    end

    // core side synchronizers
    logic apb_rst_sync_n;
    logic request_sync;
    logic request_c_q;

    pvd_sync #(
        .WIDTH (2)
    ) u_core_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({prst_n, request_q}),
        .q     ({apb_rst_sync_n, request_sync})
    );

    // The request passes one flop more than the APB reset, for the same
    // reason as the acknowledge on the pclk side.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_c_q <= 1'b0;
        end else begin
            request_c_q <= request_sync;
        end
    end

    // Ready rises once the synchronized request has settled at zero, so a
    // request toggle left over from before a reset is never taken as new.
    logic [2:0] core_warm_q;
    logic       core_link;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_warm_q  <= 3'd0;
            core_ready_q <= 1'b0;
        end else if (!apb_rst_sync_n) begin
            core_warm_q  <= 3'd0;
            core_ready_q <= 1'b0;
        end else begin
            core_warm_q <= {core_warm_q[1:0], 1'b1};
            if (core_warm_q[2] && !request_c_q) begin
                core_ready_q <= 1'b1;
            end
        end
    end

    assign core_link = core_ready_q && apb_rst_sync_n;

    // access sequence
    typedef enum logic [1:0] {
        CoreIdle     = 2'd0,
        CoreAccess   = 2'd1,
        CoreReadWait = 2'd2
    } core_state_t;

    core_state_t core_state_q;
    logic        request_seen_q;
    logic        take;
    logic [9:0]  command_addr_q;
    logic [31:0] command_wdata_q;
    logic        command_write_q;

    assign take = core_link && (core_state_q == CoreIdle) && (request_c_q != request_seen_q);

    // command copy, without reset for the same reason as the held access
    always_ff @(posedge clk) begin
        if (take) begin
            command_addr_q  <= hold_addr_q;
            command_wdata_q <= hold_wdata_q;
            command_write_q <= hold_write_q;
        end
    end

    logic access;
    logic access_register;
    logic access_descriptor;
    logic access_table;
    logic register_write;

    assign access            = (core_state_q == CoreAccess);
    assign access_register   = access && is_register(command_addr_q);
    assign access_descriptor = access && is_descriptor(command_addr_q);
    assign access_table      = access && is_table(command_addr_q);
    assign register_write    = access_register && command_write_q;

    // descriptor SRAM and waveform table ports
    assign desc_cs    = access_descriptor;
    assign desc_we    = command_write_q;
    assign desc_addr  = command_addr_q[7:0];
    assign desc_wdata = command_wdata_q;

    assign wt_we    = access_table && command_write_q;
    assign wt_addr  = command_addr_q[6:0];
    assign wt_wdata = command_wdata_q;

    // register read mux
    logic [31:0] register_rdata;

    always_comb begin
        register_rdata = 32'd0;
        case (command_addr_q[3:0])
            4'd0: register_rdata = IdValue;
            4'd2: register_rdata = {22'd0, status};
            4'd3: register_rdata = {22'd0, error_bits};
            4'd4: register_rdata = {23'd0, prefill};
            4'd5: register_rdata = {23'd0, hold_level};
            4'd6: register_rdata = {23'd0, fifo_level};
            4'd7: register_rdata = {1'b0, eb_hwm[3], 1'b0, eb_hwm[2], 1'b0, eb_hwm[1], 1'b0, eb_hwm[0]};
            4'd8: register_rdata = {28'd0, error_cause};
            4'd9: register_rdata = {27'd0, lane_flags};
            default: register_rdata = 32'd0;
        endcase
    end

    // read data for the pclk side, held without reset like the request
    // Descriptor and table words arrive one cycle after the access cycle,
    // from the SRAM and from the expander's group registers.
    always_ff @(posedge clk) begin
        if (access_register) begin
            core_rdata_q <= register_rdata;
        end else if (core_state_q == CoreReadWait) begin
            core_rdata_q <= is_table(command_addr_q) ? wt_rdata : desc_rdata;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_state_q   <= CoreIdle;
            request_seen_q <= 1'b0;
            core_ack_q     <= 1'b0;
        end else if (!core_link) begin
            core_state_q   <= CoreIdle;
            request_seen_q <= 1'b0;
            core_ack_q     <= 1'b0;
        end else begin
            case (core_state_q)
                CoreIdle: begin
                    if (take) begin
                        request_seen_q <= request_c_q;
                        core_state_q   <= CoreAccess;
                    end
                end
                CoreAccess: begin
                    if ((access_descriptor || access_table) && !command_write_q) begin
                        core_state_q <= CoreReadWait;
                    end else begin
                        core_ack_q   <= request_seen_q;
                        core_state_q <= CoreIdle;
                    end
                end
                default: begin
                    core_ack_q   <= request_seen_q;
                    core_state_q <= CoreIdle;
                end
            endcase
        end
    end

    // control pulses and settings
    logic ctrl_write;
    logic error_write;
    logic lanes_write;

    assign ctrl_write  = register_write && (command_addr_q[3:0] == 4'd1);
    assign error_write = register_write && (command_addr_q[3:0] == 4'd3);
    assign lanes_write = register_write && (command_addr_q[3:0] == 4'd9);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm         <= 1'b0;
            abort       <= 1'b0;
            error_clear <= 10'd0;
            lanes_clear <= 5'd0;
        end else begin
            arm         <= ctrl_write && command_wdata_q[0];
            abort       <= ctrl_write && command_wdata_q[1];
            error_clear <= error_write ? command_wdata_q[9:0] : 10'd0;
            lanes_clear <= lanes_write ? command_wdata_q[4:0] : 5'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefill    <= PrefillReset;
            hold_level <= HoldLevelReset;
        end else if (!apb_rst_sync_n) begin
            prefill    <= PrefillReset;
            hold_level <= HoldLevelReset;
        end else if (register_write && (command_addr_q[3:0] == 4'd4)) begin
            prefill <= command_wdata_q[8:0];
        end else if (register_write && (command_addr_q[3:0] == 4'd5)) begin
            hold_level <= command_wdata_q[8:0];
        end
    end

endmodule
