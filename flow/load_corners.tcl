define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(IN)

# MODES
# Repair and reports time the functional constraints at scenes slow and fast, and the scan constraints
# at scan_slow and scan_fast. In scan mode clk_core reaches the port boundary registers through the
# port clock mux while the tester's inputs have a minimum delay of 0, so its hold is repaired with the
# functional one. The first mode named takes over the default one and drops its constraints, so the
# functional file is read after it.
set_mode func
read_sdc $::env(SDC_FILE)
read_sdc -mode scan flow/constraints/scan.sdc
define_scene scan_slow -mode scan -liberty $::env(SLOW_LIBS)
define_scene scan_fast -mode scan -liberty $::env(FAST_LIBS)
set_mode scan
set_propagated_clock [all_clocks]
set_mode func

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
