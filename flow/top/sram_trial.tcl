# Trial route of one context SRAM, turned a quarter or upright

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set orient [expr {[info exists ::env(SRAM_ORIENT)] ? $::env(SRAM_ORIENT) : "R270"}]
set access [expr {[info exists ::env(SRAM_ACCESS)] ? $::env(SRAM_ACCESS) : "router"}]
if {$access ni {router stub via}} {
  error "SRAM_ACCESS must be router, stub or via, not $access"
}
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/top/sram_trial_$orient"}]
file mkdir $out_dir
set_thread_count 4
source [file dirname [info script]]/snap.tcl

# Test netlist
# A shift chain drives every SRAM input and a chain of XOR gates reads every
# output, so each of the macro's 267 signal pins carries a net.
set drive_pins {ce_in we_in}
for {set i 0} {$i < 8} {incr i} { lappend drive_pins "addr_in\[$i\]" }
for {set i 0} {$i < 128} {incr i} { lappend drive_pins "wd_in\[$i\]" }

set v [open $out_dir/sram_trial.v w]
puts $v "module sram_trial (input clk, input din, output dout);"
set previous din
for {set i 0} {$i < [llength $drive_pins]} {incr i} {
  puts $v "  wire drive_$i;"
  puts $v "  DFFHQNx1_ASAP7_75t_R u_drive_$i (.CLK(clk), .D($previous), .QN(drive_$i));"
  set previous drive_$i
}
set address {}
for {set i 7} {$i >= 0} {incr i -1} { lappend address drive_[expr {$i + 2}] }
set data {}
for {set i 127} {$i >= 0} {incr i -1} { lappend data drive_[expr {$i + 10}] }
puts $v "  wire \[127:0\] read_data;"
puts $v "  fakeram_256x128 u_sram (.clk(clk), .ce_in(drive_0), .we_in(drive_1),"
puts $v "    .addr_in({[join $address ,]}),"
puts $v "    .wd_in({[join $data ,]}),"
puts $v "    .rd_out(read_data));"
set previous din
for {set i 0} {$i < 128} {incr i} {
  puts $v "  wire sum_$i, check_$i;"
  puts $v "  XOR2x1_ASAP7_75t_R u_sum_$i (.A(read_data\[$i\]), .B($previous), .Y(sum_$i));"
  puts $v "  DFFHQNx1_ASAP7_75t_R u_check_$i (.CLK(clk), .D(sum_$i), .QN(check_$i));"
  set previous check_$i
}
puts $v "  assign dout = $previous;"
puts $v "endmodule"
close $v

# Views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_verilog $out_dir/sram_trial.v
link_design sram_trial
source $platform_dir/setRC.tcl

# Floorplan
# Turned, the macro lies on the core's south edge as in the strip, pins north.
# Upright, it stands at one side with its pins facing the rows.
set turned [expr {$orient in {R90 R270 MXR90 MYR90}}]
if {$turned} {
  initialize_floorplan -die_area {0 0 100 48} -core_area {1.08 1.08 98.92 46.92} -site asap7sc7p5t
  set sram_x 8.0
  set sram_y 1.08
} else {
  initialize_floorplan -die_area {0 0 64 92} -core_area {1.08 1.08 62.92 90.92} -site asap7sc7p5t
  set sram_x [expr {$orient eq "MY" ? 4.0 : 44.0}]
  set sram_y 4.0
}
source $platform_dir/openRoad/make_tracks.tcl
set location [place_on_tracks u_sram $sram_x $sram_y $orient {rd_out[0]}]
puts "SRAM u_sram at $location $orient"

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name strip -voltage_domains CORE -pins M7
add_pdn_stripe -grid strip -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid strip -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid strip -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid strip -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid strip -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M6}
add_pdn_connect -grid strip -layers {M6 M7} -cut_pitch 0.078

