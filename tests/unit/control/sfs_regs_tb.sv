`timescale 1ns/1ps
module sfs_regs_tb;

  // clk_half edges at 8 + 16k; the master drives 9 ns after an edge, as the
  // input budget allows, and every check samples just before the next edge.
  localparam real PERIOD = 16.0;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = 32'h5346_5303;
  localparam int AVG_COUP_MAX = 13;

  logic        clk_half = 1'b0;
  logic        rst_half_n = 1'b1;
  logic        s_axi_aresetn = 1'b1;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [7:0]  s_axi_awaddr = 8'd0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0]  s_axi_wstrb = 4'd0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [7:0]  s_axi_araddr = 8'd0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire  [1:0]  cfg_ctrl;
  wire  [9:0]  cfg_tone_count;
  wire  [3:0]  cfg_avg_cov;
  wire  [3:0]  cfg_avg_coup;
  wire  [3:0]  cfg_loading;
  wire  [11:0] cfg_gain_min;
  wire  [11:0] cfg_gain_max;
  wire  [11:0] cfg_gain_step;
  logic [11:0] st_gain = 12'hABC;
  logic [15:0] st_residual = 16'h1234;
  logic [31:0] st_solve_count = 32'hDEAD_BEEF;
  logic [31:0] st_symbol_count = 32'h00C0_FFEE;

  int errors = 0;
  int edge_count = 0;
  int aw_edge;
  int w_edge;
  int ar_edge;
  logic [31:0] model [0:12];

  logic scan_en = 1'b0;

  sfs_regs dut (.*);

  always #(PERIOD / 2) clk_half = ~clk_half;
  always @(posedge clk_half) edge_count++;

  // Index of the latest clk_half edge at or before now
  function automatic int edge_now();
    return int'($floor(($realtime - 8.0 + 0.01) / PERIOD));
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("FAIL at %0t (edge %0d): %s", $time, edge_count, what);
  endtask

  // REFERENCE MODEL
  function automatic logic [31:0] reset_value(input int index);
    case (index)
      0: return ID_VALUE;
      2: return 32'd300;
      3: return 32'd4;
      4: return 32'd13;
      5: return 32'd6;
      6: return 32'h010;
      7: return 32'h400;
      8: return 32'h010;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] clamp(input logic [31:0] value, input logic [31:0] low, input logic [31:0] high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic bit writable(input int index);
    return index >= 1 && index <= 8;
  endfunction

  function automatic bit mapped(input int index);
    return index <= 12;
  endfunction

  task automatic model_reset_config();
    for (int i = 1; i <= 8; i++) model[i] = reset_value(i);
  endtask

  task automatic model_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb);
    int index;
    logic [31:0] mask;
    logic [31:0] merged;
    index = addr[7:2];
    if (!writable(index)) return;
    mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    merged = (data & mask) | (model[index] & ~mask);
    case (index)
      1: model[index] = merged & 32'h3;
      2: model[index] = clamp(merged, 1, 512);
      3: model[index] = clamp(merged, 1, 8);
      4: model[index] = clamp(merged, 1, AVG_COUP_MAX);
      5: model[index] = clamp(merged, 2, 12);
      6: model[index] = clamp(merged, 1, 32'hFFF);
      default: model[index] = clamp(merged, 0, 32'hFFF);
    endcase
  endtask

  function automatic logic [31:0] model_read(input int index);
    case (index)
      9: return {20'd0, st_gain};
      10: return {16'd0, st_residual};
      11: return st_solve_count;
      12: return st_symbol_count;
      default: return mapped(index) ? model[index] : 32'd0;
    endcase
  endfunction

  task automatic check_config(input string when);
    if (cfg_ctrl !== model[1][1:0]) fail($sformatf("cfg_ctrl=%h %s", cfg_ctrl, when));
    if (cfg_tone_count !== model[2][9:0]) fail($sformatf("cfg_tone_count=%0d %s", cfg_tone_count, when));
    if (cfg_avg_cov !== model[3][3:0]) fail($sformatf("cfg_avg_cov=%0d %s", cfg_avg_cov, when));
    if (cfg_avg_coup !== model[4][3:0]) fail($sformatf("cfg_avg_coup=%0d %s", cfg_avg_coup, when));
    if (cfg_loading !== model[5][3:0]) fail($sformatf("cfg_loading=%0d %s", cfg_loading, when));
    if (cfg_gain_min !== model[6][11:0]) fail($sformatf("cfg_gain_min=%h %s", cfg_gain_min, when));
    if (cfg_gain_max !== model[7][11:0]) fail($sformatf("cfg_gain_max=%h %s", cfg_gain_max, when));
    if (cfg_gain_step !== model[8][11:0]) fail($sformatf("cfg_gain_step=%h %s", cfg_gain_step, when));
  endtask

  // PROTOCOL MONITOR
  // Outputs may change only at a clk_half edge (no input reaches an output
  // within a cycle), must be known out of reset, and a response once shown
  // is held until it is taken.
  logic [40:0] outputs_early;
  logic        hold_b;
  logic        hold_r;
  logic [1:0]  held_bresp;
  logic [33:0] held_r;

  always @(posedge clk_half) begin
    hold_b = s_axi_bvalid && !s_axi_bready && s_axi_aresetn;
    hold_r = s_axi_rvalid && !s_axi_rready && s_axi_aresetn;
    held_bresp = s_axi_bresp;
    held_r = {s_axi_rresp, s_axi_rdata};
    #0.5;
    outputs_early = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rdata, s_axi_rresp};
    if (s_axi_aresetn && $isunknown(outputs_early)) fail("unknown AXI output");
    if (hold_b && s_axi_aresetn && (!s_axi_bvalid || s_axi_bresp != held_bresp)) fail("write response dropped or changed");
    if (hold_r && s_axi_aresetn && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != held_r)) fail("read response dropped or changed");
    #(PERIOD - 1.0);
    if (s_axi_aresetn && outputs_early != {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rdata, s_axi_rresp}) begin
      fail("AXI output changed between clk_half edges");
    end
  end

  // MASTER
  task automatic to_drive_point();
    @(posedge clk_half);
    #9;
  endtask

  // Offers AW and W (W first when w_lead > 0, AW first when < 0) and takes the response.
  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input int w_lead = 0, input int b_wait = 0);
    bit aw_done;
    bit w_done;
    int guard;
    aw_done = 1'b0;
    w_done = 1'b0;
    guard = 0;
    if (w_lead >= 0) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = strb;
    end
    if (w_lead <= 0) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = addr;
    end
    while (!(aw_done && w_done)) begin
      @(posedge clk_half);
      if (s_axi_awvalid && s_axi_awready) begin
        aw_done = 1'b1;
        aw_edge = edge_now();
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_done = 1'b1;
        w_edge = edge_now();
      end
      #9;
      guard++;
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
      if (!aw_done && guard >= -w_lead) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = addr;
      end
      if (!w_done && guard >= w_lead) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strb;
      end
      if (guard > 50) begin
        fail("write address or data never accepted");
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    repeat (b_wait) to_drive_point();
    s_axi_bready = 1'b1;
    guard = 0;
    forever begin
      @(posedge clk_half);
      if (s_axi_bvalid) break;
      guard++;
      if (guard > 50) begin
        fail("write response never came");
        break;
      end
    end
    resp = s_axi_bresp;
    #9;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input int r_wait = 0);
    int guard;
    guard = 0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    forever begin
      @(posedge clk_half);
      if (s_axi_arready) break;
      guard++;
      if (guard > 50) begin
        fail("read address never accepted");
        break;
      end
    end
    ar_edge = edge_now();
    #9;
    s_axi_arvalid = 1'b0;
    repeat (r_wait) to_drive_point();
    s_axi_rready = 1'b1;
    guard = 0;
    forever begin
      @(posedge clk_half);
      if (s_axi_rvalid) break;
      guard++;
      if (guard > 50) begin
        fail("read data never came");
        break;
      end
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    #9;
    s_axi_rready = 1'b0;
  endtask

  task automatic write_check(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                             input int w_lead = 0, input int b_wait = 0);
    logic [1:0] resp;
    logic [1:0] expect_resp;
    expect_resp = writable(addr[7:2]) ? OKAY : SLVERR;
    axi_write(addr, data, strb, resp, w_lead, b_wait);
    model_write(addr, data, strb);
    if (resp !== expect_resp) fail($sformatf("write %h: bresp %b, expected %b", addr, resp, expect_resp));
  endtask

  task automatic read_check(input logic [7:0] addr);
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] expect_resp;
    axi_read(addr, data, resp);
    expect_resp = mapped(addr[7:2]) ? OKAY : SLVERR;
    if (resp !== expect_resp) fail($sformatf("read %h: rresp %b, expected %b", addr, resp, expect_resp));
    if (data !== model_read(addr[7:2])) fail($sformatf("read %h: %h, expected %h", addr, data, model_read(addr[7:2])));
  endtask

  task automatic read_all(input string when);
    for (int i = 0; i < 14; i++) read_check(8'(i * 4));
    check_config(when);
  endtask

  // Waits for the port to open and checks it opens at the expected edge.
  task automatic expect_open(input int open_edge, input string when);
    int guard;
    guard = 0;
    while (!(s_axi_awready && s_axi_wready && s_axi_arready)) begin
      @(posedge clk_half);
      #1;
      guard++;
      if (guard > 20) begin
        fail($sformatf("port never opened %s", when));
        return;
      end
    end
    if (edge_now() != open_edge) fail($sformatf("port opened at edge %0d, expected %0d, %s", edge_now(), open_edge, when));
  endtask

  // First transfer offered in the first cycle with ready high must be taken at that cycle's end.
  task automatic first_access(input string when, input logic [7:0] addr = 8'h10, input logic [31:0] data = 32'd7);
    bit b_seen;
    bit r_seen;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 8'h00;
    @(posedge clk_half);
    if (!(s_axi_awready && s_axi_wready && s_axi_arready)) fail($sformatf("first transfer not taken at once %s", when));
    #9;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    b_seen = 1'b0;
    r_seen = 1'b0;
    repeat (4) begin
      @(posedge clk_half);
      if (s_axi_bvalid) begin
        b_seen = 1'b1;
        if (s_axi_bresp !== OKAY) fail($sformatf("first write refused %s", when));
      end
      if (s_axi_rvalid) begin
        r_seen = 1'b1;
        if (s_axi_rdata !== ID_VALUE || s_axi_rresp !== OKAY) fail($sformatf("first read gave %h %s", s_axi_rdata, when));
      end
      #9;
      if (b_seen) s_axi_bready = 1'b0;
      if (r_seen) s_axi_rready = 1'b0;
    end
    if (!(b_seen && r_seen)) fail($sformatf("first transfer got no response %s", when));
    model_write(addr, data, 4'hF);
  endtask

  task automatic test_power_up();
      logic [31:0] data;
      logic [1:0] resp;
      logic [7:0] addr;
      logic [1:0] wresp;
      int mark;
    // POWER-UP
    #1;
    rst_half_n = 1'b0;
    s_axi_aresetn = 1'b0;
    model = '{default: 32'd0};
    model[0] = reset_value(0);
    model_reset_config();
    repeat (4) @(posedge clk_half);
    #1;
    check_config("in reset");
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) fail("port active in reset");
    s_axi_aresetn = 1'b1;
    repeat (6) @(posedge clk_half);
    #1;
    if (s_axi_awready || s_axi_wready || s_axi_arready) fail("port open while rst_half_n is low");

  endtask

  task automatic test_open_after_rst_n();
      logic [31:0] data;
      logic [1:0] resp;
      logic [7:0] addr;
      logic [1:0] wresp;
      int mark;
    // FIRST ACCESS AFTER RST_N: port opens at the second edge after rst_half_n
    rst_half_n = 1'b1;
    mark = edge_now();
    expect_open(mark + 2, "after rst_half_n release");
    #8;
    first_access("after rst_half_n release");
    read_check(8'h10);

  endtask

  task automatic test_reset_values();
      logic [31:0] data;
      logic [1:0] resp;
      logic [7:0] addr;
      logic [1:0] wresp;
      int mark;
    // RESET VALUES AND STATUS
    read_all("after reset");
    st_gain = 12'h123;
    st_residual = 16'hFEDC;
    st_solve_count = 32'h1234_5678;
    st_symbol_count = 32'h8765_4321;
    read_all("with new status");

  endtask

  task automatic test_every_register();
      logic [31:0] data;
      logic [1:0] resp;
      logic [7:0] addr;
      logic [1:0] wresp;
      int mark;
    // READ AND WRITE EVERY REGISTER
    write_check(8'h04, 32'h3);
    write_check(8'h08, 32'd100);
    write_check(8'h0C, 32'd7);
    write_check(8'h10, 32'd2);
    write_check(8'h14, 32'd9);
    write_check(8'h18, 32'h020);
    write_check(8'h1C, 32'h800);
    write_check(8'h20, 32'h008);
    read_all("after writes");

  endtask

  task automatic test_clamping();
      logic [31:0] data;
      logic [1:0] resp;
      logic [7:0] addr;
      logic [1:0] wresp;
      int mark;
    // CLAMPING
    write_check(8'h08, 32'd0);
    read_check(8'h08);
    write_check(8'h08, 32'd512);
    read_check(8'h08);
    write_check(8'h08, 32'd513);
    read_check(8'h08);
    write_check(8'h08, 32'hFFFF_FFFF);
    read_check(8'h08);
    write_check(8'h08, 32'd1);
    read_check(8'h08);
    write_check(8'h0C, 32'd0);
    read_check(8'h0C);
    write_check(8'h0C, 32'd9);
    read_check(8'h0C);
    write_check(8'h10, 32'd0);
    read_check(8'h10);
    write_check(8'h10, 32'h10);
    read_check(8'h10);
    write_check(8'h14, 32'd1);
    read_check(8'h14);
    write_check(8'h14, 32'd13);
    read_check(8'h14);
    write_check(8'h14, 32'd12);
    read_check(8'h14);
    write_check(8'h18, 32'd0);
    read_check(8'h18);
    write_check(8'h18, 32'h1000);
    read_check(8'h18);
    write_check(8'h1C, 32'h1_0000);
    read_check(8'h1C);
    write_check(8'h1C, 32'h005);
    read_check(8'h1C);
    write_check(8'h20, 32'hFFFF_FFFF);
    read_check(8'h20);
    write_check(8'h04, 32'hFFFF_FFFC);
    read_check(8'h04);
    check_config("after clamping");

  endtask

  task automatic test_stored_values();
      logic [31:0] data;
      logic [1:0] resp;
      logic [7:0] stored_addr [6];
      logic [31:0] stored_write [6];
      logic [31:0] stored_value [6];
    // AVG_COUP AND ID against values given outright, not through the model
    stored_addr = '{8'h10, 8'h10, 8'h10, 8'h10, 8'h10, 8'h00};
    stored_write = '{32'd0, 32'd9, 32'(AVG_COUP_MAX), 32'(AVG_COUP_MAX + 1), 32'd15, 32'd0};
    stored_value = '{32'd1, 32'd9, 32'(AVG_COUP_MAX), 32'(AVG_COUP_MAX), 32'(AVG_COUP_MAX), ID_VALUE};
    for (int i = 0; i < 6; i++) begin
      write_check(stored_addr[i], stored_write[i]);
      axi_read(stored_addr[i], data, resp);
      if (data !== stored_value[i]) fail($sformatf("write of %0d to %h stored %0d, expected %0d", stored_write[i],
                                                  stored_addr[i], data, stored_value[i]));
    end

  endtask

  task automatic test_byte_strobes();
      logic [31:0] data;
      logic [1:0] resp;
      logic [7:0] addr;
      logic [1:0] wresp;
      int mark;
    // WSTRB
    write_check(8'h08, 32'd300);
    write_check(8'h08, 32'h0000_00FF, 4'b0001);
    read_check(8'h08);
    write_check(8'h08, 32'h0000_0200, 4'b0010);
    read_check(8'h08);
    write_check(8'h08, 32'h0000_0000, 4'b0010);
    read_check(8'h08);
    write_check(8'h08, 32'h0000_0000, 4'b0001);
    read_check(8'h08);
    write_check(8'h08, 32'h0100_0000, 4'b1000);
    read_check(8'h08);
    write_check(8'h18, 32'h0000_0500, 4'b0000);
    read_check(8'h18);
    check_config("after strobed writes");

  endtask

  task automatic test_refused_writes();
      logic [31:0] data;
      logic [1:0] resp;
      logic [7:0] addr;
      logic [1:0] wresp;
      int mark;
    // SLVERR: read-only and unmapped
    write_check(8'h00, 32'h0);
    write_check(8'h24, 32'h0);
    write_check(8'h28, 32'h0);
    write_check(8'h2C, 32'h0);
    write_check(8'h30, 32'h0);
    write_check(8'h34, 32'h0);
    write_check(8'hFC, 32'hFFFF_FFFF);
    read_check(8'h34);
    read_check(8'h80);
    read_check(8'hFC);
    read_check(8'h09);
    read_all("after refused writes");

  endtask

  task automatic test_random_traffic();
      logic [31:0] data;
      logic [1:0] resp;
      logic [7:0] addr;
      logic [1:0] wresp;
      int mark;
    // RANDOM TRAFFIC AGAINST THE MODEL
    for (int i = 0; i < 300; i++) begin
      addr = 8'($urandom_range(0, 15) * 4 + ($urandom_range(0, 9) == 0 ? $urandom_range(1, 3) : 0));
      if ($urandom_range(0, 1)) begin
        write_check(addr, $urandom_range(0, 3) == 0 ? $urandom() : $urandom_range(0, 600), 4'($urandom_range(0, 15)),
                    $urandom_range(0, 4) - 2, $urandom_range(0, 2));
      end else begin
        read_check(addr);
      end
    end
    read_all("after random traffic");

  endtask

  task automatic test_same_edge();
      logic [31:0] data;
      logic [1:0] resp;
      logic [7:0] addr;
      logic [1:0] wresp;
      int mark;
    // READ AND WRITE OF ONE REGISTER AT ONE EDGE: the read gets the old value
    write_check(8'h08, 32'd77);
    fork
      axi_write(8'h08, 32'd88, 4'hF, resp);
      axi_read(8'h08, data, resp);
    join
    if (!(aw_edge == ar_edge && w_edge == ar_edge)) fail("write and read not accepted at one edge");
    if (data !== 32'd77) fail($sformatf("read at the write's edge gave %0d, expected the old 77", data));
    model_write(8'h08, 32'd88, 4'hF);
    read_check(8'h08);

    // A read accepted at the edge that carries out a held write also gets the old value.
    fork
      axi_write(8'h08, 32'd99, 4'hF, resp);
      begin
        to_drive_point();
        axi_read(8'h08, data, resp);
      end
    join
    if (ar_edge != aw_edge + 1) fail("read not accepted one edge after the write");
    if (data !== 32'd88) fail($sformatf("read at the write's execution edge gave %0d, expected the old 88", data));
    model_write(8'h08, 32'd99, 4'hF);
    read_check(8'h08);

  endtask

  task automatic test_skewed_writes();
      logic [31:0] data;
      logic [1:0] resp;
      logic [7:0] addr;
      logic [1:0] wresp;
      int mark;
    // W AHEAD OF AW, AW AHEAD OF W, RESPONSE BACKPRESSURE
    write_check(8'h1C, 32'h321, 4'hF, 3, 0);
    write_check(8'h20, 32'h045, 4'hF, -3, 4);
    read_all("after skewed writes");

  endtask

  task automatic test_rst_n_alone();
      logic [31:0] data;
      logic [1:0] resp;
      logic [7:0] addr;
      logic [1:0] wresp;
      int mark;
    // RST_N ALONE WITH A READ AND A WRITE IN FLIGHT: the configuration is kept
    addr = 8'(model[5]);
    fork
      begin
        axi_read(8'h14, data, resp, 8);
        if (data !== 32'(addr) || resp !== OKAY) fail($sformatf("read in flight over rst_n gave %h %b", data, resp));
      end
      begin
        axi_write(8'h04, 32'h1, 4'hF, wresp, 0, 8);
        if (wresp !== OKAY) fail("write in flight over rst_n failed");
      end
      begin
        @(posedge clk_half);
        @(posedge clk_half);
        #5.3;
        if (!s_axi_rvalid) fail("read not yet in flight when rst_n falls");
        if (!s_axi_bvalid) fail("write not yet carried out when rst_n falls");
        model_write(8'h04, 32'h1, 4'hF);
        rst_half_n = 1'b0;
        #0.1;
        check_config("just after rst_n fell");
        mark = edge_now();
        @(posedge clk_half);
        #1;
        if (!s_axi_awready || !s_axi_wready) fail("port closed one edge after rst_n fell, expected two");
        @(posedge clk_half);
        #1;
        if (s_axi_awready || s_axi_wready || s_axi_arready) fail("port still open two edges after rst_n fell");
      end
    join
    check_config("with rst_n low");

    // No transfer is taken while rst_n holds the domain in reset.
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 8'h04;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 8'h00;
    repeat (10) begin
      @(posedge clk_half);
      if (s_axi_awready || s_axi_arready) fail("transfer accepted while rst_n holds the domain in reset");
    end
    #9;
    s_axi_awvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    @(posedge clk_half);
    #1;
    check_config("after ten edges with rst_n low");
    rst_half_n = 1'b1;
    mark = edge_now();
    expect_open(mark + 2, "after rst_n alone");
    #8;
    first_access("after rst_n alone");
    read_all("after rst_n alone");

  endtask

  task automatic test_closing_window();
      logic [31:0] data;
      logic [1:0] resp;
      logic [7:0] addr;
      logic [1:0] wresp;
      int mark;
    // WRITE ACCEPTED WHILE RST_N CLOSES THE PORT
    // AW is taken at the first edge after the fall and W at the second, the
    // last edge with the ready outputs high. The write is carried out with
    // rst_n low and must be stored.
    write_check(8'h20, 32'h031);
    to_drive_point();
    #4.3;
    rst_half_n = 1'b0;
    mark = edge_now() + 1;
    #0.5;
    axi_write(8'h20, 32'h0A5, 4'hF, wresp, -1, 0);
    if (aw_edge != mark) fail($sformatf("closing-window AW taken at edge %0d, expected %0d", aw_edge, mark));
    if (w_edge != mark + 1) fail($sformatf("closing-window W taken at edge %0d, expected %0d", w_edge, mark + 1));
    if (wresp !== OKAY) fail($sformatf("closing-window write answered %b", wresp));
    model_write(8'h20, 32'h0A5, 4'hF);
    #1;
    if (s_axi_awready || s_axi_wready || s_axi_arready) fail("port open with rst_n low after the closing window");
    check_config("after a write in the closing window");
    repeat (4) @(posedge clk_half);
    #1;
    rst_half_n = 1'b1;
    mark = edge_now();
    expect_open(mark + 2, "after the closing-window write");
    #8;
    read_check(8'h20);
    read_all("after the closing-window write");

  endtask

  // Non-reset values in every configuration register
  task automatic write_config(input int variant);
    write_check(8'h04, 32'(1 + variant % 3));
    write_check(8'h08, 32'(100 + variant));
    write_check(8'h0C, 32'(8 - variant % 3));
    write_check(8'h10, 32'(1 + variant % 5));
    write_check(8'h14, 32'(12 - variant % 4));
    write_check(8'h18, 32'(12'h020 + variant));
    write_check(8'h1C, 32'(12'h800 - variant));
    write_check(8'h20, 32'(12'h100 + variant));
    check_config("after the configuration writes");
  endtask

  // S_AXI_ARESETN ALONE
  // The ready and valid outputs drop at once and the configuration keeps its
  // values through clk_half edge A+1, A being the first edge that samples the
  // reset low. It takes its reset values at A+2, and a write at the earliest
  // edge after the release is stored.
  task automatic aresetn_pulse(input real fall_delay, input int low_edges, input logic [7:0] first_addr,
                               input logic [31:0] first_data, input bit read_pending);
    int first_low;
    string when;
    if (read_pending) begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = 8'h08;
      @(posedge clk_half);
      if (!s_axi_arready) fail("read not accepted before s_axi_aresetn");
      #9;
      s_axi_arvalid = 1'b0;
    end
    @(posedge clk_half);
    #(fall_delay);
    if (read_pending && !s_axi_rvalid) fail("read response missing before s_axi_aresetn");
    s_axi_aresetn = 1'b0;
    first_low = edge_now() + 1;
    #0.1;
    check_config("just after s_axi_aresetn fell");
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) fail("port active just after s_axi_aresetn fell");
    if (rst_half_n !== 1'b1) fail("rst_half_n moved");
    for (int offset = 0; offset < low_edges; offset++) begin
      @(posedge clk_half);
      #1;
      when = $sformatf("after clk_half edge A+%0d", offset);
      if (edge_now() - first_low != offset) fail($sformatf("edge count lost %s", when));
      if (offset == 2) model_reset_config();
      check_config(when);
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) fail($sformatf("port active %s", when));
    end
    s_axi_aresetn = 1'b1;
    expect_open(edge_now() + 1, "after s_axi_aresetn");
    if (low_edges == 2) begin
      model_reset_config();
      check_config("after clk_half edge A+2, the first edge after the release");
    end
    #8;
    first_access($sformatf("after s_axi_aresetn, %0d edges low", low_edges), first_addr, first_data);
    repeat (3) @(posedge clk_half);
    #1;
    check_config("three edges after the first write");
    read_all("after s_axi_aresetn");
  endtask

  task automatic test_aresetn_alone();
    logic [7:0] first_addr [8];
    logic [31:0] first_data [8];
    first_addr = '{8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20};
    first_data = '{32'd2, 32'd77, 32'd3, 32'd7, 32'd11, 32'h033, 32'h1A0, 32'h044};

    // Falls early and late in the clk_half cycle, each with the earliest write to one register
    for (int i = 0; i < 8; i++) begin
      write_config(i);
      aresetn_pulse(i % 2 ? 15.0 : 1.0, 2 + i % 3, first_addr[i], first_data[i], i % 3 == 0);
    end

  endtask

  task automatic test_both_resets();
      logic [31:0] data;
      logic [1:0] resp;
      logic [7:0] addr;
      logic [1:0] wresp;
      int mark;
    // BOTH RESETS, THEN S_AXI_ARESETN RELEASED LAST
    #1.1;
    rst_half_n = 1'b0;
    s_axi_aresetn = 1'b0;
    model_reset_config();
    repeat (3) @(posedge clk_half);
    #1;
    rst_half_n = 1'b1;
    repeat (3) @(posedge clk_half);
    #1;
    if (s_axi_awready || s_axi_arready) fail("port open with s_axi_aresetn low");
    s_axi_aresetn = 1'b1;
    mark = edge_now();
    expect_open(mark + 1, "after both resets");
    #8;
    first_access("after both resets");
    read_all("after both resets");

  endtask

  initial begin
    test_power_up();
    test_open_after_rst_n();
    test_reset_values();
    test_every_register();
    test_clamping();
    test_byte_strobes();
    test_refused_writes();
    test_random_traffic();
    test_same_edge();
    test_skewed_writes();
    test_rst_n_alone();
    test_closing_window();
    test_aresetn_alone();
    test_both_resets();
    test_stored_values();

    if (errors != 0) $fatal(1, "TEST FAIL sfs_regs: %0d errors", errors);
    $display("TEST PASS sfs_regs");
    $finish;
  end


  initial begin
    #2000000;
    $fatal(1, "TEST FAIL sfs_regs: watchdog");
  end

endmodule
