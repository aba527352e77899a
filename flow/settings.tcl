# libraries: RVT and LVT cells, the slow corner for setup, the fast one for hold, the typical one for power
set platform_dir $::env(PLATFORM_DIR)
set vt_flavors {R L}
set macro_masters {fakeram7_256x34 fakeram7_256x32}
set corner_tags {slow SS fast FF typical TT}
set cell_libraries {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                    SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz}
set liberty_files {}
dict for {corner tag} $corner_tags {
    set files {}
    foreach flavor $vt_flavors {
        foreach pattern $cell_libraries {
            lappend files $platform_dir/lib/NLDM/asap7sc7p5t_[format $pattern $flavor $tag]
        }
    }
    foreach master $macro_masters {
        lappend files $platform_dir/lib/NLDM/$master.lib
    }
    dict set liberty_files $corner $files
}
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavor $vt_flavors {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
    lappend lef_files $platform_dir/lef/$master.lef
}
# DFFHQx4 has no scan twin, and the platform bars the x1p and xp cells, which crowd the routing; synthesis
# also maps no scan flops and infers no clock gates, while layout may resize both
set dont_use_cells {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
set synthesis_dont_use_cells [concat $dont_use_cells {SDF* ICG*}]
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# floorplan: the L fixed at RTL freeze, in um; the netlist's utilization in it may leave 46% by one point
set target_utilization 0.46
set utilization_tolerance 0.01
set die_outline {0 0 292.896 0 292.896 91.530 146.448 91.530 146.448 183.060 0 183.060}
set core_outline {4.320 4.320 288.576 4.320 288.576 87.210 142.128 87.210 142.128 178.740 4.320 178.740}
set core_margin 4.32
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set tap_distance 25

# macros
set macro_grid {0.432 2.16}
set macro_halo 2.16
set macro_channel 6.048
set pin_keepout 17.28

# power grid
set rail_width 0.018
set strap_width 0.12
set strap_pitch 5.4
set upper_strap_width 0.288
set macro_strap_pitch 2.16
set macro_grid_halo 1.08
set mesh_strap_width 0.544
# the RAMs draw nine tenths of the power; M8 and M9 straps at the layers' 2 um maximum width every
# 10.8 um of each rail keep their static drop near half the limit
set mesh_width 2.0
set mesh_pitch 10.8

# pins
set pin_depth 0.24
set corner_keepout 4.32
set horizontal_pin_layer M4
set vertical_pin_layer M5

# routing layers, as the flow variables name them
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M5

# placement
set placement_density 0.62

# clock tree: LVT buffers, whose lower insertion delay leaves less to the derates; clock trunks run on
# M5 and M6, and their estimates take those layers' values
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layers {M6 M5}
set clock_max_skew 40

# repair after the tree, at the slow and the fast corner
set setup_margin 20
set hold_margin 15

# repair on global routes; detailed routes and extraction have come out faster than global routes
set routed_setup_margin 10

# no recovery of spare slack for power on the global routes
set recover_power_percent 0

# detailed routing: an hour at most
set droute_time_limit 3600

# last repairs on the routed layout: routing takes a few ps of the hold margin, which the parent's flat
# timing needs back
set eco_setup_margin 0
set eco_hold_margin $hold_margin

# fill: plain fillers, which carry only the rails, of the flavor next to them
set filler_cells {}
foreach flavor $vt_flavors {
    lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# a grade's own settings, read last, where it differs from the base grade
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
