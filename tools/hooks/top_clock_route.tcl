# H-TREE ROUTES
# The trunk and the four legs stay on M7 and the crossing on M6, and the legs are held to their straight
# length, so that the router's detours cannot spread the taps. Sourced after the tree is built and again before
# each routing step.
set trunk_nets [get_nets -quiet {clk clock_root}]
set crossing_nets [get_nets -quiet clock_centre]
set leg_nets [get_nets -quiet clock_leg_*]
if {[llength $trunk_nets] != 2 || [llength $crossing_nets] != 1 || [llength $leg_nets] != 4} {
  error "top clock routes: found [llength $trunk_nets] trunk, [llength $crossing_nets] crossing and [llength $leg_nets] leg nets"
}
set_net_routing -layers M7 $trunk_nets
set_net_routing -layers M6 $crossing_nets
# Legs held to one length took detours of 20 to 55 um on M6 in detailed routing and spread the taps by 16.6 ps;
# a bound just over the straight run keeps each leg straight and routed first.
set_net_routing -layers M7 -max_length 100 $leg_nets
