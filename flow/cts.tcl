# Clock tree of kalonji_btb: clock gates at the leaves and the tree above them

source $::env(FLOW_SCRIPTS)/settings.tcl
source $::env(FLOW_SCRIPTS)/dfm.tcl
source $::env(FLOW_SCRIPTS)/guards.tcl
source $::env(FLOW_SCRIPTS)/clock_buffers.tcl
read_db $::env(FLOW_DIR)/3_place.odb
source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/parasitics.tcl
set ::scan_enable_free 1
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]

# Trunk layers for the tree builder's wire estimates
dfm_trunk_layers

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well ahead of the flops.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
}
if {[llength $sram_clocks] != 8} { error "expected eight SRAM clock pins, found [llength $sram_clocks]" }

# Clock gates at the leaves
# Each RTL clock gate is copied so that every copy drives one compact group of at most twelve flops
# directly. A gate above a buffered subtree is clocked that much earlier than the flops that launch
# its enable, which cost 160 ps of setup with the stock tree. The copies are ICGx5: an ICGx1 with
# twelve flops gave 170 ps of clock slew at the slow corner. A group is also split while its flops
# span more than 50 um (half perimeter), since eleven flops spread over 110 um gave 85 ps of clock
# slew at TT behind an ICGx5.
set group_span [ord::microns_to_dbu 50]
proc split_group {members count} {
    global group_span
    if {[llength $members] < 2} { return [list $members] }
    set xs [lmap member $members { lindex $member 0 }]
    set ys [lmap member $members { lindex $member 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1} {
        if {$width + $height <= $group_span} { return [list $members] }
        set count 2
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
    set first_count [expr {$count / 2}]
    set cut [expr {round(double([llength $members]) * $first_count / $count)}]
    concat [split_group [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
        [split_group [lrange $sorted $cut end] [expr {$count - $first_count}]]
}
set group_limit 12
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
# Spare clock gates stay as placed, each with its two fixed spare flops.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { lappend gates $inst }
}
set copies 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set members [lmap iterm [$output getITerms] { expr {[$iterm isOutputSignal] ? [continue] : [pin_point $iterm]} }]
    set count [expr {([llength $members] + $group_limit - 1) / $group_limit}]
    set index 0
    foreach group [split_group $members $count] {
        if {$index == 0} {
            set copy $gate
            $gate swapMaster $gate_master
        } else {
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set net [odb::dbNet_create $block "[$output getName]_copy$index"]
            [$copy findITerm GCLK] connect $net
            foreach member $group {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        $copy setLocation {*}[centre $group]
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "Clock gates: [llength $gates] from the netlist, $copies copies added"
dfm_apply_padding
detailed_placement

# Tree above the gates
# Only the root net is listed, so the gates drive their flops unbuffered. The tree builder finds no
# layout for its dummy-load inverter (CTS-0118), so dummy loads are off. Without -no_insertion_delay
# it delays the ungated flops by far more than a gate's delay.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root [[$block findBTerm clk] getNet]
clock_tree_synthesis -clk_nets [$root getName] -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -macro_clustering_size 8 -macro_clustering_max_diameter 20 \
    -repair_clock_nets -dont_use_dummy_load -no_insertion_delay
dfm_apply_padding
detailed_placement

# Ungated flops two buffers later
# Flops that the tree reaches without a gate would otherwise lead the gated ones by a gate's delay.
set ungated 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set flops {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster]; continue }
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} { lappend flops $iterm }
    }
    if {![llength $flops] || $driver eq "" || [string match ICG* [$driver getName]]} continue
    insert_clock_buffer $flops "ungated_clock_buffer_${ungated}_0"
    insert_clock_buffer $flops "ungated_clock_buffer_${ungated}_1"
    incr ungated
}
puts "Ungated flop groups delayed by two buffers: $ungated"
dfm_apply_padding
detailed_placement
write_db $::env(FLOW_DIR)/4_1_tree.odb
