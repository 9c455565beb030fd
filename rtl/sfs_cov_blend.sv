// One averaging step in two stages, the aligned product sum registered and then old + (P - old + dither) >> k.
module sfs_cov_blend #(
  parameter int DITHER_BITS = 8              // largest averaging shift k
) (
  input  logic               clk_core,
  input  logic signed [23:0] first,        // products, in product units
  input  logic signed [23:0] second,
  input  logic               subtract,
  input  logic        [3:0]  exponent,
  input  logic signed [16:0] old_value,    // second stage
  input  logic        [3:0]  k_less,       // averaging shift k less one
  input  logic        [DITHER_BITS-1:0] dither,
  output logic        [23:0] new_value
);

  // ALIGNMENT
  // Each product is taken to half LSBs of the exponent on its own, rounding down,
  // and the subtracted one is negated after its alignment.
  logic signed [24:0] first_half;
  logic signed [24:0] second_half;
  logic signed [25:0] half_sum;

  assign first_half = (25'(first) <<< 1) >>> exponent;
  assign second_half = (25'(second) <<< 1) >>> exponent;

  always_ff @(posedge clk_core) begin
    if (subtract) begin
      half_sum <= 26'(first_half) - 26'(second_half);
    end else begin
      half_sum <= 26'(first_half) + 26'(second_half);
    end
  end

  // SINGLE ADDER
  // 2 old (2^k - 1), the half-LSB sum, twice the dither and one half LSB. R is blended
  // at k up to 8 with old at 17 bits and p at k up to 13 with old at 13 bits, so every
  // total stays within +-2^27 (at most 83,877,889, p at k = 13) and 28 bits hold it.
  localparam logic [DITHER_BITS-1:0] DRAW_ONES = '1;

  logic        [DITHER_BITS-1:0] dither_mask;
  logic        [DITHER_BITS:0]   offset;
  logic signed [27:0] old_shifted;
  logic signed [27:0] old_doubled;
  logic signed [27:0] total;
  logic signed [27:0] result;

  assign dither_mask = ~((DRAW_ONES << 1) << k_less);
  assign offset = {dither & dither_mask, 1'b1};
  assign old_shifted = (28'(old_value) <<< 2) <<< k_less;
  assign old_doubled = 28'(old_value) <<< 1;

  assign total = old_shifted - old_doubled + 28'(half_sum) + 28'(offset);
  assign result = (total >>> 2) >>> k_less;
  assign new_value = result[23:0];

endmodule
