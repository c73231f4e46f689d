# The detailed router stops with DRT-1231 when a pin next to a new cell lost its access, on a net that was not
# touched; the message names those pins. Sets route_lost_access, and route_access_pins to the pins named.
set ::route_lost_access [string match *DRT-1231* $::route_error]
set ::route_access_pins [expr {$::route_lost_access ? [regexp -all -inline {[^\s]+/[^\s/]+} $::route_error] : {}}]
