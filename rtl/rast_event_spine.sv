// Return of slice credits and status west along the spine, one stage per column.
module rast_event_spine
  import rast_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [SLICE_COLUMNS-1:0]   column_rst_n,
  input  logic                       settled,

  // FROM THE SLICES
  input  logic [SLICES-1:0]          bin_credit_in,
  input  logic [SLICES-1:0]          rec_credit_in,
  input  logic [SLICES-1:0]          busy_in,
  input  logic [3*SLICES-1:0]        pixels_in,

  // AT THE HEAD
  output logic [SLICES-1:0]          bin_credit,
  output logic [SLICES-1:0]          rec_credit,
  output logic [SLICES-1:0]          busy,
  output logic [3*SLICES-1:0]        pixels
);

  localparam int EVENT_W = 6;              // {pixels[2:0], busy, rec_credit, bin_credit}

  logic [EVENT_W-1:0] slice_event [SLICES];
  logic [EVENT_W-1:0] stage_event [SLICE_COLUMNS+1][SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_pack
    assign slice_event[s] = {pixels_in[3*s +: 3], busy_in[s], rec_credit_in[s], bin_credit_in[s]};
    assign stage_event[SLICE_COLUMNS][s] = '0;
  end

  // Stage c holds the events of the slices in columns c and east of it.
  for (genvar c = 0; c < SLICE_COLUMNS; c++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!column_rst_n[c]) begin
        for (int s = 0; s < SLICES; s++)
          stage_event[c][s] <= '0;
      end else begin
        for (int s = 0; s < SLICES; s++) begin
          if (s % SLICE_COLUMNS == c)
            stage_event[c][s] <= slice_event[s];
          else if (s % SLICE_COLUMNS > c)
            stage_event[c][s] <= stage_event[c+1][s];
          else
            stage_event[c][s] <= '0;
        end
      end
    end
  end

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || !settled) begin
      bin_credit <= '0;
      rec_credit <= '0;
      busy <= '0;
      pixels <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        bin_credit[s] <= stage_event[0][s][0];
        rec_credit[s] <= stage_event[0][s][1];
        busy[s] <= stage_event[0][s][2];
        pixels[3*s +: 3] <= stage_event[0][s][5:3];
      end
    end
  end

endmodule
