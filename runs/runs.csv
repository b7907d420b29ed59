run,state,stage,mod_clk_wns_ps,mod_clk_tns_ps,bus_clk_wns_ps,hold_ps,overflow,drc,cell_area_um2,cells,slvt_pct,note
p001,before 9f56ffb (SKEW_TAPS 6; FAx1 allowed),place,-434.2,-99000,326.8,,,,,29360,17.7,scan_en cross-clock pairs chased by the placer
p002,p001 with the cross-clock scan_en pairs cut,place,-184.2,-11200,289.1,,,,,29360,7.6,FIR stage 1 through chains of FAx1 cells
p003,9f56ffb (SKEW_TAPS 6; FAx1 barred; scan_en pairs not cut),place,-128.1,,326.9,,,,,37658,,wide fan-out of u_align.q_out into the FIR
p004,cec2329 (SKEW_TAPS 8; scan_en pairs not cut),place,-88.8,-6210.5,330.8,,0,,,43655,7.7,FIR stage 2 final adder; window sum
p005,d6ab830 (RTL and flow as committed; scan_en pairs cut),place,-33.7,-115.9,306.9,,0,,6948.4,43655,4.7,FIR stage 1: digit and sample fan-out and six carry-save levels
p006,p005 with FIR stage 1 at five carry-save levels; FIR and matrix adders in stage 3; window sum saturated after its register,place,-3.4,-3.4,290.1,,0,,7221.2,44306,7.5,one FIR stage 1 end; no timing repair yet
p007,p006 with repair_timing at a 40 ps setup margin,place,56.7,0,279.4,,0,,7180.3,44306,4.7,FIR and matrix stage 1 at the margin
p008,p007 at an 80 ps margin,place,100.6,0,290.9,,0,,7191.0,44306,5.4,0.15% more cell area than p007
p009,p008 with the window sums in a packed array,place,96.3,0,281.2,,0,,7164.8,44218,5.6,floorplan check failed: CKINVDCx16 on scan chain 1
p010,p009 with CKINVDC cells barred from the layout,place,95.5,0,283.1,,0,,7172.4,44218,5.7,FIR and matrix stage 1 worst; sim eq early and floorplan check pass
r001,placement of cec2329 (p004 state) routed with the first route stages,route,30.9,0,221.9,5.7,0,0,,,,flow proven on an unrepaired placement; hold at FF
r002,placement of 77583fd (p010) routed,route,32.9,0,223.3,5.6,0,0,7321.5,50076,4.7,sign-off timing +41.7 ps setup at SS and +4.6 ps hold at FF; DRC and LVS pass
s001,3491a95 whole sign-off (r002 flow rebuilt in build/layout),signoff,,,,,0,0,,,,slack passed; FAIL ir: VDD 3.37% and VSS 2.09% static drop; record missing
r003,eadee8d rails without M1-M2 vias fixed and M5 straps at 2.7 um,route,19.7,0,182.6,5.7,0,0,,,,sign-off power and ir: VDD 1.84% and VSS 1.81%
s002,fbe83e7 make signoff (layout of r003),signoff,28.6,0,,5.8,0,0,7387.1,50318,2.8,SIGNOFF PASS; IR 1.84%; own checks passed after the clock-gate models were added
s003,e9ca47f make signoff from a clean clone with an empty HOME,signoff,28.6,0,,5.8,0,0,7387.1,50318,2.8,SIGNOFF PASS with the record compared (19 of 19); all six own steps passed; 20 min 30 s
e001,fca817b make eco-layout (ECO stage on the routed base of s002),eco,22.9,0,280.2,5.8,0,0,7395.4,50372,2.8,68 cells added 14 removed 0 moved; partial sign-off: frozen clock_tree listed 16 registers; bench not run
q001,fca817b sign-off --only layout logic and timing groups on the e001 layout,signoff,22.9,0,280.1,5.8,0,0,7395.4,50372,2.8,partial; frozen failed on the clock tree (16 registers) until listed under except; goals lacked bench figures
q002,e001 layout sign-off --only frozen equiv rtl gatesim power ir drc lvs,signoff,,,,,0,0,,,,partial; all eight passed; power 51.2 mW; IR 1.84%
s004,caba549 make eco-sign-off-run --record (ECO layout of e001),signoff,22.9,0,280.1,5.8,0,0,7395.4,50372,2.8,SIGNOFF PASS anatase_mod-eco; 68 added 0 resized 0 moved; IR 1.84%
s005,c661fe0 make signoff --release from a clean clone with an empty HOME (both revisions),signoff,22.9,0,280.1,5.8,0,0,7395.4,50372,2.8,release 1.0: SIGNOFF PASS base and ECO with release bars; record 19 of 19 and 20 of 20; 13 own steps passed; 40 min; setup base +28.6 ps
s006,56ed8c7 make signoff --release from a clean clone with an empty HOME (both revisions),signoff,22.9,0,280.1,5.8,0,0,7395.4,50372,2.8,release 1.0: SIGNOFF PASS base and ECO with release bars; record 19 of 19 and 20 of 20; 13 own steps passed; 40 min; setup base +28.6 ps
c001,e4bc70e with the compact settings uncommitted (65% and its core only) make compact-layout then compact-sign-off-run,signoff,22.8,0,,7.6,0,0,7357.5,50303,5.0,compact; sign-off failed ir (VDD 2.22% VSS 2.38% at the north band) and record; routed utilization 68.8%
c002,cbd0514 make compact-layout then compact-sign-off-run (five M8 pairs at 20.7 um),signoff,40.6,0,274.3,7.4,0,0,7378.8,50463,6.5,compact; all checks passed but record (no rows yet); IR 1.89% VDD 1.69% VSS; global route -11.8 ps in the flow
e002,6ff5532 ECO patch and stage on the c002 compact database in a scratch folder,eco,32.0,0,229.4,7.3,0,0,,,,trial only; 68 cells added 16 removed; flow final stage figures; not signed off and not built by make
c003,449c3ff make compact-sign-off-run --record (the c002 layout rebuilt byte-identical),signoff,40.6,0,274.3,7.4,0,0,7378.8,50463,6.5,compact; SIGNOFF PASS with the figures recorded into runs/signoff.csv by the sign-off command
s007,9db8c89 make signoff --release from a clean clone with an empty HOME (three layouts),signoff,28.6,0,280.2,5.8,0,0,7387.1,50318,2.8,stopped after the base passed with release bars; base figures only
s008,da03635 make signoff --release from a clean clone with an empty HOME (three layouts),signoff,22.9,0,274.3,5.8,0,0,7378.8,50463,6.5,release 1.1: SIGNOFF PASS base ECO and compact with release bars; record 19/19 20/20 19/19; 19 own steps passed; 72 min 34 s; setup base +28.6 compact +40.6 ps
f000,76d65ed base layout (release 1.1) under the fast limits; sign-off timing group only,signoff,-60.2,-8982,,5.8,0,,7387.1,50318,2.8,restated 800 ps figures: FIR lanes -60.2; framer inputs +18.3; s_axis_tready +74.6; DAC +196.8 ps; 414 failing endpoints
f001,7473ce9 fast netlist with the base's layout settings (MOD_PERIOD 800),route,26.0,0,,3.5,0,,,51586,8.5,early power and IR run: 57.5 mW; IR 2.03% VDD 1.99% VSS at table macro u_shape_i.u_w0b1; sign-off timing passed; flow +19.0 setup +6.9 hold
f002,47afc92 fast layout with M7 straps at 10.8 um (trial in scratch then make fast-layout byte-identical),signoff,34.5,0,280.5,4.6,0,0,7475.9,51300,15.6,whole sign-off: all checks passed but record (no rows yet); IR 1.32% VDD 1.40% VSS; 58.5 mW; a 7.2 um trial gave 1.13%/1.17% and 25.3% SLVT
f003,b9afbb7 sign-off of the f002 layout with --only bench size placement routing power slack constrained exceptions --record,signoff,34.5,0,280.5,4.6,0,0,7475.9,51300,15.6,figures of anatase_mod_fast written into runs/signoff.csv by the sign-off command
e003,b9afbb7 ECO patch (patched RTL synthesized at 800 ps) and ECO stage on the f002 database in a scratch folder,eco,25.8,0,236.9,6.3,0,0,,51350,15.6,trial only; first try failed (no chain past a register whose scan input sat behind a shared repair buffer); after the ECO stage fix 64 added 14 removed 0 router violations; scan shift and equivalence passed; flow figures; not signed off
s009,65a8ad7 make signoff --release from a clean clone with an empty HOME (four layouts),signoff,22.9,0,274.3,4.6,0,0,7475.9,51300,15.6,release 1.2: SIGNOFF PASS base ECO compact and speed grade with release bars; record 19/19 20/20 19/19 19/19; 25 own steps passed; 85 min 41 s; setup base +28.6 compact +40.6 fast +34.5 ps
w000,f002 layout (release 1.2 speed grade) read by the power estimate at each stage,estimate,25.8,0,236.2,6.3,0,,7475.9,51300,15.6,estimate 54.92 place / 57.87 tree / 59.09 global route / 58.84 final mW against sign-off 58.49; global-route repair resized 20114 cells for one endpoint 8.9 ps short
w001,f002 tree database; global-route setup repair of failing paths alone (scratch),global route,5.3,0,,6.4,0,,,51300,6.2,estimate 57.91 mW at global route (f002 59.09); 25 cells changed in place of 20114
w002,w001 and power recovery on the workload after the global-route repair (scratch),global route,4.5,0,,6.3,0,,,51294,2.8,estimate 57.32 mW; 7043 cells changed by the recovery
w003,w002 and power recovery after the tree's repair (scratch from f002 placement),global route,1.4,0,,6.3,0,,,51305,2.2,estimate 57.18 mW at global route (57.15 after the tree)
w004,w002 with a placement margin of 40 ps in place of 80 (scratch),global route,2.3,0,,6.7,0,,,50947,2.7,estimate 57.26 mW
w005,w003 with a placement margin of 40 ps (scratch); routed,route,3.5,0,,7.0,0,0,,50958,2.2,estimate 57.13 mW at global route and 56.84 mW final; margin gained 0.05 mW for thinner setup: not taken
w006,first recovery layout: FIR launch ahead + failing-only global-route repair + recovery after tree and routes (make fast-layout),signoff,9.8,0,178.1,6.2,0,0,,50858,2.1,sign-off power and ir checks alone: 56.51 mW (estimate 56.88); global routes ended at -5.5 ps on two endpoints after hold buffers; second setup pass added
w007,w006 with the tree's setup repair also on failing paths alone (scratch),route,5.0,0,,6.2,0,0,,51015,1.8,estimate 56.80 mW final; 0.08 mW for 4 ps of setup: not taken
w008,recovered layout with the second setup pass on the global routes (make fast-layout; fast-sign-off-run),signoff,17.6,0,,4.5,0,0,,50858,2.1,whole sign-off: power 56.504 mW goal met; failed record (power; setup within) and goals (pending row with nothing under it); hold +4.47 ps on scan_in[8] under release 1.2's +4.6: not taken
w009,w008 with the grade's hold margin at 8 ps (scratch from the same placement),route,14.0,0,,8.4,0,0,,50894,2.1,estimate 56.90 mW; 36 more hold buffers; flow hold +8.4 mod_clk +9.7 bus_clk
w010,33a9a77 recovered layout with hold margin 8 ps (make fast-layout; fast-sign-off-run),signoff,21.3,0,279.3,6.6,0,0,7396.5,50894,2.1,whole sign-off: every check passed but record (power 56.534 mW against recorded 58.487); estimate 56.90 mW; IR 1.31% VDD 1.40% VSS; 22.61 pJ per bit; own checks passed
e004,33a9a77 ECO patch (patched RTL synthesized at 800 ps) and ECO stage on the w010 database in a scratch folder,eco,15.2,0,194.1,7.4,0,0,,50945,2.1,trial only; 64 added 13 removed 159 nets rerouted 0 router violations; scan shift and equivalence passed; clock check passed; flow figures; not signed off
w011,33a9a77 sign-off of the w010 layout with --only bench size placement routing power slack constrained exceptions --record,signoff,21.3,0,279.3,6.6,0,0,7396.5,50894,2.1,figures of anatase_mod_fast written into runs/signoff.csv by the sign-off command (power 56.5336 mW)
s010,95bd8bf make signoff --release from a clean clone with an empty HOME (four layouts),signoff,21.3,0,279.3,5.8,0,0,7396.5,50894,2.1,release 1.3: SIGNOFF PASS base ECO compact and speed grade with release bars; record 19/19 20/20 19/19 19/19; 25 own steps passed; 109 min 36 s; fast 56.53 mW (goal 56.85) setup +21.3 hold +6.6 ps; DEFs byte-identical to s009 and w010
t001,working tree before ca43596: base with the first spare mix (294 spares) in a scratch folder,trial,,,,,0,0,,,,signoff --only equiv rtl structure crossings on a scratch copy of the base configuration: all passed with unused spares
t002,t001 with two spare inverters before one register's D by a scratch metal script,trial,,,,,,0,,,,signoff --only frozen (base_layers) equiv structure: passed; 0 cells added removed resized moved; 4 nets rerouted
b001,working tree before ca43596: final spare mix (285 spares and 32 ties),route,31.8,0,232.8,7.8,0,0,,,,spare check failed on 61 spares: repair buffered the buffer group's tie-low net with four BUFx3 for slew
b002,b001 with the tie nets held against repair,route,,,,,0,0,,,,spare check passed; one leaf buffer left without sinks by the spare moves; the ECO patch swept it and a hold buffer into a removed register's scan input
b003,ca43596 base (empty leaf buffers removed),signoff,47.7,0,,2.0,0,0,7406.8,50278,3.6,whole sign-off --record: SIGNOFF PASS; hold +2.0 ps at s_axis_tdata[30] (flow +10.2 ps); own clock check failed at TT: 60.4 ps at u_shape_i.u_gate_w1b1 CLK
e005,ca43596 ECO stage on the b003 database,signoff,47.8,0,,2.6,0,0,7415.2,,,whole sign-off: every check passed but the record (setup moved from +22.9 ps)
m001,working tree before 24967b3: metal stage on the b002 database,eco,20.6,0,224.3,7.2,0,0,,,,flow figures at global route; 162 nets rerouted 0 router violations; spare check failed: chain 5 cut behind spare_buffer_5 where the swept hold buffer's input went to a tie net
m002,24967b3 metal stage on the b003 database,eco,38.2,0,231.8,7.2,0,0,,50278,3.6,spare check scan shift and floorplan check passed; own equivalence inconclusive (new registers under their spares' names); sign-off equiv rtl frozen goals passed with --only
b004,571bc0a base (table gate hook stops below 80 ps),signoff,33.6,0,280.0,5.4,0,0,7407.6,50592,3.4,whole sign-off --record: SIGNOFF PASS; 51.316 mW; IR 1.84% VDD 1.81% VSS; clock check 72.9/58.0/51.9 ps; spare check scan shift floorplan four-state SLVT 3.37% passed; DEF 9aa72156
m003,2b35fdb metal stage on the b003 database with a 20 ps hold margin in a scratch folder,eco,,,,26.9,,0,,,,one spare HB1xp67 before spare_config_5/D: changed endpoints' hold 14.6 to 26.9 ps; trial only
m004,2b35fdb metal stage on the b003 database with a 200 ps hold margin in a scratch folder,eco,,,,,,,,,,failed as it should: no free spare delay cell left after 36 insertions
e006,5fc21bc ECO stage on the b004 database,signoff,27.4,0,280.0,5.4,0,0,,50646,3.4,whole sign-off --record: SIGNOFF PASS; 68 added 14 removed 188 nets rerouted; 51.352 mW; own checks passed
m005,5fc21bc metal stage on the b004 database,signoff,31.5,0,280.0,5.4,0,0,7407.6,50592,3.4,whole sign-off --record: SIGNOFF PASS; 0 cells added removed resized moved; 167 nets rerouted (165 released and 2 neighbours); 90 spares used; 51.337 mW; own checks passed
s011,ef0363b make signoff --release from a clean clone beside the lock with an empty HOME (five layouts),signoff,21.3,0,274.3,5.4,0,0,7407.6,50592,3.4,release 1.4: SIGNOFF PASS base ECO metal compact and speed grade with release bars; record 19/19 20/20 19/19 19/19 19/19; lock passed; 34 steps passed; 165 min 40 s; timing columns the worst of the five and size columns the base; DEFs byte-identical to b004 e006 m005 and s010
g001,7206fb3 before its fixes (register-file derivative; base spare groups),place,104.2,0,,,0,,,,,"floorplan 47.07%, channels 24.678 um, 20.78 um between the rows; spare grid 9 of 12 points; tie cells named like their nets, which sign-off's netlist reader rejected"
g002,7206fb3 before its fixes,place,,,,,,,,,,"base spare groups, for the spare shares (87 cone cells)"
g003,7206fb3 before its fixes,global-route,20.4,0,184.4,7.0,1,,,,,"own spare groups; overflow at the east mouth of the space between the rows (M4 at 110.0 46.2 um)"
g004,7206fb3 before its fixes,detail-route,13.2,0,,7.1,0,,,,,"window sums in the channels; no access point for 630 pins of the flipped south row"
g005,7206fb3 before its fixes,global-route,,,,,1,,,,,"south row on the M4 tracks; overflow 1 (M2 at 99.2 49.0 um); density 0.55 gave 2 and routability-driven placement 3"
g006,7206fb3 before its fixes,detail-route,10.6,0,,7.2,0,111,,,,"east units held to their zone; violations at two pin edges with the bus on M5"
g007,7206fb3 before its fixes,detail-route,,,,,0,608,,,,"pin edges 50 nm clear of the bus; violations at u_w1b1 whose pins lie across an M5 track"
g008,7206fb3 before its fixes,final,,,,,0,0,,,,"pins between M5 tracks; clock slew 88.3 ps at SS on a leaf that the east fence pushed 85 um from its registers"
g009,7206fb3,signoff,26.6,0,278.5,7.1,0,0,7398.3,50611,4.4,"SIGNOFF PASS with --record; 51.05 mW; IR 1.49% VDD 1.39% VSS; not kept: spare groups short of the shares on its own placement"
g010,9a4666d before its hook setting,final,,,,,0,0,,,,"spare groups from g009's shares; clock slew 86.6 ps at SS at macro_clock_buffer_1/A with hooks stopped at 80 ps estimated"
g011,9a4666d,signoff,37.5,0,270.0,5.9,0,0,7450.9,50982,4.2,"SIGNOFF PASS with --record (-j 12); 50.99 mW; IR 1.49% VDD 1.39% VSS; clock slew 75.9/50.8/43.6 ps; flow +30.3 ps setup +6.1 ps hold"
s012,39e65dd (release 1.5),signoff,,,,,0,0,,,,"make signoff --release -j 12 from a clean clone beside the lock with an empty HOME: SIGNOFF PASS on all six layouts with release true, record passed on all six, 41 steps, 126 min 51 s; DEFs 9aa72156 e549b8d5 6423d341 1b73473f de985daa 113685f5"
g012,8da10e3 sign-off --only lock design bench coverage mutants on the derivative's RTL (the command of make regfile-bench) -j 8,rtl,,,,,,,,,,"partial; all five passed; 10 runs BENCH PASS; lines 393 of 393, branches 125 of 125; mutants 29 of 30 and 19 of 20, survivors 17 and 106; 103 s"
g013,8da10e3 with a scratch copy of the derivative's shaper whose saturation test reads value[16] != value[16]; sign-off --only design bench -j 8,rtl,,,,,,,,,,"bad input, not kept: bench failed on test=extreme alone (dac_i lane 1 is 1596 where -2048 is expected, 600 errors), the other nine runs passed"
g014,42296dd make regfile-bench THREADS=8 (after the bench targets share one definition),rtl,,,,,,,,,,"partial; all five passed, figures as g012; 93 s for mutants"
