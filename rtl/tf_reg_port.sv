// Register-clock half of the register port handshake.
module tf_reg_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        write_enable,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic        core_ack,
  input  logic        core_err,
  input  logic [31:0] core_rdata
);

  logic ack_sync;

  tf_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // REQUEST
  // The core half is idle when neither the request nor its acknowledge is up.
  logic load;

  assign load = reg_req && !request && !ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else if (load) begin
      request <= 1'b1;
    end else if (reg_ack && !reg_req) begin
      request <= 1'b0;
    end
  end

  // Address and data stay untouched by reset, so the core can finish an access it has begun.
  always_ff @(posedge clk) begin
    if (load) begin
      write_enable <= reg_we;
      address <= reg_addr;
      write_data <= reg_wdata;
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else if (!ack_sync) begin
      reg_ack <= 1'b0;
    end else if (request && !reg_ack) begin
      reg_ack <= 1'b1;
      reg_err <= core_err;
      reg_rdata <= core_rdata;
    end
  end

endmodule
