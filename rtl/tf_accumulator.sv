// Hit accumulator, the one loop of the datapath.
module tf_accumulator #(
  parameter int WIDTH = 32
) (
  input  logic                    clk,
  input  logic                    first,
  input  logic signed [WIDTH-1:0] term,
  output logic signed [WIDTH-1:0] sum
);

  logic signed [WIDTH-1:0] base;

  assign base = first ? '0 : sum;

  always_ff @(posedge clk) begin
    sum <= base + term;
  end

endmodule
