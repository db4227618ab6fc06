# ==============================================================================
# kirkoswald_mmu_eco2.toml    Sign-off configuration of ECO 2 (release 1.2)
# ==============================================================================

include = "signoff/kirkoswald_mmu.limits.toml"
design  = "eco/kirkoswald_mmu_eco2.json"
name    = "kirkoswald_mmu_eco2"

# The layout judged, and the workload that sets power and IR drop
[vars]
layout   = "6_final"
workload = "test=virus"

# Release 1.2 is a new run of the flow on the patched RTL
[files]
synth = "build/eco2/synth.v"
odb   = "build/eco2/$layout.odb"
gds   = "build/eco2/$layout.gds"

# ------------------------------------------------------------------------------
# Goals of the release
# ------------------------------------------------------------------------------

# The rate with pwc_off at 1 has no target; it is recorded
[[goal]]
figure = "bench_sustained_interval_pwc_off_cycles"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/func.sdc", "flow/sdc/common.sdc", "flow/sdc/ports_functional.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/sdc/mbist.sdc", "flow/sdc/common.sdc", "flow/sdc/ports_functional.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/shift.sdc", "flow/sdc/common.sdc", "flow/sdc/ports_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's models OR a write into the old word; these replace the word.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Bumps on a 50 um checkerboard, first VDD bump at (25, 25) um. Each 20 um pad
# feeds the two M9 straps of its own net under it: VDD straps lie at x = 12.5
# plus multiples of 10 um, VSS straps 5 um east of them. A pad's straps take
# current along its length, so each strap gets three points 7.5 um apart.
# The sustained workload's IR map is the same run with -D workload=test=sustained.
[power]
workload = "$workload"
sources.VDD = [
  ["M9",   22.5,   17.5], ["M9",   22.5,   25.0], ["M9",   22.5,   32.5], ["M9",   32.5,   17.5],
  ["M9",   32.5,   25.0], ["M9",   32.5,   32.5], ["M9",   22.5,  117.5], ["M9",   22.5,  125.0],
  ["M9",   22.5,  132.5], ["M9",   32.5,  117.5], ["M9",   32.5,  125.0], ["M9",   32.5,  132.5],
  ["M9",   72.5,   67.5], ["M9",   72.5,   75.0], ["M9",   72.5,   82.5], ["M9",   82.5,   67.5],
  ["M9",   82.5,   75.0], ["M9",   82.5,   82.5], ["M9",  122.5,   17.5], ["M9",  122.5,   25.0],
  ["M9",  122.5,   32.5], ["M9",  132.5,   17.5], ["M9",  132.5,   25.0], ["M9",  132.5,   32.5],
  ["M9",  122.5,  117.5], ["M9",  122.5,  125.0], ["M9",  122.5,  132.5], ["M9",  132.5,  117.5],
  ["M9",  132.5,  125.0], ["M9",  132.5,  132.5], ["M9",  172.5,   67.5], ["M9",  172.5,   75.0],
  ["M9",  172.5,   82.5], ["M9",  182.5,   67.5], ["M9",  182.5,   75.0], ["M9",  182.5,   82.5],
  ["M9",  222.5,   17.5], ["M9",  222.5,   25.0], ["M9",  222.5,   32.5], ["M9",  232.5,   17.5],
  ["M9",  232.5,   25.0], ["M9",  232.5,   32.5], ["M9",  222.5,  117.5], ["M9",  222.5,  125.0],
  ["M9",  222.5,  132.5], ["M9",  232.5,  117.5], ["M9",  232.5,  125.0], ["M9",  232.5,  132.5],
]
sources.VSS = [
  ["M9",   17.5,   67.5], ["M9",   17.5,   75.0], ["M9",   17.5,   82.5], ["M9",   27.5,   67.5],
  ["M9",   27.5,   75.0], ["M9",   27.5,   82.5], ["M9",   67.5,   17.5], ["M9",   67.5,   25.0],
  ["M9",   67.5,   32.5], ["M9",   77.5,   17.5], ["M9",   77.5,   25.0], ["M9",   77.5,   32.5],
  ["M9",   67.5,  117.5], ["M9",   67.5,  125.0], ["M9",   67.5,  132.5], ["M9",   77.5,  117.5],
  ["M9",   77.5,  125.0], ["M9",   77.5,  132.5], ["M9",  117.5,   67.5], ["M9",  117.5,   75.0],
  ["M9",  117.5,   82.5], ["M9",  127.5,   67.5], ["M9",  127.5,   75.0], ["M9",  127.5,   82.5],
  ["M9",  167.5,   17.5], ["M9",  167.5,   25.0], ["M9",  167.5,   32.5], ["M9",  177.5,   17.5],
  ["M9",  177.5,   25.0], ["M9",  177.5,   32.5], ["M9",  167.5,  117.5], ["M9",  167.5,  125.0],
  ["M9",  167.5,  132.5], ["M9",  177.5,  117.5], ["M9",  177.5,  125.0], ["M9",  177.5,  132.5],
  ["M9",  217.5,   67.5], ["M9",  217.5,   75.0], ["M9",  217.5,   82.5], ["M9",  227.5,   67.5],
  ["M9",  227.5,   75.0], ["M9",  227.5,   82.5],
]
# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after floorplan and the chains are stitched after placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
  "inv_data[2]", "inv_data[3]", "inv_data[4]", "inv_data[60]", "inv_data[61]",
  "inv_data[62]", "inv_data[63]", "inv_data[64]", "inv_data[65]", "inv_data[66]",
  "inv_data[67]", "inv_data[68]", "inv_data[69]", "inv_data[70]", "inv_data[71]",
  "inv_data[72]", "inv_data[73]", "inv_data[74]", "inv_data[75]", "inv_data[76]",
  "inv_data[77]", "inv_data[78]", "inv_data[79]", "inv_data[80]", "inv_data[81]",
  "inv_data[82]", "inv_data[83]", "inv_data[84]", "inv_data[85]", "inv_data[86]",
  "inv_data[87]", "inv_data[88]", "inv_data[89]", "inv_data[90]", "inv_data[91]",
  "inv_data[92]", "inv_data[93]", "inv_data[94]", "inv_data[95]",
  "reg_addr[0]", "reg_addr[1]",
]
reason = "reserved invalidation fields and the byte offset of the register address are ignored by definition"

