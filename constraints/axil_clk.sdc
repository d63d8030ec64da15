# The divider's gate passes one high phase of core_clk in every two cycles, so the clock is high for half a core
# period and low for one and a half. Edges 1 2 5 give that waveform; divide_by 2 would claim a 50% duty cycle
# and overstate the high pulse seen by the pulse-width checks of the register block.
create_generated_clock -name axil_clk -source [get_ports clk] -master_clock core_clk -edges {1 2 5} \
  [get_pins u_clock_divider.u_gate.u_cell/GCLK]
