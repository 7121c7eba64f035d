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
  output logic [31:0]      table_read_data,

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
  // A register access takes the first cycle in which its macro has no datapath read.
  logic [2:0]  issued_q;
  logic [13:0] issue;

  assign issue = issued_q == 3'b000 ? table_request & ~dp_rd : 14'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_q <= 3'b000;
    end else begin
      issued_q <= {issued_q[1:0], |issue};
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
  // The capture register holds the register read three cycles after the issue.
  logic [31:0] selected;

  always_comb begin
    selected = '0;
    for (int i = 0; i < 3; i++) begin
      if (table_request[M_LR0 + i]) begin
        selected = selected | {16'd0, lr_dout[i]};
      end
    end
    for (int i = 0; i < 5; i++) begin
      if (table_request[M_DRIFT0 + i]) begin
        selected = selected | drift_dout[i];
      end
      if (table_request[M_GEOM0 + i]) begin
        selected = selected | (table_high ? geom_dout[i][63:32] : geom_dout[i][31:0]);
      end
    end
    if (table_request[M_ARC]) begin
      selected = selected | arc_dout;
    end
  end

  assign table_done = issued_q[2];
  assign table_read_data = selected;

endmodule
