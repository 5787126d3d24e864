# ============================================================================
# route_trial.tcl : trial global route of a placed level
# ============================================================================

source flow/common/load.tcl

set_routing_layers -signal $::env(FLK_ROUTING_LAYERS)

# The route is only judged, never saved, so congestion is allowed and the
# report lists every gcell edge over its capacity with the nets on it.
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS)/route_trial_congestion.rpt

# Guides, for counting the nets across a cut
write_guides $::env(REPORTS)/route_trial.guide
