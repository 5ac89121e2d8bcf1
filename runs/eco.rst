ECO revision
============

The sections follow in the order the runs were made. Release 1.0's ECO
revision is the section "ECO of the top on the clean-checkout base"; the
last section, "ECO of the top with the other nets held", records the route
that followed it. The earlier sections ran on earlier base databases and
record how the scripts came to be as they are.

ECO revision on the previous base databases
-------------------------------------------

The ECO revision is made by scripts on the base revision's routed databases
(``make eco``, eco/eco.mk). The slice's script (eco/eamt_slice/eco.tcl) repairs
the slice to the ECO column of the port budgets. The top's script
(eco/eamt_top/eco.tcl) moves the result pins to the east half of the north
edge, puts LVT repeaters on the result routes, repairs to 550 ps on keys and
500 ps on results, and eco/route.tcl routes the level again, fills it and
writes its database, netlist and parasitics. The stock GDS step and, for the
slice, its LEF and Liberty views follow. Every run below was made on copies of
the previous routed databases, those of the be1f964 runs (slice
runs/slice_backend.rst, top runs/top_backend.rst), with those runs' sign-off
parasitics, and not on the base revision that is being rebuilt. The figures
therefore show the scripts at work, not the ECO revision's closure. The RTL and
tests are unchanged, so eco/ holds no patch.

Inputs: ``ECO_BASE`` (routed databases), ``ECO_BASE_SIGNOFF`` (their sign-off
parasitics) and ``ECO_BUILD`` (outputs) pointed at copies in a scratch folder.

Slice
-----

At the ECO budgets (600 ps on keys, 750 ps on results) the previous slice misses
on its result ports. The worst path runs from the reset register through the
gate ahead of the result flops, which the RTL change recorded in the
specification's RTL freeze section has since taken out, so the rebuilt base
slice should leave the script little to do. With the flops, macros and clock
tree held, the resizer sized and buffered the result paths:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -227.547 |    -1724.2 |    -1456.2 |     21 | res_valid
    final |       2 |      98 |        9 |      0 |     4 |    +0.0% | -138.115 |    -1324.3 |     -918.8 |     15 | res_hairpin
   [INFO RSZ-0059] Removed 2 buffers.
   [INFO RSZ-0040] Inserted 9 buffers.
   [INFO RSZ-0051] Resized 98 instances: 63 up, 0 up match, 0 down, 35 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

These figures are of the previous slice, which the ECO revision no longer
starts from.

On the signed-off base slice (the database of the run recorded in
runs/slice_backend.rst, third run), ``make eco-slice`` with the base run's
sign-off parasitics finds nothing to mend, and the ECO database is the base's:

.. code-block:: text

   base: results 34.3 ps, keys 67.8 ps
   base: all paths, worst setup 34.3 ps, worst hold 4.0 ps
   ECO: results 34.3 ps, keys 67.8 ps
   changed 0 of 28974 standard cells


Top
---

The result pins move to the east half of the north edge in the order of
Interface, Result pins of the ECO revision (x from 105.936 to 208.656 um on
M7), and the 15 M7 blockages that kept the tracks free over the east third of
the slices are taken out. Each result bit of ``u_slice0`` to ``u_slice2`` gets
an LVT repeater (``BUFx4_ASAP7_75t_L`` before sizing) in the channel just
north of its slice at the x of its pin, and ``u_slice0``'s and
``u_slice1``'s bits a second one in the channel between ``u_slice2`` and
``u_slice3``. The channels lie at y = 180.09, 309.69, 439.29 and 568.89 um, so
no span between repeaters is longer than 259.2 um, and each span runs straight
north on one M7 track. That is 720 repeaters. The resizer then sized them and
the key paths, with only the key and result nets free to change:

.. code-block:: text

   [INFO FLW-0986] 720 result repeaters in the channels, channels at y = 180.09 309.69 439.29 568.89 um
   [INFO FLW-0985] 1880 result nets and 2283 key nets free to change
   [INFO RSZ-0040] Inserted 1 buffers.
   [INFO RSZ-0051] Resized 382 instances: 178 up, 204 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

The keys miss by about 190 ps already at the base layout, from the two HB4
delay cells that the earlier top's repair put on every key input against a
stale slice view (runs/top_backend.rst). The repair runs without buffer
removal, so that the planned repeaters stay, and so it leaves those delay cells
too, and sizing alone does not recover the miss. A first run with removal took
568 of them out and left the keys at -192.6 ps on the same estimates. The results miss because the previous slice view
gives about 700 ps from its clock pin to the result pins, against the 450 to
500 ps that the specification's budget leaves after the route.

Top
---

The top's script has been run on the previous routed top only. Its slack and
changed-instance figures are not recorded here, because the base top is being
rebuilt on the signed-off slice and the ECO revision's top has to start from
that database.


Routing
~~~~~~~

Four global routes of the top failed before one passed, each diagnosed from
its congestion report.

.. list-table::
   :header-rows: 1

   * - attempt
     - overflow
     - cause
   * - repeaters where the resizer put them, wires of the changed nets taken
       out
     - 13,935, mostly M3
     - the repeaters stayed in the east channel, so three buses ran up its
       vertical tracks
   * - repeaters in the channels at the pins' x, the same session
     - 13,297
     - the router counted the guides it had loaded for the resizer as demand
       beside the new routes
   * - the same, every wire taken out, routers in a fresh session
     - 12,335
     - the router gives the slices no capacity on any layer, M7 included,
       although their abstract blocks only M1 to M6 (deleting the four slices
       raised its M7 resource from 772,223 to 2,928,356; dropping their M6
       blockage or the M7 straps did not)
   * - spans across a slice taken off the global route, with guides of their
       own on M7
     - 0
     -

The detailed router rips up and routes every net in its first pass even when
the other nets keep their wires, so eco/route.tcl routes the whole level in a
session of its own, as the base flow does. That costs the base revision's
routing time on every ECO run.

Changed instances
-----------------

