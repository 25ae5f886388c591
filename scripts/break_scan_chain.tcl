# ARGUMENTS
if { $argc != 4 } {
  puts stderr "usage: break_scan_chain.tcl NETLIST OUTPUT CHAIN POSITION"
  exit 2
}
lassign $argv netlist_file output_file chain position

# INSTANCES
# Statements are split at semicolons and put back the same way, so that only
# the two edited pins differ from the input.
set input [open $netlist_file r]
set statements [split [read $input] ";"]
close $input

set cells [dict create]
set places [dict create]
set loads [dict create]
set index 0
foreach statement $statements {
  if { [regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> cell name connections]
       && $cell ni {module wire input output assign} } {
    dict set cells $name $cell
    dict set places $name $index
    foreach {-> pin nets} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
      dict set cells $name,$pin [string trim $nets]
      foreach net [split $nets "{},"] {
        set net [string trim $net]
        if { $net != "" } {
          dict lappend loads $net [list $name $pin]
        }
      }
    }
  }
  incr index
}

# CHAIN TRACE
# From scan_in to the next SI pin, through buffers and inverters only.
proc next_flop { net depth } {
  global cells loads
  set found {}
  if { ![dict exists $loads $net] || $depth > 16 } {
    return $found
  }
  foreach load [dict get $loads $net] {
    lassign $load name pin
    set cell [dict get $cells $name]
    if { $pin == "SI" && [string match SDFH* $cell] } {
      lappend found $name
    } elseif { $pin == "A" && [regexp {^(BUF|INV)} $cell] } {
      lappend found {*}[next_flop [dict get $cells $name,Y] [expr {$depth + 1}]]
    }
  }
  return $found
}

set chain_flops {}
set net "scan_in\[$chain\]"
while { [llength $chain_flops] <= $position + 1 } {
  set next [next_flop $net 0]
  if { [llength $next] != 1 } {
    puts stderr "break_scan_chain: chain $chain forks or ends after [llength $chain_flops] flops"
    exit 1
  }
  lappend chain_flops [lindex $next 0]
  set net [dict get $cells [lindex $next 0],QN]
}

# SWAP
# The flops at POSITION and the one after it exchange their SI nets. The first
# then shifts its own output back in and leaves the chain, which becomes one
# flop shorter and changes polarity.
set first [lindex $chain_flops $position]
set second [lindex $chain_flops [expr {$position + 1}]]
set first_si [dict get $cells $first,SI]
set second_si [dict get $cells $second,SI]
foreach {name old new} [list $first $first_si $second_si $second $second_si $first_si] {
  set place [dict get $places $name]
  set statement [lindex $statements $place]
  set pattern ".SI($old)"
  set at [string first $pattern $statement]
  if { $at < 0 } {
    puts stderr "break_scan_chain: no .SI($old) on $name"
    exit 1
  }
  set statement [string replace $statement $at [expr {$at + [string length $pattern] - 1}] ".SI($new)"]
  lset statements $place $statement
}

file mkdir [file dirname $output_file]
set output [open $output_file w]
puts -nonewline $output [join $statements ";"]
close $output

puts "break_scan_chain: chain $chain, flops $position and [expr {$position + 1}] exchange SI ($first, $second)"
