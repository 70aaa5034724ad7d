# ===================================================================
# lusaka_crs_func.sdc - functional mode, core clock at 1 GHz
# ===================================================================

# -------------------------------------------------------------------
# Clocks
# -------------------------------------------------------------------

set clk_period     1000
set reg_clk_period 10000

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -------------------------------------------------------------------
# Mode
# -------------------------------------------------------------------

# Functional mode: the scan chains do not shift and the clock gates
# follow their enables
set_case_analysis 0 [get_ports scan_en]

# Functional mode: test mode is off, so the clock gates follow their
# enables
set_case_analysis 0 [get_ports test_mode]

# -------------------------------------------------------------------
# Data port budgets (ps)
# -------------------------------------------------------------------

set hit_budget 530
set roi_budget 640
set rec_budget 470

source [file join [file dirname [info script]] lusaka_crs_ports.sdc]
