# ==========================================================================
# planned_off.tcl  Size settings 7% above the synthesized count
# ==========================================================================

# The earlier tolerance of 10% accepted this plan, the present 5% must not
set planned_cells          41000
set cell_count_tolerance   0.05
