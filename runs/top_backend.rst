Clock tree, routing and sign-off of eamt_top
============================================

``make top-place`` and ``make top-route`` (``flow/eamt_top/top.mk`` and
``backend.mk``) at 6 threads, on the frozen RTL of commit 7202c0d. Setup is at
SS and hold at FF, repaired together from the clock tree on.

The routed run recorded here used slice views that the committed flow no longer
takes: its floorplan and placement read the routed slice's LEF and Liberty
(``build/flow/eamt_slice/final_views``, passed by hand), but its clock tree and
repair read views of an earlier slice's clock-tree database, with the slice's
own insertion taken as 300 ps at SS and 184.2 ps at FF. The committed flow
takes the routed slice's views at every stage and its sign-off arrival, 279.1
and 185.1 ps.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup (ps)
     - hold (ps)
     - overflow, DRC
     - result
   * - earlier run, 57b9636's RTL
     - global route (failed)
     - -368.1 after the tree
     - +9.8
     - 6,153, not run
     - counter enables late; overflow at the channels' west ends
   * - chain order and strip region
     - global route (failed)
     -
     -
     - 162, not run
     - cells packed against the staging SRAMs
   * - SRAMs in the strip group
     - global route
     - -442.4 (one scan port)
     - +8.0
     - 0, not run
     - the clean routes 1 to 4 below
   * - first full route
     - GDS
     - +3.0
     - -13.6
     - 0, 3
     - Rect Only at the clk pin; VSS drop 7.78%
   * - final run of this record
     - GDS, sign-off run
     - -21.5
     - -21.0
     - 0, 0
     - see below

Why global routing overflowed
-----------------------------

The earlier run's 6,153 overflow did not come mainly from the table-write
fences or the slices' scan ports. Its route guides showed four causes, each
mended in ``flow/eamt_top``:

- ``stitch.tcl`` ran the top's clk chain through the four table-write stages in
  turn, so 289 chain nets of 130 to 391 um crossed the slices and about 930 of
  their repeaters landed in the west channel. The chain now climbs the west side
  band by band, comes down the east side and ends in the strip.
- The placer pulled about 1,600 counter flops into the channels. The top's logic
  is now held in a strip region during global placement, with the counters'
  event taps beside the slice pins they sample (``fences.tcl``,
  ``after_global_place.tcl``).
- ``pins.tcl`` named ``scan_in\[16\]`` inside braces, which matched nothing
  (STA-0366), so the strip's chain ports landed on the west edge.
- The placer does not count macros inside a placement region as taken. With the
  staging SRAMs outside the strip group it spread cells over them, and
  legalization packed 90 to 107% against their pin edges (162 overflow). The
  SRAMs are now members of the group: overflow 0, 214,770 um.

Other findings of the pass
--------------------------

- ``buffer_ports`` took the HB1xp67 delay cell once the layout stages freed the
  HB cells; port buffers are now BUFx4 (``place.mk``).
- 50 register clock pins were over 60 ps of slew, the worst 277.6 ps, where the
  tree builder left long wires from a tap unbuffered. ``clock_repair.tcl`` puts
  a BUFx12 beside each group of sinks more than 40 um from its leaf driver.
- The counters' clock gates spread 547.8 to 685.3 ps at SS as ICGx1 RVT cells.
  As ICGx4 LVT cells with their own delay cells they spread 588.6 to 612.5 ps.
- The double-width rule on the wire from the clk pin left three Rect Only
  markers at the pin; that net now keeps the default rule.
- The row under each slice's halo had its VSS rail joined to M5 only in the
  side channels, and the flow's own report read 7.78% VSS drop there; ``pdn.tcl``
  keeps cells off that row (0.76% after the change).
- The pclk chain ended on the bridge's synchronizer first stage, which the
  crossings check of sign-off found on the first full route.
  ``SCAN_FIRST_STAGES`` in ``place.mk`` now names those flops.
- For the flow's repair only, ``scan_en`` and ``test_mode`` are false paths, as in
  the slice: without it repair spent its passes on 2,745 SE pins.

Final run
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - placement
     - 6 min 54 s
     - WNS +49.5 ps with ideal clocks, average displacement 0.4 um
   * - clock tree and repair
     - 6 min 34 s
     - slice pins 300.3 ps at SS, 219.7 ps at FF on the M5 estimate; setup
       +18.6 ps, hold +10.7 ps; 3,507 hold buffers
   * - global route
     - 3 min 41 s
     - overflow 0 on every layer, 208,301 um
   * - detailed route
     - 27 min 52 s
     - 3,671, 481, 297, 99, 9, 6, 6 and 0 violations; 180,407 um, 134,315 vias
   * - fill, final report, GDS
     - 8 min
     - 15,041 standard cells (3,345 hold buffers, 723 clock cells); LVT 34.1%,
       RVT 65.1%, SLVT 0.8%; the flow's IR report VDD 0.61%, VSS 0.76%

With the flow's extraction, setup misses by 21.5 ps (TNS -41.3 ps) from
``u_core_reset/reset_out_n`` to slice 3's table-write stage controls, 450 um away
through four repeaters, whose clock is early; hold misses by 21.0 ps (TNS -42.4
ps) on key inputs of ``u_slice2``, since the four clock legs came out unequal
after routing. The top tree reaches the slice pins in 283.4 to 298.5 ps at SS
(budget 270 ps, missed) and 213.2 to 226.3 ps at FF, with 15.1 ps between the
pins (budget 25 ps).

Sign-off of the final run
-------------------------

``signoff run signoff/eamt_top.toml --record --out build/signoff/eamt_top`` with
the routed slice's views and GDS, 16 minutes:

