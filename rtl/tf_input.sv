// Candidate input, accept and drop, valid pipeline and slot rings.
module tf_input
  import tf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         cand_valid,
  input  logic [231:0] cand_data,

  input  logic         enable,
  input  logic         bist_hold,
  input  logic         dropped_clear,

  output logic [54:0]  stage_valid,
  output logic [119:0] axial_q,         // superlayers 0, 2, 4, 6, 8
  output logic [4:0]   axial_mask_q,
  output logic [95:0]  stereo_q,
  output logic [3:0]   stereo_present,
  output logic [6:0]   tag_q,
  output logic [8:0]   mask_q,
  output logic [15:0]  dropped,
  output logic         in_flight
);

  localparam int POINTER_BITS = $clog2(RING_DEPTH);

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t next_slot(input pointer_t slot);
    if (slot == pointer_t'(RING_DEPTH - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // INPUT REGISTER
  logic         in_valid;
  logic [231:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cand_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= cand_data;
  end

  // ACCEPT AND DROP
  logic recent;
  logic accept;

  assign recent = |stage_valid[SLOT_CYCLES-1:1];
  assign accept = in_valid & enable & ~bist_hold & ~recent;

  always_ff @(posedge clk) begin
    if (rst || dropped_clear) begin
      dropped <= '0;
    end else if (in_valid && !accept && dropped != 16'hffff) begin
      dropped <= dropped + 1'b1;
    end
  end

  // VALID PIPELINE
  logic [LATENCY:1] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-1:1], accept};
    end
  end

  assign stage_valid = {valid_pipe, accept};
  assign in_flight = |stage_valid;

  // CANDIDATE REGISTER
  // The axial half feeds the table reads in the upper channel and the stereo half the slot rings
  // in the lower one, so each half has its own clock gate on the same enable and no gated clock
  // crosses a macro row. The axial hit bits of the mask are held in both halves.
  logic        axial_clk;
  logic        stereo_clk;
  logic [95:0] stereo_fields_q;
  logic [15:0] tag_mask_q;       // tag [15:9], hit mask [8:0]

  tf_clock_gate u_candidate_axial_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gclk        (axial_clk)
  );

  tf_clock_gate u_candidate_stereo_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gclk        (stereo_clk)
  );

  always_ff @(posedge axial_clk) begin
    for (int h = 0; h < 5; h++) begin
      axial_q[24*h +: 24] <= in_data[48*h +: 24];
      axial_mask_q[h] <= in_data[216 + 2*h];
    end
  end

  always_ff @(posedge stereo_clk) begin
    for (int j = 0; j < 4; j++) begin
      stereo_fields_q[24*j +: 24] <= in_data[24*(2*j+1) +: 24];
    end
    tag_mask_q <= in_data[231:216];
  end

  // SLOT RINGS
  // Both rings are written in cycle 1 and share the write pointer. The stereo
  // fields are read in cycles 29 to 32, tag and mask in cycle 53.
  pointer_t                    write_slot;
  pointer_t                    stereo_slot;
  pointer_t                    tag_slot;
  logic [RING_DEPTH-1:0][99:0] stereo_ring;
  logic [RING_DEPTH-1:0][15:0] tag_ring;
  logic [99:0]                 stereo_entry;  // four 24-bit fields, then the present bits
  logic [15:0]                 tag_entry;

  always_comb begin
    stereo_entry[95:0] = stereo_fields_q;
    for (int j = 0; j < 4; j++) begin
      stereo_entry[96+j] = tag_mask_q[2*j + 1];
    end
  end

  assign tag_entry = tag_mask_q;

  for (genvar slot = 0; slot < RING_DEPTH; slot++) begin : g_slot
    logic        slot_write;
    logic        slot_clk;
    logic [99:0] stereo_slot_q;
    logic [15:0] tag_slot_q;

    assign slot_write = stage_valid[1] && write_slot == pointer_t'(slot);

    tf_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (test_mode),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stereo_slot_q <= stereo_entry;
      tag_slot_q <= tag_entry;
    end

    assign stereo_ring[slot] = stereo_slot_q;
    assign tag_ring[slot] = tag_slot_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      stereo_slot <= '0;
      tag_slot <= '0;
    end else begin
      if (stage_valid[1]) begin
        write_slot <= next_slot(write_slot);
      end
      if (stage_valid[32]) begin
        stereo_slot <= next_slot(stereo_slot);
      end
      if (stage_valid[53]) begin
        tag_slot <= next_slot(tag_slot);
      end
    end
  end

  // RING OUTPUTS
  logic [99:0] stereo_read;
  logic [15:0] tag_read;

  assign stereo_read = stereo_ring[stereo_slot];
  assign tag_read = tag_ring[tag_slot];
  assign stereo_q = stereo_read[95:0];
  assign stereo_present = stereo_read[99:96];
  assign tag_q = tag_read[15:9];
  assign mask_q = tag_read[8:0];

endmodule
