// ----------------------------------------------------------------------------
// rob_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rob_tb;

  import rob_model_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] REG_ID              = 32'h00;
  localparam logic [31:0] REG_STATUS          = 32'h04;
  localparam logic [31:0] REG_BIST_CTRL       = 32'h08;
  localparam logic [31:0] REG_BIST_RESULT     = 32'h0C;
  localparam logic [31:0] REG_INJECT          = 32'h10;
  localparam logic [31:0] REG_ERR_CORRECTED   = 32'h14;
  localparam logic [31:0] REG_ERR_UNCORRECTED = 32'h18;
  localparam logic [31:0] REG_ERR_SPURIOUS    = 32'h1C;
  localparam logic [31:0] REG_ERR_DUPLICATE   = 32'h20;
  localparam logic [31:0] REG_ERR_MALFORMED   = 32'h24;
  localparam logic [31:0] REG_ERR_CREDIT      = 32'h28;
  localparam logic [31:0] REG_ERR_PARITY      = 32'h2C;
  localparam logic [31:0] REG_ERR_LOG         = 32'h30;
  localparam logic [31:0] REG_CLEAR           = 32'h34;
  localparam logic [31:0] REG_ORDER_CTRL      = 32'h38;

  localparam int STATUS_IDLE         = 0;
  localparam int STATUS_FATAL        = 1;
  localparam int STATUS_BIST_BUSY    = 2;
  localparam int STATUS_BIST_DONE    = 3;
  localparam int STATUS_BIST_FAIL    = 4;
  localparam int STATUS_INJECT_ARMED = 6;

  localparam logic [31:0] INJECT_FIELDS = 32'h00FF_FF7F;
  localparam logic [31:0] FORCE_STRICT  = 32'h0100_0000;

  // Traffic generator bank choice
  localparam int BANKS_ROTATE = 0;
  localparam int BANKS_FIXED  = 1;
  localparam int BANKS_RANDOM = 2;
  localparam int BANKS_SWEEP  = 3;
  localparam int BANKS_SINGLE = 4;

  // Host line ready patterns
  localparam int READY_PERCENT   = 0;
  localparam int READY_ALTERNATE = 1;
  localparam int READY_BURSTS    = 2;
  localparam int READY_COUNTED   = 3;

  // Relaxed lines of its bank that may leave the host port between the last
  // beat of a relaxed line and its own delivery: 255 offers of other tags
  // once it is written, 255 earlier lines, and 7 lines of the bank's other
  // slots whose last beat came later but which were written first
  localparam int RELAXED_WAIT_BOUND = 255 + 255 + 7;

  // AHB-Lite transfer kinds
  localparam int AHB_OURS  = 0;
  localparam int AHB_OTHER = 1;
  localparam int AHB_IDLE  = 2;
  localparam int AHB_BUSY  = 3;

  // Release of rst_n: ready low up to edge 7, open and ready from edge 8. The
  // bench checks ready at edge 12 and the first handshakes from edge 8 to 12.
  // The register port takes address phases from edge 2, and holds one taken
  // at edge 2 until the register logic runs from edge 4.
  localparam int OPEN_EDGE     = 8;
  localparam int READY_EDGE    = 12;
  localparam int REG_HOLD_EDGE = 2;
  localparam int REG_TAKE_EDGE = 3;
  localparam int REG_RUN_EDGE  = 4;

  // ==========================================================================
  // Clock
  // ==========================================================================

  real  period_ns;
  logic clk;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  logic         link_valid [4];
  wire          link_ready [4];
  logic [127:0] link_data [4];
  logic [9:0]   link_tag [4];
  logic [1:0]   link_beat [4];
  logic         link_poison [4];
  logic [6:0]   link_length [4];
  wire          link_credit [4];

  logic         host_issue_valid;
  wire          host_issue_ready;
  logic [15:0]  host_issue_host_id;
  logic [5:0]   host_issue_domain;
  logic         host_issue_relaxed;
  wire  [9:0]   host_issue_tag;

  wire          host_line_valid;
  logic         host_line_ready;
  wire  [511:0] host_line_data;
  wire  [9:0]   host_line_tag;
  wire  [15:0]  host_line_host_id;
  wire  [5:0]   host_line_domain;
  wire          host_line_poison;
  wire          host_line_error;
  wire  [6:0]   host_line_length;

  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  // Bus HREADY: another slave's data phase, else ours
  logic         other_phase;
  logic         other_ready;
  bit           ahb_active;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  rob_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .link0_valid        (link_valid[0]),
    .link0_ready        (link_ready[0]),
    .link0_data         (link_data[0]),
    .link0_tag          (link_tag[0]),
    .link0_beat         (link_beat[0]),
    .link0_poison       (link_poison[0]),
    .link0_length       (link_length[0]),
    .link0_credit       (link_credit[0]),
    .link1_valid        (link_valid[1]),
    .link1_ready        (link_ready[1]),
    .link1_data         (link_data[1]),
    .link1_tag          (link_tag[1]),
    .link1_beat         (link_beat[1]),
    .link1_poison       (link_poison[1]),
    .link1_length       (link_length[1]),
    .link1_credit       (link_credit[1]),
    .link2_valid        (link_valid[2]),
    .link2_ready        (link_ready[2]),
    .link2_data         (link_data[2]),
    .link2_tag          (link_tag[2]),
    .link2_beat         (link_beat[2]),
    .link2_poison       (link_poison[2]),
    .link2_length       (link_length[2]),
    .link2_credit       (link_credit[2]),
    .link3_valid        (link_valid[3]),
    .link3_ready        (link_ready[3]),
    .link3_data         (link_data[3]),
    .link3_tag          (link_tag[3]),
    .link3_beat         (link_beat[3]),
    .link3_poison       (link_poison[3]),
    .link3_length       (link_length[3]),
    .link3_credit       (link_credit[3]),
    .host_issue_valid   (host_issue_valid),
    .host_issue_ready   (host_issue_ready),
    .host_issue_host_id (host_issue_host_id),
    .host_issue_domain  (host_issue_domain),
    .host_issue_relaxed (host_issue_relaxed),
    .host_issue_tag     (host_issue_tag),
    .host_line_valid    (host_line_valid),
    .host_line_ready    (host_line_ready),
    .host_line_data     (host_line_data),
    .host_line_tag      (host_line_tag),
    .host_line_host_id  (host_line_host_id),
    .host_line_domain   (host_line_domain),
    .host_line_poison   (host_line_poison),
    .host_line_error    (host_line_error),
    .host_line_length   (host_line_length),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  rob_model model;

  string  test_name;
  int     seed;
  longint edge_number;
  longint progress_edge;
  longint edge_limit;
  int     bench_errors;
  int     num_domains;

  // Reset tracking
  bit     checks_armed;
  int     edges_since_fall;
  int     edges_since_rise;
  bit     bist_window;
  longint mbist_open_edge;
  longint bist_write_edge;
  longint release_edge;

  // Link controllers
  typedef struct {
    logic [127:0] data;
    logic [9:0]   tag;
    logic [1:0]   beat;
    logic         poison;
    logic [6:0]   length;
    int           owner;
    longint       not_before;
    int           pause;
  } beat_t;

  beat_t  link_queue [4][$];
  bit     link_presenting [4];
  int     link_credits [4];
  bit     link_ignore_credit [4];
  bit     link_pause [4];
  longint link_overrun_cycles [4];
  longint link_first_edge [4];
  longint link_last_edge [4];
  longint link_beats_taken [4];
  longint link_unreturned [4][$];

  // Issue port
  typedef struct {
    logic [15:0] host_id;
    logic [5:0]  domain;
    logic        relaxed;
    bit          pooled;
    longint      not_before;
  } issue_t;

  issue_t issue_queue [$];
  bit     issue_presenting;
  int     issued_tags [$];
  longint issue_first_edge;
  longint issue_edge_last;
  int     issue_bank_last;
  int     issue_free_last [4];

  // Host line port
  int     ready_mode;
  int     ready_percent;
  int     ready_burst_left;
  bit     line_waiting;
  logic [9:0]   held_tag;
  logic [552:0] held_line;

  // Measurement window
  longint window_start;
  longint window_end;
  longint window_lines;
  longint window_issues;
  longint window_beats [4];

  // Traffic generator
  bit     gen_issue;
  int     gen_issue_limit;
  int     gen_issued;
  int     gen_max_outstanding;
  int     gen_relaxed_percent;
  bit     gen_domains_in_turn;
  int     gen_turn_domains;
  int     gen_domain_next;
  bit     gen_complete;
  int     gen_bank_mode;
  int     gen_single_bank;
  int     gen_pick_window;
  int     gen_poison_percent;
  bit     gen_shuffle;
  int     gen_gap;
  int     gen_malformed_percent;
  int     gen_completions;
  int     gen_split_percent;
  int     malformed_sent;
  int     pool [4][$];
  int     link_group [4];
  longint link_next_edge [4];

  // Issue fields chosen by the offered tag: strict in turn over a few
  // domains for one bank, relaxed elsewhere
  int     policy_bank;
  bit     policy_all_strict;
  int     policy_domains;
  int     policy_domain_base;
  int     policy_strict_count;
  int     policy_relaxed_tag;

  // Host line ready for a counted number of lines from a given edge
  int     pop_budget;
  longint pop_from_edge;

  // Relaxed line wait. Each bank counts its relaxed lines delivered, and a
  // relaxed line takes the count of its bank at its last beat.
  typedef struct {
    int     tag;
    longint mark;
  } relaxed_entry_t;

  longint         relaxed_delivered [4];
  longint         relaxed_mark [NUM_TAGS];
  longint         relaxed_waited [NUM_TAGS];
  bit             relaxed_reported [NUM_TAGS];
  relaxed_entry_t relaxed_waiting [4][$];
  int             relaxed_sent_now [$];
  longint         relaxed_wait_max;

  // Relaxed round robin: deliveries still to skip, the last tag delivered per
  // bank, and the written relaxed lines not yet delivered
  bit     order_active;
  int     order_skip;
  int     order_last [4];
  bit     order_waiting [NUM_TAGS];

  // Faulty SRAM cells of the run (+sram_fault) and the MBIST result expected
  string       fault_view;
  string       fault_kind;
  int          fault_address;
  int          fault_bit;
  string       fault_sram;
  int          fault_bank;
  int          fault_ram;
  logic [31:0] fault_result;

  // Tag context entry of the faulty word, steered at its issue
  int          fault_entry_tag;
  bit          fault_entry_error;
  logic [31:0] bist_result_expected;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 20)
      $display("ERROR edge %0d: %s", edge_number, message);
  endfunction

  function automatic int total_errors();
    return bench_errors + model.errors;
  endfunction

  task automatic finish_bench();
    $display("FIGURE relaxed_wait_grants %0d", relaxed_wait_max);
    if (total_errors() == 0) begin
      $display("test %s: %0d lines checked", test_name, model.delivered_count);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Bench state reset, with the link controllers
  // ==========================================================================

  function automatic void reset_agents();
    for (int link = 0; link < 4; link++) begin
      link_queue[link].delete();
      link_unreturned[link].delete();
      link_presenting[link]    = 1'b0;
      link_credits[link]       = 4;
      link_ignore_credit[link] = 1'b0;
      link_pause[link]         = 1'b0;
      link_group[link]         = 0;
      link_next_edge[link]     = 0;
      link_valid[link]         = 1'b0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      pool[bank].delete();
      relaxed_waiting[bank].delete();
    end
    relaxed_sent_now.delete();
    issue_queue.delete();
    issued_tags.delete();
    issue_presenting = 1'b0;
    issue_bank_last  = -1;
    bist_window      = 1'b0;
    host_issue_valid = 1'b0;
    host_line_ready  = 1'b0;
    line_waiting     = 1'b0;
    gen_issue        = 1'b0;
    gen_complete     = 1'b0;
    policy_bank      = -1;
    policy_all_strict = 1'b0;
    policy_relaxed_tag = -1;
    pop_budget       = 0;
    bist_result_expected = 32'h0;
    model.clear();
  endfunction

  function automatic void generator_defaults();
    gen_issue           = 1'b0;
    gen_issue_limit     = -1;
    gen_issued          = 0;
    gen_max_outstanding = 640;
    gen_relaxed_percent = 25;
    gen_domains_in_turn = 1'b0;
    gen_turn_domains    = 0;
    gen_domain_next     = 0;
    gen_complete        = 1'b0;
    gen_bank_mode       = BANKS_ROTATE;
    gen_single_bank     = 0;
    gen_pick_window     = 4;
    gen_poison_percent  = 2;
    gen_shuffle         = 1'b1;
    gen_gap             = 0;
    gen_malformed_percent = 0;
    gen_split_percent   = 0;
    policy_bank         = -1;
    policy_all_strict   = 1'b0;
    policy_relaxed_tag  = -1;
    ready_mode          = READY_PERCENT;
    ready_percent       = 100;
    ready_burst_left    = 0;
  endfunction

  // ==========================================================================
  // Completions
  // ==========================================================================

  function automatic logic [127:0] random_beat();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic void shuffle_order(ref int order [4], input bit shuffle);
    for (int index = 0; index < 4; index++)
      order[index] = index;
    if (shuffle) begin
      for (int index = 3; index > 0; index--) begin
        int other;
        int swap;
        other        = $urandom_range(index, 0);
        swap         = order[index];
        order[index] = order[other];
        order[other] = swap;
      end
    end
  endfunction

  // A link index past the last link is reported here. The standard drops a
  // write through an invalid array index, but Verilator wraps it onto
  // another link, so the two simulators would run different traffic.
  function automatic void push_beat(int link, beat_t item);
    if (link < 0 || link > 3) begin
      fail($sformatf("beat of tag %0d queued on link %0d, which does not exist", item.tag, link));
      return;
    end
    link_queue[link].push_back(item);
  endfunction

  // Clean completion of an issued tag, registered with the model
  function automatic void queue_completion(int link, int tag, logic [3:0] poison,
                                           bit shuffle, longint not_before);
    logic [511:0] data;
    logic [6:0]   length;
    int           order [4];

    for (int beat = 0; beat < 4; beat++)
      data[128*beat +: 128] = random_beat();
    length = ($urandom_range(7, 0) == 0) ? 7'($urandom()) : 7'($urandom_range(64, 0));
    model.expect_line(tag, data, |poison, length, 2'(link));
    shuffle_order(order, shuffle);
    for (int index = 0; index < 4; index++) begin
      beat_t item;
      int    beat;
      beat            = order[index];
      item.data       = data[128*beat +: 128];
      item.tag        = 10'(tag);
      item.beat       = 2'(beat);
      item.poison     = poison[beat];
      item.length     = (beat == 0) ? length : 7'($urandom_range(127, 0));
      item.owner      = (index == 3) ? tag : -1;
      item.not_before = (index == 0) ? not_before : 0;
      item.pause      = 0;
      push_beat(link, item);
    end
  endfunction

  // Beats as given, for malformed, spurious and duplicate completions
  function automatic void queue_raw(int link, int tags [4], int beats [4], int owner);
    for (int index = 0; index < 4; index++) begin
      beat_t item;
      item.data       = random_beat();
      item.tag        = 10'(tags[index]);
      item.beat       = 2'(beats[index]);
      item.poison     = 1'b0;
      item.length     = 7'($urandom_range(64, 0));
      item.owner      = (index == 3) ? owner : -1;
      item.not_before = 0;
      item.pause      = 0;
      push_beat(link, item);
    end
  endfunction

  // Beats first to first + count - 1 of a group, for completions split over time
  function automatic void queue_beats(int link, int tag, int first, int count);
    for (int beat = first; beat < first + count; beat++) begin
      beat_t item;
      item.data       = random_beat();
      item.tag        = 10'(tag);
      item.beat       = 2'(beat);
      item.poison     = 1'b0;
      item.length     = 7'($urandom_range(64, 0));
      item.owner      = -1;
      item.not_before = 0;
      item.pause      = 0;
      push_beat(link, item);
    end
  endfunction

  function automatic void queue_spurious(int link, int tag);
    int tags [4];
    int beats [4];
    for (int index = 0; index < 4; index++) begin
      tags[index]  = tag;
      beats[index] = index;
    end
    queue_raw(link, tags, beats, -1);
  endfunction

  // Malformed group for an issued tag: a repeated beat index, or a later beat
  // that carries another tag. The line is flagged, its data and length are
  // free, and its poison is that of the four beats.
  function automatic void queue_malformed(int link, int tag, bit other_tag);
    int         order [4];
    int         odd;
    logic [3:0] poison;

    shuffle_order(order, 1'b1);
    odd = $urandom_range(3, 1);
    for (int index = 0; index < 4; index++)
      poison[index] = ($urandom_range(7, 0) == 0);
    if (!other_tag)
      order[odd] = order[$urandom_range(odd - 1, 0)];
    model.expect_line(tag, 512'h0, |poison, 7'd0, 2'(link));
    model.expect_fault(tag, |poison, 4'h0, 1'b0);
    for (int index = 0; index < 4; index++) begin
      beat_t item;
      item.data       = random_beat();
      item.tag        = 10'(tag);
      item.beat       = 2'(order[index]);
      item.poison     = poison[index];
      item.length     = 7'($urandom_range(127, 0));
      item.owner      = (index == 3) ? tag : -1;
      item.not_before = 0;
      item.pause      = 0;
      if (other_tag && index == odd)
        item.tag = 10'((tag + $urandom_range(NUM_TAGS - 1, 1)) % NUM_TAGS);
      push_beat(link, item);
    end
    malformed_sent++;
  endfunction

  // Second completion of a tag, with data that no line may carry. The bench
  // states whether the tag's line has been retired.
  function automatic void queue_second(int link, int tag, bit retired, longint not_before);
    logic [511:0] data;
    int           order [4];

    for (int beat = 0; beat < 4; beat++)
      data[128*beat +: 128] = random_beat();
    void'(model.discard_line(tag, retired, data));
    shuffle_order(order, 1'b1);
    for (int index = 0; index < 4; index++) begin
      beat_t item;
      item.data       = data[128*order[index] +: 128];
      item.tag        = 10'(tag);
      item.beat       = 2'(order[index]);
      item.poison     = 1'b0;
      item.length     = 7'($urandom_range(64, 0));
      item.owner      = -1;
      item.not_before = (index == 0) ? not_before : 0;
      item.pause      = 0;
      push_beat(link, item);
    end
  endfunction

  // Pause the group last queued on the link before one of its later beats,
  // counted from the handshake of the beat ahead of it
  function automatic void split_last_group(int link, int gap, int position);
    link_queue[link][link_queue[link].size() - 4 + position].pause = gap;
  endfunction

  // ==========================================================================
  // Traffic generator, run at the drive point
  // ==========================================================================

  function automatic int choose_bank(int link);
    int start;
    case (gen_bank_mode)
      BANKS_ROTATE: return (link + link_group[link]) % 4;
      BANKS_FIXED:  return link;
      BANKS_SWEEP:  return link_group[link] % 4;
      BANKS_SINGLE: return gen_single_bank;
      default: begin
        start = $urandom_range(3, 0);
        for (int step = 0; step < 4; step++)
          if (pool[(start + step) % 4].size() > 0)
            return (start + step) % 4;
        return start;
      end
    endcase
  endfunction

  function automatic void generate_traffic();
    // Issues
    if (gen_issue && issue_queue.size() == 0
        && model.outstanding_count < gen_max_outstanding
        && (gen_issue_limit < 0 || gen_issued < gen_issue_limit)) begin
      issue_t request;
      request.host_id = 16'($urandom());
      if (gen_domains_in_turn && gen_turn_domains > 0)
        request.domain = 6'(gen_domain_next % gen_turn_domains
                            + num_domains * $urandom_range(64 / num_domains - 1, 0));
      else if (gen_domains_in_turn)
        request.domain = 6'(gen_domain_next);
      else
        request.domain = 6'($urandom_range(63, 0));
      gen_domain_next++;
      request.relaxed    = ($urandom_range(99, 0) < gen_relaxed_percent);
      request.pooled     = 1'b1;
      request.not_before = 0;
      issue_queue.push_back(request);
      gen_issued++;
    end

    // Completions
    if (gen_complete) begin
      for (int link = 0; link < 4; link++) begin
        int bank;
        int size;
        int index;
        int tag;
        logic [3:0] poison;
        if (link_queue[link].size() > 1 || link_pause[link] || edge_number < link_next_edge[link])
          continue;
        bank = choose_bank(link);
        size = pool[bank].size();
        if (size == 0)
          continue;
        index = $urandom_range(((size < gen_pick_window) ? size : gen_pick_window) - 1, 0);
        tag   = pool[bank][index];
        pool[bank].delete(index);
        for (int beat = 0; beat < 4; beat++)
          poison[beat] = ($urandom_range(99, 0) < gen_poison_percent);
        if ($urandom_range(99, 0) < gen_malformed_percent)
          queue_malformed(link, tag, 1'($urandom()));
        else
          queue_completion(link, tag, poison, gen_shuffle, 0);
        if ($urandom_range(99, 0) < gen_split_percent)
          split_last_group(link, $urandom_range(8, 1), $urandom_range(3, 1));
        gen_completions++;
        link_group[link]++;
        link_next_edge[link] = edge_number + 4 + gen_gap;
      end
    end
  endfunction

  // ==========================================================================
  // Drive point: a fifth of a period after the rising edge
  // ==========================================================================

  function automatic void drive_cycle();
    generate_traffic();
    if (!ahb_active)
      ahb_noise();

    // Links
    for (int link = 0; link < 4; link++) begin
      if (!link_presenting[link] && link_queue[link].size() > 0 && !link_pause[link]
          && (link_credits[link] > 0 || link_ignore_credit[link])
          && link_queue[link][0].not_before <= edge_number + 1)
        link_presenting[link] = 1'b1;
      if (link_presenting[link]) begin
        link_valid[link]  = 1'b1;
        link_data[link]   = link_queue[link][0].data;
        link_tag[link]    = link_queue[link][0].tag;
        link_beat[link]   = link_queue[link][0].beat;
        link_poison[link] = link_queue[link][0].poison;
        link_length[link] = link_queue[link][0].length;
      end else begin
        link_valid[link]  = 1'b0;
        link_data[link]   = random_beat();
        link_tag[link]    = 10'($urandom());
        link_beat[link]   = 2'($urandom());
        link_poison[link] = 1'($urandom());
        link_length[link] = 7'($urandom());
      end
    end

    // Issue port
    if (!issue_presenting && issue_queue.size() > 0
        && issue_queue[0].not_before <= edge_number + 1)
      issue_presenting = 1'b1;
    if (issue_presenting && policy_bank >= 0 && issue_queue[0].pooled
        && host_issue_ready === 1'b1) begin
      issue_queue[0].relaxed = (!policy_all_strict && (int'(host_issue_tag) / 256 != policy_bank))
                               || int'(host_issue_tag) == policy_relaxed_tag;
      issue_queue[0].domain  = 6'(policy_domain_base + policy_strict_count % policy_domains);
    end
    if (issue_presenting && fault_entry_tag >= 0 && issue_queue[0].pooled
        && host_issue_ready === 1'b1 && int'(host_issue_tag) == fault_entry_tag)
      steer_fault_entry();
    if (issue_presenting) begin
      host_issue_valid   = 1'b1;
      host_issue_host_id = issue_queue[0].host_id;
      host_issue_domain  = issue_queue[0].domain;
      host_issue_relaxed = issue_queue[0].relaxed;
    end else begin
      host_issue_valid   = 1'b0;
      host_issue_host_id = 16'($urandom());
      host_issue_domain  = 6'($urandom());
      host_issue_relaxed = 1'($urandom());
    end

    // Host line ready
    case (ready_mode)
      READY_ALTERNATE: host_line_ready = edge_number[0];
      READY_COUNTED:   host_line_ready = (pop_budget > 0 && edge_number + 1 >= pop_from_edge);
      READY_BURSTS: begin
        if (ready_burst_left == 0) begin
          host_line_ready  = !host_line_ready;
          ready_burst_left = $urandom_range(24, 1);
        end
        ready_burst_left--;
      end
      default: host_line_ready = ($urandom_range(99, 0) < ready_percent);
    endcase
  endfunction

  // ==========================================================================
  // Relaxed line wait
  // ==========================================================================

  function automatic longint relaxed_wait(int tag);
    if (model.outstanding[tag] && model.sent[tag])
      return relaxed_delivered[tag / 256] - relaxed_mark[tag];
    return relaxed_waited[tag];
  endfunction

  // Marks are taken after the host port is sampled, so that a line delivered
  // at the edge of a last beat does not count against it.
  function automatic void relaxed_mark_sent();
    foreach (relaxed_sent_now[index]) begin
      relaxed_entry_t entry;
      entry.tag  = relaxed_sent_now[index];
      entry.mark = relaxed_delivered[entry.tag / 256];
      if (model.outstanding[entry.tag] && model.line[entry.tag].relaxed) begin
        relaxed_mark[entry.tag]     = entry.mark;
        relaxed_reported[entry.tag] = 1'b0;
        relaxed_waiting[entry.tag / 256].push_back(entry);
      end
    end
    relaxed_sent_now.delete();
  endfunction

  // A line that is never delivered is caught at the delivery that takes the
  // oldest waiting line of its bank past the bound, not at the watchdog.
  function automatic void relaxed_delivery(int tag);
    int             bank;
    longint         waited;
    relaxed_entry_t oldest;

    if (!model.outstanding[tag] || !model.sent[tag] || !model.line[tag].relaxed)
      return;
    bank = tag / 256;
    waited = relaxed_delivered[bank] - relaxed_mark[tag];
    relaxed_waited[tag] = waited;
    if (waited > relaxed_wait_max)
      relaxed_wait_max = waited;
    if (waited > RELAXED_WAIT_BOUND && !relaxed_reported[tag])
      fail($sformatf("relaxed tag %0d delivered after %0d relaxed lines of bank %0d, at most %0d allowed",
                     tag, waited, bank, RELAXED_WAIT_BOUND));
    relaxed_delivered[bank]++;

    // Oldest line still waiting
    while (relaxed_waiting[bank].size() > 0) begin
      oldest = relaxed_waiting[bank][0];
      if (oldest.tag != tag && model.outstanding[oldest.tag] && model.sent[oldest.tag]
          && relaxed_mark[oldest.tag] == oldest.mark)
        break;
      void'(relaxed_waiting[bank].pop_front());
    end
    if (relaxed_waiting[bank].size() == 0)
      return;
    waited = relaxed_delivered[bank] - oldest.mark;
    if (waited > RELAXED_WAIT_BOUND && !relaxed_reported[oldest.tag]) begin
      fail($sformatf("relaxed tag %0d still waits after %0d relaxed lines of bank %0d, at most %0d allowed",
                     oldest.tag, waited, bank, RELAXED_WAIT_BOUND));
      relaxed_reported[oldest.tag] = 1'b1;
    end
  endfunction

  // Each bank offers its waiting relaxed lines in tag order from the one
  // above its last offer, wrapping from 255 to 0. Lines granted before the
  // host port opened, and the offer held when it opened, are not judged.
  function automatic void round_robin_delivery(int tag);
    int bank;
    int expected;

    if (!order_active)
      return;
    bank = tag / 256;
    if (order_skip > 0) begin
      order_skip--;
    end else begin
      if (order_last[bank] >= 0) begin
        expected = -1;
        for (int step = 1; step <= 256 && expected < 0; step++) begin
          int next;
          next = bank * 256 + (order_last[bank] % 256 + step) % 256;
          if (order_waiting[next])
            expected = next;
        end
        if (tag != expected)
          fail($sformatf("relaxed line of tag %0d after tag %0d of bank %0d, expected tag %0d in round robin",
                         tag, order_last[bank], bank, expected));
      end
      order_last[bank] = tag;
    end
    order_waiting[tag] = 1'b0;
  endfunction

  // ==========================================================================
  // Sample point: a tenth of a period before the rising edge
  // ==========================================================================

  // The sample point of a cycle judges the edge that ends it
  function automatic bit block_open();
    return rst_n && edges_since_rise + 1 >= OPEN_EDGE && !bist_window;
  endfunction

  function automatic bit ready_due();
    return rst_n && edges_since_rise + 1 >= READY_EDGE && !bist_window;
  endfunction

  function automatic void check_closed(string when);
    for (int link = 0; link < 4; link++) begin
      if (link_ready[link] !== 1'b0)
        fail($sformatf("link%0d_ready is %b %s", link, link_ready[link], when));
      if (link_credit[link] !== 1'b0)
        fail($sformatf("link%0d_credit is %b %s", link, link_credit[link], when));
    end
    if (host_issue_ready !== 1'b0)
      fail($sformatf("host_issue_ready is %b %s", host_issue_ready, when));
    if (host_line_valid !== 1'b0)
      fail($sformatf("host_line_valid is %b %s", host_line_valid, when));
  endfunction

  function automatic void check_reset_window();
    if (!rst_n) begin
      if (edges_since_fall >= 1 && ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout low while rst_n is asserted");
      if (edges_since_fall >= 2)
        check_closed("in reset");
    end else if (edges_since_rise + 1 < OPEN_EDGE) begin
      check_closed($sformatf("at edge %0d of the release", edges_since_rise + 1));
    end else if (edges_since_rise + 1 == READY_EDGE && !bist_window) begin
      for (int link = 0; link < 4; link++)
        if (link_ready[link] !== 1'b1)
          fail($sformatf("link%0d_ready low at edge %0d of the release", link, READY_EDGE));
      if (host_issue_ready !== 1'b1)
        fail($sformatf("host_issue_ready low at edge %0d of the release", READY_EDGE));
    end
  endfunction

  function automatic void check_known();
    for (int link = 0; link < 4; link++)
      if ($isunknown(link_ready[link]) || $isunknown(link_credit[link]))
        fail($sformatf("link%0d ready or credit unknown", link));
    if ($isunknown(host_issue_ready) || $isunknown(host_line_valid))
      fail("host ready or valid unknown");
    if ($isunknown(ahb_hreadyout) || ahb_hresp !== 1'b0)
      fail($sformatf("ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));
  endfunction

  function automatic void sample_links();
    for (int link = 0; link < 4; link++) begin
      // Credit return, two edges after its beat at the earliest
      if (link_credit[link] === 1'b1 && rst_n) begin
        link_credits[link]++;
        if (link_credits[link] > 4)
          fail($sformatf("link%0d: credit returned beyond the FIFO depth", link));
        if (link_unreturned[link].size() == 0)
          fail($sformatf("link%0d: credit at edge %0d with no beat to return", link, edge_number + 1));
        else if (link_unreturned[link].pop_front() > edge_number - 1)
          fail($sformatf("link%0d: credit at edge %0d less than two edges after its beat",
                         link, edge_number + 1));
      end

      if (!link_presenting[link])
        continue;

      if (link_ready[link] === 1'b1) begin
        beat_t item;
        item = link_queue[link].pop_front();
        link_presenting[link] = 1'b0;
        if (link_queue[link].size() > 0 && link_queue[link][0].pause > 0) begin
          link_queue[link][0].not_before = edge_number + 1 + link_queue[link][0].pause;
          link_queue[link][0].pause      = 0;
        end
        link_credits[link]--;
        link_unreturned[link].push_back(edge_number + 1);
        link_last_edge[link] = edge_number + 1;
        link_beats_taken[link]++;
        progress_edge = edge_number;
        if (link_first_edge[link] < 0)
          link_first_edge[link] = edge_number + 1;
        if (edge_number + 1 >= window_start && edge_number + 1 < window_end)
          window_beats[link]++;
        if (item.owner >= 0) begin
          if (!model.sent[item.owner])
            relaxed_sent_now.push_back(item.owner);
          model.mark_sent(edge_number + 1, item.owner);
        end
      end else if (block_open()) begin
        link_overrun_cycles[link]++;
        if (!link_ignore_credit[link] && ready_due())
          fail($sformatf("link%0d_ready low with %0d credits held", link, link_credits[link]));
      end
    end
  endfunction

  function automatic void sample_issue();
    int tag;
    int bank;
    int expected_bank;
    int free_now [4];

    if (host_issue_ready !== 1'b1)
      return;
    tag = int'(host_issue_tag);
    if ($isunknown(host_issue_tag)) begin
      fail("host_issue_tag unknown while ready");
      return;
    end
    if (model.outstanding[tag])
      fail($sformatf("host_issue_tag offers tag %0d, whose line is undelivered", tag));
    if (!issue_presenting)
      return;

    // Handshake
    bank = tag / 256;
    for (int index = 0; index < 4; index++)
      free_now[index] = 256 - model.bank_outstanding[index];
    if (issue_bank_last >= 0) begin
      bit plenty;
      plenty = 1'b1;
      for (int index = 0; index < 4; index++)
        if (free_now[index] < 2 || issue_free_last[index] < 2)
          plenty = 1'b0;
      expected_bank = (issue_bank_last + 1) % 4;
      if (plenty && bank != expected_bank)
        fail($sformatf("issue took tag %0d in bank %0d after bank %0d", tag, bank, issue_bank_last));
    end
    issue_bank_last = bank;
    issue_free_last = free_now;
    if (edge_number + 1 >= window_start && edge_number + 1 < window_end)
      window_issues++;
    if (issue_first_edge < 0)
      issue_first_edge = edge_number + 1;
    issue_edge_last = edge_number + 1;

    model.issue(edge_number + 1, tag, issue_queue[0].host_id, issue_queue[0].domain,
                issue_queue[0].relaxed);
    if (policy_bank >= 0 && issue_queue[0].pooled && !issue_queue[0].relaxed)
      policy_strict_count++;
    if (issue_queue[0].pooled)
      pool[bank].push_back(tag);
    else
      issued_tags.push_back(tag);
    void'(issue_queue.pop_front());
    issue_presenting = 1'b0;
    progress_edge    = edge_number;
  endfunction

  function automatic logic [552:0] host_line_fields();
    return {host_line_data, host_line_tag, host_line_host_id, host_line_domain,
            host_line_poison, host_line_error, host_line_length};
  endfunction

  function automatic void sample_host();
    if (host_line_valid === 1'b1) begin
      if (line_waiting && host_line_fields() !== held_line)
        fail($sformatf("host line of tag %0d changed without a handshake (now tag %0d)",
                       held_tag, host_line_tag));
      if (host_line_ready) begin
        relaxed_delivery(int'(host_line_tag));
        round_robin_delivery(int'(host_line_tag));
        model.deliver(edge_number + 1, int'(host_line_tag), host_line_data, host_line_host_id,
                      host_line_domain, host_line_poison, host_line_error, host_line_length);
        line_waiting  = 1'b0;
        progress_edge = edge_number;
        if (pop_budget > 0)
          pop_budget--;
        if (edge_number + 1 >= window_start && edge_number + 1 < window_end)
          window_lines++;
      end else begin
        line_waiting = 1'b1;
        held_tag     = host_line_tag;
        held_line    = host_line_fields();
      end
    end else if (line_waiting) begin
      fail($sformatf("host_line_valid fell without a handshake (tag %0d)", held_tag));
      line_waiting = 1'b0;
    end
  endfunction

  function automatic void sample_cycle();
    if (test_mode === 1'b1)
      model.clear_force_strict(edge_number + 1);
    if (!checks_armed)
      return;
    check_reset_window();
    check_known();
    if (!rst_n)
      return;
    if (bist_window && mbist_open_edge < 0 && edge_number + 1 >= bist_write_edge + 2
        && (link_ready[0] === 1'b1 || link_ready[1] === 1'b1 || link_ready[2] === 1'b1
            || link_ready[3] === 1'b1 || host_issue_ready === 1'b1))
      mbist_open_edge = edge_number + 1;
    sample_links();
    sample_issue();
    sample_host();
    relaxed_mark_sent();
  endfunction

  // ==========================================================================
  // Cycle loop and watchdog
  // ==========================================================================

  initial begin : cycle_loop
    @(posedge clk);
    forever begin
      edge_number++;
      if (!rst_n)
        edges_since_fall++;
      else if (edges_since_rise < 1000000)
        edges_since_rise++;
      if (edges_since_fall >= 2)
        checks_armed = 1'b1;
      #(period_ns * 0.2);
      if (rst_n)
        drive_cycle();
      #(period_ns * 0.7);
      sample_cycle();
      if (edge_number - progress_edge > 30000) begin
        fail("watchdog: no transfer on any port for 30000 cycles");
        finish_bench();
      end
      if (edge_number > edge_limit) begin
        fail($sformatf("watchdog: test ran past %0d cycles", edge_limit));
        finish_bench();
      end
      @(posedge clk);
    end
  end

  // ==========================================================================
  // Test process timing: every wait ends three tenths into a cycle
  // ==========================================================================

  task automatic next_cycle();
    @(posedge clk);
    #(period_ns * 0.3);
  endtask

  task automatic step(int cycles);
    repeat (cycles)
      next_cycle();
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    int          kind;
    bit          write;
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    int          waits;
    logic [31:0] rdata;
    longint      taken_edge;
    longint      done_edge;
  } ahb_t;

  function automatic ahb_t ahb_item(int kind, bit write, logic [31:0] addr, logic [31:0] wdata);
    ahb_t item;
    item.kind  = kind;
    item.write = write;
    item.addr  = addr;
    item.wdata = wdata;
    item.size  = 3'b010;
    item.waits = 0;
    item.rdata = 32'h0;
    item.taken_edge = 0;
    item.done_edge  = 0;
    return item;
  endfunction

  function automatic void ahb_idle();
    ahb_active  = 1'b0;
    ahb_hsel    = 1'b0;
    ahb_htrans  = 2'b00;
    ahb_hwrite  = 1'b0;
    ahb_haddr   = 32'($urandom());
    ahb_hsize   = 3'b010;
    other_phase = 1'b0;
    other_ready = 1'b1;
  endfunction

  // IDLE and BUSY cycles with random select, address and data, which the slave must ignore
  function automatic void ahb_noise();
    ahb_hsel   = 1'($urandom());
    ahb_htrans = {1'b0, 1'($urandom())};
    ahb_hwrite = 1'($urandom());
    ahb_haddr  = 32'($urandom());
    ahb_hsize  = 3'($urandom());
    ahb_hwdata = 32'($urandom());
  endfunction

  // Register model of a completed transfer of ours. An address phase at
  // edge 1 of the release is not taken, and a write whose data phase ends
  // at E1 is undone by the reset.
  function automatic void register_done(ahb_t item);
    if (!rst_n || item.taken_edge < release_edge + REG_HOLD_EDGE)
      return;
    if (item.write)
      model.register_write(item.done_edge, item.addr, item.wdata);
    else if (item.addr[7:2] == ORDER_CTRL_WORD) begin
      if (item.rdata !== model.order_ctrl_read(item.done_edge))
        fail($sformatf("ORDER_CTRL at 0x%02h reads %h at edge %0d, expected %h", item.addr[7:0],
                       item.rdata, item.done_edge, model.order_ctrl_read(item.done_edge)));
    end else if (item.rdata[FORCE_STRICT_BIT] !== 1'b0)
      fail($sformatf("register 0x%02h reads %h, bit %0d set", item.addr[7:0], item.rdata,
                     FORCE_STRICT_BIT));
  endfunction

  // Pipelined transfers, each address phase overlapping the previous data phase
  task automatic ahb_run(ref ahb_t transfers [$]);
    int address_slot;
    int data_slot;
    int next;
    int waits_left;

    ahb_active   = 1'b1;
    address_slot = -1;
    data_slot    = -1;
    next         = 0;
    waits_left   = 0;
    while (next < transfers.size() || address_slot >= 0 || data_slot >= 0) begin
      if (address_slot < 0 && next < transfers.size()) begin
        address_slot = next;
        next++;
      end

      // Address phase
      if (address_slot >= 0) begin
        ahb_t item;
        item       = transfers[address_slot];
        ahb_hsel   = (item.kind != AHB_OTHER);
        ahb_haddr  = item.addr;
        ahb_hwrite = item.write;
        ahb_hsize  = item.size;
        case (item.kind)
          AHB_IDLE: ahb_htrans = 2'b00;
          AHB_BUSY: ahb_htrans = 2'b01;
          default:  ahb_htrans = 2'b10;
        endcase
      end else begin
        ahb_noise();
      end

      // Data phase
      if (data_slot >= 0) begin
        ahb_hwdata  = transfers[data_slot].write ? transfers[data_slot].wdata : 32'($urandom());
        other_phase = (transfers[data_slot].kind == AHB_OTHER);
        other_ready = (waits_left == 0);
      end else begin
        ahb_hwdata  = 32'($urandom());
        other_phase = 1'b0;
        other_ready = 1'b1;
      end

      #(period_ns * 0.6);
      if (data_slot >= 0 && transfers[data_slot].kind == AHB_OURS && ahb_hready !== 1'b1
          && rst_n && edges_since_rise >= 3)
        fail("ahb_hreadyout low with the register logic out of reset");
      if (ahb_hready === 1'b1) begin
        if (data_slot >= 0) begin
          transfers[data_slot].done_edge = edge_number + 1;
          if (transfers[data_slot].kind == AHB_OURS && !transfers[data_slot].write)
            transfers[data_slot].rdata = ahb_hrdata;
          if (ahb_hresp !== 1'b0)
            fail("ahb_hresp not OKAY");
          if (transfers[data_slot].kind == AHB_OURS)
            register_done(transfers[data_slot]);
          progress_edge = edge_number;
        end
        data_slot = -1;
        if (address_slot >= 0) begin
          if (transfers[address_slot].kind == AHB_OURS || transfers[address_slot].kind == AHB_OTHER) begin
            data_slot  = address_slot;
            waits_left = transfers[address_slot].waits;
            transfers[address_slot].taken_edge = edge_number + 1;
          end
          address_slot = -1;
        end
      end else if (waits_left > 0) begin
        waits_left--;
      end
      next_cycle();
    end
    ahb_idle();
  endtask

  task automatic ahb_write(logic [31:0] addr, logic [31:0] data);
    ahb_t transfers [$];
    transfers.push_back(ahb_item(AHB_OURS, 1'b1, addr, data));
    ahb_run(transfers);
  endtask

  task automatic ahb_read(logic [31:0] addr, output logic [31:0] data);
    ahb_t transfers [$];
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, addr, 32'h0));
    ahb_run(transfers);
    data = transfers[0].rdata;
  endtask

  task automatic expect_register(logic [31:0] addr, logic [31:0] expected, logic [31:0] mask,
                                 string what);
    logic [31:0] value;
    ahb_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads %h, expected %h (mask %h)",
                     what, addr, value, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(REG_STATUS, status);
  endtask

  // ==========================================================================
  // Directed helpers
  // ==========================================================================

  task automatic wait_until_drained(int timeout, string what);
    int waited;
    waited = 0;
    while (model.live_count() > 0 || issue_queue.size() > 0
           || link_queue[0].size() > 0 || link_queue[1].size() > 0
           || link_queue[2].size() > 0 || link_queue[3].size() > 0) begin
      next_cycle();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: %0d lines still undelivered after %0d cycles",
                       what, model.live_count(), timeout));
        for (int tag = 0, shown = 0; tag < NUM_TAGS && shown < 16; tag++) begin
          if (model.outstanding[tag]) begin
            $display("  outstanding tag %0d domain %0d relaxed %0b sent %0b",
                     tag, model.line[tag].domain, model.line[tag].relaxed, model.sent[tag]);
            shown++;
          end
        end
        return;
      end
    end
  endtask

  // Issue one tag and return it
  task automatic issue_one(logic [5:0] domain, logic relaxed, longint not_before,
                           output int tag);
    issue_t request;
    int     waited;
    request.host_id    = 16'($urandom());
    request.domain     = domain;
    request.relaxed    = relaxed;
    request.pooled     = 1'b0;
    request.not_before = not_before;
    issue_queue.push_back(request);
    waited = 0;
    while (issued_tags.size() == 0) begin
      next_cycle();
      waited++;
      if (waited > 2000) begin
        fail("issue port never took a request");
        finish_bench();
      end
    end
    tag = issued_tags.pop_front();
  endtask

  // Requests taken one after the other, their tags in issue order
  task automatic issue_requests(int count, logic relaxed, output int tags [$]);
    int waited;
    issued_tags.delete();
    for (int request = 0; request < count; request++) begin
      issue_t item;
      item.host_id    = 16'($urandom());
      item.domain     = 6'($urandom());
      item.relaxed    = relaxed;
      item.pooled     = 1'b0;
      item.not_before = 0;
      issue_queue.push_back(item);
    end
    waited = 0;
    while (issued_tags.size() < count) begin
      next_cycle();
      waited++;
      if (waited > 100 + 4 * count) begin
        fail($sformatf("%0d of %0d requests taken in %0d cycles", issued_tags.size(), count, waited));
        finish_bench();
      end
    end
    tags = issued_tags;
    issued_tags.delete();
  endtask

  // Relaxed fillers until the offered tag is in the wanted bank; fillers go to the pools
  task automatic issue_in_bank(int bank, logic [5:0] domain, logic relaxed, output int tag);
    for (int attempt = 0; attempt < 16; attempt++) begin
      if (host_issue_ready === 1'b1 && int'(host_issue_tag) / 256 == bank) begin
        issue_one(domain, relaxed, 0, tag);
        if (tag / 256 == bank)
          return;
      end else begin
        issue_one(6'($urandom()), 1'b1, 0, tag);
      end
      pool[tag / 256].push_back(tag);
    end
    fail($sformatf("no tag of bank %0d offered in 16 issues", bank));
  endtask

  task automatic wait_issued(int count, int timeout);
    int waited;
    waited = 0;
    while (gen_issued < count || issue_queue.size() > 0) begin
      next_cycle();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("only %0d of %0d issues taken in %0d cycles", gen_issued, count, timeout));
        return;
      end
    end
  endtask

  task automatic wait_delivered(int tag, int timeout);
    int waited;
    waited = 0;
    while (model.outstanding[tag]) begin
      next_cycle();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("tag %0d not delivered within %0d cycles", tag, timeout));
        return;
      end
    end
  endtask

  task automatic wait_sent(int tag, int timeout);
    int waited;
    waited = 0;
    while (!model.sent[tag]) begin
      next_cycle();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("completion of tag %0d not accepted within %0d cycles", tag, timeout));
        return;
      end
    end
  endtask

  function automatic int random_free_tag(int bank);
    int tag;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      tag = bank * 256 + $urandom_range(255, 0);
      if (!model.outstanding[tag])
        return tag;
    end
    return bank * 256;
  endfunction

  // Complete and deliver whatever is pooled
  task automatic drain_pools(string what);
    gen_issue     = 1'b0;
    gen_bank_mode = BANKS_RANDOM;
    gen_pick_window = 1024;
    gen_complete  = 1'b1;
    for (int link = 0; link < 4; link++)
      link_pause[link] = 1'b0;
    wait_until_drained(20000, what);
  endtask

  // Quiet block: credits home, status idle, nothing counted
  task automatic check_quiet(string what, bit counters_zero);
    logic [31:0] value;
    step(30);
    for (int link = 0; link < 4; link++)
      if (link_credits[link] != 4)
        fail($sformatf("%s: link%0d holds %0d credits when quiet", what, link, link_credits[link]));
    read_status(value);
    if (value[STATUS_IDLE] !== 1'b1)
      fail($sformatf("%s: STATUS %h not idle", what, value));
    if (value[STATUS_BIST_FAIL] !== |bist_result_expected)
      fail($sformatf("%s: STATUS %h, bist_fail expected %b", what, value, |bist_result_expected));
    expect_register(REG_BIST_RESULT, bist_result_expected, 32'hFFFF_FFFF, what);
    if (counters_zero) begin
      if (value[STATUS_FATAL] !== 1'b0)
        fail($sformatf("%s: STATUS %h fatal", what, value));
      for (logic [31:0] addr = REG_ERR_CORRECTED; addr <= REG_ERR_PARITY; addr += 4)
        expect_register(addr, 32'h0, 32'hFFFF_FFFF, what);
    end
  endtask

  task automatic start_window(int cycles);
    window_lines  = 0;
    window_issues = 0;
    for (int link = 0; link < 4; link++)
      window_beats[link] = 0;
    window_start = edge_number + 1;
    window_end   = window_start + cycles;
  endtask

  function automatic real window_gbps();
    return real'(window_lines) * 64.0 / (real'(window_end - window_start) * period_ns);
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================

  // rst_n low for the given number of rising edges, falling at a random point of the cycle
  task automatic assert_reset(int low_edges);
    #(period_ns * real'($urandom_range(50, 0)) / 100.0);
    rst_n            = 1'b0;
    edges_since_fall = 0;
    edges_since_rise = 0;
    reset_agents();
    for (int link = 0; link < 4; link++)
      link_valid[link] = 1'b0;
    ahb_idle();
    repeat (low_edges)
      @(posedge clk);
    #(period_ns * 0.3);
  endtask

  task automatic release_reset();
    rst_n            = 1'b1;
    release_edge     = edge_number;
    edges_since_fall = 0;
    edges_since_rise = 0;
  endtask

  task automatic wait_open();
    while (edges_since_rise < READY_EDGE)
      next_cycle();
  endtask

  task automatic read_id();
    logic [31:0] id;
    ahb_read(REG_ID, id);
    if (id[31:8] !== 24'h524F00)
      fail($sformatf("ID reads %h", id));
    if (id[7:0] == 8'd16 || id[7:0] == 8'd32 || id[7:0] == 8'd64)
      num_domains = int'(id[7:0]);
    else begin
      fail($sformatf("ID gives %0d domains", id[7:0]));
      num_domains = 32;
    end
    model.num_domains = num_domains;
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  localparam int MIXED_DOMAINS = 5;

  task automatic test_workload();
    real gbps;
    real mixed_gbps;

    // Domains in turn and lines in issue order let every line leave on arrival.
    // Random order is left to the backpressure test.
    generator_defaults();
    gen_domains_in_turn = 1'b1;
    gen_pick_window     = 1;
    gen_issue           = 1'b1;
    while (model.outstanding_count < 512)
      next_cycle();
    gen_complete = 1'b1;
    step(400);
    start_window(2000);
    step(2000);
    gbps = window_gbps();
    $display("workload: %0d lines and %0d issues in %0d cycles, link beats %0d %0d %0d %0d",
             window_lines, window_issues, window_end - window_start,
             window_beats[0], window_beats[1], window_beats[2], window_beats[3]);
    $display("FIGURE workload_start_ns %0.1f", (real'(window_start) - 0.5) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", (real'(window_end) - 0.5) * period_ns);
    if (gbps < 64.0)
      fail($sformatf("workload: %0.2f GB/s with the domains in turn, at least 64 required", gbps));
    drain_pools("workload drain");
    check_quiet("workload", 1'b1);

    // Half the requests relaxed over five domains; the lower rate is the figure
    mixed_window(50, 600, 2000, mixed_gbps);
    if (mixed_gbps < 64.0)
      fail($sformatf("workload: %0.2f GB/s with half the requests relaxed over %0d domains in turn, at least 64 required",
                     mixed_gbps, MIXED_DOMAINS));
    if (mixed_gbps < gbps)
      gbps = mixed_gbps;
    $display("FIGURE line_gbps %0.2f", gbps);
    drain_pools("workload mixed drain");
    check_quiet("workload mixed", 1'b1);
  endtask

  // Issue in every cycle to five domains in turn, with random upper domain
  // bits and the given share of relaxed requests. Each link completes the
  // tags of its own bank in issue order from the cycle of their issue.
  task automatic mixed_window(int relaxed_percent, int warm_up, int cycles, output real gbps);
    generator_defaults();
    gen_domains_in_turn = 1'b1;
    gen_turn_domains    = MIXED_DOMAINS;
    gen_relaxed_percent = relaxed_percent;
    gen_bank_mode       = BANKS_FIXED;
    gen_pick_window     = 1;
    gen_max_outstanding = 2 * NUM_TAGS;
    gen_issue           = 1'b1;
    gen_complete        = 1'b1;
    step(warm_up);
    start_window(cycles);
    step(cycles);
    gbps = window_gbps();
    gen_issue = 1'b0;
    $display("mixed: %0d%% relaxed over %0d domains: %0d lines and %0d issues in %0d cycles, %0.2f GB/s",
             relaxed_percent, MIXED_DOMAINS, window_lines, window_issues, window_end - window_start, gbps);
  endtask

  // The same traffic from reset, for three shares of relaxed requests
  task automatic test_mixed_rate();
    int  shares [3] = '{25, 50, 75};
    real gbps;

    foreach (shares[index]) begin
      if (index > 0) begin
        assert_reset(4);
        release_reset();
      end
      mixed_window(shares[index], 600, 4000, gbps);
      $display("FIGURE mixed_%0d_gbps %0.2f", shares[index], gbps);
      if (gbps < 64.0)
        fail($sformatf("mixed: %0.2f GB/s with %0d%% of the requests relaxed over %0d domains in turn, at least 64 required",
                       gbps, shares[index], MIXED_DOMAINS));
      drain_pools($sformatf("mixed %0d%% drain", shares[index]));
      check_quiet("mixed", 1'b1);
    end
  endtask

  // ==========================================================================
  // Test: latency of a strict completion at its domain head
  // ==========================================================================

  task automatic test_latency();
    longint worst;
    int     tag;

    generator_defaults();
    worst = 0;
    for (int trial = 0; trial < 8; trial++) begin
      issue_one(6'(trial), 1'b0, 0, tag);
      step(20);
      queue_completion(trial % 4, tag, 4'b0000, trial >= 4, 0);
      wait_delivered(tag, 200);
      $display("latency: tag %0d link %0d bank %0d: %0d cycles",
               tag, trial % 4, tag / 256, model.last_latency);
      if (model.last_latency > worst)
        worst = model.last_latency;
      step(10);
    end
    if (worst > 11)
      fail($sformatf("strict latency %0d cycles exceeds 11", worst));
    $display("FIGURE strict_latency_cycles %0d", worst);
    check_quiet("latency", 1'b1);
  endtask

  // ==========================================================================
  // Test: random host_line_ready at full offered rate
  // ==========================================================================

  task automatic test_backpressure();
    generator_defaults();
    gen_issue = 1'b1;
    while (model.outstanding_count < 400)
      next_cycle();
    gen_complete  = 1'b1;
    ready_percent = 50;
    step(800);
    ready_percent = 0;
    step(40);
    ready_percent = 100;
    step(100);
    ready_mode = READY_ALTERNATE;
    step(300);
    ready_mode = READY_BURSTS;
    step(600);
    ready_mode    = READY_PERCENT;
    ready_percent = 85;
    step(400);

    // Heavy reordering with random domains
    gen_pick_window     = 64;
    gen_relaxed_percent = 50;
    gen_bank_mode       = BANKS_RANDOM;
    ready_percent       = 60;
    step(800);
    ready_percent = 70;
    drain_pools("backpressure drain");

    // One bank at a time under a deep backlog. The other banks are filled with
    // relaxed tags, so every new issue lands in the bank under test, and its
    // own relaxed tags are replaced by strict ones. A long pause of
    // host_line_ready then piles up written lines in issue order, and the short
    // bursts that follow retire one line per cycle, which holds off the bank's
    // writes until every slot of every link is full.
    for (int bank = 0; bank < 4; bank++) begin
      int total;
      generator_defaults();
      gen_relaxed_percent = 100;
      gen_max_outstanding = NUM_TAGS;
      gen_issue_limit     = NUM_TAGS;
      gen_issue           = 1'b1;
      wait_issued(NUM_TAGS, 3000);
      gen_issue_limit     = -1;
      gen_relaxed_percent = 0;
      gen_domains_in_turn = 1'b1;
      gen_bank_mode       = BANKS_SINGLE;
      gen_single_bank     = bank;
      gen_pick_window     = 1;
      gen_complete        = 1'b1;

      // Four links on one bank share it round robin
      step(20);
      start_window(200);
      step(200);
      total = 0;
      for (int link = 0; link < 4; link++)
        total += window_beats[link];
      $display("backlog bank %0d: link beats %0d %0d %0d %0d", bank,
               window_beats[0], window_beats[1], window_beats[2], window_beats[3]);
      for (int link = 0; link < 4; link++)
        if (window_beats[link] * 100 < total * 15)
          fail($sformatf("bank %0d shared unfairly: link%0d took %0d of %0d beats",
                         bank, link, window_beats[link], total));

      step(900);
      ready_percent = 0;
      step(400);
      for (int pause = 0; pause < 5; pause++) begin
        ready_percent = 100;
        step(40);
        ready_percent = 0;
        step(20);
      end
      ready_mode = READY_BURSTS;
      step(300);
      ready_mode    = READY_PERCENT;
      ready_percent = 100;
      drain_pools($sformatf("backlog bank %0d drain", bank));
    end
    check_quiet("backpressure", 1'b1);
  endtask

  // ==========================================================================
  // Test: single-entry domain retiring while a strict issue appends to it
  // ==========================================================================

  // Pattern 0: A alone, B issued at the offset from A's last beat
  // Pattern 1: A and B queued, A and B completed, C issued at the offset from B's last beat
  // Pattern 2: A completed, B issued at the offset and completed at once, C right after B
  task automatic test_single_append();
    int tag_a;
    int tag_b;
    int tag_c;
    int link;
    longint last_edge;
    logic [5:0] domain;

    generator_defaults();
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int offset = -2; offset <= 14; offset++) begin
        domain = 6'($urandom_range(63, 0));
        link   = $urandom_range(3, 0);
        issue_one(domain, 1'b0, 0, tag_a);
        if (pattern == 1)
          issue_one(domain, 1'b0, 0, tag_b);
        step(12);

        // A's beats on consecutive edges, the last one at a known edge
        last_edge = edge_number + 6;
        queue_completion(link, tag_a, 4'b0000, 1'b0, last_edge - 3);
        if (pattern == 1) begin
          queue_completion(link, tag_b, 4'b0000, 1'b0, 0);
          last_edge = last_edge + 4;
        end
        if (pattern == 1)
          issue_one(domain, 1'b0, last_edge + offset, tag_c);
        else
          issue_one(domain, 1'b0, last_edge + offset, tag_b);
        if (issue_edge_last != last_edge + offset)
          $display("note: pattern %0d offset %0d: issue at edge %0d, planned %0d",
                   pattern, offset, issue_edge_last, last_edge + offset);
        if (pattern == 2) begin
          queue_completion((link + 1) % 4, tag_b, 4'b0000, 1'b0, 0);
          issue_one(domain, 1'b0, 0, tag_c);
          queue_completion((link + 2) % 4, tag_c, 4'b0000, 1'b1, 0);
        end
        if (pattern == 0)
          queue_completion((link + 1) % 4, tag_b, 4'b0000, 1'b1, 0);
        if (pattern == 1)
          queue_completion((link + 1) % 4, tag_c, 4'b0000, 1'b1, 0);
        wait_until_drained(500, $sformatf("append pattern %0d offset %0d", pattern, offset));
        if (pattern != 1 && model.sent_edge[tag_a] != last_edge)
          $display("note: pattern %0d offset %0d: last beat at edge %0d, planned %0d",
                   pattern, offset, model.sent_edge[tag_a], last_edge);
      end
    end
    check_quiet("single_append", 1'b1);
  endtask

  // ==========================================================================
  // Test: relaxed lines into one bank
  // ==========================================================================

  task automatic test_relaxed_bank();
    generator_defaults();
    gen_relaxed_percent = 100;
    gen_bank_mode       = BANKS_SINGLE;
    gen_single_bank     = 0;
    gen_max_outstanding = 900;
    gen_issue           = 1'b1;
    while (model.outstanding_count < 200)
      next_cycle();

    // Lone candidates, spaced out, with tags being reissued meanwhile
    gen_complete = 1'b1;
    gen_gap      = 12;
    for (int link = 1; link < 4; link++)
      link_pause[link] = 1'b1;
    step(600);

    // Every link into the same bank
    gen_gap = 0;
    for (int link = 1; link < 4; link++)
      link_pause[link] = 1'b0;
    step(600);

    // Another bank alone, then everything
    gen_single_bank = 2;
    step(300);
    drain_pools("relaxed drain");
    check_quiet("relaxed_bank", 1'b1);

    relaxed_contention(2, 71);
    check_quiet("relaxed contention", 1'b1);
    relaxed_round_robin();
    check_quiet("relaxed round robin", 1'b1);
    grant_round_robin();
    check_quiet("grant round robin", 1'b1);
  endtask

  // Every tag relaxed, and every line written while the host port is held,
  // so that each bank holds all 256 as candidates when the port opens and
  // one pass of its pointer offers them all
  task automatic relaxed_round_robin();
    issue_every_tag(100, "relaxed round robin");
    ready_percent = 0;
    for (int index = 0; index < 256; index++)
      for (int link = 0; link < 4; link++)
        if (pool[(link + index) % 4].size() > 0)
          queue_completion(link, pool[(link + index) % 4].pop_front(), 4'b0000, 1'b1, 0);
    wait_links_empty(3000, "relaxed round robin backlog");
    step(40);
    for (int tag = 0; tag < NUM_TAGS; tag++)
      order_waiting[tag] = model.outstanding[tag];
    for (int bank = 0; bank < 4; bank++)
      order_last[bank] = -1;
    order_skip    = 5;
    order_active  = 1'b1;
    ready_percent = 100;
    wait_until_drained(4000, "relaxed round robin");
    order_active = 1'b0;
  endtask

  // Retire grant round robin (Timpanogos-ROB Interface Specification,
  // section 10.1, cases 11 and 20). Six ordering domains hold twenty strict
  // lines each. The watched lines are one strict line of the last ordering
  // domain and one relaxed line in each bank. All are written while the
  // host port is held, so every requester is ready when the port opens. At
  // most 5 lines were granted before it opened, and round robin then grants
  // each watched requester after at most one grant of each of the other
  // NUM_DOMAINS + 3 requesters. A fixed priority serves the six busy domains
  // first: a domain retires at most every third cycle, so at least three of
  // them are ready in every cycle, and the watched lines leave at the end of
  // the backlog.
  localparam int GRANT_BUSY_DOMAINS = 6;
  localparam int GRANT_BUSY_LINES   = 20;
  localparam int GRANT_QUEUED       = 5;

  task automatic grant_round_robin();
    int     watched [$];
    int     backlog [$];
    int     position [$];
    bit     banks_hit [4];
    int     bound;
    int     total;
    int     waited;
    longint base;
    bit     pending;
    string  kind;

    generator_defaults();
    ready_percent = 0;
    issued_tags.delete();
    for (int bank = 0; bank < 4; bank++)
      queue_request(6'($urandom()), 1'b1, 0);
    queue_request(6'(num_domains - 1), 1'b0, 0);
    for (int line = 0; line < GRANT_BUSY_LINES; line++)
      for (int domain = 0; domain < GRANT_BUSY_DOMAINS; domain++)
        queue_request(6'(domain), 1'b0, 0);
    total = 5 + GRANT_BUSY_LINES * GRANT_BUSY_DOMAINS;
    wait_requests(total, 2000, "grant round robin");
    for (int index = 0; index < 5; index++)
      watched.push_back(issued_tags[index]);
    for (int index = 5; index < total; index++)
      backlog.push_back(issued_tags[index]);
    issued_tags.delete();

    // The issue port takes the banks in turn while every bank has free tags
    foreach (banks_hit[bank])
      banks_hit[bank] = 1'b0;
    for (int index = 0; index < 4; index++)
      banks_hit[watched[index] / 256] = 1'b1;
    foreach (banks_hit[bank])
      if (!banks_hit[bank])
        fail($sformatf("grant round robin: no watched relaxed line in bank %0d", bank));

    shuffle_tags(backlog);
    foreach (backlog[index])
      queue_completion(index % 4, backlog[index], 4'b0000, 1'b1, 0);
    foreach (watched[index])
      queue_completion(index % 4, watched[index], 4'b0000, 1'b1, 0);
    wait_links_empty(3000, "grant round robin backlog");
    step(40);

    // Open the port and note each watched line's place among the deliveries
    bound = GRANT_QUEUED + num_domains + 4;
    base  = model.delivered_count;
    foreach (watched[index])
      position.push_back(0);
    ready_percent = 100;
    waited  = 0;
    pending = 1'b1;
    while (pending) begin
      next_cycle();
      waited++;
      pending = 1'b0;
      foreach (watched[index]) begin
        if (position[index] == 0 && !model.outstanding[watched[index]])
          position[index] = int'(model.delivered_count - base);
        if (position[index] == 0)
          pending = 1'b1;
      end
      if (pending && waited > 1000) begin
        fail("grant round robin: watched lines undelivered after 1000 cycles");
        break;
      end
    end
    foreach (watched[index]) begin
      kind = (index < 4) ? "relaxed" : "strict";
      $display("grant round robin: %s line of tag %0d delivered as line %0d of %0d, bound %0d",
               kind, watched[index], position[index], total, bound);
      if (position[index] > bound)
        fail($sformatf("grant round robin: %s line of tag %0d delivered as line %0d after the port opened, round robin bound %0d",
                       kind, watched[index], position[index], bound));
    end
    wait_until_drained(2000, "grant round robin");
  endtask

  // Every tag issued relaxed. The top tag of the bank is written behind a
  // backlog of a hundred lower ones, and lower tags then keep arriving
  // faster than the host port takes lines, up to a hundred waiting, so the
  // bank always holds other candidates. The tags below the given one stay
  // outstanding, so the allocator, which offers the lowest free tag, hands
  // the given tag back as soon as it is delivered, and the stream completes
  // its lowest tags first. A picker that favours low tags, or the given tag
  // alone, never reaches the top tag.
  task automatic relaxed_contention(int bank, int lowest);
    int top_tag;
    int waiting;
    int held [$];

    issue_every_tag(100, "relaxed contention");
    top_tag = bank * 256 + 255;
    for (int index = pool[bank].size() - 1; index >= 0; index--) begin
      if (pool[bank][index] % 256 < lowest)
        held.push_back(pool[bank][index]);
      if (pool[bank][index] % 256 < lowest || pool[bank][index] == top_tag)
        pool[bank].delete(index);
    end
    pool[bank].sort();

    // Backlog of the highest tags with the host port held
    ready_percent = 0;
    for (int index = 0; index < 100; index++)
      queue_completion(index % 4, pool[bank].pop_back(), 4'b0000, 1'b1, 0);
    queue_completion(0, top_tag, 4'b0000, 1'b1, 0);
    wait_links_empty(1000, "contention backlog");
    step(20);

    // About one line in five cycles leaves, one in four can arrive
    ready_percent   = 20;
    gen_issue_limit = -1;
    gen_issue       = 1'b1;
    while (model.outstanding[top_tag] && relaxed_wait(top_tag) <= RELAXED_WAIT_BOUND) begin
      waiting = 0;
      for (int tag = bank * 256; tag < bank * 256 + 256; tag++)
        if (model.outstanding[tag] && model.sent[tag])
          waiting++;
      for (int link = 0; link < 4; link++) begin
        if (link_queue[link].size() <= 4 && pool[bank].size() > 0 && waiting < 100) begin
          pool[bank].sort();
          queue_completion(link, pool[bank].pop_front(), 4'b0000, 1'b1, 0);
          waiting++;
        end
      end
      next_cycle();
    end
    $display("relaxed contention: tag %0d waited behind %0d relaxed lines of bank %0d",
             top_tag, relaxed_wait(top_tag), bank);

    ready_percent = 100;
    gen_issue     = 1'b0;
    foreach (held[index])
      pool[bank].push_back(held[index]);
    drain_pools("relaxed contention drain");
  endtask

  // ==========================================================================
  // Test: relaxed line held back by the grant pattern
  // ==========================================================================

  // Every tag is issued relaxed and only the lines of the run are completed,
  // so a delivered tag is the only free one and is offered again at once.
  // Five lines of the bank fill the output queue before the watched line is
  // written. Each step then pops one line, which allows one grant, and writes
  // one new line of the bank below the watched tag. The grant is timed to a
  // cycle in which a new line is offered, measured on a lone line as four
  // edges ahead of its delivery. A pointer that moves every cycle alternates
  // the new line with the watched one, so the watched line is offered only
  // while the queue is full or its bank is masked. A held offer is taken by
  // the first grant.
  task automatic test_relaxed_hold();
    int     bank;
    int     watched;
    int     line_tag;
    int     link;
    longint offer_delay;
    longint pop_edge;

    bank    = 1;
    watched = bank * 256 + 255;
    issue_every_tag(100, "relaxed_hold");

    // Lone line of the bank, for the cycle of its first offer
    ready_mode    = READY_COUNTED;
    pop_from_edge = 0;
    pop_budget    = 1;
    take_from_pool(bank * 256);
    queue_completion(0, bank * 256, 4'b0000, 1'b1, 0);
    wait_delivered(bank * 256, 100);
    offer_delay = model.last_latency - 4;
    issue_one(6'($urandom()), 1'b1, 0, line_tag);
    if (line_tag != bank * 256)
      fail($sformatf("relaxed_hold: tag %0d issued again as tag %0d", bank * 256, line_tag));

    // Output queue full, host port held
    queue_completion(0, line_tag, 4'b0000, 1'b1, 0);
    for (int index = 1; index < 5; index++) begin
      take_from_pool(bank * 256 + index);
      queue_completion(index % 4, bank * 256 + index, 4'b0000, 1'b1, 0);
    end
    wait_links_empty(200, "relaxed_hold queue fill");
    step(20);
    take_from_pool(watched);
    queue_completion(0, watched, 4'b0000, 1'b1, 0);
    wait_sent(watched, 100);
    step(20);

    // One pop and one new line per step
    line_tag = bank * 256 + 5;
    take_from_pool(line_tag);
    link = 1;
    forever begin
      queue_completion(link, line_tag, 4'b0000, 1'b1, 0);
      wait_sent(line_tag, 100);
      pop_edge = model.sent_edge[line_tag] + offer_delay - 1;
      while (pop_edge < edge_number + 2)
        pop_edge += 2;
      pop_from_edge = pop_edge;
      pop_budget    = 1;
      while (pop_budget > 0)
        next_cycle();
      if (!model.outstanding[watched] || relaxed_wait(watched) > RELAXED_WAIT_BOUND)
        break;
      issue_one(6'($urandom()), 1'b1, 0, line_tag);
      if (line_tag / 256 != bank)
        fail($sformatf("relaxed_hold: tag %0d issued, a tag of bank %0d expected", line_tag, bank));
      link = (link + 1) % 4;
    end
    $display("relaxed_hold: tag %0d waited behind %0d relaxed lines of bank %0d",
             watched, relaxed_wait(watched), bank);

    ready_mode = READY_PERCENT;
    drain_pools("relaxed_hold drain");
    check_quiet("relaxed_hold", 1'b1);
  endtask

  // ==========================================================================
  // Test: in-order return, one bank per link, then the crossbar sweep
  // ==========================================================================

  // Each link sends lines to its own bank with gaps of zero to five cycles
  // while the host port is held, so that slots come free in the cycles of
  // first beats of the same link and bank
  task automatic slot_credit_gaps();
    longint start;

    generator_defaults();
    gen_relaxed_percent = 100;
    gen_issue_limit     = 96;
    gen_issue           = 1'b1;
    wait_issued(96, 400);
    gen_issue     = 1'b0;
    ready_percent = 0;
    for (int link = 0; link < 4; link++) begin
      start = edge_number + 4;
      for (int group = 0; group < 24 && pool[link].size() > 0; group++) begin
        queue_completion(link, pool[link].pop_front(), 4'b0000, 1'b0, start);
        start += 4 + group % 6;
      end
    end
    wait_links_empty(1000, "slot credit gaps");
    ready_percent = 100;
    drain_pools("slot credit gaps drain");
  endtask

  task automatic test_inorder();
    real gbps;

    slot_credit_gaps();
    generator_defaults();
    gen_bank_mode       = BANKS_FIXED;
    gen_domains_in_turn = 1'b1;
    gen_pick_window     = 1;
    gen_shuffle         = 1'b0;
    gen_issue           = 1'b1;
    while (model.outstanding_count < 512)
      next_cycle();
    gen_complete = 1'b1;
    step(300);
    start_window(1500);
    step(1500);
    gbps = window_gbps();
    $display("inorder: %0d lines in %0d cycles", window_lines, window_end - window_start);
    $display("FIGURE inorder_gbps %0.2f", gbps);
    if (gbps < 64.0)
      fail($sformatf("inorder: %0.2f GB/s with each link on its own bank, at least 64 required", gbps));
    drain_pools("inorder drain");

    // Every link backlogged to banks 0, 1, 2, 3, 0, ...
    generator_defaults();
    gen_bank_mode = BANKS_SWEEP;
    gen_issue     = 1'b1;
    gen_issue_limit = 400;
    while (model.outstanding_count < 300)
      next_cycle();
    for (int link = 0; link < 4; link++)
      link_group[link] = 0;
    gen_complete = 1'b1;
    step(600);
    drain_pools("sweep drain");
    check_quiet("inorder", 1'b1);
  endtask

  // ==========================================================================
  // Test: reset in mid-traffic at the minimum length
  // ==========================================================================

  // Transfer at edge 2 of the release in each round of the reset test
  localparam int HELD_INJECT = 0;
  localparam int HELD_ORDER  = 1;
  localparam int HELD_ID     = 2;
  localparam int HELD_NONE   = 3;

  localparam logic [31:0] HELD_INJECT_VALUE = 32'h0000_1102;

  function automatic string held_name(int kind);
    case (kind)
      HELD_INJECT: return "write of INJECT";
      HELD_ORDER:  return "write of FORCE_STRICT to ORDER_CTRL";
      HELD_ID:     return "read of ID";
      default:     return "no transfer";
    endcase
  endfunction

  // A relaxed request after FORCE_STRICT was written at edge 2 of the
  // release is strict: it waits behind the strict head of its domain.
  task automatic forced_after_release(int round);
    logic [5:0] domain;
    int         head;
    int         tag;

    domain = 6'd0;
    while (model.strict_queue[model.ordering_domain(domain)].size() > 0)
      domain++;
    issue_one(domain, 1'b0, 0, head);
    issue_one(alias_domain(domain, 1), 1'b1, 0, tag);
    if (!model.line[tag].relaxed)
      $display("reset round %0d: relaxed request of tag %0d issued at edge %0d with FORCE_STRICT set",
               round, tag, model.issue_edge[tag] - release_edge);
    queue_completion(0, tag, 4'b0000, 1'b1, 0);
    expect_held(tag, head, $sformatf("reset round %0d: relaxed request after FORCE_STRICT written at edge %0d of the release",
                                     round, REG_HOLD_EDGE));
    queue_completion(1, head, 4'b0000, 1'b1, 0);
    wait_delivered(head, 300);
    wait_delivered(tag, 300);
    ahb_write(REG_ORDER_CTRL, 32'h0);
  endtask

  task automatic test_reset();
    logic [31:0] pattern;
    logic [31:0] expected;
    bit          late_write;
    int          held_kind;
    ahb_t        transfers [$];
    real         rate;
    longint      credit_waits;

    for (int round = 0; round < 5; round++) begin
      // Random traffic from a random start, with an injection armed
      generator_defaults();
      gen_relaxed_percent = $urandom_range(100, 0);
      gen_bank_mode       = $urandom_range(BANKS_SWEEP, BANKS_ROTATE);
      gen_pick_window     = $urandom_range(64, 1);
      gen_max_outstanding = $urandom_range(1000, 8);
      ready_percent       = $urandom_range(100, 20);
      gen_issue           = 1'b1;
      step($urandom_range(60, 0));
      gen_complete = 1'b1;
      step($urandom_range(700, 20));
      ahb_write(REG_INJECT, {8'h0, 8'h0, 8'd200, 8'h01});

      // Last round: reset in the middle of MBIST
      if (round == 4) begin
        drain_pools("before MBIST");
        step(10);
        ahb_write(REG_BIST_CTRL, 32'h1);
        bist_write_edge = edge_number;
        bist_window     = 1'b1;
        step($urandom_range(1500, 50));
      end

      assert_reset(4);

      // Every port busy from the first cycle after release
      pattern = $urandom() & INJECT_FIELDS & ~32'h1;
      for (int link = 0; link < 4; link++)
        queue_spurious(link, link * 256 + 255);
      for (int request = 0; request < 4; request++) begin
        issue_t item;
        item.host_id    = 16'($urandom());
        item.domain     = 6'($urandom());
        item.relaxed    = 1'($urandom());
        item.pooled     = 1'b1;
        item.not_before = 0;
        issue_queue.push_back(item);
      end
      for (int link = 0; link < 4; link++) begin
        link_first_edge[link]     = -1;
        link_overrun_cycles[link] = 0;
      end
      issue_first_edge = -1;
      ready_percent    = 100;
      release_reset();

      // Register port from edge 1 of the release, idle at edge 1. The address
      // phase at edge 2 meets the register logic in reset: it is held with
      // ahb_hreadyout low until the logic runs, and then performed. It writes
      // INJECT, writes FORCE_STRICT or reads ID, by round; round 3 leaves
      // edge 2 idle, and its read at edge 3 must complete at edge 4.
      late_write   = round[0];
      held_kind    = (round == 3) ? HELD_NONE : (round == 4) ? HELD_ORDER : round;
      transfers.delete();
      transfers.push_back(ahb_item(AHB_IDLE, 1'b0, REG_INJECT, 32'h0));
      case (held_kind)
        HELD_INJECT: transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_INJECT, HELD_INJECT_VALUE));
        HELD_ORDER:  transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, FORCE_STRICT));
        HELD_ID:     transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ID, 32'h0));
        default:     transfers.push_back(ahb_item(AHB_IDLE, 1'b0, REG_INJECT, 32'h0));
      endcase
      transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_INJECT, 32'h0));
      transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
      transfers.push_back(ahb_item(AHB_OURS, late_write, REG_INJECT, pattern));
      transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_INJECT, 32'h0));
      transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_STATUS, 32'h0));
      transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_BIST_RESULT, 32'h0));
      ahb_run(transfers);
      $display("reset round %0d: %s at edge 2; data phases ended at edges %0d %0d %0d of the release",
               round, held_name(held_kind), transfers[0].done_edge - release_edge,
               (held_kind == HELD_NONE) ? 0 : transfers[1].done_edge - release_edge,
               transfers[2].done_edge - release_edge);

      // Edge 2: held over the register reset, then performed
      if (held_kind != HELD_NONE) begin
        if (transfers[1].taken_edge != release_edge + REG_HOLD_EDGE)
          fail($sformatf("reset round %0d: %s taken at edge %0d of the release, expected %0d",
                         round, held_name(held_kind), transfers[1].taken_edge - release_edge,
                         REG_HOLD_EDGE));
        else if (transfers[1].done_edge < release_edge + REG_RUN_EDGE)
          fail($sformatf("reset round %0d: %s with its address phase at edge %0d of the release completed at edge %0d, while the register logic is in reset up to edge %0d",
                         round, held_name(held_kind), REG_HOLD_EDGE,
                         transfers[1].done_edge - release_edge, REG_TAKE_EDGE));
      end else if (transfers[2].taken_edge != release_edge + REG_TAKE_EDGE
                   || transfers[2].done_edge != release_edge + REG_RUN_EDGE) begin
        fail($sformatf("reset round %0d: read of INJECT taken at edge %0d of the release ended at edge %0d, expected %0d and %0d",
                       round, transfers[2].taken_edge - release_edge, transfers[2].done_edge - release_edge,
                       REG_TAKE_EDGE, REG_RUN_EDGE));
      end
      if (held_kind == HELD_ID && (transfers[1].rdata[31:8] !== 24'h524F00
                                   || transfers[1].rdata[7:0] !== 8'(num_domains)))
        fail($sformatf("reset round %0d: ID read at edge %0d of the release reads %h, expected %h",
                       round, REG_HOLD_EDGE, transfers[1].rdata, {24'h524F00, 8'(num_domains)}));

      // Effect of the held write, read back
      expected = (held_kind == HELD_INJECT) ? HELD_INJECT_VALUE : 32'h0;
      if ((transfers[2].rdata & INJECT_FIELDS) !== expected)
        fail($sformatf("reset round %0d: INJECT reads %h at edge %0d of the release after the transfer at edge %0d (%s), expected %h",
                       round, transfers[2].rdata, transfers[2].done_edge - release_edge, REG_HOLD_EDGE,
                       held_name(held_kind), expected));
      expected = (held_kind == HELD_ORDER) ? FORCE_STRICT : 32'h0;
      if (transfers[3].rdata !== expected)
        fail($sformatf("reset round %0d: ORDER_CTRL reads %h at edge %0d of the release after the transfer at edge %0d (%s), expected %h",
                       round, transfers[3].rdata, transfers[3].done_edge - release_edge, REG_HOLD_EDGE,
                       held_name(held_kind), expected));
      expected = late_write ? pattern : (held_kind == HELD_INJECT) ? HELD_INJECT_VALUE : 32'h0;
      if ((transfers[5].rdata & INJECT_FIELDS) !== expected)
        fail($sformatf("reset round %0d: INJECT reads %h after the release, expected %h (written again: %0b)",
                       round, transfers[5].rdata, expected, late_write));
      if ((transfers[6].rdata & 32'h7E) !== 32'h0 || transfers[7].rdata !== 32'h0)
        fail($sformatf("reset round %0d: STATUS %h, BIST_RESULT %h after reset",
                       round, transfers[6].rdata, transfers[7].rdata));
      ahb_write(REG_INJECT, 32'h0);
      wait_open();
      step(2);
      $display("reset round %0d: first handshakes at edges %0d %0d %0d %0d, issue %0d of the release",
               round, link_first_edge[0] - release_edge, link_first_edge[1] - release_edge,
               link_first_edge[2] - release_edge, link_first_edge[3] - release_edge,
               issue_first_edge - release_edge);
      for (int link = 0; link < 4; link++)
        if (link_first_edge[link] < release_edge + OPEN_EDGE
            || link_first_edge[link] > release_edge + READY_EDGE)
          fail($sformatf("reset round %0d: link%0d first beat at edge %0d of the release",
                         round, link, link_first_edge[link] - release_edge));
      if (issue_first_edge < release_edge + OPEN_EDGE || issue_first_edge > release_edge + READY_EDGE)
        fail($sformatf("reset round %0d: first issue at edge %0d of the release",
                       round, issue_first_edge - release_edge));
      step(60);
      expect_register(REG_ERR_SPURIOUS, 32'd4, 32'hFFFF_FFFF, "first-cycle completions");
      credit_waits = link_overrun_cycles[0] + link_overrun_cycles[1]
                     + link_overrun_cycles[2] + link_overrun_cycles[3];
      expect_register(REG_ERR_CREDIT, 32'(credit_waits), 32'hFFFF_FFFF,
                      "waits of the first beats once open");
      if (held_kind == HELD_ORDER)
        forced_after_release(round);

      // Full rate on every link
      generator_defaults();
      gen_issue = 1'b1;
      while (model.outstanding_count < 300)
        next_cycle();
      gen_complete = 1'b1;
      step(200);
      start_window(400);
      step(400);
      for (int link = 0; link < 4; link++) begin
        rate = real'(window_beats[link]) / 400.0;
        $display("reset round %0d: link%0d %0.3f beats per cycle", round, link, rate);
        if (rate < 0.9)
          fail($sformatf("reset round %0d: link%0d at %0.3f beats per cycle", round, link, rate));
      end
      drain_pools($sformatf("reset round %0d drain", round));
      check_quiet($sformatf("reset round %0d", round), 1'b0);
      expect_register(REG_ERR_SPURIOUS, 32'd4, 32'hFFFF_FFFF, "after traffic");
      expect_register(REG_ERR_CREDIT, 32'(credit_waits), 32'hFFFF_FFFF, "after traffic");
      ahb_write(REG_CLEAR, 32'hFF);
    end
    check_quiet("reset", 1'b1);
  endtask

  // ==========================================================================
  // Test: MBIST
  // ==========================================================================

  // Start MBIST and wait until bist_busy falls, with a second start after the given delay
  task automatic bist_run(int second_start, output logic [31:0] status, output longint cycles);
    longint write_edge;
    longint last_busy_edge;
    bit     second_done;

    ahb_write(REG_BIST_CTRL, 32'h1);
    write_edge      = edge_number;
    bist_write_edge = write_edge;
    bist_window     = 1'b1;
    mbist_open_edge = -1;
    last_busy_edge  = -1;
    second_done     = 1'b0;
    do begin
      if (second_start > 0 && !second_done && edge_number >= write_edge + second_start) begin
        ahb_write(REG_BIST_CTRL, 32'h1);
        second_done = 1'b1;
      end
      read_status(status);
      if (status[STATUS_BIST_BUSY] === 1'b1) begin
        last_busy_edge = edge_number;
        step(10);
      end
      if (edge_number - write_edge > 5000) begin
        fail("bist_busy high for 5000 cycles");
        break;
      end
    end while (status[STATUS_BIST_BUSY] === 1'b1);
    bist_window = 1'b0;
    cycles      = edge_number - write_edge;
    if (mbist_open_edge >= 0 && mbist_open_edge < last_busy_edge)
      fail($sformatf("ready high at edge %0d, MBIST started at edge %0d and busy at edge %0d",
                     mbist_open_edge, write_edge, last_busy_edge));
  endtask

  task automatic test_mbist();
    logic [31:0] status;
    longint      cycles;
    int          tag;

    generator_defaults();

    // Refused while a bank slot holds two beats of a group and no tag is outstanding
    for (int bank = 0; bank < 4; bank++) begin
      int link;
      int waited;
      link = (bank + 1) % 4;
      tag  = random_free_tag(bank);
      queue_beats(link, tag, 0, 2);
      waited = 0;
      while (link_queue[link].size() > 0 || link_credits[link] != 4) begin
        next_cycle();
        waited++;
        if (waited > 100) begin
          fail($sformatf("two beats on link%0d not taken and credited in 100 cycles", link));
          break;
        end
      end
      step(4);
      read_status(status);
      if (status[STATUS_IDLE] !== 1'b0)
        fail($sformatf("STATUS %h idle while bank %0d holds two beats of a group", status, bank));
      bist_run(0, status, cycles);
      if ((status & 32'h7C) !== 32'h20)
        fail($sformatf("MBIST start with two beats in bank %0d: STATUS %h", bank, status));
      queue_beats(link, tag, 2, 2);
      step(40);
      ahb_write(REG_CLEAR, 32'h80);
    end
    expect_register(REG_ERR_SPURIOUS, 32'd4, 32'hFFFF_FFFF, "split groups discarded");
    ahb_write(REG_CLEAR, 32'h04);

    // Refused with tags outstanding
    gen_issue       = 1'b1;
    gen_issue_limit = 64;
    step(80);
    read_status(status);
    if (status[STATUS_IDLE] !== 1'b0)
      fail($sformatf("STATUS %h idle with %0d tags outstanding", status, model.outstanding_count));
    bist_run(0, status, cycles);
    $display("mbist: start with %0d tags outstanding answered after %0d cycles",
             model.outstanding_count, cycles);
    // bist_refused alone among bits 6 to 2
    if ((status & 32'h7C) !== 32'h20)
      fail($sformatf("MBIST start with tags outstanding: STATUS %h", status));
    gen_complete = 1'b1;
    drain_pools("mbist traffic");
    check_quiet("before MBIST", 1'b0);
    ahb_write(REG_CLEAR, 32'h80);
    expect_register(REG_STATUS, 32'h1, 32'h7F, "bist_refused cleared");

    // Run on an idle block, with a second start refused while it runs
    bist_run(200, status, cycles);
    $display("mbist: test finished after %0d cycles", cycles);
    if (cycles > 3000)
      fail($sformatf("MBIST took %0d cycles", cycles));
    // bist_done and bist_refused, no failure
    if ((status & 32'h7C) !== 32'h28)
      fail($sformatf("MBIST on an idle block: STATUS %h", status));
    expect_register(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "MBIST result");
    expect_register(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "write-only register");
    ahb_write(REG_CLEAR, 32'h80);
    expect_register(REG_STATUS, 32'h9, 32'h7F, "after MBIST");

    // Traffic over SRAMs full of test patterns
    generator_defaults();
    gen_issue       = 1'b1;
    gen_complete    = 1'b1;
    gen_issue_limit = 600;
    gen_bank_mode   = BANKS_RANDOM;
    wait_issued(600, 2000);
    drain_pools("after MBIST");
    issue_one(6'd1, 1'b0, 0, tag);
    queue_completion(1, tag, 4'b0000, 1'b1, 0);
    wait_delivered(tag, 200);
    check_quiet("mbist", 1'b1);
  endtask

  // ==========================================================================
  // Test: ECC and parity injection
  // ==========================================================================

  // One injection into the line of a fresh tag of the bank
  task automatic inject_line(int bank, int beat, bit double, int bit_a, int bit_b,
                             logic [3:0] poison, output int tag);
    logic [31:0] status;
    int          link;

    ahb_write(REG_INJECT, {8'h0, 8'(bit_b), 8'(bit_a), 1'b0, 1'b0, 2'(bank), 2'(beat), double, 1'b1});
    read_status(status);
    if (status[STATUS_INJECT_ARMED] !== 1'b1)
      fail($sformatf("inject not armed: STATUS %h", status));
    issue_in_bank(bank, 6'($urandom_range(63, 0)), 1'b1, tag);
    link = $urandom_range(3, 0);
    queue_completion(link, tag, poison, 1'b1, 0);
  endtask

  task automatic check_counters(int corrected, int uncorrected, string what);
    expect_register(REG_ERR_CORRECTED, 32'(corrected), 32'hFFFF_FFFF, what);
    expect_register(REG_ERR_UNCORRECTED, 32'(uncorrected), 32'hFFFF_FFFF, what);
  endtask

  // Malformed groups are the first lines of every slot after power-on. All
  // four beats of a group carry one index, index k in bank k, so three beat
  // positions of each slot hold only the copy of the first beat. Back to
  // back on one link, the two groups of a bank fill both slots of the link.
  // A malformed line holds valid codewords and reads back without an ECC
  // event.
  task automatic first_lines_malformed();
    int tags [$];
    int bank_tags [4][$];

    issue_requests(32, 1'b1, tags);
    foreach (tags[index])
      bank_tags[tags[index] / 256].push_back(tags[index]);
    for (int bank = 0; bank < 4; bank++)
      if (bank_tags[bank].size() != 8)
        fail($sformatf("%0d of 32 tags issued in bank %0d", bank_tags[bank].size(), bank));
    for (int link = 0; link < 4; link++) begin
      for (int turn = 0; turn < 4; turn++) begin
        int bank;
        bank = (link + turn) % 4;
        for (int group = 0; group < 2 && bank_tags[bank].size() > 0; group++) begin
          int tag;
          int group_tags [4];
          int beats [4];
          tag = bank_tags[bank].pop_front();
          for (int index = 0; index < 4; index++) begin
            group_tags[index] = tag;
            beats[index]      = bank;
          end
          model.expect_line(tag, 512'h0, 1'b0, 7'd0, 2'(link));
          model.expect_fault(tag, 1'b0, 4'h0, 1'b0);
          queue_raw(link, group_tags, beats, tag);
        end
      end
    end
    wait_until_drained(1000, "first lines malformed");
    expect_register(REG_ERR_MALFORMED, 32'd32, 32'hFFFF_FFFF, "first lines malformed");
    check_counters(0, 0, "first lines malformed");
    ahb_write(REG_CLEAR, 32'hFF);
  endtask

  // One line per injection into a tag of the bank from the pools, with the
  // next injection armed once the line has taken the last one
  task automatic inject_next_line(int bank, int beat, bit double, int bit_a, int bit_b, int link,
                                  output int tag);
    logic [31:0] status;
    int          waited;

    ahb_write(REG_INJECT, {8'h0, 8'(bit_b), 8'(bit_a), 1'b0, 1'b0, 2'(bank), 2'(beat), double, 1'b1});
    waited = 0;
    while (pool[bank].size() == 0) begin
      next_cycle();
      waited++;
      if (waited > 200) begin
        fail($sformatf("no tag of bank %0d issued in 200 cycles", bank));
        finish_bench();
      end
    end
    tag = pool[bank].pop_front();
    queue_completion(link, tag, 4'b0000, 1'b1, 0);
    if (double)
      model.expect_fault(tag, 1'b1, ~(4'b0001 << beat), beat != 0);
    wait_sent(tag, 100);
    step(4);
    waited = 0;
    do begin
      read_status(status);
      waited++;
    end while (status[STATUS_INJECT_ARMED] === 1'b1 && waited < 20);
    if (status[STATUS_INJECT_ARMED] !== 1'b0)
      fail($sformatf("injection into bank %0d beat %0d bit %0d not taken by the line of tag %0d",
                     bank, beat, bit_a, tag));
  endtask

  // Every codeword bit of every beat in every bank, one line each, the banks
  // in turn. A single flip is corrected, and the first index past a beat's
  // codeword flips nothing. Each data and line flag bit is then flipped
  // together with check bit (index mod 9) of its beat, which the code must
  // detect.
  task automatic codeword_sweep();
    int corrected;
    int uncorrected;
    int lines;
    int tag;

    generator_defaults();
    gen_relaxed_percent = 100;
    gen_max_outstanding = 48;
    gen_issue           = 1'b1;
    corrected   = 0;
    uncorrected = 0;
    lines       = 0;
    for (int beat = 0; beat < 4; beat++) begin
      int bits;
      bits = (beat == 0) ? 148 : 137;
      for (int bit_a = 0; bit_a <= bits; bit_a++) begin
        for (int bank = 0; bank < 4; bank++) begin
          inject_next_line(bank, beat, 1'b0, bit_a, 0, lines % 4, tag);
          lines++;
          if (bit_a < bits)
            corrected++;
        end
      end
      for (int bit_a = 0; bit_a < bits; bit_a++) begin
        if (bit_a >= 128 && bit_a <= 136)
          continue;
        for (int bank = 0; bank < 4; bank++) begin
          inject_next_line(bank, beat, 1'b1, bit_a, 128 + bit_a % 9, lines % 4, tag);
          lines++;
          uncorrected++;
        end
      end
      wait_delivered(tag, 300);
      step(10);
      check_counters(corrected, uncorrected, $sformatf("codeword sweep of beat %0d", beat));
      expect_register(REG_ERR_LOG, {1'b1, 18'h0, 1'b0, 2'b00, 10'(tag)}, 32'h8000_13FF,
                      $sformatf("ERR_LOG after the codeword sweep of beat %0d", beat));
    end
    gen_issue = 1'b0;
    $display("ecc: %0d lines in the codeword sweep, %0d corrected, %0d uncorrectable",
             lines, corrected, uncorrected);
    drain_pools("codeword sweep drain");
    ahb_write(REG_CLEAR, 32'hFF);
  endtask

  task automatic test_ecc();
    logic [31:0] value;
    int          tag;
    int          tag_a;
    int          tag_b;
    int          corrected;
    int          uncorrected;
    int          bank;

    generator_defaults();
    first_lines_malformed();
    corrected   = 0;
    uncorrected = 0;

    // Correctable: data, check and meta bits of every beat and bank
    for (int trial = 0; trial < 10; trial++) begin
      int beat;
      int bit_a;
      bank = trial % 4;
      case (trial)
        0: begin beat = 1; bit_a = 77;  end
        1: begin beat = 2; bit_a = 130; end
        2: begin beat = 0; bit_a = 137; end
        3: begin beat = 0; bit_a = 140; end
        4: begin beat = 0; bit_a = 145; end
        5: begin beat = 0; bit_a = 147; end
        6: begin beat = 3; bit_a = 0;   end
        7: begin beat = 0; bit_a = 136; end
        8: begin beat = 3; bit_a = 127; end
        default: begin beat = 0; bit_a = 144; end
      endcase
      inject_line(bank, beat, 1'b0, bit_a, 0, (trial == 2) ? 4'b1000 : 4'b0000, tag);
      wait_delivered(tag, 300);
      corrected++;
      read_status(value);
      if (value[STATUS_INJECT_ARMED] !== 1'b0)
        fail($sformatf("inject still armed after the line of tag %0d", tag));
      check_counters(corrected, uncorrected, $sformatf("single error beat %0d bit %0d", beat, bit_a));
    end

    // Meta bit index on beats 1 to 3 flips nothing
    inject_line(1, 2, 1'b0, 140, 0, 4'b0000, tag);
    wait_delivered(tag, 300);
    check_counters(corrected, uncorrected, "meta index on beat 2");

    // Poison on beat 3 only (C1)
    issue_in_bank(3, 6'd9, 1'b1, tag);
    queue_completion(2, tag, 4'b1000, 1'b0, 0);
    wait_delivered(tag, 300);

    // Uncorrectable: data pairs, data with check, meta pairs
    for (int trial = 0; trial < 6; trial++) begin
      int beat;
      int bit_a;
      int bit_b;
      int link_logged;
      bank = (trial + 1) % 4;
      case (trial)
        0: begin beat = 0; bit_a = 5;   bit_b = 100; end
        1: begin beat = 1; bit_a = 0;   bit_b = 127; end
        2: begin beat = 2; bit_a = 64;  bit_b = 129; end
        3: begin beat = 3; bit_a = 128; bit_b = 136; end
        4: begin beat = 0; bit_a = 137; bit_b = 141; end
        default: begin beat = 0; bit_a = 12; bit_b = 143; end
      endcase
      inject_line(bank, beat, 1'b1, bit_a, bit_b, 4'b0000, tag);
      model.expect_fault(tag, 1'b1, ~(4'b0001 << beat), beat != 0);
      link_logged = model.line[tag].link;
      wait_delivered(tag, 300);
      uncorrected++;
      check_counters(corrected, uncorrected, $sformatf("double error beat %0d bits %0d %0d", beat, bit_a, bit_b));
      expect_register(REG_ERR_LOG, {1'b1, 18'h0, 1'b0, 2'(link_logged), 10'(tag)},
                      32'h8000_1FFF, "ERR_LOG after double error");
    end

    // Counter and log clearing
    ahb_write(REG_CLEAR, 32'h01);
    check_counters(0, uncorrected, "CLEAR corrected");
    ahb_write(REG_CLEAR, 32'h02);
    check_counters(0, 0, "CLEAR uncorrected");
    ahb_write(REG_CLEAR, 32'h80);
    expect_register(REG_ERR_LOG, 32'h0, 32'h8000_0000, "CLEAR log");
    drain_pools("ecc pools");
    check_quiet("ecc lines", 1'b1);
    codeword_sweep();
    check_quiet("codeword sweep", 1'b1);

    // Tag context index 34 (bit_a 98) is beyond the entry and flips nothing
    ahb_write(REG_INJECT, {8'h0, 8'h0, 8'd98, 1'b0, 1'b1, 2'd0, 2'd0, 1'b0, 1'b1});
    issue_one(6'd7, 1'b1, 0, tag);
    step(20);
    read_status(value);
    if (value[STATUS_INJECT_ARMED] !== 1'b0)
      fail($sformatf("relaxed entry did not take the empty injection: STATUS %h", value));
    queue_completion(2, tag, 4'b0000, 1'b1, 0);
    wait_delivered(tag, 300);
    expect_register(REG_ERR_PARITY, 32'd0, 32'hFFFF_FFFF, "tag context index beyond the entry");

    // Tag context parity on a relaxed entry, parity bit 33 with bit_a[7:6] set:
    // the line is flagged and no domain stops
    ahb_write(REG_INJECT, {8'h0, 8'h0, 8'd161, 1'b0, 1'b1, 2'd0, 2'd0, 1'b0, 1'b1});
    issue_one(6'd7, 1'b1, 0, tag);
    step(20);
    read_status(value);
    if (value[STATUS_INJECT_ARMED] !== 1'b0)
      fail($sformatf("relaxed entry did not take the injection: STATUS %h", value));
    queue_completion(2, tag, 4'b0010, 1'b1, 0);
    model.expect_context_fault(tag);
    wait_delivered(tag, 300);
    read_status(value);
    if (value[STATUS_FATAL] !== 1'b1)
      fail($sformatf("no fatal status after a relaxed parity error: STATUS %h", value));
    expect_register(REG_ERR_PARITY, 32'd1, 32'hFFFF_FFFF, "relaxed parity count");
    expect_register(REG_ERR_LOG, {1'b1, 18'h0, 1'b1, 2'b00, 10'(tag)}, 32'h8000_13FF,
                    "ERR_LOG after relaxed parity error");
    issue_one(6'd7, 1'b0, 0, tag);
    queue_completion(1, tag, 4'b0000, 1'b1, 0);
    wait_delivered(tag, 300);

    // Tag context parity (C6): the head entry of a two-entry domain is corrupted,
    // and its line also takes a double error, which is logged as parity
    ahb_write(REG_INJECT, {8'h0, 8'h0, 8'd3, 1'b0, 1'b1, 2'd0, 2'd0, 1'b0, 1'b1});
    issue_one(6'd5, 1'b0, 0, tag_a);
    issue_one(6'd5, 1'b0, 0, tag_b);
    step(20);
    read_status(value);
    if (value[STATUS_INJECT_ARMED] !== 1'b0)
      fail($sformatf("tag context injection not taken: STATUS %h", value));
    ahb_write(REG_INJECT, {8'h0, 8'd9, 8'd70, 1'b0, 1'b0, 2'(tag_a / 256), 2'd2, 1'b1, 1'b1});
    queue_completion(0, tag_a, 4'b0000, 1'b0, 0);
    model.expect_fault(tag_a, 1'b1, 4'b1011, 1'b1);
    model.expect_context_fault(tag_a);
    queue_completion(1, tag_b, 4'b0000, 1'b0, 0);
    wait_delivered(tag_a, 300);
    expect_register(REG_ERR_UNCORRECTED, 32'd1, 32'hFFFF_FFFF, "double error with parity error");
    step(100);
    if (!model.outstanding[tag_b])
      fail("domain went on after a tag context parity error");
    read_status(value);
    if (value[STATUS_FATAL] !== 1'b1)
      fail($sformatf("no fatal status after a parity error: STATUS %h", value));
    expect_register(REG_ERR_PARITY, 32'd2, 32'hFFFF_FFFF, "parity count");
    expect_register(REG_ERR_LOG, {1'b1, 18'h0, 1'b1, 2'b00, 10'(tag_a)}, 32'h8000_13FF,
                    "ERR_LOG after parity error");

    // Other domains keep going
    generator_defaults();
    gen_issue           = 1'b1;
    gen_complete        = 1'b1;
    gen_issue_limit     = 200;
    gen_domains_in_turn = 1'b1;
    gen_domain_next     = 6;
    gen_relaxed_percent = 0;
    wait_issued(200, 1000);
    drain_pools("after parity error");

    // Reset clears the stopped domain
    assert_reset(4);
    release_reset();
    wait_open();
    read_status(value);
    if (value[STATUS_FATAL] !== 1'b0)
      fail($sformatf("fatal status survives reset: STATUS %h", value));
    issue_one(6'd5, 1'b0, 0, tag);
    queue_completion(3, tag, 4'b0000, 1'b1, 0);
    wait_delivered(tag, 300);
    check_quiet("ecc", 1'b1);
  endtask

  // ==========================================================================
  // Test: every domain value
  // ==========================================================================

  task automatic test_domains();
    bit seen [NUM_TAGS];
    int distinct;

    generator_defaults();
    for (int tag = 0; tag < NUM_TAGS; tag++)
      seen[tag] = 1'b0;

    // Every tag outstanding at once, domains in turn, completed in random order
    gen_domains_in_turn = 1'b1;
    gen_relaxed_percent = 10;
    gen_max_outstanding = 2000;
    gen_issue_limit     = 1024;
    gen_issue           = 1'b1;
    wait_issued(1024, 3000);
    step(20);
    for (int tag = 0; tag < NUM_TAGS; tag++)
      if (model.outstanding[tag])
        seen[tag] = 1'b1;
    distinct = 0;
    foreach (seen[tag])
      if (seen[tag])
        distinct++;
    if (distinct != 1024)
      fail($sformatf("only %0d distinct tags outstanding after 1024 issues", distinct));

    // One more request must wait for a free tag
    gen_issue_limit = 1025;
    step(30);
    if (model.outstanding_count != 1024)
      fail($sformatf("%0d tags outstanding, expected 1024", model.outstanding_count));
    gen_bank_mode   = BANKS_RANDOM;
    gen_pick_window = 1024;
    gen_complete    = 1'b1;
    wait_until_drained(20000, "domains round 1");

    // Second round with reuse of the freed tags
    generator_defaults();
    gen_domains_in_turn = 1'b1;
    gen_relaxed_percent = 50;
    gen_bank_mode       = BANKS_RANDOM;
    gen_pick_window     = 64;
    gen_issue_limit     = 1500;
    gen_max_outstanding = NUM_TAGS;
    gen_issue           = 1'b1;
    gen_complete        = 1'b1;
    wait_issued(1500, 6000);
    drain_pools("domains round 2");

    // Every tag can be outstanding again after the reuse, all strict. The lines
    // then come back in issue order, so each tag reaches the head of its domain
    // before its own completion is written.
    generator_defaults();
    gen_domains_in_turn = 1'b1;
    gen_relaxed_percent = 0;
    gen_max_outstanding = 2000;
    gen_issue_limit     = NUM_TAGS;
    gen_issue           = 1'b1;
    wait_issued(NUM_TAGS, 3000);
    step(20);
    if (model.outstanding_count != NUM_TAGS)
      fail($sformatf("%0d tags outstanding after reuse, expected %0d", model.outstanding_count, NUM_TAGS));
    gen_pick_window = 1;
    gen_shuffle     = 1'b0;
    gen_complete    = 1'b1;
    wait_until_drained(20000, "domains round 3");
    check_quiet("domains", 1'b1);

    // Tag context write buffer: entries of other SRAMs leaving from behind a
    // pile for one, then strict lines of all domains in one bank with
    // the buffer at its depth
    wbuf_other_rams();
    check_quiet("wbuf other rams", 1'b1);
    test_wbuf();
  endtask

  // Bank 0 holds strict lines of domains 0 to 3, written while the host port
  // is held, and the other banks relaxed tags that wait. Once the port opens,
  // bank 0 is read in every cycle while requests keep coming: the strict ones
  // take bank 0 tags and write old tails of bank 0, which pile up in the
  // write buffer, and the relaxed ones take tags of the other banks, whose
  // own entries enter behind that pile and leave for their SRAMs from there.
  // The domains keep bit 2 clear, and the relaxed lines are completed last,
  // so that their entries come back from the SRAMs.
  task automatic wbuf_other_rams();
    generator_defaults();
    policy_bank         = 0;
    policy_domains      = 4;
    policy_domain_base  = 0;
    policy_strict_count = 0;
    for (int round = 0; round < 3; round++) begin
      // Issues, then the bank 0 lines written with the host port held
      gen_issue_limit = gen_issued + 96;
      gen_issue       = 1'b1;
      wait_issued(gen_issue_limit, 1000);
      gen_issue       = 1'b0;
      ready_percent   = 0;
      gen_bank_mode   = BANKS_SINGLE;
      gen_single_bank = 0;
      gen_pick_window = 1;
      gen_complete    = 1'b1;
      while (pool[0].size() > 0)
        next_cycle();
      gen_complete = 1'b0;
      wait_links_empty(400, $sformatf("wbuf other rams round %0d", round));
      step(16);

      // Reads of bank 0 in every cycle, requests in every cycle
      ready_percent   = 100;
      gen_issue_limit = gen_issued + 32;
      gen_issue       = 1'b1;
      step(40);
      gen_issue = 1'b0;
    end
    policy_bank = -1;
    drain_pools("wbuf other rams drain");
  endtask

  // ==========================================================================
  // Test: spurious, duplicate and malformed completions, credit overrun
  // ==========================================================================

  // A spurious completion for every tag, before any tag is issued after reset
  task automatic spurious_every_tag();
    for (int index = 0; index < 256; index++) begin
      for (int link = 0; link < 4; link++) begin
        int tag;
        tag = ((link + index) % 4) * 256 + index;
        queue_spurious(link, tag);
        void'(model.discard(tag, 1'b0));
      end
    end
    wait_links_empty(3000, "spurious completions for every tag");
    step(20);
    expect_register(REG_ERR_SPURIOUS, 32'(model.spurious_count), 32'hFFFF_FFFF,
                    "spurious completions for every tag");
  endtask

  // Each round issues one relaxed tag in every bank, the lowest free one,
  // and completes it as the only written line of its bank. Once it is
  // delivered, and before its bank allocates again, a second completion for
  // the free tag must be discarded as spurious. The tag is then issued again
  // and held, so that the next round reaches the next tag. The offer loaded
  // at the last issue of a round predates the deliveries, so a spare request
  // takes it first and its line is delivered before the next round.
  task automatic tag_sweep();
    int probes [$];
    int holders [$];
    int spare [$];
    bit reached [NUM_TAGS];
    int count;

    for (int tag = 0; tag < NUM_TAGS; tag++)
      reached[tag] = 1'b0;
    for (int round = 0; round < 256; round++) begin
      issue_requests(4, 1'b1, probes);
      foreach (probes[index]) begin
        reached[probes[index]] = 1'b1;
        queue_completion(probes[index] / 256, probes[index], 4'b0000, 1'b1, 0);
      end
      foreach (probes[index])
        wait_delivered(probes[index], 300);
      foreach (probes[index]) begin
        queue_spurious(probes[index] / 256, probes[index]);
        void'(model.discard(probes[index], 1'b1));
      end
      wait_links_empty(200, "second completions of the tag sweep");
      step(12);
      if (round == 255)
        break;
      issue_requests(1, 1'b1, spare);
      queue_completion(spare[0] / 256, spare[0], 4'b0000, 1'b1, 0);
      issue_requests(4, 1'b1, holders);
      foreach (holders[index])
        pool[holders[index] / 256].push_back(holders[index]);
      wait_delivered(spare[0], 300);
    end
    count = 0;
    foreach (reached[tag])
      if (reached[tag])
        count++;
    $display("errors: tag sweep reached %0d tags", count);
    if (count != NUM_TAGS)
      fail($sformatf("tag sweep reached %0d of %0d tags, the allocator offering the lowest free tag",
                     count, NUM_TAGS));
    drain_pools("tag sweep drain");
    expect_register(REG_ERR_SPURIOUS, 32'(model.spurious_count), 32'hFFFF_FFFF, "tag sweep");
  endtask

  task automatic test_errors();
    int tag;
    int tag_a;
    int tag_b;
    int tags [4];
    int beats [4];
    int spurious;
    logic [31:0] value;
    ahb_t        transfers [$];

    generator_defaults();
    model.clear_discards();
    spurious_every_tag();
    tag_sweep();
    ahb_write(REG_CLEAR, 32'h04);
    generator_defaults();
    early_beat_trials(spurious);
    drain_pools("early beat drain");
    expect_register(REG_ERR_SPURIOUS, 32'(spurious), 32'hFFFF_FFFF, "early beats");

    generator_defaults();
    ahb_write(REG_CLEAR, 32'hFF);
    model.clear_discards();
    for (int link = 0; link < 4; link++)
      link_overrun_cycles[link] = 0;

    // Spurious: free tags
    for (int trial = 0; trial < 3; trial++) begin
      tag = random_free_tag(trial);
      for (int index = 0; index < 4; index++) begin
        tags[index]  = tag;
        beats[index] = (index + trial) % 4;
      end
      queue_raw(trial, tags, beats, -1);
      void'(model.discard(tag, 1'b0));
      step(40);
    end
    expect_register(REG_ERR_SPURIOUS, 32'(model.spurious_count), 32'hFFFF_FFFF, "spurious");

    // Duplicate of a strict line held behind its domain head
    issue_one(6'd20, 1'b0, 0, tag_a);
    issue_one(6'd20, 1'b0, 0, tag_b);
    queue_completion(0, tag_b, 4'b0000, 1'b1, 0);
    wait_sent(tag_b, 100);
    step(20);
    for (int index = 0; index < 4; index++) begin
      tags[index]  = tag_b;
      beats[index] = index;
    end
    queue_raw(1, tags, beats, -1);
    if (!model.discard(tag_b, 1'b0))
      fail($sformatf("model counts the second completion of tag %0d as spurious", tag_b));
    step(40);
    expect_register(REG_ERR_DUPLICATE, 32'(model.duplicate_count), 32'hFFFF_FFFF, "duplicate");

    // More duplicates of the held line, up to a count of ten
    for (int trial = 0; trial < 9; trial++) begin
      queue_raw(trial % 4, tags, beats, -1);
      if (!model.discard(tag_b, 1'b0))
        fail($sformatf("model counts completion %0d of tag %0d as spurious", trial + 3, tag_b));
      step(40);
    end

    // The read word of a counter takes the write data bit of the same index
    // from the transfer ahead of it, so each read follows a write that leaves
    // ERR_DUPLICATE alone, with bit 3 set and clear. Back-to-back reads see
    // random write data.
    transfers.delete();
    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ID, 32'hFFFF_FFFF));
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ERR_DUPLICATE, 32'h0));
    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ERR_DUPLICATE, 32'hFFFF_FFFF));
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ERR_DUPLICATE, 32'h0));
    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_BIST_CTRL, 32'hFFFF_FFFE));
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ERR_DUPLICATE, 32'h0));
    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_CLEAR, 32'hFFFF_FFF3));
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ERR_DUPLICATE, 32'h0));
    for (int index = 0; index < 8; index++)
      transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ERR_DUPLICATE, 32'h0));
    ahb_run(transfers);
    foreach (transfers[index])
      if (!transfers[index].write && transfers[index].rdata !== 32'(model.duplicate_count))
        fail($sformatf("duplicate: read %0d of ERR_DUPLICATE gives %h, expected %h",
                       index, transfers[index].rdata, 32'(model.duplicate_count)));
    expect_register(REG_ERR_SPURIOUS, 32'(model.spurious_count), 32'hFFFF_FFFF,
                    "CLEAR of other counters");
    queue_completion(2, tag_a, 4'b0000, 1'b0, 0);
    wait_delivered(tag_b, 300);

    // Malformed: a beat with another tag
    issue_one(6'd21, 1'b0, 0, tag);
    tags[0] = tag;
    tags[1] = tag;
    tags[2] = tag ^ 10'h100;
    tags[3] = tag;
    for (int index = 0; index < 4; index++)
      beats[index] = index;
    model.expect_line(tag, 512'h0, 1'b0, 7'd0, 2'd3);
    model.expect_fault(tag, 1'b0, 4'h0, 1'b0);
    queue_raw(3, tags, beats, tag);
    wait_delivered(tag, 300);

    // Malformed: a repeated beat index
    issue_one(6'd22, 1'b1, 0, tag);
    for (int index = 0; index < 4; index++)
      tags[index] = tag;
    beats[0] = 0;
    beats[1] = 1;
    beats[2] = 1;
    beats[3] = 3;
    model.expect_line(tag, 512'h0, 1'b0, 7'd0, 2'd2);
    model.expect_fault(tag, 1'b0, 4'h0, 1'b0);
    queue_raw(2, tags, beats, tag);
    wait_delivered(tag, 300);

    // Second completion while the line waits at the host port. The line on
    // the port has been retired, so the completion is spurious.
    expect_register(REG_ERR_SPURIOUS, 32'(model.spurious_count), 32'hFFFF_FFFF,
                    "before late second completion");
    issue_one(6'd24, 1'b1, 0, tag);
    ready_percent = 0;
    queue_completion(0, tag, 4'b0000, 1'b1, 0);
    wait_sent(tag, 100);
    step(30);
    if (!line_waiting || int'(held_tag) != tag)
      fail($sformatf("line of tag %0d not waiting at the host port", tag));
    queue_spurious(1, tag);
    void'(model.discard(tag, 1'b1));
    step(40);
    ready_percent = 100;
    wait_delivered(tag, 300);
    expect_register(REG_ERR_SPURIOUS, 32'(model.spurious_count), 32'hFFFF_FFFF, "late second completion");
    expect_register(REG_ERR_DUPLICATE, 32'(model.duplicate_count), 32'hFFFF_FFFF, "late second completion");

    // Beats out of index order with poison on the last index only
    issue_one(6'd23, 1'b0, 0, tag);
    queue_completion(1, tag, 4'b1000, 1'b1, 0);
    wait_delivered(tag, 300);
    expect_register(REG_ERR_MALFORMED, 32'd2, 32'hFFFF_FFFF, "malformed");

    // Credit overrun: links 0 and 2 ignore their credits while all links fill one bank
    gen_issue = 1'b1;
    gen_issue_limit = 240;
    wait_issued(240, 1000);
    step(10);
    link_ignore_credit[0] = 1'b1;
    link_ignore_credit[2] = 1'b1;
    gen_bank_mode   = BANKS_SINGLE;
    gen_single_bank = 1;
    gen_pick_window = 64;
    gen_complete    = 1'b1;
    step(400);
    link_ignore_credit[0] = 1'b0;
    link_ignore_credit[2] = 1'b0;
    drain_pools("credit overrun");
    $display("errors: links 0 and 2 waited %0d and %0d cycles on ready",
             link_overrun_cycles[0], link_overrun_cycles[2]);
    if (link_overrun_cycles[0] == 0 || link_overrun_cycles[2] == 0)
      fail("links 0 and 2 never ran past their credits");
    expect_register(REG_ERR_CREDIT, 32'(link_overrun_cycles[0] + link_overrun_cycles[2]),
                    32'hFFFF_FFFF, "credit overrun");

    // Counters and per-counter clear
    expect_register(REG_ERR_SPURIOUS, 32'(model.spurious_count), 32'hFFFF_FFFF, "spurious at end");
    expect_register(REG_ERR_DUPLICATE, 32'(model.duplicate_count), 32'hFFFF_FFFF, "duplicate at end");
    expect_register(REG_ERR_MALFORMED, 32'd2, 32'hFFFF_FFFF, "malformed at end");
    expect_register(REG_ERR_CORRECTED, 32'd0, 32'hFFFF_FFFF, "corrected at end");
    expect_register(REG_ERR_UNCORRECTED, 32'd0, 32'hFFFF_FFFF, "uncorrected at end");
    expect_register(REG_ERR_PARITY, 32'd0, 32'hFFFF_FFFF, "parity at end");
    expect_register(REG_ERR_LOG, 32'd0, 32'h8000_0000, "log at end");

    // Every counter read right after a write of all ones to ID
    transfers.delete();
    for (logic [31:0] addr = REG_ERR_CORRECTED; addr <= REG_ERR_PARITY; addr += 4) begin
      transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ID, 32'hFFFF_FFFF));
      transfers.push_back(ahb_item(AHB_OURS, 1'b0, addr, 32'h0));
    end
    ahb_run(transfers);
    begin
      logic [31:0] counts [7];
      counts = '{32'd0, 32'd0, 32'(model.spurious_count), 32'(model.duplicate_count), 32'd2,
                 32'(link_overrun_cycles[0] + link_overrun_cycles[2]), 32'd0};
      for (int index = 0; index < 7; index++)
        if (transfers[2 * index + 1].rdata !== counts[index])
          fail($sformatf("counter 0x%02h reads %h after a write to ID, expected %h",
                         transfers[2 * index + 1].addr, transfers[2 * index + 1].rdata,
                         counts[index]));
    end

    read_status(value);
    if (value[STATUS_FATAL] !== 1'b0)
      fail($sformatf("errors made the block fatal: STATUS %h", value));
    ahb_write(REG_CLEAR, 32'h04);
    expect_register(REG_ERR_SPURIOUS, 32'd0, 32'hFFFF_FFFF, "CLEAR spurious");
    expect_register(REG_ERR_DUPLICATE, 32'(model.duplicate_count), 32'hFFFF_FFFF, "CLEAR spurious only");
    ahb_write(REG_CLEAR, 32'h08);
    expect_register(REG_ERR_DUPLICATE, 32'd0, 32'hFFFF_FFFF, "CLEAR duplicate");
    expect_register(REG_ERR_MALFORMED, 32'd2, 32'hFFFF_FFFF, "CLEAR duplicate only");
    ahb_write(REG_CLEAR, 32'h10);
    expect_register(REG_ERR_MALFORMED, 32'd0, 32'hFFFF_FFFF, "CLEAR malformed");
    ahb_write(REG_CLEAR, 32'h20);
    check_quiet("errors", 1'b1);
  endtask

  // ==========================================================================
  // Test: register access
  // ==========================================================================

  task automatic test_regs();
    ahb_t        transfers [$];
    logic [31:0] pattern;
    logic [31:0] value;
    int          tag;
    ahb_t        item;

    generator_defaults();

    // Reset values
    expect_register(REG_ID, {24'h524F00, 8'(num_domains)}, 32'hFFFF_FFFF, "reset value");
    expect_register(REG_STATUS, 32'h1, 32'h7F, "reset value");
    expect_register(REG_BIST_RESULT, 32'h0, 32'h00FF_FFFF, "reset value");
    expect_register(REG_INJECT, 32'h0, INJECT_FIELDS, "reset value");
    for (logic [31:0] addr = REG_ERR_CORRECTED; addr <= REG_ERR_LOG; addr += 4)
      expect_register(addr, 32'h0, 32'hFFFF_FFFF, "reset value");

    // Unmapped offsets read zero and ignore writes, and so do the bits of
    // ORDER_CTRL other than FORCE_STRICT
    for (logic [31:0] addr = REG_ORDER_CTRL; addr < 32'h100; addr += 4) begin
      ahb_write(addr, (addr == REG_ORDER_CTRL) ? ~FORCE_STRICT : 32'hFFFF_FFFF);
      expect_register(addr, 32'h0, 32'hFFFF_FFFF, "unmapped offset");
    end
    expect_register(REG_INJECT, 32'h0, INJECT_FIELDS, "after unmapped writes");
    expect_register(REG_STATUS, 32'h1, 32'h7F, "after unmapped writes");

    // Read-only registers ignore writes
    ahb_write(REG_ID, 32'hFFFF_FFFF);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_BIST_RESULT, 32'hFFFF_FFFF);
    ahb_write(REG_ERR_SPURIOUS, 32'hFFFF_FFFF);
    ahb_write(REG_ERR_LOG, 32'hFFFF_FFFF);
    expect_register(REG_ID, {24'h524F00, 8'(num_domains)}, 32'hFFFF_FFFF, "ID after write");
    expect_register(REG_STATUS, 32'h1, 32'h7F, "STATUS after write");
    expect_register(REG_BIST_RESULT, 32'h0, 32'h00FF_FFFF, "BIST_RESULT after write");
    expect_register(REG_ERR_SPURIOUS, 32'h0, 32'hFFFF_FFFF, "counter after write");
    expect_register(REG_ERR_LOG, 32'h0, 32'hFFFF_FFFF, "ERR_LOG after write");

    // INJECT fields, unarmed
    for (int trial = 0; trial < 4; trial++) begin
      pattern = (trial == 0) ? 32'hFFFF_FFFE : ($urandom() & ~32'h1);
      ahb_write(REG_INJECT, pattern);
      expect_register(REG_INJECT, pattern, INJECT_FIELDS, "INJECT fields");
    end
    read_status(value);
    if (value[STATUS_INJECT_ARMED] !== 1'b0)
      fail("unarmed INJECT write armed an injection");

    // Only haddr[7:2] decoded
    expect_register(32'h100, {24'h524F00, 8'(num_domains)}, 32'hFFFF_FFFF, "ID alias");
    expect_register(32'hFFFF_FF00, {24'h524F00, 8'(num_domains)}, 32'hFFFF_FFFF, "ID alias");
    ahb_write(32'h0000_0210, 32'h0012_3400);
    expect_register(REG_INJECT, 32'h0012_3400, INJECT_FIELDS, "INJECT alias");

    // Byte size still writes the whole word
    transfers.delete();
    item      = ahb_item(AHB_OURS, 1'b1, REG_INJECT, 32'h00AB_CD0C);
    item.size = 3'b000;
    transfers.push_back(item);
    ahb_run(transfers);
    expect_register(REG_INJECT, 32'h00AB_CD0C, INJECT_FIELDS, "byte-size write");

    // Back-to-back transfers, reads right after writes
    transfers.delete();
    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_INJECT, 32'h0055_AA2A));
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_INJECT, 32'h0));
    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_INJECT, 32'h00AA_5554));
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_INJECT, 32'h0));
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ID, 32'h0));
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_STATUS, 32'h0));
    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_INJECT, 32'h0));
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_INJECT, 32'h0));
    ahb_run(transfers);
    if ((transfers[1].rdata & INJECT_FIELDS) !== 32'h0055_AA2A)
      fail($sformatf("back-to-back: INJECT reads %h after write", transfers[1].rdata));
    if ((transfers[3].rdata & INJECT_FIELDS) !== 32'h00AA_5554)
      fail($sformatf("back-to-back: INJECT reads %h after second write", transfers[3].rdata));
    if (transfers[4].rdata !== {24'h524F00, 8'(num_domains)})
      fail($sformatf("back-to-back: ID reads %h", transfers[4].rdata));
    if ((transfers[5].rdata & 32'h7F) !== 32'h1)
      fail($sformatf("back-to-back: STATUS reads %h", transfers[5].rdata));
    if ((transfers[7].rdata & INJECT_FIELDS) !== 32'h0)
      fail($sformatf("back-to-back: INJECT reads %h after clearing", transfers[7].rdata));

    // Wait states from another slave, idle and busy cycles with select high
    transfers.delete();
    item       = ahb_item(AHB_OTHER, 1'b1, REG_INJECT, 32'h00DE_AD7E);
    item.waits = 3;
    transfers.push_back(item);
    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_INJECT, 32'h0013_5724));
    item       = ahb_item(AHB_OTHER, 1'b0, REG_ID, 32'h0);
    item.waits = 2;
    transfers.push_back(item);
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_INJECT, 32'h0));
    transfers.push_back(ahb_item(AHB_IDLE, 1'b1, REG_INJECT, 32'h00FF_FF7E));
    transfers.push_back(ahb_item(AHB_BUSY, 1'b1, REG_INJECT, 32'h00FF_FF7E));
    item       = ahb_item(AHB_OTHER, 1'b1, REG_INJECT, 32'h0077_7776);
    item.waits = 5;
    transfers.push_back(item);
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_INJECT, 32'h0));
    ahb_run(transfers);
    if ((transfers[3].rdata & INJECT_FIELDS) !== 32'h0013_5724)
      fail($sformatf("wait states: INJECT reads %h", transfers[3].rdata));
    if ((transfers[7].rdata & INJECT_FIELDS) !== 32'h0013_5724)
      fail($sformatf("idle and busy cycles wrote INJECT: reads %h", transfers[7].rdata));
    ahb_write(REG_INJECT, 32'h0);

    // BIST_CTRL with bit 0 clear starts nothing, write-only registers read 0
    ahb_write(REG_BIST_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_STATUS, 32'h1, 32'h7F, "BIST_CTRL without start");
    expect_register(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "write-only register");
    expect_register(REG_CLEAR, 32'h0, 32'hFFFF_FFFF, "write-only register");

    // Arm clears when the injection is taken (index beyond the codeword)
    ahb_write(REG_INJECT, {8'h0, 8'h0, 8'd200, 1'b0, 1'b0, 2'd2, 2'd1, 1'b0, 1'b1});
    read_status(value);
    if (value[STATUS_INJECT_ARMED] !== 1'b1)
      fail($sformatf("arm not shown in STATUS %h", value));
    expect_register(REG_INJECT, 32'h1, 32'h1, "arm bit");
    ahb_write(REG_INJECT, 32'h0012_3400);
    expect_register(REG_INJECT, {8'h0, 8'h0, 8'd200, 1'b0, 1'b0, 2'd2, 2'd1, 1'b0, 1'b1},
                    INJECT_FIELDS, "write while armed");
    issue_in_bank(2, 6'd3, 1'b0, tag);
    queue_completion(0, tag, 4'b0000, 1'b1, 0);
    wait_delivered(tag, 300);
    read_status(value);
    if (value[STATUS_INJECT_ARMED] !== 1'b0)
      fail($sformatf("arm not cleared after the line: STATUS %h", value));
    expect_register(REG_INJECT, 32'h0, 32'h1, "arm bit after the line");
    drain_pools("regs pools");

    // CLEAR hits only the chosen counter
    queue_spurious(3, random_free_tag(3));
    step(40);
    expect_register(REG_ERR_SPURIOUS, 32'd1, 32'hFFFF_FFFF, "spurious event");
    ahb_write(REG_CLEAR, 32'h7B);
    expect_register(REG_ERR_SPURIOUS, 32'd1, 32'hFFFF_FFFF, "CLEAR other bits");
    ahb_write(REG_CLEAR, 32'h04);
    expect_register(REG_ERR_SPURIOUS, 32'd0, 32'hFFFF_FFFF, "CLEAR bit 2");
    check_quiet("regs", 1'b1);

    // ORDER_CTRL accesses, and the field cleared and held by test_mode
    force_strict_registers();
  endtask

  // ==========================================================================
  // Test: MBIST on faulty SRAM cells
  // ==========================================================================

  // +sram_fault=VIEW,KIND,ADDRESS,BIT,SRAM, as the SRAM models take it. SRAM
  // is bankK.M for SRAM M of bank K (M 0 to 3 data, 4 check) or ctx.J for
  // tag context SRAM J, and only that SRAM must be reported.
  function automatic void read_fault();
    string text;
    string field [5];
    int    count;
    int    start;

    fault_view      = "";
    fault_kind      = "";
    fault_result    = 32'h0;
    fault_bank      = -1;
    fault_ram       = -1;
    fault_entry_tag = -1;
    if (!$value$plusargs("sram_fault=%s", text))
      return;

    count = 0;
    start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text.getc(index) == ",") begin
        if (count < 5)
          field[count] = text.substr(start, index - 1);
        count++;
        start = index + 1;
      end
    end
    if (count != 5) begin
      fail($sformatf("+sram_fault=%s: expected VIEW,KIND,ADDRESS,BIT,SRAM", text));
      return;
    end
    fault_view    = field[0];
    fault_kind    = field[1];
    fault_address = field[2].atoi();
    fault_bit     = field[3].atoi();
    fault_sram    = field[4];
    if (fault_kind != "stuck0" && fault_kind != "stuck1" && fault_kind != "couple")
      fail($sformatf("+sram_fault=%s: unknown kind %s", text, fault_kind));
    if (fault_address < 0 || fault_address > 255)
      fail($sformatf("+sram_fault=%s: address out of range", text));

    // BIST_RESULT: bank k SRAM m at bit 5k+m, tag context SRAM j at bit 20+j
    if (fault_sram.len() == 7 && fault_sram.substr(0, 3) == "bank" && fault_sram.getc(5) == ".") begin
      fault_bank = fault_sram.getc(4) - 8'h30;
      fault_ram  = fault_sram.getc(6) - 8'h30;
    end else if (fault_sram.len() == 5 && fault_sram.substr(0, 3) == "ctx.") begin
      fault_ram = fault_sram.getc(4) - 8'h30;
    end
    case (fault_view)
      "256x128": if (fault_bank >= 0 && fault_bank < 4 && fault_ram >= 0 && fault_ram < 4)
                   fault_result = 32'(1) << (5 * fault_bank + fault_ram);
      "256x64":  if (fault_bank >= 0 && fault_bank < 4 && fault_ram == 4)
                   fault_result = 32'(1) << (5 * fault_bank + 4);
      "256x34":  if (fault_bank < 0 && fault_ram >= 0 && fault_ram < 4)
                   fault_result = 32'(1) << (20 + fault_ram);
      default:   fail($sformatf("+sram_fault=%s: unknown view %s", text, fault_view));
    endcase
    if (fault_result == 32'h0)
      fail($sformatf("+sram_fault=%s: no %s SRAM named %s", text, fault_view, fault_sram));
  endfunction

  // The relaxed entry of the faulty tag context word, written at the issue,
  // gets the faulty bit opposite to the stuck value where the request sets
  // it. The parity bit follows a host ID bit. Other bits of a relaxed entry
  // are fixed, and decide alone whether the read sees an error.
  function automatic void steer_fault_entry();
    logic [15:0] host_id;
    logic [5:0]  domain;
    logic [32:0] entry;
    logic [33:0] word;
    logic        stuck;

    stuck   = (fault_kind == "stuck1");
    host_id = issue_queue[0].host_id;
    domain  = issue_queue[0].domain;
    if (fault_bit < 16)
      host_id[fault_bit] = !stuck;
    else if (fault_bit < 22)
      domain[fault_bit - 16] = !stuck;
    entry = {10'h0, 1'b1, domain, host_id};
    if (fault_bit == 33 && ^entry == stuck)
      host_id[0] = !host_id[0];
    entry = {10'h0, 1'b1, domain, host_id};
    word  = {^entry, entry};
    fault_entry_error      = (word[fault_bit] != stuck);
    issue_queue[0].host_id = host_id;
    issue_queue[0].domain  = domain;
    issue_queue[0].relaxed = 1'b1;
  endfunction

  // Set one data bit of the line last queued for the tag on the link
  function automatic void force_data_bit(int link, int tag, int beat, int bit_index, logic value);
    logic [127:0] data;
    logic [511:0] line;

    for (int index = link_queue[link].size() - 4; index < link_queue[link].size(); index++) begin
      if (link_queue[link][index].tag == 10'(tag) && link_queue[link][index].beat == 2'(beat)) begin
        data            = link_queue[link][index].data;
        data[bit_index] = value;
        link_queue[link][index].data = data;
      end
    end
    line = model.line[tag].data;
    line[128 * beat + bit_index] = value;
    model.line[tag].data = line;
  endfunction

  function automatic void take_from_pool(int tag);
    for (int index = 0; index < pool[tag / 256].size(); index++)
      if (pool[tag / 256][index] == tag) begin
        pool[tag / 256].delete(index);
        return;
      end
    fail($sformatf("tag %0d not pooled", tag));
  endfunction

  // Every tag issued and completed over the faulty cell, with the lines that
  // use it completed first. A stuck data bit opposite to the line's own bit
  // is corrected. A coupling fault is raised by the aggressor's line while
  // the victim's line waits behind a full output queue, and the victim's
  // line is corrected. A faulty tag context bit that differs from the entry
  // is a parity error on the line of its tag.
  task automatic fault_traffic();
    int          corrected;
    int          parity;
    int          tag;
    int          victim;
    logic [31:0] value;

    ahb_write(REG_CLEAR, 32'hFF);
    corrected         = 0;
    parity            = 0;
    fault_entry_error = 1'b0;
    if (fault_view == "256x34") begin
      if (fault_kind == "couple") begin
        fail("traffic over a faulty tag context cell takes stuck cells only");
        return;
      end
      fault_entry_tag = 256 * fault_ram + fault_address;
    end
    issue_every_tag(100, "traffic over the faulty cell");
    fault_entry_tag = -1;

    case (fault_view)
      "256x128": begin
        tag = 256 * fault_bank + fault_address;
        take_from_pool(tag);
        if (fault_kind == "couple") begin
          victim = 256 * fault_bank + (fault_address + 1) % 256;
          take_from_pool(victim);
          ready_percent = 0;
          for (int index = 0; index < 5; index++)
            queue_completion(index % 4, pool[(fault_bank + 1) % 4].pop_front(), 4'b0000, 1'b1, 0);
          wait_links_empty(100, "output queue filled");
          step(20);
          queue_completion(0, victim, 4'b0000, 1'b1, 0);
          wait_links_empty(100, "victim line");
          step(20);
          queue_completion(1, tag, 4'b0000, 1'b1, 0);
          force_data_bit(1, tag, fault_ram, fault_bit, 1'b1);
          wait_links_empty(100, "aggressor line");
          step(20);
          ready_percent = 100;
        end else begin
          queue_completion(1, tag, 4'b0000, 1'b1, 0);
          force_data_bit(1, tag, fault_ram, fault_bit, fault_kind != "stuck1");
        end
        corrected = 1;
      end
      "256x64": begin
        if (fault_bit < 47) begin
          fail("traffic over a faulty check SRAM cell takes bits 47 to 63 only, which no line uses");
          return;
        end
      end
      default: begin
        tag = 256 * fault_ram + fault_address;
        take_from_pool(tag);
        queue_completion(2, tag, 4'b0000, 1'b1, 0);
        if (fault_entry_error) begin
          model.expect_context_fault(tag);
          parity = 1;
        end
      end
    endcase
    drain_pools("traffic over the faulty cell");
    $display("mbist_fault: traffic over the faulty cell, %0d corrected and %0d parity errors expected",
             corrected, parity);

    check_quiet("traffic over the faulty cell", 1'b0);
    expect_register(REG_ERR_CORRECTED, 32'(corrected), 32'hFFFF_FFFF, "traffic over the faulty cell");
    expect_register(REG_ERR_UNCORRECTED, 32'd0, 32'hFFFF_FFFF, "traffic over the faulty cell");
    expect_register(REG_ERR_PARITY, 32'(parity), 32'hFFFF_FFFF, "traffic over the faulty cell");
    read_status(value);
    if (value[STATUS_FATAL] !== 1'(parity))
      fail($sformatf("traffic over the faulty cell: STATUS %h, fatal expected %0d", value, parity));
    if (parity)
      expect_register(REG_ERR_LOG, {1'b1, 18'h0, 1'b1, 2'b00, 10'(tag)}, 32'h8000_13FF,
                      "parity error of the faulty entry");
  endtask

  task automatic test_mbist_fault();
    logic [31:0] status;
    longint      cycles;

    generator_defaults();
    if (fault_view == "" || fault_result == 32'h0) begin
      fail("test mbist_fault needs +sram_fault=VIEW,KIND,ADDRESS,BIT,SRAM");
      return;
    end
    $display("mbist_fault: %s cell %0d of word %0d in %s SRAM %s",
             fault_kind, fault_bit, fault_address, fault_view, fault_sram);

    // The named SRAM fails and no other, in a second test as well
    for (int run = 0; run < 2; run++) begin
      bist_run(0, status, cycles);
      $display("mbist_fault: test %0d finished after %0d cycles", run, cycles);
      if (cycles > 3000)
        fail($sformatf("MBIST took %0d cycles", cycles));
      // bist_done and bist_fail
      if ((status & 32'h7C) !== 32'h18)
        fail($sformatf("MBIST on faulty cells: STATUS %h", status));
      expect_register(REG_BIST_RESULT, fault_result, 32'hFFFF_FFFF, "MBIST on faulty cells");
      bist_result_expected = fault_result;
    end

    fault_traffic();

    // Reset clears the result
    assert_reset(4);
    release_reset();
    wait_open();
    expect_register(REG_STATUS, 32'h1, 32'h7F, "after reset");
    expect_register(REG_BIST_RESULT, 32'h0, 32'hFFFF_FFFF, "after reset");
    check_quiet("mbist_fault", 1'b1);
  endtask

  // ==========================================================================
  // Test: every tag
  // ==========================================================================

  // Every tag issued through the generator, into the pools
  task automatic issue_every_tag(int relaxed_percent, string what);
    generator_defaults();
    gen_relaxed_percent = relaxed_percent;
    gen_domains_in_turn = 1'b1;
    gen_max_outstanding = 2 * NUM_TAGS;
    gen_issue_limit     = NUM_TAGS;
    gen_issue           = 1'b1;
    wait_issued(NUM_TAGS, 4000);
    gen_issue = 1'b0;
    step(10);
    if (model.outstanding_count != NUM_TAGS)
      fail($sformatf("%s: %0d tags outstanding, expected %0d", what, model.outstanding_count, NUM_TAGS));
  endtask

  function automatic void shuffle_tags(ref int tags [$]);
    for (int index = tags.size() - 1; index > 0; index--) begin
      int other;
      int swap;
      other        = $urandom_range(index, 0);
      swap         = tags[index];
      tags[index]  = tags[other];
      tags[other]  = swap;
    end
  endfunction

  // One line at a time in the bank of the link, so that each tag is once the
  // only relaxed candidate of its bank. A second completion for the tag
  // follows once its line is delivered, and must be discarded as spurious.
  task automatic lone_line_sweep(int link);
    int tags [$];
    tags = pool[link];
    pool[link].delete();
    shuffle_tags(tags);
    foreach (tags[index]) begin
      queue_completion(link, tags[index], 4'b0000, 1'b1, 0);
      wait_delivered(tags[index], 400);
      queue_spurious(link, tags[index]);
    end
    while (link_queue[link].size() > 0)
      next_cycle();
  endtask

  task automatic wait_links_empty(int timeout, string what);
    int waited;
    waited = 0;
    while (link_queue[0].size() > 0 || link_queue[1].size() > 0
           || link_queue[2].size() > 0 || link_queue[3].size() > 0) begin
      next_cycle();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: beats still queued after %0d cycles", what, timeout));
        return;
      end
    end
  endtask

  // Two lines queued at the host port, the first on links 2 * lane and the
  // second on link 2 * lane + 1, four edges later
  task automatic start_pair(int first, int second, int lane, longint start_edge);
    queue_completion(2 * lane, first, 4'b0000, 1'b1, start_edge);
    queue_completion(2 * lane + 1, second, 4'b0000, 1'b1, start_edge + 4);
  endtask

  task automatic issue_relaxed_requests(int count, int timeout, string what);
    int waited;
    issued_tags.delete();
    for (int request = 0; request < count; request++) begin
      issue_t item;
      item.host_id    = 16'($urandom());
      item.domain     = 6'($urandom());
      item.relaxed    = 1'b1;
      item.pooled     = 1'b0;
      item.not_before = 0;
      issue_queue.push_back(item);
    end
    waited = 0;
    while (issued_tags.size() < count) begin
      next_cycle();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: %0d of %0d requests taken in %0d cycles", what, issued_tags.size(),
                       count, timeout));
        finish_bench();
      end
    end
    issued_tags.delete();
  endtask

  task automatic test_tags();
    int     spurious;
    int     pairs [$][2];
    int     skipped;
    longint next_start;

    ahb_write(REG_CLEAR, 32'hFF);
    spurious = 0;

    // Relaxed sweep, one lone line per bank at a time
    issue_every_tag(100, "relaxed sweep");
    fork
      lone_line_sweep(0);
      lone_line_sweep(1);
      lone_line_sweep(2);
      lone_line_sweep(3);
    join
    spurious += NUM_TAGS;
    step(40);
    expect_register(REG_ERR_SPURIOUS, 32'(spurious), 32'hFFFF_FFFF, "second completions after delivery");
    check_quiet("relaxed sweep", 1'b0);

    // Strict sweep: each bank completes its newest line first, so every line
    // waits for its domain head. Then a second completion for every tag.
    issue_every_tag(0, "strict sweep");
    for (int bank = 0; bank < 4; bank++)
      pool[bank].reverse();
    gen_bank_mode   = BANKS_FIXED;
    gen_pick_window = 1;
    gen_complete    = 1'b1;
    wait_until_drained(30000, "strict sweep");
    gen_complete = 1'b0;
    for (int tag = 0; tag < NUM_TAGS; tag++)
      queue_spurious(tag / 256, tag);
    wait_links_empty(4000, "second completions of the strict sweep");
    spurious += NUM_TAGS;
    step(40);
    expect_register(REG_ERR_SPURIOUS, 32'(spurious), 32'hFFFF_FFFF, "strict sweep");
    check_quiet("strict sweep", 1'b0);

    // Free vector neighbours. With no other tag free, the lines of two tags
    // that differ in one bit leave on consecutive edges, so that the first is
    // offered while the second becomes free. Both must be offered again.
    issue_every_tag(100, "neighbour pairs");
    for (int bank = 0; bank < 4; bank++)
      pool[bank].delete();
    // Both orders, one after the other, so that the pairs in flight together
    // never share a tag
    for (int order = 0; order < 2; order++) begin
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        for (int low = 0; low < NUM_TAGS; low++) begin
          if (low[bit_index] == 1'b0) begin
            if (order == 0)
              pairs.push_back('{low | (1 << bit_index), low});
            else
              pairs.push_back('{low, low | (1 << bit_index)});
          end
        end
      end
    end
    ready_mode = READY_COUNTED;
    pop_budget = 0;
    skipped    = 0;
    start_pair(pairs[0][0], pairs[0][1], 0, edge_number + 2);
    start_pair(pairs[1][0], pairs[1][1], 1, edge_number + 10);
    next_start = edge_number + 18;
    for (int index = 0; index < pairs.size(); index++) begin
      int first;
      int second;
      first  = pairs[index][0];
      second = pairs[index][1];
      wait_sent(second, 200);
      while (edge_number < model.sent_edge[second] + 12)
        next_cycle();
      pop_budget    = 2;
      pop_from_edge = 0;
      wait_delivered(second, 100);
      if (model.outstanding[first] || model.delivered_edge[second] != model.delivered_edge[first] + 1)
        skipped++;
      if (index + 2 < pairs.size()) begin
        if (next_start < edge_number + 1)
          next_start = edge_number + 1;
        start_pair(pairs[index + 2][0], pairs[index + 2][1], index % 2, next_start);
        next_start += 8;
      end
      issue_relaxed_requests(2, 100, $sformatf("tags %0d and %0d freed on consecutive edges",
                                               first, second));
    end
    $display("tags: %0d neighbour pairs, %0d not on consecutive edges", pairs.size(), skipped);
    if (skipped * 20 > pairs.size())
      fail($sformatf("only %0d of %0d neighbour pairs left on consecutive edges",
                     pairs.size() - skipped, pairs.size()));

    // Complete whatever is outstanding
    ready_mode    = READY_PERCENT;
    ready_percent = 100;
    for (int tag = 0; tag < NUM_TAGS; tag++)
      if (model.outstanding[tag])
        pool[tag / 256].push_back(tag);
    drain_pools("neighbour pairs drain");
    expect_register(REG_ERR_SPURIOUS, 32'(spurious), 32'hFFFF_FFFF, "after the neighbour pairs");
    ahb_write(REG_CLEAR, 32'h04);
    check_quiet("tags", 1'b1);
  endtask

  // ==========================================================================
  // Test: malformed lines in every line slot
  // ==========================================================================

  task automatic expect_error_counters(int spurious, int duplicates, int malformed, string what);
    expect_register(REG_ERR_CORRECTED, 32'd0, 32'hFFFF_FFFF, what);
    expect_register(REG_ERR_UNCORRECTED, 32'd0, 32'hFFFF_FFFF, what);
    expect_register(REG_ERR_SPURIOUS, 32'(spurious), 32'hFFFF_FFFF, what);
    expect_register(REG_ERR_DUPLICATE, 32'(duplicates), 32'hFFFF_FFFF, what);
    expect_register(REG_ERR_MALFORMED, 32'(malformed), 32'hFFFF_FFFF, what);
    expect_register(REG_ERR_PARITY, 32'd0, 32'hFFFF_FFFF, what);
  endtask

  task automatic test_slots();
    bit kinds [6] = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0};

    ahb_write(REG_CLEAR, 32'hFF);
    malformed_sent = 0;

    // Back-to-back groups of one link fill its two slots of a bank in turn,
    // so each slot takes malformed and clean lines
    issue_every_tag(50, "slots");
    for (int bank = 0; bank < 4; bank++) begin
      for (int link = 0; link < 4; link++) begin
        for (int group = 0; group < 6; group++) begin
          int tag;
          tag = pool[bank].pop_front();
          if (kinds[(group + link) % 6])
            queue_malformed(link, tag, 1'($urandom()));
          else
            queue_completion(link, tag, 4'b0000, 1'b1, 0);
        end
        wait_links_empty(400, $sformatf("slots of link %0d in bank %0d", link, bank));
      end
    end

    // Each link stops halfway through a clean line while the next link sends
    // a malformed group to the same bank
    for (int bank = 0; bank < 4; bank++) begin
      for (int link = 0; link < 4; link++) begin
        int other;
        other = (link + 1) % 4;
        queue_completion(link, pool[bank].pop_front(), 4'b0000, 1'b1, 0);
        split_last_group(link, 14, 2);
        queue_malformed(other, pool[bank].pop_front(), 1'(bank % 2));
        link_queue[other][link_queue[other].size() - 4].not_before = edge_number + 5;
        wait_links_empty(400, $sformatf("interleave of link %0d in bank %0d", link, bank));
        step(8);
      end
    end

    // Four links into one bank at a time, malformed lines among clean ones,
    // groups paused halfway so that other links' beats reach the bank while
    // a slot holds part of a line, and the host port stalling
    gen_bank_mode         = BANKS_SINGLE;
    gen_pick_window       = 8;
    gen_malformed_percent = 30;
    gen_split_percent     = 40;
    ready_percent         = 60;
    gen_complete          = 1'b1;
    for (int round = 0; round < 8; round++) begin
      gen_single_bank = round % 4;
      step(150);
    end
    gen_malformed_percent = 0;
    gen_split_percent     = 0;
    ready_percent         = 100;
    drain_pools("slots drain");
    $display("slots: %0d malformed lines", malformed_sent);
    check_quiet("slots", 1'b0);
    expect_error_counters(0, 0, malformed_sent, "malformed lines");
    ahb_write(REG_CLEAR, 32'hFF);
  endtask

  // ==========================================================================
  // Test: tag context write buffer filled to its depth
  // ==========================================================================

  // Banks 1 to 3 are full of relaxed tags that wait, and bank 0 holds strict
  // tags in all sixteen domains. Each round first frees a few tags of bank 1,
  // then writes a run of bank 0 lines while the host port is held. Once the
  // port opens, bank 0 is read in every cycle, and strict issues alternate
  // between the tags freed in banks 0 and 1, one per cycle, each to the next
  // domain. Every tag context write is then the entry of an old tail of bank
  // 0, which waits behind the reads.
  task automatic test_wbuf();
    fill_for_bank(0, 16, "wbuf");
    gen_issue           = 1'b0;
    gen_issue_limit     = -1;
    gen_max_outstanding = NUM_TAGS;
    gen_bank_mode       = BANKS_SINGLE;
    gen_pick_window     = 1;
    for (int round = 0; round < 16; round++) begin
      int lines;
      int freed [$];

      // Relaxed tags of bank 1 leave and come free
      ready_percent = 100;
      freed.delete();
      for (int index = 0; index < 8; index++) begin
        freed.push_back(pool[1].pop_front());
        queue_completion(index % 4, freed[index], 4'b0000, 1'b1, 0);
      end
      foreach (freed[index])
        wait_delivered(freed[index], 400);

      // A run of bank 0 lines written while the host port is held
      ready_percent   = 0;
      gen_single_bank = 0;
      lines           = gen_completions + $urandom_range(64, 40);
      gen_complete    = 1'b1;
      while (gen_completions < lines && pool[0].size() > 0)
        next_cycle();
      gen_complete = 1'b0;
      wait_links_empty(400, $sformatf("wbuf round %0d", round));
      step(16);

      // Reads of bank 0 in every cycle, strict issues as the tags come free
      ready_percent     = 100;
      policy_all_strict = 1'b1;
      step($urandom_range(3, 0));
      gen_issue = 1'b1;
      step(100);
      gen_issue         = 1'b0;
      policy_all_strict = 1'b0;
    end

    policy_bank = -1;
    drain_pools("wbuf drain");
    check_quiet("wbuf", 1'b1);
  endtask

  // ==========================================================================
  // Model findings: directed tests T1, T2, T3 and T6
  // ==========================================================================

  // Relaxed fillers until the tag offered is in the bank; the fillers go to the pools
  task automatic offered_in_bank(int bank, output int tag);
    int filler;
    int waited;
    for (int attempt = 0; attempt < 16; attempt++) begin
      waited = 0;
      while (host_issue_ready !== 1'b1) begin
        next_cycle();
        waited++;
        if (waited > 200) begin
          fail("no tag offered in 200 cycles");
          finish_bench();
        end
      end
      if (int'(host_issue_tag) / 256 == bank) begin
        tag = int'(host_issue_tag);
        return;
      end
      issue_one(6'($urandom()), 1'b1, 0, filler);
      pool[filler / 256].push_back(filler);
    end
    fail($sformatf("no tag of bank %0d offered in 16 issues", bank));
    finish_bench();
  endtask

  // Other banks full of relaxed tags that wait, and the bank strict in turn
  // over the first domains, in issue order in its pool. The issue policy
  // stays on.
  task automatic fill_for_bank(int bank, int domains, string what);
    generator_defaults();
    policy_bank         = bank;
    policy_domains      = domains;
    policy_domain_base  = 0;
    policy_strict_count = 0;
    gen_max_outstanding = 2 * NUM_TAGS;
    gen_issue_limit     = NUM_TAGS;
    gen_issue           = 1'b1;
    wait_issued(NUM_TAGS, 4000);
    gen_issue = 1'b0;
    step(10);
    if (model.outstanding_count != NUM_TAGS)
      fail($sformatf("%s: %0d tags outstanding, expected %0d", what, model.outstanding_count, NUM_TAGS));
  endtask

  // T1 trace, in one bank that holds strict tags of four domains in issue
  // order. With the host port held, a run of lines is written, then one or
  // two lines of the link, then a line of the next link, which leaves the
  // write arbiter pointing past the link's slots. The host port then opens,
  // and the bank is read in every cycle while the link completes lines A and
  // B and queues C. One cycle with host_line_ready low leaves the bank one
  // write cycle, and the arbiter writes one of A and B. C takes the slot so
  // freed while the other line still waits. A fill pointer that alternates
  // between the link's two slots writes B first and sends C into A's slot
  // after either one or two leading lines, so both are run.
  task automatic slot_order_trace(int bank, int link, int leading);
    int     line_a;
    int     line_b;
    int     line_c;
    int     earlier [$];
    longint open_edge;
    longint stop_edge;

    ready_mode    = READY_PERCENT;
    ready_percent = 0;
    for (int index = 0; index < 32 + leading + 1; index++)
      earlier.push_back(pool[bank].pop_front());
    for (int index = 0; index < 32; index++)
      queue_completion((link + 2 + index % 2) % 4, earlier[index], 4'b0000, 1'b1, 0);
    wait_links_empty(400, "slot_order run");
    step(12);
    for (int index = 0; index < leading; index++)
      queue_completion(link, earlier[32 + index], 4'b0000, 1'b1, 0);
    wait_links_empty(100, "slot_order leading lines");
    step(12);
    queue_completion((link + 1) % 4, earlier[32 + leading], 4'b0000, 1'b1, 0);
    wait_links_empty(100, "slot_order line of the next link");
    step(12);

    // Reads in every cycle from here, but for one
    line_a        = pool[bank].pop_front();
    line_b        = pool[bank].pop_front();
    line_c        = pool[bank].pop_front();
    ready_percent = 100;
    open_edge     = edge_number;
    queue_completion(link, line_a, 4'b0000, 1'b1, open_edge + 2);
    queue_completion(link, line_b, 4'b0000, 1'b1, 0);
    queue_completion(link, line_c, 4'b0000, 1'b1, 0);
    wait_sent(line_b, 100);
    while (edge_number < model.sent_edge[line_b] + 4)
      next_cycle();
    ready_percent = 0;
    stop_edge     = edge_number + 1;
    next_cycle();
    ready_percent = 100;
    wait_delivered(line_a, 400);
    wait_delivered(line_b, 400);
    wait_delivered(line_c, 400);
    $display("slot_order: bank %0d link %0d after %0d leading lines: A %0d, B %0d, C %0d, host port stopped at edge %0d",
             bank, link, leading, line_a, line_b, line_c, stop_edge);
    foreach (earlier[index])
      wait_delivered(earlier[index], 400);

    // The freed tags return as strict tags of the bank
    gen_issue_limit     = -1;
    gen_max_outstanding = NUM_TAGS;
    gen_issue           = 1'b1;
    while (model.outstanding_count < NUM_TAGS)
      next_cycle();
    gen_issue = 1'b0;
    step(10);
  endtask

  // T1: lines of every link wait in their slots of one bank while the bank
  // is read in every cycle, and each write then returns a slot credit while
  // other lines of the same link still wait. Every line must leave once with
  // its own data. Relaxed lines read a bank only every other cycle, which
  // leaves each line a write cycle, so the reads come from strict lines of
  // four domains. Holding the host port lets written lines pile up, and
  // opening it reads them back to back. Groups paused halfway, a link
  // stalled for a while in each round and a bursty host port vary the order
  // in which the slots fill and are written. The T1 trace runs first, for
  // every link of bank 1.
  task automatic test_slot_order();
    fill_for_bank(1, 4, "slot_order trace");
    for (int link = 0; link < 4; link++)
      for (int leading = 1; leading <= 2; leading++)
        slot_order_trace(1, link, leading);
    policy_bank = -1;
    drain_pools("slot_order trace drain");

    for (int bank = 0; bank < 4; bank++) begin
      fill_for_bank(bank, 4, "slot_order");
      policy_bank     = -1;
      gen_bank_mode   = BANKS_SINGLE;
      gen_single_bank = bank;
      gen_pick_window   = 1;
      gen_split_percent = 30;
      gen_complete      = 1'b1;
      for (int round = 0; round < 8; round++) begin
        int stalled;
        stalled       = $urandom_range(3, 0);
        ready_mode    = READY_PERCENT;
        ready_percent = 0;
        link_pause[stalled] = 1'b1;
        step($urandom_range(60, 10));
        link_pause[stalled] = 1'b0;
        step(200);
        ready_mode    = (round % 2) ? READY_BURSTS : READY_PERCENT;
        ready_percent = 100;
        step(100);
      end
      ready_mode    = READY_PERCENT;
      ready_percent = 100;
      gen_complete  = 1'b0;
      drain_pools($sformatf("slot_order bank %0d drain", bank));
    end
    check_quiet("slot_order", 1'b1);
  endtask

  // T2: beat 0 of a completion reaches the bank while its tag is free, the
  // tag is then issued and beats 1 to 3 follow. The group is discarded as
  // spurious, and the real completion that follows is delivered.
  // In the second half of the trials a line of the same link and bank runs
  // just ahead of the early beat, so that the beat takes the link's other
  // slot of the bank.
  task automatic early_beat_trials(output int spurious);
    spurious = 0;
    for (int trial = 0; trial < 32; trial++) begin
      int bank;
      int link;
      int tag;
      int issued;
      int lead;

      bank = trial % 4;
      link = (trial / 4) % 4;
      if (trial >= 16)
        issue_in_bank(bank, 6'($urandom()), 1'b1, lead);
      offered_in_bank(bank, tag);
      if (trial >= 16)
        queue_completion(link, lead, 4'b0000, 1'b1, 0);
      queue_beats(link, tag, 0, 1);
      wait_links_empty(100, "early beat");
      step(4 + trial % 4);
      issue_one(6'($urandom()), 1'(trial % 2), 0, issued);
      if (issued != tag)
        $display("note: early_beat trial %0d: tag %0d offered, %0d issued", trial, tag, issued);
      queue_beats(link, tag, 1, 3);
      spurious++;
      wait_links_empty(100, "early beat");
      step(30);
      expect_register(REG_ERR_SPURIOUS, 32'(spurious), 32'hFFFF_FFFF,
                      $sformatf("completion begun before the issue of tag %0d", tag));
      queue_completion((link + 1) % 4, issued, 4'b0000, 1'b1, 0);
      wait_delivered(issued, 300);
    end
  endtask

  task automatic test_early_beat();
    int spurious;

    generator_defaults();
    early_beat_trials(spurious);
    drain_pools("early_beat drain");
    check_quiet("early_beat", 1'b0);
    expect_error_counters(spurious, 0, 0, "early_beat");
    ahb_write(REG_CLEAR, 32'hFF);
  endtask

  // T3: a second completion for a written tag is still in its slot when the
  // tag is retired, and its last beat waits behind reads of the bank in every
  // cycle until the tag is delivered and issued again. It is discarded as
  // spurious, and the new request gets its own data.
  task automatic test_late_duplicate();
    ahb_write(REG_CLEAR, 32'hFF);
    model.clear_discards();
    for (int trial = 0; trial < 4; trial++) begin
      int bank;
      int link;
      int tag;
      int issued;
      int lines;
      int fillers;
      int filler;

      bank = trial;
      link = (trial + 1) % 4;
      fill_for_bank(bank, 4, "late_duplicate");
      policy_bank = -1;

      // A run of 48 lines of the bank written while the host port is held.
      // Five of them fill the output queue, and the tag is granted later.
      ready_percent   = 0;
      tag             = pool[bank][10];
      gen_bank_mode   = BANKS_SINGLE;
      gen_single_bank = bank;
      gen_pick_window = 1;
      lines           = gen_completions + 48;
      gen_complete    = 1'b1;
      while (gen_completions < lines)
        next_cycle();
      gen_complete = 1'b0;
      wait_links_empty(400, "late_duplicate run");
      step(20);

      // Second completion begun before the retire, which the held host port
      // keeps back
      queue_beats(link, tag, 0, 3);
      wait_links_empty(100, "late_duplicate first beats");
      step(4);
      if (!model.outstanding[tag])
        fail($sformatf("late_duplicate: tag %0d delivered with the host port held", tag));
      void'(model.discard(tag, 1'b1));
      ready_percent = 100;
      queue_beats(link, tag, 3, 1);
      wait_delivered(tag, 200);

      // Strict fillers in domains of their own take the tags freed before it,
      // until the tag is offered again
      fillers = 0;
      issued  = -1;
      while (issued < 0) begin
        int waited;
        waited = 0;
        while (host_issue_ready !== 1'b1) begin
          next_cycle();
          waited++;
          if (waited > 400) begin
            fail("late_duplicate: no tag offered");
            finish_bench();
          end
        end
        if (int'(host_issue_tag) == tag) begin
          issue_one(6'd15, 1'b0, 0, issued);
        end else if (fillers < 11) begin
          issue_one(6'(4 + fillers), 1'b0, 0, filler);
          pool[filler / 256].push_back(filler);
          fillers++;
        end else begin
          issue_one(6'($urandom()), 1'b1, 0, filler);
          pool[filler / 256].push_back(filler);
        end
      end
      if (issued != tag)
        fail($sformatf("late_duplicate: tag %0d offered, %0d issued", tag, issued));

      step(120);
      $display("late_duplicate: tag %0d delivered at edge %0d, issued again at edge %0d",
               tag, model.delivered_edge[tag], issue_edge_last);
      expect_register(REG_ERR_DUPLICATE, 32'(model.duplicate_count), 32'hFFFF_FFFF,
                      $sformatf("second completion of tag %0d held in its slot", tag));
      expect_register(REG_ERR_SPURIOUS, 32'(model.spurious_count), 32'hFFFF_FFFF,
                      $sformatf("second completion of tag %0d held in its slot", tag));
      queue_completion((link + 1) % 4, issued, 4'b0000, 1'b1, 0);
      drain_pools($sformatf("late_duplicate trial %0d drain", trial));
    end
    check_quiet("late_duplicate", 1'b0);
    expect_error_counters(model.spurious_count, model.duplicate_count, 0, "late_duplicate");
    ahb_write(REG_CLEAR, 32'hFF);
  endtask

  // T6: a domain head is granted after the issue of its successor while its
  // bank is read in every cycle, so that the tag context entry written for
  // the successor waits in the write buffer and the read of the head finds
  // it there. The head and the successor must leave with their own host IDs.
  task automatic test_buffer_hit();
    for (int trial = 0; trial < 8; trial++) begin
      int     bank;
      int     head;
      int     successor;
      int     freed [2];
      longint rise_edge;

      bank = trial % 4;
      fill_for_bank(bank, 4, "buffer_hit");
      policy_bank = -1;

      // Two tags of the bank come free
      for (int index = 0; index < 2; index++) begin
        freed[index] = pool[bank].pop_front();
        queue_completion(index, freed[index], 4'b0000, 1'b1, 0);
      end
      for (int index = 0; index < 2; index++)
        wait_delivered(freed[index], 400);

      // A run of lines of the four domains written while the host port is
      // held, then the head, alone in its domain
      ready_mode = READY_COUNTED;
      pop_budget = 0;
      for (int index = 0; index < 40; index++)
        queue_completion(index % 4, pool[bank].pop_front(), 4'b0000, 1'b1, 0);
      wait_links_empty(400, "buffer_hit run");
      issue_one(6'd15, 1'b0, 0, head);
      if (head / 256 != bank)
        fail($sformatf("buffer_hit: tag %0d offered with only bank %0d free", head, bank));
      queue_completion(bank, head, 4'b0000, 1'b1, 0);
      wait_sent(head, 200);
      step(12);

      // The host port opens and the successor is issued at a swept edge
      rise_edge     = edge_number + 6;
      pop_from_edge = rise_edge;
      pop_budget    = 1000;
      issue_one(6'd15, 1'b0, rise_edge + (trial / 2) % 4, successor);
      queue_completion((bank + 1) % 4, successor, 4'b0000, 1'b1, 0);
      $display("buffer_hit trial %0d: head %0d, successor %0d issued at edge %0d, host port open from edge %0d",
               trial, head, successor, issue_edge_last, rise_edge);
      wait_delivered(head, 400);
      wait_delivered(successor, 400);
      ready_mode    = READY_PERCENT;
      ready_percent = 100;
      drain_pools($sformatf("buffer_hit trial %0d drain", trial));
    end
    check_quiet("buffer_hit", 1'b1);
  endtask

  // ==========================================================================
  // Test: ORDER_CTRL.FORCE_STRICT
  // ==========================================================================

  // A request for the issue port, taken into issued_tags at its handshake
  function automatic void queue_request(logic [5:0] domain, logic relaxed, longint not_before);
    issue_t request;
    request.host_id    = 16'($urandom());
    request.domain     = domain;
    request.relaxed    = relaxed;
    request.pooled     = 1'b0;
    request.not_before = not_before;
    issue_queue.push_back(request);
  endfunction

  task automatic wait_requests(int count, int timeout, string what);
    int waited;
    waited = 0;
    while (issued_tags.size() < count) begin
      next_cycle();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: %0d of %0d requests taken in %0d cycles", what, issued_tags.size(),
                       count, timeout));
        finish_bench();
      end
    end
  endtask

  // A relaxed line leaves while the strict head of its domain waits
  task automatic expect_overtake(int tag, int head, string what);
    wait_delivered(tag, 300);
    if (!model.outstanding[head])
      fail($sformatf("%s: head %0d left before tag %0d could pass it", what, head, tag));
  endtask

  // A strict line waits for the head of its domain once its completion is in
  task automatic expect_held(int tag, int head, string what);
    wait_sent(tag, 200);
    step(60);
    if (!model.outstanding[tag])
      fail($sformatf("%s: tag %0d left ahead of the head %0d of its domain", what, tag, head));
    if (!model.outstanding[head])
      fail($sformatf("%s: head %0d left without its completion", what, head));
  endtask

  // Domain value of the same ordering domain, the index-th alias
  function automatic logic [5:0] alias_domain(int domain, int index);
    return 6'((domain + num_domains * index) % 64);
  endfunction

  task automatic pulse_test_mode(int delay, int cycles);
    step(delay);
    test_mode = 1'b1;
    step(cycles);
    test_mode = 1'b0;
  endtask

  task automatic force_strict_registers();
    ahb_t        transfers [$];
    ahb_t        item;
    logic [31:0] expected [$];
    int          reads;

    expect_register(REG_ORDER_CTRL, 32'h0, 32'hFFFF_FFFF, "ORDER_CTRL reset value");

    // Reads right after writes, other bits, aliases, a read ahead of a write
    transfers.delete();
    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, 32'hFFFF_FFFF));
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, ~FORCE_STRICT));
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
    transfers.push_back(ahb_item(AHB_OURS, 1'b1, 32'h0000_0F38, FORCE_STRICT));
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, 32'hFFFF_FF38, 32'h0));
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, 32'h0));
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
    ahb_run(transfers);
    expected = '{FORCE_STRICT, 32'h0, FORCE_STRICT, FORCE_STRICT, 32'h0};
    reads    = 0;
    foreach (transfers[index]) begin
      if (transfers[index].write)
        continue;
      if (transfers[index].rdata !== expected[reads])
        fail($sformatf("ORDER_CTRL: read %0d of the sequence gives %h, expected %h",
                       reads, transfers[index].rdata, expected[reads]));
      reads++;
    end

    // Bit 24 at every other offset, with the field set and bit 24 of the bus
    // data high in each read's address phase
    transfers.delete();
    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, FORCE_STRICT));
    for (logic [31:0] addr = 32'h0; addr < 32'h100; addr += 4) begin
      if (addr == REG_ORDER_CTRL)
        continue;
      transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ID, 32'hFFFF_FFFF));
      transfers.push_back(ahb_item(AHB_OURS, 1'b0, addr, 32'h0));
    end
    ahb_run(transfers);

    // Bit 24 of the write data selects nothing in a read after a write elsewhere
    transfers.delete();
    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_INJECT, 32'h0100_0000));
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_INJECT, 32'h0));
    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_CLEAR, 32'h0100_0000));
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ERR_CORRECTED, 32'h0));
    ahb_run(transfers);
    if ((transfers[1].rdata & INJECT_FIELDS) !== 32'h0 || transfers[3].rdata !== 32'h0)
      fail($sformatf("reads after writes with bit 24 set: INJECT %h, ERR_CORRECTED %h",
                     transfers[1].rdata, transfers[3].rdata));
    expect_register(REG_ORDER_CTRL, FORCE_STRICT, 32'hFFFF_FFFF, "after writes elsewhere");

    // Another slave's wait states between a write and a read, and that
    // slave's transfers at offset 0x38
    transfers.delete();
    item       = ahb_item(AHB_OTHER, 1'b1, REG_ORDER_CTRL, 32'h0);
    item.waits = 3;
    transfers.push_back(item);
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, 32'h0));
    item       = ahb_item(AHB_OTHER, 1'b1, REG_ORDER_CTRL, FORCE_STRICT);
    item.waits = 2;
    transfers.push_back(item);
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, FORCE_STRICT));
    item       = ahb_item(AHB_OTHER, 1'b0, REG_ORDER_CTRL, 32'h0);
    item.waits = 4;
    transfers.push_back(item);
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
    ahb_run(transfers);
    if (transfers[1].rdata !== FORCE_STRICT || transfers[4].rdata !== 32'h0
        || transfers[7].rdata !== FORCE_STRICT)
      fail($sformatf("ORDER_CTRL through wait states reads %h %h %h, expected %h 0 %h",
                     transfers[1].rdata, transfers[4].rdata, transfers[7].rdata,
                     FORCE_STRICT, FORCE_STRICT));

    // test_mode clears the field while a read waits behind wait states, and
    // the read returns the value at its own edge
    transfers.delete();
    item       = ahb_item(AHB_OTHER, 1'b0, REG_ID, 32'h0);
    item.waits = 6;
    transfers.push_back(item);
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
    fork
      ahb_run(transfers);
      pulse_test_mode(3, 1);
    join
    if (transfers[1].rdata !== 32'h0)
      fail($sformatf("ORDER_CTRL reads %h after test_mode", transfers[1].rdata));

    // Held at 0 while test_mode is high
    test_mode = 1'b1;
    transfers.delete();
    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, FORCE_STRICT));
    transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
    ahb_run(transfers);
    step(2);
    test_mode = 1'b0;
    if (transfers[1].rdata !== 32'h0)
      fail($sformatf("ORDER_CTRL reads %h after a write with test_mode high", transfers[1].rdata));
    expect_register(REG_ORDER_CTRL, 32'h0, 32'hFFFF_FFFF, "after test_mode");
  endtask

  // Strict head of domain 3 held back. Relaxed tags issued before the set
  // pass it, tags issued as relaxed while the field is set wait behind it,
  // even after the field is cleared, and relaxed tags issued after the clear
  // pass it again.
  task automatic force_strict_classes();
    int head;
    int tag;
    int early [$];
    int forced [$];
    int late [$];

    issue_one(6'd3, 1'b0, 0, head);
    issue_one(alias_domain(3, 1), 1'b1, 0, tag);
    early.push_back(tag);
    issue_one(6'd3, 1'b1, 0, tag);
    early.push_back(tag);
    queue_completion(0, early[0], 4'b0000, 1'b1, 0);
    ahb_write(REG_ORDER_CTRL, FORCE_STRICT);
    for (int index = 0; index < 3; index++) begin
      issue_one(alias_domain(3, index), 1'b1, 0, tag);
      forced.push_back(tag);
    end
    for (int index = 2; index >= 0; index--)
      queue_completion(index + 1, forced[index], 4'b0000, 1'b1, 0);
    queue_completion(0, early[1], 4'b0000, 1'b1, 0);
    foreach (early[index])
      expect_overtake(early[index], head, "relaxed before the set");
    foreach (forced[index])
      expect_held(forced[index], head, "forced strict");

    ahb_write(REG_ORDER_CTRL, 32'h0);
    for (int index = 0; index < 2; index++) begin
      issue_one(alias_domain(3, 2 - index), 1'b1, 0, tag);
      late.push_back(tag);
      queue_completion(2 * index, tag, 4'b0000, 1'b1, 0);
    end
    foreach (late[index])
      expect_overtake(late[index], head, "relaxed after the clear");
    foreach (forced[index])
      if (!model.outstanding[forced[index]])
        fail($sformatf("forced strict tag %0d left ahead of its head after the clear", forced[index]));

    queue_completion(3, head, 4'b0000, 1'b1, 0);
    foreach (forced[index])
      wait_delivered(forced[index], 300);
  endtask

  // A write of ORDER_CTRL whose data phase ends at the edge of an issue
  // handshake: that request takes the old value, the next one the new value
  task automatic force_strict_same_edge();
    ahb_t transfers [$];
    int   head;
    int   at_write;
    int   after_write;
    int   waited;

    issue_one(6'd7, 1'b0, 0, head);
    for (int value = 1; value >= 0; value--) begin
      waited = 0;
      while (host_issue_ready !== 1'b1) begin
        next_cycle();
        waited++;
        if (waited > 200) begin
          fail("same edge: no tag offered");
          finish_bench();
        end
      end
      queue_request(6'd7, 1'b1, edge_number + 2);
      queue_request(6'd7, 1'b1, 0);
      transfers.delete();
      transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, value ? FORCE_STRICT : 32'h0));
      ahb_run(transfers);
      wait_requests(2, 100, "same edge");
      at_write    = issued_tags.pop_front();
      after_write = issued_tags.pop_front();
      $display("force_strict: write of %0d ended at edge %0d, tags %0d and %0d issued at edges %0d and %0d",
               value, transfers[0].done_edge, at_write, after_write,
               model.issue_edge[at_write], model.issue_edge[after_write]);
      if (model.issue_edge[at_write] != transfers[0].done_edge
          || model.issue_edge[after_write] != transfers[0].done_edge + 1)
        fail("same edge: handshakes not at the edge of the write and the one after");
      queue_completion(1, after_write, 4'b0000, 1'b1, 0);
      queue_completion(2, at_write, 4'b0000, 1'b1, 0);
      if (value) begin
        expect_overtake(at_write, head, "request at the edge of the set");
        expect_held(after_write, head, "request after the set");
      end else begin
        expect_overtake(after_write, head, "request after the clear");
        expect_held(at_write, head, "request at the edge of the clear");
      end
    end
    queue_completion(0, head, 4'b0000, 1'b1, 0);
    wait_until_drained(400, "same edge");
  endtask

  // A test_mode pulse clears the field between two relaxed requests
  task automatic force_strict_test_mode();
    int head;
    int forced;
    int relaxed;

    issue_one(6'd9, 1'b0, 0, head);
    ahb_write(REG_ORDER_CTRL, FORCE_STRICT);
    issue_one(6'd9, 1'b1, 0, forced);
    pulse_test_mode(1, 2);
    issue_one(6'd9, 1'b1, 0, relaxed);
    expect_register(REG_ORDER_CTRL, 32'h0, 32'hFFFF_FFFF, "after a test_mode pulse");
    queue_completion(0, relaxed, 4'b0000, 1'b1, 0);
    queue_completion(1, forced, 4'b0000, 1'b1, 0);
    expect_overtake(relaxed, head, "relaxed after test_mode");
    expect_held(forced, head, "forced strict before test_mode");
    queue_completion(2, head, 4'b0000, 1'b1, 0);
    wait_until_drained(400, "test_mode");
  endtask

  task automatic test_force_strict();
    int forced;
    int overtakes;

    generator_defaults();
    force_strict_registers();
    force_strict_classes();
    force_strict_same_edge();
    force_strict_test_mode();
    check_quiet("force_strict directed", 1'b1);

    // Random domains and completion order, with the field set and cleared
    // while relaxed lines are in flight
    generator_defaults();
    gen_relaxed_percent = 50;
    gen_bank_mode       = BANKS_RANDOM;
    gen_pick_window     = 32;
    ready_percent       = 90;
    gen_issue           = 1'b1;
    gen_complete        = 1'b1;
    step(400);
    forced    = model.forced_count;
    overtakes = model.overtake_count;
    ahb_write(REG_ORDER_CTRL, FORCE_STRICT);
    step(800);
    forced    = model.forced_count - forced;
    overtakes = model.overtake_count - overtakes;
    $display("force_strict: field set, %0d requests made strict, %0d earlier relaxed lines passed a strict one",
             forced, overtakes);
    if (forced == 0 || overtakes == 0)
      fail("force_strict: traffic made no request strict or no earlier relaxed line passed");
    ahb_write(REG_ORDER_CTRL, 32'h0);
    forced    = model.forced_count;
    overtakes = model.overtake_count;
    step(600);
    overtakes = model.overtake_count - overtakes;
    $display("force_strict: field clear, %0d relaxed lines passed a strict one", overtakes);
    if (model.forced_count != forced || overtakes == 0)
      fail("force_strict: relaxed ordering did not return after the clear");
    drain_pools("force_strict drain");
    check_quiet("force_strict", 1'b1);
  endtask

  // ==========================================================================
  // Test: reset with FORCE_STRICT set
  // ==========================================================================

  // Each round resets in mixed traffic with the field set. The register port
  // is busy from edge 1 of the release: the transfer at edge 1 is not held
  // and has no effect, the read behind it is taken at edge 3 and reads the
  // field cleared, and odd rounds set it again ahead of the first handshake
  // at edge 8. Round 2 also writes the field in a data phase that ends at
  // E1, which the reset undoes.
  task automatic test_force_strict_reset();
    ahb_t        transfers [$];
    logic [31:0] expected;
    bit          late_write;
    int          head;
    int          first;
    int          second;

    for (int round = 0; round < 4; round++) begin
      late_write = round[0];

      generator_defaults();
      gen_relaxed_percent = 50;
      gen_bank_mode       = BANKS_RANDOM;
      gen_pick_window     = $urandom_range(32, 1);
      ready_percent       = $urandom_range(100, 50);
      gen_issue           = 1'b1;
      gen_complete        = 1'b1;
      step($urandom_range(300, 50));
      ahb_write(REG_ORDER_CTRL, FORCE_STRICT);
      step($urandom_range(400, 20));
      expect_register(REG_ORDER_CTRL, FORCE_STRICT, 32'hFFFF_FFFF, "before the reset");

      if (round == 2) begin
        fork
          ahb_write(REG_ORDER_CTRL, FORCE_STRICT);
          begin
            next_cycle();
            assert_reset(4);
          end
        join
      end else begin
        assert_reset(4 + round);
      end

      // Strict head and two relaxed requests of one domain, waiting for the
      // first handshakes
      queue_request(6'd11, 1'b0, 0);
      queue_request(6'd11, 1'b1, 0);
      queue_request(alias_domain(11, 1), 1'b1, 0);
      release_reset();

      transfers.delete();
      if (late_write) begin
        transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
        transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
        transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
        transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, FORCE_STRICT));
        transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
      end else begin
        transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_ORDER_CTRL, FORCE_STRICT));
        transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
        transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
        transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_ORDER_CTRL, 32'h0));
      end
      ahb_run(transfers);
      // The address phase at edge 1 is not held and has no effect. It ends
      // by edge 3, and the read behind it is taken at edge 3.
      if (transfers[0].done_edge > release_edge + REG_TAKE_EDGE)
        fail($sformatf("reset round %0d: address phase at edge 1 of the release ended its data phase at edge %0d",
                       round, transfers[0].done_edge - release_edge));
      if (transfers[1].taken_edge != release_edge + REG_TAKE_EDGE
          || transfers[1].done_edge != release_edge + REG_RUN_EDGE)
        fail($sformatf("reset round %0d: read of ORDER_CTRL taken at edge %0d of the release completed at edge %0d, expected %0d and %0d",
                       round, transfers[1].taken_edge - release_edge,
                       transfers[1].done_edge - release_edge, REG_TAKE_EDGE, REG_RUN_EDGE));
      expected = late_write ? FORCE_STRICT : 32'h0;
      if (transfers[1].rdata !== 32'h0 || transfers[2].rdata !== 32'h0 || transfers[$].rdata !== expected)
        fail($sformatf("reset round %0d: ORDER_CTRL reads %h, %h and %h at edges %0d, %0d and %0d of the release, expected 0, 0 and %h",
                       round, transfers[1].rdata, transfers[2].rdata, transfers[$].rdata,
                       transfers[1].done_edge - release_edge, transfers[2].done_edge - release_edge,
                       transfers[$].done_edge - release_edge, expected));

      wait_requests(3, 100, "first requests after the reset");
      head   = issued_tags.pop_front();
      first  = issued_tags.pop_front();
      second = issued_tags.pop_front();
      $display("force_strict_reset round %0d: first handshake at edge %0d of the release, field %0d",
               round, model.issue_edge[head] - release_edge, late_write);
      if (model.issue_edge[head] < release_edge + OPEN_EDGE
          || model.issue_edge[head] > release_edge + READY_EDGE)
        fail($sformatf("reset round %0d: first issue at edge %0d of the release",
                       round, model.issue_edge[head] - release_edge));
      queue_completion(0, second, 4'b0000, 1'b1, 0);
      queue_completion(1, first, 4'b0000, 1'b1, 0);
      if (late_write) begin
        expect_held(first, head, "request with the field set before the port opens");
        expect_held(second, head, "request with the field set before the port opens");
      end else begin
        expect_overtake(first, head, "first request after the reset");
        expect_overtake(second, head, "first request after the reset");
      end
      queue_completion(2, head, 4'b0000, 1'b1, 0);
      wait_until_drained(400, $sformatf("reset round %0d", round));
      expect_register(REG_ORDER_CTRL, expected, 32'hFFFF_FFFF, "after the first lines");
      ahb_write(REG_ORDER_CTRL, 32'h0);
      check_quiet($sformatf("force_strict_reset round %0d", round), 1'b1);
    end
  endtask

  // ==========================================================================
  // Test: STATUS read in every cycle of an MBIST run
  // ==========================================================================

  // The start write is followed by a read of STATUS with an address phase at
  // every edge. bist_busy must read 1 from the write until the test ends, and
  // stay 0 from then on with bist_done set.
  task automatic bist_status_poll(int run);
    ahb_t   transfers [$];
    longint write_edge;
    longint end_edge;
    int     last_busy;
    int     first_idle;
    bit     done_cleared;

    transfers.push_back(ahb_item(AHB_OURS, 1'b1, REG_BIST_CTRL, 32'h1));
    for (int index = 0; index < 3100; index++)
      transfers.push_back(ahb_item(AHB_OURS, 1'b0, REG_STATUS, 32'h0));
    bist_write_edge = edge_number + 2;
    bist_window     = 1'b1;
    mbist_open_edge = -1;
    ahb_run(transfers);
    bist_window = 1'b0;
    write_edge  = transfers[0].done_edge;
    if (write_edge != bist_write_edge)
      fail($sformatf("bist_status run %0d: start write completed at edge %0d, expected %0d",
                     run, write_edge, bist_write_edge));

    last_busy = -1;
    for (int index = 1; index < transfers.size(); index++)
      if (transfers[index].rdata[STATUS_BIST_BUSY] === 1'b1)
        last_busy = index;
    if (last_busy < 0) begin
      fail($sformatf("bist_status run %0d: bist_busy never read 1 after the start at edge %0d",
                     run, write_edge));
      return;
    end
    if (last_busy == transfers.size() - 1) begin
      fail($sformatf("bist_status run %0d: bist_busy still 1 at edge %0d, %0d cycles after the start",
                     run, transfers[last_busy].done_edge, transfers[last_busy].done_edge - write_edge));
      return;
    end
    end_edge = transfers[last_busy + 1].done_edge;
    $display("bist_status run %0d: start write completed at edge %0d, bist_busy 0 from the read at edge %0d (%0d cycles)",
             run, write_edge, transfers[last_busy + 1].taken_edge, transfers[last_busy + 1].taken_edge - write_edge);
    if (end_edge - write_edge > 3000)
      fail($sformatf("bist_status run %0d: test ended %0d cycles after the start", run, end_edge - write_edge));

    // Busy from the start to the end
    first_idle   = -1;
    done_cleared = 1'b0;
    for (int index = 1; index <= last_busy; index++) begin
      if (transfers[index].rdata[STATUS_BIST_BUSY] !== 1'b1 && first_idle < 0) begin
        first_idle = index;
        fail($sformatf("bist_status run %0d: STATUS read with its address phase at edge %0d (W + %0d) reads %h, bist_busy 0 before the test ends; start write completed at edge W = %0d, bist_busy 0 from the read at edge %0d",
                       run, transfers[index].taken_edge, transfers[index].taken_edge - write_edge,
                       transfers[index].rdata, write_edge, transfers[last_busy + 1].taken_edge));
      end
      if (transfers[index].rdata[STATUS_BIST_DONE] === 1'b0)
        done_cleared = 1'b1;
    end
    if (!done_cleared)
      fail($sformatf("bist_status run %0d: bist_done never cleared while the test ran", run));

    // Idle and done after the end
    for (int index = last_busy + 1; index < transfers.size(); index++)
      if ((transfers[index].rdata & 32'h3E) !== 32'h08) begin
        fail($sformatf("bist_status run %0d: STATUS reads %h at edge %0d after the test ended at edge %0d",
                       run, transfers[index].rdata, transfers[index].done_edge, end_edge));
        break;
      end
    if (mbist_open_edge >= 0 && mbist_open_edge < end_edge - 1)
      fail($sformatf("bist_status run %0d: ready high at edge %0d, test busy until edge %0d",
                     run, mbist_open_edge, end_edge - 1));
  endtask

  task automatic test_bist_status();
    generator_defaults();
    for (int run = 0; run < 2; run++) begin
      bist_status_poll(run);
      step(20);
    end
    check_quiet("bist_status", 1'b1);
  endtask

  // ==========================================================================
  // Test: second completions of a retired tag that is issued again
  // ==========================================================================

  localparam int SECOND_TAG    = 255;
  localparam int SECOND_DOMAIN = 9;

  // Four beats of the link accepted since the given count
  task automatic wait_link_taken(int link, longint target, int timeout, string what);
    int waited;
    waited = 0;
    while (link_beats_taken[link] < target) begin
      next_cycle();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: link%0d took %0d of its beats in %0d cycles", what, link,
                       link_beats_taken[link] - target + 4, timeout));
        return;
      end
    end
  endtask

  task automatic wait_line_waiting(int timeout, string what);
    int waited;
    waited = 0;
    while (!line_waiting) begin
      next_cycle();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: no line held at the host port in %0d cycles", what, timeout));
        finish_bench();
      end
    end
  endtask

  // One trace. Tag 255's line waits at the host port with host_line_ready
  // low. Links 0, 2 and 3 send second completions of written lines of bank
  // 0, and link 1 a second completion Y of tag 255 with its last beat at
  // edge L, three edges behind them. The line leaves at L + 1 and the tag is
  // requested again from the given edge after L, while Y waits behind twelve
  // beats for its bank. Y is spurious, and the new request leaves with its
  // own completion, sent 40 cycles after its issue.
  task automatic second_completion_trace(int trial, int reissue, int written [3]);
    issue_t request;
    longint start;
    longint last_edge;
    longint line_edge;
    longint target;
    int     tag;
    string  what;

    what = $sformatf("second_completion trial %0d", trial);
    if (!model.outstanding[SECOND_TAG]) begin
      issue_one(6'(SECOND_DOMAIN + 1), 1'b1, 0, tag);
      if (tag != SECOND_TAG) begin
        fail($sformatf("%s: tag %0d issued, the only free tag is %0d", what, tag, SECOND_TAG));
        return;
      end
    end

    // Line of tag 255 held at the host port
    ready_mode = READY_COUNTED;
    pop_budget = 0;
    queue_completion(1, SECOND_TAG, 4'b0000, 1'b1, 0);
    wait_line_waiting(200, what);
    if (int'(held_tag) != SECOND_TAG)
      fail($sformatf("%s: tag %0d at the host port, expected %0d", what, held_tag, SECOND_TAG));

    // Second completions, Y last
    start = edge_number + 3;
    queue_second(0, written[0], 1'b0, start);
    queue_second(2, written[1], 1'b0, start);
    queue_second(3, written[2], 1'b0, start);
    target = link_beats_taken[1] + 4;
    queue_second(1, SECOND_TAG, 1'b1, start + 3);
    pop_from_edge = start + 7;
    pop_budget    = 1;

    // The new request
    request.host_id    = 16'hBEEF;
    request.domain     = 6'd6;
    request.relaxed    = 1'b1;
    request.pooled     = 1'b0;
    request.not_before = start + 6 + reissue;
    issue_queue.push_back(request);

    wait_link_taken(1, target, 200, what);
    last_edge = link_last_edge[1];
    wait_delivered(SECOND_TAG, 200);
    line_edge = model.delivered_edge[SECOND_TAG];
    if (line_edge <= last_edge)
      fail($sformatf("%s: line of tag %0d left at edge %0d, before the last beat of its second completion at edge %0d",
                     what, SECOND_TAG, line_edge, last_edge));
    ready_mode    = READY_PERCENT;
    ready_percent = 100;
    wait_requests(1, 300, what);
    tag = issued_tags.pop_front();
    $display("%s: last beat of Y at edge L = %0d, line of tag %0d at L + %0d, tag %0d issued again at L + %0d",
             what, last_edge, SECOND_TAG, line_edge - last_edge, tag, model.issue_edge[tag] - last_edge);
    if (tag != SECOND_TAG) begin
      fail($sformatf("%s: tag %0d issued, the only free tag is %0d", what, tag, SECOND_TAG));
      return;
    end

    // Its own completion, later
    step(40);
    if (!model.outstanding[SECOND_TAG])
      return;
    queue_completion(1, SECOND_TAG, 4'b0000, 1'b1, 0);
    wait_delivered(SECOND_TAG, 300);
    step(20);
    expect_error_counters(model.spurious_count, model.duplicate_count, 0, what);
  endtask

  // Every tag is issued: tag 255 relaxed, the others strict in one domain
  // behind a head whose completion waits to the end, so 255 is the only tag
  // that can come free. Three other tags of bank 0 have their lines written.
  task automatic test_second_completion();
    int head;
    int count;
    int written [3];
    int reissue [4] = '{5, 1, 8, 13};

    ahb_write(REG_CLEAR, 32'hFF);
    model.clear_discards();
    generator_defaults();
    policy_bank         = 0;
    policy_all_strict   = 1'b1;
    policy_domains      = 1;
    policy_domain_base  = SECOND_DOMAIN;
    policy_strict_count = 0;
    policy_relaxed_tag  = SECOND_TAG;
    gen_max_outstanding = 2 * NUM_TAGS;
    gen_issue_limit     = NUM_TAGS;
    gen_issue           = 1'b1;
    wait_issued(NUM_TAGS, 4000);
    gen_issue = 1'b0;
    step(10);
    policy_bank        = -1;
    policy_relaxed_tag = -1;
    if (model.outstanding_count != NUM_TAGS || !model.line[SECOND_TAG].relaxed)
      fail($sformatf("second_completion: %0d tags outstanding, tag %0d relaxed %0b", model.outstanding_count,
                     SECOND_TAG, model.line[SECOND_TAG].relaxed));
    head = model.strict_queue[model.ordering_domain(6'(SECOND_DOMAIN))][0];
    take_from_pool(SECOND_TAG);

    // Written lines of bank 0 behind the head
    count = 0;
    for (int tag = 0; tag < 256 && count < 3; tag++) begin
      if (tag != head && tag != SECOND_TAG) begin
        written[count] = tag;
        take_from_pool(tag);
        queue_completion(2 * count % 4, tag, 4'b0000, 1'b1, 0);
        count++;
      end
    end
    foreach (written[index])
      wait_sent(written[index], 200);
    step(20);
    $display("second_completion: head %0d, written lines of tags %0d %0d %0d", head,
             written[0], written[1], written[2]);

    foreach (reissue[trial]) begin
      second_completion_trace(trial, reissue[trial], written);
      if (total_errors() > 0)
        break;
    end

    ready_mode    = READY_PERCENT;
    ready_percent = 100;
    drain_pools("second_completion drain");
    check_quiet("second_completion", 1'b0);
    expect_error_counters(model.spurious_count, model.duplicate_count, 0, "second_completion");
    ahb_write(REG_CLEAR, 32'hFF);
  endtask

  // Random traffic with host stalls. In each stall the line held at the
  // host port gets a second completion, whose four beats are all accepted
  // before the port opens, while other links send second completions of
  // written strict lines of the same bank, parked behind a head whose
  // completion waits to the end. Free tags are few, so the held tag is
  // usually issued again before its second completion is written.
  task automatic test_second_random();
    int     head;
    int     parked [4][$];
    int     tag;
    int     link;
    int     others;
    longint start;
    longint target;

    ahb_write(REG_CLEAR, 32'hFF);
    model.clear_discards();
    generator_defaults();

    // Parked lines, eight a bank
    issue_one(6'(SECOND_DOMAIN), 1'b0, 0, head);
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 8; index++) begin
        issue_in_bank(bank, alias_domain(SECOND_DOMAIN, 1 + index % 2), 1'b0, tag);
        parked[bank].push_back(tag);
        queue_completion((bank + index) % 4, tag, 4'b0000, 1'b1, 0);
      end

    gen_relaxed_percent = 50;
    gen_bank_mode       = BANKS_RANDOM;
    gen_pick_window     = 8;
    gen_max_outstanding = NUM_TAGS;
    gen_issue           = 1'b1;
    gen_complete        = 1'b1;
    for (int stall = 0; stall < 48; stall++) begin
      step($urandom_range(120, 20));
      ready_mode    = READY_PERCENT;
      ready_percent = 0;
      next_cycle();
      wait_line_waiting(100, "second_random");
      tag          = int'(held_tag);
      gen_complete = 1'b0;
      link         = $urandom_range(3, 0);
      others       = $urandom_range(3, 0);
      start        = edge_number + 2;
      for (int step_index = 1; step_index <= others; step_index++) begin
        int other_link;
        other_link = (link + step_index) % 4;
        queue_second(other_link, parked[tag / 256][$urandom_range(7, 0)], 1'b0, start);
      end
      target = link_beats_taken[link] + link_queue[link].size() + 4;
      queue_second(link, tag, 1'b1, start + $urandom_range(4, 0));
      wait_link_taken(link, target, 300, "second_random");
      if (!line_waiting || int'(held_tag) != tag)
        fail($sformatf("second_random: line of tag %0d left the host port before its second completion was taken",
                       tag));
      ready_percent = (stall % 3 == 0) ? 100 : $urandom_range(100, 40);
      gen_complete  = 1'b1;
    end

    gen_issue     = 1'b0;
    ready_percent = 100;
    queue_completion(0, head, 4'b0000, 1'b1, 0);
    drain_pools("second_random drain");
    $display("second_random: %0d spurious and %0d duplicate completions sent, %0d lines checked",
             model.spurious_count, model.duplicate_count, model.delivered_count);
    check_quiet("second_random", 1'b0);
    expect_error_counters(model.spurious_count, model.duplicate_count, 0, "second_random");
    ahb_write(REG_CLEAR, 32'hFF);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  task automatic run_test(string name);
    case (name)
      "workload":      test_workload();
      "latency":       test_latency();
      "backpressure":  test_backpressure();
      "single_append": test_single_append();
      "relaxed_bank":  test_relaxed_bank();
      "relaxed_hold":  test_relaxed_hold();
      "inorder":       test_inorder();
      "reset":         test_reset();
      "mbist":         test_mbist();
      "ecc":           test_ecc();
      "domains":       test_domains();
      "errors":        test_errors();
      "regs":          test_regs();
      "mbist_fault":   test_mbist_fault();
      "tags":          test_tags();
      "slots":         test_slots();
      "wbuf":          test_wbuf();
      "slot_order":    test_slot_order();
      "early_beat":    test_early_beat();
      "late_duplicate": test_late_duplicate();
      "buffer_hit":    test_buffer_hit();
      "force_strict":  test_force_strict();
      "force_strict_reset": test_force_strict_reset();
      "bist_status":   test_bist_status();
      "second_completion": test_second_completion();
      "second_random": test_second_random();
      "mixed_rate":    test_mixed_rate();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : main
    int start;

    model            = new();
    edge_number      = 0;
    progress_edge    = 0;
    bench_errors     = 0;
    num_domains      = 32;
    checks_armed     = 1'b0;
    bist_window      = 1'b0;
    mbist_open_edge  = -1;
    bist_write_edge  = 0;
    release_edge     = 0;
    issue_first_edge = -1;
    issue_edge_last  = 0;
    window_start     = 0;
    window_end       = 0;
    window_lines     = 0;
    gen_completions  = 0;
    malformed_sent   = 0;
    pop_budget       = 0;
    pop_from_edge    = 0;
    relaxed_wait_max = 0;
    for (int bank = 0; bank < 4; bank++)
      relaxed_delivered[bank] = 0;
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      relaxed_mark[tag]     = 0;
      relaxed_waited[tag]   = 0;
      relaxed_reported[tag] = 1'b0;
    end
    order_active     = 1'b0;
    policy_bank      = -1;
    policy_all_strict = 1'b0;
    policy_relaxed_tag = -1;
    policy_domains   = 1;
    policy_domain_base  = 0;
    policy_strict_count = 0;
    bist_result_expected = 32'h0;
    edges_since_fall = 0;
    edges_since_rise = 0;
    for (int link = 0; link < 4; link++) begin
      link_overrun_cycles[link] = 0;
      link_first_edge[link]     = -1;
      link_last_edge[link]      = -1;
      link_beats_taken[link]    = 0;
      window_beats[link]        = 0;
    end
    rst_n      = 1'b1;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    ahb_hwdata = 32'h0;
    ahb_idle();
    generator_defaults();
    reset_agents();
    for (int link = 0; link < 4; link++) begin
      link_data[link]   = 128'h0;
      link_tag[link]    = 10'h0;
      link_beat[link]   = 2'h0;
      link_poison[link] = 1'b0;
      link_length[link] = 7'h0;
    end
    host_issue_host_id = 16'h0;
    host_issue_domain  = 6'h0;
    host_issue_relaxed = 1'b0;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    read_fault();
    case (test_name)
      "tags":    edge_limit = 300000;
      "ecc":     edge_limit = 150000;
      default:   edge_limit = 60000;
    endcase

    // Power-on reset
    // rst_n falls after time 0 and before the first rising edge. Driven low
    // from time 0 it has no falling edge when the design starts with the pin
    // low, and the synchronizer then clears only at edge 1.
    #(period_ns * 0.25);
    rst_n = 1'b0;
    repeat (8)
      @(posedge clk);
    #(period_ns * 0.3);
    release_reset();
    wait_open();
    read_id();

    // Tests of one run, separated by commas, with a reset between them
    start = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name.getc(index) == ",") begin
        if (start > 0) begin
          assert_reset(4);
          release_reset();
          wait_open();
          read_id();
        end
        run_test(test_name.substr(start, index - 1));
        start = index + 1;
      end
    end
    $display("test %s: %0d cycles", test_name, edge_number);
    finish_bench();
  end

endmodule
