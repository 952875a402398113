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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the top chain is stitched after u_bank3 once the cells are placed"

# rst_n only reaches the asynchronous clears of the two synchronizer flops.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset into the two-flop synchronizer"

# With test_mode high the synchronizer is bypassed, so that scan controls the
# reset flop from rst_n directly.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer and rst_n drives the reset flop directly"

# Static IR drop is judged against the package bumps: a 50 um array of
# alternating VDD and VSS pads, fed at their M9 straps. The points are written
# by the floorplan stage (bump_sources.toml) and copied here.
[power]
mode = "func"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x34 = 1.5
sources.VDD = [
  ["M9", 209.876, 14.155],
  ["M9", 209.876, 17.155],
  ["M9", 209.876, 20.155],
  ["M9", 209.876, 23.155],
  ["M9", 309.876, 14.155],
  ["M9", 309.876, 17.155],
  ["M9", 309.876, 20.155],
  ["M9", 309.876, 23.155],
  ["M9", 409.876, 14.155],
  ["M9", 409.876, 17.155],
  ["M9", 409.876, 20.155],
  ["M9", 409.876, 23.155],
  ["M9", 159.876, 61.155],
  ["M9", 159.876, 64.155],
  ["M9", 159.876, 67.155],
  ["M9", 159.876, 70.155],
  ["M9", 159.876, 73.155],
  ["M9", 259.876, 61.155],
  ["M9", 259.876, 64.155],
  ["M9", 259.876, 67.155],
  ["M9", 259.876, 70.155],
  ["M9", 259.876, 73.155],
  ["M9", 359.876, 61.155],
  ["M9", 359.876, 64.155],
  ["M9", 359.876, 67.155],
  ["M9", 359.876, 70.155],
  ["M9", 359.876, 73.155],
  ["M9", 459.876, 61.155],
  ["M9", 459.876, 64.155],
  ["M9", 459.876, 67.155],
  ["M9", 459.876, 70.155],
  ["M9", 459.876, 73.155],
  ["M9", 209.876, 111.155],
  ["M9", 209.876, 114.155],
  ["M9", 209.876, 117.155],
  ["M9", 209.876, 120.155],
  ["M9", 209.876, 123.155],
  ["M9", 309.876, 111.155],
  ["M9", 309.876, 114.155],
  ["M9", 309.876, 117.155],
  ["M9", 309.876, 120.155],
  ["M9", 309.876, 123.155],
  ["M9", 409.876, 111.155],
  ["M9", 409.876, 114.155],
  ["M9", 409.876, 117.155],
  ["M9", 409.876, 120.155],
  ["M9", 409.876, 123.155],
  ["M9", 159.876, 161.155],
  ["M9", 159.876, 164.155],
  ["M9", 159.876, 167.155],
  ["M9", 159.876, 170.155],
  ["M9", 159.876, 173.155],
  ["M9", 259.876, 161.155],
  ["M9", 259.876, 164.155],
  ["M9", 259.876, 167.155],
  ["M9", 259.876, 170.155],
  ["M9", 259.876, 173.155],
  ["M9", 359.876, 161.155],
  ["M9", 359.876, 164.155],
  ["M9", 359.876, 167.155],
  ["M9", 359.876, 170.155],
  ["M9", 359.876, 173.155],
  ["M9", 459.876, 161.155],
  ["M9", 459.876, 164.155],
  ["M9", 459.876, 167.155],
  ["M9", 459.876, 170.155],
  ["M9", 459.876, 173.155],
  ["M9", 209.876, 211.155],
  ["M9", 209.876, 214.155],
  ["M9", 209.876, 217.155],
  ["M9", 209.876, 220.155],
  ["M9", 209.876, 223.155],
  ["M9", 309.876, 211.155],
  ["M9", 309.876, 214.155],
  ["M9", 309.876, 217.155],
  ["M9", 309.876, 220.155],
  ["M9", 309.876, 223.155],
  ["M9", 409.876, 211.155],
  ["M9", 409.876, 214.155],
  ["M9", 409.876, 217.155],
  ["M9", 409.876, 220.155],
  ["M9", 409.876, 223.155],
  ["M9", 59.876, 261.155],
  ["M9", 59.876, 264.155],
  ["M9", 159.876, 261.155],
  ["M9", 159.876, 264.155],
  ["M9", 259.876, 261.155],
  ["M9", 259.876, 264.155],
  ["M9", 359.876, 261.155],
  ["M9", 359.876, 264.155],
  ["M9", 459.876, 261.155],
  ["M9", 459.876, 264.155],
]
sources.VSS = [
  ["M9", 164.676, 20.155],
  ["M9", 164.676, 23.155],
  ["M9", 264.676, 20.155],
  ["M9", 264.676, 23.155],
  ["M9", 364.676, 20.155],
  ["M9", 364.676, 23.155],
  ["M9", 464.676, 20.155],
  ["M9", 464.676, 23.155],
  ["M9", 214.676, 61.155],
  ["M9", 214.676, 64.155],
  ["M9", 214.676, 67.155],
  ["M9", 214.676, 70.155],
  ["M9", 214.676, 73.155],
  ["M9", 314.676, 61.155],
  ["M9", 314.676, 64.155],
  ["M9", 314.676, 67.155],
  ["M9", 314.676, 70.155],
  ["M9", 314.676, 73.155],
  ["M9", 414.676, 61.155],
  ["M9", 414.676, 64.155],
  ["M9", 414.676, 67.155],
  ["M9", 414.676, 70.155],
  ["M9", 414.676, 73.155],
  ["M9", 164.676, 111.155],
  ["M9", 164.676, 114.155],
  ["M9", 164.676, 117.155],
  ["M9", 164.676, 120.155],
  ["M9", 164.676, 123.155],
  ["M9", 264.676, 111.155],
  ["M9", 264.676, 114.155],
  ["M9", 264.676, 117.155],
  ["M9", 264.676, 120.155],
  ["M9", 264.676, 123.155],
  ["M9", 364.676, 111.155],
  ["M9", 364.676, 114.155],
  ["M9", 364.676, 117.155],
  ["M9", 364.676, 120.155],
  ["M9", 364.676, 123.155],
  ["M9", 464.676, 111.155],
  ["M9", 464.676, 114.155],
  ["M9", 464.676, 117.155],
  ["M9", 464.676, 120.155],
  ["M9", 464.676, 123.155],
  ["M9", 214.676, 161.155],
  ["M9", 214.676, 164.155],
  ["M9", 214.676, 167.155],
  ["M9", 214.676, 170.155],
  ["M9", 214.676, 173.155],
  ["M9", 314.676, 161.155],
  ["M9", 314.676, 164.155],
  ["M9", 314.676, 167.155],
  ["M9", 314.676, 170.155],
  ["M9", 314.676, 173.155],
  ["M9", 414.676, 161.155],
  ["M9", 414.676, 164.155],
  ["M9", 414.676, 167.155],
  ["M9", 414.676, 170.155],
  ["M9", 414.676, 173.155],
  ["M9", 164.676, 211.155],
  ["M9", 164.676, 214.155],
  ["M9", 164.676, 217.155],
  ["M9", 164.676, 220.155],
  ["M9", 164.676, 223.155],
  ["M9", 264.676, 211.155],
  ["M9", 264.676, 214.155],
  ["M9", 264.676, 217.155],
  ["M9", 264.676, 220.155],
  ["M9", 264.676, 223.155],
  ["M9", 364.676, 211.155],
  ["M9", 364.676, 214.155],
  ["M9", 364.676, 217.155],
  ["M9", 364.676, 220.155],
  ["M9", 364.676, 223.155],
  ["M9", 464.676, 211.155],
  ["M9", 464.676, 214.155],
  ["M9", 464.676, 217.155],
  ["M9", 464.676, 220.155],
  ["M9", 464.676, 223.155],
  ["M9", 14.676, 261.155],
  ["M9", 14.676, 264.155],
  ["M9", 14.676, 267.155],
  ["M9", 14.676, 270.155],
  ["M9", 114.676, 261.155],
  ["M9", 114.676, 264.155],
  ["M9", 114.676, 267.155],
  ["M9", 114.676, 270.155],
  ["M9", 214.676, 261.155],
  ["M9", 214.676, 264.155],
  ["M9", 214.676, 267.155],
  ["M9", 214.676, 270.155],
  ["M9", 314.676, 261.155],
  ["M9", 314.676, 264.155],
  ["M9", 314.676, 267.155],
  ["M9", 314.676, 270.155],
  ["M9", 414.676, 261.155],
  ["M9", 414.676, 264.155],
  ["M9", 414.676, 267.155],
  ["M9", 414.676, 270.155],
]
