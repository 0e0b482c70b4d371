run,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,commit or tree state
001-first-placement,place,-3735.9,-2320165.6,-14.0 (FF ideal),,,21975,edc24fd+2b17efc MAC_UNITS=6; scan and test free in the flow
002-case-analysis,place,-66.9,-66.9,-13.7 (FF ideal),,,20847,cc79b0a MAC_UNITS=5; func.sdc as signed off
003-port-buffers,place,-29.6,-29.7,-13.7 (FF ideal),,,20864,cc79b0a; buffer_ports before repair
004-stock-tree,cts,-122.1,-12009.5,-4.0 (FF),,,,cc79b0a; stock tree; SRAM clocks detached and rehung; 7639 hold buffers
005-tree-clusters,cts,-120.9,,-4.0 (FF),,,,cc79b0a; BUFx24 at the pin; clusters of 24; 8987 hold buffers; placement rerun gave -95.6
006-timing-driven-place,place,10.4,0.0,-13.4 (FF ideal),,,20543,d29f3c9; synchronizers plain; timing-driven global placement
006-leaf-chains,cts,0.9,0.0,10.0 (FF),,,20896,d29f3c9; no delay buffers; SRAM clock buffers; chains by leaf; 1217 hold buffers; SS insertion 398.7
007-sram-tracks-grt,grt,3.7,0.0,10.0 (FF),0,,20902,d29f3c9; register files moved onto the M4 tracks; repair inside incremental global route
008-route-final,final,1.6,0.0,-0.3 (FF),0,0,20902,d7111fc; routed in 44 min; ECO round stopped with DRT-0206 and is off by default; SS insertion 366.1
009-whole-signoff,signoff,1.6,0.0,-6.9 (FF),0,16 (DRC M4.W.3),20902,a6b42bb; router patches kept through the ECO stage; shift resets held; 23 checks pass
010-scan-enable-tree-trial,grt,1.9,0.0,18.1 (FF),0,,21395,84a5b7d with scan_en tree in placement; leaf clusters 24 within 50 um; hold margin 20 at the tree and global route; 6222 hold buffers; worst clock pin slew 53.2 ps at TT on global-route parasitics (run 009's database read 224.5 there); SS insertion 374.0 at 6_cts
011-clean-rebuild,signoff,-4.7,-4.7,+0.7 (FF),0,0,21585,44b7b3d; make signoff from a clean checkout in 80 min; scan_en tree; leaves of 24 within 50 um; hold margin 25; hold clock slew port skew and DRC pass; setup -4.7 ps and slew 334 ps on 2 pins; SS insertion 352.9
012-signoff-open,signoff,4.8,0.0,+3.4 (FF),0,0,21559,c8d72db; make signoff from a clean checkout in 87 min; SLVT clock tree; Vt-swap ECO (1 swap); grt margins; SIGNOFF OPEN with goals open only; SS insertion 312.5
013-eco-margins,signoff,15.1,0.0,+9.7 (FF),0,0,21559,fc4c259; make signoff from a clean checkout in 94 min; ECO margins 10 ps: 37 SLVT swaps for setup and slew and 5 clock-side Vt swaps for hold; routed database identical to run 012; SIGNOFF OPEN with goals open only; SS insertion 312.5
014-signoff-pass,signoff,15.1,0.0,+9.7 (FF),0,0,21559,47cabd2; make signoff from a clean clone beside the project folder in 99 min; lock applied; outline as fixed numbers; SIGNOFF PASS 28 checks; routed database identical to run 013; SS insertion 312.5
015-margins,signoff,14.4,0.0,+10.9 (FF),0,0,21571,9807bd4; make signoff from a clean clone beside the project folder in 86 min; subtree padding (82 BUFx8) takes skew at SS from 82.7 to 41.0 ps; long wires split at global route (data slew 268 ps); SDC read after the parasitics; SIGNOFF PASS 28 checks; SS insertion 313.2
016-release,signoff,14.4,0.0,+10.9 (FF),0,0,21571,57108f0; release run of release 1.0 in 94 min; committed views held to the built ones (rebuilt 5 of 5); drawn pin metal; column layout check passes; SIGNOFF PASS 29 checks; 17 project checks; databases identical to run 015
017-power-area,signoff,11.6,0.0,+17.8 (FF),0,0,21269,c7e1473 (views of 7b3ea28 from it); make signoff --record from a clean clone beside the project folder in 103 min; BUFx8/BUFx12 clock leaves and levels sized to their loads (5 leaves sized up at global route); HB hold cells sized to the margin; 7 ps more hold margin on scan links between leaves; 40.70 mW and 9784.9 um2 of cells (goals 41.5 and 9900 met); SIGNOFF FAIL on rebuilt only (release 1.0 views); SS insertion 324.8
018-release,signoff,11.6,0.0,+17.8 (FF),0,0,21269,7b3ea28; release run of release 1.1 (--release) from a clean clone beside the project folder in 108 min; rebuilt 5 of 5; record 16 of 16; SIGNOFF PASS 30 checks; 17 project checks; databases identical to run 017
019-eco-ready-base,signoff,15.3,0.0,+18.6 (FF),0,0,21331,192b004 (views of the next commit from it); make signoff --record from a clean clone beside the project folder in 96 min; 79 spare sets (711 cells 73.7 um2); placement estimate matched to extraction; clock leaves sized and balanced on a global-routing estimate; ECO stage skew swaps (16) and 15 ps margins; skew 44.5 ps at SS; 40.51 mW and 9846.4 um2 of cells; SIGNOFF FAIL on rebuilt only (release 1.1 views); 19 project checks pass but committed_views
020-release,signoff,15.3,0.0,+18.6 (FF),0,0,21331,bde6c01; release run of release 1.2 (--release) from a clean clone beside the project folder in 89 min; rebuilt 5 of 5; record 16 of 16; SIGNOFF PASS 30 checks; 20 project checks; databases identical to run 019
021-rev2-candidate,signoff,15.2,0.0,+18.6 (FF),0,0,21331,b73c2f8 (views of beb3137 from it); make rev2-signoff --record from a clean clone beside the project folder whose base build was run 020's; revision 2 as a metal-only ECO: 34 spare cells of 10 sets; 77 nets rerouted on M2 to M4 in 270 s with 0 markers; cells added/removed/moved/resized 0; frozen 16 of 16; goals 11 of 11; faults 5 of 5; SIGNOFF FAIL on rebuilt only (no revision 2 views yet); project checks pass but committed_views
022-release,signoff,15.2,0.0,+18.6 (FF),0,0,21331,bf49429; release run of release 1.3 (--release) from a clean clone beside the project folder in 150 min; both levels SIGNOFF PASS (sounding_correlator 30 checks, sounding_correlator_rev2 32 checks with frozen 16 of 16, goals 11 of 11, faults 5 of 5); rebuilt 5 of 5 and record 16 of 16 on each; 20 project checks on each; databases identical to runs 020 and 021
023-u6-trial,grt,1.4,0.0,+25.0 (FF),0,,22265,4a332a4; the derivative sounding_correlator_u6 (six MAC units); trial synthesis 74818 cells; outline 166.968 x 274.320 um derived at 53.0%; placed setup +4.2 ps (ideal clocks) with two classes named; insertion 335.1 ps and skew 40.3 ps at SS at global route; no overflow
024-u6-first-pass,signoff,16.4,0.0,+15.4 (FF),0,0,22265,4a332a4 flow inputs (views/u6 and runs/signoff.csv committed from it); the derivative's first full pass stage by stage in the project folder; SIGNOFF PASS 30 checks on the --record run (first run: rebuilt and record failed with no views or rows yet); 42.71 mW; 82184 placed cells; IR 1.553%; route peak 28.0 GB; project checks 20 passed and clock_skew 45.1 ps open
025-signoff-three-levels,signoff,15.2,0.0,+18.6 (FF),0,0,21331,1341da5 with the scripts of 4478a88; make signoff of three levels on a clean clone beside the project folder; release 1.2 SIGNOFF PASS 30 checks and revision 2 SIGNOFF PASS 32 checks with 21 project checks each; databases identical to run 022; derivative level stopped unfinished at the landing
026-rev2-corrected,signoff,23.0,0.0,+16.1 (FF),0,0,21336,1b0eeb8 flow inputs (views/rev2 and runs/signoff.csv rows committed from it); revision 2 with the five corrections of its port faults laid out in full by the block's flow settings (no longer an ECO); SIGNOFF PASS 30 checks on the --record run; 40.65 mW; 9851.8 um2 of cells; 76228 placed cells; IR 1.355%; route peak 26.74 GB; bench 16 of 16 and faults 10 of 10
027-u6-corrected,signoff,28.9,0.0,+15.1 (FF),0,0,22290,1b0eeb8 flow inputs (views/u6 and runs/signoff.csv rows committed from it); the derivative laid out again with revision 2's five corrections; SIGNOFF PASS 30 checks on the --record run; 42.77 mW; 10569.5 um2 of cells; 82382 placed cells; IR 1.550%; clock slew 59.3 ps at TT; skew 43.9 ps at SS (project check passes); route peak 27.84 GB; faults 8 of 8
028-rev2-lost-start,signoff,20.5,0.0,+16.0 (FF),0,0,21335,8923fab flow inputs (views/rev2 and runs/signoff.csv rows committed from it); revision 2 with the start that finds four packets owed taking the newest dropped or not_configured packet's place, laid out in full; SIGNOFF PASS 30 checks on the --record run; 40.67 mW; 9850.8 um2 of cells; 76140 placed cells; IR 1.347%; route peak 26.57 GB; bench 16 of 16 and faults 11 of 11; 21 project checks
029-u6-lost-start,signoff,26.8,0.0,+15.0 (FF),0,0,22274,8923fab flow inputs with the clock stage of b3ac78e (views/u6 and runs/signoff.csv rows committed from it); the derivative with revision 2's six corrections; first sign-off run failed clocks (63.5 ps slew at TT on one gated-clock net on M2 and M3); the new clock stage rerouted that net higher (44.4 ps); SIGNOFF PASS 30 checks on the --record run; 42.79 mW; 10552.8 um2 of cells; 82024 placed cells; IR 1.552%; route peak 27.96 GB; faults 9 of 9