.. code-block:: text

   OPEN  slack        35 of 42 items passed, 83 s
           fail setup/func/SS: -0.099858 ns (at least 0), key1_addr[4] to u_slice1/key_addr[4]; 480 of 6609 endpoints miss, by 15.47 ns in all
           fail hold/func/SS: -0.020998 ns (at least 0), u_broadcast/slice_stage[3].reset_q$_DFF_P_/QN to u_broadcast/slice_stage[3].addr_q[0]$_DFF_P_/SI; 1 of 6469 endpoints miss
           fail hold/func/FF: -0.004761 ns (at least 0), (the same path)
   FAIL  electrical   6 of 13 items passed, 82 s
           fail slew/func/SS: 267 pins over; worst u_broadcast/slice_stage[2].data_q[94]$_DFF_P_/D 0.5538 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[17]
   FAIL  clocks       14 of 16 items passed, 332 s
           fail slew/func/TT: 60.699 ps (at most 60), u_broadcast/slice_stage[3].copy_q$_SDFF_PN0_/CLK; 1 of 2693 pins over
   FAIL  gatesim      0 of 20 items passed, 245 s
           fail synth/test=workload: fails from seed1, seed2, ones: %Error: eamt_key_stage.sv:80: Assertion failed in eamt_top_tb.dut.u_u_slice0.u_key_stage
   FAIL  lvs          1 of 3 items passed, 119 s
           fail gds/cells: 1 cells differ between the GDS and the database: eamt_slice is not drawn as in its library
   FAIL  drc          2 of 4 items passed, 942 s
           fail gds/cells: (the same)
           fail rule/M4.W.3: 4 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (3.62, 187.84) in eamt_top, (3.92, 187.84) in eamt_top, (4.25, 127.64) in eamt_top and 1 more
   OPEN  levels       0 of 1 items passed, 0 s
           fail eamt_slice: build/signoff/eamt_slice/report.json says OPEN
   SIGNOFF FAIL eamt_top (not signed off): 22 passed; failed: gatesim, drc, lvs, clocks, electrical; open: slack, levels

Twenty-two checks passed, among them ``equiv``, ``rtl``, ``structure``,
``crossings`` (with the bridge's and the resets' entries), ``routing``,
``parasitics``, ``ir`` (1.50% against 2.0%), ``power`` (181.3 mW with the four
slices), ``mutants``, ``coverage`` and ``bench``. Clock latency at the top's
registers is 572.6 ps at SS and the skew at ports 46.2 ps.

Diagnosis of each miss:

- Setup: the top's repair ran on views of an earlier slice clock tree, so the key
  inputs, which carry HB4 hold cells from that repair, miss the routed slice's
  key pins. Hold: slice 3's stage, whose clock comes early on its group.
- Slew: with timing repair off at global route and after it, nothing repaired
  slew on the table-write stage's long data nets once they were routed.
- ``scan_out[17]``: the chain now ends on a flop beside the bridge, which drives
  the port straight. ``buffer_bare_outputs`` is not yet called at the top.
- ``gatesim``: every run stops at 1,000 ps, the first clock edge, on an assertion
  of ``eamt_key_stage`` that judges the random power-up state, before the reset
  reaches the slice. The slice's own run passes its 20 gate-level runs, where
  the slice is a netlist without the assertion.
- ``lvs`` and ``gds/cells``: the flow left the slices empty in the top's GDS
  (``GDS_ALLOW_EMPTY``). ``backend_config.mk`` now merges the routed slice's GDS,
  and the GDS was written again for the run below.
- M4.W.3: the trunk's double-width rule gives M4 wires of twice the minimum
  width, which the deck refuses and the router's checker does not.

The ``lvs`` and ``drc`` checks on the GDS written again with the slices merged
ran on their own (``signoff run signoff/eamt_top.toml --only lvs,drc --out
build/signoff_gds/eamt_top``). LVS passed:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 790 s
           note: traced to their pins, and not checked inside: eamt_slice

Its DRC had not finished after 28 minutes, when this record was written, so the
merged GDS's DRC result is not known; the four M4.W.3 markers lie in the top's own
wiring and are expected to stay.

The figures of the run are in runs/signoff.csv. The picture
``runs/eamt_top_routed.png`` is the routed top from ``openroad``'s
``save_image``.

Second pass: each miss at its cause
-----------------------------------

The top was synthesized again (``make top-synth``), since the slices no longer
take ``test_mode``, and rebuilt from placement with the rebuilt slice's views at
every stage: ``make top-place top-cts top-grt top-drt top-route`` at 6 threads,
with ``SLICE_VIEWS`` and ``SLICE_GDS`` naming a copy of the slice's
``final_views``, ``6_final.v`` and ``6_final.gds`` outside the slice's own build
folder. With the default ``SLICE_VIEWS`` the top's floorplan stamp depends on
``$(SLICE_FINAL_VIEWS)/eamt_slice.lef``, and ``make top-place`` then started the
slice's own detailed route through the slice's stamps. Each change was first
judged at placement, after the tree and at global route on the previous routed
slice's views (the development runs below).

Clock trunk and legs
~~~~~~~~~~~~~~~~~~~~

be1f964's trunk, branches and legs carried a rule of double width and double
spacing. Their global-route guides were on M7, but the detailed router left the
guides and ran them on M3 at the default width, all but leg 1, which went on M5
(lengths in um from ``6_final.def``):

.. code-block:: text

   clk_trunk_south {'M2': 0.3, 'M3': 125.4}
   clk_branch_south {'M2': 0.4, 'M3': 129.4}
   clk_leg_0 {'M2': 0.8, 'M3': 64.9}
   clk_leg_1 {'M2': 0.4, 'M3': 4.8, 'M4': 0.6, 'M5': 60.2}

M3 has 36 ohm/um against 12.5 on M7 and 19.3 on M5. Each stage of about 125 um
took 69 to 76 ps at SS, leg 1 was 7 ps faster than the others, and the slice
pins came out at 271.6 to 287.0 ps at SS in flat timing. The same detailed
route on be1f964's global-routed database, with every other net taken out, gave
the same layers with the rule and followed the M7 guides without it. A rule of
three times the width on M5 and M7 alone still sent one branch to M3. The four
M4.W.3 markers were leg 1's double-width M4 jogs: the deck takes an M4 wire of
24, 72 or 120 nm but never an even multiple of 24 nm.

The trunk now keeps the default rule (``clock.tcl``). The global router then
puts the trunk, both branches and all four legs on M5, 125 to 130 um and 65 um
each, and the detailed router follows. Closing M5 over the trunk's column moved
them all to M7 in one trial, but with M3 and M5 closed over the whole west
channel global routing overflowed by 7,454, so the flow keeps the router's own
choice, which is the same for every leg. The trunk, taps, tree buffers, delay
cells and clock gates are SLVT. With LVT gates among SLVT buffers the gated
registers came 10 to 15 ps ahead of the others at FF once balanced at SS.

