// Vectoring CORDIC for the track azimuth and its cosine.
module tf_cordic #(
  parameter int W = 16
) (
  input  logic                clk,
  input  logic [8:0]          valid,       // bit k is cycle k, inputs at 0
  input  logic        [W-1:0] x_in,        // normalized determinant, cycle 0
  input  logic signed [W+1:0] y_in,        // cycle 0
  input  logic                clear,       // zero the angle, cycle 7
  output logic signed [W-1:0] angle,       // cycles 8 to 13
  output logic signed [W-1:0] cosine       // cycles 9 to 14
);

  import tf_const_pkg::*;

  localparam int STAGES = 8;

  // Register widths follow the bounds of the vectoring mode rather than the
  // specification's W+4: X stays below 3.7 * 2**W and |Y| below |(X, Y)|, the
  // angle below 0.44 * 2**W and the cosine vector near 2**(W-2). The results
  // are the same bits.
  localparam int XW = W + 2;              // unsigned
  localparam int YW = W + 3;

  // Two iterations a stage. Below W = 16 the first stages take one, above it
  // the last stages take three, where the operands are narrow.
  function automatic int first_iteration(input int stage);
    int late;
    late = stage - (STAGES - W % STAGES);
    return stage * (W / STAGES) + (late > 0 ? late : 0);
  endfunction

  function automatic int stage_of(input int iteration);
    int stage;
    stage = 0;
    while (first_iteration(stage + 1) <= iteration) begin
      stage++;
    end
    return stage;
  endfunction

  // The cosine vector takes at most two iterations a cycle over nine cycles.
  // Its direction bits come from the angle stage registers, and the first one
  // of the angle stage running in the same cycle is the sign of that stage's
  // input. Only at W = 18 does it also need the second, after one angle
  // iteration, to finish in time.
  localparam int LOOKAHEAD = (W > 17) ? 2 : 1;

  function automatic int cosine_first(input int slot);
    int done;
    int limit;
    done = 0;
    for (int previous = 0; previous < slot; previous++) begin
      limit = (previous < STAGES) ? first_iteration(previous + 1) : W;
      if (first_iteration(previous) + LOOKAHEAD < limit) begin
        limit = first_iteration(previous) + LOOKAHEAD;
      end
      if (done + 2 < limit) begin
        limit = done + 2;
      end
      done = limit;
    end
    return done;
  endfunction

  // Y shrinks as the vector turns onto the axis: after k iterations the
  // residual angle is below 2**(1-k) plus the rounding of the shifts, so
  // |Y| <= 2**(W+3-k) + 11k + 5. Each update is formed only at the width that
  // bound needs, plus one bit, which keeps the late adders short.
  function automatic int y_width(input int k);
    longint bound;
    int     width;
    if (k == 0) begin
      return YW;
    end
    bound = (longint'(1) << (W + 3 - k)) + 11 * k + 5;
    width = 1;
    while ((longint'(1) << (width - 1)) <= bound) begin
      width++;
    end
    return (width + 1 < YW) ? width + 1 : YW;
  endfunction

  // ANGLE STAGES
  logic        [XW-1:0] x_q [STAGES+1];
  logic signed [YW-1:0] y_q [STAGES+1];
  logic signed [W-1:0]  z_q [STAGES+1];

  assign x_q[0] = XW'(x_in);
  assign y_q[0] = YW'(y_in);
  assign z_q[0] = '0;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_angle
    localparam int FIRST = first_iteration(stage);
    localparam int COUNT = first_iteration(stage + 1) - FIRST;

    logic        [XW-1:0] x_step [COUNT+1];
    logic signed [YW-1:0] y_step [COUNT+1];
    logic signed [W-1:0]  z_step [COUNT+1];
    logic [COUNT-1:0]     turn;             // 1 where Y < 0
    logic [COUNT-1:0]     turn_q;

    assign x_step[0] = x_q[stage];
    assign y_step[0] = y_q[stage];
    assign z_step[0] = z_q[stage];

    // X is positive, so d * (Y >>> i) is |Y| >> i rounded as the shift
    // rounds, which keeps the added operand narrow.
    for (genvar step = 0; step < COUNT; step++) begin : g_step
      localparam int I = FIRST + step;
      localparam int YN = y_width(I + 1);
      localparam logic signed [W-1:0] ANGLE = W'(cordic_angle(W, I));

      logic                 negative;
      logic        [YW-1:0] y_magnitude;
      logic        [XW-1:0] x_shifted;
      logic signed [YN-1:0] y_next;

      assign negative = y_step[step][YW-1];
      assign y_magnitude = y_step[step] ^ {YW{negative}};
      assign x_shifted = x_step[step] >> I;

      assign x_step[step+1] = x_step[step] + XW'(y_magnitude >> I) + XW'(negative);
      assign y_next = negative ? YN'(y_step[step]) + YN'(x_shifted) : YN'(y_step[step]) - YN'(x_shifted);
      assign y_step[step+1] = YW'(y_next);
      assign z_step[step+1] = negative ? z_step[step] - ANGLE : z_step[step] + ANGLE;
      assign turn[step] = negative;
    end

    always_ff @(posedge clk) begin
      if (valid[stage]) begin
        x_q[stage+1] <= x_step[COUNT];
        y_q[stage+1] <= y_step[COUNT];
        turn_q <= turn;
        if (stage == STAGES - 1 && clear) begin
          z_q[stage+1] <= '0;
        end else begin
          z_q[stage+1] <= z_step[COUNT];
        end
      end
    end
  end

  assign angle = z_q[STAGES];

  // COSINE STAGES
  logic signed [W-1:0] p_q [STAGES+2];
  logic signed [W-1:0] q_q [STAGES+2];

  assign p_q[0] = W'(cordic_start(W));
  assign q_q[0] = '0;

  for (genvar slot = 0; slot <= STAGES; slot++) begin : g_cosine
    localparam int FIRST = cosine_first(slot);
    localparam int COUNT = cosine_first(slot + 1) - FIRST;

    logic signed [W-1:0] p_step [COUNT+1];
    logic signed [W-1:0] q_step [COUNT+1];

    assign p_step[0] = p_q[slot];
    assign q_step[0] = q_q[slot];

    for (genvar step = 0; step < COUNT; step++) begin : g_step
      localparam int I = FIRST + step;
      localparam int SOURCE = stage_of(I);

      logic negative;

      if (SOURCE < slot) begin : g_held
        assign negative = g_angle[SOURCE].turn_q[I - first_iteration(SOURCE)];
      end else begin : g_direct
        assign negative = g_angle[SOURCE].turn[I - first_iteration(SOURCE)];
      end

      assign p_step[step+1] = negative ? p_step[step] - (q_step[step] >>> I) : p_step[step] + (q_step[step] >>> I);
      assign q_step[step+1] = negative ? q_step[step] + (p_step[step] >>> I) : q_step[step] - (p_step[step] >>> I);
    end

    always_ff @(posedge clk) begin
      if (valid[slot]) begin
        p_q[slot+1] <= p_step[COUNT];
        q_q[slot+1] <= q_step[COUNT];
      end
    end
  end

  assign cosine = p_q[STAGES+1];

endmodule
