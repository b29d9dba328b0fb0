// Tap select

module tap_select (
  input  logic                  clk,
  input  logic [8:0][25:0][7:0] window,
  input  logic [7:0][3:0]       column_high,
  input  logic [7:0]            column_low,
  input  logic [7:0][2:0]       upper_slot,
  input  logic [7:0][2:0]       lower_slot,
  input  logic [7:0]            lower_live,
  input  logic [2:0]            center_slot,
  input  logic [1:0][3:0][4:0]  fraction_in,
  output logic [7:0][3:0][7:0]  taps,
  output logic [1:0][3:0][4:0]  fraction_out,
  output logic [1:0][7:0]       center_out
);

  localparam int NEIGHBORS = 8;
  localparam int LIVE_ROW  = 8;
  localparam int CENTER    = 12;

  logic [NEIGHBORS-1:0][2:0][7:0] upper_candidates;
  logic [NEIGHBORS-1:0][2:0][7:0] lower_candidates;
  logic [NEIGHBORS-1:0]           low_held;
  logic [1:0][3:0][4:0]           fraction_held;
  logic [1:0][7:0]                center_held;

  // Pick one of twelve column positions two pixels apart, in a mux4 tree
  function automatic logic [7:0] pick_column(input logic [25:0][7:0] row, input logic [3:0] high, input int offset);
    logic [2:0][7:0] quarter;
    for (int g = 0; g < 3; g++) begin
      quarter[g] = row[8*g + offset + 2*high[1:0]];
    end
    return high[3] ? quarter[2] : (high[2] ? quarter[1] : quarter[0]);
  endfunction

  // Stage 1: choose the two rows and narrow each to three neighboring columns
  for (genvar k = 0; k < NEIGHBORS; k++) begin : g_first
    localparam int PIXEL = k / 4;
    logic [8:0][2:0][7:0] row_columns;

    always_comb begin
      for (int r = 0; r < 9; r++) begin
        for (int j = 0; j < 3; j++) begin
          row_columns[r][j] = pick_column(window[r], column_high[k], PIXEL + j);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int j = 0; j < 3; j++) begin
        upper_candidates[k][j] <= row_columns[upper_slot[k]][j];
        lower_candidates[k][j] <= lower_live[k] ? row_columns[LIVE_ROW][j] : row_columns[lower_slot[k]][j];
      end
      low_held[k] <= column_low[k];
    end
  end

  always_ff @(posedge clk) begin
    center_held[0] <= window[center_slot][CENTER];
    center_held[1] <= window[center_slot][CENTER+1];
    fraction_held  <= fraction_in;
  end

  // Stage 2: settle the odd column and hand out the four taps
  always_ff @(posedge clk) begin
    for (int k = 0; k < NEIGHBORS; k++) begin
      taps[k][0] <= low_held[k] ? upper_candidates[k][1] : upper_candidates[k][0];
      taps[k][1] <= low_held[k] ? upper_candidates[k][2] : upper_candidates[k][1];
      taps[k][2] <= low_held[k] ? lower_candidates[k][1] : lower_candidates[k][0];
      taps[k][3] <= low_held[k] ? lower_candidates[k][2] : lower_candidates[k][1];
    end
    fraction_out <= fraction_held;
    center_out   <= center_held;
  end

endmodule
