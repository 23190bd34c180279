# Synthesis of the block, run by the make include with its settings in env

set_thread_count $env(THREADS)

# libraries: slow corner, primary threshold first, memories last
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use -quiet $env(SYNTH_DONT_USE)
read_lef -tech $env(TECH_LEF)
read_lef $env(SYNTH_LEFS)

# Registers pair with the RTL by name and keep their polarity, so the
# sign-off structure check and the equivalence proof can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $env(SYNTH_RESETS)

# design
set parameters {}
foreach setting $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $env(SYNTH_TOP) {*}$parameters {*}$env(SYNTH_RTL)
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

# results
set reports $env(SYNTH_REPORTS)
report_results > $reports/results.rpt
report_cell_usage -flat > $reports/cells.rpt
report_checks -path_count 20 > $reports/paths.rpt
write_netlist -noattr $env(SYNTH_NETLIST)
