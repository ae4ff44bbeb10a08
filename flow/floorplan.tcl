source flow/settings.tcl
source flow/pads.tcl

# NETLIST
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc microns { value } { return [expr { double($value) / $::dbu }] }
proc master_width { name } { return [microns [[$::db findMaster $name] getWidth]] }
proc snap_up { value step } { return [expr { ceil($value / $step - 1e-9) * $step }] }
proc snap_down { value step } { return [expr { floor($value / $step + 1e-9) * $step }] }

# RING NEED
# A supply pad gets an I/O filler on each side, and two supply pads side by side share one
set supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set filler_width [master_width $supply_filler]
set corner_size [master_width sg13g2_Corner]
set pad_height [microns [[$db findMaster sg13g2_IOPadIn] getHeight]]
set side_need 0.0
foreach side [dict keys $pad_sides] {
  set offsets {}
  set position 0.0
  set previous_supply 0
  foreach name [dict get $pad_sides $side] {
    set master [[$block findInst $name] getMaster]
    set supply [expr { [$master getName] in $supply_masters }]
    if { $supply || $previous_supply } { set position [expr { $position + $filler_width }] }
    lappend offsets $position
    set position [expr { $position + [microns [$master getWidth]] }]
    set previous_supply $supply
  }
  if { $previous_supply } { set position [expr { $position + $filler_width }] }
  dict set pad_offsets $side $offsets
  dict set side_length $side $position
  set side_need [expr { max($side_need, $position) }]
}
set ring_margin [expr { $io_offset + $pad_height + $core_margin }]
set ring_die [expr { 2 * ($io_offset + $corner_size) + $side_need }]
set ring_core [expr { $ring_die - 2 * $ring_margin }]

# CORE NEED
# Flops count at the size of their scan twins, which replace them before placement, and the cells
# get the allowance that placement adds, since the placed design is held to the utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  } elseif { [$master isCore] } {
    set name [$master getName]
    if { [dict exists $scan_flop_q_only_map $name] && [[$inst findITerm Q_N] getNet] eq "NULL" } {
      set master [$db findMaster [dict get $scan_flop_q_only_map $name]]
    } elseif { [dict exists $scan_flop_map $name] } {
      set master [$db findMaster [dict get $scan_flop_map $name]]
    }
    set cell_area [expr { $cell_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  }
}
set keepout_area [expr { $keepout_size * $keepout_size }]
set placed_area [expr { $cell_area * (1 + $placement_allowance) }]
set area_core [expr { sqrt(($placed_area + $macro_area) / $core_utilization + $keepout_area) }]

# DIE AND CORE
# The core is square, and its corners lie on the Metal1 to Metal5 track grid. Its side is a whole
# number of rows and sites, so that the rows fill it and the keep-out lies in its true corner.
set core_origin [snap_up $ring_margin 3.36]
set core_size [snap_up [expr { max($ring_die - 2 * $core_origin, $area_core) }] 30.24]
# A grade of a fixed outline keeps that core, whatever its cells need
if { [info exists fixed_core_size] } { set core_size $fixed_core_size }
set die_size [expr { $core_size + 2 * $core_origin }]
set core_end [expr { $core_origin + $core_size }]
set utilization [expr { 100.0 * ($placed_area + $macro_area) / ($core_size * $core_size - $keepout_area) }]
puts [format "pads: longest side %.1f um, die %.1f um, core %.1f um" $side_need $ring_die $ring_core]
puts [format "cells %.0f um2 with scan flops, %.0f um2 placed, macros %.0f um2: core %.1f um at %.0f%%" \
  $cell_area $placed_area $macro_area $area_core [expr { 100 * $core_utilization }]]
puts [format "die %.2f um, core %.2f um from %.2f, placed utilization %.1f%% of the core less the keep-out" \
  $die_size $core_size $core_origin $utilization]
initialize_floorplan -site $site -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_origin $core_origin $core_end $core_end]