``scripts/eco_count.sh`` counts added, resized, moved and removed standard
cells against the routed start, with taps, fill and decap left out of the
denominator, and fails on any changed flop or macro. ``make eco-count-bad``
resizes 869 cells and moves one flop of a copy of the slice, and the count
fails on both (870 of 28,974, 3.00% against 2%).

.. list-table::
   :header-rows: 1

   * - level
     - changed
     - allowance
   * - ``eamt_slice``
     - 0 of 28,974 standard cells (0.00%)
     - 2%
   * - ``eamt_top``
     - not yet run on the rebuilt base
     - 10%


Sign-off
--------

``signoff run signoff/eamt_slice_eco.toml -D eco=<ECO folder>`` on the slice's
ECO database, 28 minutes at 5 cores:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 187 s
   PASS  slack        36 of 36 items passed, 196 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for eamt_slice-eco: run once with --record, and commit it
   SIGNOFF FAIL eamt_slice-eco (not signed off): 29 passed; failed: record

Every check but ``record`` passed, ``frozen`` against the base slice's routed
database among them. The run was made without ``--record``, so the record check
failed; it stands in signoff/pending until a recorded run. The top's ECO
configuration has not been run.


Not run or not met
------------------

The top's ECO revision on the rebuilt base top, its sign-off, flat timing of
the ECO revision (``make flat-timing-eco``) and its hand-off views are not run.


ECO of the top on the rebuilt base
----------------------------------

The top's ECO (``make eco-top`` at 4 threads) on the base top rebuilt at
2f6aba6 stopped at its whole-level global route with GRT-0116 and 4,987 of
overflow (M3 2,530, M2 1,424, M5 395, M4 279, M7 206, M6 153), with the base
revision's strip settings applied in ``eco/route.tcl``. The ECO's route no
longer applies them, and the ECO ran again on the same base (``make eco-top``
at 6 threads), to GDS:

.. code-block:: text

   base: u_slice0 results 221.9 ps, keys 27.6 ps, key hold 11.8 ps
   base: u_slice1 results 224.0 ps, keys -2.7 ps, key hold 11.7 ps
   base: u_slice2 results 217.6 ps, keys 3.3 ps, key hold 14.8 ps
   base: u_slice3 results 207.0 ps, keys -25.9 ps, key hold 18.2 ps
   base: all paths, worst setup -25.9 ps, worst hold 2.2 ps
   ECO: u_slice0 results 91.2 ps, keys 25.4 ps, key hold 23.1 ps
   ECO: u_slice1 results 168.9 ps, keys 31.1 ps, key hold 18.4 ps
   ECO: u_slice2 results 146.9 ps, keys 57.5 ps, key hold 25.4 ps
   ECO: u_slice3 results 168.5 ps, keys 8.0 ps, key hold 31.7 ps
   ECO: all paths, worst setup 8.0 ps, worst hold 2.5 ps
   M7 blockages taken out: 15
   u_slice0 bus on the north edge from x = 182.800 to 208.656 um
   u_slice1 bus on the north edge from x = 156.816 to 182.672 um
   u_slice2 bus on the north edge from x = 130.704 to 156.624 um
   u_slice3 bus on the north edge from x = 105.936 to 130.576 um

"base" is the rebuilt base top read against the ECO budgets (results at 500 ps
and keys at 550 ps output and input delay) before any change; "ECO" is the
routed ECO database with its own extraction. ``make eco-count``:

.. code-block:: text

   ECO PASS build/eco/eamt_slice/6_final.odb: 0 changed (0 added, 0 resized, 0 moved, 0 removed) of 28974 standard cells, 0.00% against at most 2%; flops and macros unchanged
   ECO PASS build/eco/eamt_top/6_final.odb: 723 changed (720 added, 3 resized, 0 moved, 0 removed) of 12239 standard cells, 5.91% against at most 10%; flops and macros unchanged

The ECO top's sign-off run (``signoff run signoff/eamt_top_eco.toml -D base=build/flow
-D eco=build/eco -D signoff=build/signoff``, -j 6) ended SIGNOFF FAIL: 17 checks
passed and 14 failed. The first lines of the failures read:

.. code-block:: text

   fail SS: 720 of 14084 loaded nets have no or partial parasitics (unrouted or open?): eco_repeater_0, eco_repeater_1, eco_repeater_2, eco_repeater_3, eco_repeater_4 and 715 more
   fail slew/func/SS: 107 pins over; worst u_broadcast/slice_stage[2].data_q[63]$_DFF_P_/D 0.4978 ns (at most 0.32)
   fail rules/Short/M6: 2 in .../routing/violations.txt: VDD and net3296 at 12.809 295.824 um, inst:u_slice1 and net3296 at 12.270 295.824 um
   fail shorts: 1 shorts: VDD to net3296
   fail eamt_slice: no run of its own has judged this GDS; see 'signoff help levels'

The ECO's 720 repeaters have no parasitics in sign-off's extraction, so the
ECO's own slack figures above rest on an extraction that sign-off does not
reproduce; without the strips' settings the stage nets detour again (107 slew
pins); one net shorts to VDD at ``u_slice1``'s west edge. None of these has
been mended, and flat timing of the ECO revision (``make flat-timing-eco``) has
not been run.


ECO of the top on the base of this machine's runs
--------------------------------------------------

The repeater nets had no parasitics in the last sign-off run of the top's
ECO. Each new net carried its repeater's name, which a Verilog module cannot
hold for a wire and an instance at once, and that is the likely cause:
``insert_repeater`` (eco/common.tcl) now names the new net ``NAME_in``.

Two routes of the top's ECO were tried, each on a top of this session's
flow. Neither reached a clean top:

- Global route of the changed nets only, over the base's guides
  (``global_route -start_incremental`` before the edits,
  ``-end_incremental -allow_congestion`` after them, every wire taken out,
  the detailed router along the kept guides), as the base flow's repair
  after routing does. The router stood at 174,648 violations at 80% of its
  first pass when the database was routed in a session of its own, and at
  60,787 at 40% in the same session as the global route. Both runs were
  stopped. The base flow's repair, with the same steps, ends clean, so the
  difference lies in what the ECO changes (result pins moved onto M7 at the
  north edge, 720 repeaters, the M7 blockages taken out); it is not settled.
