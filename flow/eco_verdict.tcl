# Verdict on the ECO stage's database, from both modes' figures after it

source $::env(DMS_ROOT)/flow/eco_timing.tcl

# the figures of both modes' sessions on the stage's output (ECO_AFTER: after, or roundN)
set after [expr {[info exists ::env(ECO_AFTER)] ? $::env(ECO_AFTER) : "after"}]
set violations [eco_violations $after]
if {[llength $violations] > 0} {
  utl::error FLW 751 "The ECO database still has endpoints under the margins or electrical violations: [join $violations {, }]"
}
puts "ECO verdict: every endpoint meets the $::env(ECO_SETUP_MARGIN) ps setup and $::env(ECO_HOLD_MARGIN) ps hold margins in both modes, with no slew, capacitance or clock slew violation."
