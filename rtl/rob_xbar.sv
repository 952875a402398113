// ----------------------------------------------------------------------------
// rob_xbar.sv : link to bank crossbar with slot credits
// ----------------------------------------------------------------------------

module rob_xbar
  import rob_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,

  input  logic [NUM_LINKS-1:0]                   head_valid,
  input  logic [NUM_LINKS-1:0][BEAT_W-1:0]       head_data,
  input  logic [NUM_LINKS-1:0][TAG_W-1:0]        head_tag,
  input  logic [NUM_LINKS-1:0][1:0]              head_beat,
  input  logic [NUM_LINKS-1:0]                   head_poison,
  input  logic [NUM_LINKS-1:0][LENGTH_W-1:0]     head_length,
  input  logic [NUM_LINKS-1:0]                   head_first,
  input  logic [NUM_LINKS-1:0]                   head_last,
  input  logic [NUM_LINKS-1:0]                   head_bad,
  input  logic [NUM_LINKS-1:0]                   head_stale,
  output logic [NUM_LINKS-1:0]                   pop,

  input  logic [NUM_BANKS-1:0][NUM_LINKS-1:0]    slot_free,

  output logic [NUM_BANKS-1:0]                   xbar_valid,
  output logic [NUM_BANKS-1:0][LINK_W-1:0]       xbar_link,
  output logic [NUM_BANKS-1:0][BEAT_W-1:0]       xbar_data,
  output logic [NUM_BANKS-1:0][BANK_TAG_W-1:0]   xbar_tag,
  output logic [NUM_BANKS-1:0][1:0]              xbar_beat,
  output logic [NUM_BANKS-1:0]                   xbar_poison,
  output logic [NUM_BANKS-1:0][LENGTH_W-1:0]     xbar_length,
  output logic [NUM_BANKS-1:0]                   xbar_last,
  output logic [NUM_BANKS-1:0]                   xbar_bad,
  output logic [NUM_BANKS-1:0]                   xbar_stale
);

  localparam int CREDIT_W = $clog2(SLOTS_PER_LINK + 1);

  // ==========================================================================
  // Slot credits per link and bank
  // ==========================================================================

  logic [NUM_LINKS-1:0][NUM_BANKS-1:0][CREDIT_W-1:0] credit;
  logic [NUM_BANKS-1:0][NUM_LINKS-1:0]               grant;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_credit_link
    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_credit_bank
      logic take;

      assign take = grant[bank][link] && head_first[link];

      always_ff @(posedge clk) begin
        if (reset) begin
          credit[link][bank] <= CREDIT_W'(SLOTS_PER_LINK);
        end else if (take && !slot_free[bank][link]) begin
          credit[link][bank] <= credit[link][bank] - 1'b1;
        end else if (!take && slot_free[bank][link]) begin
          credit[link][bank] <= credit[link][bank] + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Per-bank arbitration
  // ==========================================================================

  // A bank stays with the link that won the first beat of a completion until
  // its fourth beat, so beats of different completions from one link never
  // interleave in a bank. The bank is given up early only while that link's
  // FIFO is empty, so a stalled link cannot block the others.
  logic [NUM_BANKS-1:0][NUM_LINKS-1:0] request;
  logic [NUM_BANKS-1:0][LINK_W-1:0]    select;
  logic [NUM_BANKS-1:0][LINK_W-1:0]    pointer;
  logic [NUM_BANKS-1:0][LINK_W-1:0]    owner;
  logic [NUM_BANKS-1:0]                owned;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int link = 0; link < NUM_LINKS; link++) begin
        request[bank][link] = head_valid[link]
                           && head_tag[link][TAG_W-1 -: 2] == 2'(bank)
                           && (!head_first[link] || credit[link][bank] != '0);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      select[bank] = owner[bank];
      grant[bank]  = '0;
      if (owned[bank] && head_valid[owner[bank]]) begin
        grant[bank][owner[bank]] = 1'b1;
      end else begin
        for (int offset = NUM_LINKS - 1; offset >= 0; offset--) begin
          if (request[bank][pointer[bank] + LINK_W'(offset)]) begin
            select[bank] = pointer[bank] + LINK_W'(offset);
          end
        end
        grant[bank][select[bank]] = request[bank][select[bank]];
      end
    end
  end

  always_comb begin
    pop = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      pop = pop | grant[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      owned   <= '0;
      owner   <= '0;
      pointer <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (grant[bank] != '0) begin
          owned[bank]   <= !head_last[select[bank]];
          owner[bank]   <= select[bank];
          pointer[bank] <= select[bank] + 1'b1;
        end else if (owned[bank]) begin
          owned[bank] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Bank output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      xbar_valid <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        xbar_valid[bank] <= grant[bank] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      xbar_link[bank]   <= select[bank];
      xbar_data[bank]   <= head_data[select[bank]];
      xbar_tag[bank]    <= head_tag[select[bank]][BANK_TAG_W-1:0];
      xbar_beat[bank]   <= head_beat[select[bank]];
      xbar_poison[bank] <= head_poison[select[bank]];
      xbar_length[bank] <= head_length[select[bank]];
      xbar_last[bank]   <= head_last[select[bank]];
      xbar_bad[bank]    <= head_bad[select[bank]];
      xbar_stale[bank]  <= head_stale[select[bank]];
    end
  end

endmodule
