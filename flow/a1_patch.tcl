# A1 patch on spare cells

source flow/common.tcl
source flow/top_settings.tcl
source flow/a1_settings.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(A1_START)
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Find a net by its name as synthesis wrote it, with or without escaped
# brackets, and fail when there is none
proc find_net {name} {
  set block [ord::get_db_block]
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  fail "no net $name in the A0 database"
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Half the perimeter of the box around points, in dbu
proc box_length {points} {
  if {[llength $points] < 2} {
    return 0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_point $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend points [lrange [$bterm getFirstPinLocation] end-1 end]
  }
  return $points
}

proc net_hpwl {net} {
  return [ord::dbu_to_microns [box_length [net_points $net]]]
}

# Create a net of the patch, or return it once it exists
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    puts "created net $name"
  }
  return $net
}

# Reconnect a pin, with the dont_touch flags of its cell and of both nets
# lifted for the change
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set flags [list [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  foreach item [list $old $net] {
    if {$item ne "NULL"} {
      lappend flags [$item isDoNotTouch]
      $item setDoNotTouch 0
    } else {
      lappend flags 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::ripped [$old getName] $old
  }
  $iterm connect $net
  dict set ::gained [$net getName] 1
  lassign $flags inst_flag old_flag new_flag
  $inst setDoNotTouch $inst_flag
  if {$old ne "NULL"} {
    $old setDoNotTouch $old_flag
  }
  $net setDoNotTouch $new_flag
}

set touched {}
set ripped {}
set gained {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Read the reach of each cell output at SS with one typical load, the
# wire that one fF more of load costs it, and the capacitance of every
# cell input
set reach {}
set per_fF {}
set input_cap {}
set load_cap ""
set file [open $::env(A1_REACH)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] eq "cell"} continue
  if {[lindex $line 0] eq "load"} {
    set load_cap [lindex $line 3]
  } elseif {[lindex $line 0] eq "input"} {
    dict set input_cap [lindex $line 1]/[lindex $line 2] [lindex $line 3]
  } else {
    dict set reach [lindex $line 0]/[lindex $line 1] [lindex $line 2]
    dict set per_fF [lindex $line 0]/[lindex $line 1] [lindex $line 5]
  }
}
close $file
if {![dict size $reach] || $load_cap eq ""} {
  fail "no reach figures in $::env(A1_REACH)"
}

proc output_reach {master pin} {
  if {![dict exists $::reach $master/$pin]} {
    fail "the reach report gives no figure for $master/$pin"
  }
  return [ord::microns_to_dbu [dict get $::reach $master/$pin]]
}

proc pin_cap {master pin} {
  if {![dict exists $::input_cap $master/$pin]} {
    fail "the reach report gives no capacitance for $master/$pin"
  }
  return [dict get $::input_cap $master/$pin]
}

proc output_pin {master} {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return [$mterm getName]
    }
  }
  fail "cell $master has no output"
}

proc input_pins {master} {
  set pins {}
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Find the write data's holding flops and their QN nets
set complements {}
foreach inst [$block getInsts] {
  if {![regexp $a1_wdata_flops [$inst getName] -> bit]} continue
  if {![[$inst getMaster] isSequential]} continue
  set qn [$inst findITerm QN]
  if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
    fail "holding flop [$inst getName] has no QN net"
  }
  dict set complements $bit [$qn getNet]
}
dict for {field range} $a1_fields {
  lassign $range first last
  for {set bit $first} {$bit <= $last} {incr bit} {
    if {![dict exists $complements $bit]} {
      fail "no holding flop of write data bit $bit"
    }
  }
}
puts "found the holding flops of the fields' [dict size $complements] bits"

# Find the free spares, cell by cell
set free {}
set clusters {}
set spare_point {}
set spare_box {}
foreach inst [$block getInsts] {
  if {![regexp $a1_spare_pattern [$inst getName] -> cluster type]} continue
  if {$type eq $a1_spare_flop_type || [string match tie_* $type]} continue
  set low [$block findNet spare_${cluster}_low]
  if {$low eq "NULL"} {
    fail "spare cluster $cluster has no tie-low net"
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
      set open 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set open 0
    }
  }
  dict incr clusters $cluster
  if {$open} {
    dict lappend free [[$inst getMaster] getName] $inst
    set box [$inst getBBox]
    dict set spare_point $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set spare_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![dict size $free]} {
  fail "no free spare cells in the database"
}

# Count the M2 tracks over each free spare that no A0 wire of another net
# takes. The patch may not use M1, so every pin is reached through an M2
# track over its cell, and a spare with fewer free tracks than its signal
# pins ask for is set aside. An OAI22 with two tracks left, under the APB
# front end's wires, could not be reached beside its cluster's tie net.
set m2 [[[ord::get_db] getTech] findLayer $a1_bottom_layer]
set tracks [[$block findTrackGrid $m2] getGridY]
set by_row {}
dict for {inst box} $spare_box {
  dict lappend by_row [lindex $box 1] $inst
  set row_height [expr {[lindex $box 3] - [lindex $box 1]}]
}
set taken {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [$net getName]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia] || [$shape getTechLayer] ne $m2} continue
    set box [$shape getBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach row [dict keys $by_row] {
      if {$y <= $row || $y >= $row + $row_height} continue
      foreach inst [dict get $by_row $row] {
        lassign [dict get $spare_box $inst] x0 y0 x1 y1
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || $y <= $y0 || $y >= $y1} continue
        regexp $a1_spare_pattern [$inst getName] -> cluster
        if {$name eq "spare_${cluster}_low"} continue
        dict set taken $inst $y 1
      }
    }
  }
}
set aside 0
dict for {master insts} $free {
  set kept {}
  foreach inst $insts {
    lassign [dict get $spare_box $inst] x0 y0 x1 y1
    set count 0
    foreach y $tracks {
      if {$y > $y0 && $y < $y1} {
        incr count
      }
    }
    if {[dict exists $taken $inst]} {
      incr count -[dict size [dict get $taken $inst]]
    }
    set pins 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr pins
      }
    }
    if {$count * $a1_pins_per_track >= $pins} {
      lappend kept $inst
    } else {
      incr aside
    }
  }
  dict set free $master $kept
}
puts "found [dict size $clusters] spare clusters, $aside spares set aside for want of free M2 tracks"
dict for {master insts} $free {
  puts [format "  %-24s %4d free" $master [llength $insts]]
}

# Move the loads of each changed decode net and of the revision bit
set moves {}
foreach {from to} $a1_moves {
  set from_net [find_net $from]
  set to_net [expr {[string match a1_* $to] ? [patch_net $to] : [find_net $to]}]
  set loads [input_loads $from_net]
  if {![llength $loads]} {
    fail "net $from has no loads to move"
  }
  foreach iterm $loads {
    reconnect $iterm $to_net
    lappend moves "[[$iterm getInst] getName] [[$iterm getMTerm] getName] [$from_net getName] [$to_net getName]"
  }
  touch $from_net
  touch $to_net
  puts "moved [llength $loads] loads of $from to $to"
}

