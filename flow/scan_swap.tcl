# ==========================================================================
# scan_swap.tcl  Plain flops to scan flops
# ==========================================================================

source [file join [file dirname [info script]] load.tcl]

# Run before the power grid: a swap on a database with the grid crashes
set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set db       [ord::get_db]
set scan_en  [$block findNet scan_en]
set swapped  0
set plain    {}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} {
        if {[string match sg13g2_df* $master]} { lappend plain [$inst getName] }
        continue
    }

    # Same name, same nets, scan enable on scan_en; scan data follows at
    # the stitch
    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    set twin [$db findMaster [dict get $scan_twin $master]]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_en
    incr swapped
}

puts "scan swap: $swapped flops"
if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}

save_stage
