// Solver input stage: takes one tone from the holding register, loads the diagonal and normalizes A and p.
module sfs_solver_input #(
  parameter int INTERVAL = 15
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [INTERVAL-1:0] slot,
  input  logic                hold_valid,
  input  logic [8:0]          hold_tone,
  input  logic [255:0]        hold_r,
  input  logic [127:0]        hold_p,
  input  logic [3:0]          hold_loading,
  input  logic                freeze_weights,
  output logic [16:0]         values [3],
  output logic [15:0]         pivot_floor,
  output logic [8:0]          tone,
  output logic                valid,
  output logic                keep,
  output logic [6:0]          q_bias
);

  localparam int A_TOP = 15;
  localparam int P_TOP = 13;
  localparam int SIGMA_FLOOR = 16;
  localparam logic signed [36:0] WORD_MAX = 37'sd65535;

  // CAPTURE
  logic [255:0] r_q;
  logic [111:0] p_q;
  logic         sigma_ok_q;
  logic [3:0]   loading_q;
  logic [8:0]   tone_q;
  logic         valid_q;
  logic         freeze_q;

  logic [3:0] clk_covariance;
  logic [1:0] clk_coupling;

  // One gate per group of at most 64 flops, so that each gate's branch of the clock
  // tree stays as shallow as the others.
  for (genvar part = 0; part < 4; part++) begin : g_covariance
    sfs_clock_gate u_gate_covariance (
      .clk         (clk),
      .enable      (slot[0]),
      .test_enable (scan_en),
      .gclk        (clk_covariance[part])
    );

    always_ff @(posedge clk_covariance[part]) begin
      r_q[64*part +: 64] <= hold_r[64*part +: 64];
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_coupling
    sfs_clock_gate u_gate_coupling (
      .clk         (clk),
      .enable      (slot[0]),
      .test_enable (scan_en),
      .gclk        (clk_coupling[part])
    );
  end

  always_ff @(posedge clk_coupling[0]) begin
    p_q[55:0] <= hold_p[55:0];
    sigma_ok_q <= {hold_p[127:120], hold_p[63:56]} >= 16'(SIGMA_FLOOR);
    loading_q <= hold_loading;
    tone_q <= hold_tone;
    freeze_q <= freeze_weights;
  end

  always_ff @(posedge clk_coupling[1]) begin
    p_q[111:56] <= hold_p[119:64];
  end

  // The valid flag alone is reset, so that no write comes from the unknown start state of the datapath.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      valid <= 1'b0;
    end else begin
      if (slot[0]) begin
        valid_q <= hold_valid;
      end
      if (slot[4]) begin
        valid <= valid_q;
      end
    end
  end

  // TRACE AND P MAGNITUDE
  // The captured tone is stable for a whole interval, so the steps below run freely, one a cycle.
  logic [14:0] diagonal [4];
  logic [13:0] p_magnitude;
  logic [16:0] trace;
  logic [3:0]  p_bits;
  logic [16:0] trace_q;
  logic [14:0] largest;
  logic [14:0] largest_q;
  logic [4:0]  p_shift_q;
  logic        p_nonzero_q;

  for (genvar n = 0; n < 4; n++) begin : g_diagonal
    assign diagonal[n] = r_q[16*n + 15] ? 15'd0 : r_q[16*n +: 15];
  end

  assign trace = 17'(diagonal[0]) + 17'(diagonal[1]) + 17'(diagonal[2]) + 17'(diagonal[3]);

  always_comb begin
    largest = diagonal[0];
    for (int n = 1; n < 4; n++) begin
      if (diagonal[n] > largest) begin
        largest = diagonal[n];
      end
    end
  end

  always_comb begin
    p_magnitude = '0;
    for (int n = 0; n < 8; n++) begin
      p_magnitude = p_magnitude | (p_q[14*n +: 14] ^ {14{p_q[14*n + 13]}});
    end
    p_bits = 4'd0;
    for (int n = 0; n < 14; n++) begin
      if (p_magnitude[n]) begin
        p_bits = 4'(n + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    trace_q <= trace;
    largest_q <= largest;
    p_shift_q <= 5'(P_TOP + 1) - 5'(p_bits);
    p_nonzero_q <= p_q != '0;
  end

  // LOADING
  logic [16:0] delta_q;

  always_ff @(posedge clk) begin
    delta_q <= ((trace_q >> loading_q) == '0) ? 17'd1 : trace_q >> loading_q;
  end

  // A SHIFT
  // The bit length of the largest loaded diagonal comes from the largest diagonal, found a cycle earlier.
  logic [17:0]       loaded_any;
  logic signed [5:0] a_shift_q;

  assign loaded_any = 18'(largest_q) + 18'(delta_q);

  // The shift is read from a table by the leading one, with no subtract behind it.
  logic signed [5:0] a_shift;

  always_comb begin
    a_shift = 6'(A_TOP + 1);
    for (int n = 0; n < 18; n++) begin
      if (loaded_any[n]) begin
        a_shift = 6'(A_TOP - n);
      end
    end
  end

  always_ff @(posedge clk) begin
    a_shift_q <= a_shift;
  end

  // NORMALIZE
  // Three shared shifters take the 25 values in frame times 4 to 12, in the order of their first use:
  //   4: a00, delta, a10.r     5: a10.i, a20        6: a30, p0.r         7: a11, p0.i, a21.r
  //   8: a21.i, a31            9: p1, a32.r         10: a32.i, p2        11: a22, p3
  //   12: a33
  // A negative shift (at most two) drops low bits, so shift left by two more and floor by four.
  function automatic logic [16:0] normalize(input logic signed [18:0] value, input logic signed [5:0] amount);
    logic signed [36:0] wide;
    logic signed [36:0] result;
    wide = 37'(value) <<< 5'(amount + 6'sd2);
    result = wide >>> 2;
    if (result > WORD_MAX) begin
      return 17'(65535);
    end else if (result < -WORD_MAX) begin
      return -17'(65535);
    end else begin
      return 17'(result);
    end
  endfunction

  function automatic logic signed [18:0] off(input int field);
    return 19'($signed(r_q[64 + 16*field +: 16]));
  endfunction

  function automatic logic signed [18:0] p_field(input int field);
    return 19'($signed(p_q[14*field +: 14]));
  endfunction


  // Off-diagonal fields in r_q from bit 64: R10, R20, R30, R21, R31, R32, real part first. The diagonals
  // all go through the first shifter, which adds delta to them.
  logic signed [18:0] source [3];
  logic               p_lane [3];
  logic [14:0]        diagonal_pick;
  logic               diagonal_lane;

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      source[n] = '0;
      p_lane[n] = 1'b0;
    end
    diagonal_pick = '0;
    diagonal_lane = 1'b0;
    if (slot[4]) begin
      diagonal_pick = diagonal[0];
      diagonal_lane = 1'b1;
      source[1] = $signed({2'b00, delta_q});
      source[2] = off(0);
    end
    if (slot[5]) begin
      source[0] = off(1);
      source[1] = off(2);
      source[2] = off(3);
    end
    if (slot[6]) begin
      source[0] = off(4);
      source[1] = off(5);
      source[2] = p_field(0);
      p_lane[2] = 1'b1;
    end
    if (slot[7]) begin
      diagonal_pick = diagonal[1];
      diagonal_lane = 1'b1;
      source[1] = p_field(1);
      source[2] = off(6);
      p_lane[1] = 1'b1;
    end
    if (slot[8]) begin
      source[0] = off(7);
      source[1] = off(8);
      source[2] = off(9);
    end
    if (slot[9]) begin
      source[0] = p_field(2);
      source[1] = p_field(3);
      source[2] = off(10);
      p_lane[0] = 1'b1;
      p_lane[1] = 1'b1;
    end
    if (slot[10]) begin
      source[0] = off(11);
      source[1] = p_field(4);
      source[2] = p_field(5);
      p_lane[1] = 1'b1;
      p_lane[2] = 1'b1;
    end
    if (slot[11]) begin
      diagonal_pick = diagonal[2];
      diagonal_lane = 1'b1;
      source[1] = p_field(6);
      source[2] = p_field(7);
      p_lane[1] = 1'b1;
      p_lane[2] = 1'b1;
    end
    if (slot[12]) begin
      diagonal_pick = diagonal[3];
      diagonal_lane = 1'b1;
    end
    if (diagonal_lane) begin
      source[0] = $signed({1'b0, 18'(diagonal_pick) + 18'(delta_q)});
    end
  end

  for (genvar n = 0; n < 3; n++) begin : g_shifter
    assign values[n] = normalize(source[n], p_lane[n] ? $signed({1'b0, p_shift_q}) : a_shift_q);
  end

  // The reciprocal appends eight zero bits and raises the floor to its least value.
  assign pivot_floor = values[1][15:0];

  // TONE FLAGS
  logic clk_flags;

  sfs_clock_gate u_gate_flags (
    .clk         (clk),
    .enable      (slot[4]),
    .test_enable (scan_en),
    .gclk        (clk_flags)
  );

  always_ff @(posedge clk_flags) begin
    tone <= tone_q;
    keep <= ~(p_nonzero_q & sigma_ok_q) | freeze_q;
    q_bias <= 7'(a_shift_q) + 7'd12 - 7'({p_shift_q, 1'b0});
  end

endmodule
