# Seille-EQ scan swap

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan swap: port scan_en has no net"
}

# Swap every flop for its scan twin
# The twin has the same D, CLK and QN pins plus SE and SI, so the old
# connections move over pin by pin and SE joins scan_en. SI stays open until
# the chains are stitched after global placement. Flops with an asynchronous
# reset have no twin, and only the reset synchronizers, which stay out, may
# use them.
set swapped 0
set left_out {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} {
        continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    set twin [scan_twin [$master getName]]
    if {$excluded} {
        lappend left_out "$name [$master getName]"
        continue
    }
    if {$twin eq ""} {
        error "scan swap: flop $name ([$master getName]) has no scan twin"
    }

    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $left_out] left out"
foreach line $left_out {
    puts "scan swap: left out $line"
}
if {$swapped == 0} {
    error "scan swap: no flop was swapped"
}

save_stage 2_scan
