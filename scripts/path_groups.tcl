# Setup slack at the slow corner, grouped by the logic that each endpoint's worst path runs through

source $::env(FLOW_SCRIPTS)/settings.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} { error "MODE must be func or shift, not $mode" }
set offset [expr {[info exists ::env(OFFSET_PS)] ? double($::env(OFFSET_PS)) : 0.0}]

read_db $::env(ODB)
source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/parasitics.tcl

# Constraints
# One mode a session, since each has its own SDC: the shift line comes from a second run with MODE=shift.
# scan_en is held at 0 by case analysis as in sign-off's functional mode. The flow stages set
# ::scan_enable_free and false-path it instead.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SCRIPTS)/../constraints/$mode.sdc

# Parasitics
if {[info exists ::env(SPEF_SLOW)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    set parasitics "SPEF [file tail $::env(SPEF_SLOW)]"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global-route estimate"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Groups, first match wins
set groups {
    prediction_port_out
    redirect_and_ready_in
    update_port
    other_ports
    l1_clock_gate_enables
    next_block_loop
    l2_compare_and_override
    update_and_bank_conflict
    other
}
if {$mode eq "shift"} { set groups scan_shift }

proc owner {pin} {
    if {[$pin is_top_level_port]} { return "" }
    return [get_full_name [$pin instance]]
}

proc module_of {instance} {
    if {$instance eq ""} { return port }
    if {![string match *.* $instance]} { return top }
    return [lindex [split $instance .] 0]
}

proc classify {start end} {
    set start_port [expr {[$start is_top_level_port] ? [get_full_name $start] : ""}]
    set end_port [expr {[$end is_top_level_port] ? [get_full_name $end] : ""}]
    set start_cell [owner $start]
    set end_cell [owner $end]
    set end_master [expr {$end_cell eq "" ? "" : [get_property [$end instance] ref_name]}]
    set end_enable [expr {[string match ICG* $end_master] && [get_property $end lib_pin_name] eq "ENA"}]

    if {[string match pred_* $end_port]} { return prediction_port_out }
    if {[string match redirect_* $start_port] || $start_port eq "pred_ready"} { return redirect_and_ready_in }
    if {[string match upd_* $start_port] || $end_port eq "upd_ready"} { return update_port }
    if {$start_port ne "" || $end_port ne ""} { return other_ports }
    if {$end_enable && [string match u_l1.* $end_cell]} { return l1_clock_gate_enables }
    foreach register {fetch_addr_q fetch_set_q lookup_address_q} {
        if {[string match u_predict.$register* $end_cell]} { return next_block_loop }
    }
    if {$end_enable && ([string match u_predict.u_fetch_gate.* $end_cell] || [string match u_predict.u_lookup_gate.* $end_cell])} {
        return next_block_loop
    }
    foreach prefix {u_l2_even* u_l2_odd* u_decide.*} {
        if {[string match $prefix $start_cell]} { return l2_compare_and_override }
    }
    foreach prefix {u_update.* u_replace.*} {
        if {[string match $prefix $start_cell] || [string match $prefix $end_cell]} { return update_and_bank_conflict }
    }
    if {$end_master eq "fakeram_256x64"} { return update_and_bank_conflict }
    return other
}

# Worst path to every endpoint
# Path ends go stale at the next timing query, so each is reduced to names and a slack at once.
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
    puts "FAIL no setup path found in $::env(ODB)"
    exit 1
}
set rows {}
foreach end $ends {
    set start [get_property $end startpoint]
    set pin [$end pin]
    set group [expr {$mode eq "shift" ? "scan_shift" : [classify $start $pin]}]
    lappend rows [list $group [expr {[sta::time_sta_ui [$end slack]] + $offset}] \
        [get_full_name $pin] [module_of [owner $start]] [module_of [owner $pin]] $pin]
}
unset ends

# Totals per group
foreach group $groups {
    dict set count $group 0
    dict set worst $group ""
    dict set tns $group 0.0
}
foreach row $rows {
    lassign $row group slack name - - pin
    if {[dict get $worst $group] eq "" || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack $name $pin]
    }
    if {$slack < 0} {
        dict incr count $group
        dict set tns $group [expr {[dict get $tns $group] + $slack}]
    }
}

