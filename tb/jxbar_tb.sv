// Top-level testbench of jxbar
`timescale 1ns / 1ps

module jxbar_tb;

  `include "jxbar_ports.svh"

  jxbar dut (.*);

  jxbar_bench bench (.*);

endmodule
