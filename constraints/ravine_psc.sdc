# MODE
# The flow reads this file with no mode. It then times the functional clocks and leaves scan_en free, so that
# placement and repair also see the scan paths.
set mode none
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCK clk
set core_period 889
if {$mode eq "shift"} {
    set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CLOCK pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# CASE ANALYSIS
if {$mode eq "none"} {
    # The flow keeps the mission reset path. The reset pin reaches every flop directly only in test mode, where
    # shift runs at 10 ns and sign-off times it.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "func"} {
    # Mission mode takes the synchronized reset, not the reset pin.
    set_case_analysis 0 [get_ports test_mode]
    # Mission mode selects the functional input of every scan flop.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Test mode lets the reset pin drive the logic directly.
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode selects the scan input of every flop and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterized at the typical corner only, so they carry 10% in place of 5%.
set typical_only_macros [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $typical_only_macros
set_timing_derate -late -cell_delay 1.10 $typical_only_macros

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# The flat timing check counts the same budgets from the mean clock arrival of every register of the engine, the
# partitions' included. That mean came 9.0 ps before the top's own at the fast corner in the routed top of runs/20,
# where hold from rst_n and scan_in[17] missed by up to 7.4 ps. The flow's own mode therefore lets every input
# arrive 15 ps before the top's mean, so that its hold repair covers both references.
set earliest_input 0
if {$mode eq "none"} {
    set earliest_input -15
}

# INTERFACE SPOKE INPUT (clk)
set spoke_budget 355
if {$mode eq "shift"} {
    set spoke_budget 3000
}
set spoke_inputs [get_ports {s_axis_spoke_tvalid s_axis_spoke_tdata[*] s_axis_spoke_tuser s_axis_spoke_tlast}]
set_input_delay {*}$core_outside -max $spoke_budget $spoke_inputs
set_input_delay {*}$core_outside -min $earliest_input $spoke_inputs
set_output_delay {*}$core_outside -max $spoke_budget [get_ports s_axis_spoke_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_spoke_tready]

# INTERFACE RASTER OUTPUT (clk)
set raster_budget 445
if {$mode eq "shift"} {
    set raster_budget 3000
}
set raster_outputs [get_ports {m_axis_raster_tvalid m_axis_raster_tdata[*] m_axis_raster_tuser m_axis_raster_tlast}]
set_output_delay {*}$core_outside -max $raster_budget $raster_outputs
set_output_delay {*}$core_outside -min 0 $raster_outputs
set_input_delay {*}$core_outside -max $raster_budget [get_ports m_axis_raster_tready]
set_input_delay {*}$core_outside -min $earliest_input [get_ports m_axis_raster_tready]

# INTERFACE APB (pclk)
set apb_budget 4500
if {$mode eq "shift"} {
    set apb_budget 3000
}
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min $earliest_input $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# INTERFACE RESETS
# rst_n and presetn are asserted without regard to either clock. In func mode they reach only their two-flop
# synchronizers. The flow's own mode bounds the same paths.
if {$mode eq "func"} {
    set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n presetn}]
    # An asynchronous reset pin has no clock to hold against.
    set_false_path -hold -from [get_ports {rst_n presetn}]
} elseif {$mode eq "none"} {
    set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n presetn}]
    # Shift mode holds both reset pins against their clocks, so the flow repairs that hold here. With an input delay
    # the bound above counts from the reference register's clock arrival, which only tightens it.
    set_input_delay {*}$core_outside -max 0 [get_ports rst_n]
    set_input_delay {*}$core_outside -min $earliest_input [get_ports rst_n]
    set_input_delay {*}$apb_outside -max 0 [get_ports presetn]
    set_input_delay {*}$apb_outside -min $earliest_input [get_ports presetn]
} else {
    set_input_delay {*}$core_outside -max 3000 [get_ports rst_n]
    set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
    set_input_delay {*}$apb_outside -max 3000 [get_ports presetn]
    set_input_delay {*}$apb_outside -min 0 [get_ports presetn]
}

# INTERFACE SCAN
# Chains 0 to 19 shift on clk and chain 20 on pclk, with their ports at the south end. Outside shift mode scan_en
# is low, but the partition's timing model still times its scan pins. There the core chains' ports take 200 ps,
# which leaves the route of about 200 um to the north partitions inside the partition's own port budget.
set core_scan_ports {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports -filter "direction == input" $core_scan_ports]
set core_scan_outputs [get_ports -filter "direction == output" $core_scan_ports]
set core_scan_budget 200
if {$mode eq "shift"} {
    set core_scan_budget 3000
}
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min $earliest_input $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 3000 [get_ports {scan_in[20]}]
set_input_delay {*}$apb_outside -min $earliest_input [get_ports {scan_in[20]}]
set_output_delay {*}$apb_outside -max 3000 [get_ports {scan_out[20]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[20]}]

# CROSSINGS BETWEEN clk AND pclk
# The APB bridge holds address and data still from before its request toggles until after the acknowledge returns,
# and the toggles and both resets cross through two-flop synchronizers. A bound of one core period keeps every
# crossing inside the two receiving-clock cycles that the synchronizers add before the data is used. In shift mode
# both clocks run at 10 ns, and the reset pin's 3 ns budget into the APB side's reset synchronizer needs the bound
# of that period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Each crossing ends in a synchronizer or in a register that the handshake holds still, so none has a hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
