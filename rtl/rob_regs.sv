// ----------------------------------------------------------------------------
// rob_regs.sv : AHB-Lite register port, status and error counters
// ----------------------------------------------------------------------------

module rob_regs
  import rob_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 sync_n,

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

  localparam logic [AHB_DATA_W-1:0] ID_VALUE = 32'h524F_0000 | AHB_DATA_W'(NUM_DOMAINS);

  // ==========================================================================
  // AHB-Lite address and data phase
  // ==========================================================================

  // The address phase clears straight from the synchronizer output, one edge
  // ahead of the register reset. A master reset through its own two-stage
  // synchronizer starts no earlier, so its first transfer is captured and, if
  // the register logic is still in reset, held with hreadyout low.
  logic       pending;
  logic       pending_write;
  logic [5:0] pending_addr;
  logic [5:0] read_addr;
  logic       write_commit;

  always_ff @(posedge clk) begin
    if (!sync_n) begin
      pending       <= 1'b0;
    end else if (ahb_hready) begin
      pending       <= ahb_hsel && ahb_htrans[1];
      pending_write <= ahb_hwrite;
      pending_addr  <= ahb_haddr[7:2];
    end
  end

  assign ahb_hreadyout = !(pending && reset);
  assign ahb_hresp     = 1'b0;
  assign write_commit  = pending && pending_write && !reset;
  assign read_addr     = ahb_hready ? ahb_haddr[7:2] : pending_addr;

  logic write_bist;
  logic write_inject;
  logic write_clear;

  assign write_bist   = write_commit && pending_addr == ADDR_BIST_CTRL;
  assign write_inject = write_commit && pending_addr == ADDR_INJECT;
  assign write_clear  = write_commit && pending_addr == ADDR_CLEAR;

  // ==========================================================================
  // MBIST start
  // ==========================================================================

  // A start closes the ports first and checks idle only after START_WAIT
  // cycles, so an issue or beat accepted just before the ports closed shows
  // in idle and the start is refused instead of testing under live state.
  logic                           start_pending;
  logic                           start_pending_next;
  logic [$clog2(START_WAIT+1)-1:0] start_wait;
  logic [$clog2(START_WAIT+1)-1:0] start_wait_next;
  logic                           bist_start_next;
  logic                           bist_refused;
  logic                           bist_refused_next;
  logic                           bist_busy;
  logic                           bist_done;
  logic                           bist_fail;

  assign bist_busy  = |bank_bist_busy || ctx_bist_busy || start_pending || bist_start;
  assign bist_done  = &bank_bist_done && ctx_bist_done;
  assign bist_fail  = |bank_bist_fail || |ctx_bist_fail;
  assign hold_ports = start_pending || bist_start;

  always_comb begin
    start_pending_next = start_pending;
    start_wait_next    = start_wait;
    bist_start_next    = 1'b0;
    bist_refused_next  = bist_refused;
    if (write_clear && ahb_hwdata[NUM_COUNTERS]) begin
      bist_refused_next = 1'b0;
    end
    if (start_pending) begin
      if (start_wait != '0) begin
        start_wait_next = start_wait - 1'b1;
      end else begin
        start_pending_next = 1'b0;
        bist_start_next    = idle;
        bist_refused_next  = bist_refused_next || !idle;
      end
    end else if (write_bist && ahb_hwdata[0]) begin
      if (bist_busy) begin
        bist_refused_next = 1'b1;
      end else begin
        start_pending_next = 1'b1;
        start_wait_next    = ($clog2(START_WAIT+1))'(START_WAIT);
      end
    end
    if (reset) begin
      start_pending_next = 1'b0;
      start_wait_next    = '0;
      bist_start_next    = 1'b0;
      bist_refused_next  = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    start_pending <= start_pending_next;
    start_wait    <= start_wait_next;
    bist_start    <= bist_start_next;
    bist_refused  <= bist_refused_next;
  end

  // ==========================================================================
  // Error injection
  // ==========================================================================

  // Writes to INJECT are ignored while an injection is armed, so the fields
  // seen by the bank or tag context stay fixed until it is taken.
  logic       inject_armed;
  logic       inject_armed_next;
  logic       inject_ctx;
  logic       inject_ctx_next;
  logic [1:0] inject_bank;
  logic [1:0] inject_bank_next;
  logic       inject_double_next;
  logic [1:0] inject_beat_next;
  logic [7:0] inject_bit_a_next;
  logic [7:0] inject_bit_b_next;
  logic       arm_pulse;
  logic       arm_pulse_next;

  always_comb begin
    inject_armed_next  = inject_armed;
    inject_ctx_next    = inject_ctx;
    inject_bank_next   = inject_bank;
    inject_double_next = inject_double;
    inject_beat_next   = inject_beat;
    inject_bit_a_next  = inject_bit_a;
    inject_bit_b_next  = inject_bit_b;
    arm_pulse_next     = 1'b0;
    if (|bank_inject_taken || ctx_inject_taken) begin
      inject_armed_next = 1'b0;
    end
    if (write_inject && !inject_armed) begin
      inject_armed_next  = ahb_hwdata[0];
      inject_double_next = ahb_hwdata[1];
      inject_beat_next   = ahb_hwdata[3:2];
      inject_bank_next   = ahb_hwdata[5:4];
      inject_ctx_next    = ahb_hwdata[6];
      inject_bit_a_next  = ahb_hwdata[15:8];
      inject_bit_b_next  = ahb_hwdata[23:16];
      arm_pulse_next     = ahb_hwdata[0];
    end
    if (reset) begin
      inject_armed_next  = 1'b0;
      inject_ctx_next    = 1'b0;
      inject_bank_next   = '0;
      inject_double_next = 1'b0;
      inject_beat_next   = '0;
      inject_bit_a_next  = '0;
      inject_bit_b_next  = '0;
      arm_pulse_next     = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    inject_armed  <= inject_armed_next;
    inject_ctx    <= inject_ctx_next;
    inject_bank   <= inject_bank_next;
    inject_double <= inject_double_next;
    inject_beat   <= inject_beat_next;
    inject_bit_a  <= inject_bit_a_next;
    inject_bit_b  <= inject_bit_b_next;
    arm_pulse     <= arm_pulse_next;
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
  logic              log_held_next;
  logic [TAG_W-1:0]  log_held_tag;
  logic [TAG_W-1:0]  log_held_tag_next;
  logic [LINK_W-1:0] log_held_link;
  logic [LINK_W-1:0] log_held_link_next;
  logic              log_held_parity;
  logic              log_held_parity_next;

  always_comb begin
    log_held_next        = log_held;
    log_held_tag_next    = log_held_tag;
    log_held_link_next   = log_held_link;
    log_held_parity_next = log_held_parity;
    if (log_valid) begin
      log_held_next        = 1'b1;
      log_held_tag_next    = log_tag;
      log_held_link_next   = log_link;
      log_held_parity_next = log_parity;
    end else if (write_clear && ahb_hwdata[NUM_COUNTERS]) begin
      log_held_next        = 1'b0;
      log_held_tag_next    = '0;
      log_held_link_next   = '0;
      log_held_parity_next = 1'b0;
    end
    if (reset) begin
      log_held_next        = 1'b0;
      log_held_tag_next    = '0;
      log_held_link_next   = '0;
      log_held_parity_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    log_held        <= log_held_next;
    log_held_tag    <= log_held_tag_next;
    log_held_link   <= log_held_link_next;
    log_held_parity <= log_held_parity_next;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Read data is registered at the end of the address phase from the values
  // the registers take at that edge, which include a write completing then.
  logic [AHB_DATA_W-1:0] read_value;
  logic                  bist_busy_next;

  assign bist_busy_next = |bank_bist_busy || ctx_bist_busy || start_pending_next || bist_start_next;

  always_comb begin
    read_value = '0;
    case (read_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_STATUS: begin
        read_value[0] = idle;
        read_value[1] = fatal;
        read_value[2] = bist_busy_next;
        read_value[3] = bist_done;
        read_value[4] = bist_fail;
        read_value[5] = bist_refused_next;
        read_value[6] = inject_armed_next;
      end
      ADDR_BIST_RESULT: begin
        read_value[5*NUM_BANKS-1:0]          = bank_bist_fail;
        read_value[5*NUM_BANKS +: NUM_BANKS] = ctx_bist_fail;
      end
      ADDR_INJECT: begin
        read_value[0]     = inject_armed_next;
        read_value[1]     = inject_double_next;
        read_value[3:2]   = inject_beat_next;
        read_value[5:4]   = inject_bank_next;
        read_value[6]     = inject_ctx_next;
        read_value[15:8]  = inject_bit_a_next;
        read_value[23:16] = inject_bit_b_next;
      end
      ADDR_ERR_LOG: begin
        read_value[TAG_W-1:0]       = log_held_tag_next;
        read_value[TAG_W +: LINK_W] = log_held_link_next;
        read_value[TAG_W+LINK_W]    = log_held_parity_next;
        read_value[AHB_DATA_W-1]    = log_held_next;
      end
      default: begin
        for (int index = 0; index < NUM_COUNTERS; index++) begin
          if (read_addr == ADDR_COUNTER + 6'(index)) begin
            read_value[COUNT_W-1:0] = counter_next[index];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    ahb_hrdata <= read_value;
  end

endmodule
