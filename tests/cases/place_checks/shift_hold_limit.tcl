# Bad input of the placement checks' shift_hold: the placement (ideal clocks, before hold repair)
# held to the clock stage's limit of 0 ps, which its shift paths from the scan inputs miss.
set place_checks::hold_min 0.0
