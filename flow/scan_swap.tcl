# ----------------------------------------------------------------------
# scan_swap.tcl   Flops swapped for their scan twins
# ----------------------------------------------------------------------

source flow/common.tcl

read_timing SS
read_db $build_dir/3_pdn.odb
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan enable
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    set port [$block findBTerm scan_en]
    set scan_en [odb::dbNet_create $block scan_en]
    $port connect $scan_en
}

# Each rising- or falling-edge flop becomes the scan flop of the same
# drive. The twin has only QN, as the flop had, so no logic changes.
# Flops with an asynchronous set or clear (reset synchronizers) have no
# twin and stay off the chains, as do the flops that the settings keep
# out of them.
set swapped  0
set kept     0
set excluded 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set excluded_here 0
    foreach pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} {
            set excluded_here 1
        }
    }
    if {$excluded_here} {
        incr excluded
        continue
    }
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $name -> edge drive flavour]} {
        if {[string match DFF* $name]} {
            incr kept
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
    set inst_name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin "${inst_name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan_inst rename $inst_name
    incr swapped
}
global_connect

puts "scan flops $swapped, flops without a twin $kept, kept out $excluded"
set out [open $report_dir/4_scan_swap.rpt w]
puts $out [format "%-24s %8d" scan_flops $swapped]
puts $out [format "%-24s %8d" flops_without_twin $kept]
puts $out [format "%-24s %8d" flops_kept_out $excluded]
close $out

run_hook scan
report_stage 4_scan
write_db $build_dir/4_scan.odb
