`timescale 1ns/1ps
module sfs_clkgen_tb;

  // Core edges are numbered k at time 4 + 8k.
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_n = 1'b1;
  logic s_axi_aresetn = 1'b1;
  logic sync_in = 1'b0;
  wire  clk_core_g;
  wire  clk_half;
  wire  clk_qtr;
  wire  rst_core_n;
  wire  rst_half_n;
  wire  rst_qtr_n;
  wire  rst_all_n;
  wire  status_run;

  int errors = 0;
  int strobe_edge = -1000;
  int last_half = -1000;
  int last_qtr = -1000;
  int first_half = -1;
  int first_qtr = -1;
  int half_edges = 0;
  int qtr_edges = 0;
  int core_g_edges = 0;
  bit phase_seen [4];

  sfs_clkgen dut (.*);

  always #4 clk_core = ~clk_core;
  always #20 scan_clk = ~scan_clk;

  function automatic int edge_index();
    return int'(($realtime - 4.0) / 8.0);
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("FAIL at %0t ns (core edge %0d): %s", $time, edge_index(), what);
  endtask

  // DIVIDED EDGE CHECKS
  always @(posedge clk_half) begin
    int k;
    k = edge_index();
    half_edges++;
    if (!scan_mode) begin
      if (k - last_half < 2) fail($sformatf("clk_half period shortened to %0d", k - last_half));
      if (strobe_edge >= 0 && k > strobe_edge) begin
        if ((k - strobe_edge) % 2 != 0) fail($sformatf("clk_half edge at S+%0d", k - strobe_edge));
        if (first_half < 0) first_half = k;
      end
    end
    last_half = k;
  end

  always @(posedge clk_qtr) begin
    int k;
    k = edge_index();
    qtr_edges++;
    if (!scan_mode) begin
      if (k - last_qtr < 4) fail($sformatf("clk_qtr period shortened to %0d", k - last_qtr));
      if (strobe_edge >= 0 && k > strobe_edge) begin
        if ((k - strobe_edge) % 4 != 0) fail($sformatf("clk_qtr edge at S+%0d", k - strobe_edge));
        if (first_qtr < 0) first_qtr = k;
      end
    end
    last_qtr = k;
  end

  always @(posedge clk_core_g) core_g_edges++;

  // STATUS CLEAR MONITOR
  // status_run is rst_core_n as it stood two clk_core edges earlier, and falls
  // at once only with rst_all_n.
  logic [1:0] core_seen = 2'b00;
  logic [1:0] all_seen = 2'b00;
  int status_checks = 0;

  always @(posedge clk_core_g) begin
    logic expected;
    core_seen = {core_seen[0], rst_core_n};
    all_seen = {all_seen[0], rst_all_n};
    #0.5;
    if (!scan_mode) begin
      expected = core_seen[1] & all_seen[1] & all_seen[0] & rst_all_n;
      if (status_run !== expected) fail($sformatf("status_run=%b, expected %b", status_run, expected));
      status_checks++;
    end
  end

  always @(negedge rst_all_n) begin
    #0.1;
    if (status_run !== 1'b0) fail("status_run still high after rst_all_n fell");
  end

  // STIMULUS TASKS
  task automatic edges(input int n);
    repeat (n) @(posedge clk_core);
    #1;
  endtask

  // Drives a one-cycle strobe and checks the next divided edges.
  task automatic strobe(input bit check_phase);
    int phase;
    sync_in = 1'b1;
    @(posedge clk_core);
    #1;
    sync_in = 1'b0;
    phase = (edge_index() - last_qtr) % 4;
    if (check_phase) begin
      strobe_edge = edge_index();
      first_half = -1;
      first_qtr = -1;
      phase_seen[phase] = 1'b1;
    end
    if (check_phase) begin
      edges(9);
      if (first_half != strobe_edge + 2) fail($sformatf("first clk_half edge at S+%0d", first_half - strobe_edge));
      if (first_qtr != strobe_edge + 4) fail($sformatf("first clk_qtr edge at S+%0d", first_qtr - strobe_edge));
    end
  endtask

  task automatic expect_resets(input bit core, input bit half, input bit qtr, input string when);
    if (rst_core_n !== core) fail($sformatf("rst_core_n=%b %s", rst_core_n, when));
    if (rst_half_n !== half) fail($sformatf("rst_half_n=%b %s", rst_half_n, when));
    if (rst_qtr_n !== qtr) fail($sformatf("rst_qtr_n=%b %s", rst_qtr_n, when));
  endtask

  task automatic expect_status(input bit all, input bit run, input string when);
    if (rst_all_n !== all) fail($sformatf("rst_all_n=%b %s", rst_all_n, when));
    if (status_run !== run) fail($sformatf("status_run=%b %s", status_run, when));
  endtask

  // rst_all_n rises at the second edge that samples its reset input high, and status_run two edges after
  // rst_core_n.
  task automatic expect_status_rise(input int release_edge, input bit all_rises);
    fork
      if (all_rises) begin
        @(posedge rst_all_n);
        if (edge_index() != release_edge + 2) begin
          fail($sformatf("rst_all_n released %0d edges after its reset", edge_index() - release_edge));
        end
      end
      begin
        @(posedge status_run);
        if (edge_index() != release_edge + 4) begin
          fail($sformatf("status_run rose %0d edges after rst_n", edge_index() - release_edge));
        end
      end
    join
  endtask

  task automatic expect_release(input int strobe_at);
    int k;
    @(posedge rst_half_n);
    k = edge_index();
    if (k != strobe_at + 4) fail($sformatf("rst_half_n released at S+%0d", k - strobe_at));
    @(posedge rst_qtr_n);
    k = edge_index();
    if (k != strobe_at + 8) fail($sformatf("rst_qtr_n released at S+%0d", k - strobe_at));
  endtask

  initial begin
    int count;
    int k;
    int release_edge;

    // POWER-UP: BOTH RESETS LOW STOP THE DIVIDERS
    #1;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    edges(10);
    count = half_edges + qtr_edges;
    edges(20);
    if (half_edges + qtr_edges != count) fail("divided clocks run with both resets low");
    expect_resets(0, 0, 0, "at power-up");
    expect_status(0, 0, "at power-up");

    // RST_N RELEASE: CORE AFTER TWO EDGES, DIVIDED DOMAINS WAIT FOR A STROBE
    release_edge = edge_index();
    rst_n = 1'b1;
    fork
      expect_status_rise(release_edge, 1'b1);
      begin
        @(posedge rst_core_n);
        k = edge_index();
        if (k != release_edge + 2) fail($sformatf("rst_core_n released %0d edges after rst_n", k - release_edge));
      end
    join
    #1;
    expect_status(1, 1, "after rst_n release");
    edges(40);
    if (half_edges == 0 || qtr_edges == 0) fail("divided clocks stopped after rst_n release");
    expect_resets(1, 0, 0, "before the first strobe");
    s_axi_aresetn = 1'b1;

    // FIRST STROBE RELEASES THE DIVIDED DOMAINS
    fork
      strobe(1'b1);
      expect_release(edge_index() + 1);
    join
    edges(4);
    expect_resets(1, 1, 1, "after the first strobe");

    // STROBE AT EACH OF THE FOUR PHASES
    for (int p = 0; p < 4; p++) begin
      for (int round = 0; round < 2; round++) begin
        edges(13 + p + round * 6);
        strobe(1'b1);
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (!phase_seen[p]) fail($sformatf("no strobe at phase %0d", p));
    end

    // S_AXI_ARESETN ALONE CHANGES NOTHING
    s_axi_aresetn = 1'b0;
    count = half_edges;
    edges(30);
    expect_resets(1, 1, 1, "with s_axi_aresetn low");
    expect_status(1, 1, "with s_axi_aresetn low");
    if (half_edges - count < 14) fail("clk_half slowed with s_axi_aresetn low");
    s_axi_aresetn = 1'b1;
    edges(5);

    // RST_N ALONE: RESETS ASSERT AT ONCE, DIVIDERS KEEP THEIR PHASE
    #1.5;
    rst_n = 1'b0;
    #0.1;
    expect_resets(0, 0, 0, "just after rst_n fell");
    expect_status(1, 1, "just after rst_n fell");
    count = half_edges;
    edges(1);
    expect_status(1, 1, "one edge after rst_n fell");
    edges(1);
    expect_status(1, 0, "two edges after rst_n fell");
    edges(18);
    if (half_edges - count < 9) fail("clk_half stopped with rst_n alone low");

    // A strobe while rst_n is low moves the phase but releases nothing.
    strobe(1'b1);
    edges(20);
    release_edge = edge_index();
    rst_n = 1'b1;
    expect_status_rise(release_edge, 1'b0);
    edges(36);
    expect_resets(1, 0, 0, "after rst_n without a later strobe");
    expect_status(1, 1, "after rst_n alone");
    fork
      strobe(1'b1);
      expect_release(edge_index() + 1);
    join
    edges(4);
    expect_resets(1, 1, 1, "after the strobe that follows rst_n");

    // BOTH LOW AGAIN: DIVIDERS STOP, S_AXI_ARESETN ALONE RESTARTS THEM
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    #0.1;
    expect_status(0, 0, "just after both resets fell");
    edges(3);
    count = half_edges + qtr_edges;
    edges(20);
    if (half_edges + qtr_edges != count) fail("divided clocks run with both resets low");
    strobe_edge = -1000;
    last_half = -1000;
    last_qtr = -1000;
    release_edge = edge_index();
    s_axi_aresetn = 1'b1;
    fork
      begin
        @(posedge rst_all_n);
        if (edge_index() != release_edge + 2) fail($sformatf("rst_all_n released %0d edges after s_axi_aresetn", edge_index() - release_edge));
      end
      edges(20);
    join
    if (half_edges + qtr_edges == count) fail("divided clocks still stopped after s_axi_aresetn release");
    expect_status(1, 0, "with rst_n alone low after both resets");
    release_edge = edge_index();
    rst_n = 1'b1;
    expect_status_rise(release_edge, 1'b0);
    edges(6);
    fork
      strobe(1'b1);
      expect_release(edge_index() + 1);
    join

    // SCAN MODE: ALL CLOCKS FOLLOW SCAN_CLK, RESETS FOLLOW RST_N
    scan_mode = 1'b1;
    @(posedge scan_clk);
    #1;
    count = core_g_edges;
    k = half_edges;
    release_edge = qtr_edges;
    repeat (10) @(posedge scan_clk);
    #1;
    if (core_g_edges - count != 10) fail($sformatf("clk_core_g gave %0d edges for 10 scan_clk edges", core_g_edges - count));
    if (half_edges - k != 10) fail($sformatf("clk_half gave %0d edges for 10 scan_clk edges", half_edges - k));
    if (qtr_edges - release_edge != 10) fail($sformatf("clk_qtr gave %0d edges for 10 scan_clk edges", qtr_edges - release_edge));
    rst_n = 1'b0;
    #0.1;
    expect_resets(0, 0, 0, "in scan mode with rst_n low");
    if (rst_all_n !== 1'b1) fail("rst_all_n fell in scan mode with s_axi_aresetn high");
    #5;
    rst_n = 1'b1;
    #0.1;
    expect_resets(1, 1, 1, "in scan mode with rst_n high");

    if (status_checks < 500) fail($sformatf("status_run checked at only %0d edges", status_checks));
    if (errors != 0) $fatal(1, "TEST FAIL sfs_clkgen: %0d errors", errors);
    $display("TEST PASS sfs_clkgen");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "TEST FAIL sfs_clkgen: watchdog");
  end

endmodule