- The whole-level global route of ``eco/route.tcl`` with the strips'
  reduced M3 and M5 on the west strip alone (the result buses rise in the
  east strip). On the top of 74a4a46's flow (``make eco-top`` at 4 threads
  into a scratch folder) it routed globally with no overflow and at GDS:

  .. code-block:: text

     ECO: u_slice0 results -382.2 ps, keys 29.8 ps, key hold 11.7 ps
     ECO: u_slice1 results -156.8 ps, keys 9.7 ps, key hold 8.8 ps
     ECO: u_slice2 results 101.8 ps, keys 27.3 ps, key hold 30.8 ps
     ECO: u_slice3 results 191.4 ps, keys 25.5 ps, key hold 34.1 ps
     ECO: all paths, worst setup -382.2 ps, worst hold -5.6 ps
     changed 724 of 12119 standard cells

  The worst path runs through the second span of ``res0_addr[6]``: its
  repeater drives 39.0 fF with 152.1 ps of slew and 548.3 ps of delay at SS,
  so the span did not follow its M7 guide. The detailed router also ended
  with the short that the earlier ECO run had: ``net3296`` (from
  ``place3297`` in the west strip to ``u_slice3``'s stage ``target_q[0]``) on
  M6 at x 10.8 to 14.0 um, y 295.8 um, into ``u_slice1``'s edge and its VDD.
  The new repeater nets had parasitics in the ECO's own extraction (720 of
  720 in its SPEF).

The top's ECO script therefore routes as it did on the 2f6aba6 base, with the
new names of the repeater nets. On this build's base top (d1a5457's flow,
``make eco-top`` at 4 threads), read against the ECO budgets before the
change and after it with the ECO's own extraction:

.. code-block:: text

   base: u_slice0 results 233.0 ps, keys 5.0 ps, key hold 31.3 ps
   base: u_slice1 results 233.0 ps, keys 1.9 ps, key hold 30.8 ps
   base: u_slice2 results 235.2 ps, keys -14.8 ps, key hold 30.5 ps
   base: u_slice3 results 224.7 ps, keys -10.8 ps, key hold 32.1 ps
   ECO: u_slice0 results -376.1 ps, keys -1.6 ps, key hold 41.8 ps
   ECO: u_slice1 results -151.1 ps, keys 1.8 ps, key hold 37.5 ps
   ECO: u_slice2 results 86.8 ps, keys 14.1 ps, key hold 33.9 ps
   ECO: u_slice3 results 178.9 ps, keys 8.8 ps, key hold 37.9 ps
   ECO: all paths, worst setup -376.1 ps, worst hold -6.5 ps

The worst span again ran on M3: the east part of ``u_slice0``'s bus lies
beyond the slices' east edge (x 199 to 208.7 um), where the rule that gives a
span its own M7 guide did not reach, and the global router took M3 in the
east strip (``eco_repeater_13_in``: 259 um of M3). The rule now reaches the
die's east edge, over the kept M7 tracks of the east channel (9a69524). The
ECO again, same base and threads:

.. code-block:: text

   ECO: u_slice0 results -166.7 ps, keys -1.8 ps, key hold 41.9 ps
   ECO: u_slice1 results -142.8 ps, keys 1.6 ps, key hold 37.6 ps
   ECO: u_slice2 results 86.3 ps, keys 13.9 ps, key hold 34.0 ps
   ECO: u_slice3 results 179.6 ps, keys 8.6 ps, key hold 38.1 ps
   ECO: all paths, worst setup -166.7 ps, worst hold -8.4 ps
   ECO PASS build/eco/eamt_top/6_final.odb: 724 changed (722 added, 2 resized, 0 moved, 0 removed) of 12357 standard cells, 5.86% against at most 10%; flops and macros unchanged
   ECO PASS build/eco/eamt_slice/6_final.odb: 0 changed (0 added, 0 resized, 0 moved, 0 removed) of 28974 standard cells, 0.00% against at most 2%; flops and macros unchanged

The spans now run on M7 (``eco_repeater_143_in``: 258.2 um of M7), but a
BUFx4 repeater drives each 258 um span with 45.7 fF at 338.4 ps at SS
(``res0_addr[71]``), where the ECO's estimate at global route, with M7
wires by the platform's per-unit values, had u_slice0's results at +3.1 ps.
The repeaters are too weak or too far apart for the extracted M7: a repeater
in every channel (129.6 um apart) or a stronger cell is the next change, not
yet made. The detailed router kept the M6 short of ``net3296`` at
``u_slice1``'s west edge, and the key inputs miss by 1.8 ps at u_slice0: the
base's hold buffers on the keys (repaired 28 ps early, runs/top_backend.rst)
cost the ECO's key setup.

Its sign-off run (``make eco-signoff`` split: ``signoff run
signoff/eamt_slice_eco.toml`` then ``signoff run signoff/eamt_top_eco.toml``,
each with ``-D base=build/flow -D eco=build/eco -D signoff=build/signoff``):
the slice's ECO revision ends SIGNOFF PASS (30 checks; setup +32.3 ps at SS,
hold +2.1 ps at FF); the top's ends SIGNOFF FAIL, 26 checks passed, among
them ``parasitics`` (the renamed repeater nets are annotated), ``frozen``,
``levels``, ``drc`` on the merged GDS (2,694 s), ``ir`` and ``gatesim``:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 186 pins over; worst eco_repeater_89/A 0.6268 ns (at most 0.32), eco_repeater_147/A 0.6231 ns
   FAIL  slack        output_setup/func/SS: -0.18033 ns, u_slice0/res_addr[71] to res0_addr[71]; 162 of 632 endpoints miss
                      hold/func/FF: -0.00837 ns, u_bridge_core/stage_index[2]$_DFF_P_/QN to u_staging/u_staging_high/u_sram/addr_in[2]; 12 of 6469 endpoints miss
   FAIL  lvs          shorts: 1 shorts: VDD to net3296
   FAIL  routing      rules/Short/M6: VDD and net3296 at 12.938 295.824 um, inst:u_slice1 and net3296 at 12.398 295.824 um
   ERROR record       runs/signoff.csv has no row for eamt_top-eco: run once with --record, and commit it

