# ==========================================================================
# net_removed.sed  One loaded net loses its parasitics
# ==========================================================================

# Net _00128_ runs from the capture FIFO's low macro (B_DOUT[0]) to the
# flop memory_word[0]
/^\*D_NET \*128 /,/^\*END$/d
