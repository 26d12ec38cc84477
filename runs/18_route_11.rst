Detailed route of the changed RTL (route 11)
============================================

``make signoff THREADS=8`` was started at e8c6b59 in the build folder kept from groute 11 (runs/17_write_yield_and_reset_edges.rst), to run the route, repeater, threshold-voltage and final stages, sign-off and the own checks. ``make`` found synthesis to global route up to date and began with the route stage. While it ran, ``SIGNOFF_RECORD`` was added to mk/checks.mk (4fa2a4d), which no stage reads. The route stage took 5 h 9 min, and the make was stopped by its process group when the repeater stage started, so that the session could end with nothing running. 6_route.odb is written; no later stage has run.

Route 11
--------

Detailed route of groute 11 (30 iterations at most, 8 threads): no violation after iteration 13, 4 h 58 min, peak 42.6 GB. Filler placement, the antenna check (0 net and 0 pin violations) and the database followed.

.. code-block:: text

   violations after iteration   0        1        2        3       4      5    6    7    8    9    10   11   12   13
   route 11                     72,547   19,194   15,493   2,949   1,051  410  292  213  140  122  20   10   10   0
   route 6                      78,131   22,349   18,492   3,985   2,127  1,531  ...                           3 after 29

   elapsed, iterations 0 to 3   1 h 01 min, 1 h 19 min, 1 h 05 min, 37 min
   elapsed, iterations 4 to 13  about 57 min in all (1.5 to 10 min each)

The router's iterations 0 to 2 took about twice as long as those of earlier routes on this design (route 1's first iterations took 33 minutes). This machine's cores run at 2.0 GHz. Iteration 0 also took 1 h 8 min in route 10, which ran beside a CI run for half of it.

Wire length after the route: M2 242,529 um, M3 363,196, M4 347,156, M5 212,193, M6 200,846, M7 78,986 (1,444,906 um); 1,642,594 vias.

A read-only timing of 6_route.odb outside make (a scratch OpenROAD session: the router's extraction written as SPEF and read back, the func constraints, the SS libraries alone, 8 threads) read:

.. code-block:: text

   setup at SS, func     clk_core -15.9 ps (at least 5 endpoints; TNS -32.4 ps), worst ending at
                         u_gather.in_data[393]; clk_tx +53.0, clk_rx +605.7, clk_ring +1,974.3 ps
   hold at SS, func      +25.1 ps
   slew at SS            33 pins over 320 ps, worst 521.0 ps (four OA/AO inputs near 520 ps)

These are the figures that the repeater stage and the threshold-voltage ECO start from; the fast corner and the shift mode were not timed here. Route 9 of the earlier RTL had lost about 80 ps against its global route (runs/14_eco_9_and_routed_wire_calibration.rst); groute 11 read +43.2 ps on platform values.

Still to run
------------

The repeater stage, the threshold-voltage ECO, the final stage, ``signoff run`` (with ``--record``, because the narrowed reset exceptions and the new netlist move the main figures that runs/signoff.csv holds) and the own checks. ``make signoff THREADS=8 SIGNOFF_RECORD=1`` in this build folder continues from 6_route.odb; on the earlier layout these stages took about 1 h 11 min, 15 min, 7 min and 1 h 37 min.
