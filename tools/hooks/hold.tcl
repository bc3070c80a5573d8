# Hold repair aims at the margin and stops there. By default it also pads ends that already meet
# the margin, which at the cluster's global route put 817 buffers on paths with 20 ps and more in
# hand, most of them on tile outputs to the phy ports.
set ::hold_options {-hold_missed_only}
