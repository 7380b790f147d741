// Two-flop synchronizer for one level
module iqc_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg sync_meta;
    reg sync_out;

    // The first stage has no reset, so nothing but the wire from the other
    // clock domain reaches its input. Tie rst_n high where no reset is wanted.
    always @(posedge clk) begin
        sync_meta <= d;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sync_out <= 1'b0;
        end else begin
            sync_out <= sync_meta;
        end
    end

    assign q = sync_out;

endmodule