The slews are the inputs of the span repeaters (the 258 um M7 spans); the
hold misses lie inside the top's own logic, at the staging SRAM's address,
where the ECO's whole-level route moved wires that the ECO did not change.
Flat timing of the ECO revision (``make flat-timing-eco``) was not run.

``make flat-timing-eco`` on those two sign-off runs' results then ran:

.. code-block:: text

   SS  setup_wns_ps = -175.4  hold_wns_ps = 19.9  insertion_max_ps = 473.8  insertion_mean_ps = 433.8  skew_ps = 56.3
   FF  setup_wns_ps = 7.8     hold_wns_ps = -8.4  insertion_max_ps = 343.8  insertion_mean_ps = 323.6  skew_ps = 40.2
   FLAT FAIL flat timing of build/signoff/eamt_top-eco and build/signoff/eamt_slice-eco

Insertion fell by 64.6 ps at SS from its base (538.4 ps): the clock cells are
frozen, but the ECO's whole-level route, without the strips' settings, routed
the clock legs again. This supports the reading that the strips' settings
pushed the base's clock legs off M5 in the west strip (runs/top_backend.rst),
and it breaks the ECO revision's requirement that insertion and skew stay as
the base has them.


ECO of the top on the clean-checkout base
------------------------------------------

The base revision was rebuilt by ``make signoff`` from a clean checkout of
e9f10ff (README.md, Targets and results). Three changes to the top's ECO
followed from the runs above and from one on this base:

- **Shorter spans.** A result repeater now stands in every channel until at
  most 140 um are left to the north edge (eco/eamt_top/eco.tcl), in place of
  every other channel with spans up to 259.2 um. ``u_slice0``'s bits get
  repeaters at y = 180.09, 309.69 and 439.29 um, ``u_slice1``'s at 309.69
  and 439.29 um and ``u_slice2``'s at 439.29 um; the longest span is 135.3 um,
  from the last channel to the north edge. A span's wire delay goes with its
  resistance times its capacitance, both half as large at half the length.
  That is 864 repeaters, 144 more than before.
- **No track blockages.** The blockages of every other M7 track over the
  result buses (the section before) stay as ``ECO_GAP_BLOCKAGES=1``; with
  them the detailed router did not converge on the second build's base. The
  whole-level route runs with the default 64 iterations.
