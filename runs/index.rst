Runs
====

Each row is one run of the flow that decided something. Slacks are at SS (0.63 V, 100 C) with 5% OCV and
25 ps setup uncertainty on ``core_clk``. Placement rows use ideal clocks and no parasitics. Hold, routing
overflow and DRC figures appear once the run reaches the stage that produces them. The records beside this
page give the paths, causes and fixes.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 9 9 9 9 9 17

   * - Run
     - Source
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 001
     - RTL of b73391d, ``QUEUES`` = 3
     - detailed placement
     - +95.6
     - 0
     - not run
     - 0
     - not run
     - 15,430 (synthesis)
   * - 001
     - RTL of b73391d, ``QUEUES`` = 4
     - detailed placement
     - +40.7
     - 0
     - not run
     - 0
     - not run
     - 17,298 (synthesis)
   * - 001
     - RTL of b73391d, ``QUEUES`` = 5
     - detailed placement
     - +88.8
     - 0
     - not run
     - 0
     - not run
     - 19,484 (synthesis)
   * - 002
     - 0b84717, ``QUEUES`` = 3
     - detailed placement
     - +70.7
     - 0
     - not run
     - 0
     - not run
     - 9,381 placed cells, 178 taps

   * - 003
     - 407c041
     - GDS, ECO
     - +72.4
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 9,946 cells, 7,405 macros
   * - 004
     - b513ddf
     - GDS, ECO, sign-off pass
     - +42.1
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 9,941 cells, 7,405 macros
   * - 007
     - 2ae3373, RAM derates
     - GDS, ECO, sign-off pass
     - +51.0
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 10,119 cells, 7,405 macros
   * - 008
     - a2ffc22, release 1.0, clean build
     - GDS, ECO, views, sign-off and release pass
     - +51.0
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 10,119 cells, 7,405 macros

Rows 003, 004, 007 and 008 give sign-off's own figures on the extracted layout. DRC counts violations beyond the stock
markers of the kit's deck.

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
