`timescale 1ns/1ps
module sfs_port_release_tb;

  // Core edge k is at 4 + 8k. The strobe is sampled at every core edge that is
  // a multiple of STROBE_PERIOD, so once the block has seen one, clk_half rises
  // on the even core edges. E1 is the first clk_half edge that samples
  // s_axi_aresetn high, and E2, E3 and so on follow it.
  localparam real PERIOD = 8.0;
  localparam int STROBE_PERIOD = 32;
  localparam int TIMEOUT = 40;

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
  int trials = 0;
  int lags [7] = '{1, 0, 2, 3, -1, -2, -3};
  int release_halves [7] = '{1, 2, 3, 4, 5, 6, 20};

  sfs dut (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;

  function automatic int edge_index();
    return int'(($realtime - 4.0) / PERIOD);
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("FAIL at %0.1f ns (core edge %0d): %s", $realtime, edge_index(), what);
  endtask

  // STROBE
  always @(posedge clk_core) begin
    #1;
    sync_in = (edge_index() + 1) % STROBE_PERIOD == 0;
  end

  function automatic int next_strobe(input int k);
    return (k + STROBE_PERIOD - 1) / STROBE_PERIOD * STROBE_PERIOD;
  endfunction

  // CLOCK EDGES
  // The clk_half edges are counted on clk_core from the strobe grid, so that
  // the bench needs nothing but the ports.
  task automatic half_edge();
    do @(posedge clk_core); while (edge_index() % 2 != 0);
  endtask

  task automatic wait_edge(input int k);
    do @(posedge clk_core); while (edge_index() < k);
  endtask

  // REGISTERS UNDER TEST
  function automatic logic [7:0] gain_address(input int index);
    return 8'(8'h18 + 4 * index);
  endfunction

  function automatic string register_name(input logic [7:0] address);
    case (address)
      8'h18: return "GAIN_MIN";
      8'h1C: return "GAIN_MAX";
      default: return "GAIN_STEP";
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    return address == 8'h1C ? 32'h400 : 32'h010;
  endfunction

  // Distinct per trial, nonzero and within 12 bits, so no clamp applies
  function automatic logic [31:0] trial_value(input int trial);
    return 32'h123 + 32'h35 * trial;
  endfunction

  function automatic string lag_name(input int w_lag);
    if (w_lag == 0) return "W with AW";
    if (w_lag > 0) return $sformatf("W %0d after AW", w_lag);
    return $sformatf("AW %0d after W", -w_lag);
  endfunction

  // AXI MASTER
  task automatic axi_read(input string label, input logic [7:0] address, output logic [31:0] data);
    int guard;
    half_edge();
    #1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    guard = 0;
    forever begin
      half_edge();
      if (s_axi_arready) break;
      if (++guard > TIMEOUT) begin
        fail($sformatf("%s: read of %s not accepted", label, register_name(address)));
        break;
      end
    end
    #1;
    s_axi_arvalid = 1'b0;
    data = s_axi_rdata;
    if (!s_axi_rvalid) fail($sformatf("%s: no data for the read of %s", label, register_name(address)));
    else if (s_axi_rresp !== 2'b00) fail($sformatf("%s: read of %s answered %b", label, register_name(address), s_axi_rresp));
  endtask

  // Entered 1 ns after E1. w_lag counts clk_half cycles from AW to W, negative
  // when W leads. open_lag counts those from E1 to the edge at which the ready
  // outputs rise.
  task automatic write_from_release(input string label, input int w_lag, input int open_lag,
                                    input logic [7:0] address, input logic [31:0] data);
    int aw_start;
    int w_start;
    int aw_at;
    int w_at;
    int b_rise;
    int aw_expect;
    int w_expect;
    logic [1:0] response;
    string name;

    name = register_name(address);
    aw_start = w_lag < 0 ? -w_lag : 0;
    w_start = w_lag > 0 ? w_lag : 0;
    aw_expect = (open_lag > aw_start ? open_lag : aw_start) + 2;
    w_expect = (open_lag > w_start ? open_lag : w_start) + 2;
    aw_at = -1;
    w_at = -1;
    b_rise = -1;

    // Port state after E1
    if (open_lag == 0 && !(s_axi_awready && s_axi_wready && s_axi_arready)) begin
      fail($sformatf("%s: ready outputs low after E1: aw %b w %b ar %b", label, s_axi_awready, s_axi_wready, s_axi_arready));
    end
    if (open_lag > 0 && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail($sformatf("%s: ready outputs high after E1, before S+8: aw %b w %b ar %b", label, s_axi_awready, s_axi_wready, s_axi_arready));
    end

    // Channels
    // n counts clk_half cycles from E1, so the edge below is E(n + 2).
    for (int n = 0; n < TIMEOUT && b_rise < 0; n++) begin
      if (n == aw_start) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      if (n == w_start) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
      end
      half_edge();
      if (s_axi_awvalid && s_axi_awready) aw_at = n + 2;
      if (s_axi_wvalid && s_axi_wready) w_at = n + 2;
      if (s_axi_bvalid) begin
        b_rise = n + 1;
        response = s_axi_bresp;
      end
      #1;
      if (aw_at == n + 2) s_axi_awvalid = 1'b0;
      if (w_at == n + 2) s_axi_wvalid = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    // Acceptances
    if (aw_at < 0) fail($sformatf("%s: AW to %s not accepted within %0d clk_half cycles of E1", label, name, TIMEOUT));
    else if (aw_at != aw_expect) fail($sformatf("%s: AW accepted at E%0d, expected E%0d", label, aw_at, aw_expect));
    if (w_at < 0) fail($sformatf("%s: W to %s not accepted within %0d clk_half cycles of E1", label, name, TIMEOUT));
    else if (w_at != w_expect) fail($sformatf("%s: W accepted at E%0d, expected E%0d", label, w_at, w_expect));

    // Response
    if (b_rise < 0) begin
      fail($sformatf("%s: no response to the write to %s within %0d clk_half cycles of E1 (AW accepted at E%0d, W at E%0d)",
                     label, name, TIMEOUT, aw_at, w_at));
      return;
    end
    if (aw_at > 0 && w_at > 0 && b_rise != (aw_at > w_at ? aw_at : w_at) + 1) begin
      fail($sformatf("%s: BVALID rose at E%0d, expected E%0d", label, b_rise, (aw_at > w_at ? aw_at : w_at) + 1));
    end
    if (response !== 2'b00) fail($sformatf("%s: write to %s answered %b", label, name, response));
    half_edge();
    if (s_axi_bvalid) fail($sformatf("%s: BVALID still high after the response was taken", label));
  endtask

  // The written register reads its value, and the other two their reset values.
  task automatic read_back(input string label, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] expected;
    logic [31:0] value;
    for (int i = 0; i < 3; i++) begin
      expected = gain_address(i) == address ? data : reset_value(gain_address(i));
      axi_read(label, gain_address(i), value);
      if (value !== expected) begin
        fail($sformatf("%s: %s read %h, expected %h", label, register_name(gain_address(i)), value, expected));
      end
    end
  endtask

  // PORT RESET ALONE
  // s_axi_aresetn falls 1 ns after the clk_half edge before A and rises 1 ns
  // after edge A + low_edges - 1.
  task automatic port_trial(input int low_edges, input int w_lag);
    logic [7:0] address;
    logic [31:0] data;
    string label;

    address = gain_address(trials % 3);
    data = trial_value(trials);
    label = $sformatf("port reset alone, %0d edges low, %s", low_edges, lag_name(w_lag));
    trials++;

    half_edge();
    #1;
    s_axi_aresetn = 1'b0;
    repeat (low_edges) half_edge();
    #1;
    s_axi_aresetn = 1'b1;

    half_edge();
    #1;
    write_from_release(label, w_lag, 0, address, data);
    read_back(label, address, data);
    repeat (4) half_edge();
  endtask

  // BOTH RESETS
  // R is strobe_gap core edges before S. A gap of 2 is avoided, because a
  // strobe at R+2 may be lost after both resets. s_axi_aresetn rises 1 ns
  // after clk_half edge S + 2 release_half.
  task automatic both_trial(input int release_half, input int strobe_gap, input int w_lag);
    logic [7:0] address;
    logic [31:0] data;
    string label;
    int strobe;
    int first;
    int open_lag;

    address = gain_address(trials % 3);
    data = trial_value(trials);
    label = $sformatf("both resets, release at S+%0d, R = S-%0d, %s", 2 * release_half, strobe_gap, lag_name(w_lag));
    trials++;

    half_edge();
    #1;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    strobe = next_strobe(edge_index() + 8 + strobe_gap);
    wait_edge(strobe - strobe_gap - 1);
    #1;
    rst_n = 1'b1;
    wait_edge(strobe + 2 * release_half);
    #1;
    s_axi_aresetn = 1'b1;

    half_edge();
    first = edge_index();
    open_lag = strobe + 8 > first ? (strobe + 8 - first) / 2 : 0;
    #1;
    write_from_release(label, w_lag, open_lag, address, data);
    read_back(label, address, data);
    repeat (4) half_edge();
  endtask

  initial begin
    // POWER-UP
    #1;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (8) @(posedge clk_core);
    #1;
    rst_n = 1'b1;
    wait_edge(next_strobe(edge_index() + 3) + 20);
    #1;
    s_axi_aresetn = 1'b1;
    wait (in_ready);

    // PORT RESET ALONE
    foreach (lags[i]) port_trial(4, lags[i]);
    foreach (lags[i]) port_trial(2, lags[i]);

    // BOTH RESETS
    foreach (release_halves[j]) begin
      foreach (lags[i]) both_trial(release_halves[j], 3 + (i + j) % 5, lags[i]);
    end

    if (errors != 0) $fatal(1, "TEST FAIL sfs_port_release: %0d errors in %0d trials", errors, trials);
    $display("TEST PASS sfs_port_release: %0d trials", trials);
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "TEST FAIL sfs_port_release: watchdog");
  end

endmodule
