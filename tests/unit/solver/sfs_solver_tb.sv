`timescale 1ns/1ps
module sfs_solver_tb #(
  parameter int SOLVER_MULTS = 7,
  parameter string VECTORS = "tests/cases/solver/tones.hex"
);

  localparam int TONES = 436;
  localparam int INTERVAL = (102 + SOLVER_MULTS - 1) / SOLVER_MULTS;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hold_valid = 1'b0;
  logic [8:0]   hold_tone = '0;
  logic [255:0] hold_r = '0;
  logic [127:0] hold_p = '0;
  logic [3:0]   hold_loading = '0;
  logic         hold_take;
  logic         freeze_weights = 1'b0;
  logic         wt_wr_valid;
  logic [8:0]   wt_wr_tone;
  logic [127:0] wt_wr_data;
  logic         wt_wr_ready = 1'b1;
  logic [31:0]  solve_count;

  sfs_solver #(.SOLVER_MULTS(SOLVER_MULTS)) dut (
    .clk_core_g     (clk),
    .rst_core_n     (rst_n),
    .scan_en        (1'b0),
    .hold_valid     (hold_valid),
    .hold_tone      (hold_tone),
    .hold_r         (hold_r),
    .hold_p         (hold_p),
    .hold_loading   (hold_loading),
    .hold_take      (hold_take),
    .freeze_weights (freeze_weights),
    .wt_wr_valid    (wt_wr_valid),
    .wt_wr_tone     (wt_wr_tone),
    .wt_wr_data     (wt_wr_data),
    .wt_wr_ready    (wt_wr_ready),
    .solve_count    (solve_count)
  );

  always #4 clk = ~clk;

  logic [555:0] vectors [TONES];
  int errors = 0;
  int cycle = 0;
  int held = -1;
  int loads = 0;
  int takes = 0;
  int replaced = 0;
  int writes = 0;
  int expected_writes = 0;
  int expected [$];
  int load_cycle [TONES];
  int worst_latency = 0;
  int worst_take_wait = 0;

  function automatic logic [15:0] delay_of(int n);
    return vectors[n][555:540];
  endfunction

  function automatic logic [7:0] flags_of(int n);
    return vectors[n][135:128];
  endfunction

  // HOLDING REGISTER
  // Loaded like the covariance unit does: a load replaces an unstarted tone, a take clears the valid flag
  // unless a new tone loads at the same edge.
  int next_load = 0;
  int countdown = 0;

  initial begin
    $readmemh(VECTORS, vectors);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    countdown = 20;
  end

  always @(posedge clk) begin
    bit load_now;
    if (rst_n) begin
      cycle <= cycle + 1;
      load_now = 0;
      if (next_load < TONES) begin
        if (countdown <= 1) begin
          load_now = 1;
        end
      end
      if (hold_take) begin
        takes++;
        if (held < 0) begin
          errors++;
          $display("FAIL: take with no tone held at cycle %0d", cycle);
        end else begin
          if (cycle - load_cycle[held] > worst_take_wait) worst_take_wait = cycle - load_cycle[held];
          if (flags_of(held)[1] && !flags_of(held)[2]) begin
            expected.push_back(held);
          end
        end
      end
      if (load_now) begin
        if (hold_valid && !hold_take) begin
          replaced++;
          if (!flags_of(next_load)[3]) begin
            errors++;
            $display("FAIL: tone %0d replaced before it was taken at cycle %0d", held, cycle);
          end
        end
        held = next_load;
        load_cycle[next_load] = cycle;
        hold_valid <= 1'b1;
        hold_loading <= vectors[next_load][539:536];
        hold_tone <= vectors[next_load][528:520];
        hold_r <= vectors[next_load][519:264];
        hold_p <= vectors[next_load][263:136];
        freeze_weights <= flags_of(next_load)[2];
        loads++;
        next_load++;
        countdown = (next_load < TONES) ? int'(delay_of(next_load)) : 0;
      end else begin
        countdown = countdown - 1;
        if (hold_take) begin
          hold_valid <= 1'b0;
          held = -1;
        end
      end
    end
  end

  // WRITE PORT
  // The combiner blocks the write port one cycle in sixteen, at a phase that moves against the start grid.
  always @(posedge clk) begin
    wt_wr_ready <= (cycle % 16) != 5;
  end

  always @(posedge clk) begin
    if (rst_n && wt_wr_valid && wt_wr_ready) begin
      int index;
      writes++;
      if (expected.size() == 0) begin
        errors++;
        $display("FAIL: unexpected write of tone %0d at cycle %0d", wt_wr_tone, cycle);
      end else begin
        index = expected.pop_front();
        if (cycle - load_cycle[index] > worst_latency) worst_latency = cycle - load_cycle[index];
        if (wt_wr_tone !== vectors[index][528:520] || wt_wr_data !== vectors[index][127:0]) begin
          errors++;
          $display("FAIL: vector %0d tone %0d wrote %032h, expected tone %0d %032h", index, wt_wr_tone,
                   wt_wr_data, vectors[index][528:520], vectors[index][127:0]);
        end
      end
    end
  end

  // END OF RUN
  initial begin
    wait (next_load == TONES);
    repeat (400) @(posedge clk);
    for (int n = 0; n < TONES; n++) begin
      if (flags_of(n)[1] && !flags_of(n)[2]) expected_writes++;
    end
    if (expected.size() != 0) begin
      errors++;
      $display("FAIL: %0d expected writes never came", expected.size());
    end
    if (solve_count != 32'(takes)) begin
      errors++;
      $display("FAIL: solve_count %0d, tones taken %0d", solve_count, takes);
    end
    if (takes + replaced != loads) begin
      errors++;
      $display("FAIL: %0d loads, %0d taken, %0d replaced", loads, takes, replaced);
    end
    $display("SOLVER_MULTS %0d interval %0d: %0d loads, %0d taken, %0d replaced in bursts, %0d writes checked",
             SOLVER_MULTS, INTERVAL, loads, takes, replaced, writes);
    $display("largest load-to-take wait %0d cycles, largest load-to-write %0d cycles", worst_take_wait,
             worst_latency);
    if (errors != 0) begin
      $fatal(1, "sfs_solver_tb FAILED with %0d errors", errors);
    end
    $display("sfs_solver_tb PASSED");
    $finish;
  end

endmodule
