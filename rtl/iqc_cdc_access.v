// Core side of the access transfer. A synchronized request is served once the
// core is ready, STATUS here and COEF or ACCUM reads by the coefficient store
// or the estimator, and the answer is held on access_rdata while the
// acknowledge level is high. If the request falls while an answer is still
// outstanding, the register side has been reset and abandoned the access, so
// the answer is dropped without an acknowledge. STATUS[31:16] counts the
// coefficient bank swaps since the core reset, modulo 65,536, and
// STATUS[15:8] the bad blocks, saturating at 255.
module iqc_cdc_access (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_ready,

    input  wire        access_req,
    input  wire [10:0] access_addr,
    input  wire        access_write,
    input  wire        access_clear,
    output reg         access_ack,
    output reg  [31:0] access_rdata,

    input  wire        frame_error,
    output reg         frame_error_clear,
    input  wire        upd_swap,
    input  wire        blk_abort,

    output reg         rb_coef_req,
    output reg         rb_acc_req,
    output reg  [4:0]  rb_slot,
    output reg  [2:0]  rb_unit,
    output reg  [1:0]  rb_field,
    input  wire        rb_coef_ack,
    input  wire [31:0] rb_coef_data,
    input  wire        rb_acc_ack,
    input  wire [31:0] rb_acc_data
);

    wire request;

    reg  busy;
    reg  cancel;
    reg  wait_coef;

    iqc_sync u_req_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(access_req),
        .q(request)
    );

    // Address decode
    wire select_accum  = access_addr[10];
    wire select_coef   = access_addr[8] & ~access_addr[10];
    wire select_status = ~access_addr[8] & ~access_addr[10];
    wire read_coef     = select_coef & ~access_write;
    wire read_accum    = select_accum & ~access_write;

    // Serve and answer
    wire start  = request & core_ready & ~access_ack & ~busy;
    wire direct = start & ~read_coef & ~read_accum;
    wire answer = busy & (wait_coef ? rb_coef_ack : rb_acc_ack);

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            cancel <= 1'b0;
            wait_coef <= 1'b0;
            access_ack <= 1'b0;
            rb_coef_req <= 1'b0;
            rb_acc_req <= 1'b0;
            rb_slot <= 5'd0;
            rb_unit <= 3'd0;
            rb_field <= 2'd0;
            frame_error_clear <= 1'b0;
        end else begin
            rb_coef_req <= start & read_coef;
            rb_acc_req <= start & read_accum;
            frame_error_clear <= start & select_status & access_write & access_clear;

            if (start & read_coef) begin
                rb_slot <= access_addr[7:3];
                rb_unit <= access_addr[2:0];
                rb_field <= 2'd0;
            end else if (start & read_accum) begin
                rb_slot <= access_addr[9:5];
                rb_unit <= access_addr[4:2];
                rb_field <= access_addr[1:0];
            end

            if (start) begin
                busy <= read_coef | read_accum;
                wait_coef <= read_coef;
            end else if (answer) begin
                busy <= 1'b0;
            end

            if (start) begin
                cancel <= 1'b0;
            end else if (busy & ~request) begin
                cancel <= 1'b1;
            end

            if (access_ack) begin
                access_ack <= request;
            end else begin
                access_ack <= direct | (answer & request & ~cancel);
            end
        end
    end

    // Update count: one per bank swap, cleared by the core reset alone. A
    // STATUS read served in the cycle of a swap returns the count before it.
    reg [15:0] update_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            update_count <= 16'd0;
        end else if (upd_swap) begin
            update_count <= update_count + 16'd1;
        end
    end

    // Bad block count: one per framing error, held at 255, cleared by the
    // core reset alone. A STATUS read served in the cycle of a bad block
    // returns the count before it.
    reg [7:0] bad_block_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            bad_block_count <= 8'd0;
        end else if (blk_abort & ~&bad_block_count) begin
            bad_block_count <= bad_block_count + 8'd1;
        end
    end

    // Read data has no reset. After a core reset the register side may still
    // take it for an acknowledge it saw just before, so it must hold.
    always @(posedge clk) begin
        if (start & select_status) begin
            access_rdata <= {update_count, bad_block_count, 6'd0, core_ready, frame_error};
        end else if (answer) begin
            access_rdata <= wait_coef ? rb_coef_data : rb_acc_data;
        end
    end

endmodule
