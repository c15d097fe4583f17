# Synthesis of fec_decoder, or of one of its units alone, with gatesyn.
# Usage: gatesyn tools/synth.tcl TOP OUT_DIR THREADS [PARAMETER=VALUE...] RTL_FILE...

lassign $argv top out_dir threads
set parameters {}
set rtl_files {}
foreach word [lrange $argv 3 end] {
    if {[string match *=* $word]} {
        lappend parameters -parameter $word
    } else {
        lappend rtl_files $word
    }
}
if {$top eq "" || $out_dir eq "" || ![string is integer -strict $threads] || ![llength $rtl_files]} {
    puts stderr "usage: gatesyn tools/synth.tcl TOP OUT_DIR THREADS [PARAMETER=VALUE...] RTL_FILE..."
    exit 2
}
file mkdir $out_dir
set_thread_count $threads

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set grade_dir [file normalize build/grade]
set sram sky130_sram_2kbyte_1rw1r_32x512_8
foreach required [list $grade_dir/derates.sdc $grade_dir/$sram.lef] {
    if {![file exists $required]} {
        puts stderr "synth: $required is missing; run the grade step first"
        exit 1
    }
}

# Libraries
# The macro's Liberty comes last, since the first file sets the units.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty [glob $grade_dir/${sram}_*.lib]
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $grade_dir/$sram.lef

# Cells the netlist must not use
# Scan flops are swapped in after the floorplan, so synthesis maps to plain
# flops that have a scan twin. Delay, clock and bus cells are for the layout.
set_dont_use {
    *__probe_p_* *__probec_p_* *__lpflow_* *__macro_sparecell
    *__sdf* *__sedf* *__edf*
    *__dlx* *__dlr*
    *__dlygate* *__dlymetal* *__clkdlybuf*
    *__clkbuf_* *__clkinv_* *__clkinvlp_*
    *__einv* *__ebuf*
}

# Registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .

# Design
read_rtl -top $top {*}$parameters $rtl_files
link_design

# Clock gates are kept even where an enable is constant.
set clock_gates {}
foreach cell [get_cells -hierarchical -quiet *u_cell] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Revision ties
# The eight tie cells of ID's revision byte stay by name, and so do their used
# nets, so that the read logic takes each bit as a signal and a metal-only
# change can move a net to the cell's other output. Releases 1.0 and 1.1 have
# no ties and are still synthesized for their upset runs and equivalence.
set revision_ties [get_cells -hierarchical -quiet *u_revision_tie_*]
set revision_nets [get_nets -hierarchical -quiet *revision\[*\]]
if {[llength $revision_ties] || [llength $revision_nets]} {
    if {[llength $revision_ties] != 8 || [llength $revision_nets] != 8} {
        puts stderr "synth: $top has [llength $revision_ties] revision tie cells and [llength $revision_nets] revision nets, not 8"
        exit 1
    }
    set_dont_touch $revision_ties
    set_dont_touch $revision_nets
}

# Constraints
# A unit alone gets the line period on every clock in place of the SDC.
set scan_stitched 0
if {$top eq "fec_decoder"} {
    read_sdc -read_dir /opt/signoff -read_dir $grade_dir constraints/func.sdc
    synthesize -stages $out_dir/stages
} else {
    synthesize -period 12.8
}

# Results
write_netlist $out_dir/$top.synth.v
write_register_record -flat $out_dir/$top.registers.tsv
report_results > $out_dir/$top.results.txt
report_cell_usage -flat > $out_dir/$top.cells.txt
report_estimate -path_count 4 > $out_dir/$top.estimate.txt
report_checks -path_count 200 -format end > $out_dir/$top.endpoints.txt
report_checks -path_count 20 > $out_dir/$top.paths.txt
report_checks -path_count 50 -slack_max 1.4 > $out_dir/$top.long_paths.txt
