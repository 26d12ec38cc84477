Runs
====

One row a run that reached a stage; figures at SS unless stated. Records of the runs that decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS clk_core
     - TNS
     - hold
     - overflow
     - DRC
     - cells / area (um2)
     - record
   * - synth 1
     - before bc22c77
     - synthesis
     - 0 (ideal, no wires)
     - 0
     - -14.5 ps (ideal)
     - n/a
     - n/a
     - 86,584 / 10,804
     - 01_first_synthesis.rst
   * - place 1
     - early netlist
     - placement
     - +1.9 ps
     - 0
     - not run
     - 0
     - n/a
     - 74,762 placed
     - 03_placement.rst
   * - bench 1
     - bc22c77
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - workload 31.61 bytes/cycle
     - 02_bench_throughput.rst
   * - place 2
     - bc22c77
     - placement
     - +10.5 ps
     - 0
     - not run
     - 109 after 50 rounds
     - n/a
     - 88,001 placed
     - 03_placement.rst
   * - synth 3
     - a2a3cc0
     - synthesis
     - 0 (ideal, no wires)
     - 0
     - not run
     - n/a
     - n/a
     - 94,134 / 11,770
     - 01_first_synthesis.rst
   * - place 3
     - a2a3cc0
     - placement
     - +16.3 ps
     - 0
     - not run
     - 3,875 after 5 rounds (estimate)
     - n/a
     - 95,147 placed, 56.4%
     - 03_placement.rst
   * - cts 5
     - a2a3cc0
     - clock tree
     - +5.5 ps
     - 0
     - repaired at FF alone (18,707 + 862 buffers)
     - n/a
     - n/a
     - 1,178 tree buffers
     - 05_clock_tree_global_route.rst
   * - groute 1
     - a2a3cc0
     - global route
     - -8.5 ps
     - -8.5 ps
     - 265 endpoints, -32.4 ps (FF alone, placement parasitics)
     - 0 after 17 rounds
     - n/a
     - n/a
     - 05_clock_tree_global_route.rst
