# BAD CASE
# Moves scan_out[0] of DEF_FILE from its output buffer onto the net that
# feeds the buffer, a functional net, and writes OUT_FILE.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set port [$block findBTerm {scan_out[0]}]
set driver ""
foreach iterm [[$port getNet] getITerms] {
  if { [$iterm isOutputSignal] } {
    set driver [$iterm getInst]
  }
}
if { $driver == "" || [$driver findITerm A] == "NULL" } {
  puts "unbuffer_scan_port: scan_out\[0\] has no buffer to bypass"
  exit 1
}
set net [[$driver findITerm A] getNet]
$port disconnect
$port connect $net
write_def $::env(OUT_FILE)
