# CONSTRAINTS AS WRITTEN
# The stages read a copy of the constraints that the timer wrote out, and that
# copy has silently lost every command whose objects were not found. The
# source file is read again here and any such command fails the stage.
utl::teeStringBegin
read_sdc $::env(NEEDLEFISH_SDC)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line -inline {^.*(not found|does nothing|matches nothing).*$} $messages]
if { [llength $unmatched] > 0 } {
  utl::error FLW 940 "Constraints that match nothing:\n[join $unmatched \n]"
}

# UNCONSTRAINED ENDPOINTS
# check_setup returns 0 after any warning: an endpoint without a clock or a
# delay, an input without a delay, a loop or an unclocked register.
# Spare flops (named with SPARE_PREFIX, where the configuration has spares)
# have their clock tied low; unclocked register pins are allowed on them
# alone, and every other check stands.
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : ""}]
if { $spare_prefix == "" } {
  if { ![check_setup -verbose] } {
    utl::error FLW 941 "check_setup found constraint gaps; see the warnings above."
  }
} else {
  if { ![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops \
          -generated_clocks] } {
    utl::error FLW 941 "check_setup found constraint gaps; see the warnings above."
  }
  utl::teeStringBegin
  check_setup -verbose -no_clock
  set messages [utl::teeStringEnd]
  set others 0
  set spares 0
  foreach line [split $messages \n] {
    if { [regexp {^\s+(\S+)$} $line -> pin] } {
      if { [string first $spare_prefix $pin] == 0 } {
        incr spares
      } else {
        incr others
      }
    } elseif { [string trim $line] != "" && ![regexp {unclocked register/latch pins} $line] } {
      incr others
    }
  }
  if { $others > 0 } {
    utl::error FLW 942 "check_setup found unclocked pins besides the spare flops; see the warnings above."
  }
  utl::info FLW 943 "Unclocked: the $spares clock pins of the spare flops alone."
}
