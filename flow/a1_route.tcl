# A1 routing of the touched nets, every other wire held

source flow/common.tcl
source flow/a1_settings.tcl

# Read the patched layout from its DEF into a scratch session. The router
# moves neighbouring wires, clock trunks too, to make way for new ones, and
# neither FIXED wires nor dont_touch stop it. Every net that the patch did
# not touch is therefore made special, with its wires as special shapes,
# which the router leaves in place. Loaded from the database, this
# conversion crashes the router, so the scratch session starts from DEF.
set start [clock seconds]
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/12_patch.def
set block [ord::get_db_block]
set touched {}
set pruned {}
set file [open $::env(BUILD_DIR)/a1_nets.txt]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  dict set touched [lindex $line 0] 1
  if {[lindex $line 2] eq "pruned"} {
    dict set pruned [lindex $line 0] {}
  }
}
close $file
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    fail "touched net $name is not in the patched DEF"
  }
}

# A wire cut back from a dead end to a via on a held layer leaves that
# via's pad alone, under the minimum area of the patch's layer (the M4
# pad of restart_known's M5 jog on the current A0). Such a wire is cut to
# a stub of the layer's minimum area instead, from the via towards the
# dead end, and held from then on. Returns the stub, or nothing where the
# wire does not reach a held via.
proc held_stub {item dead held_points} {
  lassign $item element ends fixed
  if {[lindex $element 0] ne "wire"} {
    return ""
  }
  lassign $element kind layer x0 y0 ext0 x1 y1 ext1
  set start [lsearch -inline -not -exact [lrange $ends 0 1] $dead]
  if {$start eq "" || ![dict exists $held_points $start]} {
    return ""
  }
  lassign [split $start ,] name x y
  set width [$layer getWidth]
  set length [expr {int(ceil([$layer getArea] / double($width)))}]
  set pitch [$layer getPitch]
  set length [expr {(($length + $pitch - 1) / $pitch) * $pitch}]
  lassign [expr {$x == $x0 && $y == $y0 ? [list $x1 $y1] : [list $x0 $y0]}] far_x far_y
  set span [expr {abs($far_x - $x) + abs($far_y - $y)}]
  if {$span <= $length} {
    return ""
  }
  set end_x [expr {$x + ($far_x > $x ? $length : ($far_x < $x ? -$length : 0))}]
  set end_y [expr {$y + ($far_y > $y ? $length : ($far_y < $y ? -$length : 0))}]
  set half [expr {$width / 2}]
  set stub [list wire $layer $x $y $half $end_x $end_y $half]
  return [list $stub [list $start $name,$end_x,$end_y] 1]
}

# Return the layer of a wire shape, a via by its cut layer
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc shape_layer {shape} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getName]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      return [[$box getTechLayer] getName]
    }
  }
}

# Return the entries of the named nets in a DEF's NETS section
proc pick_entries {path names} {
  set file [open $path]
  set entries {}
  set inside 0
  set name ""
  while {[gets $file line] >= 0} {
    if {!$inside} {
      set inside [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s+- (\S+)} $line -> next]} {
      set name [expr {[dict exists $names $next] ? $next : ""}]
    }
    if {$name ne ""} {
      dict append entries $name "$line\n"
    }
  }
  close $file
  return $entries
}

