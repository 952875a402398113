// ----------------------------------------------------------------------------
// rob_bank.sv : completion bank partition for 256 tags
// ----------------------------------------------------------------------------

module rob_bank (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         xbar_valid,
  input  logic [1:0]   xbar_link,
  input  logic [127:0] xbar_data,
  input  logic [7:0]   xbar_tag,
  input  logic [1:0]   xbar_beat,
  input  logic         xbar_poison,
  input  logic [6:0]   xbar_length,
  input  logic         xbar_last,
  input  logic         xbar_bad,
  input  logic         xbar_stale,
  output logic [3:0]   xbar_slot_free,

  input  logic         alloc_valid,
  input  logic [7:0]   alloc_tag,
  input  logic         alloc_relaxed,

  input  logic         retire_valid,
  input  logic [7:0]   retire_tag,

  output logic         done_valid,
  output logic [7:0]   done_tag,
  output logic         done_relaxed,

  output logic         relaxed_valid,
  output logic [7:0]   relaxed_tag,

  output logic         line_valid,
  output logic [511:0] line_data,
  output logic         line_poison,
  output logic         line_error,
  output logic [6:0]   line_length,
  output logic [1:0]   line_link,

  input  logic         err_inject_arm,
  input  logic [1:0]   err_inject_beat,
  input  logic         err_inject_double,
  input  logic [7:0]   err_inject_bit_a,
  input  logic [7:0]   err_inject_bit_b,
  output logic         err_inject_taken,

  output logic         err_corrected,
  output logic         err_uncorrected,
  output logic         err_spurious,
  output logic         err_duplicate,
  output logic         err_malformed,

  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [4:0]   bist_fail,
  output logic         bist_idle
);

  // ---------------------------------------------------------------------------
  // Reset and scan
  // ---------------------------------------------------------------------------
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // MBIST start from the top
  logic bist_start_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
    end
  end

  // The four chains are stitched by the flow. test_mode and scan_in have no
  // use inside the bank before that.
  assign scan_out = 4'b0;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_test;
  assign unused_test = test_mode ^ (^scan_in);
  // verilator lint_on UNUSEDSIGNAL

  // ---------------------------------------------------------------------------
  // Line assembly
  // ---------------------------------------------------------------------------
  logic [7:0]             slot_complete;
  logic [7:0][7:0]        slot_tag;
  logic [7:0][6:0]        slot_length;
  logic [7:0]             slot_poison;
  logic [7:0]             slot_bad;
  logic [7:0]             slot_early;
  logic [7:0]             slot_late;
  logic [7:0][3:0][136:0] slot_codeword;
  logic                   release_valid;
  logic [2:0]             release_slot;
  logic                   slots_empty;

  rob_bank_assembly u_assembly (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .xbar_valid    (xbar_valid),
    .xbar_link     (xbar_link),
    .xbar_data     (xbar_data),
    .xbar_tag      (xbar_tag),
    .xbar_beat     (xbar_beat),
    .xbar_poison   (xbar_poison),
    .xbar_length   (xbar_length),
    .xbar_last     (xbar_last),
    .xbar_bad      (xbar_bad),
    .xbar_stale    (xbar_stale),
    .alloc_valid   (alloc_valid),
    .alloc_tag     (alloc_tag),
    .retire_valid  (retire_valid),
    .retire_tag    (retire_tag),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .slot_complete (slot_complete),
    .slot_tag      (slot_tag),
    .slot_length   (slot_length),
    .slot_poison   (slot_poison),
    .slot_bad      (slot_bad),
    .slot_early    (slot_early),
    .slot_late     (slot_late),
    .slot_codeword (slot_codeword),
    .empty         (slots_empty)
  );

  // ---------------------------------------------------------------------------
  // Tag state
  // ---------------------------------------------------------------------------
  logic [7:0] lookup_tag;
  logic       lookup_allocated;
  logic       lookup_done;
  logic       lookup_relaxed;
  logic       write_valid;
  logic [7:0] write_tag;

  rob_bank_tags u_tags (
    .clk              (clk),
    .reset            (reset),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_relaxed    (alloc_relaxed),
    .retire_valid     (retire_valid),
    .retire_tag       (retire_tag),
    .write_valid      (write_valid),
    .write_tag        (write_tag),
    .lookup_tag       (lookup_tag),
    .lookup_allocated (lookup_allocated),
    .lookup_done      (lookup_done),
    .lookup_relaxed   (lookup_relaxed),
    .relaxed_valid    (relaxed_valid),
    .relaxed_tag      (relaxed_tag)
  );

  // ---------------------------------------------------------------------------
  // Line store
  // ---------------------------------------------------------------------------
  logic                 bist_ce;
  logic                 bist_we;
  logic [7:0]           bist_addr;
  logic [127:0]         bist_wdata;
  logic [4:0][127:0]    bist_rdata;
  logic                 read_valid;
  logic [3:0][127:0]    read_data;
  logic [63:0]          read_check;

  rob_bank_store u_store (
    .clk               (clk),
    .reset             (reset),
    .slot_complete     (slot_complete),
    .slot_tag          (slot_tag),
    .slot_length       (slot_length),
    .slot_poison       (slot_poison),
    .slot_bad          (slot_bad),
    .slot_early        (slot_early),
    .slot_late         (slot_late),
    .slot_codeword     (slot_codeword),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .lookup_tag        (lookup_tag),
    .lookup_allocated  (lookup_allocated),
    .lookup_done       (lookup_done),
    .lookup_relaxed    (lookup_relaxed),
    .write_valid       (write_valid),
    .write_tag         (write_tag),
    .retire_valid      (retire_valid),
    .retire_tag        (retire_tag),
    .err_inject_arm    (err_inject_arm),
    .err_inject_beat   (err_inject_beat),
    .err_inject_double (err_inject_double),
    .err_inject_bit_a  (err_inject_bit_a),
    .err_inject_bit_b  (err_inject_bit_b),
    .err_inject_taken  (err_inject_taken),
    .done_valid        (done_valid),
    .done_tag          (done_tag),
    .done_relaxed      (done_relaxed),
    .slot_free         (xbar_slot_free),
    .err_spurious      (err_spurious),
    .err_duplicate     (err_duplicate),
    .err_malformed     (err_malformed),
    .bist_active       (bist_busy),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_rdata        (bist_rdata),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .read_check        (read_check)
  );

  // ---------------------------------------------------------------------------
  // Line read and correction
  // ---------------------------------------------------------------------------
  rob_bank_read u_read (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .read_check      (read_check),
    .line_valid      (line_valid),
    .line_data       (line_data),
    .line_poison     (line_poison),
    .line_error      (line_error),
    .line_length     (line_length),
    .line_link       (line_link),
    .err_corrected   (err_corrected),
    .err_uncorrected (err_uncorrected)
  );

  // ---------------------------------------------------------------------------
  // Memory test
  // ---------------------------------------------------------------------------
  // The check SRAM is 64 bits wide and compares on the low half only.
  rob_mbist #(
    .N_RAMS       (5),
    .WIDTH        (128),
    .NARROW       (5'b10000),
    .NARROW_WIDTH (64)
  ) u_mbist (
    .clk        (clk),
    .reset      (reset),
    .start      (bist_start_q),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_rdata (bist_rdata)
  );

  // ---------------------------------------------------------------------------
  // Idle status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_idle <= 1'b0;
    end else begin
      bist_idle <= slots_empty;
    end
  end

endmodule
