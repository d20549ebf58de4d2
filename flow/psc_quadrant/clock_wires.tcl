# The platform estimates clock wires at 51 mohm/um, between M2 and M3. The tree's long wires run on M5, at 19.
set_wire_rc -clock -layer M5
