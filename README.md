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

Release 1.1 is tagged `v1.1`. Every figure of this README comes from one
`make signoff` in a clean clone of b927ff1 with an empty build folder, at 8
threads, started at 18:34 UTC on this 15-core, 47 GB machine, and from the
`--release` runs on its results (runs/top_backend.rst and runs/eco.rst,
sections on b927ff1), unless a row names another run. The commits after
b927ff1 change only records and documents. All 25 steps passed, in 2 h 1 min:

| step | result |
|---|---|
| `slice_route`, `top_route` | 2,068 s and 1,980 s; the top's repair after routing in three rounds, setup +36.0 ps; the route's hold step moved 26 key port buffers from the LVT to the RVT BUFx4 |
| `power_sources` | the slice's 374 VDD and 396 VSS points at the top's M7 straps; the top's 551 VDD and 560 VSS points at the chip's M8 crossings |
| `slice_signoff` | `eamt_slice` SIGNOFF PASS, 27 passed: setup +32.3 ps, hold +2.1 ps at FF, 38.07 mW, IR 0.53%; recorded |
| `top_signoff` | `eamt_top` SIGNOFF PASS, 28 passed: setup +36.0 ps, hold +2.3 ps at FF (`key3_addr[70]` into `u_slice3`), 160.14 mW, IR 1.90% (VSS) of 2.0%, no DRC marker; recorded |
| `flat_timing` | FLAT PASS: SS setup +36.0 ps, hold +19.9 ps, insertion at most 533.0 ps, skew 53.2 ps; FF setup +304.1 ps, hold +3.0 ps |
| `eco_slice`, `eco_slice_signoff` | 0 of 28,974 cells changed; `eamt_slice-eco` SIGNOFF PASS, 28 passed; recorded |
| `eco_top`, `eco_count` | the held route and three rule-check rounds (1, 4 and 0 markers against held nets), 19 threshold swaps for hold; 1,106 of 12,353 cells changed (8.95%) |
| `eco_top_signoff` | `eamt_top-eco` SIGNOFF PASS, 29 passed: setup +12.7 ps (`key3_valid` into `u_slice3`), hold +2.3 ps at FF, 162.71 mW, IR 1.90%, no DRC marker, `frozen` and `routing` among them; recorded |
| `flat_timing_eco` | FLAT PASS: SS setup +13.8 ps, hold +19.9 ps; FF setup +207.8 ps, hold +3.0 ps |
| SLVT share, outline, reset, scan flush of both levels | VT PASS (slice 1.6%, top 7.5%), OUTLINE PASS, XCHECK PASS, FLUSH PASS (4 and 18 chains) |
| `handoff`, `pictures`, `stage_hashes` | HANDOFF PASS, 44 views (runs/handoff_manifest_b927ff1.txt); the pictures under runs/; 92 hashes (runs/stage_hashes_b927ff1.txt) |

`signoff run --release` on the same results, after the run:

| configuration | result |
|---|---|
| `eamt_slice` | SIGNOFF PASS, 28 passed |
| `eamt_slice_eco` | SIGNOFF PASS, 29 passed |
| `eamt_top` | SIGNOFF PASS, 29 passed |
| `eamt_top_eco` | SIGNOFF PASS, 30 passed |

signoff/pending is empty. A second `make signoff` of b927ff1 in another
clean clone passed all 25 steps with the same stage hashes (but for the
dated intermediate GDS files), recorded figures and hand-off sums. The stage
hashes also equal those of the ae8f287 build for every result of the slice
and the slice's ECO and for the top up to its repair after routing, the
stages whose flow did not change (runs/repeatability.rst). Release 1.0 (tag `v1.0`, 06b2cf7) and the builds
between the two releases are in runs/history.md.

## Changes in release 1.1

