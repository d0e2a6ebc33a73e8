# ============================================================================
# shift.sdc : B0 scan shift mode constraints
# ============================================================================

# Revision B0 keeps every A0 constraint and changes two figures.
source [file join [file dirname [info script]] .. shift.sdc]

# ----------------------------------------------------------------------------
# B0 figures
# ----------------------------------------------------------------------------

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]
