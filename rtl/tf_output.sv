// Circle result ring, track word assembly and output register.
module tf_output
  import tf_pkg::*;
#(
  parameter int W = 16,
  parameter int CHI_WIDTH = 28
) (
  input  logic                 clk,
  input  logic                 track_clk,  // output register
  input  logic                 rst,
  input  logic                 test_mode,
  // Each unit reads only the stages it works in.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [54:0]          stage_valid,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [6:0]           tag_q,
  input  logic [8:0]           mask_q,
  input  logic signed [W-1:0]  phi0,
  input  logic signed [W-1:0]  kappa,
  input  logic [11:0]          res2d,
  input  logic                 ok2d,
  input  logic signed [W-1:0]  cot,
  input  logic signed [W-1:0]  z0,
  // The 3D residual drops the four low bits of chi3.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHI_WIDTH-1:0] chi3,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 ok3d,

  output logic                 trk_valid,
  output logic [103:0]         trk_data
);

  // An entry lives from cycle 30 to 53, so four candidates six cycles apart
  // share the ring.
  localparam int DEPTH = 4;
  localparam int Z0_WIDTH = W > 16 ? W : 16;
  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t next_slot(input pointer_t slot);
    if (slot == pointer_t'(DEPTH - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // CIRCLE FIELDS
  logic signed [15:0] kappa_field;
  logic signed [15:0] phi0_field;

  tf_round16 #(
    .W (W)
  ) u_round_kappa (
    .value (kappa),
    .field (kappa_field)
  );

  tf_round16 #(
    .W (W)
  ) u_round_phi0 (
    .value (phi0),
    .field (phi0_field)
  );

  // CIRCLE RING
  // kappa and phi0 are written in cycle 30, while the solver still holds
  // phi0, and the residual in cycle 37. Each half has its own write pointer,
  // because the next candidate's angles can arrive in cycle 36.
  pointer_t                      angle_slot;
  pointer_t                      residual_slot;
  pointer_t                      read_slot;
  logic [DEPTH-1:0][31:0]        angle_ring;
  logic [DEPTH-1:0][12:0]        residual_ring;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic        angle_clk;
    logic        residual_clk;
    logic [31:0] angle_q;
    logic [12:0] residual_q;

    tf_clock_gate u_angle_gate (
      .clk         (clk),
      .enable      (stage_valid[30] && angle_slot == pointer_t'(slot)),
      .test_enable (test_mode),
      .gclk        (angle_clk)
    );

    tf_clock_gate u_residual_gate (
      .clk         (clk),
      .enable      (stage_valid[37] && residual_slot == pointer_t'(slot)),
      .test_enable (test_mode),
      .gclk        (residual_clk)
    );

    always_ff @(posedge angle_clk) begin
      angle_q <= {phi0_field, kappa_field};
    end

    always_ff @(posedge residual_clk) begin
      residual_q <= {ok2d, res2d};
    end

    assign angle_ring[slot] = angle_q;
    assign residual_ring[slot] = residual_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      angle_slot <= '0;
      residual_slot <= '0;
      read_slot <= '0;
    end else begin
      if (stage_valid[30]) begin
        angle_slot <= next_slot(angle_slot);
      end
      if (stage_valid[37]) begin
        residual_slot <= next_slot(residual_slot);
      end
      if (stage_valid[53]) begin
        read_slot <= next_slot(read_slot);
      end
    end
  end

  // LINE FIELDS
  // A line fit on a degenerate circle is degenerate too.
  logic signed [15:0]   cot_field;
  logic signed [15:0]   z0_field;
  logic                 circle_ok;
  logic                 line_ok;
  logic [CHI_WIDTH-5:0] chi3_scaled;
  logic [11:0]          res3d;

  tf_round16 #(
    .W (W)
  ) u_round_cot (
    .value (cot),
    .field (cot_field)
  );

  tf_saturate #(
    .IN_WIDTH  (Z0_WIDTH),
    .OUT_WIDTH (16)
  ) u_saturate_z0 (
    .value  (Z0_WIDTH'(z0)),
    .result (z0_field)
  );

  logic [31:0] angle_read;
  logic [12:0] residual_read;

  assign angle_read = angle_ring[read_slot];
  assign residual_read = residual_ring[read_slot];
  assign circle_ok = residual_read[12];
  assign line_ok = circle_ok & ok3d;

  assign chi3_scaled = chi3[CHI_WIDTH-1:4];

  always_comb begin
    if (!line_ok) begin
      res3d = 12'(RESIDUAL_BAD);
    end else if (chi3_scaled > (CHI_WIDTH-4)'(RESIDUAL_MAX)) begin
      res3d = 12'(RESIDUAL_MAX);
    end else begin
      res3d = chi3_scaled[11:0];
    end
  end

  // OUTPUT REGISTER
  // The register has a clock input of its own, which the top puts in another scan group.
  logic         output_clk;
  logic [103:0] track_word;

  // The word loads only with its trk_valid: not at the edge at which the reset clears trk_valid,
  // so trk_data keeps the last track's word while trk_valid is low.
  tf_clock_gate u_output_gate (
    .clk         (track_clk),
    .enable      (stage_valid[53] && !rst),
    .test_enable (test_mode),
    .gclk        (output_clk)
  );

  assign track_word = {
    res3d,
    residual_read[11:0],
    line_ok ? cot_field : 16'd0,
    line_ok ? z0_field : 16'd0,
    angle_read,
    mask_q,
    tag_q
  };

  always_ff @(posedge output_clk) begin
    trk_data <= track_word;
  end

  always_ff @(posedge track_clk) begin
    if (rst) begin
      trk_valid <= 1'b0;
    end else begin
      trk_valid <= stage_valid[53];
    end
  end

endmodule
