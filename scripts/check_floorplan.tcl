# SETTINGS
# The flow's own settings are read from its configuration (FLOW_CONFIG); the
# layout is DEF_FILE, read with the kit's views from PLATFORM_DIR.
source [file join [file dirname [info script]] flow_settings.tcl]
set settings [flow_settings $::env(FLOW_CONFIG)]

set failures 0
# CHECK_SKIP names item prefixes that this run leaves out; each is reported
# as skipped, never as passed.
set skipped [expr {[info exists ::env(CHECK_SKIP)] ? $::env(CHECK_SKIP) : {}}]
proc judge { item ok detail } {
  global failures skipped
  foreach prefix $skipped {
    if { [string first $prefix $item] == 0 } {
      puts "skip  $item: left out of this run ($detail)"
      return
    }
  }
  if { $ok } {
    puts "pass  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr failures
  }
}

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    judge "settings/$name" 0 "missing from the flow configuration"
    return ""
  }
  return [dict get $settings $name]
}

judge settings/top_layer [expr {[setting MAX_ROUTING_LAYER] == "M7"}] "MAX_ROUTING_LAYER = [setting MAX_ROUTING_LAYER]"

# FROZEN OUTLINE
# Die and core as frozen at RTL freeze, in um, unless the configuration sets an
# outline of its own (OUTLINE_DIE and OUTLINE_CORE), as the compact derivative
# does.
set frozen_die {0 0 263.52 166.32}
set frozen_core {2.16 2.16 261.36 164.16}
if { [dict exists $settings OUTLINE_DIE] } {
  set frozen_die [setting OUTLINE_DIE]
  set frozen_core [setting OUTLINE_CORE]
}
proc optional_setting { name default } {
  global settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : $default}]
}
# Spares that a metal-only ECO has put to use (SPARE_USED, a file with one
# instance name a line first) count as logic.
set spare_prefix [optional_setting SPARE_PREFIX ""]
set spares_used {}
if { [info exists ::env(SPARE_USED)] } {
  set used_file [open $::env(SPARE_USED) r]
  foreach line [split [read $used_file] \n] {
    if { [string trim $line] != "" } {
      lappend spares_used [lindex $line 0]
    }
  }
  close $used_file
}
proc is_spare { inst } {
  global spare_prefix spares_used
  return [expr {$spare_prefix != "" && [string first $spare_prefix [$inst getName]] == 0
                && [$inst getName] ni $spares_used}]
}
proc same_box { box frozen } {
  if { [llength $box] != 4 } {
    return 0
  }
  foreach value $box expected $frozen {
    if { ![string is double -strict $value] || abs($value - $expected) > 0.0005 } {
      return 0
    }
  }
  return 1
}
judge settings/die [same_box [setting DIE_AREA] $frozen_die] "DIE_AREA = [setting DIE_AREA], frozen $frozen_die"
judge settings/core [same_box [setting CORE_AREA] $frozen_core] "CORE_AREA = [setting CORE_AREA], frozen $frozen_core"
judge settings/chains [expr {[setting SCAN_CHAINS] == 16}] "SCAN_CHAINS = [setting SCAN_CHAINS]"

# LAYOUT
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef] {
  read_lef $lef
}
if { [catch {read_def $::env(DEF_FILE)} message] } {
  puts "FAIL  layout: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  global dbu
  return [expr {$value / $dbu}]
}
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# The rows fill the frozen core, less at most one row at its top and bottom
# edges, where the kit's row grid starts.
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
judge outline/die [same_box $die_box $frozen_die] [format "die %.3f %.3f %.3f %.3f" {*}$die_box]
lassign $frozen_core frozen_left frozen_bottom frozen_right frozen_top
set row_height 0.27
judge outline/core [expr {abs($core_left - $frozen_left) < 0.0005 && abs($core_right - $frozen_right) < 0.0005 \
  && $core_bottom >= $frozen_bottom - 0.0005 && $core_bottom <= $frozen_bottom + $row_height + 0.0005 \
  && $core_top <= $frozen_top + 0.0005 && $core_top >= $frozen_top - $row_height - 0.0005}] \
  [format "rows from %.3f %.3f to %.3f %.3f" $core_left $core_bottom $core_right $core_top]

