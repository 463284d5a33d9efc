# ==========================================================================
# net_removed.sed  One loaded net loses its parasitics
# ==========================================================================

# Net _00104_ runs from a capture FIFO data output to a flop
/^\*D_NET \*104 /,/^\*END$/d
