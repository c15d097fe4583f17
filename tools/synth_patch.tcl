# Synthesis of one module of a metal-only patch onto the spare cells' functions, with gatesyn.
# Usage: gatesyn tools/synth_patch.tcl TOP OUT_FILE RTL_FILE CELL...

lassign $argv top out_file rtl_file
set allowed [lrange $argv 3 end]
if {$top eq "" || $out_file eq "" || ![file exists $rtl_file] || ![llength $allowed]} {
    puts stderr "usage: gatesyn tools/synth_patch.tcl TOP OUT_FILE RTL_FILE CELL..."
    exit 2
}
set_thread_count 1

set library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $library

# Every cell but the named ones is barred, so that each gate has a spare of its function.
set barred {}
set stream [open $library]
foreach {match name} [regexp -all -inline {cell\s*\(\s*"?(sky130_fd_sc_hd__\w+)"?\s*\)} [read $stream]] {
    if {[string range $name 17 end] ni $allowed} {
        lappend barred $name
    }
}
close $stream
set_dont_use $barred

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top $rtl_file
link_design
synthesize -period 12.8
write_netlist $out_file
report_cell_usage -flat
