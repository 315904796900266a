Runs
====

Every run below was made at LANES = 4 on the full design, with 8 threads. Timing is the slow corner (1.08 V, 125 C) in functional mode with 5% OCV and 0.3 ns setup uncertainty, with wires estimated from the placement and ideal clocks. Area is the flow's design area less the six banks (1.584 mm2). From the clock tree on, timing comes from the flow's own reports; the detailed-route row uses extracted parasitics. The placement rows before the clock tree had the history banks 100 um apart; the later rows 200 um apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - first synthesis
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.710
     - first_synthesis.rst
   * - placement 1
     - detailed placement
     - -1.349
     - -2.80
     - -0.658 (ideal clock)
     - not run
     - not run
     - 0.832
     - placement.rst
   * - placement 2
     - detailed placement
     - +0.001
     - 0.00
     - -0.658 (ideal clock)
     - not run
     - not run
     - 0.832
     - placement.rst
   * - clock tree
     - clock tree, repaired
     - +0.010
     - 0.00
     - +0.093 slow, -0.064 fast
     - not run
     - not run
     - 0.909
     - routing.rst
   * - global route
     - global route
     - +0.134
     - 0.00
     - -0.002 slow, -0.007 fast
     - 0
     - not run
     - 0.920
     - routing.rst
   * - detailed route
     - detailed route, fill, GDS
     - -2.80 (extracted)
     - -3.99
     - not read
     - 0
     - 0 (router)
     - 0.921
     - routing.rst
   * - sign-off, layout and timing groups
     - routed database
     - -3.830
     - -14.88
     - -0.056 fast
     - 0
     - 0 (router); DRC not finished
     - 0.921
     - signoff.rst