Top registers against the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice's registers follow its clock pin by the slice's own insertion, which
``clock_repair.tcl`` now reads from the slice's views at each corner: midway
between the shortest and the longest clock-tree path of the view (232.7 ps at
SS and 168.9 ps at FF for the rebuilt slice). The numbers in
``backend_config.mk`` were the sign-off means of a slice that no longer exists.
Each tap is delayed until its latest gate or leaf meets that target, and then
every earlier gate and leaf is delayed by whole cells. A leaf that also drives
other clock cells is delayed at its register loads alone. be1f964 balanced only
the mean of each group tap, and ``u_slice3``'s group, which holds its stage's
control registers in the channel and its counters' taps at both edges, spread
from 536 to 658 ps at SS. The reset path to that stage missed setup by 21.5 ps
with its capture clock at 474.2 ps against 615.2 ps at launch, and the stage's
own shift link missed hold by 21.0 ps.

The staging SRAMs take 50 ps of hold, so their clock comes 30 ps ahead of the
registers'. The APB clock's gated registers came about 100 ps after its others
(107.4 ps of skew at SS after the first tree of the development runs, and a
hold buffer on most of their inputs); its gates and leaves now meet the latest
one, within 22 ps.

Scan chains
~~~~~~~~~~~

The top's 2,333 ``clk`` flops in one chain set the shift time against 1,608 and
1,609 in the slice chains. ``stitch.tcl`` now puts the top's flops behind the
slice chains, between each slice's ``scan_out`` pin and its port, so that the
slice pins still take their inputs from the ports and only chain outputs are
rewired. Each slice's four chains take the flops of the band beside that slice,
``u_slice0``'s also take the strip's northern gates, and the top's own chain
keeps the rest. Within a chain the flops of one clock gate follow each other,
because the tree is balanced at SS and its branches part at FF. The shift
simulation of the final placement (``scripts/scan_flush.sh eamt_top``) passes
from two random starts:

.. code-block:: text

   SCAN PASS level eamt_top: 18 chains of 1688 1689 1688 1689 1636 1638 1636 1638 1636 1638 1636 1638 1638 1639 1638 1639 1691 328 flops, 28423 scan flops, 116 s

The longest chain fell from 2,333 to 1,691 flops, and 1,654 is the floor with
the 18 ports. The ``pclk`` chain and ``scan_out[16]`` end on flops that also feed
logic, and both ports now get a buffer of their own (``buffer_bare_outputs``).

Third pass: one ``make signoff`` from an empty build folder
-----------------------------------------------------------

``make signoff`` ran at commit 2d61794 with build/ empty, at 8 threads. The
slice's route took 2,138 s and the top's, from synthesis to GDS, 1,234 s. The
slice's sign-off run gave the figures of its recorded run of 5a93308 again
(SIGNOFF PASS). Summary (build/signoff/summary.txt):

.. code-block:: text

   slice_route        PASS
   top_route          PASS
   power_sources      PASS
   slice_signoff      PASS
   top_signoff        FAIL (see build/signoff/steps/top_signoff.log)
   flat_timing        FAIL (see build/signoff/steps/flat_timing.log)
   slvt_slice         PASS
   slvt_top           PASS
   outline_slice      PASS
   outline_top        PASS
   reset_xcheck       PASS
   scan_flush_slice   PASS
   scan_flush_top     PASS
   make signoff: 2 of 13 steps failed: top_signoff flat_timing

The top's sign-off run failed on slack (setup -52.0 ps at SS, reset register
to ``u_slice3``'s ``copy_q``; -7.7 ps to its ``swap_q``), electrical (117 pins
over the slew limit at SS, worst 602.2 ps on ``u_slice1``'s stage input
``data_q[90]``), routing (9,618 Min_Area markers on M2, more on M3 to M6, and
corner spacing on M2 to M5), LVS (three M2 shapes missing from the GDS) and
DRC (86 M2.S.6 and 472 M3.S.6), and on the two pending rows for clocks and
gate-level simulation, which now pass and are removed. Hold passed at every
corner (+24.0 ps SS, +3.5 ps FF), and so did IR drop (VSS 1.51%, VDD 0.60%).
Flat timing met insertion and skew at both corners for the first time (SS at
most 455.8 ps, skew 54.6 ps; FF at most 343.9 ps, skew 48.3 ps) and missed
setup -52.0 ps at SS on the same reset path and hold -3.7 ps at FF on
``key1_addr[7]`` into ``u_slice1``'s key stage.

Causes read from the run:

- The repair after routing (``route_repair.tcl``) and the threshold swaps
  (``route_swap.tcl``) wrote their databases after ``extract_parasitics``,
  which drops the detailed router's patches: the router itself reported 0
  violations. The repair now writes its database before it extracts, and
  the swaps read the repair's SPEF instead of extracting again.
- The routed stage nets ran round the slices (``6_final.def``: net4182 from
  y 47 to 177 um went west on M4 to x 9 um and north on M5; net4187 ran
  126 um north on M3 in the west strip). Global route alone on the tree
  database put 231 of the 260 nets that span a slice beside the slices and 29
  over them on M7. With M3 and M5 in the strips beside the slices kept at 10%
  (``strips.tcl``), 238 of 260 took M7, with no overflow. The repair after
  routing reads the same settings, and lets its incremental route overflow
  where the existing wires exceed the strips' reduced capacity (GRT-0116
  stopped it without that), leaving the verdict to the detailed router.
- The flat hold miss at FF on a key input: the key inputs are repaired once
  more with their minimum input delay 8 ps early.

The rebuilt top (``make top-route TOP_RESULTS=build/flow/eamt_top_r2`` at
8 threads, on 2f6aba6's flow; its folder then took the place of
``build/flow/eamt_top``) reached detailed routing with setup +74.5 ps, hold
-1.6 ps and 56 slew violations, against -38.3 ps, -0.1 ps and 112 before the
change; its global route had no overflow and its repair at global route ended
at +22.2 ps. The repair after routing added or resized 191 cells, routed the
level again to 0 violations and ended at setup +52.6 ps, hold +2.2 ps and 17
slew violations; the threshold swaps then found no cell to swap.

Its sign-off run (``signoff run signoff/eamt_top.toml``, -j 7) passed 28
checks, among them slack (setup +52.6 ps at SS, hold +2.2 ps at FF), routing,
LVS, DRC on the GDS with the slices merged (1,502 s), gate-level simulation
and IR drop, and stayed open on one check:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 17 pins over; worst u_broadcast/slice_stage[3].data_q[94]$_DFF_P_/D 0.4181 ns (at most 0.32)
         fail slew/func/TT: 8 pins over
         fail slew/func/FF: 5 pins over
   FAIL  record       17 of 20 items passed
         fail setup_slack_ns: 0.052583, recorded as -0.099858 (within 0.02)

