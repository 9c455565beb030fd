`timescale 1ns/1ps
module sfs_freeze_tb;

  // The next symbol's first beat follows the last beat by one slot, so that the
  // solver takes the last tone after the next acceptance for most positions of
  // its start grid.
  localparam real PERIOD = 8.0;
  localparam int SYMBOLS = 45;
  localparam int BEATS = 2 * SYMBOLS;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b1;
  logic         sync_in = 1'b0;
  logic         in_valid = 1'b0;
  wire          in_ready;
  logic [119:0] in_data = '0;
  logic [8:0]   in_tone = '0;
  wire          out_valid;
  logic         out_ready = 1'b1;
  wire  [31:0]  out_data;
  wire  [8:0]   out_tone;
  wire  [11:0]  out_gain;
  logic         s_axi_aresetn = 1'b1;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = 4'hF;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [7:0]   s_axi_araddr = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  int errors = 0;
  int written [0:511];
  bit frozen [0:BEATS-1];
  realtime accept_time [0:BEATS-1];
  int take_delay [0:BEATS-1];
  bit delay_seen [0:31];
  int takes = 0;
  int late_takes = 0;

  sfs dut (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;

  task automatic fail(input string what);
    errors++;
    $display("FAIL at %0t: %s", $time, what);
  endtask

  // MONITORS
  always @(posedge dut.clk_core_g) begin
    if (dut.wt_wr_valid && dut.wt_wr_ready) begin
      written[dut.wt_wr_tone]++;
    end
  end

  // Core cycles from the acceptance edge (C0) of the tone's beat to its take
  always @(posedge dut.clk_core_g) begin
    if (dut.hold_take && dut.hold_tone < BEATS) begin
      take_delay[dut.hold_tone] = int'(($realtime - accept_time[dut.hold_tone]) / PERIOD);
      takes++;
    end
  end

  // STIMULUS
  function automatic logic [11:0] component(input int value);
    return 12'(value);
  endfunction

  function automatic int div20(input int value);
    return value / 20;
  endfunction

  // Coupled samples that give a usable solve on a fresh tone
  function automatic logic [119:0] beat_word(input int k);
    int coupling_i [4] = '{6, -4, 3, 1};
    int coupling_q [4] = '{2, 5, -6, 4};
    int s_i;
    int s_q;
    logic [119:0] word;
    s_i = 900 - 13 * k;
    s_q = 400 + 7 * k;
    for (int j = 0; j < 4; j++) begin
      word[24 * j +: 12] = component(div20(coupling_i[j] * s_i - coupling_q[j] * s_q) + 17 * j - 5 * k);
      word[24 * j + 12 +: 12] = component(div20(coupling_i[j] * s_q + coupling_q[j] * s_i) - 11 * j + 3 * k);
    end
    word[96 +: 12] = component(s_i);
    word[108 +: 12] = component(s_q);
    return word;
  endfunction

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data);
    int guard;
    @(posedge dut.clk_half);
    #1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    guard = 0;
    forever begin
      @(posedge dut.clk_half);
      if (s_axi_awready && s_axi_wready) break;
      if (++guard > 20) begin
        fail("register write not accepted");
        break;
      end
    end
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    guard = 0;
    forever begin
      @(posedge dut.clk_half);
      if (s_axi_bvalid) break;
      if (++guard > 20) begin
        fail("no write response");
        break;
      end
    end
    if (s_axi_bresp !== 2'b00) fail($sformatf("write to %h answered %b", addr, s_axi_bresp));
  endtask

  // Offers beat k and returns after its acceptance edge.
  task automatic offer(input int k);
    int guard;
    in_valid = 1'b1;
    in_tone = 9'(k);
    in_data = beat_word(k);
    guard = 0;
    forever begin
      @(posedge dut.clk_qtr);
      if (in_ready) break;
      if (++guard > 400) begin
        fail($sformatf("beat %0d never accepted", k));
        break;
      end
    end
    accept_time[k] = $realtime;
    #1;
    in_valid = 1'b0;
  endtask

  initial begin
    for (int t = 0; t < 512; t++) written[t] = 0;

    // POWER-UP
    #1;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (8) @(posedge clk_core);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #1;
    sync_in = 1'b1;
    @(posedge clk_core);
    #1;
    sync_in = 1'b0;
    repeat (3) @(posedge dut.clk_half);
    #1;
    s_axi_aresetn = 1'b1;
    axi_write(8'h08, 32'd2);
    // At the reset AVG_COUP of 13 one beat leaves sigma_t^2 below the solver's floor, so no weights
    // would be written. AVG_COUP 4 lets every tone be solved after its first beat.
    axi_write(8'h10, 32'd4);

    // TRAFFIC
    // The gap inside each symbol moves the last beat against the start grid
    // and leaves time to write the next symbol's CTRL.
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      frozen[2 * symbol] = symbol % 2;
      frozen[2 * symbol + 1] = symbol % 2;
      offer(2 * symbol);
      fork
        axi_write(8'h04, 32'((symbol + 1) % 2));
        repeat (4 * (2 + symbol % 7) - 1) @(posedge dut.clk_qtr);
      join
      #1;
      offer(2 * symbol + 1);
    end
    repeat (400) @(posedge clk_core);

    // CHECKS
    for (int k = 0; k < BEATS; k++) begin
      if (written[k] != (frozen[k] ? 0 : 1)) begin
        fail($sformatf("tone %0d (symbol %0d, FREEZE_WEIGHTS %0d, taken at C%0d) written %0d times",
                       k, k / 2, frozen[k], take_delay[k], written[k]));
      end
      if (take_delay[k] >= 0 && take_delay[k] < 32) delay_seen[take_delay[k]] = 1'b1;
      if (k % 2 == 1 && take_delay[k] > 16) late_takes++;
    end
    if (takes != BEATS) fail($sformatf("%0d takes for %0d beats", takes, BEATS));
    if (dut.solve_count != 32'(BEATS)) fail($sformatf("SOLVE_COUNT %0d for %0d beats", dut.solve_count, BEATS));
    for (int delay = 16; delay < 16 + dut.u_solver.INTERVAL; delay++) begin
      if (!delay_seen[delay]) fail($sformatf("no tone taken at C%0d, the grid was not covered", delay));
    end
    $display("last tones of a symbol taken after the next acceptance: %0d of %0d", late_takes, SYMBOLS);

    if (errors != 0) $fatal(1, "TEST FAIL sfs_freeze: %0d errors", errors);
    $display("TEST PASS sfs_freeze");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "TEST FAIL sfs_freeze: watchdog");
  end

endmodule
