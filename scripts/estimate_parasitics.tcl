# ----------------------------------------------------------------------
# estimate_parasitics.tcl   Netlist and placement-estimated SPEF of a level
# ----------------------------------------------------------------------

source flow/common.tcl

set database $::env(ESTIMATE_DB)
set out_dir  $::env(ESTIMATE_DIR)
file mkdir $out_dir

read_timing SS
read_db $database
set_wires
set_wire_rc -clock -layer $clock_layer

# Netlist and SPEF come from one database, so their names agree
write_verilog $out_dir/$level.v
estimate_parasitics -placement -spef_file $out_dir/$level.spef
if {![file exists $out_dir/$level.spef] || [file size $out_dir/$level.spef] == 0} {
    error "no SPEF written for $level"
}
puts "estimated parasitics of $level from $database"
