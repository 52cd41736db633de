# METAL-ONLY ECO
# The grade's release layout aims at +10 ps of setup, and its trial must keep 0.
set eco_trial_setup_floor 0

# POWER GRID
# With the grade's powers the placed estimate dropped 18.5 mV on VDD (2.64%)
# on the 1.35 GHz grid, where the 1.35 GHz grade's sign-off read about 11%
# over this estimate at its own cell power. M5 has no track cap, so its straps
# take the widest width of its table, with equal gaps between them, which took
# the estimate to 17.1 mV (2.44%). The spare lattice follows the gaps' middles.
set m5_width 0.984
set m5_spacing 1.576

# The store and profile banks are accessed on core_clk, so their IR power
# follows it (x 740/666, rounded up). The FIFO is written on fe_clk and keeps
# its figure. The cells take the 1.35 GHz grade's full-load draw (26.85 mW,
# run signoff-r7) and the routed estimate's figure, each scaled to 666 ps.
set macro_power_mw {fakeram_256x128 3.34 fakeram_256x64 2.23 fakeregfile_64x64 1.0}
set cell_power_mw 29.9
set routed_cell_power_mw 27.2
