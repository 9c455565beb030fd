module sfs_gain_tb;

  localparam int GAIN_DELAY = 68;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_EVENTS = 2048;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_all_n = 1'b0;     // both block resets low at power-up
  logic         status_run;
  logic         beat_valid = 1'b0;
  logic [119:0] beat_data = '0;
  logic         beat_first = 1'b0;
  logic         beat_last = 1'b0;
  logic [1:0]   sym_ctrl = 2'd0;
  logic [11:0]  sym_gain_min = 12'h010;
  logic [11:0]  sym_gain_max = 12'h400;
  logic [11:0]  sym_gain_step = 12'h010;
  logic         y_valid = 1'b0;
  logic [31:0]  y_data = '0;
  wire  [11:0]  gain;
  wire  [15:0]  residual;
  wire  [31:0]  symbol_count;

  logic scan_en = 1'b0;

  sfs_gain dut (.*);

  always #4 clk_core = ~clk_core;

  // STATUS CLEAR
  // The block's clock generator gives status_run as rst_core_n two clk_core edges late.
  logic status_meta;

  always @(posedge clk_core or negedge rst_all_n) begin
    if (!rst_all_n) begin
      status_meta <= 1'b0;
      status_run <= 1'b0;
    end else begin
      status_meta <= rst_core_n;
      status_run <= status_meta;
    end
  end

  logic [103:0] beats [MAX_BEATS];
  logic [79:0]  expect_lines [MAX_EVENTS];
  int           beat_edge [MAX_BEATS];
  int           beat_count = 0;
  int           beats_driven = 0;
  int           event_count = 0;
  int           next_event = 0;
  int           errors = 0;
  bit           stimulus_done = 1'b0;
  logic [11:0]  expected_gain = 12'h010;
  logic [15:0]  expected_residual = 16'd0;
  logic [31:0]  expected_count = 32'd0;

  // VECTORS
  initial begin
    string folder;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/gain";
    for (int n = 0; n < MAX_BEATS; n++) beats[n] = '1;
    for (int n = 0; n < MAX_EVENTS; n++) expect_lines[n] = '1;
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/expect.hex"}, expect_lines);
    while (beat_count < MAX_BEATS && beats[beat_count] !== '1) beat_count++;
    while (event_count < MAX_EVENTS && expect_lines[event_count] !== '1) event_count++;
    $display("gain unit: %0d beats, %0d symbol ends from %s", beat_count, event_count, folder);
  end

  // Core edge k is at 4 + 8k time units.
  function automatic int edge_index();
    return int'(($time - 4) / 8);
  endfunction

  // STIMULUS
  // A beat's C0 is the edge at which the ingress registers load, and every C0
  // is a clk_qtr edge (a multiple of four core edges). Inputs change at the
  // falling edge after the core edge that they stand for.
  task automatic after_edge(input int k);
    while (edge_index() < k) @(posedge clk_core);
    @(negedge clk_core);
  endtask

  initial begin
    int spacing;
    int c0;
    after_edge(4);
    rst_core_n = 1'b1;
    rst_all_n = 1'b1;
    c0 = 12;
    for (int n = 0; n < beat_count; n++) begin
      spacing = int'(beats[n][103:96]);
      if (n > 0) begin
        if (spacing < 16 || spacing % 4 != 0) begin
          $display("FAIL beat %0d: spacing %0d is not a legal slot", n, spacing);
          errors++;
        end
        c0 += spacing;
      end
      after_edge(c0);
      beat_edge[n] = c0;
      beats_driven = n + 1;
      beat_valid = 1'b1;
      beat_first = beats[n][92];
      beat_last = beats[n][93];
      sym_ctrl = {beats[n][94], beats[n][95]};
      sym_gain_min = beats[n][91:80];
      sym_gain_max = beats[n][79:68];
      sym_gain_step = beats[n][67:56];
      beat_data = {beats[n][55:32], {3{$urandom()}}};
      after_edge(c0 + 4);
      beat_valid = 1'b0;
      after_edge(c0 + 11);
      y_valid = 1'b1;
      y_data = beats[n][31:0];
      after_edge(c0 + 15);
      y_valid = 1'b0;
      y_data = {$urandom()};
    end
    after_edge(c0 + GAIN_DELAY + 16);
    stimulus_done = 1'b1;
  end

  // CHECKS
  // The outputs change only at the edge GAIN_DELAY - 1 after C0 of the beat
  // that carries beat_last, or GAIN_DELAY - 17 after C0 of the beat that a
  // symbol ends before.
  always @(negedge clk_core) begin
    int due;
    int beat;
    beat = int'(expect_lines[next_event][79:64]);
    if (next_event < event_count && beat < beats_driven) begin
      due = beat_edge[beat] + GAIN_DELAY - 1;
      if (expect_lines[next_event][60]) due -= 16;
      if (edge_index() >= due) begin
        expected_gain = expect_lines[next_event][59:48];
        expected_residual = expect_lines[next_event][47:32];
        expected_count = expect_lines[next_event][31:0];
        next_event++;
      end
    end
    if (rst_core_n && (gain !== expected_gain || residual !== expected_residual || symbol_count !== expected_count)) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL edge %0d: gain %03h residual %04h count %0d, expected %03h %04h %0d (symbol end %0d)",
                 edge_index(), gain, residual, symbol_count,
                 expected_gain, expected_residual, expected_count, next_event);
      end
    end
  end

  // RST_N ALONE
  // The core reset falls between edges while the other block reset stays high. The status outputs keep
  // their values through edge F+1, F being the first edge that samples the reset low, and are reset at F+2.
  task automatic check_rst_n_alone();
    logic [59:0] held;
    logic [59:0] expected;
    int first_low;
    held = {gain, residual, symbol_count};
    if (held === {12'h010, 16'd0, 32'd0}) begin
      $display("FAIL: status at its reset values before rst_n, the reset edge cannot be checked");
      errors++;
    end
    @(negedge clk_core);
    rst_core_n = 1'b0;
    first_low = edge_index() + 1;
    repeat (4) begin
      @(negedge clk_core);
      expected = edge_index() >= first_low + 2 ? {12'h010, 16'd0, 32'd0} : held;
      if ({gain, residual, symbol_count} !== expected) begin
        $display("FAIL edge F+%0d of rst_n alone: gain %03h residual %04h count %0d, expected %03h %04h %0d",
                 edge_index() - first_low, gain, residual, symbol_count,
                 expected[59:48], expected[47:32], expected[31:0]);
        errors++;
      end
    end
  endtask

  initial begin
    wait (stimulus_done);
    if (event_count == 0) begin
      $display("FAIL: no expected symbol ends read");
      errors++;
    end
    if (next_event != event_count) begin
      $display("FAIL: %0d of %0d symbol ends checked", next_event, event_count);
      errors++;
    end
    check_rst_n_alone();
    if (errors == 0) begin
      $display("PASS gain unit: %0d beats, %0d symbol ends, GAIN_DELAY %0d", beat_count, event_count, GAIN_DELAY);
    end else begin
      $error("gain unit: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
