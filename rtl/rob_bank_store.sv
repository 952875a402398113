// ----------------------------------------------------------------------------
// rob_bank_store.sv : line write arbiter and bank SRAMs
// ----------------------------------------------------------------------------

module rob_bank_store (
  input  logic                   clk,
  input  logic                   reset,

  input  logic [7:0]             slot_complete,
  input  logic [7:0][7:0]        slot_tag,
  input  logic [7:0][6:0]        slot_length,
  input  logic [7:0]             slot_poison,
  input  logic [7:0]             slot_bad,
  input  logic [7:0]             slot_early,
  input  logic [7:0]             slot_late,
  input  logic [7:0][3:0][136:0] slot_codeword,
  output logic                   release_valid,
  output logic [2:0]             release_slot,

  output logic [7:0]             lookup_tag,
  input  logic                   lookup_allocated,
  input  logic                   lookup_done,
  input  logic                   lookup_relaxed,
  output logic                   write_valid,
  output logic [7:0]             write_tag,

  input  logic                   retire_valid,
  input  logic [7:0]             retire_tag,

  input  logic                   err_inject_arm,
  input  logic [1:0]             err_inject_beat,
  input  logic                   err_inject_double,
  input  logic [7:0]             err_inject_bit_a,
  input  logic [7:0]             err_inject_bit_b,
  output logic                   err_inject_taken,

  output logic                   done_valid,
  output logic [7:0]             done_tag,
  output logic                   done_relaxed,
  output logic [3:0]             slot_free,
  output logic                   err_spurious,
  output logic                   err_duplicate,
  output logic                   err_malformed,

  input  logic                   bist_active,
  input  logic                   bist_ce,
  input  logic                   bist_we,
  input  logic [7:0]             bist_addr,
  input  logic [127:0]           bist_wdata,
  output logic [4:0][127:0]      bist_rdata,

  output logic                   read_valid,
  output logic [3:0][127:0]      read_data,
  output logic [63:0]            read_check
);

  // ---------------------------------------------------------------------------
  // Slot arbiter
  // ---------------------------------------------------------------------------
  logic [2:0] pointer;
  logic       pick_valid;
  logic [2:0] pick_slot;

  always_comb begin
    pick_valid = 1'b0;
    pick_slot  = pointer;
    for (int offset = 7; offset >= 0; offset--) begin
      if (slot_complete[pointer + 3'(offset)]) begin
        pick_valid = 1'b1;
        pick_slot  = pointer + 3'(offset);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write check
  // ---------------------------------------------------------------------------
  // A retire read owns the SRAMs for the cycle, so the slot waits. It also
  // waits out a memory test, which would overwrite the line.
  logic line_taken;
  logic spurious;
  logic duplicate;
  logic write_request;

  assign lookup_tag    = slot_tag[pick_slot];
  assign spurious      = !lookup_allocated || slot_early[pick_slot];
  assign duplicate     = !spurious && (lookup_done || slot_late[pick_slot]);
  assign write_request = pick_valid && !spurious && !duplicate;
  assign line_taken    = pick_valid && !retire_valid && !bist_active;

  assign write_valid   = write_request && !retire_valid && !bist_active;
  assign write_tag     = lookup_tag;
  assign release_valid = line_taken;
  assign release_slot  = pick_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= 3'd0;
    end else if (line_taken) begin
      pointer <= pick_slot + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Events and done notice
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid    <= 1'b0;
      done_tag      <= 8'h00;
      done_relaxed  <= 1'b0;
      slot_free     <= 4'b0000;
      err_spurious  <= 1'b0;
      err_duplicate <= 1'b0;
      err_malformed <= 1'b0;
    end else begin
      done_valid    <= write_valid;
      slot_free     <= line_taken ? (4'b0001 << pick_slot[2:1]) : 4'b0000;
      err_spurious  <= line_taken && spurious;
      err_duplicate <= line_taken && duplicate;
      err_malformed <= write_valid && slot_bad[pick_slot];
      if (write_valid) begin
        done_tag     <= lookup_tag;
        done_relaxed <= lookup_relaxed;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Error injection
  // ---------------------------------------------------------------------------
  logic       inject_pending;
  logic [1:0] inject_beat;
  logic       inject_double;
  logic [7:0] inject_bit_a;
  logic [7:0] inject_bit_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_pending   <= 1'b0;
      inject_beat      <= 2'd0;
      inject_double    <= 1'b0;
      inject_bit_a     <= 8'h00;
      inject_bit_b     <= 8'h00;
      err_inject_taken <= 1'b0;
    end else begin
      err_inject_taken <= write_valid && inject_pending;
      if (err_inject_arm) begin
        inject_pending <= 1'b1;
        inject_beat    <= err_inject_beat;
        inject_double  <= err_inject_double;
        inject_bit_a   <= err_inject_bit_a;
        inject_bit_b   <= err_inject_bit_b;
      end else if (write_valid) begin
        inject_pending <= 1'b0;
      end
    end
  end

  // Codeword bits 0..127 data, 128..136 check, 137..147 meta of beat 0
  logic [147:0]          flip;
  logic [3:0][136:0]     beat_flip;
  logic [10:0]           meta_flip;

  always_comb begin
    flip = '0;
    if (inject_pending) begin
      flip = 148'(1) << inject_bit_a;
      if (inject_double) begin
        flip = flip | (148'(1) << inject_bit_b);
      end
    end
  end

  for (genvar beat = 0; beat < 4; beat++) begin : g_flip
    assign beat_flip[beat] = (inject_beat == 2'(beat)) ? flip[136:0] : 137'h0;
  end

  assign meta_flip = (inject_beat == 2'd0) ? flip[147:137] : 11'h000;

  // ---------------------------------------------------------------------------
  // Meta check bits per slot
  // ---------------------------------------------------------------------------
  // The meta bits join beat 0's codeword at the write, by adding their share
  // of the check bits, so poison seen on any beat is covered. Each slot has
  // its own encoder to keep the XOR tree off the path behind the arbiter.
  logic [7:0][10:0] slot_meta;
  logic [7:0][8:0]  slot_meta_check;

  for (genvar slot = 0; slot < 8; slot++) begin : g_meta
    assign slot_meta[slot] = {slot_bad[slot], 2'(slot / 2), slot_length[slot], slot_poison[slot]};

    rob_secded_enc #(
      .DATA_W (139)
    ) u_meta_encode (
      .data  ({slot_meta[slot], 128'h0}),
      .check (slot_meta_check[slot])
    );
  end

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------
  logic [3:0][136:0] codeword;
  logic [10:0]       meta;
  logic [8:0]        meta_check;
  logic [3:0][127:0] write_data;
  logic [3:0][8:0]   write_check;
  logic [63:0]       write_word;

  assign codeword   = slot_codeword[pick_slot];
  assign meta       = slot_meta[pick_slot];
  assign meta_check = slot_meta_check[pick_slot];

  for (genvar beat = 0; beat < 4; beat++) begin : g_write
    logic [136:0] flipped;

    assign flipped           = codeword[beat] ^ beat_flip[beat];
    assign write_data[beat]  = flipped[127:0];
    assign write_check[beat] = (beat == 0) ? (flipped[136:128] ^ meta_check) : flipped[136:128];
  end

  assign write_word = {17'h0, meta ^ meta_flip, write_check[3], write_check[2], write_check[1], write_check[0]};

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------
  for (genvar beat = 0; beat < 4; beat++) begin : g_data_ram
    rob_sram_256x128 u_ram (
      .clk          (clk),
      .read_enable  (retire_valid),
      .read_addr    (retire_tag),
      .write_enable (write_request),
      .write_addr   (lookup_tag),
      .write_data   (write_data[beat]),
      .read_data    (read_data[beat]),
      .bist_active  (bist_active),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_wdata   (bist_wdata)
    );

    assign bist_rdata[beat] = read_data[beat];
  end

  rob_sram_256x64 u_check_ram (
    .clk          (clk),
    .read_enable  (retire_valid),
    .read_addr    (retire_tag),
    .write_enable (write_request),
    .write_addr   (lookup_tag),
    .write_data   (write_word),
    .read_data    (read_check),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata[63:0])
  );

  assign bist_rdata[4] = {64'h0, read_check};

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= retire_valid && !bist_active;
    end
  end

endmodule
