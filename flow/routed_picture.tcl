# FINAL LAYOUT
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# RESERVED M7 BANDS
# The final DEF has lost the band obstructions, so they are taken from the
# routed DEF of the same variant (BANDS_DEF), whose blockages come before its
# wiring.
set m7 [[[ord::get_db] getTech] findLayer M7]
set scale 1.0
set bands 0
set input [open $::env(BANDS_DEF)]
while { [gets $input line] >= 0 } {
  if { [regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units] } {
    set scale [expr {$dbu / $units}]
  } elseif { [regexp {^\s*- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1] } {
    odb::dbObstruction_create $block $m7 {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $scale)}}]
    incr bands
  } elseif { [string match "END BLOCKAGES*" $line] } {
    break
  }
}
close $input
if { $bands == 0 } {
  utl::error FLW 1130 "No M7 band in $::env(BANDS_DEF)."
}

# PICTURE
# The viewer leaves out every cell less than a pixel high, so the scale must
# stay finer than one row. At 0.26 um a pixel, with room for the pin markers,
# the picture is about 1,060 px wide. Wires, supply straps and fill are hidden
# so that the cells, the macros and the bands show.
set resolution 0.26
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
if { $resolution >= $row_height } {
  utl::error FLW 1131 "A scale of $resolution um a pixel would hide every cell of $row_height um."
}
set margin 6.0
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin}] \
               [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]]
save_image -area $area -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} -display_option {{Misc/Instances/Names} false} \
  -display_option {{Shape Types/Routing/*} false} $::env(IMAGE_FILE)
utl::info FLW 1132 "Final layout with $bands M7 bands in $::env(IMAGE_FILE)."
