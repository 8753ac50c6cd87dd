# ============================================================
# btbpf.sdc : timing constraints, all modes, in ps and fF
# ============================================================

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Sign-off names the mode. The flow runs without one and leaves scan_en free, so that
# shift paths get hold repair next to the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "btbpf.sdc: unknown mode '$mode'"
}

# The 1 GHz grade sets its core period ahead of this file.
set core_period 1111
if {[info exists ::btbpf_core_period]} {
    set core_period $::btbpf_core_period
}
set clk_period  [dict get [list flow $core_period func $core_period shift 10000] $mode]
set pclk_period 10000

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------

# Functional mode holds every scan mux and clock gate test enable off.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode holds scan_en high, so chains shift and every clock gate passes its clock.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------
# Derates
# ------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their arcs carry twice the standard derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]

# ------------------------------------------------------------
# Mean clock arrival
# ------------------------------------------------------------

# Port budgets count from the mean register clock arrival, which these procedures find once the
# tree is built, and from the ideal clock before that.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival  [at_mean_arrival pclk]

# ------------------------------------------------------------
# Port budgets on clk
# ------------------------------------------------------------

# Commit lanes
set commit_inputs  [get_ports {cmt0_valid cmt1_valid cmt0_data[*] cmt1_data[*]}]
set commit_outputs [get_ports {cmt0_ready cmt1_ready}]
set_input_delay  {*}$core_arrival -max 610 $commit_inputs
set_input_delay  {*}$core_arrival -min 0   $commit_inputs
set_output_delay {*}$core_arrival -max 610 $commit_outputs
set_output_delay {*}$core_arrival -min 0   $commit_outputs

# BTB miss port and fill lanes
set btb_inputs  [get_ports {miss_valid miss_pc[*] fill0_ready fill1_ready}]
set btb_outputs [get_ports {miss_ready fill0_valid fill1_valid fill0_data[*] fill1_data[*]}]
set_input_delay  {*}$core_arrival -max 445 $btb_inputs
set_input_delay  {*}$core_arrival -min 0   $btb_inputs
set_output_delay {*}$core_arrival -max 445 $btb_outputs
set_output_delay {*}$core_arrival -min 0   $btb_outputs

# ------------------------------------------------------------
# Port budgets on pclk
# ------------------------------------------------------------

# APB4 slave
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_arrival -max 4500 $apb_inputs
set_input_delay  {*}$apb_arrival -min 0    $apb_inputs
set_output_delay {*}$apb_arrival -max 4500 $apb_outputs
set_output_delay {*}$apb_arrival -min 0    $apb_outputs

# ------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------

# A chain lies in one clock domain, and which one is known only once it is stitched, so
# the scan ports are timed against both clocks. Their budget is a fifth of the 900 MHz
# period in func, kept by the 1 GHz grade, and a fifth of the shift period.
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set scan_budget  [dict get {flow 222 func 222 shift 2000} $mode]
set_input_delay  {*}$core_arrival -max $scan_budget $scan_inputs
set_input_delay  {*}$core_arrival -min 0            $scan_inputs
set_input_delay  {*}$apb_arrival  -max $scan_budget $scan_inputs -add_delay
set_input_delay  {*}$apb_arrival  -min 0            $scan_inputs -add_delay
set_output_delay {*}$core_arrival -max $scan_budget $scan_outputs
set_output_delay {*}$core_arrival -min 0            $scan_outputs
set_output_delay {*}$apb_arrival  -max $scan_budget $scan_outputs -add_delay
set_output_delay {*}$apb_arrival  -min 0            $scan_outputs -add_delay

# ------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------

# rst_n and presetn are asynchronous to both clocks and enter only two-flop synchronizers.
# Each is given its own clock so that its first stage is an endpoint, then bounded to one
# core period without hold, since the second stage absorbs a capture in either cycle.
set_input_delay {*}$core_arrival 0 [get_ports rst_n]
set_input_delay {*}$apb_arrival  0 [get_ports presetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------

# Control words cross from pclk to clk as held data behind a four-phase handshake whose
# request passes a two-flop synchronizer. Bound the data and request wires to one core
# period and drop hold, because the data is stable for at least two core cycles at capture.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Counter snapshots and the acknowledge cross back from clk to pclk the same way, with the
# snapshot held until the request falls. Bound them to one core period and drop hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
