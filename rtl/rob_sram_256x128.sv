// ----------------------------------------------------------------------------
// rob_sram_256x128.sv : line store SRAM with read priority and BIST
// ----------------------------------------------------------------------------

module rob_sram_256x128 (
  input  logic         clk,

  input  logic         read_enable,
  input  logic [7:0]   read_addr,
  input  logic         write_enable,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,

  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata
);

  // ---------------------------------------------------------------------------
  // Port select
  // ---------------------------------------------------------------------------
  // The read request arrives late in the cycle, so it passes one select stage
  // only. The write and BIST choice is made ahead of it.
  logic         read_taken;
  logic         other_ce;
  logic         other_we;
  logic [7:0]   other_addr;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;

  assign other_ce   = bist_active ? bist_ce : write_enable;
  assign other_we   = bist_active ? bist_we : write_enable;
  assign other_addr = bist_active ? bist_addr : write_addr;
  assign ram_wdata  = bist_active ? bist_wdata : write_data;

  assign read_taken = read_enable && !bist_active;
  assign ram_ce     = read_taken || other_ce;
  assign ram_we     = !read_taken && other_we;
  assign ram_addr   = read_taken ? read_addr : other_addr;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (read_data)
  );

endmodule
