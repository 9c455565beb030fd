`timescale 1ns/10ps

module sfs_gate_cell_tb;

  logic clk = 1'b0;
  logic gate = 1'b0;
  logic test_enable = 1'b0;
  wire gclk;
  int errors = 0;

  sg13g2_slgcp_1 dut (
    .CLK  (clk),
    .GATE (gate),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

  task automatic expect_gclk(logic value, string what);
    #1;
    if (gclk !== value) begin
      $display("gate cell: %s: GCLK is %b, expected %b", what, gclk, value);
      errors++;
    end
  endtask

  task automatic cycle(logic enable, logic test, logic expected, string what);
    gate = enable;
    test_enable = test;
    #4;
    clk = 1'b1;
    expect_gclk(expected, what);
    #4;
    clk = 1'b0;
    expect_gclk(1'b0, {what, ", low phase"});
  endtask

  initial begin
    #5;
    expect_gclk(1'b0, "clock low at the start");

    // ENABLES
    cycle(1'b1, 1'b0, 1'b1, "enable alone passes the edge");
    cycle(1'b0, 1'b0, 1'b0, "neither enable stops the edge");
    cycle(1'b0, 1'b1, 1'b1, "test enable alone passes the edge");
    cycle(1'b1, 1'b1, 1'b1, "both enables pass the edge");

    // LATCH
    // While the clock is high the latch holds, so an enable that changes then acts at the next edge.
    test_enable = 1'b0;
    gate = 1'b1;
    #4;
    clk = 1'b1;
    #2;
    gate = 1'b0;
    expect_gclk(1'b1, "enable falling in the high phase keeps the pulse whole");
    #2;
    clk = 1'b0;
    expect_gclk(1'b0, "the pulse ends with the clock");
    #4;
    clk = 1'b1;
    #2;
    gate = 1'b1;
    expect_gclk(1'b0, "enable rising in the high phase makes no pulse");
    #2;
    clk = 1'b0;
    #4;
    clk = 1'b1;
    expect_gclk(1'b1, "the enable latched in the low phase passes the next edge");
    #3;
    clk = 1'b0;
    gate = 1'b0;
    #2;
    test_enable = 1'b1;
    #2;
    test_enable = 1'b0;
    #2;
    clk = 1'b1;
    expect_gclk(1'b0, "the latch follows the test enable while the clock is low");
    #4;
    clk = 1'b0;

    if (errors == 0)
      $display("GATE CELL PASS");
    else
      $error("GATE CELL FAIL: %0d errors", errors);
    $finish;
  end

endmodule
