# Verdict on the ECO stage's database, from both modes' figures after it

source $::env(DMS_ROOT)/flow/eco_timing.tcl

set violations [eco_violations after]
if {[llength $violations] > 0} {
  utl::error FLW 751 "The ECO database still has endpoints under the margins or electrical violations: [join $violations {, }]"
}
puts "ECO verdict: every endpoint meets the $::env(ECO_SETUP_MARGIN) ps setup and $::env(ECO_HOLD_MARGIN) ps hold margins in both modes, with no slew, capacitance or clock slew violation."