# UTILIZATION AND OUTLINE
# Cells and macros over the core, taps left out, as the floorplan sized it.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif { ![string match TAPCELL* [$master getName]] && ![$master isFiller] } {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set utilization_target [optional_setting FLOORPLAN_UTILIZATION_TARGET 50.0]
judge floorplan/utilization [expr {abs($utilization - $utilization_target) <= 3.0}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um)" \
    $utilization $cell_area $macro_area $core_width $core_height]
set fast_cells 0
foreach inst $cells {
  if { [string match *_ASAP7_75t_SL [[$inst getMaster] getName]] } {
    incr fast_cells
  }
}
set fast_share [expr {100.0 * $fast_cells / max(1, [llength $cells])}]
judge floorplan/slvt [expr {$fast_share <= 35.0}] [format "%d of %d cells SLVT (%.1f%%, at most 35%%)" $fast_cells [llength $cells] $fast_share]
set aspect [expr {$core_width / $core_height}]
judge floorplan/aspect [expr {abs($aspect - 1.6) <= 0.016}] [format "width over height %.3f" $aspect]

# MACROS
set banks [dict create]
set regions [dict create]
set filters [dict create]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { $master == "fakeram_256x64" && [regexp {gen_bank\\?\[(\d+)\\?\]} $name -> index] && [string match *u_bank* $name] } {
    dict set banks $index $inst
  } elseif { $master == "fakeregfile_128x64" && [regexp {gen_macro\\?\[(\d+)\\?\]} $name -> index] && [string match *u_region* $name] } {
    dict set regions $index $inst
  } elseif { $master == "fakeregfile_128x64" && [regexp {gen_macro\\?\[(\d+)\\?\]} $name -> index] && [string match *u_filter* $name] } {
    dict set filters $index $inst
  } else {
    judge macros/known 0 "$name ($master) is no bank, region or filter memory"
  }
}
judge macros/count [expr {[dict size $banks] == 16 && [dict size $regions] == 4 && [dict size $filters] == 2}] \
  "[dict size $banks] banks, [dict size $regions] region and [dict size $filters] filter memories"

