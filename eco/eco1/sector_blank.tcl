yosys -import

# LIBRARIES
# The added cells come from the LVT cells at the slow corner with the top's list of barred cells, as the top's
# own synthesis maps them.
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(SECTOR_BLANK_LIBS) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
    lappend liberty -liberty $lib
}

# SYNTHESIS
read_slang -D SYNTHESIS --top sector_blank $::env(SECTOR_BLANK_RTL)
hierarchy -check -top sector_blank
synth -flatten -top sector_blank
renames -wire
opt -purge

# MAPPING
# Flops map to DFFHQN, which the layout ECO swaps for its scan twin.
dfflibmap {*}$liberty {*}$dont_use
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty {*}$dont_use -D $::env(SECTOR_BLANK_PERIOD)
splitnets
opt_clean -purge
check -assert -mapped
tee -o $::env(SECTOR_BLANK_OUT)/sector_blank_stat.txt stat {*}$liberty

# The ECO reads the BLIF, which names each cell. The Verilog is for reading.
write_blif -cname -impltf -gates $::env(SECTOR_BLANK_OUT)/sector_blank.blif
write_verilog -noattr -nohex -nodec $::env(SECTOR_BLANK_OUT)/sector_blank_netlist.v
