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
  input  logic                   xbar_stale,

  input  logic                   alloc_valid,
  input  logic [7:0]             alloc_tag,
  input  logic                   retire_valid,
  input  logic [7:0]             retire_tag,

  input  logic                   release_valid,
  input  logic [2:0]             release_slot,

  output logic [7:0]             slot_complete,
  output logic [7:0][7:0]        slot_tag,
  output logic [7:0][6:0]        slot_length,
  output logic [7:0]             slot_poison,
  output logic [7:0]             slot_bad,
  output logic [7:0]             slot_early,
  output logic [7:0]             slot_late,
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
  logic         beat_stale;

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
    beat_stale  <= xbar_stale;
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
  // The first beat of a line takes a free slot of its link. The write arbiter
  // may write a link's second line before its first, so the slot that frees
  // up is not always the one that was filled first.
  logic [7:0] slot_started;
  logic [3:0] filling;
  logic [3:0] fill_slot;
  logic       beat_half;
  logic [2:0] beat_slot;

  assign beat_half = filling[beat_link] ? fill_slot[beat_link] : slot_started[{beat_link, 1'b0}];
  assign beat_slot = {beat_link, beat_half};

  always_ff @(posedge clk) begin
    if (reset) begin
      filling   <= 4'b0000;
      fill_slot <= 4'b0000;
    end else if (beat_valid) begin
      filling[beat_link]   <= !beat_last;
      fill_slot[beat_link] <= beat_half;
    end
  end

  // ---------------------------------------------------------------------------
  // Stale lines
  // ---------------------------------------------------------------------------
  // A slot that holds a tag when the tag is allocated started before its
  // issue, and one that holds it when the tag is retired is a second
  // completion. Both are discarded at the write, even if the tag is
  // allocated again by then. The allocation marks the input register and
  // the slots two edges after the issue handshake. A line whose first beat
  // was still in a link FIFO one edge after it arrives with xbar_stale set.
  logic       alloc_valid_q;
  logic [7:0] alloc_tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_valid_q <= 1'b0;
    end else begin
      alloc_valid_q <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_tag_q <= alloc_tag;
  end

  // ---------------------------------------------------------------------------
  // Line slots
  // ---------------------------------------------------------------------------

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

    // Stale flags
    logic       occupied;
    logic [7:0] held_tag;
    logic       early_hit;
    logic       late_hit;
    logic       fresh;

    assign occupied  = slot_started[slot] || hit;
    assign held_tag  = slot_started[slot] ? slot_tag[slot] : beat_tag;
    assign early_hit = alloc_valid_q && occupied && (alloc_tag_q == held_tag);
    assign late_hit  = retire_valid && occupied && (retire_tag == held_tag);
    assign fresh     = hit && !slot_started[slot];

    always_ff @(posedge clk) begin
      if (reset || released) begin
        slot_early[slot] <= 1'b0;
        slot_late[slot]  <= 1'b0;
      end else begin
        slot_early[slot] <= early_hit || (hit && beat_stale) || (!fresh && slot_early[slot]);
        slot_late[slot]  <= late_hit || (!fresh && slot_late[slot]);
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
