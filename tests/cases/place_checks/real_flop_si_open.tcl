# Bad input of the placement checks' shift_hold: the SI pin of one scan flop of the SAD array (not a
# spare) taken off its net. The check skips only the spare flops (eis_spare_pattern), so this flop's
# untimed SI must still fail it.
foreach inst [[eis::block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_sad.* [$inst getName]] && ![eis::is_spare [$inst getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}
