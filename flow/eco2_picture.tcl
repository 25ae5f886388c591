# ECO LAYOUT
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# USED SPARES AND ROUTED NETS
# The spares that the ECO put to use in one highlight, the nets that it
# routed in another.
proc names_in { path } {
  set file [open $path r]
  set names {}
  foreach line [split [read $file] \n] {
    if { [string trim $line] != "" } {
      lappend names [lindex $line 0]
    }
  }
  close $file
  return $names
}
set spares [names_in $::env(SPARE_USED)]
set nets [names_in $::env(NETS_ROUTED)]
foreach name $spares {
  select -type Inst -name $name -highlight 3
}
foreach name $nets {
  if { [$block findNet $name] == "NULL" } {
    utl::error FLW 1220 "Net $name of the ECO is not in the layout."
  }
  select -type Net -name $name -highlight 1
}

# PICTURES
# The whole die at the scale of the block's picture, and the window that
# holds every used spare and routed net at a finer one, with the wires.
set xs {}
set ys {}
foreach name $spares {
  set box [[$block findInst $name] getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
foreach name $nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if { [[[$iterm getInst] getMaster] getType] != "BLOCK" } {
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
}
set margin 4.0
set window [list [expr {[tcl::mathfunc::min {*}$xs] / $dbu - $margin}] [expr {[tcl::mathfunc::min {*}$ys] / $dbu - $margin}] \
                 [expr {[tcl::mathfunc::max {*}$xs] / $dbu + $margin}] [expr {[tcl::mathfunc::max {*}$ys] / $dbu + $margin}]]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu - 6}] [expr {[$die yMin] / $dbu - 6}] \
               [expr {[$die xMax] / $dbu + 6}] [expr {[$die yMax] / $dbu + 6}]]
save_image -area $area -resolution 0.26 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} -display_option {{Misc/Instances/Names} false} \
  -display_option {{Shape Types/Routing/*} false} $::env(IMAGE_FILE)
save_image -area $window -resolution 0.12 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} -display_option {{Misc/Instances/Names} false} \
  -display_option {{Shape Types/Routing/*} false} $::env(WINDOW_FILE)
utl::info FLW 1221 [format "ECO pictures: %d spares and %d nets, window %.1f %.1f %.1f %.1f um." [llength $spares] \
  [llength $nets] {*}$window]
