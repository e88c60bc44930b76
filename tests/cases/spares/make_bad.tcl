# Bad spare groups from good ones
# BREAK=group removes every cell and net of one group; BREAK=scan_enable ties one spare flop's SE low.
# dont_touch is lifted only for the edit.

read_db $::env(ODB)
set block [ord::get_db_block]
set victim ""
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+_[0-9]+)_flop0$} [$inst getName]]} { set victim [$inst getName]; break }
}
if {$victim eq ""} { error "no spare flop in $::env(ODB)" }
regexp {^(spare_[0-9]+_[0-9]+)_} $victim -> prefix

switch $::env(BREAK) {
    group {
        set nets {}
        foreach net [$block getNets] {
            if {[string match ${prefix}_* [$net getName]]} {
                $net setDoNotTouch 0
                lappend nets $net
            }
        }
        foreach inst [$block getInsts] {
            if {[string match ${prefix}_* [$inst getName]]} {
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
            }
        }
        foreach net $nets { odb::dbNet_destroy $net }
        puts "Removed group $prefix"
    }
    scan_enable {
        set flop [$block findInst $victim]
        set iterm [$flop findITerm SE]
        $iterm disconnect
        set tie_low [$block findNet ${prefix}_tie_low]
        $tie_low setDoNotTouch 0
        $iterm connect $tie_low
        $tie_low setDoNotTouch 1
        puts "Tied $victim/SE to ${prefix}_tie_low"
    }
    default { error "BREAK must be group or scan_enable" }
}
write_db $::env(BAD_ODB)
