# ==========================================================================
# cross_domain_clear.sdc  Clocks of the cross-domain clear case
# ==========================================================================

create_clock -name core_clk -period 7.50  [get_ports core_clk]
create_clock -name cap_clk  -period 12.12 [get_ports cap_clk]
