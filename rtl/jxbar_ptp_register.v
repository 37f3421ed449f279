// PTP time input register
module jxbar_ptp_register (
    input  wire        clk,
    input  wire [63:0] ptp_time,
    output reg  [63:0] ptp_sample
);

    // Sampled on every edge, so it needs no reset
    always @(posedge clk) begin
        ptp_sample <= ptp_time;
    end

endmodule
