# Views and settings shared by the top's stages

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/top"}]
set sram_master [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram_256x128"}]
file mkdir $out_dir
set_thread_count 4

# Corners: slow alone through placement, slow and fast from the clock tree on. The kit's
# lists are the Makefile's, and the SRAM's one view serves every corner. The context
# memories are one 256x128 SRAM each, or two 256x64 halves in wight_array_w64.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
proc read_views {corner {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty {*}$options $lib
  }
  read_liberty {*}$options $::platform_dir/lib/NLDM/$::sram_master.lib
  if {[info exists ::env(TILE_VIEWS)] && $::env(TILE_VIEWS) ne ""} {
    read_liberty {*}$options $::env(TILE_VIEWS)/wight_tile_$corner.lib
  }
}
if {[llength [get_libs -quiet *]] == 0} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      read_views $corner $corner
    }
  } else {
    read_views $corners
  }
}

# Step hooks that belong to the tools stay with them.
proc run_hook {name} {
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    set file [file join $::env(LAYOUT_HOOKS) $name.tcl]
    if {[file exists $file]} {
      uplevel #0 [list source $file]
    }
  }
}
