// ----------------------------------------------------------------------------
// rob_link_rx.sv : link receive FIFO, credit return and beat grouping
// ----------------------------------------------------------------------------

module rob_link_rx
  import rob_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                open,

  input  logic                link_valid,
  output logic                link_ready,
  input  logic [BEAT_W-1:0]   link_data,
  input  logic [TAG_W-1:0]    link_tag,
  input  logic [1:0]          link_beat,
  input  logic                link_poison,
  input  logic [LENGTH_W-1:0] link_length,
  output logic                link_credit,

  input  logic                issue_fire,
  input  logic [TAG_W-1:0]    issue_tag,

  output logic                head_valid,
  output logic [BEAT_W-1:0]   head_data,
  output logic [TAG_W-1:0]    head_tag,
  output logic [1:0]          head_beat,
  output logic                head_poison,
  output logic [LENGTH_W-1:0] head_length,
  output logic                head_first,
  output logic                head_last,
  output logic                head_bad,
  output logic                head_stale,
  input  logic                pop,

  output logic                credit_event
);

  localparam int PTR_W = $clog2(RX_DEPTH);

  // ==========================================================================
  // FIFO control
  // ==========================================================================

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic [PTR_W:0]   count_next;
  logic             push;
  logic             empty;

  assign push       = link_valid && link_ready;
  assign count_next = count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
  assign empty      = count == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
    end
  end

  // Ready, credit and credit error
  // A beat offered against a full FIFO is one sent beyond the link's credit.
  always_ff @(posedge clk) begin
    if (reset) begin
      link_ready   <= 1'b0;
      link_credit  <= 1'b0;
      credit_event <= 1'b0;
    end else begin
      link_ready   <= open && (count_next < (PTR_W+1)'(RX_DEPTH));
      link_credit  <= pop;
      credit_event <= link_valid && count == (PTR_W+1)'(RX_DEPTH);
    end
  end

  // ==========================================================================
  // FIFO storage
  // ==========================================================================

  // The pins load each entry directly on its own gated clock, so no data
  // multiplexer sits between the link pins and the first register.
  typedef struct packed {
    logic [BEAT_W-1:0]   data;
    logic [TAG_W-1:0]    tag;
    logic [1:0]          beat;
    logic                poison;
    logic [LENGTH_W-1:0] length;
  } beat_t;

  beat_t [RX_DEPTH-1:0] entry;
  beat_t                head;

  for (genvar index = 0; index < RX_DEPTH; index++) begin : g_entry
    logic  entry_clk;
    beat_t stored;

    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == PTR_W'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored.data   <= link_data;
      stored.tag    <= link_tag;
      stored.beat   <= link_beat;
      stored.poison <= link_poison;
      stored.length <= link_length;
    end

    assign entry[index] = stored;
  end

  // ==========================================================================
  // Stale beats
  // ==========================================================================

  // An issue marks every beat of its tag that the FIFO holds one edge after
  // the handshake, so each beat accepted up to the handshake edge is marked
  // and none accepted later. A beat popped at the marking edge takes the
  // mark with it. Beats already past the FIFO are marked in the bank.
  logic [RX_DEPTH-1:0] entry_stale;
  logic [RX_DEPTH-1:0] stale_next;

  for (genvar index = 0; index < RX_DEPTH; index++) begin : g_stale
    assign stale_next[index] = entry_stale[index] || (issue_fire && entry[index].tag == issue_tag);

    always_ff @(posedge clk) begin
      if (push && write_ptr == PTR_W'(index)) begin
        entry_stale[index] <= 1'b0;
      end else begin
        entry_stale[index] <= stale_next[index];
      end
    end
  end

  // ==========================================================================
  // Beat grouping at the FIFO output
  // ==========================================================================

  logic [1:0]       group_count;
  logic [TAG_W-1:0] group_tag;
  logic [3:0]       group_seen;
  logic             group_bad;
  logic [TAG_W-1:0] fifo_tag;
  logic             beat_bad;

  assign head        = entry[read_ptr];
  assign fifo_tag    = head.tag;
  assign head_valid  = !empty;
  assign head_data   = head.data;
  assign head_beat   = head.beat;
  assign head_poison = head.poison;
  assign head_length = head.length;
  assign head_first  = group_count == 2'd0;
  assign head_last   = group_count == 2'd3;
  assign head_tag    = head_first ? fifo_tag : group_tag;
  assign beat_bad    = fifo_tag != group_tag || group_seen[head_beat];
  assign head_bad    = !head_first && (group_bad || beat_bad);

  // Only the first beat of a group carries the mark, since it alone decides
  // the line's tag.
  assign head_stale  = head_first && stale_next[read_ptr];

  always_ff @(posedge clk) begin
    if (reset) begin
      group_count <= '0;
      group_seen  <= '0;
      group_bad   <= 1'b0;
    end else if (pop) begin
      group_count <= group_count + 1'b1;
      if (head_first) begin
        group_seen <= 4'b0001 << head_beat;
        group_bad  <= 1'b0;
      end else begin
        group_seen <= group_seen | (4'b0001 << head_beat);
        group_bad  <= head_bad;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head_first) begin
      group_tag <= fifo_tag;
    end
  end

endmodule
