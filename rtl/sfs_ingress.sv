// Ingress beat register with symbol boundary detection and egress credit.
module sfs_ingress (
  input  logic         clk_qtr,
  input  logic         rst_qtr_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [119:0] in_data,
  input  logic [8:0]   in_tone,

  input  logic         init_done,
  input  logic [1:0]   egress_count,

  input  logic [1:0]   cfg_ctrl,
  input  logic [9:0]   cfg_tone_count,
  input  logic [3:0]   cfg_avg_cov,
  input  logic [3:0]   cfg_avg_coup,
  input  logic [3:0]   cfg_loading,
  input  logic [11:0]  cfg_gain_min,
  input  logic [11:0]  cfg_gain_max,
  input  logic [11:0]  cfg_gain_step,

  output logic         beat_valid,
  output logic [119:0] beat_data,
  output logic [8:0]   beat_tone,
  output logic         beat_first,
  output logic         beat_last,

  output logic [1:0]   sym_ctrl,
  output logic [9:0]   sym_tone_count,
  output logic [3:0]   sym_avg_cov,
  output logic [3:0]   sym_avg_coup,
  output logic [3:0]   sym_loading,
  output logic [11:0]  sym_gain_min,
  output logic [11:0]  sym_gain_max,
  output logic [11:0]  sym_gain_step
);

  // RESET VALUES
  localparam logic [9:0]  RESET_TONE_COUNT = 10'd300;
  localparam logic [3:0]  RESET_AVG_COV    = 4'd4;
  localparam logic [3:0]  RESET_AVG_COUP   = 4'd13;
  localparam logic [3:0]  RESET_LOADING    = 4'd6;
  localparam logic [11:0] RESET_GAIN_MIN   = 12'h010;
  localparam logic [11:0] RESET_GAIN_MAX   = 12'h400;
  localparam logic [11:0] RESET_GAIN_STEP  = 12'h010;

  logic       init_seen;
  logic [1:0] slot_wait;
  logic       have_beat;
  logic [9:0] symbol_beats;   // position of the last beat in its symbol

  logic       accept;
  logic       starts_symbol;
  logic [9:0] symbol_length;
  logic [9:0] next_position;

  logic       load_beat;
  logic       load_symbol;
  logic       clk_beat;
  logic       clk_antennas_low;
  logic       clk_antennas_high;
  logic       clk_transmit;
  logic       clk_symbol;

  // READY AND CREDIT
  // A beat accepted here reaches the egress queue three clk_qtr edges later,
  // while slot_wait still holds in_ready low, so no beat is in flight
  // whenever in_ready can be high and the credit test needs egress_count only.
  assign in_ready = init_seen & (slot_wait == 2'd0) & (egress_count < 2'd2);
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      init_seen <= 1'b0;
      slot_wait <= 2'd0;
    end else begin
      init_seen <= init_done;
      if (accept) begin
        slot_wait <= 2'd3;
      end else if (slot_wait != 2'd0) begin
        slot_wait <= slot_wait - 2'd1;
      end
    end
  end

  // SYMBOL BOUNDARY
  assign starts_symbol = ~have_beat | beat_last | (in_tone <= beat_tone);
  assign symbol_length = starts_symbol ? cfg_tone_count : sym_tone_count;
  assign next_position = starts_symbol ? 10'd1 : symbol_beats + 10'd1;

  // BEAT REGISTER
  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // A gate of a register with a reset also opens while the reset is low,
  // because a reset that is low from time zero has no falling edge in
  // simulation.
  assign load_beat = accept | ~rst_qtr_n;

  sfs_clock_gate u_gate_beat (
    .clk         (clk_qtr),
    .enable      (load_beat),
    .test_enable (scan_en),
    .gclk        (clk_beat)
  );

  always_ff @(posedge clk_beat or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      have_beat <= 1'b0;
      beat_tone <= 9'd0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      symbol_beats <= 10'd0;
    end else begin
      have_beat <= 1'b1;
      beat_tone <= in_tone;
      beat_first <= starts_symbol;
      beat_last <= (next_position == symbol_length);
      symbol_beats <= next_position;
    end
  end

  // The 120 bits of beat data take three gates, for x0 and x1, for x2 and x3
  // and for s, so that each gate's flops sit together.
  sfs_clock_gate u_gate_antennas_low (
    .clk         (clk_qtr),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (clk_antennas_low)
  );

  sfs_clock_gate u_gate_antennas_high (
    .clk         (clk_qtr),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (clk_antennas_high)
  );

  sfs_clock_gate u_gate_transmit (
    .clk         (clk_qtr),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (clk_transmit)
  );

  always_ff @(posedge clk_antennas_low) begin
    beat_data[47:0] <= in_data[47:0];
  end

  always_ff @(posedge clk_antennas_high) begin
    beat_data[95:48] <= in_data[95:48];
  end

  always_ff @(posedge clk_transmit) begin
    beat_data[119:96] <= in_data[119:96];
  end

  // SYMBOL CONFIGURATION
  assign load_symbol = (accept & starts_symbol) | ~rst_qtr_n;

  sfs_clock_gate u_gate_symbol (
    .clk         (clk_qtr),
    .enable      (load_symbol),
    .test_enable (scan_en),
    .gclk        (clk_symbol)
  );

  always_ff @(posedge clk_symbol or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      sym_ctrl <= 2'd0;
      sym_tone_count <= RESET_TONE_COUNT;
      sym_avg_cov <= RESET_AVG_COV;
      sym_avg_coup <= RESET_AVG_COUP;
      sym_loading <= RESET_LOADING;
      sym_gain_min <= RESET_GAIN_MIN;
      sym_gain_max <= RESET_GAIN_MAX;
      sym_gain_step <= RESET_GAIN_STEP;
    end else begin
      sym_ctrl <= cfg_ctrl;
      sym_tone_count <= cfg_tone_count;
      sym_avg_cov <= cfg_avg_cov;
      sym_avg_coup <= cfg_avg_coup;
      sym_loading <= cfg_loading;
      sym_gain_min <= cfg_gain_min;
      sym_gain_max <= cfg_gain_max;
      sym_gain_step <= cfg_gain_step;
    end
  end

endmodule
