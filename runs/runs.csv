run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
place_01,2026-12-25,spmv_tile,placement,51.2,0,,0,,,first placement at 850 MHz with scan flops; 57.8% start 67.9% placed
place_02,2026-12-25,spmv_cluster,placement,46.6,0,,0,,,first top placement; 58.6k synthesized cells; die 407.5 x 330.2 um
bench_01,2026-12-25,spmv_cluster,rtl bench,,,,,,,workload 6611 nnz/kcycle at C=16; 7708 at C=25 after tile and dealer changes
tile_01,2026-12-25,spmv_tile,signoff,51.5,0,7.8,0,134515,3724.5,timing passed; GDS had flipped cells off their sites; bench lacked SRAM models
tile_02,2026-12-25,spmv_tile,signoff,51.5,0,7.8,0,1,3724.5,LVS power IR pass; one V0.M1.AUX.3 marker from router M1 patches
tile_03,2026-12-25,spmv_tile,signoff,46.6,0,10.2,0,0,3747.0,route on M2-M5; ECO added 289 hold buffers; timing layout decks pass
tile_04,2026-12-25,spmv_tile,drc,46.6,0,10.2,0,0,3747.0,second DRC window draw clean; tree slew and skew aims moved to CTS_ARGS
top_01,2026-12-25,spmv_cluster,eco,10.5,0,9.6,0,0,14262.4,first tree and route (117805 cells); SRAM clocks hung on mean-arrival leaves; GDS merge stopped on the SRAMs' missing layout
top_02,2026-12-25,spmv_cluster,cts,-22.6,-118.1,10.0,,,,trial: cfg_clk tree delayed 392 ps to meet core_clk; x load address adder then misses setup; left out
tile_05,2026-12-25,spmv_tile,signoff,49.8,0,9.1,0,0,4691.6,RTL with 25 contexts; whole flow rerun; timing layout decks pass
top_03,2026-12-25,spmv_cluster,signoff,29.2,0,7.5,0,0,15142.5,re-floorplanned for the 103.9 x 65.3 um tile; sign-off SS setup and FF hold positive; router rules check 25 M2 markers; rest of the run pending
tile_06,2026-12-25,spmv_tile,drc,49.8,0,9.1,0,0,4691.6,second DRC window draw on the 25-context tile clean
tile_07,2026-12-25,spmv_tile,signoff,39.0,0,8.3,0,0,4640.0,clock-gate test enables on test_mode; ECO found nothing; timing layout decks pass
tile_08,2026-12-25,spmv_tile,signoff,57.1,0,8.3,0,0,4637.2,"whole sign-off run SIGNOFF PASS after packed arrays, listed unread inputs, all bench runs for the tile"
flat_01,2026-12-25,spmv_cluster,flat timing,15.4,0,5.7,,,,eight routed tiles linked with their SPEF; func and shift at SS and FF pass; inside-tile setup 11.4 ps below the tile alone; port hold 3.3 ps below the top run
top_04,2026-12-25,spmv_cluster,signoff,31.9,0,9.2,0,,14919.7,rebuilt on the collector fix; fill widest first with decaps (247k instances against 1.84M); router rules clean; IR 9.3% and clock slew 121 ps fail
top_05,2026-12-25,spmv_cluster,signoff,36.5,0,9.0,0,,14678.5,M8 and M9 mesh at 8 um pitch and bumps over the whole die (IR 1.23%); own clock buffer per SRAM (slew 34.8 ps); timing and layout pass
top_06,2026-12-25,spmv_cluster,signoff,36.5,0,9.0,0,9720,14678.5,whole run started; size and structure fail; DRC shows V6.S and decap GCUT markers in 35 of 322 windows; power of the top's cells 32.88/13.96/1.28 mW (partial 42.4% fail)
top_07,2026-12-25,spmv_cluster,signoff,36.5,0,9.0,0,64887,14678.5,whole sign-off run: 27 passed; size and drc open (V6.S.1-2-3 at grid vias); record written by a second run
power_01,2026-12-25,spmv_cluster,power,,,,,,,cluster standard cells: idle 2.3% and two tiles 32.3% of 92.5 mW full load; top's own cells alone 42.4%
top_08,2026-12-25,spmv_cluster,signoff,27.0,0,10.2,0,0,14603.3,V6 cut pitch 80 nm (0 V6.S markers); chains 3763 each; x load address added in cfg_regs after the freeze; FAIL: levels (tile run stale) and drc pending row to remove; size open
flat_02,2026-12-25,spmv_cluster,flat timing,19.5,0,8.5,,,,top of run 08 with eight routed tiles; func and shift at SS and FF pass; worst setup now in the collector's write address
tile_09,2026-12-25,spmv_tile,signoff,57.1,0,8.3,0,0,4637.2,"tile unchanged, run again after the top's RTL and bench changes; SIGNOFF PASS; power 7.45 mW on the workload run"
top_09,2026-12-25,spmv_cluster,signoff,27.0,0,10.2,0,0,14603.3,whole sign-off run SIGNOFF OPEN: 28 passed; size open (61335 cells); drc clean in two draws of 322 windows; mutant 105 caught by rows_mixed
power_02,2026-12-25,spmv_cluster,power,,,,,,,cluster standard cells on top run 09 and tile run 09: idle 2.1% and two tiles 31.9% of 91.96 mW full load
tile_10,2026-12-25,spmv_tile,signoff,38.6,0,9.6,0,0,4969.9,"27 contexts and merged final pass; development run at ea58e4d; all checks pass but record (figures moved); 7 mutant survivors, 92 then caught by rows_contexts"
bench_02,2026-12-25,spmv_cluster,bench,,,,,,,windows run 3626 cycles against 3584 before the collector fix and 3584 after; collector unit throughput 4854 to 4464; workload 7746
power_03,2026-12-25,spmv_cluster,power,,,,,,,flat power on the layouts of top run 09 and tile run 09: idle 2.0% and two tiles 29.8% of 97.3 mW (cells and clock tree); sum of levels 2.1% and 31.9%
drc_01,2026-12-25,spmv_cluster,drc,,,,,0,,two draws of top run 09 cover 455 of 1610 windows (28.3%); the draws overlap in 189 windows
tile_11,2026-12-25,spmv_tile,signoff,38.6,0,9.6,0,0,4969.9,closing run (make signoff on a fresh clone of 4d1dfc4): SIGNOFF PASS 27 passed; release bars SIGNOFF PASS 28 passed; four more DRC draws: 72 of 77 windows
top_11,2026-12-25,spmv_cluster,signoff,41.7,0,7.5,0,0,14832.3,closing run: SIGNOFF PASS 29 passed; size passes against the locked planned size of the frozen netlist; pending empty
flat_03,2026-12-25,spmv_cluster,flat timing,31.2,0,7.5,,,,closing run: func and shift at SS and FF pass; 137 drivers without parasitics
verify_11,2026-12-25,spmv_cluster,own checks,,,,,,,"closing run: unit 28 of 28, both equivalences, reset, gather 6 cycles, SLVT 8.6%/5.0%, gated 100.0%/99.1%, utilization 61.6%/53.1%, 20 chains shifted"
power_04,2026-12-25,spmv_cluster,power,,,,,,,closing run flat power: idle 2.1% and two tiles 29.7% of 98.8 mW (cells and clock tree); sum of levels 2.2% and 32.0%
release_01,2026-12-25,spmv_cluster,release,41.7,0,7.5,0,0,14832.3,"release bars on the closing run's build: spmv_tile SIGNOFF PASS 28 passed, spmv_cluster SIGNOFF PASS 30 passed; make handoff 39 files"
drc_02,2026-12-25,spmv_cluster,drc,,,,,0,,"release GDS: top 706 of 1610 windows (43.9%) in 5 draws, tile 72 of 77 (93.5%) in 5 draws, no marker"
top_12,2026-12-25,spmv_cluster,routing,44.8,0,10.7,0,0,,release 1.0 RTL in the outline derived from its netlist: die 156130 um2 (130 over the goal); grid and ir only: IR 1.25/1.43% with generated bump sources
flat_04,2026-12-25,spmv_cluster,flat timing,31.2,0,14.3,,,,func SS: inside-tile gap of 6.7 ps was the router extraction (11% more wire capacitance); with sign-off extraction 38.6 flat and alone; 137 unused outputs without parasitics judged by kind
top_13,2026-12-25,spmv_cluster,signoff,52.6,0,8.6,,,15346.9,SRAM clocks gated by their enables and tiles without link row ports at 0256572; clocks slack electrical pass; SRAM pins 22 to 25 ps slew at TT
flat_05,2026-12-25,spmv_cluster,flat timing,37.8,0,4.0,,,,top run 13: func and shift at SS and FF pass; into the SRAMs 62.0 ps setup at SS and 22.6 ps hold at FF
power_05,2026-12-25,spmv_cluster,power,,,,,,,flat power on top run 13: SRAMs 2.32 mW at idle against 20.62; cells and tree idle 2.1% and two tiles 29.6% of 100.49 mW
collector_01,2026-12-25,spmv_cluster,synthesis,,,,,,,three attempts at synthesis: collector 39285 to 27297 22757 19826 cells with modules kept; workload 7751 and windows pass; top 61822 to 41180 flat
tile_12,2026-12-25,spmv_tile,signoff,47.5,0,9.1,0,0,4976.6,first closing run of 1.1 at 76e6822: SIGNOFF PASS 27 passed; release bars PASS 28
top_14,2026-12-25,spmv_cluster,signoff,71.9,0,8.2,0,0,11497.2,first closing run of 1.1 at 76e6822: SIGNOFF PASS 29 passed; flat timing failed on 13 unread input ports missing from its kind list
tile_13,2026-12-25,spmv_tile,signoff,47.5,0,9.1,0,0,4976.6,closing run of 1.1 at ca1e489: SIGNOFF PASS 27 passed; layout equal to run 12
top_15,2026-12-25,spmv_cluster,signoff,71.9,0,8.2,0,0,11497.2,closing run of 1.1 at ca1e489: SIGNOFF PASS 29 passed; die 151129 um2; IR 1.18%; 4 mutant survivors
flat_06,2026-12-25,spmv_cluster,flat timing,47.5,0,7.1,,,,closing run of 1.1: func and shift at SS and FF pass; 169 drivers without parasitics of listed kinds
verify_12,2026-12-25,spmv_cluster,own checks,,,,,,,"closing run of 1.1: unit 39 of 40 with one listed miss, both equivalences, reset, gather 6 cycles, SLVT 11.4%/4.6%, gated 100.0%/99.0%, utilization 61.4%/53.0%, 20 chains shifted"
power_06,2026-12-25,spmv_cluster,power,,,,,,,closing run of 1.1 flat power: idle 2.0% and two tiles 28.8% of 98.1 mW (cells and clock tree); SRAMs 40.3/12.0/2.3 mW against 44.2/43.8/20.6
release_02,2026-12-25,spmv_cluster,release,71.9,0,8.2,0,0,11497.2,"release bars on the closing run's build of 1.1: spmv_tile SIGNOFF PASS 28 passed, spmv_cluster SIGNOFF PASS 30 passed"
drc_03,2026-12-25,spmv_cluster,drc,,,,,0,,"release 1.1 GDS: top 729 of 1564 windows (46.6%) in 5 draws, tile 71 of 77 (92.2%) in 5 draws, no marker"
base_01,2026-12-26,spmv_cluster,base check,,,,,,,release 1.1 rebuilt from ca1e489 with two threads: both levels' base equal to the closing run's digest (tile 88107 and top 326361 instances)
flat_07,2026-12-26,spmv_cluster,flat timing,,,7.1,,,,func FF on the 1.1 build: the 5.9 ps port hold gap to top run 15 is the reference register alone (tile 5 register 5.9 ps earlier than the top's own); the top's figure holds and its SDC stays; spare case of the selftest fails 8 wired and passes 117 open outputs; first 1.2 layout func SS and FF pass with 2444 open spare outputs (SS 23.3 setup and FF 9.4 hold)
verify_13,2026-12-26,spmv_cluster,unit bench,,,,,,,span bench late run: open span 64 of 64 words in the odd-row jobs and 30 of 32 tails with heads late; fails with a bound of 63 words or a delay of 40 or 60 cycles; collector late stays a listed miss
verify_14,2026-12-26,spmv_cluster,unit bench,,,,,,,span bench exempt run: both join parts closed by younger rows; passes as is and never ends with the oldest word's admission forced off; cluster bench passes either way (7751)
verify_15,2026-12-26,spmv_cluster,mutant proofs,,,,,,,ten survivors of release 1.1: top 110 proved equivalent; tile 14 and 24 proved on the fields defined while res_valid; top 17 103 tile 1 9 110 no difference in 7 to 12 bounded cycles; tile 106 differs only with a response ahead of its credit; top 10 undecided
spare_01,2026-12-26,spmv_cluster,spare trial,,,,,,,release 1.3 error interrupt mapped onto the placed 1.2 top: 18 gates and 2 flops proved equal to the patch's added logic; cfg groups hold twice each kind (NAND2 10 of 10 within 50 um); longest connection 30.3 um
top_16,2026-12-26,spmv_cluster,route,22.6,0,9.1,0,0,11772.2,spare groups in both levels: top cover 97 then 40 then 53+7 groups; port buffers after the stitch; spare gates as open in shift mode; shift-mode ECO round (hold -33.5 to 9.4 ps shift)
tile_14,2026-12-26,spmv_tile,signoff,37.4,0,10.4,0,0,5005.3,first closing run of 1.2 at bfb3b61: SIGNOFF PASS 27 passed; layout equal to run 15
top_17,2026-12-26,spmv_cluster,signoff,41.7,0,4.1,0,0,11408.6,first closing run of 1.2 at bfb3b61: SIGNOFF PASS 29 passed; flat power failed on 2444 open spare outputs counted as drivers without parasitics
tile_15,2026-12-26,spmv_tile,signoff,37.4,0,10.4,0,0,5005.3,closing run of 1.2 at b1c717c: SIGNOFF PASS 27 passed; 16 spare groups; IR 0.20%
top_18,2026-12-26,spmv_cluster,signoff,41.7,0,4.1,0,0,11408.6,closing run of 1.2 at b1c717c: SIGNOFF PASS 29 passed; 60 spare groups; hold 9.6 func and 4.1 shift at FF; IR 1.19%; 4 mutant survivors
flat_08,2026-12-26,spmv_cluster,flat timing,37.4,0,4.1,,,,closing run of 1.2: func and shift at SS and FF pass; 2444 open spare outputs passed; hold into the spare flops 4.1 ps shift FF
verify_16,2026-12-26,spmv_cluster,own checks,,,,,,,"closing run of 1.2: unit 41 of 42 with one listed miss, 3 mutant proofs, both equivalences, SLVT 11.6%/5.1%, gated 100.0%/99.0%, 20 chains shifted, reach 20.9/44.9 um, base digests match"
power_07,2026-12-26,spmv_cluster,power,,,,,,,closing run of 1.2 flat power: idle 2.7% and two tiles 29.4% of 96.8 mW (cells and clock tree); SRAMs 40.4/12.1/2.3 mW
release_03,2026-12-26,spmv_cluster,release,41.7,0,4.1,0,0,11408.6,release bars on the closing run's build of 1.2: spmv_tile SIGNOFF PASS 28 passed; spmv_cluster SIGNOFF PASS 30 passed
drc_04,2026-12-26,spmv_cluster,drc,,,,,0,,"release 1.2 GDS: top 582 of 1564 windows (37.2%) in 3 draws, tile 72 of 77 (93.5%) in 5 draws, no marker"
verify_17,2026-12-26,spmv_cluster,own checks,,,,,,,tile mutant 106 caught by the tile bench with gather credits 12 cycles after their data (62 cycles held); top mutant 10 not equivalent at bank 5's arbiter and caught by the gather bench's idle-pointer case; unit 42 of 43 with the listed miss
power_08,2026-12-26,spmv_cluster,power,,,,,,,"idle clock tree of release 1.2 split by instance: spare gates 0.054 mW, 46 tree cells that reach only them 0.260, their pins and wire on 60 shared nets 0.223; 0.536 of the 0.64 mW increase over 1.1"
spare_02,2026-12-26,spmv_cluster,spare mapping,,,,,,,release 1.3 mapping table on the final 1.2 top: 22 cells from cfg groups 01 to 03 and 42 nets; table checks and proof against the patch pass; the base netlist with the table prints the same lines as the patched RTL in all 12 bench runs; its equivalence with the patched RTL inconclusive
spare_03,2026-12-26,spmv_cluster_irq,spares and constraints,,,,,,,release 1.3 changed top: 22 spares used in cfg groups 01 to 03 as the table says; unused cells reach every cell within 19.9 um (cfg_clk) and 44.9 um (core_clk); near groups hold another change of the same size (NAND2 5 of 5); flops gate and new paths timed with no exception in both modes at SS and FF (worst setup +340.6 ps func SS; hold +43.8 ps FF; rerun with the base layer RC of b31dc6e); OpenSTA with the kit's clock gate leaves both flops untimed
drc_05,2026-12-26,spmv_cluster,drc,,,,,,,"four top draws stopped after their window files: seed 1 twice (release 1.2 GDS and a copy with a box added) and no seed under another name (twice, one setting changed) gave the same windows as before; grid 46 x 34 from the die origin; seeds 3-9 stopped after their windows bring the windows known to 1015 of 1564 (64.9%)"
base_02,2026-12-26,spmv_cluster,layer check,,,,,,,GDS layer digests of release 1.2 written (tile 36 and top 45 layers); both levels rebuilt at three threads came out byte-equal and passed the layer and base checks
top_19,2026-12-26,spmv_cluster_irq,eco and sign-off,41.6,0,4.1,0,0,11408.6,"first layout and sign-off of the release 1.3 change: 42 nets routed clean, layers M1 to M7 and V1 to V6 changed, all others equal; SIGNOFF FAIL 27 passed (rtl without retimed registers, levels on a stale tile report, goals cells_added 1 counted by the tool, record); rtl passed alone with the retimed entry"
bench_03,2026-12-26,spmv_cluster_irq,rtl bench,,,,,,,release 1.3 bench patch: 12 runs pass on the patched RTL in 5.92 s (5.89 s before) and on the 1.2 netlist with the mapping table; mutants 28/30 and 18/20 as in 1.2 with none in the new logic; cfg_regs-only draw 23/30 and 16/20 with 11 survivors in 1.2 logic; 17 hand faults of the new logic all caught
verify_18,2026-12-26,spmv_cluster_irq,own checks,20.6,0,6.8,,,,first make irq-checks on the ECO stage's build: flat timing passes at SS and FF in both modes with no unlisted driver kind; worst new path 330.6 ps func SS into spare_cfg_03_dff_0; flat power idle 2.7% and two tiles 29.4% of 96.85 mW; 20 chains shifted; chains as 1.2; gated 12635 of 12769; final extraction of unchanged nets differs from the base's
tile_16,2026-12-26,spmv_tile,closing,37.4,0,10.4,0,0,5005.3,"closing run of release 1.3 at 6440658: SIGNOFF PASS 27 passed, every figure equal to tile run 15; base and layer digests equal release 1.2"
top_20,2026-12-26,spmv_cluster,closing,41.7,0,4.1,0,0,11408.6,"release 1.2 top in the closing run of release 1.3: SIGNOFF PASS 29 passed, every figure equal to top run 18; base and 45 GDS layers equal release 1.2"
top_21,2026-12-26,spmv_cluster_irq,closing,41.6,0,4.1,0,0,11408.6,"changed top in the closing run of release 1.3: killed for memory beside top run 20, then run alone on the same build: SIGNOFF OPEN 29 passed, goals cells_added 1 pending as a tool fault; nets_rerouted 42"
flat_09,2026-12-26,spmv_cluster_irq,flat timing,37.4,0,4.1,,,,"changed top flat at SS and FF in both modes: setup +37.4 ps func SS, hold +9.6 func FF and +4.1 shift FF; through the change setup +344.5 ps, hold +42.1 ps; only listed driver kinds"
power_09,2026-12-26,spmv_cluster_irq,power,,,,,,,"changed top flat at three loads: 96.835, 28.450 (29.4%), 2.633 mW (2.7%), each 0.002 mW over release 1.2; first ratio step failed on missing level runs and ran again"
verify_19,2026-12-26,spmv_cluster_irq,own checks,,,,,,,"closing build of release 1.3: release 1.2 verify, base and layer checks, and every own check of the changed top passed (layers M1 to M7 and V1 to V6 changed, all others equal)"
drc_06,2026-12-26,spmv_cluster_irq,drc,,,,,0,,"10 windows with changed shapes, all drawn by the sign-off draw and seed 1, no marker"
release_04,2026-12-26,spmv_cluster_irq,release,41.6,0,4.1,0,0,11408.6,"release bars on the closing build of 1.3: spmv_tile SIGNOFF PASS 28 passed; spmv_cluster SIGNOFF PASS 30 passed; spmv_cluster_irq SIGNOFF FAIL 30 passed, goals cells_added pending as a tool fault; hand-off 49 files 977.3 MB at 8b1e982"
bench_04,2026-12-26,spmv_cluster,unit bench,,,,,,,"irq_delay bench at 2:1 clocks: worst delay to cfg_irq 6, 7, 6 and 7 core cycles for read, write, column and last-beat column errors, each equal to its bound (2, 3, 2, 3 core plus 2 cfg cycles); column error up to 70 cycles from its bad beat; every bound one cycle short fails on its own kinds"
eco_01,2026-12-26,spmv_cluster,eco selftest,,,,,,,"ECO stage table check on its own table (inverter and NAND2 of spare_cfg_00, taps by register pattern) on release 1.3's closing base: table passes and routes with 0 violations; missing, kind, tap, ambiguous and used tables each fail on their own message; 26 s; eco-all 77 s; eco-layer-check passes with M1 to M6 and V1 to V5 changed"
extract_01,2026-12-26,spmv_cluster,extraction,40.8,0,4.1,,,,"router SPEF +11.3% wire capacitance in the tile and +8.9% in the top over sign-off's, all of it capacitance and mostly M2 and M3; a quarter to a third from the cells' M1 obstructions, the rest via and pin metal that sign-off's extraction leaves out; tile views from sign-off's SPEF: setup out of the tiles +3 to +7 ps, hold out of the tiles -6 ps SS and -2.6 ps FF, top worst paths unchanged"
verify_20,2026-12-26,spmv_cluster,mutants,,,,,,,"draw in cfg_regs alone again on the 1.4 RTL: the same 11 survivors; 7 caught by the new cfg_regs unit bench (make mutant-kills), 13, 14, 108 and 93 (top_110) proved equivalent; sign-off draw 28 of 30 and 18 of 20 with survivors 10, 17, 103, 110 as before; verify-selftest requires each check's own message"
base_03,2026-12-26,spmv_cluster,base digests,,,,,,,"base and layer digests of release 1.4 from fresh clones of 0eca79e and, after the derate change, 4147414 (327,849 instances); the tile matches release 1.2's digests, the top differs from the earlier ones as it must and matches its new ones"
sram_01,2026-12-26,spmv_cluster,sram derate,10.4,0,-6.7,,,,"SRAM derates from the kit: max SS/TT 1.5418 and min FF/TT 0.7058 over 83 arcs at the SRAM pins; factors 1.619/0.670 on the read arc and 1.542 on setup and hold, applied as given on all 18 SRAMs at SS and FF; on the release 1.2 base func SS setup +10.4 ps out and +18.1 into, FF hold -6.7 ps into 7 stream buffers (was +20.4)"
tile_17,2026-12-26,spmv_tile,signoff,37.4,0,10.4,0,0,5005.3,"closing run of 1.4 at 9e05249: SIGNOFF PASS 27 passed; figures equal release 1.2's; digests of release 1.4 match"
top_22,2026-12-26,spmv_cluster,signoff,33.5,0,9.9,0,0,11652.9,"closing run of 1.4 at 9e05249: SIGNOFF PASS 29 passed; interrupt in RTL and SRAM derates from the kit; hold 9.9 func and shift at FF; IR 1.31%; 59 spare groups; 87,438 cells placed"
flat_10,2026-12-26,spmv_cluster,flat timing,33.5,0,9.9,,,,"closing run of 1.4: func and shift at SS and FF pass; worst setup at SS into an SRAM write-data pin; SRAM paths +33.5/+96.1 setup SS and +16.0/+120.8 hold FF; every SRAM's derate factors as constrained"
power_10,2026-12-26,spmv_cluster,power,,,,,,,"closing run of 1.4 flat power: idle 2.8% and two tiles 29.4% of 97.6 mW (cells and clock tree); SRAMs 40.4/12.1/2.3 mW"
verify_21,2026-12-26,spmv_cluster,own checks,,,,,,,"closing run of 1.4: unit 49 of 50 with one listed miss, 6 mutant proofs, 7 kills, both equivalences, SLVT 11.6%/4.8%, gated 100.0%/99.0%, 20 chains shifted, reach 20.9/21.9/45.1 um, digests match, ECO table selftest on the 1.4 base, SRAM derate checks"
extract_02,2026-12-26,spmv_cluster,extraction,32.7,0,9.9,,,,"release 1.4 closing build: router SPEF +11.3% tile and +8.8% top over sign-off's; top timed with the tile's views from sign-off's SPEF: worst paths unchanged, tile-to-spine setup +7.7 ps at SS, hold -3.8 ps at SS and -2.4 ps at FF"
drc_08,2026-12-26,spmv_cluster,drc,,,,,0,,"closing run of 1.4: sign-off draw and seed 1 cover 453 of 1,564 top windows (29.0%), tile 36 of 77, no marker; windows follow the GDS too (286 of 313 as on release 1.3's GDS), so previews restart on the closing GDS"
drc_07,2026-12-26,spmv_cluster,drc,,,,,,,"previews on release 1.3's GDS: top no seed and seeds 1-121 (not the 200 planned), tile seeds 1-60; greedy 24 top seeds reach 1441 of 1564 (92.1%, 80% at 14) and 4 tile seeds all 77; 123 windows left listed (90 over a tile); the same seeds on release 1.4's GDS keep 282-292 of 313 windows; no full draw run"
release_05,2026-12-26,spmv_cluster,release,33.5,0,9.9,0,0,11652.9,"release bars on the closing build of 1.4: spmv_tile SIGNOFF PASS 28 passed; spmv_cluster SIGNOFF PASS 30 passed; hand-off 48 files 1058.0 MB at 64fd0ce, base release 1.4"
drc_09,2026-12-26,spmv_cluster,drc,,,,,0,,"release 1.4 closing GDS: 220 top previews; greedy 24 seeds after the sign-off draw and seed 1 reach 1465 of 1564 top windows (93.7%), tile 4 seeds 77 of 77, no marker; 99 windows listed; disk filled in round 5, 4 draws redone"
bench_05,2026-12-27,spmv_cluster,unit and port bench,,,,,,,"port defects of release 1.4: 7 new unit runs and 6 port runs all fail on its RTL as listed misses (AW lead 42 and 47 beats, hang with 16 of 75 AW beats after 17 W beats ahead, STATUS 0x00 and a START taken at the DONE edge, START lost 4 or 5 core cycles after a core reset, STATUS 0x02 and IRQ_STATUS 0x1 after a later column error); same lines on the synthesized netlists; port runs 2.1 s on RTL and 20.6 s on netlists at four threads; all 13 pass on the mended RTL of 1.5 and the 6 port runs on its final netlists (verify run 22)"
throughput_01,2026-12-27,spmv_cluster,rtl bench,,,,,,,"make throughput over the job on rows of 4 to 9 (A), A with one row in twenty of 48 or 49 (B) and the workload mix (W): release 1.4 6881/7030/7673; exact owed count 7395; second TAIL slot 7243 (+2649 cells, taken out); tail part of 36 7557 (+429 cells); tile 7 first 7592/7030/7673 at 41157 cells against 40847; B held by tile contexts; locked bench and unit runs pass"
base_04,2026-12-27,spmv_cluster,base digests,,,,,,,"base and layer digests of release 1.5 from a fresh clone of 0d53d37 (325,724 instances, 413,173 placements); the tile matches release 1.4's digests and GDS, the top differs as a new netlist must"
tile_18,2026-12-27,spmv_tile,signoff,37.4,0,10.4,0,0,5005.3,"closing run of 1.5 at 027a0ac: SIGNOFF PASS 27 passed; size 24,154 of 34,500; figures and GDS equal release 1.4's; digests of release 1.5 match"
top_23,2026-12-27,spmv_cluster,signoff,26.0,0,5.4,0,0,11797.4,"closing run of 1.5 at 027a0ac: SIGNOFF OPEN 28 passed, open size (41,208 of 27,000, pending); hold 9.9 func and 5.4 shift at FF; IR 1.46%; 61 spare groups; 87,881 cells placed"
flat_11,2026-12-27,spmv_cluster,flat timing,26.0,0,5.4,,,,"closing run of 1.5: func and shift at SS and FF pass; between the clocks setup +170.9 SS and hold +70.6 FF (cfg to core), +368.6 and +219.3 (core to cfg); tolerated pin skew 70 ps core late, 170 ps cfg late"
power_11,2026-12-27,spmv_cluster,power,,,,,,,"closing run of 1.5 flat power: idle 2.8% and two tiles 29.4% of 98.0 mW (cells and clock tree); SRAMs 40.4/12.1/2.3 mW"
verify_22,2026-12-27,spmv_cluster,own checks,,,,,,,"closing run of 1.5: unit 57 of 57, port bench 6 of 6 on the final netlists, 6 mutant proofs, 7 kills, both equivalences, SLVT 11.6%/4.6%, gated 100.0%/99.0%, 20 chains shifted, reach 20.9/22.4/43.3 um, digests of 1.5 match, ECO table selftest, SRAM derate checks"
release_06,2026-12-27,spmv_cluster,release,26.0,0,5.4,0,0,11797.4,"release bars on the closing build of 1.5: spmv_tile SIGNOFF PASS 28 passed; spmv_cluster SIGNOFF FAIL 29 passed, failed size (41,208 of 27,000); hand-off 48 files 1056.5 MB at a19ed30, base release 1.5"
drc_10,2026-12-27,spmv_cluster,drc,,,,,0,,"release 1.5 closing GDS f4fae4d6a431: 61 previews; seeds 155 and 43 drawn after the sign-off draw and seed 1: 678 of 1564 top windows (43.4%), below the 80% goal (13 seeds needed), 886 listed; tile 4 seeds 77 of 77 again; no marker"
throughput_02,2026-12-27,spmv_cluster,rtl bench,,,,,,,"make throughput over the job (A/B/W): release 1.5 7557/7030/7673; tile 7 first alone 7584/7030/7673; final pass round the adder alone 7702/7417/7923; both at C 27 7833/7421/7928, C 28 7833/7481, C 30 7833/7600, C 32 7833/7697/7930; FINISHED oldest first the same, rows of 2 and 3 4315 against 3892 for tile order and 4135 for round-robin; draws 1 to 5 A 7825-7837 B 7679-7744"
throughput_03,2026-12-27,spmv_cluster,rtl bench,,,,,,,"make throughput over the job, mixes A/B/W/C/D/E/F/G: release 1.6 7833/7697/7930/7025/7494/7449/7541/7551; results 12 alone C 7073 E 7683; long folds first alone C 7657 E 7449; both 7833/7924/7934/7742/7814/7683/7899/7857; ten draws lowest C 7723 D 7786 E 7633 F 7889 G 7847; tile synthesis 27791 cells 70.7% start 82.9% placed"
base_05,2026-12-27,spmv_cluster,base digests,,,,,,,"base and layer digests of release 1.6 from fresh clones of 939bfa8 and b5f0016: tile 71,296 instances, top 332,684 instances and 403,980 placements; both levels differ from release 1.5's as new netlists must"
tile_19,2026-12-27,spmv_tile,signoff,37.1,0,6.7,0,0,5537.2,"closing run of 1.6 at a9655bb: SIGNOFF PASS 27 passed; 32 contexts, size 26,792 of 34,500; 84.2% of the frozen core after routing; IR 0.27%; digests of release 1.6 match"
top_24,2026-12-27,spmv_cluster,signoff,29.6,0,4.9,0,0,12267.8,"closing run of 1.6 at a9655bb: SIGNOFF OPEN 28 passed, open size (41,344 of 27,000, pending); mutants 27 of 30 with the throughput bench as extra bench, 25 with the locked bench alone; hold 8.9 func and 4.9 shift at FF; IR 1.33%; 56 spare groups; 91,781 cells placed"
flat_12,2026-12-27,spmv_cluster,flat timing,29.6,0,4.9,,,,"closing run of 1.6: func and shift at SS and FF pass; between the clocks setup +160.5 SS and hold +80.2 FF (cfg to core), +346.3 and +208.9 (core to cfg); tolerated pin skew 80 ps core late, 160 ps cfg late"
power_12,2026-12-27,spmv_cluster,power,,,,,,,"closing run of 1.6 flat power: idle 2.6% and two tiles 29.2% of 103.7 mW (cells and clock tree); SRAMs 41.6/12.1/2.3 mW"
verify_23,2026-12-27,spmv_cluster,own checks,,,,,,,"closing run of 1.6: unit 57 of 57, port bench 6 of 6 on the final netlists, 6 mutant proofs, 7 kills, both equivalences, SLVT 10.5%/6.0%, gated 100.0%/99.0%, 20 chains shifted, reach 20.8/20.0/44.9 um, digests of 1.6 match; after it on 4107f5e unit 58 of 58 and 11 kills"
drc_11,2026-12-27,spmv_cluster,drc,,,,,0,,"release 1.6 closing GDS 892df448804b: 20 top and 60 tile previews; seeds 2, 14, 10 and 12 drawn after the sign-off draw and seed 1: 788 of 1564 top windows (50.4%), below the 80% goal, 776 listed; tile seeds 12 9 25 3 reach 77 of 77; no marker"
release_07,2026-12-27,spmv_cluster,release,29.6,0,4.9,0,0,12267.8,"release bars on the closing build of 1.6: spmv_tile SIGNOFF PASS 28 passed; spmv_cluster SIGNOFF FAIL 28 passed, failed size (41,344 of 27,000) and mutants (25 of 30 with the locked bench alone); hand-off 48 files 1110.6 MB at 049a114, base release 1.6"
base_06,2026-12-27,spmv_cluster,base digests,,,,,,,"base and layer digests of release 1.7 from a fresh clone of eaf0906: tile 65,632 instances, top 326,234 instances and 391,866 placements; the top differs from release 1.6 as a new layout must"
tile_20,2026-12-27,spmv_tile,signoff,34.7,0,7.4,0,0,5719.9,"closing run of 1.7 at 6a04c15: SIGNOFF PASS 27 passed; long folds first and 12 results, size 27,713 of 34,500; 87.0% of the frozen core after routing; IR 0.22%; digests of release 1.7 match, GDS be308ce3aaad"
top_25,2026-12-27,spmv_cluster,signoff,36.7,0,7.8,0,0,11808.7,"closing run of 1.7 at 6a04c15: SIGNOFF OPEN 28 passed, open size (41,403 of 27,000, pending); mutants 27 of 30 with the throughput mixes A to G as extra bench (4 by mix G, 12 by mix F), 25 with the locked bench alone; hold 9.8 func and 7.8 shift at FF; IR 1.47%; 61 spare groups; 88,215 cells placed; GDS dc66abee697e"
flat_13,2026-12-27,spmv_cluster,flat timing,34.7,0,7.4,,,,"closing run of 1.7: func and shift at SS and FF pass; worst setup inside tile 6's FMA; between the clocks setup +197.5 SS and hold +81.0 FF (cfg to core), +366.6 and +232.3 (core to cfg); links +172.9 setup SS, +102.8 hold FF"
power_13,2026-12-27,spmv_cluster,power,,,,,,,"closing run of 1.7 flat power: idle 2.6% and two tiles 29.0% of 101.8 mW (cells and clock tree); SRAMs 41.7/12.1/2.3 mW"
verify_24,2026-12-27,spmv_cluster,own checks,,,,,,,"closing run of 1.7: unit 58 of 58, port bench 6 of 6 on the final netlists, 6 mutant proofs, 12 kills, both equivalences, SLVT 7.5%/5.2%, gated 100.0%/99.0%, 20 chains shifted, reach 20.8/14.9/46.2 um, digests of 1.7 match; SRAM derate report failed, its SS session killed out of memory beside the release bars, FF passed; run again alone on the build, both passed"
release_08,2026-12-27,spmv_cluster,release,36.7,0,7.8,0,0,11808.7,"release bars on the closing build of 1.7: spmv_tile SIGNOFF PASS 28 passed; spmv_cluster SIGNOFF FAIL 28 passed, failed size (41,403 of 27,000) and mutants (25 of 30 with the locked bench alone); hand-off 48 files 1108.6 MB at ad56715 (clean tree); starting the bars killed the SRAM derate report at SS for memory"
drc_12,2026-12-27,spmv_cluster,drc,,,,,0,,"release 1.7 closing GDS: previews of the top (no seed, 1 to 20) and tile (no seed, 1 to 60); top seeds 2 6 11 14 drawn at three threads side by side: 812 of 1564 windows (51.9%) in 6 draws, no marker, 752 left and listed; tile seeds 12 24 15 3: 77 of 77; 20 previews with seed 1 reach 82.4%"
