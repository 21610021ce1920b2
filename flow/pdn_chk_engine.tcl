# ----------------------------------------------------------------------
# pdn_chk_engine.tcl   Engine grid up to M6
# ----------------------------------------------------------------------

# The grid ends on M6, whose straps are the engine's supply pins. The top
# joins them from M7.

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Buffer macros, M4 rails to the M5 straps above them
define_pdn_grid -name rams -voltage_domains CORE -macro \
    -cells fakeram_256x128 -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid rams -layers {M4 M5}
