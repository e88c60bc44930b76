# Stage guards

# Supply pins left without a net, such as those of cells added since the last global_connect
proc require_supply_pins {} {
    set open_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open_pins]} { error "[llength $open_pins] supply pins unconnected: [lrange $open_pins 0 9]" }
}

# Constraint coverage: the items of check_setup (unconstrained endpoints, unclocked registers, missing
# input and output delays, loops, generated clocks), each of which stops the flow. The one exemption:
# a spare clock gate's enable is tied high and held by the flow-only rising case, and this OpenSTA
# then counts the pin as an unconstrained endpoint. Only those pins are passed, and only under that
# heading; sign-off times the gates with the enable as tied.
proc require_constraint_coverage {} {
    set exempt {}
    foreach pin [get_pins -quiet spare_*_icg0/ENA] { lappend exempt [get_full_name $pin] }
    set exempted 0
    set failed 0
    foreach item [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set message [lindex $item 0]
        set objects {}
        foreach object [lrange $item 1 end] {
            if {[string match -nocase "*unconstrained endpoint*" $message] && $object in $exempt} {
                incr exempted
            } else {
                lappend objects $object
            }
        }
        if {[llength $objects]} {
            set failed 1
            puts "check_setup: $message"
            foreach object $objects { puts "  $object" }
        }
    }
    puts "Constraint coverage: $exempted of [llength $exempt] spare clock gate enables passed as tied"
    if {$failed} { error "check_setup found unconstrained or unclocked logic" }
}
