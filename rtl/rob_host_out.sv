// ----------------------------------------------------------------------------
// rob_host_out.sv : host line output queue and grant credit
// ----------------------------------------------------------------------------

module rob_host_out
  import rob_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic [NUM_BANKS-1:0]                 line_valid,
  input  logic [NUM_BANKS-1:0][LINE_W-1:0]     line_data,
  input  logic [NUM_BANKS-1:0]                 line_poison,
  input  logic [NUM_BANKS-1:0]                 line_error,
  input  logic [NUM_BANKS-1:0][LENGTH_W-1:0]   line_length,
  input  logic [NUM_BANKS-1:0][LINK_W-1:0]     line_link,
  input  logic [NUM_BANKS-1:0]                 line_uncorrected,

  input  logic                                 return_valid,
  input  logic [1:0]                           return_bank,
  input  logic [TAG_W-1:0]                     return_tag,
  input  logic [HOST_ID_W-1:0]                 return_host_id,
  input  logic [DOMAIN_W-1:0]                  return_domain,
  input  logic                                 return_error,

  input  logic                                 grant_fire,
  output logic                                 grant_allowed,

  output logic                                 host_line_valid,
  input  logic                                 host_line_ready,
  output logic [LINE_W-1:0]                    host_line_data,
  output logic [TAG_W-1:0]                     host_line_tag,
  output logic [HOST_ID_W-1:0]                 host_line_host_id,
  output logic [DOMAIN_W-1:0]                  host_line_domain,
  output logic                                 host_line_poison,
  output logic                                 host_line_error,
  output logic [LENGTH_W-1:0]                  host_line_length,

  output logic                                 free_valid,
  output logic [TAG_W-1:0]                     free_tag,
  output logic                                 empty,

  output logic                                 log_valid,
  output logic [TAG_W-1:0]                     log_tag,
  output logic [LINK_W-1:0]                    log_link,
  output logic                                 log_parity
);

  localparam int QUEUE_DEPTH  = OUT_CAPACITY - 1;
  localparam int PTR_W        = $clog2(QUEUE_DEPTH);
  localparam int LINE_COUNT_W = $clog2(OUT_CAPACITY + 1);

  // ==========================================================================
  // Line merge
  // ==========================================================================

  logic [NUM_BANKS-1:0]    bank_select;
  logic [LINE_W-1:0]       in_data;
  logic                    in_poison;
  logic                    in_error;
  logic                    in_uncorrected;
  logic [LENGTH_W-1:0]     in_length;
  logic [LINK_W-1:0]       in_link;

  // The line of a returning tag is always valid in its bank, since the bank
  // reads it at the grant that returns the tag. The merge therefore selects by
  // the returning tag's bank alone, a register, and line_valid stays off the
  // 2,765 queue and head flops. The check starts after the first reset, as a
  // start from random register values can return a tag before it.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset) reset_seen && return_valid |-> line_valid[return_bank]);
