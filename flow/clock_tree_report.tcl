# Clock tree and scan chain-end report

# Stop the run, so that make stops too
proc fail {message} {
  puts "CLOCK TREE REPORT FAIL: $message"
  exit 1
}

# Check the inputs
foreach name {TREE_LEVEL TREE_CORNER ODB LIB_FILES SPEF SDC REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "cannot run, $name is not set"
  }
}
foreach file [concat $::env(ODB) $::env(SPEF) $::env(SDC) $::env(LIB_FILES)] {
  if {![file readable $file]} {
    fail "cannot run, no $file"
  }
}
set level $::env(TREE_LEVEL)
set corner $::env(TREE_CORNER)
puts "clock tree report of $level at $corner"

# Read the level as sign-off times it, with the tree propagated
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Check that the parasitics belong to the database. Parasitics of an older
# layout load with only warnings and leave nets partly annotated, so the
# slews would mix wires of two layouts.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set unannotated {}
set section ""
foreach line $annotation {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    if {$section eq "partially unannotated" && $count > 0} {
      fail "$count drivers are partly annotated, so $::env(SPEF) was not extracted from $::env(ODB)"
    }
  } elseif {$section eq "unannotated" && [string trim $line] ne ""} {
    dict set unannotated [string map {\\ ""} [string trim $line]] 1
  }
}
puts "[dict size $unannotated] drivers without parasitics"

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Centre of an instance, or of a port's first pin shape, in dbu
proc centre {object} {
  if {[$object getTypeName] eq "dbBTerm"} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  lassign [centre $from] x1 y1
  lassign [centre $to] x2 y2
  return [format %.1f [um [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]]
}

# Object names without the escapes of bus brackets
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc pin_name {iterm} {
  return [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Cell or port that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc pin_slew {iterm} {
  set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
  if {$slew eq "" || $slew eq "INF"} {
    return -1.0
  }
  return $slew
}

# Routed length of the net at a pin, and its driver with the driver's
# distance to the pin's cell
proc trunk {iterm} {
  set net [$iterm getNet]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? "unrouted" : [format %.1f [um [$wire getLength]]]}]
  set driver [net_driver $net]
  if {$driver eq ""} {
    return [list $length - none]
  }
  return [list $length [distance $driver [$iterm getInst]] [plain [$driver getName]]]
}

# Text table with columns as wide as their widest entry, names to the left
# and figures to the right
proc write_table {out header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap cell $row width $widths { expr {max($width, [string length $cell])} }]
  }
  foreach row [concat [list $header] $rows] {
    set line {}
    foreach cell $row width $widths {
      if {[string is double -strict $cell] || $cell eq "-"} {
        lappend line [format "%*s" $width $cell]
      } else {
        lappend line [format "%-*s" $width $cell]
      }
    }
    puts $out [string trimright [join $line "  "]]
  }
  puts $out ""
}

# Walk one subtree from its net through buffers and inverters, down to the
# register and macro pins and to the next clock gates, each of which starts
# a subtree of its own. A gate's clock pin belongs to the subtree above it.
proc walk_subtree {root net first_pin} {
  global subtrees gate_queue sink_root walked
  set sinks 0
  set pins {}
  if {$first_pin ne ""} {
    lappend pins $first_pin
  }
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend pins $iterm
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        lappend gate_queue $inst
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pins $output
            lappend nets [$output getNet]
          }
        }
      } else {
        incr sinks
        dict set sink_root [$inst getName] $root
      }
    }
  }

  # Keep the pin of worst slew
  set worst -1.0
  set worst_pin ""
  foreach pin $pins {
    dict set walked [pin_name $pin] $root
    set slew [pin_slew $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
  lappend subtrees [list $root $sinks $worst $worst_pin]
}

# Walk the ungated part of each clock from its port, then every gate below
set subtrees {}
set gate_queue {}
set sink_root {}
set walked {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "clock [get_name $clock] has no port net at [get_full_name $source]"
    }
    lappend clock_ports [$port getName]
    walk_subtree $port [$port getNet] ""
  }
}
while {[llength $gate_queue]} {
  set gate [lindex $gate_queue 0]
  set gate_queue [lrange $gate_queue 1 end]
  set output [$gate findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  walk_subtree $gate [$output getNet] $output
}
puts "[llength $subtrees] clock subtrees, [dict size $walked] pins, [dict size $sink_root] sinks"
foreach pin [concat [dict keys $walked] $clock_ports] {
  if {[dict exists $unannotated $pin]} {
    fail "the clock network's driver $pin has no parasitics"
  }
}

# Find the worst pin of the whole clock network as the timer sees it, to
# catch any part of the tree that the walk above did not reach
set clock_pins 0
set worst_slew -1.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr clock_pins
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} continue
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $pin
  }
}
if {$worst_pin eq ""} {
  fail "no clock pin has a slew"
}
set worst_iterm [sta::sta_to_db_pin $worst_pin]
puts "$clock_pins clock pins in the timer's clock network"

set out [open $::env(REPORT) w]
puts $out "Clock tree and scan chain ends of $level at $corner"
puts $out ""
puts $out "$clock_pins pins in the timer's clock network, [dict size $walked] reached from the clock ports"
puts $out ""

# Write the subtrees, worst first
puts $out "Clock subtrees: sinks, worst pin slew (ps), its net's routed length and driver distance (um)"
puts $out ""
set rows {}
foreach subtree [lsort -real -decreasing -index 2 $subtrees] {
  lassign $subtree root sinks worst pin
  set name [expr {[$root getTypeName] eq "dbBTerm" ? "[$root getName] (ungated)" : [plain [$root getName]]}]
  if {$pin eq ""} {
    lappend rows [list $name $sinks - - - - -]
    continue
  }
  lassign [trunk $pin] length reach driver
  lappend rows [list $name $sinks [format %.1f $worst] $length $reach [pin_name $pin] $driver]
}
write_table $out {subtree sinks slew wire trunk "worst pin" driver} $rows

