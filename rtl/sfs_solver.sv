// Weight solver: w = e0 - z conj(p0) / (p^H z) with z = (R + delta I)^-1 p, on a modulo schedule.
module sfs_solver #(
  parameter int SOLVER_MULTS = 7
) (
  input  logic         clk_core_g,
  input  logic         rst_core_n,
  input  logic         rst_all_n,
  input  logic         status_run,
  input  logic         scan_en,
  input  logic         hold_valid,
  input  logic [8:0]   hold_tone,
  input  logic [255:0] hold_r,
  input  logic [127:0] hold_p,
  input  logic [3:0]   hold_loading,
  output logic         hold_take,
  input  logic         freeze_weights,
  output logic         wt_wr_valid,
  output logic [8:0]   wt_wr_tone,
  output logic [127:0] wt_wr_data,
  input  logic         wt_wr_ready,
  output logic [31:0]  solve_count
);

  localparam int PRODUCTS = 102;
  localparam int INTERVAL = (PRODUCTS + SOLVER_MULTS - 1) / SOLVER_MULTS;

  // START GRID
  // A one-hot ring gives every offset of the grid as a register output, so that no decode sits in front of
  // the operand selection.
  logic [INTERVAL-1:0] slot;
  logic                capture;

  always_ff @(posedge clk_core_g or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot <= INTERVAL'(1);
    end else begin
      slot <= {slot[INTERVAL-2:0], slot[INTERVAL-1]};
    end
  end

  assign capture = slot[0];
  assign hold_take = hold_valid & capture;

  // INPUT STAGE
  logic [16:0] in_values [3];
  logic [15:0] in_pivot_floor;
  logic [8:0]  in_tone;
  logic        in_valid;
  logic        in_keep;
  logic [6:0]  in_q_bias;

  sfs_solver_input #(
    .INTERVAL (INTERVAL)
  ) u_input (
    .clk            (clk_core_g),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .slot           (slot),
    .hold_valid     (hold_valid),
    .hold_tone      (hold_tone),
    .hold_r         (hold_r),
    .hold_p         (hold_p),
    .hold_loading   (hold_loading),
    .freeze_weights (freeze_weights),
    .values         (in_values),
    .pivot_floor    (in_pivot_floor),
    .tone           (in_tone),
    .valid          (in_valid),
    .keep           (in_keep),
    .q_bias         (in_q_bias)
  );

  // SCHEDULE
  logic [8*17-1:0] out_weights;
  logic [8:0]      out_tone;
  logic            out_valid;
  logic            out_keep;
  logic            out_slot;

  if (SOLVER_MULTS == 7) begin : g_schedule
    sfs_solver_schedule7 u_schedule (
      .clk            (clk_core_g),
      .rst_n          (rst_core_n),
      .scan_en        (scan_en),
      .slot           (slot),
      .in_values      (in_values),
      .in_pivot_floor (in_pivot_floor),
      .in_tone        (in_tone),
      .in_valid       (in_valid),
      .in_keep        (in_keep),
      .in_q_bias      (in_q_bias),
      .out_weights    (out_weights),
      .out_tone       (out_tone),
      .out_valid      (out_valid),
      .out_keep       (out_keep),
      .out_slot       (out_slot)
    );
  end else if (SOLVER_MULTS == 8) begin : g_schedule
    sfs_solver_schedule8 u_schedule (
      .clk            (clk_core_g),
      .rst_n          (rst_core_n),
      .scan_en        (scan_en),
      .slot           (slot),
      .in_values      (in_values),
      .in_pivot_floor (in_pivot_floor),
      .in_tone        (in_tone),
      .in_valid       (in_valid),
      .in_keep        (in_keep),
      .in_q_bias      (in_q_bias),
      .out_weights    (out_weights),
      .out_tone       (out_tone),
      .out_valid      (out_valid),
      .out_keep       (out_keep),
      .out_slot       (out_slot)
    );
  end else begin : g_unsupported
    $error("sfs_solver supports SOLVER_MULTS 7 and 8 only");
  end

  // WEIGHT RANGE
  logic         complete;
  logic         write;
  logic [127:0] packed_weights;
  logic [7:0]   weight_overflow;

  assign complete = out_slot & out_valid;
  assign write = complete & ~out_keep & ~|weight_overflow;

  for (genvar n = 0; n < 8; n++) begin : g_weight
    logic signed [16:0] value;

    assign value = out_weights[17*n +: 17];
    assign weight_overflow[n] = (value > 17'sd32767) | (value < -17'sd32767);
    assign packed_weights[16*n +: 16] = 16'(value);
  end

  // WRITE REQUEST
  // The weights and the tone stay in the value store for two cycles after the request is raised, and the
  // combiner blocks at most one of them, so the store itself holds the write while it waits.
  always_ff @(posedge clk_core_g or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wt_wr_valid <= 1'b0;
    end else if (write) begin
      wt_wr_valid <= 1'b1;
    end else if (wt_wr_ready) begin
      wt_wr_valid <= 1'b0;
    end
  end

  assign wt_wr_tone = out_tone;
  assign wt_wr_data = packed_weights;

  // SOLVE COUNT
  // The count is a status register, cleared at a clk_core edge by status_run. It counts a solve one cycle
  // after its completion, from a register that rst_n does not clear at once, so that a completion cut short
  // by rst_n reaches the count as a whole or not at all.
  logic count_pulse;
  logic load_count;
  logic clk_count;

  always_ff @(posedge clk_core_g or negedge rst_all_n) begin
    if (!rst_all_n) begin
      count_pulse <= 1'b0;
    end else begin
      count_pulse <= complete & status_run;
    end
  end

  assign load_count = count_pulse | ~status_run;

  sfs_clock_gate u_gate_count (
    .clk         (clk_core_g),
    .enable      (load_count),
    .test_enable (scan_en),
    .gclk        (clk_count)
  );

  always_ff @(posedge clk_count or negedge rst_all_n) begin
    if (!rst_all_n) begin
      solve_count <= '0;
    end else if (!status_run) begin
      solve_count <= '0;
    end else begin
      solve_count <= solve_count + 32'd1;
    end
  end

  // The store holds a request's weights for two cycles, so it may be blocked once, and it is gone long
  // before the next tone's request.
  logic blocked;

  always_ff @(posedge clk_core_g or negedge rst_core_n) begin
    if (!rst_core_n) begin
      blocked <= 1'b0;
    end else begin
      blocked <= wt_wr_valid & ~wt_wr_ready;
    end
  end

  assert property (@(posedge clk_core_g) disable iff (!rst_core_n) !(blocked && wt_wr_valid && !wt_wr_ready));
  assert property (@(posedge clk_core_g) disable iff (!rst_core_n) !(write && wt_wr_valid));

endmodule