The record compares with be1f964's row; a run with ``--record`` follows.
``make flat-timing`` on this top and the slice's sign-off results passes:

.. code-block:: text

   SS  setup_wns_ps = 24.6   hold_wns_ps = 19.9   insertion_max_ps = 549.6   insertion_mean_ps = 509.0   skew_ps = 57.1
   FF  setup_wns_ps = 296.4  hold_wns_ps = 2.2    insertion_max_ps = 409.0   insertion_mean_ps = 388.4   skew_ps = 44.8
   FLAT PASS flat timing of build/signoff/eamt_top and build/signoff/eamt_slice: insertion at most 595 ps, skew at most 100 ps, no negative slack

Insertion rose by 94 ps at SS from the ``make signoff`` run (455.8 ps): the
trunk took 88.2 ps against 71.2, the leg to ``u_slice0`` 188.1 ps against
128.6, and the slice pins 276.3 ps against 199.8. The trunk and legs ran on M5
in the west strip (Second pass), where the strips' settings now keep M5 at
10%; that the legs moved to a lower layer is the likely cause, not yet read
from the routed wires. The clock nets should be exempt from the strips' rule
in the next run. The remaining slews are on stage nets
whose drivers are already SLVT; they need stronger repeaters or another
repair round, which changes cells' footprints and so the routes.


Fourth pass: repair rounds, slew swaps that read their report, stronger drivers
------------------------------------------------------------------------------

This machine was new, with build/ empty. ``make slice-route`` and
``make top-route`` ran at 8 threads on the flow of commit 74a4a46 (the flow
of f5a28ba, which only takes the slew row out of the pending list). The
slice's sign-off run gave its figures of the recorded runs again (SIGNOFF
PASS; setup +32.3 ps at SS, hold +2.1 ps at FF, 43.48 mW).

Causes found in the top's flow:

- The threshold swaps for slew in ``route_swap.tcl`` read the violators from
  the return value of ``report_check_types``, which prints its report and
  returns nothing, so they never found a driver; the "drivers already SLVT"
  of the third pass was that empty list. They now catch the report in a
  variable and stop with an error if the count of violations is not zero
  and no pin was read.
- A single repair round after routing leaves the slews that its own new
  wires make. The repair after routing now runs up to three rounds, each on
  the extracted wires of the round before, the later ones with a slew margin
  of 20%.
- The last slews in this run were three stage nets driven by BUFx2 across
  ``u_slice0`` along detours of about 210 um on M2, M3 and M5. The drivers
  are made stronger in place, legalized with every other cell locked, and
  only their six nets are routed again over the routed level.

The top's steps, from the flow's own reports at SS (setup) and FF (hold):

.. code-block:: text

   global route           overflow 0
   detailed route:        setup WNS 78.7 ps, hold WNS 2.0 ps, 30 slew violations
   repair round 1:        61 cells added or resized, every net routed again: setup 20.7 ps, hold 5.0 ps, 14 slew violations
   repair round 2:        106 cells: setup -45.2 ps, hold 4.0 ps, 44 slew violations
   repair round 3:        51 cells: setup -65.7 ps, hold 4.3 ps, 6 slew violations
   threshold swaps:       18 cells: setup 28.3 ps, hold 4.3 ps, 6 slew violations
   stronger drivers:      wire4381 BUFx2 -> BUFx4, wire4382 and wire4383 BUFx2 -> BUFx3 (SLVT), 6 nets routed
                          again, 0 router violations in 3 min 41 s: setup 28.3 ps, hold 4.3 ps, 0 slew violations

The second and third rounds routed every net again and lost setup on the
reset's path to ``u_slice3``'s stage (-65.7 ps) while they took the slews from
14 to 6; the threshold swaps then won it back. The rounds' whole-level route is
a weakness: each round moves wires that it did not need to move.

The top of that flow (74a4a46) passed every check of its sign-off run
(``signoff run signoff/eamt_top.toml``, -j 6) but two: ``electrical``, whose
only item was the pending row that no longer had a miss under it (the row
came out in f5a28ba), and ``record`` (setup +28.3 ps against the last row's
+52.6 ps, more than 20 ps apart). Flat timing on it failed at FF on hold:

