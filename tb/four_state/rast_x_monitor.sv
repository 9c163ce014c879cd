// Flags a control output that is unknown once its reset has been released for a few edges.
module rast_x_monitor #(
  parameter int    WIDTH  = 1,
  parameter string NAMES  = "",            // one name per bit, most significant first
  parameter int    SETTLE = 4              // edges after the release before the check starts
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] outputs
);

  int     high_edges = 0;
  bit     seen_reset = 0;
  bit     armed = 0;
  int     releases = 0;
  longint samples = 0;
  longint unknowns = 0;
  longint unknown_samples [WIDTH];
  string  names [$];

  initial begin
    int start;
    start = 0;
    for (int index = 0; index <= NAMES.len(); index++) begin
      if (index == NAMES.len() || NAMES[index] == " ") begin
        if (index > start)
          names.push_back(NAMES.substr(start, index - 1));
        start = index + 1;
      end
    end
    if (names.size() != WIDTH)
      $fatal(1, "%m: %0d names for %0d outputs", names.size(), WIDTH);
  end

  // RESET RELEASE
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (rst_n === 1'b0)
        seen_reset <= 1'b1;
      high_edges <= 0;
    end else if (seen_reset && high_edges < SETTLE) begin
      high_edges <= high_edges + 1;
      if (high_edges + 1 == SETTLE) begin
        armed <= 1'b1;
        releases <= releases + 1;
      end
    end
  end

  // CHECK
  // Outputs are sampled at the falling edge, where every zero-delay update of the rising edge has settled.
  always @(negedge clk) begin
    if (armed) begin
      samples++;
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if ($isunknown(outputs[bit_index])) begin
          unknowns++;
          unknown_samples[bit_index]++;
          if (unknowns <= 20)
            $error("%m: %s is %b", names[WIDTH - 1 - bit_index], outputs[bit_index]);
        end
      end
    end
  end

  final begin
    $display("x-check %m: %0d outputs, %0d releases, %0d samples, %0d unknown", WIDTH, releases, samples, unknowns);
    for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--)
      if (unknown_samples[bit_index] != 0)
        $display("x-check %m: %s unknown in %0d samples", names[WIDTH - 1 - bit_index], unknown_samples[bit_index]);
  end

endmodule
