# Bad input of the placement checks' shift_hold: no edge through any clock gate (CLK to GCLK
# disabled), as a timer does that passes no edge through a gate whose test enable is held at 1;
# the registers behind the register gates then have no hold check at SI, and the check must fail.
set_disable_timing -from CLK -to GCLK [get_cells -filter "ref_name =~ ICG*" *]
