# Synthesis for gatesyn
#
# Every input comes from the environment, set by tools/tools.mk.

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top $::env(SYNTH_TOP)
set output $::env(SYNTH_NETLIST)
set reports [env_or SYNTH_REPORTS [file dirname $output]]
set hierarchy [env_or SYNTH_HIERARCHY flat]
file mkdir $reports

set_thread_count [env_or SYNTH_THREADS 4]

# Read the slow corner's cells first, since the first library sets the units
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
read_lef -tech $::env(SYNTH_TECH_LEF)

# Keep the kit setup's don't-use cells out
set dont_use {}
foreach line [split [read [open $::env(SYNTH_DONT_USE)]] "\n"] {
    if {[string trim $line] ne ""} { lappend dont_use [string trim $line] }
}
set_dont_use -quiet $dont_use

# Keep registers as written, so that the RTL check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the hierarchy where asked; flat is the default
if {$hierarchy eq "kept"} {
    set_keep_hierarchy -all -across
}

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set stages [env_or SYNTH_STAGES ""]
if {$stages ne ""} {
    synthesize -stages $stages
} else {
    synthesize
}

report_results > $reports/results.rpt
report_cell_usage > $reports/cell_usage.rpt
report_checks -path_count 10 > $reports/checks.rpt
report_design_area > $reports/area.rpt
write_netlist $output
