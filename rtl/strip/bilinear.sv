// Bilinear interpolation

module bilinear (
  input  logic                 clk,
  input  logic [7:0][3:0][7:0] taps,
  input  logic [1:0][3:0][4:0] fraction,
  input  logic [1:0][7:0]      center_in,
  output logic [7:0][7:0]      neighbor,
  output logic [1:0][7:0]      center_out
);

  localparam int NEIGHBORS = 8;

  logic [NEIGHBORS-1:0][12:0] upper_sum;
  logic [NEIGHBORS-1:0][13:0] lower_step;
  logic [1:0][1:0][4:0]       across_fraction;
  logic [NEIGHBORS-1:0][17:0] weighted;
  logic [2:0][1:0][7:0]       center_held;

  // Take the fraction of a neighbor at -v as the negated fraction of the one at +v
  function automatic logic signed [5:0] weight(input logic [4:0] positive, input logic negative);
    logic [4:0] picked;
    picked = negative ? 5'(-positive) : positive;
    return signed'({1'b0, picked});
  endfunction

  // Stage 1: interpolate along the line, keeping the upper row and the step to the lower row
  always_ff @(posedge clk) begin
    for (int k = 0; k < NEIGHBORS; k++) begin
      logic signed [5:0]  along;
      logic signed [15:0] a;
      logic signed [15:0] b;
      logic signed [15:0] d;
      logic signed [15:0] e;
      along = weight(fraction[k/4][k & 2], k[0]);
      a     = signed'({8'd0, taps[k][0]});
      b     = signed'({8'd0, taps[k][1]});
      d     = signed'({8'd0, taps[k][2]});
      e     = signed'({8'd0, taps[k][3]});
      upper_sum[k]  <= 13'((a <<< 5) + (b - a) * along);
      lower_step[k] <= 14'(((d - a) <<< 5) + (e - d - b + a) * along);
    end
    for (int p = 0; p < 2; p++) begin
      across_fraction[p][0] <= fraction[p][1];
      across_fraction[p][1] <= fraction[p][3];
    end
    center_held[0] <= center_in;
  end

  // Stage 2: interpolate across the lines
  always_ff @(posedge clk) begin
    for (int k = 0; k < NEIGHBORS; k++) begin
      logic signed [5:0]  across;
      logic signed [19:0] upper;
      logic signed [19:0] step;
      across = weight(across_fraction[k/4][k/2 % 2], k[0]);
      upper  = signed'({7'd0, upper_sum[k]});
      step   = 20'(signed'(lower_step[k]));
      weighted[k] <= 18'((upper <<< 5) + step * across);
    end
    center_held[1] <= center_held[0];
  end

  // Stage 3: round once to the pixel grid
  always_ff @(posedge clk) begin
    for (int k = 0; k < NEIGHBORS; k++) begin
      neighbor[k] <= weighted[k][17:10] + 8'(weighted[k][9]);
    end
    center_held[2] <= center_held[1];
  end

  assign center_out = center_held[2];

endmodule