.. code-block:: text

   key0_addr[7] -> u_slice0/u_key_stage/slot[7]: hold slack -5.8 ps at FF (flat)
   data arrival 411.8 ps (input at the clock's mean arrival 343.5 ps, 68.3 ps to the flop)
   capture clock 403.4 ps at the flop (203.0 ps at the slice's clock pin), hold 6.2 ps, uncertainty 8 ps

The slice's FF view gives ``key_addr[7]`` a hold constraint of 131.4 ps
(falling), where the flat path needs 157.9 ps from the slice's clock pin: the
view is 26.5 ps short. The repair after routing took the key inputs 8 ps
early; it now takes them 28 ps early (d1a5457). The cause in the view (the
derates of its clock path, the slew at its clock pin) is not settled.

The top rebuilt from the repair after routing on d1a5457's flow (8 threads):

.. code-block:: text

   repair round 1:        296 cells: setup 27.7 ps, hold 3.9 ps, 19 slew violations
   repair round 2:        105 cells: setup 18.2 ps, hold 4.5 ps, 38 slew violations
   repair round 3:        56 cells: setup 18.0 ps, hold 4.1 ps, 4 slew violations
   threshold swaps:       2 cells: setup 18.0 ps, hold 4.1 ps, 4 slew violations
   stronger drivers:      wire4594 BUFx2 -> BUFx6f, wire4608 BUFx2 -> BUFx3 (SLVT), 4 nets routed again:
                          setup 17.9 ps, hold 4.1 ps, 0 slew violations

Its sign-off run (-j 5) passed 29 checks and failed ``record`` alone (setup
+17.9 ps against the last row's +52.6 ps); a run with ``--record`` writes the
new row. Setup +17.9 ps at SS, hold +4.1 ps at FF, IR drop 1.51%, power
182.94 mW at TT, SLVT 7.3% (908 of 12,357 cells). ``make flat-timing`` on it
and the slice's sign-off results:

.. code-block:: text

   SS  setup_wns_ps = 17.9   hold_wns_ps = 19.9  insertion_max_ps = 538.4  insertion_mean_ps = 484.2  skew_ps = 75.7
   FF  setup_wns_ps = 306.7  hold_wns_ps = 4.0   insertion_max_ps = 394.6  insertion_mean_ps = 364.7  skew_ps = 52.8
   FLAT PASS flat timing of build/signoff/eamt_top and build/signoff/eamt_slice: insertion at most 595 ps, skew at most 100 ps, no negative slack

The key inputs' hold buffers cost setup at the ECO budgets: read against
550 ps on the keys, this base top's keys stand at -14.8 ps (u_slice2) before
the ECO's repair, against -25.9 ps on the 2f6aba6 base (runs/eco.rst).

The top's flow does not repeat exactly at 8 threads on this machine: the
clean-checkout run of ``make signoff`` at d1a5457 reached detailed routing
with setup +88.4 ps, hold -4.0 ps and 32 slew violations, where this build
had +78.7 ps, +2.0 ps and 30 from the same synthesized netlist and slice
views; the placed databases differ.

``make signoff`` from a clean checkout at d1a5457
--------------------------------------------------

A fresh clone of d1a5457 with an empty build folder, ``make signoff`` at 8
threads (22:16 to 00:18 on this machine, beside other runs). Its sign-off
runs wrote their figures with ``--record`` (the rows of runs/signoff.csv).
Summary (build/signoff/summary.txt):

.. code-block:: text

   slice_route        PASS   (2,768 s)
   top_route          PASS   (2,858 s)
   power_sources      PASS
   slice_signoff      PASS   SIGNOFF PASS eamt_slice: 27 passed
   top_signoff        PASS   SIGNOFF PASS eamt_top: 28 passed
   flat_timing        PASS
   slvt_slice         PASS   477 of 28974 cells SLVT, 1.6%
   slvt_top           PASS   935 of 12593 cells SLVT, 7.4%
   outline_slice      PASS
   outline_top        PASS
   reset_xcheck       PASS
   scan_flush_slice   PASS
   scan_flush_top     PASS   18 chains, longest 1,691 flops
   make signoff: all 13 steps passed

In that clone ``lock`` was not applicable: the locked limits that it compares
with lie outside the clone. ``lock`` passes in the project's own checkout and
in CI's (``signoff run --only lock`` in ``make check``). The top's repair after
routing in this run:

.. code-block:: text

   detailed route:        setup 88.4 ps, hold -4.0 ps, 32 slew violations
   repair round 1:        565 cells: setup 7.8 ps, hold 3.8 ps, 33 slew violations
   repair round 2:        122 cells: setup 32.8 ps, hold 5.1 ps, 25 slew violations
   repair round 3:        46 cells: setup 32.6 ps, hold 5.1 ps, 5 slew violations
   threshold swaps:       3 cells: setup 32.6 ps, hold 5.1 ps, 5 slew violations
   stronger drivers:      3 drivers, 6 nets routed again: setup 32.6 ps, hold 5.1 ps, 0 slew violations

Sign-off figures: slice setup +32.3 ps at SS, hold +2.1 ps at FF, IR drop
0.53%, 43.48 mW; top setup +32.8 ps at SS, hold +5.1 ps at FF, IR drop 1.51%,
183.00 mW (179.57 mW of it in the slices and SRAMs). Flat timing:

.. code-block:: text

   SS  setup_wns_ps = 19.6   hold_wns_ps = 19.9  insertion_max_ps = 546.4  insertion_mean_ps = 504.7  skew_ps = 66.1
   FF  setup_wns_ps = 279.5  hold_wns_ps = 4.0   insertion_max_ps = 406.6  insertion_mean_ps = 383.2  skew_ps = 49.2
   FLAT PASS flat timing of build/signoff/eamt_top and build/signoff/eamt_slice: insertion at most 595 ps, skew at most 100 ps, no negative slack

``make signoff`` from a clean checkout of e9f10ff
--------------------------------------------------

A fresh clone of e9f10ff with an empty build folder, ``make signoff`` at 8
threads (about 05:50 to 08:00 on this machine, which had been replaced, so
nothing of the builds before was at hand). Its sign-off runs wrote their
figures with ``--record`` (runs/signoff.csv). Summary
(build/signoff/summary.txt):

.. code-block:: text

   slice_route        PASS   (2,584 s)
   top_route          PASS   (2,764 s)
   power_sources      PASS
   slice_signoff      PASS   SIGNOFF PASS eamt_slice: 27 passed
   top_signoff        PASS   SIGNOFF PASS eamt_top: 28 passed
   eco_slice          PASS
   eco_slice_signoff  PASS   SIGNOFF PASS eamt_slice-eco: 28 passed
   eco_top            FAIL (see build/signoff/steps/eco_top.log)
   eco_top_signoff    FAIL (not run, it needs eco_top)
   flat_timing        PASS
   slvt_slice         PASS   477 of 28974 cells SLVT, 1.6%
   slvt_top           PASS   965 of 12597 cells SLVT, 7.7%
   outline_slice      PASS
   outline_top        PASS
   reset_xcheck       PASS
   scan_flush_slice   PASS
   scan_flush_top     PASS   18 chains, longest 1,691 flops
   eco_count          FAIL (not run, it needs eco_top)
   flat_timing_eco    FAIL (not run, it needs eco_top)
   handoff            FAIL (not run, it needs eco_top)
   make signoff (all): 5 of 20 steps failed: eco_top eco_top_signoff eco_count flat_timing_eco handoff

The top's ECO was stopped by hand in its detailed route together with a
scratch ECO run whose route had the same command line; its route stood at 28
violations (runs/eco.rst). The ECO steps ran again with ``make signoff-eco``
at 06b2cf7 on these base results. The top's repair after routing in this
run:

.. code-block:: text

   detailed route:        setup 92.3 ps, hold -3.2 ps, 90 slew violations
   repair round 1:        506 cells: setup 9.6 ps, hold 3.5 ps, 19 slew violations
   repair round 2:        106 cells: setup 22.4 ps, hold 5.0 ps, 32 slew violations
   repair round 3:        55 cells: setup 23.3 ps, hold 5.2 ps, 4 slew violations
   threshold swaps:       2 cells: setup 23.4 ps, hold 5.2 ps, 4 slew violations
   stronger drivers:      2 drivers, 4 nets routed again: setup 23.4 ps, hold 5.2 ps, 0 slew violations

Sign-off figures: slice setup +32.3 ps at SS, hold +2.1 ps at FF, IR drop
0.53%, 43.48 mW; top setup +24.4 ps at SS, hold +5.2 ps at FF, IR drop 1.51%,
183.03 mW. Flat timing:

.. code-block:: text

   SS  setup_wns_ps = 5.9    hold_wns_ps = 19.9  insertion_max_ps = 538.2  insertion_mean_ps = 505.9  skew_ps = 67.6
   FF  setup_wns_ps = 272.2  hold_wns_ps = 4.0   insertion_max_ps = 407.9  insertion_mean_ps = 384.3  skew_ps = 54.1
   FLAT PASS flat timing of build/signoff/eamt_top and build/signoff/eamt_slice: insertion at most 595 ps, skew at most 100 ps, no negative slack

``signoff run --release`` on these results: ``eamt_slice`` SIGNOFF PASS (28
passed), ``eamt_top`` SIGNOFF PASS (29 passed, ``record`` among them).


Two more clean-checkout runs
----------------------------

``make signoff`` at 34edc8b, a fresh clone with an empty build folder, 8
threads (its ECO steps still routed the top's whole level):

.. code-block:: text

   slice_route        PASS, 2150 s
   top_route          PASS, 2206 s
   power_sources      PASS
   slice_signoff      PASS, 365 s      SIGNOFF PASS, 27 passed
   top_signoff        PASS, 1472 s     SIGNOFF PASS, 28 passed
   eco_slice          PASS, 542 s
   eco_slice_signoff  PASS, 1301 s     SIGNOFF PASS, 28 passed
   eco_top            PASS, 2078 s
   eco_top_signoff    PASS (SIGNOFF OPEN), 2828 s
   flat_timing        FAIL, 1606 s     SS setup -0.8 ps
   slvt_slice         PASS   477 of 28974 cells SLVT, 1.6%
   slvt_top           PASS   994 of 12594 cells SLVT, 7.9%
   outline_slice      PASS
   outline_top        PASS
   reset_xcheck       PASS
   scan_flush_slice   PASS
   scan_flush_top     PASS   18 chains
   eco_count          PASS   top 1143 of 12594 changed, 9.08%
   flat_timing_eco    FAIL, 875 s      SS setup -23.2 ps
   handoff            PASS, 172 s
   make signoff (all): 2 of 20 steps failed: flat_timing flat_timing_eco

The slice came out as in the e9f10ff run, figure for figure (setup +32.3 ps,
hold +2.1 ps). The top did not: setup +18.4 ps at sign-off (e9f10ff: +24.4),
hold +5.2 ps, 183.04 mW, 994 SLVT cells against 965. Its repair after routing
read setup 69.1 ps and hold -14.5 ps after the detailed route, and 19.2 ps and
5.2 ps after the threshold swaps. Flat timing at SS missed by 0.8 ps on a key
input path of the kind that the README lists as a weakness:

.. code-block:: text

   key2_valid (input delay 450 ps on a 533.5 ps clock reference)
   hold4845 HB4xp67 103.3, hold4193 BUFx2 36.3, hold4018 HB4xp67 102.2, input507 BUFx4 50.5
   u_slice2/input167 ... u_slice2/u_key_stage/slot[145] D: arrival 1435.2, required 1434.4, slack -0.8 ps

Hold at SS +19.9 ps; FF setup +272.3 ps, hold +1.2 ps; insertion at most
541.7 ps at SS (mean 497.1), skew 84.5 ps. Its top ECO (whole-level route)
changed 1,143 of 12,594 cells and ended SIGNOFF OPEN with the rows then
pending: setup -14.5 ps on a stage net, -28.7 ps on ``u_slice0``'s results
(14 of 632 endpoints), 76 slew pins at SS. Flat timing of that ECO: SS setup
-23.2 ps, insertion at most 465.1 ps, skew 79.0 ps.

``make signoff`` at 105ee5b, another fresh clone, 8 threads, stopped in the
top's route: the detailed route after the stronger-driver swaps
(flow/eamt_top/route_swap.tcl) ended with DRT-1231, a pin without access
point (``u_bridge_core/stage_entry[6]$_DFF_P_/SE``), and every step after it
failed as not run (17 of 20). The same step passed in the runs at e9f10ff
and 34edc8b from the same flow files. The base flow's detailed routes after
repair and swaps have no retry on DRT-1231, which the ECO's routes have
(``route_details``, eco/common.tcl); that stands as an open weakness.

A setup margin on the key inputs, tried and taken out
-----------------------------------------------------

The flat misses at SS of the clean builds at 68a4216 (-3.4 ps) and 34edc8b
(-0.8 ps) lie on key inputs whose hold cells the top adds for FF; the
slice's views hold no derate, so the top reads those paths' setup inside
the slice early. 7084daa repaired the key inputs with their maximum input
delay 25 ps late, after the tree and after routing, so that the hold repair
would stop 25 ps short of setup. In a clean clone of 7084daa at 8 threads
the repair after the tree (``4_1_cts.log``) ended with hold at -87.6 ps on
``u_slice3/key_tag[6]`` and the warning RSZ-0064 (unable to repair all hold
checks within margin), setup +13.2 ps as read with the margin in place.
With the margin taken out again
(851db25), the same step on the same placement ended at hold +5.0 ps and
setup +35.0 ps. The key paths' window between FF hold and SS setup has no
room for such a margin after the tree; the 7084daa run was stopped in the
top's detailed route. 851db25 keeps its other change: the detailed routes
after the top's repair and threshold swaps (``route_repair.tcl``,
``route_swap.tcl``) go again on DRT-1231 (``route_retrying``,
flow/backend.tcl), with the wires of the nets that the message names taken
out. No run so far has needed the retry, so whether it mends the stop seen
at 105ee5b is not known.

``make signoff`` at 851db25
---------------------------

A fresh clone of 7084daa with an empty build folder, ``make signoff`` at 8
threads, moved to 5778f00 (a change in eco/ only) during the slice's route,
stopped in the top's route for the reason of the section above, moved to
851db25 and started again in the same folder: the slice's stages kept their
results, since the content of their inputs is the same at 7084daa and
851db25 (``slice_route`` PASS in 1 s), and the top ran again from its tree.
The slice's route had taken 5,234 s beside a second build at 6 threads that
was then stopped. Its sign-off runs wrote their figures with ``--record``
(runs/signoff.csv). The top's repair after routing in this run:

.. code-block:: text

   detailed route:        setup 37.1 ps, hold -1.0 ps, 20 slew violations
   repair round 1:        486 cells: setup 14.9 ps, hold 4.8 ps, 20 slew violations
   repair round 2:        188 cells: setup 18.2 ps, hold 5.3 ps, 43 slew violations
   repair round 3:        47 cells: setup 17.9 ps, hold 5.3 ps, 8 slew violations
   threshold swaps:       setup 18.1 ps, hold 5.3 ps, 6 slew violations
   stronger drivers:      3 drivers, 6 nets routed again: setup 18.1 ps, hold 5.3 ps, 0 slew violations

Sign-off figures: slice setup +32.3 ps at SS, hold +2.1 ps at FF, 43.48 mW,
SIGNOFF PASS (27 passed), as in the e9f10ff and 34edc8b runs; top setup
+18.1 ps at SS, hold +5.3 ps at FF, IR drop 1.51%, 183.01 mW, 977 of 12,671
cells SLVT (7.7%), SIGNOFF PASS (28 passed). The top's route took 4,972 s.
Flat timing of the base failed at SS by 2.1 ps, on the same kind of path as
at 68a4216 and 34edc8b, and passed at FF:

.. code-block:: text

   key1_valid (input delay 450 ps on a 528.3 ps clock reference)
   hold4819 HB4xp67 103.4, hold4218 BUFx2 36.7, hold4000 HB4xp67 107.0, input364 BUFx4 51.7
   u_slice1/input167 ... u_slice1/u_key_stage/slot[145] D: arrival 1435.7, required 1433.6 (capture clock 476.2 ps), slack -2.1 ps

   SS  setup_wns_ps = -2.1   hold_wns_ps = 19.9  insertion_max_ps = 519.8  insertion_mean_ps = 494.0  skew_ps = 55.7
   FF  setup_wns_ps = 271.2  hold_wns_ps = 4.0   insertion_max_ps = 395.6  insertion_mean_ps = 373.7  skew_ps = 49.1

Three of the five clean builds recorded here missed at SS on a key input
into one slice's key stage (68a4216 -3.4 ps, 34edc8b -0.8 ps and this one
-2.1 ps, the last two on ``keyN_valid`` into ``u_key_stage/slot[145]``);
d1a5457 and e9f10ff passed at +19.6 and +5.9 ps. The hold cells stand at the top, ahead of the slice's
pin, so they delay every register behind the pin: the hold that they
serve is a register behind ``key_valid`` other than ``slot[145]`` (the flat
reports list only the worst paths, so which one was not read), and
``slot[145]``, whose clock is early, pays for them in setup. The top cannot
put them on one branch only; the slice can, by repairing its own key
inputs' hold against its budget, so that the top needs no hold cells on
them. That change rebuilds every level and has not been made.

Hold cells for the top's own key captures
-----------------------------------------

The last section's reading of the 851db25 miss was a guess, and it was
wrong. Read on that build's sign-off results (OpenSTA on sign-off's
database, parasitics and SDC, one corner a session):

- ``key1_valid``'s three hold cells came one from each repair:
  ``hold4000`` after the tree, ``hold4218`` at global route and
  ``hold4819`` in the repair after detailed routing;
- the port buffer behind them, ``input364``, drives ``u_slice1/key_valid``
  and also ``u_counters/_08310_`` (AND3x1) into
  ``u_counters/slice[1].event_tap[0]``, one of the top's own captures of
  the keys;
- at FF, sign-off's view read 97.1 ps of hold slack at
  ``u_slice1/key_valid`` and 63.7 ps at the event tap: neither needed
  ``hold4819`` (33.6 ps at FF);
- the repair after routing set every key input's minimum input delay 28 ps
  early, for the slice views' short hold constraint (section Fourth pass).
  That shift also moved the event tap's hold, which has nothing to do with
  the slice's views: without ``hold4819`` the tap had 30.1 ps, 2.1 ps
  short of the 28 ps shift and the 5 ps margin, so the repair put an
  HB4xp67 ahead of the port buffer, where it delays the slice's pin as
  well (103.4 ps at SS).

1892a27 adds those 28 ps as hold uncertainty at the four slices' clock
pins (8 ps of the SDC and 28, ``set_clock_uncertainty -hold 36`` on
``u_slice*/clk`` around the second hold repair, then unset), so that only
captures inside the slices get them. On the same database, that setting
read 69.1 ps at the slice pin and left the event tap at 63.7 ps.

The top rebuilt from its repair after routing at 1892a27
--------------------------------------------------------

Only the top's repair after routing and the stages after it change at
1892a27. So the 851db25 build's folder was copied into a clone of 1892a27,
and those stages were run from the copy of ``5_2_route_drt.odb`` with the
recipes of ``make top-route`` (8 threads). The slice, and the top's stages
up to its first detailed route, are the 851db25 build's: their inputs have
the same content at both commits. make itself could not be used on the
copy, since a stamp then held the checkout's absolute path and reran the
slice from synthesis; b1274dc takes the path out of the stamps. The
sign-off runs ran in the clone with ``--record``, the slice's at 1892a27
and the others at 04ce340 (the commits between change eco/, the stamps and
pending text). The repair after routing:

.. code-block:: text

   detailed route:        setup 37.1 ps, hold -1.0 ps, 20 slew violations
   repair round 1:        489 cells: setup 24.1 ps, hold 4.8 ps, 21 slew violations
   repair round 2:        186 cells: setup 63.4 ps, hold 5.3 ps, 40 slew violations
   repair round 3:        46 cells: setup 41.4 ps, hold 4.9 ps, 8 slew violations
   threshold swaps:       5 cells: setup 41.4 ps, hold 4.9 ps, 5 slew violations
   stronger drivers:      3 drivers, 6 nets routed again: setup 41.3 ps, hold 4.9 ps, 2 slew violations

The sign-off run on that top (at 04ce340) failed ``electrical`` on the two
pins left, ``u_broadcast/slice_stage[1].data_q[65]`` D at 326.1 ps and
``place3196/A`` at 324.7 ps against 320 at SS, both on ``net4942``, driven
by ``wire4943`` (BUFx2): the pass had made ``wire4942``, the repeater ahead
of it, stronger, and the new wires moved the slew on. It was stopped in its
DRC check, with every other check passed but those still running. cffa2a5
runs the stronger-driver step up to three passes, each on the parasitics
of the last pass's wires, and the threshold swaps and every stage after
them ran again on the same repaired database:

.. code-block:: text

   stronger drivers, pass 1:  wire4925 BUFx2 -> BUFx4, wire4914 and wire4942 BUFx2 -> BUFx3:
                              setup 41.3 ps, hold 4.9 ps, 2 slew violations
   stronger drivers, pass 2:  wire4943 BUFx2 -> BUFx3: setup 41.4 ps, hold 4.9 ps, 0 slew violations

``key1_valid`` now runs through ``hold4218`` and ``hold4000`` only. The top
has 577 hold cells (573 at 851db25), of which 524 stand in single-fanout
chains behind the key ports (527 at 851db25), so the repair still adds about
as many; they now go where the slices' pins need them.

The results of the rebuilt top (sign-off run at cffa2a5, ``--record``):

.. code-block:: text

   top sign-off      SIGNOFF PASS, 28 passed: setup +41.4 ps at SS, hold +4.9 ps at FF, no pin over the
                     slew limit, 183.02 mW, IR drop 1.51% (VSS, at u_slice3), 977 of 12,672 cells SLVT (7.7%)
   outline, SLVT     OUTLINE PASS, VT PASS
   flat timing       FLAT PASS
     SS  setup_wns_ps = 23.3   hold_wns_ps = 19.9  insertion_max_ps = 520.1  insertion_mean_ps = 494.4  skew_ps = 53.6
     FF  setup_wns_ps = 290.9  hold_wns_ps = 4.0   insertion_max_ps = 395.8  insertion_mean_ps = 374.1  skew_ps = 47.7

The worst flat path at SS is now a broadcast stage into
``u_slice0/u_table_writer/copy`` (+23.3 ps); no key input is among the
reported paths. The slice's sign-off run in the same clone (at 1892a27)
gave the figures of the 851db25 build again (setup +32.3 ps, hold +2.1 ps,
43.48 mW, SIGNOFF PASS with 27 passed).

Repair after routing on the changed nets only
---------------------------------------------

Until 95fc088 each round of the top's repair after routing took every
net's wire out and routed the whole top again, so the rounds moved setup
and slew both ways. Routing only the changed nets had once left 344,754
violations at 90% of the router's first pass. The cause was the extraction
in the same session: ``extract_parasitics`` rewrites every routed wire of
the block it reads, drops the router's patches and leaves zero-length
segments (257,373 path entries before, 13,070 after, and all 19,821 patch
rectangles gone on the first detailed route), and the next detailed route
took the kept wires as they stood. Reproduced with the installed OpenROAD:

.. code-block:: text

   Completing 90% with 393512 violations.
   Completing 100% with 409757 violations.
   Error: checkConnectivity break, net key2_addr[45]
   Segmentation fault

Extraction now runs in a session of its own on the written database
(flow/eamt_top/route_extract.tcl), and a round takes out only the wires of
new nets, of nets whose pins changed, and of nets on new, resized or moved
cells; ``global_route -end_incremental`` gives them guides and the
detailed router routes them over the other wires. Both scripts ran on the
first detailed route of the relC build's top (inputs as at cffa2a5), the
new one at 4 threads with the 28 ps of hold uncertainty of that commit:

.. list-table::
   :header-rows: 1

   * - round
     - every net routed again (relC's own run, 8 threads)
     - changed nets only (95fc088's script)
   * - before round 1
     - setup +37.1 ps, hold -1.0 ps, 20 slew pins
     - the same
   * - round 1
     - 489 cells, 12,581 nets, 0 violations: +24.1 ps, +4.8 ps, 21 pins
     - 489 cells, 978 nets, 0 violations: +36.7 ps, +5.3 ps, 44 pins
   * - round 2
     - 186 cells, 13,313 nets: +63.4 ps, +5.3 ps, 40 pins
     - 164 cells, 395 nets: +29.4 ps, +5.3 ps, 29 pins
   * - round 3
     - 46 cells, 13,617 nets: +41.4 ps, +4.9 ps, 8 pins
     - 32 cells, 92 nets: +27.0 ps, +5.3 ps, 2 pins
   * - stage
     - about 47 minutes
     - 40 minutes

Each round's detailed route ended with no violation and no antenna
violation. The threshold swaps after it mended the 2 slew pins left
(336.6 and 336.4 ps against 320) with one cell, at setup +27.0 ps and hold
+5.3 ps. Most of a round's time is the router's first two passes, which
sweep the whole die however few nets are open. In rounds 2 and 3, 72 and
28 nets outside the selection also had no wire before the detailed route
and were routed; what took their wires out was not found. Sign-off, flat
timing and the later stages did not run on this result; the build below
runs them with the final scripts.

The top built at a84e695
------------------------

The first of the two builds of runs/repeatability.rst (Two builds at
a84e695) is the first top with the slice views that carry the slice's
derates, without the 28 ps of hold uncertainty at the slices' clock pins,
and with the repair after routing on the changed nets only. Its repair:

.. list-table::
   :header-rows: 1

   * - round
     - cells added or resized
     - nets routed
     - setup / hold (ps)
     - slew pins
     - time
   * - before
     -
     -
     - +87.0 / -15.4
     - 43
     -
   * - 1
     - 315
     - 626, 0 violations
     - +83.6 / -1.0
     - 17
     - 9.0 min
   * - 2
     - 105
     - 293, 0 violations
     - +75.1 / -0.2
     - 22
     - 11.9 min
   * - 3
     - 40
     - 96, 0 violations
     - +44.9 / -0.2
     - 0
     - 10.3 min

The threshold swaps then moved no cell, and the stage ended at setup
+44.9 ps and hold +0.8 ps in the flow's own analysis with no slew pin.
The slice's sign-off on its new views and flat timing through both levels
(``bash scripts/flat_timing.sh`` on the sign-off runs' results, not recorded):

.. code-block:: text

   eamt_slice   SIGNOFF PASS, 28 passed: setup +32.3 ps, hold +2.1 ps, 43.48 mW
   flat timing  FLAT PASS
     SS   setup +15.3 ps, hold +19.9 ps, insertion at most 536.3 ps, skew 79.6 ps
     FF   setup +297.1 ps, hold +4.0 ps, insertion at most 413.8 ps, skew 74.7 ps
   eamt_top     SIGNOFF PASS, 29 passed: setup +44.9 ps, hold +0.9 ps, 183.01 mW,
                no DRC marker (244 of 1,218 windows)

The hold margin is thin. The worst hold path at FF is ``scan_in[11]``
through its port buffer into ``u_slice2/scan_in[3]``, whose hold constraint
in the derated FF view is 123.3 ps. The repair's hold passes left 23 and 13
endpoints short of their 5 ps margin in rounds 2 and 3 (RSZ-0064), at
-0.2 ps in the flow's own analysis, and sign-off read +0.9 ps.
