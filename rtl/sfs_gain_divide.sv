// Sequential restoring divider, one quotient bit per cycle.
module sfs_gain_divide (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [12:0] numerator,      // below twice the denominator
  input  logic [11:0] denominator,
  output logic        done,
  output logic [12:0] quotient        // numerator * 2^12 / denominator
);

  logic [3:0]  steps;
  logic [12:0] remainder;
  logic [11:0] divisor;
  logic        fits;
  logic [12:0] reduced;
  logic        load_step;
  logic        clk_divisor;
  logic        clk_step;

  // ONE QUOTIENT BIT
  assign fits = (remainder >= {1'b0, divisor});
  assign reduced = fits ? remainder - {1'b0, divisor} : remainder;

  // STEP COUNT
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      steps <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= (steps == 4'd1);
      if (start) begin
        steps <= 4'd13;
      end else if (steps != 4'd0) begin
        steps <= steps - 4'd1;
      end
    end
  end

  // DATAPATH
  assign load_step = start | (steps != 4'd0);

  sfs_clock_gate u_gate_divisor (
    .clk         (clk_core),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (clk_divisor)
  );

  sfs_clock_gate u_gate_step (
    .clk         (clk_core),
    .enable      (load_step),
    .test_enable (scan_en),
    .gclk        (clk_step)
  );

  always_ff @(posedge clk_divisor) begin
    divisor <= denominator;
  end

  always_ff @(posedge clk_step) begin
    if (start) begin
      remainder <= numerator;
      quotient <= 13'd0;
    end else begin
      remainder <= {reduced[11:0], 1'b0};
      quotient <= {quotient[11:0], fits};
    end
  end

endmodule
