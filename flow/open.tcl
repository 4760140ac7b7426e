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

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}

if {[file extension $::env(INPUT)] eq ".v"} {
  read_verilog $::env(INPUT)
  link_design $::env(DESIGN)
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
