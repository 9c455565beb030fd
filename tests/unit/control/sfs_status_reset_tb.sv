`timescale 1ns/1ps
module sfs_status_reset_tb;

  // Core edge k is at 4 + 8k. H1 and H2 are the first two clk_half edges after
  // rst_n falls, and F is H1 for a late fall and the core edge before H1 for an
  // early one.
  localparam real PERIOD = 8.0;
  localparam int SYMBOLS = 3;
  localparam logic [11:0] GAIN_MIN = 12'h0A0;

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
  int old_reads = 0;
  int reset_reads = 0;

  sfs dut (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;

  function automatic int edge_index();
    return int'(($realtime - 4.0) / PERIOD);
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("FAIL at %0.1f ns (core edge %0d): %s", $realtime, edge_index(), what);
  endtask

  // STATUS REGISTERS
  function automatic logic [7:0] status_addr(input int index);
    return 8'h24 + 8'(4 * index);
  endfunction

  function automatic string status_name(input int index);
    case (index)
      0: return "GAIN";
      1: return "RESIDUAL";
      2: return "SOLVE_COUNT";
      default: return "SYMBOL_COUNT";
    endcase
  endfunction

  function automatic logic [31:0] status_reset(input int index);
    return index == 0 ? 32'h010 : 32'd0;
  endfunction

  // AXI MASTER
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
        fail($sformatf("write to %h not accepted", addr));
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
        fail($sformatf("no response to the write to %h", addr));
        break;
      end
    end
    if (s_axi_bresp !== 2'b00) fail($sformatf("write to %h answered %b", addr, s_axi_bresp));
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data);
    int guard;
    @(posedge dut.clk_half);
    #1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    guard = 0;
    forever begin
      @(posedge dut.clk_half);
      if (s_axi_arready) break;
      if (++guard > 2000) begin
        fail($sformatf("read of %h not accepted", addr));
        break;
      end
    end
    #1;
    s_axi_arvalid = 1'b0;
    if (!s_axi_rvalid) fail($sformatf("no data for the read of %h", addr));
    data = s_axi_rdata;
  endtask

  // BEATS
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
      word[24 * j +: 12] = 12'((coupling_i[j] * s_i - coupling_q[j] * s_q) / 20 + 17 * j - 5 * k);
      word[24 * j + 12 +: 12] = 12'((coupling_i[j] * s_q + coupling_q[j] * s_i) / 20 - 11 * j + 3 * k);
    end
    word[96 +: 12] = 12'(s_i);
    word[108 +: 12] = 12'(s_q);
    return word;
  endfunction

  task automatic offer(input int k);
    int guard;
    in_valid = 1'b1;
    in_tone = 9'(k % 2);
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
    #1;
    in_valid = 1'b0;
  endtask

  // ONE TRIAL
  task automatic trial(input int index, input bit late, input bit second_edge);
    logic [31:0] stood [4];
    logic [31:0] data;
    logic [31:0] expected;
    int first_low;
    int accepted;
    string label;
    string kind;

    kind = late ? "late" : "early";
    label = $sformatf("%s read at H%0d, %s fall", status_name(index), second_edge ? 2 : 1, kind);

    // Traffic, then the status as it stands
    wait (in_ready);
    for (int k = 0; k < 2 * SYMBOLS; k++) offer(k);
    repeat (500) @(posedge clk_core);
    for (int i = 0; i < 4; i++) begin
      axi_read(status_addr(i), stood[i]);
      if (stood[i] === status_reset(i)) begin
        fail($sformatf("%s: %s at its reset value %0h before rst_n, the read cannot tell", label, status_name(i), stood[i]));
      end
    end
    if (stood[3] !== 32'(SYMBOLS)) fail($sformatf("%s: SYMBOL_COUNT %0d after %0d symbols", label, stood[3], SYMBOLS));
    if (stood[2] !== 32'(2 * SYMBOLS)) fail($sformatf("%s: SOLVE_COUNT %0d after %0d beats", label, stood[2], 2 * SYMBOLS));
    if (out_gain !== stood[0][11:0]) fail($sformatf("%s: out_gain %0h and GAIN %0h differ", label, out_gain, stood[0]));

    // rst_n falls 1 ns after clk_half edge H0 (early) or after the core edge that follows it (late).
    @(posedge dut.clk_half);
    #1;
    s_axi_araddr = status_addr(index);
    s_axi_arvalid = !second_edge;
    if (late) #(PERIOD);
    rst_n = 1'b0;
    first_low = edge_index() + 1;
    #0.1;
    if (out_gain !== 12'h010) fail($sformatf("%s: out_gain %0h just after rst_n fell", label, out_gain));
    @(posedge dut.clk_half);
    if (second_edge) begin
      #1;
      s_axi_arvalid = 1'b1;
      @(posedge dut.clk_half);
    end
    accepted = edge_index();
    if (!s_axi_arready) fail($sformatf("%s: read not accepted at edge F+%0d", label, accepted - first_low));
    #1;
    s_axi_arvalid = 1'b0;
    if (!s_axi_rvalid) fail($sformatf("%s: no read data", label));
    expected = accepted - first_low <= 2 ? stood[index] : status_reset(index);
    if (accepted - first_low <= 2) old_reads++;
    else reset_reads++;
    $display("%s: status %0h %0h %0d %0d, read at F+%0d returned %0h", label, stood[0], stood[1], stood[2], stood[3],
             accepted - first_low, s_axi_rdata);
    if (s_axi_rdata !== expected) begin
      fail($sformatf("%s: read accepted at F+%0d returned %0h, expected %0h (%s)", label, accepted - first_low,
                     s_axi_rdata, expected, accepted - first_low <= 2 ? "as it stood" : "reset value"));
    end

    // The status keeps its reset values until the core leaves reset, and the configuration is kept.
    repeat (20) @(posedge clk_core);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #1;
    sync_in = 1'b1;
    @(posedge clk_core);
    #1;
    sync_in = 1'b0;
    for (int i = 0; i < 4; i++) begin
      axi_read(status_addr(i), data);
      if (data !== status_reset(i)) fail($sformatf("%s: %s read %0h after rst_n, expected the reset value", label, status_name(i), data));
    end
    axi_read(8'h18, data);
    if (data !== 32'(GAIN_MIN)) fail($sformatf("%s: GAIN_MIN read %0h after rst_n, expected %0h", label, data, GAIN_MIN));
  endtask

  initial begin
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

    // Two-beat symbols, with a gain floor that keeps GAIN off its reset value. At the reset AVG_COUP of 13
    // one beat leaves sigma_t^2 below the solver's floor, and 4 lets every tone be solved.
    axi_write(8'h08, 32'd2);
    axi_write(8'h10, 32'd4);
    axi_write(8'h18, 32'(GAIN_MIN));

    // TRIALS
    for (int index = 0; index < 4; index++) begin
      for (int late = 0; late < 2; late++) begin
        for (int second_edge = 0; second_edge < 2; second_edge++) begin
          trial(index, late, second_edge);
        end
      end
    end
    if (old_reads != 12 || reset_reads != 4) begin
      fail($sformatf("%0d reads checked against the status as it stood and %0d against the reset values",
                     old_reads, reset_reads));
    end

    if (errors != 0) $fatal(1, "TEST FAIL sfs_status_reset: %0d errors", errors);
    $display("TEST PASS sfs_status_reset");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "TEST FAIL sfs_status_reset: watchdog");
  end

endmodule
