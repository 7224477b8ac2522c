# Timing set-up of the top's layout steps

read_sdc $::env(SDC)

# The flow leaves the test pins free, so that scan_en gets its buffer tree and the shift
# paths their hold repair. Sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# Both change only between shift and capture, at the tester's pace, so their trees get no
# setup target here. Repair still holds their slew and load.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# With the test pins free, the sequencer's park gate seems to reach the tiles' scan_en pins
# in one cycle. Those pins hold still in every mode, and the tile gave its own scan_en tree
# no setup target, so here they get none either.
set_false_path -to [get_pins u_tile_*/scan_en]

# Input hold against the whole array's registers
# The SDC counts port budgets from the mean clock arrival at the registers that a session
# sees, the strip's alone, since the tiles are macros here. The whole array's mean also takes
# the tiles' registers, which the tree reaches earlier, so flat timing starts the inputs
# earlier and finds less hold than sign-off of the top. Before each hold repair, the inputs
# on clk_core take that gap, the worst over the session's corners and on its present
# parasitics, as a negative minimum delay.
proc hold_inputs_to_array_mean {} {
  set strip_arrivals [::clock_arrival::sinks clk_core]
  set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == wight_tile"] -filter "name == clk_core"]
  set reference_shift 0.0
  dict for {corner arrivals} $strip_arrivals {
    set latency_file $::env(TILE_VIEWS)/wight_tile_$corner.latency
    if {![file exists $latency_file]} {
      error "$latency_file is missing"
    }
    set channel [open $latency_file]
    set latency [dict create {*}[read $channel]]
    close $channel
    set tile_registers [dict get $latency registers]
    set sum [tcl::mathop::+ {*}[dict values $arrivals]]
    set count [dict size $arrivals]
    foreach pin $tile_pins {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no clk_core arrival at [get_full_name $pin] in: $text"
      }
      set sum [expr {$sum + $tile_registers * (($early + $late) / 2.0 + [dict get $latency mean_latency_ps])}]
      incr count $tile_registers
    }
    set strip_mean [::clock_arrival::mean $arrivals]
    set array_mean [expr {$sum / $count}]
    puts [format "port reference at %s: strip %.1f ps, array %.1f ps" $corner $strip_mean $array_mean]
    set reference_shift [expr {max($reference_shift, $strip_mean - $array_mean)}]
  }
  set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready scan_in[0] scan_in[1] \
    scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$reference_shift}] $core_inputs
  puts [format "inputs on clk_core: minimum delay %.1f ps" [expr {-$reference_shift}]]
}

source $platform_dir/setRC.tcl
if {[info exists ::env(DONT_USE)]} {
  set_dont_use $::env(DONT_USE)
}
set_routing_layers -signal M2-M7 -clock M6-M7
