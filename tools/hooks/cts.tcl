# laypnr's tree builder spends skew on timing unless bounded, and signoff wants the port
# registers within 30 ps of the mean arrival and clock pins under 60 ps of slew at TT.
lappend cts_options -max_skew 30 -max_sink_slew 50
