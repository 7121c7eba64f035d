// Core-clock half of the register port with the control page.
module tf_reg_core #(
  parameter int FIT_WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             request,
  input  logic             write_enable,
  input  logic [15:0]      address,
  input  logic [31:0]      write_data,
  output logic             acknowledge,
  output logic             error,
  output logic [31:0]      read_data,

  output logic             enable,
  output logic             dropped_clear,
  input  logic [15:0]      dropped,
  input  logic             in_flight,
  output logic             bist_start,
  output logic             bist_invert,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic [13:0]      bist_result,

  output logic [13:0]      table_request,
  output logic             table_high,
  output logic [7:0]       table_entry,
  output logic             table_write,
  output logic [31:0]      table_data,
  input  logic             table_done,
  input  logic [3:0][31:0] table_row_data
);

  import tf_pkg::*;

  logic request_sync;

  tf_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // COMMAND CAPTURE
  // Address and data from the register clock are stable while the synchronized request is high.
  logic        served_q;
  logic        busy_q;
  logic        start;
  logic [15:0] command_address;
  logic        command_write;
  logic [31:0] command_data;

  assign start = request_sync && !served_q && !busy_q && !rst;

  always_ff @(posedge clk) begin
    if (start) begin
      command_address <= address;
      command_write <= write_enable;
      command_data <= write_data;
    end
  end

  assign table_high = command_address[8];
  assign table_entry = command_address[7:0];
  assign table_write = command_write;
  assign table_data = command_data;

  // ADDRESS DECODE
  logic [3:0]  kind;
  logic [2:0]  table_index;
  logic        half;
  logic [7:0]  entry;
  logic        is_table;
  logic        is_control;
  logic [13:0] macro_select;

  assign kind = command_address[15:12];
  assign table_index = command_address[11:9];
  assign half = command_address[8];
  assign entry = command_address[7:0];

  always_comb begin
    macro_select = '0;
    case (kind)
      KIND_LR: begin
        if (table_index < 3'd3 && !half) begin
          macro_select[M_LR0 + int'(table_index)] = 1'b1;
        end
      end
      KIND_DRIFT: begin
        if (table_index < 3'd5 && !half) begin
          macro_select[M_DRIFT0 + int'(table_index)] = 1'b1;
        end
      end
      KIND_GEOM: begin
        if (table_index < 3'd5) begin
          macro_select[M_GEOM0 + int'(table_index)] = 1'b1;
        end
      end
      KIND_ARC: begin
        if (table_index == 3'd0 && !half) begin
          macro_select[M_ARC] = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  assign is_table = |macro_select;
  assign is_control = kind == KIND_CONTROL && table_index == 3'd0 && !half && entry <= REG_WIDTH;

  // CONTROL PAGE
  logic [31:0] control_data;
  logic        control_error;

  always_comb begin
    control_data = '0;
    case (entry)
      REG_ID: control_data = ID_VALUE;
      REG_CTRL: control_data[0] = enable;
      REG_DROPPED: control_data[15:0] = dropped;
      REG_BIST_CTRL: control_data[1] = bist_invert;
      REG_STATUS: control_data[3:0] = {in_flight, |bist_result, bist_done, bist_busy};
      REG_BIST_RESULT: control_data[13:0] = bist_result;
      REG_WIDTH: control_data = 32'(FIT_WIDTH);
      default: control_data = '0;
    endcase
  end

  always_comb begin
    control_error = 1'b0;
    if (command_write) begin
      case (entry)
        REG_CTRL: control_error = bist_busy;
        REG_DROPPED: control_error = 1'b0;
        REG_BIST_CTRL: control_error = 1'b0;
        default: control_error = 1'b1;
      endcase
    end
  end

  // ACCESS
  // A table access goes out one cycle after the capture and ends with the table done.
  logic decode;
  logic refused;
  logic control_write;
  logic complete;

  assign decode = busy_q && table_request == '0;
  assign refused = !is_control && (!is_table || bist_busy);
  assign control_write = decode && is_control && command_write && !control_error;
  assign complete = decode ? !is_table || bist_busy : table_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      table_request <= '0;
    end else if (start) begin
      busy_q <= 1'b1;
    end else if (busy_q && complete) begin
      busy_q <= 1'b0;
      table_request <= '0;
    end else if (decode) begin
      table_request <= macro_select;
    end
  end

  // READ RETURN
  // The macro rows have registered their selection, and at most one of them is not zero. Both
  // resets arrive synchronized and act only at clock edges, so no reset can move a macro address
  // inside its sampling window.
  logic [31:0] read_return_q;

  always_ff @(posedge clk) begin
    read_return_q <= table_row_data[0] | table_row_data[1] | table_row_data[2] | table_row_data[3];
  end

  // HANDSHAKE REGISTERS
  // No reset here: these clear whenever the synchronized request is low, so an access that was
  // served before a core reset still returns its data.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      served_q <= 1'b0;
      acknowledge <= 1'b0;
      error <= 1'b0;
      read_data <= '0;
    end else if (busy_q && complete && !rst) begin
      served_q <= 1'b1;
      acknowledge <= 1'b1;
      if (decode) begin
        error <= refused || (is_control && control_error);
        read_data <= is_control && !command_write ? control_data : 32'd0;
      end else begin
        error <= 1'b0;
        read_data <= command_write ? 32'd0 : read_return_q;
      end
    end
  end

  // CONTROL REGISTERS
  logic bist_start_write;

  assign bist_start_write = control_write && entry == REG_BIST_CTRL && command_data[0] && !bist_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      bist_invert <= 1'b0;
      bist_start <= 1'b0;
      dropped_clear <= 1'b0;
    end else begin
      bist_start <= bist_start_write;
      dropped_clear <= control_write && entry == REG_DROPPED;
      if (bist_start_write) begin
        enable <= 1'b0;
      end else if (control_write && entry == REG_CTRL) begin
        enable <= command_data[0];
      end
      if (control_write && entry == REG_BIST_CTRL) begin
        bist_invert <= command_data[1];
      end
    end
  end

endmodule
