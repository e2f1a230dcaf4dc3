# LEAF DRIVERS
set leaf_size 16                    ;# registers on one clock gate or leaf buffer
set leaf_span 30                    ;# um, half perimeter of a leaf group
set leaf_light 6                    ;# registers at most in a light group
set leaf_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L}   ;# light, full
set leaf_gates {ICGx1_ASAP7_75t_L ICGx3_ASAP7_75t_L}     ;# ICGx3 has the output stage of BUFx3

# TAP BALANCING
set tap_delay_cell BUFx2_ASAP7_75t_L
set tap_tolerance 10                ;# ps at SS
set tap_passes 3
set leaf_passes 0
