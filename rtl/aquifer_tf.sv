// Track fitter top level: clocks, resets, units and table macros.
module aquifer_tf
  import tf_pkg::*;
#(
  parameter int FIT_WIDTH = 14
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cand_valid,
  input  logic [231:0] cand_data,
  output logic         trk_valid,
  output logic [103:0] trk_data,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_err,
  output logic [31:0]  reg_rdata,

  input  logic         scan_clk0,
  input  logic         scan_clk1,
  input  logic         scan_clk2,
  input  logic         scan_clk3,
  // The chains are stitched after placement, so the RTL leaves the scan inputs unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode
);

  localparam int W = FIT_WIDTH;

  // CLOCKS
  // Each scan group has its own multiplexer at the clock pins. The macro branch takes the scan
  // clock of group 0, which holds the pin and capture registers. Pipeline stages are spread over
  // the groups by flop count, so that each group shifts a quarter of the scan flops. The axial
  // unit's products and sums, the solver's sum multipliers and the output register have clock
  // inputs of their own for this.
  logic clk_group0;
  logic clk_group1;
  logic clk_group2;
  logic clk_group3;
  logic clk_memory;
  logic clk_register;

  tf_clock_mux u_clock_group0 (
    .clk0    (core_clk),
    .clk1    (scan_clk0),
    .select  (test_mode),
    .clk_out (clk_group0)
  );

  tf_clock_mux u_clock_group1 (
    .clk0    (core_clk),
    .clk1    (scan_clk1),
    .select  (test_mode),
    .clk_out (clk_group1)
  );

  tf_clock_mux u_clock_group2 (
    .clk0    (core_clk),
    .clk1    (scan_clk2),
    .select  (test_mode),
    .clk_out (clk_group2)
  );

  tf_clock_mux u_clock_group3 (
    .clk0    (core_clk),
    .clk1    (scan_clk3),
    .select  (test_mode),
    .clk_out (clk_group3)
  );

  tf_clock_mux u_clock_memory (
    .clk0    (core_clk),
    .clk1    (scan_clk0),
    .select  (test_mode),
    .clk_out (clk_memory)
  );

  tf_clock_mux u_clock_register (
    .clk0    (reg_clk),
    .clk1    (scan_clk3),
    .select  (test_mode),
    .clk_out (clk_register)
  );

  // RESETS
  logic core_rst;
  logic reg_rst;

  tf_reset_sync u_core_reset (
    .clk       (clk_group0),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  tf_reset_sync u_register_reset (
    .clk       (clk_register),
    .rst_n_pin (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  // SCAN
  assign scan_out = '0;

  // REGISTER PORT
  logic        port_request;
  logic        port_write;
  logic [15:0] port_address;
  logic [31:0] port_data;
  logic        core_ack;
  logic        core_err;
  logic [31:0] core_rdata;

  tf_reg_port u_reg_port (
    .clk          (clk_register),
    .rst          (reg_rst),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_rdata    (reg_rdata),
    .request      (port_request),
    .write_enable (port_write),
    .address      (port_address),
    .write_data   (port_data),
    .core_ack     (core_ack),
    .core_err     (core_err),
    .core_rdata   (core_rdata)
  );

  logic             enable;
  logic             dropped_clear;
  logic [15:0]      dropped;
  logic             in_flight;
  logic             bist_start;
  logic             bist_invert;
  logic             bist_busy;
  logic             bist_done;
  logic [13:0]      bist_result;
  logic [13:0]      table_request;
  logic             table_high;
  logic [7:0]       table_entry;
  logic             table_write;
  logic [31:0]      table_data;
  logic             table_done;
  logic [3:0][31:0] table_row_data;

  tf_reg_core #(
    .FIT_WIDTH (FIT_WIDTH)
  ) u_reg_core (
    .clk             (clk_group1),
    .rst             (core_rst),
    .request         (port_request),
    .write_enable    (port_write),
    .address         (port_address),
    .write_data      (port_data),
    .acknowledge     (core_ack),
    .error           (core_err),
    .read_data       (core_rdata),
    .enable          (enable),
    .dropped_clear   (dropped_clear),
    .dropped         (dropped),
    .in_flight       (in_flight),
    .bist_start      (bist_start),
    .bist_invert     (bist_invert),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_result     (bist_result),
    .table_request   (table_request),
    .table_high      (table_high),
    .table_entry     (table_entry),
    .table_write     (table_write),
    .table_data      (table_data),
    .table_done      (table_done),
    .table_row_data  (table_row_data)
  );

  // INPUT
  logic [54:0]  stage_valid;
  logic [119:0] axial_q;
  logic [4:0]   axial_mask_q;
  logic [95:0]  stereo_q;
  logic [3:0]   stereo_present;
  logic [6:0]   tag_q;
  logic [8:0]   mask_q;

  tf_input u_input (
    .clk            (clk_group1),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .cand_valid     (cand_valid),
    .cand_data      (cand_data),
    .enable         (enable),
    .bist_hold      (bist_busy),
    .dropped_clear  (dropped_clear),
    .stage_valid    (stage_valid),
    .axial_q        (axial_q),
    .axial_mask_q   (axial_mask_q),
    .stereo_q       (stereo_q),
    .stereo_present (stereo_present),
    .tag_q          (tag_q),
    .mask_q         (mask_q),
    .dropped        (dropped),
    .in_flight      (in_flight)
  );

  // TABLE UNIT
  logic [2:0][15:0]       lr_dout;
  logic [4:0][31:0]       drift_dout;
  logic [4:0][63:0]       geom_dout;
  logic [31:0]            arc_dout;
  logic [MACROS-1:0]      dp_rd;
  logic [MACROS-1:0][7:0] dp_addr;
  logic signed [W-1:0]    kappa;
  logic signed [W-1:0]    phi0;

  logic        ax_valid;
  logic        ax_first;
  logic        ax_last;
  logic        ax_present;
  logic [1:0]  ax_weight;
  logic        ax_left;
  logic [15:0] ax_drift;
  logic [31:0] ax_geom;
  logic        st_valid;
  logic        st_first;
  logic        st_last;
  logic        st_present;
  logic [1:0]  st_weight;
  logic        st_left;
  logic [15:0] st_drift;
  logic [31:0] st_geom;
  logic [31:0] arc_word;

  tf_table_unit #(
    .W (W)
  ) u_table_unit (
    .clk            (clk_group2),
    .rst            (core_rst),
    .stage_valid    (stage_valid),
    .axial_q        (axial_q),
    .axial_mask_q   (axial_mask_q),
    .stereo_q       (stereo_q),
    .stereo_present (stereo_present),
    .kappa          (kappa),
    .lr_dout        (lr_dout),
    .drift_dout     (drift_dout),
    .geom_dout      (geom_dout),
    .arc_dout       (arc_dout),
    .dp_rd          (dp_rd),
    .dp_addr        (dp_addr),
    .ax_valid       (ax_valid),
    .ax_first       (ax_first),
    .ax_last        (ax_last),
    .ax_present     (ax_present),
    .ax_weight      (ax_weight),
    .ax_left        (ax_left),
    .ax_drift       (ax_drift),
    .ax_geom        (ax_geom),
    .st_valid       (st_valid),
    .st_first       (st_first),
    .st_last        (st_last),
    .st_present     (st_present),
    .st_weight      (st_weight),
    .st_left        (st_left),
    .st_drift       (st_drift),
    .st_geom        (st_geom),
    .arc_word       (arc_word)
  );

  // AXIAL UNIT
  logic                  ax_hit_valid;
  logic signed [W-1:0]   ax_hit_u;
  logic signed [W-1:0]   ax_hit_v;
  logic [1:0]            ax_hit_weight;
  logic                  ax_hit_present;
  logic                  ax_sums_valid;
  logic [3:0]            ax_n;
  logic signed [2*W-1:0] ax_s0;
  logic signed [2*W-1:0] ax_sx;
  logic signed [2*W-1:0] ax_sy;
  logic signed [2*W-1:0] ax_sxx;
  logic signed [2*W-1:0] ax_sxy;

  tf_axial_unit #(
    .W (W)
  ) u_axial_unit (
    .clk            (clk_group0),
    .linear_sum_clk (clk_group3),
    .square_sum_clk (clk_group3),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .ax_valid       (ax_valid),
    .ax_first       (ax_first),
    .ax_last        (ax_last),
    .ax_present     (ax_present),
    .ax_weight      (ax_weight),
    .ax_left        (ax_left),
    .ax_drift       (ax_drift),
    .ax_geom        (ax_geom),
    .ax_hit_valid   (ax_hit_valid),
    .ax_hit_u       (ax_hit_u),
    .ax_hit_v       (ax_hit_v),
    .ax_hit_weight  (ax_hit_weight),
    .ax_hit_present (ax_hit_present),
    .ax_sums_valid  (ax_sums_valid),
    .ax_n           (ax_n),
    .ax_s0          (ax_s0),
    .ax_sx          (ax_sx),
    .ax_sy          (ax_sy),
    .ax_sxx         (ax_sxx),
    .ax_sxy         (ax_sxy)
  );

  // CIRCLE SOLVER
  logic [11:0] res2d;
  logic        ok2d;

  tf_circle_solver #(
    .W (W)
  ) u_circle_solver (
    .clk            (clk_group3),
    .product_clk    (clk_group1),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .ax_hit_valid   (ax_hit_valid),
    .ax_hit_u       (ax_hit_u),
    .ax_hit_v       (ax_hit_v),
    .ax_hit_weight  (ax_hit_weight),
    .ax_hit_present (ax_hit_present),
    .ax_sums_valid  (ax_sums_valid),
    .ax_n           (ax_n),
    .ax_s0          (ax_s0),
    .ax_sx          (ax_sx),
    .ax_sy          (ax_sy),
    .ax_sxx         (ax_sxx),
    .ax_sxy         (ax_sxy),
    .phi0           (phi0),
    .kappa          (kappa),
    .res2d          (res2d),
    .ok2d           (ok2d)
  );

  // STEREO UNIT
  logic                  st_hit_valid;
  logic [11:0]           st_hit_s;
  logic signed [W-1:0]   st_hit_z;
  logic [1:0]            st_hit_weight;
  logic                  st_hit_present;
  logic                  st_xsums_valid;
  logic [3:0]            st_n;
  logic signed [2*W-1:0] st_s0;
  logic signed [2*W-1:0] st_ss;
  logic signed [2*W-1:0] st_sss;
  logic                  st_ysums_valid;
  logic signed [2*W-1:0] st_sz;
  logic signed [2*W-1:0] st_ssz;

  tf_stereo_unit #(
    .W (W)
  ) u_stereo_unit (
    .clk            (clk_group2),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .stage_valid    (stage_valid),
    .st_valid       (st_valid),
    .st_first       (st_first),
    .st_last        (st_last),
    .st_present     (st_present),
    .st_weight      (st_weight),
    .st_left        (st_left),
    .st_drift       (st_drift),
    .st_geom        (st_geom),
    .arc_word       (arc_word),
    .kappa          (kappa),
    .phi0           (phi0),
    .st_hit_valid   (st_hit_valid),
    .st_hit_s       (st_hit_s),
    .st_hit_z       (st_hit_z),
    .st_hit_weight  (st_hit_weight),
    .st_hit_present (st_hit_present),
    .st_xsums_valid (st_xsums_valid),
    .st_n           (st_n),
    .st_s0          (st_s0),
    .st_ss          (st_ss),
    .st_sss         (st_sss),
    .st_ysums_valid (st_ysums_valid),
    .st_sz          (st_sz),
    .st_ssz         (st_ssz)
  );

  // LINE FIT
  logic signed [W-1:0] cot;
  logic signed [W-1:0] z0;
  logic [27:0]         chi3;
  logic                ok3d;

  tf_line_fit #(
    .W (W)
  ) u_line_fit (
    .clk            (clk_group2),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .st_hit_valid   (st_hit_valid),
    .st_hit_s       (st_hit_s),
    .st_hit_z       (st_hit_z),
    .st_hit_weight  (st_hit_weight),
    .st_hit_present (st_hit_present),
    .st_xsums_valid (st_xsums_valid),
    .st_n           (st_n),
    .st_s0          (st_s0),
    .st_ss          (st_ss),
    .st_sss         (st_sss),
    .st_ysums_valid (st_ysums_valid),
    .st_sz          (st_sz),
    .st_ssz         (st_ssz),
    .cot            (cot),
    .z0             (z0),
    .chi3           (chi3),
    .ok3d           (ok3d)
  );

  // OUTPUT
  tf_output #(
    .W         (W),
    .CHI_WIDTH (28)
  ) u_output (
    .clk         (clk_group0),
    .track_clk   (clk_group1),
    .rst         (core_rst),
    .test_mode   (test_mode),
    .stage_valid (stage_valid),
    .tag_q       (tag_q),
    .mask_q      (mask_q),
    .phi0        (phi0),
    .kappa       (kappa),
    .res2d       (res2d),
    .ok2d        (ok2d),
    .cot         (cot),
    .z0          (z0),
    .chi3        (chi3),
    .ok3d        (ok3d),
    .trk_valid   (trk_valid),
    .trk_data    (trk_data)
  );

  // TABLE ACCESS
  logic [13:0]      mem_enable;
  logic [13:0]      write_enable;
  logic [13:0]      read_enable;
  logic [13:0][7:0] mem_address;
  logic [31:0]      write_data;
  logic             write_high;

  tf_table_access u_table_access (
    .clk             (clk_group1),
    .rst             (core_rst),
    .dp_rd           (dp_rd),
    .dp_addr         (dp_addr),
    .table_request   (table_request),
    .table_high      (table_high),
    .table_entry     (table_entry),
    .table_write     (table_write),
    .table_data      (table_data),
    .table_done      (table_done),
    .table_row_data  (table_row_data),
    .lr_dout         (lr_dout),
    .drift_dout      (drift_dout),
    .geom_dout       (geom_dout),
    .arc_dout        (arc_dout),
    .mem_enable      (mem_enable),
    .write_enable    (write_enable),
    .read_enable     (read_enable),
    .address         (mem_address),
    .write_data      (write_data),
    .write_high      (write_high)
  );

  // MEMORY BIST
  logic       bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [7:0] bist_addr;
  logic       bist_din;

  tf_bist u_bist (
    .clk        (clk_group0),
    .rst        (core_rst),
    .start      (bist_start),
    .invert     (bist_invert),
    .in_flight  (in_flight),
    .busy       (bist_busy),
    .done       (bist_done),
    .result     (bist_result),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .lr_dout    (lr_dout),
    .drift_dout (drift_dout),
    .geom_dout  (geom_dout),
    .arc_dout   (arc_dout)
  );

  // TABLE MACROS
  // Geometry words are written one 32-bit half at a time through the bit mask.
  logic [63:0] geom_mask;

  assign geom_mask = {{32{write_high}}, {32{~write_high}}};

  tf_sram #(
    .WIDTH (16)
  ) u_lr0 (
    .clk       (clk_group0),
    .clk_mem   (clk_memory),
    .rst       (core_rst),
    .test_mode (test_mode),
    .men       (mem_enable[M_LR0]),
    .wen       (write_enable[M_LR0]),
    .ren       (read_enable[M_LR0]),
    .addr      (mem_address[M_LR0]),
    .din       (write_data[15:0]),
    .bm        ('1),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout_q    (lr_dout[0])
  );

  tf_sram #(
    .WIDTH (16)
  ) u_lr1 (
    .clk       (clk_group0),
    .clk_mem   (clk_memory),
    .rst       (core_rst),
    .test_mode (test_mode),
    .men       (mem_enable[M_LR1]),
    .wen       (write_enable[M_LR1]),
    .ren       (read_enable[M_LR1]),
    .addr      (mem_address[M_LR1]),
    .din       (write_data[15:0]),
    .bm        ('1),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout_q    (lr_dout[1])
  );

  tf_sram #(
    .WIDTH (16)
  ) u_lr2 (
    .clk       (clk_group0),
    .clk_mem   (clk_memory),
    .rst       (core_rst),
    .test_mode (test_mode),
    .men       (mem_enable[M_LR2]),
    .wen       (write_enable[M_LR2]),
    .ren       (read_enable[M_LR2]),
    .addr      (mem_address[M_LR2]),
    .din       (write_data[15:0]),
    .bm        ('1),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout_q    (lr_dout[2])
  );

  tf_sram #(
    .WIDTH (32)
  ) u_drift0 (
    .clk       (clk_group0),
    .clk_mem   (clk_memory),
    .rst       (core_rst),
    .test_mode (test_mode),
    .men       (mem_enable[M_DRIFT0]),
    .wen       (write_enable[M_DRIFT0]),
    .ren       (read_enable[M_DRIFT0]),
    .addr      (mem_address[M_DRIFT0]),
    .din       (write_data),
    .bm        ('1),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout_q    (drift_dout[0])
  );

  tf_sram #(
    .WIDTH (32)
  ) u_drift1 (
    .clk       (clk_group0),
    .clk_mem   (clk_memory),
    .rst       (core_rst),
    .test_mode (test_mode),
    .men       (mem_enable[M_DRIFT1]),
    .wen       (write_enable[M_DRIFT1]),
    .ren       (read_enable[M_DRIFT1]),
    .addr      (mem_address[M_DRIFT1]),
    .din       (write_data),
    .bm        ('1),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout_q    (drift_dout[1])
  );

  tf_sram #(
    .WIDTH (32)
  ) u_drift2 (
    .clk       (clk_group0),
    .clk_mem   (clk_memory),
    .rst       (core_rst),
    .test_mode (test_mode),
    .men       (mem_enable[M_DRIFT2]),
    .wen       (write_enable[M_DRIFT2]),
    .ren       (read_enable[M_DRIFT2]),
    .addr      (mem_address[M_DRIFT2]),
    .din       (write_data),
    .bm        ('1),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout_q    (drift_dout[2])
  );

  tf_sram #(
    .WIDTH (32)
  ) u_drift3 (
    .clk       (clk_group0),
    .clk_mem   (clk_memory),
    .rst       (core_rst),
    .test_mode (test_mode),
    .men       (mem_enable[M_DRIFT3]),
    .wen       (write_enable[M_DRIFT3]),
    .ren       (read_enable[M_DRIFT3]),
    .addr      (mem_address[M_DRIFT3]),
    .din       (write_data),
    .bm        ('1),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout_q    (drift_dout[3])
  );

  tf_sram #(
    .WIDTH (32)
  ) u_drift4 (
    .clk       (clk_group0),
    .clk_mem   (clk_memory),
    .rst       (core_rst),
    .test_mode (test_mode),
    .men       (mem_enable[M_DRIFT4]),
    .wen       (write_enable[M_DRIFT4]),
    .ren       (read_enable[M_DRIFT4]),
    .addr      (mem_address[M_DRIFT4]),
    .din       (write_data),
    .bm        ('1),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout_q    (drift_dout[4])
  );

  tf_sram #(
    .WIDTH (64)
  ) u_geom0 (
    .clk       (clk_group0),
    .clk_mem   (clk_memory),
    .rst       (core_rst),
    .test_mode (test_mode),
    .men       (mem_enable[M_GEOM0]),
    .wen       (write_enable[M_GEOM0]),
    .ren       (read_enable[M_GEOM0]),
    .addr      (mem_address[M_GEOM0]),
    .din       ({write_data, write_data}),
    .bm        (geom_mask),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout_q    (geom_dout[0])
  );

  tf_sram #(
    .WIDTH (64)
  ) u_geom1 (
    .clk       (clk_group0),
    .clk_mem   (clk_memory),
    .rst       (core_rst),
    .test_mode (test_mode),
    .men       (mem_enable[M_GEOM1]),
    .wen       (write_enable[M_GEOM1]),
    .ren       (read_enable[M_GEOM1]),
    .addr      (mem_address[M_GEOM1]),
    .din       ({write_data, write_data}),
    .bm        (geom_mask),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout_q    (geom_dout[1])
  );

  tf_sram #(
    .WIDTH (64)
  ) u_geom2 (
    .clk       (clk_group0),
    .clk_mem   (clk_memory),
    .rst       (core_rst),
    .test_mode (test_mode),
    .men       (mem_enable[M_GEOM2]),
    .wen       (write_enable[M_GEOM2]),
    .ren       (read_enable[M_GEOM2]),
    .addr      (mem_address[M_GEOM2]),
    .din       ({write_data, write_data}),
    .bm        (geom_mask),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout_q    (geom_dout[2])
  );

  tf_sram #(
    .WIDTH (64)
  ) u_geom3 (
    .clk       (clk_group0),
    .clk_mem   (clk_memory),
    .rst       (core_rst),
    .test_mode (test_mode),
    .men       (mem_enable[M_GEOM3]),
    .wen       (write_enable[M_GEOM3]),
    .ren       (read_enable[M_GEOM3]),
    .addr      (mem_address[M_GEOM3]),
    .din       ({write_data, write_data}),
    .bm        (geom_mask),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout_q    (geom_dout[3])
  );

  tf_sram #(
    .WIDTH (64)
  ) u_geom4 (
    .clk       (clk_group0),
    .clk_mem   (clk_memory),
    .rst       (core_rst),
    .test_mode (test_mode),
    .men       (mem_enable[M_GEOM4]),
    .wen       (write_enable[M_GEOM4]),
    .ren       (read_enable[M_GEOM4]),
    .addr      (mem_address[M_GEOM4]),
    .din       ({write_data, write_data}),
    .bm        (geom_mask),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout_q    (geom_dout[4])
  );

  tf_sram #(
    .WIDTH (32)
  ) u_arc (
    .clk       (clk_group0),
    .clk_mem   (clk_memory),
    .rst       (core_rst),
    .test_mode (test_mode),
    .men       (mem_enable[M_ARC]),
    .wen       (write_enable[M_ARC]),
    .ren       (read_enable[M_ARC]),
    .addr      (mem_address[M_ARC]),
    .din       (write_data),
    .bm        ('1),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .dout_q    (arc_dout)
  );

endmodule
