Clock gates in shift mode
=========================

The shift-mode SDC said that the timer passes no clock edge through a clock
gate whose SE is held at 1. Sign-off times shift mode with ``scan_en`` held
at 1, so if that were true the registers behind the clock gates would go
untimed in shift. We read the timing output of the sign-off run s002 (``make
signoff`` at commit fbe83e7) to settle it, with no new sign-off run.

What was read:

* ``timing/shift`` and ``timing/func`` at SS, TT and FF: the timer's list of
  register clock pins with the clocks that reach them, the slack of every
  endpoint, and the effective SDC. The shift runs apply
  ``set_case_analysis 1`` on ``scan_en`` (``constraints/shift.sdc`` line 19),
  and ``SCAN_EN_FREE`` is not set.
* The routed netlist of the same layout, for the registers behind each gate.
  The clock net of each gate output was followed through the clock buffers
  to the register clock pins.

The layout has 28 clock gates. Twenty (ICGx1) clock 395 of the 5,896 flops:
the configuration registers (19 gates, 330 flops) and the buffer word
register (one gate, 65 flops). Eight (ICGx5) each clock one table macro.

Counts
------

.. list-table::
   :header-rows: 1

   * - Mode, corners
     - Register clock pins with a clock
     - Gated flops with a clock
     - Hold endpoints at gated flops
     - Worst hold there (SS, TT, FF)
   * - func, SS, TT, FF
     - 5,905 of 5,905
     - 395 of 395
     - 790 (D and SI)
     - +25.3, +18.6, +11.4 ps
   * - shift, SS, TT, FF
     - 5,905 of 5,905
     - 395 of 395
     - 790 (D and SI)
     - +25.3, +18.6, +11.4 ps

The 5,905 pins are the 5,896 flops and the nine SRAMs. In both modes the
timer puts 4,840 flops on ``mod_clk`` and 1,056 on ``bus_clk``.

A shift-mode path
-----------------

The hold report of sign-off keeps the five worst paths per corner, and none
of them ends at a gated register. The path below was reported on the
sign-off database, parasitics and Liberty of s002 at FF, with the shift SDC,
for the worst hold endpoint behind a gate. Its slack equals the one that
sign-off lists for that endpoint (0.011391 ns). Capture clock, shortened::

    Startpoint: u_skew.g_lane[1].held[1][3]$_SDFF_PP0_
    Endpoint: u_config.table_entry[4]$_SDFF_PP0_
      81.8102 ^ clkbuf_leaf_1_mod_clk/Y (BUFx6f_ASAP7_75t_L)
      98.5573 ^ u_config.u_port_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     114.6819 ^ clkbuf_0__06497_/Y (BUFx12_ASAP7_75t_L)
     130.7746 ^ clkbuf_2_0__f__06497_/Y (BUFx16f_ASAP7_75t_L)
     148.7154 ^ clkbuf_leaf_0__06497_/Y (BUFx6f_ASAP7_75t_L)
     149.7453 ^ u_config.table_entry[4]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     154.1689   data required time
     165.5597   data arrival time
      11.3908   slack (MET)

Cause
-----

With SE at 1 the gate is transparent, and the timer propagates the clock
through it. In the kit's Liberty the falling CLK to GCLK arc carries the
condition ``(ENA) + (!ENA * SE)``, which is true with SE at 1, and the rising
arc has no condition. Sign-off's own copy of the sequential Liberty drops the
condition. The same count with the kit's Liberty unchanged also gave 5,905
clocked pins of 5,905 in shift mode, with all 28 SE pins at logic 1.

The claim was wrong, and the gated registers are timed in shift. Only the
comment in the shift SDC was corrected. The constraints are unchanged, so
the s002 figures stand.

Not checked
-----------

The corrected SDC has not been through a sign-off run. Only comment lines
changed, and the timer read it again without error and with the same 5,905
clocked pins in shift mode at SS.
