# ARGUMENTS
set options [dict merge {blackboxes {}} $argv]
foreach key {level rtl sdc out threads libs blackboxes} {
    set $key [dict get $options $key]
}
file mkdir $out

# LIBRARIES
# LVT comes first, so its units rule and its flip-flops are the only ones
# allowed. RVT takes paths with slack. SLVT is left out while timing closes
# without it, which keeps the SLVT share at zero.
foreach lib $libs {
    read_liberty $lib
}

# CELLS
# Weak xp cells and scan, latch and clock-gate cells stay out, as in the
# platform, but the clock_gate wrapper's own cell stays usable. DFFHQx4 and
# the low-edge flops have no scan twin; flops are mapped to DFFHQN so that
# the layout can swap them for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4* DFFLQ* DFF*_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $threads

# REGISTERS
# Registers keep their names and polarity so that the RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$level eq "sosnar_attn"} {
    set_reset_inputs core_rst_n fab_rst_n
} else {
    set_reset_inputs core_rst_n
}

# DESIGN
set files {}
foreach list $rtl {
    foreach line [split [read [open $list]] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line] && $line ni $files} {
            lappend files $line
        }
    }
}
set read_options [list -top $level]
foreach box $blackboxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options $files

# CONSTRAINTS
# The level's constraints take the core period from the speed grade's file,
# whose folder a confined constraints file may then read.
read_sdc -read_dir constraints constraints/grade.tcl
read_sdc -read_dir /opt/signoff $sdc
# Data paths take a late derate 5% above the layout's, to leave room for what
# placement and the clock tree lose.
set_timing_derate -late 1.10

# SYNTHESIS
synthesize -effort high -stages $out/stages
write_netlist $out/netlist.v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt
