`timescale 1ns/1ps
module sfs_port_reset_tb;

  // Core edge k is at 4 + 8k. A is the first clk_half edge that samples
  // s_axi_aresetn low.
  localparam real PERIOD = 8.0;
  localparam int TRIALS = 10;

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
  int old_symbols = 0;
  int reset_symbols = 0;
  logic [31:0] config_now [1:8];
  logic [31:0] config_reset [1:8];

  sfs dut (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;

  function automatic int edge_index();
    return int'(($realtime - 4.0) / PERIOD);
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("FAIL at %0.1f ns (core edge %0d): %s", $realtime, edge_index(), what);
  endtask

  // CONFIGURATION VIEWS
  function automatic string register_name(input int index);
    case (index)
      1: return "CTRL";
      2: return "TONE_COUNT";
      3: return "AVG_COV";
      4: return "AVG_COUP";
      5: return "LOADING";
      6: return "GAIN_MIN";
      7: return "GAIN_MAX";
      default: return "GAIN_STEP";
    endcase
  endfunction

  function automatic logic [31:0] port_config(input int index);
    case (index)
      1: return 32'(dut.cfg_ctrl);
      2: return 32'(dut.cfg_tone_count);
      3: return 32'(dut.cfg_avg_cov);
      4: return 32'(dut.cfg_avg_coup);
      5: return 32'(dut.cfg_loading);
      6: return 32'(dut.cfg_gain_min);
      7: return 32'(dut.cfg_gain_max);
      default: return 32'(dut.cfg_gain_step);
    endcase
  endfunction

  function automatic logic [31:0] symbol_config(input int index);
    case (index)
      1: return 32'(dut.sym_ctrl);
      2: return 32'(dut.sym_tone_count);
      3: return 32'(dut.sym_avg_cov);
      4: return 32'(dut.sym_avg_coup);
      5: return 32'(dut.sym_loading);
      6: return 32'(dut.sym_gain_min);
      7: return 32'(dut.sym_gain_max);
      default: return 32'(dut.sym_gain_step);
    endcase
  endfunction

  task automatic check_port_config(input bit reset_due, input string when);
    logic [31:0] expected;
    for (int i = 1; i <= 8; i++) begin
      expected = reset_due ? config_reset[i] : config_now[i];
      if (port_config(i) !== expected) begin
        fail($sformatf("%s=%0h %s, expected %0h", register_name(i), port_config(i), when, expected));
      end
    end
  endtask

  task automatic check_ports_quiet(input string when);
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
      fail($sformatf("AXI ready or valid high %s: aw %b w %b ar %b b %b r %b", when, s_axi_awready,
                     s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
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
      if (++guard > 20) begin
        fail($sformatf("read of %h not accepted", addr));
        break;
      end
    end
    #1;
    s_axi_arvalid = 1'b0;
    guard = 0;
    forever begin
      @(posedge dut.clk_half);
      if (s_axi_rvalid) break;
      if (++guard > 20) begin
        fail($sformatf("no data for the read of %h", addr));
        break;
      end
    end
    data = s_axi_rdata;
  endtask

  // A configuration unlike the reset one in every register
  task automatic write_config(input int variant);
    config_now[1] = 32'(1 + variant % 3);
    config_now[2] = 32'(20 + 7 * variant);
    config_now[3] = 32'(8 - variant % 4);
    config_now[4] = 32'(1 + variant % 9);
    config_now[5] = 32'(12 - variant % 5);
    config_now[6] = 32'(12'h020 + variant);
    config_now[7] = 32'(12'h600 + 3 * variant);
    config_now[8] = 32'(12'h080 - variant);
    for (int i = 1; i <= 8; i++) axi_write(8'(4 * i), config_now[i]);
    #1;
    check_port_config(1'b0, "after the configuration writes");
  endtask

  // ONE TRIAL
  // The reset falls 1 ns after clk_half edge A-1 (early) or after the core
  // edge between A-1 and A (late). The beat is offered from the clk_qtr edge
  // before its planned edge, with the ingress idle, so it is accepted there.
  task automatic trial(input int j, input bit late, input int variant);
    realtime start;
    realtime accept_at;
    realtime first_low_at;
    realtime fall_at;
    bit reset_due;
    string kind;
    logic [31:0] expected;
    logic [31:0] data;
    logic [7:0] first_addr;
    logic [31:0] first_data;
    string label;

    kind = late ? "late" : "early";
    label = $sformatf("trial %0d (beat at A+%0d, %s fall)", variant, j, kind);
    write_config(variant);

    // A read or a write response is left waiting in some trials.
    if (variant % 2 == 1) begin
      s_axi_rready = 1'b0;
      axi_read(8'h00, data);
    end
    if (variant % 3 == 0) begin
      s_axi_bready = 1'b0;
      axi_write(8'h04, config_now[1]);
    end

    do @(posedge dut.clk_qtr); while (!in_ready);
    start = $realtime;
    accept_at = start + 4 * 4 * PERIOD;
    first_low_at = accept_at - 2 * PERIOD * j;
    fall_at = first_low_at - (late ? PERIOD : 2 * PERIOD) + 1.0;

    fork
      // Beat
      begin
        #(accept_at - 4 * PERIOD + 1.0 - $realtime);
        if (!in_ready) fail($sformatf("%s: in_ready low before the beat", label));
        in_valid = 1'b1;
        in_tone = 9'd0;
        in_data = {5{24'(variant * 97 + 5)}};
        @(posedge dut.clk_qtr);
        if ($realtime != accept_at) fail($sformatf("%s: clk_qtr edge at %0.1f ns, planned %0.1f ns", label, $realtime, accept_at));
        if (!in_ready) fail($sformatf("%s: beat not accepted at its planned edge", label));
        #1;
        in_valid = 1'b0;
        reset_due = j > 2;
        kind = reset_due ? "reset" : "old";
        if (dut.u_ingress.beat_first !== 1'b1) fail($sformatf("%s: beat did not start a symbol", label));
        for (int i = 1; i <= 8; i++) begin
          expected = reset_due ? config_reset[i] : config_now[i];
          if (symbol_config(i) !== expected) begin
            fail($sformatf("%s: symbol took %s=%0h, expected the %s value %0h", label, register_name(i),
                           symbol_config(i), kind, expected));
          end
        end
        if (reset_due) reset_symbols++;
        else old_symbols++;
      end

      // Port reset
      begin
        #(fall_at - $realtime);
        s_axi_aresetn = 1'b0;
        #0.1;
        check_ports_quiet($sformatf("just after s_axi_aresetn fell, %s", label));
        check_port_config(1'b0, $sformatf("just after s_axi_aresetn fell, %s", label));
        for (int offset = 0; offset <= 5; offset++) begin
          @(posedge dut.clk_half);
          if (offset == 0 && $realtime != first_low_at) fail($sformatf("%s: edge A at %0.1f ns, planned %0.1f ns", label, $realtime, first_low_at));
          #1;
          check_ports_quiet($sformatf("after clk_half edge A+%0d, %s", offset, label));
          check_port_config(offset >= 2, $sformatf("after clk_half edge A+%0d, %s", offset, label));
        end
        s_axi_rready = 1'b1;
        s_axi_bready = 1'b1;
        s_axi_aresetn = 1'b1;
      end
    join

    // The ready outputs rise at the first edge that samples the release, and a
    // write offered from that edge is accepted at the next and stored.
    @(posedge dut.clk_half);
    #0.1;
    if (!(s_axi_awready && s_axi_wready && s_axi_arready)) fail($sformatf("%s: port not open at the first edge after the release", label));
    first_addr = 8'(4 * (1 + variant % 8));
    first_data = 32'(variant % 8 == 0 ? 2 : 3);
    #0.9;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = first_addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = first_data;
    @(posedge dut.clk_half);
    if (!(s_axi_awready && s_axi_wready)) fail($sformatf("%s: first write not accepted at once", label));
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    @(posedge dut.clk_half);
    #0.1;
    if (!s_axi_bvalid || s_axi_bresp !== 2'b00) fail($sformatf("%s: first write not answered OKAY", label));
    for (int i = 1; i <= 8; i++) config_now[i] = config_reset[i];
    config_now[1 + variant % 8] = first_data;
    repeat (4) @(posedge dut.clk_half);
    #1;
    check_port_config(1'b0, $sformatf("four edges after the first write, %s", label));
    axi_read(first_addr, data);
    if (data !== first_data) fail($sformatf("%s: %s read %0h after the first write, expected %0h", label,
                                            register_name(1 + variant % 8), data, first_data));
  endtask

  initial begin
    config_reset = '{32'd0, 32'd300, 32'd4, 32'd13, 32'd6, 32'h010, 32'h400, 32'h010};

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
    wait (in_ready);

    // TRIALS
    for (int variant = 0; variant < TRIALS; variant++) begin
      trial(variant / 2, variant % 2, variant);
    end
    if (old_symbols != 6 || reset_symbols != 4) begin
      fail($sformatf("%0d symbols checked against the old and %0d against the reset values", old_symbols, reset_symbols));
    end

    if (errors != 0) $fatal(1, "TEST FAIL sfs_port_reset: %0d errors", errors);
    $display("TEST PASS sfs_port_reset");
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "TEST FAIL sfs_port_reset: watchdog");
  end

endmodule
