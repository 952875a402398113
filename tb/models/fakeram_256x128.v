// ----------------------------------------------------------------------------
// fakeram_256x128.v : behavioural single-port SRAM, 256 x 128
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  // Fault injection
  // +sram_fault=256x128,KIND,ADDRESS,BIT,SRAM gives one instance of this view a
  // faulty cell. KIND stuck0 or stuck1 holds the cell, and couple inverts the
  // same bit of word ADDRESS+1 whenever a write raises the cell from 0 to 1.
  // SRAM names the instance as BIST_RESULT counts it, bank K data SRAM M as bankK.M.
  reg         fault_on;
  reg [1:0]   fault_kind;
  reg [7:0]   fault_addr;
  integer     fault_bit;
  integer     fault_fields;
  string      fault_text;
  string      fault_sram;
  string      own_name;

  // Digit that follows the first occurrence of the key in the path
  function automatic integer digit_after(input string path, input string key);
    for (int index = 0; index + key.len() < path.len(); index++)
      if (path.substr(index, index + key.len() - 1) == key)
        return path.getc(index + key.len()) - 8'h30;
    return -1;
  endfunction

  function automatic string instance_name();
    string path;
    path = $sformatf("%m");
    return $sformatf("bank%0d.%0d", digit_after(path, "u_bank"), digit_after(path, "g_data_ram["));
  endfunction

  initial begin
    fault_on   = 1'b0;
    fault_kind = 2'd0;
    fault_addr = 8'd0;
    fault_bit  = 0;
    own_name   = instance_name();
    if ($value$plusargs("sram_fault=256x128,stuck0,%s", fault_text)) begin
      fault_on   = 1'b1;
      fault_kind = 2'd0;
    end else if ($value$plusargs("sram_fault=256x128,stuck1,%s", fault_text)) begin
      fault_on   = 1'b1;
      fault_kind = 2'd1;
    end else if ($value$plusargs("sram_fault=256x128,couple,%s", fault_text)) begin
      fault_on   = 1'b1;
      fault_kind = 2'd2;
    end
    if (fault_on) begin
      fault_fields = $sscanf(fault_text, "%d,%d,%s", fault_addr, fault_bit, fault_sram);
      if (fault_fields != 3 || fault_bit < 0 || fault_bit > 127) begin
        $display("ERROR: +sram_fault for 256x128 needs ADDRESS,BIT,SRAM");
        fault_on = 1'b0;
      end else if (fault_sram != own_name) begin
        fault_on = 1'b0;
      end else begin
        $display("sram_fault: %s cell %0d of word %0d in %s (%m)",
                 fault_kind == 2'd0 ? "stuck0" : fault_kind == 2'd1 ? "stuck1" : "couple",
                 fault_bit, fault_addr, own_name);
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
