# Scan chain stitching

source flow/setup.tcl
read_db $flow_dir/3_1_global_place.odb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set chains 8
set hclk_chain 7

# Follow a clock pin back through clock gates and buffers to its clock port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || ([$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]])}
}

# Sort the scan flops by the clock that reaches them
set flops {npu_clk {} hclk {}}
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        error "scan_stitch: [$inst getName] is clocked by '$clock', not by npu_clk or hclk"
    }
    dict lappend flops $clock $inst
    dict set clock_of $inst $clock
}
set npu_flops [dict get $flops npu_clk]
set hclk_flops [dict get $flops hclk]
puts "scan_stitch: [llength $npu_flops] npu_clk flops, [llength $hclk_flops] hclk flops"

# A flop whose data comes from the other clock within a few gates receives a crossing, such as the
# first stage of a synchronizer. No chain may end on one.
proc receives_crossing {inst} {
    set clock [dict get $::clock_of $inst]
    set frontier [list [[$inst findITerm D] getNet]]
    set seen [dict create]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[is_register $source]} {
                    if {[dict exists $::clock_of $source] && [dict get $::clock_of $source] ne $clock} {
                        return 1
                    }
                    continue
                }
                foreach input [$source getITerms] {
                    if {[$input isInputSignal]} { lappend next [$input getNet] }
                }
            }
        }
        set frontier $next
    }
    return 0
}

# Order flops along bands of the core, west to east and back, bottom to top
set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / 32}]
proc band_order {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {($y - [$::core yMin]) / $::band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

# Equal lengths: chain 7 takes every hclk flop and tops up with npu_clk flops from the north
set total [expr {[llength $npu_flops] + [llength $hclk_flops]}]
set length [expr {int(ceil(double($total) / $chains))}]
if {[llength $hclk_flops] > $length} {
    error "scan_stitch: [llength $hclk_flops] hclk flops exceed one chain of $length"
}
set ordered [band_order $npu_flops]
set chain_flops [dict create]
set tail_count [expr {$length - [llength $hclk_flops]}]
set split [expr {[llength $ordered] - $tail_count}]
set head [lrange $ordered 0 [expr {$split - 1}]]
dict set chain_flops $hclk_chain [concat [band_order $hclk_flops] [lrange $ordered $split end]]
set share [expr {double([llength $head]) / $hclk_chain}]
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
    set first [expr {int(round($chain * $share))}]
    set last [expr {int(round(($chain + 1) * $share)) - 1}]
    dict set chain_flops $chain [lrange $head $first $last]
}

# Name the crossing receivers, none of which may end a chain
set receivers [lmap inst [concat $npu_flops $hclk_flops] { if {[receives_crossing $inst]} { $inst getName } else continue }]
puts "scan_stitch: [llength $receivers] flops receive a crossing, listed in the chain report"

# Move a crossing receiver off the end of each chain
dict for {chain members} $chain_flops {
    set position [expr {[llength $members] - 1}]
    while {$position > 0 && [receives_crossing [lindex $members $position]]} {
        incr position -1
    }
    if {$position != [llength $members] - 1} {
        set tail [lindex $members end]
        set members [lreplace $members end end [lindex $members $position]]
        set members [lreplace $members $position $position $tail]
        puts "scan_stitch: chain $chain ends on [[lindex $members end] getName], not on a crossing receiver"
        dict set chain_flops $chain $members
    }
}

# Port nets, made where synthesis left the port without one
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Remove a cell whose output nothing reads any more, and the tie cells behind it
proc remove_unread {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getBTerms]]} continue
        set readers 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr readers }
        }
        if {!$readers} {
            foreach driver $drivers { remove_unread $driver }
        }
    }
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

# Stitch each chain: scan_in to SI, QN to the next SI, the last QN to scan_out through a buffer
set report [open $flow_dir/3_2_scan_chains.rpt w]
foreach name $receivers {
    puts $report "crossing receiver $name"
}
dict for {chain members} $chain_flops {
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $members {
        if {$chain == $hclk_chain && $position == [llength $hclk_flops]} {

            # A latch open while hclk is low holds the last hclk bit until npu_clk has taken it
            set latch [odb::dbInst_create $block $latch_master scan_lockup_latch]
            [$latch findITerm CLK] connect [port_net hclk]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block scan_lockup_out]
            [$latch findITerm Q] connect $previous
            place_near $latch {*}[$inst getLocation]
            puts $report "chain $chain lockup latch scan_lockup_latch"
        }
        set scan_in [$inst findITerm SI]
        if {[$scan_in getNet] ne "NULL"} {
            error "scan_stitch: [$inst getName]/SI is already connected"
        }
        $scan_in connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
            [$inst findITerm QN] connect $previous
        }
        incr position
    }
    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old_driver [$iterm getInst]
            $iterm disconnect
            remove_unread $old_driver
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    place_near $buffer {*}[[lindex $members end] getLocation]
    puts $report "chain $chain length [llength $members] ([dict get $clock_of [lindex $members 0]] first)"
    puts "scan_stitch: chain $chain of [llength $members] flops"
}
close $report

# Split items at their wider side into groups of about size, at most size each
proc partition {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $wide $items]
    set groups [expr {($count + $size - 1) / $size}]
    set cut [expr {$count * ($groups / 2) / $groups}]
    concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $size] [partition [lrange $sorted $cut end] $size]
}