# Trace a scan output back through buffers and inverters to the scan flop
# that ends its chain. Return the flop, the counts of buffers and inverters
# passed and their names, or an empty flop and the reason the trace stopped.
proc chain_end {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return [list "" "the port has no net"]
  }
  set buffers 0
  set inverters 0
  set passed {}
  set seen {}
  while {1} {
    if {[dict exists $seen [$net getName]]} {
      return [list "" "the trace loops at net [plain [$net getName]]"]
    }
    dict set seen [$net getName] 1
    set output ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
        break
      }
    }
    if {$output eq ""} {
      set reason "net [plain [$net getName]] has no driving cell"
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set reason "net [plain [$net getName]] is driven by the port [plain [$bterm getName]]"
        }
      }
      return [list "" $reason]
    }
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$output getMTerm] getName] ne "QN"} {
        return [list "" "[pin_name $output] of $master is not the flop's QN"]
      }
      return [list $inst $buffers $inverters $passed]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master] || [[$output getMTerm] getName] ne "Y"} {
      return [list "" "[pin_name $output] of $master is neither a buffer, an inverter nor a scan flop"]
    }
    dict set passed [$inst getName] 1
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inverters
    } else {
      incr buffers
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list "" "the input A of [plain [$inst getName]] ($master) is not connected"]
    }
  }
}

puts $out "Scan chain ends: buffers and inverters between the last flop and the port, and distances (um) from that flop to the port, its clock driver, its clock gate and its functional loads"
puts $out ""
set rows {}
set ends 0
set untraced {}
foreach entry [lsort -dictionary -index 1 [lmap bterm [$block getBTerms] { list $bterm [$bterm getName] }]] {
  lassign $entry port name
  if {![string match scan_out* $name]} continue
  set trace [chain_end $port]
  lassign $trace flop buffers inverters passed
  if {$flop eq ""} {
    set reason [lindex $trace 1]
    puts "[plain $name]: no scan flop found, $reason"
    lappend rows [list [plain $name] "no scan flop, $reason"]
    lappend untraced [plain $name]
    continue
  }
  incr ends

  # Find the clock pin's driver and the gate of its subtree
  set clock_net [[$flop findITerm CLK] getNet]
  set clock_driver [expr {$clock_net eq "NULL" ? "" : [net_driver $clock_net]}]
  if {$clock_driver eq ""} {
    set driver_name none
    set driver_reach -
  } else {
    set driver_name [plain [$clock_driver getName]]
    set driver_reach [distance $clock_driver $flop]
  }
  set gate_name -
  set gate_reach -
  if {[dict exists $sink_root [$flop getName]]} {
    set root [dict get $sink_root [$flop getName]]
    if {[$root getTypeName] eq "dbInst"} {
      set gate_name [plain [$root getName]]
      set gate_reach [distance $root $flop]
    } else {
      set gate_name "[$root getName] (ungated)"
    }
  }

  # Collect the functional loads of QN, through buffers and through the
  # inverters on the way to the port
  set loads {}
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [dict exists $passed [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads [distance $flop $inst]
      }
    }
  }
  set loads [lsort -real $loads]
  lassign [centre $flop] x y
  set nearest [expr {[llength $loads] ? [lindex $loads 0] : "-"}]
  set farthest [expr {[llength $loads] ? [lindex $loads end] : "-"}]
  lappend rows [list [plain $name] [plain [$flop getName]] [format "%.1f,%.1f" [um $x] [um $y]] $buffers $inverters \
    [distance $port $flop] $driver_reach $gate_reach [llength $loads] $nearest $farthest $driver_name $gate_name]
}
write_table $out {port flop location buffers inverters port driver gate loads nearest farthest "clock driver" "clock gate"} $rows
puts "$ends scan chain ends traced to a scan flop"

# Name the worst clock pin of the level
set pin_text [get_full_name $worst_pin]
if {$worst_iterm eq "NULL" || $worst_iterm eq ""} {
  puts $out [format "Worst clock pin: %s at %.1f ps" [plain $pin_text] $worst_slew]
  puts [format "worst clock pin %s at %.1f ps" [plain $pin_text] $worst_slew]
} else {
  lassign [trunk $worst_iterm] length reach driver
  set root [expr {[dict exists $walked [pin_name $worst_iterm]] ? [dict get $walked [pin_name $worst_iterm]] : ""}]
  if {$root eq ""} {
    set subtree "outside every walked subtree"
  } elseif {[$root getTypeName] eq "dbBTerm"} {
    set subtree "in the ungated tree of [$root getName]"
  } else {
    set subtree "below [plain [$root getName]]"
  }
  puts $out [format "Worst clock pin: %s at %.1f ps, %s, driven by %s over %s um of wire, trunk %s um" \
    [pin_name $worst_iterm] $worst_slew $subtree $driver $length $reach]
  puts [format "worst clock pin %s at %.1f ps, trunk %s um" [pin_name $worst_iterm] $worst_slew $reach]
}
close $out

# Fail on any chain end without a scan flop, after the report is written
if {$ends == 0 && [llength $untraced] == 0} {
  fail "$level has no scan_out port"
}
if {[llength $untraced]} {
  fail "[llength $untraced] of [expr {$ends + [llength $untraced]}] chain ends of $level not traced to a scan flop: [join $untraced {, }]"
}
puts "CLOCK TREE REPORT DONE: $::env(REPORT)"
