# Views and settings shared by the top's stages

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/top"}]
file mkdir $out_dir
set_thread_count 4

# Slow corner
if {[llength [get_libs -quiet *]] == 0} {
  foreach flavour {RVT LVT SLVT} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
  if {[info exists ::env(TILE_LIB)] && $::env(TILE_LIB) ne ""} {
    read_liberty $::env(TILE_LIB)
  }
}
