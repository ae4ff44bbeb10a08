set branch_layers {Metal1 Metal2 Metal3 Metal4}
set branch_cut_layers {Via1 Via2 Via3}

# PRINTS
# The raw wire data of a net, entry by entry, changes with any move, split or reorder of its wire
proc wire_print { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } { return {} }
  set print {}
  set count [$wire length]
  for { set i 0 } { $i < $count } { incr i } { append print [$wire getOpcode $i] , [$wire getData $i] " " }
  return $print
}

proc special_print { net } {
  set print {}
  foreach swire [$net getSWires] {
    append print "[$swire getWireType]:"
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } { set via [$box getBlockVia] }
        append print " [$via getName]"
      } else {
        append print " [[$box getTechLayer] getName]"
      }
      append print " [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
    }
    append print ";"
  }
  return $print
}

proc layout_prints { block } {
  set prints [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    dict set prints wire:$name [wire_print $net]
    dict set prints special:$name [special_print $net]
    set rule [$net getNonDefaultRule]
    dict set prints flags:$name "[$net isSpecial] [$net getSigType] [$net getWireType] [expr { $rule eq "NULL" ? "-" : [$rule getName] }]"
  }
  foreach inst [$block getInsts] {
    dict set prints cell:[$inst getName] \
      "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
  foreach bterm [$block getBTerms] { dict set prints port:[$bterm getName] [[$bterm getNet] getName] }
  return $prints
}

# SHAPES
proc wire_shapes { wire } {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } { set via [$shape getVia] }
      lappend shapes [list via $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      lappend shapes [list layer [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc shape_names { shapes } {
  lmap shape $shapes { lreplace $shape 1 1 [[lindex $shape 1] getName] }
}

# Layers that a wire shape touches: a via counts by its own boxes
proc shape_layers { shape } {
  lassign $shape kind object
  if { $kind eq "layer" } { return [list [$object getName]] }
  set layers {}
  foreach box [$object getBoxes] { lappend layers [[$box getTechLayer] getName] }
  return [lsort -unique $layers]
}

proc touches_any { boxes x0 y0 x1 y1 } {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $bx0 <= $x1 && $bx1 >= $x0 && $by0 <= $y1 && $by1 >= $y0 } { return 1 }
  }
  return 0
}

# Pin boxes grown by a margin that covers Metal1 spacing and minimum area around them
proc pin_boxes { iterms } {
  set margin [expr { [[ord::get_db_tech] getDbUnitsPerMicron] / 2 }]
  lmap iterm $iterms {
    set box [$iterm getBBox]
    list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]
  }
}

# Shapes outside Metal1 to Metal4 and their vias, by name, which no routed net may gain or lose
proc high_shapes { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } { return {} }
  set high {}
  foreach shape [wire_shapes $wire] {
    foreach layer [shape_layers $shape] {
      if { $layer ni $::branch_layers && $layer ni $::branch_cut_layers } {
        lappend high [lreplace $shape 1 1 [[lindex $shape 1] getName]]
        break
      }
    }
  }
  return [lsort $high]
}

