// Combiner: y = w^H x with the tone's weights, and the weight memories' port arbitration.
module sfs_combiner (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [119:0] beat_data,
  input  logic [8:0]   beat_tone,

  input  logic         init_active,
  input  logic [8:0]   init_addr,

  output logic         wt_mem0_men,
  output logic         wt_mem0_wen,
  output logic         wt_mem0_ren,
  output logic [8:0]   wt_mem0_addr,
  output logic [63:0]  wt_mem0_din,
  input  logic [63:0]  wt_mem0_dout,
  output logic         wt_mem1_men,
  output logic         wt_mem1_wen,
  output logic         wt_mem1_ren,
  output logic [8:0]   wt_mem1_addr,
  output logic [63:0]  wt_mem1_din,
  input  logic [63:0]  wt_mem1_dout,

  input  logic         wt_wr_valid,
  output logic         wt_wr_ready,
  input  logic [8:0]   wt_wr_tone,
  input  logic [127:0] wt_wr_data,

  output logic         y_valid,
  output logic [31:0]  y_data,
  output logic [8:0]   y_tone
);

  localparam logic [63:0] UNIT_WEIGHT = 64'h0000_0000_0000_2000;   // w0 = 1.0 in Q3.13
  localparam logic [3:0]  STEP_FIRST_PRODUCT = 4'd2;
  localparam logic [3:0]  STEP_FIRST_SUM = 4'd3;
  localparam logic [3:0]  STEP_LAST_SUM = 4'd6;
  localparam logic [3:0]  STEP_OUTPUT = 4'd10;
  localparam logic [3:0]  STEP_OUTPUT_LAST = 4'd13;
  localparam logic [3:0]  STEP_LAST = 4'd15;

  // SLOT CONTROL
  logic       seen;
  logic       start;
  logic [3:0] step;

  assign start = beat_valid & ~seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      seen <= 1'b0;
      step <= 4'd0;
    end else begin
      seen <= beat_valid;
      if (start) begin
        step <= 4'd1;
      end else if (step == STEP_LAST) begin
        step <= 4'd0;
      end else if (step != 4'd0) begin
        step <= step + 4'd1;
      end
    end
  end

  // WEIGHT MEMORY PORT
  // The beat read at C1 wins the port, a solver write waits for any other cycle.
  logic         write;
  logic         port_men;
  logic [8:0]   port_addr;
  logic [127:0] port_din;

  assign wt_wr_ready = ~init_active & ~start;
  assign write = init_active | (wt_wr_valid & wt_wr_ready);
  assign port_men = start | write;
  assign port_addr = init_active ? init_addr : start ? beat_tone : wt_wr_tone;
  assign port_din = init_active ? {64'd0, UNIT_WEIGHT} : wt_wr_data;

  assign wt_mem0_men = port_men;
  assign wt_mem0_wen = write;
  assign wt_mem0_ren = start;
  assign wt_mem0_addr = port_addr;
  assign wt_mem0_din = port_din[63:0];
  assign wt_mem1_men = port_men;
  assign wt_mem1_wen = write;
  assign wt_mem1_ren = start;
  assign wt_mem1_addr = port_addr;
  assign wt_mem1_din = port_din[127:64];

  // Read data goes straight into these flops, which sit at the macro pins.
  logic [127:0] weights;

  always_ff @(posedge clk_core) begin
    weights <= {wt_mem1_dout, wt_mem0_dout};
  end

  // PRODUCTS
  // Antenna n is multiplied in step 2 + n, from C2 to C6.
  logic        [1:0]  antenna;
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [27:0] product [4];

  assign antenna = 2'(step - STEP_FIRST_PRODUCT);
  assign weight_i = weights[32 * antenna +: 16];
  assign weight_q = weights[32 * antenna + 16 +: 16];
  assign sample_i = beat_data[24 * antenna +: 12];
  assign sample_q = beat_data[24 * antenna + 12 +: 12];

  sfs_combiner_mult u_mult_ii (
    .clk_core (clk_core),
    .weight   (weight_i),
    .sample   (sample_i),
    .product  (product[0])
  );

  sfs_combiner_mult u_mult_qq (
    .clk_core (clk_core),
    .weight   (weight_q),
    .sample   (sample_q),
    .product  (product[1])
  );

  sfs_combiner_mult u_mult_iq (
    .clk_core (clk_core),
    .weight   (weight_i),
    .sample   (sample_q),
    .product  (product[2])
  );

  sfs_combiner_mult u_mult_qi (
    .clk_core (clk_core),
    .weight   (weight_q),
    .sample   (sample_i),
    .product  (product[3])
  );

  // ACCUMULATE
  // conj(w) x = (w.I x.I + w.Q x.Q) + j (w.I x.Q - w.Q x.I)
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic signed [31:0] base_i;
  logic signed [31:0] base_q;
  logic               load_sum;
  logic               clk_sum;

  assign base_i = (step == STEP_FIRST_SUM) ? 32'sd0 : sum_i;
  assign base_q = (step == STEP_FIRST_SUM) ? 32'sd0 : sum_q;

  assign load_sum = (step >= STEP_FIRST_SUM) & (step <= STEP_LAST_SUM);

  sfs_clock_gate u_gate_sum (
    .clk         (clk_core),
    .enable      (load_sum),
    .test_enable (scan_en),
    .gclk        (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    sum_i <= base_i + 32'(product[0]) + 32'(product[1]);
    sum_q <= base_q + 32'(product[2]) - 32'(product[3]);
  end

  // ROUND AND SATURATE
  // y = round(sum / 2^11), half up, so that w = e0 gives 4 x0.
  logic signed [20:0] rounded_i;
  logic signed [20:0] rounded_q;
  logic        [15:0] y_i;
  logic        [15:0] y_q;

  assign rounded_i = 21'((sum_i + 32'sd1024) >>> 11);
  assign rounded_q = 21'((sum_q + 32'sd1024) >>> 11);
  assign y_i = (rounded_i > 21'sd32767) ? 16'h7FFF : (rounded_i < -21'sd32768) ? 16'h8000 : rounded_i[15:0];
  assign y_q = (rounded_q > 21'sd32767) ? 16'h7FFF : (rounded_q < -21'sd32768) ? 16'h8000 : rounded_q[15:0];

  // OUTPUT
  logic clk_output;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= (step >= STEP_OUTPUT) & (step <= STEP_OUTPUT_LAST);
    end
  end

  sfs_clock_gate u_gate_output (
    .clk         (clk_core),
    .enable      (step == STEP_OUTPUT),
    .test_enable (scan_en),
    .gclk        (clk_output)
  );

  always_ff @(posedge clk_output) begin
    y_data <= {y_q, y_i};
    y_tone <= beat_tone;
  end

endmodule
