// Signed saturation to a narrower two's-complement width.
module tf_saturate #(
  parameter int IN_WIDTH = 20,
  parameter int OUT_WIDTH = 16
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam logic signed [OUT_WIDTH-1:0] LARGEST = {1'b0, {(OUT_WIDTH-1){1'b1}}};
  localparam logic signed [OUT_WIDTH-1:0] SMALLEST = {1'b1, {(OUT_WIDTH-1){1'b0}}};

  // The value fits when every bit above the output sign bit equals it.
  logic [IN_WIDTH-OUT_WIDTH:0] upper;
  logic                        fits;

  assign upper = value[IN_WIDTH-1:OUT_WIDTH-1];
  assign fits = (upper == '0) || (upper == '1);

  always_comb begin
    if (fits) begin
      result = value[OUT_WIDTH-1:0];
    end else if (value[IN_WIDTH-1]) begin
      result = SMALLEST;
    end else begin
      result = LARGEST;
    end
  end

endmodule
