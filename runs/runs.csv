run,date,commit,build,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,verdict
run1,2026-12-22,2996599,build folder run1,whole sign-off,0.0269,0,0.0038,0,0,42714,6555.1,FAIL (stale pending rows; structure; clock slew 84.1 ps at TT; mutants)
run4,2026-12-22,9df5516 flow on 2996599 RTL,build folder run4,whole sign-off --record,0.0145,0,0.0102,0,0,see report,6551.6,FAIL (electrical: scan_en slew 0.5485 ns at SS); mutants open
run5,2026-12-22,0e769e8 flow on 8ebe774 RTL,build folder run5,whole sign-off --record,0.0249,0,0.0012,0,0,36055 synthesized,6561.2,OPEN (electrical: scan enable leaves 0.4967 ns at SS)
run6,2026-12-22,3db472a flow on 8ebe774 RTL,build folder run6,whole sign-off --record,0.0257,0,0.0080,0,0,36055 synthesized,6539.2,PASS (28 passed); own check-views fails at 7 AXI4-Lite inputs
run7,2026-12-22,3b2c142,build folder run7,whole sign-off --record from an empty build folder,0.0257,0,0.0080,0,0,36055 synthesized,6539.2,PASS (28 passed); own check-views fails at 7 AXI4-Lite inputs (18.4 ps at SS)
run8,2026-12-22,a5408ad,build folder run8,whole sign-off --record from an empty build folder,0.0228,0,0.0126,0,0,36055 synthesized,6623.2,PASS (29 passed with frozen and goals); ECO stage changed nothing; own check-views fails at 7 AXI4-Lite inputs (17.6 ps at SS)
run9,2026-12-22,be240a4 (release 1.0),build folder run9 from a clean clone,whole sign-off then --release then handoff,0.0228,0,0.0126,0,0,36055 synthesized,6623.2,PASS (31 passed with rebuilt and record); --release PASS; own check-views fails at 7 AXI4-Lite inputs (17.6 ps at SS)
run10,2026-12-23,af197b3 (release 1.1 candidate),build folder run10 from an empty folder,make signoff of both releases with --record for ovd_1_1,0.0229,0,0.0122,0,0,43136 placed (0 added by the change),6623.2,ovd PASS (31); ovd_1_1 FAIL on rebuilt only (views/1.1 not yet committed); own check-views fails in both (17.6 ps at SS)
run11,2026-12-23,2b199b6 (release 1.1),build folder run11 from a clean clone,make signoff then --release of ovd_1_1 then handoff RELEASE=1.1,0.0229,0,0.0122,0,0,43136 placed (0 added by the change),6623.2,ovd PASS (31); ovd_1_1 PASS (31); --release PASS; own check-views fails in both (17.6 ps at SS)
run12,2026-12-23,working tree of the release 1.2 sources (e0a97a9 and e100f0b),build folder run12 with releases 1.0 and 1.1 rebuilt,release 1.2 metal change then whole sign-off of ovd_1_2 twice (the second with --record),0.0231,0,0.0119,0,0,43136 placed (0 added by the change),6623.2,ovd_1_2 FAIL on rebuilt and record before views/1.2 and its rows were committed; PASS (30) with --record; own check-views of views/1.2 passes (6.3 ps at SS)
run13,2026-12-23,0992de9 (first release run of 1.2),build folder run13 from a clean clone,make signoff of three releases then --release of ovd_1_2 then handoff of each release,0.0231,0,0.0119,0,0,43136 placed (0 added by the change),6623.2,ovd PASS (31); ovd_1_1 PASS (31); ovd_1_2 PASS (31); --release PASS; own check-views passes for 1.2 (6.3 ps at SS) and fails for 1.0 and 1.1 (17.6 ps at SS); the 1.2 hand-off manifest named release 1.0 as the base of its changed layers
run14,2026-12-23,03ed887 (release 1.2),build folder run14 from a clean clone,make signoff of three releases then --release of ovd_1_2 then handoff of each release,0.0231,0,0.0119,0,0,43136 placed (0 added by the change),6623.2,ovd PASS (31); ovd_1_1 PASS (31); ovd_1_2 PASS (31); --release PASS; every figure of run13; own check-views passes for 1.2 (6.3 ps at SS) and fails for 1.0 and 1.1 (17.6 ps at SS); handoff of 1.2 names its changed layers from release 1.1
trials,2026-12-23,working tree of the release 2.0 flow (runs/hold_repair.rst),build folders trial 1 and mA to mO,layout to the finished database with one setting changed each,0.0277,0,0.0101,0,0,40172 placed in mM (788 hold cells; 5000 in trial 1),6003.7,router figures only; mO failed the ECO stage (hold misses under the margin); mC mD mE discarded (chains broken by a first reorder)
run15,2026-12-23,5eefbae (layout sources) with the Makefile of 4b6fbe9,working build folder,make signoff with --record,0.0323,0,0.0070,0,0,40172 placed (749 added by the ECO stage),6003.7,ovd FAIL on rebuilt before views/2.0 was committed (29 passed); own check-views and check-abutment failed for the same reason and check-ties on its rule; goals pass (logic power 10.21 mW)
run16,2026-12-23,4b6fbe9 (release 2.0),build folder run16 from a clean clone,make signoff then --release then handoff,0.0323,0,0.0070,0,0,40172 placed (749 added by the ECO stage),6003.7,ovd PASS (31); every own check passes; every figure of run15
trialA,2026-12-23,507d699 (working tree),working build folder,release 2.0 sources at 0.833 ns to the finished database then whole sign-off of ovd_1200,0.0083,0,0.0081,0,0,41141 placed (836 hold cells),6068.1,ovd_1200 FAIL on electrical only (17 scan enable pins at 0.356 to 0.362 ns of slew); rebuilt and record not yet possible
grade trials,2026-12-23,507d699 to 36372cc (runs/speed_grade.rst),build folders exp1 sram1 cg8 cg16 cg32 cgs32 cgs64 cgs128,layout to the finished database then sign-off of ovd_1200 with --only power slack electrical,0.0039 to 0.0284,0,-0.0074 to 0.0085,0,0,465 to 943 hold cells,n/a,power per clock gate bound; cgs32 failed hold at SS by 7.4 ps; cgs64 failed the ECO stage
run17,2026-12-23,f82f594 (release 3.0 layout sources),working build folder,make signoff of ovd_1200 and ovd with --record,0.0264,0,0.0067,0,0,40008 placed (594 hold cells),5860.1,ovd_1200 and ovd FAIL on rebuilt only before views/3.0 was committed (29 passed each); own check-abutment and check-views failed for the same reason
run18,2026-12-23,4558087 (release 3.0),build folder ovd-run18 from a clean clone,make signoff of ovd_1200 and ovd then --release of both then handoff,0.0264,0,0.0067,0,0,40008 placed (594 hold cells),5860.1,ovd_1200 PASS (30) and ovd PASS (30); --release PASS for both; 15 own checks pass; every figure of run17; lock not applicable in the clone
compact trials,2026-12-23,5a530c3 to d90c2a1 (runs/compact.rst),build folders trial0 and the working build,trial 0 floorplan at the compact outline; trials 1 to 3 to the finished database,0.0281 at route; -0.0728 after the ECO of trial 1,0,0.0058 to 0.0107 after the ECO,0 final (3880 first routes),0,433 to 959 ECO cells,n/a,trial 0 stops at the slab band; trial 1 fails the ECO stage with 14 setup misses; trial 2 leaves 125 hold ends under the 10 ps margin at FF; trial 3 passes
run19,2026-12-23,fb03f1c (release 4.0 layout sources),working build folder,make signoff-block of ovd_compact with --record,0.0138,0,0.0105,0,0,40657 placed (1105 hold cells),5904.3,ovd_compact_1200 and ovd_compact FAIL on rebuilt only before views/4.0 was committed (29 passed each); own check-abutment and check-views at 1.2 GHz failed for the same reason and passed once views/4.0 was in
run20,2026-12-23,82de428 (release 4.0),build folder run20 from a clean clone,make signoff of both blocks with --release then handoff of both,0.0138,0,0.0105,0,0,40657 placed (1105 hold cells),5904.3,ovd_compact_1200 PASS (31) and ovd_compact PASS (31) with --release; ovd_1200 and ovd PASS (31 each) with the full-size DEF of run18; 29 own checks pass; both hand-off sets written
low-power trial,2026-12-24,1fc54f0 (runs/low_power.rst),working build folder,placement and global route at release 4.0's band plan then the finished database and a whole sign-off of ovd_lp_1200,0.0242,0,0.0115,0 final (2511 first routes),0,40434 placed (711 ECO cells),5917.7,29 passed; rebuilt (no views/5.0 yet) and record (no row yet) failed; band plan kept
run21,2026-12-24,2079217 (release 5.0 layout sources of 1fc54f0),working build folder,make signoff-block of ovd_lp with --record then handoff,0.0242,0,0.0115,0,0,40434 placed (861 hold cells),5917.7,ovd_lp_1200 and ovd_lp FAIL on rebuilt only before views/5.0 was committed (29 passed each); own check-abutment and check-views at 1.2 GHz passed once views/5.0 was in; handoff found the GDS merge and constraint writer faults fixed in 57d3dd8
run22,2026-12-24,ccf60b5 (release 5.0),build folder run22 from a clean clone,make signoff of the three blocks with --release then handoff of the three,0.0242,0,0.0115,0,0,40434 placed (861 hold cells),5917.7,ovd_lp_1200 and ovd_lp PASS (31 each) with --release; ovd_1200 ovd ovd_compact_1200 and ovd_compact PASS (31 each) with the DEFs of releases 3.0 and 4.0; 41 own checks pass; three hand-off sets written
run23,2026-12-24,2c391c4 (layout sources of c78ebfd),working build folder,make signoff with --record (full-size block),0.0215,0,0.0082,0,0,40255 placed (723 hold cells),5889.8,ovd_1200 PASS (30) and ovd PASS (30) with --record; 13 own checks pass
run23,2026-12-24,2c391c4 (layout sources of c78ebfd),working build folder,make signoff with --record (compact block),0.0009,0,0.0126,0,0,40841 placed (1285 hold cells),5920.8,ovd_compact_1200 and ovd_compact FAIL on electrical only (29 passed each): scan enable leaf at 322.4 ps against 320 ps at SS; own checks pass
run23,2026-12-24,2c391c4 (layout sources of c78ebfd),working build folder,make signoff with --record (low-power block),0.0125,0,0.0131,0,0,40282 placed (790 hold cells),5921.3,ovd_lp_1200 PASS (30) and ovd_lp PASS (30) with --record; 13 own checks pass
run23,2026-12-24,acfabd8 (layout sources of f30447a),working build folder,make signoff-block of ovd_compact with --record,0.0007,0,0.0126,0,0,40843 placed (1287 hold cells),5921.0,ovd_compact_1200 PASS (30) and ovd_compact PASS (30) with --record; 12 own checks pass
run24,2026-12-24,ce8534c (releases 3.1 4.1 and 5.1),build folder run24 from a clean clone,make signoff of the three blocks with --release then handoff of the three,0.0007,0,0.0082,0,0,40255 / 40843 / 40282 placed (723 / 1287 / 790 hold cells),5889.8 / 5921.0 / 5921.3,all six configurations PASS (31 each) with --release; 41 own checks pass; finished DEFs equal to run 23; three hand-off sets written
run25,2026-12-25,174cfdb (releases 3.1 4.1 and 5.1 with the sign-off rule that makes its build folder),clean clone with no build folder,make signoff with no options (THREADS 4 and LAYOUT_THREADS 8) then handoff of the three,0.0007,0,0.0082,0,0,40255 / 40843 / 40282 placed (723 / 1287 / 790 hold cells),5889.8 / 5921.0 / 5921.3,all six configurations PASS (31 each); 41 own checks pass; every recorded figure equal to runs/signoff.csv; finished DEFs equal to run 24
