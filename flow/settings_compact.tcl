# release 1.5: release 1.4 laid out anew on the compact L, 80% of 1.1's bounding box; what differs from 1.4
source [file join [file dirname [info script]] settings_lp.tcl]

# the same L on the placement grid (4,848 sites by 606 rows), the core 4.32 um inside; 1.1's floorplan count
# (cells after the scan swap, taps and macros, 16,641 um2) fills 58.3% of its core
set die_outline {0 0 261.792 0 261.792 81.810 130.896 81.810 130.896 163.620 0 163.620}
set core_outline {4.320 4.320 257.472 4.320 257.472 77.490 126.576 77.490 126.576 159.300 4.320 159.300}
set target_utilization 0.583

# macros: the four north pairs of the northwest arm need 71.4 um of RAM and three channels of 6.048 um. Each
# pair starts on the 0.432 um grid, so the pitch is a grid multiple and the channels are 6.332 um at least:
# 90.4 um from the first pair's start to the last one's end. A keep-out of 15.66 um from the west and the
# notch pin edges leaves 90.9 um; the first run's 16.2 um left 89.9 um, where snapping each start gave
# channels of 5.9 um. The pins that the keep-outs carry need far less: about 116 arr_ pins and 80 deq_ pins
# face a RAM's height there, 4.2 and 2.9 um of M3 tracks to turn in
set pin_keepout 15.66
set macro_pitch_on_grid 1

# spares: 1.4's rule, the set sized on release 1.4's routed count of logic cells (70,633, run 023), since the
# sites come from the compact placement without spares, which has fewer cells than a routed layout
set spare_basis_cells 70633
set spare_sites_source "the compact placement without spares"
