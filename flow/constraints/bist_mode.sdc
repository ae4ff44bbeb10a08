# MODE
# Read after the functional constraints.
# The BIST controller owns all nine macros while its active flag is set, so the flag is held at 1 to time
# the March test's paths through the macros' BIST ports
set_case_analysis 1 [get_pins {u_core.u_mbist.active$*/Q}]
