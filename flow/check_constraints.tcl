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
if { ![check_setup -verbose] } {
  utl::error FLW 941 "check_setup found constraint gaps; see the warnings above."
}
