// Two-flop synchronizer for level signals.
module tf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The first stage feeds only the second and is left out of the scan chains.
  logic [WIDTH-1:0] first_q;

  always_ff @(posedge clk) begin
    first_q <= d;
    q <= first_q;
  end

endmodule
