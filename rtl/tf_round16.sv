// Conversion of a fit-width result to its 16-bit track field.
module tf_round16 #(
  parameter int W = 16
) (
  input  logic signed [W-1:0] value,
  output logic signed [15:0]  field
);

  if (W > 16) begin : g_round
    logic signed [W:0]    biased;
    logic signed [16:0]   shifted;

    assign biased = (W+1)'(value) + (W+1)'(1 << (W - 17));
    assign shifted = 17'(biased >>> (W - 16));

    tf_saturate #(
      .IN_WIDTH  (17),
      .OUT_WIDTH (16)
    ) u_saturate (
      .value  (shifted),
      .result (field)
    );
  end else begin : g_widen
    assign field = 16'(value) <<< (16 - W);
  end

endmodule
