# Timpanogos-ROB top level with four hardened completion banks
include = "signoff/rob_top.limits.toml"
design = "designs/rob_top.json"

[vars]
partition_views = "build/rob_bank/views"

[files]
synth = "build/rob_top/synth.v"
def = "build/rob_top/final.def"
gds = "build/rob_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rob_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_top_shift.sdc"]

# SRAMs inside the partitions and at the top
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

# Partition views from the rob_bank flow, one session a corner
[[macro]]
name = "rob_bank"
lef = "$partition_views/rob_bank.lef"
gds = "build/rob_bank/final.gds"
lib = { slow = "$partition_views/rob_bank_SS.lib", typical = "$partition_views/rob_bank_TT.lib", fast = "$partition_views/rob_bank_FF.lib" }

# Directed runs beyond the bench's twelve: every tag, every line slot, the
# tag context write buffer at its depth, slot and tag races, and MBIST on
# faulty SRAM cells
[[extra_bench]]
top = "rob_tb"
files = ["tb/rob_model.sv", "tb/rob_tb.sv"]
plusargs = [
  "+test=tags",
  "+test=slots",
  "+test=wbuf",
  "+test=slot_order",
  "+test=early_beat",
  "+test=late_duplicate",
  "+test=buffer_hit",
  "+test=mbist_fault +sram_fault=256x64,stuck0,200,63",
  "+test=mbist_fault +sram_fault=256x34,stuck0,77,12",
  "+test=mbist_fault +sram_fault=256x128,couple,140,100",
  "+test=mbist_fault +sram_fault=256x128,stuck1,5,127",
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the top chain is stitched after u_bank3 once the cells are placed"

# ---- Ports that the function does not use ----------------------------------
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every register access completes with OKAY, so HRESP is tied low as AHB-Lite allows"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
         "ahb_hsize", "ahb_htrans[0]",
         "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the register map decodes word offsets 0x00 to 0x3C only, every access is a word access, SEQ is served as NONSEQ, and no register has a field in bits 31 to 24 that software writes"

# rst_n only reaches the asynchronous clears of the two synchronizer flops,
# in both modes: test_mode holds the synchronizer output high.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset into the two-flop synchronizer"

# Static IR drop is judged against the package bumps: a 50 um array of
# alternating VDD and VSS pads, fed at their M9 straps. The points are written
# by the floorplan stage (bump_sources.toml) and copied here by
# scripts/bump_sources.py, which make signoff runs with --check.
[power]
mode = "func"
# The bank SRAMs are counted by each partition's own run.
macro_mw.fakeram7_256x34 = 1.5
sources.VDD = [
  ["M9", 210.065, 17.530],
  ["M9", 210.065, 20.530],
  ["M9", 210.065, 23.530],
  ["M9", 210.065, 26.530],
  ["M9", 310.065, 17.530],
  ["M9", 310.065, 20.530],
  ["M9", 310.065, 23.530],
  ["M9", 310.065, 26.530],
  ["M9", 410.065, 17.530],
  ["M9", 410.065, 20.530],
  ["M9", 410.065, 23.530],
  ["M9", 410.065, 26.530],
  ["M9", 160.065, 64.530],
  ["M9", 160.065, 67.530],
  ["M9", 160.065, 70.530],
  ["M9", 160.065, 73.530],
  ["M9", 160.065, 76.530],
  ["M9", 260.065, 64.530],
  ["M9", 260.065, 67.530],
  ["M9", 260.065, 70.530],
  ["M9", 260.065, 73.530],
  ["M9", 260.065, 76.530],
  ["M9", 360.065, 64.530],
  ["M9", 360.065, 67.530],
  ["M9", 360.065, 70.530],
  ["M9", 360.065, 73.530],
  ["M9", 360.065, 76.530],
  ["M9", 460.065, 64.530],
  ["M9", 460.065, 67.530],
  ["M9", 460.065, 70.530],
  ["M9", 460.065, 73.530],
  ["M9", 460.065, 76.530],
  ["M9", 210.065, 114.530],
  ["M9", 210.065, 117.530],
  ["M9", 210.065, 120.530],
  ["M9", 210.065, 123.530],
  ["M9", 210.065, 126.530],
  ["M9", 310.065, 114.530],
  ["M9", 310.065, 117.530],
  ["M9", 310.065, 120.530],
  ["M9", 310.065, 123.530],
  ["M9", 310.065, 126.530],
  ["M9", 410.065, 114.530],
  ["M9", 410.065, 117.530],
  ["M9", 410.065, 120.530],
  ["M9", 410.065, 123.530],
  ["M9", 410.065, 126.530],
  ["M9", 160.065, 164.530],
  ["M9", 160.065, 167.530],
  ["M9", 160.065, 170.530],
  ["M9", 160.065, 173.530],
  ["M9", 160.065, 176.530],
  ["M9", 260.065, 164.530],
  ["M9", 260.065, 167.530],
  ["M9", 260.065, 170.530],
  ["M9", 260.065, 173.530],
  ["M9", 260.065, 176.530],
  ["M9", 360.065, 164.530],
  ["M9", 360.065, 167.530],
  ["M9", 360.065, 170.530],
  ["M9", 360.065, 173.530],
  ["M9", 360.065, 176.530],
  ["M9", 460.065, 164.530],
  ["M9", 460.065, 167.530],
  ["M9", 460.065, 170.530],
  ["M9", 460.065, 173.530],
  ["M9", 460.065, 176.530],
  ["M9", 210.065, 214.530],
  ["M9", 210.065, 217.530],
  ["M9", 210.065, 220.530],
  ["M9", 210.065, 223.530],
  ["M9", 210.065, 226.530],
  ["M9", 310.065, 214.530],
  ["M9", 310.065, 217.530],
  ["M9", 310.065, 220.530],
  ["M9", 310.065, 223.530],
  ["M9", 310.065, 226.530],
  ["M9", 410.065, 214.530],
  ["M9", 410.065, 217.530],
  ["M9", 410.065, 220.530],
  ["M9", 410.065, 223.530],
  ["M9", 410.065, 226.530],
  ["M9", 60.065, 264.530],
  ["M9", 60.065, 267.530],
  ["M9", 160.065, 264.530],
  ["M9", 160.065, 267.530],
  ["M9", 260.065, 264.530],
  ["M9", 260.065, 267.530],
  ["M9", 360.065, 264.530],
  ["M9", 360.065, 267.530],
  ["M9", 460.065, 264.530],
  ["M9", 460.065, 267.530],
]
sources.VSS = [
  ["M9", 164.865, 23.530],
  ["M9", 164.865, 26.530],
  ["M9", 264.865, 23.530],
  ["M9", 264.865, 26.530],
  ["M9", 364.865, 23.530],
  ["M9", 364.865, 26.530],
  ["M9", 464.865, 23.530],
  ["M9", 464.865, 26.530],
  ["M9", 214.865, 64.530],
  ["M9", 214.865, 67.530],
  ["M9", 214.865, 70.530],
  ["M9", 214.865, 73.530],
  ["M9", 214.865, 76.530],
  ["M9", 314.865, 64.530],
  ["M9", 314.865, 67.530],
  ["M9", 314.865, 70.530],
  ["M9", 314.865, 73.530],
  ["M9", 314.865, 76.530],
  ["M9", 414.865, 64.530],
  ["M9", 414.865, 67.530],
  ["M9", 414.865, 70.530],
  ["M9", 414.865, 73.530],
  ["M9", 414.865, 76.530],
  ["M9", 164.865, 114.530],
  ["M9", 164.865, 117.530],
  ["M9", 164.865, 120.530],
  ["M9", 164.865, 123.530],
  ["M9", 164.865, 126.530],
  ["M9", 264.865, 114.530],
  ["M9", 264.865, 117.530],
  ["M9", 264.865, 120.530],
  ["M9", 264.865, 123.530],
  ["M9", 264.865, 126.530],
  ["M9", 364.865, 114.530],
  ["M9", 364.865, 117.530],
  ["M9", 364.865, 120.530],
  ["M9", 364.865, 123.530],
  ["M9", 364.865, 126.530],
  ["M9", 464.865, 114.530],
  ["M9", 464.865, 117.530],
  ["M9", 464.865, 120.530],
  ["M9", 464.865, 123.530],
  ["M9", 464.865, 126.530],
  ["M9", 214.865, 164.530],
  ["M9", 214.865, 167.530],
  ["M9", 214.865, 170.530],
  ["M9", 214.865, 173.530],
  ["M9", 214.865, 176.530],
  ["M9", 314.865, 164.530],
  ["M9", 314.865, 167.530],
  ["M9", 314.865, 170.530],
  ["M9", 314.865, 173.530],
  ["M9", 314.865, 176.530],
  ["M9", 414.865, 164.530],
  ["M9", 414.865, 167.530],
  ["M9", 414.865, 170.530],
  ["M9", 414.865, 173.530],
  ["M9", 414.865, 176.530],
  ["M9", 164.865, 214.530],
  ["M9", 164.865, 217.530],
  ["M9", 164.865, 220.530],
  ["M9", 164.865, 223.530],
  ["M9", 164.865, 226.530],
  ["M9", 264.865, 214.530],
  ["M9", 264.865, 217.530],
  ["M9", 264.865, 220.530],
  ["M9", 264.865, 223.530],
  ["M9", 264.865, 226.530],
  ["M9", 364.865, 214.530],
  ["M9", 364.865, 217.530],
  ["M9", 364.865, 220.530],
  ["M9", 364.865, 223.530],
  ["M9", 364.865, 226.530],
  ["M9", 464.865, 214.530],
  ["M9", 464.865, 217.530],
  ["M9", 464.865, 220.530],
  ["M9", 464.865, 223.530],
  ["M9", 464.865, 226.530],
  ["M9", 14.865, 264.530],
  ["M9", 14.865, 267.530],
  ["M9", 14.865, 270.530],
  ["M9", 14.865, 273.530],
  ["M9", 114.865, 264.530],
  ["M9", 114.865, 267.530],
  ["M9", 114.865, 270.530],
  ["M9", 114.865, 273.530],
  ["M9", 214.865, 264.530],
  ["M9", 214.865, 267.530],
  ["M9", 214.865, 270.530],
  ["M9", 214.865, 273.530],
  ["M9", 314.865, 264.530],
  ["M9", 314.865, 267.530],
  ["M9", 314.865, 270.530],
  ["M9", 314.865, 273.530],
  ["M9", 414.865, 264.530],
  ["M9", 414.865, 267.530],
  ["M9", 414.865, 270.530],
  ["M9", 414.865, 273.530],
]
