// March read check of one macro with a sticky fail flag.
module tf_bist_compare #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             check,
  input  logic             expected,
  input  logic [WIDTH-1:0] data,
  output logic             fail
);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fail <= 1'b0;
    end else if (check && data != {WIDTH{expected}}) begin
      fail <= 1'b1;
    end
  end

endmodule
