// Covariance unit: per-tone averages of x x^H, x s* and |s|^2 kept in six SRAMs.
module sfs_cov #(
  parameter int AVG_COUP_MAX = 13      // largest AVG_COUP, 8 to 13
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [119:0] beat_data,
  input  logic [8:0]   beat_tone,
  input  logic [3:0]   sym_avg_cov,
  input  logic [3:0]   sym_avg_coup,
  input  logic [3:0]   sym_loading,
  input  logic         sym_freeze,

  output logic         cov_mem0_men,
  output logic         cov_mem0_wen,
  output logic         cov_mem0_ren,
  output logic [8:0]   cov_mem0_addr,
  output logic [63:0]  cov_mem0_din,
  input  logic [63:0]  cov_mem0_dout,
  output logic         cov_mem1_men,
  output logic         cov_mem1_wen,
  output logic         cov_mem1_ren,
  output logic [8:0]   cov_mem1_addr,
  output logic [63:0]  cov_mem1_din,
  input  logic [63:0]  cov_mem1_dout,
  output logic         cov_mem2_men,
  output logic         cov_mem2_wen,
  output logic         cov_mem2_ren,
  output logic [8:0]   cov_mem2_addr,
  output logic [63:0]  cov_mem2_din,
  input  logic [63:0]  cov_mem2_dout,
  output logic         cov_mem3_men,
  output logic         cov_mem3_wen,
  output logic         cov_mem3_ren,
  output logic [8:0]   cov_mem3_addr,
  output logic [63:0]  cov_mem3_din,
  input  logic [63:0]  cov_mem3_dout,
  output logic         coup_mem0_men,
  output logic         coup_mem0_wen,
  output logic         coup_mem0_ren,
  output logic [8:0]   coup_mem0_addr,
  output logic [63:0]  coup_mem0_din,
  input  logic [63:0]  coup_mem0_dout,
  output logic         coup_mem1_men,
  output logic         coup_mem1_wen,
  output logic         coup_mem1_ren,
  output logic [8:0]   coup_mem1_addr,
  output logic [63:0]  coup_mem1_din,
  input  logic [63:0]  coup_mem1_dout,

  output logic         init_active,
  output logic [8:0]   init_addr,
  output logic         init_done,

  output logic         hold_valid,
  output logic [8:0]   hold_tone,
  output logic [255:0] hold_r,
  output logic [127:0] hold_p,
  output logic [3:0]   hold_loading,
  output logic         hold_freeze,
  input  logic         hold_take
);

  // Slot steps, numbered by the core edge that starts them (step n runs from Cn to Cn+1)
  localparam logic [3:0] STEP_FIRST_BLEND = 4'd3;
  localparam logic [3:0] STEP_SIGMA = 4'd4;
  localparam logic [3:0] STEP_R_DECIDE = 4'd5;
  localparam logic [3:0] STEP_P_DECIDE = 4'd9;
  localparam logic [3:0] STEP_LAST_BLEND = 4'd14;
  localparam logic [3:0] STEP_WRITE = 4'd15;
  localparam logic [3:0] STEP_LAST = 4'd15;

  localparam int MANTISSA = 13;

  // SLOT CONTROL
  logic       seen;
  logic       start;
  logic [3:0] step;
  logic [3:0] step_next;

  assign start = beat_valid & ~seen;

  // The gates of registers with an asynchronous reset also open while the core
  // reset is held. A reset held from power-up makes no falling edge in simulation,
  // so these registers would otherwise stay unknown until their first load.
  logic in_reset;

  assign in_reset = ~rst_core_n;

  always_comb begin
    if (start) begin
      step_next = 4'd1;
    end else if (step == STEP_LAST) begin
      step_next = 4'd0;
    end else if (step != 4'd0) begin
      step_next = step + 4'd1;
    end else begin
      step_next = 4'd0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      seen <= 1'b0;
      step <= 4'd0;
    end else begin
      seen <= beat_valid;
      step <= step_next;
    end
  end

  // AVG_COV (1 to 8) and AVG_COUP (1 to AVG_COUP_MAX) are kept less one
  logic [2:0] cov_less;
  logic [3:0] coup_less;

  always_ff @(posedge clk_core) begin
    if (start) begin
      cov_less <= 3'(sym_avg_cov - 4'd1);
      coup_less <= sym_avg_coup - 4'd1;
    end
  end

  // INITIALIZATION SWEEP
  logic clk_sweep;

  sfs_clock_gate u_gate_sweep (
    .clk         (clk_core),
    .enable      (init_active),
    .test_enable (scan_en),
    .gclk        (clk_sweep)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      init_active <= 1'b1;
    end else if (init_active & (init_addr == 9'd511)) begin
      init_active <= 1'b0;
    end
  end

  always_ff @(posedge clk_sweep or negedge rst_core_n) begin
    if (!rst_core_n) begin
      init_addr <= 9'd0;
    end else begin
      init_addr <= init_addr + 9'd1;
    end
  end

  assign init_done = ~init_active;

  // MEMORY PORTS
  // The write at C16 takes the blended values, which hold until the next beat
  // blends them again. The core reset clears them, so the sweep writes zeros with
  // no gating on the data: no beat can arrive before the sweep is done.
  logic         mem_ren;
  logic         mem_wen;
  logic         mem_men;
  logic [8:0]   mem_addr;
  logic [63:0]  din [6];
  logic [63:0]  dout [6];
  logic [3:0]   r_exponent_new;
  logic [3:0]   p_exponent_new;

  assign mem_ren = start;
  assign mem_wen = init_active | (step == STEP_WRITE);
  assign mem_men = mem_ren | mem_wen;
  assign mem_addr = init_active ? init_addr : beat_tone;

  assign cov_mem0_men = mem_men;
  assign cov_mem0_wen = mem_wen;
  assign cov_mem0_ren = mem_ren;
  assign cov_mem0_addr = mem_addr;
  assign cov_mem0_din = din[0];
  assign cov_mem1_men = mem_men;
  assign cov_mem1_wen = mem_wen;
  assign cov_mem1_ren = mem_ren;
  assign cov_mem1_addr = mem_addr;
  assign cov_mem1_din = din[1];
  assign cov_mem2_men = mem_men;
  assign cov_mem2_wen = mem_wen;
  assign cov_mem2_ren = mem_ren;
  assign cov_mem2_addr = mem_addr;
  assign cov_mem2_din = din[2];
  assign cov_mem3_men = mem_men;
  assign cov_mem3_wen = mem_wen;
  assign cov_mem3_ren = mem_ren;
  assign cov_mem3_addr = mem_addr;
  assign cov_mem3_din = din[3];
  assign coup_mem0_men = mem_men;
  assign coup_mem0_wen = mem_wen;
  assign coup_mem0_ren = mem_ren;
  assign coup_mem0_addr = mem_addr;
  assign coup_mem0_din = din[4];
  assign coup_mem1_men = mem_men;
  assign coup_mem1_wen = mem_wen;
  assign coup_mem1_ren = mem_ren;
  assign coup_mem1_addr = mem_addr;
  assign coup_mem1_din = din[5];

  // Read data goes straight into these flops, which sit at the macro pins.
  always_ff @(posedge clk_core) begin
    dout[0] <= cov_mem0_dout;
    dout[1] <= cov_mem1_dout;
    dout[2] <= cov_mem2_dout;
    dout[3] <= cov_mem3_dout;
    dout[4] <= coup_mem0_dout;
    dout[5] <= coup_mem1_dout;
  end

  // OPERAND SELECT
  // Samples 0 to 3 are the antennas, 4 is the transmit reference s. The operands
  // of product group n are selected in step n - 1 and registered at Cn, so group 1
  // is taken in the cycle that ends at C1, while the core first sees the beat. The
  // selects are decoded one step ahead into one-hot registers.
  logic signed [11:0] sample_i [5];
  logic signed [11:0] sample_q [5];
  logic [2:0]         index_a;
  logic [2:0]         index_b;
  logic [2:0]         index_c;
  logic               diagonal_next;
  logic [4:0]         one_hot_a;
  logic [4:0]         one_hot_b;
  logic [4:0]         one_hot_c;
  logic [4:0]         pick_a;          // one-hot operand selects of the four multipliers
  logic [4:0]         pick_b;
  logic [4:0]         pick_left2_i;
  logic [4:0]         pick_left2_q;
  logic [4:0]         pick_right2;
  logic [4:0]         pick_left3_i;
  logic [4:0]         pick_left3_q;
  logic [4:0]         pick_right3;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      sample_i[index] = beat_data[24 * index +: 12];
      sample_q[index] = beat_data[24 * index + 12 +: 12];
    end
  end

  // group step_next + 1, the idle step selecting group 1
  always_comb begin
    case (step_next)
      4'd0: index_a = 3'd0;
      4'd1: index_a = 3'd2;
      4'd2: index_a = 3'd0;
      4'd3: index_a = 3'd1;
      4'd4: index_a = 3'd2;
      4'd5: index_a = 3'd3;
      4'd6: index_a = 3'd1;
      4'd7: index_a = 3'd2;
      4'd8: index_a = 3'd2;
      4'd9: index_a = 3'd3;
      4'd10: index_a = 3'd3;
      4'd11: index_a = 3'd3;
      default: index_a = 3'd4;
    endcase
  end

  always_comb begin
    case (step_next)
      4'd6: index_b = 3'd0;
      4'd7: index_b = 3'd0;
      4'd8: index_b = 3'd1;
      4'd9: index_b = 3'd0;
      4'd10: index_b = 3'd1;
      4'd11: index_b = 3'd2;
      default: index_b = 3'd4;
    endcase
  end

  assign index_c = (step_next == 4'd1) ? 3'd3 : 3'd1;
  assign diagonal_next = (step_next == 4'd0) | (step_next == 4'd1);

  assign one_hot_a = 5'd1 << index_a;
  assign one_hot_b = 5'd1 << index_b;
  assign one_hot_c = 5'd1 << index_c;

  // unit A squares sample a on the diagonal, unit B squares sample c
  always_ff @(posedge clk_core) begin
    pick_a <= one_hot_a;
    pick_b <= diagonal_next ? one_hot_a : one_hot_b;
    pick_left2_i <= diagonal_next ? one_hot_c : 5'd0;
    pick_left2_q <= diagonal_next ? 5'd0 : one_hot_a;
    pick_right2 <= diagonal_next ? one_hot_c : one_hot_b;
    pick_left3_i <= diagonal_next ? 5'd0 : one_hot_a;
    pick_left3_q <= diagonal_next ? one_hot_c : 5'd0;
    pick_right3 <= diagonal_next ? one_hot_c : one_hot_b;
  end

  function automatic logic signed [11:0] pick(input logic [4:0] one_hot, input logic signed [11:0] values [5]);
    logic signed [11:0] result;
    result = 12'sd0;
    for (int index = 0; index < 5; index++) begin
      result = result | (one_hot[index] ? values[index] : 12'sd0);
    end
    return result;
  endfunction

  // PRODUCTS
  // Unit A takes a.I b.I + a.Q b.Q. Unit B takes c.Q d.I - c.I d.Q, or c.I c.I + c.Q c.Q
  // in the two diagonal groups.
  logic signed [11:0] left [4];
  logic signed [11:0] right [4];
  logic signed [23:0] product [4];

  always_ff @(posedge clk_core) begin
    left[0] <= pick(pick_a, sample_i);
    right[0] <= pick(pick_b, sample_i);
    left[1] <= pick(pick_a, sample_q);
    right[1] <= pick(pick_b, sample_q);
    left[2] <= pick(pick_left2_i, sample_i) | pick(pick_left2_q, sample_q);
    right[2] <= pick(pick_right2, sample_i);
    left[3] <= pick(pick_left3_i, sample_i) | pick(pick_left3_q, sample_q);
    right[3] <= pick(pick_right3, sample_q);
  end

  for (genvar index = 0; index < 4; index++) begin : g_mult
    sfs_cov_mult u_mult (
      .clk_core (clk_core),
      .left     (left[index]),
      .right    (right[index]),
      .product  (product[index])
    );
  end

  // POWER
  // |s|^2 on a squarer of its own, s.I squared at C2 and s.Q at C3, then rounded and
  // limited to the sigma_t^2 field at C4.
  logic signed [11:0] square_operand;
  logic signed [23:0] square;
  logic [22:0]        square_first;
  logic [22:0]        power_round;
  logic [15:0]        power;
  logic               clk_square;
  logic               clk_power;

  always_ff @(posedge clk_core) begin
    square_operand <= (step == 4'd1) ? sample_q[4] : sample_i[4];
  end

  sfs_cov_mult u_square (
    .clk_core (clk_core),
    .left     (square_operand),
    .right    (square_operand),
    .product  (square)
  );

  assign power_round = 23'((24'(square_first) + 24'(square[22:0]) + 24'd1) >> 1);

  sfs_clock_gate u_gate_square (
    .clk         (clk_core),
    .enable      (step == 4'd2),
    .test_enable (scan_en),
    .gclk        (clk_square)
  );

  sfs_clock_gate u_gate_power (
    .clk         (clk_core),
    .enable      (step == 4'd3),
    .test_enable (scan_en),
    .gclk        (clk_power)
  );

  always_ff @(posedge clk_square) begin
    square_first <= square[22:0];
  end

  always_ff @(posedge clk_power) begin
    power <= (|power_round[22:16]) ? 16'hFFFF : power_round[15:0];
  end

  // BLEND CONTROL
  // Group n is aligned in step n + 1 and blended in step n + 2. The old value of
  // every blend is selected from the read data one step ahead into a register,
  // and for the off-diagonals moved to the new exponent of R on the way, so the
  // read data flops at the macro pins feed only this selection and the
  // alignment of group 1.
  logic [15:0]        dout_field [6][4];
  logic [3:0]         r_exponent_read;
  logic [3:0]         r_exponent_old;
  logic [3:0]         p_exponent_old;
  logic [11:0]        old_pick;        // one-hot old field of the next step
  logic               rescale;         // the next step blends an off-diagonal
  logic               align_first;
  logic               align_subtract;
  logic               coupling_next;
  logic [3:0]         align_exponent;
  logic [3:0]         k_less;
  logic               clk_copy;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      for (int field = 0; field < 4; field++) begin
        dout_field[index][field] = dout[index][16 * field +: 16];
      end
    end
    for (int index = 4; index < 6; index++) begin
      for (int field = 0; field < 4; field++) begin
        dout_field[index][field] = 16'(signed'(dout[index][MANTISSA * field +: MANTISSA]));
      end
    end
  end

  assign r_exponent_read = dout[5][55:52];
  assign coupling_next = (step_next >= 4'd5) & (step_next <= 4'd8);

  always_ff @(posedge clk_core) begin
    old_pick <= ((step_next >= 4'd2) & (step_next <= 4'd13)) ? 12'd1 << (step_next - 4'd2) : 12'd0;
    rescale <= (step_next >= 4'd8) & (step_next <= 4'd13);
    align_first <= (step_next == 4'd2);
    align_subtract <= (step_next != 4'd2) & (step_next != 4'd3);
    k_less <= coupling_next ? coup_less : 4'(cov_less);
    if (step_next == 4'd3) begin
      align_exponent <= r_exponent_read;
    end else if (step_next <= 4'd7) begin
      align_exponent <= dout[4][55:52];
    end else begin
      align_exponent <= r_exponent_new;
    end
  end

  // The two exponents and the old sigma_t^2 share this gate.
  sfs_clock_gate u_gate_copy (
    .clk         (clk_core),
    .enable      (step == 4'd2),
    .test_enable (scan_en),
    .gclk        (clk_copy)
  );

  always_ff @(posedge clk_copy) begin
    r_exponent_old <= r_exponent_read;
    p_exponent_old <= dout[4][55:52];
  end

  // fields of unit A and unit B for groups 1 to 12
  logic [15:0] option_a [12];
  logic [15:0] option_b [12];

  assign option_a[0] = dout_field[0][0];
  assign option_a[1] = dout_field[0][2];
  assign option_a[2] = dout_field[4][0];
  assign option_a[3] = dout_field[4][2];
  assign option_a[4] = dout_field[5][0];
  assign option_a[5] = dout_field[5][2];
  assign option_a[6] = dout_field[1][0];
  assign option_a[7] = dout_field[1][2];
  assign option_a[8] = dout_field[2][2];
  assign option_a[9] = dout_field[2][0];
  assign option_a[10] = dout_field[3][0];
  assign option_a[11] = dout_field[3][2];

  assign option_b[0] = dout_field[0][1];
  assign option_b[1] = dout_field[0][3];
  assign option_b[2] = dout_field[4][1];
  assign option_b[3] = dout_field[4][3];
  assign option_b[4] = dout_field[5][1];
  assign option_b[5] = dout_field[5][3];
  assign option_b[6] = dout_field[1][1];
  assign option_b[7] = dout_field[1][3];
  assign option_b[8] = dout_field[2][3];
  assign option_b[9] = dout_field[2][1];
  assign option_b[10] = dout_field[3][1];
  assign option_b[11] = dout_field[3][3];

  logic               r_grow;
  logic               r_shrink;
  logic [3:0]         r_up;
  logic signed [16:0] selected_a;
  logic signed [16:0] selected_b;
  logic signed [16:0] next_old_a;
  logic signed [16:0] next_old_b;
  logic signed [16:0] old_a;
  logic signed [16:0] old_b;

  always_comb begin
    selected_a = 17'sd0;
    selected_b = 17'sd0;
    for (int index = 0; index < 12; index++) begin
      selected_a = selected_a | (old_pick[index] ? 17'(signed'(option_a[index])) : 17'sd0);
      selected_b = selected_b | (old_pick[index] ? 17'(signed'(option_b[index])) : 17'sd0);
    end
    if (rescale & r_grow) begin
      next_old_a = selected_a >>> r_up;
      next_old_b = selected_b >>> r_up;
    end else if (rescale & r_shrink) begin
      next_old_a = selected_a <<< 1;
      next_old_b = selected_b <<< 1;
    end else begin
      next_old_a = selected_a;
      next_old_b = selected_b;
    end
  end

  always_ff @(posedge clk_core) begin
    old_a <= next_old_a;
    old_b <= next_old_b;
  end

  // BLEND
  logic        [3:0]  exponent;
  logic        [23:0] new_a;
  logic        [23:0] new_b;
  logic        [31:0] dither;
  logic               advance;
  logic [AVG_COUP_MAX-1:0] draw_a;
  logic [AVG_COUP_MAX-1:0] draw_b;

  assign exponent = align_first ? r_exponent_read : align_exponent;

  assign advance = (step >= STEP_FIRST_BLEND) & (step <= STEP_LAST_BLEND);

  sfs_cov_lfsr u_lfsr (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .advance    (advance),
    .state      (dither)
  );

  // Draws above 8 bits are taken only by p, at blend steps where sigma_t^2 draws
  // nothing. Their high bits come from the byte 16 places above the draw, which
  // no unit takes in that step, so the low 8 bits stay those of the 8-bit draw.
  assign draw_a = AVG_COUP_MAX'({dither[23:16], dither[7:0]});
  assign draw_b = AVG_COUP_MAX'({dither[31:24], dither[15:8]});

  sfs_cov_blend #(
    .DITHER_BITS (AVG_COUP_MAX)
  ) u_blend_a (
    .clk_core  (clk_core),
    .first     (product[0]),
    .second    (product[1]),
    .subtract  (1'b0),
    .exponent  (exponent),
    .old_value (old_a),
    .k_less    (k_less),
    .dither    (draw_a),
    .new_value (new_a)
  );

  sfs_cov_blend #(
    .DITHER_BITS (AVG_COUP_MAX)
  ) u_blend_b (
    .clk_core  (clk_core),
    .first     (product[2]),
    .second    (product[3]),
    .subtract  (align_subtract),
    .exponent  (exponent),
    .old_value (old_b),
    .k_less    (k_less),
    .dither    (draw_b),
    .new_value (new_b)
  );

  // SIGMA
  // Blended at step 4 in a narrow adder of its own, old (2^k - 1) + P + dither. The
  // draw is the generator state of the first blend step, kept for one step, with its
  // high bits from [23:16], which no unit takes in that step. The largest total,
  // (2^16 - 1) 2^k + 2^k - 1 = 2^(16 + k) - 1, needs 16 + AVG_COUP_MAX bits.
  localparam int SIGMA_TOTAL_BITS = 16 + AVG_COUP_MAX;
  localparam logic [AVG_COUP_MAX-1:0] DRAW_ONES = '1;

  logic [15:0]                 sigma_old;
  logic [AVG_COUP_MAX-1:0]     sigma_draw;
  logic [AVG_COUP_MAX-1:0]     sigma_dither;
  logic [SIGMA_TOTAL_BITS-1:0] sigma_total;
  logic [15:0]                 sigma;
  logic                        clk_dither;
  logic                        clk_sigma;

  assign sigma_draw = AVG_COUP_MAX'({dither[23:16], dither[31:24]});

  always_ff @(posedge clk_copy) begin
    sigma_old <= {dout[5][63:56], dout[4][63:56]};
  end

  sfs_clock_gate u_gate_dither (
    .clk         (clk_core),
    .enable      (step == STEP_FIRST_BLEND),
    .test_enable (scan_en),
    .gclk        (clk_dither)
  );

  always_ff @(posedge clk_dither) begin
    sigma_dither <= sigma_draw & ~((DRAW_ONES << 1) << coup_less);
  end

  assign sigma_total = ((SIGMA_TOTAL_BITS'(sigma_old) << 1) << coup_less) - SIGMA_TOTAL_BITS'(sigma_old)
                       + SIGMA_TOTAL_BITS'(power) + SIGMA_TOTAL_BITS'(sigma_dither);

  sfs_clock_gate u_gate_sigma (
    .clk         (clk_core),
    .enable      ((step == STEP_SIGMA) | in_reset),
    .test_enable (scan_en),
    .gclk        (clk_sigma)
  );

  always_ff @(posedge clk_sigma or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sigma <= 16'd0;
    end else begin
      sigma <= 16'((sigma_total >> 1) >> coup_less);
    end
  end

  // NORMALIZATION
  // The four diagonals set the exponent of R at step 5 (largest bit length 14),
  // the eight coupling values that of p at step 9 (largest bit length 12). Two
  // shared normalizers then take two values per step from the head of each chain
  // and put them back at its tail, the diagonals at steps 6 and 7 and the
  // coupling values at steps 10 to 13.
  logic signed [23:0] diagonal [4];
  logic signed [23:0] coupling_value [8];
  logic [23:0]        r_magnitude;
  logic [22:0]        p_magnitude;
  logic [3:0]         r_up_now;
  logic [3:0]         p_up_now;
  logic               r_grow_now;
  logic               r_shrink_now;
  logic               p_grow_now;
  logic               p_shrink_now;
  logic               p_grow;
  logic               p_shrink;
  logic [3:0]         p_up;
  logic               normalize_r;
  logic               normalize_p;
  logic [15:0]        normalized [2];
  logic               clk_r_decision;
  logic               clk_p_decision;

  always_comb begin
    r_magnitude = diagonal[0] | diagonal[1] | diagonal[2] | diagonal[3];
    r_up_now = 4'd0;
    for (int bit_index = 14; bit_index < 24; bit_index++) begin
      if (r_magnitude[bit_index]) begin
        r_up_now = 4'(bit_index - 13);
      end
    end
    p_magnitude = 23'd0;
    for (int index = 0; index < 8; index++) begin
      p_magnitude = p_magnitude | (coupling_value[index][22:0] ^ {23{coupling_value[index][23]}});
    end
    p_up_now = 4'd0;
    for (int bit_index = 12; bit_index < 23; bit_index++) begin
      if (p_magnitude[bit_index]) begin
        p_up_now = 4'(bit_index - 11);
      end
    end
  end

  assign r_grow_now = |r_magnitude[23:14];
  assign r_shrink_now = ~|r_magnitude[23:13] & (r_exponent_old != 4'd0);
  assign p_grow_now = |p_magnitude[22:12];
  assign p_shrink_now = ~|p_magnitude[22:11] & (p_exponent_old != 4'd0);

  // decision and new exponent of R
  sfs_clock_gate u_gate_r_decision (
    .clk         (clk_core),
    .enable      ((step == STEP_R_DECIDE) | in_reset),
    .test_enable (scan_en),
    .gclk        (clk_r_decision)
  );

  always_ff @(posedge clk_r_decision) begin
    r_grow <= r_grow_now;
    r_shrink <= r_shrink_now;
    r_up <= r_up_now;
  end

  always_ff @(posedge clk_r_decision or negedge rst_core_n) begin
    if (!rst_core_n) begin
      r_exponent_new <= 4'd0;
    end else if (r_grow_now) begin
      r_exponent_new <= r_exponent_old + r_up_now;
    end else if (r_shrink_now) begin
      r_exponent_new <= r_exponent_old - 4'd1;
    end else begin
      r_exponent_new <= r_exponent_old;
    end
  end

  // decision and new exponent of p
  sfs_clock_gate u_gate_p_decision (
    .clk         (clk_core),
    .enable      ((step == STEP_P_DECIDE) | in_reset),
    .test_enable (scan_en),
    .gclk        (clk_p_decision)
  );

  always_ff @(posedge clk_p_decision) begin
    p_grow <= p_grow_now;
    p_shrink <= p_shrink_now;
    p_up <= p_up_now;
  end

  always_ff @(posedge clk_p_decision or negedge rst_core_n) begin
    if (!rst_core_n) begin
      p_exponent_new <= 4'd0;
    end else if (p_grow_now) begin
      p_exponent_new <= p_exponent_old + p_up_now;
    end else if (p_shrink_now) begin
      p_exponent_new <= p_exponent_old - 4'd1;
    end else begin
      p_exponent_new <= p_exponent_old;
    end
  end

  function automatic logic [15:0] normalize(input logic signed [23:0] value, input logic grow,
                                            input logic shrink, input logic [3:0] up);
    logic signed [23:0] shifted;
    shifted = value >>> up;
    if (grow) begin
      return shifted[15:0];
    end else if (shrink) begin
      return {value[14:0], 1'b0};
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk_core) begin
    normalize_r <= (step_next == 4'd6) | (step_next == 4'd7);
    normalize_p <= (step_next >= 4'd10) & (step_next <= 4'd13);
  end

  logic signed [23:0] head [2];
  logic               grow;
  logic               shrink;
  logic [3:0]         up;

  assign head[0] = normalize_r ? diagonal[0] : coupling_value[0];
  assign head[1] = normalize_r ? diagonal[1] : coupling_value[1];
  assign grow = normalize_r ? r_grow : p_grow;
  assign shrink = normalize_r ? r_shrink : p_shrink;
  assign up = normalize_r ? r_up : p_up;
  assign normalized[0] = normalize(head[0], grow, shrink, up);
  assign normalized[1] = normalize(head[1], grow, shrink, up);

  // BLENDED VALUES
  // Every pair of fields has a gate of its own, open at its blend step and, in the
  // two chains, at every normalization step.
  logic [15:0]        off_field [12];  // R10 to R32, I and Q
  logic signed [23:0] coupling_shifted [8];
  logic               clk_diagonal_head;
  logic               clk_diagonal_tail;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      coupling_shifted[index] = coupling_value[index + 2];
    end
    coupling_shifted[6] = 24'(signed'(normalized[0]));
    coupling_shifted[7] = 24'(signed'(normalized[1]));
  end

  // R00 and R11, the head of the diagonal chain
  sfs_clock_gate u_gate_diagonal_head (
    .clk         (clk_core),
    .enable      ((step == 4'd3) | normalize_r | in_reset),
    .test_enable (scan_en),
    .gclk        (clk_diagonal_head)
  );

  always_ff @(posedge clk_diagonal_head or negedge rst_core_n) begin
    if (!rst_core_n) begin
      diagonal[0] <= 24'sd0;
      diagonal[1] <= 24'sd0;
    end else if (normalize_r) begin
      diagonal[0] <= diagonal[2];
      diagonal[1] <= diagonal[3];
    end else begin
      diagonal[0] <= new_a;
      diagonal[1] <= new_b;
    end
  end

  // R22 and R33, the tail
  sfs_clock_gate u_gate_diagonal_tail (
    .clk         (clk_core),
    .enable      ((step == 4'd4) | normalize_r | in_reset),
    .test_enable (scan_en),
    .gclk        (clk_diagonal_tail)
  );

  always_ff @(posedge clk_diagonal_tail or negedge rst_core_n) begin
    if (!rst_core_n) begin
      diagonal[2] <= 24'sd0;
      diagonal[3] <= 24'sd0;
    end else if (normalize_r) begin
      diagonal[2] <= 24'(signed'(normalized[0]));
      diagonal[3] <= 24'(signed'(normalized[1]));
    end else begin
      diagonal[2] <= new_a;
      diagonal[3] <= new_b;
    end
  end

  // p0 to p3, blended at steps 5 to 8
  for (genvar pair = 0; pair < 4; pair++) begin : g_coupling
    logic clk_coupling;

    sfs_clock_gate u_gate_coupling (
      .clk         (clk_core),
      .enable      ((step == 4'(5 + pair)) | normalize_p | in_reset),
      .test_enable (scan_en),
      .gclk        (clk_coupling)
    );

    always_ff @(posedge clk_coupling or negedge rst_core_n) begin
      if (!rst_core_n) begin
        coupling_value[2 * pair] <= 24'sd0;
        coupling_value[2 * pair + 1] <= 24'sd0;
      end else if (normalize_p) begin
        coupling_value[2 * pair] <= coupling_shifted[2 * pair];
        coupling_value[2 * pair + 1] <= coupling_shifted[2 * pair + 1];
      end else begin
        coupling_value[2 * pair] <= new_a;
        coupling_value[2 * pair + 1] <= new_b;
      end
    end
  end

  // R10 to R32, blended at steps 9 to 14
  for (genvar pair = 0; pair < 6; pair++) begin : g_off_field
    logic clk_off_field;

    sfs_clock_gate u_gate_off_field (
      .clk         (clk_core),
      .enable      ((step == 4'(9 + pair)) | in_reset),
      .test_enable (scan_en),
      .gclk        (clk_off_field)
    );

    always_ff @(posedge clk_off_field or negedge rst_core_n) begin
      if (!rst_core_n) begin
        off_field[2 * pair] <= 16'd0;
        off_field[2 * pair + 1] <= 16'd0;
      end else begin
        off_field[2 * pair] <= new_a[15:0];
        off_field[2 * pair + 1] <= new_b[15:0];
      end
    end
  end

  // HOLDING REGISTER
  // Loaded at C15 with R32 taken from the blend outputs. The p mantissas go out
  // sign-extended in the 14-bit fields the solver reads, and neither exponent is
  // passed on.
  logic [13:0] hold_field [8];
  logic [255:0] hold_r_next;
  logic [127:0] hold_p_next;
  logic        clk_hold_tag;
  logic [3:0]  clk_hold_r;
  logic [1:0]  clk_hold_p;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      hold_field[index] = 14'(signed'(coupling_value[index][12:0]));
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hold_valid <= 1'b0;
    end else if (step == STEP_LAST_BLEND) begin
      hold_valid <= 1'b1;
    end else if (hold_take) begin
      hold_valid <= 1'b0;
    end
  end

  // The holding register's 398 bits take one gate per group of at most 64, so that
  // the flops of each gate sit together and its branch of the clock tree stays as
  // shallow as the others.
  assign hold_r_next = {new_b[15:0], new_a[15:0], din[3][31:0], din[2], din[1], din[0]};
  assign hold_p_next = {sigma[15:8], hold_field[7], hold_field[6], hold_field[5], hold_field[4],
                        sigma[7:0], hold_field[3], hold_field[2], hold_field[1], hold_field[0]};

  sfs_clock_gate u_gate_hold_tag (
    .clk         (clk_core),
    .enable      (step == STEP_LAST_BLEND),
    .test_enable (scan_en),
    .gclk        (clk_hold_tag)
  );

  always_ff @(posedge clk_hold_tag) begin
    hold_tone <= beat_tone;
    hold_loading <= sym_loading;
    hold_freeze <= sym_freeze;
  end

  for (genvar part = 0; part < 4; part++) begin : g_hold_r
    sfs_clock_gate u_gate_hold_r (
      .clk         (clk_core),
      .enable      (step == STEP_LAST_BLEND),
      .test_enable (scan_en),
      .gclk        (clk_hold_r[part])
    );

    always_ff @(posedge clk_hold_r[part]) begin
      hold_r[64*part +: 64] <= hold_r_next[64*part +: 64];
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_hold_p
    sfs_clock_gate u_gate_hold_p (
      .clk         (clk_core),
      .enable      (step == STEP_LAST_BLEND),
      .test_enable (scan_en),
      .gclk        (clk_hold_p[part])
    );

    always_ff @(posedge clk_hold_p[part]) begin
      hold_p[64*part +: 64] <= hold_p_next[64*part +: 64];
    end
  end

  // WRITE DATA
  always_comb begin
    din[0] = {diagonal[3][15:0], diagonal[2][15:0], diagonal[1][15:0], diagonal[0][15:0]};
    din[1] = {off_field[3], off_field[2], off_field[1], off_field[0]};
    din[2] = {off_field[5], off_field[4], off_field[7], off_field[6]};
    din[3] = {off_field[11], off_field[10], off_field[9], off_field[8]};
    din[4] = {sigma[7:0], p_exponent_new, coupling_value[3][12:0], coupling_value[2][12:0],
              coupling_value[1][12:0], coupling_value[0][12:0]};
    din[5] = {sigma[15:8], r_exponent_new, coupling_value[7][12:0], coupling_value[6][12:0],
              coupling_value[5][12:0], coupling_value[4][12:0]};
  end

endmodule
