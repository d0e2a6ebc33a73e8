# ============================================================================
# b0_settings.tcl : settings of the B0 hold and slew ECO
# ============================================================================

# The ECO's Python scripts read the plain 'set NAME VALUE' lines of this file
# too. Times are in ps and lengths in um.

# ----------------------------------------------------------------------------
# Budget and rounds
# ----------------------------------------------------------------------------

set eco_modes          {func shift}
set eco_rounds         4
set eco_budget_pct     3
set eco_reach          2.0

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Endpoints under hold_listed are fixed, and each fix aims at hold_aim, which
# covers the change of the reroute around it.
set hold_listed        0.5
set hold_aim           3.0
set setup_guard        10.0
set north_band         60.0
# The flow keeps the xp cells out of its own repair. The ECO takes the HB
# delay cells, which give the most hold delay per site.
set hold_cells         {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_chain         3

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

set slew_aim           104
set slew_buffer        BUFx4_ASAP7_75t_L
