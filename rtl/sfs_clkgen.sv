// Clock root, divide-by-2 and divide-by-4 clock gates and per-domain reset synchronizers.
module sfs_clkgen (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  input  logic sync_in,
  output logic clk_core_g,
  output logic clk_half,
  output logic clk_qtr,
  output logic rst_core_n,
  output logic rst_half_n,
  output logic rst_qtr_n,
  output logic rst_all_n,
  output logic status_run
);

  logic       clk_root;
  logic       rst_phase_in_n;
  logic       rst_phase_n;
  logic       sync_q;
  logic [1:0] phase;
  logic [1:0] next_phase;
  logic       en_half;
  logic       en_qtr;
  logic       div_run;

  // CLOCK ROOT
  sfs_clock_mux u_clock_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_root)
  );

  sfs_clock_gate u_gate_core (
    .clk         (clk_root),
    .enable      (1'b1),
    .test_enable (scan_mode),
    .gclk        (clk_core_g)
  );

  sfs_clock_gate u_gate_half (
    .clk         (clk_root),
    .enable      (en_half),
    .test_enable (scan_mode),
    .gclk        (clk_half)
  );

  sfs_clock_gate u_gate_qtr (
    .clk         (clk_root),
    .enable      (en_qtr),
    .test_enable (scan_mode),
    .gclk        (clk_qtr)
  );

  // PHASE COUNTER
  // The counter is reset only while both resets are low, so that rst_n alone
  // leaves clk_half running for a register transfer already accepted.
  assign rst_phase_in_n = rst_n | s_axi_aresetn;

  sfs_reset_sync u_sync_phase (
    .clk       (clk_core_g),
    .rst_in_n  (rst_phase_in_n),
    .shift_in  (1'b1),
    .scan_mode (scan_mode),
    .rst_out_n (rst_phase_n)
  );

  always_ff @(posedge clk_core_g or negedge rst_phase_n) begin
    if (!rst_phase_n) begin
      sync_q <= 1'b0;
      phase <= 2'd0;
    end else begin
      sync_q <= sync_in;
      phase <= next_phase;
    end
  end

  assign next_phase = sync_q ? 2'd1 : phase + 2'd1;
  assign en_half = ~sync_q & phase[0];
  assign en_qtr = ~sync_q & (phase == 2'd3);

  // CORE RESET
  sfs_reset_sync u_sync_core (
    .clk       (clk_core_g),
    .rst_in_n  (rst_n),
    .shift_in  (1'b1),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_n)
  );

  // STATUS CLEAR
  // The status registers are read by the register port, which rst_n alone leaves running, so they take
  // their reset values at a clk_core edge from this copy of the core reset and not at once.
  logic status_meta;

  assign rst_all_n = rst_phase_n;

  always_ff @(posedge clk_core_g or negedge rst_phase_n) begin
    if (!rst_phase_n) begin
      status_meta <= 1'b0;
      status_run <= 1'b0;
    end else begin
      status_meta <= rst_core_n;
      status_run <= status_meta;
    end
  end

  // DIVIDED DOMAIN RESETS
  // The divided domains wait for the first strobe after the core reset ends,
  // so that no port opens at an unknown divider phase.
  always_ff @(posedge clk_core_g or negedge rst_core_n) begin
    if (!rst_core_n) begin
      div_run <= 1'b0;
    end else if (sync_q) begin
      div_run <= 1'b1;
    end
  end

  sfs_reset_sync u_sync_half (
    .clk       (clk_half),
    .rst_in_n  (rst_n),
    .shift_in  (div_run),
    .scan_mode (scan_mode),
    .rst_out_n (rst_half_n)
  );

  sfs_reset_sync u_sync_qtr (
    .clk       (clk_qtr),
    .rst_in_n  (rst_n),
    .shift_in  (div_run),
    .scan_mode (scan_mode),
    .rst_out_n (rst_qtr_n)
  );

endmodule
