# Design, views and constraints for one stage
set_thread_count $::env(THREADS)

if {[file extension $::env(INPUT)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
} else {
  read_db $::env(INPUT)
}

# Slow corner alone up to placement, slow and fast from the clock tree on
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
# A hardened block's early view, where given as VIEW=EARLY, times hold.
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  set early_views [dict create]
  if {[info exists ::env(EARLY_VIEWS)]} {
    foreach pair $::env(EARLY_VIEWS) {
      dict set early_views {*}[split $pair =]
    }
  }
  foreach corner $::env(CORNERS) {
    foreach lib $::env(LIBS_$corner) {
      if {[dict exists $early_views $lib]} {
        read_liberty -corner $corner -max $lib
        read_liberty -corner $corner -min [dict get $early_views $lib]
      } else {
        read_liberty -corner $corner $lib
      }
    }
  }
} else {
  foreach lib $::env(LIBS_SS) {
    read_liberty $lib
  }
}

if {[file extension $::env(INPUT)] eq ".v"} {
  read_verilog $::env(INPUT)
  link_design $::env(DESIGN)
}

# Port budgets count from the built tree once it exists
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
