// ----------------------------------------------------------------------------
// rob_mbist.sv : March C- test of parallel single-port SRAMs
// ----------------------------------------------------------------------------

module rob_mbist #(
  parameter int                N_RAMS       = 5,
  parameter int                WIDTH        = 128,
  parameter logic [N_RAMS-1:0] NARROW       = '0,
  parameter int                NARROW_WIDTH = WIDTH
) (
  input  logic                         clk,
  input  logic                         reset,

  input  logic                         start,
  output logic                         busy,
  output logic                         done,
  output logic [N_RAMS-1:0]            fail,

  output logic                         bist_ce,
  output logic                         bist_we,
  output logic [7:0]                   bist_addr,
  output logic [WIDTH-1:0]             bist_wdata,
  input  logic [N_RAMS-1:0][WIDTH-1:0] bist_rdata
);

  // ---------------------------------------------------------------------------
  // March elements
  // ---------------------------------------------------------------------------
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  // Element 6 is one idle cycle for the compare of the last read.
  localparam logic [2:0] FIRST_ELEMENT = 3'd0;
  localparam logic [2:0] LAST_READ     = 3'd5;
  localparam logic [2:0] DRAIN         = 3'd6;

  logic [2:0] element;
  logic [7:0] count;
  logic       second;
  logic       compare;
  logic       expect_one;

  logic       paired;
  logic       descending;
  logic       read_value;
  logic       is_read;
  logic       step_done;
  logic       element_done;

  assign paired      = (element != FIRST_ELEMENT) && (element != LAST_READ);
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign read_value  = (element == 3'd2) || (element == 3'd4);
  assign is_read     = (element == LAST_READ) || (paired && !second);

  assign step_done    = !paired || second;
  assign element_done = step_done && (count == 8'hff);

  // ---------------------------------------------------------------------------
  // SRAM port
  // ---------------------------------------------------------------------------
  assign bist_ce    = busy && (element != DRAIN);
  assign bist_we    = busy && (element != DRAIN) && !is_read;
  assign bist_addr  = descending ? ~count : count;
  assign bist_wdata = {WIDTH{(element != FIRST_ELEMENT) && !read_value}};

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      busy    <= 1'b0;
      done    <= 1'b0;
      element <= FIRST_ELEMENT;
      count   <= 8'h00;
      second  <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy    <= 1'b1;
        done    <= 1'b0;
        element <= FIRST_ELEMENT;
        count   <= 8'h00;
        second  <= 1'b0;
      end
    end else if (element == DRAIN) begin
      busy <= 1'b0;
      done <= 1'b1;
    end else begin
      second <= paired && !second;
      if (step_done) begin
        count <= count + 8'h01;
      end
      if (element_done) begin
        element <= element + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read compare
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      compare    <= 1'b0;
      expect_one <= 1'b0;
    end else begin
      compare    <= busy && (element != DRAIN) && is_read;
      expect_one <= read_value;
    end
  end

  for (genvar ram = 0; ram < N_RAMS; ram++) begin : g_compare
    localparam int USED = NARROW[ram] ? NARROW_WIDTH : WIDTH;

    logic mismatch;

    assign mismatch = |(bist_rdata[ram][USED-1:0] ^ {USED{expect_one}});

    always_ff @(posedge clk) begin
      if (reset) begin
        fail[ram] <= 1'b0;
      end else if (start && !busy) begin
        fail[ram] <= 1'b0;
      end else if (compare && mismatch) begin
        fail[ram] <= 1'b1;
      end
    end
  end

endmodule
