# Layout commands for flow/layout.mk: a stage script runs in the router's Tcl shell and exits

LAYOUT_RUN := $(PNR) -exit
