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
# by the floorplan stage (bump_sources.toml) and copied here.
[power]
mode = "func"
# The bank SRAMs are counted by each partition's own run.
macro_mw.fakeram7_256x34 = 1.5
sources.VDD = [
  ["M9", 216.869, 23.470],
  ["M9", 216.869, 26.470],
  ["M9", 216.869, 29.470],
  ["M9", 216.869, 32.470],
  ["M9", 316.869, 23.470],
  ["M9", 316.869, 26.470],
  ["M9", 316.869, 29.470],
  ["M9", 316.869, 32.470],
  ["M9", 416.869, 23.470],
  ["M9", 416.869, 26.470],
  ["M9", 416.869, 29.470],
  ["M9", 416.869, 32.470],
  ["M9", 166.869, 70.470],
  ["M9", 166.869, 73.470],
  ["M9", 166.869, 76.470],
  ["M9", 166.869, 79.470],
  ["M9", 166.869, 82.470],
  ["M9", 266.869, 70.470],
  ["M9", 266.869, 73.470],
  ["M9", 266.869, 76.470],
  ["M9", 266.869, 79.470],
  ["M9", 266.869, 82.470],
  ["M9", 366.869, 70.470],
  ["M9", 366.869, 73.470],
  ["M9", 366.869, 76.470],
  ["M9", 366.869, 79.470],
  ["M9", 366.869, 82.470],
  ["M9", 466.869, 70.470],
  ["M9", 466.869, 73.470],
  ["M9", 466.869, 76.470],
  ["M9", 466.869, 79.470],
  ["M9", 466.869, 82.470],
  ["M9", 216.869, 120.470],
  ["M9", 216.869, 123.470],
  ["M9", 216.869, 126.470],
  ["M9", 216.869, 129.470],
  ["M9", 216.869, 132.470],
  ["M9", 316.869, 120.470],
  ["M9", 316.869, 123.470],
  ["M9", 316.869, 126.470],
  ["M9", 316.869, 129.470],
  ["M9", 316.869, 132.470],
  ["M9", 416.869, 120.470],
  ["M9", 416.869, 123.470],
  ["M9", 416.869, 126.470],
  ["M9", 416.869, 129.470],
  ["M9", 416.869, 132.470],
  ["M9", 166.869, 170.470],
  ["M9", 166.869, 173.470],
  ["M9", 166.869, 176.470],
  ["M9", 166.869, 179.470],
  ["M9", 166.869, 182.470],
  ["M9", 266.869, 170.470],
  ["M9", 266.869, 173.470],
  ["M9", 266.869, 176.470],
  ["M9", 266.869, 179.470],
  ["M9", 266.869, 182.470],
  ["M9", 366.869, 170.470],
  ["M9", 366.869, 173.470],
  ["M9", 366.869, 176.470],
  ["M9", 366.869, 179.470],
  ["M9", 366.869, 182.470],
  ["M9", 466.869, 170.470],
  ["M9", 466.869, 173.470],
  ["M9", 466.869, 176.470],
  ["M9", 466.869, 179.470],
  ["M9", 466.869, 182.470],
  ["M9", 216.869, 220.470],
  ["M9", 216.869, 223.470],
  ["M9", 216.869, 226.470],
  ["M9", 216.869, 229.470],
  ["M9", 216.869, 232.470],
  ["M9", 316.869, 220.470],
  ["M9", 316.869, 223.470],
  ["M9", 316.869, 226.470],
  ["M9", 316.869, 229.470],
  ["M9", 316.869, 232.470],
  ["M9", 416.869, 220.470],
  ["M9", 416.869, 223.470],
  ["M9", 416.869, 226.470],
  ["M9", 416.869, 229.470],
  ["M9", 416.869, 232.470],
  ["M9", 66.869, 270.470],
  ["M9", 66.869, 273.470],
  ["M9", 66.869, 276.470],
  ["M9", 66.869, 279.470],
  ["M9", 66.869, 282.470],
  ["M9", 166.869, 270.470],
  ["M9", 166.869, 273.470],
  ["M9", 166.869, 276.470],
  ["M9", 166.869, 279.470],
  ["M9", 166.869, 282.470],
  ["M9", 266.869, 270.470],
  ["M9", 266.869, 273.470],
  ["M9", 266.869, 276.470],
  ["M9", 266.869, 279.470],
  ["M9", 266.869, 282.470],
  ["M9", 366.869, 270.470],
  ["M9", 366.869, 273.470],
  ["M9", 366.869, 276.470],
  ["M9", 366.869, 279.470],
  ["M9", 366.869, 282.470],
  ["M9", 466.869, 270.470],
  ["M9", 466.869, 273.470],
  ["M9", 466.869, 276.470],
  ["M9", 466.869, 279.470],
  ["M9", 466.869, 282.470],
]
sources.VSS = [
  ["M9", 171.669, 29.470],
  ["M9", 171.669, 32.470],
  ["M9", 271.669, 29.470],
  ["M9", 271.669, 32.470],
  ["M9", 371.669, 29.470],
  ["M9", 371.669, 32.470],
  ["M9", 471.669, 29.470],
  ["M9", 471.669, 32.470],
  ["M9", 221.669, 70.470],
  ["M9", 221.669, 73.470],
  ["M9", 221.669, 76.470],
  ["M9", 221.669, 79.470],
  ["M9", 221.669, 82.470],
  ["M9", 321.669, 70.470],
  ["M9", 321.669, 73.470],
  ["M9", 321.669, 76.470],
  ["M9", 321.669, 79.470],
  ["M9", 321.669, 82.470],
  ["M9", 421.669, 70.470],
  ["M9", 421.669, 73.470],
  ["M9", 421.669, 76.470],
  ["M9", 421.669, 79.470],
  ["M9", 421.669, 82.470],
  ["M9", 171.669, 120.470],
  ["M9", 171.669, 123.470],
  ["M9", 171.669, 126.470],
  ["M9", 171.669, 129.470],
  ["M9", 171.669, 132.470],
  ["M9", 271.669, 120.470],
  ["M9", 271.669, 123.470],
  ["M9", 271.669, 126.470],
  ["M9", 271.669, 129.470],
  ["M9", 271.669, 132.470],
  ["M9", 371.669, 120.470],
  ["M9", 371.669, 123.470],
  ["M9", 371.669, 126.470],
  ["M9", 371.669, 129.470],
  ["M9", 371.669, 132.470],
  ["M9", 471.669, 120.470],
  ["M9", 471.669, 123.470],
  ["M9", 471.669, 126.470],
  ["M9", 471.669, 129.470],
  ["M9", 471.669, 132.470],
  ["M9", 221.669, 170.470],
  ["M9", 221.669, 173.470],
  ["M9", 221.669, 176.470],
  ["M9", 221.669, 179.470],
  ["M9", 221.669, 182.470],
  ["M9", 321.669, 170.470],
  ["M9", 321.669, 173.470],
  ["M9", 321.669, 176.470],
  ["M9", 321.669, 179.470],
  ["M9", 321.669, 182.470],
  ["M9", 421.669, 170.470],
  ["M9", 421.669, 173.470],
  ["M9", 421.669, 176.470],
  ["M9", 421.669, 179.470],
  ["M9", 421.669, 182.470],
  ["M9", 171.669, 220.470],
  ["M9", 171.669, 223.470],
  ["M9", 171.669, 226.470],
  ["M9", 171.669, 229.470],
  ["M9", 171.669, 232.470],
  ["M9", 271.669, 220.470],
  ["M9", 271.669, 223.470],
  ["M9", 271.669, 226.470],
  ["M9", 271.669, 229.470],
  ["M9", 271.669, 232.470],
  ["M9", 371.669, 220.470],
  ["M9", 371.669, 223.470],
  ["M9", 371.669, 226.470],
  ["M9", 371.669, 229.470],
  ["M9", 371.669, 232.470],
  ["M9", 471.669, 220.470],
  ["M9", 471.669, 223.470],
  ["M9", 471.669, 226.470],
  ["M9", 471.669, 229.470],
  ["M9", 471.669, 232.470],
  ["M9", 21.669, 270.470],
  ["M9", 21.669, 273.470],
  ["M9", 21.669, 276.470],
  ["M9", 21.669, 279.470],
  ["M9", 121.669, 270.470],
  ["M9", 121.669, 273.470],
  ["M9", 121.669, 276.470],
  ["M9", 121.669, 279.470],
  ["M9", 221.669, 270.470],
  ["M9", 221.669, 273.470],
  ["M9", 221.669, 276.470],
  ["M9", 221.669, 279.470],
  ["M9", 321.669, 270.470],
  ["M9", 321.669, 273.470],
  ["M9", 321.669, 276.470],
  ["M9", 321.669, 279.470],
  ["M9", 421.669, 270.470],
  ["M9", 421.669, 273.470],
  ["M9", 421.669, 276.470],
  ["M9", 421.669, 279.470],
]
