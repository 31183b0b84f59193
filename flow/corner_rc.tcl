# ----------------------------------------------------------------------------
# corner_rc.tcl    Wire RC of the slow and fast corners
# ----------------------------------------------------------------------------

# Sign-off extracts max RC at the slow corner and min RC at the fast one,
# with capacitance scaled by 1.12 and 0.88 (the C_UNIT of its SPEF, R15).
# The platform's estimate is nominal, so the flow read setup 12% of wire
# load short at slow and hold 12% long at fast. Each corner gets the
# platform's layer and wire RC with the same capacitance factor here.
set corner_cap_factor {slow 1.12 fast 0.88}

set rc_file  [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

set scaled_lines 0
foreach line $rc_lines {
    if {![regexp {^set_(layer|wire)_rc .*-capacitance\s+(\S+)} $line -> kind capacitance]} continue
    dict for {corner factor} $corner_cap_factor {
        set scaled [regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$capacitance * $factor}]"]
        eval "$scaled -corner $corner"
    }
    incr scaled_lines
}
if {$scaled_lines < 6} {
    puts "FAIL: corner_rc.tcl scaled $scaled_lines lines of the platform's RC"
    exit 1
}
puts "corner RC: $scaled_lines layer and wire lines scaled by $corner_cap_factor"
