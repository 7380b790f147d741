// Miter of the register port against a copy whose ready_seen resets to 1
//
// iqc_csr meets the rest of the block only at its own ports. csr_ack and
// csr_rdata are block ports, the config_* and access_* outputs are all that
// the two crossings take from it, and its other inputs are block ports or come
// back from the crossings. The proof holds for any inputs, those fed back by
// the core side included, so equal outputs in every reg_clk cycle leave the
// rest of the block, and with it every block port, the same in both.
//
// The copies power up alike but for ready_seen. reg_rst_n is low at the first
// edge, the one edge the register side needs, and free after it.
module ready_seen_miter (
    input wire        reg_clk,
    input wire        reg_rst_n,
    input wire        csr_req,
    input wire        csr_we,
    input wire [15:0] csr_addr,
    input wire [31:0] csr_wdata,
    input wire        config_ack,
    input wire        access_ack,
    input wire [31:0] access_rdata,
    input wire        core_ready
);

    wire        reference_csr_ack,       mutant_csr_ack;
    wire [31:0] reference_csr_rdata,     mutant_csr_rdata;
    wire        reference_config_req,    mutant_config_req;
    wire        reference_config_enable, mutant_config_enable;
    wire        reference_config_freeze, mutant_config_freeze;
    wire [3:0]  reference_config_window, mutant_config_window;
    wire [3:0]  reference_config_step,   mutant_config_step;
    wire        reference_access_req,    mutant_access_req;
    wire [10:0] reference_access_addr,   mutant_access_addr;
    wire        reference_access_write,  mutant_access_write;
    wire        reference_access_clear,  mutant_access_clear;

    iqc_csr reference (
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .csr_req       (csr_req),
        .csr_we        (csr_we),
        .csr_addr      (csr_addr),
        .csr_wdata     (csr_wdata),
        .csr_ack       (reference_csr_ack),
        .csr_rdata     (reference_csr_rdata),
        .config_req    (reference_config_req),
        .config_ack    (config_ack),
        .config_enable (reference_config_enable),
        .config_freeze (reference_config_freeze),
        .config_window (reference_config_window),
        .config_step   (reference_config_step),
        .access_req    (reference_access_req),
        .access_ack    (access_ack),
        .access_addr   (reference_access_addr),
        .access_write  (reference_access_write),
        .access_clear  (reference_access_clear),
        .access_rdata  (access_rdata),
        .core_ready    (core_ready)
    );

    iqc_csr_mutant mutant (
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .csr_req       (csr_req),
        .csr_we        (csr_we),
        .csr_addr      (csr_addr),
        .csr_wdata     (csr_wdata),
        .csr_ack       (mutant_csr_ack),
        .csr_rdata     (mutant_csr_rdata),
        .config_req    (mutant_config_req),
        .config_ack    (config_ack),
        .config_enable (mutant_config_enable),
        .config_freeze (mutant_config_freeze),
        .config_window (mutant_config_window),
        .config_step   (mutant_config_step),
        .access_req    (mutant_access_req),
        .access_ack    (access_ack),
        .access_addr   (mutant_access_addr),
        .access_write  (mutant_access_write),
        .access_clear  (mutant_access_clear),
        .access_rdata  (access_rdata),
        .core_ready    (core_ready)
    );

    reg first_cycle = 1'b1;

    always @(posedge reg_clk) begin
        first_cycle <= 1'b0;
    end

    // Power-up and reset
    // The held buses load even while reg_rst_n is low, from a request decode
    // that reads reset registers, so the two copies must power up alike for
    // the buses to agree.
    always @* begin
        if (first_cycle) begin
            assume (!reg_rst_n);
            assume (reference.ctrl_enable == mutant.ctrl_enable);
            assume (reference.ctrl_freeze == mutant.ctrl_freeze);
            assume (reference.window == mutant.window);
            assume (reference.step == mutant.step);
            assume (reference.csr_ack == mutant.csr_ack);
            assume (reference.csr_rdata == mutant.csr_rdata);
            assume (reference.access_req == mutant.access_req);
            assume (reference.access_addr == mutant.access_addr);
            assume (reference.access_write == mutant.access_write);
            assume (reference.access_clear == mutant.access_clear);
            assume (reference.config_pending == mutant.config_pending);
            assume (reference.config_req == mutant.config_req);
            assume (reference.config_enable == mutant.config_enable);
            assume (reference.config_freeze == mutant.config_freeze);
            assume (reference.config_window == mutant.config_window);
            assume (reference.config_step == mutant.config_step);
            assume (reference.u_config_ack_sync.sync_meta == mutant.u_config_ack_sync.sync_meta);
            assume (reference.u_config_ack_sync.sync_out == mutant.u_config_ack_sync.sync_out);
            assume (reference.u_access_ack_sync.sync_meta == mutant.u_access_ack_sync.sync_meta);
            assume (reference.u_access_ack_sync.sync_out == mutant.u_access_ack_sync.sync_out);
            assume (reference.u_ready_sync.sync_meta == mutant.u_ready_sync.sync_meta);
            assume (reference.u_ready_sync.sync_out == mutant.u_ready_sync.sync_out);
        end
    end

    // Outputs
    always @* begin
        output_csr_ack:       assert (reference_csr_ack == mutant_csr_ack);
        output_csr_rdata:     assert (reference_csr_rdata == mutant_csr_rdata);
        output_config_req:    assert (reference_config_req == mutant_config_req);
        output_config_enable: assert (reference_config_enable == mutant_config_enable);
        output_config_freeze: assert (reference_config_freeze == mutant_config_freeze);
        output_config_window: assert (reference_config_window == mutant_config_window);
        output_config_step:   assert (reference_config_step == mutant_config_step);
        output_access_req:    assert (reference_access_req == mutant_access_req);
        output_access_addr:   assert (reference_access_addr == mutant_access_addr);
        output_access_write:  assert (reference_access_write == mutant_access_write);
        output_access_clear:  assert (reference_access_clear == mutant_access_clear);
    end

    // Induction invariant
    // Outputs alone are not inductive, because a register such as ctrl_enable
    // can differ unseen for any number of cycles. Every register is therefore
    // held equal, except that after the first edge ready_seen may differ only
    // while ready_sync is low, when ready_rise is low in both copies.
    always @* begin
        state_ready_seen:      assert (first_cycle || !reference.u_ready_sync.sync_out ||
                                       reference.ready_seen == mutant.ready_seen);
        state_ctrl_enable:     assert (reference.ctrl_enable == mutant.ctrl_enable);
        state_ctrl_freeze:     assert (reference.ctrl_freeze == mutant.ctrl_freeze);
        state_window:          assert (reference.window == mutant.window);
        state_step:            assert (reference.step == mutant.step);
        state_config_pending:  assert (reference.config_pending == mutant.config_pending);
        state_config_ack_meta: assert (reference.u_config_ack_sync.sync_meta == mutant.u_config_ack_sync.sync_meta);
        state_config_ack_sync: assert (reference.u_config_ack_sync.sync_out == mutant.u_config_ack_sync.sync_out);
        state_access_ack_meta: assert (reference.u_access_ack_sync.sync_meta == mutant.u_access_ack_sync.sync_meta);
        state_access_ack_sync: assert (reference.u_access_ack_sync.sync_out == mutant.u_access_ack_sync.sync_out);
        state_ready_meta:      assert (reference.u_ready_sync.sync_meta == mutant.u_ready_sync.sync_meta);
        state_ready_sync:      assert (reference.u_ready_sync.sync_out == mutant.u_ready_sync.sync_out);
    end

endmodule
