// The testbench's CRC self-test alone, on the functions of the package it is built with.
`timescale 1ns/1ps
module crc_selftest_tb;

  import trg_tb_pkg::*;

  initial begin
    string problem;
    problem = crc_selftest();
    if (problem == "") begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL crc: crc_selftest: %s", problem);
    end
    $finish;
  end

endmodule
