// Datapath table reads and hit fields of the axial and stereo views.
module tf_table_unit
  import tf_pkg::*;
#(
  parameter int W = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  // Each unit reads only the stages it works in.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [54:0]            stage_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [119:0]           axial_q,
  input  logic [4:0]             axial_mask_q,
  input  logic [95:0]            stereo_q,
  input  logic [3:0]             stereo_present,
  input  logic signed [W-1:0]    kappa,

  input  logic [2:0][15:0]       lr_dout,
  input  logic [4:0][31:0]       drift_dout,
  input  logic [4:0][63:0]       geom_dout,
  input  logic [31:0]            arc_dout,

  output logic [MACROS-1:0]      dp_rd,
  output logic [MACROS-1:0][7:0] dp_addr,

  output logic                   ax_valid,
  output logic                   ax_first,
  output logic                   ax_last,
  output logic                   ax_present,
  output logic [1:0]             ax_weight,
  output logic                   ax_left,
  output logic [15:0]            ax_drift,
  output logic [31:0]            ax_geom,

  output logic                   st_valid,
  output logic                   st_first,
  output logic                   st_last,
  output logic                   st_present,
  output logic [1:0]             st_weight,
  output logic                   st_left,
  output logic [15:0]            st_drift,
  output logic [31:0]            st_geom,
  output logic [31:0]            arc_word
);

  // CANDIDATE FIELDS
  logic [4:0][7:0] axial_segment;
  logic [4:0][7:0] axial_pattern;
  logic [4:0][7:0] axial_time;
  logic [4:0]      axial_mask;
  logic [3:0][7:0] stereo_segment;
  logic [3:0][7:0] stereo_pattern;
  logic [3:0][7:0] stereo_time;

  always_comb begin
    for (int h = 0; h < 5; h++) begin
      axial_segment[h] = axial_q[24*h +: 8];
      axial_pattern[h] = axial_q[24*h + 8 +: 8];
      axial_time[h] = axial_q[24*h + 16 +: 8];
      axial_mask[h] = axial_mask_q[h];
    end
    for (int j = 0; j < 4; j++) begin
      stereo_segment[j] = stereo_q[24*j +: 8];
      stereo_pattern[j] = stereo_q[24*j + 8 +: 8];
      stereo_time[j] = stereo_q[24*j + 16 +: 8];
    end
  end

  // AXIAL READS
  // Hit h addresses its tables in cycle 1+h. A read is issued only for a
  // superlayer with a hit, so the register port gets the idle slots.
  logic [4:0] axial_slot;
  logic [4:0] axial_read;
  logic [7:0] axial_pattern_address;
  logic [7:0] axial_time_address;
  logic [7:0] axial_segment_address;

  assign axial_slot = stage_valid[5:1];
  assign axial_read = axial_slot & axial_mask;

  always_comb begin
    axial_pattern_address = '0;
    axial_time_address = '0;
    axial_segment_address = '0;
    for (int h = 0; h < 5; h++) begin
      axial_pattern_address |= axial_pattern[h] & {8{axial_slot[h]}};
      axial_time_address |= axial_time[h] & {8{axial_slot[h]}};
      axial_segment_address |= axial_segment[h] & {8{axial_slot[h]}};
    end
  end

  // STEREO READS
  // Hit j addresses its tables in cycle 29+j, the arc table in cycle 29.
  logic [3:0]   stereo_slot;
  logic [3:0]   stereo_read;
  logic [7:0]   stereo_pattern_address;
  logic [7:0]   stereo_time_address;
  logic [7:0]   stereo_segment_address;
  logic [11:0]  kappa_code;
  logic [7:0]   arc_address;

  assign stereo_slot = stage_valid[32:29];
  assign stereo_read = stereo_slot & stereo_present;

  always_comb begin
    stereo_pattern_address = '0;
    stereo_time_address = '0;
    stereo_segment_address = '0;
    for (int j = 0; j < 4; j++) begin
      stereo_pattern_address |= stereo_pattern[j] & {8{stereo_slot[j]}};
      stereo_time_address |= stereo_time[j] & {8{stereo_slot[j]}};
      stereo_segment_address |= stereo_segment[j] & {8{stereo_slot[j]}};
    end
  end

  assign kappa_code = 12'((kappa[W-1] ? -kappa : kappa) >> (W - 12));
  assign arc_address = (|kappa_code[11:8]) ? 8'hff : kappa_code[7:0];

  // MACRO PORTS
  always_comb begin
    dp_rd = '0;
    dp_addr = '0;

    dp_rd[M_LR0] = |axial_read[3:0];
    dp_rd[M_LR1] = axial_read[4];
    dp_rd[M_DRIFT0] = |axial_read[1:0];
    dp_rd[M_DRIFT1] = |axial_read[3:2];
    dp_rd[M_DRIFT2] = axial_read[4];
    dp_rd[M_GEOM0] = |axial_read[1:0];
    dp_rd[M_GEOM1] = |axial_read[3:2];
    dp_rd[M_GEOM2] = axial_read[4];
    dp_addr[M_LR0] = axial_pattern_address;
    dp_addr[M_LR1] = axial_pattern_address;
    dp_addr[M_DRIFT0] = axial_time_address;
    dp_addr[M_DRIFT1] = axial_time_address;
    dp_addr[M_DRIFT2] = axial_time_address;
    dp_addr[M_GEOM0] = axial_segment_address;
    dp_addr[M_GEOM1] = axial_segment_address;
    dp_addr[M_GEOM2] = axial_segment_address;

    dp_rd[M_LR2] = |stereo_read;
    dp_rd[M_DRIFT3] = |stereo_read[1:0];
    dp_rd[M_DRIFT4] = |stereo_read[3:2];
    dp_rd[M_GEOM3] = |stereo_read[1:0];
    dp_rd[M_GEOM4] = |stereo_read[3:2];
    dp_rd[M_ARC] = stage_valid[29] & (|stereo_present);
    dp_addr[M_LR2] = stereo_pattern_address;
    dp_addr[M_DRIFT3] = stereo_time_address;
    dp_addr[M_DRIFT4] = stereo_time_address;
    dp_addr[M_GEOM3] = stereo_segment_address;
    dp_addr[M_GEOM4] = stereo_segment_address;
    dp_addr[M_ARC] = arc_address;
  end

  // HIT MASKS
  // The candidate register is replaced six cycles after it loads, and the
  // stereo ring moves on after cycle 32, so each view keeps its own bits.
  logic [4:0] axial_hits;
  logic [3:0] stereo_hits;

  always_ff @(posedge clk) begin
    if (rst) begin
      axial_hits <= '0;
      stereo_hits <= '0;
    end else begin
      if (stage_valid[3]) begin
        axial_hits <= axial_mask;
      end
      if (stage_valid[31]) begin
        stereo_hits <= stereo_present;
      end
    end
  end

  // AXIAL HIT STREAM
  // Capture data of hit h are consumed in cycle 4+h, the only cycle they hold.
  logic [4:0]       axial_stage;
  logic [4:0][3:0]  axial_lr_field;
  logic [4:0][15:0] axial_drift_field;
  logic [4:0][31:0] axial_geom_field;
  logic [3:0]       axial_lr;

  assign axial_stage = stage_valid[8:4];

  assign axial_lr_field[0] = lr_dout[0][3:0];
  assign axial_lr_field[1] = lr_dout[0][7:4];
  assign axial_lr_field[2] = lr_dout[0][11:8];
  assign axial_lr_field[3] = lr_dout[0][15:12];
  assign axial_lr_field[4] = lr_dout[1][3:0];
  assign axial_drift_field[0] = drift_dout[0][15:0];
  assign axial_drift_field[1] = drift_dout[0][31:16];
  assign axial_drift_field[2] = drift_dout[1][15:0];
  assign axial_drift_field[3] = drift_dout[1][31:16];
  assign axial_drift_field[4] = drift_dout[2][15:0];
  assign axial_geom_field[0] = geom_dout[0][31:0];
  assign axial_geom_field[1] = geom_dout[0][63:32];
  assign axial_geom_field[2] = geom_dout[1][31:0];
  assign axial_geom_field[3] = geom_dout[1][63:32];
  assign axial_geom_field[4] = geom_dout[2][31:0];

  always_comb begin
    axial_lr = '0;
    ax_drift = '0;
    ax_geom = '0;
    for (int h = 0; h < 5; h++) begin
      axial_lr |= axial_lr_field[h] & {4{axial_stage[h]}};
      ax_drift |= axial_drift_field[h] & {16{axial_stage[h]}};
      ax_geom |= axial_geom_field[h] & {32{axial_stage[h]}};
    end
  end

  assign ax_valid = |axial_stage;
  assign ax_first = axial_stage[0];
  assign ax_last = axial_stage[4];
  assign ax_present = |(axial_stage & axial_hits);
  assign ax_weight = axial_lr[1:0];
  assign ax_left = axial_lr[2];

  // STEREO HIT STREAM
  logic [3:0]       stereo_stage;
  logic [3:0][15:0] stereo_drift_field;
  logic [3:0][31:0] stereo_geom_field;
  logic [3:0]       stereo_lr;

  assign stereo_stage = stage_valid[35:32];

  assign stereo_drift_field[0] = drift_dout[3][15:0];
  assign stereo_drift_field[1] = drift_dout[3][31:16];
  assign stereo_drift_field[2] = drift_dout[4][15:0];
  assign stereo_drift_field[3] = drift_dout[4][31:16];
  assign stereo_geom_field[0] = geom_dout[3][31:0];
  assign stereo_geom_field[1] = geom_dout[3][63:32];
  assign stereo_geom_field[2] = geom_dout[4][31:0];
  assign stereo_geom_field[3] = geom_dout[4][63:32];

  always_comb begin
    stereo_lr = '0;
    st_drift = '0;
    st_geom = '0;
    for (int j = 0; j < 4; j++) begin
      stereo_lr |= lr_dout[2][4*j +: 4] & {4{stereo_stage[j]}};
      st_drift |= stereo_drift_field[j] & {16{stereo_stage[j]}};
      st_geom |= stereo_geom_field[j] & {32{stereo_stage[j]}};
    end
  end

  assign st_valid = |stereo_stage;
  assign st_first = stereo_stage[0];
  assign st_last = stereo_stage[3];
  assign st_present = |(stereo_stage & stereo_hits);
  assign st_weight = stereo_lr[1:0];
  assign st_left = stereo_lr[2];

  // The arc word is valid in cycle 32 only; the stereo unit keeps what it needs.
  assign arc_word = arc_dout;

endmodule
