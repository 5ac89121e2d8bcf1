# Illescas-EAMT

Illescas-EAMT is the explicit address mapping engine of an SIIT edge chip with
eight 100GbE ports. Four lookup slices (`eamt_slice`, a hardened partition placed
as `u_slice0` to `u_slice3`) each take one IPv4 or IPv6 key a cycle and return the
translated address by RFC 7757 mappings, with the RFC 6052 prefix as fallback and
hairpins re-entered once. Shared top logic (`eamt_top`) stages table batches from
an APB port and swaps them into all four slices in one cycle. The design is
116,202 cells and 42 SRAMs in ASAP7 at 1.0 GHz.

<img src="runs/eamt_top_routed.png" alt="routed eamt_top: four slices in a column over the top logic strip" width="240"> <img src="runs/eamt_slice_routed.png" alt="routed eamt_slice" width="360">

## Where the design stands

The figures of this section come from one `make signoff` in a clean clone of
73e2689 with an empty build folder, at 8 threads, started at 00:05 UTC on this
15-core, 47 GB machine (runs/top_backend.rst, ``make signoff`` at 73e2689).
A sign-off run of an earlier ECO database, the CI run and three `--release`
runs shared the machine with it for parts of its time.

| step | result |
|---|---|
| `slice_route` | 7,057 s (5,902 s at 0940de0, alone with its twin build) |
| `slice_signoff` | `eamt_slice` SIGNOFF PASS, 27 passed: setup +32.3 ps, hold +2.1 ps at FF, 43.48 mW, IR 0.53%; recorded |
| `top_route` | 4,406 s; repair after routing in three rounds, setup +44.9 ps, 0 slew pins at the end |
| `top_signoff` | FAIL: killed by the kernel's out-of-memory killer after 2,769 s (6.4 GB), with the ECO, the slice ECO's sign-off and three `--release` runs beside it; `slvt_top` and `outline_top`, which read its layout, did not run |
| `flat_timing` | FLAT PASS: SS setup +15.3 ps, hold +19.9 ps, insertion at most 536.3 ps, skew 79.6 ps; FF setup +297.1 ps, hold +4.0 ps, insertion at most 413.8 ps, skew 74.7 ps |
| `eco_slice`, `eco_slice_signoff` | 0 of 28,974 cells changed; `eamt_slice-eco` SIGNOFF PASS; recorded |
| `eco_top` | 1,029 of 12,474 cells changed (934 added, 95 hold cells taken out), held route 394, 62, 47 and 0 violations; the ECO's own extraction: keys setup +0.2 ps, key hold +4.5 ps |
| `eco_count` | ECO PASS: slice 0.00% of at most 2%, top 8.25% of at most 10%, flops and macros unchanged |
| `eco_top_signoff` | `eamt_top-eco` SIGNOFF PASS, 29 passed (`frozen`, `routing`, `drc` and `lvs` among them): setup +4.7 ps (`key1_tag[11]` into `u_slice1`), hold +0.9 ps at FF (`scan_in[11]` into `u_slice2`), 185.55 mW, IR 1.51%, no DRC violation (`drc` 2,424 s); recorded |
| `flat_timing_eco` | FLAT FAIL at SS: setup -21.3 ps (TNS -94.6 ps) on `key2_addr[8]` into `u_slice2/u_key_stage/slot[8]`, through two of the ECO's hold cells whose 64 ps slew at the slice's pin the slice's views do not model; hold +19.9 ps, insertion at most 536.2 ps, skew 79.5 ps; FF PASS (setup +200.9 ps, hold +2.5 ps) |
| `handoff`, `pictures`, `stage_hashes` | still running at 05:28 UTC, when these records were written and the session's runs were ended; not recorded |
| reset, scan flush, SLVT and outline of the slice | passed |

`signoff run --release`, each with an `--out` of its own, on the same
results:

