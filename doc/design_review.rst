Design review
=============

The plan was reviewed before any design work, independently of its writing
and from the requirements and the plan alone. Concrete cases were worked
through them step by step: ordinary traffic, limits, errors and mode changes,
and the timing, area and power budgets, which were recomputed. Only faults
that could be shown with a failing case were reported, and the plan was then
fixed. A second reading of the plan, on the ECO's swap rules, gave
R13 and R14.

The last column names the bench run or CI check that covers each row. Every
row up to R14 is covered by a test that passes in CI. R5, R13 and R14, and
the ECO part of R1 and R6, are covered by runs of the ECO revision's
testbench, which CI runs on the patched RTL. R15, from a review of release
1.0, R16 and R17, from a review of the compact derivative's plan, and R18 to
R20, from a review of release 1.1, need routed layouts and are covered
outside CI, as are S1 to S3 from the review of the speed grade's plan and R21
to R24 from a review of release 1.2. M1 to M4 come from a review of the plan's
section on spare cells and the metal-only ECO, and are covered by the metal
revision's runs and, for M1, by CI. D1 to D5 come from a review of the plan's
section Register-file derivative, and are covered by the derivative's runs.
The port test (``make regfile-ports``) also covers the split clock gates of D1
and D3 in the simulator. It checks that no table macro has both ports enabled
in one cycle, that the active macro is never written, and that each macro
clock pulses only while its gate is meant to be open. It was seen failing on
a shaper with one gate on both clock pins, which
``make regfile-ports-one-gate`` repeats.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - 
     - Finding
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - The table is read at edge 3 and muxed at edge 4. With one select for
       chip enable and bank mux, a swap makes the mux take one clock from the
       macro that was not read, and one clock of I and Q carries an X or stale
       entry.
     - serious
     - A read select drives chip enables, clock gates and address muxes at the
       address stage, and a copy registered one clock later drives the bank
       muxes.
     - +test=swap, ECO bench +test=eco_swap
   * - R2
     - The skew FIR's reference tap was left out of the latency and of
       ``dac_frame``. With r = 2 the first I sample leaves in lane 2, and with
       r = 4 it leaves a clock after ``dac_frame``.
     - moderate
     - r = floor((SKEW_TAPS - 1) / 2), at most 3, is counted in the latency,
       and the frame flag travels through the integer and matched delays of I.
     - +test=frame
   * - R3
     - With a free-running read slot, a word accepted 1 clock before a slot
       waits 33 clocks and one accepted 3 clocks before waits 3, so the
       measured latency takes 32 values.
     - moderate
     - The scheduler stops on an empty buffer and reads a word written into
       it on the next edge, restarting the 32-clock cadence from that read.
     - +test=idle
   * - R4
     - 256 words at 32 clocks each last 8,192 clocks, not 4,096. The kit's
       buffer model ORs each write into the old word and gives X while chip
       enable is low, so a workload fails once the buffer wraps.
     - minor
     - 8,192 clocks, and plain-overwrite models of both macros.
     - +test=workload, +test=burst
   * - R5
     - ECO: frame F1 is in the buffer and the swap request arrives between F1
       and F2. Configuration bypasses the buffer, so the swap lands on F1 or
       F2 depending on the fill.
     - serious
     - The buffer write address of the committing frame start, the first
       frame start accepted after the swap request, is recorded, and the swap
       commits on that word.
     - ECO bench +test=eco_swap, +test=model
   * - R6
     - In the base revision a write packet followed at once by a swap can
       commit the swap before the last write, if the write path is deeper. In
       the ECO, writes sent after the swap request overwrite the incoming table,
       and a write in the commit clock meets the first read of a single-port
       macro.
     - serious
     - Table writes and swaps pass through one ordered pipeline. The ECO part
       of the fix held configuration off until the commit and let a second
       request cancel the first. R13 and R14 replaced it.
     - +test=swap, ECO bench +test=eco_swap, +test=model
   * - R7
     - ``s_axis_tready`` was high in the clock in which the ingest enters
       reset, so a word was handshaken on the edge that clears the port
       register.
     - serious
     - ``s_axis_tready`` is gated with the synchronized reset.
     - +test=reset
   * - R8
     - After a reset between a packet's header and its data word, the data
       word was parsed as a header and could swap banks or write registers.
     - moderate
     - Every configuration word carries its own opcode and address. A table
       entry is written from two words on the second, and a word that does
       not fit the decoder's state is dropped.
     - +test=config, +test=reset
   * - R9
     - Partial sums of 20,000 and 20,000 wrapped to -25,536 and left the DAC
       port as -2,048.
     - moderate
     - The window sum and the skew FIR output saturate to 16 bits.
     - +test=extreme, on the register-file derivative's own shaper too
       (``make regfile-bench``)
   * - R10
     - One holding register cannot carry a full-rate burst across a second
       read slot, where three words need two places.
     - moderate
     - ``s_axis_tready`` is low in the clock before each buffer read while the
       holding register is full (31 words in 32 clocks), and the full
       threshold counts the words in flight.
     - +test=burst
   * - R11
     - The test ports had no budget. ``scan_out`` is driven by a chain's last
       flop and ``scan_in`` reaches SI pins whose setup arcs remain with
       ``scan_en`` at 0, so both modes had unconstrained endpoints.
     - moderate
     - 40% of the chain's clock period in and out in both modes, with the
       same driver and load as the other ports.
     - CI unconstrained-endpoint check and early sign-off in both modes
   * - R12
     - Eight taps add about 765 um2 and every scan flop 0.073 um2, which
       lifts utilization to 51.8% or more in an outline sized before
       SKEW_TAPS was set.
     - moderate
     - SKEW_TAPS is set first, and the outline is sized from the scan-mapped
       netlist at that tap count.
     - floorplan target script in CI
   * - R13
     - ECO: configuration words held off with ``s_axis_tready`` until the
       commit also hold back the data words behind them. The buffer drains
       during the wait and idle bits go out inside a frame.
     - serious
     - No hold-off. Register writes act at once, and table writes and swap
       requests are dropped from an armed swap to its commit.
     - ECO bench +test=eco_swap, +test=model
   * - R14
     - ECO: table writes sent after a swap request went to the incoming bank,
       so a sender that starts on the next table corrupts the one about to
       become active.
     - serious
     - The drop rule of R13. The sender may load tables again once
       ``dac_frame`` has marked the committing frame start's frame.
     - ECO bench +test=eco_swap, +test=model
   * - R15
     - Release 1.0: the handed-over SDCs source the sign-off command's SDC
       procedures to place the port delays against the tree's reference pins,
       so an integrator without that command can't read them.
     - moderate
     - Each hand-off folder also holds, for each mode and sign-off corner, the
       SDC that the timer wrote after reading the constraints on the routed
       layout, with the delays and reference pins written out. The manifest
       says which file is which.
     - ``make handoff``, whose manifest fails if a written SDC sources a file
       or leaves a port delay without its reference pin
   * - R16
     - Compact derivative: the plan moved the M8 pairs but did not derive the
       static drop that they give, though its own figures (1.84% at 50%, 1.3
       times the current density) pointed to a miss.
     - moderate
     - The plan derives the longest run along M7 to an M8 pair (about 10 um,
       as in the base) and the drop expected from it.
     - ``make compact-sign-off-run``, its ir check (run c002: 1.89% VDD, 1.69%
       VSS)
   * - R17
     - Compact derivative: the routing estimate left out the bus tracks
       between the table rows, and its comparison column named a region
       report that belonged to another run.
     - minor
     - The estimate covers the region between the rows, and the report of run
       c001 is kept with its record.
     - ``make compact-region-usage``
   * - R18
     - Release 1.1: the plan stated no slew target for the clock trees. The
       clock check's limits stood only in a comment, and the SS figure had
       been derived from the TT one after the base measured 70.7 ps at SS.
     - moderate
     - The plan's section Clock trees derives 80 ps at SS from the setup
       budget and 60 ps at FF from the hold budget, and holds TT to the FF
       target. The limits were not raised, and every layout is within them
       (base 70.7, compact 70.4, speed grade 70.8 ps at SS).
     - ``make clock-report`` and its ``compact-`` and ``fast-`` forms, in
       both modes at SS, TT and FF
   * - R19
     - Release 1.1: the README told the release history at length.
     - minor
     - The README keeps the design, the picture, what is closed and open
       with the commit and run of its figures, the targets and how to build.
       The release histories stay in their run records.
     - reading the README
   * - R20
     - Release 1.1: the region report repeated the gcell report's database
       and grid opening and walk, and the sign-off target had three
       near-identical step loops.
     - minor
     - One gcell pass writes the gcell usage, the macro outlines and the
       region report, with byte-identical output on the base and compact
       routes. ``make signoff`` runs one loop over the steps of all four
       layouts.
     - ``make congestion-map``, ``make region-usage``, ``make signoff``
   * - R21
     - The SS clock slew target of 80 ps came from an allowance of 5 ps of
       the cycle, while the plan's own figure for the RVT scan flop was
       5.3 ps at an 80 ps edge.
     - minor
     - The allowance stays at 5 ps. The flop's figure, interpolated as the
       timer does between the Liberty points at 40 and 80 ps, reaches 5 ps
       at 77.7 ps, so the SS target is 77 ps (4.9 ps). No layout is over it:
       base 70.7, compact 70.4, speed grade 75.7 ps (run w010).
     - ``make clock-report`` and its ``compact-`` and ``fast-`` forms
   * - R22
     - The README called the locked cell ceiling and the base's period limit
       misstatements.
     - minor
     - Restated: the ceiling of 100,000 cells is twice the estimate on
       purpose, since synthesis settings alone move the count by about
       half, and the period limit is a ceiling on the SDC's period, which
       the function-mode SDC meets at 888.8 ps.
     - the README's status
   * - R23
     - Speed grade hold at FF was the thinnest (+4.6 ps), and sign-off read
       2.4 ps less than the flow's final stage.
     - serious
     - Every power recovery run reports hold at FF, and the recovered
       layout keeps it at or above release 1.2's. The flow's hold margin of
       5 ps is stated against that 2.4 ps difference (plan, Clock trees).
     - runs w001 to w008, the fast sign-off's slack check
   * - R24
     - ``scripts/path_classes.tcl`` repeated the one-corner DEF and SPEF
       loading of ``flow/handoff_sdc.tcl`` and wrapped ``get_cells -quiet``.
     - minor
     - Both read the layout through one procedure in
       ``flow/route_common.tcl``, changed together with the power recovery;
       the wrapper is gone. The path classes of the base read the same
       before and after.
     - ``scripts/path_classes.tcl``, ``make views``
   * - S1
     - Speed grade: the plan's 800 ps figures came from the flow's timer
       (-69.1 ps), not from sign-off. A tree that clocks a framer input
       register 19 ps earlier passes a 30 ps port-register check and misses
       the 400 ps input budget.
     - serious
     - The figures are restated from a sign-off timing run of the base
       under the fast limits (-60.2 ps into the FIR lanes, +18.3 ps at the
       framer inputs). The framer inputs are a closure target, the clock
       check prints each interface's signed port-register offsets, and the
       sign-off port budgets judge them.
     - run f000, and the fast sign-off's port budgets
   * - S2
     - Speed grade: the IR estimate scaled only the clock.
     - serious
     - The grid was sized from an early power and IR run on the fast
       netlist (f001: 57.5 mW, 2.03% on VDD at a table macro, the east zone
       at 1.08%). The M7 straps went to half the pitch (1.32% on VDD).
     - run f001, the grid trials of run f002, and the fast sign-off's ir
       check
   * - S3
     - Speed grade: the die area alone does not hold the drop-in outline.
     - serious
     - The locked limits hold the die's width and height. The floorplan
       check lists the die, every pin's layer and box and every macro's
       place and orientation, and compares the speed grade's listing with
       the base's. It was seen failing on a moved ``mbus_in[7]``.
     - the fast sign-off's goals, ``make fast-check-floorplan``
   * - S4, not adopted
     - Speed grade: the ceiling of 100,000 cells is twice the estimate.
     - minor
     - The ceiling stays. The fast netlist has 45,535 synthesized cells
       against the base's 44,218 (3% more, from the faster FIR and matrix
       logic) and 51,300 placed.
     - the fast sign-off's size check
   * - not adopted
     - Setting SKEW_TAPS to bring the cell count nearest the planned size was
       read as logic added to reach a size.
     - 
     - The specification allows 4 to 8 taps and treats the cell count as an
       estimate until trial synthesis, and every tap serves the
       fractional-delay response, so the rule stands.
     - +test=frame, for the latency effect as in R2
   * - M1
     - Spares: half of the planned mix could not be built or mapped. The kit
       has no MUX2, the cone was counted from a synthesis over the whole
       library, and most of the new registers load on an enable behind a
       QN-only scan register.
     - serious
     - The spare masters are named from the kit (plan, Spare cells and the
       metal-only ECO). The patched RTL is synthesized onto those masters
       alone, and the groups hold at least twice the cone count of each
       master (90 cells, 14 of them registers).
     - ``make metal-spare-count`` in CI, seen failing on settings with too
       few spares; the spares used by master in the metal revision's run
       record
   * - M2
     - Spares: the plan's ECO readiness section disagreed with the signed-off
       ECO, so a metal revision sized from one and proved against the other
       would fail.
     - serious
     - The metal revision is exactly the ECO revision's patched RTL, proved
       equal to the same synthesis and run on the same testbench.
     - the metal sign-off's equiv, rtl and bench checks, ``make metal-eq``
   * - M3
     - Spares: a spare register could be clocked by one clock and chained
       with the other.
     - moderate
     - Each spare register joins the chain of the same ``mod_clk`` register
       whose leaf it takes, right after it, and the grid stays out of the
       ``bus_clk`` bands.
     - ``make spare-check`` (seen failing on a register moved to another
       leaf and behind a gated register), ``make scan-shift``, the base
       sign-off's crossings and hold checks
   * - M4
     - Spares: the ECO would reroute on M1, which the kit's RC times almost
       without load.
     - minor
     - The metal stage routes on M2 to M7 as the base does.
     - the metal sign-off's routing layers check
   * - D1
     - Register-file derivative: one gate on both clock pins clocks both
       ports of every active macro. The view charges 1.345 pJ on each edge of
       ``rclk`` and of ``wclk``, so an active macro draws about 7.4 mW instead
       of 4.4 mW and the block about 63 mW instead of 51 mW. Scaled with the
       power, the base's drop of 1.84% reaches about 2.3%, over the 2% limit.
     - serious
     - A read gate and a write gate per macro, both with the test enable on
       ``scan_en``, in a derivative file of the shaper as well as the
       wrapper. The active macro's write clock and the shadow macro's read
       clock stand still, so the macros take the base's clock edges per
       cycle.
     - the derivative's sign-off power by class against the base's and its
       static IR drop, an early IR run on the placed derivative,
       ``make regfile-ports``
   * - D2
     - Register-file derivative: the base's die cannot hold 50% starting
       utilization with the smaller macros. The base's 6,828 um2 of cells,
       eight register files at 280.9 um2 and the 702 um2 buffer fill the
       base's core to 46.9%, and the floorplan stage stops when the core is
       more than 2 points off 50%.
     - serious
     - The derivative's target is 47%, fixed by the SoC slot and stated with
       its reason in its settings and the plan. No cell is added. Run g001
       reads 47.07%.
     - the derivative's floorplan stage (run g001) and
       ``make regfile-check-floorplan`` at 47%
   * - D3
     - Register-file derivative: no gate of the base's size drives both clock
       pins within the clock slew targets. At about 52 fF ICGx5 gives about
       128 ps at SS and 84 ps at TT against 77 and 60 ps. Only the kit's
       largest SLVT gate passes, and its clock input, almost three times
       ICGx5's, loads the trunk whose table-gate pin already reads 58.0 ps at
       TT (run b004).
     - moderate
     - One gate per clock pin (D1), so each gate keeps the base's 25 fF.
     - ``make regfile-clock-report`` at SS, TT and FF in both modes,
       ``make regfile-ports``
   * - D4
     - Register-file derivative: flipping every macro north to south turns the
       north row's read pins away from the window sums. At R0 the read data
       lie at the south end of the pin edge, which in the north row already
       faces the middle. Flipped, they land about 25 um from the middle, next
       to the north bus band.
     - moderate
     - Only the south row is flipped (R180 west, MX east). The north row keeps
       MY and R0, and the plan states all four orientations.
     - ``make regfile-check-floorplan`` on the macro orientations, the placed
       timing of the table read paths
   * - D5
     - Register-file derivative: the space between the table rows was
       overstated. The floorplan script's formulas give 20.78 um, about
       1,730 um2 beside the bank-select fence, not 23 um, and 44.78 um in the
       base, not 47 um.
     - minor
     - Figures corrected from run g001's floorplan report. The window sums
       and ``u_align`` take about 516 um2 of the region before placement. If
       the region overflows at global route, a second designed layout is
       tried once.
     - the floorplan stage's report (run g001), the placed utilization of
       the region between the rows
