// One 8-bit channel of the blend: factors, products, normalize and combine, three register stages.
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

  // Rounded division by 255, exact for products up to 255 * 255.
  function automatic logic [7:0] normalize(input logic [15:0] product);
    logic [16:0] biased;
    biased = {1'b0, product} + 17'd128;
    normalize = 8'((biased + {8'h00, biased[16:8]}) >> 8);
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

  logic [15:0] source_product_2;
  logic [15:0] destination_product_2;
  logic        direct_2;
  logic [7:0]  direct_value_2;
  logic        subtract_2;
  logic        reverse_2;

  logic [7:0] source_term_3;
  logic [7:0] destination_term_3;
  logic       direct_3;
  logic [7:0] direct_value_3;
  logic       subtract_3;
  logic       reverse_3;

  logic [8:0] sum;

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
    source_product_2 <= 16'(source_1) * 16'(source_weight_1);
    destination_product_2 <= 16'(destination_1) * 16'(destination_weight_1);
    direct_2 <= direct_1;
    direct_value_2 <= direct_value_1;
    subtract_2 <= subtract_1;
    reverse_2 <= reverse_1;
  end

  // NORMALIZE
  always_ff @(posedge clk) begin
    source_term_3 <= normalize(source_product_2);
    destination_term_3 <= normalize(destination_product_2);
    direct_3 <= direct_2;
    direct_value_3 <= direct_value_2;
    subtract_3 <= subtract_2;
    reverse_3 <= reverse_2;
  end

  // COMBINE AND SATURATE
  assign sum = {1'b0, source_term_3} + {1'b0, destination_term_3};

  always_comb begin
    if (direct_3)
      result = direct_value_3;
    else if (subtract_3)
      result = (source_term_3 > destination_term_3) ? source_term_3 - destination_term_3 : 8'h00;
    else if (reverse_3)
      result = (destination_term_3 > source_term_3) ? destination_term_3 - source_term_3 : 8'h00;
    else
      result = sum[8] ? 8'hFF : sum[7:0];
  end

endmodule