# Turned, the macro's M4 supply pins run north-south and are crossed by M6
# straps with stacked vias. Upright, M5 straps cross them as usual.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo {2 2 2 2} -voltage_domains CORE
if {$turned} {
  add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
  add_pdn_connect -grid sram -layers {M4 M6}
} else {
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
pdngen

# Placement
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M7 -clock M2-M7
global_placement -density 0.6
detailed_placement
check_placement
write_db $out_dir/placed.odb
write_def $out_dir/placed.def

# Routing
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 0

# Pin escapes
# The router can reach a turned pin only by a via on the pin's centre, whose M4 runs into
# the obstruction, and it takes no other via for it even when one is read or made the
# default. So each SRAM net is routed first and its last hop then redrawn. The router's
# via and M4 patch on the pin go, its M5 drop is cut back to the new cut, and an escape
# that keeps M4 inside the pin's own span is drawn.
#   stub: a 24 nm M4 stub to 96 nm past the edge, with a VIA45 on the M4 track 84 nm
#         out, whose M4 then lies 72 nm (the wide-metal spacing) off the obstruction.
#   via:  VIA45_NORTH at the pin's centre, a single via with its M4 enclosure along
#         the pin rather than across it. Its 24 by 84 nm M4 holds the minimum area
#         without a patch, and its cut sits 24 nm outside the edge.
# The pins are 288 nm apart, so the escapes need no stagger.
proc draw_escape {iterm edge access} {
  set tech [ord::get_db_tech]
  set net [$iterm getNet]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set cut [expr {$access eq "stub" ? $edge + 84 : $y + 48}]

  set kept {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] via_x via_y
      if {$via_x == $x && $via_y == $y} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        lappend kept [list via [$shape getVia] $via_x $via_y]
      } else {
        lappend kept [list tech_via $via $via_x $via_y]
      }
      continue
    }
    set layer [$shape getTechLayer]
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
    if {[$layer getName] eq "M4" && $y1 < $edge} {
      continue
    }
    if {[$layer getName] eq "M5" && $x1 < $x && $x2 > $x && $y1 < $edge} {
      set y1 [expr {$cut - 12}]
      set y2 [expr {max($y2, $cut + 23)}]
    }
    lappend kept [list rect $layer $x1 $y1 $x2 $y2]
  }

  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach item $kept {
    lassign $item kind object a b c d
    switch $kind {
      rect {
        set centre_x [expr {($a + $c) / 2}]
        set centre_y [expr {($b + $d) / 2}]
        $encoder newPath $object ROUTED
        $encoder addPoint $centre_x $centre_y
        $encoder addRect [expr {$a - $centre_x}] [expr {$b - $centre_y}] \
          [expr {$c - $centre_x}] [expr {$d - $centre_y}]
      }
      tech_via {
        $encoder newPath [$object getBottomLayer] ROUTED
        $encoder addPoint $a $b
        $encoder addTechVia $object
      }
      via {
        $encoder newPath [$object getBottomLayer] ROUTED
        $encoder addPoint $a $b
        $encoder addVia $object
      }
    }
  }
  $encoder newPath [$tech findLayer M4] ROUTED
  $encoder addPoint $x $y
  $encoder addITerm $iterm
  if {$access eq "stub"} {
    $encoder addPoint $x $cut
    $encoder addTechVia [$tech findVia VIA45]
  } else {
    $encoder addTechVia [$tech findVia VIA45_NORTH]
  }
  $encoder end
}

if {$access ne "router"} {
  if {$access eq "via"} {
    set lef [open $out_dir/escape_via.lef w]
    puts $lef "VERSION 5.8 ;"
    puts $lef "VIA VIA45_NORTH"
    puts $lef "  LAYER M4 ;\n    RECT -0.012 -0.012 0.012 0.072 ;"
    puts $lef "  LAYER V4 ;\n    RECT -0.012 0.036 0.012 0.060 ;"
    puts $lef "  LAYER M5 ;\n    RECT -0.012 0.025 0.012 0.109 ;"
    puts $lef "END VIA45_NORTH"
    puts $lef "END LIBRARY"
    close $lef
    read_lef $out_dir/escape_via.lef
  }
  set sram [[ord::get_db_block] findInst u_sram]
  set edge [[$sram getBBox] yMax]
  set escapes 0
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getBBox] yMax] != $edge} {
      error "pin [[$iterm getMTerm] getName] is not on the macro's north edge"
    }
    draw_escape $iterm $edge $access
    incr escapes
  }
  puts "redrew the access of $escapes SRAM pins"
  drt::check_drc -output_file $out_dir/escape_drc.rpt
}

write_db $out_dir/routed.odb
write_def $out_dir/routed.def

check_power_grid -net VDD
check_power_grid -net VSS