The changes since 432a98c bring both revisions to sign off from one clean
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
| f12ac2a | in `make signoff` the slice's sign-off waits for the top's floorplan only, not its whole route, for the supply sources check | in `make signoff` at ae8f287 the slice's sign-off ended at 15:06 UTC, before the top's route (15:50) |
| 571886d | the APB slave takes no setup phase and shows no `pready` from the fall of `presetn` until it leaves reset (the reset synchronizer's new `active` output); bench cases A, B and C around a `presetn` pulse, each with a write and a read, case A also in `test_mode` (runs/function.rst, The APB slave inside its reset) | on the RTL before: `reset_apb` 11 failures, `test_mode` 4; after: both pass, as do the whole bench, coverage and mutants at both levels |
| ae8f287 | the top's IR sources at the chip's M8 crossings (each net every 20 um), the SRAMs counted at the requirements' 2.0 and 3.5 mW over a fakeram Liberty without internal power (`make sram-libs`), the top's port buffers LVT BUFx4 | `make signoff` at ae8f287 and at b927ff1: slice 38.07 mW (43.48 before), IR 0.53%; top 160.14 mW, IR 1.90% against 2.0% (1.51% with the whole straps as sources, at ae8f287) |
| 53dc6e8 | the top's `power.macro_mw` names only its own 256x64 SRAMs | at ae8f287 the top's `power` and `ir` stopped on the entry for an SRAM that only the slices hold; at b927ff1 both passed |
| 2d3d8f3 | the top ECO's held route takes one round by default; a miss against a held net goes to the rule check's next scratch round instead of letting the held net go | at ae8f287 the ECO stopped with DRT-0218 on a let-go held net; in `make signoff` at b927ff1 it routed with rule-check rounds of 1, 4 and 0 markers |
| 9d7b0ac | the base top's threshold swap step moves data cells on paths under 2 ps of hold to a slower threshold where setup keeps 10 ps | at ae8f287, without it, the top missed hold by 0.45 ps at FF; in `make signoff` at b927ff1: 26 key port buffers to RVT, hold +2.3 ps, setup +36.0 ps |
| 6f32c97 | the top ECO's hold swap margin 10 ps (5 before) | at ae8f287 the ECO with 5 ps missed hold by 0.48 ps; in `make signoff` at b927ff1: 19 swaps, ECO hold +2.3 ps |

## Targets and results

From `make signoff` in a clean clone of b927ff1 at 8 threads and the
`--release` runs on its results (section Where the design stands).
Release 1.0's table is in runs/history.md. Figures at SS in `func` unless
named; hold at FF.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, `eamt_slice` | 1.0 ns | setup +32.3 ps, hold at FF +2.1 ps; SIGNOFF PASS, 27 checks, recorded; `--release` PASS, 28 checks | `make signoff` at b927ff1 (`slice_signoff`) and its `--release` run |
| slice port budgets, both columns | keys 600 ps input, results 750 ps output (ECO column) | results +34.3 ps, keys +67.8 ps (the ECO script's report on the sign-off parasitics) | same run, `eco_slice` step |
| core clock at SS, `eamt_top` | 1.0 ns | setup +36.0 ps; hold +2.3 ps at FF (`key3_addr[70]` into `u_slice3`); SIGNOFF PASS, 28 checks, recorded; `--release` PASS, 29 checks | `make signoff` at b927ff1 (`top_signoff`) and its `--release` run |
| flat timing through the hierarchy, SS and FF | slack 0 or more | SS setup +36.0 ps, hold +19.9 ps; FF setup +304.1 ps, hold +3.0 ps: FLAT PASS | `make signoff` at b927ff1 (`flat_timing`) |
| clock insertion, skew through the hierarchy | 595 ps, 100 ps | SS at most 533.0 ps (mean 502.2), skew 53.2 ps; FF at most 404.0 ps (mean 381.0), skew 47.6 ps: met | same run |
| slice clock insertion and spread | 300 ps, 50 ps | 200.2 to 267.4 ps at SS in the slice's view, registers 218.0 to 252.6 ps behind the slice's first clock cell in flat timing (34.6 ps); the slice's clock skew at sign-off 34.5 ps | views and `flat_timing` of `make signoff` at e9f10ff; skew from `slice_signoff` at 0940de0 (the slice's layout is unchanged since) |
| throughput | 1000 lookups per kcycle | 1000 | bench run workload, runs/function.rst; sign-off `bench` at b927ff1 |
| latency, key to result | at most 26 cycles | 24 | bench run workload; sign-off `bench` at b927ff1 |
| cells | about 114,000 | 116,202 at synthesis (`NUM_DOMAINS` 6) | runs/synthesis_domains.rst |
| slice outline and starting utilization | 53% | 188.136 x 118.26 um (22,249 um2), 53.2% | `outline_slice` of `make signoff` at b927ff1 |
| die and top channels | at most 12 um | 209.736 x 574.56 um (120,506 um2), channels 10.8 to 11.34 um | `outline_top` of `make signoff` at b927ff1 |
| static IR drop | 1.0% in the slice, 2.0% at the top | slice 0.53% (VSS) with the top's M7 crossings as sources; top 1.90% (VSS, at `u_slice3`) and ECO top 1.90% with the chip's M8 crossings, each net every 20 um, as sources; the SRAMs at 2.0 and 3.5 mW | sign-off `ir` of `make signoff` at b927ff1 |
| power at TT, workload | none | slice 38.07 mW, top 160.14 mW with the slices, ECO top 162.71 mW (estimates: the SRAMs have typical models only) | sign-off `power` of `make signoff` at b927ff1 |
| SLVT share | at most 28% | slice 1.6% (477 of 28,974 cells), top 7.5% (932 of 12,353 cells) | `slvt_slice` and `slvt_top` of `make signoff` at b927ff1 |
| scan chains | flushed | slice and top FLUSH PASS; 18 chains at the top, longest 1,691 flops | `scan_flush_*` steps of `make signoff` at b927ff1 |
| ECO revision, slice | at most 2% of instances changed, ECO port budgets | 0 of 28,974 standard cells changed; results +34.3 ps, keys +67.8 ps; SIGNOFF PASS, `frozen` among its checks, recorded; `--release` PASS, 29 checks | `make signoff` at b927ff1 (`eco_slice`, `eco_slice_signoff`) and its `--release` run |
| ECO revision, top: keys at 550 ps, results at 500 ps | slack 0 or more, at most 10% of the top's cells changed | setup +12.7 ps (`key3_valid` into `u_slice3`), hold +2.3 ps; 1,106 of 12,353 cells changed (8.95%), flops and macros unchanged; SIGNOFF PASS, 29 checks, recorded; `--release` PASS, 30 checks | `make signoff` at b927ff1 (`eco_top`, `eco_count`, `eco_top_signoff`) and its `--release` run |
| ECO revision, flat timing | slack 0 or more, insertion and skew as the base | SS setup +13.8 ps, hold +19.9 ps; FF setup +207.8 ps, hold +3.0 ps; insertion at most 533.0 ps, skew 53.2 ps at SS, as the base: FLAT PASS | `make signoff` at b927ff1 (`flat_timing_eco`) |
| mutants caught | 26 of 30, 14 of 20 | slice 28 and 20, top 27 and 19 | runs/function.rst; top again at 571886d |
| RTL coverage | 90% of lines and branches | slice 99.3% and 99.0%, top 99.0% and 98.6% | `signoff run --only coverage`, in CI |

## Hand-off

The `handoff` step of `make signoff` at b927ff1 wrote 44 views, HANDOFF
PASS, with their SHA-256 sums in build/handoff/MANIFEST.sha256 (copied to
runs/handoff_manifest_b927ff1.txt). For each revision (build/handoff/base,
build/handoff/eco) and each level (`eamt_slice`, `eamt_top`): the GDS (the
top's with the slices merged), the LEF abstract, Liberty at SS, FF and TT,
each corner written in a session of its own, the gate netlist, SPEF at SS,
FF and TT from the sign-off run, and the SDC of the `func` and `shift`
modes. Both revisions of both levels sign off. The stage hashes of that
build are in runs/stage_hashes_b927ff1.txt. Against the ae8f287 build's
hand-off (runs/handoff_manifest_ae8f287.txt) every view of the slice and of
the slice's ECO has the same sum; the base top differs in its GDS, netlist,
Liberty and SPEF (26 port buffers), the ECO top in its GDS alone.
Release 1.0's hand-off is in runs/handoff_manifest.txt. doc/integration.rst
gives what chip integration needs: pin maps and edges of both revisions,
budgets, clock latency and insertion, power and IR with the chip's M8 pitch,
supplies, scan, resets and test mode.

## What is closed and what is open

Closed: the specification and interface (doc/), the Murphi models of the batch
rules (`make model`), the reference model and table software (model/), the RTL,
the self-checking testbench (eleven runs, all passing, with the hand-made
`reset_reload` case and the `presetn` cases A, B and C), the constraints of
both levels and modes, synthesis, scan insertion and stitching, both levels
of both revisions to SIGNOFF PASS from one `make signoff` in a clean
checkout, each recorded, and each with a `--release` run (section Where the
design stands): floorplan, power grid, clock tree, routing, GDS, the
slice's timing views (LEF, and Liberty at SS, FF and TT, each written in a
session of its own), slack, slew, LVS, DRC on the merged GDS, IR drop at the
chip's M8 crossings with the SRAMs at the requirements' power, and
gate-level simulation; flat timing through the hierarchy of both revisions
at SS and FF; the ECO's changed-instance counts within their allowances at
both levels; the hand-off. The project's own sign-off scripts each have a
case that must fail: flat timing through the hierarchy with a
stage-by-stage report of the clock paths (`make flat-timing`), the outline
check (`make outline-check`), the supply sources of both levels (`make
power-sources`), the SRAM Liberty copies (`make sram-libs-bad`), the SLVT
share (`make vt-share`), the four-state reset simulation in Icarus (`make
reset-xcheck`, in CI), the scan shift simulation (`make scan-flush-slice
scan-flush-top`), the changed-instance count of the ECO (`make
eco-count-bad`) and the hand-off (`make handoff-bad`). Coverage and mutants
run in CI. The review of the closure changes is in doc/design_review.rst (C1
to C8).

Open (signoff/pending is empty):

- the key ports' budgets: the 26 key port buffers that the base top's
  route moves to RVT for hold (44 in the ECO revision) take 44.6 to 48.3 ps
  with their channel at SS, within the derivation's 50 ps, against 34.4 to
  38.4 ps for the LVT ones; but 245 of the 516 keys have a hold cell from
  the top's hold repair ahead of their port buffer and take 63 to 208 ps,
  so at the slice's pin they arrive up to 158 ps after the slice's key
  budget. The slice's closure to its budget does not cover those keys; the
  top's sign-off with the slice's views does (setup +36.0 ps, ECO +12.7 ps).
  `scripts/port_channel.tcl` on the b927ff1 results, doc/spec.rst (Measured
  figures, Key ports at the top);
- repeatability is shown at 8 threads only: a second `make signoff` of
  b927ff1 in another clean clone (21:29 to 23:40 UTC, all 25 steps passed)
  gave the same stage hashes but for the four dated intermediate GDS files,
  the same recorded figures and the same hand-off sums; the top's hold step
  gave the same database at 4 threads too, and other thread counts have not
  been tried for the whole build (runs/repeatability.rst);
- the run time: the passing `make signoff` at b927ff1 took 2 h 1 min at 8
  threads, with the CI run beside it for its first 10 minutes. Running
  `--release` runs beside a `make signoff` needed more than the machine's
  47 GB at 73e2689; at b927ff1 the slices' two ran one after the other
  beside its last 12 minutes, and the tops' two side by side after it.

Weaknesses found and not yet mended:

- the slice's views are timed with no slew at their pins, and their
  clock-to-output arcs come from the latest arrival only, so the top reads
  result hold 15.5 to 27.6 ps and `key_ready` hold 84 to 129 ps optimistic;
  only flat timing judges those paths (runs/slice_views.rst). The placed
  slice's views, used by a top started early, still hold no derate;
- the 28 ps of hold uncertainty at the slices' clock pins is out of the
  top's repair and ECO since a4957af, and the analyses that steer the
  repairs disagree with sign-off's on key hold by several ps: at b927ff1
  the top's last repair round read +3.0 ps, its swap step -0.9 ps before its
  hold step, the flow's final timing +1.8 ps and sign-off +2.3 ps; the
  ECO's slack report read +8.4 ps on the keys of `u_slice3` where sign-off
  read +2.3 ps. The swap steps' margins (2 ps at the base, 10 ps in the
  ECO) cover the gaps seen so far, not their cause;
