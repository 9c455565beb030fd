// Unit testbench of sfs_combiner against the model's vectors.
module tb_combiner;

  localparam int MAX_BEATS = 256;
  localparam int MAX_WRITES = 1024;
  localparam int MAX_CYCLES = 16384;
  localparam int INIT_CYCLES = 512;
  localparam int TRAFFIC_START = 520;
  localparam string CASES = "tests/cases/combiner/";

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  always #5 clk_core = ~clk_core;

  // DUT
  logic         beat_valid = 1'b0;
  logic [119:0] beat_data = '0;
  logic [8:0]   beat_tone = '0;
  logic         init_active = 1'b0;
  logic [8:0]   init_addr = '0;
  logic         men [2];
  logic         wen [2];
  logic         ren [2];
  logic [8:0]   addr [2];
  logic [63:0]  din [2];
  logic [63:0]  dout [2];
  logic         wt_wr_valid = 1'b0;
  logic         wt_wr_ready;
  logic [8:0]   wt_wr_tone = '0;
  logic [127:0] wt_wr_data = '0;
  logic         y_valid;
  logic [31:0]  y_data;
  logic [8:0]   y_tone;

  sfs_combiner dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (1'b0),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_tone    (beat_tone),
    .init_active  (init_active),
    .init_addr    (init_addr),
    .wt_mem0_men  (men[0]),
    .wt_mem0_wen  (wen[0]),
    .wt_mem0_ren  (ren[0]),
    .wt_mem0_addr (addr[0]),
    .wt_mem0_din  (din[0]),
    .wt_mem0_dout (dout[0]),
    .wt_mem1_men  (men[1]),
    .wt_mem1_wen  (wen[1]),
    .wt_mem1_ren  (ren[1]),
    .wt_mem1_addr (addr[1]),
    .wt_mem1_din  (din[1]),
    .wt_mem1_dout (dout[1]),
    .wt_wr_valid  (wt_wr_valid),
    .wt_wr_ready  (wt_wr_ready),
    .wt_wr_tone   (wt_wr_tone),
    .wt_wr_data   (wt_wr_data),
    .y_valid      (y_valid),
    .y_data       (y_data),
    .y_tone       (y_tone)
  );

  // MEMORIES
  for (genvar index = 0; index < 2; index++) begin : g_mem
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

  // VECTORS
  int           beat_count = 0;
  int           write_count = 0;
  int           gap [MAX_BEATS];
  logic [8:0]   tone [MAX_BEATS];
  logic [119:0] data [MAX_BEATS];
  logic [8:0]   expect_tone [MAX_BEATS];
  logic [31:0]  expect_y [MAX_BEATS];
  int           write_beat [MAX_WRITES];
  int           write_offer [MAX_WRITES];
  int           write_accept [MAX_WRITES];
  logic [8:0]   write_tone [MAX_WRITES];
  logic [127:0] write_data [MAX_WRITES];

  task automatic load_vectors();
    int    file;
    string line;
    int    fields;
    int    count;
    file = $fopen({CASES, "beats.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open beats.txt");
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      fields = $sscanf(line, "%h %h %h", gap[beat_count], tone[beat_count], data[beat_count]);
      if (fields != 3) $fatal(1, "bad line in beats.txt: %s", line);
      beat_count++;
    end
    $fclose(file);
    file = $fopen({CASES, "expect.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open expect.txt");
    count = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      fields = $sscanf(line, "%h %h", expect_tone[count], expect_y[count]);
      if (fields != 2) $fatal(1, "bad line in expect.txt: %s", line);
      count++;
    end
    $fclose(file);
    if (count != beat_count || beat_count == 0) $fatal(1, "%0d beats but %0d expected outputs", beat_count, count);
    // write 0 is offered during the sweep and accepted in the first cycle after it
    file = $fopen({CASES, "init_write.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open init_write.txt");
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      fields = $sscanf(line, "%h %h", write_tone[0], write_data[0]);
      if (fields != 2) $fatal(1, "bad line in init_write.txt: %s", line);
    end
    $fclose(file);
    write_beat[0] = -1;
    write_count = 1;
    file = $fopen({CASES, "writes.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open writes.txt");
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      fields = $sscanf(line, "%h %h %h %h %h", write_beat[write_count], write_offer[write_count],
                       write_accept[write_count], write_tone[write_count], write_data[write_count]);
      if (fields != 5) $fatal(1, "bad line in writes.txt: %s", line);
      write_count++;
    end
    $fclose(file);
  endtask

  // TIMELINE
  // Everything is planned in edges counted from the reset release. A value planned for
  // edge e is driven at edge e - 1, so that the DUT samples it at edge e.
  int   beat_start [MAX_BEATS];        // edge C0 of each beat
  int   offer_edge [MAX_WRITES];
  int   accept_edge [MAX_WRITES];
  int   last_edge;

  task automatic plan();
    int start;
    start = TRAFFIC_START;
    for (int index = 0; index < beat_count; index++) begin
      start += 16 * gap[index];
      beat_start[index] = start;
      start += 16;
    end
    last_edge = start + 24;
    if (last_edge >= MAX_CYCLES) $fatal(1, "vectors too long");
    offer_edge[0] = 10;
    accept_edge[0] = INIT_CYCLES + 1;
    for (int index = 1; index < write_count; index++) begin
      offer_edge[index] = beat_start[write_beat[index]] + write_offer[index];
      accept_edge[index] = beat_start[write_beat[index]] + write_accept[index];
    end
  endtask

  // DRIVE AND CHECK
  int   tick = 0;
  int   errors = 0;
  int   beat_next = 0;
  int   beat_now = -1;
  int   write_next = 0;
  int   outputs = 0;
  int   accepted = 0;
  bit   running = 1'b0;

  always @(posedge clk_core) begin
    if (running) begin
      tick <= tick + 1;

      // write acceptance at this edge
      if (wt_wr_valid && wt_wr_ready) begin
        if (write_next >= write_count || tick != accept_edge[write_next]) begin
          $error("edge %0d: write %0d accepted, expected at edge %0d", tick, write_next, accept_edge[write_next]);
          errors++;
        end
        accepted++;
        write_next <= write_next + 1;
      end else if (wt_wr_valid && write_next < write_count && tick == accept_edge[write_next]) begin
        $error("edge %0d: write %0d not accepted (ready %b)", tick, write_next, wt_wr_ready);
        errors++;
      end
      if (init_active && wt_wr_ready !== 1'b0) begin
        $error("edge %0d: ready during the sweep", tick);
        errors++;
      end

      // y_valid high from C11 to C14, so the edges C12 to C15 see it
      if (beat_now >= 0 && tick - beat_start[beat_now] >= 12 && tick - beat_start[beat_now] <= 15) begin
        if (y_valid !== 1'b1 || y_data !== expect_y[beat_now] || y_tone !== expect_tone[beat_now]) begin
          $error("beat %0d C%0d: y_valid %b y_data %h y_tone %h, expected %h tone %h", beat_now,
                 tick - beat_start[beat_now] - 1, y_valid, y_data, y_tone, expect_y[beat_now], expect_tone[beat_now]);
          errors++;
        end
        if (tick - beat_start[beat_now] == 12) begin
          outputs++;
        end
      end else if (y_valid !== 1'b0) begin
        $error("edge %0d: y_valid outside C11..C14", tick);
        errors++;
      end

      // drive for the next edge
      init_active <= (tick + 1 >= 1) && (tick + 1 <= INIT_CYCLES);
      init_addr <= 9'(tick);
      if (beat_next < beat_count && tick == beat_start[beat_next]) begin
        beat_valid <= 1'b1;
        beat_data <= data[beat_next];
        beat_tone <= tone[beat_next];
        beat_now <= beat_next;
        beat_next <= beat_next + 1;
      end else if (beat_now >= 0 && tick == beat_start[beat_now] + 4) begin
        beat_valid <= 1'b0;
      end
      begin
        int current;
        current = (wt_wr_valid && wt_wr_ready) ? write_next + 1 : write_next;
        if (current < write_count && tick + 1 >= offer_edge[current] && tick + 1 <= accept_edge[current]) begin
          wt_wr_valid <= 1'b1;
          wt_wr_tone <= write_tone[current];
          wt_wr_data <= write_data[current];
        end else begin
          wt_wr_valid <= 1'b0;
          wt_wr_tone <= 9'(tick * 7);
          wt_wr_data <= {4{32'(tick)}};
        end
      end

      if (tick == last_edge) begin
        if (outputs != beat_count || accepted != write_count) begin
          $error("%0d of %0d outputs, %0d of %0d writes", outputs, beat_count, accepted, write_count);
          errors++;
        end
        if (errors == 0) begin
          $display("PASS tb_combiner: %0d beats, %0d writes", beat_count, write_count);
        end else begin
          $fatal(1, "FAIL tb_combiner: %0d errors", errors);
        end
        $finish;
      end
    end
  end

  initial begin
    load_vectors();
    plan();
    repeat (3) @(posedge clk_core);
    rst_core_n <= 1'b1;
    running <= 1'b1;
  end

endmodule
