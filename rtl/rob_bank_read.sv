// ----------------------------------------------------------------------------
// rob_bank_read.sv : line correction and line output register
// ----------------------------------------------------------------------------

module rob_bank_read (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              read_valid,
  input  logic [3:0][127:0] read_data,
  input  logic [63:0]       read_check,

  output logic              line_valid,
  output logic [511:0]      line_data,
  output logic              line_poison,
  output logic              line_error,
  output logic [6:0]        line_length,
  output logic [1:0]        line_link,
  output logic              err_corrected,
  output logic              err_uncorrected
);

  // ---------------------------------------------------------------------------
  // Correction per beat
  // ---------------------------------------------------------------------------
  // Check word: [35:0] check bits of beats 0..3, [46:36] meta, [63:47] zero
  logic [3:0][127:0] corrected_data;
  logic [3:0]        beat_corrected;
  logic [3:0]        beat_uncorrectable;
  logic [10:0]       meta;

  rob_secded_dec #(
    .DATA_W (139)
  ) u_decode_beat0 (
    .data           ({read_check[46:36], read_data[0]}),
    .check          (read_check[8:0]),
    .corrected_data ({meta, corrected_data[0]}),
    .corrected      (beat_corrected[0]),
    .uncorrectable  (beat_uncorrectable[0])
  );

  for (genvar beat = 1; beat < 4; beat++) begin : g_decode
    rob_secded_dec #(
      .DATA_W (128)
    ) u_decode (
      .data           (read_data[beat]),
      .check          (read_check[9 * beat + 8:9 * beat]),
      .corrected_data (corrected_data[beat]),
      .corrected      (beat_corrected[beat]),
      .uncorrectable  (beat_uncorrectable[beat])
    );
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [16:0] unused_check;
  assign unused_check = read_check[63:47];
  // verilator lint_on UNUSEDSIGNAL

  // ---------------------------------------------------------------------------
  // Line register
  // ---------------------------------------------------------------------------
  // meta = {malformed, link, length, poison}
  logic any_corrected;
  logic any_uncorrectable;
  logic line_clk;

  assign any_corrected     = |beat_corrected;
  assign any_uncorrectable = |beat_uncorrectable;

  rob_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data <= corrected_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid      <= 1'b0;
      line_poison     <= 1'b0;
      line_error      <= 1'b0;
      line_length     <= 7'h00;
      line_link       <= 2'd0;
      err_corrected   <= 1'b0;
      err_uncorrected <= 1'b0;
    end else begin
      line_valid      <= read_valid;
      line_poison     <= read_valid && (meta[0] || any_uncorrectable);
      line_error      <= read_valid && (meta[10] || any_uncorrectable);
      err_corrected   <= read_valid && any_corrected;
      err_uncorrected <= read_valid && any_uncorrectable;
      if (read_valid) begin
        line_length <= meta[7:1];
        line_link   <= meta[9:8];
      end
    end
  end

endmodule
