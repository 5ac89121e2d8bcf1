Repeatability of the build
==========================

Two clean builds at 8 threads from the same flow files (68a4216 and
e9f10ff) ended at top setup +17.6 and +24.4 ps at sign-off. To find the
first stage whose result differs, builds of the same inputs were compared
stage by stage. A database's bytes are not a fair measure: the slice's
global-route database of two builds differed by 28 bytes in length while
their DEF and route guides were identical. Each stage's database is
therefore compared by the DEF that OpenROAD writes from it, a SPEF without
its date line, and every other file by its bytes (scripts/stage_hashes.sh,
``make stage-hashes``, also the last step of ``make signoff``).

The slice
---------

The slice of the clean ``make signoff`` at 851db25 and two builds at
432a98c (copies of that build's slice folder, run again side by side at 8
threads, since the stamps of 851db25 held the checkout's path) gave the
same DEF at every stage from synthesis to the final database, and the same
final netlist:

.. code-block:: text

   stage            851db25 clean     432a98c, first    432a98c, second
   5_route.odb      aeb328741734      aeb328741734      aeb328741734
   6_final.odb      f8ef6ea93a87      f8ef6ea93a87      f8ef6ea93a87
   6_final.v        8c69cc64edd9      8c69cc64edd9      8c69cc64edd9

The top
-------

The top of the first 432a98c build against the top of the 851db25 clean
build, whose inputs up to the first detailed route have the same content
(DEF hashes, whole file and COMPONENTS section alone):

.. code-block:: text

   stage                   851db25 clean   432a98c         COMPONENTS alike
   1_synth                 b21fbf6933ba    b21fbf6933ba    yes
   2_floorplan             e08586594fcb    e08586594fcb    yes
   3_1_place_gp_skip_io    e08586594fcb    e08586594fcb    yes
   3_2_place_iop           e08586594fcb    e08586594fcb    yes
   3_3_place_gp            12bb23bda6a3    d1d3bcbb1587    yes (GROUPS differ)
   3_4_place_resized       4d474b36f495    4a83de314831    yes (GROUPS differ)
   3_5_place_dp            65c109dcc7ce    786dbc2b5b4e    no: 7,026 components moved
   4_cts                   4852ef974181    166378d855ac    no
   5_1_grt                 2e2be1e6e325    a2810e9e753a    no

The synthesis netlist was the same (1_2_yosys.v). After global placement
every cell stood in the same place, and the DEF differed only in the
GROUPS section: the table-write stage groups beside the slices
(``u_slice0_tw_stage`` and its siblings) held the same 923 members in
another order. From detailed placement on, the placement differed. The
groups are made in flow/eamt_top/fences.tcl, which sorted the instances
with ``lsort -unique`` on their handles; a handle's text is the object's
address, which changes from run to run, so the order followed the heap.
The legalizer takes a group's members in that order. a84e695 takes them in
name order instead. No other sort or array in the flow's scripts is
keyed by a handle (the other ``lsort`` calls sort by coordinates or names,
and ties keep their input order).

Time stamps
-----------

KLayout writes the date of writing into every GDS's BGNLIB and BGNSTR
records, so the slice's GDS of two builds differed although the slice
repeated. scripts/gds_timestamps.py clears those dates in place after every
GDS of the flow and the ECO is written (the bytes that KLayout writes with
``gds2_write_timestamps`` off), and the hand-off takes sign-off's SPEF with
its ``*DATE`` line emptied; tests/stage_hashes_fails.sh shows the date step
stopping on a truncated stream and the stage hashes failing on a folder
without results.

Two builds at a84e695
---------------------

Two copies of a checkout at a84e695 built the top side by side at 8
threads (``make top-route``), each from a copy of the slice of the 432a98c
build above. That slice's inputs have the same content at a84e695 but for
the retry procedure in flow/backend.tcl, which the slice's flow does not
call: its clock-tree and global-route stamps were rewritten and every
file was given one time, so that make took the slice as built; its views
were written again, since flow/eamt_slice/views.tcl changed. The two
builds' stage hashes (scripts/stage_hashes.sh, 72 files of both levels
each, runs/stage_hashes_a84e695_first.txt and
runs/stage_hashes_a84e695_second.txt) are the same but for one line:

.. code-block:: text

   flow/eamt_top/6_1_merged.gds   e8163b9e5af0...  90c5b2b74b42...

That file is the GDS step's intermediate copy, written before the dates are
cleared; with its dates cleared, each equals the build's 6_final.gds, whose
hash is the same in both (5bb0858347be...). So every stage of the top, from
synthesis to the final database, netlist, SPEF and GDS, repeated at 8
threads. Two whole ``make signoff`` runs, which would also compare the
slice's own stages, the ECO revision and the hand-off sums, have not run at
this commit.

Two clean builds at 0940de0
---------------------------

Two clean clones of 0940de0, each with an empty build folder, ran ``make
signoff`` side by side at 8 threads (16 threads on the 15 cores) from
17:56 UTC on the same machine. Both reached the end of the base revision's
layout: ``slice_route`` took 5,902 and 5,842 s, ``top_route`` 4,843 and
4,847 s. The second build was then stopped. In its folder, at 9195a03, runs
of the sign-off command's parasitics check alone wrote the base SPEF of
both levels, and ``make eco-top`` with ``ECO_BASE_SIGNOFF`` set to them
built the slice's ECO and started the top's (runs/eco.rst, The ECO on the
derated views). The first build went on with its sign-off runs (README,
Where the design stands).