- **Guides of their own for the result spans only.** A first ECO on this
  base, at 6 threads in a scratch folder with the flow's own extraction in
  place of the sign-off run's, routed to 12 violations after 64 iterations,
  all on one net: ``net3384``, from ``place3385`` in the west strip
  (x 8.4 um, y 325.6 um) to ``place3384`` (x 26.2 um, y 176.6 um). It
  crosses ``u_slice1``, so the span rule in eco/route.tcl had given it a
  column guide on M7 and, at each end, a guide on every layer from one pin's
  x to the other's, which at its driver lay across ``u_slice2``. The router
  followed that guide on M6 into the slice (shorts with the slice's blockage,
  VDD and VSS at x 10.8 to 25.1 um, y 322.4 to 328.2 um). Routing the net
  again with the same guides gave 28 violations. The rule now takes only
  the result buses' nets; other nets that cross a slice go to the global
  router, which gives the slices no capacity and keeps them in the strips.
  The M6 short of the runs before (``net3296`` at ``u_slice1``'s west edge)
  was likely of the same kind; its guides were not read. One round of
  routing again the nets left in violation stays in the script.

The ECO run inside ``make signoff`` at e9f10ff was stopped by hand in its
detailed route (at iteration 6, 28 violations) together with the scratch run,
whose route had the same command line; the four steps after it were not run.
``make signoff-eco`` then ran the ECO revision's steps again on that run's
base results. At 822c326 the top's route ended with no violation, but its
finishing session stopped at its first line (``FLOW_DIR`` was not passed to
it; 2ff068b passes it). Two runs after it were stopped by hand within their
first minutes, one for the setup margin below and one because a sign-off run
of the stopped run still wrote into the same folder; the third, at 06b2cf7,
is the one recorded.

Two further changes went in before that run, each from this base's figures:

- **Hold cells off the key paths.** Read against the ECO budgets before any
  change, this base top missed the keys' setup by 42.6 to 81.5 ps
  (``key2_valid``: HB4xp67, BUFx2 and HB4xp67 on its input, 242 ps at SS,
  with 93.5 ps of hold slack at FF). The script takes the resizer's hold
  cells off every key path that misses setup at SS (226 cells) and repairs
  hold again as the base flow repairs the key inputs: minimum input delay
  28 ps early, 5 ps margin (15 hold buffers).
- **A setup margin of 50 ps** in the repair before routing, since the M7
  estimates leave out the spans' coupling. It resized no cell; its log
  says only that it could not repair every setup miss (RSZ-0062), and why
  was not read further.

``make signoff-eco`` at 06b2cf7, steps as its summary gives them:

.. code-block:: text

   base: u_slice0 results 238.5 ps, keys -69.9 ps, key hold 36.9 ps
   base: u_slice1 results 239.0 ps, keys -77.1 ps, key hold 37.4 ps
   base: u_slice2 results 224.2 ps, keys -81.5 ps, key hold 36.3 ps
   base: u_slice3 results 219.6 ps, keys -42.6 ps, key hold 39.2 ps
   base: all paths, worst setup -81.5 ps, worst hold 5.2 ps
   ECO: u_slice0 results -7.1 ps, keys 12.5 ps, key hold 34.7 ps
   ECO: u_slice1 results 42.6 ps, keys 16.6 ps, key hold 31.1 ps
   ECO: u_slice2 results 108.8 ps, keys 11.5 ps, key hold 34.1 ps
   ECO: u_slice3 results 179.5 ps, keys 14.7 ps, key hold 36.6 ps
   ECO: all paths, worst setup -16.9 ps, worst hold -0.6 ps
   M7 blockages taken out: 15
   u_slice0 bus on the north edge from x = 182.800 to 208.656 um
   u_slice1 bus on the north edge from x = 156.816 to 182.672 um
   u_slice2 bus on the north edge from x = 130.704 to 156.624 um
   u_slice3 bus on the north edge from x = 105.936 to 130.576 um
   cells added: 879
   cells resized: 0
   cells moved: 0
   cells removed: 226
   changed 1105 of 12597 standard cells
   ECO PASS build/eco/eamt_slice/6_final.odb: 0 changed (0 added, 0 resized, 0 moved, 0 removed) of 28974 standard cells, 0.00% against at most 2%; flops and macros unchanged
   ECO PASS build/eco/eamt_top/6_final.odb: 1105 changed (879 added, 0 resized, 0 moved, 226 removed) of 12597 standard cells, 8.77% against at most 10%; flops and macros unchanged

Each repeater stands at the x of its bit's north-edge pin, and each span's
guide is a 1.2 um wide M7 column at that x, within which the detailed router
picks the track (eco/eamt_top/eco.tcl, eco/route.tcl; result_pins.tcl in the
ECO folder gives the pins). The whole-level detailed route ended with
no violation. The keys now meet
the 550 ps budget at every slice, and ``u_slice0``'s results are 159.6 ps
better than with repeaters in every other channel (-7.1 against -166.7 ps on
the second build's base). Its sign-off run (``eco_top_signoff``, 1,705 s)
ended SIGNOFF FAIL with 27 checks passed, ``routing``, ``lvs``, ``drc``,
``frozen``, ``equiv``, ``ir`` and ``parasitics`` among them, and two failed:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 79 pins over; worst u_broadcast/slice_stage[1].data_q[71]$_DFF_P_/D 0.5117 ns (at most 0.32), place3214/A 0.5114 ns
   FAIL  slack        setup/func/SS: -0.016854 ns, u_broadcast/out_entry[94]$_DFF_P_/QN to u_broadcast/slice_stage[3].data_q[94]$_DFF_P_/D; 3 of 6609 endpoints miss
                      output_setup/func/SS: -0.015729 ns, u_slice0/res_tag[2] to res0_tag[2]; 5 of 632 endpoints miss

Hold at FF passed (+2.3 ps). The setup and slew misses inside the top lie on
the broadcast stage nets, which the whole-level route laid without the base
flow's strip settings (flow/eamt_top/strips.tcl): from ``place3284`` one such
net carries 51 fF and took 190 ps of wire at SS. Its span repeaters were
BUFx6f, each 104 ps a span on 35 fF at SS.

Flat timing of that ECO revision (its ``flat_timing_eco`` step):

.. code-block:: text

   SS  setup_wns_ps = -25.5  hold_wns_ps = 19.9  insertion_max_ps = 473.2  insertion_mean_ps = 434.5  skew_ps = 79.2
   FF  setup_wns_ps = 140.6  hold_wns_ps = 2.3   insertion_max_ps = 344.3  insertion_mean_ps = 324.3  skew_ps = 54.9
   FLAT FAIL flat timing of build/signoff/eamt_top-eco and build/signoff/eamt_slice-eco

Insertion and skew stay within 595 and 100 ps, but not as the base has them
(538.2 ps and 67.6 ps at SS): the whole-level route routes the frozen clock
cells' wires again, and the clock legs came out 65 ps faster at SS, as on
the second build's base. Its ``handoff`` step wrote both revisions (HANDOFF
PASS, 44 views).

Where the top's ECO stands
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ECO revision is not signed off. Its best run is the one above
(``make signoff-eco`` at 06b2cf7): keys met, routing, LVS, DRC, ``frozen``
and ``equiv`` passing, 8.77% of the top's cells changed against 10%, and
three misses, each in signoff/pending:

- setup at SS, -16.9 ps inside the top (broadcast stage nets) and -15.7 ps
  on ``u_slice0``'s results;
- 79 pins over the slew limit at SS on the broadcast stage nets;
- flat timing -25.5 ps at SS, with insertion and skew moved from the base's.

The runs that led here, each on its own cause:

.. list-table::
   :header-rows: 1

   * - attempt
     - worst figure
     - what stopped it
   * - BUFx4 repeaters in every other channel (259 um spans), whole-level route, second build of d1a5457's flow
     - results -180.3 ps at sign-off, one M6 short
     - span coupling (63 of 69 fF to the neighbouring spans); the short from a west-strip net's guide across a slice
   * - non-default rule of three times the M7 spacing on the spans, other nets held
     - 715 router violations, stopped
     - 26 to 36 minutes a detailed-route iteration
   * - every other M7 track blocked over the buses, held nets or whole level
     - 66 to 130 router violations
     - the router's guide-tile iteration hung (21 GB, one thread) or stopped with signal 6
   * - BUFx6f repeaters in every channel (spans of 135 um at most), spans' guides for the result nets only, key hold cells taken off, 06b2cf7
     - setup -16.9 ps, results -15.7 ps, 79 slew pins, flat -25.5 ps
     - the whole-level route lays the stage nets and the clock legs without the base's strip settings

All four route the whole level again, as the base flow does, because the
detailed router reroutes every net in its first pass. What the whole-level
route moves, the stage nets and the clock legs, is what remains: with the
base's strip settings applied the ECO's global route overflowed (4,987 on
the 2f6aba6 base), and holding the unchanged nets as special wires ended in
a crash of the detailed router. The method that keeps every other wire as
it is, a scratch session from the DEF in which the held nets are special and
the changed nets' routes are spliced back into the patched DEF, has not been
tried.

A trial after the 06b2cf7 run, with BUFx12f repeaters and one repair round
(``repair_design``, setup and hold repair on the routed wires' extraction,
then the level routed again) after the first detailed route, ran in a scratch
folder from uncommitted scripts. Its first detailed route, which with BUFx6f
repeaters had ended clean, stood at 105 to 113 violations from its third
iteration on, then at 209 and 191 by its twentieth, about a minute an
iteration, and was stopped before its repair round; the wider repeaters are the likely cause, but the violations
were not read. Its scripts are not in this checkout.





ECO of the top with the other nets held
---------------------------------------

The last attempt of the table above was followed by the method that the
table lists as untried: only the nets that the ECO touched are routed, and
every other net keeps the base revision's wires. The trials below ran on the
ECO placement of ``make signoff-eco`` at 06b2cf7 (the release base's
``eco_placed.odb``: 864 repeaters, 226 key hold cells taken out, 1,470 nets
without wires), at 6 threads, with the scripts of 105ee5b before their last
comments.

How the nets are held (``eco/route.tcl``, ``ECO_ROUTE_MODE=held``):

- the ECO database is written as DEF, and a second session reads it with the
  LEFs that the database was built from; there every routed signal net, the
  clock and stage nets among them, becomes special with its wire's shapes as
  special shapes, and loses its own wire (``hold_routed_nets``);
- both routers run on the 1,470 changed nets only; a held net named in a
  violation would be let go and routed in a further round (``unhold_nets``),
  which none of the runs below needed;
- the routed nets' wires are written as the wire decoder reads them
  (``write_routed_wires``) and re-encoded in the ECO database itself
  (``eco/splice.tcl``, ``splice_wires``), which keeps its hierarchy and
  everything else that DEF does not carry. Written and spliced back into
  the same database, all 12,898 routed nets came out shape for shape as they
  were (a scratch check, not a committed test).

Two ways of holding were tried first and crashed, which is why the routing
runs in a block of its own:

.. list-table::
   :header-rows: 1

   * - held nets in the ECO database's own session
     - what happened
   * - special shapes and the nets' own wires (the earlier held mode)
     - detailed router stopped with signal 6 at the end of its run, twice
   * - special shapes only, the nets' wires detached
     - routed to 0 violations in 6 iterations (3 min 47 s), then signal 6
       (``corrupted size vs. prev_size``) as it wrote its results
   * - the block read from DEF into that session's database
     - signal 11 in the detailed router's pin access, before routing

Routed in the scratch block and spliced back:

.. list-table::
   :header-rows: 1

   * - result spans
     - detailed route
     - ECO's own extraction at SS (results, worst of all paths)
   * - no track blockages
     - 0 violations after 6 iterations, about 5 minutes
     - ``u_slice0`` results -11.8 ps (``res0_tag[2]``: BUFx6f spans of
       32.8, 82.1 and 103.6 ps), worst setup -11.8 ps, hold +5.2 ps
   * - every other M7 track over the buses blocked (625 blockages)
     - 0 violations after 9 iterations, 61 minutes
     - results +50.7, +92.8, +121.5 and +171.8 ps at ``u_slice0`` to
       ``u_slice3``; keys +9.6 to +21.1 ps; worst setup +9.6 ps, hold +5.2 ps

With the other nets held, the whole-level route's two faults are gone: the
stage nets and the clock wires are the base's. The free track between
spans removes most of their coupling, which the last table's runs had found
to be most of a span's capacitance. Without the blockages a what-if
resizing in sta of the same database (no routing, not adopted) put
``u_slice0``'s results at -4.8 ps with BUFx12f on the middle spans and
+0.7 ps with BUFx12f on the middle and last spans. The blockages were taken
instead, since they need no larger cell in the channels; the BUFx12f trial
of the last section had not routed.

105ee5b makes the held mode with the blockages the top's ECO route
(``eco/eco.mk``). The slice's ECO route is unchanged (whole level, 0 cells
changed).

