Runs
====

One row per run that decided something. Slack is at SS with the 5% derates
(10% on the macros) and 30 ps setup uncertainty; hold is at SS with ideal
clocks until the clock tree exists. Area is the core area.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial synthesis, four lanes
     - synthesis
     -
     -
     -
     -
     -
     - 13,307 of cells
     - 01-trial-synthesis
   * - trial synthesis, three lanes
     - synthesis
     -
     -
     -
     -
     -
     - 12,076 of cells
     - 01-trial-synthesis
   * - first placement, four lanes
     - detailed placement
     - -17.8
     - -44.8
     - +22.7
     - not run
     - not run
     - 49,292
     - 02-first-placement
   * - placement, three lanes, 1.48:1 die
     - detailed placement
     - +4.8
     - 0
     - +23.2
     - not run
     - not run
     - 46,550
     - 02-first-placement
   * - placement, three lanes, 1.5:1 die (afe5a0a)
     - detailed placement
     - +25.1
     - 0
     - +23.0
     - not run
     - not run
     - 46,295
     - 02-first-placement
   * - mutant check, three lanes
     - RTL
     -
     -
     -
     -
     -
     -
     - 03-mutants
   * - clock tree, three lanes
     - clock tree and hold repair
     - +6.0
     - 0
     - +2.6 at FF
     - not run
     - not run
     - 46,295
     - 04-back-end-first-pass
   * - global route, three lanes
     - global route and repair
     - +5.0
     - 0
     - +3.9 at FF
     - 0
     - not run
     - 46,295
     - 04-back-end-first-pass
   * - first routed database, three lanes
     - detailed route (4 iterations), sign-off timing and layout
     - +95 (signoff, func, SS)
     - 0
     - -0.28 at FF
     - 0
     - 50 router violations
     - 46,295
     - 05-first-routed-signoff
   * - synthesis with ``-nofsm`` (d6998dd)
     - synthesis, gate simulation
     -
     -
     -
     -
     -
     - 12,094 of cells
     - 06-gate-simulation
   * - placement after ``-nofsm``
     - detailed placement
     - -26.9
     - -479.6
     - +23.5
     - not run
     - not run
     - 46,294
     - 07-second-back-end-pass
   * - clock tree A, stock leaves
     - clock tree, global route
     - -10.4 after global route
     - -25.3
     - +4.3 at FF
     - 0
     - not run
     - 46,294
     - 07-second-back-end-pass
   * - clock tree B, leaves split (f6a8b90)
     - clock tree, global route
     - +3.0 after global route
     - 0
     - +4.9 at FF
     - 0
     - not run
     - 46,294
     - 07-second-back-end-pass
   * - run B routed, ``make final ECO=0``, full sign-off
     - detailed route (5 iterations), GDS, sign-off
     - +15.6 (signoff, func, SS)
     - 0
     - -2.9 at FF
     - 0
     - 0 router violations, DRC pass
     - 46,294
     - 07-second-back-end-pass
   * - closure pass, placement (a0322f8 to 7f355d3)
     - detailed placement
     - -2.1
     - -2.1
     - +22.8
     - not run
     - not run
     - 46,294
     - 09-closure-pass
   * - closure pass, clock tree and global route (35ae3e8)
     - clock tree, global route and repair
     - +4.2 after global route
     - 0
     - -11.8 at FF on 6 scan inputs
     - 0
     - not run
     - 46,294
     - 09-closure-pass
   * - closure pass routed (bbd9608), ECO stopped, ``make final ECO=0``
     - detailed route (7 iterations), GDS, sign-off
     - +22.2 (signoff, func, SS)
     - 0
     - -4.9 at FF
     - 0
     - 0 router violations, DRC pass
     - 46,294
     - 09-closure-pass
   * - second closure pass, placement with the fanout cap (0c4c073)
     - detailed placement
     - -20.2
     - -872.2
     - +22.8
     - not run
     - not run
     - 46,294
     - 10-second-closure-pass
   * - second closure pass run 1, tree and global route (7d9e1bd)
     - clock tree, global route and repair; stopped in detailed route
     - +2.4 after global route
     - 0
     - -4.6 at FF on a divider D input; 4,388 hold cells
     - 0
     - not run
     - 46,294
     - 10-second-closure-pass
   * - second closure pass run 3, tree (699d882) and global route (e061bc0)
     - clock tree, global route, repair and hold chains
     - +2.9 after global route
     - 0
     - +12.0 at FF; 3,345 hold cells
     - 0
     - not run
     - 46,294
     - 10-second-closure-pass
   * - second closure pass routed (e061bc0), ECO router stopped, ``make signoff ECO=0`` (f6150f4)
     - detailed route (8 iterations), GDS, sign-off
     - +17.3 (signoff, func, SS)
     - 0
     - -4.4 at FF on 32 endpoints
     - 0
     - 0 router violations, DRC pass
     - 46,294
     - 10-second-closure-pass
   * - third closure pass, tree and global route with the SDC read after the parasitics (986e177)
     - clock tree, global route, repair and hold chains
     - +2.9 after global route
     - 0
     - +12.0 at FF; 3,548 hold cells
     - 0
     - not run
     - 46,294
     - 11-third-closure-pass
   * - third closure pass routed (986e177), ECO router stopped by DRT-1231, ``make signoff ECO=0`` (a82c737)
     - detailed route (7 iterations), GDS, sign-off
     - +18.6 (signoff, func, SS)
     - 0
     - -2.0 at FF on one scan hop
     - 0
     - 0 router violations, DRC pass
     - 46,294
     - 11-third-closure-pass
   * - eco route trials on the third pass's routed database, non-default rules on and off (32f6db8)
     - eco repair and detailed route, stopped
     -
     -
     - two hold buffers
     -
     - 90 after two iterations with the rules on, 2 after one with them off
     - 46,294
     - 12-fourth-closure-pass
   * - fourth closure pass, 40 ps hold margin from own leaves (32f6db8)
     - clock tree, global route, repair and hold chains
     - +2.9 after global route
     - 0
     - +12.0 at FF; 3,613 hold cells
     - 0
     - not run
     - 46,294
     - 12-fourth-closure-pass
   * - fourth closure pass routed (32f6db8), eco passes it unchanged, ``make signoff`` (e43bd4a)
     - detailed route (7 iterations), GDS, sign-off
     - +19.4 (signoff, func, SS)
     - 0
     - +6.3 at FF (signoff)
     - 0
     - 0 router violations, DRC pass; SIGNOFF PASS
     - 46,294
     - 12-fourth-closure-pass
   * - release run on the fourth pass's build (00b1c30), ``signoff run --release``
     - sign-off with the release faults
     - +19.4 (signoff, func, SS)
     - 0
     - +6.3 at FF (signoff)
     - 0
     - SIGNOFF PASS, 6 of 6 faults caught
     - 46,294
     - 12-fourth-closure-pass
   * - rebuilt 1.0 start, ``make base`` at 00b1c30 in a clean clone (1b01c47)
     - the 1.0 flow to GDS, final DEF and netlist equal the signed-off ones
     - +27.6, +21.8, +30.6, +30.7 (first stage of rows 0 to 3, flow STA at SS)
     - 0
     - +6.3 at FF
     - 0
     - 0 router violations
     - 46,294
     - 13-release-1.1-eco
   * - eco router trial on the 1.0 database, two hold buffers (``make eco-trial``, 122fd45)
     - eco repair and detailed route
     - +19.4 before the repair
     -
     - two hold buffers
     -
     - 8 after one iteration, 0 after two (19.9 minutes, 39.4 GB)
     - 46,294
     - 13-release-1.1-eco
   * - first routed patch, new logic straight on the adder nets (ad290f5)
     - patch, detailed route, eco extraction
     - -11.7 (flow STA, SS, g_row[1] limit[109])
     -
     - +6.3 at FF
     - 0
     - 0 router violations; eco setup repair stopped by ODB-0370
     - 46,294
     - 13-release-1.1-eco
   * - routed patch with tap buffers (3e453d0), eco passes it unchanged
     - patch, detailed route (2 iterations), eco extraction
     - +12.6 (flow STA, SS, g_row[1] limit[77])
     - 0
     - +6.4 at FF
     - 0
     - 491 after one iteration, 0 after two
     - 46,294
     - 13-release-1.1-eco
   * - release 1.1 build, ``make signoff`` at a8b7ef1 (stages up to date)
     - sign-off and own checks
     - +12.6 (signoff, func, SS)
     - 0
     - +6.35 at FF (signoff)
     - 0
     - SIGNOFF PASS; frozen 7 of 7, equiv and rtl 6 of 6
     - 46,294
     - 13-release-1.1-eco
   * - release run on the release 1.1 build (7f54920), ``signoff run --release``
     - sign-off with the release faults
     - +12.6 (signoff, func, SS)
     - 0
     - +6.35 at FF (signoff)
     - 0
     - SIGNOFF PASS, 6 of 6 faults caught, record 22 of 22
     - 46,294
     - 13-release-1.1-eco

   * - release 1.1.1, tree (``signoff/drumlin_rast.toml``): release 1.0 rebuilt from the tree (80915da)
     - GDS, views, sign-off and own checks; DEF and netlist equal release 1.0's
     - +19.4 (signoff, func, SS)
     - 0
     - +6.33 at FF (signoff)
     - 0
     - SIGNOFF PASS at 80915da and in the release run at 3816612 (6 of 6 faults, record 22 of 22)
     - 46,294
     - 14-release-1.1.1
   * - release 1.1.1, change (``signoff/drumlin_rast_wrap.toml``): release 1.1 rebuilt on the tree's database (80915da)
     - patch, eco, GDS, views, sign-off and own checks; DEF and netlist equal release 1.1's
     - +12.6 (signoff, func, SS)
     - 0
     - +6.35 at FF (signoff)
     - 0
     - SIGNOFF PASS at 80915da and in the release run at 3816612 (5 of 5 faults, record 22 of 22); frozen 7 of 7, 167 cells added
     - 46,294
     - 14-release-1.1.1
   * - release 2.0 RTL freeze, placed and stitched trial
     - scan
     - -44.2
     - -1,624
     -
     -
     -
     - 41,853 (die 43,677)
     - 15-release-2.0-rtl-freeze
   * - release 2.0 first full pass, rebuilt tree stage and leaf-ordered chains (2a17d30)
     - GDS and views; sign-off layout, timing, power and IR checks; 91.69 mW
     - +16.2 (signoff, func, SS); shift -3,996 on scan_en
     - 0 in func
     - +1.5 at SS, +5.3 at FF (signoff, func); shift -17.4
     - 0
     - 0 router violations; full sign-off not finished
     - 41,853 (die 43,677)
     - 16-release-2.0-layout
   * - power by unit at synthesis, releases 1.1 and 2.0 (workload at SS)
     - synthesis with every module kept
     -
     -
     -
     -
     -
     - 12,734 and 10,719 of cells
     - 17-unit-power
   * - release 2.0 second pass: configuration scanned, shift-mode scan_en, clock nets on M4 to M7, leaf trim (1f30a43)
     - detailed route (0 violations); ECO stopped on unrouted nets; sign-off slack, power, clocks, constraints on the routed database; 91.15 mW
     - +17.9 (signoff, func, SS); shift +832.7
     - 0
     - +0.6 at SS, +0.9 at FF (signoff, func and shift)
     - 0
     - 0 router violations; bank 3 21.7 ps at FF (bound 20)
     - 41,853 (die 43,677)
     - 18-release-2.0-second-pass
   * - release 2.0 second pass, ECO with descent trim and remade wire-less nets (82810e2), make signoff on the working build (ae007a8)
     - GDS and views; SIGNOFF PASS, 30 checks; every own check passes; 91.19 mW
     - +18.1 (signoff, func, SS); shift +832.7
     - 0
     - +11.9 at SS, +4.0 at FF (signoff, func and shift)
     - 0
     - 0 (drc and lvs pass); banks 10.0, 13.1, 8.0, 16.7 ps at FF
     - 41,853 (die 43,677)
     - 18-release-2.0-second-pass
   * - release 2.0 release run: clean clone, make signoff (0339127), signoff run --release (0339127, then 3cbd1f5)
     - GDS and views; SIGNOFF PASS in make signoff (29 checks); release run FAIL at 0339127 on one fault entry (5 of 6 faults), SIGNOFF PASS at 3cbd1f5 (30 checks, faults 6 of 6, record 22 of 22)
     - +18.1 (signoff, func, SS); shift +832.7
     - 0
     - +11.9 at SS, +4.0 at FF
     - 0
     - 0 (drc and lvs pass)
     - 41,853 (die 43,677)
     - 19-release-2.0
   * - release 2.0 repair pass: three RTL repairs (c777590), first ECO
     - ECO; ``make check-clocks`` FAIL, bank 3 20.6 ps at FF (bound 20)
     - +20.7 (ECO, routed database, SS)
     - 0
     - +3.4 at FF (ECO, routed database)
     - 0
     - 0 router violations
     - 41,853 (die 43,677)
     - 20-release-2.0-repair
   * - release 2.0 repair pass, ECO again with the descent trim by ends (28ae3e5), make signoff on the working build
     - GDS and views; SIGNOFF PASS, 30 checks; every own check passes; 91.29 mW
     - +20.7 (signoff, func, SS); shift +822.4
     - 0
     - +25.5 at SS, +3.3 at FF (signoff, func and shift)
     - 0
     - 0 (drc and lvs pass); banks 16.0, 8.0, 12.1, 18.0 ps at FF
     - 41,853 (die 43,677)
     - 20-release-2.0-repair
   * - clk pin one M5 track wide, core M5 straps moved 9 nm, own check of gaps at short edges (018d88a), laid out from synthesis, make signoff on the working build
     - GDS and views; SIGNOFF PASS, 30 checks; drc with seed 6 passes; own checks 8 of 9 (wire gaps fail on M1, 29,383 gaps at via landings; M2 and M3 clean); 91.29 mW
     - +15.8 (signoff, func, SS); shift +826.2
     - 0
     - +27.3 at SS, +4.0 at FF (signoff, func and shift)
     - 0
     - 0 (drc and lvs pass); banks 15.3, 7.9, 12.6, 19.1 ps at FF
     - 41,853 (die 43,677)
     - 21-short-edge-gaps
   * - M1 as the router's via-in-pin layer in the detailed route and the ECO, routed again from the global-route database, make signoff on the working build
     - GDS and views; SIGNOFF PASS, 30 checks; own checks 8 of 9 (wire gaps fail on M1, 2,577 gaps at landings within 54 nm of a cell side; M2 and M3 clean); 91.29 mW
     - +10.6 (signoff, func, SS); shift +821.5
     - 0
     - +22.5 at SS, +2.3 at FF (signoff, func and shift)
     - 0
     - 0 (drc and lvs pass); banks 14.9, 7.6, 12.7, 16.5 ps at FF
     - 41,853 (die 43,677)
     - 22-pin-access
