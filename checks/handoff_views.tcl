# Hand-off views from sign-off's layout and parasitics

# Sign-off's parasitics name a flat design with the divider |, and a slash
# is then part of a name, so the view script reads them with that divider.
rename read_spef handoff_read_spef
proc read_spef {path} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $path] 1]
  handoff_read_spef $path
  sta::set_path_divider /
}

source $::env(FLOW_DIR)/views.tcl
