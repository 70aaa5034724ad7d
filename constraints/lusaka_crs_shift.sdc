# ===================================================================
# lusaka_crs_shift.sdc - scan shift mode, both clocks at 100 MHz
# ===================================================================

# -------------------------------------------------------------------
# Clocks
# -------------------------------------------------------------------

set clk_period     10000
set reg_clk_period 10000

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -------------------------------------------------------------------
# Mode
# -------------------------------------------------------------------

# Shift mode: the scan enable holds every clock gate open and selects
# the scan inputs of the flip-flops
set_case_analysis 1 [get_ports scan_en]

# Shift mode: test mode also holds every clock gate open
set_case_analysis 1 [get_ports test_mode]

# -------------------------------------------------------------------
# Data port budgets (ps)
# -------------------------------------------------------------------

# The hit, ROI and record ports have no budget of their own in this
# mode and take half the period, like the test ports
set hit_budget [expr {$clk_period / 2}]
set roi_budget [expr {$clk_period / 2}]
set rec_budget [expr {$clk_period / 2}]

source [file join [file dirname [info script]] lusaka_crs_ports.sdc]
