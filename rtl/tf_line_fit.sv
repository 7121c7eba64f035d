// Line fit in (s, z): cot theta, z0 and the 3D residual from the stereo sums.
module tf_line_fit #(
  parameter int W = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  st_hit_valid,    // cycles 37 to 40, hit j in 37+j
  input  logic [11:0]           st_hit_s,
  input  logic signed [W-1:0]   st_hit_z,
  input  logic [1:0]            st_hit_weight,
  input  logic                  st_hit_present,
  input  logic                  st_xsums_valid,  // cycle 38
  input  logic [3:0]            st_n,
  input  logic signed [2*W-1:0] st_s0,
  input  logic signed [2*W-1:0] st_ss,
  input  logic signed [2*W-1:0] st_sss,
  input  logic                  st_ysums_valid,  // cycle 43
  input  logic signed [2*W-1:0] st_sz,
  input  logic signed [2*W-1:0] st_ssz,
  output logic signed [W-1:0]   cot,             // cycles 50 to 55
  output logic signed [W-1:0]   z0,              // cycles 51 to 56
  output logic        [27:0]    chi3,            // cycle 53
  output logic                  ok3d             // cycles 48 to 53
);

  // Arc lengths lie between 480 and 1743, so four hits of weight 8 bound the
  // sums: S0 <= 32, Ss < 2**16, Sss < 2**22, |Sz| <= 2**(W+4), |Ssz| < 2**(W+10).
  localparam int S0W = 7;
  localparam int SSW = 17;
  localparam int SSSW = 23;
  localparam int SZW = W + 5;
  localparam int SSZW = W + 11;
  localparam int DW = 28;
  localparam int NAW = W + 17;
  localparam int NBW = W + 28;
  localparam int HITS = 4;
  localparam int HIT_BITS = W + 15;        // s, z, weight, present
  localparam int EW = W + 2;               // hit error

  // VALID PIPELINE
  logic [52:39] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[51:39], st_xsums_valid};
    end
  end

  // HITS
  // The stream shifts into the first bank, which is copied at 43 for the
  // products and at 49 for the errors and weights.
  logic [HIT_BITS-1:0] hit_stream [HITS];
  logic [HIT_BITS-1:0] hit_mid [HITS];
  logic [HIT_BITS-1:0] hit_late [HITS];

  always_ff @(posedge clk) begin
    if (st_hit_valid) begin
      hit_stream[HITS-1] <= {st_hit_present, st_hit_weight, st_hit_z, st_hit_s};
      for (int j = 0; j < HITS - 1; j++) begin
        hit_stream[j] <= hit_stream[j+1];
      end
    end
    if (valid[43]) begin
      hit_mid <= hit_stream;
    end
    if (valid[49]) begin
      hit_late <= hit_mid;
    end
  end

  // SUMS
  logic signed [S0W-1:0]  s0;
  logic signed [SSW-1:0]  ss;
  logic signed [SSSW-1:0] sss;
  logic                   count_ok;
  logic signed [SZW-1:0]  sz;

  always_ff @(posedge clk) begin
    if (st_xsums_valid) begin
      s0 <= st_s0[S0W-1:0];
      ss <= st_ss[SSW-1:0];
      sss <= st_sss[SSSW-1:0];
      count_ok <= st_n >= 4'd2;
    end
    if (st_ysums_valid) begin
      sz <= st_sz[SZW-1:0];
    end
  end

  // SMALL MULTIPLIER
  // S0 * Sss at 38, S0 * Ssz at 43
  logic signed [SSZW-1:0]     small_a;
  logic signed [S0W-1:0]      small_b;
  logic signed [SSZW+S0W-1:0] small_product;

  assign small_a = st_xsums_valid ? SSZW'($signed(st_sss[SSSW-1:0])) : SSZW'($signed(st_ssz[SSZW-1:0]));
  assign small_b = st_xsums_valid ? st_s0[S0W-1:0] : s0;

  tf_mult #(
    .AW(SSZW),
    .BW(S0W)
  ) u_small_mult (
    .clk(clk),
    .a(small_a),
    .b(small_b),
    .addend('0),
    .p(small_product)
  );

  // DETERMINANT MULTIPLIER
  // Ss * Ss at 38, Ssz * Ss at 43
  logic signed [SSZW-1:0]     det_a;
  logic signed [SSW-1:0]      det_b;
  logic signed [SSZW+SSW-1:0] det_product;

  assign det_a = st_xsums_valid ? SSZW'($signed(st_ss[SSW-1:0])) : SSZW'($signed(st_ssz[SSZW-1:0]));
  assign det_b = st_xsums_valid ? st_ss[SSW-1:0] : ss;

  tf_mult #(
    .AW(SSZW),
    .BW(SSW)
  ) u_det_mult (
    .clk(clk),
    .a(det_a),
    .b(det_b),
    .addend('0),
    .p(det_product)
  );

  // MOMENT MULTIPLIER
  // Ss * Sz at 43, Sss * Sz at 44
  logic signed [SSSW-1:0]     moment_a;
  logic signed [SZW-1:0]      moment_b;
  logic signed [SSSW+SZW-1:0] moment_product;

  assign moment_a = valid[44] ? sss : SSSW'(ss);
  assign moment_b = valid[44] ? sz : st_sz[SZW-1:0];

  tf_mult #(
    .AW(SSSW),
    .BW(SZW)
  ) u_moment_mult (
    .clk(clk),
    .a(moment_a),
    .b(moment_b),
    .addend('0),
    .p(moment_product)
  );

  // DETERMINANT AND NUMERATORS
  logic signed [DW-1:0]       d;
  logic signed [NAW-1:0]      na_raw;
  logic signed [SSZW+SSW-1:0] ss_ssz;
  logic signed [NBW-1:0]      nb_raw;

  always_ff @(posedge clk) begin
    if (valid[40]) begin
      d <= DW'(small_product) - DW'(det_product >>> 5);
    end
    if (valid[45]) begin
      na_raw <= NAW'(small_product) - NAW'(moment_product >>> 5);
      ss_ssz <= det_product;
    end
    if (valid[46]) begin
      nb_raw <= NBW'(moment_product) - NBW'(ss_ssz);
    end
  end

  // LINE SOLVE
  logic signed [W-1:0] cot_now;
  logic signed [W-1:0] z0_now;

  tf_line_solve #(
    .W(W),
    .DW(DW),
    .NAW(NAW),
    .NBW(NBW)
  ) u_line_solve (
    .clk(clk),
    .valid(valid[50:41]),
    .count_ok(count_ok),
    .d(d),
    .na_now('0),
    .na_raw(na_raw),
    .nb_raw(nb_raw),
    .ok(),
    .ok_late(ok3d),
    .dn(),
    .na_narrow(),
    .a_now(cot_now),
    .a(cot),
    .b_now(z0_now),
    .b(z0)
  );

  // RESIDUAL LANES
  // One lane a hit: cot * s issued at 49, e at 52, e * e at 53. A serial
  // replay would finish after the output register, and the square is a
  // single stage for the same reason.
  logic [HITS-1:0][27:0] term;

  for (genvar j = 0; j < HITS; j++) begin : g_lane
    logic signed [12:0]     s;
    logic signed [W-1:0]    z;
    logic [1:0]             weight;
    logic                   present;
    logic signed [W+12:0]   product;
    logic signed [W:0]      z_minus_b;
    logic signed [EW-1:0]   error;
    logic                   error_over;
    logic signed [11:0]     error_q;
    logic [23:0]            square;

    assign s = $signed({1'b0, hit_mid[j][11:0]});
    assign z = hit_late[j][W+11:12];
    assign weight = hit_late[j][W+13:W+12];
    assign present = hit_late[j][W+14];

    tf_mult #(
      .AW(W),
      .BW(13)
    ) u_lane_mult (
      .clk(clk),
      .a(cot_now),
      .b(s),
      .addend('0),
      .p(product)
    );

    // e = z - ((cot * s + 2**(W-3)) >>> (W-2)) - z0, saturated to 12 bits
    always_ff @(posedge clk) begin
      if (valid[50]) begin
        z_minus_b <= (W+1)'(z) - (W+1)'(z0_now);
      end
    end

    assign error = EW'(z_minus_b) - EW'((product + (W+13)'(1 << (W - 3))) >>> (W - 2));
    assign error_over = error[EW-1:11] != {(EW-11){error[EW-1]}};

    always_ff @(posedge clk) begin
      if (valid[51]) begin
        error_q <= error_over ? {error[EW-1], {11{!error[EW-1]}}} : error[11:0];
      end
      if (valid[52]) begin
        square <= 24'(24'(error_q) * 24'(error_q));
      end
    end

    assign term[j] = present ? 28'(square) << weight : '0;
  end

  assign chi3 = term[0] + term[1] + term[2] + term[3];

endmodule
