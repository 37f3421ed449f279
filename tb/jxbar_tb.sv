// Top-level testbench of jxbar
`timescale 1ns / 1ps

module jxbar_tb;

  logic        clk;
  logic        axi_aclk;
  logic        rst_n;
  logic        axi_aresetn;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic        ig0_valid;
  logic        ig0_first;
  logic [31:0] ig0_data;
  logic [2:0]  ig0_credit_valid;
  logic [8:0]  ig0_credit_class;
  logic        ig0_credit_init;
  logic        ig1_valid;
  logic        ig1_first;
  logic [31:0] ig1_data;
  logic [2:0]  ig1_credit_valid;
  logic [8:0]  ig1_credit_class;
  logic        ig1_credit_init;
  logic        ig2_valid;
  logic        ig2_first;
  logic [31:0] ig2_data;
  logic [2:0]  ig2_credit_valid;
  logic [8:0]  ig2_credit_class;
  logic        ig2_credit_init;
  logic        ig3_valid;
  logic        ig3_first;
  logic [31:0] ig3_data;
  logic [2:0]  ig3_credit_valid;
  logic [8:0]  ig3_credit_class;
  logic        ig3_credit_init;

  logic        eg0_valid;
  logic        eg0_first;
  logic        eg0_last;
  logic        eg0_abort;
  logic        eg0_express;
  logic [31:0] eg0_data;
  logic        eg0_ready;
  logic        eg1_valid;
  logic        eg1_first;
  logic        eg1_last;
  logic        eg1_abort;
  logic        eg1_express;
  logic [31:0] eg1_data;
  logic        eg1_ready;
  logic        eg2_valid;
  logic        eg2_first;
  logic        eg2_last;
  logic        eg2_abort;
  logic        eg2_express;
  logic [31:0] eg2_data;
  logic        eg2_ready;
  logic        eg3_valid;
  logic        eg3_first;
  logic        eg3_last;
  logic        eg3_abort;
  logic        eg3_express;
  logic [31:0] eg3_data;
  logic        eg3_ready;

  logic [63:0] ptp_time;

  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  jxbar dut (.*);

  jxbar_bench bench (.*);

endmodule
