# Worst setup slack at SS through each enable pin that flow/power/power_record.py lists.
# openroad -no_splash -threads 4 -exit flow/power/enable_slack.tcl, with POWER_SIGNOFF (a level's sign-off
# folder), POWER_VIEWS (the folder of the bank's timing views), POWER_PINS and POWER_SLACK set.

# INPUTS
set signoff $::env(POWER_SIGNOFF)
set views $::env(POWER_VIEWS)
set timing $signoff/timing/func/SS
set script [open $timing/sta.tcl]
set text [read $script]
close $script
if {![regexp -line {^set ::so::libs (\[list .*\])$} $text -> libs]} {
    puts "FAIL enable slack: no Liberty list in $timing/sta.tcl"
    exit 1
}

# LIBERTY
# The top's sign-off read the bank's SS view from the release checkout, which is gone. The copy among the
# bank's views has the same checksum as the one in the top's report.
suppress_message STA 1212
foreach lib [subst $libs] {
    if {![file exists $lib]} {
        set lib $views/[file tail $lib]
    }
    if {![file exists $lib]} {
        puts "FAIL enable slack: no Liberty $lib"
        exit 1
    }
    read_liberty $lib
}

# LAYOUT, PARASITICS AND CONSTRAINTS
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/SS.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $timing/effective.sdc

# SLACK THROUGH EACH PIN
set in [open $::env(POWER_PINS)]
set out [open $::env(POWER_SLACK) w]
while {[gets $in name] >= 0} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        puts "FAIL enable slack: no pin $name"
        exit 1
    }
    set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $out "$name\tnone"
    } else {
        puts $out "$name\t[format %.4f [get_property [lindex $paths 0] slack]]"
    }
}
close $in
close $out
puts "SLACK DONE"
