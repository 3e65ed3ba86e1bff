# SPEED GRADE
# The core period and the port budgets outside the block, in ps. GRADE is
# 1066 for the 937.5 ps revisions and 1200 for the 833.3 ps ones. The 1,200 MHz
# budgets keep the 1,066 MHz grade's share of the period (fill 50.2%,
# descriptor 44.8%, operand 35.2%), rounded up to 0.1 ps.
switch -- $::env(GRADE) {
    1066 {
        set core_period 937.5
        set fill_budget 470
        set desc_budget 420
        set op_budget 330
    }
    1200 {
        set core_period 833.3
        set fill_budget 418.4
        set desc_budget 373.4
        set op_budget 293.4
    }
    default {
        error "constraints/grade.sdc: unknown grade '$::env(GRADE)'"
    }
}
set ring_period 5000.0
