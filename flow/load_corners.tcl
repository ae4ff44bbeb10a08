# CORNERS
# A session loads the corners that CORNERS names, slow and fast unless told. Repairs load one corner
# at a time, as sign-off times them, so that the port clocks divided from clk_core keep their own
# corner's latency. With both corners in one session the fast corner takes the slow latency up to the
# divider.
set flow_corners [expr { [info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : {slow fast} }]
define_corners {*}$flow_corners
foreach corner $flow_corners {
  foreach lib $::env([string toupper $corner]_LIBS) { read_liberty -corner $corner $lib }
}
read_db $::env(IN)

# MODES
# Repair and reports time the functional constraints at the corners' own scenes, and the scan
# constraints at scan_slow and scan_fast. In scan mode clk_core reaches the port boundary registers
# through the port clock mux while the tester's inputs have a minimum delay of 0, so its hold is
# repaired with the functional one. The first mode named takes over the default one and drops its
# constraints, so the functional file is read after it.
set_mode func
read_sdc $::env(SDC_FILE)
read_sdc -mode scan [file join [file dirname $::env(SDC_FILE)] scan.sdc]
foreach corner $flow_corners {
  define_scene scan_$corner -mode scan -liberty $::env([string toupper $corner]_LIBS)
}
set_mode scan
set_propagated_clock [all_clocks]
set_mode func
set scenes [concat $flow_corners [lmap corner $flow_corners { string cat scan_ $corner }]]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
