`timescale 1ns/1ps
module sfs_egress_tb;

  localparam real PERIOD = 32.0;

  logic        clk_qtr = 1'b0;
  logic        rst_qtr_n = 1'b1;
  logic        y_valid = 1'b0;
  logic [31:0] y_data = '0;
  logic [8:0]  y_tone = '0;
  logic [11:0] gain = 12'h555;
  wire         out_valid;
  logic        out_ready = 1'b0;
  wire  [31:0] out_data;
  wire  [8:0]  out_tone;
  wire  [11:0] out_gain;
  wire  [1:0]  egress_count;

  int errors = 0;
  int pushed = 0;
  int popped = 0;
  int both_at_one = 0;
  int full_cycles = 0;
  logic [40:0] expect_out [$];

  logic scan_en = 1'b0;

  sfs_egress dut (.*);

  always #(PERIOD / 2) clk_qtr = ~clk_qtr;

  task automatic fail(input string what);
    errors++;
    $display("FAIL at %0t: %s", $time, what);
  endtask

  // CHECKER
  logic        was_stalled;
  logic [40:0] stalled_beat;
  logic [11:0] gain_before;
  logic        rst_at_edge;

  always @(posedge clk_qtr) begin
    gain_before = gain;
    rst_at_edge = rst_qtr_n;
    if (rst_qtr_n) begin
      if (out_valid && out_ready) begin
        logic [40:0] want;
        want = expect_out.pop_front();
        if ({out_tone, out_data} !== want) fail($sformatf("egress beat %h, expected %h", {out_tone, out_data}, want));
        popped++;
      end
      if (y_valid) begin
        expect_out.push_back({y_tone, y_data});
        pushed++;
      end
      if (y_valid && out_valid && out_ready) both_at_one++;
      if (egress_count == 2) full_cycles++;
    end
    was_stalled = out_valid && !out_ready && rst_qtr_n;
    stalled_beat = {out_tone, out_data};
    #1;
    if (rst_at_edge && rst_qtr_n) begin
      if (out_gain !== gain_before) fail("out_gain did not take gain at the clk_qtr edge");
      if (was_stalled && (!out_valid || {out_tone, out_data} !== stalled_beat)) fail("egress beat changed under backpressure");
      if (int'(egress_count) != expect_out.size()) fail($sformatf("egress_count %0d, %0d beats queued", egress_count, expect_out.size()));
      if (out_valid !== (expect_out.size() != 0)) fail("out_valid does not match the queue");
    end
  end

  initial begin
    // RESET
    #1;
    rst_qtr_n = 1'b0;
    #0.5;
    if (out_valid !== 1'b0 || out_gain !== 12'h010 || egress_count !== 2'd0) fail("reset state");
    repeat (3) @(posedge clk_qtr);
    #1;
    if (out_gain !== 12'h010) fail("out_gain left its reset value in reset");
    rst_qtr_n = 1'b1;

    // RANDOM PUSH AND BACKPRESSURE WITHIN THE CREDIT
    for (int i = 0; i < 3000; i++) begin
      @(posedge clk_qtr);
      #2;
      out_ready = ($urandom_range(0, 99) < (i < 1500 ? 30 : 70));
      y_valid = (egress_count < 2 || (out_ready && out_valid)) && ($urandom_range(0, 2) != 0);
      y_data = $urandom();
      y_tone = 9'($urandom());
      if ($urandom_range(0, 7) == 0) gain = 12'($urandom());
    end
    y_valid = 1'b0;
    out_ready = 1'b1;
    repeat (4) @(posedge clk_qtr);
    #1;
    if (pushed != popped || pushed < 1000) fail($sformatf("%0d beats pushed, %0d delivered", pushed, popped));
    if (both_at_one < 100 || full_cycles < 100) fail("queue corners not reached");

    // RESET EMPTIES THE QUEUE
    out_ready = 1'b0;
    y_valid = 1'b1;
    @(posedge clk_qtr);
    #2;
    y_valid = 1'b0;
    #3;
    rst_qtr_n = 1'b0;
    expect_out.delete();
    #1;
    if (out_valid || egress_count != 0 || out_gain !== 12'h010) fail("reset did not empty the queue");
    #5;
    rst_qtr_n = 1'b1;
    repeat (2) @(posedge clk_qtr);

    if (errors != 0) $fatal(1, "TEST FAIL sfs_egress: %0d errors", errors);
    $display("TEST PASS sfs_egress (%0d beats, %0d push-pop edges, %0d full cycles)", pushed, both_at_one, full_cycles);
    $finish;
  end

  initial begin
    #500000;
    $fatal(1, "TEST FAIL sfs_egress: watchdog");
  end

endmodule
