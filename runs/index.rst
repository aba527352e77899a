Runs
====

Each row is one run of the flow that decided something. Slacks are at SS (0.63 V, 100 C) with 5% OCV and
25 ps setup uncertainty on ``core_clk``. Placement rows use ideal clocks and no parasitics. Hold, routing
overflow and DRC figures appear once the run reaches the stage that produces them. The records beside this
page give the paths, causes and fixes.

.. list-table::
   :header-rows: 1
   :widths: 7 16 13 8 7 9 8 7 11 14

   * - Run
     - Source
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Placed standard cells
     - Cell area (um2)
   * - 001
     - RTL of b73391d, ``QUEUES`` = 3
     - detailed placement
     - +95.6
     - 0
     - not run
     - 0
     - not run
     - not recorded
     - 15,430 (synthesis)
   * - 001
     - RTL of b73391d, ``QUEUES`` = 4
     - detailed placement
     - +40.7
     - 0
     - not run
     - 0
     - not run
     - not recorded
     - 17,298 (synthesis)
   * - 001
     - RTL of b73391d, ``QUEUES`` = 5
     - detailed placement
     - +88.8
     - 0
     - not run
     - 0
     - not run
     - not recorded
     - 19,484 (synthesis)
   * - 002
     - 0b84717, ``QUEUES`` = 3
     - detailed placement
     - +70.7
     - 0
     - not run
     - 0
     - not run
     - 62,485
     - not recorded
   * - 003
     - 407c041
     - GDS, ECO
     - +72.4
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - not recorded
     - not recorded
   * - 004
     - b513ddf
     - GDS, ECO, sign-off pass
     - +42.1
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 67,504
     - not recorded
   * - 007
     - 2ae3373, RAM derates
     - GDS, ECO, sign-off pass
     - +51.0
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 67,419
     - 10,119
   * - 008
     - a2ffc22, release 1.0, clean build
     - GDS, ECO, views, sign-off and release pass
     - +51.0
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 67,419
     - 10,119
   * - 010
     - 08d8278, ECO 1 on the 1.0 layout
     - ECO, views, sign-off pass
     - +51.0
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 67,508
     - 10,127
   * - 011
     - 31cfa74, release 1.1, clean build
     - ECO, views, sign-off and release pass
     - +51.0
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 67,508
     - 10,127
   * - 013
     - routed 1.1 layout at 1.111 ns, f828425
     - timing only
     - -100.4
     - -42,336
     - +15.0 (FF)
     - 0
     - not run
     - 67,508
     - 10,127
   * - 014
     - 431d0c1, 900 MHz grade, first pass
     - GDS, ECO
     - +117.5
     - 0
     - +15.1 (FF)
     - 0
     - not run
     - 72,326
     - not recorded
   * - 015
     - 32bfcb2, 900 MHz grade, recovery to RVT
     - GDS, ECO, views, sign-off pass
     - +39.2
     - 0
     - +14.2 (FF)
     - 0
     - 0
     - 70,963
     - 10,395
   * - 016
     - 6a20fb0, release 1.2, clean build, 900 MHz grade
     - GDS, ECO, views, sign-off and release pass
     - +39.2
     - 0
     - +14.2 (FF)
     - 0
     - 0
     - 70,963
     - 10,395
   * - 017
     - 4c09614, ``mcs_spare``, spare cells
     - GDS, ECO, views, sign-off pass
     - +61.0
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 70,035
     - 10,260
   * - 018
     - 71ea85a, ``mcs_eco2``, ECO 2 in metal
     - GDS, views, sign-off pass
     - +43.6
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 70,035
     - 10,260
   * - 019
     - 5cc7e6a, release 1.3, clean build, ``mcs_eco2``
     - GDS, ECO, views, sign-off and release pass
     - +43.6
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 70,035
     - 10,260
   * - 020
     - 0d09961, ``mcs_eco2``, power in the measuring phase
     - sign-off power and IR only
     - -
     - -
     - -
     - -
     - -
     - 70,035
     - 10,260
   * - 021
     - 7e980b4, views of the 1.1 and 1.3 layouts
     - timing models against the block
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 022
     - dab4cee, ``mcs_lp``, gated RAM clocks
     - GDS, ECO, views, sign-off pass with record
     - +70.7
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 70,633
     - 10,359
   * - 023
     - 65c71e1, release 1.4, clean build, ``mcs_lp``
     - GDS, ECO, views, sign-off and release pass
     - +70.7
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 70,633
     - 10,359
   * - 024
     - fb8f254, 1.4 netlist on the compact L, no spares
     - global route of the placement
     - -3.3
     - -6.5
     - not run
     - 0 (34 after the first round)
     - not run
     - 62,858
     - 9,478
   * - 025
     - e1462fa, compact floorplan, no spares
     - global route of the placement
     - +20.2
     - 0
     - not run
     - 0 (35 after the first round)
     - not run
     - 62,702
     - 9,460
   * - 026
     - 46a4748, ``mcs_compact``, compact L with spares
     - GDS, ECO, views, sign-off pass with record
     - +70.1
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 69,467
     - 10,276
   * - 027
     - 482af8a, release 1.5, clean build, ``mcs_compact``
     - GDS, ECO, views, sign-off and release pass
     - +70.1
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 69,467
     - 10,276
   * - 028
     - 2e7a937, released 1.1 and 1.2 layouts, power in the window
     - sign-off's power run only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
   * - 029
     - fa966ba, routed ``mcs_compact`` at 1.111 ns
     - flow timing of the routed database
     - -84.6
     - -11,019
     - +39.9 (SS)
     - 0
     - not run
     - 69,467
     - 10,276
   * - 030
     - b49d11f, ``mcs_compact_900``
     - GDS, ECO, views, sign-off pass with record
     - +36.2
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 72,500
     - 10,597
   * - 031
     - d974e91, release 1.6, clean build, ``mcs_compact_900``
     - GDS, ECO, views, sign-off and release pass
     - +36.2
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 72,500
     - 10,597
   * - 032
     - eb2579f and 4192956, ``mcs_4k`` without spares
     - detailed placement, global route of a copy
     - +87.3
     - 0
     - not run
     - 0
     - not run
     - 64,657
     - 9,858.6
   * - 033
     - cf0ed39, ``mcs_4k``
     - GDS, ECO, views, sign-off pass with record
     - +66.1
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 74,951
     - 10,907
   * - 034
     - cb5c127, release 1.7, clean build, ``mcs_4k``
     - GDS, ECO, views, sign-off and release pass
     - +66.1
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 74,951
     - 10,907
   * - 035
     - 08ab3c4 to 3fcdfdc, mended ``mcs_lp``, ``mcs_compact``, ``mcs_compact_900``, ``mcs_4k``
     - GDS, ECO, views, own checks, sign-off pass with record and release bars on all four (``mcs_lp`` shown)
     - +43.9
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 69,709
     - 10,281

