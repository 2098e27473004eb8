# Layout commands for flow/layout.mk: a stage script runs in the router's Tcl shell and exits

LAYOUT_RUN := $(PNR) -exit

# hooks that the stages source where the router has commands of its own
LAYOUT_HOOKS := REPORT_HOOK=tools/layout_report.tcl TIMING_HOOK=tools/layout_timing.tcl \
	ROUTE_HOOK=tools/layout_route.tcl
