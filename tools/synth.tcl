proc env_list { name } { return [regexp -all -inline {\S+} $::env($name)] }

set_thread_count $::env(THREADS)

# LIBRARIES
# The first Liberty sets the units, so the cells come first and the macros last.
read_liberty {*}[env_list SYNTH_LIBS]
read_lef {*}[env_list SYNTH_LEFS]

# Pads are placed by the floorplan only. Scan flops are swapped in after the floorplan, and every
# plain flop has to be one with a Q_N pin so that the swap keeps its pins.
set_dont_use [env_list SYNTH_DONT_USE]
unset_dont_use $::env(CLOCK_GATE)

# DESIGN
# Registers keep their names and stay, constant or equal, until the outline is frozen.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top $::env(TOP) {*}[env_list RTL_FILES]
link_design $::env(TOP)

# Cells that the RTL places by hand
set placed_cells [get_cells -quiet [env_list SYNTH_KEEP_CELLS]]
puts "kept cells: [llength $placed_cells]"
set_dont_touch $placed_cells

# A grade's mode files read the mode constraints of flow/constraints
read_sdc -read_dir [file normalize flow/constraints] $::env(SDC_FILE)

# CLOCK GATING
# Kept registers take no inferred gates, so until the outline is frozen the RTL's gates are all.
set_clock_gating -cells $::env(CLOCK_GATE)

# BUILD
synthesize
report_results
report_cell_usage > $::env(REPORTS)/cell_usage.rpt
stat > $::env(REPORTS)/stat.rpt
report_checks -path_count 5 > $::env(REPORTS)/checks.rpt
write_netlist $::env(NETLIST)
