// Core side of the configuration transfer. In the first cycle the
// synchronized request is seen high, the held bus is captured into the core's
// copy, and the acknowledge level, which follows the synchronized request,
// rises with it. The copy is clocked only for a capture and during the core
// reset.
module iqc_cdc_config (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,

    input  wire       config_req,
    input  wire       config_enable,
    input  wire       config_freeze,
    input  wire [3:0] config_window,
    input  wire [3:0] config_step,
    output reg        config_ack,

    output reg        cfg_enable,
    output reg        cfg_freeze,
    output reg  [3:0] cfg_window,
    output reg  [3:0] cfg_step
);

    wire request;
    wire capture;
    wire copy_clk;

    iqc_sync u_req_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(config_req),
        .q(request)
    );

    // Handshake
    assign capture = request & ~config_ack;

    always @(posedge clk) begin
        if (!rst_n) begin
            config_ack <= 1'b0;
        end else begin
            config_ack <= request;
        end
    end

    // Configuration copy
    iqc_clock_gate u_copy_gate (
        .clk(clk),
        .enable(capture | ~rst_n),
        .scan_en(scan_en),
        .gated_clk(copy_clk)
    );

    always @(posedge copy_clk) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
            cfg_freeze <= 1'b0;
            cfg_window <= 4'd4;
            cfg_step <= 4'd4;
        end else begin
            cfg_enable <= config_enable;
            cfg_freeze <= config_freeze;
            cfg_window <= config_window;
            cfg_step <= config_step;
        end
    end

endmodule
