# ============================================================================
# repair_electrical.tcl        Slew and load repair with test inputs free
# ============================================================================

# repair_design passes over nets that case analysis holds constant, so under
# the functional constraints it never buffers the scan enable tree. In run
# full-5 one of its leaf nets, stretched across the die by cloned clock
# gates, drove 134 loads at 4.36 ns of slew at sign-off.
proc repair_electrical {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    repair_design_helper
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
