# ==========================================================================
# synthesize.tcl  Synthesis of the FRC block with gatesyn
# ==========================================================================

# Arguments: output folder, SDC file, then the RTL files in order
set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}

set_thread_count 8

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# Slow corner; the first file sets the units, so the macros come last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the process, not from the library's wire load model; the
# technology and cell views are the layout's
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Scan flops only come in with the scan swap after the floorplan. Latches,
# three-state drivers, delay cells and the plain clock gate stay out of the
# logic, and the I/O pads in case their library is ever read.
set_dont_use -quiet {
    sg13g2_sdf*
    sg13g2_dfrbp_2
    sg13g2_dlh* sg13g2_dll*
    sg13g2_dlygate*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_IOPad*
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

# Registers keep the names and values of the RTL, so that the sign-off
# comparison with the RTL can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top frc {*}$rtl_files
link_design frc

read_sdc -read_dir /opt/signoff $sdc_file

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results                > $out_dir/synth_results.rpt
report_cell_usage             > $out_dir/synth_cells.rpt
report_checks -path_count 20  > $out_dir/synth_timing.rpt

write_netlist $out_dir/frc.v
