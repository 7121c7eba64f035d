// Conformal hit coordinates and the five weighted sums of the circle fit.
module tf_axial_unit #(
  parameter int W = 16
) (
  input  logic                  clk,
  input  logic                  linear_sum_clk,  // Sx and Sy
  input  logic                  square_sum_clk,  // u*u and u*v, Sxx and Sxy
  input  logic                  rst,
  input  logic                  test_mode,

  input  logic                  ax_valid,
  input  logic                  ax_first,
  input  logic                  ax_last,
  input  logic                  ax_present,
  input  logic [1:0]            ax_weight,
  input  logic                  ax_left,
  input  logic [15:0]           ax_drift,
  input  logic [31:0]           ax_geom,

  output logic                  ax_hit_valid,
  output logic signed [W-1:0]   ax_hit_u,
  output logic signed [W-1:0]   ax_hit_v,
  output logic [1:0]            ax_hit_weight,
  output logic                  ax_hit_present,

  output logic                  ax_sums_valid,
  output logic [3:0]            ax_n,
  output logic signed [2*W-1:0] ax_s0,
  output logic signed [2*W-1:0] ax_sx,
  output logic signed [2*W-1:0] ax_sy,
  output logic signed [2*W-1:0] ax_sxx,
  output logic signed [2*W-1:0] ax_sxy
);

  // Five hits of weight 8 keep S0 at 40 or less and |Sx|, |Sy| below
  // 2**(W+5), so these sums are held narrower than 2W bits.
  localparam int COUNT_WIDTH = 3;
  localparam int WEIGHT_WIDTH = 7;
  localparam int LINEAR_WIDTH = W + 6;
  localparam int SQUARE_WIDTH = 2 * W;
  localparam int SHIFT = W - 2;

  // CONTROL PIPELINE
  logic [4:1] valid_stage;
  logic [4:1] first_stage;
  logic [4:1] last_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
      first_stage <= '0;
      last_stage <= '0;
      ax_sums_valid <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[3:1], ax_valid};
      first_stage <= {first_stage[3:1], ax_first};
      last_stage <= {last_stage[3:1], ax_last};
      ax_sums_valid <= valid_stage[4] & last_stage[4];
    end
  end

  // CLOCK GATES
  logic rotate_clk;
  logic square_clk;
  logic coordinate_clk;
  logic term_clk;
  logic sum_clk;
  logic sx_sy_clk;
  logic sxx_sxy_clk;

  tf_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (ax_valid | valid_stage[1]),
    .test_enable (test_mode),
    .gclk        (rotate_clk)
  );

  tf_clock_gate u_square_gate (
    .clk         (square_sum_clk),
    .enable      (valid_stage[2] | valid_stage[3]),
    .test_enable (test_mode),
    .gclk        (square_clk)
  );

  tf_clock_gate u_coordinate_gate (
    .clk         (clk),
    .enable      (valid_stage[2]),
    .test_enable (test_mode),
    .gclk        (coordinate_clk)
  );

  tf_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (valid_stage[3]),
    .test_enable (test_mode),
    .gclk        (term_clk)
  );

  tf_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid_stage[4]),
    .test_enable (test_mode),
    .gclk        (sum_clk)
  );

  tf_clock_gate u_linear_sum_gate (
    .clk         (linear_sum_clk),
    .enable      (valid_stage[4]),
    .test_enable (test_mode),
    .gclk        (sx_sy_clk)
  );

  tf_clock_gate u_square_sum_gate (
    .clk         (square_sum_clk),
    .enable      (valid_stage[4]),
    .test_enable (test_mode),
    .gclk        (sxx_sxy_clk)
  );

  // CONFORMAL COORDINATES
  // The left flag turns the sign of the drift angle inside the rotation,
  // which keeps the negation off the capture register path.
  logic signed [W-1:0] wire_u;
  logic signed [W-1:0] wire_v;
  logic signed [W-1:0] drift;
  logic signed [W-1:0] u_coord;
  logic signed [W-1:0] v_coord;

  tf_field16 #(
    .W (W)
  ) u_wire_u (
    .field (ax_geom[15:0]),
    .value (wire_u)
  );

  tf_field16 #(
    .W (W)
  ) u_wire_v (
    .field (ax_geom[31:16]),
    .value (wire_v)
  );

  tf_field16 #(
    .W (W)
  ) u_drift (
    .field (ax_drift),
    .value (drift)
  );

  tf_mult_add #(
    .AW         (W),
    .BW         (W),
    .SHIFT      (SHIFT),
    .BASE_WIDTH (W),
    .OUT_WIDTH  (W),
    .SUBTRACT   (1'b1)
  ) u_rotate_u (
    .clk    (rotate_clk),
    .a      (wire_v),
    .b      (drift),
    .negate (ax_left),
    .base   (wire_u),
    .result (u_coord)
  );

  tf_mult_add #(
    .AW         (W),
    .BW         (W),
    .SHIFT      (SHIFT),
    .BASE_WIDTH (W),
    .OUT_WIDTH  (W),
    .SUBTRACT   (1'b0)
  ) u_rotate_v (
    .clk    (rotate_clk),
    .a      (wire_u),
    .b      (drift),
    .negate (ax_left),
    .base   (wire_v),
    .result (v_coord)
  );

  // STAGES 1 AND 2
  logic       present_s1;
  logic [1:0] weight_s1;
  logic       present_s2;
  logic [1:0] weight_s2;

  always_ff @(posedge clk) begin
    present_s1 <= ax_present;
    weight_s1 <= ax_weight;
    present_s2 <= present_s1;
    weight_s2 <= weight_s1;
  end

  // HIT STREAM
  assign ax_hit_valid = valid_stage[2];
  assign ax_hit_u = u_coord;
  assign ax_hit_v = v_coord;
  assign ax_hit_weight = weight_s2;
  assign ax_hit_present = present_s2;

  // SECOND-ORDER PRODUCTS
  logic signed [2*W-1:0] product_uu;
  logic signed [2*W-1:0] product_uv;

  tf_mult #(
    .AW (W),
    .BW (W)
  ) u_mult_uu (
    .clk (square_clk),
    .a   (u_coord),
    .b   (u_coord),
    .addend ('0),
    .p   (product_uu)
  );

  tf_mult #(
    .AW (W),
    .BW (W)
  ) u_mult_uv (
    .clk (square_clk),
    .a   (u_coord),
    .b   (v_coord),
    .addend ('0),
    .p   (product_uv)
  );

  // STAGE 3
  logic signed [W-1:0] u_s3;
  logic signed [W-1:0] v_s3;
  logic                present_s3;
  logic [1:0]          weight_s3;

  always_ff @(posedge coordinate_clk) begin
    u_s3 <= u_coord;
    v_s3 <= v_coord;
    present_s3 <= present_s2;
    weight_s3 <= weight_s2;
  end

  // STAGE 4, LINEAR TERMS
  logic signed [WEIGHT_WIDTH-1:0] term_s0_s4;
  logic signed [LINEAR_WIDTH-1:0] term_sx_s4;
  logic signed [LINEAR_WIDTH-1:0] term_sy_s4;
  logic                           present_s4;
  logic [1:0]                     weight_s4;

  always_ff @(posedge term_clk) begin
    term_s0_s4 <= present_s3 ? WEIGHT_WIDTH'(1) <<< weight_s3 : '0;
    term_sx_s4 <= present_s3 ? LINEAR_WIDTH'(u_s3) <<< weight_s3 : '0;
    term_sy_s4 <= present_s3 ? LINEAR_WIDTH'(v_s3) <<< weight_s3 : '0;
    present_s4 <= present_s3;
    weight_s4 <= weight_s3;
  end

  // QUADRATIC TERMS
  // (p << k) >>> 5 is p >>> (5 - k) because the weight code k is at most 3.
  logic [2:0]                     square_shift;
  logic signed [SQUARE_WIDTH-1:0] scaled_uu;
  logic signed [SQUARE_WIDTH-1:0] scaled_uv;
  logic signed [SQUARE_WIDTH-1:0] term_sxx;
  logic signed [SQUARE_WIDTH-1:0] term_sxy;

  assign square_shift = 3'd5 - 3'(weight_s4);
  assign scaled_uu = product_uu >>> square_shift;
  assign scaled_uv = product_uv >>> square_shift;
  assign term_sxx = present_s4 ? scaled_uu : '0;
  assign term_sxy = present_s4 ? scaled_uv : '0;

  // ACCUMULATORS
  // The linear sums, and the square sums with their products, have clock inputs of their own,
  // which the top puts in other scan groups.
  logic                           count_term;
  logic [COUNT_WIDTH-1:0]         count_sum;
  logic signed [WEIGHT_WIDTH-1:0] sum_s0;
  logic signed [LINEAR_WIDTH-1:0] sum_sx;
  logic signed [LINEAR_WIDTH-1:0] sum_sy;

  assign count_term = present_s4;

  tf_accumulator #(
    .WIDTH (COUNT_WIDTH)
  ) u_count (
    .clk   (sum_clk),
    .first (first_stage[4]),
    .term  (COUNT_WIDTH'(count_term)),
    .sum   (count_sum)
  );

  tf_accumulator #(
    .WIDTH (WEIGHT_WIDTH)
  ) u_sum_s0 (
    .clk   (sum_clk),
    .first (first_stage[4]),
    .term  (term_s0_s4),
    .sum   (sum_s0)
  );

  tf_accumulator #(
    .WIDTH (LINEAR_WIDTH)
  ) u_sum_sx (
    .clk   (sx_sy_clk),
    .first (first_stage[4]),
    .term  (term_sx_s4),
    .sum   (sum_sx)
  );

  tf_accumulator #(
    .WIDTH (LINEAR_WIDTH)
  ) u_sum_sy (
    .clk   (sx_sy_clk),
    .first (first_stage[4]),
    .term  (term_sy_s4),
    .sum   (sum_sy)
  );

  tf_accumulator #(
    .WIDTH (SQUARE_WIDTH)
  ) u_sum_sxx (
    .clk   (sxx_sxy_clk),
    .first (first_stage[4]),
    .term  (term_sxx),
    .sum   (ax_sxx)
  );

  tf_accumulator #(
    .WIDTH (SQUARE_WIDTH)
  ) u_sum_sxy (
    .clk   (sxx_sxy_clk),
    .first (first_stage[4]),
    .term  (term_sxy),
    .sum   (ax_sxy)
  );

  // SUMS
  assign ax_n = 4'(count_sum);
  assign ax_s0 = (2*W)'(sum_s0);
  assign ax_sx = (2*W)'(sum_sx);
  assign ax_sy = (2*W)'(sum_sy);

endmodule