``make signoff-eco`` at 105ee5b on the release base (6 threads): the slice's
ECO as before (0 cells changed, SIGNOFF PASS, 28 checks); the top's ECO
routed clean in the scratch block, changed 1,105 of 12,597 cells (8.77%), and
its ECO extraction read the same figures as the trial above. Its sign-off
run ended SIGNOFF FAIL with 25 checks passed: ``slack`` (setup +15.6 ps at
SS, hold +5.2 ps at FF) and ``electrical`` passed, and four failed on two
causes found in their reports:

- 207 key input nets open (``routing``, ``lvs``, ``parasitics``; and in
  ``drc`` 117 M1 minimum-area shapes, in ``routing`` and ``lvs`` M1 spacing
  and 13 shorts to fill cells): the nets of the 226 key hold cells that the
  ECO takes out kept their base wires to the removed cells' pins, held as
  they were, so the input buffers behind them were never reached. The
  whole-level route had routed them again with everything else;
- 16 M3 rule violations in ``routing`` (corner spacing, end-of-line keep-out
  and end-of-line spacing) and 7 M3.S.6 in ``drc``, each between a result
  net's first span (from its output buffer at the slices' east edge to its
  first repeater) and a held net beside the output buffer: the router had
  reported none of them.

Its flat timing (``flat_timing_eco``) failed only on the 207 partly
annotated nets: SS setup +0.5 ps, hold +19.9 ps, FF setup +198.6 ps, hold
+2.7 ps, and insertion at most 538.3 ps at SS (mean 505.9), skew 67.6 ps,
as the base's 538.2, 505.9 and 67.6 ps, since the clock wires are the
base's.

ddb525e mends both causes: the surviving nets of the removed hold cells
lose their wires in ``eco/eamt_top/eco.tcl``, and signal nets other than
clock nets whose M1 to M4 wires come within 1 um of a cell on a net to be
routed are routed again instead of held (883 nets on this placement, by a
scratch global route).

``make signoff-eco`` at ddb525e on the same base (12 threads): 219 nets of
the removed hold cells lost their wires, and 1,460 held nets beside the
1,677 cells on the nets to be routed were let go, so 3,137 nets were routed;
the route ended clean after 7 iterations, 1,105 cells changed as before, and
the ECO's extraction read results +49.3 to +179.6 ps, keys +12.2 to
+16.1 ps, hold +5.2 ps. Its sign-off run ended SIGNOFF FAIL with 26 checks
passed: ``lvs``, ``parasitics`` and ``slack`` now passed, but

