# ===========================================================================
# synth.tcl : block synthesis with gatesyn
# ===========================================================================

set top       $env(DESIGN_NAME)
set out       $env(SYNTH_DIR)
set reports   [file join $out reports]
file mkdir $reports

set_thread_count $env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# RTL file list
# ---------------------------------------------------------------------------

# The design file holds a second "files" key inside the bench entry. Take the
# one at the top level, where the brace depth is one.
proc design_files {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    foreach {whole list} [regexp -all -inline -indices {"files"\s*:\s*\[([^\]]*)\]} $text] {
        set prefix [string range $text 0 [lindex $whole 0]]
        set depth [expr {[regexp -all {\{} $prefix] - [regexp -all {\}} $prefix]}]
        if {$depth == 1} {
            set body [string range $text {*}$list]
            return [lmap {quoted name} [regexp -all -inline {"([^"]+)"} $body] {set name}]
        }
    }
    error "synth.tcl: no top-level files list in $path"
}

set rtl_files [design_files $env(DESIGN_JSON)]
if {![llength $rtl_files]} {
    error "synth.tcl: the files list in $env(DESIGN_JSON) is empty"
}

# ---------------------------------------------------------------------------
# Libraries and wires
# ---------------------------------------------------------------------------

# The first library sets the units, so the cells (ps, fF) go ahead of the
# macros (ns, pF).
foreach library $env(SYNTH_LIB_FILES) {
    read_liberty $library
}

set channel [open $env(SYNTH_DONT_USE) r]
set dont_use [split [string trim [read $channel]] "\n"]
close $channel
set_dont_use $dont_use

set channel [open $env(SYNTH_TIE_LIST) r]
foreach cell [split [string trim [read $channel]] "\n"] {
    if {[string match TIEHI* $cell]} { set tie_high [list $cell H] }
    if {[string match TIELO* $cell]} { set tie_low  [list $cell L] }
}
close $channel
set_tie_cells -high $tie_high -low $tie_low

read_lef -tech $env(TECH_LEF)
flow_source $env(LAYER_RC_TCL)

# ---------------------------------------------------------------------------
# Registers and hierarchy
# ---------------------------------------------------------------------------

# Registers keep their RTL names and polarity, so the sign-off RTL check and
# the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules, so cells carry their unit in the flat netlist.
set_keep_hierarchy $env(SYNTH_KEEP_MODULES)

set_reset_inputs $env(RESET_PORTS)

read_rtl -top $top -parameter TAPS=$env(TAPS) {*}$rtl_files

# ---------------------------------------------------------------------------
# Constraints and synthesis
# ---------------------------------------------------------------------------

read_sdc -read_dir $env(SYNTH_SDC_READ_DIR) $env(SYNTH_SDC)

# Aim at 80% of the period: at the full period the tool spends the spare time
# on area and the fan-out timer lands 50 to 80 ps short, which placement only
# widens. The held 20% is the synthesis-to-placement margin.
set_layout_estimate -figures {aim 0.8}

# Register groups that share a load enable get a clock gate in place of
# their multiplexers, from a size where the gate and its tree pay off.
if {$env(REGISTER_CLOCK_GATE) ne ""} {
    set except {}
    if {$env(REGISTER_CLOCK_GATE_EXCEPT) ne ""} {
        set except [list -except $env(REGISTER_CLOCK_GATE_EXCEPT)]
    }
    set_clock_gating -cells $env(REGISTER_CLOCK_GATE) -min_bits $env(REGISTER_CLOCK_GATE_MIN_BITS) {*}$except
}

synthesize -effort $env(SYNTH_EFFORT) -stages [file join $out stages]

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

report_results                            > [file join $reports results.rpt]
report_estimate                           > [file join $reports estimate.rpt]
report_cell_usage                         > [file join $reports cell_usage.rpt]
report_cell_usage -flat                   > [file join $reports cell_usage_flat.rpt]
report_worst_slack -max -digits 1         > [file join $reports worst_slack.rpt]
report_tns -max -digits 1                 > [file join $reports tns.rpt]
report_checks -path_count 20 -format end  > [file join $reports paths_end.rpt]
report_checks -path_count 20 -group_path_count 20 > [file join $reports paths.rpt]
report_self_check                         > [file join $reports self_check.rpt]

write_register_record [file join $out registers.tsv]
write_netlist [file join $out ${top}_hier.v]
write_netlist -flat -paths [file join $out $top.v]
