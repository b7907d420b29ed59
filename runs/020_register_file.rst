Register-file derivative
========================

The derivative ``anatase_mod_regfile`` is the base's function on eight
two-port register files (``fakeregfile_128x64``) in place of the table SRAMs,
in the base's die and pins. Its RTL differs from the base's in the table
wrapper and the shaper (``rtl/regfile``), and its layout in the table rows,
which the floorplan stage lays over the base's table span (the plan's section
Register-file derivative). Runs g001 to g011 were made in one session, each
from ``make regfile-layout`` or a stage of it, on 4 threads, and run g011
is the derivative that was signed off and released.

First floorplan and placement (g001 to g003)
--------------------------------------------

The first floorplan (g001) kept the base's outline, pins, bands, buffer macro
and bank fence, and gave 24.678 um channels, 20.78 um between the rows and
47.07% utilization. Two faults came out at once:

* The spare grid gave 9 of its 12 points, since more of them fell on a macro
  or a fence. The grid is recounted on the derivative's own layout (10 points
  from g006 on, with the groups resized).
* Each table macro's new tie cell took the name of its net. Sign-off's
  netlist reader rejected the module (``Failed to detect width for identifier
  \u_shape_i_u_w0b0_u_macro_tiehi``), so the cell and the net are now named
  apart (``..._tiehi`` and ``..._hi``).

Placed timing was +104.2 ps on mod_clk with no overflow in the report's
global route. Run g002 placed the derivative with the base's spare groups to
measure the shares below, and g003 with the derivative's own groups.

Spare shares
~~~~~~~~~~~~

``make regfile-spare-shares`` synthesizes the patched derivative RTL onto the
spare masters (87 cone cells, 14 of them registers), takes the metal stage's
own aims of those cells on the placed layout (``patch_aims`` in
``flow/route_common.tcl``, which the metal stage now calls too), and counts
each cell for the group whose aim is nearest. The first count, on g002, gave
the groups of g003 to g009:

.. csv-table::
   :header-rows: 1

   "Group", "Aim (um)", "SDFHx1", "INVx1", "NAND2x1", "NOR2x1", "AOI22x1", "OAI22x1", "XNOR2x1"
   "ingest", "4.83, 75.73", "7", "3", "17", "12", "1", "8", "7"
   "buffer", "14.77, 90.31", "1", "0", "0", "0", "0", "0", "1"
   "config", "50.19, 62.23", "6", "4", "5", "10", "0", "1", "0"
   "bank", "66.42, 57.38", "0", "1", "2", "0", "0", "0", "1"

The ingest group's 17 NAND2 cells against the base's 12 spares explain the
base's shortage in run m005. The floorplan changes that followed (window sums
in the channels, the east units held to their zone) moved the buffer group's
aim by 37 um, and a count on g009's own placement shared the cone out
differently:

.. csv-table::
   :header-rows: 1

   "Group", "Aim (um)", "SDFHx1", "INVx1", "NAND2x1", "NOR2x1", "AOI22x1", "OAI22x1", "XNOR2x1"
   "ingest", "6.70, 76.81", "6", "1", "11", "4", "0", "7", "5"
   "buffer", "27.24, 54.13", "2", "2", "7", "8", "0", "1", "3"
   "config", "53.70, 63.85", "1", "1", "2", "6", "1", "1", "0"
   "bank", "66.61, 57.10", "5", "4", "4", "4", "0", "0", "1"

g009's buffer and bank groups held fewer spares than this count, so g009 was
not kept. Each group of ``flow/regfile_spares.tcl`` holds twice the g009
counts, plus the base's 2 BUFx2 and 4 HB1xp67 for the metal stage's hold
repair: 198 group spares and 50 grid spares (10 points), laid out in run g010.
A count on g011's placement gives the g009 counts again, so each group holds
exactly twice its share.

Overflow between the rows (g003 to g005)
----------------------------------------

Run g003 overflowed by one track on M4 at (110.0, 46.2) um, where the space
between the rows opens into the east zone. The gcell map put 91.8% of the
tracks there, and the region report read 61.3% of the horizontal tracks used
between the rows against 44% in the channels. The channels were nearly empty.

The plan's second layout moves the window sums into the channels, two lanes
in each (``window_sums_in_channels``): each lane's 17 sum registers and about
85 cells of their adder join the channel's region. Run g004 then routed
globally with no overflow, but the detailed router found no access point for
630 pins of the south row. Flipped north to south, a register file's pins lie
24 nm off the M4 tracks, so that row moves up by 24 nm (8.136 um).

