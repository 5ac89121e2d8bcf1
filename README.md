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
0940de0 with an empty build folder, at 8 threads, started at 17:56 UTC on this
15-core machine side by side with a second clean build of the same commit
(runs/top_backend.rst, ``make signoff`` at 0940de0). The flow files of the
base revision are the same at 0940de0 and at this file's commit; 9195a03
changes only when the top's ECO starts in `make signoff`.

Signed off (SIGNOFF PASS, recorded with `--record` in runs/signoff.csv from
that run):

| step | result |
|---|---|
| `slice_route` | 5,902 s; the same stage hashes as the second build |
| `slice_signoff` | `eamt_slice` SIGNOFF PASS, 27 passed: setup +32.3 ps, hold +2.1 ps at FF, 43.48 mW |
| `top_route` | 4,843 s; repair after routing in three rounds of 626, 293 and 96 nets, setup +83.6, +75.1, +44.9 ps, 0 slew pins at the end |
| `top_signoff` | `eamt_top` SIGNOFF PASS, 28 passed: setup +44.9 ps, hold +0.9 ps at FF (`scan_in[11]` into `u_slice2`), 183.01 mW; `drc` took 3,569 s of its 5,008 |
| `flat_timing` | FLAT PASS: SS setup +15.3 ps, hold +19.9 ps, insertion at most 536.3 ps, skew 79.6 ps; FF setup +297.1 ps, hold +4.0 ps, insertion at most 413.8 ps, skew 74.7 ps |
| `eco_slice`, `eco_slice_signoff` | 0 of 28,974 cells changed; `eamt_slice-eco` SIGNOFF PASS, 28 passed (`frozen` among them) |
| outline, SLVT share, reset, scan flush | passed at both levels |

Not signed off, and why:

- `eamt_top-eco`: the top's ECO step was stopped at its start (22:19 UTC),
  so it and the steps that need it (`eco_top_signoff`, `eco_count`,
  `flat_timing_eco`, `handoff`, `pictures`) did not run. Measured at 8
  threads, the run needs about six and a half hours from an empty folder:
  slice 98 min, top 81 min, the top's sign-off 83 min (run side by side with
  the second build and the slice's runs), the top's ECO about two hours
  (its detailed route spends most of it in the router's guide-tile
  iterations on one thread, runs/eco.rst) and the ECO's sign-off about an
  hour. That does not fit in the working time that was left, and the ECO
  could not have ended before it; the ECO was instead started on the second
  build's identical base (below) and stopped for the same reason.
- Release 1.1 is therefore not made and not tagged; `signoff run
  --release` was not run on these results. Release 1.0 (tag `v1.0`,
  06b2cf7) stands, with its own figures in runs/history.md.

Repeatability: the second clean build of 0940de0 had the same stage hashes
as the first at every stage of both levels of the base revision, from
synthesis to the final databases, netlists, SPEF, GDS and the slice's views,
and of the slice's ECO revision, but for the three dated intermediate GDS
files that the GDS step writes before it clears their dates
(runs/repeatability.rst, Two clean builds at 0940de0;
runs/stage_hashes_0940de0_first.txt and _second.txt). The top's ECO and the
hand-off sums of two builds have not been compared. The `stage_hashes` step
of that `make signoff` passed without writing its file (the fault is mended
since); the hashes were written by the same script afterwards.

## Changes toward release 1.1

The changes since 432a98c aim at both revisions signing off from one clean
`make signoff` whose results repeat. The base revision's part of that has
run (section above); the top's ECO on these changes has not had a whole
sign-off.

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
| 9195a03 | in `make signoff` the top's ECO reads the SPEF of a run of the sign-off command's parasitics check alone (`eamt_top-parasitics`) and starts beside the base top's sign-off run rather than after it | on the a84e695 top the parasitics run took 81 s and wrote SS, FF and TT files equal to the whole run's but for their date lines; it saves the base top's sign-off time (83 min in the 0940de0 build) on the run's critical path; no `make signoff` has run with it |

