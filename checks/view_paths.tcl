# Port paths of the routed block at one corner

source $::env(CHECK_KIT)/kit.tcl
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)

# Read sign-off's database and parasitics with the corner's views
foreach lib $kit(libs,$corner) { read_liberty $lib }
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)

# Read the constraints as sign-off held them, with the reference pins that it chose for the port budgets
# Sign-off wrote them with loads in fF and times in ns, and the file does not say so
set_cmd_units -time ns -capacitance fF
tee -quiet -variable messages [list read_sdc $::env(CHECK_SDC)]
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
if {[llength $warnings]} { error "view_paths: $::env(CHECK_SDC) does not apply: [join $warnings {; }]" }
set_operating_conditions -analysis_type on_chip_variation

# Report the worst path through each port, by edge, for setup and for hold
set file [open $out w]
foreach name $::env(CHECK_PORTS) {
    set port [get_ports $name]
    if {[llength $port] != 1} { error "view_paths: no port $name" }
    set through [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    foreach edge {rise fall} {
        foreach side {max min} {
            puts "view_paths: $corner $name $edge $side"
            tee -quiet -variable text [list report_checks -${edge}_${through} $port -path_delay $side \
                -format full_clock_expanded -fields {slew cap} -digits 4]
            puts $file "==== $name $edge $side"
            puts $file $text
        }
    }
}
close $file
puts "view_paths: wrote $out"
