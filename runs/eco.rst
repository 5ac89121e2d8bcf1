ECO revision on the previous base databases
============================================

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
and it breaks the issue's demand that the ECO leave insertion and skew as
the base has them.
