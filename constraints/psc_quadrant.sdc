source /opt/signoff/sdc.tcl

# The place and route flow sets no mode and times the functional period with scan_en
# left free, so that shift paths are repaired for hold together with the functional
# ones. Sign-off names the mode.
set mode implementation
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set periods {func 889 shift 10000 implementation 889}
if {![dict exists $periods $mode]} {
    error "psc_quadrant.sdc: unknown mode $mode"
}
set period [dict get $periods $mode]

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
if {$mode eq "implementation"} {
    # The flow keeps the mission reset path. rst_n reaches the flops directly only in test mode, where shift runs at
    # 10 ns and sign-off times it.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "func"} {
    # Functional mode holds the scan multiplexers and the reset bypass in their mission setting.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode opens every clock gate, selects the scan inputs and lets rst_n drive the flops directly.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# PORT ELECTRICAL
set_load 4 [all_outputs]

# The timing models for the top are written without port drivers, because the model would count the driver's delay
# into every arc of the clock port.
if {![info exists ::env(QUADRANT_TIMING_MODEL)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The bank SRAM has only a typical view, so its delays take 10% on both sides.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
# Every input is captured by a register at the partition edge and every output leaves
# a register, so the spine side takes the larger share. Its 60% covers the launching
# or capturing register in the spine and up to 100 um of buffered wire across the
# channel. The 40% left inside covers the port buffer, the wire to the edge register
# and the 30 ps uncertainty. The minimum of zero lets data change at the mean clock
# arrival, which the edge registers must hold against.
set outside [at_mean_arrival clk]
set input_max [expr {0.60 * $period}]
set output_max [expr {0.60 * $period}]

# reset
set_input_delay {*}$outside -max $input_max [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# updates
set update_inputs [get_ports {upd0_* upd1_*}]
set_input_delay {*}$outside -max $input_max $update_inputs
set_input_delay {*}$outside -min 0 $update_inputs
set_output_delay {*}$outside -max $output_max [get_ports upd_credit*]
set_output_delay {*}$outside -min 0 [get_ports upd_credit*]

# decay
set decay_inputs [get_ports {cur_rev* sweep_start sweep_clear cfg_*}]
set_input_delay {*}$outside -max $input_max $decay_inputs
set_input_delay {*}$outside -min 0 $decay_inputs
set_output_delay {*}$outside -max $output_max [get_ports sweep_busy]
set_output_delay {*}$outside -min 0 [get_ports sweep_busy]

# raster
set raster_outputs [get_ports {ras_valid ras_data*}]
set_input_delay {*}$outside -max $input_max [get_ports ras_credit]
set_input_delay {*}$outside -min 0 [get_ports ras_credit]
set_output_delay {*}$outside -max $output_max $raster_outputs
set_output_delay {*}$outside -min 0 $raster_outputs

# BIST
set_input_delay {*}$outside -max $input_max [get_ports bist_start]
set_input_delay {*}$outside -min 0 [get_ports bist_start]
set_output_delay {*}$outside -max $output_max [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail*}]

# test
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $input_max $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
if {$mode eq "implementation"} {
    # The flow leaves scan_en free only so that shift paths get hold repair. Its setup at the functional period is
    # no real path, since shift runs at 10 ns, so it takes no outside share here and the clock gates' SE pins,
    # clocked early at the root of their branches, do not draw repair.
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
