# release 1.7: release 1.4's function with each copy of the group table in one fakeram7_256x256, on the L of
# the RTL freeze; what differs from mcs_lp
source [file join [file dirname [info script]] settings_lp.tcl]

# macros: the descriptor RAMs and the two table macros, by master for the libraries, the halos and the RAM straps
set macro_masters {fakeram7_256x34 fakeram7_256x256}
# the 256x32's Liberty stays loaded without an instance, since the locked clocks file names that master
foreach corner [dict keys $liberty_files] {
    dict lappend liberty_files $corner $platform_dir/lib/NLDM/fakeram7_256x256.lib
}
set lef_files [lmap file $lef_files { string map {fakeram7_256x32 fakeram7_256x256} $file }]
set table_master fakeram7_256x256

# the table pair stands in the west column under mid-height. Copy 0 faces the west edge, under the northwest
# arm that its lookups feed; copy 1 faces the matching core and the southeast arm that its lookups feed, so it
# leaves its arrival pins and its lookup addresses run round the pair
set table_west_copy 0

# floorplan: the outline stays the one that 46% gave at the RTL freeze, because the derivative takes the 800 MHz
# grade's place in the pipe. Its own count (cells after the scan swap, taps and macros, 21,147.6 um2, with the
# two table macros 4,181.5 um2 over the four they replace) fills 58.5% of that core, and the check holds the
# layout to it within one point
set target_utilization 0.585

# spares: 1.4's rule, sites from the derivative's own placement without spares, the set sized on release 1.4's
# routed count of logic cells (70,633, run 023), since a placement has fewer cells than the routed layout
set spare_basis_cells 70633
set spare_sites_source "the derivative's placement without spares"

# power grid: the static drop peaks over the table pair, since sign-off feeds each macro's 32 mW into its M4
# pins near the macro's middle and M6 carries it from there to the mesh. RAM straps at half the pitch lower it.
# M6 keeps the base width: a wider M6 lowered the drop further, but it moved the M5 stripes' ends at the notch
# floor, and with them 133 deq_ pins off 1.4's places
set macro_strap_pitch 1.08
