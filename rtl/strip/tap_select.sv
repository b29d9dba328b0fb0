// Tap select

module tap_select (
  input  logic                  clk,
  input  logic [8:0][12:0][15:0] window,
  input  logic [7:0][3:0]       even_column,
  input  logic [7:0][3:0]       odd_column,
  input  logic [7:0]            odd_first,
  input  logic [7:0][2:0]       upper_slot,
  input  logic [7:0]            lower_live,
  input  logic [15:0]           center_pair,
  input  logic [1:0][3:0][4:0]  fraction,
  output logic [7:0][3:0][7:0]  taps,
  output logic [7:0][5:0]       along_weight,
  output logic [7:0][4:0]       across_weight,
  output logic [1:0][7:0]       center
);

  localparam int NEIGHBORS = 8;
  localparam int ROWS      = 9;
  localparam int LIVE_ROW  = 8;
  localparam int POSITIONS = 13;

  // Pick one pixel of 13 pair columns as AND-OR
  function automatic logic [7:0] pick_column(input logic [12:0][15:0] row, input logic [3:0] index, input int offset);
    logic [7:0] picked;
    picked = '0;
    for (int i = 0; i < POSITIONS; i++) begin
      picked = picked | ({8{index == 4'(i)}} & row[i][8*offset +: 8]);
    end
    return picked;
  endfunction

  // Take the even and the odd column of both rows. Their order only changes the
  // column weight, so the taps are never swapped.
  for (genvar k = 0; k < NEIGHBORS; k++) begin : g_neighbor
    logic [ROWS-1:0][7:0] even_pixels;
    logic [ROWS-1:0][7:0] odd_pixels;
    logic [2:0]           lower_slot;

    assign lower_slot = upper_slot[k] + 3'd1;

    always_comb begin
      for (int r = 0; r < ROWS; r++) begin
        even_pixels[r] = pick_column(window[r], even_column[k], 0);
        odd_pixels[r]  = pick_column(window[r], odd_column[k], 1);
      end
    end

    always_ff @(posedge clk) begin
      taps[k][0] <= even_pixels[upper_slot[k]];
      taps[k][1] <= odd_pixels[upper_slot[k]];
      taps[k][2] <= lower_live[k] ? even_pixels[LIVE_ROW] : even_pixels[lower_slot];
      taps[k][3] <= lower_live[k] ? odd_pixels[LIVE_ROW] : odd_pixels[lower_slot];
    end
  end

  // Form column and row weights
  always_ff @(posedge clk) begin
    for (int k = 0; k < NEIGHBORS; k++) begin
      logic [4:0] along;
      logic [4:0] across;
      along  = k[0] ? 5'(-fraction[k/4][k & 2]) : fraction[k/4][k & 2];
      across = k[0] ? 5'(-fraction[k/4][(k & 2) + 1]) : fraction[k/4][(k & 2) + 1];
      along_weight[k]  <= odd_first[k] ? 6'd32 - 6'(along) : 6'(along);
      across_weight[k] <= across;
    end
    center <= center_pair;
  end

endmodule
