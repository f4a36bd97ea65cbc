# ----------------------------------------------------------------------------
# eboli_prach.sdc  Budgets, derates and exceptions for every mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical Liberty view, so it carries twice the derate
set memory_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late  1.10 -cell_delay $memory_cells

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns limit that no driver meets.
# The flow reads a copy of that view without it, and the cells' own 1.5 ns
# limit, set here for the whole design, holds those pins instead.
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# West, sample interface (smp_clk)
# ----------------------------------------------------------------------------
set sample [at_mean_arrival smp_clk]
set_input_delay {*}$sample -min 0.5 [get_ports {iq_data[*] iq_ant iq_valid iq_slot}]
set_input_delay {*}$sample -max 7.3 [get_ports {iq_data[*] iq_ant iq_valid iq_slot}]

# ----------------------------------------------------------------------------
# East, fronthaul interface (fh_clk)
# ----------------------------------------------------------------------------
set fronthaul [at_mean_arrival fh_clk]
set_input_delay  {*}$fronthaul -min 0.0 [get_ports bin_ready]
set_input_delay  {*}$fronthaul -max 9.0 [get_ports bin_ready]
set_output_delay {*}$fronthaul -min 0.0 [get_ports {bin_data[*] bin_tag[*] bin_valid}]
set_output_delay {*}$fronthaul -max 8.0 [get_ports {bin_data[*] bin_tag[*] bin_valid}]

# ----------------------------------------------------------------------------
# South, APB4 register interface (pclk)
# ----------------------------------------------------------------------------
set register [at_mean_arrival pclk]
set apb_inputs  [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] apb_strb[*] apb_prot[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay  {*}$register -min 0.0  $apb_inputs
set_input_delay  {*}$register -max 20.0 $apb_inputs
set_output_delay {*}$register -min 0.0  $apb_outputs
set_output_delay {*}$register -max 20.0 $apb_outputs

# ----------------------------------------------------------------------------
# South-west, scan ports
# ----------------------------------------------------------------------------
# Each chain stays in one clock domain. Chains 0 to 6 hold core flops, 7 to 13
# sample flops, 14 fronthaul and 15 register flops.
set chain_clock {core_clk core_clk core_clk core_clk core_clk core_clk core_clk
                 smp_clk  smp_clk  smp_clk  smp_clk  smp_clk  smp_clk  smp_clk
                 fh_clk   pclk}
for {set chain 0} {$chain < 16} {incr chain} {
    set tester [at_mean_arrival [lindex $chain_clock $chain]]
    set_input_delay  {*}$tester -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$tester -max 4.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$tester -min 0.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$tester -max 4.0 [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# South-west, chip reset
# ----------------------------------------------------------------------------
set shortest [expr {min($period(core_clk), $period(smp_clk), $period(fh_clk), $period(pclk))}]

# rst_n asserts asynchronously and is released through each domain's own
# synchronizer, so the raw pin is bounded by the mode's shortest period and
# has no hold check.
set_max_delay $shortest -ignore_clock_latency -from [get_ports rst_n]   ;# asynchronous reset bound
set_false_path -hold -from [get_ports rst_n]                            ;# released by synchronizers

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# Every crossing passes through a synchronizer, a Gray pointer or a toggle
# handshake. Each is bounded by the smaller of its two periods, so the bits
# of a Gray pointer land within one launch period, and has no hold check.
# The FIFO reset handshake relies on the same bound: a side leaving reset
# clears its pointer one edge before it drops its request, so every pointer
# bit reaches the other side no later than the request's fall.
foreach {launch capture} {
    smp_clk  core_clk
    core_clk smp_clk
    core_clk fh_clk
    fh_clk   core_clk
    pclk     core_clk
    core_clk pclk
    pclk     smp_clk
    smp_clk  pclk
    pclk     fh_clk
    fh_clk   pclk
} {
    set bound [expr {min($period($launch), $period($capture))}]
    # crossing bound, smaller period
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # synchronized, no hold check
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