# Give each named inverter its new input, and keep its old input's net
set inverter_input {}
foreach {driven to} $a1_inverter_inputs {
  set driver [net_driver [find_net $driven]]
  if {$driver eq ""} {
    fail "net $driven has no driver"
  }
  set inst [$driver getInst]
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![string match INV* [[$inst getMaster] getName]] || [llength $inputs] != 1} {
    fail "net $driven is driven by [[$inst getMaster] getName], no inverter"
  }
  set iterm [lindex $inputs 0]
  set old [$iterm getNet]
  dict set inverter_input $driven [$old getName]
  reconnect $iterm [patch_net $to]
  touch $old
  touch [patch_net $to]
  lappend moves "[$inst getName] [[$iterm getMTerm] getName] [$old getName] $to"
  puts "gave [$inst getName], which drives $driven, the input $to in place of [$old getName]"
}

# Read the gate table: each gate's cells, its input pins' sources and its
# output net. A gate that ORs bits of a field stands on any cell of the
# OR cells and takes its bits on that cell's bit inputs.
set gates {}
set gate_master {}
set gate_masters {}
set gate_sources {}
set gate_output {}
set drivers_of {}
set readers_of {}
set collectors {}
set bit_gates {}
set or_masters [dict keys $a1_or_cells]
foreach {gate masters pins output} $a1_gates {
  lappend gates $gate
  dict set gate_output $gate $output
  dict set drivers_of $output $gate
  if {$masters eq "or"} {
    if {![regexp {^qn:(\w+)$} $pins -> field] || ![dict exists $a1_fields $field]} {
      fail "gate $gate ORs no field's bits"
    }
    dict lappend collectors $field $gate
    dict set bit_gates $gate $field
    dict set gate_masters $gate $or_masters
    dict set gate_master $gate [lindex $or_masters 0]
    dict set gate_sources $gate {}
    continue
  }
  foreach master $masters {
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      fail "gate $gate: no cell $master"
    }
  }
  dict set gate_masters $gate $masters
  dict set gate_master $gate [lindex $masters 0]
  set sources {}
  foreach {pin source} $pins {
    if {$source eq "high"} {
      fail "gate $gate takes a cluster's tie-high net"
    } elseif {$source ne "low"} {
      if {[regexp {^in:(.+)$} $source -> driven]} {
        if {![dict exists $inverter_input $driven]} {
          fail "gate $gate takes the old input of the inverter that drives $driven, which takes no new one"
        }
        set source [dict get $inverter_input $driven]
      } elseif {![string match a1_* $source]} {
        set source [[find_net $source] getName]
      }
      if {![dict exists $readers_of $source] || $gate ni [dict get $readers_of $source]} {
        dict lappend readers_of $source $gate
      }
    }
    lappend sources $pin $source
  }
  dict set gate_sources $gate $sources
}
foreach master $or_masters {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    fail "no OR cell $master"
  }
}

# Group the OR gates by the NOR gate that reads them. Any of them may be
# left out, and the NOR gate's input then repeats another.
set groups {}
dict for {field members} $collectors {
  foreach gate $members {
    set readers [dict get $readers_of [dict get $gate_output $gate]]
    if {[llength $readers] != 1 || ![string match NOR* [lindex [dict get $gate_masters [lindex $readers 0]] 0]]} {
      fail "gate $gate takes bits but feeds no single NOR gate"
    }
    set group [lindex $readers 0]
    set members_so_far [expr {[dict exists $groups $field $group] ? [dict get $groups $field $group] : {}}]
    dict set groups $field $group [concat $members_so_far $gate]
  }
}
set group_of {}
set nor_gates {}
dict for {field field_groups} $groups {
  dict for {group members} $field_groups {
    foreach gate $members {
      dict set group_of $gate $group
    }
    set readers [dict get $readers_of [dict get $gate_output $group]]
    dict set nor_gates $group [expr {[llength $readers] == 1 ? [lindex $readers 0] : ""}]
  }
}
puts "[llength $gates] gates in the table, [llength [concat {*}[dict values $collectors]]] of them OR gates"

# Bit inputs of an OR gate on the cell that it stands on
proc slots_of {gate} {
  global bit_gates gate_master a1_or_cells
  if {![dict exists $bit_gates $gate]} {
    return {}
  }
  return [dict get $a1_or_cells [dict get $gate_master $gate]]
}

