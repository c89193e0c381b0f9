# ============================================================================
# grades.sdc  Clock periods and slice port budgets of each speed grade
# ============================================================================
# Times in ps. Both levels' functional constraints source this file, so each
# grade's period is set here alone. The grade is named by the variable grade
# (900mhz or 1ghz), which each sign-off configuration sets in its modes, or
# else by the environment variable GRADE, which the checks at a grade set.
# Synthesis and layout set neither, and so build the implementation grade:
# one layout, built at 1.0 GHz and signed off at both grades.
set implementation_grade 1ghz

if {[info exists ::grade]} {
    set grade $::grade
} elseif {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set grade $::env(GRADE)
} else {
    set grade $implementation_grade
}

# clk_period, clk_axi_period  the two clocks (clk_axi is clk divided by two)
# slice_in_wide               slice inputs broadcast from the west strip:
#                             evt_*, cfg_*
# slice_in_point              slice inputs on one wire each: rtx_grant, rst_n
# slice_out                   every functional slice output
# slice_scan_in, slice_scan_out  scan_en, scan_in* and scan_out* outside
#                             shift, whose other ends are the top's ports
# The slice budgets are the input and output delays at a slice pin,
# derived in the specification, section 5.5 for 900 MHz and section 5.6
# for 1.0 GHz.
switch -- $grade {
    900mhz {
        set clk_period     1111
        set clk_axi_period 2222
        set slice_in_wide  700
        set slice_in_point 650
        set slice_out      750
        set slice_scan_in  784
        set slice_scan_out 800
    }
    1ghz {
        set clk_period     1000
        set clk_axi_period 2000
        set slice_in_wide  670
        set slice_in_point 530
        set slice_out      670
        set slice_scan_in  784
        set slice_scan_out 800
    }
    default {
        error "grades.sdc: unknown grade '$grade': 900mhz or 1ghz"
    }
}
