# Timpanogos-ROB completion bank partition
include = "signoff/rob_bank.limits.toml"
design = "designs/rob_bank.json"

[files]
synth = "build/rob_bank/synth.v"
def = "build/rob_bank/final.def"
gds = "build/rob_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rob_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_bank_shift.sdc"]

# Partition port budgets. The retire request drives the SRAMs in the same
# cycle and leaves the top 450 ps; every other port is registered inside.
[[timing.port]]
name = ["retire_*"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

# Directed runs beyond the bench's twelve: every tag, the tag context write
# buffer at its depth, slot and tag races, MBIST on a faulty cell in one
# named SRAM with traffic over it afterwards, and a relaxed line held back by
# its bank's grant pattern
[[extra_bench]]
top = "rob_tb"
files = [
  "rtl/rob_reset_sync.sv",
  "rtl/rob_sram_256x34.sv",
  "rtl/rob_link_rx.sv",
  "rtl/rob_xbar.sv",
  "rtl/rob_alloc.sv",
  "rtl/rob_tagctx.sv",
  "rtl/rob_order.sv",
  "rtl/rob_host_out.sv",
  "rtl/rob_regs.sv",
  "rtl/rob_top.sv",
  "tb/rob_model.sv",
  "tb/rob_tb.sv",
]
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

# Longest wait of a relaxed line behind its bank's other relaxed lines,
# counted at the host port from its last beat
[[goal]]
figure = "bench_max_relaxed_wait_grants"
max = 517

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the four chains are stitched by location after the timing-driven placement"

# The bank has no reset bypass of its own. The port stays so that every bank
# and the top share one scan interface.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the reset bypass sits in the top level's synchronizer, so the bank reads no test mode"

# The supplies are fed over the M6 straps that the top reaches from M7.
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64  = 2.5
