`timescale 1ns/1ps

module scan_tb;
  localparam int WIDTH = 32;                 // scan_dut pads the level's chains to this width

  // SHIFT CLOCK
  // Both clocks of the level run from this one clock at 100 MHz.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [WIDTH-1:0] scan_in;
  logic [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] pattern [];

  scan_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // SHIFT AND CAPTURE
  // A bit set up before edge N is sampled 2 ns after edge N, so capture line N holds scan_out behind edge N.
  initial begin
    string pattern_file;
    string capture_file;
    int cycles;
    int capture;

    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("capture=%s", capture_file)
        || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan_tb needs +pattern=FILE +capture=FILE +cycles=N");
    pattern = new[cycles];
    foreach (pattern[cycle])
      pattern[cycle] = '0;
    $readmemb(pattern_file, pattern);
    capture = $fopen(capture_file, "w");
    if (capture == 0)
      $fatal(1, "cannot write %s", capture_file);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge clk);
      #2;
      $fwrite(capture, "%b\n", scan_out);
    end

    $fclose(capture);
    $display("scan_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
