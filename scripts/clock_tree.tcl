# Skew and insertion delay of clk over every flop and SRAM clock pin, at the slow, typical and fast corners
# Usage: openroad -exit scripts/clock_tree.tcl, with ODB, PLATFORM_DIR and FLOW_SCRIPTS set; SPEF_SLOW, SPEF_TYPICAL, SPEF_FAST optional

# The specification's limits, in ps
set skew_limit 80.0
set insertion_limit 350.0
set corners {slow SS typical TT fast FF}

# Each corner runs in a session of its own, so that a pin's arrival belongs to one set of libraries.
if {![info exists ::env(CLOCK_TREE_CORNER)]} {
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    set failures 0
    set summary {}
    puts "Latency: arrival of the rising clk edge at each flop and SRAM clock pin, from the clk port, with late delays and no derates"
    puts "Insertion delay: the latest latency; skew: the latest less the earliest, over all those pins"
    foreach {corner suffix} $corners {
        set ::env(CLOCK_TREE_CORNER) $corner
        set status [catch {exec $openroad -threads 4 -no_init -no_splash -exit [info script] 2>@1} output]
        set result ""
        foreach line [split $output "\n"] {
            if {[regexp {^(\[ERROR|  |Corner|FAIL)} $line]} { puts $line }
            if {[string match "CORNER *" $line]} { set result $line }
        }
        if {$result eq ""} {
            incr failures
            lappend summary [format "%-8s %12s %10s  FAIL (no result, session status %d)" $corner - - $status]
            continue
        }
        lassign $result - - insertion skew verdict
        if {$verdict ne "PASS"} { incr failures }
        lappend summary [format "%-8s %12.1f %10.1f  %s" $corner $insertion $skew $verdict]
    }
    unset ::env(CLOCK_TREE_CORNER)
    puts ""
    puts [format "%-8s %12s %10s  limits: insertion %.0f ps, skew %.0f ps (the specification's)" corner "insertion ps" "skew ps" $insertion_limit $skew_limit]
    foreach line $summary { puts $line }
    puts [expr {$failures ? "CLOCK TREE CHECK FAILED ($failures corners)" : "CLOCK TREE CHECK PASSED"}]
    exit [expr {$failures ? 1 : 0}]
}

set corner $::env(CLOCK_TREE_CORNER)
set suffix [dict get $corners $corner]
if {[catch {
    source $::env(FLOW_SCRIPTS)/settings.tcl

    # Libraries of this corner; the SRAM has one typical view
    source $platform_dir/liberty_suppressions.tcl
    suppress_message STA 1111
    set lib_dir $platform_dir/lib/NLDM
    foreach flavour $threshold_flavours {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_${date}.lib*]
        }
    }
    read_liberty $lib_dir/fakeram_256x64.lib

    read_db $::env(ODB)
    set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$::env(FLOW_SCRIPTS)/../constraints/func.sdc"}]
    read_sdc $sdc
    # Spare clock gates have their enable tied high, and this OpenSTA then passes no rising edge
    # through them (see the functional SDC's flow-only part); the same rising case on the enable
    # gives their flops a clock arrival here.
    set spare_enables [get_pins -quiet spare_*_icg0/ENA]
    if {[llength $spare_enables]} {
        suppress_message STA 1521
        set_case_analysis rising $spare_enables
    }
    # Latencies are compared without on-chip variation.
    unset_timing_derate

    # Parasitics
    # The clock is propagated first: estimates skip the nets of an ideal clock.
    set_propagated_clock [all_clocks]
    set spef_variable SPEF_[string toupper $corner]
    if {[info exists ::env($spef_variable)]} {
        read_spef $::env($spef_variable)
        set parasitics "SPEF [file tail $::env($spef_variable)]"
    } else {
        source $::env(FLOW_SCRIPTS)/parasitics.tcl
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }

    # Tree cells: buffers and inverters between the clk port and the sinks, through clock gates
    set block [ord::get_db_block]
    set port [$block findBTerm clk]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no clk port" }
    set frontier [list [$port getNet]]
    set seen [dict create]
    set tree_cells 0
    set gates 0
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $seen [$inst getName]] || [$master isBlock]} continue
            set inputs 0
            set outputs {}
            foreach term [$inst getITerms] {
                if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
                if {[$term isOutputSignal]} { lappend outputs $term } elseif {[$term isInputSignal]} { incr inputs }
            }
            set kind ""
            if {[string match ICG* [$master getName]]} {
                set kind gate
            } elseif {$inputs == 1 && [llength $outputs] == 1} {
                set kind buffer
            }
            if {$kind eq ""} continue
            dict set seen [$inst getName] 1
            if {$kind eq "gate"} { incr gates } else { incr tree_cells }
            set next [[lindex $outputs 0] getNet]
            if {$next ne "NULL"} { lappend frontier $next }
        }
    }

    # Sinks: flop clock pins and SRAM clock pins
    set sinks [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict set sinks [get_full_name $pin] flop
        }
    }
    set sram_count 0
    foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "clk"} {
                dict set sinks [get_full_name $pin] sram
                incr sram_count
            }
        }
    }
    set flop_count [expr {[dict size $sinks] - $sram_count}]
    if {$flop_count == 0 || $sram_count == 0} { error "sinks: $flop_count flop and $sram_count SRAM clock pins" }

    # Latency: late arrival of the rising clk edge at each sink, from the clk port
    set latencies {}
    set unclocked {}
    foreach name [dict keys $sinks] {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unclocked $name
        } else {
            lappend latencies [list $name $arrival]
        }
    }
    set latencies [lsort -real -index 1 $latencies]
    if {![llength $latencies]} { error "the clock reaches no sink" }
    set earliest [lindex $latencies 0 1]
    set insertion [lindex $latencies end 1]
    set skew [expr {$insertion - $earliest}]

    puts [format "Corner %s: %s libraries, parasitics from %s, %d flop and %d SRAM clock pins, %d tree buffers and inverters, %d clock gates" \
        $corner $suffix $parasitics $flop_count $sram_count $tree_cells $gates]
    puts [format "  insertion delay %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), earliest sink %.1f ps" \
        $insertion $insertion_limit $skew $skew_limit $earliest]
    puts "  latest sinks:"
    foreach item [lrange [lreverse $latencies] 0 4] { puts [format "    %8.1f  %s" [lindex $item 1] [lindex $item 0]] }
    puts "  earliest sinks:"
    foreach item [lrange $latencies 0 4] { puts [format "    %8.1f  %s" [lindex $item 1] [lindex $item 0]] }
    set sram_latencies [lmap item $latencies { expr {[dict get $sinks [lindex $item 0]] eq "sram" ? [lindex $item 1] : [continue]} }]
    puts [format "  SRAM clock pins from %.1f to %.1f ps" [tcl::mathfunc::min {*}$sram_latencies] [tcl::mathfunc::max {*}$sram_latencies]]

    set problems {}
    if {$tree_cells == 0} { lappend problems "no clock tree: clk reaches its sinks through no buffer" }
    if {[llength $unclocked]} { lappend problems "[llength $unclocked] sinks without a clock arrival, first [lindex $unclocked 0]" }
    if {$insertion > $insertion_limit} { lappend problems [format "insertion delay %.1f ps over %.0f" $insertion $insertion_limit] }
    if {$skew > $skew_limit} { lappend problems [format "skew %.1f ps over %.0f" $skew $skew_limit] }
    foreach problem $problems { puts "FAIL $corner: $problem" }
    puts [format "CORNER %s %.1f %.1f %s" $corner $insertion $skew [expr {[llength $problems] ? "FAIL" : "PASS"}]]
} message]} {
    puts "FAIL $corner: $message"
    exit 1
}
exit 0
