# ==========================================================================
# moved_pin.sed  One pin a track along its edge
# ==========================================================================

# adc_hsync moves one Metal3 track (0.42 um) north on the west edge
/^  PIN adc_hsync$/,/^  END adc_hsync$/s/RECT  0 920\.54 0\.72 920\.74 ;/RECT  0 920.96 0.72 921.16 ;/
