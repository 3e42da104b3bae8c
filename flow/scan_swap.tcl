# Scan flop swap

source flow/setup.tcl
read_db $flow_dir/2_1_floorplan.odb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en"
}

# Swap each DFFHQN for the SDFH of the same size and flavour. SDFH has the extra pins SE and SI,
# so a new instance takes the old one's name and nets. SI stays open until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master_name]} {
        lappend kept [$inst getName]
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFHx${size}_ASAP7_75t_$flavour for [$inst getName]"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_inst setLocation $x $y
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH"
puts "scan_swap: [llength $kept] asynchronous flops stay off scan: [join $kept {, }]"

# Only the reset synchronizer may keep flops with an asynchronous clear, since SDFH has none
foreach name $kept {
    if {![string match u_reset_sync.* $name]} {
        error "scan_swap: $name has an asynchronous clear but is not in the reset synchronizer"
    }
}

# Stop if any plain flop is left
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![string match DFFASRHQN* [[$inst getMaster] getName]]} {
        error "scan_swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}

write_stage 2_2_scan_swap
