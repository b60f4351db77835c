# The VDD pin of one scan flop of the SAD array taken off the supply net.
foreach inst [[eis::block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_sad.* [$inst getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
