// ----------------------------------------------------------------------------
// fakeram7_256x34.v : behavioural single-port SRAM, 256 x 34
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fakeram7_256x34 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [33:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [33:0] wd_in;
  input             clk;
  input             ce_in;

  reg [33:0] mem [0:255];

  // Fault injection
  // +sram_fault=256x34,KIND,ADDRESS,BIT gives every instance of this view one
  // faulty cell. KIND stuck0 or stuck1 holds the cell, and couple inverts the
  // same bit of word ADDRESS+1 whenever a write raises the cell from 0 to 1.
  reg         fault_on;
  reg [1:0]   fault_kind;
  reg [7:0]   fault_addr;
  integer     fault_bit;
  integer     fault_fields;
  string      fault_text;

  initial begin
    fault_on   = 1'b0;
    fault_kind = 2'd0;
    fault_addr = 8'd0;
    fault_bit  = 0;
    if ($value$plusargs("sram_fault=256x34,stuck0,%s", fault_text)) begin
      fault_on   = 1'b1;
      fault_kind = 2'd0;
    end else if ($value$plusargs("sram_fault=256x34,stuck1,%s", fault_text)) begin
      fault_on   = 1'b1;
      fault_kind = 2'd1;
    end else if ($value$plusargs("sram_fault=256x34,couple,%s", fault_text)) begin
      fault_on   = 1'b1;
      fault_kind = 2'd2;
    end
    if (fault_on) begin
      fault_fields = $sscanf(fault_text, "%d,%d", fault_addr, fault_bit);
      if (fault_fields != 2 || fault_bit < 0 || fault_bit > 33) begin
        $display("ERROR: +sram_fault for 256x34 needs ADDRESS,BIT");
        fault_on = 1'b0;
      end
    end
  end

  // A write replaces the whole word and leaves rd_out as it was
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (fault_on && fault_kind == 2'd2 && addr_in == fault_addr
            && mem[addr_in][fault_bit] === 1'b0 && wd_in[fault_bit] === 1'b1)
          mem[fault_addr + 8'd1][fault_bit] <= ~mem[fault_addr + 8'd1][fault_bit];
      end else begin
        rd_out <= mem[addr_in];
        if (fault_on && fault_kind != 2'd2 && addr_in == fault_addr)
          rd_out[fault_bit] <= fault_kind[0];
      end
    end
  end

endmodule
