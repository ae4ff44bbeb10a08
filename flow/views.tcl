source flow/settings.tcl
source flow/backend_settings.tcl

set view $::env(VIEW)
set out $::env(OUT)

# ONE CORNER
# Liberty and SPEF of one corner, alone in the session, so that no other corner's delays leak into the
# model. The board's driving cell stays out of the model, since its user brings its own: the
# constraints are read with set_driving_cell turned into a no-op, as no command takes it off again.
if { $view eq "corner" } {
  set corner $::env(CORNER)
  foreach lib $::env([string toupper $corner]_LIBS) { read_liberty $lib }
  read_db $::env(IN)
  set ::clock_tree_built 1
  rename set_driving_cell board_driving_cell
  proc set_driving_cell { args } {}
  read_sdc $::env(SDC_FILE)
  rename set_driving_cell {}
  rename board_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
  file copy -force $::env(SPEF) $out/${top}_$corner.spef
}

# DESIGN VIEWS
if { $view eq "design" } {
  foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
  read_db $::env(IN)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  write_verilog -remove_cells [concat $filler_cells $decap_cells $antenna_diode] $out/$top.v
  write_verilog -include_pwr_gnd $out/${top}_physical.v
}

# ONE MODE
# The constraints of each mode, written out flat in a session of their own
if { $view eq "mode" } {
  foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
  read_db $::env(IN)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -map_hpins $out/${top}_$::env(MODE).sdc
}
