# ----------------------------------------------------------------------------
# eboli_prach.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = ["signoff/eboli_prach.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
# A flat block of 88,000 cells and ten SRAMs on 8.2 mm2: every tool's
# time-out is tripled
patience = 3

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
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["cap_overrun_toggle", "smp_overrun_toggle", "kern_req_toggle", "kern_ack_toggle",
          "cfg_enable", "smp_enable_echo", "core_busy", "core_clk_req", "kern_wait",
          "smp_link_busy", "fh_link_busy",
          "u_smp2core_fifo.gen_pointer_sync[*].u_wr_gray_sync.d",
          "u_smp2core_fifo.gen_pointer_sync[*].u_rd_gray_sync.d",
          "u_core2fh_fifo.gen_pointer_sync[*].u_wr_gray_sync.d",
          "u_core2fh_fifo.gen_pointer_sync[*].u_rd_gray_sync.d",
          "u_smp2core_fifo.rd_request", "u_smp2core_fifo.rd_ack",
          "u_smp2core_fifo.u_wr_request_sync.d", "u_smp2core_fifo.u_wr_ack_sync.d",
          "u_core2fh_fifo.rd_request", "u_core2fh_fifo.rd_ack",
          "u_core2fh_fifo.u_wr_request_sync.d", "u_core2fh_fifo.u_wr_ack_sync.d"]
reason = "toggles, levels, Gray pointers and the FIFO reset handshakes, each through a sync_2ff (specification, section 6.3)"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "core_soft_reset", "fh_soft_reset", "u_clock_reset.eng_release", "u_clock_reset.fh_released"]
reason = "asserted asynchronously and released through each domain's reset_sync; a core or fronthaul reset changes only single-bit flags that the other domains read through a sync_2ff (the FIFO pointers have no reset) and the kernel read word, which pclk takes only after a new acknowledge and never while the core is in reset; the release states reach pclk through sync_2ff (specification, sections 6.3, 7.1 and 7.4)"

[[crossing]]
scheme = "qualified"
from   = ["u_smp2core_fifo.storage"]
to     = ["u_capture_unit.word", "u_capture_unit.word_ant", "u_capture_unit.word_first"]
reason = "FIFO words are read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_core2fh_fifo.storage"]
to     = ["bin_data", "bin_tag"]
reason = "FIFO words are read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["kern_addr", "kern_wdata", "kern_strb", "kern_write"]
to     = ["kern0_p0_addr", "kern0_p0_din", "kern0_p0_wmask", "kern0_p0_web", "kern0_p0_csb",
          "kern1_p0_addr", "kern1_p0_din", "kern1_p0_wmask", "kern1_p0_web", "kern1_p0_csb", "u_kernel_port.bank"]
reason = "the kernel request is held in pclk flops until its synchronized acknowledge returns (specification, section 6.3)"

[[crossing]]
scheme = "qualified"
from   = ["kern_rdata"]
to     = ["apb_rdata"]
reason = "the read word is held in core flops and taken in pclk only after the synchronized acknowledge toggle"

[[crossing]]
scheme = "static"
from   = ["cfg_cic_log2", "cfg_reps_m1", "cfg_short", "cfg_slot_len", "cfg_cp_len", "cfg_rep_len",
          "cfg_step", "cfg_start_offset", "cfg_phase_step", "cfg_out_shift", "cfg_kshift"]
reason = "configuration is written by firmware only while the occasion engine is disabled (interface, section 8.1); the core takes the fields that set an occasion's format into its own registers when the occasion opens or its readout starts, so a write that meets such a take changes only that occasion (specification, section 5.3)"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_prot"]
reason = "APB4 protection is not used by this slave; the port is kept for the standard interface"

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