# Return the elements of one routing statement of a DEF: wires (wire,
# layer, two points, their extensions), vias (via, x, y) and patches
# (rect, layer, box)
proc statement_elements {statement} {
  set tech [[ord::get_db] getTech]
  set tokens [regexp -all -inline {\([^)]*\)|[^\s()]+} $statement]
  set layer [$tech findLayer [lindex $tokens 0]]
  set elements {}
  set point ""
  set rect 0
  for {set i 1} {$i < [llength $tokens]} {incr i} {
    set token [lindex $tokens $i]
    if {$token in {MASK STYLE TAPERRULE}} {
      incr i
      continue
    }
    if {$token in {TAPER VIRTUAL ;}} continue
    if {$token eq "RECT"} {
      set rect 1
      continue
    }
    if {[string index $token 0] eq "("} {
      set values [string trim $token "() "]
      if {$rect} {
        lassign $point x y
        lappend elements [list rect $layer $x $y {*}$values]
        set rect 0
        continue
      }
      lassign $values x y ext
      if {$x eq "*"} {
        set x [lindex $point 0]
      }
      if {$y eq "*"} {
        set y [lindex $point 1]
      }
      if {$ext eq ""} {
        set ext [expr {[$layer getWidth] / 2}]
      }
      if {$point ne ""} {
        lappend elements [list wire $layer {*}$point $x $y $ext]
      }
      set point [list $x $y $ext]
      continue
    }
    set via [$tech findVia $token]
    if {$via eq "NULL"} {
      set via [[ord::get_db_block] findVia $token]
    }
    if {$via eq "NULL"} {
      fail "no via $token"
    }
    lassign $point x y
    lappend elements [list via $via $x $y]
    foreach box [$via getBoxes] {
      set box_layer [$box getTechLayer]
      if {[$box_layer getType] eq "ROUTING" && $box_layer ne $layer} {
        set next $box_layer
      }
    }
    set layer $next
  }
  return $elements
}

# Routing layers that a via joins, bottom first, and its cut layer
proc via_layers {via} {
  set routing {}
  set cut ""
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      set cut [$layer getName]
    } elseif {[$layer getName] ni $routing} {
      lappend routing [$layer getName]
    }
  }
  return [list {*}[lsort -command {apply {{a b} {
    expr {[[[[ord::get_db] getTech] findLayer $a] getRoutingLevel] - [[[[ord::get_db] getTech] findLayer $b] getRoutingLevel]}
  }}} $routing] $cut]
}

proc group_root {name} {
  upvar group group
  while {[dict get $group $name] ne $name} {
    set name [dict get $group $name]
  }
  return $name
}

# DEF statement of one element
proc element_statement {element} {
  set kind [lindex $element 0]
  if {$kind eq "via"} {
    lassign $element kind via x y
    return "[lindex [via_layers $via] 0] ( $x $y ) [$via getName]"
  }
  if {$kind eq "rect"} {
    lassign $element kind layer x y x0 y0 x1 y1
    return "[$layer getName] ( $x $y ) RECT ( $x0 $y0 $x1 $y1 )"
  }
  lassign $element kind layer x0 y0 ext0 x1 y1 ext1
  set half [expr {[$layer getWidth] / 2}]
  set first [expr {$ext0 == $half ? "( $x0 $y0 )" : "( $x0 $y0 $ext0 )"}]
  set second [expr {$ext1 == $half ? "( $x1 $y1 )" : "( $x1 $y1 $ext1 )"}]
  return "[$layer getName] $first $second"
}

