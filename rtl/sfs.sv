// Ferberite-SFS spatial feedback suppressor, top level.
module sfs #(
  parameter int SOLVER_MULTS = 7
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         sync_in,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [119:0] in_data,
  input  logic [8:0]   in_tone,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [31:0]  out_data,
  output logic [8:0]   out_tone,
  output logic [11:0]  out_gain,

  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CLOCKS AND RESETS
  logic         clk_core_g;
  logic         clk_half;
  logic         clk_qtr;
  logic         rst_core_n;
  logic         rst_half_n;
  logic         rst_qtr_n;
  logic         rst_all_n;      // low only while rst_n and s_axi_aresetn are both low
  logic         status_run;

  // CONFIGURATION AND STATUS
  logic [1:0]   cfg_ctrl;
  logic [9:0]   cfg_tone_count;
  logic [3:0]   cfg_avg_cov;
  logic [3:0]   cfg_avg_coup;
  logic [3:0]   cfg_loading;
  logic [11:0]  cfg_gain_min;
  logic [11:0]  cfg_gain_max;
  logic [11:0]  cfg_gain_step;
  logic [1:0]   sym_ctrl;
  logic [9:0]   sym_tone_count;
  logic [3:0]   sym_avg_cov;
  logic [3:0]   sym_avg_coup;
  logic [3:0]   sym_loading;
  logic [11:0]  sym_gain_min;
  logic [11:0]  sym_gain_max;
  logic [11:0]  sym_gain_step;
  logic [11:0]  gain;
  logic [15:0]  residual;
  logic [31:0]  solve_count;
  logic [31:0]  symbol_count;

  // INGRESS BEAT
  logic         beat_valid;
  logic [119:0] beat_data;
  logic [8:0]   beat_tone;
  logic         beat_first;
  logic         beat_last;
  logic         init_done;
  logic         init_active;
  logic [8:0]   init_addr;
  logic [1:0]   egress_count;

  // SOLVER HAND-OFF
  logic         hold_valid;
  logic [8:0]   hold_tone;
  logic [255:0] hold_r;
  logic [127:0] hold_p;
  logic [3:0]   hold_loading;
  logic         hold_freeze;
  logic         hold_take;
  logic         wt_wr_valid;
  logic         wt_wr_ready;
  logic [8:0]   wt_wr_tone;
  logic [127:0] wt_wr_data;

  // COMBINER OUTPUT
  logic         y_valid;
  logic [31:0]  y_data;
  logic [8:0]   y_tone;

  // MEMORY PORTS
  logic         cov_mem0_men;
  logic         cov_mem0_wen;
  logic         cov_mem0_ren;
  logic [8:0]   cov_mem0_addr;
  logic [63:0]  cov_mem0_din;
  logic [63:0]  cov_mem0_dout;
  logic         cov_mem1_men;
  logic         cov_mem1_wen;
  logic         cov_mem1_ren;
  logic [8:0]   cov_mem1_addr;
  logic [63:0]  cov_mem1_din;
  logic [63:0]  cov_mem1_dout;
  logic         cov_mem2_men;
  logic         cov_mem2_wen;
  logic         cov_mem2_ren;
  logic [8:0]   cov_mem2_addr;
  logic [63:0]  cov_mem2_din;
  logic [63:0]  cov_mem2_dout;
  logic         cov_mem3_men;
  logic         cov_mem3_wen;
  logic         cov_mem3_ren;
  logic [8:0]   cov_mem3_addr;
  logic [63:0]  cov_mem3_din;
  logic [63:0]  cov_mem3_dout;
  logic         coup_mem0_men;
  logic         coup_mem0_wen;
  logic         coup_mem0_ren;
  logic [8:0]   coup_mem0_addr;
  logic [63:0]  coup_mem0_din;
  logic [63:0]  coup_mem0_dout;
  logic         coup_mem1_men;
  logic         coup_mem1_wen;
  logic         coup_mem1_ren;
  logic [8:0]   coup_mem1_addr;
  logic [63:0]  coup_mem1_din;
  logic [63:0]  coup_mem1_dout;
  logic         wt_mem0_men;
  logic         wt_mem0_wen;
  logic         wt_mem0_ren;
  logic [8:0]   wt_mem0_addr;
  logic [63:0]  wt_mem0_din;
  logic [63:0]  wt_mem0_dout;
  logic         wt_mem1_men;
  logic         wt_mem1_wen;
  logic         wt_mem1_ren;
  logic [8:0]   wt_mem1_addr;
  logic [63:0]  wt_mem1_din;
  logic [63:0]  wt_mem1_dout;

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // CLOCK GENERATOR
  sfs_clkgen u_clkgen (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .sync_in       (sync_in),
    .clk_core_g    (clk_core_g),
    .clk_half      (clk_half),
    .clk_qtr       (clk_qtr),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_qtr_n     (rst_qtr_n),
    .rst_all_n     (rst_all_n),
    .status_run    (status_run)
  );

  // REGISTER PORT
  sfs_regs u_regs (
    .clk_half        (clk_half),
    .rst_half_n      (rst_half_n),
    .scan_en         (scan_en),
    .s_axi_aresetn   (s_axi_aresetn),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .cfg_ctrl        (cfg_ctrl),
    .cfg_tone_count  (cfg_tone_count),
    .cfg_avg_cov     (cfg_avg_cov),
    .cfg_avg_coup    (cfg_avg_coup),
    .cfg_loading     (cfg_loading),
    .cfg_gain_min    (cfg_gain_min),
    .cfg_gain_max    (cfg_gain_max),
    .cfg_gain_step   (cfg_gain_step),
    .st_gain         (gain),
    .st_residual     (residual),
    .st_solve_count  (solve_count),
    .st_symbol_count (symbol_count)
  );

  // INGRESS
  sfs_ingress u_ingress (
    .clk_qtr        (clk_qtr),
    .rst_qtr_n      (rst_qtr_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_tone        (in_tone),
    .init_done      (init_done),
    .egress_count   (egress_count),
    .cfg_ctrl       (cfg_ctrl),
    .cfg_tone_count (cfg_tone_count),
    .cfg_avg_cov    (cfg_avg_cov),
    .cfg_avg_coup   (cfg_avg_coup),
    .cfg_loading    (cfg_loading),
    .cfg_gain_min   (cfg_gain_min),
    .cfg_gain_max   (cfg_gain_max),
    .cfg_gain_step  (cfg_gain_step),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_tone      (beat_tone),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .sym_ctrl       (sym_ctrl),
    .sym_tone_count (sym_tone_count),
    .sym_avg_cov    (sym_avg_cov),
    .sym_avg_coup   (sym_avg_coup),
    .sym_loading    (sym_loading),
    .sym_gain_min   (sym_gain_min),
    .sym_gain_max   (sym_gain_max),
    .sym_gain_step  (sym_gain_step)
  );

  // COVARIANCE
  sfs_cov u_cov (
    .clk_core       (clk_core_g),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_tone      (beat_tone),
    .sym_avg_cov    (sym_avg_cov),
    .sym_avg_coup   (sym_avg_coup),
    .sym_loading    (sym_loading),
    .sym_freeze     (sym_ctrl[0]),
    .cov_mem0_men   (cov_mem0_men),
    .cov_mem0_wen   (cov_mem0_wen),
    .cov_mem0_ren   (cov_mem0_ren),
    .cov_mem0_addr  (cov_mem0_addr),
    .cov_mem0_din   (cov_mem0_din),
    .cov_mem0_dout  (cov_mem0_dout),
    .cov_mem1_men   (cov_mem1_men),
    .cov_mem1_wen   (cov_mem1_wen),
    .cov_mem1_ren   (cov_mem1_ren),
    .cov_mem1_addr  (cov_mem1_addr),
    .cov_mem1_din   (cov_mem1_din),
    .cov_mem1_dout  (cov_mem1_dout),
    .cov_mem2_men   (cov_mem2_men),
    .cov_mem2_wen   (cov_mem2_wen),
    .cov_mem2_ren   (cov_mem2_ren),
    .cov_mem2_addr  (cov_mem2_addr),
    .cov_mem2_din   (cov_mem2_din),
    .cov_mem2_dout  (cov_mem2_dout),
    .cov_mem3_men   (cov_mem3_men),
    .cov_mem3_wen   (cov_mem3_wen),
    .cov_mem3_ren   (cov_mem3_ren),
    .cov_mem3_addr  (cov_mem3_addr),
    .cov_mem3_din   (cov_mem3_din),
    .cov_mem3_dout  (cov_mem3_dout),
    .coup_mem0_men  (coup_mem0_men),
    .coup_mem0_wen  (coup_mem0_wen),
    .coup_mem0_ren  (coup_mem0_ren),
    .coup_mem0_addr (coup_mem0_addr),
    .coup_mem0_din  (coup_mem0_din),
    .coup_mem0_dout (coup_mem0_dout),
    .coup_mem1_men  (coup_mem1_men),
    .coup_mem1_wen  (coup_mem1_wen),
    .coup_mem1_ren  (coup_mem1_ren),
    .coup_mem1_addr (coup_mem1_addr),
    .coup_mem1_din  (coup_mem1_din),
    .coup_mem1_dout (coup_mem1_dout),
    .init_active    (init_active),
    .init_addr      (init_addr),
    .init_done      (init_done),
    .hold_valid     (hold_valid),
    .hold_tone      (hold_tone),
    .hold_r         (hold_r),
    .hold_p         (hold_p),
    .hold_loading   (hold_loading),
    .hold_freeze    (hold_freeze),
    .hold_take      (hold_take)
  );

  // SOLVER
  sfs_solver #(
    .SOLVER_MULTS (SOLVER_MULTS)
  ) u_solver (
    .clk_core_g     (clk_core_g),
    .rst_core_n     (rst_core_n),
    .rst_all_n      (rst_all_n),
    .status_run     (status_run),
    .scan_en        (scan_en),
    .hold_valid     (hold_valid),
    .hold_tone      (hold_tone),
    .hold_r         (hold_r),
    .hold_p         (hold_p),
    .hold_loading   (hold_loading),
    .hold_take      (hold_take),
    .freeze_weights (hold_freeze),
    .wt_wr_valid    (wt_wr_valid),
    .wt_wr_ready    (wt_wr_ready),
    .wt_wr_tone     (wt_wr_tone),
    .wt_wr_data     (wt_wr_data),
    .solve_count    (solve_count)
  );

  // COMBINER
  sfs_combiner u_combiner (
    .clk_core     (clk_core_g),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_tone    (beat_tone),
    .init_active  (init_active),
    .init_addr    (init_addr),
    .wt_mem0_men  (wt_mem0_men),
    .wt_mem0_wen  (wt_mem0_wen),
    .wt_mem0_ren  (wt_mem0_ren),
    .wt_mem0_addr (wt_mem0_addr),
    .wt_mem0_din  (wt_mem0_din),
    .wt_mem0_dout (wt_mem0_dout),
    .wt_mem1_men  (wt_mem1_men),
    .wt_mem1_wen  (wt_mem1_wen),
    .wt_mem1_ren  (wt_mem1_ren),
    .wt_mem1_addr (wt_mem1_addr),
    .wt_mem1_din  (wt_mem1_din),
    .wt_mem1_dout (wt_mem1_dout),
    .wt_wr_valid  (wt_wr_valid),
    .wt_wr_ready  (wt_wr_ready),
    .wt_wr_tone   (wt_wr_tone),
    .wt_wr_data   (wt_wr_data),
    .y_valid      (y_valid),
    .y_data       (y_data),
    .y_tone       (y_tone)
  );

  // GAIN
  sfs_gain u_gain (
    .clk_core      (clk_core_g),
    .rst_core_n    (rst_core_n),
    .rst_all_n     (rst_all_n),
    .status_run    (status_run),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .sym_ctrl      (sym_ctrl),
    .sym_gain_min  (sym_gain_min),
    .sym_gain_max  (sym_gain_max),
    .sym_gain_step (sym_gain_step),
    .y_valid       (y_valid),
    .y_data        (y_data),
    .gain          (gain),
    .residual      (residual),
    .symbol_count  (symbol_count)
  );

  // EGRESS
  sfs_egress u_egress (
    .clk_qtr      (clk_qtr),
    .rst_qtr_n    (rst_qtr_n),
    .scan_en      (scan_en),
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

  // MEMORIES
  sfs_sram_512x64 u_cov_mem0 (
    .clk  (clk_core_g),
    .men  (cov_mem0_men),
    .wen  (cov_mem0_wen),
    .ren  (cov_mem0_ren),
    .addr (cov_mem0_addr),
    .din  (cov_mem0_din),
    .dout (cov_mem0_dout)
  );

  sfs_sram_512x64 u_cov_mem1 (
    .clk  (clk_core_g),
    .men  (cov_mem1_men),
    .wen  (cov_mem1_wen),
    .ren  (cov_mem1_ren),
    .addr (cov_mem1_addr),
    .din  (cov_mem1_din),
    .dout (cov_mem1_dout)
  );

  sfs_sram_512x64 u_cov_mem2 (
    .clk  (clk_core_g),
    .men  (cov_mem2_men),
    .wen  (cov_mem2_wen),
    .ren  (cov_mem2_ren),
    .addr (cov_mem2_addr),
    .din  (cov_mem2_din),
    .dout (cov_mem2_dout)
  );

  sfs_sram_512x64 u_cov_mem3 (
    .clk  (clk_core_g),
    .men  (cov_mem3_men),
    .wen  (cov_mem3_wen),
    .ren  (cov_mem3_ren),
    .addr (cov_mem3_addr),
    .din  (cov_mem3_din),
    .dout (cov_mem3_dout)
  );

  sfs_sram_512x64 u_coup_mem0 (
    .clk  (clk_core_g),
    .men  (coup_mem0_men),
    .wen  (coup_mem0_wen),
    .ren  (coup_mem0_ren),
    .addr (coup_mem0_addr),
    .din  (coup_mem0_din),
    .dout (coup_mem0_dout)
  );

  sfs_sram_512x64 u_coup_mem1 (
    .clk  (clk_core_g),
    .men  (coup_mem1_men),
    .wen  (coup_mem1_wen),
    .ren  (coup_mem1_ren),
    .addr (coup_mem1_addr),
    .din  (coup_mem1_din),
    .dout (coup_mem1_dout)
  );

  sfs_sram_512x64 u_wt_mem0 (
    .clk  (clk_core_g),
    .men  (wt_mem0_men),
    .wen  (wt_mem0_wen),
    .ren  (wt_mem0_ren),
    .addr (wt_mem0_addr),
    .din  (wt_mem0_din),
    .dout (wt_mem0_dout)
  );

  sfs_sram_512x64 u_wt_mem1 (
    .clk  (clk_core_g),
    .men  (wt_mem1_men),
    .wen  (wt_mem1_wen),
    .ren  (wt_mem1_ren),
    .addr (wt_mem1_addr),
    .din  (wt_mem1_din),
    .dout (wt_mem1_dout)
  );

endmodule
