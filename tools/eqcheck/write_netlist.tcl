foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# Bond pads, fillers and corners carry no logic and have no Liberty view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {COVER PAD_SPACER CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT)
