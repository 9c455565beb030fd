// Two-entry egress queue and transmit gain output register.
module sfs_egress (
  input  logic        clk_qtr,
  input  logic        rst_qtr_n,
  input  logic        scan_en,

  input  logic        y_valid,
  input  logic [31:0] y_data,
  input  logic [8:0]  y_tone,
  input  logic [11:0] gain,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [8:0]  out_tone,
  output logic [11:0] out_gain,

  output logic [1:0]  egress_count
);

  localparam logic [11:0] RESET_GAIN = 12'h010;

  logic [31:0] tail_data;
  logic [8:0]  tail_tone;
  logic        push;
  logic        pop;
  logic        load_head_y;
  logic        load_head_tail;
  logic        load_tail;
  logic        load_head;
  logic        clk_head;
  logic        clk_tail;

  assign out_valid = (egress_count != 2'd0);
  assign push = y_valid;
  assign pop = out_valid & out_ready;

  // QUEUE CONTROL
  // The head entry drives the outputs directly, the tail waits behind it.
  assign load_head_y = push & ((egress_count == 2'd0) | ((egress_count == 2'd1) & pop));
  assign load_head_tail = pop & (egress_count == 2'd2);
  assign load_tail = push & (((egress_count == 2'd1) & ~pop) | ((egress_count == 2'd2) & pop));

  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      egress_count <= 2'd0;
    end else begin
      egress_count <= egress_count + {1'b0, push} - {1'b0, pop};
    end
  end

  // Both entries take y_valid, which clk_core launches, into their gate's
  // enable, so the crossing ends at the gate. The head's gate also opens while
  // the reset is low, because a reset that is low from time zero has no
  // falling edge in simulation.
  assign load_head = load_head_y | load_head_tail | ~rst_qtr_n;

  sfs_clock_gate u_gate_head (
    .clk         (clk_qtr),
    .enable      (load_head),
    .test_enable (scan_en),
    .gclk        (clk_head)
  );

  sfs_clock_gate u_gate_tail (
    .clk         (clk_qtr),
    .enable      (load_tail),
    .test_enable (scan_en),
    .gclk        (clk_tail)
  );

  always_ff @(posedge clk_head or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      out_data <= 32'd0;
      out_tone <= 9'd0;
    end else if (load_head_y) begin
      out_data <= y_data;
      out_tone <= y_tone;
    end else begin
      out_data <= tail_data;
      out_tone <= tail_tone;
    end
  end

  always_ff @(posedge clk_tail) begin
    tail_data <= y_data;
    tail_tone <= y_tone;
  end

  // GAIN OUTPUT
  always_ff @(posedge clk_qtr or negedge rst_qtr_n) begin
    if (!rst_qtr_n) begin
      out_gain <= RESET_GAIN;
    end else begin
      out_gain <= gain;
    end
  end

endmodule
