// Difference, minimum and threshold

module compare (
  input  logic            clk,
  input  logic [7:0][7:0] neighbor,
  input  logic [1:0][7:0] center,
  input  logic [7:0]      threshold,
  input  logic            zero_flags,
  output logic [1:0]      hit,
  output logic [1:0][7:0] diff
);

  localparam int NEIGHBORS = 8;

  logic [NEIGHBORS-1:0][7:0] distance;
  logic [3:0][7:0]           pair_smallest;
  logic [1:0][7:0]           smallest;

  function automatic logic [7:0] smaller(input logic [7:0] first, input logic [7:0] second);
    return (second < first) ? second : first;
  endfunction

  // Take absolute differences
  always_ff @(posedge clk) begin
    for (int k = 0; k < NEIGHBORS; k++) begin
      distance[k] <= (center[k/4] > neighbor[k]) ? center[k/4] - neighbor[k] : neighbor[k] - center[k/4];
    end
  end

  // Keep the smaller of each vector
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      pair_smallest[j] <= smaller(distance[2*j], distance[2*j+1]);
    end
  end

  // Keep the smallest of four
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      smallest[p] <= smaller(pair_smallest[2*p], pair_smallest[2*p+1]);
    end
  end

  // Apply the threshold and zero uninspected flags
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      hit[p]  <= ~zero_flags & (smallest[p] > threshold);
      diff[p] <= zero_flags ? 8'd0 : smallest[p];
    end
  end

endmodule
