// ----------------------------------------------------------------------------
// rob_top.sv : reorder buffer top level
// ----------------------------------------------------------------------------

module rob_top
  import rob_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                  link0_valid,
  output logic                  link0_ready,
  input  logic [BEAT_W-1:0]     link0_data,
  input  logic [TAG_W-1:0]      link0_tag,
  input  logic [1:0]            link0_beat,
  input  logic                  link0_poison,
  input  logic [LENGTH_W-1:0]   link0_length,
  output logic                  link0_credit,

  input  logic                  link1_valid,
  output logic                  link1_ready,
  input  logic [BEAT_W-1:0]     link1_data,
  input  logic [TAG_W-1:0]      link1_tag,
  input  logic [1:0]            link1_beat,
  input  logic                  link1_poison,
  input  logic [LENGTH_W-1:0]   link1_length,
  output logic                  link1_credit,

  input  logic                  link2_valid,
  output logic                  link2_ready,
  input  logic [BEAT_W-1:0]     link2_data,
  input  logic [TAG_W-1:0]      link2_tag,
  input  logic [1:0]            link2_beat,
  input  logic                  link2_poison,
  input  logic [LENGTH_W-1:0]   link2_length,
  output logic                  link2_credit,

  input  logic                  link3_valid,
  output logic                  link3_ready,
  input  logic [BEAT_W-1:0]     link3_data,
  input  logic [TAG_W-1:0]      link3_tag,
  input  logic [1:0]            link3_beat,
  input  logic                  link3_poison,
  input  logic [LENGTH_W-1:0]   link3_length,
  output logic                  link3_credit,

  input  logic                  host_issue_valid,
  output logic                  host_issue_ready,
  input  logic [HOST_ID_W-1:0]  host_issue_host_id,
  input  logic [DOMAIN_W-1:0]   host_issue_domain,
  input  logic                  host_issue_relaxed,
  output logic [TAG_W-1:0]      host_issue_tag,

  output logic                  host_line_valid,
  input  logic                  host_line_ready,
  output logic [LINE_W-1:0]     host_line_data,
  output logic [TAG_W-1:0]      host_line_tag,
  output logic [HOST_ID_W-1:0]  host_line_host_id,
  output logic [DOMAIN_W-1:0]   host_line_domain,
  output logic                  host_line_poison,
  output logic                  host_line_error,
  output logic [LENGTH_W-1:0]   host_line_length,

  input  logic                  ahb_hsel,
  input  logic [AHB_ADDR_W-1:0] ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [AHB_DATA_W-1:0] ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [AHB_DATA_W-1:0] ahb_hrdata,
  output logic                  ahb_hresp
);

  // ==========================================================================
  // Reset distribution
  // ==========================================================================

  logic                 sync_n;
  logic                 reset;
  logic [NUM_BANKS-1:0] bank_rst_n;

  rob_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .sync_n    (sync_n)
  );

  // One flop for the top and one more per bank, so each bank gets its own
  // reset net. The bank registers it once more inside.
  always_ff @(posedge clk) begin
    reset <= !sync_n;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_rst_n[bank] <= !reset;
    end
  end

  // ==========================================================================
  // Port opening
  // ==========================================================================

  // Ready outputs first rise after the seventh edge at which rst_n is seen
  // high, two edges after the banks leave reset.
  localparam int OPEN_DELAY = 3;

  logic [1:0]           open_count;
  logic                 open;
  logic                 hold_ports;
  logic [NUM_BANKS-1:0] bank_bist_busy;
  logic                 ctx_bist_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_count <= '0;
    end else if (open_count != 2'(OPEN_DELAY)) begin
      open_count <= open_count + 1'b1;
    end
  end

  assign open = open_count == 2'(OPEN_DELAY) && !hold_ports && !(|bank_bist_busy) && !ctx_bist_busy;

  // ==========================================================================
  // Link receive
  // ==========================================================================

  logic [NUM_LINKS-1:0]                 link_valid;
  logic [NUM_LINKS-1:0]                 link_ready;
  logic [NUM_LINKS-1:0][BEAT_W-1:0]     link_data;
  logic [NUM_LINKS-1:0][TAG_W-1:0]      link_tag;
  logic [NUM_LINKS-1:0][1:0]            link_beat;
  logic [NUM_LINKS-1:0]                 link_poison;
  logic [NUM_LINKS-1:0][LENGTH_W-1:0]   link_length;
  logic [NUM_LINKS-1:0]                 link_credit;
  logic [NUM_LINKS-1:0]                 credit_event;

  logic [NUM_LINKS-1:0]                 head_valid;
  logic [NUM_LINKS-1:0][BEAT_W-1:0]     head_data;
  logic [NUM_LINKS-1:0][TAG_W-1:0]      head_tag;
  logic [NUM_LINKS-1:0][1:0]            head_beat;
  logic [NUM_LINKS-1:0]                 head_poison;
  logic [NUM_LINKS-1:0][LENGTH_W-1:0]   head_length;
  logic [NUM_LINKS-1:0]                 head_first;
  logic [NUM_LINKS-1:0]                 head_last;
  logic [NUM_LINKS-1:0]                 head_bad;
  logic [NUM_LINKS-1:0]                 head_stale;
  logic [NUM_LINKS-1:0]                 pop;
  logic                                 issue_fire;
  logic [TAG_W-1:0]                     issue_tag;

  assign link_valid  = {link3_valid, link2_valid, link1_valid, link0_valid};
  assign link_data   = {link3_data, link2_data, link1_data, link0_data};
  assign link_tag    = {link3_tag, link2_tag, link1_tag, link0_tag};
  assign link_beat   = {link3_beat, link2_beat, link1_beat, link0_beat};
  assign link_poison = {link3_poison, link2_poison, link1_poison, link0_poison};
  assign link_length = {link3_length, link2_length, link1_length, link0_length};

  assign link0_ready  = link_ready[0];
  assign link0_credit = link_credit[0];
  assign link1_ready  = link_ready[1];
  assign link1_credit = link_credit[1];
  assign link2_ready  = link_ready[2];
  assign link2_credit = link_credit[2];
  assign link3_ready  = link_ready[3];
  assign link3_credit = link_credit[3];

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    rob_link_rx u_link_rx (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .open         (open),
      .link_valid   (link_valid[link]),
      .link_ready   (link_ready[link]),
      .link_data    (link_data[link]),
      .link_tag     (link_tag[link]),
      .link_beat    (link_beat[link]),
      .link_poison  (link_poison[link]),
      .link_length  (link_length[link]),
      .link_credit  (link_credit[link]),
      .issue_fire   (issue_fire),
      .issue_tag    (issue_tag),
      .head_valid   (head_valid[link]),
      .head_data    (head_data[link]),
      .head_tag     (head_tag[link]),
      .head_beat    (head_beat[link]),
      .head_poison  (head_poison[link]),
      .head_length  (head_length[link]),
      .head_first   (head_first[link]),
      .head_last    (head_last[link]),
      .head_bad     (head_bad[link]),
      .head_stale   (head_stale[link]),
      .pop          (pop[link]),
      .credit_event (credit_event[link])
    );
  end

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic [NUM_BANKS-1:0][NUM_LINKS-1:0]  slot_free;
  logic [NUM_BANKS-1:0]                 xbar_valid;
  logic [NUM_BANKS-1:0][LINK_W-1:0]     xbar_link;
  logic [NUM_BANKS-1:0][BEAT_W-1:0]     xbar_data;
  logic [NUM_BANKS-1:0][BANK_TAG_W-1:0] xbar_tag;
  logic [NUM_BANKS-1:0][1:0]            xbar_beat;
  logic [NUM_BANKS-1:0]                 xbar_poison;
  logic [NUM_BANKS-1:0][LENGTH_W-1:0]   xbar_length;
  logic [NUM_BANKS-1:0]                 xbar_last;
  logic [NUM_BANKS-1:0]                 xbar_bad;
  logic [NUM_BANKS-1:0]                 xbar_stale;

  rob_xbar u_xbar (
    .clk         (clk),
    .reset       (reset),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_tag    (head_tag),
    .head_beat   (head_beat),
    .head_poison (head_poison),
    .head_length (head_length),
    .head_first  (head_first),
    .head_last   (head_last),
    .head_bad    (head_bad),
    .head_stale  (head_stale),
    .pop         (pop),
    .slot_free   (slot_free),
    .xbar_valid  (xbar_valid),
    .xbar_link   (xbar_link),
    .xbar_data   (xbar_data),
    .xbar_tag    (xbar_tag),
    .xbar_beat   (xbar_beat),
    .xbar_poison (xbar_poison),
    .xbar_length (xbar_length),
    .xbar_last   (xbar_last),
    .xbar_bad    (xbar_bad),
    .xbar_stale  (xbar_stale)
  );

  // ==========================================================================
  // Tag allocation and issue
  // ==========================================================================

  logic                                 order_room;
  logic [HOST_ID_W-1:0]                 issue_host_id;
  logic [DOMAIN_W-1:0]                  issue_domain;
  logic                                 issue_relaxed;
  logic [NUM_BANKS-1:0]                 alloc_valid;
  logic [NUM_BANKS-1:0][BANK_TAG_W-1:0] alloc_tag;
  logic [NUM_BANKS-1:0]                 alloc_relaxed;
  logic                                 free_valid;
  logic [TAG_W-1:0]                     free_tag;
  logic                                 all_free;
  logic                                 force_strict;

  rob_alloc u_alloc (
    .clk                (clk),
    .reset              (reset),
    .open               (open),
    .host_issue_valid   (host_issue_valid),
    .host_issue_host_id (host_issue_host_id),
    .host_issue_domain  (host_issue_domain),
    .host_issue_relaxed (host_issue_relaxed),
    .force_strict       (force_strict),
    .host_issue_ready   (host_issue_ready),
    .host_issue_tag     (host_issue_tag),
    .order_room         (order_room),
    .issue_fire         (issue_fire),
    .issue_tag          (issue_tag),
    .issue_host_id      (issue_host_id),
    .issue_domain       (issue_domain),
    .issue_relaxed      (issue_relaxed),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
    .alloc_relaxed      (alloc_relaxed),
    .free_valid         (free_valid),
    .free_tag           (free_tag),
    .all_free           (all_free)
  );

  // ==========================================================================
  // Ordering control and tag context
  // ==========================================================================

  logic [NUM_BANKS-1:0]                 done_valid;
  logic [NUM_BANKS-1:0][BANK_TAG_W-1:0] done_tag;
  logic [NUM_BANKS-1:0]                 done_relaxed;
  logic [NUM_BANKS-1:0]                 relaxed_valid;
  logic [NUM_BANKS-1:0][BANK_TAG_W-1:0] relaxed_tag;
  logic                                 grant_allowed;
  logic                                 grant_fire;
  logic [NUM_BANKS-1:0]                 retire_valid;
  logic [NUM_BANKS-1:0][BANK_TAG_W-1:0] retire_tag;

  logic                                 ctx_write_valid;
  logic [TAG_W-1:0]                     ctx_write_tag;
  logic [CTX_W-2:0]                     ctx_write_entry;
  logic                                 ctx_write_room;
  logic                                 ctx_buffer_empty;
  logic                                 ctx_read_valid;
  logic [TAG_W-1:0]                     ctx_read_tag;
  logic                                 ctx_tail_valid;
  logic [CTX_W-2:0]                     ctx_tail_entry;
  logic [CTX_W-2:0]                     ctx_read_entry;
  logic                                 ctx_read_parity_error;

  logic                                 return_valid;
  logic [1:0]                           return_bank;
  logic [TAG_W-1:0]                     return_tag;
  logic [HOST_ID_W-1:0]                 return_host_id;
  logic [DOMAIN_W-1:0]                  return_domain;
  logic                                 return_error;
  logic                                 fatal;
  logic                                 parity_event;
  logic                                 order_idle;

  // The bank retire inputs are taken straight from the order registers with
  // no logic between, because they reach the bank SRAMs unregistered.
  rob_order u_order (
    .clk               (clk),
    .reset             (reset),
    .issue_fire        (issue_fire),
    .issue_tag         (issue_tag),
    .issue_host_id     (issue_host_id),
    .issue_domain      (issue_domain),
    .issue_relaxed     (issue_relaxed),
    .done_valid        (done_valid),
    .done_tag          (done_tag),
    .done_relaxed      (done_relaxed),
    .relaxed_valid     (relaxed_valid),
    .relaxed_tag       (relaxed_tag),
    .grant_allowed     (grant_allowed),
    .grant_fire        (grant_fire),
    .retire_valid      (retire_valid),
    .retire_tag        (retire_tag),
    .write_valid       (ctx_write_valid),
    .write_tag         (ctx_write_tag),
    .write_entry       (ctx_write_entry),
    .write_room        (ctx_write_room),
    .read_valid        (ctx_read_valid),
    .read_tag          (ctx_read_tag),
    .tail_valid        (ctx_tail_valid),
    .tail_entry        (ctx_tail_entry),
    .read_entry        (ctx_read_entry),
    .read_parity_error (ctx_read_parity_error),
    .order_room        (order_room),
    .return_valid      (return_valid),
    .return_bank       (return_bank),
    .return_tag        (return_tag),
    .return_host_id    (return_host_id),
    .return_domain     (return_domain),
    .return_error      (return_error),
    .fatal             (fatal),
    .parity_event      (parity_event),
    // verilator lint_off PINCONNECTEMPTY
    .parity_tag        (),
    // verilator lint_on PINCONNECTEMPTY
    .order_idle        (order_idle)
  );

  logic                 inject_arm_ctx;
  logic                 ctx_inject_taken;
  logic                 ctx_bist_done;
  logic [NUM_BANKS-1:0] ctx_bist_fail;
  logic                 bist_start;
  logic                 inject_double;
  logic [1:0]           inject_beat;
  logic [7:0]           inject_bit_a;
  logic [7:0]           inject_bit_b;

  rob_tagctx u_tagctx (
    .clk               (clk),
    .reset             (reset),
    .write_valid       (ctx_write_valid),
    .write_tag         (ctx_write_tag),
    .write_entry       (ctx_write_entry),
    .write_room        (ctx_write_room),
    .buffer_empty      (ctx_buffer_empty),
    .read_valid        (ctx_read_valid),
    .read_tag          (ctx_read_tag),
    .tail_valid        (ctx_tail_valid),
    .tail_entry        (ctx_tail_entry),
    .read_entry        (ctx_read_entry),
    .read_parity_error (ctx_read_parity_error),
    .inject_arm        (inject_arm_ctx),
    .inject_bit        (inject_bit_a[5:0]),
    .inject_taken      (ctx_inject_taken),
    .bist_start        (bist_start),
    .bist_busy         (ctx_bist_busy),
    .bist_done         (ctx_bist_done),
    .bist_fail         (ctx_bist_fail)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [NUM_BANKS-1:0][BANK_SCAN_CHAINS-1:0] bank_scan_out;
  logic [NUM_BANKS-1:0]                 line_valid;
  logic [NUM_BANKS-1:0][LINE_W-1:0]     line_data;
  logic [NUM_BANKS-1:0]                 line_poison;
  logic [NUM_BANKS-1:0]                 line_error;
  logic [NUM_BANKS-1:0][LENGTH_W-1:0]   line_length;
  logic [NUM_BANKS-1:0][LINK_W-1:0]     line_link;
  logic [NUM_BANKS-1:0]                 inject_arm_bank;
  logic [NUM_BANKS-1:0]                 bank_inject_taken;
  logic [NUM_BANKS-1:0]                 err_corrected;
  logic [NUM_BANKS-1:0]                 err_uncorrected;
  logic [NUM_BANKS-1:0]                 err_spurious;
  logic [NUM_BANKS-1:0]                 err_duplicate;
  logic [NUM_BANKS-1:0]                 err_malformed;
  logic [NUM_BANKS-1:0]                 bank_bist_done;
  logic [NUM_BANKS-1:0][4:0]            bank_bist_fail;
  logic [NUM_BANKS-1:0]                 bank_bist_idle;

  rob_bank u_bank0 (
    .clk               (clk),
    .rst_n             (bank_rst_n[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (bank_scan_out[0]),
    .xbar_valid        (xbar_valid[0]),
    .xbar_link         (xbar_link[0]),
    .xbar_data         (xbar_data[0]),
    .xbar_tag          (xbar_tag[0]),
    .xbar_beat         (xbar_beat[0]),
    .xbar_poison       (xbar_poison[0]),
    .xbar_length       (xbar_length[0]),
    .xbar_last         (xbar_last[0]),
    .xbar_bad          (xbar_bad[0]),
    .xbar_stale        (xbar_stale[0]),
    .xbar_slot_free    (slot_free[0]),
    .alloc_valid       (alloc_valid[0]),
    .alloc_tag         (alloc_tag[0]),
    .alloc_relaxed     (alloc_relaxed[0]),
    .retire_valid      (retire_valid[0]),
    .retire_tag        (retire_tag[0]),
    .done_valid        (done_valid[0]),
    .done_tag          (done_tag[0]),
    .done_relaxed      (done_relaxed[0]),
    .relaxed_valid     (relaxed_valid[0]),
    .relaxed_tag       (relaxed_tag[0]),
    .line_valid        (line_valid[0]),
    .line_data         (line_data[0]),
    .line_poison       (line_poison[0]),
    .line_error        (line_error[0]),
    .line_length       (line_length[0]),
    .line_link         (line_link[0]),
    .err_inject_arm    (inject_arm_bank[0]),
    .err_inject_beat   (inject_beat),
    .err_inject_double (inject_double),
    .err_inject_bit_a  (inject_bit_a),
    .err_inject_bit_b  (inject_bit_b),
    .err_inject_taken  (bank_inject_taken[0]),
    .err_corrected     (err_corrected[0]),
    .err_uncorrected   (err_uncorrected[0]),
    .err_spurious      (err_spurious[0]),
    .err_duplicate     (err_duplicate[0]),
    .err_malformed     (err_malformed[0]),
    .bist_start        (bist_start),
    .bist_busy         (bank_bist_busy[0]),
    .bist_done         (bank_bist_done[0]),
    .bist_fail         (bank_bist_fail[0]),
    .bist_idle         (bank_bist_idle[0])
  );

  rob_bank u_bank1 (
    .clk               (clk),
    .rst_n             (bank_rst_n[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (bank_scan_out[1]),
    .xbar_valid        (xbar_valid[1]),
    .xbar_link         (xbar_link[1]),
    .xbar_data         (xbar_data[1]),
    .xbar_tag          (xbar_tag[1]),
    .xbar_beat         (xbar_beat[1]),
    .xbar_poison       (xbar_poison[1]),
    .xbar_length       (xbar_length[1]),
    .xbar_last         (xbar_last[1]),
    .xbar_bad          (xbar_bad[1]),
    .xbar_stale        (xbar_stale[1]),
    .xbar_slot_free    (slot_free[1]),
    .alloc_valid       (alloc_valid[1]),
    .alloc_tag         (alloc_tag[1]),
    .alloc_relaxed     (alloc_relaxed[1]),
    .retire_valid      (retire_valid[1]),
    .retire_tag        (retire_tag[1]),
    .done_valid        (done_valid[1]),
    .done_tag          (done_tag[1]),
    .done_relaxed      (done_relaxed[1]),
    .relaxed_valid     (relaxed_valid[1]),
    .relaxed_tag       (relaxed_tag[1]),
    .line_valid        (line_valid[1]),
    .line_data         (line_data[1]),
    .line_poison       (line_poison[1]),
    .line_error        (line_error[1]),
    .line_length       (line_length[1]),
    .line_link         (line_link[1]),
    .err_inject_arm    (inject_arm_bank[1]),
    .err_inject_beat   (inject_beat),
    .err_inject_double (inject_double),
    .err_inject_bit_a  (inject_bit_a),
    .err_inject_bit_b  (inject_bit_b),
    .err_inject_taken  (bank_inject_taken[1]),
    .err_corrected     (err_corrected[1]),
    .err_uncorrected   (err_uncorrected[1]),
    .err_spurious      (err_spurious[1]),
    .err_duplicate     (err_duplicate[1]),
    .err_malformed     (err_malformed[1]),
    .bist_start        (bist_start),
    .bist_busy         (bank_bist_busy[1]),
    .bist_done         (bank_bist_done[1]),
    .bist_fail         (bank_bist_fail[1]),
    .bist_idle         (bank_bist_idle[1])
  );

  rob_bank u_bank2 (
    .clk               (clk),
    .rst_n             (bank_rst_n[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (bank_scan_out[2]),
    .xbar_valid        (xbar_valid[2]),
    .xbar_link         (xbar_link[2]),
    .xbar_data         (xbar_data[2]),
    .xbar_tag          (xbar_tag[2]),
    .xbar_beat         (xbar_beat[2]),
    .xbar_poison       (xbar_poison[2]),
    .xbar_length       (xbar_length[2]),
    .xbar_last         (xbar_last[2]),
    .xbar_bad          (xbar_bad[2]),
    .xbar_stale        (xbar_stale[2]),
    .xbar_slot_free    (slot_free[2]),
    .alloc_valid       (alloc_valid[2]),
    .alloc_tag         (alloc_tag[2]),
    .alloc_relaxed     (alloc_relaxed[2]),
    .retire_valid      (retire_valid[2]),
    .retire_tag        (retire_tag[2]),
    .done_valid        (done_valid[2]),
    .done_tag          (done_tag[2]),
    .done_relaxed      (done_relaxed[2]),
    .relaxed_valid     (relaxed_valid[2]),
    .relaxed_tag       (relaxed_tag[2]),
    .line_valid        (line_valid[2]),
    .line_data         (line_data[2]),
    .line_poison       (line_poison[2]),
    .line_error        (line_error[2]),
    .line_length       (line_length[2]),
    .line_link         (line_link[2]),
    .err_inject_arm    (inject_arm_bank[2]),
    .err_inject_beat   (inject_beat),
    .err_inject_double (inject_double),
    .err_inject_bit_a  (inject_bit_a),
    .err_inject_bit_b  (inject_bit_b),
    .err_inject_taken  (bank_inject_taken[2]),
    .err_corrected     (err_corrected[2]),
    .err_uncorrected   (err_uncorrected[2]),
    .err_spurious      (err_spurious[2]),
    .err_duplicate     (err_duplicate[2]),
    .err_malformed     (err_malformed[2]),
    .bist_start        (bist_start),
    .bist_busy         (bank_bist_busy[2]),
    .bist_done         (bank_bist_done[2]),
    .bist_fail         (bank_bist_fail[2]),
    .bist_idle         (bank_bist_idle[2])
  );

  rob_bank u_bank3 (
    .clk               (clk),
    .rst_n             (bank_rst_n[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (bank_scan_out[3]),
    .xbar_valid        (xbar_valid[3]),
    .xbar_link         (xbar_link[3]),
    .xbar_data         (xbar_data[3]),
    .xbar_tag          (xbar_tag[3]),
    .xbar_beat         (xbar_beat[3]),
    .xbar_poison       (xbar_poison[3]),
    .xbar_length       (xbar_length[3]),
    .xbar_last         (xbar_last[3]),
    .xbar_bad          (xbar_bad[3]),
    .xbar_stale        (xbar_stale[3]),
    .xbar_slot_free    (slot_free[3]),
    .alloc_valid       (alloc_valid[3]),
    .alloc_tag         (alloc_tag[3]),
    .alloc_relaxed     (alloc_relaxed[3]),
    .retire_valid      (retire_valid[3]),
    .retire_tag        (retire_tag[3]),
    .done_valid        (done_valid[3]),
    .done_tag          (done_tag[3]),
    .done_relaxed      (done_relaxed[3]),
    .relaxed_valid     (relaxed_valid[3]),
    .relaxed_tag       (relaxed_tag[3]),
    .line_valid        (line_valid[3]),
    .line_data         (line_data[3]),
    .line_poison       (line_poison[3]),
    .line_error        (line_error[3]),
    .line_length       (line_length[3]),
    .line_link         (line_link[3]),
    .err_inject_arm    (inject_arm_bank[3]),
    .err_inject_beat   (inject_beat),
    .err_inject_double (inject_double),
    .err_inject_bit_a  (inject_bit_a),
    .err_inject_bit_b  (inject_bit_b),
    .err_inject_taken  (bank_inject_taken[3]),
    .err_corrected     (err_corrected[3]),
    .err_uncorrected   (err_uncorrected[3]),
    .err_spurious      (err_spurious[3]),
    .err_duplicate     (err_duplicate[3]),
    .err_malformed     (err_malformed[3]),
    .bist_start        (bist_start),
    .bist_busy         (bank_bist_busy[3]),
    .bist_done         (bank_bist_done[3]),
    .bist_fail         (bank_bist_fail[3]),
    .bist_idle         (bank_bist_idle[3])
  );

  // Chain k runs through chain k mod 4 of bank k / 4. The flow adds a
  // lockup latch and a top segment after each bank chain.
  assign scan_out = bank_scan_out;

  // ==========================================================================
  // Host output
  // ==========================================================================

  logic              out_empty;
  logic              log_valid;
  logic [TAG_W-1:0]  log_tag;
  logic [LINK_W-1:0] log_link;
  logic              log_parity;

  rob_host_out u_host_out (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .line_valid        (line_valid),
    .line_data         (line_data),
    .line_poison       (line_poison),
    .line_error        (line_error),
    .line_length       (line_length),
    .line_link         (line_link),
    .line_uncorrected  (err_uncorrected),
    .return_valid      (return_valid),
    .return_bank       (return_bank),
    .return_tag        (return_tag),
    .return_host_id    (return_host_id),
    .return_domain     (return_domain),
    .return_error      (return_error),
    .grant_fire        (grant_fire),
    .grant_allowed     (grant_allowed),
    .host_line_valid   (host_line_valid),
    .host_line_ready   (host_line_ready),
    .host_line_data    (host_line_data),
    .host_line_tag     (host_line_tag),
    .host_line_host_id (host_line_host_id),
    .host_line_domain  (host_line_domain),
    .host_line_poison  (host_line_poison),
    .host_line_error   (host_line_error),
    .host_line_length  (host_line_length),
    .free_valid        (free_valid),
    .free_tag          (free_tag),
    .empty             (out_empty),
    .log_valid         (log_valid),
    .log_tag           (log_tag),
    .log_link          (log_link),
    .log_parity        (log_parity)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= all_free && &bank_bist_idle && ctx_buffer_empty && out_empty && order_idle;
    end
  end

  rob_regs u_regs (
    .clk               (clk),
    .reset             (reset),
    .sync_n            (sync_n),
    .test_mode         (test_mode),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_hsize         (ahb_hsize),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .idle              (idle),
    .fatal             (fatal),
    .bank_bist_busy    (bank_bist_busy),
    .bank_bist_done    (bank_bist_done),
    .bank_bist_fail    (bank_bist_fail),
    .ctx_bist_busy     (ctx_bist_busy),
    .ctx_bist_done     (ctx_bist_done),
    .ctx_bist_fail     (ctx_bist_fail),
    .bist_start        (bist_start),
    .hold_ports        (hold_ports),
    .force_strict      (force_strict),
    .inject_arm_bank   (inject_arm_bank),
    .inject_arm_ctx    (inject_arm_ctx),
    .inject_double     (inject_double),
    .inject_beat       (inject_beat),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .bank_inject_taken (bank_inject_taken),
    .ctx_inject_taken  (ctx_inject_taken),
    .err_corrected     (err_corrected),
    .err_uncorrected   (err_uncorrected),
    .err_spurious      (err_spurious),
    .err_duplicate     (err_duplicate),
    .err_malformed     (err_malformed),
    .credit_event      (credit_event),
    .parity_event      (parity_event),
    .log_valid         (log_valid),
    .log_tag           (log_tag),
    .log_link          (log_link),
    .log_parity        (log_parity)
  );

endmodule
