# Setup by threshold swap on a routed database with its parasitics read
# Cells on paths within the margin move from LVT or RVT to the SLVT cell of the same size, whose
# layout and pins are the same, so no wire changes. A cell with little hold slack is left alone.
proc setup_swap_passes {label setup_margin hold_guard {swapped {}}} {
    set slow [sta::find_scene slow]
    set done [dict create {*}$swapped]
    for {set pass 0} {$pass < 20} {incr pass} {
        set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack \
            -slack_max $setup_margin -scenes slow]
        if {![llength $ends]} break

        # Paths go stale once the hold search runs, so their pins are listed first.
        set pins {}
        foreach end $ends {
            foreach pin [[$end path] pins] {
                if {![$pin is_top_level_port]} { lappend pins [get_full_name $pin] }
            }
        }
        set targets [dict create]
        foreach pin_name $pins {
            set pin [get_pins $pin_name]
            set inst [$pin instance]
            set name [get_full_name $inst]
            if {[dict exists $done $name] || [dict exists $targets $name]} continue
            set master [get_property $inst ref_name]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} continue
            if {[string match ICG* $master] || [string match SDF* $master]} continue
            if {[string match clkbuf* $name] || [string match *clock_buffer* $name]} continue
            if {[get_property $pin slack_min] < $hold_guard} continue
            if {[sta::find_liberty_cell ${stem}SL] eq "NULL"} continue
            dict set targets $name ${stem}SL
        }
        dict for {name master} $targets {
            replace_cell $name $master
            dict set done $name $master
        }
        puts [format "%s pass %d: %d endpoints within %.0f ps, %d cells to SLVT, setup WNS %.1f ps" \
            $label $pass [llength $ends] $setup_margin [dict size $targets] [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
        if {![dict size $targets]} break
    }
    return $done
}