Run g005, with that move, overflowed by one track again, on M2 at (99.2, 49.0)
um. Two probes in scratch folders, judged at global route, did not help: a
placement density of 0.55 (overflow 2) and routability-driven placement
(overflow 3). A count of the cells between the rows by unit put 812 of the
1,049 um2 in the skew FIR, which had spread west out of the east zone. The
east units are now held to their zone during global placement, and the space
between the rows fell to 49.9% of its horizontal tracks (g006 on).

Pin access at the table macros (g006 to g008)
---------------------------------------------

Run g006 routed globally with no overflow and left 111 violations in the
detailed route, all at the pin edges of ``u_w0b1`` (x = 59.66 um) and
``u_w1b0`` (78.54 um). The memory bus crosses the rows on M5 from the base's
pin places. There a bus wire ran 32 to 48 nm from the pin edge, and the
register file's pins lay across an M5 track. Run g007 kept the pin edges
50 nm clear of the bus and left 608 violations at ``u_w1b1`` (103.49 um),
whose pins again lay across an M5 track with a bus wire 60 nm inside the
macro. Every pin edge that lay between M5 tracks had routed clean in both
runs, with bus wires as close as 42 nm. Each pair now moves by sites, and
the channels narrow by a site at a time, until its pins lie between M5
tracks and no bus wire is within 50 nm. Run g008 routed clean with 24.462 um
channels and pairs at x = 27.162 and 70.504 um.

Run g008 failed our clock check at SS (88.3 ps at
``u_iqcomp.g_lane[0].g_rail[0].held[1][23]``). The leaf buffer sat at
x = 115.1 um and its 19 registers at x = 197 to 200 um, because legalization
keeps every cell outside a group out of a region, and the tree's buffers
join no group. The east zone's fence is now removed after global placement.

First sign-off (g009)
---------------------

Run g009 is the derivative of commit 7206fb3. The flow read +19.1 ps setup at
SS and +7.2 ps hold at FF, with no overflow at either global route and no
router violation. Our own checks pass on it: the floorplan check against the
base's listing (pins, bands, bank fence and buffer macro equal, macro
orientations MY and R0 north, R180 and MX south), the clock check at SS, TT
and FF in both modes, scan shift through all ten chains, the four-state runs,
the SLVT share (4.4%) and the spare check.

The whole sign-off run with ``--record`` gave ``SIGNOFF PASS`` with 28 checks
passed, among them goals 8 of 8 (throughput 2,250.2 Mbit/s, latency 12
clocks, die area, width and height), equivalence, LVS and DRC; record was not
applicable, as it wrote the derivative's first rows to ``runs/signoff.csv``.
Its spare groups were then found short (above), so it was not kept.

Clock hooks and the final layout (g010, g011)
---------------------------------------------

With the new spare groups, run g010 failed our clock check at SS and FF in
both modes: 86.6 ps at SS at ``macro_clock_buffer_1/A`` and 85.5 ps at
``clkbuf_4_0_0_mod_clk/A``. The clock stage moves each of the sixteen table
gates and the buffer's clock buffer up the tree until its macro leads the
flops' mean, and stops before a net whose slew, estimated on the placement,
passes the setting. At the base's 80 ps the routed slew reached 86.6 ps, so
the derivative stops at 65 ps. Run g011 (commit 9a4666d) then read 75.9,
50.8 and 43.6 ps at SS, TT and FF, and +30.3 ps setup and +6.1 ps hold in the
flow. Its whole sign-off run, with ``--record`` and ``-j 12``, gave
``SIGNOFF PASS`` with 28 checks passed (``020_signoff.txt``), and our own
checks passed on it as on g009.

Early static IR drop
~~~~~~~~~~~~~~~~~~~~

Sign-off's drop needs routed nets, so the early run is ``--only power,ir`` on
g009's DEF before the whole run. Every register file's supply pins span
8.26 um, and three M5 straps of each net cross them. The drop stayed below the
base's, so the base's straps stand and no strap was added over the tables.
The whole run on g011 read 1.4854% and 1.3867% at the same macro::

    PASS  ir   drop/VDD: 1.4894 % (at most 2), 9.38 mV at u_shape_i.u_w0b1.u_macro (64.164, 81.6)
               drop/VSS: 1.3906 % (at most 2), 8.76 mV at u_shape_i.u_w0b1.u_macro (64.164, 81.216)

