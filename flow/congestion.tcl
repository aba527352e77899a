source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC_FILE)
read_extra_sdc
set out $::env(OUTPUT_DIR)

# congestion of a placement, which is not kept: the edges still short of tracks after the first round of
# rip-up, then the full route with its guides, whose boxes give each layer's demand by region
global_route -allow_congestion -congestion_iterations 0 -congestion_report_file $out/first_round.rpt -verbose
global_route -allow_congestion -guide_file $out/guides.txt -verbose