- ``routing``: 30 rule violations (corner spacing on M2 to M5, end-of-line
  keep-out and spacing on M4), now between nets that were let go and held
  nets, over the whole west strip (for example ``net1368`` and ``net1377``
  at 34.8, 45.3 um); ``drc``: 1 M2.S.6 and 16 M3.S.6;
- ``electrical``: 38 pins over the slew limit at SS (worst 412.4 ps,
  ``u_broadcast/slice_stage[1].data_q[93]``): stage nets among those let go
  were routed without the base's strip settings, as in the whole-level
  routes;

and its flat timing failed at SS by 9.6 ps, with insertion at most 523.0 ps
(skew 66.9 ps): a clock net of the stage registers
(``clknet_0_u_broadcast/slice_stage[1].data_clk``, not marked as a clock
net in the database) was among the nets let go. Letting the neighbours go
moves the boundary between new and held wires rather than removing it, so
6390f06 holds them again by default and keeps the mended hold-cell nets.

``make signoff-eco`` at 6390f06 on the same base (12 threads) had not
finished when this record was written: its slice ECO and sign-off passed as
before (SIGNOFF PASS, 28 checks; ``--release`` SIGNOFF PASS, 29 checks), and
the top's detailed route, on the 1,470 changed nets and the 219 mended key
nets, stood at 13 violations after its sixth iteration (5,859, 996, 119, 38,
14, 13), each iteration slower than the one before. Its sign-off, flat timing
and hand-off were not reached, so no figure of 6390f06's top ECO is known.

Where the held route stands: it keeps the base's stage nets and clock, so
the slack, slew and insertion misses of the whole-level routes are gone
(105ee5b), and the 207 open key nets are mended (ddb525e). What is left is
the router's blindness to end-of-line and corner rules against held
shapes, which sign-off's ``routing`` and ``drc`` checks see (16 and 7 M3
markers at 105ee5b). Not yet tried: a second scratch round that lets go only
the held nets named in sign-off's violation list is not possible inside the
flow without running sign-off's checks in it, which the project does not do;
widening the held shapes by the rules' reach (20 nm on M3) before routing,
so that the router keeps the new wires that far from them, is the next
attempt.

Keep-out boxes at the held line ends
------------------------------------

The attempt that the last section names as next, in the form that the
technology LEF's rules give (5778f00, ``held_end_keepouts`` in
eco/common.tcl, ``ECO_HELD_KEEPOUT=1`` for the top): after the global
route, each line end of a held net on M3 to M5 that lies in a guide of a
net to be routed gets a box of the held net's own, in the scratch block
only, so that the router's ordinary spacing to the box keeps the rules'
distance from the line end. On M3 (width and spacing 18 nm, ENDTOEND
31 nm, convex corner spacing 20 nm) the box reaches 13 nm beyond the end
and 2 nm to each side; on M4 and M5 (width and spacing 24 nm, EOLKEEPOUT
with 48 nm behind and beyond the end and 24.25 nm to the side, corner
spacing 40 nm) it spans 48 nm behind to 48 nm beyond the end and 1 nm to
each side. Boxes over another held net's shape, within 0.5 um of a macro or
of the die's edge are left out. M2 is left out, where such boxes could take
the access of a new cell's pins.

Trial on the flow scripts' example design (``gcd`` on ASAP7, in a scratch
folder, routed by its own flow, every eighth signal net routed again with
the rest held, 4 threads): 797 boxes at 4,438 held shapes, routed to 0
violations in six iterations, as without the boxes; that shows only that
the boxes are made and routed around, since no sign-off check was run on
it.

``make signoff`` at 851db25 (runs/top_backend.rst, ``make signoff`` at
851db25), whose ECO steps ran the scripts of 5778f00 and later, unchanged
since: the slice's ECO changed 0 of 28,974 cells (results +34.3 ps, keys
+67.8 ps by the ECO script's report), SIGNOFF PASS with 28 checks. The top's
ECO, on a base whose keys read -22.1 to -88.0 ps at the ECO budgets, took
290 key hold cells out (wires of 283 nets on them taken out), added 883
cells and changed 1,173 of 12,671 cells (9.26%, against 10%). In the
scratch block 12,637 nets were held with 228,226 shapes, 864 result spans
got guides of their own, 625 M7 tracks were blocked and 2,299 keep-out
boxes were made, none left out. The detailed route ended with 0 violations
after ten iterations (6,184, 1,080, 182, 38, 13, 12, 10, 10, 1, 0; about 80
minutes, the fifth iteration alone about 45, most of it on one thread), and
the wires of 1,746 routed nets were spliced into the ECO database; the run
was stopped in the fill and database step after it. Its sign-off,
the changed-cell count, flat timing and the hand-off of this build were not
reached, so whether the boxes mend the sign-off's routing and DRC misses is
not known.

``make signoff-eco`` at 851db25 with the keep-out boxes
-------------------------------------------------------

The same clone, ``make signoff-eco`` at 8 threads on its base results: the
top's ECO database of the run above was complete (fill, database, netlist
and parasitics written before the stop), so its step only wrote the GDS
(``eco_top`` PASS in 37 s), and the sign-off runs, the count, flat timing
and the hand-off then ran. Results:

.. code-block:: text

   eco_slice_signoff   SIGNOFF PASS, 28 passed
   eco_top_signoff     SIGNOFF FAIL, 26 passed; failed: drc, slack; open: routing
     drc       3 of 4: no marker; fails only since nothing fails under the pending row eamt_top-eco:drc
     routing   5 of 8, open under its pending row: 4 corner-spacing markers
               M2  eco_repeater_842_in and net1020 at 202.020 427.887 um
               M2  net706 and u_counters/net4947 at 7.502 431.595 um
               M3  eco_repeater_791_in and net1003 at 199.179 433.519 um
               M4  eco_repeater_814_in and net1124 at 201.178 431.796 um
     slack     setup -8.5 ps at SS, key3_valid to u_counters/slice[3].event_tap[0] D, 1 of 6,609 endpoints; hold +5.3 ps
     electrical, lvs, frozen, equiv, parasitics and the other 21 checks passed; 185.52 mW
   eco_count           slice 0 of 28,974 cells; top 1,173 of 12,671 (9.26%: 883 added, 290 removed)
   flat_timing_eco     FLAT FAIL at SS: setup -6.5 ps on the same path, hold +19.9 ps,
                       insertion at most 519.8 ps, skew 55.7 ps (base: 519.8 and 55.7); FF passed
   handoff             HANDOFF PASS

