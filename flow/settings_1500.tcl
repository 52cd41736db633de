# METAL-ONLY ECO
# The grade's release layout aims at +10 ps of setup, and its trial must keep 0.
set eco_trial_setup_floor 0

# POWER GRID
# The store and profile banks are accessed on core_clk, so their IR power
# follows it (x 740/666, rounded up). The FIFO is written on fe_clk and keeps
# its figure. The cells take the 1.35 GHz grade's full-load draw (26.85 mW,
# run signoff-r7) and the routed estimate's figure, each scaled to 666 ps.
set macro_power_mw {fakeram_256x128 3.34 fakeram_256x64 2.23 fakeregfile_64x64 1.0}
set cell_power_mw 29.9
set routed_cell_power_mw 27.2