scripts/stage_hashes.sh, run on both folders after the runs (the step of
``make signoff`` wrote no file, a fault mended since), hashed 82 files in
each: both levels of the base revision from synthesis to the final
database, netlist, SPEF and GDS, the slice's LEF and Liberty views, and the
slice's ECO revision (runs/stage_hashes_0940de0_first.txt and
runs/stage_hashes_0940de0_second.txt; the second build's unfinished top ECO
left out). They are the same but for the three dated intermediate GDS files
(``flow/eamt_slice/6_1_merged.gds``, ``flow/eamt_top/6_1_merged.gds`` and
``eco/eamt_slice/6_1_merged.gds``), which are written before the dates are
cleared. So both levels of the base revision and the slice's ECO repeated
at 8 threads in two whole builds, and the slice's ECO was the same whether
it read the whole sign-off run's SPEF or that of the parasitics check
alone. The top's repair after routing gave the same three rounds as at
a84e695 (626, 293 and 96 nets; setup +83.6, +75.1, +44.9 ps). The top's ECO
and the hand-off have not been compared between two builds.

Against the first a84e695 build of the top (whose slice came from the
432a98c build) every database, netlist, SPEF, view and final GDS of the
top and the slice is the same too. Only written SDC files differ: the
slice's ``1_synth.sdc`` and ``4_cts.sdc`` and the top's ``4_cts.sdc`` and
later stages' SDC hold the same lines with the two ``set_timing_derate``
lines of the SRAM model in another place. OpenSTA writes those derates in an
order that can change from session to session; no stage's result changed
with it. The stage hashes compare SDC files by their bytes, so a third
build may differ there alone.

The top's ECO built twice at 73e2689
------------------------------------

After the top's ECO step of ``make signoff`` at 73e2689 had passed, a second
clone of 73e2689 got copies of that run's routed base top, its slice ECO
and its ``eamt_top-parasitics`` run, and ``make`` built the top's ECO
there again, to its GDS, at 8 threads (the copied files held as they were
with ``-o``). scripts/stage_hashes.sh on both folders:

.. code-block:: text

   eco/eamt_top/6_final.gds, 6_final.odb, 6_final.spef (no date), 6_final.v   the same
   eco/eamt_top/eco_placed.odb, eco_routed.odb                                the same
   eco/eamt_top/clock_nets_SS.spef, clock_nets_FF.spef                         the same
   eco/eamt_top/6_1_merged.gds                                                 differs (dated intermediate)

So the top's ECO repeats on a repeated base, as the base revision and the
slice's ECO did between the two 0940de0 builds (runs/stage_hashes_73e2689_eco_top_first.txt
and _second.txt). The second build's ECO had no sign-off run, and the
hand-off of two builds has not been compared.

make signoff at b927ff1 against the ae8f287 build
-------------------------------------------------

The two runs of ``make signoff``, each in a clean clone at 8 threads, share
the slice's flow and the top's flow up to the repair after routing; b927ff1
adds the hold step of the route's threshold swaps (9d7b0ac) and changes the
top's ECO scripts (2d3d8f3, 6f32c97). runs/stage_hashes_ae8f287.txt against
runs/stage_hashes_b927ff1.txt (92 files each):

.. code-block:: text

   flow/eamt_slice/*, 37 files, synthesis to the final views         the same, but 6_1_merged.gds (dated)
   eco/eamt_slice/*, 10 files                                        the same, but 6_1_merged.gds (dated)
   flow/eamt_top/* up to 5_2_route_repaired.odb and its SPEF             the same
   flow/eamt_top/5_2_route.odb, 5_2_route_swap.spef and every later stage  differ (the hold step moved 26 port buffers)
   eco/eamt_top/*                                                         differ (another base)

So the ae8f287 build repeats wherever the flow did not change. The top's
swap step database and final database of b927ff1 have the same DEF as the
copy of the ae8f287 top on which the hold step first ran at 4 threads. The
top's ECO netlist of b927ff1 equals that of the ECO finished by hand on the
ae8f287 base but for the threshold flavour of 192 filler and decap cells
(runs/eco.rst). The hand-off manifests of the two runs
(runs/handoff_manifest_ae8f287.txt and runs/handoff_manifest_b927ff1.txt)
list the same sums for every view of the slice and of both revisions, and
differ for the base top's GDS, netlist, Liberty and SPEF, and for the ECO
top's GDS.

make signoff at b927ff1, built twice
------------------------------------

A second clean clone of b927ff1 ran ``make signoff`` at 8 threads from 21:29
UTC, with the CI run beside it until 21:40, as in the first run. Its steps
ended: ``slice_route`` 22:08 (2,381 s), ``top_route`` 22:51 (2,390 s),
``top_signoff`` 23:12 (SIGNOFF PASS, 28 passed), ``eco_top`` 23:19,
``eco_top_signoff`` 23:35 (SIGNOFF PASS, 29 passed), ``flat_timing_eco`` 23:37 (FLAT PASS, SS setup +13.8 ps) and
``stage_hashes`` 23:40: all 25 steps passed, in 2 h 11 min. Its
recorded sign-off runs wrote the same rows to runs/signoff.csv as the first
run's. scripts/stage_hashes.sh on its build folder against
runs/stage_hashes_b927ff1.txt:

.. code-block:: text

   all 92 files the same, but the four dated intermediate GDS files
   (flow/eamt_slice, flow/eamt_top, eco/eamt_slice and eco/eamt_top 6_1_merged.gds)

Its hand-off manifest is the same file as runs/handoff_manifest_b927ff1.txt,
all 44 sums equal, and ``make pictures`` wrote the same six files. So the
release's build repeats whole at 8 threads, hand-off included.