proc box_um { inst } {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

foreach inst $macros {
  judge "macros/fixed/[$inst getName]" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
}

# Banks 0-7 form the north row and 8-15 the south row, west to east; the
# even bank of each pair is mirrored so both face the pair channel.
set channels {}
dict for {index inst} $banks {
  lassign [box_um $inst] left bottom right top
  set north [expr {$index < 8}]
  if { $north } {
    judge "macros/bank_row/$index" [expr {abs($top - $core_top) < 0.05}] [format "top edge %.3f, core %.3f" $top $core_top]
  } else {
    judge "macros/bank_row/$index" [expr {abs($bottom - $core_bottom) < 0.05}] [format "bottom edge %.3f, core %.3f" $bottom $core_bottom]
  }
  set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
  judge "macros/orientation/bank$index" [expr {[$inst getOrient] == $expected}] "[$inst getOrient], expected $expected"
  set next [expr {$index + 1}]
  if { $index % 8 != 7 && [dict exists $banks $next] } {
    set next_left [lindex [box_um [dict get $banks $next]] 0]
    judge "macros/order/bank$index" [expr {$next_left >= $right - 0.001}] \
      [format "bank %d starts at %.3f, this one ends at %.3f" $next $next_left $right]
    if { $index % 2 == 0 } {
      set channel [expr {$next_left - $right}]
      judge "macros/pair_channel/bank$index" [expr {$channel >= [setting PAIR_CHANNEL_WIDTH] - 0.5}] \
        [format "%.2f um to bank %d" $channel $next]
      lappend channels [list "$index-$next" $right $bottom $next_left $top]
    }
  }
}

# Region memories at the west end of the central band with their pins to
# the east, filter memories at its east end with their pins to the west. In
# the compact row (MACRO_STYLE row) the region memories stand in the west 45%
# of the core in the orientations that REGION_ORIENTATIONS gives, and the
# filter memories form a facing pair at the east end, all in one row.
set band_bottom [expr {$core_bottom + 42.0}]
set band_top [expr {$core_top - 42.0}]
set row_style [expr {[optional_setting MACRO_STYLE stacked] == "row"}]
set region_reach [expr {$row_style ? 0.45 : 0.2}]
dict for {index inst} $regions {
  lassign [box_um $inst] left bottom right top
  set expected [expr {$row_style ? [lindex [optional_setting REGION_ORIENTATIONS {MY R0 MY R0}] $index] : "MY"}]
  judge "macros/orientation/region$index" [expr {[$inst getOrient] == $expected}] "[$inst getOrient], expected $expected"
  judge "macros/place/region$index" \
    [expr {$bottom >= $band_bottom && $top <= $band_top && $left < $core_left + $region_reach * $core_width}] \
    [format "at (%.2f %.2f)" $left $bottom]
}
dict for {index inst} $filters {
  lassign [box_um $inst] left bottom right top
  set expected [expr {$row_style && $index == 0 ? "MY" : "R0"}]
  judge "macros/orientation/filter$index" [expr {[$inst getOrient] == $expected}] "[$inst getOrient], expected $expected"
  judge "macros/place/filter$index" \
    [expr {$bottom >= $band_bottom && $top <= $band_top && $right > $core_right - 0.2 * $core_width}] \
    [format "at (%.2f %.2f)" $left $bottom]
}
if { $row_style && [dict size $regions] == 4 && [dict size $filters] == 2 } {
  set row_y [lindex [box_um [dict get $regions 0]] 1]
  set aligned 1
  foreach inst [concat [dict values $regions] [dict values $filters]] {
    if { abs([lindex [box_um $inst] 1] - $row_y) > 0.001 } {
      set aligned 0
    }
  }
  judge macros/row $aligned [format "region and filter memories at y %.3f" $row_y]
  set region_widths [optional_setting REGION_CHANNEL_WIDTHS [list [setting REGION_CHANNEL_WIDTH] [setting REGION_CHANNEL_WIDTH]]]
  foreach {name west east width} [list region_channel_0 [dict get $regions 0] [dict get $regions 1] [lindex $region_widths 0] \
                                      region_channel_1 [dict get $regions 2] [dict get $regions 3] [lindex $region_widths 1] \
                                      filter_channel [dict get $filters 0] [dict get $filters 1] [setting FILTER_CHANNEL_WIDTH]] {
    set gap [expr {[lindex [box_um $east] 0] - [lindex [box_um $west] 2]}]
    judge "macros/$name" [expr {$gap >= $width - 0.5}] [format "%.2f um, planned %s" $gap $width]
  }
}

# EVENT PORTS
# Each port's registers stand in the west strip within the port region's
# reach of the middle, port 0 above it and port 1 below.
set strip_right [expr {$core_left + [setting REGION_WEST_STRIP]}]
set reach [setting PORT_REGION_HEIGHT]
set port_offset [optional_setting PORT_REGION_OFFSET 0]
set middle [expr {($core_bottom + $core_top) / 2}]
foreach {port low high} [list u_port0 [expr {$middle + $port_offset}] [expr {$middle + $port_offset + $reach}] \
                              u_port1 [expr {$middle - $port_offset - $reach}] [expr {$middle - $port_offset}]] {
  set count 0
  set outside {}
  foreach inst [$block getInsts] {
    if { [string first "$port." [$inst getName]] != 0 } {
      continue
    }
    incr count
    lassign [box_um $inst] left bottom right top
    if { $left < $core_left - 0.001 || $right > $strip_right + 0.001 || $bottom < $low - 0.001 || $top > $high + 0.001 } {
      lappend outside [$inst getName]
    }
  }
  judge "ports/$port" [expr {$count > 0 && [llength $outside] == 0}] \
    [format "%d cells, %d outside x %.2f to %.2f, y %.2f to %.2f%s" $count [llength $outside] $core_left $strip_right \
      $low $high [expr {[llength $outside] ? " ([lindex $outside 0])" : ""}]]
}

# KEEP-OUTS
# No row and no cell may come within the row halo of a macro.
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
proc near_macro { left bottom right top macro } {
  global halo_x halo_y
  lassign [box_um $macro] macro_left macro_bottom macro_right macro_top
  return [expr {$left < $macro_right + $halo_x - 0.001 && $right > $macro_left - $halo_x + 0.001
                && $bottom < $macro_top + $halo_y - 0.001 && $top > $macro_bottom - $halo_y + 0.001}]
}
set intrusions 0
set example ""
foreach macro $macros {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [near_macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $macro] } {
      incr intrusions
      set example ", such as row [$row getName] by [$macro getName]"
    }
  }
}
foreach inst $cells {
  if { ![$inst isPlaced] } {
    continue
  }
  lassign [box_um $inst] left bottom right top
  foreach macro $macros {
    if { [near_macro $left $bottom $right $top $macro] } {
      incr intrusions
      set example ", such as [$inst getName] by [$macro getName]"
    }
  }
}
judge macros/keepout [expr {$intrusions == 0}] "$intrusions rows or cells inside a halo of $halo_x x $halo_y um$example"

