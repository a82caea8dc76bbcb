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
set file [open $::env(BUILD_DIR)/a1_nets.txt]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    dict set touched [lindex $line 0] 1
  }
}
close $file
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    fail "touched net $name is not in the patched DEF"
  }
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

# Branch the nets that gained a spare's input and have wires on a held
# layer. The router would route such a net anew on the patch's layers, so
# the net is held like the others and each new pin gets a net of its own,
# with a terminal on the nearest wire of the held net on the patch's
# layers. The branch's wires are added to the held net's in the splice.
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
  foreach iterm [$net getITerms] {
    if {![regexp $a1_spare_pattern [[$iterm getInst] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach item $boxes {
      lassign $item layer x0 y0 x1 y1
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $item
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      fail "net $name has no wire on the patch's layers to branch from"
    }
    lassign $best layer x0 y0 x1 y1
    set size [$layer getWidth]
    set px [expr {min(max($x - $size / 2, $x0), $x1 - $size)}]
    set py [expr {min(max($y - $size / 2, $y0), $y1 - $size)}]
    set branch a1_branch_[dict size $branches]
    $iterm disconnect
    set stub [odb::dbNet_create $block $branch]
    $iterm connect $stub
    set terminal [odb::dbBTerm_create $stub $branch]
    $terminal setIoType INPUT
    set pin [odb::dbBPin_create $terminal]
    odb::dbBox_create $pin $layer $px $py [expr {$px + $size}] [expr {$py + $size}]
    $pin setPlacementStatus FIRM
    dict set branches $branch $name
    dict set touched $branch 1
    puts [format "branch %s of %s to %s/%s from %s at %.3f %.3f" $branch $name [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$layer getName] [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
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
