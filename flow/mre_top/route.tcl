# the top's routing stages: the shared ones, with the slices routable over on M7 and a
# shorter first global route (flow/mre_top/routable_blocks.tcl)
source flow/common.tcl
source flow/mre_top/routable_blocks.tcl
source flow/route.tcl