# Buffer one level of a tree: a cell at the centre of each group of the items, driving them
proc buffer_level {items size master prefix} {
    set level {}
    set index 0
    foreach members [partition $items $size] {
        set buffer [odb::dbInst_create $::block $master ${prefix}_$index]
        set net [odb::dbNet_create $::block ${prefix}_${index}_net]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member x y iterm
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        place_near $buffer $x $y
        lappend level [list $x $y [$buffer findITerm A]]
        incr index
    }
    return $level
}

# Take the buffers and inverters that placement put on scan_en off it, and note each load's
# polarity
set scan_enable [$block findNet scan_en]
set loads {}
set inverted_loads {}
set pending [list $scan_enable 0]
set removed 0
while {[llength $pending]} {
    set pending [lassign $pending net parity]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] -> kind] && $output ne "NULL"} {
            set output_net [$output getNet]
            odb::dbInst_destroy $inst
            incr removed
            if {$output_net ne "NULL"} {
                lappend pending $output_net [expr {[string match *INV $kind] ? 1 - $parity : $parity}]
            }
        } elseif {$parity} {
            lappend inverted_loads $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$net ne $scan_enable} {
        foreach iterm [$net getITerms] { $iterm disconnect }
        odb::dbNet_destroy $net
    }
}
foreach iterm [concat $loads $inverted_loads] {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
}
puts "scan_stitch: $removed placement buffers and inverters taken off scan_en"

# Threshold flavour of the scan_en tree's cells, and the fanout of a spine level between the
# branches and the root, which a speed grade sets to shorten the root's net (none by default)
set tree_vt [expr {[info exists ::env(SCAN_ENABLE_VT)] ? $::env(SCAN_ENABLE_VT) : "R"}]
set spine_fanout [expr {[info exists ::env(SCAN_ENABLE_SPINE_FANOUT)] ? $::env(SCAN_ENABLE_SPINE_FANOUT) : 0}]
set leaf_fanout [expr {[info exists ::env(SCAN_ENABLE_LEAF_FANOUT)] ? $::env(SCAN_ENABLE_LEAF_FANOUT) : 16}]
set hclk_early [expr {[info exists ::env(SCAN_ENABLE_HCLK_EARLY)] ? $::env(SCAN_ENABLE_HCLK_EARLY) : 0}]
proc tree_master {name} { $::db findMaster ${name}_ASAP7_75t_$::tree_vt }

# Loads that take scan_en inverted, such as the SRAM enables, get inverters driven straight from
# the port, since their paths are timed in functional mode
set located [lmap iterm $inverted_loads { concat [[$iterm getInst] getLocation] $iterm }]
set inverters [buffer_level $located 8 [tree_master INVx4] scan_enable_inverted]
foreach inverter $inverters {
    [lindex $inverter 2] connect $scan_enable
}
puts "scan_stitch: [llength $inverted_loads] loads take scan_en through [llength $inverters] inverters"

# Scan flops take the leaves, at most 16 SE pins each by default, so that their slew stays low.
# Clock gates and other loads are timed in functional mode too and hang one level up, on the
# trunks. A root buffer amid the branches drives them. With a spine level, the root stands at the
# scan_en pin instead, so that the port's own buffer drives no wire across the die.
# A speed grade may hang the hclk flops on the trunks too: their path from scan_en ends under the
# crossing bound less hclk's 75 ps uncertainty, the tightest budget of the tree.
set flop_loads {}
set early_loads {}
foreach iterm $loads {
    set inst [$iterm getInst]
    set item [concat [$inst getLocation] $iterm]
    set hclk_flop [expr {[dict exists $clock_of $inst] && [dict get $clock_of $inst] eq "hclk"}]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE" &&
        !($hclk_early && $hclk_flop)} {
        lappend flop_loads $item
    } else {
        lappend early_loads $item
    }
}
set leaves [buffer_level $flop_loads $leaf_fanout [tree_master BUFx4f] scan_enable_leaf]
set trunks [buffer_level [concat $leaves $early_loads] 12 [tree_master BUFx12f] scan_enable_trunk]
set branches [buffer_level $trunks 6 [tree_master BUFx16f] scan_enable_branch]
set spines $branches
if {$spine_fanout} {
    set spines [buffer_level $branches $spine_fanout [tree_master BUFx16f] scan_enable_spine]
    puts "scan_stitch: [llength $spines] spine buffers of $tree_vt flavour between the root and the branches"
}
set root [lindex [buffer_level $spines [llength $spines] [tree_master BUFx16f] scan_enable_root] 0]
[lindex $root 2] connect $scan_enable
if {$spine_fanout} {
    set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
    set core_box [$block getCoreArea]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin]), [$core_box yMax])}]
    place_near [[lindex $root 2] getInst] $pin_x $pin_y

    # Keep the placement's repair off the tree's nets, which would buffer the root's long wires with
    # small cells of the default flavour: on the first such layout they added 180 ps ahead of the
    # spines. The placement stage gives them back to the later repairs.
    set held 0
    foreach net [$block getNets] {
        if {[string match scan_enable_*_net [$net getName]]} {
            $net setDoNotTouch 1
            incr held
        }
    }
    puts "scan_stitch: the root stands at the scan_en pin, $held tree nets kept from placement repair"
}
puts "scan_stitch: scan_en drives a root, [llength $branches] branch, [llength $trunks] trunk and\
    [llength $leaves] leaf buffers for [llength $flop_loads] scan flops and [llength $early_loads] other loads"

write_stage 3_2_scan_stitch
