# one tap detuned: a buffer put in front of u_slice0's clock pin, about 40 ps late
set tap_net [[[[ord::get_db_block] findInst u_slice0] findITerm clk] getNet]
$tap_net setDoNotTouch 0
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins u_slice0/clk] -buffer_name detuned_tap
estimate_parasitics -placement
