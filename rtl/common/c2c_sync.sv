// Two-stage synchronizer

module c2c_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] raw_in,
  input  logic [WIDTH-1:0] bypass_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // Sample without reset, so that a reset input is synchronized on assertion and release alike
  always_ff @(posedge clk) begin
    first_stage  <= raw_in;
    second_stage <= first_stage;
  end

  // Hand the bypass input straight through in test mode
  assign sync_out = test_mode ? bypass_in : second_stage;

endmodule