# SUPPLY NETS
# Set before the ring abuts, so that the pads' rails join these nets
add_global_connection -net VDD -pin_pattern {^(VDD|vdd|VDD!|VDDARRAY!)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|vss|VSS!)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# PAD RING
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite \
  -offset $io_offset
foreach { side row } { south IO_SOUTH east IO_EAST north IO_NORTH west IO_WEST } {
  set names [dict get $pad_sides $side]
  set offsets [dict get $pad_offsets $side]
  foreach item [$block getRows] {
    if { [$item getName] eq $row } { set box [$item getBBox] }
  }
  if { $side in {south north} } {
    set row_start [microns [$box xMin]]
    set row_length [microns [$box getDX]]
  } else {
    set row_start [microns [$box yMin]]
    set row_length [microns [$box getDY]]
  }
  set count [llength $names]
  # Spare length is shared out evenly between the pads, in whole sites
  set spare [expr { floor(($row_length - [dict get $side_length $side]) / ($count + 1)) }]
  foreach name $names offset $offsets index [lsearch -all $names *] {
    set width [microns [[[$block findInst $name] getMaster] getWidth]]
    set along [expr { $offset + ($index + 1) * $spare }]
    # North and west count from their far end
    if { $side in {north west} } { set along [expr { $row_length - $along - $width }] }
    place_pad -row $row -location [expr { $row_start + $along }] $name
  }
}
place_corners sg13g2_Corner
foreach row {IO_SOUTH IO_EAST IO_NORTH IO_WEST} { place_io_fill -row $row {*}$io_fillers }
connect_by_abutment
set pads [lmap inst [$block getInsts] { expr { [string match sg13g2_IOPad* [[$inst getMaster] getName]] ? [$inst getName] : [continue] } }]
place_bondpad -bond $bondpad -offset $bondpad_offset $pads
remove_io_rows

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch [lindex $track_pitch 0] -y_pitch [lindex $track_pitch 1] -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks

# MACROS
# Bank b serves pages whose low bits are b: banks 0 and 1 take the south quadrants, 2 and 3 the
# north ones. In each pair the 32-bit macro lies on the column side. Macro pins are on the bottom
# edge, so the south row is mirrored to face the spine.
set center [expr { ($core_origin + $core_end) / 2 }]
set spine_low [expr { $center - $spine_height / 2 }]
set spine_high [expr { $center + $spine_height / 2 }]
set column_low [expr { $center - $column_width / 2 }]
set column_high [expr { $center + $column_width / 2 }]
set macros {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  if { ![regexp {u_bank([0-3])\.u_ram_(lo|hi)} $name -> bank half] } {
    # The routing table sits in the spine between the two west banks, clear of the trunk's branches
    set x [snap_down [expr { $column_low - $width - $table_gap }] 0.48]
    set y [expr { $core_origin + [snap_down [expr { $center - $height / 2 - $core_origin }] 3.78] }]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    continue
  }
  # Corners go on the site and row grid, away from the column, so that a pair never overlaps
  set east [expr { $bank % 2 }]
  set north [expr { $bank / 2 }]
  set lo_width [master_width RM_IHPSG13_1P_1024x32_c2_bm_bist]
  if { $east } {
    set x [snap_up $column_high 0.48]
    if { $half eq "hi" } { set x [snap_up [expr { $x + $lo_width + $bank_pair_gap }] 0.48] }
  } else {
    set x [snap_down [expr { $column_low - $lo_width }] 0.48]
    if { $half eq "hi" } { set x [snap_down [expr { $x - $bank_pair_gap - $width }] 0.48] }
  }
  if { $north } {
    set y [expr { $core_origin + [snap_up [expr { $spine_high - $core_origin }] 3.78] }]
  } else {
    set y [expr { $core_origin + [snap_down [expr { $spine_low - $height - $core_origin }] 3.78] }]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation [expr { $north ? "R0" : "MX" }] -exact
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.2f %.2f to %.2f %.2f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ROWS AND HALOS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $macros {
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr { max($core_origin, [microns [$box xMin]] - $macro_halo) }] \
    [expr { max($core_origin, [microns [$box yMin]] - $macro_halo) }] \
    [expr { min($core_end, [microns [$box xMax]] + $macro_halo) }] \
    [expr { min($core_end, [microns [$box yMax]] + $macro_halo) }]]
}

