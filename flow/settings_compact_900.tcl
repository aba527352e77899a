# release 1.6: release 1.5 at 900 MHz on the compact L; what differs from mcs_compact
source [file join [file dirname [info script]] settings_compact.tcl]

# synthesis and every repair map to RVT and LVT at 1.111 ns; on the global routes all slack above the routed
# margin goes back to RVT and smaller cells, as in the 1.2 grade
set recover_power_percent 100

# spares: 1.5's rule, sites from the grade's own placement without spares, the set sized on 1.4's routed count
set spare_sites_source "the grade's placement without spares"
