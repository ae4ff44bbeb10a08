source flow/settings.tcl
source flow/load.tcl

# SCAN FLOPS
# Each flop is rebuilt as its scan twin under the same name, on the same nets and in the same
# region. The scan input takes the flop's own data net until the chains are stitched after global
# placement.
set scan_enable [[$block findITerm u_pad_scan_en/p2c] getNet]
set swapped 0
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
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $master_name]] $name]
  foreach { pin net } $pins { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $pins D]
  if { $region ne "NULL" } { $region addInst $scan_flop }
  if { $dont_touch } { $scan_flop setDoNotTouch 1 }
  incr swapped
}
puts "scan flops: $swapped"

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
