# Register and macro clock pins below the given nets, found through buffers, inverters and clock gates
proc tree_sinks { roots } {
  set sinks {}
  set pending $roots
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|inv|slgcp|dlygate)} $master] } {
        lappend pending [[$inst getFirstOutput] getNet]
      } elseif { ![regexp {^sg13g2_(mux2|antennanp)} $master] } {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc spread { values } {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list $low $high $mean]
}
