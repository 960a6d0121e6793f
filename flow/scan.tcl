# ==============================================================================
# scan.tcl
# Scan flops, first placement and chains by location
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] chains.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# Scan flops
# Every flop becomes its scan twin of the same drive and threshold. The twin
# has the same clock, data and inverted output, plus scan enable and scan in,
# and stays in the placement group of the flop it replaces.
# A register of any other kind would stay out of the chains, so it stops the
# run.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx\d_} $master_name]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master_name]} {
        error "register [$inst getName] of kind $master_name has no scan twin"
    }
}
foreach inst $flops {
    set name [$inst getName]
    regsub {^DFFHQNx(\d)_} [[$inst getMaster] getName] {SDFHx\1_} twin_name
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
}
global_connect
puts "scan flops: [llength $flops]"

# First placement
# A placement by wire length alone gives the flops the places that the chains
# are stitched by. The placement stage places the stitched netlist anew.
global_placement -density $placement_density

# Chains
# The chains are stitched by location, and the placement stage stitches them
# again once the flops stand where they stay. Each scan output was tied low
# until now. Its old net goes, together with the tie cell and buffers that
# drove only that port.
proc remove_dead_cone {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > [llength $drivers]} {
        return
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                lappend inputs $input
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_cone $input
        }
    }
}

set tied {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$net ne "NULL"} {
        lappend tied $net
    }
}
stitch_chains $scan_chain_count
foreach net [lsort -unique $tied] {
    remove_dead_cone $net
}

# Scan enable tree
build_scan_enable_tree

# Starting utilization
# Scan flops, chains and the scan enable tree are all in by now.
report_starting_utilization
report_region_utilization

write_db $::env(FLOW_RESULTS)/2_scan.odb
write_def $::env(FLOW_RESULTS)/2_scan.def
