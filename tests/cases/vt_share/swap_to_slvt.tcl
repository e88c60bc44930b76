# SLVT-heavy database from a good one: every second LVT or RVT cell swapped to its SLVT twin
# (cells held by dont_touch, the spare gates and ties, stay as they are)

read_db $::env(ODB)
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || [$inst isDoNotTouch]} continue
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base]} continue
    if {[incr index] % 2} continue
    set twin [$db findMaster ${base}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "Swapped $swapped cells to SLVT"
write_db $::env(BAD_ODB)