`endif

  always_comb begin
    in_data        = '0;
    in_poison      = 1'b0;
    in_error       = return_error;
    in_uncorrected = 1'b0;
    in_length      = '0;
    in_link        = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_select[bank] = return_bank == 2'(bank);
      if (bank_select[bank]) begin
        in_data        = in_data | line_data[bank];
        in_poison      = in_poison | line_poison[bank];
        in_error       = in_error | line_error[bank];
        in_uncorrected = in_uncorrected | line_uncorrected[bank];
        in_length      = in_length | line_length[bank];
        in_link        = in_link | line_link[bank];
      end
    end
  end

  // Error log
  always_ff @(posedge clk) begin
    if (reset) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= return_valid && (in_uncorrected || return_error);
    end
  end

  always_ff @(posedge clk) begin
    log_tag    <= return_tag;
    log_link   <= in_link;
    log_parity <= return_error;
  end

  // ==========================================================================
  // Queue control
  // ==========================================================================

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   queue_count;
  logic             queue_filled;
  logic             pop;
  logic             head_load;
  logic             queue_pop;
  logic             queue_push;

  assign queue_filled = queue_count != '0;
  assign pop          = host_line_valid && host_line_ready;
  assign head_load    = (!host_line_valid || pop) && (queue_filled || return_valid);
  assign queue_pop    = head_load && queue_filled;
  assign queue_push   = return_valid && !(head_load && !queue_filled);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr       <= '0;
      read_ptr        <= '0;
      queue_count     <= '0;
      host_line_valid <= 1'b0;
    end else begin
      if (queue_push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (queue_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      queue_count     <= queue_count + (PTR_W+1)'(queue_push) - (PTR_W+1)'(queue_pop);
      host_line_valid <= head_load || (host_line_valid && !pop);
    end
  end

  // ==========================================================================
  // Queue entries
  // ==========================================================================

  typedef struct packed {
    logic [LINE_W-1:0]    data;
    logic [TAG_W-1:0]     tag;
    logic [HOST_ID_W-1:0] host_id;
    logic [DOMAIN_W-1:0]  domain;
    logic                 poison;
    logic                 error;
    logic [LENGTH_W-1:0]  length;
  } line_t;

  line_t                   incoming;
  line_t [QUEUE_DEPTH-1:0] entry;

  assign incoming.data    = in_data;
  assign incoming.tag     = return_tag;
  assign incoming.host_id = return_host_id;
  assign incoming.domain  = return_domain;
  assign incoming.poison  = in_poison;
  assign incoming.error   = in_error;
  assign incoming.length  = in_length;

  // An entry is written whenever a line returns and the pointer moves only on
  // a push. A line that bypasses into the head register leaves a copy in the
  // free entry at write_ptr, so the gate enables do not see host_line_ready.
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic  entry_clk;
    line_t stored;

    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (return_valid && write_ptr == PTR_W'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entry[index] = stored;
  end

  // ==========================================================================
  // Host line register
  // ==========================================================================

  // The data select depends on the queue count only. host_line_ready reaches
  // just the gate enables and the control flops, to keep the pin path short.
  // Each group of head flops has its own gate, placed with the group, so the
  // gate is clocked about when its flops are and the enable keeps the cycle.
  localparam int LINE_BITS   = $bits(line_t);
  localparam int HEAD_GROUPS = 8;
  localparam int GROUP_BITS  = (LINE_BITS + HEAD_GROUPS - 1) / HEAD_GROUPS;

  line_t                 head;
  line_t                 head_next;
  logic [LINE_BITS-1:0]  head_bits;

  assign head_next = queue_filled ? entry[read_ptr] : incoming;

  for (genvar group = 0; group < HEAD_GROUPS; group++) begin : g_head
    localparam int LOW   = group * GROUP_BITS;
    localparam int WIDTH = LOW + GROUP_BITS > LINE_BITS ? LINE_BITS - LOW : GROUP_BITS;

    logic             group_clk;
    logic [WIDTH-1:0] stored;

    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      stored <= head_next[LOW +: WIDTH];
    end

    assign head_bits[LOW +: WIDTH] = stored;
  end

  assign head = line_t'(head_bits);

  assign host_line_data    = head.data;
  assign host_line_tag     = head.tag;
  assign host_line_host_id = head.host_id;
  assign host_line_domain  = head.domain;
  assign host_line_poison  = head.poison;
  assign host_line_error   = head.error;
  assign host_line_length  = head.length;

  // ==========================================================================
  // Grant credit and tag return
  // ==========================================================================

  // The count holds every line granted and not yet delivered, so a grant is
  // allowed only while the queue cannot overflow.
  logic [LINE_COUNT_W-1:0] line_count;
  logic [LINE_COUNT_W-1:0] line_count_next;

  assign line_count_next = line_count + LINE_COUNT_W'(grant_fire) - LINE_COUNT_W'(pop);
  assign empty           = line_count == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_count    <= '0;
      grant_allowed <= 1'b0;
      free_valid    <= 1'b0;
    end else begin
      line_count    <= line_count_next;
      grant_allowed <= line_count_next < LINE_COUNT_W'(OUT_CAPACITY);
      free_valid    <= pop;
    end
  end

  always_ff @(posedge clk) begin
    free_tag <= host_line_tag;
  end

endmodule
