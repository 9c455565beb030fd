`timescale 1ns/1ps
module sfs_ingress_tb;

  // clk_qtr edges at 16 + 32k. The core pipeline is modelled as three clk_qtr
  // edges from acceptance to the egress load, as in the block.
  localparam real PERIOD = 32.0;

  logic         clk_qtr = 1'b0;
  logic         rst_qtr_n = 1'b1;
  logic         in_valid = 1'b0;
  wire          in_ready;
  logic [119:0] in_data = '0;
  logic [8:0]   in_tone = '0;
  logic         init_done = 1'b0;
  wire  [1:0]   egress_count;
  logic [1:0]   cfg_ctrl = 2'd0;
  logic [9:0]   cfg_tone_count = 10'd300;
  logic [3:0]   cfg_avg_cov = 4'd4;
  logic [3:0]   cfg_avg_coup = 4'd13;
  logic [3:0]   cfg_loading = 4'd6;
  logic [11:0]  cfg_gain_min = 12'h010;
  logic [11:0]  cfg_gain_max = 12'h400;
  logic [11:0]  cfg_gain_step = 12'h010;
  wire          beat_valid;
  wire  [119:0] beat_data;
  wire  [8:0]   beat_tone;
  wire          beat_first;
  wire          beat_last;
  wire  [1:0]   sym_ctrl;
  wire  [9:0]   sym_tone_count;
  wire  [3:0]   sym_avg_cov;
  wire  [3:0]   sym_avg_coup;
  wire  [3:0]   sym_loading;
  wire  [11:0]  sym_gain_min;
  wire  [11:0]  sym_gain_max;
  wire  [11:0]  sym_gain_step;

  logic         y_valid = 1'b0;
  logic [31:0]  y_data = '0;
  logic [8:0]   y_tone = '0;
  logic [11:0]  gain = 12'h010;
  wire          out_valid;
  logic         out_ready = 1'b1;
  wire  [31:0]  out_data;
  wire  [8:0]   out_tone;
  wire  [11:0]  out_gain;

  int errors = 0;
  int accepted = 0;
  int delivered = 0;
  int last_accept_edge = -100;
  int ready_rise_edge = -1;

  logic scan_en = 1'b0;

  sfs_ingress dut (.*);

  sfs_egress u_egress (
    .clk_qtr      (clk_qtr),
    .rst_qtr_n    (rst_qtr_n),
    .scan_en      (1'b0),
    .y_valid      (y_valid),
    .y_data       (y_data),
    .y_tone       (y_tone),
    .gain         (gain),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_tone     (out_tone),
    .out_gain     (out_gain),
    .egress_count (egress_count)
  );

  always #(PERIOD / 2) clk_qtr = ~clk_qtr;

  function automatic int edge_now();
    return int'($floor(($realtime - 16.0 + 0.01) / PERIOD));
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("FAIL at %0t (qtr edge %0d): %s", $time, edge_now(), what);
  endtask

  // REFERENCE MODEL OF THE SYMBOL RULES
  bit       have_prev = 1'b0;
  bit       prev_last = 1'b0;
  int       prev_tone = 0;
  int       position = 0;
  bit       expect_first;
  bit       expect_last;
  logic [59:0] expect_sym;
  localparam logic [59:0] RESET_SYM = {2'd0, 10'd300, 4'd4, 4'd13, 4'd6, 12'h010, 12'h400, 12'h010};
  logic [59:0] cfg_now;
  logic [119:0] accepted_data;
  logic [8:0]   accepted_tone;
  bit       accept_now;

  assign cfg_now = {cfg_ctrl, cfg_tone_count, cfg_avg_cov, cfg_avg_coup, cfg_loading, cfg_gain_min, cfg_gain_max, cfg_gain_step};

  // Pipeline toward the egress and the expected egress order
  logic [40:0] pipe [3];
  bit          pipe_valid [3];
  logic [40:0] expect_out [$];

  always @(posedge clk_qtr) begin
    accept_now = in_valid && in_ready && rst_qtr_n;
    if (rst_qtr_n && out_valid && out_ready) begin
      if (expect_out.size() == 0) begin
        fail("egress beat without an ingress beat");
      end else begin
        logic [40:0] want;
        want = expect_out.pop_front();
        if ({out_tone, out_data} !== want) fail($sformatf("egress beat %h, expected %h", {out_tone, out_data}, want));
        delivered++;
      end
    end
    if (accept_now) begin
      if (edge_now() - last_accept_edge < 4) fail($sformatf("beats accepted %0d edges apart", edge_now() - last_accept_edge));
      last_accept_edge = edge_now();
      accepted++;
      accepted_data = in_data;
      accepted_tone = in_tone;
      expect_first = !have_prev || prev_last || (int'(in_tone) <= prev_tone);
      if (expect_first) begin
        expect_sym = cfg_now;
        position = 1;
      end else begin
        position++;
      end
      expect_last = (position == int'(expect_sym[57:48]));
      have_prev = 1'b1;
      prev_last = expect_last;
      prev_tone = int'(in_tone);
    end
    if (y_valid) expect_out.push_back({y_tone, y_data});
    #1;
    if (accept_now) begin
      if (beat_valid !== 1'b1) fail("beat_valid missing after acceptance");
      if (beat_data !== accepted_data || beat_tone !== accepted_tone) fail("beat register does not hold the accepted beat");
      if (beat_first !== expect_first) fail($sformatf("tone %0d: beat_first=%b, expected %b", accepted_tone, beat_first, expect_first));
      if (beat_last !== expect_last) fail($sformatf("tone %0d: beat_last=%b, expected %b", accepted_tone, beat_last, expect_last));
      if ({sym_ctrl, sym_tone_count, sym_avg_cov, sym_avg_coup, sym_loading, sym_gain_min, sym_gain_max, sym_gain_step} !== expect_sym) begin
        fail($sformatf("tone %0d: symbol configuration not latched with the first beat", accepted_tone));
      end
    end else if (beat_valid !== 1'b0) begin
      fail("beat_valid high for more than one clk_qtr cycle");
    end
    if (in_ready && !rst_qtr_n) fail("in_ready high in reset");
    if (in_ready && !init_done) fail("in_ready high before init_done");
    if (egress_count > 2) fail("egress queue overflow");
    pipe_valid[2] = pipe_valid[1];
    pipe[2] = pipe[1];
    pipe_valid[1] = pipe_valid[0];
    pipe[1] = pipe[0];
    pipe_valid[0] = accept_now;
    pipe[0] = {accepted_tone, accepted_data[31:0]};
    y_valid = pipe_valid[2] && rst_qtr_n;
    {y_tone, y_data} = pipe[2];
  end

  // DRIVER
  // Offers one beat and holds it until it is taken.
  task automatic offer(input int tone, input int gap = 0);
    int guard;
    repeat (gap) @(posedge clk_qtr);
    in_valid = 1'b1;
    in_tone = 9'(tone);
    in_data = {$urandom(), $urandom(), $urandom(), $urandom()};
    guard = 0;
    forever begin
      @(posedge clk_qtr);
      if (in_ready && rst_qtr_n) break;
      guard++;
      if (guard > 200) begin
        fail("beat never accepted");
        break;
      end
    end
    #15;
    in_valid = 1'b0;
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (expect_out.size() != 0 || pipe_valid[0] || pipe_valid[1] || pipe_valid[2] || out_valid) begin
      @(posedge clk_qtr);
      guard++;
      if (guard > 100) begin
        fail("egress never drained");
        break;
      end
    end
    #15;
  endtask

  task automatic reset_block();
    #3.7;
    rst_qtr_n = 1'b0;
    // Beats still in flight are lost with the reset.
    accepted = delivered;
    have_prev = 1'b0;
    expect_out.delete();
    pipe_valid = '{default: 1'b0};
    repeat (3) @(posedge clk_qtr);
    #1;
    if (in_ready || beat_valid || out_valid) fail("ports active in reset");
    rst_qtr_n = 1'b1;
    #14;
  endtask

  initial begin
    int start;

    // RESET AND INIT_DONE
    #1;
    rst_qtr_n = 1'b0;
    repeat (3) @(posedge clk_qtr);
    #1;
    if ({sym_ctrl, sym_tone_count, sym_avg_cov, sym_avg_coup, sym_loading, sym_gain_min, sym_gain_max, sym_gain_step}
        !== RESET_SYM) fail("symbol configuration not at its reset values in reset");
    rst_qtr_n = 1'b1;
    repeat (5) @(posedge clk_qtr);
    #1;
    if (in_ready) fail("in_ready before init_done");
    init_done = 1'b1;
    start = edge_now();
    @(posedge clk_qtr);
    #1;
    if (!in_ready) fail("in_ready not high at the edge after init_done");
    #14;
    start = edge_now();
    offer(7);
    if (last_accept_edge != start + 1) fail("first beat not taken in the first cycle with in_ready high");

    // A FULL SYMBOL, THEN ONE BEAT PER SLOT WITH IN_VALID HELD
    cfg_tone_count = 10'd5;
    for (int t = 0; t < 5; t++) offer(t);
    for (int t = 0; t < 5; t++) offer(t);
    drain();

    // REPEATED BEAT: a tone not above the previous starts a new symbol
    for (int t = 0; t < 3; t++) offer(t);
    offer(2);
    offer(3);
    offer(4);

    // LOST BEAT: the symbol goes on without a last beat and the next low tone starts one
    for (int t = 0; t < 2; t++) offer(t);
    offer(3);
    offer(4);
    offer(0);

    // CONFIGURATION TAKEN ONLY WITH THE FIRST BEAT
    cfg_tone_count = 10'd4;
    cfg_gain_min = 12'h033;
    cfg_ctrl = 2'd1;
    offer(1);
    cfg_gain_max = 12'h777;
    cfg_avg_cov = 4'd7;
    cfg_loading = 4'd9;
    offer(2);
    offer(3);
    offer(8);
    offer(9);
    drain();

    // TONE_COUNT 1
    cfg_tone_count = 10'd1;
    for (int t = 0; t < 6; t++) offer(t * 3);
    offer(100);
    offer(100);
    drain();

    // TONE_COUNT 512
    cfg_tone_count = 10'd512;
    offer(0);
    cfg_tone_count = 10'd3;
    for (int t = 1; t < 512; t++) offer(t);
    for (int t = 0; t < 4; t++) offer(t);
    drain();

    // CREDIT: egress backpressure must hold in_ready low, with no beat lost
    cfg_tone_count = 10'd300;
    fork
      begin
        for (int t = 0; t < 60; t++) offer(t);
      end
      begin
        repeat (400) begin
          @(posedge clk_qtr);
          #2;
          out_ready = ($urandom_range(0, 3) == 0);
        end
        out_ready = 1'b1;
      end
    join
    out_ready = 1'b1;
    drain();
    out_ready = 1'b0;
    offer(100);
    offer(101);
    fork
      offer(102);
      begin
        repeat (12) begin
          @(posedge clk_qtr);
          #1;
          if (egress_count == 2 && in_ready) fail("in_ready high with a full egress queue");
        end
        if (egress_count != 2) fail("egress queue not full under backpressure");
        out_ready = 1'b1;
      end
    join
    drain();

    // RESET MID-TRAFFIC: the first beat after it starts a symbol
    cfg_tone_count = 10'd6;
    for (int t = 0; t < 3; t++) offer(t + 10);
    reset_block();
    offer(50);
    offer(51);
    drain();

    if (accepted != delivered) fail($sformatf("%0d beats accepted, %0d delivered", accepted, delivered));
    if (errors != 0) $fatal(1, "TEST FAIL sfs_ingress: %0d errors", errors);
    $display("TEST PASS sfs_ingress (%0d beats)", accepted);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "TEST FAIL sfs_ingress: watchdog");
  end

endmodule
