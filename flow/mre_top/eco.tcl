# the top's ECO stage: the shared one, with the slices routable over on M7 by the global
# router (flow/mre_top/routable_blocks.tcl)
source flow/common.tcl
source flow/mre_top/routable_blocks.tcl
source flow/eco.tcl
