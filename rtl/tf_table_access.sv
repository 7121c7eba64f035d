// Macro port arbitration between datapath reads and register accesses.
module tf_table_access (
  input  logic             clk,
  input  logic             rst,

  input  logic [13:0]      dp_rd,
  input  logic [13:0][7:0] dp_addr,

  input  logic [13:0]      table_request,
  input  logic             table_high,
  input  logic [7:0]       table_entry,
  input  logic             table_write,
  input  logic [31:0]      table_data,
  output logic             table_done,
  output logic [3:0][31:0] table_row_data,

  input  logic [2:0][15:0] lr_dout,
  input  logic [4:0][31:0] drift_dout,
  input  logic [4:0][63:0] geom_dout,
  input  logic [31:0]      arc_dout,

  output logic [13:0]      mem_enable,
  output logic [13:0]      write_enable,
  output logic [13:0]      read_enable,
  output logic [13:0][7:0] address,
  output logic [31:0]      write_data,
  output logic             write_high
);

  import tf_pkg::*;

  // ISSUE
  // A register access takes the first cycle in which its macro has no datapath read. issued_q
  // spans every cycle up to the one in which the register core drops the request, so the access
  // is issued once.
  logic [4:0]  issued_q;  // issue, macro, capture, row, return
  logic [13:0] issue;

  assign issue = issued_q == '0 ? table_request & ~dp_rd : 14'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_q <= '0;
    end else begin
      issued_q <= {issued_q[3:0], |issue};
    end
  end

  // MACRO PORTS
  assign mem_enable = dp_rd | issue;
  assign read_enable = dp_rd | (table_write ? 14'd0 : issue);
  assign write_enable = table_write ? issue : 14'd0;
  assign write_data = table_data;
  assign write_high = table_high;

  for (genvar m = 0; m < MACROS; m++) begin : g_address
    assign address[m] = dp_rd[m] ? dp_addr[m] : table_entry;
  end

  // READ RETURN
  // One selection over all fourteen capture registers cannot cross the die in a core cycle, so
  // each macro row selects and registers its own word, and the register core registers the OR
  // of the rows. The capture register holds the read three cycles after the issue, the row
  // register four and the register core five, when table_done is high.
  localparam logic [MACROS-1:0] ROW_N = (14'd1 << M_GEOM0) | (14'd1 << M_GEOM1);
  localparam logic [MACROS-1:0] ROW_M1 =
    (14'd1 << M_GEOM2) | (14'd1 << M_DRIFT0) | (14'd1 << M_DRIFT1) | (14'd1 << M_LR0);
  localparam logic [MACROS-1:0] ROW_M2 =
    (14'd1 << M_GEOM3) | (14'd1 << M_DRIFT3) | (14'd1 << M_DRIFT4) | (14'd1 << M_LR2);
  localparam logic [MACROS-1:0] ROW_S =
    (14'd1 << M_GEOM4) | (14'd1 << M_DRIFT2) | (14'd1 << M_LR1) | (14'd1 << M_ARC);
  localparam logic [3:0][MACROS-1:0] ROWS = {ROW_S, ROW_M2, ROW_M1, ROW_N};

  logic [MACROS-1:0][31:0] read_word;
  logic [3:0][31:0]        row_select;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      read_word[M_LR0 + i] = {16'd0, lr_dout[i]};
    end
    for (int i = 0; i < 5; i++) begin
      read_word[M_DRIFT0 + i] = drift_dout[i];
      read_word[M_GEOM0 + i] = table_high ? geom_dout[i][63:32] : geom_dout[i][31:0];
    end
    read_word[M_ARC] = arc_dout;
  end

  always_comb begin
    row_select = '0;
    for (int row = 0; row < 4; row++) begin
      for (int m = 0; m < MACROS; m++) begin
        if (ROWS[row][m] && table_request[m]) begin
          row_select[row] = row_select[row] | read_word[m];
        end
      end
    end
  end

  // The row registers have no reset. With no table request they load zero.
  always_ff @(posedge clk) begin
    table_row_data <= row_select;
  end

  assign table_done = issued_q[4];

endmodule
