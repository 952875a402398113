// ----------------------------------------------------------------------------
// rob_sram_256x34.sv : tag context SRAM with read priority and BIST
// ----------------------------------------------------------------------------

module rob_sram_256x34 (
  input  logic        clk,

  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [33:0] write_data,
  output logic [33:0] read_data,

  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [33:0] bist_wdata
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [33:0] ram_wdata;

  // A write requested in a read cycle is dropped: the caller must hold it.
  always_comb begin
    if (bist_active) begin
      ram_ce    = bist_ce;
      ram_we    = bist_we;
      ram_addr  = bist_addr;
      ram_wdata = bist_wdata;
    end else begin
      ram_ce    = read_enable || write_enable;
      ram_we    = !read_enable && write_enable;
      ram_addr  = read_enable ? read_addr : write_addr;
      ram_wdata = write_data;
    end
  end

  fakeram7_256x34 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (read_data)
  );

endmodule
