# Routing and finishing settings for biebrza_dms, included by backend.mk

# Global route: in run full-f1 detailed routing took 120 minutes and began with 27,778 markers,
# most of them on M2, while global routing had used 16.9% of the resources. The global router
# reserves more of M2 and M3 (the platform's 0.25 stays above), so that fewer nets start there.
# Set only for global routing; the placer keeps the platform's figure.
export PRE_GLOBAL_ROUTE_TCL = $(DMS_ROOT)/flow/grt_pre.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(DMS_ROOT)/flow/final_pre.tcl
