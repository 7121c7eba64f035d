// Two-stage product, rounded to the nearest LSB, added to a base and saturated.
module tf_mult_add #(
  parameter int AW = 16,
  parameter int BW = 16,
  parameter int SHIFT = 14,
  parameter int BASE_WIDTH = 16,
  parameter int OUT_WIDTH = 16,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic                         clk,
  input  logic signed [AW-1:0]         a,
  input  logic signed [BW-1:0]         b,
  input  logic                         negate,
  input  logic signed [BASE_WIDTH-1:0] base,
  output logic signed [OUT_WIDTH-1:0]  result
);

  // The result is sat(base + q), or sat(base - q) when SUBTRACT is set, with
  // q = (p + 2**(SHIFT-1)) >>> SHIFT and p = a * b, or -(a * b) with negate.
  // Both cases are one sum, base * 2**SHIFT + p' + K >>> SHIFT, where p' is
  // the product with its final sign and K is the rounding constant (one less
  // for a subtraction, because floor turns into ceiling there).
  localparam int DIGITS = (BW + 1) / 2;
  localparam int ROW = AW + 1;
  localparam int PW = AW + BW;
  localparam int TW = (PW > BASE_WIDTH + SHIFT ? PW : BASE_WIDTH + SHIFT) + 1;
  localparam logic [SHIFT-1:0] ROUNDING = SUBTRACT ? SHIFT'((1 << (SHIFT - 1)) - 1) : SHIFT'(1 << (SHIFT - 1));

  // A row r is held with its sign bit inverted, which reads as r + 2**(ROW-1)
  // unsigned, so no row needs sign extension. BIAS takes the offsets back out.
  function automatic logic [TW-1:0] row_bias();
    logic [TW-1:0] bias;
    bias = '0;
    for (int d = 0; d < DIGITS; d++) begin
      bias = bias - (TW'(1) << (ROW - 1 + 2 * d));
    end
    return bias;
  endfunction

  localparam logic [TW-1:0] BIAS = row_bias();

  // STAGE 1, BOOTH ROWS
  // Radix-4 Booth digits of b select 0, a or 2a, so stage 1 has no carry
  // chain and the operands may come through logic from the capture registers.
  // The product's sign is applied to every digit, and each negative row is
  // held inverted with its +1 kept apart for stage 2.
  logic                         invert;
  logic [2*DIGITS:0]            b_padded;
  logic [DIGITS-1:0][2:0]       triple;
  logic [DIGITS-1:0]            one;
  logic [DIGITS-1:0]            two;
  logic [DIGITS-1:0]            negative;
  logic signed [ROW-1:0]        magnitude [DIGITS];
  logic [ROW-1:0]               row [DIGITS];
  logic [DIGITS-1:0]            row_negative;
  logic signed [BASE_WIDTH-1:0] base_s1;

  assign invert = negate ^ SUBTRACT;
  assign b_padded = (2*DIGITS+1)'($signed({b, 1'b0}));

  always_comb begin
    for (int d = 0; d < DIGITS; d++) begin
      triple[d] = b_padded[2*d +: 3];
      one[d] = triple[d][1] ^ triple[d][0];
      two[d] = (triple[d] == 3'b100) || (triple[d] == 3'b011);
      negative[d] = triple[d][2] ^ invert;
      if (one[d]) begin
        magnitude[d] = ROW'(a);
      end else if (two[d]) begin
        magnitude[d] = ROW'(a) <<< 1;
      end else begin
        magnitude[d] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DIGITS; d++) begin
      row[d] <= (magnitude[d] ^ {ROW{negative[d]}}) ^ {1'b1, {(ROW-1){1'b0}}};
    end
    row_negative <= negative;
    base_s1 <= base;
  end

  // STAGE 2, SUM AND SCALE
  // The +1 of row d-1 sits in the two free bits below row d, and the last
  // one goes into BIAS when BIAS starts above it. The rows then pass a
  // carry-save tree and one carry-propagate adder.
  localparam bit LAST_IN_BIAS = ROW - 1 > 2 * (DIGITS - 1);
  localparam int OPERANDS = DIGITS + (LAST_IN_BIAS ? 2 : 3);

  function automatic int rows_after(input int levels);
    int rows;
    rows = OPERANDS;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [TW-1:0]               operand [OPERANDS];
  logic signed [TW-SHIFT-1:0]  scaled;
  logic signed [OUT_WIDTH-1:0] clamped;

  always_comb begin
    for (int d = 0; d < DIGITS; d++) begin
      operand[d] = TW'(row[d]) << (2 * d);
      if (d > 0) begin
        operand[d][2*d-2] = row_negative[d-1];
      end
    end
    operand[DIGITS] = BIAS;
    operand[DIGITS+1] = TW'($signed({base_s1, ROUNDING}));
    if (LAST_IN_BIAS) begin
      operand[DIGITS][2*DIGITS-2] = row_negative[DIGITS-1];
    end else begin
      operand[OPERANDS-1] = TW'(row_negative[DIGITS-1]) << (2 * DIGITS - 2);
    end
  end

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [TW-1:0] rows [rows_after(level)];

    if (level == 0) begin : g_operands
      for (genvar i = 0; i < OPERANDS; i++) begin : g_row
        assign rows[i] = operand[i];
      end
    end else begin : g_adders
      localparam int GROUPS = rows_after(level - 1) / 3;
      localparam int REST = rows_after(level - 1) % 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [TW-1:0] x;
        logic [TW-1:0] y;
        logic [TW-1:0] z;

        assign x = g_level[level-1].rows[3*group];
        assign y = g_level[level-1].rows[3*group+1];
        assign z = g_level[level-1].rows[3*group+2];
        assign rows[2*group] = x ^ y ^ z;
        assign rows[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar rest = 0; rest < REST; rest++) begin : g_pass
        assign rows[2*GROUPS+rest] = g_level[level-1].rows[3*GROUPS+rest];
      end
    end
  end

  assign scaled = (TW-SHIFT)'((g_level[LEVELS].rows[0] + g_level[LEVELS].rows[1]) >> SHIFT);

  tf_saturate #(
    .IN_WIDTH  (TW - SHIFT),
    .OUT_WIDTH (OUT_WIDTH)
  ) u_saturate (
    .value  (scaled),
    .result (clamped)
  );

  always_ff @(posedge clk) begin
    result <= clamped;
  end

endmodule