Rows 003, 004, 007, 008, 010, 011, 015 to 019, 022, 023, 026, 027, 030 and 031 give sign-off's own figures on the extracted layout, and so do rows 033 and 035. Rows 013 to 016
and 029 to 031 are at the 900 MHz grades' ``core_clk`` of 1.111 ns, and rows 013, 014 and 029 give the flow's own timing of the
functional mode. DRC counts violations beyond the stock
markers of the kit's deck.

Placed standard cells leave out taps, fill and macros, and the cell area is theirs. Run 001 counted placed instances
with taps and macros together (68,474, 82,954 and 101,676) and gives the area of the synthesized netlist. The cell area
of run 007 is the one that ``signoff run signoff/mcs.toml --record`` wrote into ``runs/signoff.csv`` for its layout
(10,119.4 um2), and run 008 rebuilt that layout byte for byte. Runs 010 and 011 give the area that sign-off
reported for the ECO layout (10,127.4 um2 recorded in run 010). The other records give no area.

Records
-------

.. toctree::

   001_queues_trial
   002_first_placement
   003_first_full_pass
   004_static_ir_and_signoff
   005_timing_models
   006_notch_routing
   007_ram_derates_and_scan_enable
   008_release_1_0
   009_queues_bench
   010_eco1
   011_release_1_1
   012_grade900_bench
   013_grade900_worklist
   014_grade900_first_pass
   015_grade900_recovery
   016_release_1_2
   017_spare_base
   018_eco2_metal
   019_release_1_3
   020_power_baseline
   021_model_check
   022_lp_closure
   023_release_1_4
   024_compact_first_run
   025_compact_floorplan
   026_compact_closure
   027_release_1_5
   028_compact900_power_basis
   029_compact900_worklist
   030_compact900_closure
   031_release_1_6
   032_table4k_floorplan
   033_table4k_closure
   034_release_1_7
   035_fixes
