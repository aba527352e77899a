# the 900 MHz grade: what differs from the base grade's settings

# synthesis and every repair map to RVT and LVT at 1.111 ns, which leaves far more slack than the grade needs on
# most paths; on the global routes all of it above the routed margin goes back to RVT and smaller cells
set recover_power_percent 100
