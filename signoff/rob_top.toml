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

# Directed runs beyond the bench's twelve: every tag, the tag context write
# buffer at its depth, slot and tag races, MBIST on a faulty cell in one
# named SRAM with traffic over it afterwards, and a relaxed line held back by
# its bank's grant pattern
[[extra_bench]]
top = "rob_tb"
files = ["tb/rob_model.sv", "tb/rob_tb.sv"]
plusargs = [
  "+test=tags",
  "+test=wbuf",
  "+test=slot_order",
  "+test=early_beat",
  "+test=late_duplicate",
  "+test=buffer_hit",
  "+test=mbist_fault +sram_fault=256x64,stuck0,200,63,bank2.4",
  "+test=mbist_fault +sram_fault=256x34,stuck0,77,12,ctx.1",
  "+test=mbist_fault +sram_fault=256x34,stuck1,200,33,ctx.3",
  "+test=mbist_fault +sram_fault=256x128,couple,140,100,bank0.1",
  "+test=mbist_fault +sram_fault=256x128,stuck1,5,127,bank3.2",
  "+test=relaxed_hold",
]

# ORDER_CTRL.FORCE_STRICT: set and cleared in traffic, written at the edge of
# a handshake, cleared by test_mode, and reset in traffic with the field set
[[extra_bench]]
top = "rob_tb"
files = ["tb/rob_model.sv", "tb/rob_tb.sv"]
plusargs = [
  "+test=force_strict",
  "+test=force_strict_reset",
]

# Register transfers at the edges around the release of rst_n are in the
# bench's own reset run. STATUS read in every cycle of two MBIST runs;
# second completions of a retired tag issued again before their write, as
# one trace and in random traffic with host stalls and bank contention; and
# the line rate with a quarter, a half and three quarters of the requests
# relaxed over five domains in turn
[[extra_bench]]
top = "rob_tb"
files = ["tb/rob_model.sv", "tb/rob_tb.sv"]
plusargs = [
  "+test=bist_status",
  "+test=second_completion",
  "+test=second_random",
  "+test=second_random +seed=2",
  "+test=mixed_rate",
]

# Longest wait of a relaxed line behind its bank's other relaxed lines,
# counted at the host port from its last beat
[[goal]]
figure = "bench_max_relaxed_wait_grants"
max = 517

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and each of the 16 bank chains is continued through a lockup latch and a top segment stitched by location after the timing-driven placement"