# Prune the nets that lost pins, each a cluster's tie net or a net with a
# wire on a held layer, before they are routed. Their A0 wires stay, but
# for every branch that now leads to no pin of the net, which is cut back
# to where it joins the rest. The wires are a graph of points on layers,
# joined by wires and vias, and a point on a pin of the net is a terminal.
# A dead end that is no terminal loses its wire or via until none is
# left. Nothing on a held layer is cut. The router then starts from what is left, and on the
# candidate A0 kept 56 to 61 of the 62 to 64 wires and vias of the three
# tie nets beside the holding flops, where it had routed them anew.
set pruned_wires {}
set pruned_entries [pick_entries $::env(BUILD_DIR)/12_patch.def $pruned]
foreach name [dict keys $pruned] {
  set net [$block findNet $name]
  set text [dict get $pruned_entries $name]
  set statements {}
  if {[regexp {\+ ROUTED(.*)$} $text -> body]} {
    set body [string trim [string trimright $body " ;\n"]]
    set statements [lmap statement [split [regsub -all {\s+NEW\s+} $body \x01] \x01] {string trim $statement}]
  }

  # Elements, each with its points and whether it may go. A patch stands
  # at one point.
  set elements {}
  set points {}
  set element_statement {}
  set index 0
  foreach statement $statements {
    foreach element [statement_elements $statement] {
      lappend element_statement $index
      set kind [lindex $element 0]
      if {$kind eq "via"} {
        lassign $element kind via x y
        lassign [via_layers $via] bottom top cut
        set ends [list $bottom,$x,$y $top,$x,$y]
        set fixed [expr {$cut in $a1_held_layers}]
      } elseif {$kind eq "wire"} {
        lassign $element kind layer x0 y0 ext0 x1 y1
        set ends [list [$layer getName],$x0,$y0 [$layer getName],$x1,$y1]
        set fixed [expr {[$layer getName] in $a1_held_layers}]
      } else {
        lassign $element kind layer x y
        set ends [list [$layer getName],$x,$y]
        set fixed [expr {[$layer getName] in $a1_held_layers}]
      }
      foreach end $ends {
        dict set points $end 1
      }
      lappend elements [list $element $ends $fixed]
    }
    incr index
  }
  set original $elements

  # A wire also joins every point that lies on it between its ends
  set joined {}
  set number 0
  foreach item $elements {
    lassign $item element ends
    if {[lindex $element 0] eq "wire"} {
      lassign $element kind layer x0 y0 ext0 x1 y1
      foreach point [dict keys $points] {
        lassign [split $point ,] point_layer x y
        if {$point_layer ne [$layer getName] || $point in $ends} continue
        if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
          lappend ends $point
        }
      }
    }
    dict set joined $number $ends
    incr number
  }

  # Terminals: points on a pin that the net keeps
  set pins {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach item [$iterm getGeometries] {
      lassign $item layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins $boxes
  }
  set terminal {}
  foreach point [dict keys $points] {
    lassign [split $point ,] layer x y
    for {set p 0} {$p < [llength $pins]} {incr p} {
      foreach box [lindex $pins $p] {
        lassign $box box_layer x0 y0 x1 y1
        if {$box_layer eq $layer && $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          dict set terminal $point $p
        }
      }
    }
  }

  # Cut dead ends back
  set held_points {}
  foreach item $elements {
    if {[lindex $item 2]} {
      foreach end [lindex $item 1] {
        dict set held_points $end 1
      }
    }
  }
  set alive {}
  dict for {number ends} $joined {
    dict set alive $number 1
  }
  # A patch counts toward no point's degree and goes with the last wire
  # or via at its point, because a patch on a via's end would otherwise
  # keep both alive as a dead end
  set cut 1
  while {$cut} {
    set cut 0
    set degree {}
    dict for {number unused} $alive {
      if {[lindex [lindex $elements $number] 0 0] eq "rect"} continue
      foreach end [dict get $joined $number] {
        dict incr degree $end
      }
    }
    dict for {number unused} $alive {
      if {[lindex [lindex $elements $number] 2]} continue
      set patch [expr {[lindex [lindex $elements $number] 0 0] eq "rect"}]
      foreach end [dict get $joined $number] {
        set count [expr {[dict exists $degree $end] ? [dict get $degree $end] : 0}]
        if {$count == 1 - $patch && ![dict exists $terminal $end]} {
          set stub [held_stub [lindex $elements $number] $end $held_points]
          if {$stub ne ""} {
            lset elements $number $stub
            dict set joined $number [lindex $stub 1]
            dict set points [lindex $stub 1 1] 1
          } else {
            dict unset alive $number
          }
          set cut 1
          break
        }
      }
    }
  }

  # Check that what is left joins every pin
  set group {}
  foreach point [dict keys $points] {
    dict set group $point $point
  }
  for {set p 0} {$p < [llength $pins]} {incr p} {
    dict set group pin$p pin$p
  }
  dict for {number unused} $alive {
    set ends [dict get $joined $number]
    foreach end [lrange $ends 1 end] {
      dict set group [group_root $end] [group_root [lindex $ends 0]]
    }
  }
  dict for {point p} $terminal {
    dict set group [group_root $point] [group_root pin$p]
  }
  # Pins that no wire reached in A0 are new, and the branching below
  # joins them
  set roots {}
  set reached [lsort -unique [dict values $terminal]]
  for {set p 0} {$p < [llength $pins]} {incr p} {
    if {$p ni $reached} continue
    dict set roots [group_root pin$p] 1
  }
  if {[dict size $roots] > 1} {
    puts "pruning $name leaves its pins in [dict size $roots] parts, so it is routed anew"
    odb::dbWire_destroy [$net getWire]
    continue
  }

  # Write what is left as the net's wires, one path for each element,
  # which the router takes as the start of its route
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set kept 0
  for {set number 0} {$number < [llength $elements]} {incr number} {
    if {![dict exists $alive $number]} continue
    set element [lindex [lindex $elements $number] 0]
    set kind [lindex $element 0]
    if {$kind eq "rect"} {
      lassign $element kind layer x y x0 y0 x1 y1
      $encoder newPath $layer ROUTED
      $encoder addPoint $x $y
      $encoder addRect $x0 $y0 $x1 $y1
    } elseif {$kind eq "via"} {
      lassign $element kind via x y
      $encoder newPath [[[ord::get_db] getTech] findLayer [lindex [via_layers $via] 0]] ROUTED
      $encoder addPoint $x $y
      if {[$via getObjectType] eq "dbTechVia"} {
        $encoder addTechVia $via
      } else {
        $encoder addVia $via
      }
    } else {
      lassign $element kind layer x0 y0 ext0 x1 y1 ext1
      $encoder newPath $layer ROUTED
      $encoder addPoint $x0 $y0 $ext0
      $encoder addPoint $x1 $y1 $ext1
    }
    incr kept
  }
  $encoder end
  puts "pruned $name to $kept of [llength $elements] wires and vias"

  # Keep the wires that are left as DEF statements, for a net that is held
  # and branched. A statement whose elements all stay is kept as written,
  # which keeps the held layers' statements equal to A0's.
  set kept_statements {}
  for {set index 0} {$index < [llength $statements]} {incr index} {
    set members [lsearch -all -exact $element_statement $index]
    set whole 1
    foreach number $members {
      if {![dict exists $alive $number] || [lindex $elements $number] ne [lindex $original $number]} {
        set whole 0
      }
    }
    if {$whole} {
      lappend kept_statements [lindex $statements $index]
      continue
    }
    foreach number $members {
      if {[dict exists $alive $number]} {
        lappend kept_statements [element_statement [lindex [lindex $elements $number] 0]]
      }
    }
  }
  dict set pruned_wires $name "+ ROUTED [join $kept_statements "\n      NEW "]"
}

