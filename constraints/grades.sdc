# Speed grades
# Each sign-off configuration names its grade in CFR_GRADE, and the flow takes
# its own from flow/settings.tcl. Port budgets keep their share of the core
# period, since the neighbouring blocks run on the same clock.

set grade_table {
    1062 {core_period 941.176 samples_in 376 samples_out 424 capture 470 axi 847}
    1250 {core_period 800.0 samples_in 320 samples_out 360 capture 400 axi 720}
}
if {![info exists ::env(CFR_GRADE)]} {
    error "constraints: CFR_GRADE is not set (one of [dict keys $grade_table])"
}
if {![dict exists $grade_table $::env(CFR_GRADE)]} {
    error "constraints: no speed grade $::env(CFR_GRADE) (one of [dict keys $grade_table])"
}
set grade [dict get $grade_table $::env(CFR_GRADE)]
