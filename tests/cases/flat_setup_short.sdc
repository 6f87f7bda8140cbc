# ==============================================================================
# flat_setup_short.sdc  Mover constraints that no path can meet
# ==============================================================================

source constraints/hpe_mover.sdc

# A setup margin of 600 ps leaves every core_clk path short
set_clock_uncertainty -setup 600 [get_clocks core_clk]
