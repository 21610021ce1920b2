# ----------------------------------------------------------------------
# cts_repair.tcl   Repair settings ahead of the tree stage's repair
# ----------------------------------------------------------------------

# A level that gives area_per_period lets the repair spend that percent
# of cell area for 1 % of the period (set_opt_config of the place and
# route tool; its default is 1.2, and 10 to 30 where area counts little)
if {[info exists ::area_per_period]} {
    set_opt_config -area_per_period $::area_per_period
}
