First placements
================

The first placed runs were read at SS with ideal clocks, the SDC's
uncertainty and 5% derates, with scan flops swapped in and the chains
stitched. The placement stage ran no timing repair yet. Figures come from
``reports/place_summary.rpt`` of each run.

Scan enable between clocks (p001, p002)
---------------------------------------

The layout stages read the SDC with ``scan_en`` free, so that the shift paths
get timed and the enable gets its buffer tree. Its input delay is given
against both clocks, and the timer paired the ``bus_clk`` budget with the
``mod_clk`` flops and the reverse at about -700 ps. The timing-driven placer
chased these paths.

.. list-table::
   :header-rows: 1

   * - Run
     - mod_clk WNS
     - mod_clk TNS
     - Buffers on scan_en
   * - p001
     - -434.2 ps
     - -99.0 ns
     - 1,601
   * - p002, cross pairs cut
     - -184.2 ps
     - -11.2 ns
     - 360

Each chain takes ``scan_en`` against its own clock, so the cross pairs were cut
with two false paths that apply only when the layout leaves ``scan_en`` free.
Sign-off reads the SDC with ``scan_en`` held.

Full adders (p002, p003)
------------------------

The worst path of p002 ran from a Booth digit of the skew FIR through six
full-adder cells in series::

    u_skew.digits[35]/QN                    61.5
    rebuffer3460/Y (BUFx2, fan-out 22)     185.2
    _48217_/SN (FAx1)                      391.1
    _48218_/SN (FAx1)                      482.9
    _48219_/SN (FAx1)                      586.9
    ...
    u_skew.g_lane[3].held[2][22]/D        1022.9   slack -184.2

The kit has the full adder in one weak size, and its sum output slews at 160
to 200 ps into the next adder. Synthesis now bars it, and builds the carry-save
trees from XOR and majority gates. At 6 taps this costs about 8,000 cells.
Placed WNS was -128 ps in p003 against -184 ps in p002. The two runs also
differ in their netlist dates and in the scan enable pairs (p003 was placed
before the cross pairs were cut), so the figure is not a clean comparison of
the adder setting alone. The -184 ps path above did not recur.

Tap count (p003, p004)
----------------------

Synthesis at 4 to 8 taps (``runs/synth_cells.csv``) gave 32,521 to 43,655 cells,
so ``SKEW_TAPS`` was set to 8, the count nearest the planned 50,000. Placed WNS
was -88.8 ps there, on the FIR's second stage (its final adder) and on the Q
window sum. Global routing showed no overflow after its repair passes, and
SLVT stood at 7.7% of the placed cells.

Not checked in these runs: hold, shift mode, any clock tree.
