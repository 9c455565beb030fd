`timescale 1ns/1ps
module sfs_solver_tb #(
  parameter int SOLVER_MULTS = 7
);

  localparam int MAX_TONES = 1024;
  localparam int INTERVAL = (102 + SOLVER_MULTS - 1) / SOLVER_MULTS;
  localparam int RESET_CYCLES = 4;
  localparam int RESET_LOAD = 20;     // cycles from the release of a core reset to the row's load
  // A write comes 124 to 128 cycles after its take, and the write of a tone taken one interval later
  // never before 139, so a write still missing after this many cycles is lost.
  localparam int WRITE_LIMIT = 135;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_all_n = 1'b0;
  logic [1:0]   status_sync = '0;
  logic         status_run;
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
    .rst_all_n      (rst_all_n),
    .status_run     (status_run),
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

  // STATUS CLEAR
  // As in the control unit, rst_n alone clears the solve count, two core edges after it falls.
  always @(posedge clk) begin
    status_sync <= {status_sync[0], rst_n};
  end

  assign status_run = status_sync[1];

  string vector_file;
  int tones = 0;
  logic [555:0] vectors [MAX_TONES];
  int errors = 0;
  int cycle = 0;
  int held = -1;
  int loads = 0;
  int takes = 0;
  int counted = 0;
  int resets = 0;
  int replaced = 0;
  int writes = 0;
  int expected [$];
  int load_cycle [MAX_TONES];
  int take_cycle [MAX_TONES];
  int worst_latency = 0;
  int worst_take_wait = 0;
  int worst_write_wait = 0;

  function automatic logic [15:0] delay_of(int n);
    return vectors[n][555:540];
  endfunction

  function automatic logic [7:0] flags_of(int n);
    return vectors[n][135:128];
  endfunction

  // VECTORS
  // Rows past the end of the file keep the all-ones fill, and no row has a delay of 16'hffff.
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "tests/cases/solver/tones.hex";
    for (int n = 0; n < MAX_TONES; n++) vectors[n] = '1;
    $readmemh(vector_file, vectors);
    while (tones < MAX_TONES && delay_of(tones) != 16'hffff) tones++;
    if (tones == 0) $fatal(1, "sfs_solver_tb: no vectors in %s", vector_file);
  end

  // HOLDING REGISTER
  // Loaded like the covariance unit does: a load replaces an unstarted tone, a take clears the valid flag
  // unless a new tone loads at the same edge.
  int next_load = 0;
  int countdown = 0;
  int reset_left = 0;
  bit reset_done = 1'b0;

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    rst_all_n <= 1'b1;
    countdown = 20;
  end

  always @(posedge clk) begin
    bit load_now;
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        countdown = RESET_LOAD;
      end
    end else if (rst_n) begin
      cycle <= cycle + 1;
      load_now = 0;
      if (next_load < tones && countdown <= 1) begin
        // CORE RESET BEFORE A ROW
        // The row's delay must let every earlier tone leave the solver, as the reset drops tones in flight.
        if (flags_of(next_load)[4] && !reset_done) begin
          if (held >= 0 || expected.size() != 0) begin
            errors++;
            $display("FAIL: vector %0d: core reset with tones in flight at cycle %0d", next_load, cycle);
          end
          rst_n <= 1'b0;
          hold_valid <= 1'b0;
          held = -1;
          reset_left = RESET_CYCLES;
          reset_done = 1'b1;
          counted = 0;
          resets++;
        end else begin
          load_now = 1;
        end
      end
      if (hold_take) begin
        takes++;
        counted++;
        if (held < 0) begin
          errors++;
          $display("FAIL: take with no tone held at cycle %0d", cycle);
        end else begin
          if (cycle - load_cycle[held] > worst_take_wait) worst_take_wait = cycle - load_cycle[held];
          take_cycle[held] = cycle;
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
        reset_done = 1'b0;
        load_cycle[next_load] = cycle;
        hold_valid <= 1'b1;
        hold_loading <= vectors[next_load][539:536];
        hold_tone <= vectors[next_load][528:520];
        hold_r <= vectors[next_load][519:264];
        hold_p <= vectors[next_load][263:136];
        freeze_weights <= flags_of(next_load)[2];
        loads++;
        next_load++;
        countdown = (next_load < tones) ? int'(delay_of(next_load)) : 0;
      end else if (reset_left == 0) begin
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

  // Writes come in the order of the takes. A write of another tone than the next expected one is a write the
  // model holds, and the expected one stays queued until its time is up.
  always @(posedge clk) begin
    if (rst_n) begin
      while (expected.size() != 0 && cycle - take_cycle[expected[0]] > WRITE_LIMIT) begin
        errors++;
        $display("FAIL: vector %0d tone %0d: no weight write within %0d cycles of its take at cycle %0d",
                 expected[0], vectors[expected[0]][528:520], WRITE_LIMIT, take_cycle[expected[0]]);
        void'(expected.pop_front());
      end
    end
    if (rst_n && wt_wr_valid && wt_wr_ready) begin
      int index;
      writes++;
      if (expected.size() == 0 || wt_wr_tone !== vectors[expected[0]][528:520]) begin
        errors++;
        $display("FAIL: unexpected write of tone %0d (%032h) at cycle %0d, the model keeps its weights",
                 wt_wr_tone, wt_wr_data, cycle);
      end else begin
        index = expected.pop_front();
        if (cycle - load_cycle[index] > worst_latency) worst_latency = cycle - load_cycle[index];
        if (cycle - take_cycle[index] > worst_write_wait) worst_write_wait = cycle - take_cycle[index];
        if (wt_wr_data !== vectors[index][127:0]) begin
          errors++;
          $display("FAIL: vector %0d tone %0d wrote %032h, expected %032h", index, wt_wr_tone, wt_wr_data,
                   vectors[index][127:0]);
        end
      end
    end
  end

  // END OF RUN
  initial begin
    wait (tones > 0 && next_load == tones);
    repeat (400) @(posedge clk);
    if (expected.size() != 0) begin
      errors++;
      $display("FAIL: %0d expected writes never came", expected.size());
    end
    if (solve_count != 32'(counted)) begin
      errors++;
      $display("FAIL: solve_count %0d, tones taken since the last core reset %0d", solve_count, counted);
    end
    if (takes + replaced != loads) begin
      errors++;
      $display("FAIL: %0d loads, %0d taken, %0d replaced", loads, takes, replaced);
    end
    $display("%s, SOLVER_MULTS %0d interval %0d: %0d loads, %0d taken, %0d replaced in bursts, %0d core resets",
             vector_file, SOLVER_MULTS, INTERVAL, loads, takes, replaced, resets);
    $display("%0d writes checked", writes);
    $display("largest load-to-take wait %0d cycles, largest load-to-write %0d cycles, take-to-write %0d cycles",
             worst_take_wait, worst_latency, worst_write_wait);
    if (errors != 0) begin
      $fatal(1, "sfs_solver_tb FAILED with %0d errors", errors);
    end
    $display("sfs_solver_tb PASSED");
    $finish;
  end

endmodule