# The joined net's wire shape on Metal1 to Metal4 nearest to the spare pin's centre. Metal1 on the
# net's other pins does not count, nor a piece shorter than branch_target_length: a via's landing or a
# short jog gives the branch no room to end inside it, and it then only touches the old metal.
set branch_target_length 2.0
proc nearest_shape { wire iterm pins } {
  set shortest [expr { round($::branch_target_length * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
  set pin [$iterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set best {}
  foreach shape [wire_shapes $wire] {
    lassign $shape kind layer x0 y0 x1 y1
    if { $kind ne "layer" || [$layer getName] ni $::branch_layers } { continue }
    if { [$layer getName] eq "Metal1" && [touches_any $pins $x0 $y0 $x1 $y1] } { continue }
    if { max($x1 - $x0, $y1 - $y0) < $shortest } { continue }
    set gap [expr { max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1) }]
    if { $best eq "" || $gap < [lindex $best 0] } { set best [list $gap $layer $x0 $y0 $x1 $y1] }
  }
  return $best
}

# WIRE OPERATIONS
# A wire read into a list of steps that name layers, vias and pins, so that it can be written
# again after the design has gone back to its snapshot
proc wire_ops { wire } {
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } { break }
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        if { [$decoder getRule] ne "NULL" } { error "branch_route: a routed wire carries a non-default rule" }
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_POINT {
        lappend ops [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend ops [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend ops [list rect {*}[$decoder getRect]]
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list iterm "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      } \
      $odb::dbWireDecoder_BTERM {} \
      $odb::dbWireDecoder_RULE {} \
      default { error "branch_route: wire step $op is not expected in a routed branch" }
  }
  return $ops
}

# Writes the steps into the net's wire, behind what is there; the old entries stay untouched
proc add_wire_ops { net ops } {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if { $wire eq "NULL" } {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  set junctions [dict create]
  foreach step $ops {
    set args [lassign $step kind]
    switch -- $kind {
      path { $encoder newPath [$tech findLayer [lindex $args 0]] [lindex $args 1] }
      junction { $encoder newPath [dict get $junctions [lindex $args 0]] [lindex $args 1] }
      point {
        lassign $args x y id
        dict set junctions $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $args x y ext id
        dict set junctions $id [$encoder addPoint $x $y $ext]
      }
      tech_via {
        lassign $args name id
        dict set junctions $id [$encoder addTechVia [$tech findVia $name]]
      }
      via {
        lassign $args name id
        dict set junctions $id [$encoder addVia [$block findVia $name]]
      }
      rect { $encoder addRect {*}$args }
      iterm { $encoder addITerm [$block findITerm [lindex $args 0]] }
    }
  }
  $encoder end
}

# A branch path that lies wholly on old metal of its layer adds nothing, and the router's wiring
# check counts it as an overlap with the old path: such paths are left out. The router writes one
# path for each straight piece, so a path is dropped whole or kept whole.
proc inside_any { rects x0 y0 x1 y1 } {
  foreach rect $rects {
    lassign $rect rx0 ry0 rx1 ry1
    if { $x0 >= $rx0 && $y0 >= $ry0 && $x1 <= $rx1 && $y1 <= $ry1 } { return 1 }
  }
  return 0
}

proc drop_covered_paths { ops old_shapes tech } {
  set old_rects [dict create]
  foreach shape $old_shapes {
    lassign $shape kind object x0 y0 x1 y1
    if { $kind eq "layer" } { dict lappend old_rects [$object getName] [list $x0 $y0 $x1 $y1] }
  }
  set paths {}
  foreach step $ops {
    if { [lindex $step 0] in {path junction} } { lappend paths [list $step] } else { lset paths end [concat [lindex $paths end] [list $step]] }
  }
  set referenced {}
  foreach step $ops { if { [lindex $step 0] eq "junction" } { lappend referenced [lindex $step 1] } }
  set kept {}
  set dropped 0
  foreach path $paths {
    set head [lindex $path 0]
    set points [lrange $path 1 end]
    set covered [expr { [lindex $head 0] eq "path" && [llength $points] >= 2 && [dict exists $old_rects [lindex $head 1]] }]
    if { $covered } {
      set layer [$tech findLayer [lindex $head 1]]
      set half [expr { [$layer getWidth] / 2 }]
      set previous {}
      foreach step $points {
        if { [lindex $step 0] ni {point point_ext} || [lindex $step end] in $referenced } { set covered 0; break }
        set ext [expr { [lindex $step 0] eq "point_ext" ? [lindex $step 3] : $half }]
        set point [list [lindex $step 1] [lindex $step 2] $ext]
        if { $previous ne "" } {
          lassign $previous xa ya exta
          lassign $point xb yb extb
          if { $ya == $yb } {
            set rect [list [expr { min($xa - $exta, $xb - $extb) }] [expr { $ya - $half }] [expr { max($xa + $exta, $xb + $extb) }] [expr { $ya + $half }]]
          } else {
            set rect [list [expr { $xa - $half }] [expr { min($ya - $exta, $yb - $extb) }] [expr { $xa + $half }] [expr { max($ya + $exta, $yb + $extb) }]]
          }
          if { ![inside_any [dict get $old_rects [lindex $head 1]] {*}$rect] } { set covered 0; break }
        }
        set previous $point
      }
    }
    if { $covered } {
      incr dropped
    } else {
      set kept [concat $kept $path]
    }
  }
  return [list $kept $dropped]
}

# SCRATCH STATE OF A JOINED NET
# The net keeps only its spare pin and a temporary port on its nearest old shape, so that the
# router draws the branch alone. Its old wire becomes special wire of the net, which holds the old
# shapes in place as same-net metal. Metal1 over the pins that were taken off is left out, since
# the router counts it as a short to those pins, and a Via1 there keeps only its Metal2.
proc hold_joined_net { net spare index } {
  set wire [$net getWire]
  if { $wire eq "NULL" } { error "branch_route: joined net [$net getName] has no wire" }
  set others [lsearch -all -inline -not -exact [$net getITerms] $spare]
  set pins [pin_boxes $others]
  set target [nearest_shape $wire $spare $pins]
  if { $target eq "" } { error "branch_route: joined net [$net getName] has no shape on [join $::branch_layers {, }]" }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    lassign $shape kind object x0 y0 x1 y1
    if { $kind eq "layer" } {
      if { [$object getName] eq "Metal1" && [touches_any $pins $x0 $y0 $x1 $y1] } { continue }
      odb::dbSBox_create $swire $object $x0 $y0 $x1 $y1 NONE
      continue
    }
    set origin_x [expr { $x0 - [[$object getBBox] xMin] }]
    set origin_y [expr { $y0 - [[$object getBBox] yMin] }]
    set over_pin 0
    foreach box [$object getBoxes] {
      if { [[$box getTechLayer] getName] ne "Metal1" } { continue }
      if { [touches_any $pins [expr { $origin_x + [$box xMin] }] [expr { $origin_y + [$box yMin] }] \
              [expr { $origin_x + [$box xMax] }] [expr { $origin_y + [$box yMax] }]] } { set over_pin 1 }
    }
    if { !$over_pin } {
      odb::dbSBox_create $swire $object $origin_x $origin_y NONE
      continue
    }
    foreach box [$object getBoxes] {
      if { [[$box getTechLayer] getType] ne "ROUTING" || [[$box getTechLayer] getName] eq "Metal1" } { continue }
      odb::dbSBox_create $swire [$box getTechLayer] [expr { $origin_x + [$box xMin] }] [expr { $origin_y + [$box yMin] }] \
        [expr { $origin_x + [$box xMax] }] [expr { $origin_y + [$box yMax] }] NONE
    }
  }
  odb::dbWire_destroy $wire

  $net setDoNotTouch 0
  foreach iterm $others {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
  }
  lassign $target gap layer x0 y0 x1 y1
  set bterm [odb::dbBTerm_create $net branch_target_$index]
  $bterm setIoType OUTPUT
  $bterm setSigType SIGNAL
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  return [list [$layer getName] $x0 $y0 $x1 $y1 $gap]
}

# ROUTING
# renew lists the nets routed anew, whose old wire goes. joins holds pairs of a net and a spare pin
# (INST/PIN) that is already connected to it.
# The router moves and rips up wires of nets that it was not asked to route, and a joined net's old
# wire among them, so it works on a scratch state in which every other net is special and each joined
# net carries its old shapes as special wire. Its wiring of the routed nets is read off, the design
# goes back to the snapshot, and that wiring is written in again, a branch behind the joined net's
# old wire data.
proc route_branches { renew joins args } {
  array set option [list -layers Metal2-Metal4 -seed 1 -reports . -snapshot branch_route_base]
  array set option $args
  set block [ord::get_db_block]
  set start [clock milliseconds]

  # INPUTS
  set joined_names {}
  foreach { name pin } $joins {
    set net [$block findNet $name]
    set iterm [$block findITerm $pin]
    if { $net eq "NULL" || $iterm eq "NULL" } { error "branch_route: no net $name or no pin $pin" }
    if { [$iterm getNet] ne $net } { error "branch_route: $pin is not connected to $name" }
    if { $name in $renew } { error "branch_route: $name is both joined and routed anew" }
    if { [$net getWire] eq "NULL" } { error "branch_route: joined net $name has no wire" }
    lappend joined_names $name
  }
  foreach name $renew {
    if { [$block findNet $name] eq "NULL" } { error "branch_route: no net $name" }
  }
  set routed_names [lsort -unique [concat $renew $joined_names]]

  set before [dict merge [layout_prints $block] [routed_prints $block $routed_names]]
  set old_shapes [dict create]
  foreach name $joined_names { dict set old_shapes $name [wire_shapes [[$block findNet $name] getWire]] }
  save_snapshot -replace $option(-snapshot)
  if { [catch { scratch_route $renew $joins $routed_names $joined_names $old_shapes [array get option] } scratch] } {
    set trace $::errorInfo
    restore_snapshot $option(-snapshot)
    delete_snapshot $option(-snapshot)
    error "branch_route: scratch route failed, design restored: $scratch" $trace
  }
  lassign $scratch ops scratch_markers

  # BACK TO THE SNAPSHOT
  restore_snapshot $option(-snapshot)
  delete_snapshot $option(-snapshot)
  set block [ord::get_db_block]
  remove_wires $block $renew
  dict for { name steps } $ops { add_wire_ops [$block findNet $name] $steps }
  set route_ms [expr { [clock milliseconds] - $start }]

  set after [dict merge [layout_prints $block] [routed_prints $block $routed_names]]
  set added [verify_layout $before $after $renew $joined_names]
  set report [check_routing $routed_names $option(-reports)]
  dict set report added_entries $added
  dict set report scratch_markers $scratch_markers
  dict set report route_ms $route_ms
  dict set report total_ms [expr { [clock milliseconds] - $start }]
  return $report
}

# SCRATCH DESIGN
proc remove_wires { block names } {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  }
}

proc scratch_route { renew joins routed_names joined_names old_shapes options } {
  array set option $options
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  global_route -start_incremental
  remove_wires $block $renew
  set index 0
  foreach { name pin } $joins {
    lassign [hold_joined_net [$block findNet $name] [$block findITerm $pin] $index] layer x0 y0 x1 y1 gap
    puts [format "branch from %s to %s on %s at (%.2f %.2f) - (%.2f %.2f), %.1f um away" $pin $name $layer \
      [expr { double($x0) / $dbu }] [expr { double($y0) / $dbu }] [expr { double($x1) / $dbu }] \
      [expr { double($y1) / $dbu }] [expr { double($gap) / $dbu }]]
    incr index
  }
  set held 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getName] in $routed_names } { continue }
    $net setSpecial
    incr held
  }
  set_net_routing -layers $option(-layers) $routed_names
  global_route -end_incremental
  detailed_route -output_drc $option(-reports)/branch_drc.rpt -or_seed $option(-seed) -verbose 1 -skip_antennas \
    -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $option(-layers) -] end]
  set scratch_markers [detailed_route_num_drvs]
  puts "branch route: $held nets held, [llength $routed_names] routed, $scratch_markers markers"
  if { $scratch_markers } { error "the router left $scratch_markers markers with seed $option(-seed)" }

  set ops [dict create]
  foreach name $routed_names {
    set net [$block findNet $name]
    set wire [$net getWire]
    # A tie net whose every load went to the change keeps its cell and no wire
    if { $wire eq "NULL" && [$net getITermCount] + [$net getBTermCount] < 2 } { continue }
    if { $wire eq "NULL" } { error "branch_route: the router left $name without wire" }
    set steps [wire_ops $wire]
    if { $name in $joined_names } {
      lassign [drop_covered_paths $steps [dict get $old_shapes $name] [[$block getDataBase] getTech]] steps dropped
      if { $dropped } { puts "branch to $name: $dropped paths on old metal left out" }
    }
    dict set ops $name $steps
  }
  return [list $ops $scratch_markers]
}

