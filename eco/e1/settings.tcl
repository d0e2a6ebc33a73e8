# ============================================================================
# settings.tcl : E1 change routing and timing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# The changed nets are kept to M2 to M4, so that a metal revision needs the
# masks of M1 to M4 and their vias only. The first routing on M2 to M5 put
# the 75 um hold wire on M5; on M4 and below it met every figure too.
set eco_signal_layers  M2-M4
set eco_clock_layers   M2-M4
set eco_adjustment     0.25
