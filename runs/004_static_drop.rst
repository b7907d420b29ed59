Static drop
===========

The first whole sign-off run (s001, ``make signoff`` at commit 3491a95)
passed every check but two: static IR drop, and the record, which had no
``runs/signoff.csv`` yet.

::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.3705 % (at most 2), 21.2 mV at _45971_ (2.511, 75.33)
            fail drop/VSS: 2.0924 % (at most 2), 13.2 mV at u_shape_i.u_w0b1.u_macro (61.044, 87.072)

The average drop was 3.7 mV (0.6%), so the grid as a whole was adequate and the
misses were local. Sorting the nodes of ``ir/VDD.voltage.csv`` by voltage put the
worst cells on two rows only, y = 75.33 and 31.05 um, from the west edge to
x = 21 um, with the drop falling toward the east. Those rows run along the top
and bottom of the buffer macro's halo. A scan of the DEF's special nets found
exactly two M1 followpin rails, both VDD at those two y values and 2.16 to
25.54 um long, with no M1-M2 via array. pdngen splits the rail shared by a row
that the halo cuts and the full row beside it, and leaves that piece bare. The
cells on it drew their current along 23 um of M1 from the rail's east end.

The next group of hot cells stood in the channels between the table macros
near the bus bands, such as (89.8, 7.3) at 18.6 mV. Each 7.1 um channel rail
had one M2-M5 via stack, from the single VDD strap of a 5.4 um pitch that
falls inside it.

Fix:

* After pdngen, the power stage looks for M1 rails without an M1-M2 via and
  places the array of the same extent that a neighbouring rail carries. It
  fails if no such array exists. The two bare rails now get one each.
* The M5 straps go from a 5.4 um to a 2.7 um pitch, so every channel rail has
  at least two feeds.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
     - Worst place
     - mod_clk setup at SS (flow)
   * - s001
     - 3.37% (21.2 mV)
     - 2.09% (13.2 mV)
     - rail above the buffer macro
     - +32.9 ps
   * - r003, after the fix (eadee8d)
     - 1.84% (11.6 mV)
     - 1.81% (11.4 mV)
     - table macro u_shape_i.u_w0b1
     - +19.7 ps

Figures are sign-off's (``--only power,ir`` for r003), at the workload's power
of 51.2 mW over the bench's steady window, with 1.2 mW on each table macro
and 0.6 mW on the buffer as the specification gives. The macro views have no
power of their own, so the drop is an estimate. The remaining worst point is a
table macro's supply pins, which leaves 0.16 points of margin. The denser
straps cost 13 ps of setup at SS through longer detours on M5.
