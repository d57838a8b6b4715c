# ============================================================================
# eqi_top.sdc
# Top-level constraints for the func and shift modes
# ============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "eqi_top.sdc: unknown mode '$mode'" }

# ============================================================================
# Clocks
# ============================================================================

if {$mode eq "func"} {
  set core_period 1000
  set mgmt_period 2000
} else {
  set core_period 10000
  set mgmt_period 10000
}

# ---------------------------------------------------------------- core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ---------------------------------------------------------------- mgmt_clk
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]
set_clock_uncertainty -setup 60 [get_clocks mgmt_clk]
set_clock_uncertainty -hold  8  [get_clocks mgmt_clk]

# ---------------------------------------------------------------- crossings
# The clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or a Gray-coded FIFO pointer, so the data path is bounded to
# one core period (pointer bits then reach the far side within one capture
# edge of each other) and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning; the synchronizers take it.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- scan enable
if {$mode eq "func"} {
  # scan_en is static low in func, so no scan flop takes its scan input.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift holds scan_en high: every scan flop loads from its chain.
  set_case_analysis 1 [get_ports scan_en]
}

# ---------------------------------------------------------------- drive and load
# The timing views for the chip are written without port drivers, as a
# driving cell would be counted into every arc of the view.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the top's own registers,
# those outside the partitions. A flat session of the pipe also holds the
# partitions' registers, which the helper would count, so such a session
# names the top's reference register itself in port_reference.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
  set core [list -clock core_clk -reference_pin [get_pins $::port_reference]]
} else {
  set core [at_mean_arrival core_clk]
}
set mgmt [at_mean_arrival mgmt_clk]

# ============================================================================
# Interfaces
# ============================================================================

if {$mode eq "func"} {
  set budget(desc_in)   470
  set budget(deq_in)    530
  set budget(desc_out)  590
  set budget(hold_mask) 530
  set budget(mgmt)      1100
  set budget(reset)     1100
} else {
  foreach name {desc_in deq_in desc_out hold_mask mgmt reset} { set budget($name) 3000 }
}

# ---------------------------------------------------------------- descriptors and dequeue events in
set_input_delay  {*}$core -max $budget(desc_in) [get_ports desc_in_*]
set_input_delay  {*}$core -min 0                [get_ports desc_in_*]
set_input_delay  {*}$core -max $budget(deq_in)  [get_ports deq_in_*]
set_input_delay  {*}$core -min 0                [get_ports deq_in_*]

# ---------------------------------------------------------------- descriptors and hold masks out
set_output_delay {*}$core -max $budget(desc_out)  [get_ports desc_out_*]
set_output_delay {*}$core -min 0                  [get_ports desc_out_*]
set_output_delay {*}$core -max $budget(hold_mask) [get_ports hold_mask*]
set_output_delay {*}$core -min 0                  [get_ports hold_mask*]

# ---------------------------------------------------------------- management stream
set mgmt_inputs  [get_ports {mgmt_in_valid mgmt_in_data* mgmt_out_ready}]
set mgmt_outputs [get_ports {mgmt_in_ready mgmt_out_valid mgmt_out_data*}]
set_input_delay  {*}$mgmt -max $budget(mgmt) $mgmt_inputs
set_input_delay  {*}$mgmt -min 0             $mgmt_inputs
set_output_delay {*}$mgmt -max $budget(mgmt) $mgmt_outputs
set_output_delay {*}$mgmt -min 0             $mgmt_outputs

# ---------------------------------------------------------------- resets
# The resets carry no port budget, so their delays count from the clock's
# source. Counted from the mean arrival, the bound below would lose the tree's
# whole latency, because it ignores the latency at the synchronizer.
set_input_delay  -clock core_clk -max $budget(reset) [get_ports core_rst_n]
set_input_delay  -clock core_clk -min 0              [get_ports core_rst_n]
set_input_delay  -clock mgmt_clk -max $budget(reset) [get_ports mgmt_rst_n]
set_input_delay  -clock mgmt_clk -min 0              [get_ports mgmt_rst_n]
# Both resets are asynchronous and enter two-flop synchronizers: mgmt_rst_n
# in its own domain, core_rst_n in both, as the crossing FIFOs reset on both
# sides. The bound allows 1.0 ns of wire to the farthest synchronizer.
set_max_delay [expr {$budget(reset) + 1000}] -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
# The synchronizers resolve the release; an asynchronous input has no hold.
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# ---------------------------------------------------------------- scan ports
# Chains 0 to 63 run through the partitions on core_clk. Of the top's own
# six, 64 to 68 hold core_clk registers and 69 the mgmt_clk ones.
set mgmt_chains {69}
set chains [llength [get_ports scan_in*]]
foreach clock {core mgmt} { set scan_inputs($clock) {}; set scan_outputs($clock) {} }
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [expr {$chain in $mgmt_chains ? "mgmt" : "core"}]
  lappend scan_inputs($clock)  "scan_in\[$chain\]"
  lappend scan_outputs($clock) "scan_out\[$chain\]"
}
set budget(scan) [expr {$mode eq "func" ? 0 : 3000}]

set_input_delay  {*}$core -max $budget(scan) [get_ports [concat scan_en $scan_inputs(core)]]
set_input_delay  {*}$core -min 0             [get_ports [concat scan_en $scan_inputs(core)]]
set_output_delay {*}$core -max $budget(scan) [get_ports $scan_outputs(core)]
set_output_delay {*}$core -min 0             [get_ports $scan_outputs(core)]
set_input_delay  {*}$mgmt -max $budget(scan) [get_ports $scan_inputs(mgmt)]
set_input_delay  {*}$mgmt -min 0             [get_ports $scan_inputs(mgmt)]
set_output_delay {*}$mgmt -max $budget(scan) [get_ports $scan_outputs(mgmt)]
set_output_delay {*}$mgmt -min 0             [get_ports $scan_outputs(mgmt)]

if {$mode eq "func"} {
  # With scan_en low no scan flop captures its scan input and nothing
  # outside reads scan_out, yet the library still checks SI, and a chain's
  # ends may lie anywhere in the die. Shift times these paths at its period.
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to   [get_ports scan_out*]
}
