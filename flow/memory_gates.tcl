# MEMORY CLOCK GATES
# Procedures of the tree hooks for a configuration that gates the two-port
# memories' clocks (MEMORY_CLOCK_GATES = 1, the B0 revision). Each port of a
# two-port memory has its own gate, which the RTL puts beside the memory. Left
# there, the tree builder would take the gate as a sink of the register tree,
# and the memory pin behind it would lose its lead and gain the gate's delay.
# So the gates come off clk with the memory pins (cts_prepare.tcl). Once the
# tree stands and the banks hang on their feed buffers, each gate is hung
# beside its memory pin on a feed buffer of its memory's own, which hangs on
# the tree as a bank's feed buffer does: the gates sit in the early feed,
# behind the feed buffer, aimed so that their pins arrive with the bank
# pins. The hook then holds every memory clock pin to its plan and fails on
# any other.

# The flip-flops (sequential cells other than clock gates) whose clock pin a
# net feeds.
proc memory_net_flops { net } {
  set flops 0
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if { [$load isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]] } {
      incr flops
    }
  }
  return $flops
}

# The memory whose clock pins alone a gate's output feeds, or "".
proc memory_gate_memory { gate } {
  set output [$gate findITerm GCLK]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    return ""
  }
  set net [$output getNet]
  if { [llength [$net getBTerms]] > 0 } {
    return ""
  }
  set memory ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isBlock] || ($memory != "" && [$memory getName] != [$inst getName]) } {
      return ""
    }
    set memory $inst
  }
  return $memory
}

# Takes every clock gate that feeds one memory alone off clk, and keeps their
# names in ::memory_gates as {gate memory}. The RTL's gate cell is sized for a
# register group; each memory gate takes MEMORY_GATE_CELL, which drives the
# 25 fF memory pin and its wire with a slew like the tree's.
proc memory_gates_off_clk { clock_net } {
  set ::memory_gates {}
  set cell [[ord::get_db] findMaster $::env(MEMORY_GATE_CELL)]
  if { $cell == "NULL" } {
    utl::error FLW 1238 "No cell $::env(MEMORY_GATE_CELL) for the memory clock gates."
  }
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if { ![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] != "CLK" } {
      continue
    }
    set memory [memory_gate_memory $inst]
    if { $memory != "" } {
      lappend ::memory_gates [list [$inst getName] [$memory getName]]
      $iterm disconnect
      $inst swapMaster $cell
    }
  }
  if { [llength $::memory_gates] == 0 } {
    utl::error FLW 1230 "MEMORY_CLOCK_GATES is set, but no clock gate on clk feeds a memory alone."
  }
  utl::info FLW 1231 "[llength $::memory_gates] memory clock gates taken off clk for the early feed."
}

proc memory_pin_centre { iterm } {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The tap whose arrival is nearest the aim, each micron of wire to (x, y)
# counting as two picoseconds of miss, as for the feed buffers.
proc memory_gate_tap { taps aim x y dbu } {
  set chosen ""
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set score [expr {abs($arrival - $aim) + 2.0 * $distance}]
    if { $chosen == "" || $score < [lindex $chosen 1] } {
      set chosen [list $tap $score $distance]
    }
  }
  return $chosen
}

proc memory_gate_arrival { iterm } {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# The memory clock pin that a gate drives.
proc memory_feeder_pin { feeder } {
  foreach output [$feeder getITerms] {
    if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
      foreach iterm [[$output getNet] getITerms] {
        if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
          return $iterm
        }
      }
    }
  }
  return ""
}

proc memory_bank_arrival { } {
  set block [ord::get_db_block]
  set banks {}
  foreach entry $::memory_clock_pins {
    lassign $entry memory pin
    lappend banks [memory_gate_arrival [[$block findInst $memory] findITerm $pin]]
  }
  expr {[tcl::mathop::+ {*}$banks] / [llength $banks]}
}

