# ----------------------------------------------------------------------
# abstract.tcl   Engine LEF and timing view of one corner
# ----------------------------------------------------------------------

source flow/common.tcl

set corner   $::env(CORNER)
set view_dir $build_dir/abstract
file mkdir $view_dir

# LEF from the routed engine
# The supply pins are written as pieces of one M5 pitch (5.4 um) of each
# M6 strap. The top's drop analysis draws a block's current at the middle
# of each pin shape, so whole straps would put an engine's 120 mA on one
# column of points; pieces spread it along the straps as the engine's own
# grid draws it.
proc split_supply_pins {path piece} {
    set in [open $path]
    set lines [split [read $in] \n]
    close $in
    set out [open $path w]
    set supply 0
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*PIN\s} $line]} {
            set supply 0
        } elseif {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
            set supply 1
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        } elseif {$supply && $layer eq "M6" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent left bottom right top]} {
            set pieces [expr {max(1, round(($right - $left) / $piece))}]
            set width [expr {($right - $left) / $pieces}]
            for {set index 0} {$index < $pieces} {incr index} {
                puts $out [format "%sRECT %.3f %s %.3f %s ;" $indent [expr {$left + $index * $width}] $bottom \
                    [expr {$index == $pieces - 1 ? $right : $left + ($index + 1) * $width}] $top]
            }
            continue
        }
        puts $out $line
    }
    close $out
}

if {$corner eq "LEF"} {
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
    split_supply_pins $view_dir/$level.lef 5.4
    exit
}

# The constraints leave out set_driving_cell for the views, because the
# model would count the port's driving cell into every arc.
set ::env(SDC_WITHOUT_DRIVERS) 1

# One corner per session, so that each view holds its own delays
read_timing $corner
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_wires
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
write_timing_model -library_name ${level}_${corner} -cell_name $level $view_dir/${level}_${corner}.lib
