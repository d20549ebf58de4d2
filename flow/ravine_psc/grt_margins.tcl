# SLEW AND CAPACITANCE MARGIN
# A BUFx2 over a long wire passed the slew estimate of global routing and came out 28 ps over the 320 ps limit at
# SS once routed. The repair after global routing keeps 20% in hand. The earlier stages keep none, because a margin
# from placement on took the tree stage's hold repair from 2,347 to 5,705 buffers.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
