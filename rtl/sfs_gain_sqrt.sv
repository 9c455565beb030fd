// Sequential integer square root, two radicand bits per cycle.
module sfs_gain_sqrt (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [22:0] radicand,
  output logic        done,
  output logic [11:0] root
);

  logic [3:0]  steps;
  logic [23:0] pending;
  logic [12:0] remainder;
  logic [14:0] shifted;
  logic [13:0] trial;
  logic        fits;
  logic        load_step;
  logic        clk_step;

  // ONE ROOT BIT
  assign shifted = {remainder, pending[23:22]};
  assign trial = {root, 2'b01};
  assign fits = ({1'b0, trial} <= shifted);

  // STEP COUNT
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      steps <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= (steps == 4'd1);
      if (start) begin
        steps <= 4'd12;
      end else if (steps != 4'd0) begin
        steps <= steps - 4'd1;
      end
    end
  end

  // DATAPATH
  assign load_step = start | (steps != 4'd0);

  sfs_clock_gate u_gate_step (
    .clk         (clk_core),
    .enable      (load_step),
    .test_enable (scan_en),
    .gclk        (clk_step)
  );

  // The remainder stays below 2 * root + 1, so 13 bits hold it.
  always_ff @(posedge clk_step) begin
    if (start) begin
      pending <= {1'b0, radicand};
      remainder <= 13'd0;
      root <= 12'd0;
    end else begin
      pending <= {pending[21:0], 2'b00};
      if (fits) begin
        remainder <= 13'(shifted - {1'b0, trial});
        root <= {root[10:0], 1'b1};
      end else begin
        remainder <= shifted[12:0];
        root <= {root[10:0], 1'b0};
      end
    end
  end

endmodule
