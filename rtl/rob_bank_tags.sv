// ----------------------------------------------------------------------------
// rob_bank_tags.sv : per-tag flags and relaxed candidate picker
// ----------------------------------------------------------------------------

module rob_bank_tags (
  input  logic       clk,
  input  logic       reset,

  input  logic       alloc_valid,
  input  logic [7:0] alloc_tag,
  input  logic       alloc_relaxed,

  input  logic       retire_valid,
  input  logic [7:0] retire_tag,

  input  logic       write_valid,
  input  logic [7:0] write_tag,

  input  logic [7:0] lookup_tag,
  output logic       lookup_allocated,
  output logic       lookup_done,
  output logic       lookup_relaxed,

  output logic       relaxed_valid,
  output logic [7:0] relaxed_tag
);

  // ---------------------------------------------------------------------------
  // Allocation input register
  // ---------------------------------------------------------------------------
  logic       issue_valid;
  logic [7:0] issue_tag;
  logic       issue_relaxed;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_tag     <= alloc_tag;
    issue_relaxed <= alloc_relaxed;
  end

  // ---------------------------------------------------------------------------
  // Flags
  // ---------------------------------------------------------------------------
  logic [255:0] allocated;
  logic [255:0] done;
  logic [255:0] relaxed;

  for (genvar tag = 0; tag < 256; tag++) begin : g_tag
    logic issued;
    logic retired;
    logic written;

    assign issued  = issue_valid && (issue_tag == 8'(tag));
    assign retired = retire_valid && (retire_tag == 8'(tag));
    assign written = write_valid && (write_tag == 8'(tag));

    always_ff @(posedge clk) begin
      if (reset) begin
        allocated[tag] <= 1'b0;
        done[tag]      <= 1'b0;
      end else if (issued) begin
        allocated[tag] <= 1'b1;
        done[tag]      <= 1'b0;
      end else if (retired) begin
        allocated[tag] <= 1'b0;
        done[tag]      <= 1'b0;
      end else if (written) begin
        done[tag] <= 1'b1;
      end
    end

    // No reset: the flag is only read behind allocated.
    always_ff @(posedge clk) begin
      if (issued) begin
        relaxed[tag] <= issue_relaxed;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write check lookup
  // ---------------------------------------------------------------------------
  assign lookup_allocated = allocated[lookup_tag];
  assign lookup_done      = done[lookup_tag];
  assign lookup_relaxed   = relaxed[lookup_tag];

  // ---------------------------------------------------------------------------
  // Relaxed candidate picker
  // ---------------------------------------------------------------------------
  // Lowest set bit as {found, index}, by a tree of 2:1 selects
  function automatic logic [8:0] first_set(input logic [255:0] vector);
    logic [255:0]      found;
    logic [255:0][7:0] index;
    found = vector;
    index = '0;
    for (int level = 1; level <= 8; level++) begin
      for (int node = 0; node < (256 >> level); node++) begin
        if (found[2 * node]) begin
          index[node] = index[2 * node];
        end else begin
          index[node] = index[2 * node + 1] | 8'(1 << (level - 1));
        end
        found[node] = found[2 * node] || found[2 * node + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  logic [7:0]   pointer;
  logic [255:0] candidate;
  logic [255:0] at_or_above;
  logic [8:0]   upper_pick;
  logic [8:0]   any_pick;
  logic         pick_valid;
  logic [7:0]   pick_tag;
  logic         pick_retiring;

  assign candidate = allocated & done & relaxed;

  // Lowest candidate at or above the pointer, else the lowest candidate
  assign at_or_above = {256{1'b1}} << pointer;
  assign upper_pick  = first_set(candidate & at_or_above);
  assign any_pick    = first_set(candidate);
  assign pick_valid  = any_pick[8];
  assign pick_tag    = upper_pick[8] ? upper_pick[7:0] : any_pick[7:0];

  // A pick that equals the tag being retired is dropped for this cycle instead
  // of being replaced by the next candidate. Only the late retire tag meets a
  // short compare this way, and the pointer still moves past the dropped tag.
  assign pick_retiring = retire_valid && (retire_tag == pick_tag);

  // The offered candidate is held until the retire request takes it, so an
  // offer that the retire grant does not take is not lost. The pointer
  // already stands above the held tag, so the pick after the retire starts
  // there. The held tag leaves the candidates only by its retire.
  logic offer_taken;
  logic offer_hold;

  assign offer_taken = retire_valid && (retire_tag == relaxed_tag);
  assign offer_hold  = relaxed_valid && !offer_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer       <= 8'h00;
      relaxed_valid <= 1'b0;
      relaxed_tag   <= 8'h00;
    end else if (!offer_hold) begin
      relaxed_valid <= pick_valid && !pick_retiring;
      if (pick_valid) begin
        pointer     <= pick_tag + 8'h01;
        relaxed_tag <= pick_tag;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Held candidate check
  // ---------------------------------------------------------------------------
  // The offered tag is a candidate that the retire of the cycle before did
  // not take. The check starts after the first reset, because a simulation
  // from random register values can hold any candidate before it.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset) reset_seen && relaxed_valid |-> candidate[relaxed_tag] && !($past(retire_valid) && $past(retire_tag) == relaxed_tag));
`endif

endmodule
