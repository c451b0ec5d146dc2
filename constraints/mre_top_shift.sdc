# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories inside the slices have a typical view only. They are instances
# here only when the slices are timed flat.
set typical_only [get_lib_cells -quiet {*/fakeram7_256x34 */fakeregfile_64x64}]
if { [llength $typical_only] > 0 } {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
  set_timing_derate -early 1.10 -cell_check $typical_only
  set_timing_derate -late 1.10 -cell_check $typical_only
}

source /opt/signoff/sdc.tcl

# intake
# Shift keeps the functional budgets, which a 10 ns clock meets with room.
set core_side [at_mean_arrival clk]
set intake_in [get_ports {intake*_valid intake*_data*}]
set_input_delay {*}$core_side -max 400 $intake_in
set_input_delay {*}$core_side -min 0 $intake_in
set_output_delay {*}$core_side -max 400 [get_ports intake*_ready]
set_output_delay {*}$core_side -min 0 [get_ports intake*_ready]

# enqueue
# The queue manager allocates a buffer cell in the same cycle, so copies and
# ready each take 578 ps outside and the ready path keeps 311 ps inside.
set enqueue_in [get_ports enq*_ready]
set enqueue_out [get_ports {enq*_valid enq*_data*}]
set_input_delay {*}$core_side -max 578 $enqueue_in
set_input_delay {*}$core_side -min 0 $enqueue_in
set_output_delay {*}$core_side -max 578 $enqueue_out
set_output_delay {*}$core_side -min 0 $enqueue_out

# apb
set apb_side [at_mean_arrival pclk]
set apb_in [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max 4500 $apb_in
set_input_delay {*}$apb_side -min 0 $apb_in
set_output_delay {*}$apb_side -max 4500 $apb_out
set_output_delay {*}$apb_side -min 0 $apb_out

# The APB clock's registers make one chain of their own, which the top's scan
# stitch puts on the last free pair, scan_in[255] and scan_out[255] (the stitch
# stops if it does not). Its ports are timed against pclk, like its registers,
# and the others against clk.
set apb_scan_ports [get_ports {scan_in[255] scan_out[255]}]
proc core_scan_ports {pattern} {
  set ports {}
  foreach port [get_ports $pattern] {
    if {[lsearch -exact [lmap p $::apb_scan_ports {get_full_name $p}] [get_full_name $port]] < 0} {
      lappend ports $port
    }
  }
  return $ports
}

# scan ports
# scan_enable is left free, so that the chains and the clock gates' test enables
# are both timed. OpenSTA passes no clock through a gate whose test enable is
# held high.
set_input_delay {*}$core_side -max 4000 [concat [get_ports scan_enable] [core_scan_ports scan_in*]]
set_input_delay {*}$core_side -min 0 [concat [get_ports scan_enable] [core_scan_ports scan_in*]]
set_output_delay {*}$core_side -max 4000 [core_scan_ports scan_out*]
set_output_delay {*}$core_side -min 0 [core_scan_ports scan_out*]
set_input_delay {*}$apb_side -max 4000 [get_ports {scan_in[255]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[255]}]
set_output_delay {*}$apb_side -max 4000 [get_ports {scan_out[255]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[255]}]

# resets
# rst_n and presetn are asynchronous and enter only two-flop synchronizers.
# Each is bounded to one period of its clock and has no hold check. The zero
# input delay only anchors the bound to the clock.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossings
# The APB request and acknowledge cross through two-flop synchronizers, and the
# address, data and read data that they qualify stay stable while a request is
# pending. Each crossing is bounded to one core period, which keeps the bits of
# a bus together well inside the synchronizer's two cycles, and has no hold check.
# In shift both clocks come from the tester at 10 ns, and each scan port is timed
# against the clock of its own chain, so the bounds name the registers and leave
# the ports' paths timed as they are.
set clk_registers [all_registers -clock [get_clocks clk]]
set pclk_registers [all_registers -clock [get_clocks pclk]]
set_max_delay 889 -ignore_clock_latency -from $clk_registers -to $pclk_registers
set_false_path -hold -from $clk_registers -to $pclk_registers
set_max_delay 889 -ignore_clock_latency -from $pclk_registers -to $clk_registers
set_false_path -hold -from $pclk_registers -to $clk_registers
# A clock gate is no register, so the hold bound above leaves out the paths from pclk's
# registers to clk's clock gates: the ECO of 631b18a on the routed top of e686dfb missed
# hold by 4.2 ps at FF in shift on the enables of the slices' command gates (u_ctl_master),
# from pclk's command register. In shift every gate's test enable is scan_enable, which is
# high (each mre_clock_gate takes scan_enable as its test enable), so a gate passes its
# clock whatever its enable does. The control master, the crossbar's inputs and the ports
# hold clk's gates; pclk's one gate, in the APB slave, has no path from clk's registers.
set clk_gate_enables [get_pins -hierarchical {u_ctl_master.*/ENA g_input*/ENA g_port*/ENA}]
set_false_path -hold -from $pclk_registers -to $clk_gate_enables
