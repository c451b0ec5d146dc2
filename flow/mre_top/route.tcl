# the top's routing stages: the shared ones, with the slices routable over on M7 and a
# shorter first global route (flow/mre_top/routable_blocks.tcl), and the long nets buffered
# before the first global route
source flow/common.tcl
source flow/mre_top/wire_rc.tcl
source flow/mre_top/routable_blocks.tcl

# long nets
# The slices' Liberty views give their pins no slew limit, so the nets into them reached the
# ECO unrepaired, and its slew repair left a BUFx2 driving 160 um, mostly on M2, at 605 ps
# (runs/top-full-pass.rst). Before the first global route every pin is held to the kit's
# 320 ps for the rest of this session (the sign-off SDC is unchanged), and long nets are
# buffered at most 150 um apart on M4's estimate. A spacing of 60 um put in about seven times
# the buffers and cost 100 ps of setup on the clock tree stage's database.
set long_net_length 150
rename global_route global_route_unbuffered
proc global_route {args} {
  if {"-congestion_iterations" in $args} {
    set_max_transition 320 [current_design]
    set_wire_rc -signal -layer M4
    repair_design -max_wire_length $::long_net_length
    setup_kit
    detailed_placement
    check_placement -verbose
  }
  global_route_unbuffered {*}$args
}

source flow/route.tcl
