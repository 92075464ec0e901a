# Lane nets routed again in the ECO stage of the r33 to r37 layouts
#
# Not read by the build. Sign-off's routing check marked the lane's _09223_ too close to a VDD M3
# shape at (76.349, 41.040) um in r33's route, where the router saw nothing. Net names belong to one
# netlist, so this list applies only to the RTL and flow of commit 938d465, whose eco.tcl holds it
# as reroute_nets.
set reroute_nets [dict create cda_lane {_09223_} cda_conditioner {}]