# ---- Ports that the function does not use ----------------------------------
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one lockup latch heads the top segment of each of the 16 scan chains, clocked by the top's tree and open while clk is high, so that the last bank bit reaches the segment's first flop at the next edge for any skew between the bank and top trees below half the shift period"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every register access completes with OKAY, so HRESP is tied low as AHB-Lite allows"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]"]
reason = "bits 26, 27 and 29 read 0 in every word of the register map (ID 0x524F0010 has them clear, and no other register has a field there), and the read data is driven from the registers through the read multiplexer alone"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
         "ahb_hsize", "ahb_htrans[0]",
         "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
         "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the register map decodes word offsets 0x00 to 0x3C only, every access is a word access, SEQ is served as NONSEQ, and no register has a field in bits 31 to 25 that software writes"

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
  ["M9", 217.152, 26.020],
  ["M9", 217.152, 29.020],
  ["M9", 217.152, 32.020],
  ["M9", 217.152, 35.020],
  ["M9", 217.152, 38.020],
  ["M9", 210.902, 26.020],
  ["M9", 210.902, 29.020],
  ["M9", 210.902, 32.020],
  ["M9", 210.902, 35.020],
  ["M9", 210.902, 38.020],
  ["M9", 204.652, 26.020],
  ["M9", 204.652, 29.020],
  ["M9", 204.652, 32.020],
  ["M9", 204.652, 35.020],
  ["M9", 204.652, 38.020],
  ["M9", 317.152, 26.020],
  ["M9", 317.152, 29.020],
  ["M9", 317.152, 32.020],
  ["M9", 317.152, 35.020],
  ["M9", 317.152, 38.020],
  ["M9", 310.902, 26.020],
  ["M9", 310.902, 29.020],
  ["M9", 310.902, 32.020],
  ["M9", 310.902, 35.020],
  ["M9", 310.902, 38.020],
  ["M9", 304.652, 26.020],
  ["M9", 304.652, 29.020],
  ["M9", 304.652, 32.020],
  ["M9", 304.652, 35.020],
  ["M9", 304.652, 38.020],
  ["M9", 417.152, 26.020],
  ["M9", 417.152, 29.020],
  ["M9", 417.152, 32.020],
  ["M9", 417.152, 35.020],
  ["M9", 417.152, 38.020],
  ["M9", 410.902, 26.020],
  ["M9", 410.902, 29.020],
  ["M9", 410.902, 32.020],
  ["M9", 410.902, 35.020],
  ["M9", 410.902, 38.020],
  ["M9", 404.652, 26.020],
  ["M9", 404.652, 29.020],
  ["M9", 404.652, 32.020],
  ["M9", 404.652, 35.020],
  ["M9", 404.652, 38.020],
  ["M9", 167.152, 76.020],
  ["M9", 167.152, 79.020],
  ["M9", 167.152, 82.020],
  ["M9", 167.152, 85.020],
  ["M9", 167.152, 88.020],
  ["M9", 160.902, 76.020],
  ["M9", 160.902, 79.020],
  ["M9", 160.902, 82.020],
  ["M9", 160.902, 85.020],
  ["M9", 160.902, 88.020],
  ["M9", 154.652, 76.020],
  ["M9", 154.652, 79.020],
  ["M9", 154.652, 82.020],
  ["M9", 154.652, 85.020],
  ["M9", 154.652, 88.020],
  ["M9", 267.152, 76.020],
  ["M9", 267.152, 79.020],
  ["M9", 267.152, 82.020],
  ["M9", 267.152, 85.020],
  ["M9", 267.152, 88.020],
  ["M9", 260.902, 76.020],
  ["M9", 260.902, 79.020],
  ["M9", 260.902, 82.020],
  ["M9", 260.902, 85.020],
  ["M9", 260.902, 88.020],
  ["M9", 254.652, 76.020],
  ["M9", 254.652, 79.020],
  ["M9", 254.652, 82.020],
  ["M9", 254.652, 85.020],
  ["M9", 254.652, 88.020],
  ["M9", 367.152, 76.020],
  ["M9", 367.152, 79.020],
  ["M9", 367.152, 82.020],
  ["M9", 367.152, 85.020],
  ["M9", 367.152, 88.020],
  ["M9", 360.902, 76.020],
  ["M9", 360.902, 79.020],
  ["M9", 360.902, 82.020],
  ["M9", 360.902, 85.020],
  ["M9", 360.902, 88.020],
  ["M9", 354.652, 76.020],
  ["M9", 354.652, 79.020],
  ["M9", 354.652, 82.020],
  ["M9", 354.652, 85.020],
  ["M9", 354.652, 88.020],
  ["M9", 467.152, 76.020],
  ["M9", 467.152, 79.020],
  ["M9", 467.152, 82.020],
  ["M9", 467.152, 85.020],
  ["M9", 467.152, 88.020],
  ["M9", 460.902, 76.020],
  ["M9", 460.902, 79.020],
  ["M9", 460.902, 82.020],
  ["M9", 460.902, 85.020],
  ["M9", 460.902, 88.020],
  ["M9", 454.652, 76.020],
  ["M9", 454.652, 79.020],
  ["M9", 454.652, 82.020],
  ["M9", 454.652, 85.020],
  ["M9", 454.652, 88.020],
  ["M9", 217.152, 126.020],
  ["M9", 217.152, 129.020],
  ["M9", 217.152, 132.020],
  ["M9", 217.152, 135.020],
  ["M9", 217.152, 138.020],
  ["M9", 210.902, 126.020],
  ["M9", 210.902, 129.020],
  ["M9", 210.902, 132.020],
  ["M9", 210.902, 135.020],
  ["M9", 210.902, 138.020],
  ["M9", 204.652, 126.020],
  ["M9", 204.652, 129.020],
  ["M9", 204.652, 132.020],
  ["M9", 204.652, 135.020],
  ["M9", 204.652, 138.020],
  ["M9", 317.152, 126.020],
  ["M9", 317.152, 129.020],
  ["M9", 317.152, 132.020],
  ["M9", 317.152, 135.020],
  ["M9", 317.152, 138.020],
  ["M9", 310.902, 126.020],
  ["M9", 310.902, 129.020],
  ["M9", 310.902, 132.020],
  ["M9", 310.902, 135.020],
  ["M9", 310.902, 138.020],
  ["M9", 304.652, 126.020],
  ["M9", 304.652, 129.020],
  ["M9", 304.652, 132.020],
  ["M9", 304.652, 135.020],
  ["M9", 304.652, 138.020],
  ["M9", 417.152, 126.020],
  ["M9", 417.152, 129.020],
  ["M9", 417.152, 132.020],
  ["M9", 417.152, 135.020],
  ["M9", 417.152, 138.020],
  ["M9", 410.902, 126.020],
  ["M9", 410.902, 129.020],
  ["M9", 410.902, 132.020],
  ["M9", 410.902, 135.020],
  ["M9", 410.902, 138.020],
  ["M9", 404.652, 126.020],
  ["M9", 404.652, 129.020],
  ["M9", 404.652, 132.020],
  ["M9", 404.652, 135.020],
  ["M9", 404.652, 138.020],
  ["M9", 167.152, 176.020],
  ["M9", 167.152, 179.020],
  ["M9", 167.152, 182.020],
  ["M9", 167.152, 185.020],
  ["M9", 167.152, 188.020],
  ["M9", 160.902, 176.020],
  ["M9", 160.902, 179.020],
  ["M9", 160.902, 182.020],
  ["M9", 160.902, 185.020],
  ["M9", 160.902, 188.020],
  ["M9", 154.652, 176.020],
  ["M9", 154.652, 179.020],
  ["M9", 154.652, 182.020],
  ["M9", 154.652, 185.020],
  ["M9", 154.652, 188.020],
  ["M9", 267.152, 176.020],
  ["M9", 267.152, 179.020],
  ["M9", 267.152, 182.020],
  ["M9", 267.152, 185.020],
  ["M9", 267.152, 188.020],
  ["M9", 260.902, 176.020],
  ["M9", 260.902, 179.020],
  ["M9", 260.902, 182.020],
  ["M9", 260.902, 185.020],
  ["M9", 260.902, 188.020],
  ["M9", 254.652, 176.020],
  ["M9", 254.652, 179.020],
  ["M9", 254.652, 182.020],
  ["M9", 254.652, 185.020],
  ["M9", 254.652, 188.020],
  ["M9", 367.152, 176.020],
  ["M9", 367.152, 179.020],
  ["M9", 367.152, 182.020],
  ["M9", 367.152, 185.020],
  ["M9", 367.152, 188.020],
  ["M9", 360.902, 176.020],
  ["M9", 360.902, 179.020],
  ["M9", 360.902, 182.020],
  ["M9", 360.902, 185.020],
  ["M9", 360.902, 188.020],
  ["M9", 354.652, 176.020],
  ["M9", 354.652, 179.020],
  ["M9", 354.652, 182.020],
  ["M9", 354.652, 185.020],
  ["M9", 354.652, 188.020],
  ["M9", 467.152, 176.020],
  ["M9", 467.152, 179.020],
  ["M9", 467.152, 182.020],
  ["M9", 467.152, 185.020],
  ["M9", 467.152, 188.020],
  ["M9", 460.902, 176.020],
  ["M9", 460.902, 179.020],
  ["M9", 460.902, 182.020],
  ["M9", 460.902, 185.020],
  ["M9", 460.902, 188.020],
  ["M9", 454.652, 176.020],
  ["M9", 454.652, 179.020],
  ["M9", 454.652, 182.020],
  ["M9", 454.652, 185.020],
  ["M9", 454.652, 188.020],
  ["M9", 17.152, 232.020],
  ["M9", 17.152, 235.020],
  ["M9", 17.152, 238.020],
  ["M9", 10.902, 232.020],
  ["M9", 10.902, 235.020],
  ["M9", 10.902, 238.020],
  ["M9", 4.652, 232.020],
  ["M9", 4.652, 235.020],
  ["M9", 4.652, 238.020],
  ["M9", 117.152, 232.020],
  ["M9", 117.152, 235.020],
  ["M9", 117.152, 238.020],
  ["M9", 110.902, 232.020],
  ["M9", 110.902, 235.020],
  ["M9", 110.902, 238.020],
  ["M9", 104.652, 232.020],
  ["M9", 104.652, 235.020],
  ["M9", 104.652, 238.020],
  ["M9", 217.152, 226.020],
  ["M9", 217.152, 229.020],
  ["M9", 217.152, 232.020],
  ["M9", 217.152, 235.020],
  ["M9", 217.152, 238.020],
  ["M9", 210.902, 226.020],
  ["M9", 210.902, 229.020],
  ["M9", 210.902, 232.020],
  ["M9", 210.902, 235.020],
  ["M9", 210.902, 238.020],
  ["M9", 204.652, 226.020],
  ["M9", 204.652, 229.020],
  ["M9", 204.652, 232.020],
  ["M9", 204.652, 235.020],
  ["M9", 204.652, 238.020],
  ["M9", 317.152, 226.020],
  ["M9", 317.152, 229.020],
  ["M9", 317.152, 232.020],
  ["M9", 317.152, 235.020],
  ["M9", 317.152, 238.020],
  ["M9", 310.902, 226.020],
  ["M9", 310.902, 229.020],
  ["M9", 310.902, 232.020],
  ["M9", 310.902, 235.020],
  ["M9", 310.902, 238.020],
  ["M9", 304.652, 226.020],
  ["M9", 304.652, 229.020],
  ["M9", 304.652, 232.020],
  ["M9", 304.652, 235.020],
  ["M9", 304.652, 238.020],
  ["M9", 417.152, 226.020],
  ["M9", 417.152, 229.020],
  ["M9", 417.152, 232.020],
  ["M9", 417.152, 235.020],
  ["M9", 417.152, 238.020],
  ["M9", 410.902, 226.020],
  ["M9", 410.902, 229.020],
  ["M9", 410.902, 232.020],
  ["M9", 410.902, 235.020],
  ["M9", 410.902, 238.020],
  ["M9", 404.652, 226.020],
  ["M9", 404.652, 229.020],
  ["M9", 404.652, 232.020],
  ["M9", 404.652, 235.020],
  ["M9", 404.652, 238.020],
  ["M9", 67.152, 276.020],
  ["M9", 67.152, 279.020],
  ["M9", 67.152, 282.020],
  ["M9", 67.152, 285.020],
  ["M9", 60.902, 276.020],
  ["M9", 60.902, 279.020],
  ["M9", 60.902, 282.020],
  ["M9", 60.902, 285.020],
  ["M9", 54.652, 276.020],
  ["M9", 54.652, 279.020],
  ["M9", 54.652, 282.020],
  ["M9", 54.652, 285.020],
  ["M9", 167.152, 276.020],
  ["M9", 167.152, 279.020],
  ["M9", 167.152, 282.020],
  ["M9", 167.152, 285.020],
  ["M9", 160.902, 276.020],
  ["M9", 160.902, 279.020],
  ["M9", 160.902, 282.020],
  ["M9", 160.902, 285.020],
  ["M9", 154.652, 276.020],
  ["M9", 154.652, 279.020],
  ["M9", 154.652, 282.020],
  ["M9", 154.652, 285.020],
  ["M9", 267.152, 276.020],
  ["M9", 267.152, 279.020],
  ["M9", 267.152, 282.020],
  ["M9", 267.152, 285.020],
  ["M9", 260.902, 276.020],
  ["M9", 260.902, 279.020],
  ["M9", 260.902, 282.020],
  ["M9", 260.902, 285.020],
  ["M9", 254.652, 276.020],
  ["M9", 254.652, 279.020],
  ["M9", 254.652, 282.020],
  ["M9", 254.652, 285.020],
  ["M9", 367.152, 276.020],
  ["M9", 367.152, 279.020],
  ["M9", 367.152, 282.020],
  ["M9", 367.152, 285.020],
  ["M9", 360.902, 276.020],
  ["M9", 360.902, 279.020],
  ["M9", 360.902, 282.020],
  ["M9", 360.902, 285.020],
  ["M9", 354.652, 276.020],
  ["M9", 354.652, 279.020],
  ["M9", 354.652, 282.020],
  ["M9", 354.652, 285.020],
  ["M9", 467.152, 276.020],
  ["M9", 467.152, 279.020],
  ["M9", 467.152, 282.020],
  ["M9", 467.152, 285.020],
  ["M9", 460.902, 276.020],
  ["M9", 460.902, 279.020],
  ["M9", 460.902, 282.020],
  ["M9", 460.902, 285.020],
  ["M9", 454.652, 276.020],
  ["M9", 454.652, 279.020],
  ["M9", 454.652, 282.020],
  ["M9", 454.652, 285.020],
]
sources.VSS = [
  ["M9", 170.277, 26.020],
  ["M9", 170.277, 29.020],
  ["M9", 170.277, 32.020],
  ["M9", 170.277, 35.020],
  ["M9", 170.277, 38.020],
  ["M9", 164.027, 26.020],
  ["M9", 164.027, 29.020],
  ["M9", 164.027, 32.020],
  ["M9", 164.027, 35.020],
  ["M9", 164.027, 38.020],
  ["M9", 157.777, 26.020],
  ["M9", 157.777, 29.020],
  ["M9", 157.777, 32.020],
  ["M9", 157.777, 35.020],
  ["M9", 157.777, 38.020],
  ["M9", 270.277, 26.020],
  ["M9", 270.277, 29.020],
  ["M9", 270.277, 32.020],
  ["M9", 270.277, 35.020],
  ["M9", 270.277, 38.020],
  ["M9", 264.027, 26.020],
  ["M9", 264.027, 29.020],
  ["M9", 264.027, 32.020],
  ["M9", 264.027, 35.020],
  ["M9", 264.027, 38.020],
  ["M9", 257.777, 26.020],
  ["M9", 257.777, 29.020],
  ["M9", 257.777, 32.020],
  ["M9", 257.777, 35.020],
  ["M9", 257.777, 38.020],
  ["M9", 370.277, 26.020],
  ["M9", 370.277, 29.020],
  ["M9", 370.277, 32.020],
  ["M9", 370.277, 35.020],
  ["M9", 370.277, 38.020],
  ["M9", 364.027, 26.020],
  ["M9", 364.027, 29.020],
  ["M9", 364.027, 32.020],
  ["M9", 364.027, 35.020],
  ["M9", 364.027, 38.020],
  ["M9", 357.777, 26.020],
  ["M9", 357.777, 29.020],
  ["M9", 357.777, 32.020],
  ["M9", 357.777, 35.020],
  ["M9", 357.777, 38.020],
  ["M9", 470.277, 26.020],
  ["M9", 470.277, 29.020],
  ["M9", 470.277, 32.020],
  ["M9", 470.277, 35.020],
  ["M9", 470.277, 38.020],
  ["M9", 464.027, 26.020],
  ["M9", 464.027, 29.020],
  ["M9", 464.027, 32.020],
  ["M9", 464.027, 35.020],
  ["M9", 464.027, 38.020],
  ["M9", 457.777, 26.020],
  ["M9", 457.777, 29.020],
  ["M9", 457.777, 32.020],
  ["M9", 457.777, 35.020],
  ["M9", 457.777, 38.020],
  ["M9", 220.277, 76.020],
  ["M9", 220.277, 79.020],
  ["M9", 220.277, 82.020],
  ["M9", 220.277, 85.020],
  ["M9", 220.277, 88.020],
  ["M9", 214.027, 76.020],
  ["M9", 214.027, 79.020],
  ["M9", 214.027, 82.020],
  ["M9", 214.027, 85.020],
  ["M9", 214.027, 88.020],
  ["M9", 207.777, 76.020],
  ["M9", 207.777, 79.020],
  ["M9", 207.777, 82.020],
  ["M9", 207.777, 85.020],
  ["M9", 207.777, 88.020],
  ["M9", 320.277, 76.020],
  ["M9", 320.277, 79.020],
  ["M9", 320.277, 82.020],
  ["M9", 320.277, 85.020],
  ["M9", 320.277, 88.020],
  ["M9", 314.027, 76.020],
  ["M9", 314.027, 79.020],
  ["M9", 314.027, 82.020],
  ["M9", 314.027, 85.020],
  ["M9", 314.027, 88.020],
  ["M9", 307.777, 76.020],
  ["M9", 307.777, 79.020],
  ["M9", 307.777, 82.020],
  ["M9", 307.777, 85.020],
  ["M9", 307.777, 88.020],
  ["M9", 420.277, 76.020],
  ["M9", 420.277, 79.020],
  ["M9", 420.277, 82.020],
  ["M9", 420.277, 85.020],
  ["M9", 420.277, 88.020],
  ["M9", 414.027, 76.020],
  ["M9", 414.027, 79.020],
  ["M9", 414.027, 82.020],
  ["M9", 414.027, 85.020],
  ["M9", 414.027, 88.020],
  ["M9", 407.777, 76.020],
  ["M9", 407.777, 79.020],
  ["M9", 407.777, 82.020],
  ["M9", 407.777, 85.020],
  ["M9", 407.777, 88.020],
  ["M9", 170.277, 126.020],
  ["M9", 170.277, 129.020],
  ["M9", 170.277, 132.020],
  ["M9", 170.277, 135.020],
  ["M9", 170.277, 138.020],
  ["M9", 164.027, 126.020],
  ["M9", 164.027, 129.020],
  ["M9", 164.027, 132.020],
  ["M9", 164.027, 135.020],
  ["M9", 164.027, 138.020],
  ["M9", 157.777, 126.020],
  ["M9", 157.777, 129.020],
  ["M9", 157.777, 132.020],
  ["M9", 157.777, 135.020],
  ["M9", 157.777, 138.020],
  ["M9", 270.277, 126.020],
  ["M9", 270.277, 129.020],
  ["M9", 270.277, 132.020],
  ["M9", 270.277, 135.020],
  ["M9", 270.277, 138.020],
  ["M9", 264.027, 126.020],
  ["M9", 264.027, 129.020],
  ["M9", 264.027, 132.020],
  ["M9", 264.027, 135.020],
  ["M9", 264.027, 138.020],
  ["M9", 257.777, 126.020],
  ["M9", 257.777, 129.020],
  ["M9", 257.777, 132.020],
  ["M9", 257.777, 135.020],
  ["M9", 257.777, 138.020],
  ["M9", 370.277, 126.020],
  ["M9", 370.277, 129.020],
  ["M9", 370.277, 132.020],
  ["M9", 370.277, 135.020],
  ["M9", 370.277, 138.020],
  ["M9", 364.027, 126.020],
  ["M9", 364.027, 129.020],
  ["M9", 364.027, 132.020],
  ["M9", 364.027, 135.020],
  ["M9", 364.027, 138.020],
  ["M9", 357.777, 126.020],
  ["M9", 357.777, 129.020],
  ["M9", 357.777, 132.020],
  ["M9", 357.777, 135.020],
  ["M9", 357.777, 138.020],
  ["M9", 470.277, 126.020],
  ["M9", 470.277, 129.020],
  ["M9", 470.277, 132.020],
  ["M9", 470.277, 135.020],
  ["M9", 470.277, 138.020],
  ["M9", 464.027, 126.020],
  ["M9", 464.027, 129.020],
  ["M9", 464.027, 132.020],
  ["M9", 464.027, 135.020],
  ["M9", 464.027, 138.020],
  ["M9", 457.777, 126.020],
  ["M9", 457.777, 129.020],
  ["M9", 457.777, 132.020],
  ["M9", 457.777, 135.020],
  ["M9", 457.777, 138.020],
  ["M9", 220.277, 176.020],
  ["M9", 220.277, 179.020],
  ["M9", 220.277, 182.020],
  ["M9", 220.277, 185.020],
  ["M9", 220.277, 188.020],
  ["M9", 214.027, 176.020],
  ["M9", 214.027, 179.020],
  ["M9", 214.027, 182.020],
  ["M9", 214.027, 185.020],
  ["M9", 214.027, 188.020],
  ["M9", 207.777, 176.020],
  ["M9", 207.777, 179.020],
  ["M9", 207.777, 182.020],
  ["M9", 207.777, 185.020],
  ["M9", 207.777, 188.020],
  ["M9", 320.277, 176.020],
  ["M9", 320.277, 179.020],
  ["M9", 320.277, 182.020],
  ["M9", 320.277, 185.020],
  ["M9", 320.277, 188.020],
  ["M9", 314.027, 176.020],
  ["M9", 314.027, 179.020],
  ["M9", 314.027, 182.020],
  ["M9", 314.027, 185.020],
  ["M9", 314.027, 188.020],
  ["M9", 307.777, 176.020],
  ["M9", 307.777, 179.020],
  ["M9", 307.777, 182.020],
  ["M9", 307.777, 185.020],
  ["M9", 307.777, 188.020],
  ["M9", 420.277, 176.020],
  ["M9", 420.277, 179.020],
  ["M9", 420.277, 182.020],
  ["M9", 420.277, 185.020],
  ["M9", 420.277, 188.020],
  ["M9", 414.027, 176.020],
  ["M9", 414.027, 179.020],
  ["M9", 414.027, 182.020],
  ["M9", 414.027, 185.020],
  ["M9", 414.027, 188.020],
  ["M9", 407.777, 176.020],
  ["M9", 407.777, 179.020],
  ["M9", 407.777, 182.020],
  ["M9", 407.777, 185.020],
  ["M9", 407.777, 188.020],
  ["M9", 70.277, 229.020],
  ["M9", 70.277, 232.020],
  ["M9", 70.277, 235.020],
  ["M9", 70.277, 238.020],
  ["M9", 64.027, 229.020],
  ["M9", 64.027, 232.020],
  ["M9", 64.027, 235.020],
  ["M9", 64.027, 238.020],
  ["M9", 57.777, 229.020],
  ["M9", 57.777, 232.020],
  ["M9", 57.777, 235.020],
  ["M9", 57.777, 238.020],
  ["M9", 170.277, 226.020],
  ["M9", 170.277, 229.020],
  ["M9", 170.277, 232.020],
  ["M9", 170.277, 235.020],
  ["M9", 170.277, 238.020],
  ["M9", 164.027, 226.020],
  ["M9", 164.027, 229.020],
  ["M9", 164.027, 232.020],
  ["M9", 164.027, 235.020],
  ["M9", 164.027, 238.020],
  ["M9", 157.777, 226.020],
  ["M9", 157.777, 229.020],
  ["M9", 157.777, 232.020],
  ["M9", 157.777, 235.020],
  ["M9", 157.777, 238.020],
  ["M9", 270.277, 226.020],
  ["M9", 270.277, 229.020],
  ["M9", 270.277, 232.020],
  ["M9", 270.277, 235.020],
  ["M9", 270.277, 238.020],
  ["M9", 264.027, 226.020],
  ["M9", 264.027, 229.020],
  ["M9", 264.027, 232.020],
  ["M9", 264.027, 235.020],
  ["M9", 264.027, 238.020],
  ["M9", 257.777, 226.020],
  ["M9", 257.777, 229.020],
  ["M9", 257.777, 232.020],
  ["M9", 257.777, 235.020],
  ["M9", 257.777, 238.020],
  ["M9", 370.277, 226.020],
  ["M9", 370.277, 229.020],
  ["M9", 370.277, 232.020],
  ["M9", 370.277, 235.020],
  ["M9", 370.277, 238.020],
  ["M9", 364.027, 226.020],
  ["M9", 364.027, 229.020],
  ["M9", 364.027, 232.020],
  ["M9", 364.027, 235.020],
  ["M9", 364.027, 238.020],
  ["M9", 357.777, 226.020],
  ["M9", 357.777, 229.020],
  ["M9", 357.777, 232.020],
  ["M9", 357.777, 235.020],
  ["M9", 357.777, 238.020],
  ["M9", 470.277, 226.020],
  ["M9", 470.277, 229.020],
  ["M9", 470.277, 232.020],
  ["M9", 470.277, 235.020],
  ["M9", 470.277, 238.020],
  ["M9", 464.027, 226.020],
  ["M9", 464.027, 229.020],
  ["M9", 464.027, 232.020],
  ["M9", 464.027, 235.020],
  ["M9", 464.027, 238.020],
  ["M9", 457.777, 226.020],
  ["M9", 457.777, 229.020],
  ["M9", 457.777, 232.020],
  ["M9", 457.777, 235.020],
  ["M9", 457.777, 238.020],
  ["M9", 20.277, 276.020],
  ["M9", 20.277, 279.020],
  ["M9", 20.277, 282.020],
  ["M9", 20.277, 285.020],
  ["M9", 20.277, 288.020],
  ["M9", 14.027, 276.020],
  ["M9", 14.027, 279.020],
  ["M9", 14.027, 282.020],
  ["M9", 14.027, 285.020],
  ["M9", 14.027, 288.020],
  ["M9", 7.777, 276.020],
  ["M9", 7.777, 279.020],
  ["M9", 7.777, 282.020],
  ["M9", 7.777, 285.020],
  ["M9", 7.777, 288.020],
  ["M9", 120.277, 276.020],
  ["M9", 120.277, 279.020],
  ["M9", 120.277, 282.020],
  ["M9", 120.277, 285.020],
  ["M9", 120.277, 288.020],
  ["M9", 114.027, 276.020],
  ["M9", 114.027, 279.020],
  ["M9", 114.027, 282.020],
  ["M9", 114.027, 285.020],
  ["M9", 114.027, 288.020],
  ["M9", 107.777, 276.020],
  ["M9", 107.777, 279.020],
  ["M9", 107.777, 282.020],
  ["M9", 107.777, 285.020],
  ["M9", 107.777, 288.020],
  ["M9", 220.277, 276.020],
  ["M9", 220.277, 279.020],
  ["M9", 220.277, 282.020],
  ["M9", 220.277, 285.020],
  ["M9", 220.277, 288.020],
  ["M9", 214.027, 276.020],
  ["M9", 214.027, 279.020],
  ["M9", 214.027, 282.020],
  ["M9", 214.027, 285.020],
  ["M9", 214.027, 288.020],
  ["M9", 207.777, 276.020],
  ["M9", 207.777, 279.020],
  ["M9", 207.777, 282.020],
  ["M9", 207.777, 285.020],
  ["M9", 207.777, 288.020],
  ["M9", 320.277, 276.020],
  ["M9", 320.277, 279.020],
  ["M9", 320.277, 282.020],
  ["M9", 320.277, 285.020],
  ["M9", 320.277, 288.020],
  ["M9", 314.027, 276.020],
  ["M9", 314.027, 279.020],
  ["M9", 314.027, 282.020],
  ["M9", 314.027, 285.020],
  ["M9", 314.027, 288.020],
  ["M9", 307.777, 276.020],
  ["M9", 307.777, 279.020],
  ["M9", 307.777, 282.020],
  ["M9", 307.777, 285.020],
  ["M9", 307.777, 288.020],
  ["M9", 420.277, 276.020],
  ["M9", 420.277, 279.020],
  ["M9", 420.277, 282.020],
  ["M9", 420.277, 285.020],
  ["M9", 420.277, 288.020],
  ["M9", 414.027, 276.020],
  ["M9", 414.027, 279.020],
  ["M9", 414.027, 282.020],
  ["M9", 414.027, 285.020],
  ["M9", 414.027, 288.020],
  ["M9", 407.777, 276.020],
  ["M9", 407.777, 279.020],
  ["M9", 407.777, 282.020],
  ["M9", 407.777, 285.020],
  ["M9", 407.777, 288.020],
]
