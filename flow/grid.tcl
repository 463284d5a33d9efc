# ==========================================================================
# grid.tcl  Power grid on Metal1, Metal5 and TopMetal1
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

# --------------------------------------------------------------------------
# Supply connections
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins; TopMetal2 is left to the chip.
# Metal5 straps in the core would run parallel to the rails and block their
# via stacks, so Metal5 carries supply only over the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $core_tm1_width \
    -pitch $core_tm1_pitch -offset $core_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# --------------------------------------------------------------------------
# Upright SRAMs: line buffers and coefficients
# --------------------------------------------------------------------------

# Metal5 straps cross the macros' upright Metal4 supply pins. Each macro
# gets a VDD strap over both its periphery (VDD!) and its array (VDDARRAY!).
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} \
    -orient {R0 MX R180 MY} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width \
    -pitch $sram_m5_pitch -offset $sram_m5_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# --------------------------------------------------------------------------
# Turned SRAMs: capture FIFO
# --------------------------------------------------------------------------

# Turned, the Metal4 supply pins run parallel to Metal5, so the core's
# TopMetal1 straps cross them and reach down through via stacks
define_pdn_grid -name fifo -macro -cells {RM_IHPSG13_2P_.*} \
    -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
add_pdn_connect -grid fifo -layers {Metal4 TopMetal1}

pdngen -failed_via_report $::env(FLOW_OUTPUT).vias.rpt

save_stage
