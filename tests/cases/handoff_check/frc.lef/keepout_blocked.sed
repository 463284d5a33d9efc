# ==========================================================================
# keepout_blocked.sed  Obstructions over the whole die
# ==========================================================================

# The south strip of each layer's L shape reaches the west edge, as in an
# abstract that blocks every layer in use over the die
s/^\( *RECT\) [0-9.]* 0\.000 \(2525\.000 635\.000 ;\)$/\1 0.000 0.000 \2/