# THE GATES' FEED
# Each two-port memory gets a feed buffer of its own, as a bank does, and
# both of its gates hang on that buffer's net beside their memory pins. The
# buffer is aimed so that the memory pins arrive with the bank pins, at their
# mean arrival, with the delay of buffer, wire and gate counted: it hangs
# first on the tap nearest that arrival, halfway between the tap's pin and
# its memory as a bank's buffer stands, with the gates an eighth of the way
# from their memory pins to the buffer, then its delay (buffer input to the
# memory pins at the slow corner) is measured, and it is hung again on the
# tap that brings its pins there, twice. A gate hung on the register tree
# itself drove the tree net's wire: the nets that clock no flip-flop beside
# the west region memories are leaf nets of clock gates, 60 um long, and with
# three gate pairs on one of them its far pins reached 72 to 96 ps of slew
# and the registers behind it 30 ps of skew (rebuild of run 023).
# Writes one line a gate to the report.
proc memory_gates_feed { taps register_latency report } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

  estimate_parasitics -placement
  set aim [memory_bank_arrival]
  set memories [dict create]
  foreach entry $::memory_gates {
    lassign $entry gate memory
    dict lappend memories $memory $gate
  }
  set feeds [dict create]
  set index 0
  dict for {memory gates} $memories {
    set buffer [odb::dbInst_create $block $master "memory_gate_clock_$index"]
    set net [odb::dbNet_create $block "memory_gate_clock_${index}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set pins {}
    set xs 0
    set ys 0
    foreach name $gates {
      set gate [$block findInst $name]
      set pin [memory_feeder_pin $gate]
      if { $pin == "" } {
        utl::error FLW 1237 "Memory clock gate $name drives no memory pin."
      }
      lassign [memory_pin_centre $pin] x y
      set input [$gate findITerm CLK]
      if { [$input getNet] != "NULL" } {
        $input disconnect
      }
      $input connect $net
      lappend pins $pin
      incr xs $x
      incr ys $y
    }
    set x [expr {$xs / [llength $gates]}]
    set y [expr {$ys / [llength $gates]}]
    dict set feeds $memory [list $buffer $pins $x $y 0.0 {} 0.0]
    incr index
  }
  for {set round 0} {$round < 3} {incr round} {
    dict for {memory feed} $feeds {
      lassign $feed buffer pins x y delay
      lassign [memory_gate_tap $taps [expr {$aim - $delay}] $x $y $dbu] tap score distance
      lassign $tap net tap_x tap_y
      set input [$buffer findITerm A]
      if { [$input getNet] != "NULL" } {
        $input disconnect
      }
      $input connect $net
      set buffer_x [expr {($tap_x + $x) / 2}]
      set buffer_y [expr {($tap_y + $y) / 2}]
      $buffer setLocation $buffer_x $buffer_y
      $buffer setPlacementStatus PLACED
      foreach pin $pins {
        lassign [memory_pin_centre $pin] pin_x pin_y
        set gate [[memory_net_driver [$pin getNet]] getInst]
        $gate setLocation [expr {($buffer_x + 7 * $pin_x) / 8}] [expr {($buffer_y + 7 * $pin_y) / 8}]
        $gate setPlacementStatus PLACED
      }
      dict set feeds $memory [list $buffer $pins $x $y $delay $tap $distance]
    }
    estimate_parasitics -placement
    dict for {memory feed} $feeds {
      lassign $feed buffer pins x y delay tap distance
      set arrivals [lmap pin $pins {memory_gate_arrival $pin}]
      set delay [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [memory_gate_arrival [$buffer findITerm A]]}]
      dict set feeds $memory [list $buffer $pins $x $y $delay $tap $distance]
    }
  }

  puts $report [format "bank_pin_arrival_ps %.1f" $aim]
  puts $report "gate memory_pin feed_buffer feed_net distance_um feed_delay_ps feed_ps pin_ps lead_ps"
  dict for {memory feed} $feeds {
    lassign $feed buffer pins x y delay tap distance
    set feed_arrival [memory_gate_arrival [$buffer findITerm A]]
    foreach pin $pins {
      set arrival [memory_gate_arrival $pin]
      puts $report [format "%s %s/%s %s %s %.1f %.1f %.1f %.1f %.1f" [memory_pin_gate $pin] [[$pin getInst] getName] \
        [[$pin getMTerm] getName] [$buffer getName] [[lindex $tap 0] getName] $distance [expr {$arrival - $feed_arrival}] \
        $feed_arrival $arrival [expr {$register_latency - $arrival}]]
    }
  }
  utl::info FLW 1232 [format "%d memory clock gates fed early through %d feed buffers, their pins aimed at the bank pins' %.1f ps." \
    [llength $::memory_gates] [dict size $feeds] $aim]
}

# The gate that drives a memory clock pin.
proc memory_pin_gate { pin } {
  set driver [memory_net_driver [$pin getNet]]
  if { $driver == "" } {
    return "-"
  }
  return [[$driver getInst] getName]
}