[[allow]]
what   = "constant_output"
names  = ["l2_req_data[0]", "l2_req_data[1]", "l2_req_data[2]"]
reason = "L2 reads are 8-byte aligned"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func", "mbist"]
reason = "each reset is sampled on its own clock by the two-flop kmmu_reset_sync of its domain, for assertion as well as release, so every flop that takes the synchronized reset enters and leaves reset at an edge of that clock"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "scan_mode holds both synchronized resets released in shift, so the raw resets reach no register"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
modes  = ["shift"]
reason = "scan_en changes only while both clocks are stopped between shift and capture"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.config_req", "u_cfg.count_ack", "u_cfg.bist_start"]
reason = "cfg_clk levels of the configuration handshake, the counter handshake and the BIST request, each into a kmmu_sync_bit on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.config_ack", "u_cfg.reload_req", "u_cfg.config_loaded", "u_cfg.core_up", "u_cfg.count_req", "u_mbist.start_ack"]
reason = "core_clk levels of the handshakes, the status bits and the BIST acknowledge, each into a kmmu_sync_bit on cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.config_data", "u_cfg.count_data", "u_mbist.fail", "u_mbist.fail_map"]
reason = "held data of four-phase handshakes, captured only while the synchronized request or acknowledge is high"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/kirkoswald_mmu_eco2.lef"
built     = "build/eco2/views/kirkoswald_mmu.lef"

[[rebuilt]]
committed = "views/kirkoswald_mmu_eco2.SS.lib"
built     = "build/eco2/views/kirkoswald_mmu.SS.lib"

[[rebuilt]]
committed = "views/kirkoswald_mmu_eco2.TT.lib"
built     = "build/eco2/views/kirkoswald_mmu.TT.lib"

[[rebuilt]]
committed = "views/kirkoswald_mmu_eco2.FF.lib"
built     = "build/eco2/views/kirkoswald_mmu.FF.lib"
