// March C- memory BIST controller for all fourteen macros in parallel.
module tf_bist (
  input  logic             clk,
  input  logic             rst,

  input  logic             start,
  input  logic             invert,
  input  logic             in_flight,
  output logic             busy,
  output logic             done,
  output logic [13:0]      result,

  output logic             bist_en,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [7:0]       bist_addr,
  output logic             bist_din,

  input  logic [2:0][15:0] lr_dout,
  input  logic [4:0][31:0] drift_dout,
  input  logic [4:0][63:0] geom_dout,
  input  logic [31:0]      arc_dout
);

  import tf_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    RUN,
    LEAVE
  } state_t;

  state_t     state_q;
  logic [2:0] element_q;                 // march element 0 to 5
  logic [7:0] address_q;
  logic       second_q;                  // write half of a read-write element
  logic [2:0] guard_q;                   // idle cycles around the port switch
  logic       invert_q;

  // OPERATION DECODE
  logic single_op;
  logic descending;
  logic read_value;
  logic op_read;
  logic op_value;
  logic last_address;
  logic last_element;

  assign single_op = element_q == 3'd0 || element_q == 3'd5;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign read_value = element_q == 3'd2 || element_q == 3'd4;
  assign op_read = element_q != 3'd0 && !second_q;
  assign op_value = second_q ? ~read_value : read_value;
  assign last_address = descending ? address_q == 8'd0 : address_q == 8'd255;
  assign last_element = element_q == 3'd5;

  // SEQUENCE
  // The macros stay idle for at least one cycle on each side of every A_BIST_EN change, as the
  // datasheet requires. The exit also waits for the last compare.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      element_q <= 3'd0;
      address_q <= 8'd0;
      second_q <= 1'b0;
      guard_q <= 3'd0;
      invert_q <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= DRAIN;
            invert_q <= invert;
            done <= 1'b0;
          end
        end

        DRAIN: begin
          if (!in_flight) begin
            state_q <= ENTER;
            guard_q <= 3'd0;
          end
        end

        ENTER: begin
          guard_q <= guard_q + 3'd1;
          if (guard_q == 3'd2) begin
            state_q <= RUN;
            element_q <= 3'd0;
            address_q <= 8'd0;
            second_q <= 1'b0;
          end
        end

        RUN: begin
          if (!single_op && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (!last_address) begin
              address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
            end else if (last_element) begin
              state_q <= LEAVE;
              guard_q <= 3'd0;
            end else begin
              element_q <= element_q + 3'd1;
              address_q <= element_q == 3'd2 || element_q == 3'd3 ? 8'd255 : 8'd0;
            end
          end
        end

        LEAVE: begin
          guard_q <= guard_q + 3'd1;
          if (guard_q == 3'd4) begin
            state_q <= IDLE;
            done <= 1'b1;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign busy = state_q != IDLE;

  // BIST PORT
  logic running;

  assign running = state_q == RUN;
  assign bist_en = running || (state_q == ENTER && guard_q != 3'd0) || (state_q == LEAVE && guard_q < 3'd2);
  assign bist_men = running;
  assign bist_wen = running && !op_read;
  assign bist_ren = running && op_read;
  assign bist_addr = address_q;
  assign bist_din = op_value;

  // COMPARE TIMING
  // Read data sit in the capture registers three cycles after the operation leaves here.
  logic [2:0] check_q;
  logic [2:0] expected_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= 3'b000;
    end else begin
      check_q <= {check_q[1:0], running && op_read};
    end
  end

  always_ff @(posedge clk) begin
    expected_q <= {expected_q[1:0], op_value ^ invert_q};
  end

  // COMPARATORS
  logic clear;

  assign clear = state_q == IDLE && start;

  for (genvar i = 0; i < 3; i++) begin : g_lr
    tf_bist_compare #(
      .WIDTH (16)
    ) u_compare (
      .clk      (clk),
      .rst      (rst),
      .clear    (clear),
      .check    (check_q[2]),
      .expected (expected_q[2]),
      .data     (lr_dout[i]),
      .fail     (result[M_LR0 + i])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_drift
    tf_bist_compare #(
      .WIDTH (32)
    ) u_compare (
      .clk      (clk),
      .rst      (rst),
      .clear    (clear),
      .check    (check_q[2]),
      .expected (expected_q[2]),
      .data     (drift_dout[i]),
      .fail     (result[M_DRIFT0 + i])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_geom
    tf_bist_compare #(
      .WIDTH (64)
    ) u_compare (
      .clk      (clk),
      .rst      (rst),
      .clear    (clear),
      .check    (check_q[2]),
      .expected (expected_q[2]),
      .data     (geom_dout[i]),
      .fail     (result[M_GEOM0 + i])
    );
  end

  tf_bist_compare #(
    .WIDTH (32)
  ) u_compare_arc (
    .clk      (clk),
    .rst      (rst),
    .clear    (clear),
    .check    (check_q[2]),
    .expected (expected_q[2]),
    .data     (arc_dout),
    .fail     (result[M_ARC])
  );

endmodule
