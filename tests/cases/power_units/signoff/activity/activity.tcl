# ==========================================================================
# activity.tcl  Toggle rates of the power breakdown case
# ==========================================================================

set "::so::activity(core_clk)" {2.66667e+08 0.5}
set "::so::activity(load)" {2e+06 0.3}
set "::so::activity(data)" {1e+06 0.5}
set "::so::activity(u_unit.u_gate.u_cell.GATE)" {2e+06 0.3}
set "::so::activity(u_unit.u_gate.u_cell.SCE)" {0 0}
set "::so::activity(u_unit.u_gate.u_cell.CLK)" {2.66667e+08 0.5}
set "::so::activity(u_unit.u_gate.u_cell.GCLK)" {8e+07 0.15}
set "::so::activity(u_unit.held\$_DFF_PP0_.D)" {1e+06 0.5}
set "::so::activity(u_unit.held\$_DFF_PP0_.Q)" {5e+05 0.5}
set "::so::activity(u_unit.result\$_DFF_PP0_.D)" {5e+05 0.5}
set "::so::activity(u_unit.result\$_DFF_PP0_.Q)" {5e+05 0.5}
