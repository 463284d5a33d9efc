# ==========================================================================
# pin_renamed.sed  Port delays against a register that does not exist
# ==========================================================================

0,/-reference_pin \[get_pins {/s/-reference_pin \[get_pins {/&missing./