Against the base
~~~~~~~~~~~~~~~~

Figures from the whole sign-off run of g011 (``020_signoff.txt``, with
``--record``) and from an ``--only power,ir`` run on the base's layout of
the same commit, whose DEF is b004's. The stated macro power is 1.2 mW a table
and 0.6 mW for the buffer.

.. csv-table::
   :header-rows: 1

   "Figure", "Base (b004 layout)", "Derivative (g011)"
   "Cells synthesized, placed", "44,218, 50,592", "44,478, 50,982"
   "Cell area, macro area (um2)", "7,407.6, 3,591.5", "7,450.9, 2,949.4"
   "Utilization at the floorplan, routed", "50.00%, 53.3%", "47.07%, 50.5%"
   "Power at SS on the workload", "51.32 mW", "50.99 mW"
   "Clock tree, registers, logic", "3.11, 9.58, 12.08 mW", "2.97, 9.61, 11.83 mW"
   "Macros: Liberty, stated", "16.34 mW (tables 13.18), 10.2 mW", "16.38 mW (tables 13.22), 10.2 mW"
   "Setup at SS, hold at FF (sign-off)", "+33.6 ps, +5.4 ps", "+37.5 ps, +5.9 ps"
   "Static drop at the worst table macro, VDD / VSS", "1.84% / 1.81% (u_shape_i.u_w0b1)", "1.49% / 1.39% (u_shape_i.u_w0b1)"
   "Clock slew at SS / TT / FF (own check)", "72.9 / 58.0 / 51.9 ps", "75.9 / 50.8 / 43.6 ps"
   "Global route overflow, router violations", "0, 0", "0, 0"
   "Wire length", "328,316 um", "348,468 um"

The table read paths are timed by ``scripts/path_classes.tcl`` on g011 with
sign-off's SS extraction: out of the table macros +531.1 ps (``u_shape_q.u_w1b0``
to ``u_shape_q.partial[1][45]``) and into them +241.5 ps. The worst path is
now the window sum across the channels, +37.2 ps from
``u_shape_q.partial[0][0]`` to ``u_shape_q.total[15]``, against sign-off's
+37.5 ps. The port slacks by interface in the README come from the same
script, setup at SS and, with ``PATHS_CHECK=hold``, hold at FF on sign-off's
FF extraction.

Each active register file draws 3.17 mW in its view (its read clock at
2 x 1.345 pJ a clock and 0.13 mW of leakage), and each shadow 0.13 mW. Its
write clock stood still over the workload, which makes no table write. One
gate on both clock pins would have added about 3 mW a table (review finding
D1).

Framer input hold
-----------------

On the base the flow read the framer inputs' hold at FF 7 to 8 ps above
sign-off: +14.37 against +7.08 ps at ``s_axis_tuser[0]`` (b004's layout).
The path reports of both sides are in ``020_framer_hold.txt``. Driver, port
load, cells, derates and capture clock agree within 0.4 ps. The budgets count
from the register nearest the mean clock arrival at the time the SDC is read
(``at_mean_arrival``). The flow's final stage read the SDC before the SPEF,
when that pick was made without wires and fell on a register clocked
7.7 ps later at FF than sign-off's pick. Read after the SPEF, the flow gives
+6.12 ps there, within 1 ps of sign-off on all 68 framer inputs and at
``mbus_in[362]`` (5.94 against 5.40 ps).

* The final stage of every layout now reads the constraints after the SPEF.
  It changes no database or DEF, only the flow's reports. The base's final
  stage now reads +6.1 ps hold on mod_clk at FF and +5.9 ps on bus_clk.
* The derivative's global route also takes the budgets again on the global
  routes' parasitics before its hold repair (``port_budgets_on_routes``). The
  base, released, keeps its repair as it was.

Not done
--------

* The regions between the rows were judged by the region report and the
  gcell map at global route. Wire length and overflow come from the router.
* The spare shares give each group twice its count on g011, but no metal
  revision of the derivative is built, so the spares' use by the metal stage
  was not tried.
* The early drop ran on g009, the first routed derivative, not on a placed
  database, since sign-off's drop needs routed nets.
* The clock check lists each macro's first clock pin in its arrival table;
  every ``wclk`` is among the tree pins whose slew it checks.
* The port test's scan-enable part was never exercised: the testbench holds
  ``scan_en`` low.
