# Netlist of a flow database

read_db $::env(CHECK_ODB)
write_verilog $::env(CHECK_OUT)
puts "write_netlist: $::env(CHECK_OUT) from $::env(CHECK_ODB)"