# Branch the nets that gained a spare's input and have wires on a held
# layer. The router would route such a net anew on the patch's layers, so
# the net is held like the others and each spare on it gets a net of its
# own for its pins there, with a terminal on the nearest wire of the held
# net on the patch's layers. The branch's wires are added to the held
# net's in the splice.
set patch_layers {}
set inside 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getName] eq $a1_bottom_layer} {
    set inside 1
  }
  if {$inside && [$layer getType] eq "ROUTING"} {
    lappend patch_layers [$layer getName]
  }
  if {[$layer getName] eq $a1_top_layer} break
}
# A terminal sits on the held wire, whose metal shuts it in on its own
# layer, so the router reaches it only by a via from a crossing track of
# a neighbouring layer. List those tracks for each of the patch's layers.
set crossings {}
foreach name $patch_layers {
  set layer [[[ord::get_db] getTech] findLayer $name]
  set index [lsearch -exact $patch_layers $name]
  set values {}
  foreach neighbour [lrange $patch_layers [expr {max($index - 1, 0)}] [expr {$index + 1}]] {
    set other [[[ord::get_db] getTech] findLayer $neighbour]
    if {[$other getDirection] eq [$layer getDirection]} continue
    set grid [$block findTrackGrid $other]
    lappend values {*}[expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridX] : [$grid getGridY]}]
  }
  dict set crossings $name [lsort -integer -unique $values]
}

