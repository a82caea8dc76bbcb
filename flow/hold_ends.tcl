# Where a layout's hold buffers lead: each hold buffer is followed through
# buffers to the first cells or ports that it drives, and counted under the
# first of those by name, as the unit and pin of that endpoint (scan input,
# data input or port). Layout only, no timing: a quick count for trial
# layouts that sign-off has not extracted.

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set hold_pattern {^hold(_eco)?[0-9]+$}

# The unit of an instance name: its first level, or its first two under a
# generate loop, without indices
proc unit_of {name} {
  set parts [split [regsub -all {\[[0-9]+\]} [string map {\\ ""} $name] {}] .]
  if {[llength $parts] == 1} {
    return level
  }
  if {[string match g_* [lindex $parts 0]]} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp $hold_pattern [$inst getName]]} continue
  incr total
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set ends {}
  for {set at 0} {$at < [llength $nets] && $at < 200} {incr at} {
    set net [lindex $nets $at]
    foreach bterm [$net getBTerms] {
      lappend ends "ports [regsub -all {\[[0-9]+\]} [$bterm getName] {}]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        foreach pin [$load getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        set kind scan
      } elseif {[[$load getMaster] isBlock]} {
        set kind block
      } else {
        set kind data
      }
      lappend ends "[unit_of [$load getName]] $kind"
    }
  }
  set key [expr {[llength $ends] ? [lindex [lsort $ends] 0] : "none none"}]
  dict incr counts $key
}

puts [format "%-32s %-6s %8s" unit pin buffers]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%-32s %-6s %8d" {*}$key $count]
}
puts "HOLD ENDS DONE: $total hold buffers in [file tail $::env(HOLD_DB)]"
