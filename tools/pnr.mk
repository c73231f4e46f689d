# place and route: the flow's stage scripts run in laypnr, which takes OpenROAD's Tcl
PNR ?= laypnr -exit
PNR_HOOKS ?= tools/hooks
