# LEAF DRIVERS
# Groups of 16 registers over 30 um gave 61.6 ps of slew at TT on five clock
# pins against the 60 ps limit (first sign-off of the routed bank), so the
# bank's groups are smaller than the other levels'.
set leaf_size 14                    ;# registers on one clock gate or leaf buffer
set leaf_span 26                    ;# um, half perimeter of a leaf group
set leaf_light 6                    ;# registers at most in a light group
set leaf_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L}   ;# light, full
# With groups of 14, light groups of up to 6 registers on an ICGx1 reached
# 71 ps of slew at TT (90 register clock pins over 60 ps, second sign-off of
# the routed bank), so the bank's light gate is ICGx2.
set leaf_gates {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}     ;# ICGx3 has the output stage of BUFx3

# TAP BALANCING
set tap_delay_cell BUFx2_ASAP7_75t_L
set tap_tolerance 10                ;# ps at SS
set tap_passes 3
# Leaves on one tap spread up to 30 ps at SS in route-6's tree, which set
# most of its 44 ps of register skew.
set leaf_passes 1
