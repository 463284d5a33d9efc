# ==========================================================================
# metal_settings.tcl  Settings of the metal-only ECO
# ==========================================================================

# Nets of the change that run between the timing controller and the frame
# buffer's writer, about 1.5 mm, and the layers that they keep to
set metal_long_nets {w2_passed_drive 1 w2_held_drive 1}
set metal_long_layers Metal4-Metal5
