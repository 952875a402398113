// ----------------------------------------------------------------------------
// rob_alloc.sv : tag allocator and host issue port
// ----------------------------------------------------------------------------

module rob_alloc
  import rob_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,

  input  logic                                   open,

  input  logic                                   host_issue_valid,
  input  logic [HOST_ID_W-1:0]                   host_issue_host_id,
  input  logic [DOMAIN_W-1:0]                    host_issue_domain,
  input  logic                                   host_issue_relaxed,
  input  logic                                   force_strict,
  output logic                                   host_issue_ready,
  output logic [TAG_W-1:0]                       host_issue_tag,

  input  logic                                   order_room,

  output logic                                   issue_fire,
  output logic [TAG_W-1:0]                       issue_tag,
  output logic [HOST_ID_W-1:0]                   issue_host_id,
  output logic [DOMAIN_W-1:0]                    issue_domain,
  output logic                                   issue_relaxed,

  output logic [NUM_BANKS-1:0]                   alloc_valid,
  output logic [NUM_BANKS-1:0][BANK_TAG_W-1:0]   alloc_tag,
  output logic [NUM_BANKS-1:0]                   alloc_relaxed,

  input  logic                                   free_valid,
  input  logic [TAG_W-1:0]                       free_tag,
  output logic                                   all_free
);

  localparam int BANK_W = TAG_W - BANK_TAG_W;

  // ---------------------------------------------------------------------------
  // Offer and handshake
  // ---------------------------------------------------------------------------

  logic                 offer_valid_q;
  logic [TAG_W-1:0]     offer_tag_q;
  logic                 ready_q;
  logic [BANK_W-1:0]    offer_bank;

  assign offer_bank       = offer_tag_q[TAG_W-1:BANK_TAG_W];
  assign host_issue_ready = ready_q;
  assign host_issue_tag   = offer_tag_q;

  logic handshake;

  assign handshake = host_issue_valid && ready_q;

  // Class of the request. One term feeds every register that holds the
  // class, so the banks, the tag context and the ordering control always
  // agree on it.
  logic issue_class_relaxed;

  assign issue_class_relaxed = host_issue_relaxed && !force_strict;

  // Issue register
  // The ordering control sees an issue one edge after its handshake, so the
  // issue inputs meet a register at the pins.
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_fire <= 1'b0;
    end else begin
      issue_fire <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    issue_tag     <= offer_tag_q;
    issue_host_id <= host_issue_host_id;
    issue_domain  <= host_issue_domain;
    issue_relaxed <= issue_class_relaxed;
  end

  // ---------------------------------------------------------------------------
  // Free vector
  // ---------------------------------------------------------------------------

  // A tag leaves the free vector one edge after it is offered, from the offer
  // register, so the 1,024-way decode stays off the issue handshake. For
  // that cycle the search masks the offered tag out, and so sees the vector
  // as if the tag had left at the offer edge. An offered tag is free, so no
  // release of the same tag can meet its clear.
  logic [NUM_TAGS-1:0] free_q;
  logic [NUM_TAGS-1:0] search_free;
  logic                load_offer;
  logic                offer_loaded_q;
  logic [TAG_W-1:0]    pick_tag;

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      if (reset) begin
        free_q[tag] <= 1'b1;
      end else if (free_valid && (free_tag == TAG_W'(tag))) begin
        free_q[tag] <= 1'b1;
      end else if (offer_loaded_q && (offer_tag_q == TAG_W'(tag))) begin
        free_q[tag] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      search_free[tag] = free_q[tag] && !(offer_loaded_q && offer_tag_q == TAG_W'(tag));
    end
  end

  // Tags issued and not yet returned
  logic [TAG_W:0] issued_count_q;
  logic [TAG_W:0] issued_count_next;
  logic           all_free_q;

  always_comb begin
    issued_count_next = issued_count_q;
    if (handshake && !free_valid) begin
      issued_count_next = issued_count_q + 1'b1;
    end else if (free_valid && !handshake) begin
      issued_count_next = issued_count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_count_q <= '0;
      all_free_q     <= 1'b0;
    end else begin
      issued_count_q <= issued_count_next;
      all_free_q     <= issued_count_next == '0;
    end
  end

  assign all_free = all_free_q;

  // ---------------------------------------------------------------------------
  // Per-bank candidates
  // ---------------------------------------------------------------------------

  // Lowest free tag of each bank. A candidate moved into the offer at an
  // edge is stale for the next cycle, because it was chosen before its tag
  // left the free vector.
  logic [NUM_BANKS-1:0]                 candidate_valid_q;
  logic [NUM_BANKS-1:0][BANK_TAG_W-1:0] candidate_tag_q;
  logic [NUM_BANKS-1:0]                 candidate_stale_q;

  logic [NUM_BANKS-1:0]                 candidate_found;
  logic [NUM_BANKS-1:0][BANK_TAG_W-1:0] candidate_lowest;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      candidate_found[bank]  = 1'b0;
      candidate_lowest[bank] = '0;
      for (int local_tag = BANK_TAGS - 1; local_tag >= 0; local_tag--) begin
        if (search_free[bank * BANK_TAGS + local_tag]) begin
          candidate_found[bank]  = 1'b1;
          candidate_lowest[bank] = BANK_TAG_W'(local_tag);
        end
      end
    end
  end

  // Next offer: first usable bank after the offered one
  logic [NUM_BANKS-1:0] candidate_usable;
  logic                 take_offer;
  logic                 pick_found;
  logic [BANK_W-1:0]    pick_bank;

  assign candidate_usable = candidate_valid_q & ~candidate_stale_q;
  assign take_offer       = handshake || !offer_valid_q;

  always_comb begin
    pick_found = 1'b0;
    pick_bank  = '0;
    for (int step = NUM_BANKS; step >= 1; step--) begin
      if (candidate_usable[BANK_W'(offer_bank + BANK_W'(step))]) begin
        pick_found = 1'b1;
        pick_bank  = BANK_W'(offer_bank + BANK_W'(step));
      end
    end
  end

  assign load_offer = take_offer && pick_found;
  assign pick_tag   = {pick_bank, candidate_tag_q[pick_bank]};

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid_q <= '0;
      candidate_stale_q <= '0;
      offer_loaded_q    <= 1'b0;
    end else begin
      offer_loaded_q    <= load_offer;
      candidate_valid_q <= candidate_found;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        candidate_stale_q[bank] <= load_offer && (pick_bank == BANK_W'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_tag_q <= candidate_lowest;
  end

  // Offer register
  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid_q <= 1'b0;
      offer_tag_q   <= '0;
      ready_q       <= 1'b0;
    end else begin
      if (take_offer) begin
        offer_valid_q <= pick_found;
      end
      if (load_offer) begin
        offer_tag_q <= pick_tag;
      end
      ready_q <= open && order_room && (take_offer ? pick_found : offer_valid_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation to the banks
  // ---------------------------------------------------------------------------

  logic [NUM_BANKS-1:0]                 alloc_valid_q;
  logic [NUM_BANKS-1:0][BANK_TAG_W-1:0] alloc_tag_q;
  logic [NUM_BANKS-1:0]                 alloc_relaxed_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_valid_q <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        alloc_valid_q[bank] <= handshake && (offer_bank == BANK_W'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (handshake && (offer_bank == BANK_W'(bank))) begin
        alloc_tag_q[bank]     <= offer_tag_q[BANK_TAG_W-1:0];
        alloc_relaxed_q[bank] <= issue_class_relaxed;
      end
    end
  end

  assign alloc_valid   = alloc_valid_q;
  assign alloc_tag     = alloc_tag_q;
  assign alloc_relaxed = alloc_relaxed_q;

endmodule