# CHECKS
# Any difference but the routed nets' wires is a fault, and so is a shape outside Metal1 to Metal4
# and their vias that a routed net gains or loses. A joined net's old wire data must stand unchanged
# at the head of its new wire.
proc routed_prints { block names } {
  set prints [dict create]
  foreach name $names { dict set prints high:$name [high_shapes [$block findNet $name]] }
  return $prints
}

proc verify_layout { before after renew joined } {
  set faults {}
  set routed [concat $renew $joined]
  dict for { key value } $before {
    set name [join [lrange [split $key :] 1 end] :]
    if { ![dict exists $after $key] } {
      lappend faults "$key is gone"
    } elseif { [string match wire:* $key] && $name in $routed } {
      continue
    } elseif { [dict get $after $key] ne $value } {
      lappend faults "$key changed"
    }
  }
  dict for { key value } $after {
    if { [dict exists $before $key] } { continue }
    set name [join [lrange [split $key :] 1 end] :]
    if { $name ni $renew || ![regexp {^(wire|special|flags|high):} $key] } { lappend faults "$key is new" }
  }
  set added 0
  foreach name $joined {
    set old [dict get $before wire:$name]
    set new [dict get $after wire:$name]
    if { [string first $old $new] != 0 } {
      lappend faults "old wire data of joined net $name changed"
    } else {
      incr added [llength [string range $new [string length $old] end]]
    }
  }
  foreach name $renew {
    if { ![dict exists $before high:$name] && [dict exists $after high:$name] && [dict get $after high:$name] ne "" } {
      lappend faults "new net $name has shapes above Metal4"
    }
    incr added [llength [dict get $after wire:$name]]
  }
  if { [llength $faults] } {
    error "branch_route: [llength $faults] faults\n  [join [lrange $faults 0 49] "\n  "]"
  }
  return $added
}

