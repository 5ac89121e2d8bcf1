Runs
====

One row for each run that decided something, newest last. Rows up to the slice
placement on a7b6023 ran on that commit's RTL or on 57b9636's (the same but for
a reset term on three result flops); the earlier clock-tree and route rows ran on
57b9636's placed databases; the routed rows ran on the frozen RTL of 7202c0d.
Figures are at SS in ``func``; hold is at FF once a clock tree exists, and with
ideal clocks before. The DRC count is the router's own violation count. Area is
the die.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um)
     - record
   * - first synthesis, NUM_DOMAINS 8
     - both
     - synthesis
     -
     -
     -
     -
     -
     -
     - synthesis_domains.rst
   * - counts behind the node register
     - slice
     - placement
     - -81.7
     - -607.6
     - 11.9
     - not run
     - not run
     - 196.992 x 118.26
     - slice_place.rst
   * - counts in the read cycle
     - slice
     - placement
     - +103.3
     - 0
     - 11.8
     - not run
     - not run
     - 196.992 x 118.26
     - slice_place.rst
   * - NUM_DOMAINS 6, latency 24
     - slice
     - placement
     - +102.7
     - 0
     - 11.9
     - not run
     - not run
     - 188.136 x 118.26
     - slice_place.rst
   * - the same, clean clone of a7b6023 (CI)
     - slice
     - placement
     - +94.1
     - 0
     - 11.4
     - not run
     - not run
     - 188.136 x 118.26
     - slice_place.rst
   * - fence too narrow
     - top
     - detailed placement (failed)
     -
     -
     -
     - not run
     - not run
     - 209.736 x 574.56
     - top_place.rst
   * - slice chains on the south edge
     - top
     - placement
     - -71.4
     - -136.2
     - 14.3
     - not run
     - not run
     - 209.736 x 574.56
     - top_place.rst
   * - slice chains beside their slices
     - top
     - placement
     - +88.9
     - 0
     - 25.1
     - not run
     - not run
     - 209.736 x 574.56
     - top_place.rst
   * - ECO result route on the placed top
     - top
     - placement (copy)
     - +78.0 (results)
     -
     -
     - not run
     - not run
     - 209.736 x 574.56
     - result_route.rst
   * - slice clock tree
     - slice
     - clock tree
     - +21.0
     - 0
     - 9.5 (FF)
     - not run
     - not run
     - 188.136 x 118.26
     - slice_backend.rst
   * - slice global and detailed route
     - slice
     - detailed route (unfinished)
     - +21.1 (global route)
     - 0
     - 10.0 (FF)
     - 0
     - about 514 after the third iteration
     - 188.136 x 118.26
     - slice_backend.rst
   * - top clock tree (trunk and branches)
     - top
     - clock tree
     - -368.1
     - -4,988
     - 9.8 (FF)
     - not run
     - not run
     - 209.736 x 574.56
     - top_backend.rst
   * - top global route
     - top
     - global route (failed)
     -
     -
     -
     - 6,153
     - not run
     - 209.736 x 574.56
     - top_backend.rst
   * - slice, first routed run
     - slice
     - GDS, sign-off run (copy)
     - +44.3
     - 0
     - 0.5
     - 0
     - 0
     - 188.136 x 118.26
     - slice_backend.rst
   * - slice, second run at a 20 ps hold margin
     - slice
     - clock tree (failed, RSZ-0060)
     -
     -
     -
     - not run
     - not run
     - 188.136 x 118.26
     - slice_backend.rst
   * - slice, second run (sign-off OPEN on IR drop)
     - slice
     - GDS, sign-off run
     - +41.9
     - 0
     - 2.4
     - 0
     - 0
     - 188.136 x 118.26
     - slice_backend.rst
   * - slice, third run: ECO budgets, SLVT tree, result registers at the pins (sign-off PASS)
     - slice
     - GDS, sign-off run
     - +32.3
     - 0
     - 2.1
     - 0
     - 0
     - 188.136 x 118.26
     - slice_backend.rst
   * - top, chain order, strip region and SRAMs in the strip group
     - top
     - global route
     - -442.4 (one scan port)
     -
     - 8.0
     - 0
     - not run
     - 209.736 x 574.56
     - top_backend.rst
   * - top, first full route
     - top
     - GDS
     - +3.0 (flow)
     -
     - -13.6 (flow)
     - 0
     - 3
     - 209.736 x 574.56
     - top_backend.rst
   * - top, final run (sign-off FAIL)
     - top
     - GDS, sign-off run
     - -99.9
     - -15,470
     - -21.0 (SS), -4.8 (FF)
     - 0
     - 0
     - 209.736 x 574.56
     - top_backend.rst
   * - flat timing of both levels
     - both
     - sign-off results
     - -113.1
     - -19,711.8
     - -9.0
     -
     -
     -
     - ``make flat-timing``
   * - ECO result route on the routed top
     - top
     - routed (copy)
     - -121.2 (results)
     -
     -
     -
     -
     - 209.736 x 574.56
     - result_route.rst
   * - make signoff from an empty build/, 2d61794 (sign-off FAIL)
     - top
     - GDS, sign-off run
     - -52.0
     - -59.8 (flow)
     - +24.0 (SS), +3.5 (FF)
     - 0
     - 0 (router); 9,618 Min_Area at sign-off
     - 209.736 x 574.56
     - top_backend.rst
   * - flat timing in that run
     - both
     - sign-off results
     - -52.0
     - -106.2
     - -3.7
     -
     -
     -
     - ``make flat-timing``
   * - slice ECO revision on that run's slice (SIGNOFF PASS, recorded)
     - slice
     - ECO, sign-off run
     - +34.3
     - 0
     - +4.0
     -
     -
     - 188.136 x 118.26
     - eco.rst
   * - top with the strips kept for their own nets, 2f6aba6 (sign-off OPEN on slew, record of be1f964 differs)
     - top
     - GDS, sign-off run
     - +52.6
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - 209.736 x 574.56
     - top_backend.rst
   * - flat timing of that top (FLAT PASS)
     - both
     - sign-off results
     - +24.6
     - 0
     - +2.2
     -
     -
     -
     - ``make flat-timing``
   * - top ECO with the strips' settings (failed)
     - top
     - ECO global route
     -
     -
     -
     - 4,987
     -
     - 209.736 x 574.56
     - eco.rst
   * - repair rounds, slew swaps that read their report, stronger drivers, 74a4a46 (sign-off: every check but the pending row and record)
     - top
     - GDS, sign-off run
     - +28.3
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 209.736 x 574.56
     - top_backend.rst
   * - flat timing of that top (FLAT FAIL: hold at FF on key0_addr[7])
     - both
     - sign-off results
     - +28.3
     - 0
     - -5.8 (FF)
     -
     -
     -
     - ``make flat-timing``
   * - key inputs repaired 28 ps early, d1a5457 (sign-off: 29 checks pass, record differs)
     - top
     - GDS, sign-off run
     - +17.9
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 209.736 x 574.56
     - top_backend.rst
   * - flat timing of that top (FLAT PASS)
     - both
     - sign-off results
     - +17.9
     - 0
     - +4.0 (FF)
     -
     -
     -
     - ``make flat-timing``
   * - slice ECO on this session's slice (SIGNOFF PASS)
     - slice
     - ECO sign-off run
     - +34.3
     - 0
     - +2.1 (FF)
     -
     - 0
     - 188.136 x 118.26
     - eco.rst
   * - top ECO, changed nets routed over the base's guides (stopped)
     - top
     - ECO detailed route
     -
     -
     -
     -
     - 174,648 at 80% of the first pass
     - 209.736 x 574.56
     - eco.rst
   * - top ECO, west strip only, on 74a4a46's top
     - top
     - ECO GDS
     - -382.2
     -
     - -5.6
     - 0
     - 2 (one M6 short)
     - 209.736 x 574.56
     - eco.rst
   * - top ECO without strips, on d1a5457's top
     - top
     - ECO GDS
     - -376.1
     -
     - -6.5
     -
     - 2 (one M6 short)
     - 209.736 x 574.56
     - eco.rst
   * - ``make signoff`` from a clean checkout of d1a5457 (all 13 steps pass; SIGNOFF PASS at both levels, recorded)
     - both
     - GDS, sign-off runs, own checks
     - +32.8 (top), +32.3 (slice)
     - 0
     - +5.1, +2.1 (FF)
     - 0
     - 0
     - 209.736 x 574.56
     - top_backend.rst
   * - flat timing of that run (FLAT PASS)
     - both
     - sign-off results
     - +19.6
     - 0
     - +4.0 (FF)
     -
     -
     -
     - ``make flat-timing``
   * - slice with ``--release``, this build (SIGNOFF PASS)
     - slice
     - sign-off run
     - +32.3
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 188.136 x 118.26
     - slice_backend.rst
   * - top ECO with the east spans on M7, on the second build's top (sign-off FAIL, 26 passed)
     - top
     - ECO GDS, sign-off run
     - -180.3
     -
     - -8.4 (FF)
     -
     - 1 short
     - 209.736 x 574.56
     - eco.rst
   * - ``make signoff`` at ff5f740 in a clean checkout whose flow stages ran at 1489fa3 and 68a4216 (SIGNOFF PASS at both levels, recorded; flat timing FAIL by 3.4 ps at SS; the slice's ``--release`` run SIGNOFF PASS, 28 checks). The machine was replaced before its ECO steps ended and its results were lost; its figures stand here as they were read then
     - both
     - GDS, sign-off runs, own checks
     - +17.6 (top), +32.3 (slice)
     - 0
     - +4.9, +2.1 (FF)
     - 0
     - 0
     - 209.736 x 574.56
     - README.md
   * - ``make signoff`` from a clean checkout of e9f10ff (15 of 20 steps pass: SIGNOFF PASS at both levels, recorded; flat timing PASS, SS setup +5.9 ps; the slice's ECO revision SIGNOFF PASS; the top's ECO stopped by hand in its detailed route, where a guide across u_slice2 kept 12 M6 shorts, and the four steps after it not run)
     - both
     - GDS, sign-off runs, own checks
     - +24.4 (top), +32.3 (slice)
     - 0
     - +5.2, +2.1 (FF)
     - 0
     - 0
     - 209.736 x 574.56
     - README.md, top_backend.rst
   * - ``make signoff-eco`` at 06b2cf7 on that run's base results: slice ECO SIGNOFF PASS (28 checks, 0 cells changed); top ECO SIGNOFF FAIL (27 passed; slack -16.9 ps and 79 slew pins failed), 1,105 of 12,597 cells changed (8.77%); flat timing of the ECO revision FAIL (-25.5 ps at SS); hand-off HANDOFF PASS (44 views)
     - both
     - ECO GDS, sign-off runs, own checks
     - -16.9 (top ECO)
     -
     - +2.3 (FF)
     - 0
     - 0
     - 209.736 x 574.56
     - eco.rst
   * - ``signoff run --release`` on those results: ``eamt_slice`` SIGNOFF PASS (28 passed), ``eamt_top`` SIGNOFF PASS (29 passed), ``eamt_slice-eco`` SIGNOFF PASS (29 passed), ``eamt_top-eco`` SIGNOFF FAIL (28 passed; slack and electrical failed)
     - both
     - sign-off runs
     - as above
     -
     -
     -
     -
     -
     - README.md
   * - ``make signoff`` from a clean checkout of 34edc8b (8 threads): 18 of 20 steps passed; base slice and top SIGNOFF PASS (top setup +18.4 ps); flat timing of the base FAIL (-0.8 ps at SS, key2_valid's hold cells); top ECO (whole-level route) SIGNOFF OPEN, flat timing of the ECO FAIL (-23.2 ps)
     - both
     - GDS of both revisions, sign-off runs, own checks
     - +18.4 (top), -0.8 (flat)
     -
     - +5.2 (FF)
     - 0
     - 0
     - 209.736 x 574.56
     - top_backend.rst
   * - ``make signoff`` from a clean checkout of 105ee5b (8 threads): the top's route stopped with DRT-1231 after the threshold swaps; 17 of 20 steps failed
     - top
     - detailed route
     -
     -
     -
     -
     -
     -
     - top_backend.rst
   * - top ECO held-route trials on 06b2cf7's ECO placement (6 threads): without track blockages results -11.8 ps, with every other M7 track blocked +50.7 ps (the ECO's extraction); both routed to 0 violations
     - top
     - ECO route
     - -11.8, +9.6
     -
     - +5.2 (FF)
     - 0
     - 0
     - 209.736 x 574.56
     - eco.rst
   * - ``make signoff-eco`` at 105ee5b on the e9f10ff base: slice ECO SIGNOFF PASS; top ECO SIGNOFF FAIL (25 passed; slack and electrical passed; routing, lvs, parasitics, drc failed on 207 open key nets and 16 M3 violations); flat timing of the ECO FAIL (207 partly annotated nets; SS setup +0.5 ps, insertion 538.3 ps)
     - both
     - ECO GDS, sign-off runs, own checks
     - +15.6 (top ECO)
     -
     - +5.2 (FF)
     - 0 (router)
     - 16 (sign-off routing)
     - 209.736 x 574.56
     - eco.rst
   * - ``make signoff-eco`` at ddb525e on the same base (12 threads): top ECO SIGNOFF FAIL (26 passed; routing, drc, electrical failed: 30 rule violations, 38 slew pins); flat timing of the ECO FAIL (-9.6 ps at SS)
     - top
     - ECO GDS, sign-off runs, own checks
     - -9.6 (flat)
     -
     -
     - 0 (router)
     - 30 (sign-off routing)
     - 209.736 x 574.56
     - eco.rst
   * - ``make signoff`` from a clean clone of 7084daa (8 threads): the key inputs' 25 ps setup margin left hold at -87.6 ps after the top's tree (RSZ-0064); stopped in the top's route, the margin taken out in 851db25
     - top
     - clock tree
     - +13.2 (with the margin)
     -
     - -87.6 (estimate)
     -
     -
     - 209.736 x 574.56
     - top_backend.rst
   * - ``make signoff`` at 851db25 in the same folder (8 threads; ECO scripts of 5778f00): slice and top SIGNOFF PASS (27 and 28 passed); flat timing of the base FAIL (-2.1 ps at SS, key1_valid into u_slice1's slot[145]); slice ECO SIGNOFF PASS (28 passed, 0 cells changed); top ECO (1,173 of 12,671 cells changed, 2,299 keep-out boxes) routed to 0 violations after ten iterations, stopped before its sign-off
     - both
     - GDS of the base, sign-off runs, own checks; ECO route
     - +18.1 (top), -2.1 (flat)
     -
     - +5.3 (FF)
     - 0 (ECO router)
     -
     - 209.736 x 574.56
     - top_backend.rst, eco.rst
   * - ``make signoff-eco`` at 851db25 in the same folder (ECO scripts of 5778f00, keep-out boxes): slice ECO SIGNOFF PASS (28 passed); top ECO SIGNOFF FAIL (26 passed): no DRC marker, 4 corner-spacing markers open under the routing row, setup -8.5 ps at SS on key3_valid into a counter event tap; flat timing of the ECO FAIL (-6.5 ps, same path); HANDOFF PASS
     - both, ECO
     - sign-off runs of the ECO, own checks, hand-off
     - -8.5 (top ECO), -6.5 (flat)
     -
     - +5.3 (FF)
     -
     - 0 markers; 4 routing
     - 209.736 x 574.56
     - eco.rst
   * - top from its repair after routing at 1892a27, in a copy of the 851db25 build: top sign-off stopped in DRC with electrical failed (2 pins at 326.1 ps); flat timing PASS (+23.3 ps at SS)
     - top
     - GDS, sign-off run (stopped), flat timing
     - +41.3 (flow)
     -
     - +4.9 (flow)
     -
     -
     - 209.736 x 574.56
     - top_backend.rst
   * - top from its threshold swaps at cffa2a5, same copy: top SIGNOFF PASS (28 passed), flat timing PASS (SS +23.3 ps, FF hold +4.0 ps)
     - top
     - GDS, sign-off run, own checks
     - +41.4
     -
     - +4.9 (FF)
     -
     - 0
     - 209.736 x 574.56
     - top_backend.rst
   * - ECO on the top rebuilt at cffa2a5, same copy (ECO scripts of 62a5963, threshold swap for hold of c627b1c): 1,161 of 12,672 cells changed (9.16%); top ECO SIGNOFF OPEN (28 passed; routing open on 3 corner-spacing markers; setup +24.9 ps, hold +4.9 ps); flat timing of the ECO PASS (SS +6.4 ps); HANDOFF PASS
     - top, ECO
     - ECO route, sign-off run, flat timing, hand-off
     - +24.9 (top ECO), +6.4 (flat)
     -
     - +4.9 (FF)
     - 0 (ECO router)
     - 0 markers; 3 routing
     - 209.736 x 574.56
     - eco.rst
   * - two builds at 432a98c from copies of the 851db25 slice, side by side (8 threads), against the 851db25 clean build: slice the same at every stage; top the same up to resizing, detailed placement apart (group order), mended at a84e695
     - both
     - slice final, top global route
     -
     -
     -
     -
     -
     -
     - repeatability.rst
   * - rule check after the splice on the relC ECO (b0c383e's check): 3, 1 and 0 markers between new and held wires in three checks; its sign-off failed only on the emptied pending row (30 passed, setup +24.9 ps, hold +4.9 ps); ``--only routing`` PASS without the row
     - top, ECO
     - ECO route, sign-off run
     - +24.9
     -
     - +4.9 (FF)
     - 0 (ECO router)
     - 0 markers; 0 routing
     - 209.736 x 574.56
     - eco.rst
   * - repair after routing on the changed nets only (95fc088's script, 4 threads) on the relC top's first detailed route
     - top
     - repair after routing, threshold swaps
     - +27.0
     -
     - +5.3 (FF)
     - 0
     - 0 (router)
     - 209.736 x 574.56
     - top_backend.rst
   * - slice views with the slice's derates (a4957af's script) on the relC slice, compared with flat timing
     - slice views
     - views
     -
     -
     -
     -
     -
     -
     - slice_views.rst
   * - two builds of the top at a84e695 side by side (8 threads): every stage's hash the same; on the first, repair after routing in three rounds of 626, 293 and 96 nets, slice SIGNOFF PASS on the derated views, flat timing PASS (SS +15.3 ps, FF hold +4.0 ps, insertion 536.3 ps, skew 79.6 ps)
     - both
     - GDS, sign-off runs, flat timing
     - +15.3 (flat)
     - 0
     - +4.0 (FF, flat)
     - 0
     - see top_backend.rst
     - 209.736 x 574.56
     - repeatability.rst, top_backend.rst
   * - the whole top ECO with both parts of the rule (b0c383e's scripts, 4c400ab's rounds) on the relC base: 3 markers after the held route, 0 after one more round; routing, frozen, slack, electrical PASS (setup +25.1 ps, hold +4.9 ps); 1,161 of 12,672 cells (9.16%)
     - top, ECO
     - ECO route, part of sign-off
     - +25.1
     -
     - +4.9 (FF)
     - 0 (ECO router)
     - 0 routing; DRC not run
     - 209.736 x 574.56
     - eco.rst
   * - ``make signoff`` at 0940de0, clean clone, 8 threads (first build)
     - both
     - base signed off; top ECO stopped at its start
     - +44.9 (top), +32.3 (slice)
     - 0
     - 0.9 (top), 2.1 (slice)
     - none
     - 0 (sign-off ``drc``)
     - 209.736 x 574.56
     - top_backend.rst
   * - second clean build at 0940de0; ECO on the derated views
     - both
     - base layout; top ECO stopped in its detailed route
     - same hashes as the first build
     -
     - -5.9 (ECO repair's own table)
     - none
     - 40 after four iterations
     - 209.736 x 574.56
     - eco.rst, repeatability.rst
   * - track plan and clock parasitics for the top ECO, second 0940de0 build's base
     - top ECO
     - sign-off (not recorded): every check but ``record`` passed
     - +4.7
     - 0
     - 0.9
     - none
     - 0 (router and sign-off ``drc``)
     - 209.736 x 574.56
     - eco.rst
   * - ``make signoff`` at 73e2689, clean clone, 8 threads
     - both
     - all four levels SIGNOFF PASS (base top by its ``--release`` run, its recorded run killed for memory); ECO flat timing FAIL
     - +4.7 (ECO top), +44.9 (top), +32.3 (slice)
     - 0; ECO flat -94.6
     - 0.9 (ECO top, top), 2.1 (slice)
     - none
     - 0 (sign-off ``drc``)
     - 209.736 x 574.56
     - top_backend.rst, eco.rst
   * - ``make signoff`` at ae8f287, clean clone, 8 threads
     - both
     - slice and slice ECO SIGNOFF PASS, recorded; top sign-off stopped (configuration, hold); top ECO stopped in its route (DRT-0218); 10 of 25 steps failed or not run
     - +36.0 (top, flow), +32.3 (slice)
     - 0
     - -0.9 (top, flow), 2.1 (slice)
     - none
     - 0 (router)
     - 209.736 x 574.56
     - top_backend.rst, eco.rst
   * - the ae8f287 results by hand: top sign-off with 53dc6e8, ECO with 2d3d8f3 and 6f32c97
     - top, top ECO
     - top SIGNOFF FAIL on hold alone, recorded; top ECO SIGNOFF PASS, recorded; base flat timing PASS
     - +36.0 (top), +12.7 (ECO top)
     - 0
     - -0.45 (top), 2.3 (ECO top)
     - none
     - 0 (sign-off ``drc``)
     - 209.736 x 574.56
     - top_backend.rst, eco.rst
   * - the route's hold step (9d7b0ac) on a copy of the ae8f287 top
     - top
     - sign-off: ``slack`` and every layout check PASS; ``levels`` and ``record`` failed for want of the slice's run in the copy
     - +36.0
     - 0
     - 2.3
     - none
     - 0 (sign-off ``drc``)
     - 209.736 x 574.56
     - top_backend.rst
   * - ``make signoff`` at b927ff1, clean clone, 8 threads
     - both
     - all 25 steps PASS: slice, slice ECO, top and top ECO SIGNOFF PASS, recorded, and each ``--release`` PASS after it; flat timing of both revisions PASS; hand-off 44 views
     - +36.0 (top), +12.7 (ECO top), +32.3 (slice)
     - 0
     - 2.3 (top), 2.3 (ECO top), 2.1 (slice)
     - none
     - 0 (sign-off ``drc``)
     - 209.736 x 574.56
     - top_backend.rst, eco.rst, repeatability.rst
   * - ``make signoff`` at b927ff1 again, second clean clone, 8 threads
     - both
     - all 25 steps PASS; the same stage hashes but the dated intermediate GDS, the same recorded rows and hand-off sums
     - +36.0 (top), +12.7 (ECO top), +32.3 (slice)
     - 0
     - 2.3 (top), 2.3 (ECO top), 2.1 (slice)
     - none
     - 0 (sign-off ``drc``)
     - 209.736 x 574.56
     - repeatability.rst
   * - testbench and mutants
     - both
     - RTL
     -
     -
     -
     -
     -
     -
     - function.rst

Pictures: ``eamt_slice_place.png`` and ``eamt_top_place.png`` are the placed
slice and top, from the flow's picture scripts, scaled down. The others come
from ``make pictures`` (flow/pictures.tcl) on the ae8f287 build, after its
top ECO was finished by hand; ``make pictures`` in ``make signoff`` at
b927ff1 wrote the same files, byte for byte. 1,600 pixels along the longer
side:
``eamt_top_routed.png`` is the base top, ``eamt_slice_routed.png`` and
``eamt_slice_eco.png`` the slice and its ECO (the same files as those of the
851db25 build, since the slice's layout has not changed), ``eamt_top_eco.png``
the top's ECO with the result repeaters in yellow and the output buffers in
cyan, ``eamt_top_eco_results.png`` the same on M6 and M7
alone, and ``eamt_top_eco_repeaters.png`` a 20 by 40 um window at x = 190 to
210 um, y = 410 to 450 um on M2 to M4, where the repeaters of the channel below
``u_slice3`` meet the output-buffer column.
