# ----------------------------------------------------------------------
# func_eco.tcl   New netlist into the routed database
# ----------------------------------------------------------------------

# Registers, blocks and ports take the signals of the new netlist. Cells
# that still serve stay with their wires; new cells get a place near
# their loads, which the stage then legalizes.
set changed_nets [update_netlist $::eco_netlist]
puts "nets with other pins: $changed_nets"
