// Shared constants of the track fitter.
package tf_pkg;

  // PIPELINE
  localparam int LATENCY = 54;
  localparam int SLOT_CYCLES = 6;
  localparam int RING_DEPTH = 10;

  // FIT
  localparam int D_MIN = 16;
  localparam int RESIDUAL_MAX = 4094;
  localparam int RESIDUAL_BAD = 4095;
  localparam int SUM_SHIFT = 5;
  localparam int ARC_SHIFT = 9;

  // STEREO RADII (1/16 cm)
  localparam int RADIUS_SL1 = 480;
  localparam int RADIUS_SL3 = 816;
  localparam int RADIUS_SL5 = 1152;
  localparam int RADIUS_SL7 = 1488;

  // MACRO INDEX
  localparam int M_LR0 = 0;
  localparam int M_LR1 = 1;
  localparam int M_LR2 = 2;
  localparam int M_DRIFT0 = 3;
  localparam int M_DRIFT1 = 4;
  localparam int M_DRIFT2 = 5;
  localparam int M_DRIFT3 = 6;
  localparam int M_DRIFT4 = 7;
  localparam int M_GEOM0 = 8;
  localparam int M_GEOM1 = 9;
  localparam int M_GEOM2 = 10;
  localparam int M_GEOM3 = 11;
  localparam int M_GEOM4 = 12;
  localparam int M_ARC = 13;
  localparam int MACROS = 14;

  // ADDRESS KINDS
  localparam logic [3:0] KIND_LR = 4'd0;
  localparam logic [3:0] KIND_DRIFT = 4'd1;
  localparam logic [3:0] KIND_GEOM = 4'd2;
  localparam logic [3:0] KIND_ARC = 4'd3;
  localparam logic [3:0] KIND_CONTROL = 4'd4;

  // CONTROL PAGE
  localparam logic [31:0] ID_VALUE = 32'h4154_4601;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_DROPPED = 8'h02;
  localparam logic [7:0] REG_BIST_CTRL = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_BIST_RESULT = 8'h05;
  localparam logic [7:0] REG_WIDTH = 8'h06;

endpackage
