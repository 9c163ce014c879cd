// One 8-bit channel of the blend: factors, products, normalize and combine, five register stages.
module rast_blend_channel
  import rast_pkg::*;
(
  input  logic       clk,
  input  logic [7:0] source,
  input  logic [7:0] destination,
  input  logic [7:0] source_alpha,
  input  logic [7:0] destination_alpha,
  input  logic [3:0] source_factor,
  input  logic [3:0] destination_factor,
  input  logic [2:0] equation,
  input  logic       enable,
  output logic [7:0] result
);

  function automatic logic [7:0] factor_value(
    input logic [3:0] code,
    input logic [7:0] s,
    input logic [7:0] d,
    input logic [7:0] s_alpha,
    input logic [7:0] d_alpha
  );
    case (code)
      FACTOR_ONE:                 factor_value = 8'hFF;
      FACTOR_SRC_COLOR:           factor_value = s;
      FACTOR_ONE_MINUS_SRC_COLOR: factor_value = ~s;
      FACTOR_DST_COLOR:           factor_value = d;
      FACTOR_ONE_MINUS_DST_COLOR: factor_value = ~d;
      FACTOR_SRC_ALPHA:           factor_value = s_alpha;
      FACTOR_ONE_MINUS_SRC_ALPHA: factor_value = ~s_alpha;
      FACTOR_DST_ALPHA:           factor_value = d_alpha;
      FACTOR_ONE_MINUS_DST_ALPHA: factor_value = ~d_alpha;
      default:                    factor_value = 8'h00;
    endcase
  endfunction

  logic       direct;
  logic [7:0] direct_value;

  logic [7:0] source_1;
  logic [7:0] destination_1;
  logic [7:0] source_weight_1;
  logic [7:0] destination_weight_1;
  logic       direct_1;
  logic [7:0] direct_value_1;
  logic       subtract_1;
  logic       reverse_1;

  // The 8x8 multiply is split into two 8x4 halves, summed with the +128 bias a stage later.
  logic [11:0] source_low_2;
  logic [11:0] source_high_2;
  logic [11:0] destination_low_2;
  logic [11:0] destination_high_2;
  logic        direct_2;
  logic [7:0]  direct_value_2;
  logic        subtract_2;
  logic        reverse_2;

  // n(p) of a biased product {high, low} is high plus the carry of low + high, and high stays
  // below 255. high + 1 is summed beside high, so the normalize stage is a compare and a select.
  logic [15:0] source_product_3;        // product + 128
  logic [7:0]  source_next_3;           // high byte of product + 128 + 256
  logic [15:0] destination_product_3;
  logic [7:0]  destination_next_3;
  logic        direct_3;
  logic [7:0]  direct_value_3;
  logic        subtract_3;
  logic        reverse_3;

  logic [7:0] source_term_4;
  logic [7:0] destination_term_4;
  logic       direct_4;
  logic [7:0] direct_value_4;
  logic       subtract_4;
  logic       reverse_4;

  logic [8:0] sum;
  logic [8:0] difference;
  logic [8:0] reverse_difference;
  logic [7:0] combined;

  // Blend off, MIN and MAX take no factors and bypass the arithmetic.
  assign direct = ~enable | (equation == EQ_MIN) | (equation == EQ_MAX);

  always_comb begin
    if (!enable)
      direct_value = source;
    else if (equation == EQ_MIN)
      direct_value = (source < destination) ? source : destination;
    else
      direct_value = (source > destination) ? source : destination;
  end

  // FACTORS
  always_ff @(posedge clk) begin
    source_1 <= source;
    destination_1 <= destination;
    source_weight_1 <= factor_value(source_factor, source, destination, source_alpha, destination_alpha);
    destination_weight_1 <= factor_value(destination_factor, source, destination, source_alpha, destination_alpha);
    direct_1 <= direct;
    direct_value_1 <= direct_value;
    subtract_1 <= equation == EQ_SUBTRACT;
    reverse_1 <= equation == EQ_REVERSE_SUBTRACT;
  end

  // PRODUCTS
  always_ff @(posedge clk) begin
    source_low_2 <= 12'(source_1) * 12'(source_weight_1[3:0]);
    source_high_2 <= 12'(source_1) * 12'(source_weight_1[7:4]);
    destination_low_2 <= 12'(destination_1) * 12'(destination_weight_1[3:0]);
    destination_high_2 <= 12'(destination_1) * 12'(destination_weight_1[7:4]);
    direct_2 <= direct_1;
    direct_value_2 <= direct_value_1;
    subtract_2 <= subtract_1;
    reverse_2 <= reverse_1;
  end

  always_ff @(posedge clk) begin
    source_product_3 <= 16'(source_low_2) + {source_high_2, 4'h0} + 16'd128;
    source_next_3 <= 8'((16'(source_low_2) + {source_high_2, 4'h0} + 16'd384) >> 8);
    destination_product_3 <= 16'(destination_low_2) + {destination_high_2, 4'h0} + 16'd128;
    destination_next_3 <= 8'((16'(destination_low_2) + {destination_high_2, 4'h0} + 16'd384) >> 8);
    direct_3 <= direct_2;
    direct_value_3 <= direct_value_2;
    subtract_3 <= subtract_2;
    reverse_3 <= reverse_2;
  end

  // NORMALIZE
  always_ff @(posedge clk) begin
    source_term_4 <= (source_product_3[7:0] > ~source_product_3[15:8]) ? source_next_3 : source_product_3[15:8];
    destination_term_4 <= (destination_product_3[7:0] > ~destination_product_3[15:8]) ? destination_next_3
                                                                                     : destination_product_3[15:8];
    direct_4 <= direct_3;
    direct_value_4 <= direct_value_3;
    subtract_4 <= subtract_3;
    reverse_4 <= reverse_3;
  end

  // COMBINE AND SATURATE
  // Each difference is one subtract, whose borrow gives the clamp to 0.
  assign sum = {1'b0, source_term_4} + {1'b0, destination_term_4};
  assign difference = {1'b0, source_term_4} - {1'b0, destination_term_4};
  assign reverse_difference = {1'b0, destination_term_4} - {1'b0, source_term_4};

  always_comb begin
    if (direct_4)
      combined = direct_value_4;
    else if (subtract_4)
      combined = difference[8] ? 8'h00 : difference[7:0];
    else if (reverse_4)
      combined = reverse_difference[8] ? 8'h00 : reverse_difference[7:0];
    else
      combined = sum[8] ? 8'hFF : sum[7:0];
  end

  always_ff @(posedge clk) begin
    result <= combined;
  end

endmodule
