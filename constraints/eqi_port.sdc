# ============================================================================
# eqi_port.sdc
# Partition constraints for the func and shift modes
# ============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "eqi_port.sdc: unknown mode '$mode'" }

# ============================================================================
# core_clk
# ============================================================================

if {$mode eq "func"} {
  set core_period 1000
} else {
  set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The kit's register file has a typical timing view only. Its own delays
# carry 10% at every corner in place of the missing corner views; the 10%
# is not a bound on what those views would give.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------- scan enable
if {$mode eq "func"} {
  # scan_en is static low in func, so no scan flop takes its scan input.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift holds scan_en high: every scan flop loads from its chain.
  set_case_analysis 1 [get_ports scan_en]
}

# ---------------------------------------------------------------- drive and load
# The timing view for the top is written without port drivers, as the top's
# own cells drive these pins.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# ============================================================================
# Interfaces, func
# ============================================================================
# Budgets are the time outside the partition, counted from the mean clock
# arrival, which the partition shares with the top's registers.

if {$mode eq "func"} {

  # ---------------------------------------------------------------- from the top's input registers
  set_input_delay  {*}$core -max 500 [get_ports {desc_in_* deq_in_*}]
  set_input_delay  {*}$core -min 0   [get_ports {desc_in_* deq_in_*}]

  # ---------------------------------------------------------------- to the top's output registers
  set_output_delay {*}$core -max 500 [get_ports {desc_out_* hold_mask*}]
  set_output_delay {*}$core -min 0   [get_ports {desc_out_* hold_mask*}]

  # ---------------------------------------------------------------- register ring
  set_input_delay  {*}$core -max 520 [get_ports ring_in_*]
  set_input_delay  {*}$core -min 0   [get_ports ring_in_*]
  set_output_delay {*}$core -max 585 [get_ports ring_out_*]
  set_output_delay {*}$core -min 0   [get_ports ring_out_*]

  # ---------------------------------------------------------------- reset and epoch tick
  # Both come from registers the top keeps beside each partition.
  set_input_delay  {*}$core -max 500 [get_ports {core_rst_n epoch_tick}]
  set_input_delay  {*}$core -min 0   [get_ports {core_rst_n epoch_tick}]

  # ---------------------------------------------------------------- statistics pulses
  # The counters sit at the top's management end, up to the die's width away.
  set_output_delay {*}$core -max 700 [get_ports {migrate_pulse reclaim_pulse}]
  set_output_delay {*}$core -min 0   [get_ports {migrate_pulse reclaim_pulse}]

  # ---------------------------------------------------------------- scan ports
  # Timed like the other ports; the chains end at the east edge.
  set_input_delay  {*}$core -max 500 [get_ports scan_in*]
  set_input_delay  {*}$core -min 0   [get_ports scan_in*]
  set_output_delay {*}$core -max 500 [get_ports scan_out*]
  set_output_delay {*}$core -min 0   [get_ports scan_out*]
}

# ============================================================================
# Interfaces, shift
# ============================================================================
# The top allows 3.0 ns at its own pins; 1.0 ns more covers its wiring
# between the die edge and this partition.

if {$mode eq "shift"} {
  set_input_delay  {*}$core -max 4000 [all_inputs -no_clocks]
  set_input_delay  {*}$core -min 0    [all_inputs -no_clocks]
  set_output_delay {*}$core -max 4000 [all_outputs]
  set_output_delay {*}$core -min 0    [all_outputs]
}
