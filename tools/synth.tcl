# ===========================================================================
# synth.tcl : synthesis of one Dawlish-SYNC level
# ===========================================================================

set_thread_count $env(THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Macro views go last, because the first library sets the time unit.
read_liberty {*}$env(CELL_LIBERTY) {*}$env(MACRO_LIBERTY)
set_dont_use $env(DONT_USE)

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# Every register stays under its RTL name and holds its RTL value, so that
# the RTL check of sign-off and the scan swap can follow each one. Choices
# whose select has no reset are built so that four-state simulations of the
# netlist show no unknown where the RTL has a value.
set_design_rules -same_polarity -needed_arms
set_register_policy keep
set_keep_registers

# Units are optimised together but keep their own cells, so that counts
# and placement can go by unit.
set_keep_hierarchy -all -across

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set boxes {}
foreach box $env(BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $env(LEVEL) {*}$boxes {*}$env(RTL_FILES)

read_sdc -read_dir $env(SDC_READ_DIR) $env(SDC_FILE)

# An always-enabled clock gate would otherwise be removed.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

set synth_dir $env(SYNTH_DIR)

synthesize -effort high -stages $synth_dir/stages

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------

report_results    > $synth_dir/results.txt
report_cell_usage > $synth_dir/cells.txt
report_estimate   > $synth_dir/estimate.txt

write_netlist -flat -paths $env(NETLIST)
