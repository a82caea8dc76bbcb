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

# Half the perimeter of the box around a net's pins, in um
proc net_hpwl {net} {
  set points [net_points $net]
  if {[llength $points] < 2} {
    return 0.0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set dbu [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [ord::dbu_to_microns $dbu]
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
  lassign $flags inst_flag old_flag new_flag
  $inst setDoNotTouch $inst_flag
  if {$old ne "NULL"} {
    $old setDoNotTouch $old_flag
  }
  $net setDoNotTouch $new_flag
}

set touched {}
set ripped {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Read the reach of each spare cell at SS
set reach {}
set file [open $::env(A1_REACH)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] eq "type"} continue
  dict set reach [lindex $line 1] [lindex $line 2]
}
close $file
if {![dict size $reach]} {
  fail "no reach figures in $::env(A1_REACH)"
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
for {set bit 8} {$bit < 32} {incr bit} {
  if {![dict exists $complements $bit]} {
    fail "no holding flop of write data bit $bit"
  }
}
puts "found the holding flops of write data bits 8 to 31"

# Find the free spares, cell by cell
set free {}
set clusters {}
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
  }
}
if {![dict size $free]} {
  fail "no free spare cells in the database"
}
puts "found [dict size $clusters] spare clusters"
dict for {master insts} $free {
  puts [format "  %-24s %4d free" $master [llength $insts]]
}

# Move the loads of each changed decode net and of the revision bit
set out [open $reports/12_patch_moves.rpt w]
foreach {from to} $a1_moves {
  set from_net [find_net $from]
  set to_net [expr {[string match a1_* $to] ? [patch_net $to] : [find_net $to]}]
  set loads [input_loads $from_net]
  if {![llength $loads]} {
    fail "net $from has no loads to move"
  }
  foreach iterm $loads {
    reconnect $iterm $to_net
    puts $out "[[$iterm getInst] getName] [[$iterm getMTerm] getName] [$from_net getName] [$to_net getName]"
  }
  touch $from_net
  touch $to_net
  puts "moved [llength $loads] loads of $from to $to"
}
close $out

# Resolve the nets of each gate
set gate_nets {}
set gate_master {}
set gate_output {}
set drivers_of {}
set readers_of {}
set slots {}
foreach {gate master pins output} $a1_gates {
  set nets {}
  foreach {pin source} $pins {
    if {[regexp {^qn:(\d+)$} $source -> bit]} {
      dict set nets $pin [dict get $complements $bit]
    } elseif {[regexp {^qn:(\w+)$} $source -> field]} {
      dict lappend slots $field [list $gate $pin]
      dict set nets $pin ""
    } elseif {$source in {low high}} {
      dict set nets $pin $source
    } elseif {[string match a1_* $source]} {
      dict set nets $pin [patch_net $source]
      dict lappend readers_of $source $gate
    } else {
      dict set nets $pin [find_net $source]
    }
  }
  dict set gate_nets $gate $nets
  dict set gate_master $gate $master
  dict set gate_output $gate [patch_net $output]
  dict set drivers_of $output $gate
}

# Give each field's bits to its slots, in order at first
dict for {field range} $a1_fields {
  lassign $range first last
  if {![dict exists $slots $field] || [llength [dict get $slots $field]] != $last - $first + 1} {
    fail "field $field has [llength [dict get $slots $field]] slots for [expr {$last - $first + 1}] bits"
  }
  set bit $first
  foreach slot [dict get $slots $field] {
    lassign $slot gate pin
    dict set gate_nets $gate $pin [dict get $complements $bit]
    incr bit
  }
}

# Return the mean of the pins that a gate joins: its inputs' drivers, its
# output's loads in A0, and the gates of the patch that it feeds or that
# feed it, where they are mapped
proc spare_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gate_anchor {gate} {
  global gate_nets gate_output drivers_of readers_of mapped
  set anchors {}
  dict for {pin net} [dict get $gate_nets $gate] {
    if {$net in {low high}} continue
    set name [$net getName]
    if {[dict exists $drivers_of $name]} {
      set source [dict get $drivers_of $name]
      if {[dict exists $mapped $source]} {
        lappend anchors [spare_point [dict get $mapped $source]]
      }
    } elseif {[set driver [net_driver $net]] ne ""} {
      lappend anchors [pin_point $driver]
    }
  }
  set output [dict get $gate_output $gate]
  foreach load [input_loads $output] {
    lappend anchors [pin_point $load]
  }
  if {[dict exists $readers_of [$output getName]]} {
    foreach reader [dict get $readers_of [$output getName]] {
      if {[dict exists $mapped $reader]} {
        lappend anchors [spare_point [dict get $mapped $reader]]
      }
    }
  }
  if {![llength $anchors]} {
    fail "gate $gate has no placed pin to map it near"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 0}]] / double([llength $anchors])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 1}]] / double([llength $anchors])}]
  return [list $x $y]
}

