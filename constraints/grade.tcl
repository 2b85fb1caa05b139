# SPEED GRADES
# Every figure of the constraints that follows from the core clock's period
# is derived here, so that each grade's constraints are read from the same
# files. The grade comes from the environment variable SOSNAR_GRADE, which
# make sets from GRADE and each grade's sign-off modes set from their vars;
# without it, or empty, the constraints are those of the 850 MHz release.
#
#   core_period   core_clk period at SS (ps)
#   core_hop      port budget of a partition's boundary ports (ps): half of
#                 the period less the 35 ps setup uncertainty, rounded down
#                 to 10 ps, as derived in the plan under "Port budgets"
#                 (570 ps at 1,176 ps, 480 ps at 1,000 ps)
#   core_bound    bound of the reset pins and of the crossings into
#                 core_clk: one core period (ps)
#   core_scan_setup
#                 1 where the chip's scan ports are timed for setup in func
#                 as well as in shift, 0 where only shift times them (the
#                 top's func constraints give the reason)
set core_grades {"" {1176 1} 1g {1000 0}}
set core_grade [expr {[info exists ::env(SOSNAR_GRADE)] ? $::env(SOSNAR_GRADE) : ""}]
if {![dict exists $core_grades $core_grade]} {
    error "constraints/grade.tcl: unknown speed grade '$core_grade'"
}
lassign [dict get $core_grades $core_grade] core_period core_scan_setup
set core_hop [expr {int(($core_period - 35) / 20) * 10}]
set core_bound $core_period