The keep-out boxes mended the DRC markers (7 M3.S.6 at 105ee5b, none
here) and took the routing markers from 16 to 4. The 4 left are
corner-to-corner spacing (20 nm on M2 and M3) between a line end and
another on a neighbouring track, diagonal to it: the M3 box reaches only
2 nm to each side, since a box that covered the next track would close
that track to every new wire that passes the held end, and M2 and M4 get
no corner box at all. Three lie within 6 um of each other near
(200, 430) um, each on the input net of a result repeater, and one between
a key net and a counter net at the west edge.

The setup miss is new: the path runs through ``hold4945`` (HB4xp67, 76.5 ps
at SS) ahead of ``key3_valid``'s port buffer and ``u_counters/hold4953``
and ``u_counters/hold4946`` (81.8 and 84.5 ps) on the branch to the event
tap, all added by the ECO's hold repair after it took the key hold cells
out. That repair set the key inputs' minimum input delay 28 ps early, for
the slice views' short hold constraint, and so repaired the top's own
captures of the keys, the counters' event taps, 28 ps too far as well. The
base flow had the same fault (runs/top_backend.rst, Hold cells for the
top's own key captures); since 62a5963 the ECO's repair, like the base
flow's since 1892a27, adds those 28 ps as hold uncertainty at the slices'
clock pins only.

The ECO on the top rebuilt at cffa2a5
-------------------------------------

The ECO steps on the top rebuilt at cffa2a5 (runs/top_backend.rst, The
top rebuilt from its repair after routing), with 62a5963's hold repair,
run in the same clone with the recipes of ``make eco-top`` (8 threads),
sign-off at cffa2a5 with ``--record``. The slice's ECO is the 851db25
build's, whose inputs are the same; its sign-off ran again in the clone
(SIGNOFF PASS, 28 passed; ``--release`` SIGNOFF PASS, 29 passed).

.. code-block:: text

   base at the ECO budgets   keys -12.2 to -22.1 ps by slice (851db25's base: -22.1 to -88.0), key hold +20.9 to +39.3 ps
   ECO script                284 key hold cells taken out (wires of 281 nets), 877 cells added, 864 result repeaters;
                             1,161 of 12,672 cells changed (9.16%, against 10%; eco_count.sh)
   held route                12,649 nets held with 227,680 shapes, 2,303 keep-out boxes, none left out
   detailed route            6,199, 1,097, 190, 38, 12, 11, 11, 2, 1, 1, 1, 0 violations (about 110 minutes
                             beside two sign-off runs); wires of 1,735 nets spliced back
   ECO's own slack           keys +19.1 to +26.2 ps, results +39.9 to +167.8 ps, hold +3.6 ps (u_slice1's keys)

The first sign-off run on that ECO database (stopped after its ``lvs``,
before ``ir`` and ``drc``, since a cause was found by then; every check
that ran passed but these):

.. code-block:: text

   slack     hold -0.04 ps at FF, key1_valid to u_counters/slice[1].event_tap[0] D, 1 of 6,469 endpoints;
             setup passed (the counter miss of the 851db25 run is gone)
   routing   open under its pending row: 3 corner-spacing markers
             M2  eco_repeater_576_in and net953 at 202.452 289.341 um
             M2  eco_repeater_842_in and net1020 at 202.020 427.887 um
             M3  eco_repeater_798_in and u_counters/net3365 at 199.215 433.591 um
   flat timing of the ECO (on that run's netlist and parasitics): FLAT PASS,
             SS setup +6.4 ps (key2_addr[102]), hold +19.9 ps, insertion at most 520.1 ps, skew 53.6 ps;
             FF setup +196.9 ps, hold +4.0 ps; insertion and skew as the base's

The hold miss lies behind ``hold4948``, an LVT HB4xp67 that the ECO's hold
repair put ahead of ``key1_valid``'s port buffer, whose AND3x1 branch into
the event tap has no other cell to slow. The ECO's own analysis had read
+3.6 ps there. c627b1c adds a scripted stage after the held route
(eco/eamt_top/hold_swap.tcl): a data-path LVT or SLVT cell on a hold path at
FF with less than 5 ps moves to its RVT twin of the same footprint when
setup at SS through it keeps 10 ps, so no wire changes. On this database it
swapped ``hold4948`` alone (hold at FF in its analysis from +3.64 to
+4.87 ps, now on an endpoint with no faster-threshold cell; setup +19.12 ps
unchanged), and ``u_slice1``'s key hold read +11.8 ps after it. The GDS was
written again and sign-off ran again:

.. code-block:: text

   eco_top_signoff   SIGNOFF OPEN eamt_top-eco (not signed off): 28 passed; open: routing
     slack       setup +24.9 ps at SS, hold +4.9 ps at FF
     routing     open under its pending row: the same 3 corner-spacing markers
     drc         3 of 3: no marker
     electrical, frozen, equiv, lvs, ir, parasitics and the others passed; 185.52 mW
   eco_count         slice 0 of 28,974 cells; top 1,161 of 12,672 (9.16%: 877 added, 284 removed;
                     the swapped cell is one of the added)
   flat_timing_eco   FLAT PASS, as before the swap: SS setup +6.4 ps, FF hold +4.0 ps
   handoff           HANDOFF PASS, 44 views (runs/handoff_manifest_c627b1c.txt)
   --release         eamt_slice-eco SIGNOFF PASS (29 passed); eamt_top-eco not run

So the top's ECO revision on this base misses only the 3 corner-spacing
markers of the routing check, against the cause that the pending row
names; after the held route alone, the neighbours let go and the keep-out
boxes, they stand listed with this figure.