# PINS
# West: reset and both event ports. East: the request port. South: scan and
# the clock, which may also stand on the west edge.
proc bus_bits { name width } {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}
set sides [dict create]
foreach name [concat rst_n ev0_valid ev0_ready ev1_valid ev1_ready [bus_bits ev0_data 48] [bus_bits ev1_data 48]] {
  dict set sides $name west
}
foreach name [concat req_valid req_ready [bus_bits req_data 48]] {
  dict set sides $name east
}
foreach name [concat scan_en [bus_bits scan_in 16] [bus_bits scan_out 16]] {
  dict set sides $name south
}
dict set sides clk {south west}

set positions [dict create]
foreach port [$block getBTerms] {
  set name [$port getName]
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$port getBPins]
  if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED} } {
    judge "pins/placed/$name" 0 "not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [$box getTechLayer]
  if { abs([um [$box xMin]] - [um [$die xMin]]) < 0.05 } {
    set side west
  } elseif { abs([um [$box xMax]] - [um [$die xMax]]) < 0.05 } {
    set side east
  } elseif { abs([um [$box yMin]] - [um [$die yMin]]) < 0.05 } {
    set side south
  } else {
    set side north
  }
  dict set positions $name [list $x $y]
  if { ![dict exists $sides $name] } {
    judge "pins/known/$name" 0 "no such port in the plan"
    continue
  }
  if { $side ni [dict get $sides $name] || [$layer getRoutingLevel] > 7 } {
    judge "pins/side/$name" 0 "on the $side edge on [$layer getName], expected [dict get $sides $name] at or below M7"
  }
}
judge pins/count [expr {[dict size $positions] == [dict size $sides]}] "[dict size $positions] of [dict size $sides] ports placed"

proc monotonic { values } {
  set rising 1
  set falling 1
  for {set i 1} {$i < [llength $values]} {incr i} {
    if { [lindex $values $i] <= [lindex $values [expr {$i - 1}]] } { set rising 0 }
    if { [lindex $values $i] >= [lindex $values [expr {$i - 1}]] } { set falling 0 }
  }
  return [expr {$rising || $falling}]
}
foreach {bus width axis} {ev0_data 48 1 ev1_data 48 1 req_data 48 1 scan_in 16 0 scan_out 16 0} {
  set values {}
  foreach bit [bus_bits $bus $width] {
    if { [dict exists $positions $bit] } {
      lappend values [lindex [dict get $positions $bit] $axis]
    }
  }
  judge "pins/order/$bus" [expr {[llength $values] == $width && [monotonic $values]}] "bits in index order along the edge"
}
if { [dict exists $positions scan_in\[0\]] && [dict exists $positions scan_in\[15\]] } {
  judge pins/order/scan [expr {[lindex [dict get $positions scan_in\[0\]] 0] < [lindex [dict get $positions scan_in\[15\]] 0]}] \
    "chain 0 west of chain 15"
}

# SCAN CHAINS
# Each chain is traced from scan_in[i] through SI and QN of the scan flops,
# and through the buffers and inverters that placement and repair put on the
# way, to scan_out[i].
proc scan_loads { net end_net depth } {
  set loads {}
  if { $net == $end_net } {
    lappend loads port
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "SI" } {
      lappend loads $inst
    } elseif { $depth < 8 && [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          set loads [concat $loads [scan_loads [$output getNet] $end_net [expr {$depth + 1}]]]
        }
      }
    }
  }
  return $loads
}