# KEEP-OUT
# The corner for the temperature sensor and process monitor takes no cells, wires or grid on any
# layer.
set keepout [list [expr { $core_end - $keepout_size }] [expr { $core_end - $keepout_size }] $core_end $core_end]
create_blockage -region $keepout
foreach layer [[$db getTech] getLayers] {
  if { [$layer getType] in {ROUTING CUT} } { create_obstruction -region $keepout -layer [$layer getName] }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  # Rows under the keep-out, and the row whose rail would touch it, are cut back to its west edge
  if { [microns [$box yMax]] > [lindex $keepout 1] - $rail_width && [microns [$box xMax]] > [lindex $keepout 0] } {
    set sites [expr { int(([lindex $keepout 0] - [microns [$box xMin]]) / [microns [[$row getSite] getWidth]]) }]
    set origin [$row getOrigin]
    set name [$row getName]
    set site_master [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if { $sites > 0 } {
      odb::dbRow_create $block $name $site_master {*}$origin $orient HORIZONTAL $sites $spacing
    }
  }
}

# COLUMN
# The channel between the west and east banks carries the north and south ports' buses and the
# clock trunk. Its blockage is soft: global placement keeps logic out, and repair buffers may go in.
# The spine between the bank rows takes logic and gets no blockage.
set bank_low [expr { $spine_low - [microns [[$db findMaster RM_IHPSG13_1P_1024x32_c2_bm_bist] getHeight]] }]
set bank_high [expr { $spine_high + [microns [[$db findMaster RM_IHPSG13_1P_1024x32_c2_bm_bist] getHeight]] }]
create_blockage -soft -region [list $column_low $bank_low $column_high $spine_low]
create_blockage -soft -region [list $column_low $spine_high $column_high $bank_high]

# PORT REGIONS
# The boundary registers of each port, clocked by the port clock, are held in a strip along its
# own pads.
set port_clock [[$block findITerm u_core.u_clkrst.u_port_clkmux.u_cell/X] getNet]
foreach { side link } $side_links {
  set low 1e9
  set high -1e9
  foreach name [dict get $pad_sides $side] {
    if { ![string match u_pad_link${link}_* $name] } { continue }
    set box [[$block findInst $name] getBBox]
    set along [expr { $side in {south north} ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]] }]
    set low [expr { min($low, [microns [lindex $along 0]]) }]
    set high [expr { max($high, [microns [lindex $along 1]]) }]
  }
  # Strips end at the core and at the keep-out
  set low [expr { max($low, $core_origin) }]
  set high [expr { min($high, $core_end) }]
  if { $side in {north east} } { set high [expr { min($high, $core_end - $keepout_size) }] }
  switch $side {
    south { set box [list $low $core_origin $high [expr { $core_origin + $boundary_depth }]] }
    north { set box [list $low [expr { $core_end - $boundary_depth }] $high $core_end] }
    east { set box [list [expr { $core_end - $boundary_depth }] $low $core_end $high] }
    west { set box [list $core_origin $low [expr { $core_origin + $boundary_depth }] $high] }
  }
  set region [odb::dbRegion_create $block port$link]
  odb::dbBox_create $region {*}[lmap value $box { expr { round($value * $dbu) } }]
  set count 0
  foreach iterm [$port_clock getITerms] {
    set inst [$iterm getInst]
    if { [regexp "^u_core\\.u_(rx|tx)$link\\." [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]] } {
      $region addInst $inst
      incr count
    }
  }
  puts [format "port %d: %d boundary registers in %.1f %.1f %.1f %.1f" $link $count {*}$box]
}

# CHECKPOINT
write_db $::env(OUT)/$top.odb
write_def $::env(OUT)/$top.def
