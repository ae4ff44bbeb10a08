source flow/settings.tcl
source flow/backend_settings.tcl
source flow/load_corners.tcl
source eco/branch_route.tcl

set_dont_use $layout_dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $::env(OUT)

proc microns { value } { return [expr { double($value) / $::dbu }] }
proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } { error "no net $name in the base" }
  return $net
}

# TERM
# reg_rdata[11] loads decode AND NOT access_write AND (access_addr = 0x01) AND any flag, ORed into its
# present D input, which at the STATUS address reads 0. A table read's answer loads the register
# too, and takes precedence in the RTL. No reachable state has both, since a request is decoded only
# while no table access waits, but sign-off's equivalence compares next states from every state, so
# the term also holds NOT (table_wait AND table_done). Every literal is a register's own net.
set register u_core.u_regs
set flags [lmap port {0 1 2 3} { string cat u_core.u_rx$port.u_quarantine.any }]
set address [lmap bit {0 1 2 3 4 5 6} { string cat $register.access_addr\[$bit\] }]
set decode $register.decode
set write $register.access_write
set rdata [find_net $register.reg_rdata\[11\]]
set flop [[$rdata getFirstOutput] getInst]
set d_pin [$flop findITerm D]
puts "target register [$flop getName], D on [[$d_pin getNet] getName]"

# The gates, by kind and cluster position, their inputs in pin order, and their output nets. A name
# in angle brackets is a net made here. In the nearest cluster (spare_0_4) the base routed a Metal2
# wire of _17225_ over nand2_1's output pin, and every seed left one spacing marker there, so the
# table term takes nand2_3.
set gates {
  nor2_0  {A B}   {flag0 flag1}               <quarantine_status_flags_01>
  nor2_1  {A B}   {flag2 flag3}               <quarantine_status_flags_23>
  nand2_0 {A B}   {<quarantine_status_flags_01> <quarantine_status_flags_23>} <quarantine_status_any>
  nor3_0  {A B C} {address6 address5 address4} <quarantine_status_high_zero>
  nor3_1  {A B C} {address3 address2 address1} <quarantine_status_middle_zero>
  inv_0   {A}     {write}                     <quarantine_status_read>
  nand3_0 {A B C} {decode address0 <quarantine_status_high_zero>} <quarantine_status_select_n>
  nand3_1 {A B C} {<quarantine_status_middle_zero> <quarantine_status_read> <quarantine_status_any>} <quarantine_status_flag_n>
  nor2_2  {A B}   {<quarantine_status_select_n> <quarantine_status_flag_n>} <quarantine_status_read_any>
  nand2_3 {A B}   {table_wait table_done}     <quarantine_status_table_idle>
  and2_0  {A B}   {<quarantine_status_read_any> <quarantine_status_table_idle>} <quarantine_status_term>
  or2_0   {A B}   {old_d <quarantine_status_term>} <quarantine_status_d>
}
set literals [dict create decode $decode write $write old_d [[$d_pin getNet] getName] \
  table_wait $register.table_wait table_done u_core.u_route.table_done]
foreach port {0 1 2 3} { dict set literals flag$port [lindex $flags $port] }
foreach bit {0 1 2 3 4 5 6} { dict set literals address$bit [lindex $address $bit] }