# The router's own check of the whole design, its wiring check for opens, and antennas on the
# routed nets. Markers and opens are faults; antenna nets are returned for diodes.
proc check_routing { names reports } {
  detailed_route -check_only -output_drc $reports/check_drc.rpt -verbose 0
  set markers [detailed_route_num_drvs]
  set opens [check_wiring]
  set antenna_nets {}
  set index 0
  foreach name $names {
    if { [check_antennas -net $name -report_file $reports/antenna_$index.rpt] > 0 } { lappend antenna_nets $name }
    incr index
  }
  if { $markers || $opens } { error "branch_route: $markers router markers, $opens wiring faults" }
  return [dict create markers $markers opens $opens antenna_nets $antenna_nets]
}

# ANTENNA DIODES
# Each net that breaks the antenna rule after its branch is joined to the free spare diode nearest
# to its anchor pin (the spare pin of its branch, else its first pin), and that join is routed as a
# branch of its own.
proc free_diodes { block master } {
  set diodes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master } { continue }
    if { [[$inst findITerm A] getNet] eq "NULL" } { lappend diodes $inst }
  }
  return $diodes
}

proc protect_branches { antenna_nets anchors master args } {
  set block [ord::get_db_block]
  set diodes [free_diodes $block $master]
  set joins {}
  foreach name $antenna_nets {
    if { [dict exists $anchors $name] } {
      set anchor [[$block findITerm [dict get $anchors $name]] getBBox]
    } else {
      set anchor [[lindex [[$block findNet $name] getITerms] 0] getBBox]
    }
    set best {}
    foreach diode $diodes {
      set box [$diode getBBox]
      set distance [expr { abs([$box xMin] - [$anchor xMin]) + abs([$box yMin] - [$anchor yMin]) }]
      if { $best eq "" || $distance < [lindex $best 0] } { set best [list $distance $diode] }
    }
    if { $best eq "" } { error "branch_route: no free $master left for $name" }
    set diode [lindex $best 1]
    set diodes [lsearch -all -inline -not -exact $diodes $diode]
    $diode setDoNotTouch 0
    [$diode findITerm A] connect [$block findNet $name]
    lappend joins $name [$diode getName]/A
    puts "diode [$diode getName] joins $name"
  }
  set report [route_branches {} $joins {*}$args]
  if { [llength [dict get $report antenna_nets]] } {
    error "branch_route: antenna violations left on [join [dict get $report antenna_nets] {, }]"
  }
  dict set report diode_joins $joins
  return $report
}