# Describe every net that a gate drives or reads, with its driver and the
# load on it. A net that keeps its A0 wires is judged by their length plus
# a branch to each new pin, any other net by the box around all its pins.
set nets {}
proc describe_net {name} {
  global nets drivers_of ripped block
  if {[dict exists $nets $name]} return
  set info [dict create fixed {} length 0 boxes {}]
  if {[dict exists $drivers_of $name]} {
    dict set info gate [dict get $drivers_of $name]
    dict set info kind new
    set net [$block findNet $name]
    set cap 0.0
    if {$net ne "NULL"} {
      foreach iterm [input_loads $net] {
        dict lappend info fixed [pin_point $iterm]
        set cap [expr {$cap + [pin_cap [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
      }
    }
    dict set info cap $cap
  } else {
    set net [find_net $name]
    set driver [net_driver $net]
    if {$driver eq ""} {
      fail "net $name has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    dict set info reach [output_reach $master [[$driver getMTerm] getName]]
    dict set info cell $master
    dict set info pin [[$driver getMTerm] getName]
    dict set info driver [pin_point $driver]
    set cap 0.0
    foreach iterm [input_loads $net] {
      dict lappend info fixed [pin_point $iterm]
      set cap [expr {$cap + [pin_cap [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
    }
    foreach bterm [$net getBTerms] {
      dict lappend info fixed [lrange [$bterm getFirstPinLocation] end-1 end]
    }
    dict set info cap $cap
    set wire [$net getWire]
    if {[dict exists $ripped [$net getName]] || $wire eq "NULL"} {
      dict set info kind new
    } else {
      dict set info kind kept
      dict set info length [$wire getLength]
      dict set info boxes [branch_boxes $wire]
      if {![llength [dict get $info boxes]]} {
        dict set info boxes [lmap point [net_points $net] {list {*}$point {*}$point}]
      }
    }
  }
  dict set nets $name $info
}

# Wire shapes on the patch's layers, which a new pin's branch joins
proc branch_boxes {wire} {
  global a1_bottom_layer a1_top_layer
  set layers {}
  set inside 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getName] eq $a1_bottom_layer} {
      set inside 1
    }
    if {$inside && [$layer getType] eq "ROUTING"} {
      lappend layers [$layer getName]
    }
    if {[$layer getName] eq $a1_top_layer} break
  }
  set boxes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni $layers} continue
    set box [$shape getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Describe the gates' nets and the bits' nets, and list the gates on each
set net_gates {}
foreach gate $gates {
  describe_net [dict get $gate_output $gate]
  dict lappend net_gates [dict get $gate_output $gate] $gate
  foreach {pin source} [dict get $gate_sources $gate] {
    if {$source eq "low"} continue
    describe_net $source
    if {![dict exists $net_gates $source] || $gate ni [dict get $net_gates $source]} {
      dict lappend net_gates $source $gate
    }
  }
}
set base_net_gates $net_gates
set bit_net {}
set flop_points {}
dict for {field range} $a1_fields {
  lassign $range first last
  for {set bit $first} {$bit <= $last} {incr bit} {
    set net [dict get $complements $bit]
    describe_net [$net getName]
    dict set bit_net $field,$bit [$net getName]
    dict lappend flop_points $field [pin_point [net_driver $net]]
  }
}

# Distance from a point to the nearest of a net's branch boxes
proc branch_distance {point boxes} {
  lassign $point x y
  set best ""
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# A net of the patch lives while its driving gate is mapped, and a gate
# other than an OR gate while one of its inputs lives or while it has
# only tied inputs
proc live {name} {
  global drivers_of mapped
  return [expr {![dict exists $drivers_of $name] || [dict exists $mapped [dict get $drivers_of $name]]}]
}

proc gate_alive {gate} {
  global gate_sources
  set inputs 0
  foreach {pin source} [dict get $gate_sources $gate] {
    if {$source eq "low"} continue
    if {[live $source]} {
      return 1
    }
    incr inputs
  }
  return [expr {!$inputs}]
}

# Estimate of a net's routed length in dbu, with its pins at the given
# points in place of the mapped gates' spares
proc length_with {name points} {
  global nets
  set info [dict get $nets $name]
  if {[dict get $info kind] eq "kept"} {
    set length [dict get $info length]
    foreach point $points {
      set length [expr {$length + [branch_distance $point [dict get $info boxes]]}]
    }
    return $length
  }
  lappend points {*}[dict get $info fixed]
  if {[dict exists $info driver]} {
    lappend points [dict get $info driver]
  }
  return [box_length $points]
}

proc net_estimate {name} {
  global net_gates mapped spare_point
  set points {}
  if {[dict exists $net_gates $name]} {
    foreach gate [dict get $net_gates $name] {
      if {[dict exists $mapped $gate]} {
        lappend points [dict get $spare_point [dict get $mapped $gate]]
      }
    }
  }
  return [length_with $name $points]
}

# Cell and pin that drive a net, for a gate of the patch those of the
# cell that it stands on
proc net_driver_pin {name} {
  global nets gate_master
  set info [dict get $nets $name]
  if {[dict exists $info gate]} {
    set master [dict get $gate_master [dict get $info gate]]
    return [list $master [output_pin $master]]
  }
  return [list [dict get $info cell] [dict get $info pin]]
}

proc net_reach {name} {
  return [output_reach {*}[net_driver_pin $name]]
}

# Nets on a gate's input pins, by pin, on the cell that it stands on. An
# OR gate's bit inputs take its bits in order, an input left over repeats
# its first bit, and its other inputs are tied low. An input whose gate
# is left out repeats the gate's first input that is not, except on a NOR
# gate of a group, where it stays on the cluster's tie-low net and adds no
# load to another OR gate's net. On a smaller cell of its list, a gate's
# distinct nets take that cell's inputs in order.
proc gate_pin_nets {gate} {
  global gate_sources gate_bits gate_master gate_masters complements bit_gates nor_gates
  set master [dict get $gate_master $gate]
  set chosen {}
  if {[dict exists $bit_gates $gate]} {
    set bits [expr {[dict exists $gate_bits $gate] ? [dict get $gate_bits $gate] : {}}]
    set slots [slots_of $gate]
    set index 0
    foreach pin [input_pins $master] {
      if {$pin in $slots && [llength $bits]} {
        dict set chosen $pin [[dict get $complements [lindex $bits [expr {$index < [llength $bits] ? $index : 0}]]] getName]
        incr index
      } else {
        dict set chosen $pin low
      }
    }
    return $chosen
  }
  foreach {pin source} [dict get $gate_sources $gate] {
    if {$source eq "low" || [live $source]} {
      dict set chosen $pin $source
    }
  }
  set first [lindex [lmap net [dict values $chosen] {expr {$net eq "low" ? [continue] : $net}}] 0]
  set spare_input [expr {[dict exists $nor_gates $gate] ? "low" : $first}]
  foreach {pin source} [dict get $gate_sources $gate] {
    if {![dict exists $chosen $pin]} {
      dict set chosen $pin $spare_input
    }
  }
  if {$master ne [lindex [dict get $gate_masters $gate] 0]} {
    set distinct {}
    foreach net [dict values $chosen] {
      if {$net ni $distinct && $net ne "low"} {
        lappend distinct $net
      }
    }
    set chosen {}
    set index 0
    foreach pin [input_pins $master] {
      dict set chosen $pin [expr {$index < [llength $distinct] ? [lindex $distinct $index] :
        ($spare_input eq "low" ? "low" : [lindex $distinct 0])}]
      incr index
    }
  }
  return $chosen
}

# Load on a net in fF: its A0 loads, and the pins of the mapped gates on it
proc net_load {name} {
  global nets net_gates mapped gate_master drivers_of
  set cap [dict get $nets $name cap]
  if {![dict exists $net_gates $name]} {
    return $cap
  }
  foreach gate [dict get $net_gates $name] {
    if {![dict exists $mapped $gate]} continue
    if {[dict exists $drivers_of $name] && [dict get $drivers_of $name] eq $gate} continue
    dict for {pin net} [gate_pin_nets $gate] {
      if {$net eq $name} {
        set cap [expr {$cap + [pin_cap [dict get $gate_master $gate] $pin]}]
      }
    }
  }
  return $cap
}

# Ratio of a net's estimate to its driver's reach: the estimate of its
# routed length times the margin, and the wire that its load beyond the
# one typical input costs the driver
proc load_length {name cap} {
  global load_cap per_fF
  lassign [net_driver_pin $name] master pin
  return [ord::microns_to_dbu [expr {max(0.0, $cap - $load_cap) * [dict get $per_fF $master/$pin]}]]
}

proc ratio_of {name length cap} {
  global a1_route_margin
  set load [load_length $name $cap]
  return [expr {($a1_route_margin * $length + $load) / double([net_reach $name])}]
}

proc net_ratio {name} {
  return [ratio_of $name [net_estimate $name] [net_load $name]]
}

# Ratio of a bit's net with a cell's bit inputs, so many of them, on it
# at a point
proc bit_ratio {name master point {count 1}} {
  global nets a1_or_cells
  set cap [expr {[dict get $nets $name cap] + $count * [pin_cap $master [lindex [dict get $a1_or_cells $master] 0]]}]
  return [ratio_of $name [length_with $name [list $point]] $cap]
}

# Worst and summed ratio over a list of nets
proc judge {names} {
  set worst 0.0
  set sum 0.0
  foreach name $names {
    if {![live $name]} continue
    set ratio [net_ratio $name]
    set worst [expr {max($worst, $ratio)}]
    set sum [expr {$sum + $ratio}]
  }
  return [list $worst $sum]
}

# The nets that a gate's place changes
proc gate_nets {gate} {
  global gate_output gate_sources assigned
  set names [list [dict get $gate_output $gate]]
  foreach {pin source} [dict get $gate_sources $gate] {
    if {$source ne "low"} {
      lappend names $source
    }
  }
  if {[dict exists $assigned $gate]} {
    lappend names {*}[dict get $assigned $gate]
  }
  return [lsort -unique $names]
}

proc mean_point {points} {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  return [list $x $y]
}

# Place of the pins that a gate joins apart from its own: fixed pins and
# mapped gates
proc gate_anchor {gate} {
  global nets net_gates mapped spare_point drivers_of
  set anchors {}
  foreach name [gate_nets $gate] {
    if {![live $name] && [dict get $drivers_of $name] ne $gate} continue
    set info [dict get $nets $name]
    lappend anchors {*}[dict get $info fixed]
    if {[dict exists $info driver]} {
      lappend anchors [dict get $info driver]
    }
    foreach other [dict get $net_gates $name] {
      if {$other ne $gate && [dict exists $mapped $other]} {
        lappend anchors [dict get $spare_point [dict get $mapped $other]]
      }
    }
  }
  if {![llength $anchors]} {
    return ""
  }
  return [mean_point $anchors]
}

# Does a spare abut another in its row, closer than the gap, or stand
# over or under one in a neighbouring row?
proc adjacent {inst other} {
  global spare_box a1_spare_gap
  set gap [ord::microns_to_dbu $a1_spare_gap]
  lassign [dict get $spare_box $inst] x0 y0 x1 y1
  lassign [dict get $spare_box $other] ox0 oy0 ox1 oy1
  return [expr {$x0 - $gap < $ox1 && $ox0 < $x1 + $gap && $y0 - 1 < $oy1 && $oy0 < $y1 + 1}]
}

# Crowding: each gate's neighbours of the patch beyond the limit less one,
# summed over the gates
proc neighbours_of {inst {skip ""}} {
  global mapped
  set near {}
  dict for {other spare} $mapped {
    if {$other ne $skip && $spare ne $inst && [adjacent $inst $spare]} {
      lappend near $other
    }
  }
  return $near
}

proc excess {count} {
  global a1_spare_neighbours
  return [expr {max(0, $count - $a1_spare_neighbours + 1)}]
}

proc crowding {} {
  global mapped
  set total 0
  dict for {gate inst} $mapped {
    incr total [excess [llength [neighbours_of $inst $gate]]]
  }
  return $total
}

# Change of the crowding if a gate moved to a spare
proc crowding_change {gate inst} {
  global mapped
  set before [neighbours_of [dict get $mapped $gate] $gate]
  set after [neighbours_of $inst $gate]
  set change [expr {[excess [llength $after]] - [excess [llength $before]]}]
  foreach other [lsort -unique [concat $before $after]] {
    set count [llength [neighbours_of [dict get $mapped $other] $other]]
    set moved [expr {$count - ($other in $before) + ($other in $after)}]
    incr change [expr {[excess $moved] - [excess $count]}]
  }
  return $change
}

proc take_spare {gate inst} {
  global free mapped gate_master
  if {[dict exists $mapped $gate]} {
    set old [dict get $mapped $gate]
    dict lappend free [[$old getMaster] getName] $old
  }
  set master [[$inst getMaster] getName]
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
  dict set mapped $gate $inst
  dict set gate_master $gate $master
}

proc drop_gate {gate} {
  global free mapped
  set old [dict get $mapped $gate]
  dict lappend free [[$old getMaster] getName] $old
  dict unset mapped $gate
}

# Cells that a gate may stand on: those of its list with inputs enough for
# the distinct nets that it takes
proc gate_cells {gate} {
  global gate_masters gate_sources gate_bits bit_gates a1_or_cells
  set masters [dict get $gate_masters $gate]
  if {[dict exists $bit_gates $gate]} {
    set count [expr {[dict exists $gate_bits $gate] ? [llength [dict get $gate_bits $gate]] : 1}]
    return [lmap master $masters {expr {[llength [dict get $a1_or_cells $master]] >= $count ? $master : [continue]}}]
  }
  if {[llength $masters] == 1} {
    return $masters
  }
  set sources {}
  foreach {pin source} [dict get $gate_sources $gate] {
    if {$source ne "low" && [live $source]} {
      dict set sources $source 1
    }
  }
  return [lmap master $masters {expr {[llength [input_pins $master]] >= [dict size $sources] ? $master : [continue]}}]
}

proc free_spares {gate} {
  global free
  set insts {}
  foreach master [gate_cells $gate] {
    if {[dict exists $free $master]} {
      lappend insts {*}[dict get $free $master]
    }
  }
  return $insts
}

proc nearest_free {gate point} {
  global spare_point
  lassign $point x y
  set best ""
  foreach inst [free_spares $gate] {
    lassign [dict get $spare_point $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Bipartite matching by augmenting paths: each left node may use the right
# nodes in its list; returns right node to left node
proc match {left edges} {
  set matching {}
  foreach node $left {
    set seen {}
    augment $node $edges matching seen
  }
  return $matching
}

proc augment {node edges matching_name seen_name} {
  upvar $matching_name matching $seen_name seen
  foreach right [dict get $edges $node] {
    if {[dict exists $seen $right]} continue
    dict set seen $right 1
    if {![dict exists $matching $right] || [augment [dict get $matching $right] $edges matching seen]} {
      dict set matching $right $node
      return 1
    }
  }
  return 0
}

# Least-cost assignment of rows to distinct columns, no fewer columns
# than rows, by the Hungarian method; returns row to column
proc least_cost {rows columns cost} {
  set n [llength $rows]
  set m [llength $columns]
  for {set j 0} {$j <= $m} {incr j} {
    set v($j) 0.0
    set p($j) 0
    set way($j) 0
  }
  for {set i 0} {$i <= $n} {incr i} {
    set u($i) 0.0
  }
  for {set i 1} {$i <= $n} {incr i} {
    set p(0) $i
    set j0 0
    for {set j 0} {$j <= $m} {incr j} {
      set lowest($j) 1e30
      set used($j) 0
    }
    while 1 {
      set used($j0) 1
      set i0 $p($j0)
      set delta 1e30
      set j1 0
      for {set j 1} {$j <= $m} {incr j} {
        if {$used($j)} continue
        set value [expr {[dict get $cost [lindex $rows $i0-1],[lindex $columns $j-1]] - $u($i0) - $v($j)}]
        if {$value < $lowest($j)} {
          set lowest($j) $value
          set way($j) $j0
        }
        if {$lowest($j) < $delta} {
          set delta $lowest($j)
          set j1 $j
        }
      }
      for {set j 0} {$j <= $m} {incr j} {
        if {$used($j)} {
          set u($p($j)) [expr {$u($p($j)) + $delta}]
          set v($j) [expr {$v($j) - $delta}]
        } else {
          set lowest($j) [expr {$lowest($j) - $delta}]
        }
      }
      set j0 $j1
      if {$p($j0) == 0} break
    }
    while {$j0} {
      set j1 $way($j0)
      set p($j0) $p($j1)
      set j0 $j1
    }
  }
  set result {}
  for {set j 1} {$j <= $m} {incr j} {
    if {$p($j)} {
      dict set result [lindex $rows $p($j)-1] [lindex $columns $j-1]
    }
  }
  return $result
}

# Is there an assignment of a field's bits to the bit inputs of its
# mapped OR gates with no ratio over the limit?
proc field_fits {field cost limit} {
  global collectors a1_fields mapped
  lassign [dict get $a1_fields $field] first last
  set edges {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    dict set edges $bit {}
  }
  foreach gate [dict get $collectors $field] {
    if {![dict exists $mapped $gate]} continue
    for {set bit $first} {$bit <= $last} {incr bit} {
      if {[dict get $cost $bit,$gate] > $limit} continue
      for {set input 0} {$input < [llength [slots_of $gate]]} {incr input} {
        dict lappend edges $bit $gate:$input
      }
    }
  }
  set matching [match [dict keys $edges] $edges]
  return [expr {[dict size $matching] == $last - $first + 1}]
}

# Give a field's bits to its mapped OR gates so that the worst ratio of
# the bits' nets is least and no gate takes more bits than bit inputs. At
# the least such limit the bits then go where their ratios sum least, and
# a gate earlier in the table wins a tie. Returns nothing where the bits
# do not fit.
proc assign_field {field} {
  global collectors bit_net mapped spare_point a1_fields gate_master
  lassign [dict get $a1_fields $field] first last
  set cost {}
  set levels {}
  set members {}
  foreach gate [dict get $collectors $field] {
    if {![dict exists $mapped $gate]} continue
    lappend members $gate
    set point [dict get $spare_point [dict get $mapped $gate]]
    for {set bit $first} {$bit <= $last} {incr bit} {
      set ratio [bit_ratio [dict get $bit_net $field,$bit] [dict get $gate_master $gate] $point]
      dict set cost $bit,$gate $ratio
      lappend levels $ratio
    }
  }
  set levels [lsort -real -unique $levels]
  set low 0
  set high [expr {[llength $levels] - 1}]
  set limit ""
  while {$low <= $high} {
    set middle [expr {($low + $high) / 2}]
    if {[field_fits $field $cost [lindex $levels $middle]]} {
      set limit [lindex $levels $middle]
      set high [expr {$middle - 1}]
    } else {
      set low [expr {$middle + 1}]
    }
  }
  if {$limit eq ""} {
    return ""
  }

  # A pair over the limit costs more than any sum of ratios
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits $bit
  }
  set inputs {}
  set table {}
  set order 0
  foreach gate $members {
    incr order
    for {set input 0} {$input < [llength [slots_of $gate]]} {incr input} {
      lappend inputs $gate:$input
      foreach bit $bits {
        set ratio [dict get $cost $bit,$gate]
        dict set table $bit,$gate:$input [expr {$ratio > $limit ? 1e9 : $ratio + 1e-4 * $order}]
      }
    }
  }
  set result {}
  dict for {bit input} [least_cost $bits $inputs $table] {
    set gate [lindex [split $input :] 0]
    if {[dict get $cost $bit,$gate] > $limit} {
      fail "the $field bits found no assignment within their limit"
    }
    dict lappend result $gate $bit
  }
  return $result
}

# Give every field's bits and record each gate's bits and bit nets, the
# bit with most room first, which any bit input left over repeats. Then
# leave out every OR gate that takes no bit and every gate whose inputs'
# gates are all left out, and move a gate whose cell has too few inputs
# for its nets to the nearest spare of a cell that has enough.
proc assign_bits {} {
  global a1_fields collectors assigned gate_bits bit_net gates mapped net_gates base_net_gates spare_point
  global gate_master gate_sources bit_gates
  set assigned {}
  set given {}
  dict for {field range} $a1_fields {
    set result [assign_field $field]
    if {$result eq ""} {
      fail "no assignment of the $field bits to their OR gates"
    }
    dict for {gate bits} $result {
      set point [dict get $spare_point [dict get $mapped $gate]]
      set order [lsort -real -index 0 [lmap bit $bits {
        list [bit_ratio [dict get $bit_net $field,$bit] [dict get $gate_master $gate] $point] $bit
      }]]
      set bits [lmap item $order {lindex $item 1}]
      dict set given $gate $bits
      dict set assigned $gate [lmap bit $bits {dict get $bit_net $field,$bit}]
    }
    foreach gate [dict get $collectors $field] {
      if {[dict exists $mapped $gate] && ![dict exists $given $gate]} {
        drop_gate $gate
      }
    }
  }
  set gate_bits {}
  foreach gate $gates {
    if {[dict exists $given $gate]} {
      dict set gate_bits $gate [dict get $given $gate]
    }
  }
  set net_gates $base_net_gates
  dict for {gate names} $assigned {
    foreach name $names {
      dict lappend net_gates $name $gate
    }
  }
  set dropped 1
  while {$dropped} {
    set dropped 0
    dict for {gate inst} $mapped {
      if {![dict exists $bit_gates $gate] && ![gate_alive $gate]} {
        drop_gate $gate
        set dropped 1
      }
    }
  }
  dict for {gate inst} $mapped {
    set cells [gate_cells $gate]
    if {[dict get $gate_master $gate] in $cells} continue
    set inst [nearest_free $gate [dict get $spare_point $inst]]
    if {$inst eq ""} {
      fail "no free spare $cells for gate $gate"
    }
    take_spare $gate $inst
  }
}

# Worst and summed ratio of every field's bit nets, with the bits given
# anew, and each OR gate's bit inputs left over on its first bit
proc bits_score {} {
  global a1_fields mapped spare_point bit_net gate_master
  set worst 0.0
  set sum 0.0
  dict for {field range} $a1_fields {
    set result [assign_field $field]
    if {$result eq ""} {
      return {1e9 1e9}
    }
    dict for {gate bits} $result {
      set point [dict get $spare_point [dict get $mapped $gate]]
      set master [dict get $gate_master $gate]
      set spare_inputs [expr {[llength [slots_of $gate]] - [llength $bits]}]
      set ratios [lsort -real [lmap bit $bits {bit_ratio [dict get $bit_net $field,$bit] $master $point}]]
      foreach bit $bits {
        set ratio [bit_ratio [dict get $bit_net $field,$bit] $master $point]
        if {$ratio == [lindex $ratios 0] && $spare_inputs} {
          set ratio [bit_ratio [dict get $bit_net $field,$bit] $master $point [expr {$spare_inputs + 1}]]
          set spare_inputs 0
        }
        set worst [expr {max($worst, $ratio)}]
        set sum [expr {$sum + $ratio}]
      }
    }
  }
  return [list $worst $sum]
}

# Choose the OR gates' spares: give every bit of both fields to a bit
# input of a free OR cell, among those within twice the reach of a bit,
# where the ratios raised to the fourth power sum least, which keeps the
# worst low. Each bit input also costs its share of a gate. A spare that
# takes bits of both fields is kept for the field with more of them there,
# and the bits are given again. A field on more spares than its OR gates
# keeps those with most bits, until it fits.
set mapped {}
set assigned {}
set gate_bits {}
set candidates {}
foreach master $or_masters {
  if {![dict exists $free $master]} continue
  foreach inst [dict get $free $master] {
    set point [dict get $spare_point $inst]
    dict for {key name} $bit_net {
      if {[bit_ratio $name $master $point] <= 2.0} {
        lappend candidates $inst
        break
      }
    }
  }
}
set rows [dict keys $bit_net]
set columns {}
foreach inst $candidates {
  set master [[$inst getMaster] getName]
  set point [dict get $spare_point $inst]
  set share [expr {$a1_gate_cost / [llength [dict get $a1_or_cells $master]]}]
  foreach row $rows {
    set ratio [bit_ratio [dict get $bit_net $row] $master $point]
    dict set base_cost $row,$inst [expr {pow($ratio, 4) + $share}]
  }
  for {set input 0} {$input < [llength [dict get $a1_or_cells $master]]} {incr input} {
    lappend columns $inst:$input
  }
}
if {[llength $columns] < [llength $rows]} {
  fail "[llength $columns] bit inputs of OR cells within reach of the [llength $rows] bits"
}
set barred {}
for {set pass 1} {$pass <= 4 * [llength $candidates]} {incr pass} {
  set table {}
  foreach row $rows {
    set field [lindex [split $row ,] 0]
    foreach column $columns {
      set inst [lindex [split $column :] 0]
      dict set table $row,$column [expr {[dict exists $barred $inst,$field] ? 1e9 : [dict get $base_cost $row,$inst]}]
    }
  }
  set spare_bits {}
  set solved [least_cost $rows $columns $table]
  dict for {row column} $solved {
    set inst [lindex [split $column :] 0]
    if {[dict get $table $row,$column] >= 1e9} {
      fail "the bits found no OR cells near them that no other field takes"
    }
    dict lappend spare_bits $inst $row
  }
  set changed 0
  dict for {inst taken} $spare_bits {
    set counts {}
    foreach row $taken {
      dict incr counts [lindex [split $row ,] 0]
    }
    if {[dict size $counts] < 2} continue
    set keep [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    dict for {field count} $counts {
      if {$field ne $keep} {
        dict set barred $inst,$field 1
      }
    }
    set changed 1
  }
  if {$changed} continue
  dict for {field members} $collectors {
    set used {}
    dict for {inst taken} $spare_bits {
      if {[lindex [split [lindex $taken 0] ,] 0] eq $field} {
        lappend used [list [llength $taken] $inst]
      }
    }
    if {[llength $used] > [llength $members]} {
      foreach item [lrange [lsort -integer -decreasing -index 0 $used] [llength $members] end] {
        dict set barred [lindex $item 1],$field 1
      }
      set changed 1
    }
  }
  if {!$changed} break
}
if {$changed} {
  fail "the bits found no spares that fit the OR gates"
}

# Split each field's spares into its groups by place, at the widest gap
# across the row that leaves no group more spares than OR gates, and map
# each group's OR gates on its spares
dict for {field members} $collectors {
  set used {}
  dict for {inst taken} $spare_bits {
    if {[lindex [split [lindex $taken 0] ,] 0] eq $field} {
      lappend used [list [lindex [dict get $spare_point $inst] 0] $inst]
    }
  }
  set used [lmap item [lsort -real -index 0 $used] {lindex $item 1}]
  set field_groups [dict values [dict get $groups $field]]
  set parts [list $used]
  if {[llength $field_groups] == 2 && [llength $used] > [llength [lindex $field_groups 0]]} {
    set count [llength $used]
    set best ""
    for {set cut 1} {$cut < $count} {incr cut} {
      if {$cut > [llength [lindex $field_groups 0]] || $count - $cut > [llength [lindex $field_groups 1]]} continue
      set gap [expr {[lindex [dict get $spare_point [lindex $used $cut]] 0] - [lindex [dict get $spare_point [lindex $used $cut-1]] 0]}]
      if {$best eq "" || $gap > [lindex $best 1]} {
        set best [list $cut $gap]
      }
    }
    set cut [lindex $best 0]
    set parts [list [lrange $used 0 $cut-1] [lrange $used $cut end]]
  }
  foreach part $parts group $field_groups {
    foreach inst $part gate $group {
      if {$inst ne ""} {
        take_spare $gate $inst
      }
    }
  }
}
assign_bits
puts "OR gates placed on [dict size $mapped] spares"

# Leave out OR gates one at a time while every bit's ratio stays within
# the target, those with most bit inputs left over first, then those with
# fewest bits. Every OR gate adds its pins to a few crowded rows beside
# the flops.
set optional {}
dict for {gate field} $bit_gates {
  if {[dict exists $mapped $gate]} {
    set left [expr {[llength [slots_of $gate]] - [llength [dict get $gate_bits $gate]]}]
    lappend optional [list $left [llength [dict get $gate_bits $gate]] $gate]
  }
}
foreach item [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $optional]] {
  set gate [lindex $item 2]
  set inst [dict get $mapped $gate]
  drop_gate $gate
  if {[lindex [bits_score] 0] > $a1_ratio_target} {
    take_spare $gate $inst
  }
}
assign_bits
puts "[llength [lmap gate [dict keys $bit_gates] {expr {[dict exists $mapped $gate] ? $gate : [continue]}}]] OR gates kept"

# Then map every other gate that lives, in table order, onto the free
# spare of its cells nearest the pins that it joins, twice, so that the
# later gates pull on the earlier
foreach pass {1 2} {
  foreach gate $gates {
    if {[dict exists $bit_gates $gate] || ![gate_alive $gate]} continue
    set anchor [gate_anchor $gate]
    if {$anchor eq ""} continue
    if {[dict exists $mapped $gate]} {
      drop_gate $gate
    }
    set inst [nearest_free $gate $anchor]
    if {$inst eq ""} {
      fail "no free spare [gate_cells $gate] for gate $gate"
    }
    take_spare $gate $inst
  }
}
# Nets of an OR gate with those of its group's NOR gate and buffer
proc group_nets {gate} {
  global group_of nor_gates mapped
  set names [gate_nets $gate]
  set nor [dict get $group_of $gate]
  foreach member [list $nor [dict get $nor_gates $nor]] {
    if {$member ne "" && [dict exists $mapped $member]} {
      lappend names {*}[gate_nets $member]
    }
  }
  return [lsort -unique $names]
}

# Best places of an OR gate's NOR gate and buffer with the OR gate on a
# spare: the NOR gate on any spare of its cells within the group radius
# of that spare, and the buffer where it stands or on the free buffer
# nearest the NOR gate. Returns the score, the NOR gate's spare and the
# buffer's spare, or nothing.
proc group_move {gate inst names crowd_before} {
  global group_of nor_gates mapped gate_master spare_point free a1_group_radius a1_ratio_target
  set nor [dict get $group_of $gate]
  if {![dict exists $mapped $nor]} {
    return ""
  }
  set buffer [dict get $nor_gates $nor]
  if {$buffer ne "" && ![dict exists $mapped $buffer]} {
    set buffer ""
  }
  set saved [list $mapped $gate_master]
  dict set mapped $gate $inst
  dict set gate_master $gate [[$inst getMaster] getName]
  set radius [ord::microns_to_dbu $a1_group_radius]
  lassign [dict get $spare_point $inst] x y
  set best ""
  foreach candidate [concat [list [dict get $mapped $nor]] [free_spares $nor]] {
    if {$candidate eq $inst} continue
    lassign [dict get $spare_point $candidate] candidate_x candidate_y
    if {abs($candidate_x - $x) + abs($candidate_y - $y) > $radius} continue
    dict set mapped $nor $candidate
    dict set gate_master $nor [[$candidate getMaster] getName]
    set options [list ""]
    if {$buffer ne ""} {
      set options [list [dict get $mapped $buffer]]
      set nearest [nearest_free $buffer [dict get $spare_point $candidate]]
      if {$nearest ne "" && $nearest ne $inst && $nearest ne $candidate} {
        lappend options $nearest
      }
    }
    foreach option $options {
      if {$option ne ""} {
        dict set mapped $buffer $option
        dict set gate_master $buffer [[$option getMaster] getName]
      }
      lassign [judge $names] worst sum
      set worst [expr {max($worst, $a1_ratio_target)}]
      if {$best eq "" || $worst <= [lindex $best 0 0] + 1e-6} {
        set trial [list $worst [expr {[crowding] - $crowd_before}] $sum]
        if {$best eq "" || [ranks_before $trial [lindex $best 0]]} {
          set best [list $trial $candidate $option]
        }
      }
    }
    lassign $saved mapped gate_master
    dict set mapped $gate $inst
    dict set gate_master $gate [[$inst getMaster] getName]
  }
  lassign $saved mapped gate_master
  return $best
}

# Search: try each mapped gate on every free spare of its cell within the
# radius, then give the bits again, until neither changes. A place is
# judged first by the worst ratio over the gate's nets, counted as no less
# than the target, then by the change in crowding, then by the sum of the
# ratios. An OR gate whose group has a net over the target is also tried
# with its NOR gate and buffer placed anew, and judged over the whole
# group's nets, because a group split over two clusters settles where
# neither the OR gate nor the NOR gate can move alone. The best mapping
# seen, judged on every net, is kept.
proc search {} {
  global gates mapped free gate_master spare_point gate_bits assigned net_gates nets bit_gates group_of nor_gates
  global a1_search_radius a1_search_rounds a1_ratio_target
  set radius [ord::microns_to_dbu $a1_search_radius]
  set best_score ""
  for {set round 1} {$round <= $a1_search_rounds} {incr round} {
    set moves 0
    foreach gate $gates {
      if {![dict exists $mapped $gate]} continue
      set master [dict get $gate_master $gate]
      set current [dict get $mapped $gate]
      lassign [dict get $spare_point $current] x y
      set names [gate_nets $gate]
      set grouped 0
      if {[dict exists $bit_gates $gate]} {
        set group_names [group_nets $gate]
        if {[lindex [judge $group_names] 0] > $a1_ratio_target} {
          set names $group_names
          set grouped 1
          set crowd_before [crowding]
        }
      }
      lassign [judge $names] worst sum
      set best [list $current "" ""]
      set score [list [expr {max($worst, $a1_ratio_target)}] 0 $sum]
      foreach inst [free_spares $gate] {
        lassign [dict get $spare_point $inst] spare_x spare_y
        if {abs($spare_x - $x) + abs($spare_y - $y) > $radius} continue
        dict set mapped $gate $inst
        dict set gate_master $gate [[$inst getMaster] getName]
        lassign [judge $names] worst sum
        dict set mapped $gate $current
        dict set gate_master $gate $master
        set worst [expr {max($worst, $a1_ratio_target)}]
        if {$worst <= [lindex $score 0] + 1e-6} {
          set trial [list $worst [crowding_change $gate $inst] $sum]
          if {[ranks_before $trial $score]} {
            set best [list $inst "" ""]
            set score $trial
          }
        }
        if {$grouped} {
          set moved [group_move $gate $inst $names $crowd_before]
          if {$moved ne "" && [ranks_before [lindex $moved 0] $score]} {
            set best [list $inst {*}[lrange $moved 1 2]]
            set score [lindex $moved 0]
          }
        }
      }
      lassign $best inst nor_inst buffer_inst
      if {$inst ne $current} {
        take_spare $gate $inst
        incr moves
      }
      if {$nor_inst ne ""} {
        set nor [dict get $group_of $gate]
        if {$nor_inst ne [dict get $mapped $nor]} {
          take_spare $nor $nor_inst
        }
        set buffer [dict get $nor_gates $nor]
        if {$buffer_inst ne "" && $buffer_inst ne [dict get $mapped $buffer]} {
          take_spare $buffer $buffer_inst
        }
      }
    }
    set bits_before $gate_bits
    assign_bits
    lassign [judge [dict keys $nets]] worst sum
    set score [list [expr {max($worst, $a1_ratio_target)}] [crowding] $sum $worst]
    puts [format "mapping round %d: %d gates moved, worst ratio %.3f, crowding %d" $round $moves $worst [lindex $score 1]]
    if {$best_score eq "" || [ranks_before $score $best_score]} {
      set best_score $score
      set best_state [list $mapped $free $gate_bits $assigned $net_gates $gate_master]
    }
    if {!$moves && $gate_bits eq $bits_before} break
  }
  lassign $best_state mapped free gate_bits assigned net_gates gate_master
  return $best_score
}

# Order of scores: clamped worst ratio, then crowding, then summed ratio
proc ranks_before {score than} {
  lassign $score worst crowd sum
  lassign $than other_worst other_crowd other_sum
  if {abs($worst - $other_worst) > 1e-6} {
    return [expr {$worst < $other_worst}]
  }
  if {$crowd != $other_crowd} {
    return [expr {$crowd < $other_crowd}]
  }
  return [expr {$sum < $other_sum - 1e-6}]
}

set best_score [search]

# Report every net of the mapping and fail on any over its driver's reach
set out [open $reports/12_patch_reach.rpt w]
puts $out "# ratio: ($a1_route_margin times the estimate of routed length, and the wire that the load beyond one"
puts $out "# typical input costs) over the driver's reach at SS"
puts $out [format "%-34s %-22s %-26s %-5s %8s %9s %8s %8s %6s" net driver driver_cell kind est_um margin_um load_um reach_um ratio]
set over 0
foreach name [lsort [dict keys $nets]] {
  if {![live $name]} continue
  set info [dict get $nets $name]
  set estimate [ord::dbu_to_microns [net_estimate $name]]
  set ratio [net_ratio $name]
  set driver [expr {[dict exists $drivers_of $name] ? [[dict get $mapped [dict get $drivers_of $name]] getName] : "A0"}]
  puts $out [format "%-34s %-22s %-26s %-5s %8.1f %9.1f %8.1f %8.1f %6.3f%s" [string map {\\ {}} $name] $driver \
    [lindex [net_driver_pin $name] 0] [dict get $info kind] $estimate [expr {$a1_route_margin * $estimate}] \
    [ord::dbu_to_microns [load_length $name [net_load $name]]] [ord::dbu_to_microns [net_reach $name]] $ratio \
    [expr {$ratio > 1.0 ? " over" : ""}]]
  if {$ratio > 1.0} {
    incr over
  }
}
puts $out [format "worst ratio %.3f, crowding %d" [lindex $best_score 3] [lindex $best_score 1]]
close $out
puts [read [open $reports/12_patch_reach.rpt]]
if {$over} {
  fail "$over nets of the patch are longer, with the margin, than their driver's reach"
}

# Connect each mapped spare's inputs and output, each input on the net
# that the mapping judged it on
set connections {}
foreach gate $gates {
  if {![dict exists $mapped $gate]} continue
  set spare [dict get $mapped $gate]
  set bits [expr {[dict exists $gate_bits $gate] ? [dict get $gate_bits $gate] : {}}]
  regexp $a1_spare_pattern [$spare getName] -> cluster
  set chosen {}
  dict for {pin name} [gate_pin_nets $gate] {
    if {$name eq "low"} {
      dict set chosen $pin [$block findNet spare_${cluster}_low]
    } elseif {[string match a1_* $name]} {
      dict set chosen $pin [patch_net $name]
    } else {
      dict set chosen $pin [find_net $name]
    }
  }
  set pins {}
  foreach pin [dict keys $chosen] {
    set net [dict get $chosen $pin]
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "spare [$spare getName] has no pin $pin"
    }
    if {[$iterm getNet] ne $net} {
      touch [$iterm getNet]
      reconnect $iterm $net
    }
    touch $net
    lappend pins $pin=[string map {\\ {}} [$net getName]]
  }
  set output_net [patch_net [dict get $gate_output $gate]]
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      touch [$iterm getNet]
      reconnect $iterm $output_net
      lappend pins [[$iterm getMTerm] getName]=[$output_net getName]
    }
  }
  touch $output_net
  dict set connections $gate "[$spare getName] [join $pins]"
  puts [format "gate %-16s %-24s on %-18s bits %s" $gate [dict get $gate_master $gate] [$spare getName] \
    [expr {[llength $bits] ? [join $bits ,] : "-"}]]
}
foreach gate $gates {
  if {![dict exists $mapped $gate]} {
    puts "gate $gate left out"
  }
}

# Check that every touched net still has exactly one driver and a load,
# tie nets of the clusters aside, which may keep only their tie cell
dict for {name net} $touched {
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
  if {$drivers != 1} {
    fail "net $name has $drivers drivers"
  }
  if {![llength [input_loads $net]] && ![llength [$net getBTerms]] && ![string match spare_* $name] &&
      $name ne [[find_net $a1_revision_low] getName]} {
    fail "net $name drives nothing"
  }
}

# Write the moves, and list the spares with each pin on its net, names
# without escapes, one line a spare
set out [open $reports/12_patch_moves.rpt w]
puts $out [join $moves "\n"]
close $out
set out [open $::env(BUILD_DIR)/a1_spares.txt w]
foreach gate $gates {
  if {[dict exists $connections $gate]} {
    puts $out [dict get $connections $gate]
  }
}
close $out

# Does a wire have a shape on a held layer, a via by its cut layer?
proc on_held_layer {wire} {
  global a1_held_layers
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      set layers [list [$shape getTechLayer]]
    } else {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [lmap box [$via getBoxes] {expr {[[$box getTechLayer] getType] eq "CUT" ? [$box getTechLayer] : [continue]}}]
    }
    foreach layer $layers {
      if {[$layer getName] in $a1_held_layers} {
        return 1
      }
    }
  }
  return 0
}

# List the touched nets with the estimate of their routed length. A net
# that only gained a pin keeps its wires, and the router joins the new pin
# to them. One that only lost pins keeps its wires too, which the routing
# stage prunes back to the pins left. So does one that lost and gained
# pins with a wire on a held layer, whose new pins the routing stage then
# branches from what is left (restart_known's jog on M5 on the current
# A0). Any other net that lost a pin loses its wires and is routed anew.
set out [open $::env(BUILD_DIR)/a1_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  set kind [expr {$wire eq "NULL" ? "unrouted" : "kept"}]
  if {[dict exists $ripped $name] && $wire ne "NULL"} {
    if {[dict exists $gained $name] && ![on_held_layer $wire]} {
      odb::dbWire_destroy $wire
      set kind removed
    } else {
      set kind pruned
    }
  }
  set estimate [expr {[dict exists $nets $name] ? [ord::dbu_to_microns [net_estimate $name]] : [net_hpwl $net]}]
  puts $out [list $name [format %.1f $estimate] $kind]
}
close $out
puts "[dict size $connections] spares used, [dict size $touched] nets touched"

save_stage 12_patch