proc nearest_free {master x y} {
  global free
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
    fail "no free spare $master"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $free $master] {
    lassign [spare_point $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return [list $best $best_distance]
}

# Give each field's bits to the slots of the mapped gates, the nearest
# flop and gate first, and return how many bits moved
proc assign_bits {} {
  global slots complements gate_nets mapped a1_fields
  set moved 0
  dict for {field range} $a1_fields {
    lassign $range first last
    set pairs {}
    foreach slot [dict get $slots $field] {
      lassign $slot gate pin
      lassign [spare_point [dict get $mapped $gate]] spare_x spare_y
      for {set bit $first} {$bit <= $last} {incr bit} {
        lassign [pin_point [net_driver [dict get $complements $bit]]] x y
        lappend pairs [list [expr {abs($x - $spare_x) + abs($y - $spare_y)}] $bit $gate $pin]
      }
    }
    set given {}
    set filled {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair cost bit gate pin
      if {[dict exists $given $bit] || [dict exists $filled $gate,$pin]} continue
      dict set given $bit 1
      dict set filled $gate,$pin 1
      set net [dict get $complements $bit]
      if {[dict get $gate_nets $gate $pin] ne $net} {
        dict set gate_nets $gate $pin $net
        incr moved
      }
    }
  }
  return $moved
}

# Map each gate in table order onto the nearest free spare of its cell,
# then map each again with all its neighbours placed, until no gate moves.
# Then give the data bits to the nearest gates, and map again until no
# bit moves either.
set mapped {}
foreach gate [dict keys $gate_nets] {
  lassign [nearest_free [dict get $gate_master $gate] {*}[gate_anchor $gate]] spare
  dict set mapped $gate $spare
}
for {set round 1} {$round <= 10} {incr round} {
  for {set pass 1} {$pass <= 10} {incr pass} {
    set moves 0
    foreach gate [dict keys $gate_nets] {
      set master [dict get $gate_master $gate]
      set old [dict get $mapped $gate]
      dict lappend free $master $old
      dict unset mapped $gate
      lassign [nearest_free $master {*}[gate_anchor $gate]] spare
      dict set mapped $gate $spare
      if {$spare ne $old} {
        incr moves
      }
    }
    if {!$moves} break
  }
  set bits [assign_bits]
  puts "mapping round $round: $bits data bits moved"
  if {!$bits} break
}

# Connect each spare's inputs and output, and list the spare with each of
# its pins on its net, names without escapes, one line a spare
set used [open $::env(BUILD_DIR)/a1_spares.txt w]
foreach gate [dict keys $gate_nets] {
  set connections {}
  set spare [dict get $mapped $gate]
  set output_net [dict get $gate_output $gate]
  regexp $a1_spare_pattern [$spare getName] -> cluster
  set low [$block findNet spare_${cluster}_low]
  set high [$block findNet spare_${cluster}_high]
  foreach {pin net} [dict get $gate_nets $gate] {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "spare [$spare getName] has no pin $pin"
    }
    if {$net eq "low"} {
      set net $low
    } elseif {$net eq "high"} {
      if {$high eq "NULL"} {
        fail "spare cluster $cluster has no tie-high net"
      }
      set net $high
    }
    if {[$iterm getNet] ne $net} {
      touch [$iterm getNet]
      reconnect $iterm $net
    }
    touch $net
    lappend connections $pin=[string map {\\ {}} [$net getName]]
  }
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      touch [$iterm getNet]
      reconnect $iterm $output_net
      lappend connections [[$iterm getMTerm] getName]=[$output_net getName]
    }
  }
  puts $used "[$spare getName] [join $connections]"
  touch $output_net
  lassign [gate_anchor $gate] x y
  lassign [spare_point $spare] spare_x spare_y
  puts [format "gate %-14s %-24s on %-20s %.1f um from its pins' mean" $gate [dict get $gate_master $gate] \
    [$spare getName] [ord::dbu_to_microns [expr {round(abs($spare_x - $x) + abs($spare_y - $y))}]]]
}
close $used

# Check every net that a spare drives against the spare's reach
set out [open $reports/12_patch_reach.rpt w]
puts $out [format "%-26s %-22s %-24s %8s %8s" net driver cell hpwl_um reach_um]
set short 0
dict for {gate inst} $mapped {
  set spare [$inst getName]
  set master [dict get $gate_master $gate]
  set output [[dict get $gate_output $gate] getName]
  set length [net_hpwl [dict get $gate_output $gate]]
  if {![dict exists $reach $master]} {
    fail "the reach report gives no figure for $master"
  }
  set limit [dict get $reach $master]
  puts $out [format "%-26s %-22s %-24s %8.1f %8.1f%s" $output $spare $master $length $limit \
    [expr {$length > $limit ? " over" : ""}]]
  if {$length > $limit} {
    incr short
  }
}
close $out
puts [read [open $reports/12_patch_reach.rpt]]
if {$short} {
  fail "$short patched nets are longer than their spare's reach"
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

# Remove the wires of every net that lost a pin, and list the touched
# nets. A net that only gained a pin keeps its wires, and the router joins
# the new pin to them.
set out [open $::env(BUILD_DIR)/a1_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  set kind [expr {$wire eq "NULL" ? "unrouted" : "kept"}]
  if {[dict exists $ripped $name] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    set kind removed
  }
  puts $out [list $name [format %.1f [net_hpwl $net]] $kind]
}
close $out
puts "[dict size $mapped] spares used, [dict size $touched] nets touched"

save_stage 12_patch
