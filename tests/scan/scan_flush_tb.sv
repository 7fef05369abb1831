`timescale 1ns/1ps
module scan_flush_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  logic [7:0] pattern [0:65535];
  string pattern_file;
  int cycles;
  real period_ns;

  `include "scan_flush_dut.svh"

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("period_ns=%f", period_ns)) begin
      $display("SCAN missing +pattern, +cycles or +period_ns");
      $finish(1);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    // test mode switches while both resets are asserted
    repeat (4) @(negedge clk);
    test_mode = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;
    repeat (2) @(negedge clk);

    // drive on the falling edge, sample just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(period_ns / 2.0 - 0.5);
      $display("SCAN %0d %b", cycle, scan_out);
      @(negedge clk);
    end
    $finish;
  end

endmodule