The ECO's script on the derated views ran once, on the second 0940de0
build's base (runs/eco.rst, The ECO on the derated views): 1,146 of 12,474
cells changed (9.19%: 874 added, 272 key hold cells taken out), with 10 hold
buffers and hold at -5.9 ps in its own analysis before the route and the
hold swap (RSZ-0064). Its detailed route stood at 40 violations after four
iterations (25 minutes) when it was stopped; a test of ending each round
there and routing the nets in violations again crashed the router's
incremental global route (below). Neither reached sign-off.

## Targets and results

Base revision and the slice's ECO: `make signoff` from a clean clone of
0940de0 at 8 threads (section Where the design stands; runs/top_backend.rst,
``make signoff`` at 0940de0). The top's ECO has had no whole sign-off on
the current scripts: its rows give the latest runs and name them. Release
1.0's table is in runs/history.md. Figures at SS in `func` unless named;
hold at FF.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, `eamt_slice` | 1.0 ns | setup +32.3 ps, hold at FF +2.1 ps; SIGNOFF PASS, 27 checks, recorded; `--release` not run | `make signoff` at 0940de0 (`slice_signoff`) |
| slice port budgets, both columns | keys 600 ps input, results 750 ps output (ECO column) | results +34.3 ps, keys +67.8 ps (the ECO script's report on the sign-off parasitics) | same run, `eco_slice` step |
| core clock at SS, `eamt_top` | 1.0 ns | setup +44.9 ps, hold +0.9 ps at FF (`scan_in[11]` into `u_slice2`), no pin over the slew limit; SIGNOFF PASS, 28 checks, recorded; `--release` not run | `make signoff` at 0940de0 (`top_signoff`) |
| flat timing through the hierarchy, SS and FF | slack 0 or more | SS setup +15.3 ps, hold +19.9 ps; FF setup +297.1 ps, hold +4.0 ps: FLAT PASS | `make signoff` at 0940de0 (`flat_timing`) |
| clock insertion, skew through the hierarchy | 595 ps, 100 ps | SS at most 536.3 ps (mean 503.8), skew 79.6 ps; FF at most 413.8 ps (mean 383.4), skew 74.7 ps: met | same step |
| slice clock insertion and spread | 300 ps, 50 ps | 200.2 to 267.4 ps at SS in the slice's view, registers 218.0 to 252.6 ps behind the slice's first clock cell in flat timing (34.6 ps); the slice's clock skew at sign-off 34.5 ps | views and `flat_timing` of `make signoff` at e9f10ff; skew from `slice_signoff` at 0940de0 |
| throughput | 1000 lookups per kcycle | 1000 | bench run workload, runs/function.rst; sign-off `bench` at 0940de0 |
| latency, key to result | at most 26 cycles | 24 | bench run workload; sign-off `bench` at 0940de0 |
| cells | about 114,000 | 116,202 at synthesis (`NUM_DOMAINS` 6) | runs/synthesis_domains.rst |
| slice outline and starting utilization | 53% | 188.136 x 118.26 um (22,249 um2), 53.0% | `make outline-check` |
| die and top channels | at most 12 um | 209.736 x 574.56 um (120,506 um2), channels 10.8 to 11.34 um | `make outline-check` |
| static IR drop | 1.0% in the slice, 2.0% at the top | slice 0.53% with the R9 sources; top 1.51% | sign-off `ir`, `make signoff` at 0940de0 |
| power at TT, workload | none | slice 43.48 mW, top 183.01 mW with the slices (estimates: the SRAMs have typical models only) | sign-off `power`, same runs |
| SLVT share | at most 28% | slice 1.6% (477 of 28,974 cells), top 7.3% (915 of 12,474 cells) | `make signoff` at 0940de0 (`slvt_*` steps) |
| scan chains | flushed | slice and top FLUSH PASS; 18 chains at the top, longest 1,691 flops | `scan_flush_*` steps, same run |
| ECO revision, slice | at most 2% of instances changed, ECO port budgets | 0 of 28,974 standard cells changed; results +34.3 ps, keys +67.8 ps; SIGNOFF PASS, 28 checks, `frozen` among them, recorded; `--release` not run | `make signoff` at 0940de0 (`eco_slice`, `eco_slice_signoff`) |
| ECO revision, top: keys at 550 ps, results at 500 ps | slack 0 or more, at most 10% of the top's cells changed | not signed off. Latest whole ECO (b0c383e and 4c400ab on the relC base, views without derates): routing, frozen, slack and electrical PASS, setup +25.1 ps, hold +4.9 ps, 1,161 of 12,672 cells (9.16%); DRC, LVS and the rest not run. On the derated views (second 0940de0 build): 1,146 of 12,474 cells (9.19%), route stopped | runs/eco.rst, The whole ECO with the buffer rule, and The ECO on the derated views |
| ECO revision, flat timing | slack 0 or more, insertion and skew as the base | FLAT PASS on the relC ECO at c627b1c: SS setup +6.4 ps, hold +19.9 ps; FF setup +196.9 ps, hold +4.0 ps; insertion and skew as its base's; not run on the current scripts | runs/history.md (The top rebuilt from its repair after routing at cffa2a5) |
| mutants caught | 26 of 30, 14 of 20 | slice 28 and 20, top 27 and 19 | runs/function.rst |
| RTL coverage | 90% of lines and branches | slice 99.3% and 99.0%, top 99.0% and 98.6% | `signoff run --only coverage`, in CI |

## Hand-off

The hand-off of the 0940de0 build did not run, since it needs the top's
ECO. `make handoff` (the `handoff` step of `make signoff-eco` at 06b2cf7) wrote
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

Open (signoff/pending is empty since the rule check of b0c383e):

- the top's ECO revision is not signed off. Release 1.0's ECO (06b2cf7,
  whole-level route) missed setup and slew; the held route since then left
  corner-spacing markers between new and held wires (16 at 105ee5b, 4 at
  851db25, 3 on the top rebuilt at cffa2a5). With the rule check after the
  splice (b0c383e) the relC ECO's markers went, and its sign-off failed
  only on the pending row that had nothing left under it. The whole ECO
  with both parts of the rule (runs/eco.rst, The whole ECO with the buffer
  rule) passed the routing, frozen, slack and electrical checks (setup
  +25.1 ps, hold +4.9 ps, 1,161 of 12,672 cells changed), but DRC, LVS and
  the other checks did not run on it. On the derated slice views the ECO
  has run only up to its detailed route (stopped, runs/eco.rst);
- no single `make signoff` run has passed both revisions: at e9f10ff its top
  ECO was stopped by hand, at 34edc8b 18 of 20 steps passed, at 105ee5b the
  top's route stopped with DRT-1231, at 851db25 the base's flat timing missed
  by 2.1 ps and the top's ECO by 8.5 ps, at 432a98c (run outside this
  checkout) 19 of 20 passed, the top's ECO failing on one M3 corner-spacing
  marker, and at 0940de0 every base step and the slice's ECO passed and the
  top's ECO was stopped at its start, since the whole run needs about six
  and a half hours at 8 threads. Release 1.1 is not made and not tagged;
- the run time of `make signoff`: slice 98 min, top 81 min, then the top's
  ECO (about two hours, most of it in the detailed router's guide-tile
  iterations on one thread) and its sign-off (about an hour) in series.
  9195a03 takes the base top's sign-off off that path; the ECO's route is
  the next cause to take on;
- two whole `make signoff` builds with the same stage hashes and hand-off
  sums: the base revision of both levels repeated in two whole builds at
  0940de0, but the ECO revision and the hand-off of two builds have not
  been compared;
- `--release` has not run on the 0940de0 results, and that of the top's ECO
  revision has not passed on any build.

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
  analysis). The ECO's script on the derated views left hold at -5.9 ps in
  its repair's own table before routing (RSZ-0064, 10 hold buffers); its
  hold swap after routing has not run on those views;
- the held ECO route's later rounds, which let go the held nets named in
  the router's violations, have never been needed by a whole ECO (each
  first round ended with none), and the one test of them crashed: with the
  first round stopped after four iterations at 40 violations (span nets
  against held counter nets, the slices and VSS), letting go the held nets
  stopped OpenROAD with signal 11 in the incremental global route's
  `addDirtyNet` (runs/eco.rst, The ECO on the derated views). A first round
  that ends with violations would stop the ECO there;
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