set scan_flops 0
set plain_flops 0
set spare_cells {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [is_spare $inst] } {
    lappend spare_cells $inst
  } elseif { [string match SDFH* $master] } {
    incr scan_flops
  } elseif { [regexp {^(DFF|SDF)} $master] } {
    incr plain_flops
  }
}
judge scan/flops [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops flops outside scan"

set chained 0
set lengths {}
set seen [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set first_port [$block findBTerm "scan_in\[$chain\]"]
  set last_port [$block findBTerm "scan_out\[$chain\]"]
  if { $first_port == "NULL" || $last_port == "NULL" || [$first_port getNet] == "NULL" || [$last_port getNet] == "NULL" } {
    judge "scan/chain$chain" 0 "scan_in or scan_out missing or unconnected"
    continue
  }
  set last_net [$last_port getNet]
  set net [$first_port getNet]
  set length 0
  set reached 0
  while { 1 } {
    set loads [scan_loads $net $last_net 0]
    if { $loads == "port" } {
      set reached 1
      break
    }
    if { [llength $loads] != 1 } {
      break
    }
    set flop [lindex $loads 0]
    if { [dict exists $seen [$flop getName]] } {
      break
    }
    dict set seen [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
    if { $net == "NULL" } {
      break
    }
  }
  if { $reached } {
    judge "scan/chain$chain" [expr {$length > 0}] "$length flops"
  } else {
    judge "scan/chain$chain" 0 "breaks after $length flops, short of scan_out\[$chain\]"
  }
  lappend lengths $length
  incr chained $length
}
judge scan/coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in the chains"

# Each scan port keeps a buffer of its own: its net holds the port and one
# buffer or inverter pin, so the chip's wire never loads a functional net.
set bare {}
for {set chain 0} {$chain < 16} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set port [$block findBTerm $name]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      continue
    }
    set iterms [[$port getNet] getITerms]
    if { [llength $iterms] != 1 || ![regexp {^(BUF|HB|INV|CKINV)} [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
      lappend bare "$name at [[[lindex $iterms 0] getInst] getName]"
    }
  }
}
judge scan/port_buffers [expr {[llength $bare] == 0}] \
  "[llength $bare] scan ports without their own buffer[expr {[llength $bare] ? " ([lindex $bare 0])" : ""}]"
if { [llength $lengths] == 16 && [tcl::mathfunc::min {*}$lengths] > 0 } {
  set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
  judge scan/balance [expr {$spread <= 1.05}] [format "longest over shortest %.3f" $spread]
  if { [dict exists $settings SCAN_BALANCE_FLOPS] } {
    set difference [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    judge scan/balance_flops [expr {$difference <= [setting SCAN_BALANCE_FLOPS]}] \
      "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  }
}

# SPARE CELLS
# Where the configuration has spares: SPARE_ISLANDS islands, every spare
# input on a tie net and no spare output loaded.
if { $spare_prefix != "" } {
  set islands [dict create]
  set tied 0
  set loose {}
  foreach inst $spare_cells {
    regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> island
    dict incr islands $island
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
        set driver ""
        if { $net != "NULL" } {
          foreach source [$net getITerms] {
            if { [$source isOutputSignal] } {
              set driver [[$source getInst] getMaster]
            }
          }
        }
        if { $driver != "" && [string match TIE* [$driver getName]] } {
          incr tied
        } else {
          lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      } elseif { [$iterm isOutputSignal] && ![string match TIE* [[$inst getMaster] getName]] && [$iterm getNet] != "NULL"
                 && [llength [[$iterm getNet] getITerms]] > 1 } {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] loaded"
      }
    }
  }
  set wanted [setting SPARE_ISLANDS]
  judge spares/islands [expr {[dict size $islands] == $wanted}] "[llength $spare_cells] spare cells in [dict size $islands] islands"
  judge spares/tied [expr {[llength $loose] == 0 && $tied > 0}] \
    "$tied inputs tied, [llength $loose] not[expr {[llength $loose] ? " ([lindex $loose 0])" : ""}]"
}

# ROUTING LAYERS
# Signal wires stay at or below M7; only the supplies use M8 and M9. Shapes
# are taken as {routing level, x min, x max}, vias once for each layer.
proc via_levels { via } {
  set levels {}
  foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
    if { [$layer getRoutingLevel] > 0 } {
      lappend levels [$layer getRoutingLevel]
    }
  }
  return $levels
}
proc net_shapes { net } {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        foreach via_box [$box getViaBoxes] {
          lappend shapes [list [[$via_box getTechLayer] getRoutingLevel] [$via_box xMin] [$via_box xMax]]
        }
      } else {
        lappend shapes [list [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box xMax]]
      }
    }
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while { [$walker next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        foreach level [via_levels $via] {
          lappend shapes [list $level [$shape xMin] [$shape xMax]]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getRoutingLevel] [$shape xMin] [$shape xMax]]
      }
    }
  }
  return $shapes
}
set high 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach shape [net_shapes $net] {
    if { [lindex $shape 0] > 7 } {
      incr high
    }
  }
}
judge routing/top_layer [expr {$high == 0}] "$high signal shapes above M7"

