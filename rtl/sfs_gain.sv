// Transmit gain from the residual coupling after combining, set once per symbol.
module sfs_gain (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_all_n,
  input  logic         status_run,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [119:0] beat_data,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [1:0]   sym_ctrl,
  input  logic [11:0]  sym_gain_min,
  input  logic [11:0]  sym_gain_max,
  input  logic [11:0]  sym_gain_step,

  input  logic         y_valid,
  input  logic [31:0]  y_data,

  output logic [11:0]  gain,
  output logic [15:0]  residual,
  output logic [31:0]  symbol_count
);

  localparam logic [11:0] RESET_GAIN = 12'h010;
  localparam logic [12:0] K_MANTISSA = 13'd2913;   // 0.1778 * 2^14
  localparam logic [12:0] K_MARGIN = 13'd2062;     // 0.1259 * 2^14
  localparam logic [23:0] B_FLOOR = 24'd64;
  localparam logic [3:0]  GROUP_BEATS = 4'd8;

  // BEAT START
  logic        beat_valid_q;
  logic        start_q;
  logic        previous_last;
  logic        before_end;
  logic [11:0] current_min;
  logic [11:0] current_max;
  logic [11:0] current_step;
  logic        current_freeze;
  logic        current_frozen;
  logic        clk_current;

  assign before_end = start_q & beat_first & ~previous_last;

  // previous_last starts high so that the first beat after reset ends nothing
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      beat_valid_q <= 1'b0;
      start_q <= 1'b0;
      previous_last <= 1'b1;
    end else begin
      beat_valid_q <= beat_valid;
      start_q <= beat_valid & ~beat_valid_q;
      if (start_q) begin
        previous_last <= beat_last;
      end
    end
  end

  sfs_clock_gate u_gate_current (
    .clk         (clk_core),
    .enable      (start_q),
    .test_enable (scan_en),
    .gclk        (clk_current)
  );

  // The symbol's settings are copied at C2, after any job of the previous
  // symbol has taken the old copy at the same edge.
  always_ff @(posedge clk_current) begin
    current_min <= sym_gain_min;
    current_max <= sym_gain_max;
    current_step <= sym_gain_step;
    current_freeze <= sym_ctrl[1];
    current_frozen <= sym_ctrl[0];
  end

  // COMBINER OUTPUT CAPTURE
  logic               y_valid_q;
  logic               y_start;
  logic [5:0]         y_pipe;       // y_pipe[n] is high in cycle C12 + n
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [11:0] s_i;
  logic signed [11:0] s_q;
  logic               y_last;

  // y_data holds while y_valid is high (to C14) and the beat register to C15,
  // so the three product cycles C12 to C14 read them directly.
  assign y_start = y_valid & ~y_valid_q;
  assign y_i = y_data[15:0];
  assign y_q = y_data[31:16];
  assign s_i = beat_data[107:96];
  assign s_q = beat_data[119:108];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      y_valid_q <= 1'b0;
      y_pipe <= 6'd0;
    end else begin
      y_valid_q <= y_valid;
      y_pipe <= {y_pipe[4:0], y_start};
    end
  end

  always_ff @(posedge clk_core) begin
    if (y_start) begin
      y_last <= beat_last;
    end
  end

  // SHARED MULTIPLIERS
  // Beat products in cycles C12 to C14, the squares of a closed group two
  // cycles after its job. Jobs are at C2 and C18 of a beat, so the two uses
  // never meet.
  logic               square_pulse;
  logic [10:0]        part_i;
  logic [10:0]        part_q;
  logic signed [15:0] multiplicand_0;
  logic signed [11:0] multiplier_0;
  logic signed [15:0] multiplicand_1;
  logic signed [11:0] multiplier_1;
  logic signed [27:0] product_0;
  logic signed [27:0] product_1;

  always_comb begin
    if (y_pipe[0]) begin
      multiplicand_0 = y_i;
      multiplier_0 = s_i;
      multiplicand_1 = y_q;
      multiplier_1 = s_q;
    end else if (y_pipe[1]) begin
      multiplicand_0 = y_q;
      multiplier_0 = s_i;
      multiplicand_1 = y_i;
      multiplier_1 = s_q;
    end else if (y_pipe[2]) begin
      multiplicand_0 = {{4{s_i[11]}}, s_i};
      multiplier_0 = s_i;
      multiplicand_1 = {{4{s_q[11]}}, s_q};
      multiplier_1 = s_q;
    end else begin
      multiplicand_0 = {5'd0, part_i};
      multiplier_0 = {1'b0, part_i};
      multiplicand_1 = {5'd0, part_q};
      multiplier_1 = {1'b0, part_q};
    end
  end

  sfs_gain_mult u_mult_0 (
    .clk_core     (clk_core),
    .multiplicand (multiplicand_0),
    .multiplier   (multiplier_0),
    .product      (product_0)
  );

  sfs_gain_mult u_mult_1 (
    .clk_core     (clk_core),
    .multiplicand (multiplicand_1),
    .multiplier   (multiplier_1),
    .product      (product_1)
  );

  // TONE PRODUCTS AND POWER REFERENCE
  logic signed [28:0] tone_i;
  logic signed [28:0] tone_q;
  logic [23:0]        tone_b;
  logic [26:0]        acc_b;
  logic [26:0]        reference;
  logic [3:0]         group_beats;
  logic               group_fresh;
  logic               after_check;
  logic               after_end;
  logic               group_full;
  logic               group_restart;
  logic               tone_counts;
  logic               job_end;
  logic               job_fire;
  logic               load_accumulator;
  logic               load_reference;
  logic               clk_tone_i;
  logic               clk_tone_q;
  logic               clk_tone_b;
  logic               clk_accumulator;
  logic               clk_reference;

  assign after_check = y_pipe[5];
  assign after_end = after_check & y_last;
  assign group_full = after_check & (group_beats == GROUP_BEATS);
  assign job_end = after_end;
  assign group_restart = group_full | after_end | before_end;
  assign job_fire = after_check;

  // A tone counts at or above the floor and a quarter of the mean power of
  // the last full group of eight.
  assign tone_counts = after_check & (tone_b >= B_FLOOR) & ({tone_b, 5'd0} >= {2'd0, reference});

  // The tone registers hold until C14 of the next beat, at least 12 cycles
  // after the job, and the job stages read them up to J + 2.
  sfs_clock_gate u_gate_tone_i (
    .clk         (clk_core),
    .enable      (y_pipe[2]),
    .test_enable (scan_en),
    .gclk        (clk_tone_i)
  );

  sfs_clock_gate u_gate_tone_q (
    .clk         (clk_core),
    .enable      (y_pipe[3]),
    .test_enable (scan_en),
    .gclk        (clk_tone_q)
  );

  sfs_clock_gate u_gate_tone_b (
    .clk         (clk_core),
    .enable      (y_pipe[4]),
    .test_enable (scan_en),
    .gclk        (clk_tone_b)
  );

  always_ff @(posedge clk_tone_i) begin
    tone_i <= 29'(product_0) + 29'(product_1);
  end

  always_ff @(posedge clk_tone_q) begin
    tone_q <= 29'(product_0) - 29'(product_1);
  end

  always_ff @(posedge clk_tone_b) begin
    tone_b <= 24'(product_0) + 24'(product_1);
  end

  // A gate of a register with a reset also opens while the reset is low. A
  // reset that is low from time zero has no falling edge in simulation, and
  // such a register would otherwise take it at a clock edge that never comes.
  assign load_accumulator = (y_pipe[4] & ~group_restart) | ~rst_core_n;
  assign load_reference = group_full | ~rst_core_n;

  sfs_clock_gate u_gate_accumulator (
    .clk         (clk_core),
    .enable      (load_accumulator),
    .test_enable (scan_en),
    .gclk        (clk_accumulator)
  );

  sfs_clock_gate u_gate_reference (
    .clk         (clk_core),
    .enable      (load_reference),
    .test_enable (scan_en),
    .gclk        (clk_reference)
  );

  always_ff @(posedge clk_accumulator or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acc_b <= 27'd0;
    end else begin
      acc_b <= (group_fresh ? 27'd0 : acc_b) + 27'(product_0) + 27'(product_1);
    end
  end

  always_ff @(posedge clk_reference or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reference <= 27'd0;
    end else begin
      reference <= acc_b;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      group_beats <= 4'd0;
      group_fresh <= 1'b1;
    end else begin
      if (group_restart) begin
        group_beats <= 4'd0;
        group_fresh <= 1'b1;
      end else begin
        if (y_start) begin
          group_beats <= group_beats + 4'd1;
        end
        if (y_pipe[4]) begin
          group_fresh <= 1'b0;
        end
      end
    end
  end

  // SYMBOL END BEFORE A BEAT
  // A symbol that ends before a beat_first beat has no tone of its own, so it
  // skips the residual stages and reaches the symbol maximum 32 cycles after
  // C2, the slot a job of that edge would reach it in. Beats are 16 or more
  // cycles apart, so two such ends can be in flight, one per counter.
  logic [4:0] before_wait_0;
  logic [4:0] before_wait_1;
  logic       before_ready;

  assign before_ready = (before_wait_1 == 5'd1);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      before_wait_0 <= 5'd0;
      before_wait_1 <= 5'd0;
    end else begin
      if (before_end) begin
        before_wait_0 <= 5'd16;
      end else if (before_wait_0 != 5'd0) begin
        before_wait_0 <= before_wait_0 - 5'd1;
      end
      if (before_wait_0 == 5'd1) begin
        before_wait_1 <= 5'd16;
      end else if (before_wait_1 != 5'd0) begin
        before_wait_1 <= before_wait_1 - 5'd1;
      end
    end
  end

  // JOB (J)
  logic        job_pulse;
  logic        job_ends;
  logic        job_counts;    // closed a group at or above the floor
  logic [27:0] magnitude_i;
  logic [27:0] magnitude_q;
  logic [23:0] job_b;
  logic [11:0] job_min;
  logic [11:0] job_max;
  logic [11:0] job_step;
  logic        job_freeze;
  logic        job_frozen;
  logic        clk_job;

  assign magnitude_i = tone_i[28] ? 28'(-tone_i) : tone_i[27:0];
  assign magnitude_q = tone_q[28] ? 28'(-tone_q) : tone_q[27:0];
  assign job_b = tone_b;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      job_pulse <= 1'b0;
    end else begin
      job_pulse <= job_fire;
    end
  end

  sfs_clock_gate u_gate_job (
    .clk         (clk_core),
    .enable      (job_fire),
    .test_enable (scan_en),
    .gclk        (clk_job)
  );

  always_ff @(posedge clk_job) begin
    job_ends <= job_end;
    job_counts <= tone_counts;
    job_min <= current_min;
    job_max <= current_max;
    job_step <= current_step;
    job_freeze <= current_freeze;
    job_frozen <= current_frozen;
  end

  // LEADING ONES (J + 1)
  logic [27:0] magnitude_or;
  logic [4:0]  a_top;
  logic [4:0]  b_top;
  logic        norm_pulse;
  logic [4:0]  norm_a_top;
  logic [4:0]  norm_b_top;
  logic        norm_zero;
  logic        clk_leading;

  assign magnitude_or = magnitude_i | magnitude_q;

  always_comb begin
    a_top = 5'd0;
    for (int n = 1; n < 28; n++) begin
      if (magnitude_or[n]) begin
        a_top = 5'(n);
      end
    end
  end

  always_comb begin
    b_top = 5'd0;
    for (int n = 1; n < 24; n++) begin
      if (job_b[n]) begin
        b_top = 5'(n);
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      norm_pulse <= 1'b0;
    end else begin
      norm_pulse <= job_pulse;
    end
  end

  sfs_clock_gate u_gate_leading (
    .clk         (clk_core),
    .enable      (job_pulse),
    .test_enable (scan_en),
    .gclk        (clk_leading)
  );

  always_ff @(posedge clk_leading) begin
    norm_a_top <= a_top;
    norm_b_top <= b_top;
    norm_zero <= (magnitude_or == 28'd0);
  end

  // NORMALIZATION (J + 2)
  // The larger part of A goes to [1024, 2047] and B to [2048, 4095], both
  // by one right shift of a zero-extended copy. The exponent is kept plus 32,
  // less 2 because the combiner's y is four times w^H x.
  logic [37:0] wide_i;
  logic [37:0] wide_q;
  logic [34:0] wide_b;
  logic [11:0] b_norm;
  logic [5:0]  exponent_base;
  logic        clk_normalized;

  assign wide_i = {magnitude_i, 10'd0} >> norm_a_top;
  assign wide_q = {magnitude_q, 10'd0} >> norm_a_top;
  assign wide_b = {job_b, 11'd0} >> norm_b_top;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      square_pulse <= 1'b0;
    end else begin
      square_pulse <= norm_pulse;
    end
  end

  sfs_clock_gate u_gate_normalized (
    .clk         (clk_core),
    .enable      (norm_pulse),
    .test_enable (scan_en),
    .gclk        (clk_normalized)
  );

  always_ff @(posedge clk_normalized) begin
    part_i <= wide_i[10:0];
    part_q <= wide_q[10:0];
    b_norm <= wide_b[11:0];
    exponent_base <= 6'(6'd30 + {1'b0, norm_a_top} - {1'b0, norm_b_top});
  end

  // SQUARE ROOT (load at J + 5, root at J + 17)
  logic [1:0]  square_wait;
  logic [22:0] square_sum;
  logic        root_done;
  logic [11:0] root;
  logic [11:0] root_b_norm;
  logic [5:0]  root_exponent;
  logic        root_zero;
  logic        root_ends;
  logic        root_counts;
  logic [11:0] root_min;
  logic [11:0] root_max;
  logic [11:0] root_step;
  logic        root_freeze;
  logic        root_frozen;
  logic        clk_root;

  assign square_sum = 23'(product_0) + 23'(product_1);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      square_wait <= 2'd0;
    end else begin
      square_wait <= {square_wait[0], square_pulse};
    end
  end

  sfs_gain_sqrt u_sqrt (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .start      (square_wait[1]),
    .radicand   (square_sum),
    .done       (root_done),
    .root       (root)
  );

  sfs_clock_gate u_gate_root (
    .clk         (clk_core),
    .enable      (square_wait[1]),
    .test_enable (scan_en),
    .gclk        (clk_root)
  );

  always_ff @(posedge clk_root) begin
    root_b_norm <= b_norm;
    root_exponent <= exponent_base;
    root_zero <= norm_zero;
    root_ends <= job_ends;
    root_counts <= job_counts;
    root_min <= job_min;
    root_max <= job_max;
    root_step <= job_step;
    root_freeze <= job_freeze;
    root_frozen <= job_frozen;
  end

  // GROUP RESIDUAL (load at J + 18, quotient at J + 31)
  logic [11:0] root_norm;
  logic        quotient_done;
  logic [12:0] quotient;
  logic [5:0]  ratio_exponent;
  logic        ratio_zero;
  logic        ratio_ends;
  logic        ratio_counts;
  logic [11:0] ratio_min;
  logic [11:0] ratio_max;
  logic [11:0] ratio_step;
  logic        ratio_freeze;
  logic        ratio_frozen;
  logic        clk_ratio;

  // A nonzero root is at least 1024, so one shift normalizes it.
  assign root_norm = root[11] ? root : {root[10:0], 1'b0};

  sfs_gain_divide u_ratio (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .start       (root_done),
    .numerator   ({1'b0, root_norm}),
    .denominator (root_b_norm),
    .done        (quotient_done),
    .quotient    (quotient)
  );

  sfs_clock_gate u_gate_ratio (
    .clk         (clk_core),
    .enable      (root_done),
    .test_enable (scan_en),
    .gclk        (clk_ratio)
  );

  always_ff @(posedge clk_ratio) begin
    ratio_exponent <= root_exponent + {5'd0, root[11]};
    ratio_zero <= root_zero;
    ratio_ends <= root_ends;
    ratio_counts <= root_counts;
    ratio_min <= root_min;
    ratio_max <= root_max;
    ratio_step <= root_step;
    ratio_freeze <= root_freeze;
    ratio_frozen <= root_frozen;
  end

  // SYMBOL MAXIMUM (J + 32)
  logic [5:0]  group_exponent;
  logic [11:0] group_mantissa;
  logic        group_wins;
  logic        best_any;
  logic [5:0]  best_exponent;
  logic [11:0] best_mantissa;
  logic        next_any;
  logic [5:0]  next_exponent;
  logic [11:0] next_mantissa;

  always_comb begin
    if (ratio_zero) begin
      group_exponent = 6'd0;
      group_mantissa = 12'd0;
    end else if (quotient[12]) begin
      group_exponent = ratio_exponent + 6'd1;
      group_mantissa = quotient[12:1];
    end else begin
      group_exponent = ratio_exponent;
      group_mantissa = quotient[11:0];
    end
  end

  logic        tone_valid;
  logic        end_now;
  logic        clk_best;

  assign tone_valid = quotient_done & ratio_counts;
  assign end_now = (quotient_done & ratio_ends) | before_ready;
  assign group_wins = tone_valid & (~best_any | ({group_exponent, group_mantissa} > {best_exponent, best_mantissa}));
  assign next_any = best_any | tone_valid;
  assign next_exponent = group_wins ? group_exponent : best_exponent;
  assign next_mantissa = group_wins ? group_mantissa : best_mantissa;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      best_any <= 1'b0;
    end else if (quotient_done | before_ready) begin
      best_any <= next_any & ~end_now;
    end
  end

  sfs_clock_gate u_gate_best (
    .clk         (clk_core),
    .enable      (quotient_done),
    .test_enable (scan_en),
    .gclk        (clk_best)
  );

  always_ff @(posedge clk_best) begin
    best_exponent <= next_exponent;
    best_mantissa <= next_mantissa;
  end

  // SYMBOL END (load at J + 32)
  logic        end_pulse;
  logic        end_any;
  logic [5:0]  end_exponent;
  logic [11:0] end_mantissa;
  logic [11:0] end_min;
  logic [11:0] end_max;
  logic [11:0] end_step;
  logic        end_freeze;
  logic        end_frozen;
  logic        clk_end;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      end_pulse <= 1'b0;
    end else begin
      end_pulse <= end_now;
    end
  end

  sfs_clock_gate u_gate_end (
    .clk         (clk_core),
    .enable      (end_now),
    .test_enable (scan_en),
    .gclk        (clk_end)
  );

  always_ff @(posedge clk_end) begin
    end_any <= next_any;
    end_exponent <= next_exponent;
    end_mantissa <= next_mantissa;
    end_min <= ratio_min;
    end_max <= ratio_max;
    end_step <= ratio_step;
    end_freeze <= ratio_freeze;
    end_frozen <= ratio_frozen;
  end

  // GAIN TARGET (load at J + 33, quotient at J + 46)
  logic        target_done;
  logic [12:0] target_quotient;
  logic [5:0]  target_shift;
  logic [12:0] target_shifted;
  logic [11:0] target;
  logic [15:0] residual_wide;
  logic [15:0] residual_value;
  logic [12:0] k_value;

  // The full -15 dB only while the weights are frozen, 3 dB more margin while
  // the solver writes them, because a write can raise a tone's residual
  // between the measured symbol and the symbol that the new G applies to.
  assign k_value = end_frozen ? K_MANTISSA : K_MARGIN;

  sfs_gain_divide u_target (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .start       (end_pulse),
    .numerator   (k_value),
    .denominator (end_mantissa),
    .done        (target_done),
    .quotient    (target_quotient)
  );

  // target = quotient / 2^(e + 6) with e = end_exponent - 32, saturated
  assign target_shift = 6'(end_exponent - 6'd26);
  assign target_shifted = target_quotient >> target_shift;

  always_comb begin
    if (end_exponent < 6'd26) begin
      target = 12'hFFF;
    end else if (target_shifted[12]) begin
      target = 12'hFFF;
    end else begin
      target = target_shifted[11:0];
    end
  end

  // residual = mantissa * 2^e in U4.12, saturated
  assign residual_wide = {end_mantissa, 4'd0} >> (6'd36 - end_exponent);

  always_comb begin
    if (~end_any) begin
      residual_value = 16'd0;
    end else if (end_exponent >= 6'd37) begin
      residual_value = 16'hFFFF;
    end else begin
      residual_value = residual_wide;
    end
  end

  // GAIN UPDATE (J + 47 to J + 49)
  logic        final_pulse;
  logic        limit_pulse;
  logic [11:0] final_target;
  logic [11:0] previous_target;
  logic [12:0] final_raise;
  logic        final_any;
  logic [11:0] final_min;
  logic [11:0] final_max;
  logic        final_freeze;
  logic [15:0] final_residual;
  logic [11:0] limited;
  logic [11:0] ceiling_applied;
  logic [11:0] next_gain;
  logic        load_previous;
  logic        clk_previous;
  logic        clk_final;
  logic        clk_limited;
  logic        load_output;
  logic        clk_output;

  // The two pulses ahead of the status registers are cleared with them and not at once by rst_n, so that
  // an update cut short by rst_n reaches them as a whole or not at all.
  always_ff @(posedge clk_core or negedge rst_all_n) begin
    if (!rst_all_n) begin
      final_pulse <= 1'b0;
      limit_pulse <= 1'b0;
    end else if (!status_run) begin
      final_pulse <= 1'b0;
      limit_pulse <= 1'b0;
    end else begin
      final_pulse <= target_done;
      limit_pulse <= final_pulse;
    end
  end

  assign load_previous = target_done | ~rst_core_n;

  sfs_clock_gate u_gate_previous (
    .clk         (clk_core),
    .enable      (load_previous),
    .test_enable (scan_en),
    .gclk        (clk_previous)
  );

  sfs_clock_gate u_gate_final (
    .clk         (clk_core),
    .enable      (target_done),
    .test_enable (scan_en),
    .gclk        (clk_final)
  );

  // The larger residual of the last two symbols limits G, so a tone that one
  // symbol leaves out or reads low still counts.
  always_ff @(posedge clk_previous or negedge rst_core_n) begin
    if (!rst_core_n) begin
      previous_target <= 12'hFFF;
    end else begin
      previous_target <= end_any ? target : 12'hFFF;
    end
  end

  always_ff @(posedge clk_final) begin
    final_target <= (target < previous_target) ? target : previous_target;
    final_raise <= {1'b0, gain} + {1'b0, end_step};
    final_any <= end_any;
    final_min <= end_min;
    final_max <= end_max;
    final_freeze <= end_freeze;
    final_residual <= residual_value;
  end

  sfs_clock_gate u_gate_limited (
    .clk         (clk_core),
    .enable      (final_pulse),
    .test_enable (scan_en),
    .gclk        (clk_limited)
  );

  always_ff @(posedge clk_limited) begin
    limited <= ({1'b0, final_target} < final_raise) ? final_target : final_raise[11:0];
  end

  assign ceiling_applied = (limited < final_max) ? limited : final_max;

  always_comb begin
    if (final_freeze) begin
      next_gain = gain;
    end else if (~final_any) begin
      next_gain = final_min;
    end else if (ceiling_applied < final_min) begin
      next_gain = final_min;
    end else begin
      next_gain = ceiling_applied;
    end
  end

  // STATUS REGISTERS
  // Read by the register port, which rst_n alone leaves running, so they take their reset values at a
  // clk_core edge by status_run.
  assign load_output = limit_pulse | ~status_run;

  sfs_clock_gate u_gate_output (
    .clk         (clk_core),
    .enable      (load_output),
    .test_enable (scan_en),
    .gclk        (clk_output)
  );

  always_ff @(posedge clk_output or negedge rst_all_n) begin
    if (!rst_all_n) begin
      gain <= RESET_GAIN;
      residual <= 16'd0;
      symbol_count <= 32'd0;
    end else if (!status_run) begin
      gain <= RESET_GAIN;
      residual <= 16'd0;
      symbol_count <= 32'd0;
    end else begin
      gain <= next_gain;
      residual <= final_residual;
      symbol_count <= symbol_count + 32'd1;
    end
  end

endmodule