- the ECO's hold swap did not reach its 10 ps margin at b927ff1: its worst
  hold stayed at 3.05 ps in its own analysis, on a path that its swaps did
  not touch (FLW-0995, a warning); which path that is was not printed;
- the top ECO's key paths have a narrow window between the slices' setup
  and hold constraints at 550 ps input delay: at b927ff1 setup +12.7 ps and
  hold +2.3 ps in sign-off;
- the held ECO route's later rounds, which let go the held nets named in
  the router's violations, failed whenever they ran: the incremental global
  route crashed in a test, and at ae8f287 the guides over the let-go net's
  old shapes stopped the router (DRT-0215, DRT-0218), also with guides over
  its pins. One round is the default since 2d3d8f3, and the rule check's
  scratch rounds take what it leaves; more rounds remain selectable
  (`ECO_ROUTE_ROUNDS`) and broken;
- the top ECO's fill put 192 filler and decap cells in the RVT flavour at
  b927ff1 where the ECO finished by hand on the ae8f287 base had them in
  LVT, on otherwise the same netlist; the cause was not looked into;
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
| `make signoff` | both revisions of every level from a clean checkout to GDS, `signoff run --record` on each, the project's own checks and the hand-off, with a summary in build/signoff/summary.txt. At b927ff1, 8 threads, nearly alone on this 15-core machine: 2 h 1 min in all; `slice_route` 34 min, `top_route` 33 min, the slice's sign-off 6 min beside the top's route, the top's sign-off 25 min, its ECO 26 min beside it, the ECO's sign-off 15 min |
| `make sram-libs` | copies of the kit's fakeram Liberty without internal power into build/sram_libs, which the sign-off configurations read; `make sram-libs-bad` shows it failing on bad inputs |
| `make signoff-eco` | the ECO revision's steps of `make signoff` again (both levels' ECO scripts, their recorded sign-off runs, the changed-cell count, flat timing of the ECO revision and the hand-off) on the base results of the last `make signoff`, with a summary in build/signoff/summary_eco.txt |
| `make stage-hashes` | hashes of every stage's results in build/ (a database by its DEF, a SPEF without its date) into build/stage_hashes.txt, to compare two builds; `make stage-hashes-bad` shows it and the GDS date step failing on bad inputs |
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF per corner and SDC of the func and shift modes of both levels of both revisions into build/handoff/base and build/handoff/eco, with their checksums; `make handoff-bad` shows it failing without a revision's results |
| `make pictures` | layout pictures of both revisions' routed levels into build/pictures/, 1,600 pixels along the longer side, each level whole without its supply grid and fill, with the output buffers and the ECO's result repeaters highlighted; the ECO top also on M6 and M7 alone (its result routes to the north edge) and in a 20 by 40 um window on M2 to M4 where the repeaters of the channel below u_slice3 meet the output buffers. `make signoff` and `make signoff-eco` run it after the hand-off |
| `make eco-slice`, `make eco-top`, `make eco-count`, `make eco-signoff`, `make flat-timing-eco` | the ECO revision: each level's script on a copy of its routed database in build/eco/, the changed-instance count against 2% and 10% (`make eco-count-bad` shows it failing), sign-off of both levels' ECO configurations, and flat timing of that revision |
| `make flat-timing`, `make outline-check`, `make power-sources` | own checks on the sign-off runs' results, and the supply sources of both levels (the slice's at the top's M7 straps, the top's at the chip's M8 straps); each has a `-bad` target that shows it failing on a bad input |
| `make reset-xcheck`, `make scan-flush-slice`, `make scan-flush-top`, `make vt-share` | the project's own checks; `make reset-xcheck-bad`, `scan-flush-bad` and `vt-share-bad` show each failing on a bad input |