# Return the crossing nearest a value between two bounds, or nothing
proc nearest_crossing {values value low high} {
  set best ""
  foreach candidate $values {
    if {$candidate < $low || $candidate > $high} continue
    if {$best eq "" || abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

set branches {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set on_held 0
  set boxes {}
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    set layer [shape_layer $shape]
    if {$layer in $a1_held_layers} {
      set on_held 1
    } elseif {![$shape isVia] && ![$shape_iterator isPatch] && $layer in $patch_layers} {
      set box [$shape getBox]
      lappend boxes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {!$on_held} continue
  set spare_pins {}
  foreach iterm [$net getITerms] {
    if {[regexp $a1_spare_pattern [[$iterm getInst] getName]]} {
      dict lappend spare_pins [[$iterm getInst] getName] $iterm
    }
  }
  dict for {spare iterms} $spare_pins {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach item $boxes {
      lassign $item layer x0 y0 x1 y1
      set half [expr {[$layer getWidth] / 2}]
      set values [dict get $crossings [$layer getName]]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set cx [nearest_crossing $values $x [expr {$x0 + $half}] [expr {$x1 - $half}]]
        set cy [expr {($y0 + $y1) / 2}]
        if {$cx eq ""} continue
      } else {
        set cx [expr {($x0 + $x1) / 2}]
        set cy [nearest_crossing $values $y [expr {$y0 + $half}] [expr {$y1 - $half}]]
        if {$cy eq ""} continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $layer $cx $cy]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      fail "net $name has no wire on the patch's layers to branch from"
    }
    lassign $best layer cx cy
    set size [$layer getWidth]
    set px [expr {$cx - $size / 2}]
    set py [expr {$cy - $size / 2}]
    set branch a1_branch_[dict size $branches]
    set stub [odb::dbNet_create $block $branch]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $stub
    }
    set terminal [odb::dbBTerm_create $stub $branch]
    $terminal setIoType INPUT
    set pin [odb::dbBPin_create $terminal]
    odb::dbBox_create $pin $layer $px $py [expr {$px + $size}] [expr {$py + $size}]
    $pin setPlacementStatus FIRM
    dict set branches $branch $name
    dict set touched $branch 1
    puts [format "branch %s of %s to %s %s from %s at %.3f %.3f" $branch $name $spare \
      [join [lmap iterm $iterms {[$iterm getMTerm] getName}] ,] [$layer getName] \
      [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
  }
  dict unset touched $name
}

# Hold every other net
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held $held nets with $shapes shapes, [dict size $touched] nets to route"

# Count the router's violations, but for the short between each branch's
# terminal and the held net that it stands on, which the splice joins
proc count_violations {path} {
  set file [open $path]
  set count 0
  set type ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {![regexp {^\s*srcs: (.*)$} $line -> sources]} continue
    set nets [lsort [lmap source $sources {string range $source 4 end}]]
    set joined 0
    dict for {branch name} $::branches {
      if {$type eq "Short" && $nets eq [lsort [list $branch $name]]} {
        set joined 1
      }
    }
    if {!$joined} {
      incr count
    }
  }
  close $file
  return $count
}

# Route the touched nets on the patch's layers
set_routing_layers -signal $a1_bottom_layer-$a1_top_layer
global_route -congestion_report_file $::env(BUILD_DIR)/reports/13_route_congestion.rpt
set violations $::env(BUILD_DIR)/reports/13_route_drc.rpt
set options [list -output_drc $violations -verbose 1 \
  -bottom_routing_layer $a1_bottom_layer -top_routing_layer $a1_top_layer]
detailed_route {*}$options
set calls 1
while {[set left [count_violations $violations]] > 0} {
  if {$calls == $a1_route_calls} {
    fail "$left router violations left after $calls calls"
  }
  puts "$left router violations left, routing again"
  detailed_route {*}$options
  incr calls
}
puts "touched nets routed without violations in [expr {[clock seconds] - $start}] s"

# Every touched net must have wires now
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    fail "touched net $name is not routed"
  }
}
write_def $::env(BUILD_DIR)/13_scratch.def

# Return the entries of the NETS section of a DEF, name to text
proc net_entries {path} {
  set file [open $path]
  set entries {}
  set inside 0
  set name ""
  while {[gets $file line] >= 0} {
    if {!$inside} {
      set inside [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s+- (\S+)} $line -> next]} {
      set name $next
    }
    dict append entries $name "$line\n"
  }
  close $file
  return $entries
}

