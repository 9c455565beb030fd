`timescale 1ns/1ps
module sfs_core_reset_solve_tb;

  localparam real PERIOD = 8.0;
  localparam int STROBE_PERIOD = 64;
  localparam int SETTLE = 256;

  // y of C from the reference model. The sweep clears the memories and the
  // reset restarts the dither, so the model is a fresh block given B and C.
  localparam int EXPECT_C_I = -1;
  localparam int EXPECT_C_Q = 2;
  localparam int KEPT_I = 6000;  // 4 x0.I, for w = e0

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

  sfs dut (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;

  task automatic fail(input string what);
    errors++;
    $display("FAIL at %0.1f ns: %s", $realtime, what);
  endtask

  // WEIGHT WRITES
  always @(posedge dut.clk_core_g) begin
    if (dut.wt_wr_valid && dut.wt_wr_ready) written[dut.wt_wr_tone]++;
  end

  // STROBE
  task automatic strobes();
    forever begin
      sync_in = 1'b1;
      @(posedge clk_core);
      #1;
      sync_in = 1'b0;
      repeat (STROBE_PERIOD - 1) @(posedge clk_core);
      #1;
    end
  endtask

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
      if (++guard > 200) begin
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
  function automatic logic [119:0] pack(input int x [5][2]);
    logic [119:0] word;
    for (int n = 0; n < 5; n++) begin
      word[24 * n +: 12] = 12'(x[n][0]);
      word[24 * n + 12 +: 12] = 12'(x[n][1]);
    end
    return word;
  endfunction

  function automatic logic [119:0] silent_word();
    int x [5][2] = '{'{1500, 0}, '{-700, 1200}, '{300, -1400}, '{-1100, -900}, '{0, 0}};
    return pack(x);
  endfunction

  function automatic logic [119:0] ordinary_word();
    int x [5][2] = '{'{1500, 0}, '{401, 1445}, '{-1285, 773}, '{-1089, -1032}, '{1000, 500}};
    return pack(x);
  endfunction

  // Offers one beat, and returns the y that leaves for it. The beat is driven
  // 1 ns after a clk_qtr edge, because callers return on clock edges.
  task automatic beat(input int tone, input logic [119:0] word, output int y_i, output int y_q);
    int guard;
    @(posedge dut.clk_qtr);
    #1;
    in_valid = 1'b1;
    in_tone = 9'(tone);
    in_data = word;
    guard = 0;
    forever begin
      @(posedge dut.clk_qtr);
      if (in_ready) break;
      if (++guard > 400) begin
        fail($sformatf("beat of tone %0d never accepted", tone));
        break;
      end
    end
    #1;
    in_valid = 1'b0;
    guard = 0;
    forever begin
      @(posedge dut.clk_qtr);
      if (out_valid) break;
      if (++guard > 20) begin
        fail($sformatf("no output for the beat of tone %0d", tone));
        break;
      end
    end
    if (out_tone !== 9'(tone)) fail($sformatf("output of tone %0d carries tone %0d", tone, out_tone));
    y_i = int'($signed(out_data[15:0]));
    y_q = int'($signed(out_data[31:16]));
  endtask

  // ONE TRIAL
  // The receive-only tone leaves its q_bias in the solver, rst_n alone is
  // pulsed, and the next tone's weights must be written.
  task automatic trial(input int silent_tone, input int release_offset);
    int y_i;
    int y_q;
    logic [31:0] data;
    string label;

    label = $sformatf("tones %0d and %0d", silent_tone, silent_tone + 1);

    // Beat A
    beat(silent_tone, silent_word(), y_i, y_q);
    if (y_i != KEPT_I || y_q != 0) fail($sformatf("%s: A gave y (%0d, %0d), expected (%0d, 0)", label, y_i, y_q, KEPT_I));
    repeat (SETTLE) @(posedge clk_core);

    // Core reset
    #3;
    rst_n = 1'b0;
    repeat (20) @(posedge clk_core);
    repeat (release_offset) @(posedge clk_core);
    #1;
    rst_n = 1'b1;
    wait (in_ready);
    for (int t = 0; t < 512; t++) written[t] = 0;
    axi_read(8'h10, data);
    if (data !== 32'd1) fail($sformatf("%s: AVG_COUP read %0h after rst_n, expected 1", label, data));
    axi_read(8'h08, data);
    if (data !== 32'd512) fail($sformatf("%s: TONE_COUNT read %0d after rst_n, expected 512", label, data));

    // Beats B and C
    beat(silent_tone + 1, ordinary_word(), y_i, y_q);
    if (y_i != KEPT_I || y_q != 0) fail($sformatf("%s: B gave y (%0d, %0d), expected (%0d, 0)", label, y_i, y_q, KEPT_I));
    repeat (SETTLE) @(posedge clk_core);
    if (written[silent_tone + 1] != 1) fail($sformatf("%s: weights of tone %0d written %0d times after B", label, silent_tone + 1, written[silent_tone + 1]));
    beat(silent_tone + 1, ordinary_word(), y_i, y_q);
    $display("%s: C gave y (%0d, %0d)", label, y_i, y_q);
    if (y_i != EXPECT_C_I || y_q != EXPECT_C_Q) fail($sformatf("%s: C gave y (%0d, %0d), expected (%0d, %0d)", label, y_i, y_q, EXPECT_C_I, EXPECT_C_Q));
    repeat (SETTLE) @(posedge clk_core);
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
    fork
      strobes();
    join_none
    repeat (3) @(posedge dut.clk_half);
    #1;
    s_axi_aresetn = 1'b1;
    wait (in_ready);
    axi_write(8'h10, 32'd1);
    axi_write(8'h08, 32'd512);

    // TRIALS
    // The second releases rst_n one core cycle later against the strobe grid.
    trial(20, 0);
    trial(60, 1);

    if (errors != 0) $fatal(1, "TEST FAIL sfs_core_reset_solve: %0d errors", errors);
    $display("TEST PASS sfs_core_reset_solve");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "TEST FAIL sfs_core_reset_solve: watchdog");
  end

endmodule
