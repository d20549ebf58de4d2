set block [ord::get_db_block]
set db [ord::get_db]

set scan_master [$db findMaster $::env(SCAN_FLOP_CELL)]
if {$scan_master eq "NULL"} {
    error "scan flop $::env(SCAN_FLOP_CELL) is not in the loaded libraries"
}

set scan_enable [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
    error "scan enable port $::env(SCAN_ENABLE_PORT) not found"
}
set scan_enable_net [$scan_enable getNet]

# SWAP FLOPS
# The plain flop and the scan flop differ in their pin lists, so swapMaster refuses
# them. Each flop is rebuilt under its own name with the same D, CLK and QN nets.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $::env(SCAN_SWAP_CELLS) [$master getName]]} continue

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable_net
    incr swapped
}

# CHECK LEFTOVERS
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {$master eq $scan_master} continue
    if {[string match $::env(CLOCK_GATE_CELLS) [$master getName]]} continue
    lappend left "[$inst getName] ([$master getName])"
}
if {[llength $left]} {
    error "[llength $left] sequential cells have no scan twin: [lrange $left 0 9]"
}
if {$swapped == 0} {
    error "no flop matched $::env(SCAN_SWAP_CELLS)"
}

global_connect
puts "Scan swap: $swapped flops now $::env(SCAN_FLOP_CELL), scan enable from $::env(SCAN_ENABLE_PORT)."
