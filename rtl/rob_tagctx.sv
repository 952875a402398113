// ----------------------------------------------------------------------------
// rob_tagctx.sv : tag context store, write buffer and bypasses
// ----------------------------------------------------------------------------

module rob_tagctx
  import rob_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 write_valid,
  input  logic [TAG_W-1:0]     write_tag,
  input  logic [CTX_W-2:0]     write_entry,
  output logic                 write_room,
  output logic                 buffer_empty,

  input  logic                 read_valid,
  input  logic [TAG_W-1:0]     read_tag,
  input  logic                 tail_valid,
  input  logic [CTX_W-2:0]     tail_entry,
  output logic [CTX_W-2:0]     read_entry,
  output logic                 read_parity_error,

  input  logic                 inject_arm,
  input  logic [5:0]           inject_bit,
  output logic                 inject_taken,

  input  logic                 bist_start,
  output logic                 bist_busy,
  output logic                 bist_done,
  output logic [NUM_BANKS-1:0] bist_fail
);

  localparam int BANK_W = TAG_W - BANK_TAG_W;

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------

  // Oldest entry at index 0, valid entries packed from index 0
  logic [WBUF_DEPTH-1:0]              buffer_valid_q;
  logic [WBUF_DEPTH-1:0][TAG_W-1:0]   buffer_tag_q;
  logic [WBUF_DEPTH-1:0][CTX_W-1:0]   buffer_word_q;

  logic [BANK_W-1:0] read_bank;
  logic [CTX_W-1:0]  write_word;

  assign read_bank  = read_tag[TAG_W-1:BANK_TAG_W];
  assign write_word = {^write_entry, write_entry};

  // Each SRAM that is not being read takes the oldest entry it holds, so one
  // entry per SRAM can leave in a cycle. Only the SRAM under a retire read
  // keeps its entries back.
  logic [WBUF_DEPTH-1:0][BANK_W-1:0] entry_bank;
  logic [WBUF_DEPTH-1:0]             oldest_of_ram;
  logic [WBUF_DEPTH-1:0]             drain_hot;
  logic                              drain_any;

  always_comb begin
    for (int entry = 0; entry < WBUF_DEPTH; entry++) begin
      entry_bank[entry] = buffer_tag_q[entry][TAG_W-1:BANK_TAG_W];
    end
    for (int entry = 0; entry < WBUF_DEPTH; entry++) begin
      oldest_of_ram[entry] = buffer_valid_q[entry];
      for (int older = 0; older < entry; older++) begin
        if (buffer_valid_q[older] && entry_bank[older] == entry_bank[entry]) begin
          oldest_of_ram[entry] = 1'b0;
        end
      end
      drain_hot[entry] = oldest_of_ram[entry]
                         && !(read_valid && entry_bank[entry] == read_bank)
                         && !bist_busy;
    end
  end

  assign drain_any = |drain_hot;

  // Write port of each SRAM
  logic [NUM_BANKS-1:0]                  ram_write;
  logic [NUM_BANKS-1:0][BANK_TAG_W-1:0]  ram_write_addr;
  logic [NUM_BANKS-1:0][CTX_W-1:0]       ram_write_word;

  always_comb begin
    ram_write      = '0;
    ram_write_addr = '0;
    ram_write_word = '0;
    for (int ram = 0; ram < NUM_BANKS; ram++) begin
      for (int entry = 0; entry < WBUF_DEPTH; entry++) begin
        if (drain_hot[entry] && entry_bank[entry] == BANK_W'(ram)) begin
          ram_write[ram]      = 1'b1;
          ram_write_addr[ram] = ram_write_addr[ram] | buffer_tag_q[entry][BANK_TAG_W-1:0];
          ram_write_word[ram] = ram_write_word[ram] | buffer_word_q[entry];
        end
      end
    end
  end

  // Close the gaps left by the drained entries
  logic [WBUF_DEPTH-1:0]            shifted_valid;
  logic [WBUF_DEPTH-1:0][TAG_W-1:0] shifted_tag;
  logic [WBUF_DEPTH-1:0][CTX_W-1:0] shifted_word;

  always_comb begin
    int drained_below [WBUF_DEPTH];

    for (int entry = 0; entry < WBUF_DEPTH; entry++) begin
      drained_below[entry] = 0;
      for (int older = 0; older < entry; older++) begin
        drained_below[entry] += int'(drain_hot[older]);
      end
    end
    for (int position = 0; position < WBUF_DEPTH; position++) begin
      shifted_valid[position] = 1'b0;
      shifted_tag[position]   = buffer_tag_q[position];
      shifted_word[position]  = buffer_word_q[position];
      for (int entry = position; entry < WBUF_DEPTH; entry++) begin
        if (buffer_valid_q[entry] && !drain_hot[entry] && entry - drained_below[entry] == position) begin
          shifted_valid[position] = 1'b1;
          shifted_tag[position]   = buffer_tag_q[entry];
          shifted_word[position]  = buffer_word_q[entry];
        end
      end
    end
  end

  // New entry behind the youngest
  logic [WBUF_DEPTH-1:0] insert_hot;
  logic [WBUF_DEPTH-1:0] next_valid;

  always_comb begin
    for (int entry = 0; entry < WBUF_DEPTH; entry++) begin
      if (entry == 0) begin
        insert_hot[entry] = write_valid && !shifted_valid[entry];
      end else begin
        insert_hot[entry] = write_valid && !shifted_valid[entry] && shifted_valid[entry-1];
      end
    end
  end

  assign next_valid = shifted_valid | insert_hot;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid_q <= '0;
    end else begin
      buffer_valid_q <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WBUF_DEPTH; entry++) begin
      if (insert_hot[entry]) begin
        buffer_tag_q[entry]  <= write_tag;
        buffer_word_q[entry] <= write_word;
      end else begin
        buffer_tag_q[entry]  <= shifted_tag[entry];
        buffer_word_q[entry] <= shifted_word[entry];
      end
    end
  end

  // Three writes can enter after the room flag is seen: the issue already in
  // the issue register, one handshake on the current ready, and one on the
  // ready registered from this flag.
  logic write_room_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_room_q <= 1'b0;
    end else begin
      write_room_q <= !next_valid[WBUF_DEPTH-3];
    end
  end

  assign write_room   = write_room_q;
  assign buffer_empty = !buffer_valid_q[0];

  // ---------------------------------------------------------------------------
  // Parity error injection
  // ---------------------------------------------------------------------------

  // The flip goes to the oldest entry written in the cycle.
  logic              inject_pending_q;
  logic [5:0]        inject_bit_q;
  logic              inject_taken_q;
  logic [CTX_W-1:0]  inject_mask;
  logic [BANK_W-1:0] inject_ram;

  always_comb begin
    inject_mask = '0;
    for (int bit_index = 0; bit_index < CTX_W; bit_index++) begin
      inject_mask[bit_index] = inject_pending_q && (inject_bit_q == 6'(bit_index));
    end
    inject_ram = '0;
    for (int entry = WBUF_DEPTH - 1; entry >= 0; entry--) begin
      if (drain_hot[entry]) begin
        inject_ram = entry_bank[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_pending_q <= 1'b0;
      inject_taken_q   <= 1'b0;
    end else begin
      inject_taken_q <= inject_pending_q && drain_any;
      if (inject_arm) begin
        inject_pending_q <= 1'b1;
      end else if (drain_any) begin
        inject_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inject_arm) begin
      inject_bit_q <= inject_bit;
    end
  end

  assign inject_taken = inject_taken_q;

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------

  logic                              mbist_ce;
  logic                              mbist_we;
  logic [BANK_TAG_W-1:0]             mbist_addr;
  logic [CTX_W-1:0]                  mbist_wdata;
  logic [NUM_BANKS-1:0][CTX_W-1:0]   ram_rdata;

  for (genvar ram = 0; ram < NUM_BANKS; ram++) begin : g_ram
    rob_sram_256x34 u_sram (
      .clk          (clk),
      .read_enable  (read_valid && (read_bank == BANK_W'(ram))),
      .read_addr    (read_tag[BANK_TAG_W-1:0]),
      .write_enable (ram_write[ram]),
      .write_addr   (ram_write_addr[ram]),
      .write_data   (ram_write_word[ram] ^ (inject_ram == BANK_W'(ram) ? inject_mask : '0)),
      .read_data    (ram_rdata[ram]),
      .bist_active  (bist_busy),
      .bist_ce      (mbist_ce),
      .bist_we      (mbist_we),
      .bist_addr    (mbist_addr),
      .bist_wdata   (mbist_wdata)
    );
  end

  rob_mbist #(
    .N_RAMS (NUM_BANKS),
    .WIDTH  (CTX_W)
  ) u_mbist (
    .clk        (clk),
    .reset      (reset),
    .start      (bist_start),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail),
    .bist_ce    (mbist_ce),
    .bist_we    (mbist_we),
    .bist_addr  (mbist_addr),
    .bist_wdata (mbist_wdata),
    .bist_rdata (ram_rdata)
  );

  // ---------------------------------------------------------------------------
  // Read: buffer search at G, entry out in G+1..G+2
  // ---------------------------------------------------------------------------

  // The youngest match wins: an entry left over from an earlier use of the
  // same tag can still wait behind a bank that is read every cycle.
  logic [WBUF_DEPTH-1:0] hit;
  logic                  hit_any;
  logic [CTX_W-1:0]      hit_word;

  always_comb begin
    hit_word = '0;
    for (int entry = 0; entry < WBUF_DEPTH; entry++) begin
      hit[entry] = buffer_valid_q[entry] && (buffer_tag_q[entry] == read_tag);
      if (hit[entry]) begin
        hit_word = buffer_word_q[entry];
      end
    end
  end

  assign hit_any = |hit;

  logic                  resolve_q;
  logic                  bypass_q;
  logic                  bypass_error_q;
  logic [CTX_W-2:0]      bypass_entry_q;
  logic [BANK_W-1:0]     resolve_bank_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      resolve_q      <= 1'b0;
      bypass_q       <= 1'b0;
      bypass_error_q <= 1'b0;
    end else begin
      resolve_q      <= read_valid || tail_valid;
      bypass_q       <= tail_valid || (read_valid && hit_any);
      bypass_error_q <= !tail_valid && read_valid && hit_any && (^hit_word);
    end
  end

  always_ff @(posedge clk) begin
    if (tail_valid) begin
      bypass_entry_q <= tail_entry;
    end else if (read_valid) begin
      bypass_entry_q <= hit_word[CTX_W-2:0];
    end
    if (read_valid) begin
      resolve_bank_q <= read_bank;
    end
  end

  logic [CTX_W-1:0] sram_word;

  assign sram_word         = ram_rdata[resolve_bank_q];
  assign read_entry        = bypass_q ? bypass_entry_q : sram_word[CTX_W-2:0];
  assign read_parity_error = resolve_q && (bypass_q ? bypass_error_q : (^sram_word));

endmodule
