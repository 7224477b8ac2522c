# Kit views and wire values shared by every layout step

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# Corners: the slow one alone until the clock tree, then slow and fast for hold.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env([string toupper $corners]_LIBS) {
    read_liberty $lib
  }
}

# Step hooks that belong to the tools stay with them.
proc run_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)]} {
    return
  }
  set file [file join $::env(LAYOUT_HOOKS) $name.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# Each step leaves a database and a DEF, which OpenROAD can read too.
proc write_step {name} {
  write_db $::env(OUT_DIR)/$name.odb
  write_def $::env(OUT_DIR)/$name.def
}
