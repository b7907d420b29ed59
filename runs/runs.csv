run,state,stage,mod_clk_wns_ps,mod_clk_tns_ps,bus_clk_wns_ps,hold_ps,overflow,drc,cell_area_um2,cells,slvt_pct,note
p001,before 9f56ffb (SKEW_TAPS 6; FAx1 allowed),place,-434.2,-99000,326.8,,,,,29360,17.7,scan_en cross-clock pairs chased by the placer
p002,p001 with the cross-clock scan_en pairs cut,place,-184.2,-11200,289.1,,,,,29360,7.6,FIR stage 1 through chains of FAx1 cells
p003,9f56ffb (SKEW_TAPS 6; FAx1 barred; scan_en pairs not cut),place,-128.1,,326.9,,,,,37658,,wide fan-out of u_align.q_out into the FIR
p004,cec2329 (SKEW_TAPS 8; scan_en pairs not cut),place,-88.8,-6210.5,330.8,,0,,,43655,7.7,FIR stage 2 final adder; window sum
