# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, but the tree's long wires run on M5 and above at 19 ohm/um.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the SRAMs and the partitions on one macro tree and then delay the register tree
# against the partitions' internal latency. Their clock pins leave the clock net here, and the clock tree hook
# hangs them back on the tree at arrivals of its own choosing.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 921 "Macro [$inst getName] has no connected clk pin."
    }
    set net_name [[$pin getNet] getName]
    if {$net_name ne "clk"} {
        utl::error FLW 922 "Macro [$inst getName] is clocked by $net_name, not by the clk port."
    }
    dict set ::macro_clock_pins [$inst getName] [[$inst getMaster] getName]
    $pin disconnect
}
utl::info FLW 923 "Took [dict size $::macro_clock_pins] macro clock pins off the clock net before the tree."