# THE PLAN OF EVERY MEMORY CLOCK PIN
# The nets reached from clk through buffers and inverters (by master name, so
# that the check also runs without timing libraries), with their inversions.
proc memory_tree_nets { { port clk } } {
  set block [ord::get_db_block]
  set nets [dict create [[$block findBTerm $port] getNet] 0]
  set pending [list [[$block findBTerm $port] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set inversions [dict get $nets $net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![regexp {^(BUF|HB|INV|CKINV)} $master] } {
        continue
      }
      set inverter [regexp {INV} $master]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" && ![dict exists $nets [$output getNet]] } {
          dict set nets [$output getNet] [expr {$inversions + $inverter}]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc memory_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# A memory with one clock pin (a pattern bank) is fed by its own feed buffer
# (memory_clock_*) from a true-polarity tree net. Each clock pin of a two-port
# memory is fed by a clock gate of its own whose output net holds that pin
# alone, whose input is on a true-polarity tree net that clocks no flip-flop
# (the early feed, not a leaf of the register tree), and whose test enable is
# on scan_en's buffer tree. Returns the
# failures, and the number of pins fed as planned in ::memory_pins_fed.
proc memory_feeds_check { } {
  set block [ord::get_db_block]
  set tree [memory_tree_nets]
  set scan [memory_tree_nets scan_en]
  set failures {}
  set ::memory_pins_fed 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] in {clk rclk wclk} } {
        lappend pins $iterm
      }
    }
    foreach iterm $pins {
      set where "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if { $net == "NULL" || [set driver [memory_net_driver $net]] == "" } {
        lappend failures "$where: no driver"
        continue
      }
      set feeder [$driver getInst]
      if { [llength $pins] == 1 } {
        set input [$feeder findITerm A]
        if { ![string match memory_clock_* [$feeder getName]] || $input == "NULL" || [$input getNet] == "NULL"
             || ![dict exists $tree [$input getNet]] || [dict get $tree [$input getNet]] % 2 != 0 } {
          lappend failures "$where: not on a feed buffer hung on the tree ([$feeder getName])"
          continue
        }
      } else {
        set clock [$feeder findITerm CLK]
        if { ![string match ICG* [[$feeder getMaster] getName]] || [llength [$net getITerms]] != 2 } {
          lappend failures "$where: not on a clock gate of its own ([$feeder getName])"
          continue
        }
        if { [$clock getNet] == "NULL" || ![dict exists $tree [$clock getNet]] || [dict get $tree [$clock getNet]] % 2 != 0 } {
          lappend failures "$where: its gate [$feeder getName] is not on a true-polarity tree net"
          continue
        }
        set flops [memory_net_flops [$clock getNet]]
        if { $flops > 0 } {
          lappend failures "$where: its gate [$feeder getName] hangs on a leaf that clocks $flops flip-flops"
          continue
        }
        set test [$feeder findITerm SE]
        if { [$test getNet] == "NULL" || ![dict exists $scan [$test getNet]] || [dict get $scan [$test getNet]] % 2 != 0 } {
          lappend failures "$where: its gate [$feeder getName] does not open with scan_en"
          continue
        }
      }
      incr ::memory_pins_fed
    }
  }
  if { $::memory_pins_fed != $::env(MEMORY_CLOCK_PINS) } {
    lappend failures "$::memory_pins_fed memory clock pins fed as planned, MEMORY_CLOCK_PINS is $::env(MEMORY_CLOCK_PINS)"
  }
  return $failures
}

# THE ARRIVAL OF EVERY GATED PIN
# With timing loaded: each two-port memory pin must arrive within
# MEMORY_PIN_TOLERANCE (ps) of the bank pins' mean arrival, so that its gate
# costs the memory none of the lead that the banks keep. Returns the failures
# and writes one line a pin to the channel given.
proc memory_feeds_timing { channel } {
  set block [ord::get_db_block]
  set banks {}
  set gated {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] in {clk rclk wclk} } {
        lappend pins $iterm
      }
    }
    foreach iterm $pins {
      set arrival [memory_gate_arrival $iterm]
      if { [llength $pins] == 1 } {
        lappend banks $arrival
      } else {
        lappend gated [list "[$inst getName]/[[$iterm getMTerm] getName]" $arrival]
      }
    }
  }
  if { [llength $banks] == 0 } {
    return [list "no bank clock pin"]
  }
  set aim [expr {[tcl::mathop::+ {*}$banks] / [llength $banks]}]
  set tolerance $::env(MEMORY_PIN_TOLERANCE)
  puts $channel [format "bank pins: mean arrival %.1f ps; gated pins within %s ps of it" $aim $tolerance]
  set failures {}
  foreach entry $gated {
    lassign $entry where arrival
    set off [expr {abs($arrival - $aim) > $tolerance}]
    puts $channel [format "%s %s arrives at %.1f ps" [expr {$off ? "FAIL " : "pass "}] $where $arrival]
    if { $off } {
      lappend failures [format "%s arrives at %.1f ps, %.1f ps from the bank pins" $where $arrival [expr {$arrival - $aim}]]
    }
  }
  return $failures
}
