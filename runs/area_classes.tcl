# Usage: DEF=... LEFS="..." openroad -exit -no_init -no_splash runs/area_classes.tcl
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]

# CLASSES BY INSTANCE NAME
# Fill, decap, tap and antenna cells do not count, as in the layout check's utilization
proc class_of { inst } {
  set name [$inst getName]
  set master [$inst getMaster]
  set type [$master getType]
  if { $type eq "BLOCK" } { return macro }
  if { ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} } { return "" }
  foreach { pattern class } {hold* hold rebuffer* placement_buffer fanout* repair_buffer load_slew* repair_buffer
      split* repair_buffer wire* repair_buffer clkbuf_* clock_tree clock_gate_* clock_gate_buffer
      clock_* clock_trunk scan_lockup_* lockup_latch} {
    if { [string match $pattern $name] } { return $class }
  }
  if { [string match sg13g2_tie* [$master getName]] } { return tie }
  return logic
}

# HOLD CELLS BY ENDPOINT
# A hold cell is grouped by the pins that its output reaches through further buffers and delay cells
proc is_buffer { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] }]
}
proc endpoints { net depth } {
  set found {}
  if { $depth > 40 } { return $found }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } { continue }
    if { [is_buffer $inst] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend found {*}[endpoints [$output getNet] [expr { $depth + 1 }]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}
proc endpoint_group { iterm } {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    return [expr { [string match -nocase *BIST* $pin] ? "SRAM BIST pins" : "SRAM functional pins" }]
  }
  if { $pin eq "SCD" } { return "scan inputs" }
  if { [string match *boundary* [$inst getName]] } { return "port boundary registers" }
  if { [string match u_pad_* [$inst getName]] } { return "pads" }
  return "other registers"
}

set area [dict create]
set count [dict create]
set hold_area [dict create]
set hold_count [dict create]
foreach inst [$block getInsts] {
  set class [class_of $inst]
  if { $class eq "" } { continue }
  set box [$inst getBBox]
  set cell_area [expr { double([$box getDX]) * [$box getDY] / 1e6 }]
  dict incr count $class
  dict set area $class [expr { [dict exists $area $class] ? [dict get $area $class] + $cell_area : $cell_area }]
  if { $class ne "hold" } { continue }
  set output ""
  foreach iterm [$inst getITerms] { if { [$iterm isOutputSignal] } { set output [$iterm getNet] } }
  set groups [lsort -unique [lmap iterm [endpoints $output 0] { endpoint_group $iterm }]]
  set group [join $groups " and "]
  dict incr hold_count $group
  dict set hold_area $group [expr { [dict exists $hold_area $group] ? [dict get $hold_area $group] + $cell_area : $cell_area }]
}

# REPORT
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set total 0.0
puts [format "%-22s %7s %12s" class cells "area um2"]
foreach class [lsort [dict keys $area]] {
  puts [format "%-22s %7d %12.0f" $class [dict get $count $class] [dict get $area $class]]
  set total [expr { $total + [dict get $area $class] }]
}
puts [format "%-22s %7s %12.0f" total "" $total]
puts ""
puts [format "%-48s %7s %12s" "hold cells by endpoint" cells "area um2"]
foreach group [lsort [dict keys $hold_area]] {
  puts [format "%-48s %7d %12.0f" $group [dict get $hold_count $group] [dict get $hold_area $group]]
}
