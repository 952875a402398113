// ----------------------------------------------------------------------------
// rob_order.sv : ordering control, complete vector and retire grant
// ----------------------------------------------------------------------------

module rob_order
  import rob_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,

  input  logic                                   issue_fire,
  input  logic [TAG_W-1:0]                       issue_tag,
  input  logic [HOST_ID_W-1:0]                   issue_host_id,
  input  logic [DOMAIN_W-1:0]                    issue_domain,
  input  logic                                   issue_relaxed,

  input  logic [NUM_BANKS-1:0]                   done_valid,
  input  logic [NUM_BANKS-1:0][BANK_TAG_W-1:0]   done_tag,
  input  logic [NUM_BANKS-1:0]                   done_relaxed,

  input  logic [NUM_BANKS-1:0]                   relaxed_valid,
  input  logic [NUM_BANKS-1:0][BANK_TAG_W-1:0]   relaxed_tag,

  input  logic                                   grant_allowed,
  output logic                                   grant_fire,
  output logic [NUM_BANKS-1:0]                   retire_valid,
  output logic [NUM_BANKS-1:0][BANK_TAG_W-1:0]   retire_tag,

  output logic                                   write_valid,
  output logic [TAG_W-1:0]                       write_tag,
  output logic [CTX_W-2:0]                       write_entry,
  input  logic                                   write_room,
  output logic                                   read_valid,
  output logic [TAG_W-1:0]                       read_tag,
  output logic                                   tail_valid,
  output logic [CTX_W-2:0]                       tail_entry,
  input  logic [CTX_W-2:0]                       read_entry,
  input  logic                                   read_parity_error,

  output logic                                   order_room,

  output logic                                   return_valid,
  output logic [1:0]                             return_bank,
  output logic [TAG_W-1:0]                       return_tag,
  output logic [HOST_ID_W-1:0]                   return_host_id,
  output logic [DOMAIN_W-1:0]                    return_domain,
  output logic                                   return_error,

  output logic                                   fatal,
  output logic                                   parity_event,
  output logic [TAG_W-1:0]                       parity_tag,

  output logic                                   order_idle
);

  localparam int NUM_REQUESTS   = NUM_DOMAINS + NUM_BANKS;
  localparam int BANK_W    = TAG_W - BANK_TAG_W;

  // Entry fields
  localparam int HOST_LSB    = 0;
  localparam int DOMAIN_LSB  = HOST_ID_W;
  localparam int RELAXED_BIT = HOST_ID_W + DOMAIN_W;
  localparam int NEXT_LSB    = RELAXED_BIT + 1;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Per domain
  logic [NUM_DOMAINS-1:0]                 domain_valid_q;
  logic [NUM_DOMAINS-1:0]                 domain_ready_q;
  logic [NUM_DOMAINS-1:0]                 domain_busy_q;
  logic [NUM_DOMAINS-1:0]                 domain_failed_q;
  logic [NUM_DOMAINS-1:0][TAG_W-1:0]      head_q;
  logic [NUM_DOMAINS-1:0][TAG_W-1:0]      tail_q;
  logic [NUM_DOMAINS-1:0][HOST_ID_W-1:0]  tail_host_id_q;
  logic [NUM_DOMAINS-1:0][DOMAIN_W-1:0]   tail_domain_q;

  // Strict lines written and not yet granted
  logic [NUM_TAGS-1:0]                    complete_q;

  // Arbiter
  logic [NUM_REQUESTS-1:1]                     priority_q;
  logic [NUM_BANKS-1:0]                   relaxed_mask_q;

  // Grant register (cycle G..G+1)
  logic                                   grant_valid_q;
  logic                                   grant_strict_q;
  logic                                   grant_advance_q;
  logic                                   grant_read_q;
  logic [TAG_W-1:0]                       grant_tag_q;
  logic [DOMAIN_BITS-1:0]                 grant_domain_q;

  // Resolve stage (cycle G+1..G+2)
  logic                                   resolve_valid_q;
  logic                                   resolve_advance_q;
  logic [TAG_W-1:0]                       resolve_tag_q;
  logic [DOMAIN_BITS-1:0]                 resolve_domain_q;

  // ---------------------------------------------------------------------------
  // Done notices
  // ---------------------------------------------------------------------------

  logic [NUM_BANKS-1:0] notice_strict;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      notice_strict[bank] = done_valid[bank] && !done_relaxed[bank];
    end
  end

  // Notice match against every head
  logic [NUM_DOMAINS-1:0] head_match;

  always_comb begin
    for (int domain = 0; domain < NUM_DOMAINS; domain++) begin
      head_match[domain] = notice_strict[head_q[domain][TAG_W-1:BANK_TAG_W]]
                        && (done_tag[head_q[domain][TAG_W-1:BANK_TAG_W]] == head_q[domain][BANK_TAG_W-1:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Retire grant
  // ---------------------------------------------------------------------------

  logic [NUM_BANKS-1:0]   relaxed_request;
  logic [NUM_REQUESTS-1:0]     request;
  logic [NUM_REQUESTS-1:0]     request_high;
  logic [NUM_REQUESTS-1:0]     request_pool;
  logic [NUM_REQUESTS-1:0]     grant_onehot;
  logic [NUM_REQUESTS-1:1]     priority_next;
  logic                   any_request;

  // A relaxed candidate still shows the granted tag in the cycle after its grant.
  assign relaxed_request = relaxed_valid & ~relaxed_mask_q;
  assign request         = {relaxed_request, domain_ready_q};
  assign request_high    = request & {priority_q, 1'b0};
  assign request_pool    = (|request_high) ? request_high : request;
  assign any_request     = |request;
  assign grant_fire      = any_request && grant_allowed;

  // Lowest request in the pool
  logic [NUM_REQUESTS-1:0] pool_below;

  assign pool_below[0] = 1'b0;

  for (genvar index = 1; index < NUM_REQUESTS; index++) begin : g_pool_below
    assign pool_below[index] = |request_pool[index-1:0];
  end

  assign grant_onehot  = request_pool & ~pool_below & {NUM_REQUESTS{grant_allowed}};
  assign priority_next = pool_below[NUM_REQUESTS-1:1];

  logic [NUM_DOMAINS-1:0] grant_domain_hot;
  logic [NUM_BANKS-1:0]   grant_relaxed_hot;

  assign grant_domain_hot  = grant_onehot[NUM_DOMAINS-1:0];
  assign grant_relaxed_hot = grant_onehot[NUM_REQUESTS-1:NUM_DOMAINS];

  // Single-entry lists
  logic [NUM_DOMAINS-1:0] domain_single;

  always_comb begin
    for (int domain = 0; domain < NUM_DOMAINS; domain++) begin
      domain_single[domain] = head_q[domain] == tail_q[domain];
    end
  end

  // Granted request fields
  logic                   select_strict;
  logic                   select_single;
  logic [TAG_W-1:0]       select_tag;
  logic [DOMAIN_BITS-1:0] select_domain;
  logic [HOST_ID_W-1:0]   select_host_id;
  logic [DOMAIN_W-1:0]    select_full_domain;

  always_comb begin
    select_strict      = |grant_domain_hot;
    select_single      = |(grant_domain_hot & domain_single);
    select_tag         = '0;
    select_domain      = '0;
    select_host_id     = '0;
    select_full_domain = '0;
    for (int domain = 0; domain < NUM_DOMAINS; domain++) begin
      if (grant_domain_hot[domain]) begin
        select_tag         = select_tag | head_q[domain];
        select_domain      = select_domain | DOMAIN_BITS'(domain);
        select_host_id     = select_host_id | tail_host_id_q[domain];
        select_full_domain = select_full_domain | tail_domain_q[domain];
      end
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (grant_relaxed_hot[bank]) begin
        select_tag = select_tag | {BANK_W'(bank), relaxed_tag[bank]};
      end
    end
  end

  // Arbiter pointer and relaxed mask
  always_ff @(posedge clk) begin
    if (reset) begin
      priority_q     <= '0;
      relaxed_mask_q <= '0;
    end else begin
      if (grant_fire) begin
        priority_q <= priority_next;
      end
      relaxed_mask_q <= grant_relaxed_hot;
    end
  end

  // Grant register
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid_q   <= 1'b0;
      grant_strict_q  <= 1'b0;
      grant_advance_q <= 1'b0;
      grant_read_q    <= 1'b0;
    end else begin
      grant_valid_q   <= grant_fire;
      grant_strict_q  <= grant_fire && select_strict;
      grant_advance_q <= grant_fire && select_strict && !select_single;
      grant_read_q    <= grant_fire && !select_single;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_fire) begin
      grant_tag_q    <= select_tag;
      grant_domain_q <= select_domain;
    end
  end

  // Retire requests to the banks
  logic [NUM_BANKS-1:0]                 retire_valid_q;
  logic [NUM_BANKS-1:0][BANK_TAG_W-1:0] retire_tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid_q <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        retire_valid_q[bank] <= grant_fire && (select_tag[TAG_W-1:BANK_TAG_W] == BANK_W'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (grant_fire) begin
        retire_tag_q[bank] <= select_tag[BANK_TAG_W-1:0];
      end
    end
  end

  assign retire_valid = retire_valid_q;
  assign retire_tag   = retire_tag_q;

  // Tail bypass. The entry of a single-entry list is held only in the tail
  // flops, never in the tag context.
  logic                            tail_valid_q;
  logic [DOMAIN_W+HOST_ID_W-1:0]   tail_entry_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_valid_q <= 1'b0;
    end else begin
      tail_valid_q <= grant_fire && select_strict && select_single;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_fire) begin
      tail_entry_q <= {select_full_domain, select_host_id};
    end
  end

  assign tail_valid = tail_valid_q;
  assign tail_entry = {TAG_W'(0), 1'b0, tail_entry_q};

  // Tag context read
  assign read_valid = grant_read_q;
  assign read_tag   = grant_tag_q;

  // ---------------------------------------------------------------------------
  // Head advance (resolved at G+2)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      resolve_valid_q   <= 1'b0;
      resolve_advance_q <= 1'b0;
    end else begin
      resolve_valid_q   <= grant_valid_q;
      resolve_advance_q <= grant_advance_q;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid_q) begin
      resolve_tag_q    <= grant_tag_q;
      resolve_domain_q <= grant_domain_q;
    end
  end

  logic [TAG_W-1:0]       next_tag;
  logic [BANK_W-1:0]      next_bank;
  logic                   next_match;
  logic                   next_ready;
  logic [NUM_DOMAINS-1:0] advance_hot;

  // The relaxed flag of the entry is not needed for ordering
  logic unused_relaxed;

  assign unused_relaxed = read_entry[RELAXED_BIT];

  assign next_tag   = read_entry[NEXT_LSB +: TAG_W];
  assign next_bank  = next_tag[TAG_W-1:BANK_TAG_W];
  assign next_match = notice_strict[next_bank] && (done_tag[next_bank] == next_tag[BANK_TAG_W-1:0]);
  assign next_ready = (complete_q[next_tag] || next_match) && !read_parity_error;

  always_comb begin
    for (int domain = 0; domain < NUM_DOMAINS; domain++) begin
      advance_hot[domain] = resolve_advance_q && (resolve_domain_q == DOMAIN_BITS'(domain));
    end
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  logic [DOMAIN_BITS-1:0] issue_index;
  logic                   issue_strict;
  logic [NUM_DOMAINS-1:0] issue_hot;
  logic [NUM_DOMAINS-1:0] domain_emptied;
  logic [NUM_DOMAINS-1:0] domain_live;
  logic                   issue_append;

  assign issue_index  = issue_domain[DOMAIN_BITS-1:0];
  assign issue_strict = issue_fire && !issue_relaxed;

  // A strict issue to a list that the same-cycle grant empties starts a new
  // list, so the new tag becomes head and tail and no entry is written.
  always_comb begin
    for (int domain = 0; domain < NUM_DOMAINS; domain++) begin
      issue_hot[domain]      = issue_strict && (issue_index == DOMAIN_BITS'(domain));
      domain_emptied[domain] = grant_domain_hot[domain] && domain_single[domain];
      domain_live[domain]    = domain_valid_q[domain] && !domain_emptied[domain];
    end
  end

  assign issue_append = issue_strict && domain_live[issue_index];

  // Entry of the old tail, or of a relaxed tag
  assign write_valid = issue_append || (issue_fire && issue_relaxed);
  assign write_tag   = issue_relaxed ? issue_tag : tail_q[issue_index];

  always_comb begin
    if (issue_relaxed) begin
      write_entry = {TAG_W'(0), 1'b1, issue_domain, issue_host_id};
    end else begin
      write_entry = {issue_tag, 1'b0, tail_domain_q[issue_index], tail_host_id_q[issue_index]};
    end
  end

  assign order_room = write_room;

  // ---------------------------------------------------------------------------
  // Domain lists
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      domain_valid_q  <= '0;
      domain_ready_q  <= '0;
      domain_busy_q   <= '0;
      domain_failed_q <= '0;
    end else begin
      for (int domain = 0; domain < NUM_DOMAINS; domain++) begin

        // List occupancy
        if (issue_hot[domain]) begin
          domain_valid_q[domain] <= 1'b1;
        end else if (domain_emptied[domain]) begin
          domain_valid_q[domain] <= 1'b0;
        end

        // Ready flag
        if (advance_hot[domain]) begin
          domain_ready_q[domain] <= next_ready;
        end else if (grant_domain_hot[domain] || (issue_hot[domain] && !domain_live[domain])) begin
          domain_ready_q[domain] <= 1'b0;
        end else if (domain_valid_q[domain] && !domain_busy_q[domain] && !domain_failed_q[domain]
                     && head_match[domain]) begin
          domain_ready_q[domain] <= 1'b1;
        end

        // Head advance in progress
        if (grant_domain_hot[domain] && !domain_single[domain]) begin
          domain_busy_q[domain] <= 1'b1;
        end else if (advance_hot[domain]) begin
          domain_busy_q[domain] <= 1'b0;
        end

        // Parity error stops the list
        if (advance_hot[domain] && read_parity_error) begin
          domain_failed_q[domain] <= 1'b1;
        end

      end
    end
  end

  always_ff @(posedge clk) begin
    for (int domain = 0; domain < NUM_DOMAINS; domain++) begin
      if (issue_hot[domain] && !domain_live[domain]) begin
        head_q[domain] <= issue_tag;
      end else if (advance_hot[domain] && !read_parity_error) begin
        head_q[domain] <= next_tag;
      end
      if (issue_hot[domain]) begin
        tail_q[domain]         <= issue_tag;
        tail_host_id_q[domain] <= issue_host_id;
        tail_domain_q[domain]  <= issue_domain;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Complete vector
  // ---------------------------------------------------------------------------

  // The granted tag is cleared one edge after the grant, from the grant
  // register, to keep the 1,024-way decode off the arbiter path. No lookup
  // can reach the tag before it is issued again.
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      if (reset) begin
        complete_q[tag] <= 1'b0;
      end else if (notice_strict[tag / BANK_TAGS] && (done_tag[tag / BANK_TAGS] == BANK_TAG_W'(tag % BANK_TAGS))) begin
        complete_q[tag] <= 1'b1;
      end else if (grant_strict_q && (grant_tag_q == TAG_W'(tag))) begin
        complete_q[tag] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Retire pipeline to the host side (G+2)
  // ---------------------------------------------------------------------------

  logic                 return_valid_q;
  logic [TAG_W-1:0]     return_tag_q;
  logic [HOST_ID_W-1:0] return_host_id_q;
  logic [DOMAIN_W-1:0]  return_domain_q;
  logic                 fatal_q;
  logic                 parity_event_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid_q <= 1'b0;
      parity_event_q <= 1'b0;
      fatal_q        <= 1'b0;
    end else begin
      return_valid_q <= resolve_valid_q;
      parity_event_q <= resolve_valid_q && read_parity_error;
      if (resolve_valid_q && read_parity_error) begin
        fatal_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_valid_q) begin
      return_tag_q     <= resolve_tag_q;
      return_host_id_q <= read_entry[HOST_LSB +: HOST_ID_W];
      return_domain_q  <= read_entry[DOMAIN_LSB +: DOMAIN_W];
    end
  end

  assign return_valid   = return_valid_q;
  assign return_bank    = return_tag_q[TAG_W-1:BANK_TAG_W];
  assign return_tag     = return_tag_q;
  assign return_host_id = return_host_id_q;
  assign return_domain  = return_domain_q;
  assign return_error   = parity_event_q;
  assign fatal          = fatal_q;
  assign parity_event   = parity_event_q;
  assign parity_tag     = return_tag_q;

  assign order_idle = !(grant_valid_q || resolve_valid_q || return_valid_q || (|domain_busy_q));

endmodule
