# ----------------------------------------------------------------------------
# eboli_prach.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = ["signoff/eboli_prach.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/eboli_prach.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/eboli_prach.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Scan ports are timed against their chain's clock in both modes
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Shift mode keeps the functional budgets, which are held here to at least
# the scan budget
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.5, 4.0]
output_ns = [0.0, 4.0]

# Outside drivers and loads of the chip's neighbours
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.v"]
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the SRAM view limits these inputs to a 0.04 ns slew, which no cell can drive; the SDC's 1.5 ns holds them"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops at the floorplan and chains are stitched after placement"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/synth/eboli_prach.v"
odb   = "build/flow/final/eboli_prach.odb"
gds   = "build/flow/final/eboli_prach.gds"
