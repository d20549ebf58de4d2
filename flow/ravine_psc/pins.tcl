set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPINE EXTENT
# The spine and its two channels lie between the pin edges of the west and east partitions.
set spine_west 0
set spine_east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "psc_quadrant"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
        set spine_east [expr {min($spine_east, [$box xMin])}]
    }
}
set west [format %.3f [expr {$spine_west / double($dbu)}]]
set east [format %.3f [expr {$spine_east / double($dbu)}]]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# SOUTH END
# The spoke input, the clock and reset, and the test ports each keep together. place_pins puts each group near
# the logic it feeds.
set_io_pin_constraint -region bottom:$west-$east -group -order \
    -pin_names [port_names {scan_en test_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -region bottom:$west-$east -group -order \
    -pin_names [port_names {clk rst_n}]
set_io_pin_constraint -region bottom:$west-$east -group -order \
    -pin_names [port_names {s_axis_spoke_tvalid s_axis_spoke_tready s_axis_spoke_tuser s_axis_spoke_tlast s_axis_spoke_tdata[*]}]

# NORTH END
set_io_pin_constraint -region top:$west-$east -group -order \
    -pin_names [port_names {m_axis_raster_tvalid m_axis_raster_tready m_axis_raster_tuser m_axis_raster_tlast m_axis_raster_tdata[*]}]
set_io_pin_constraint -region top:$west-$east -group -order \
    -pin_names [port_names {pclk presetn apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] apb_rdata[*] apb_ready apb_slverr}]
