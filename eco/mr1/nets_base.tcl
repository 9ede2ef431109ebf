# Nets of the base's release 1.1 netlist that the change reads

# The AND term of a PARAMETERS read in the D logic of s_axi_rdata[2] and [9]; bit 9 is set by PARAMETERS alone
set parameters_read_term u_axi_slave._0190_

# Spares whose pins the released wiring shuts in, so that the router finds no access to them
set unusable_spares {}
