# Nets of the final drop's release 1.1 netlist that the change reads

# The AND term of a PARAMETERS read in the D logic of s_axi_rdata[9] and [12], the bits that PARAMETERS alone sets
set parameters_read_term u_axi_slave._0229_

# Spares whose pins the released wiring shuts in, so that the router finds no access to them
set unusable_spares {spare_g17_inv_1}
