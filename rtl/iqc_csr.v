// The register port runs on reg_clk and answers the configuration registers
// itself, in the second cycle of a request. A write to them, the register
// reset and each rise of the core's ready level mark the configuration, and
// the whole set is then sent to the core once the core is seen ready. STATUS,
// COEF and ACCUM accesses cross to the core over a second transfer and are
// acknowledged when the core's answer comes back.
module iqc_csr #(
    parameter EST_LANES = 8
) (
    input  wire        reg_clk,
    input  wire        reg_rst_n,

    input  wire        csr_req,
    input  wire        csr_we,
    input  wire [15:0] csr_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] csr_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         csr_ack,
    output reg  [31:0] csr_rdata,

    output reg         config_req,
    input  wire        config_ack,
    output reg         config_enable,
    output reg         config_freeze,
    output reg  [3:0]  config_window,
    output reg  [3:0]  config_step,

    output reg         access_req,
    input  wire        access_ack,
    output reg  [10:0] access_addr,
    output reg         access_write,
    output reg         access_clear,
    input  wire [31:0] access_rdata,

    input  wire        core_ready
);

    localparam [15:0] ADDR_ID     = 16'h0000;
    localparam [15:0] ADDR_PARAM  = 16'h0001;
    localparam [15:0] ADDR_CTRL   = 16'h0002;
    localparam [15:0] ADDR_WINDOW = 16'h0003;
    localparam [15:0] ADDR_STEP   = 16'h0004;
    localparam [15:0] ADDR_STATUS = 16'h0008;

    localparam [31:0] ID_VALUE    = 32'h49514301;
    localparam [3:0]  LANES       = EST_LANES[3:0];
    localparam [31:0] PARAM_VALUE = {16'd0, 8'd48, 4'd0, LANES};

    // Shortest window that still measures every unit
    localparam [3:0] MIN_WINDOW = (EST_LANES == 1) ? 4'd3 :
                                  (EST_LANES == 2) ? 4'd2 :
                                  (EST_LANES == 4) ? 4'd1 : 4'd0;

    reg        ctrl_enable;
    reg        ctrl_freeze;
    reg [3:0]  window;
    reg [3:0]  step;
    reg [31:0] local_rdata;

    reg        config_pending;
    reg        ready_seen;

    wire       config_ack_sync;
    wire       access_ack_sync;
    wire       ready_sync;

    // Synchronizers
    iqc_sync u_config_ack_sync (
        .clk(reg_clk),
        .rst_n(reg_rst_n),
        .d(config_ack),
        .q(config_ack_sync)
    );

    iqc_sync u_access_ack_sync (
        .clk(reg_clk),
        .rst_n(reg_rst_n),
        .d(access_ack),
        .q(access_ack_sync)
    );

    iqc_sync u_ready_sync (
        .clk(reg_clk),
        .rst_n(reg_rst_n),
        .d(core_ready),
        .q(ready_sync)
    );

    // Address decode
    wire select_status = csr_addr == ADDR_STATUS;
    wire select_coef   = csr_addr[15:8] == 8'h01;
    wire select_accum  = csr_addr[15:10] == 6'b000001;
    wire select_core   = select_status | select_coef | select_accum;

    // Request handshake
    wire request_new  = csr_req & ~csr_ack & ~access_req;
    wire local_accept = request_new & ~select_core;
    wire access_start = request_new & select_core & ~access_ack_sync;
    wire access_done  = access_req & access_ack_sync;

    wire write_ctrl   = local_accept & csr_we & (csr_addr == ADDR_CTRL);
    wire write_window = local_accept & csr_we & (csr_addr == ADDR_WINDOW);
    wire write_step   = local_accept & csr_we & (csr_addr == ADDR_STEP);

    // Nearest legal values
    wire [3:0] window_written = (csr_wdata[3:0] > MIN_WINDOW) ? csr_wdata[3:0] : MIN_WINDOW;
    wire [3:0] step_written   = (csr_wdata[3:0] == 4'd0 && window == MIN_WINDOW) ? 4'd1 : csr_wdata[3:0];

    // Configuration registers
    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            ctrl_enable <= 1'b0;
            ctrl_freeze <= 1'b0;
            window <= 4'd4;
            step <= 4'd4;
        end else begin
            if (write_ctrl) begin
                ctrl_enable <= csr_wdata[0];
                ctrl_freeze <= csr_wdata[1];
            end
            if (write_window) begin
                window <= window_written;
                if (window_written == MIN_WINDOW && step == 4'd0) begin
                    step <= 4'd1;
                end
            end
            if (write_step) begin
                step <= step_written;
            end
        end
    end

    // Local read data
    always @(*) begin
        case (csr_addr)
            ADDR_ID:     local_rdata = ID_VALUE;
            ADDR_PARAM:  local_rdata = PARAM_VALUE;
            ADDR_CTRL:   local_rdata = {30'd0, ctrl_freeze, ctrl_enable};
            ADDR_WINDOW: local_rdata = {28'd0, window};
            ADDR_STEP:   local_rdata = {28'd0, step};
            default:     local_rdata = 32'd0;
        endcase
    end

    // Acknowledge and read data
    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            csr_ack <= 1'b0;
            csr_rdata <= 32'd0;
        end else begin
            csr_ack <= local_accept | access_done;
            if (local_accept & ~csr_we) begin
                csr_rdata <= local_rdata;
            end else if (access_done & ~access_write) begin
                csr_rdata <= access_rdata;
            end else begin
                csr_rdata <= 32'd0;
            end
        end
    end

    // Access transfer
    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            access_req <= 1'b0;
        end else if (access_start) begin
            access_req <= 1'b1;
        end else if (access_done) begin
            access_req <= 1'b0;
        end
    end

    // The held buses of both transfers have no reset. A register reset drops
    // the request while the core may be about to capture the bus, so the bus
    // must not change before the next transfer starts.
    always @(posedge reg_clk) begin
        if (access_start) begin
            access_addr <= csr_addr[10:0];
            access_write <= csr_we;
            access_clear <= csr_wdata[0];
        end
    end

    // Configuration transfer
    wire ready_rise   = ready_sync & ~ready_seen;
    wire config_write = write_ctrl | write_window | write_step;
    wire config_start = config_pending & ready_sync & ~config_req & ~config_ack_sync;
    wire config_done  = config_req & config_ack_sync;

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            ready_seen <= 1'b0;
            config_pending <= 1'b1;
            config_req <= 1'b0;
        end else begin
            ready_seen <= ready_sync;

            // A write in the cycle a transfer starts is sent in the next one.
            if (config_write | ready_rise) begin
                config_pending <= 1'b1;
            end else if (config_start) begin
                config_pending <= 1'b0;
            end

            if (config_start) begin
                config_req <= 1'b1;
            end else if (config_done) begin
                config_req <= 1'b0;
            end
        end
    end

    always @(posedge reg_clk) begin
        if (config_start) begin
            config_enable <= ctrl_enable;
            config_freeze <= ctrl_freeze;
            config_window <= window;
            config_step <= step;
        end
    end

endmodule
