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
  ["M9", 217.152, 14.530],
  ["M9", 217.152, 17.530],
  ["M9", 217.152, 20.530],
  ["M9", 217.152, 23.530],
  ["M9", 217.152, 26.530],
  ["M9", 210.902, 14.530],
  ["M9", 210.902, 17.530],
  ["M9", 210.902, 20.530],
  ["M9", 210.902, 23.530],
  ["M9", 210.902, 26.530],
  ["M9", 204.652, 14.530],
  ["M9", 204.652, 17.530],
  ["M9", 204.652, 20.530],
  ["M9", 204.652, 23.530],
  ["M9", 204.652, 26.530],
  ["M9", 317.152, 14.530],
  ["M9", 317.152, 17.530],
  ["M9", 317.152, 20.530],
  ["M9", 317.152, 23.530],
  ["M9", 317.152, 26.530],
  ["M9", 310.902, 14.530],
  ["M9", 310.902, 17.530],
  ["M9", 310.902, 20.530],
  ["M9", 310.902, 23.530],
  ["M9", 310.902, 26.530],
  ["M9", 304.652, 14.530],
  ["M9", 304.652, 17.530],
  ["M9", 304.652, 20.530],
  ["M9", 304.652, 23.530],
  ["M9", 304.652, 26.530],
  ["M9", 417.152, 14.530],
  ["M9", 417.152, 17.530],
  ["M9", 417.152, 20.530],
  ["M9", 417.152, 23.530],
  ["M9", 417.152, 26.530],
  ["M9", 410.902, 14.530],
  ["M9", 410.902, 17.530],
  ["M9", 410.902, 20.530],
  ["M9", 410.902, 23.530],
  ["M9", 410.902, 26.530],
  ["M9", 404.652, 14.530],
  ["M9", 404.652, 17.530],
  ["M9", 404.652, 20.530],
  ["M9", 404.652, 23.530],
  ["M9", 404.652, 26.530],
  ["M9", 167.152, 64.530],
  ["M9", 167.152, 67.530],
  ["M9", 167.152, 70.530],
  ["M9", 167.152, 73.530],
  ["M9", 167.152, 76.530],
  ["M9", 160.902, 64.530],
  ["M9", 160.902, 67.530],
  ["M9", 160.902, 70.530],
  ["M9", 160.902, 73.530],
  ["M9", 160.902, 76.530],
  ["M9", 154.652, 64.530],
  ["M9", 154.652, 67.530],
  ["M9", 154.652, 70.530],
  ["M9", 154.652, 73.530],
  ["M9", 154.652, 76.530],
  ["M9", 267.152, 64.530],
  ["M9", 267.152, 67.530],
  ["M9", 267.152, 70.530],
  ["M9", 267.152, 73.530],
  ["M9", 267.152, 76.530],
  ["M9", 260.902, 64.530],
  ["M9", 260.902, 67.530],
  ["M9", 260.902, 70.530],
  ["M9", 260.902, 73.530],
  ["M9", 260.902, 76.530],
  ["M9", 254.652, 64.530],
  ["M9", 254.652, 67.530],
  ["M9", 254.652, 70.530],
  ["M9", 254.652, 73.530],
  ["M9", 254.652, 76.530],
  ["M9", 367.152, 64.530],
  ["M9", 367.152, 67.530],
  ["M9", 367.152, 70.530],
  ["M9", 367.152, 73.530],
  ["M9", 367.152, 76.530],
  ["M9", 360.902, 64.530],
  ["M9", 360.902, 67.530],
  ["M9", 360.902, 70.530],
  ["M9", 360.902, 73.530],
  ["M9", 360.902, 76.530],
  ["M9", 354.652, 64.530],
  ["M9", 354.652, 67.530],
  ["M9", 354.652, 70.530],
  ["M9", 354.652, 73.530],
  ["M9", 354.652, 76.530],
  ["M9", 467.152, 64.530],
  ["M9", 467.152, 67.530],
  ["M9", 467.152, 70.530],
  ["M9", 467.152, 73.530],
  ["M9", 467.152, 76.530],
  ["M9", 460.902, 64.530],
  ["M9", 460.902, 67.530],
  ["M9", 460.902, 70.530],
  ["M9", 460.902, 73.530],
  ["M9", 460.902, 76.530],
  ["M9", 454.652, 64.530],
  ["M9", 454.652, 67.530],
  ["M9", 454.652, 70.530],
  ["M9", 454.652, 73.530],
  ["M9", 454.652, 76.530],
  ["M9", 217.152, 114.530],
  ["M9", 217.152, 117.530],
  ["M9", 217.152, 120.530],
  ["M9", 217.152, 123.530],
  ["M9", 217.152, 126.530],
  ["M9", 210.902, 114.530],
  ["M9", 210.902, 117.530],
  ["M9", 210.902, 120.530],
  ["M9", 210.902, 123.530],
  ["M9", 210.902, 126.530],
  ["M9", 204.652, 114.530],
  ["M9", 204.652, 117.530],
  ["M9", 204.652, 120.530],
  ["M9", 204.652, 123.530],
  ["M9", 204.652, 126.530],
  ["M9", 317.152, 114.530],
  ["M9", 317.152, 117.530],
  ["M9", 317.152, 120.530],
  ["M9", 317.152, 123.530],
  ["M9", 317.152, 126.530],
  ["M9", 310.902, 114.530],
  ["M9", 310.902, 117.530],
  ["M9", 310.902, 120.530],
  ["M9", 310.902, 123.530],
  ["M9", 310.902, 126.530],
  ["M9", 304.652, 114.530],
  ["M9", 304.652, 117.530],
  ["M9", 304.652, 120.530],
  ["M9", 304.652, 123.530],
  ["M9", 304.652, 126.530],
  ["M9", 417.152, 114.530],
  ["M9", 417.152, 117.530],
  ["M9", 417.152, 120.530],
  ["M9", 417.152, 123.530],
  ["M9", 417.152, 126.530],
  ["M9", 410.902, 114.530],
  ["M9", 410.902, 117.530],
  ["M9", 410.902, 120.530],
  ["M9", 410.902, 123.530],
  ["M9", 410.902, 126.530],
  ["M9", 404.652, 114.530],
  ["M9", 404.652, 117.530],
  ["M9", 404.652, 120.530],
  ["M9", 404.652, 123.530],
  ["M9", 404.652, 126.530],
  ["M9", 167.152, 164.530],
  ["M9", 167.152, 167.530],
  ["M9", 167.152, 170.530],
  ["M9", 167.152, 173.530],
  ["M9", 167.152, 176.530],
  ["M9", 160.902, 164.530],
  ["M9", 160.902, 167.530],
  ["M9", 160.902, 170.530],
  ["M9", 160.902, 173.530],
  ["M9", 160.902, 176.530],
  ["M9", 154.652, 164.530],
  ["M9", 154.652, 167.530],
  ["M9", 154.652, 170.530],
  ["M9", 154.652, 173.530],
  ["M9", 154.652, 176.530],
  ["M9", 267.152, 164.530],
  ["M9", 267.152, 167.530],
  ["M9", 267.152, 170.530],
  ["M9", 267.152, 173.530],
  ["M9", 267.152, 176.530],
  ["M9", 260.902, 164.530],
  ["M9", 260.902, 167.530],
  ["M9", 260.902, 170.530],
  ["M9", 260.902, 173.530],
  ["M9", 260.902, 176.530],
  ["M9", 254.652, 164.530],
  ["M9", 254.652, 167.530],
  ["M9", 254.652, 170.530],
  ["M9", 254.652, 173.530],
  ["M9", 254.652, 176.530],
  ["M9", 367.152, 164.530],
  ["M9", 367.152, 167.530],
  ["M9", 367.152, 170.530],
  ["M9", 367.152, 173.530],
  ["M9", 367.152, 176.530],
  ["M9", 360.902, 164.530],
  ["M9", 360.902, 167.530],
  ["M9", 360.902, 170.530],
  ["M9", 360.902, 173.530],
  ["M9", 360.902, 176.530],
  ["M9", 354.652, 164.530],
  ["M9", 354.652, 167.530],
  ["M9", 354.652, 170.530],
  ["M9", 354.652, 173.530],
  ["M9", 354.652, 176.530],
  ["M9", 467.152, 164.530],
  ["M9", 467.152, 167.530],
  ["M9", 467.152, 170.530],
  ["M9", 467.152, 173.530],
  ["M9", 467.152, 176.530],
  ["M9", 460.902, 164.530],
  ["M9", 460.902, 167.530],
  ["M9", 460.902, 170.530],
  ["M9", 460.902, 173.530],
  ["M9", 460.902, 176.530],
  ["M9", 454.652, 164.530],
  ["M9", 454.652, 167.530],
  ["M9", 454.652, 170.530],
  ["M9", 454.652, 173.530],
  ["M9", 454.652, 176.530],
  ["M9", 217.152, 214.530],
  ["M9", 217.152, 217.530],
  ["M9", 217.152, 220.530],
  ["M9", 217.152, 223.530],
  ["M9", 217.152, 226.530],
  ["M9", 210.902, 214.530],
  ["M9", 210.902, 217.530],
  ["M9", 210.902, 220.530],
  ["M9", 210.902, 223.530],
  ["M9", 210.902, 226.530],
  ["M9", 204.652, 214.530],
  ["M9", 204.652, 217.530],
  ["M9", 204.652, 220.530],
  ["M9", 204.652, 223.530],
  ["M9", 204.652, 226.530],
  ["M9", 317.152, 214.530],
  ["M9", 317.152, 217.530],
  ["M9", 317.152, 220.530],
  ["M9", 317.152, 223.530],
  ["M9", 317.152, 226.530],
  ["M9", 310.902, 214.530],
  ["M9", 310.902, 217.530],
  ["M9", 310.902, 220.530],
  ["M9", 310.902, 223.530],
  ["M9", 310.902, 226.530],
  ["M9", 304.652, 214.530],
  ["M9", 304.652, 217.530],
  ["M9", 304.652, 220.530],
  ["M9", 304.652, 223.530],
  ["M9", 304.652, 226.530],
  ["M9", 417.152, 214.530],
  ["M9", 417.152, 217.530],
  ["M9", 417.152, 220.530],
  ["M9", 417.152, 223.530],
  ["M9", 417.152, 226.530],
  ["M9", 410.902, 214.530],
  ["M9", 410.902, 217.530],
  ["M9", 410.902, 220.530],
  ["M9", 410.902, 223.530],
  ["M9", 410.902, 226.530],
  ["M9", 404.652, 214.530],
  ["M9", 404.652, 217.530],
  ["M9", 404.652, 220.530],
  ["M9", 404.652, 223.530],
  ["M9", 404.652, 226.530],
  ["M9", 67.152, 264.530],
  ["M9", 67.152, 267.530],
  ["M9", 67.152, 270.530],
  ["M9", 67.152, 273.530],
  ["M9", 67.152, 276.530],
  ["M9", 60.902, 264.530],
  ["M9", 60.902, 267.530],
  ["M9", 60.902, 270.530],
  ["M9", 60.902, 273.530],
  ["M9", 60.902, 276.530],
  ["M9", 54.652, 264.530],
  ["M9", 54.652, 267.530],
  ["M9", 54.652, 270.530],
  ["M9", 54.652, 273.530],
  ["M9", 54.652, 276.530],
  ["M9", 167.152, 264.530],
  ["M9", 167.152, 267.530],
  ["M9", 167.152, 270.530],
  ["M9", 167.152, 273.530],
  ["M9", 167.152, 276.530],
  ["M9", 160.902, 264.530],
  ["M9", 160.902, 267.530],
  ["M9", 160.902, 270.530],
  ["M9", 160.902, 273.530],
  ["M9", 160.902, 276.530],
  ["M9", 154.652, 264.530],
  ["M9", 154.652, 267.530],
  ["M9", 154.652, 270.530],
  ["M9", 154.652, 273.530],
  ["M9", 154.652, 276.530],
  ["M9", 267.152, 264.530],
  ["M9", 267.152, 267.530],
  ["M9", 267.152, 270.530],
  ["M9", 267.152, 273.530],
  ["M9", 267.152, 276.530],
  ["M9", 260.902, 264.530],
  ["M9", 260.902, 267.530],
  ["M9", 260.902, 270.530],
  ["M9", 260.902, 273.530],
  ["M9", 260.902, 276.530],
  ["M9", 254.652, 264.530],
  ["M9", 254.652, 267.530],
  ["M9", 254.652, 270.530],
  ["M9", 254.652, 273.530],
  ["M9", 254.652, 276.530],
  ["M9", 367.152, 264.530],
  ["M9", 367.152, 267.530],
  ["M9", 367.152, 270.530],
  ["M9", 367.152, 273.530],
  ["M9", 367.152, 276.530],
  ["M9", 360.902, 264.530],
  ["M9", 360.902, 267.530],
  ["M9", 360.902, 270.530],
  ["M9", 360.902, 273.530],
  ["M9", 360.902, 276.530],
  ["M9", 354.652, 264.530],
  ["M9", 354.652, 267.530],
  ["M9", 354.652, 270.530],
  ["M9", 354.652, 273.530],
  ["M9", 354.652, 276.530],
  ["M9", 467.152, 264.530],
  ["M9", 467.152, 267.530],
  ["M9", 467.152, 270.530],
  ["M9", 467.152, 273.530],
  ["M9", 467.152, 276.530],
  ["M9", 460.902, 264.530],
  ["M9", 460.902, 267.530],
  ["M9", 460.902, 270.530],
  ["M9", 460.902, 273.530],
  ["M9", 460.902, 276.530],
  ["M9", 454.652, 264.530],
  ["M9", 454.652, 267.530],
  ["M9", 454.652, 270.530],
  ["M9", 454.652, 273.530],
  ["M9", 454.652, 276.530],
]
sources.VSS = [
  ["M9", 170.277, 14.530],
  ["M9", 170.277, 17.530],
  ["M9", 170.277, 20.530],
  ["M9", 170.277, 23.530],
  ["M9", 170.277, 26.530],
  ["M9", 164.027, 14.530],
  ["M9", 164.027, 17.530],
  ["M9", 164.027, 20.530],
  ["M9", 164.027, 23.530],
  ["M9", 164.027, 26.530],
  ["M9", 157.777, 14.530],
  ["M9", 157.777, 17.530],
  ["M9", 157.777, 20.530],
  ["M9", 157.777, 23.530],
  ["M9", 157.777, 26.530],
  ["M9", 270.277, 14.530],
  ["M9", 270.277, 17.530],
  ["M9", 270.277, 20.530],
  ["M9", 270.277, 23.530],
  ["M9", 270.277, 26.530],
  ["M9", 264.027, 14.530],
  ["M9", 264.027, 17.530],
  ["M9", 264.027, 20.530],
  ["M9", 264.027, 23.530],
  ["M9", 264.027, 26.530],
  ["M9", 257.777, 14.530],
  ["M9", 257.777, 17.530],
  ["M9", 257.777, 20.530],
  ["M9", 257.777, 23.530],
  ["M9", 257.777, 26.530],
  ["M9", 370.277, 14.530],
  ["M9", 370.277, 17.530],
  ["M9", 370.277, 20.530],
  ["M9", 370.277, 23.530],
  ["M9", 370.277, 26.530],
  ["M9", 364.027, 14.530],
  ["M9", 364.027, 17.530],
  ["M9", 364.027, 20.530],
  ["M9", 364.027, 23.530],
  ["M9", 364.027, 26.530],
  ["M9", 357.777, 14.530],
  ["M9", 357.777, 17.530],
  ["M9", 357.777, 20.530],
  ["M9", 357.777, 23.530],
  ["M9", 357.777, 26.530],
  ["M9", 470.277, 14.530],
  ["M9", 470.277, 17.530],
  ["M9", 470.277, 20.530],
  ["M9", 470.277, 23.530],
  ["M9", 470.277, 26.530],
  ["M9", 464.027, 14.530],
  ["M9", 464.027, 17.530],
  ["M9", 464.027, 20.530],
  ["M9", 464.027, 23.530],
  ["M9", 464.027, 26.530],
  ["M9", 457.777, 14.530],
  ["M9", 457.777, 17.530],
  ["M9", 457.777, 20.530],
  ["M9", 457.777, 23.530],
  ["M9", 457.777, 26.530],
  ["M9", 220.277, 64.530],
  ["M9", 220.277, 67.530],
  ["M9", 220.277, 70.530],
  ["M9", 220.277, 73.530],
  ["M9", 220.277, 76.530],
  ["M9", 214.027, 64.530],
  ["M9", 214.027, 67.530],
  ["M9", 214.027, 70.530],
  ["M9", 214.027, 73.530],
  ["M9", 214.027, 76.530],
  ["M9", 207.777, 64.530],
  ["M9", 207.777, 67.530],
  ["M9", 207.777, 70.530],
  ["M9", 207.777, 73.530],
  ["M9", 207.777, 76.530],
  ["M9", 320.277, 64.530],
  ["M9", 320.277, 67.530],
  ["M9", 320.277, 70.530],
  ["M9", 320.277, 73.530],
  ["M9", 320.277, 76.530],
  ["M9", 314.027, 64.530],
  ["M9", 314.027, 67.530],
  ["M9", 314.027, 70.530],
  ["M9", 314.027, 73.530],
  ["M9", 314.027, 76.530],
  ["M9", 307.777, 64.530],
  ["M9", 307.777, 67.530],
  ["M9", 307.777, 70.530],
  ["M9", 307.777, 73.530],
  ["M9", 307.777, 76.530],
  ["M9", 420.277, 64.530],
  ["M9", 420.277, 67.530],
  ["M9", 420.277, 70.530],
  ["M9", 420.277, 73.530],
  ["M9", 420.277, 76.530],
  ["M9", 414.027, 64.530],
  ["M9", 414.027, 67.530],
  ["M9", 414.027, 70.530],
  ["M9", 414.027, 73.530],
  ["M9", 414.027, 76.530],
  ["M9", 407.777, 64.530],
  ["M9", 407.777, 67.530],
  ["M9", 407.777, 70.530],
  ["M9", 407.777, 73.530],
  ["M9", 407.777, 76.530],
  ["M9", 170.277, 114.530],
  ["M9", 170.277, 117.530],
  ["M9", 170.277, 120.530],
  ["M9", 170.277, 123.530],
  ["M9", 170.277, 126.530],
  ["M9", 164.027, 114.530],
  ["M9", 164.027, 117.530],
  ["M9", 164.027, 120.530],
  ["M9", 164.027, 123.530],
  ["M9", 164.027, 126.530],
  ["M9", 157.777, 114.530],
  ["M9", 157.777, 117.530],
  ["M9", 157.777, 120.530],
  ["M9", 157.777, 123.530],
  ["M9", 157.777, 126.530],
  ["M9", 270.277, 114.530],
  ["M9", 270.277, 117.530],
  ["M9", 270.277, 120.530],
  ["M9", 270.277, 123.530],
  ["M9", 270.277, 126.530],
  ["M9", 264.027, 114.530],
  ["M9", 264.027, 117.530],
  ["M9", 264.027, 120.530],
  ["M9", 264.027, 123.530],
  ["M9", 264.027, 126.530],
  ["M9", 257.777, 114.530],
  ["M9", 257.777, 117.530],
  ["M9", 257.777, 120.530],
  ["M9", 257.777, 123.530],
  ["M9", 257.777, 126.530],
  ["M9", 370.277, 114.530],
  ["M9", 370.277, 117.530],
  ["M9", 370.277, 120.530],
  ["M9", 370.277, 123.530],
  ["M9", 370.277, 126.530],
  ["M9", 364.027, 114.530],
  ["M9", 364.027, 117.530],
  ["M9", 364.027, 120.530],
  ["M9", 364.027, 123.530],
  ["M9", 364.027, 126.530],
  ["M9", 357.777, 114.530],
  ["M9", 357.777, 117.530],
  ["M9", 357.777, 120.530],
  ["M9", 357.777, 123.530],
  ["M9", 357.777, 126.530],
  ["M9", 470.277, 114.530],
  ["M9", 470.277, 117.530],
  ["M9", 470.277, 120.530],
  ["M9", 470.277, 123.530],
  ["M9", 470.277, 126.530],
  ["M9", 464.027, 114.530],
  ["M9", 464.027, 117.530],
  ["M9", 464.027, 120.530],
  ["M9", 464.027, 123.530],
  ["M9", 464.027, 126.530],
  ["M9", 457.777, 114.530],
  ["M9", 457.777, 117.530],
  ["M9", 457.777, 120.530],
  ["M9", 457.777, 123.530],
  ["M9", 457.777, 126.530],
  ["M9", 220.277, 164.530],
  ["M9", 220.277, 167.530],
  ["M9", 220.277, 170.530],
  ["M9", 220.277, 173.530],
  ["M9", 220.277, 176.530],
  ["M9", 214.027, 164.530],
  ["M9", 214.027, 167.530],
  ["M9", 214.027, 170.530],
  ["M9", 214.027, 173.530],
  ["M9", 214.027, 176.530],
  ["M9", 207.777, 164.530],
  ["M9", 207.777, 167.530],
  ["M9", 207.777, 170.530],
  ["M9", 207.777, 173.530],
  ["M9", 207.777, 176.530],
  ["M9", 320.277, 164.530],
  ["M9", 320.277, 167.530],
  ["M9", 320.277, 170.530],
  ["M9", 320.277, 173.530],
  ["M9", 320.277, 176.530],
  ["M9", 314.027, 164.530],
  ["M9", 314.027, 167.530],
  ["M9", 314.027, 170.530],
  ["M9", 314.027, 173.530],
  ["M9", 314.027, 176.530],
  ["M9", 307.777, 164.530],
  ["M9", 307.777, 167.530],
  ["M9", 307.777, 170.530],
  ["M9", 307.777, 173.530],
  ["M9", 307.777, 176.530],
  ["M9", 420.277, 164.530],
  ["M9", 420.277, 167.530],
  ["M9", 420.277, 170.530],
  ["M9", 420.277, 173.530],
  ["M9", 420.277, 176.530],
  ["M9", 414.027, 164.530],
  ["M9", 414.027, 167.530],
  ["M9", 414.027, 170.530],
  ["M9", 414.027, 173.530],
  ["M9", 414.027, 176.530],
  ["M9", 407.777, 164.530],
  ["M9", 407.777, 167.530],
  ["M9", 407.777, 170.530],
  ["M9", 407.777, 173.530],
  ["M9", 407.777, 176.530],
  ["M9", 170.277, 214.530],
  ["M9", 170.277, 217.530],
  ["M9", 170.277, 220.530],
  ["M9", 170.277, 223.530],
  ["M9", 170.277, 226.530],
  ["M9", 164.027, 214.530],
  ["M9", 164.027, 217.530],
  ["M9", 164.027, 220.530],
  ["M9", 164.027, 223.530],
  ["M9", 164.027, 226.530],
  ["M9", 157.777, 214.530],
  ["M9", 157.777, 217.530],
  ["M9", 157.777, 220.530],
  ["M9", 157.777, 223.530],
  ["M9", 157.777, 226.530],
  ["M9", 270.277, 214.530],
  ["M9", 270.277, 217.530],
  ["M9", 270.277, 220.530],
  ["M9", 270.277, 223.530],
  ["M9", 270.277, 226.530],
  ["M9", 264.027, 214.530],
  ["M9", 264.027, 217.530],
  ["M9", 264.027, 220.530],
  ["M9", 264.027, 223.530],
  ["M9", 264.027, 226.530],
  ["M9", 257.777, 214.530],
  ["M9", 257.777, 217.530],
  ["M9", 257.777, 220.530],
  ["M9", 257.777, 223.530],
  ["M9", 257.777, 226.530],
  ["M9", 370.277, 214.530],
  ["M9", 370.277, 217.530],
  ["M9", 370.277, 220.530],
  ["M9", 370.277, 223.530],
  ["M9", 370.277, 226.530],
  ["M9", 364.027, 214.530],
  ["M9", 364.027, 217.530],
  ["M9", 364.027, 220.530],
  ["M9", 364.027, 223.530],
  ["M9", 364.027, 226.530],
  ["M9", 357.777, 214.530],
  ["M9", 357.777, 217.530],
  ["M9", 357.777, 220.530],
  ["M9", 357.777, 223.530],
  ["M9", 357.777, 226.530],
  ["M9", 470.277, 214.530],
  ["M9", 470.277, 217.530],
  ["M9", 470.277, 220.530],
  ["M9", 470.277, 223.530],
  ["M9", 470.277, 226.530],
  ["M9", 464.027, 214.530],
  ["M9", 464.027, 217.530],
  ["M9", 464.027, 220.530],
  ["M9", 464.027, 223.530],
  ["M9", 464.027, 226.530],
  ["M9", 457.777, 214.530],
  ["M9", 457.777, 217.530],
  ["M9", 457.777, 220.530],
  ["M9", 457.777, 223.530],
  ["M9", 457.777, 226.530],
  ["M9", 20.277, 264.530],
  ["M9", 20.277, 267.530],
  ["M9", 20.277, 270.530],
  ["M9", 20.277, 273.530],
  ["M9", 20.277, 276.530],
  ["M9", 14.027, 264.530],
  ["M9", 14.027, 267.530],
  ["M9", 14.027, 270.530],
  ["M9", 14.027, 273.530],
  ["M9", 14.027, 276.530],
  ["M9", 7.777, 264.530],
  ["M9", 7.777, 267.530],
  ["M9", 7.777, 270.530],
  ["M9", 7.777, 273.530],
  ["M9", 7.777, 276.530],
  ["M9", 120.277, 264.530],
  ["M9", 120.277, 267.530],
  ["M9", 120.277, 270.530],
  ["M9", 120.277, 273.530],
  ["M9", 120.277, 276.530],
  ["M9", 114.027, 264.530],
  ["M9", 114.027, 267.530],
  ["M9", 114.027, 270.530],
  ["M9", 114.027, 273.530],
  ["M9", 114.027, 276.530],
  ["M9", 107.777, 264.530],
  ["M9", 107.777, 267.530],
  ["M9", 107.777, 270.530],
  ["M9", 107.777, 273.530],
  ["M9", 107.777, 276.530],
  ["M9", 220.277, 264.530],
  ["M9", 220.277, 267.530],
  ["M9", 220.277, 270.530],
  ["M9", 220.277, 273.530],
  ["M9", 220.277, 276.530],
  ["M9", 214.027, 264.530],
  ["M9", 214.027, 267.530],
  ["M9", 214.027, 270.530],
  ["M9", 214.027, 273.530],
  ["M9", 214.027, 276.530],
  ["M9", 207.777, 264.530],
  ["M9", 207.777, 267.530],
  ["M9", 207.777, 270.530],
  ["M9", 207.777, 273.530],
  ["M9", 207.777, 276.530],
  ["M9", 320.277, 264.530],
  ["M9", 320.277, 267.530],
  ["M9", 320.277, 270.530],
  ["M9", 320.277, 273.530],
  ["M9", 320.277, 276.530],
  ["M9", 314.027, 264.530],
  ["M9", 314.027, 267.530],
  ["M9", 314.027, 270.530],
  ["M9", 314.027, 273.530],
  ["M9", 314.027, 276.530],
  ["M9", 307.777, 264.530],
  ["M9", 307.777, 267.530],
  ["M9", 307.777, 270.530],
  ["M9", 307.777, 273.530],
  ["M9", 307.777, 276.530],
  ["M9", 420.277, 264.530],
  ["M9", 420.277, 267.530],
  ["M9", 420.277, 270.530],
  ["M9", 420.277, 273.530],
  ["M9", 420.277, 276.530],
  ["M9", 414.027, 264.530],
  ["M9", 414.027, 267.530],
  ["M9", 414.027, 270.530],
  ["M9", 414.027, 273.530],
  ["M9", 414.027, 276.530],
  ["M9", 407.777, 264.530],
  ["M9", 407.777, 267.530],
  ["M9", 407.777, 270.530],
  ["M9", 407.777, 273.530],
  ["M9", 407.777, 276.530],
]
