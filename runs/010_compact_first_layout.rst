First compact layout
====================

The compact derivative was first laid out with the base's layout settings and
only two changed: the utilization of 65% and the core that it gives
(178.848 x 89.640 um). ``make compact-layout`` ran every stage in
``build/compact/layout`` (run c001), and ``make compact-sign-off-run`` then
ran the whole sign-off on it. The routing-demand estimate in the plan's
section Compact derivative was written after this run's global route had
been read. It uses only floorplan figures and the base's wire length, and it
was not fitted to the router's figures, but it was not written first.

Placement and global route
--------------------------

Placement met timing with ideal clocks, and global routing found no
overflow. The congestion map showed the logic between the table rows as the
busiest region (69% of its horizontal tracks, against 60% in the base), with
the worst gcell at 90.4% at (112.9, 56.4) um, where the DSP logic between the
rows meets the east zone. The skew FIR and gain-phase matrix spread from the
east zone (61% full) into the space between the rows (59% full), as the plan
expects.

.. list-table::
   :header-rows: 1

   * - Figure, c001
     - Compact
     - Base (s006)
   * - mod_clk setup at SS, placed, ideal clocks
     - +77.8 ps
     - +95.5 ps (p010)
   * - mod_clk setup at SS, global route before repair (flow)
     - -18.0 ps, 12 endpoints
     - +11.4 ps
   * - mod_clk setup at SS, global route after repair (flow)
     - +13.0 ps
     - +12.2 ps
   * - Overflow at global route
     - 0
     - 0
   * - Gcells above 80% (M2 to M7)
     - 213 of 41,559
     - 88 of 56,776
   * - mod_clk setup at SS, final stage (flow)
     - +15.3 ps
     - +19.7 ps
   * - Router violations
     - 0
     - 0
   * - ``mbus_in`` hold buffers
     - 1,121
     - 996

The repair at global route took setup from -18.0 ps to +13.0 ps, close to
the base's +12.2 ps, so the run went on to detailed routing. The region usage
of this run is kept in ``runs/010_region_usage.rpt``. It comes from a rebuild
of c001's settings in a scratch folder, which gave c001's placement,
congestion and final timing exactly.

Sign-off
--------

The sign-off command passed 27 checks and failed two: the record, which had
no rows for the derivative yet, and static IR drop.

::

    FAIL  ir           0 of 2 items passed, 844 s
            fail drop/VDD: 2.216 % (at most 2), 14 mV at clkbuf_leaf_94_mod_clk (95.958, 86.13)
            fail drop/VSS: 2.3819 % (at most 2), 15 mV at clkbuf_leaf_94_mod_clk (95.958, 86.4)

Setup was +22.8 ps at SS and hold +7.6 ps at FF, with power at 51.5 mW on the
workload. DRC, LVS, equivalence, the gate-level runs and the mutants passed.

Cause
-----

Averaged in 5 um strips from south to north, the VDD drop in
``ir/VDD.voltage.csv`` was 4 to 5 mV up to y = 55 um and then rose to 9 to
10 mV in the north strip (y = 85 to 95 um), the north bus band and the clock
leaves just below it. Strips from west to east showed no such rise. The M8
pairs, which take the current from the M7 straps to the M9 supply pins, run
east to west at a 21.6 um pitch from 4.0 um inside the core. In the base's
102.06 um core the fifth pair lies 3.6 um below the north band. In the
89.64 um core only four pairs fit, the last at y = 70.96 to 74.16 um, so the
north band drew its current up to 18 um along M7 before it reached M8. The
south band lies under the first pair in both layouts.

Fix
---

Five M8 pairs at a 20.7 um pitch from 1.0 um inside the core put a pair over
each band (``flow/compact.tcl``). The M5 to M7 straps and the M9 straps keep
their pitches. The next run is c002.
