// ----------------------------------------------------------------------------
// rob_bank_assembly.sv : bank input register and line slots
// ----------------------------------------------------------------------------

module rob_bank_assembly (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   xbar_valid,
  input  logic [1:0]             xbar_link,
  input  logic [127:0]           xbar_data,
  input  logic [7:0]             xbar_tag,
  input  logic [1:0]             xbar_beat,
  input  logic                   xbar_poison,
  input  logic [6:0]             xbar_length,
  input  logic                   xbar_last,
  input  logic                   xbar_bad,

  input  logic                   release_valid,
  input  logic [2:0]             release_slot,

  output logic [7:0]             slot_complete,
  output logic [7:0][7:0]        slot_tag,
  output logic [7:0][6:0]        slot_length,
  output logic [7:0]             slot_poison,
  output logic [7:0]             slot_bad,
  output logic [7:0][3:0][136:0] slot_codeword,
  output logic                   empty
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic         beat_valid;
  logic [1:0]   beat_link;
  logic [127:0] beat_data;
  logic [7:0]   beat_tag;
  logic [1:0]   beat_index;
  logic         beat_poison;
  logic [6:0]   beat_length;
  logic         beat_last;
  logic         beat_bad;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= xbar_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_link   <= xbar_link;
    beat_data   <= xbar_data;
    beat_tag    <= xbar_tag;
    beat_index  <= xbar_beat;
    beat_poison <= xbar_poison;
    beat_length <= xbar_length;
    beat_last   <= xbar_last;
    beat_bad    <= xbar_bad;
  end

  // ---------------------------------------------------------------------------
  // Beat encode
  // ---------------------------------------------------------------------------
  logic [8:0]   beat_check;
  logic [136:0] beat_codeword;

  rob_secded_enc #(
    .DATA_W (128)
  ) u_encode (
    .data  (beat_data),
    .check (beat_check)
  );

  assign beat_codeword = {beat_check, beat_data};

  // ---------------------------------------------------------------------------
  // Slot being filled per link
  // ---------------------------------------------------------------------------
  logic [3:0] fill_slot;
  logic [2:0] beat_slot;

  assign beat_slot = {beat_link, fill_slot[beat_link]};

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_slot <= 4'b0000;
    end else if (beat_valid && beat_last) begin
      fill_slot[beat_link] <= !fill_slot[beat_link];
    end
  end

  // ---------------------------------------------------------------------------
  // Line slots
  // ---------------------------------------------------------------------------
  logic [7:0] slot_started;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic hit;
    logic released;

    assign hit      = beat_valid && (beat_slot == 3'(slot));
    assign released = release_valid && (release_slot == 3'(slot));

    // Slot state
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_started[slot]  <= 1'b0;
        slot_complete[slot] <= 1'b0;
      end else if (hit) begin
        slot_started[slot]  <= 1'b1;
        slot_complete[slot] <= beat_last;
      end else if (released) begin
        slot_started[slot]  <= 1'b0;
        slot_complete[slot] <= 1'b0;
      end
    end

    // Line flags
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_poison[slot] <= 1'b0;
        slot_bad[slot]    <= 1'b0;
      end else if (hit) begin
        slot_poison[slot] <= beat_poison || (slot_started[slot] && slot_poison[slot]);
        slot_bad[slot]    <= beat_bad || (slot_started[slot] && slot_bad[slot]);
      end
    end

    // Tag and length
    // The first beat of a line loads the length whatever its index, so that a
    // malformed line without beat 0 still stores a defined value.
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_tag[slot]    <= 8'h00;
        slot_length[slot] <= 7'h00;
      end else if (hit) begin
        slot_tag[slot] <= beat_tag;
        if ((beat_index == 2'd0) || !slot_started[slot]) begin
          slot_length[slot] <= beat_length;
        end
      end
    end

    // Beat storage
    // The first beat of a line is written to all four positions, and each later
    // beat overwrites its own. A malformed line that repeats a beat index then
    // holds only valid codewords instead of stale data.
    for (genvar position = 0; position < 4; position++) begin : g_position
      logic         load;
      logic         gated_clk;
      logic [136:0] stored;

      assign load = hit && ((beat_index == 2'(position)) || !slot_started[slot]);

      rob_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= beat_codeword;
      end

      assign slot_codeword[slot][position] = stored;
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------
  assign empty = !beat_valid && (slot_started == 8'h00);

endmodule
