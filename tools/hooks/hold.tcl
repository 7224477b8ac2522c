# laypnr's hold repair also pads ends that already meet the margin: at the top's route step
# it added 1,321 buffers where 13 ends missed. Only the ends below the margin are mended.
lappend hold_options -hold_missed_only
