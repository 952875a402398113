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

  // ==========================================================================
  // MBIST start
  // ==========================================================================

  // A start closes the ports first and checks idle only after START_WAIT
  // cycles, so an issue or beat accepted just before the ports closed shows
  // in idle and the start is refused instead of testing under live state.
  localparam int WAIT_W = $clog2(START_WAIT + 1);

  logic              start_pending;
  logic [WAIT_W-1:0] start_wait;
  logic              bist_refused;
  logic              bist_busy;

  assign bist_busy  = |bank_bist_busy || ctx_bist_busy || start_pending || bist_start;
  assign hold_ports = start_pending || bist_start;

  always_ff @(posedge clk) begin
    bist_start <= 1'b0;
    if (write_clear && ahb_hwdata[NUM_COUNTERS]) begin
      bist_refused <= 1'b0;
    end
    if (start_pending) begin
      if (start_wait != '0) begin
        start_wait <= start_wait - 1'b1;
      end else begin
        start_pending <= 1'b0;
        bist_start    <= idle;
        if (!idle) begin
          bist_refused <= 1'b1;
        end
      end
    end else if (write_bist && ahb_hwdata[0]) begin
      if (bist_busy) begin
        bist_refused <= 1'b1;
      end else begin
        start_pending <= 1'b1;
        start_wait    <= WAIT_W'(START_WAIT);
      end
    end
    if (reset) begin
      start_pending <= 1'b0;
      start_wait    <= '0;
      bist_start    <= 1'b0;
      bist_refused  <= 1'b0;
    end
  end

  // ==========================================================================
  // Ordering control
  // ==========================================================================

  // FORCE_STRICT makes every request accepted at the issue port strict. It
  // is cleared by the register reset and held at 0 while test_mode is high,
  // since test_mode keeps the register reset low and the field is on no
  // scan chain. A request accepted at the edge of a write sees the old
  // value.
  always_ff @(posedge clk) begin
    if (write_order) begin
      force_strict <= ahb_hwdata[FORCE_STRICT_BIT];
    end
    if (reset || test_mode) begin
      force_strict <= 1'b0;
    end
  end

  // ==========================================================================
  // Error injection
  // ==========================================================================

  // Writes to INJECT are ignored while an injection is armed, so the fields
  // seen by the bank or tag context stay fixed until it is taken.
  logic       inject_armed;
  logic       inject_ctx;
  logic [1:0] inject_bank;
  logic       arm_pulse;

  always_ff @(posedge clk) begin
    arm_pulse <= 1'b0;
    if (|bank_inject_taken || ctx_inject_taken) begin
      inject_armed <= 1'b0;
    end
    if (write_inject && !inject_armed) begin
      inject_armed  <= ahb_hwdata[0];
      inject_double <= ahb_hwdata[1];
      inject_beat   <= ahb_hwdata[3:2];
      inject_bank   <= ahb_hwdata[5:4];
      inject_ctx    <= ahb_hwdata[6];
      inject_bit_a  <= ahb_hwdata[15:8];
      inject_bit_b  <= ahb_hwdata[23:16];
      arm_pulse     <= ahb_hwdata[0];
    end
    if (reset) begin
      inject_armed  <= 1'b0;
      inject_ctx    <= 1'b0;
      inject_bank   <= '0;
      inject_double <= 1'b0;
      inject_beat   <= '0;
      inject_bit_a  <= '0;
      inject_bit_b  <= '0;
      arm_pulse     <= 1'b0;
    end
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
  logic [NUM_COUNTERS-1:0][COUNT_W-1:0] counter_next;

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
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      logic [COUNT_W-1:0] base;
      logic [COUNT_W:0]   sum;

      base = counter[index];
      if (write_clear && ahb_hwdata[index]) begin
        base = '0;
      end
      sum = {1'b0, base} + (COUNT_W+1)'(events[index]);
      counter_next[index] = sum[COUNT_W] ? '1 : sum[COUNT_W-1:0];
      if (reset) begin
        counter_next[index] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    events  <= events_next;
    counter <= counter_next;
  end

  // ==========================================================================
  // Error log
  // ==========================================================================

  logic              log_held;
  logic [TAG_W-1:0]  log_held_tag;
  logic [LINK_W-1:0] log_held_link;
  logic              log_held_parity;

  always_ff @(posedge clk) begin
    if (log_valid) begin
      log_held        <= 1'b1;
      log_held_tag    <= log_tag;
      log_held_link   <= log_link;
      log_held_parity <= log_parity;
    end else if (write_clear && ahb_hwdata[NUM_COUNTERS]) begin
      log_held        <= 1'b0;
      log_held_tag    <= '0;
      log_held_link   <= '0;
      log_held_parity <= 1'b0;
    end
    if (reset) begin
      log_held        <= 1'b0;
      log_held_tag    <= '0;
      log_held_link   <= '0;
      log_held_parity <= 1'b0;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // A read returns the values that the registers take at the end of its
  // address phase, which include a write completing at that edge. The
  // status inputs are registered at every edge, so the whole word stands in
  // registers during the data phase. The address is decoded in the address
  // phase and held one-hot beside pending_addr, so the bus inputs reach
  // only registers and the read data passes only the AND-OR tree.
  logic                    read_id;
  logic                    read_status;
  logic                    read_result;
  logic                    read_inject;
  logic                    read_log;
  logic                    read_order;
  logic [NUM_COUNTERS-1:0] read_counter;

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      read_id     <= ahb_haddr[7:2] == ADDR_ID;
      read_status <= ahb_haddr[7:2] == ADDR_STATUS;
      read_result <= ahb_haddr[7:2] == ADDR_BIST_RESULT;
      read_inject <= ahb_haddr[7:2] == ADDR_INJECT;
      read_log    <= ahb_haddr[7:2] == ADDR_ERR_LOG;
      read_order  <= ahb_haddr[7:2] == ADDR_ORDER_CTRL;
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        read_counter[index] <= ahb_haddr[7:2] == ADDR_COUNTER + 6'(index);
      end
    end
  end

  logic                        idle_q;
  logic                        fatal_q;
  logic                        busy_q;
  logic                        done_q;
  logic [NUM_BANKS-1:0][4:0]   bank_fail_q;
  logic [NUM_BANKS-1:0]        ctx_fail_q;

  // The start pulse stands in for the controllers' busy flags until they
  // rise, one edge after it for the tag context and two for the banks,
  // whose gap the tag context's flag covers.
  always_ff @(posedge clk) begin
    idle_q      <= idle;
    fatal_q     <= fatal;
    busy_q      <= |bank_bist_busy || ctx_bist_busy || bist_start;
    done_q      <= &bank_bist_done && ctx_bist_done;
    bank_fail_q <= bank_bist_fail;
    ctx_fail_q  <= ctx_bist_fail;
  end

  logic [AHB_DATA_W-1:0] status_word;
  logic [AHB_DATA_W-1:0] result_word;
  logic [AHB_DATA_W-1:0] inject_word;
  logic [AHB_DATA_W-1:0] log_word;
  logic [AHB_DATA_W-1:0] order_word;

  always_comb begin
    result_word                           = '0;
    result_word[5*NUM_BANKS-1:0]          = bank_fail_q;
    result_word[5*NUM_BANKS +: NUM_BANKS] = ctx_fail_q;

    status_word    = '0;
    status_word[0] = idle_q;
    status_word[1] = fatal_q;
    status_word[2] = busy_q || start_pending || bist_start;
    status_word[3] = done_q;
    status_word[4] = |bank_fail_q || |ctx_fail_q;
    status_word[5] = bist_refused;
    status_word[6] = inject_armed;

    inject_word        = '0;
    inject_word[0]     = inject_armed;
    inject_word[1]     = inject_double;
    inject_word[3:2]   = inject_beat;
    inject_word[5:4]   = inject_bank;
    inject_word[6]     = inject_ctx;
    inject_word[15:8]  = inject_bit_a;
    inject_word[23:16] = inject_bit_b;

    log_word                  = '0;
    log_word[TAG_W-1:0]       = log_held_tag;
    log_word[TAG_W +: LINK_W] = log_held_link;
    log_word[TAG_W+LINK_W]    = log_held_parity;
    log_word[AHB_DATA_W-1]    = log_held;

    order_word                   = '0;
    order_word[FORCE_STRICT_BIT] = force_strict;
  end

  // Each word is an OR of every register under a one-hot address
  always_comb begin
    ahb_hrdata = ({AHB_DATA_W{read_id}}     & ID_VALUE)
               | ({AHB_DATA_W{read_status}} & status_word)
               | ({AHB_DATA_W{read_result}} & result_word)
               | ({AHB_DATA_W{read_inject}} & inject_word)
               | ({AHB_DATA_W{read_log}}    & log_word)
               | ({AHB_DATA_W{read_order}}  & order_word);
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      ahb_hrdata = ahb_hrdata | ({AHB_DATA_W{read_counter[index]}} & AHB_DATA_W'(counter[index]));
    end
  end

endmodule
