array set opt {params {} blackbox {} resets {} sdc_dir {} threads 4 slvt_max 35 clock_gate {} gate_bits 16}
array set opt $argv

set_thread_count $opt(threads)

# LIBRARIES
# The standard cells come first because the first library sets the units (ps, fF).
read_liberty {*}$opt(libs)
read_liberty {*}$opt(macro_libs)
set_dont_use $opt(dont_use)

# DESIGN
set rtl_options [list -top $opt(top)]
foreach param $opt(params) {
    lappend rtl_options -parameter $param
}
foreach box $opt(blackbox) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$opt(rtl)
if {[llength $opt(resets)]} {
    set_reset_inputs $opt(resets)
}

# Registers keep their names, polarity and count so that the RTL and
# equivalence checks of sign-off pair them one to one, and so that the scan
# swap later finds only plain positive-edge flops.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
if {$opt(sdc_dir) ne ""} {
    read_sdc -read_dir $opt(sdc_dir) $opt(sdc)
} else {
    read_sdc $opt(sdc)
}

# CLOCK GATES
# Enables of 16 bits or more become clock gates, which replace the hold
# multiplexer of every bit behind them. The gate's test enable is tied low
# here and joined to scan_en by the scan swap.
if {$opt(clock_gate) ne ""} {
    set_clock_gating -cells $opt(clock_gate) -min_bits $opt(gate_bits)
}

# BUILD
synthesize -stages $opt(stages)

# REPORTS
file mkdir $opt(reports)
report_results > $opt(reports)/synth_results.txt
report_estimate -path_count 4 > $opt(reports)/synth_estimate.txt
report_checks -path_count 10 -group_path_count 10 > $opt(reports)/synth_paths.txt
report_cell_usage > $opt(reports)/synth_cells.txt

# Cells by threshold flavour, from the name suffix of each library cell
array set flavour {R 0 L 0 SL 0 other 0}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $ref -> vt]} {
        incr flavour($vt)
    } else {
        incr flavour(other)
    }
}
set total [expr {$flavour(R) + $flavour(L) + $flavour(SL)}]
set channel [open $opt(reports)/synth_vt.txt w]
foreach vt {R L SL} {
    puts $channel [format "%-6s %8d %6.1f%%" $vt $flavour($vt) [expr {$total ? 100.0 * $flavour($vt) / $total : 0.0}]]
}
puts $channel [format "%-6s %8d" macros $flavour(other)]
puts $channel [format "%-6s %8d" cells $total]
close $channel

# The specification allows at most 35% SLVT cells.
set slvt_share [expr {$total ? 100.0 * $flavour(SL) / $total : 0.0}]
if {$slvt_share > $opt(slvt_max)} {
    puts stderr [format "SLVT share %.1f%% is over %s%%" $slvt_share $opt(slvt_max)]
    exit 1
}

write_netlist $opt(out)