# The first session makes the change at the slow corner. The second finds it made and times the new
# paths at the fast corner.
set change_made [expr { [$block findNet quarantine_status_d] ne "NULL" }]
if { !$change_made } {
  foreach { corner name } { slow slow_1p08V_125C fast fast_1p32V_m40C } {
    if { $corner in $flow_corners } { read_core_spef $::env(SIGNOFF_PARASITICS)/$name.spef [list $corner scan_$corner] }
  }
  report_checks -to $d_pin -path_delay max -format full_clock_expanded > $reports/d_pin_base.rpt
  puts [format "base, slow corner: setup slack at the D pin %.3f ns" [get_property [lindex [find_timing_paths -to $d_pin -path_delay max] 0] slack]]

  # CLUSTER
  # The nearest one to the register that holds every gate of the term
  lassign [$d_pin getAvgXY] found pin_x pin_y
  set best {}
  foreach inst [$block getInsts] {
    if { ![regexp {^(spare_[0-9]+_[0-9]+)_nor2_0$} [$inst getName] -> cluster] } { continue }
    set complete 1
    foreach { kind pins inputs output } $gates {
      set gate [$block findInst ${cluster}_$kind]
      if { $gate eq "NULL" || [[$gate getFirstOutput] getNet] ne "NULL" } { set complete 0 }
    }
    if { !$complete } { continue }
    set box [$inst getBBox]
    set distance [expr { abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y) }]
    if { $best eq "" || $distance < [lindex $best 0] } { set best [list $distance $cluster] }
  }
  if { $best eq "" } { error "no cluster holds the term's gates" }
  lassign $best distance cluster
  puts [format "cluster %s, %.1f um from the D pin" $cluster [microns $distance]]

  # BASE PRINTS
  set base_prints [layout_prints $block]

  # REWIRING
  # Don't-touch is released on exactly the gates that are used and the tie nets that they leave
  proc net_for { name } {
    if { [regexp {^<(.*)>$} $name -> made] } {
      set net [$::block findNet $made]
      if { $net eq "NULL" } { set net [odb::dbNet_create $::block $made] }
      return $net
    }
    return [find_net [dict get $::literals $name]]
  }
  set renew {}
  set joins {}
  set anchors [dict create]
  set used {}
  foreach { kind pins inputs output } $gates {
    set gate [$block findInst ${cluster}_$kind]
    $gate setDoNotTouch 0
    lappend used [$gate getName]
    foreach pin $pins input $inputs {
      set iterm [$gate findITerm $pin]
      set tie [$iterm getNet]
      if { ![string match ${cluster}_low_* [$tie getName]] } { error "[$gate getName]/$pin is not on a tie net" }
      $tie setDoNotTouch 0
      if { [$tie getName] ni $renew } { lappend renew [$tie getName] }
      $iterm disconnect
      set net [net_for $input]
      $iterm connect $net
      if { ![regexp {^<} $input] && $input ne "old_d" } {
        lappend joins [$net getName] [$gate getName]/$pin
        dict set anchors [$net getName] [$gate getName]/$pin
      }
    }
    [$gate getFirstOutput] connect [net_for $output]
  }
  # The register's D pin moves to the OR gate's output, and its old net now ends at the OR gate
  set old_d [$d_pin getNet]
  $d_pin disconnect
  $d_pin connect [find_net quarantine_status_d]
  lappend renew [$old_d getName]
  foreach { kind pins inputs output } $gates { lappend renew [string trim $output <>] }
  puts "gates used: [join $used {, }]"
  puts "nets joined: [join [dict keys $anchors] {, }]"
  puts "nets routed anew: [join $renew {, }]"

  # ROUTING
  # New branches from each spare pin to its net's nearest Metal1 to Metal4 shape, the split tie nets,
  # the old D net and the new nets, with every other wire held
  set joined [dict keys $anchors]
  set routed [concat $renew $joined]
  set base_prints [dict merge $base_prints [routed_prints $block $routed]]
  set before_shapes [dict create]
  foreach name $joined { dict set before_shapes $name [shape_names [wire_shapes [[find_net $name] getWire]]] }
  # A route that leaves a marker in the scratch state is taken back whole and tried again with the
  # router's next seed, up to three times
  set result ""
  for { set seed $route_seed } { $result eq "" && $seed < $route_seed + 3 } { incr seed } {
    if { [catch { route_branches $renew $joins -reports $reports -seed $seed } result] } {
      puts "branch route with seed $seed: $result"
      set result ""
    }
  }
  if { $result eq "" } { error "the branches could not be routed without a marker" }
  set diodes {}
  if { [llength [dict get $result antenna_nets]] } {
    set result [protect_branches [dict get $result antenna_nets] $anchors $antenna_diode -reports $reports -seed $route_seed]
    set diodes [dict get $result diode_joins]
  }
  set block [ord::get_db_block]
  set added [verify_layout $base_prints [dict merge [layout_prints $block] [routed_prints $block $routed]] $renew $joined]
  puts "the whole change adds $added wire entries; every other net, special wire, cell and port is as in the base"

  # RECORD
  # Each joined net's new shapes by layer, and the routed nets' wire by layer
  set record [open $reports/quarantine_status.txt w]
  puts $record "cluster $cluster, gates [join $used {, }]"
  puts $record "diode joins: [expr { [llength $diodes] ? [join $diodes {, }] : {none} }]"
  proc layer_lengths { shapes } {
    set lengths [dict create]
    foreach shape $shapes {
      lassign $shape kind name x0 y0 x1 y1
      if { $kind ne "layer" } {
        dict incr lengths vias
        continue
      }
      dict set lengths $name [expr { [dict exists $lengths $name] ? [dict get $lengths $name] : 0.0 } + [microns [expr { max($x1 - $x0, $y1 - $y0) }]]]
    }
    return [join [lmap { layer value } $lengths { expr { $layer eq "vias" ? "$value vias" : [format "%s %.1f um" $layer $value] } }] ", "]
  }
  foreach name $joined {
    set before [dict get $before_shapes $name]
    set branch [lmap shape [shape_names [wire_shapes [[find_net $name] getWire]]] { expr { $shape in $before ? [continue] : $shape } }]
    puts $record "branch of $name to [dict get $anchors $name]: [layer_lengths $branch]"
  }
  foreach name $renew {
    set wire [[find_net $name] getWire]
    if { $wire eq "NULL" } {
      puts $record "routed anew $name: no load left, no wire"
      continue
    }
    puts $record "routed anew $name: [layer_lengths [shape_names [wire_shapes $wire]]]"
  }
  # Antenna: each routed net's ratio nearest its limit, from the verbose report
  foreach name $routed {
    set file $reports/antenna_[string map {[ _ ] _ . _} $name].rpt
    check_antennas -net $name -verbose -report_file $file
    set worst {}
    set pin ""
    set layer ""
    set ratio ""
    set source [open $file]
    while { [gets $source line] >= 0 } {
      if { [regexp {^\s+Pin:\s+(\S+)} $line -> pin] || [regexp {^\s+Layer:\s+(\S+)} $line -> layer] } { continue }
      if { [regexp {^\s+(?:Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> ratio] } { continue }
      if { $ratio ne "" && [regexp {^\s+Required ratio:\s+([0-9.]+) \((?:Gate|Cumulative) area\)} $line -> limit] && $limit > 0 } {
        if { $worst eq "" || $ratio / $limit > [lindex $worst 0] } { set worst [list [expr { $ratio / $limit }] $ratio $limit $layer $pin] }
      }
      set ratio ""
    }
    close $source
    if { $worst eq "" } {
      puts $record "antenna $name: no gate"
    } else {
      puts $record [format "antenna %s: %.0f%% of the limit, %.2f against %.0f on %s at %s" $name [expr { 100 * [lindex $worst 0] }] {*}[lrange $worst 1 end]]
    }
  }
  close $record
}

# TIMING OF THE NEW PATHS
# The changed nets carry the flow's own extraction, read with the same rule as the release's repairs
proc read_corner_parasitics { folder } {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $folder/nominal.spef
  set source [open $folder/nominal.spef]
  set text [read $source]
  close $source
  dict for { corner scale } $::corner_capacitance {
    set spef [open $folder/$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $spef
    if { $corner ni $::flow_corners } { continue }
    read_core_spef $folder/$corner.spef [list $corner scan_$corner]
  }
}
read_corner_parasitics $reports
set or_gate [[[find_net quarantine_status_d] getFirstOutput] getInst]
foreach corner $flow_corners {
  foreach { title pin } [list "new term" [$or_gate getName]/B "present logic" [$or_gate getName]/A] {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -through [get_pins $pin] -to $d_pin -corner $corner -path_delay $delay] 0]
      puts [format "change, %s corner, %s: %s slack at the D pin %.3f ns, from %s" $corner $title \
        [expr { $delay eq "max" ? "setup" : "hold" }] [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
  }
  report_checks -through [get_pins [$or_gate getName]/B] -to $d_pin -corner $corner -path_delay max -group_path_count 4 \
    -format full_clock_expanded > $reports/term_setup_$corner.rpt
  report_checks -through [get_pins [$or_gate getName]/B] -to $d_pin -corner $corner -path_delay min -group_path_count 4 \
    -format full_clock_expanded > $reports/term_hold_$corner.rpt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# CHECKPOINT
write_db $reports/$top.odb
write_def $reports/$top.def
