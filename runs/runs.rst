Runs
====

Every run below was made at LANES = 4 on the full design, with 8 threads. Timing is the slow corner (1.08 V, 125 C) in functional mode with 5% OCV and 0.3 ns setup uncertainty, with wires estimated from the placement and ideal clocks. Area is the standard-cell area without the six banks (1.584 mm2).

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
     - 0.831
     - placement.rst
   * - placement 2
     - detailed placement
     - +0.001
     - 0.00
     - -0.658 (ideal clock)
     - not run
     - not run
     - 0.831
     - placement.rst
