# =============================================================================
# eco_route.tcl
# Routing of the ECO's changed nets, others held
# =============================================================================

source [file join [file dirname [info script]] checks.tcl]

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# Every held net is special wiring, so only the changed nets are routed.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -verbose
detailed_route \
  -output_drc $::env(DRC_REPORT) \
  -or_seed    $::env(ROUTE_SEED) \
  -verbose    1

write_def $::env(OUTPUT_DEF)
