# SLEW AND CAPACITANCE MARGIN
# A BUFx2 over a long wire passed the slew estimate of global routing and came out 28 ps over the 320 ps limit at
# SS once routed. The repair after global routing keeps 20% in hand. The earlier stages keep none, because a margin
# from placement on took the tree stage's hold repair from 2,347 to 5,705 buffers.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# HOLD MARGIN
# The scan paths from the walker's ungated registers into its gated-clock registers lost about 24 ps of hold at FF
# between the global-route estimate and the routed wires, and two of them missed by 2.9 ps in sign-off after the
# 20 ps margin of the other stages. The deep branch of the ungated registers comes out faster once routed than the
# shallow gated branch. The repair after global routing therefore keeps 35 ps of hold in hand.
set ::env(HOLD_SLACK_MARGIN) 35
