# laypnr's hold repair also pads ends that already meet the margin: on the routed tile it
# added 330 buffers for the 6 ends short of 8 ps. The ECO mends only the ends that miss it.
lappend hold_options -hold_missed_only