# Connections of an entry, without its wires
proc entry_pins {text} {
  regexp {^\s+- \S+((?:\s+\([^)]*\))*)} $text -> pins
  return [string trim $pins]
}

# Splice the routed nets' entries into the patched DEF, and check that the
# scratch session left the connections as the patch made them. The held
# nets stand in NETS too, with their connections alone.
set routed {}
dict for {name text} [net_entries $::env(BUILD_DIR)/13_scratch.def] {
  if {[dict exists $touched $name]} {
    dict set routed $name $text
  } elseif {[string match "*ROUTED*" $text]} {
    fail "held net $name has wires outside the special shapes"
  }
}
if {[dict size $routed] != [dict size $touched]} {
  fail "the scratch DEF holds [dict size $routed] of the [dict size $touched] touched nets"
}
set grown {}
set branch_wires {}
dict for {branch name} $branches {
  if {![regexp {\+ ROUTED(.*)$} [dict get $routed $branch] -> wires]} {
    fail "branch $branch of $name has no wires"
  }
  dict set branch_wires $branch [string trimright $wires " ;\n"]
  dict lappend grown $name $branch
  set routed [dict remove $routed $branch]
  dict set routed $name {}
}
set in [open $::env(BUILD_DIR)/12_patch.def]
set out [open $::env(BUILD_DIR)/13_route.def w]
set inside 0
set spliced 0
set skipping 0
while {[gets $in line] >= 0} {
  if {!$inside} {
    set inside [string match "NETS *" $line]
    puts $out $line
    continue
  }
  if {[string match "END NETS*" $line]} {
    set inside 0
    set skipping 0
    puts $out $line
    continue
  }
  if {[regexp {^\s+- (\S+)} $line -> name] && [dict exists $grown $name]} {
    set entry $line
    while {![regexp {;\s*$} $line] && [gets $in line] >= 0} {
      append entry "\n$line"
    }
    regsub {\s*;\s*$} $entry "" entry
    if {[dict exists $pruned_wires $name]} {
      regsub {\+ ROUTED.*$} $entry [string map {\\ \\\\ & \\&} [dict get $pruned_wires $name]] entry
    }
    puts -nonewline $out $entry
    foreach branch [dict get $grown $name] {
      puts -nonewline $out "\n      NEW[dict get $branch_wires $branch]"
    }
    puts $out " ;"
    incr spliced
    continue
  }
  if {[regexp {^\s+- (\S+)} $line -> name]} {
    set skipping [dict exists $routed $name]
    if {$skipping} {
      set entry $line
      while {![regexp {;\s*$} $line] && [gets $in line] >= 0} {
        append entry "\n$line"
      }
      if {[entry_pins $entry] ne [entry_pins [dict get $routed $name]]} {
        fail "net $name changed its connections in the scratch session"
      }
      puts -nonewline $out [dict get $routed $name]
      incr spliced
      set skipping 0
      continue
    }
  }
  puts $out $line
}
close $in
close $out
if {$spliced != [dict size $routed]} {
  fail "spliced $spliced of [dict size $routed] routed nets"
}
puts "spliced $spliced routed nets into 13_route.def, [expr {[clock seconds] - $start}] s in all"
