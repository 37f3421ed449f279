// Testbench of jxbar with eight queues per crosspoint
`timescale 1ns / 1ps

module jxbar_q8_tb;

  `include "jxbar_ports.svh"

  jxbar #(
      .QUEUES(8)
  ) dut (
      .*
  );

  jxbar_bench #(
      .QUEUES(8)
  ) bench (
      .*
  );

endmodule