| level | verdict |
|---|---|
| `eamt_slice` | SIGNOFF PASS, 28 passed, `record` among them |
| `eamt_top` | SIGNOFF PASS, 29 passed: setup +44.9 ps, hold +0.9 ps at FF, 183.01 mW, IR 1.51%, no DRC violation (`drc` 4,310 s); its layout passed the SLVT share (7.3%) and the outline check, run by hand |
| `eamt_slice-eco` | SIGNOFF PASS, 29 passed |
| `eamt_top-eco` | not run: it compares its figures with the row that the recorded run writes at its end, and that run ended too late in the session |

So every level signs off on these results, the top's ECO revision for the
first time since release 1.0, recorded. The run as a whole does not pass:
the base top's recorded sign-off was killed for memory, the ECO's flat
timing misses at SS (signoff/pending), and the `--release` run of the
top's ECO has not run. Release 1.1 is not made or tagged. Release 1.0 (tag `v1.0`, 06b2cf7) stands, with its own figures
in runs/history.md. The base revision's results equal those of the 0940de0
build: the same sign-off figures at both levels and the same flat timing.

## Changes toward release 1.1

The changes since 432a98c aim at both revisions signing off from one clean
`make signoff` whose results repeat.

| commit | change | figures (run) |
|---|---|---|
| b0c383e | the top ECO's route: the router's own rule check on the spliced database and up to three more scratch rounds for new nets at markers against held wires, each held net with a box of its own over the marker; a buffer with one net to be routed has the net on its other pin routed too (runs/eco.rst, Rule check after the splice) | on the relC ECO: the check found the 3 markers that sign-off had reported, one more round left 1 and a second none; sign-off of that ECO then failed only on its pending row, which had nothing left under it (30 passed, setup +24.9 ps, hold +4.9 ps, no DRC marker), and `--only routing` passed with the row removed |
| a4957af | slice views with the slice's derates in their setup and hold constraints; the 28 ps of hold uncertainty at the slices' clock pins taken out of the top's repair and ECO (runs/slice_views.rst) | relC slice: +10.8 to +20.8 ps on the FF constraints; top key hold at FF within -2.5 to +0.2 ps of flat timing per pin (the old views were +9.4 to +14.5 ps optimistic) |
| 95fc088 | the top's repair after routing routes only the nets that a round changed, and extracts in a session of its own (runs/top_backend.rst, Repair after routing on the changed nets only) | relC top, 4 threads, with the 28 ps of cffa2a5: rounds at +36.7, +29.4, +27.0 ps and 44, 29, 2 slew pins, 0 router violations each, 40 minutes (the full re-route: +24.1, +63.4, +41.4 ps and 21, 40, 8 pins); the 0940de0 build above: 626, 293, 96 nets |
| a84e695 | the top's fences take their instances in name order: sorted as handles, the table-write groups' order followed the heap, and detailed placement differed from there (runs/repeatability.rst) | two builds of the top at a84e695 and two whole builds at 0940de0: the same hashes at every stage |
| 30731b7 | GDS dates cleared after every GDS is written, the hand-off's SPEF without its date, stage hashes as the last step of `make signoff` (`make stage-hashes`) | `make stage-hashes-bad` in CI |
| 4c400ab | the ECO's later scratch rounds get the top layer and layer adjustments | the whole ECO on the relC base (b0c383e's scripts, 4 threads): 3 markers after the held route, none after one more round; routing, frozen, slack and electrical passed (setup +25.1 ps, hold +4.9 ps; not recorded, the rest not run) |
| ea41d62 | the DRT-1231 retry reads the pins from the router's own lines | not provoked: seven kinds of change on a routed gcd stopped on other errors or routed clean, so the retry is untested |
| b5b4b24 | `make pictures`, also a step of `make signoff` | the pictures under runs/ |
| 9195a03 | in `make signoff` the top's ECO reads the SPEF of a run of the sign-off command's parasitics check alone (`eamt_top-parasitics`) and starts beside the base top's sign-off run rather than after it | on the a84e695 top the parasitics run took 81 s and wrote SS, FF and TT files equal to the whole run's but for their date lines; it saves the base top's sign-off time (83 min in the 0940de0 build) on the run's critical path; in `make signoff` at 73e2689 the parasitics run ended at 03:18 UTC, but the top's ECO still waited for the slice's ECO until 03:53 (next rows) |
| 73e2689 | the top ECO's result spans each get an M7 track of their own over the slice they cross, every other track there blocked and a guide one routing cell wide on it; the placement repair reads the frozen clock nets' extracted parasitics instead of M5 estimates; hold buffers may load the fixed slices' pins; held nets let go by a later route round get guides over their old shapes (runs/eco.rst, A track of its own for each result span, and The key hold misses behind the estimates) | on the second 0940de0 build's base: the held route from 5,921 violations after its first iteration (40 after four, then guide-tile iterations of up to an hour on one thread) to 394 and none after four, 6.0 minutes; key hold in the ECO's own extraction from -24.2 to +4.5 ps; that ECO's sign-off (not recorded) passed every check but `record`; the same ECO in `make signoff` at 73e2689 (above) |
| f12ac2a | in `make signoff` the slice's sign-off waits for the top's floorplan only, not its whole route, for the supply sources check | in `make signoff` at 73e2689 the slice's sign-off started at 03:16 UTC after the top's route, the slice's ECO ended at 03:53 and only then could the top's ECO start, 35 minutes after the top's parasitics run (03:18); not yet run |

