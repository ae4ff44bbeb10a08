source flow/settings.tcl
source flow/load.tcl

# SCAN ENABLE
# Where the netlist has the gate that qualifies scan enable by test mode, the core's scan enable is
# the gate's output; otherwise it is the scan_en pad's.
set scan_enable_gate [$block findInst u_scan_en_gate]
if { $scan_enable_gate ne "NULL" } {
  set scan_enable [[$scan_enable_gate findITerm X] getNet]
} else {
  set scan_enable [[$block findITerm u_pad_scan_en/p2c] getNet]
}
puts "scan enable: [$scan_enable getName]"

# SCAN FLOPS
# Each flop is rebuilt as its scan twin under the same name, on the same nets and in the same
# region. The scan input takes the flop's own data net until the chains are stitched after global
# placement. A flop whose Q_N drives nothing takes its twin in scan_flop_q_only_map where the map
# names one.
set swapped 0
set q_only 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_flop_map $master_name] } { continue }
  set name [$inst getName]
  set region [$inst getRegion]
  set dont_touch [$inst isDoNotTouch]
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set twin [dict get $scan_flop_map $master_name]
  set q_n_used 0
  if { [dict exists $pins Q_N] } {
    set q_n [dict get $pins Q_N]
    set q_n_used [expr { [$q_n getITermCount] > 1 || [$q_n getBTermCount] > 0 }]
  }
  if { !$q_n_used && [dict exists $scan_flop_q_only_map $master_name] } {
    set twin [dict get $scan_flop_q_only_map $master_name]
    incr q_only
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach { pin net } $pins {
    set iterm [$scan_flop findITerm $pin]
    if { $iterm ne "NULL" } {
      $iterm connect $net
    } elseif { [$net getITermCount] == 0 && [$net getBTermCount] == 0 } {
      odb::dbNet_destroy $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $pins D]
  if { $region ne "NULL" } { $region addInst $scan_flop }
  if { $dont_touch } { $scan_flop setDoNotTouch 1 }
  incr swapped
}
puts "scan flops: $swapped, $q_only of them without Q_N"

# The RTL's own scan flops keep their cells. Their scan pins leave the ties for the scan enable and,
# until stitching, their own data net.
set kept 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $scan_flop_kept } { continue }
  set data [[$inst findITerm D] getNet]
  foreach { pin net } [list SCE $scan_enable SCD $data] {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  incr kept
}
puts "scan flops from the RTL joined: $kept"

# CLOCK GATES
# Gates that synthesis added have their test enable tied off, and the wrapped ones should already
# be on the scan enable.
set gates 0
set joined 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } { continue }
  incr gates
  set test_enable [$inst findITerm SCE]
  if { [$test_enable getNet] ne $scan_enable } {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
  }
}
puts "clock gates: $gates, $joined of them joined to the scan enable"

# Tie cells left without loads by the joins go
foreach inst [$block getInsts] {
  if { ![string match sg13g2_tie* [[$inst getMaster] getName]] } { continue }
  set net [[$inst getFirstOutput] getNet]
  if { $net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0 } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
global_connect

# CHECKPOINT
write_db $::env(OUT)/$top.odb
write_def $::env(OUT)/$top.def
