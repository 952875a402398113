// ----------------------------------------------------------------------------
// rob_regs.sv : AHB-Lite register port, status and error counters
// ----------------------------------------------------------------------------

module rob_regs
  import rob_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 sync_n,
  input  logic                                 test_mode,

  input  logic                                 ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [AHB_ADDR_W-1:0]                ahb_haddr,
  input  logic [1:0]                           ahb_htrans,
  input  logic [2:0]                           ahb_hsize,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                 ahb_hwrite,
  input  logic [AHB_DATA_W-1:0]                ahb_hwdata,
  input  logic                                 ahb_hready,
  output logic                                 ahb_hreadyout,
  output logic [AHB_DATA_W-1:0]                ahb_hrdata,
  output logic                                 ahb_hresp,

  input  logic                                 idle,
  input  logic                                 fatal,
  input  logic [NUM_BANKS-1:0]                 bank_bist_busy,
  input  logic [NUM_BANKS-1:0]                 bank_bist_done,
  input  logic [NUM_BANKS-1:0][4:0]            bank_bist_fail,
  input  logic                                 ctx_bist_busy,
  input  logic                                 ctx_bist_done,
  input  logic [NUM_BANKS-1:0]                 ctx_bist_fail,
  output logic                                 bist_start,
  output logic                                 hold_ports,
  output logic                                 force_strict,

  output logic [NUM_BANKS-1:0]                 inject_arm_bank,
  output logic                                 inject_arm_ctx,
  output logic                                 inject_double,
  output logic [1:0]                           inject_beat,
  output logic [7:0]                           inject_bit_a,
  output logic [7:0]                           inject_bit_b,
  input  logic [NUM_BANKS-1:0]                 bank_inject_taken,
  input  logic                                 ctx_inject_taken,

  input  logic [NUM_BANKS-1:0]                 err_corrected,
  input  logic [NUM_BANKS-1:0]                 err_uncorrected,
  input  logic [NUM_BANKS-1:0]                 err_spurious,
  input  logic [NUM_BANKS-1:0]                 err_duplicate,
  input  logic [NUM_BANKS-1:0]                 err_malformed,
  input  logic [NUM_LINKS-1:0]                 credit_event,
  input  logic                                 parity_event,

  input  logic                                 log_valid,
  input  logic [TAG_W-1:0]                     log_tag,
  input  logic [LINK_W-1:0]                    log_link,
  input  logic                                 log_parity
);

  localparam int NUM_COUNTERS = 7;
  localparam int EVENT_W      = 3;
  localparam int START_WAIT   = 7;

  // Word offsets
  localparam logic [5:0] ADDR_ID          = 6'h00;
  localparam logic [5:0] ADDR_STATUS      = 6'h01;
  localparam logic [5:0] ADDR_BIST_CTRL   = 6'h02;
  localparam logic [5:0] ADDR_BIST_RESULT = 6'h03;
  localparam logic [5:0] ADDR_INJECT      = 6'h04;
  localparam logic [5:0] ADDR_COUNTER     = 6'h05;
  localparam logic [5:0] ADDR_ERR_LOG     = 6'h0C;
  localparam logic [5:0] ADDR_CLEAR       = 6'h0D;
  localparam logic [5:0] ADDR_ORDER_CTRL  = 6'h0E;

  // Bit of FORCE_STRICT in ORDER_CTRL
  localparam int FORCE_STRICT_BIT = 24;

  localparam logic [AHB_DATA_W-1:0] ID_VALUE = 32'h524F_0000 | AHB_DATA_W'(NUM_DOMAINS);

  // ==========================================================================
  // AHB-Lite address and data phase
  // ==========================================================================

  // An address phase is captured whenever hready is high, also while the
  // register logic is still in reset, and is then held with hreadyout low
  // until the logic runs. The synchronizer output clears only a phase that
  // is not being taken, so a power-up value cannot hold the bus through a
  // reset.
  logic       pending;
  logic       pending_write;
  logic [5:0] pending_addr;
  logic       write_commit;

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      pending       <= ahb_hsel && ahb_htrans[1];
      pending_write <= ahb_hwrite;
      pending_addr  <= ahb_haddr[7:2];
    end else if (!sync_n) begin
      pending       <= 1'b0;
    end
  end

  assign ahb_hreadyout = !(pending && reset);
  assign ahb_hresp     = 1'b0;
  assign write_commit  = pending && pending_write && !reset;

  logic write_bist;
  logic write_inject;
  logic write_clear;
  logic write_order;

  assign write_bist   = write_commit && pending_addr == ADDR_BIST_CTRL;
  assign write_inject = write_commit && pending_addr == ADDR_INJECT;
  assign write_clear  = write_commit && pending_addr == ADDR_CLEAR;
  assign write_order  = write_commit && pending_addr == ADDR_ORDER_CTRL;

  // Next values are formed for three views of the write data: the bus itself
  // for the registers, and all zeros and all ones for the read data (see
  // Read data below).
  localparam int VIEWS = 3;

  logic [VIEWS-1:0][AHB_DATA_W-1:0] write_view;

  assign write_view = {{AHB_DATA_W{1'b1}}, {AHB_DATA_W{1'b0}}, ahb_hwdata};

  // ==========================================================================
  // MBIST start
  // ==========================================================================

  // A start closes the ports first and checks idle only after START_WAIT
  // cycles, so an issue or beat accepted just before the ports closed shows
  // in idle and the start is refused instead of testing under live state.
  localparam int WAIT_W = $clog2(START_WAIT + 1);

  logic                         start_pending;
  logic [VIEWS-1:0]             start_pending_next;
  logic [WAIT_W-1:0]            start_wait;
  logic [VIEWS-1:0][WAIT_W-1:0] start_wait_next;
  logic [VIEWS-1:0]             bist_start_next;
  logic                         bist_refused;
  logic [VIEWS-1:0]             bist_refused_next;
  logic                         bist_busy;
  logic                         bist_done;
  logic                         bist_fail;

  assign bist_busy  = |bank_bist_busy || ctx_bist_busy || start_pending || bist_start;
  assign bist_done  = &bank_bist_done && ctx_bist_done;
  assign bist_fail  = |bank_bist_fail || |ctx_bist_fail;
  assign hold_ports = start_pending || bist_start;

  always_comb begin
    for (int view = 0; view < VIEWS; view++) begin
      start_pending_next[view] = start_pending;
      start_wait_next[view]    = start_wait;
      bist_start_next[view]    = 1'b0;
      bist_refused_next[view]  = bist_refused;
      if (write_clear && write_view[view][NUM_COUNTERS]) begin
        bist_refused_next[view] = 1'b0;
      end
      if (start_pending) begin
        if (start_wait != '0) begin
          start_wait_next[view] = start_wait - 1'b1;
        end else begin
          start_pending_next[view] = 1'b0;
          bist_start_next[view]    = idle;
          bist_refused_next[view]  = bist_refused_next[view] || !idle;
        end
      end else if (write_bist && write_view[view][0]) begin
        if (bist_busy) begin
          bist_refused_next[view] = 1'b1;
        end else begin
          start_pending_next[view] = 1'b1;
          start_wait_next[view]    = WAIT_W'(START_WAIT);
        end
      end
      if (reset) begin
        start_pending_next[view] = 1'b0;
        start_wait_next[view]    = '0;
        bist_start_next[view]    = 1'b0;
        bist_refused_next[view]  = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    start_pending <= start_pending_next[0];
    start_wait    <= start_wait_next[0];
    bist_start    <= bist_start_next[0];
    bist_refused  <= bist_refused_next[0];
  end

  // ==========================================================================
  // Ordering control
  // ==========================================================================

  // FORCE_STRICT makes every request accepted at the issue port strict. It
  // is cleared by the register reset and held at 0 while test_mode is high,
  // since test_mode keeps the register reset low and the field is on no
  // scan chain. A request accepted at the edge of a write sees the old
  // value.
  logic             force_strict_q;
  logic [VIEWS-1:0] force_strict_next;

  always_comb begin
    for (int view = 0; view < VIEWS; view++) begin
      force_strict_next[view] = force_strict_q;
      if (write_order) begin
        force_strict_next[view] = write_view[view][FORCE_STRICT_BIT];
      end
      if (reset || test_mode) begin
        force_strict_next[view] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    force_strict_q <= force_strict_next[0];
  end

  assign force_strict = force_strict_q;

  // ==========================================================================
  // Error injection
  // ==========================================================================

  // Writes to INJECT are ignored while an injection is armed, so the fields
  // seen by the bank or tag context stay fixed until it is taken.
  logic                  inject_armed;
  logic [VIEWS-1:0]      inject_armed_next;
  logic                  inject_ctx;
  logic [VIEWS-1:0]      inject_ctx_next;
  logic [1:0]            inject_bank;
  logic [VIEWS-1:0][1:0] inject_bank_next;
  logic [VIEWS-1:0]      inject_double_next;
  logic [VIEWS-1:0][1:0] inject_beat_next;
  logic [VIEWS-1:0][7:0] inject_bit_a_next;
  logic [VIEWS-1:0][7:0] inject_bit_b_next;
  logic                  arm_pulse;
  logic [VIEWS-1:0]      arm_pulse_next;

  always_comb begin
    for (int view = 0; view < VIEWS; view++) begin
      inject_armed_next[view]  = inject_armed;
      inject_ctx_next[view]    = inject_ctx;
      inject_bank_next[view]   = inject_bank;
      inject_double_next[view] = inject_double;
      inject_beat_next[view]   = inject_beat;
      inject_bit_a_next[view]  = inject_bit_a;
      inject_bit_b_next[view]  = inject_bit_b;
      arm_pulse_next[view]     = 1'b0;
      if (|bank_inject_taken || ctx_inject_taken) begin
        inject_armed_next[view] = 1'b0;
      end
      if (write_inject && !inject_armed) begin
        inject_armed_next[view]  = write_view[view][0];
        inject_double_next[view] = write_view[view][1];
        inject_beat_next[view]   = write_view[view][3:2];
        inject_bank_next[view]   = write_view[view][5:4];
        inject_ctx_next[view]    = write_view[view][6];
        inject_bit_a_next[view]  = write_view[view][15:8];
        inject_bit_b_next[view]  = write_view[view][23:16];
        arm_pulse_next[view]     = write_view[view][0];
      end
      if (reset) begin
        inject_armed_next[view]  = 1'b0;
        inject_ctx_next[view]    = 1'b0;
        inject_bank_next[view]   = '0;
        inject_double_next[view] = 1'b0;
        inject_beat_next[view]   = '0;
        inject_bit_a_next[view]  = '0;
        inject_bit_b_next[view]  = '0;
        arm_pulse_next[view]     = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    inject_armed  <= inject_armed_next[0];
    inject_ctx    <= inject_ctx_next[0];
    inject_bank   <= inject_bank_next[0];
    inject_double <= inject_double_next[0];
    inject_beat   <= inject_beat_next[0];
    inject_bit_a  <= inject_bit_a_next[0];
    inject_bit_b  <= inject_bit_b_next[0];
    arm_pulse     <= arm_pulse_next[0];
  end

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      inject_arm_bank[bank] = arm_pulse && !inject_ctx && inject_bank == 2'(bank);
    end
  end

  assign inject_arm_ctx = arm_pulse && inject_ctx;

  // ==========================================================================
  // Error counters
  // ==========================================================================

  logic [NUM_COUNTERS-1:0][EVENT_W-1:0] events;
  logic [NUM_COUNTERS-1:0][EVENT_W-1:0] events_next;
  logic [NUM_COUNTERS-1:0][COUNT_W-1:0] counter;
  logic [VIEWS-1:0][NUM_COUNTERS-1:0][COUNT_W-1:0] counter_next;

  function automatic logic [EVENT_W-1:0] ones(input logic [3:0] pulses);
    ones = EVENT_W'(pulses[0]) + EVENT_W'(pulses[1]) + EVENT_W'(pulses[2]) + EVENT_W'(pulses[3]);
  endfunction

  // Event pulses are registered once here before they reach the adders
  always_comb begin
    events_next[0] = ones(err_corrected);
    events_next[1] = ones(err_uncorrected);
    events_next[2] = ones(err_spurious);
    events_next[3] = ones(err_duplicate);
    events_next[4] = ones(err_malformed);
    events_next[5] = ones(credit_event);
    events_next[6] = EVENT_W'(parity_event);
    if (reset) begin
      events_next = '0;
    end
  end

  // Saturating counters, cleared before the same cycle's events are added
  always_comb begin
    for (int view = 0; view < VIEWS; view++) begin
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        logic [COUNT_W-1:0] base;
        logic [COUNT_W:0]   sum;

        base = counter[index];
        if (write_clear && write_view[view][index]) begin
          base = '0;
        end
        sum = {1'b0, base} + (COUNT_W+1)'(events[index]);
        counter_next[view][index] = sum[COUNT_W] ? '1 : sum[COUNT_W-1:0];
        if (reset) begin
          counter_next[view][index] = '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    events  <= events_next;
    counter <= counter_next[0];
  end

  // ==========================================================================
  // Error log
  // ==========================================================================

  logic                         log_held;
  logic [VIEWS-1:0]             log_held_next;
  logic [TAG_W-1:0]             log_held_tag;
  logic [VIEWS-1:0][TAG_W-1:0]  log_held_tag_next;
  logic [LINK_W-1:0]            log_held_link;
  logic [VIEWS-1:0][LINK_W-1:0] log_held_link_next;
  logic                         log_held_parity;
  logic [VIEWS-1:0]             log_held_parity_next;

  always_comb begin
    for (int view = 0; view < VIEWS; view++) begin
      log_held_next[view]        = log_held;
      log_held_tag_next[view]    = log_held_tag;
      log_held_link_next[view]   = log_held_link;
      log_held_parity_next[view] = log_held_parity;
      if (log_valid) begin
        log_held_next[view]        = 1'b1;
        log_held_tag_next[view]    = log_tag;
        log_held_link_next[view]   = log_link;
        log_held_parity_next[view] = log_parity;
      end else if (write_clear && write_view[view][NUM_COUNTERS]) begin
        log_held_next[view]        = 1'b0;
        log_held_tag_next[view]    = '0;
        log_held_link_next[view]   = '0;
        log_held_parity_next[view] = 1'b0;
      end
      if (reset) begin
        log_held_next[view]        = 1'b0;
        log_held_tag_next[view]    = '0;
        log_held_link_next[view]   = '0;
        log_held_parity_next[view] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    log_held        <= log_held_next[0];
    log_held_tag    <= log_held_tag_next[0];
    log_held_link   <= log_held_link_next[0];
    log_held_parity <= log_held_parity_next[0];
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Read data is registered at the end of the address phase from the values
  // the registers take at that edge, which include a write completing then.
  // A read bit depends on one write data bit at most, chosen by the address
  // and the pending write. The word is formed for write data of all zeros
  // and of all ones, and that bit picks between them, so the write data
  // passes only the last multiplexers on its way to the read data flops.
  // The word is also formed for the bus address and for the held address,
  // and ahb_hready picks between them last.
  localparam int BUS     = 0;
  localparam int HELD    = 1;
  localparam int SOURCES = 2;

  logic [VIEWS-1:0][AHB_DATA_W-1:0]              status_word;
  logic [AHB_DATA_W-1:0]                         result_word;
  logic [VIEWS-1:0][AHB_DATA_W-1:0]              inject_word;
  logic [VIEWS-1:0][AHB_DATA_W-1:0]              log_word;
  logic [VIEWS-1:0][AHB_DATA_W-1:0]              order_word;
  logic [VIEWS-1:0]                              bist_busy_next;
  logic [SOURCES-1:0][VIEWS-1:0][AHB_DATA_W-1:0] read_value;
  logic [SOURCES-1:0][AHB_DATA_W-1:0]            read_select;
  logic [SOURCES-1:0][AHB_DATA_W-1:0]            read_word;

  always_comb begin
    result_word                           = '0;
    result_word[5*NUM_BANKS-1:0]          = bank_bist_fail;
    result_word[5*NUM_BANKS +: NUM_BANKS] = ctx_bist_fail;

    for (int view = 0; view < VIEWS; view++) begin
      // The start pulse stands in for the controllers' busy flags until
      // they rise, one edge after it for the tag context and two for the
      // banks, whose gap the tag context's flag covers.
      bist_busy_next[view] = |bank_bist_busy || ctx_bist_busy || bist_start
                           || start_pending_next[view] || bist_start_next[view];

      status_word[view]    = '0;
      status_word[view][0] = idle;
      status_word[view][1] = fatal;
      status_word[view][2] = bist_busy_next[view];
      status_word[view][3] = bist_done;
      status_word[view][4] = bist_fail;
      status_word[view][5] = bist_refused_next[view];
      status_word[view][6] = inject_armed_next[view];

      inject_word[view]        = '0;
      inject_word[view][0]     = inject_armed_next[view];
      inject_word[view][1]     = inject_double_next[view];
      inject_word[view][3:2]   = inject_beat_next[view];
      inject_word[view][5:4]   = inject_bank_next[view];
      inject_word[view][6]     = inject_ctx_next[view];
      inject_word[view][15:8]  = inject_bit_a_next[view];
      inject_word[view][23:16] = inject_bit_b_next[view];

      log_word[view]                  = '0;
      log_word[view][TAG_W-1:0]       = log_held_tag_next[view];
      log_word[view][TAG_W +: LINK_W] = log_held_link_next[view];
      log_word[view][TAG_W+LINK_W]    = log_held_parity_next[view];
      log_word[view][AHB_DATA_W-1]    = log_held_next[view];

      order_word[view]                   = '0;
      order_word[view][FORCE_STRICT_BIT] = force_strict_next[view];
    end
  end

  // Each word is an OR of every register under a one-hot address, so the
  // address inputs pass a decode and an AND-OR tree.
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      logic [5:0]            addr;
      logic [AHB_DATA_W-1:0] status_select;

      addr = source == BUS ? ahb_haddr[7:2] : pending_addr;

      for (int view = 0; view < VIEWS; view++) begin
        read_value[source][view] = ({AHB_DATA_W{addr == ADDR_ID}}          & ID_VALUE)
                                 | ({AHB_DATA_W{addr == ADDR_STATUS}}      & status_word[view])
                                 | ({AHB_DATA_W{addr == ADDR_BIST_RESULT}} & result_word)
                                 | ({AHB_DATA_W{addr == ADDR_INJECT}}      & inject_word[view])
                                 | ({AHB_DATA_W{addr == ADDR_ERR_LOG}}     & log_word[view])
                                 | ({AHB_DATA_W{addr == ADDR_ORDER_CTRL}}  & order_word[view]);
        for (int index = 0; index < NUM_COUNTERS; index++) begin
          read_value[source][view] = read_value[source][view]
                                   | ({AHB_DATA_W{addr == ADDR_COUNTER + 6'(index)}}
                                      & AHB_DATA_W'(counter_next[view][index]));
        end
      end

      // Write data bit behind each read bit
      status_select    = {AHB_DATA_W{ahb_hwdata[0]}};
      status_select[5] = write_clear ? ahb_hwdata[NUM_COUNTERS] : ahb_hwdata[0];
      read_select[source] = ({AHB_DATA_W{addr == ADDR_STATUS}}  & status_select)
                          | ({AHB_DATA_W{addr == ADDR_INJECT}}  & ahb_hwdata)
                          | ({AHB_DATA_W{addr == ADDR_ERR_LOG}} & {AHB_DATA_W{ahb_hwdata[NUM_COUNTERS]}})
                          | ({AHB_DATA_W{addr == ADDR_ORDER_CTRL}} & {AHB_DATA_W{ahb_hwdata[FORCE_STRICT_BIT]}});
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        read_select[source] = read_select[source]
                            | ({AHB_DATA_W{addr == ADDR_COUNTER + 6'(index)}} & {AHB_DATA_W{ahb_hwdata[index]}});
      end

      read_word[source] = (read_select[source] & read_value[source][2])
                        | (~read_select[source] & read_value[source][1]);
    end
  end

  always_ff @(posedge clk) begin
    ahb_hrdata <= ahb_hready ? read_word[BUS] : read_word[HELD];
  end

endmodule
