// PTP time input register and its advance per cycle, shared by the gate engines
module jxbar_ptp_register (
    input  wire        clk,
    input  wire [63:0] ptp_time,
    output reg  [63:0] ptp_sample,
    output reg  [63:0] ptp_previous,
    output wire [6:0]  ptp_advance,
    output wire        ptp_advance_valid
);

    // Sampled on every edge, so they need no reset
    always @(posedge clk) begin
        ptp_sample <= ptp_time;
        ptp_previous <= ptp_sample;
    end

    // An advance above 64 ns or a change of the high word other than a carry is a step
    wire [32:0] low_difference = {1'b0, ptp_sample[31:0]} - {1'b0, ptp_previous[31:0]};
    wire        high_same = (ptp_sample[63:32] == ptp_previous[63:32]);
    wire        high_next = (ptp_sample[63:32] == ptp_previous[63:32] + 32'd1);
    wire        advance_small = (low_difference[31:0] <= 32'd64);

    assign ptp_advance = low_difference[6:0];
    assign ptp_advance_valid = advance_small &&
                               ((high_same && !low_difference[32]) || (high_next && low_difference[32]));

endmodule
