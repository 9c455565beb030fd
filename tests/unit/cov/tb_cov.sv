// Unit testbench of sfs_cov against the model's vectors.
module tb_cov;

  localparam int MAX_BEATS = 256;

  string cases = "tests/cases/cov/";

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  always #5 clk_core = ~clk_core;

  // DUT
  logic         beat_valid = 1'b0;
  logic [119:0] beat_data = '0;
  logic [8:0]   beat_tone = '0;
  logic [3:0]   sym_avg_cov = 4'd4;
  logic [3:0]   sym_avg_coup = 4'd4;
  logic [3:0]   sym_loading = 4'd6;
  logic         men [6];
  logic         wen [6];
  logic         ren [6];
  logic [8:0]   addr [6];
  logic [63:0]  din [6];
  logic [63:0]  dout [6];
  logic         init_active;
  logic [8:0]   init_addr;
  logic         init_done;
  logic         hold_valid;
  logic [8:0]   hold_tone;
  logic [255:0] hold_r;
  logic [127:0] hold_p;
  logic [3:0]   hold_loading;
  logic         hold_take = 1'b0;

  sfs_cov dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (1'b0),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_tone      (beat_tone),
    .sym_avg_cov    (sym_avg_cov),
    .sym_avg_coup   (sym_avg_coup),
    .sym_loading    (sym_loading),
    .cov_mem0_men   (men[0]),
    .cov_mem0_wen   (wen[0]),
    .cov_mem0_ren   (ren[0]),
    .cov_mem0_addr  (addr[0]),
    .cov_mem0_din   (din[0]),
    .cov_mem0_dout  (dout[0]),
    .cov_mem1_men   (men[1]),
    .cov_mem1_wen   (wen[1]),
    .cov_mem1_ren   (ren[1]),
    .cov_mem1_addr  (addr[1]),
    .cov_mem1_din   (din[1]),
    .cov_mem1_dout  (dout[1]),
    .cov_mem2_men   (men[2]),
    .cov_mem2_wen   (wen[2]),
    .cov_mem2_ren   (ren[2]),
    .cov_mem2_addr  (addr[2]),
    .cov_mem2_din   (din[2]),
    .cov_mem2_dout  (dout[2]),
    .cov_mem3_men   (men[3]),
    .cov_mem3_wen   (wen[3]),
    .cov_mem3_ren   (ren[3]),
    .cov_mem3_addr  (addr[3]),
    .cov_mem3_din   (din[3]),
    .cov_mem3_dout  (dout[3]),
    .coup_mem0_men  (men[4]),
    .coup_mem0_wen  (wen[4]),
    .coup_mem0_ren  (ren[4]),
    .coup_mem0_addr (addr[4]),
    .coup_mem0_din  (din[4]),
    .coup_mem0_dout (dout[4]),
    .coup_mem1_men  (men[5]),
    .coup_mem1_wen  (wen[5]),
    .coup_mem1_ren  (ren[5]),
    .coup_mem1_addr (addr[5]),
    .coup_mem1_din  (din[5]),
    .coup_mem1_dout (dout[5]),
    .init_active    (init_active),
    .init_addr      (init_addr),
    .init_done      (init_done),
    .hold_valid     (hold_valid),
    .hold_tone      (hold_tone),
    .hold_r         (hold_r),
    .hold_p         (hold_p),
    .hold_loading   (hold_loading),
    .hold_take      (hold_take)
  );

  // MEMORIES
  for (genvar index = 0; index < 6; index++) begin : g_mem
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk_core),
      .A_MEN       (men[index]),
      .A_WEN       (wen[index]),
      .A_REN       (ren[index]),
      .A_ADDR      (addr[index]),
      .A_DIN       (din[index]),
      .A_DLY       (1'b1),
      .A_DOUT      (dout[index]),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (9'd0),
      .A_BIST_DIN  (64'd0),
      .A_BIST_BM   (64'd0)
    );
  end

  function automatic logic [63:0] peek(int index, int address);
    case (index)
      0: return g_mem[0].u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1: return g_mem[1].u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2: return g_mem[2].u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      3: return g_mem[3].u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4: return g_mem[4].u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return g_mem[5].u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  // VECTORS
  int           beat_count = 0;
  int           gap [MAX_BEATS];
  logic [8:0]   tone [MAX_BEATS];
  logic [3:0]   avg_cov [MAX_BEATS];
  logic [3:0]   avg_coup [MAX_BEATS];
  logic [3:0]   loading [MAX_BEATS];
  logic [119:0] data [MAX_BEATS];
  logic [8:0]   expect_tone [MAX_BEATS];
  logic [3:0]   expect_loading [MAX_BEATS];
  logic [255:0] expect_r [MAX_BEATS];
  logic [127:0] expect_p [MAX_BEATS];
  logic [127:0] expect_write_p [MAX_BEATS];
  int           final_count = 0;
  logic [8:0]   final_tone [MAX_BEATS];
  logic [63:0]  final_word [MAX_BEATS][6];

  task automatic load_vectors();
    int    file;
    string line;
    int    fields;
    int    count;
    file = $fopen({cases, "beats.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open beats.txt");
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      fields = $sscanf(line, "%h %h %h %h %h %h", gap[beat_count], tone[beat_count], avg_cov[beat_count],
                       avg_coup[beat_count], loading[beat_count], data[beat_count]);
      if (fields != 6) $fatal(1, "bad line in beats.txt: %s", line);
      beat_count++;
    end
    $fclose(file);
    file = $fopen({cases, "hold.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open hold.txt");
    count = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      fields = $sscanf(line, "%h %h %h %h %h", expect_tone[count], expect_loading[count], expect_r[count],
                       expect_p[count], expect_write_p[count]);
      if (fields != 5) $fatal(1, "bad line in hold.txt: %s", line);
      count++;
    end
    $fclose(file);
    if (count != beat_count || beat_count == 0) $fatal(1, "%0d beats but %0d hold lines", beat_count, count);
    file = $fopen({cases, "final.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open final.txt");
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      fields = $sscanf(line, "%h %h %h %h %h %h %h", final_tone[final_count], final_word[final_count][0],
                       final_word[final_count][1], final_word[final_count][2], final_word[final_count][3],
                       final_word[final_count][4], final_word[final_count][5]);
      if (fields != 7) $fatal(1, "bad line in final.txt: %s", line);
      final_count++;
    end
    $fclose(file);
  endtask

  // CYCLE COUNT AND CHECKS
  int cycle = 0;
  int errors = 0;
  int since = 1000;                // core edges since C0 of the current beat
  int beat_index = -1;
  logic seen = 1'b0;
  int reads = 0;
  int writes = 0;
  int init_writes = 0;
  int init_cycles = 0;
  int loads = 0;
  logic expect_valid = 1'b0;
  logic hold_take_q = 1'b0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // The edge at which the core first sees beat_valid is C1.
  function automatic int edge_now();
    return (beat_valid && !seen) ? 1 : since + 1;
  endfunction

  function automatic int index_now();
    return (beat_valid && !seen) ? beat_index + 1 : beat_index;
  endfunction

  always @(posedge clk_core) begin
    seen <= beat_valid;
    since <= edge_now();
    beat_index <= index_now();
  end

  // Memory accesses, checked at the edge that performs them
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      for (int index = 0; index < 6; index++) begin
        if (men[index] !== men[0] || wen[index] !== wen[0] || ren[index] !== ren[0] || addr[index] !== addr[0]) begin
          $error("cycle %0d: memory %0d control differs from memory 0", cycle, index);
          errors++;
        end
      end
      if (init_active) begin
        init_cycles++;
        if (men[0] && wen[0] && !ren[0] && addr[0] == 9'(init_writes)) begin
          for (int index = 0; index < 6; index++) begin
            if (din[index] !== 64'd0) begin
              $error("init write %0d: memory %0d data %h", init_writes, index, din[index]);
              errors++;
            end
          end
          init_writes++;
        end else begin
          $error("cycle %0d: init sweep access men %b wen %b ren %b addr %0d", cycle, men[0], wen[0], ren[0], addr[0]);
          errors++;
        end
        if (init_addr !== addr[0]) begin
          $error("cycle %0d: init_addr %0d but memory address %0d", cycle, init_addr, addr[0]);
          errors++;
        end
      end else if (men[0] === 1'b1) begin
        if (ren[0] && !wen[0] && edge_now() == 1 && addr[0] == tone[index_now()]) begin
          reads++;
        end else if (wen[0] && !ren[0] && edge_now() == 16 && addr[0] == tone[beat_index]) begin
          writes++;
          if ({din[3], din[2], din[1], din[0]} !== expect_r[beat_index]
              || {din[5], din[4]} !== expect_write_p[beat_index]) begin
            $error("beat %0d: write data r %h p %h, expected r %h p %h", beat_index,
                   {din[3], din[2], din[1], din[0]}, {din[5], din[4]}, expect_r[beat_index],
                   expect_write_p[beat_index]);
            errors++;
          end
        end else begin
          $error("cycle %0d (C%0d of beat %0d): unexpected access men %b wen %b ren %b addr %0d", cycle,
                 edge_now(), index_now(), men[0], wen[0], ren[0], addr[0]);
          errors++;
        end
      end else if (men[0] !== 1'b0) begin
        $error("cycle %0d: memory enable is %b", cycle, men[0]);
        errors++;
      end
      if (init_done !== ~init_active) begin
        $error("cycle %0d: init_done %b with init_active %b", cycle, init_done, init_active);
        errors++;
      end
    end
  end

  // Holding register: loads at C15, cleared by hold_take unless a load comes at the same edge
  always @(posedge clk_core) begin
    int now;
    int index;
    now = edge_now();
    index = index_now();
    if (rst_core_n) begin
      #1;
      if (index >= 0 && now == 15) begin
        expect_valid = 1'b1;
        loads++;
        if (hold_tone !== expect_tone[index] || hold_loading !== expect_loading[index]
            || hold_r !== expect_r[index] || hold_p !== expect_p[index]) begin
          $error("beat %0d: hold tone %h loading %h r %h p %h, expected tone %h loading %h r %h p %h", index,
                 hold_tone, hold_loading, hold_r, hold_p, expect_tone[index], expect_loading[index],
                 expect_r[index], expect_p[index]);
          errors++;
        end
      end else if (hold_take_q) begin
        expect_valid = 1'b0;
      end
      if (hold_valid !== expect_valid) begin
        $error("cycle %0d (C%0d of beat %0d): hold_valid %b, expected %b", cycle, now, index,
               hold_valid, expect_valid);
        errors++;
      end
    end
  end

  // hold_take pulses from a free-running pattern, as the solver's grid would give
  always @(posedge clk_core) begin
    hold_take_q <= hold_take;
    hold_take <= (cycle % 13 == 5) || (cycle % 37 == 0);
  end

  // STIMULUS
  // Beats are driven at C0 as the clk_qtr ingress register would: every fourth core
  // edge, with beat_valid high for four core cycles.
  initial begin
    if ($value$plusargs("cases=%s", cases)) begin
      cases = {cases, "/"};
    end
    load_vectors();
    repeat (3) @(posedge clk_core);
    rst_core_n <= 1'b1;
    wait (init_done === 1'b1);
    if (init_cycles != 512 || init_writes != 512) begin
      $error("init sweep took %0d cycles and %0d writes", init_cycles, init_writes);
      errors++;
    end
    while (cycle % 4 != 3) @(posedge clk_core);
    for (int index = 0; index < beat_count; index++) begin
      repeat (16 * gap[index]) @(posedge clk_core);
      @(posedge clk_core);
      beat_valid <= 1'b1;
      beat_data <= data[index];
      beat_tone <= tone[index];
      sym_avg_cov <= avg_cov[index];
      sym_avg_coup <= avg_coup[index];
      sym_loading <= loading[index];
      repeat (4) @(posedge clk_core);
      beat_valid <= 1'b0;
      repeat (11) @(posedge clk_core);
    end
    repeat (20) @(posedge clk_core);

    if (reads != beat_count || writes != beat_count || loads != beat_count) begin
      $error("%0d beats, %0d reads, %0d writes, %0d holding register loads", beat_count, reads, writes, loads);
      errors++;
    end
    for (int entry = 0; entry < final_count; entry++) begin
      for (int index = 0; index < 6; index++) begin
        if (peek(index, int'(final_tone[entry])) !== final_word[entry][index]) begin
          $error("tone %0d memory %0d holds %h, expected %h", final_tone[entry], index,
                 peek(index, int'(final_tone[entry])), final_word[entry][index]);
          errors++;
        end
      end
    end
    if (errors == 0) begin
      $display("PASS tb_cov: %s, %0d beats, %0d tones checked", cases, beat_count, final_count);
    end else begin
      $fatal(1, "FAIL tb_cov: %0d errors", errors);
    end
    $finish;
  end

endmodule
