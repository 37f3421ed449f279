// Crosspoint buffer: one two-port SRAM with its write register and read capture register
module jxbar_xpoint (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire        write_valid,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data,

    input  wire        read_valid,
    input  wire [7:0]  read_address,
    output wire [31:0] read_data
);

    // Write register, the far end of the ingress bus
    reg        write_pending;
    reg [7:0]  write_address_q;
    reg [31:0] write_data_q;
    wire       write_clk;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= write_valid;
        end
    end

    jxbar_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_valid),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    // Address and data are qualified by write_pending, so they need no reset
    always @(posedge write_clk) begin
        write_address_q <= write_address;
        write_data_q <= write_data;
    end

    // Buffer
    wire [31:0] sram_data;

    jxbar_sram_2p u_sram (
        .clk           (clk),
        .write_enable  (write_pending),
        .write_address (write_address_q),
        .write_data    (write_data_q),
        .read_enable   (read_valid),
        .read_address  (read_address),
        .read_data     (sram_data)
    );

    // Read capture register
    reg        read_done;
    reg [31:0] capture;
    wire       capture_clk;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= read_valid;
        end
    end

    jxbar_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (read_done),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    // The output scheduler tracks which capture is valid, so no reset is needed
    always @(posedge capture_clk) begin
        capture <= sram_data;
    end

    assign read_data = capture;

endmodule
