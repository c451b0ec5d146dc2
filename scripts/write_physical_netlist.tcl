read_db $::env(NETLIST_DB)

# every instance with its supply pins, taps and fill included
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
