run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_um2,cells,record
first-top,top level before the engine,floorplan failed,,,,,,2033,2775,place_trial.rst
top-trial,top level before the engine at 6% utilisation,place,244.1,0,7.6,,,18335,2854,checks.rst
block-1,first whole block (default synthesis effort),place,-150.7,-371695,8.4,,,41135,156140,place_trial.rst
block-2,first whole block (high synthesis effort),place,-73.1,-127952,7.4,,,41135,152624,place_trial.rst
block-3,first whole block (high synthesis and repair effort),place,-60.5,-104657,7.6,,,41135,152582,place_trial.rst
block-4,first whole block (top repair effort),place,-60.5,-104657,7.6,,,41135,152582,place_trial.rst
route-1,committed RTL with fixed file list,detailed route stopped (pin access),,,,0,,33292,112552,route_trial.rst
route-2,committed RTL with fixed file list,detailed route,,,,0,1,33292,112552,route_trial.rst
route-3,committed RTL with fixed file list,detailed route,,,,0,0,33292,114203,route_trial.rst
block-5,c2c2ac9,place,38.9,0,16.1,,,32440,111238,place_trial.rst
lanes-5,30ce00b with LANES=5,place,26.6,0,7.7,,,36864,123239,synthesis.rst
block-6,aa154a6 (LANES=3),place,56.8,0,7.9,,,27939,95005,place_trial.rst
route-4,aa154a6 (LANES=3),detailed route,,,,0,0,27939,95005,route_trial.rst
ir-1,aa154a6 (LANES=3),placement with a trial clock tree,,,,,,27939,95005,ir_trial.rst
backend-1,20bcbfb (flow 18e9af4),routed; sign-off timing only,47.9,0,-118.3,0,0,28016,105952,backend.rst
backend-2,20bcbfb (flow aff5eab),routed and streamed; sign-off stopped after lvs,32.3,0,7.5,0,0,28016,108709,backend.rst
backend-3,20bcbfb (flow b41f67b),routed and streamed; sign-off stopped in drc and mutants,46.1,0,9.5,0,0,28016,104150,backend.rst
signoff-1,20bcbfb (flow 3ae03d1),routed and streamed; whole sign-off FAIL on drc (7 markers),60.0,0,9.9,0,7,28016,105046,signoff.rst
backend-5,20bcbfb (flow f0bd129),routed and streamed; sign-off drc and lvs pass,43.7,0,8.1,0,0,28016,99618,backend.rst
backend-6,9b2c1ab (flow 4da0983),routed and streamed; final sign-off layout,27.3,0,9.7,0,0,27932,97958,backend.rst
signoff-2,37d6e8f (flow de4cf5a),routed and streamed; whole sign-off OPEN (mutants),31.9,0,10.2,0,0,27916,98591,signoff.rst
signoff-3,9b2c1ab (flow a1413e3),routed and streamed; whole sign-off OPEN (mutants); own clock-slew check 61.6 ps at SS,33.6,0,12.3,0,0,27932,97958,signoff.rst
signoff-4,9b2c1ab (flow 435e209),ECO on the routed database; whole sign-off OPEN (mutants); all own checks pass,33.6,0,12.6,0,0,27932,97958,signoff.rst
backend-7,9b2c1ab (flow b9bcde6),routed and streamed; checkpoint gate on the scalar gate net behind a chosen delay cell; 1.4:1 die; sign-off slack/power/ir/drc passing,43.5,0,5.0,0,0,27932,94979,backend.rst
backend-8a,9b2c1ab (flow 36b73d0),routed and streamed; chain tracing through clock inverters; sign-off slack passing,49.7,0,2.7,0,0,27932,95035,backend.rst
backend-8b,9b2c1ab (flow 9f40395),routed and streamed; checkpoint lane and basis gates each behind a chosen delay cell; sign-off slack passing,45.4,0,5.0,0,0,27932,94585,backend.rst
signoff-5,9b2c1ab (flow 9f40395),make signoff from an empty build; whole sign-off OPEN (mutants); all own and hand-off checks pass,45.4,0,5.0,0,0,27932,94585,signoff.rst
release-1.0,9b2c1ab (layout of signoff-5; commit 28fbb80),signoff run --release: FAIL on mutants alone; 30 checks pass,45.4,0,5.0,0,0,27932,94585,signoff.rst
place-c1,a96eda1 (three-product multipliers),placed,51.4,0,,,,27363,91019,recovery.rst
place-c2,0e12984 (and per-register clock gates),placed,50.2,0,,,,26449,85803,recovery.rst
backend-9a,0e12984 (flow 622d8f5),routed and streamed; memory inputs with 18 ps hold uncertainty; sign-off slack passing,42.2,0,4.0,0,0,26449,89542,release_1_1.rst
backend-9b,0e12984 (flow ea3aedb),routed and streamed; chains end nearest their scan_out pins; hand-off model check fails shift SS by 7.5 ps,,,,0,0,26449,,release_1_1.rst
signoff-6,0e12984 (flow 3183f78),make signoff from an empty build in a clean clone; whole sign-off OPEN (mutants); all own and hand-off checks pass,43.0,0,4.0,0,0,26449,90866,signoff.rst
release-1.1,0e12984 (layout of signoff-6; commit d971b87),signoff run --release: FAIL on mutants alone; 30 checks pass,43.0,0,4.0,0,0,26449,90866,signoff.rst
place-1,0e12984 (flow e16ba63 draft),place; fences for lanes regressor and a 140 um scalar unit; control and ring squeezed into 6.5 um,39.8,0,,0.0966,,26449,,release_1_2.rst
place-2,0e12984 (flow e16ba63),place; south band and scalar width from its area; every unit in one piece; half perimeter 560.7 mm,44.7,0,,0.0972,,26449,,release_1_2.rst
place-3,0e12984 (trial of e16ba63),place; regressor and scalar fenced and lanes free; lane 1 in two parts,34.4,0,,,,26449,,release_1_2.rst
place-4,0e12984 (flow 4082b74),place; tie cells counted in their units; largest displacement 132 to 31 um; half perimeter 516.4 mm,35.3,0,,0.0972,,26449,,release_1_2.rst
cts-1,0e12984 (flow e16ba63),clock tree on fences; 8605 clock buffers and 558 ps skew; 104008 cells at 70.5%,26.1,0,1.1,,,26449,104008,release_1_2.rst
cts-2,0e12984 (flow dbafc98),clock tree with fences lifted for the builder; 1265 buffers; 92025 cells at 62.2% with rewritten logic,42.9,0,1.1,,,26449,92025,release_1_2.rst
route-1,0e12984 (flow 485725d),routed; no rewritten logic; sign-off hold -1.2 ps at FF and two hold cells over slew and capacitance,27.5,0,-1.2,0,0,26449,,release_1_2.rst
eco-1,0e12984 (flow d5512a5),routed with gate copies per group; sign-off hold -5.6 ps on one scan link,44.7,0,-5.6,0,0,26449,,release_1_2.rst
eco-2,0e12984 (flow 68cac91 draft),ECO pads hold on routed wires; sign-off slack and electrical pass; project clock slew 106.6 ps,44.7,0,3.0,0,0,26449,,release_1_2.rst
eco-3,0e12984 (flow 68cac91 draft),regressor channels in 45 um parts; sign-off slack passes; project clock slew 84.2 ps,49.5,0,3.9,0,0,26449,,release_1_2.rst
eco-4,0e12984 (flow 68cac91),ECO mends clock slew in timed passes; sign-off slack and electrical pass; clock slew 56.1 ps,45.4,0,2.3,0,0,26449,89168,release_1_2.rst
signoff-7,0e12984 (flow 48c558a),make signoff from an empty build in a clean clone; whole sign-off FAIL on two grid DRC markers (listed since) with mutants open; own equiv no answer,45.4,0,2.3,0,2,26449,89160,signoff.rst
signoff-8,0e12984 (flow 96d4ae3),make signoff with seven V7 rows; stopped in the ECO stage's clock-slew pass; grid change taken back,,,,,,26449,,signoff.rst
mut13,0e12984 (flow 2ddf8dc),signoff --only mutants again; the same six survivors under the proofs' CPU limits (20 s and 26 s),,,,,,,,signoff.rst
eco-5,0e12984 (flow 96d4ae3 grid),ECO from signoff-8's routed database; each net once a pass; sign-off slack passes; project clock slew 128.1 ps at the clock select's tree,35.1,0,2.2,0,0,26449,,release_1_2.rst
eco-6,0e12984 (flow 96d4ae3 grid),no split ahead of a gate or the clock select; 80.4 ps in the stage's own timing; not signed off,,,,,,26449,,release_1_2.rst
eco-7,0e12984 (flow 96d4ae3 grid),such buffers split beside themselves; six passes; sign-off slack passes; clock slew 50.0 ps,35.1,0,0.9,0,0,26449,,release_1_2.rst
eco-8,0e12984 (flow ac29a0f),hold padded to 6 ps; sign-off slack passes; DRC default windows clean; routed netlist proved,35.1,0,4.3,0,0,26449,89129,release_1_2.rst
signoff-9,0e12984 (flow f16dd5a),make signoff from an empty build in a clean clone; SIGNOFF OPEN on mutants; SS func model 6.2 ps optimistic at ul_in_tvalid and the netlist check against the wrong file failed,35.1,0,4.3,0,0,26449,89129,signoff.rst
eco-9,0e12984 (flow 46d3137),buffers beside the pins of ul_in_tvalid scan_en and scan_in[6]; sign-off slack passes; model check passes,35.1,0,4.3,0,0,26449,89132,release_1_2.rst
signoff-10,0e12984 (flow 658509e),make signoff from an empty build in a clean clone; SIGNOFF OPEN on mutants alone; every project and hand-off check passes; DRC seeds 2 and 3 clean,35.1,0,4.3,0,0,26449,89132,signoff.rst
eco13-1,0e12984 with eco/irq_mask.patch (ECO on 658509e's layout),metal-only ECO; held nets as special wires without their metal patches; 33 violations beside ECO wires in the whole layout,,,,0,33,26449,89132,release_1_3.rst
eco13-2,as eco13-1,every held segment 0.031 um longer; 68 violations and pins blocked,,,,0,68,26449,89132,release_1_3.rst
eco13-3,as eco13-1,neighbours left regular; stopped by the layer comparison (36 M7 and V6 shapes of a reset trunk lost),,,,0,,26449,89132,release_1_3.rst
eco13-4,as eco13-1,neighbours' segments longer in rounds; 6 violations left in four rounds,,,,0,6,26449,89132,release_1_3.rst
eco13-5,as eco13-1,metal patches held; 2 violations at adjacent OA332 pins on two nets,,,,0,2,26449,89132,release_1_3.rst
eco13-6,as eco13-1,the other pin of the pair; 2 violations,,,,0,2,26449,89132,release_1_3.rst
eco13-7,as eco13-1,both pins on one new net; routed clean in round 1; 44 nets; frozen layers equal to the start,35.1,0,4.3,0,0,26449,89132,release_1_3.rst
signoff-eco-a,as eco13-7 (configuration of 74019fb in the working build),make eco-signoff-run; SIGNOFF FAIL on mutants (tool: row) and record (no row yet); 30 checks pass; every ECO check and hand-off check passes in the working build,35.1,0,4.3,0,0,26449,89132,signoff.rst
signoff-11,0e12984 with eco/irq_mask.patch (flow ba9450c),make signoff from an empty build in a clean clone; release 1.2 rebuilt byte for byte and SIGNOFF OPEN on mutants; fingerprint matched; release 1.3 SIGNOFF OPEN on mutants alone with 29 checks passed; every ECO and hand-off check passes,35.1,0,4.3,0,0,26449,89132,signoff.rst
t14-1,b274d7f (flow 52f4f3c),final (stage timing); folded-in netlist at the held outline with mux-scan spares and the copies beside their registers; hold cells 243 restore / 223 scan / 1010 in all,22.3,,6.2,0,,26449,,release_1_4.rst
t14-2,b274d7f (flow 7532e20),final (stage timing); group subtrees rebuilt; hold cells 23 / 207 / 799,29.7,,6.3,0,,26449,,release_1_4.rst
t14-3,b274d7f (flow 84fdc03 and 8954edc),final (stage timing); scan leaves by arrival and ECO hold margin 10 ps; hold cells 35 / 284 / 979,42.2,,10.2,0,,26449,,release_1_4.rst
t14-4,b274d7f (flow 7cb4c57),final; scan leaves grouped by gate; hold cells 36 / 101 / 755; sign-off timing below the setup goal,32.7,0,8.4,0,,26449,,release_1_4.rst
t14-5,b274d7f (as t14-4 with an ECO setup repair at 35 ps),final; sign-off timing,42.3,0,8.4,0,,26449,89773,release_1_4.rst
t14-6,b274d7f (flow e4bf9b2),final; ECO setup repair at 45 ps; sign-off timing; abstract pins moved against release 1.3,50.7,0,8.4,0,,26449,89775,release_1_4.rst
t14-7,b274d7f (flow dfbef7c),final; pins at their held places; route stage resized 9485 cells; sign-off timing,48.8,0,8.9,0,,26449,89383,release_1_4.rst
t14-8,b274d7f (flow 221602a),final; setup repair held to the failing paths; sign-off timing,49.5,0,9.1,0,,26449,89391,release_1_4.rst
signoff-12,b274d7f (flow 3ed8bac),make signoff from an empty build in a clean clone; SIGNOFF OPEN on mutants alone; every goal and every project and hand-off check passes; DRC seeds 2 and 3 clean,49.5,0,9.1,0,0,26449,89391,signoff.rst
t15-0,b274d7f (flow 3ed8bac),sign-off timing of release 1.4's layout (signoff-12 rebuilt byte for byte) at 1.017 ns; 193 ends failing,-18.5,-1423.0,9.1,0,,26449,89391,release_1_5.rst
t15-2,b274d7f (flow f9a2905 with synthesis at 1.085 ns in a working copy),final; every stage at 1.017 ns with release 1.4's netlist; sign-off timing at 1.017 ns; +121.3 um2,17.7,0,8.1,0,,26449,90374,release_1_5.rst
t15-1,b274d7f (flow edcca8e; layout of 3b2742f),final; synthesis and every stage at 1.017 ns; sign-off timing at 1.017 ns (+106.4 ps at 1.085 ns); +43.2 um2,38.4,0,9.3,0,,26449,89630,release_1_5.rst
signoff-13,b274d7f (flow 3b2742f),make signoff from an empty build in a clean clone; both grades; 983.04 MHz SIGNOFF OPEN on mutants alone (setup at 1.017 ns); 921.6 MHz faults ended in an error on a full disk; every goal and every project and hand-off check passes,38.4,0,9.3,0,0,26449,89630,signoff.rst
signoff-13b,b274d7f (flow 3b2742f),the 921.6 MHz configuration run again on signoff-13's build; SIGNOFF OPEN on mutants alone (setup at 1.085 ns),106.4,0,9.3,0,0,26449,89630,signoff.rst
drc15-seed2,b274d7f (layout of signoff-13),signoff run --only drc --seed 2; no judged marker,,,,,0,26449,89630,release_1_5.rst
drc15-seed3,b274d7f (layout of signoff-13),signoff run --only drc --seed 3; no judged marker,,,,,0,26449,89630,release_1_5.rst
release-1.5-983,b274d7f (layout of signoff-13; commit 3b2742f),signoff run signoff/pimc_983.toml --release: FAIL on mutants alone; 30 checks pass,38.4,0,9.3,0,0,26449,89630,signoff.rst
release-1.5-921,b274d7f (layout of signoff-13; commit 3b2742f),signoff run signoff/pimc.toml --release: FAIL on mutants alone; 30 checks pass,106.4,0,9.3,0,0,26449,89630,signoff.rst
t16-1,05526af (flow of release 1.5; layout of 9be79fd),final; synthesis and every stage at 1.017 ns; sign-off timing at 1.017 ns (+96.3 ps at 1.085 ns); +13.1 um2 over release 1.5,28.3,0,8.2,0,,26449,89494,release_1_6.rst
signoff-14,05526af (flow 9be79fd),make signoff from an empty build in a clean clone; both grades; SIGNOFF OPEN on mutants alone at both grades (setup at 1.017 ns; +96.3 ps at 1.085 ns); every goal and every project and hand-off check passes,28.3,0,8.2,0,0,26449,89494,signoff.rst
drc16-seed2,05526af (layout of signoff-14),signoff run --only drc --seed 2; no judged marker,,,,,0,26449,89494,release_1_6.rst
drc16-seed3,05526af (layout of signoff-14),signoff run --only drc --seed 3; no judged marker,,,,,0,26449,89494,release_1_6.rst
t17-1,05526af (constraints of 51f81ad; layout of release 1.6),final; synthesis netlist and final DEF byte-equal to a rebuild of release 1.6 made beside it,28.3,0,8.2,0,,26449,89494,release_1_7.rst
t16-sta-983,05526af (rebuild of release 1.6 with its constraints),signoff run --only corners parasitics slack at 1.017 ns; worst memory input setup +302.3 ps with no uncertainty,28.3,0,8.2,,,26449,89494,release_1_7.rst
t16-sta-921,05526af (rebuild of release 1.6 with its constraints),signoff run --only corners parasitics slack at 1.085 ns; worst memory input setup +370.3 ps with no uncertainty,96.3,0,8.2,,,26449,89494,release_1_7.rst
t17-sta-983,05526af (t17-1 with the constraints of 51f81ad),signoff run --only corners parasitics slack at 1.017 ns; worst memory input setup +269.3 ps with 33 ps,28.3,0,8.2,,,26449,89494,release_1_7.rst
t17-sta-921,05526af (t17-1 with the constraints of 51f81ad),signoff run --only corners parasitics slack at 1.085 ns; worst memory input setup +337.3 ps with 33 ps,96.3,0,8.2,,,26449,89494,release_1_7.rst
signoff-15,05526af (constraints and flow 8a10827; layout of release 1.6),make signoff from an empty build in a clean clone; both grades; SIGNOFF OPEN on mutants alone at both grades (setup at 1.017 ns; +96.3 ps at 1.085 ns); every goal and every project and hand-off check passes; memory clock pins with 33 ps setup and 18 ps hold,28.3,0,8.2,0,0,26449,89494,signoff.rst