## Targets and results

From `make signoff` in a clean clone of 73e2689 at 8 threads (section Where
the design stands), but for the base top, whose recorded sign-off run there
was killed: its rows give the `--release` run on the same results and the
recorded row of 0940de0, which has the same figures. Release 1.0's table is
in runs/history.md. Figures at SS in `func` unless named; hold at FF.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, `eamt_slice` | 1.0 ns | setup +32.3 ps, hold at FF +2.1 ps; SIGNOFF PASS, 27 checks, recorded; `--release` PASS | `make signoff` at 73e2689 (`slice_signoff`) and its `--release` run |
| slice port budgets, both columns | keys 600 ps input, results 750 ps output (ECO column) | results +34.3 ps, keys +67.8 ps (the ECO script's report on the sign-off parasitics) | same run, `eco_slice` step |
| core clock at SS, `eamt_top` | 1.0 ns | setup +44.9 ps, hold +0.9 ps at FF (`scan_in[11]` into `u_slice2`), no pin over the slew limit; `--release` SIGNOFF PASS, 29 checks (`record` against the 0940de0 row among them) | `--release` on the results of `make signoff` at 73e2689, whose own `top_signoff` was killed; recorded at 0940de0 |
| flat timing through the hierarchy, SS and FF | slack 0 or more | SS setup +15.3 ps, hold +19.9 ps; FF setup +297.1 ps, hold +4.0 ps: FLAT PASS | `make signoff` at 73e2689 (`flat_timing`) |
| clock insertion, skew through the hierarchy | 595 ps, 100 ps | SS at most 536.3 ps (mean 503.8), skew 79.6 ps; FF at most 413.8 ps (mean 383.4), skew 74.7 ps: met | same step |
| slice clock insertion and spread | 300 ps, 50 ps | 200.2 to 267.4 ps at SS in the slice's view, registers 218.0 to 252.6 ps behind the slice's first clock cell in flat timing (34.6 ps); the slice's clock skew at sign-off 34.5 ps | views and `flat_timing` of `make signoff` at e9f10ff; skew from `slice_signoff` at 0940de0 |
| throughput | 1000 lookups per kcycle | 1000 | bench run workload, runs/function.rst; sign-off `bench` at 73e2689 |
| latency, key to result | at most 26 cycles | 24 | bench run workload; sign-off `bench` at 73e2689 |
| cells | about 114,000 | 116,202 at synthesis (`NUM_DOMAINS` 6) | runs/synthesis_domains.rst |
| slice outline and starting utilization | 53% | 188.136 x 118.26 um (22,249 um2), 53.0% | `make outline-check` |
| die and top channels | at most 12 um | 209.736 x 574.56 um (120,506 um2), channels 10.8 to 11.34 um | `make outline-check` |
| static IR drop | 1.0% in the slice, 2.0% at the top | slice 0.53% with the R9 sources; top 1.51%, ECO top 1.51% | sign-off `ir`, `make signoff` at 73e2689 and the top's `--release` run |
| power at TT, workload | none | slice 43.48 mW, top 183.01 mW with the slices (estimates: the SRAMs have typical models only) | sign-off `power`, same runs |
| SLVT share | at most 28% | slice 1.6% (477 of 28,974 cells), top 7.3% (915 of 12,474 cells) | `make signoff` at 73e2689 (`slvt_slice`); the top's on its `--release` layout, by hand |
| scan chains | flushed | slice and top FLUSH PASS; 18 chains at the top, longest 1,691 flops | `scan_flush_*` steps of `make signoff` at 73e2689 |
| ECO revision, slice | at most 2% of instances changed, ECO port budgets | 0 of 28,974 standard cells changed; results +34.3 ps, keys +67.8 ps; SIGNOFF PASS, `frozen` among its checks, recorded; `--release` PASS, 29 checks | `make signoff` at 73e2689 (`eco_slice`, `eco_slice_signoff`) and its `--release` run |
| ECO revision, top: keys at 550 ps, results at 500 ps | slack 0 or more, at most 10% of the top's cells changed | setup +4.7 ps (`key1_tag[11]` into `u_slice1`), hold +0.9 ps; 1,029 of 12,474 cells changed (8.25%), flops and macros unchanged; SIGNOFF PASS, 29 checks, recorded; `--release` not run | `make signoff` at 73e2689 (`eco_top`, `eco_top_signoff`, `eco_count`) |
| ECO revision, flat timing | slack 0 or more, insertion and skew as the base | SS setup -21.3 ps on `key2_addr[8]` into `u_slice2` (hold +19.9 ps): FLAT FAIL, in signoff/pending; FF setup +200.9 ps, hold +2.5 ps; insertion at most 536.2 ps, skew 79.5 ps at SS, as the base | `make signoff` at 73e2689 (`flat_timing_eco`) |
| mutants caught | 26 of 30, 14 of 20 | slice 28 and 20, top 27 and 19 | runs/function.rst |
| RTL coverage | 90% of lines and branches | slice 99.3% and 99.0%, top 99.0% and 98.6% | `signoff run --only coverage`, in CI |

## Hand-off

The hand-off step of the 73e2689 build had not ended when its run was
stopped, and that of the 0940de0 build did not run. `make handoff` (the `handoff` step of `make signoff-eco` at 06b2cf7) wrote
44 views, HANDOFF PASS, with their SHA-256 sums in
build/handoff/MANIFEST.sha256 (copied to runs/handoff_manifest.txt). For each
revision (build/handoff/base, build/handoff/eco) and each level (`eamt_slice`,
`eamt_top`): the GDS (the top's with the slices merged), the LEF abstract,
Liberty at SS, FF and TT, the gate netlist, SPEF at SS, FF and TT from the
sign-off run, and the SDC of the `func` and `shift` modes. The ECO
revision's top views are of a top that does not sign off. `make handoff`'s
script ran again on the results of the top rebuilt at cffa2a5 and its ECO
(at c627b1c, section above): HANDOFF PASS, 44 views, sums in
runs/handoff_manifest_c627b1c.txt. doc/integration.rst
gives what chip integration needs: pin maps and edges of both revisions,
budgets, clock latency and insertion, power and IR, supplies, scan, resets
and test mode.

## What is closed and what is open

Closed: the specification and interface (doc/), the Murphi models of the batch
rules (`make model`), the reference model and table software (model/), the RTL,
the self-checking testbench (eleven runs, all passing, with the hand-made
`reset_reload` case), the constraints of both levels and modes, synthesis, scan
insertion and stitching, the base revision to SIGNOFF PASS at both levels from
a clean checkout, with `--release` passing at both (floorplan, power grid,
clock tree, routing, GDS, the slice's timing views: LEF, and Liberty at SS, FF
and TT, each written in a session of its own; slack, slew, LVS, DRC on the
merged GDS, IR drop and gate-level simulation at the top) with flat timing
through the hierarchy passing at SS and FF, the slice's ECO revision to
SIGNOFF PASS, the ECO's changed-instance counts within their allowances at
both levels, and the hand-off of both revisions. The project's own sign-off
scripts each have a case that must fail: flat timing through the hierarchy
with a stage-by-stage report of the clock paths (`make flat-timing`), the
outline check (`make outline-check`), the R9 supply sources
(`make power-sources`), the SLVT share (`make vt-share`), the four-state reset
simulation in Icarus (`make reset-xcheck`, in CI), the scan shift simulation
(`make scan-flush-slice scan-flush-top`), the changed-instance count of the
ECO (`make eco-count-bad`) and the hand-off (`make handoff-bad`). Coverage and
mutants run in CI. The review of the closure changes is in
doc/design_review.rst (C1 to C8).

Open (signoff/pending holds one row, the ECO revision's flat timing):

- no single `make signoff` run has passed every step. At 73e2689 the top's
  ECO signed off (`eco_top_signoff`, above), but the base top's recorded
  sign-off run was killed for memory, so `slvt_top` and `outline_top` did
  not run in it; its `--release` run on the same results passed, with the
  figures of the 0940de0 row. Earlier runs: at e9f10ff the top ECO was
  stopped by hand, at 34edc8b 18 of 20 steps passed, at 105ee5b the top's
  route stopped with DRT-1231, at 851db25 the base's flat timing missed by
  2.1 ps and the top's ECO by 8.5 ps, at 432a98c (run outside this
  checkout) 19 of 20 passed, and at 0940de0 the top's ECO was stopped at
  its start. Release 1.1 is not made and not tagged;
- `--release` has not run on the top's ECO revision: it must follow the
  recorded run, whose row it compares with;
- the run time of `make signoff`: at 73e2689, 5 h 13 min to the end of the
  top ECO's sign-off with other runs beside it. The reorder after 73e2689
  (f12ac2a) takes about 35 minutes off its critical path and has not run yet. Running
  `--release` runs beside it needs more than the machine's 47 GB at times;
- two whole builds with the same stage hashes and hand-off sums: the base
  revision of both levels repeated in two builds at 0940de0, and the
  73e2689 build's base equals them in every sign-off figure; the top's ECO of
  73e2689 built twice on that base had the same hashes for every result but
  the dated intermediate GDS (runs/stage_hashes_73e2689_eco_top_first.txt and
  _second.txt). Two hand-offs have not been compared.

Weaknesses found and not yet mended:

- the slice's views are timed with no slew at their pins, and their
  clock-to-output arcs come from the latest arrival only, so the top reads
  result hold 15.5 to 27.6 ps and `key_ready` hold 84 to 129 ps optimistic;
  only flat timing judges those paths (runs/slice_views.rst). The placed
  slice's views, used by a top started early, still hold no derate;
- the 28 ps of hold uncertainty at the slices' clock pins is out of the
  top's repair and ECO since a4957af. The top signed off without it at
  a84e695 and at 0940de0 (the same layout), but at hold +0.9 ps at FF on a
  scan input into a slice: the repair after routing stopped short of its
  5 ps margin (RSZ-0064 in rounds 2 and 3, hold -0.2 ps in its own
  analysis);
- the held ECO route's later rounds, which let go the held nets named in
  the router's violations, have never been needed by a whole ECO. Their
  first version crashed in a test (signal 11 in the incremental global
  route's `addDirtyNet`); since 73e2689 they give the let-go nets guides
  over their old shapes instead, and that code has not run;
- the top ECO's key paths have a narrow window between the slices' setup
  and hold constraints at 550 ps input delay: +0.2 ps setup and +4.5 ps
  hold in the ECO's own extraction, +4.7 ps and +0.9 ps (the latter on a
  scan input, as in the base) in sign-off's; the setup repair at the
  placement made no move on the 280 key endpoints under its 50 ps margin
  (RSZ-0062);
- in the top's repair after routing, the later rounds found 72 and 28 nets
  without wires outside the selection, which were routed; what took their
  wires out is not known, and setup ended at +27.0 ps against +41.4 ps with
  the full re-route on the same input;
- the detailed router does not check a new wire's end-of-line and corner
  spacing rules against the held nets' special shapes; the rule check
  after the splice and the keep-out boxes catch what it leaves, each round
  costing a scratch route;
- the held route needs a block read from DEF in a session of its own: held
  in the ECO database's own session, the detailed router crashed (signal 6
  twice, signal 11 once);
- the detailed-route retry on DRT-1231 (`route_retrying`, flow/backend.tcl,
  and `route_details` in the ECO) first looked for the pin in the error that
  `detailed_route` raises, which holds only the message ID, so it could
  never have taken a net out; it now reads the pins from the router's own
  lines, but no run has stopped on DRT-1231 since 105ee5b and the stop could
  not be provoked on a routed gcd, so it is untested;
- a build folder copied into another checkout reruns every stage whose
  prerequisites are files rather than stamps, since the checkout's files are
  newer; test builds from copies rewrote those stamps or set one time on
  every file, as runs/repeatability.rst says.

## Building

The project needs the machine's `signoff` command (the sign-off of record), and
yosys, OpenROAD with ORFS at `$FLOW_HOME`, the ASAP7 platform, Verilator, Icarus
Verilog, KLayout and Python 3. `make model` also needs rumur.

| command | what it does |
|---|---|
| `make check` | the test command: model tests, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice through placement with its checks, the floorplan check and its failing case, `signoff run --early` on the placed slice and the synthesized top |
| `make cases` | writes tests/cases from the reference model |
| `make model` | runs the Murphi models with rumur (outside CI) |
| `make slice-place`, `make top-place` | synthesis, floorplan and placement of each level into build/flow/ |
| `make slice-route`, `make slice-final-views` | the slice's clock tree, routing, name and slew steps on the routed database, GDS, final timing and picture; its LEF and Liberty views |
| `make top-route` | the top's clock tree, routing, GDS and picture with the slice's views |
| `make top-result-route` | the ECO result-route estimate on the placed top; `RESULT_ROUTE_START=6_final` takes the routed top |
| `make signoff` | both revisions of every level from a clean checkout to GDS, `signoff run --record` on each, the project's own checks and the hand-off, with a summary in build/signoff/summary.txt. At 0940de0, 8 threads, beside a second build on this 15-core machine: `slice_route` 98 min, `top_route` 81 min, `top_signoff` 83 min; the top's ECO then needs about two hours and its sign-off about one, so the whole run takes about six and a half hours. Since 9195a03 the top's ECO starts after a run of the parasitics check alone (about 2 minutes), beside the base top's sign-off |
| `make signoff-eco` | the ECO revision's steps of `make signoff` again (both levels' ECO scripts, their recorded sign-off runs, the changed-cell count, flat timing of the ECO revision and the hand-off) on the base results of the last `make signoff`, with a summary in build/signoff/summary_eco.txt |
| `make stage-hashes` | hashes of every stage's results in build/ (a database by its DEF, a SPEF without its date) into build/stage_hashes.txt, to compare two builds; `make stage-hashes-bad` shows it and the GDS date step failing on bad inputs |
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF per corner and SDC of the func and shift modes of both levels of both revisions into build/handoff/base and build/handoff/eco, with their checksums; `make handoff-bad` shows it failing without a revision's results |
| `make pictures` | layout pictures of both revisions' routed levels into build/pictures/, 1,600 pixels along the longer side, each level whole without its supply grid and fill, with the output buffers and the ECO's result repeaters highlighted; the ECO top also on M6 and M7 alone (its result routes to the north edge) and in a 20 by 40 um window on M2 to M4 where the repeaters of the channel below u_slice3 meet the output buffers. `make signoff` and `make signoff-eco` run it after the hand-off |
| `make eco-slice`, `make eco-top`, `make eco-count`, `make eco-signoff`, `make flat-timing-eco` | the ECO revision: each level's script on a copy of its routed database in build/eco/, the changed-instance count against 2% and 10% (`make eco-count-bad` shows it failing), sign-off of both levels' ECO configurations, and flat timing of that revision |
| `make flat-timing`, `make outline-check`, `make power-sources` | own checks on the sign-off runs' results; each has a `-bad` target that shows it failing on a bad input |
| `make reset-xcheck`, `make scan-flush-slice`, `make scan-flush-top`, `make vt-share` | the project's own checks; `make reset-xcheck-bad`, `scan-flush-bad` and `vt-share-bad` show each failing on a bad input |
