// Reset synchronizer: asynchronous assert, two-flop release
module jxbar_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_en,
    output wire sync_rst_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Held inactive during scan shift, so that a shifted zero never resets the chains
    assign sync_rst_n = stage2 | scan_en;

endmodule