# Whole design from each endpoint's slack, outside the path search
set failing 0
set design_wns ""
set design_tns 0.0
set endpoints 0
foreach pin [sta::endpoints] {
    set slack 1e30
    foreach path_group [sta::path_group_names] {
        set slack [expr {min($slack, [sta::endpoint_slack $pin $path_group max])}]
    }
    if {$slack > 1e20} continue
    incr endpoints
    set slack [expr {$slack + $offset}]
    if {$design_wns eq "" || $slack < $design_wns} { set design_wns $slack }
    if {$slack < 0} {
        incr failing
        set design_tns [expr {$design_tns + $slack}]
    }
}
set slow [sta::find_scene slow]
set sta_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set sta_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]

# Table
puts [format "PATH GROUPS %s mode %s grade %s corner slow parasitics \"%s\" offset_ps %.1f database %s" \
    $design $mode [expr {$mode eq "func" ? $::env(SPEED_GRADE) : "-"}] $parasitics $offset $::env(ODB)]
set grouped 0
foreach group $groups {
    incr grouped [dict get $count $group]
    if {[dict get $worst $group] eq ""} {
        puts [format "GROUP %-24s failing %5d worst_ps %8s tns_ps %9.1f endpoint -" $group 0 - 0.0]
        continue
    }
    lassign [dict get $worst $group] slack name
    puts [format "GROUP %-24s failing %5d worst_ps %8.1f tns_ps %9.1f endpoint %s" \
        $group [dict get $count $group] $slack [dict get $tns $group] $name]
}
puts [format "TOTAL failing %d in groups, %d of %d timed endpoints, %d endpoints in the graph, %d paths" \
    $grouped $failing $endpoints [sta::endpoint_count] [llength $rows]]
puts [format "DESIGN wns_ps %.1f tns_ps %.1f failing %d offset_ps %.1f" $design_wns $design_tns $failing $offset]
puts [format "STA wns_ps %.1f tns_ps %.1f without the offset" $sta_wns $sta_tns]

if {$grouped != $failing} {
    puts "FAIL the groups hold $grouped failing endpoints and the design $failing"
    exit 1
}
if {abs([lindex [lsort -real -index 1 $rows] 0 1] - $design_wns) > 0.05} {
    puts "FAIL the worst grouped path and the design's worst endpoint differ"
    exit 1
}

# Modules of the ungrouped paths
if {[lsearch -exact $groups other] >= 0} {
    set pairs {}
    foreach row $rows {
        lassign $row group slack - start_module end_module
        if {$group ne "other"} continue
        set key [list $start_module $end_module]
        if {![dict exists $pairs $key]} { dict set pairs $key [list 0 0 $slack] }
        lassign [dict get $pairs $key] paths failing_paths pair_worst
        dict set pairs $key [list [incr paths] [expr {$failing_paths + ($slack < 0)}] [expr {min($pair_worst, $slack)}]]
    }
    set ranked [lsort -real -index 4 [lmap {key value} $pairs { list {*}$key {*}$value }]]
    foreach item [lrange $ranked 0 9] {
        lassign $item start_module end_module paths failing_paths pair_worst
        puts [format "OTHER from %-12s to %-12s endpoints %5d failing %5d worst_ps %8.1f" \
            $start_module $end_module $paths $failing_paths $pair_worst]
    }
}

# Worst path of each group
# report_checks gives the slack without the offset.
foreach group $groups {
    if {[dict get $worst $group] eq ""} continue
    lassign [dict get $worst $group] slack name pin
    puts ""
    puts [format "PATH %s worst_ps %.1f endpoint %s" $group $slack $name]
    report_checks -path_delay max -scenes slow -to $pin -format full -fields {fanout cap slew} -digits 1
}
