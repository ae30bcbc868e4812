# ===========================================================================
# bft_cw_shift.sdc : scan shift mode constraints
# ===========================================================================

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Every clock port is driven at 100 MHz while shifting. The functional core
# period sets the crossing bound below. Periods in ps.
set shift_period 10000
set core_period  1000

create_clock -name clk_core   -period $shift_period [get_ports clk_core]
create_clock -name clk_sample -period $shift_period [get_ports clk_sample]
create_clock -name clk_reg    -period $shift_period [get_ports clk_reg]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan enable is high while shifting, so every scan flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port electrical environment
# ---------------------------------------------------------------------------

# Partition views are written without the drivers (::sdc_input_drivers 0).
if {![info exists ::sdc_input_drivers] || $::sdc_input_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, which every corner reuses. Their
# setup checks grow by the same 10%. The derated masters are found by query,
# as those of the netlist's instances whose Liberty cell has a memory group,
# so a level that changes its macros needs no edit here.
# A top that reads the block through its timing model, as the views'
# comparison does, holds no macro, and the model's arcs are derated already.
if {![info exists ::sdc_block_model] || !$::sdc_block_model} {
    set macro_instances [get_cells -hierarchical -filter "is_memory == 1" *]
    set macro_cells [get_lib_cells -of_objects $macro_instances]
    if {![llength $macro_cells]} {
        error "bft_cw_shift.sdc: the netlist holds no memory macro"
    }
    set_timing_derate -early 0.90 -cell_delay $macro_cells
    set_timing_derate -late  1.10 -cell_delay $macro_cells
    set_timing_derate -late  1.10 -cell_check $macro_cells

    # Macro derate guard
    # Every master with a Liberty view outside the kit's standard cells must be
    # on the derated list. Reading stops on one that the memory query missed,
    # because it would be timed underated. A master without any Liberty view is
    # not seen here. Synthesis reads this file before its registers are mapped,
    # and those have no Liberty cell yet. The timing engine lists the taps,
    # which have no Liberty view, as NULL, and a filter on them crashes it, so
    # the names are sorted out here.
    set other_masters {}
    foreach cell [lsort -unique [get_lib_cells -of_objects [get_cells -hierarchical *]]] {
        if {$cell eq "NULL"} continue
        if {![string match *_ASAP7_75t_* [get_name $cell]]} {
            lappend other_masters [get_name $cell]
        }
    }
    set other_masters   [lsort -unique $other_masters]
    set derated_masters [lsort -unique [lmap cell $macro_cells {get_name $cell}]]
    if {$other_masters ne $derated_masters} {
        error "bft_cw_shift.sdc: macro masters {$other_masters} but derated {$derated_masters}"
    }
}

# ---------------------------------------------------------------------------
# Port budgets against the mean register clock arrival
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Every port at 30% of the shift period
set shift_budget [expr {round(0.3 * $shift_period)}]

set sample_clock [at_mean_arrival clk_sample]
set sample_inputs [get_ports {rx*_valid rx*_data[*] scan_in[6]}]
set sample_outputs [get_ports {scan_out[6]}]
set_input_delay  {*}$sample_clock -max $shift_budget $sample_inputs
set_input_delay  {*}$sample_clock -min 0             $sample_inputs
set_output_delay {*}$sample_clock -max $shift_budget $sample_outputs
set_output_delay {*}$sample_clock -min 0             $sample_outputs

set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {sync_valid sync_delay[*] sync_pairs[*] res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {res_valid res_last res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$core_clock -max $shift_budget $core_inputs
set_input_delay  {*}$core_clock -min 0             $core_inputs
set_output_delay {*}$core_clock -max $shift_budget $core_outputs
set_output_delay {*}$core_clock -min 0             $core_outputs

set reg_clock [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay  {*}$reg_clock -max $shift_budget $reg_inputs
set_input_delay  {*}$reg_clock -min 0             $reg_inputs
set_output_delay {*}$reg_clock -max $shift_budget $reg_outputs
set_output_delay {*}$reg_clock -min 0             $reg_outputs

# Scan enable reaches every domain
set_input_delay {*}$core_clock   -max $shift_budget [get_ports scan_en]
set_input_delay {*}$core_clock   -min 0             [get_ports scan_en]
set_input_delay {*}$sample_clock -max $shift_budget [get_ports scan_en] -add_delay
set_input_delay {*}$sample_clock -min 0             [get_ports scan_en] -add_delay
set_input_delay {*}$reg_clock    -max $shift_budget [get_ports scan_en] -add_delay
set_input_delay {*}$reg_clock    -min 0             [get_ports scan_en] -add_delay

# Resets, bounded below
set_input_delay -clock clk_core   0 [get_ports rst_core_n]
set_input_delay -clock clk_sample 0 [get_ports rst_sample_n]
set_input_delay -clock clk_reg    0 [get_ports rst_reg_n]

# ---------------------------------------------------------------------------
# Clock crossings and asynchronous inputs
# ---------------------------------------------------------------------------

# The three clocks stay asynchronous while shifting. Crossings keep the
# functional bound of one core period, which is tighter than needed here.
set crossing_bound $core_period

# FIFO write pointers (Gray) into the read-side synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Synchronized crossing, so a hold check from clk_sample has no meaning
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]

# FIFO read pointers (Gray) into the write-side synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
# Synchronized crossing, so a hold check from clk_core has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]

# Register request level, with address and data held while it is high
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Synchronized crossing, so a hold check from clk_reg has no meaning
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Register acknowledge level, with read data held while it is high
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Synchronized crossing, so a hold check into clk_reg has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Raw resets reach only the first stage of a reset synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_sample_n rst_reg_n}]
# Raw resets are asynchronous, so their hold check has no meaning
set_false_path -hold -from [get_ports {rst_core_n rst_sample_n rst_reg_n}]
