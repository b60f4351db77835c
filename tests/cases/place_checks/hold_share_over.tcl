# Bad input of the placement checks' hold_share: every buffer, inverter and logic cell renamed as a
# hold buffer (the names that hold repair gives), which puts the hold share far over 10% of the
# cell area (registers, clock gates, taps and macros keep their names).
set n 0
foreach inst [[eis::block] getInsts] {
    set m [$inst getMaster]
    set master [$m getName]
    if {[$m isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} $master]} continue
    $inst rename "hold_case_[incr n]"
}
