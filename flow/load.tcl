foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $::env(IN)
read_sdc $::env(SDC_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