# M7 BANDS
# A third of the M7 tracks, in evenly spaced bands over the full die height,
# with nothing of the block drawn in them.
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $m7 } {
    lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set grid [$block findTrackGrid $m7]
if { $grid == "NULL" || [llength $bands] == 0 } {
  judge bands/present 0 "[llength $bands] M7 bands, track grid [expr {$grid == "NULL" ? "missing" : "present"}]"
} else {
  set tracks 0
  set reserved 0
  foreach x [$grid getGridX] {
    if { $x <= [$die xMin] || $x >= [$die xMax] } {
      continue
    }
    incr tracks
    foreach band $bands {
      if { $x > [lindex $band 0] && $x < [lindex $band 1] } {
        incr reserved
        break
      }
    }
  }
  set share [expr {100.0 * $reserved / $tracks}]
  # At least a third of the tracks, counted in whole tracks: the bands may hold more, never fewer.
  set needed [expr {($tracks + 2) / 3}]
  judge bands/share [expr {$reserved >= $needed}] \
    [format "%d bands hold %d of %d M7 tracks (%.2f%%), a third is %d" [llength $bands] $reserved $tracks $share $needed]

  set full 1
  foreach band $bands {
    if { [lindex $band 2] > [$die yMin] || [lindex $band 3] < [$die yMax] } {
      set full 0
    }
  }
  judge bands/height $full "every band spans the die height"

  set pitch [expr {[um [expr {[$die xMax] - [$die xMin]}]] / [llength $bands]}]
  set uneven 0.0
  for {set i 0} {$i < [llength $bands]} {incr i} {
    set band [lindex $bands $i]
    set centre [um [expr {([lindex $band 0] + [lindex $band 1]) / 2.0}]]
    set ideal [expr {[um [$die xMin]] + ($i + 0.5) * $pitch}]
    set uneven [expr {max($uneven, abs($centre - $ideal))}]
  }
  judge bands/spacing [expr {$uneven <= 0.2}] [format "pitch %.2f um, largest offset %.3f um" $pitch $uneven]

  set drawn 0
  set example ""
  foreach net [$block getNets] {
    foreach shape [net_shapes $net] {
      lassign $shape level left right
      if { $level != [$m7 getRoutingLevel] } {
        continue
      }
      foreach band $bands {
        if { $left < [lindex $band 1] && $right > [lindex $band 0] } {
          incr drawn
          set example ", such as on [$net getName]"
        }
      }
    }
  }
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if { [$box getTechLayer] == $m7 } {
          incr drawn
          set example ", such as pin [$port getName]"
        }
      }
    }
  }
  judge bands/empty [expr {$drawn == 0}] "$drawn M7 shapes inside the bands$example"
}

# PAIR CHANNELS
# Cell area over the row area between two facing banks, halos left out.
set limit [setting CHANNEL_MAX_DENSITY]
foreach channel $channels {
  lassign $channel name left bottom right top
  set inner_left [expr {$left + $halo_x}]
  set inner_right [expr {$right - $halo_x}]
  set area [expr {($inner_right - $inner_left) * ($top - $bottom)}]
  set used 0.0
  foreach inst $cells {
    if { ![$inst isPlaced] } {
      continue
    }
    lassign [box_um $inst] cell_left cell_bottom cell_right cell_top
    set width [expr {min($cell_right, $inner_right) - max($cell_left, $inner_left)}]
    set height [expr {min($cell_top, $top) - max($cell_bottom, $bottom)}]
    if { $width > 0 && $height > 0 } {
      set used [expr {$used + $width * $height}]
    }
  }
  set density [expr {$area > 0 ? 100.0 * $used / $area : 100.0}]
  judge "channels/density/$name" [expr {$density <= $limit}] [format "%.1f%% of %.0f um2 (limit %s%%)" $density $area $limit]
}

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
