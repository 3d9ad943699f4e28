# Setup repair before legalization

# Repair setup on the placed netlist with the wires that placement gives, so
# that the detailed placement already meets the clock; the flow otherwise
# repairs timing only after the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence unbuffer,sizeup,swap,vt_swap
