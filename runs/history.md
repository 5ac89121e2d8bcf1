# Release 1.0 and the builds before release 1.1

This file holds the README's sections on release 1.0 (tag `v1.0`, commit
06b2cf7) and on the builds between it and release 1.1, as they stood in
the README at 0940de0, and the README's section on the ae8f287 build as
it stood at a54744b. Paths name files from the repository's root. The
later figures are in the README.

## Release 1.0

Release 1.0 is commit 06b2cf7, tagged `v1.0`; every figure in this section
and in Targets and results comes from the build of that release named in
each row. The later builds are in the next section. The build is one `make signoff`
from a clean checkout of e9f10ff with build/ empty (8 threads), whose ECO
steps then ran again with `make signoff-eco` at 06b2cf7 on the same base
results: the commits between e9f10ff and 06b2cf7 change only eco/, so the
base revision's inputs are the same at both.
The first pass of the ECO steps inside `make signoff` did not finish: its
top ECO was stopped by hand in its detailed route (28 violations at its
sixth iteration; a scratch run of the same scripts traced its shorts to a
guide across `u_slice2`), and the four steps after it were not run
(runs/eco.rst).

Signed off (SIGNOFF PASS, recorded with `--record` in runs/signoff.csv as
tagged at v1.0):

- the base revision, both levels: `eamt_slice` (27 checks) and `eamt_top`
  (28 checks), with flat timing through the hierarchy passing at SS and FF;
- the ECO revision of `eamt_slice` (28 checks; 0 cells changed).

Not signed off at release 1.0 (signoff/pending now holds the rows of the
held route, next section):

- the ECO revision of `eamt_top`: SIGNOFF FAIL, 27 checks passed (routing,
  LVS, DRC, `frozen`, `equiv` among them), `slack` (setup -16.9 ps at SS on
  broadcast stage nets, -15.7 ps on `u_slice0`'s results) and `electrical`
  (79 pins over the slew limit at SS) failed;
- flat timing of the ECO revision: FLAT FAIL, setup -25.5 ps at SS, with
  insertion and skew moved from the base's.

Release 1.0 is therefore made with the top's ECO revision open: the misses
stand listed after the attempts of runs/eco.rst, with their best figures.

`signoff run --release` verdicts on these results:

| level and revision | `--release` verdict |
|---|---|
| `eamt_slice`, base | SIGNOFF PASS, 28 passed (`record` among them) |
| `eamt_top`, base | SIGNOFF PASS, 29 passed (`record` among them) |
| `eamt_slice-eco` | SIGNOFF PASS, 29 passed (`frozen` and `record` among them) |
| `eamt_top-eco` | SIGNOFF FAIL, 28 passed; `slack` and `electrical` failed, as in its recorded run |

In the release clone `lock` is not applicable (the locked limits lie outside
the clone); it passes in this checkout and in CI (`make check`).

## Toward release 1.1

The changes since 432a98c aim at both revisions signing off from one clean
`make signoff` whose results repeat. Each was judged on the relC build (a
copy of the 851db25 clean build with the top rebuilt at cffa2a5, the
figures of the next section) or on the test builds named below. No clean
`make signoff` has run on them yet, so none of this is signed off.

| commit | change | figures (run) |
|---|---|---|
| b0c383e | the top ECO's route: the router's own rule check on the spliced database and up to three more scratch rounds for new nets at markers against held wires, each held net with a box of its own over the marker; a buffer with one net to be routed has the net on its other pin routed too (runs/eco.rst, Rule check after the splice) | on the relC ECO: the check found the 3 markers that sign-off had reported, one more round left 1 and a second none; sign-off of that ECO then failed only on its pending row, which had nothing left under it (30 passed, setup +24.9 ps, hold +4.9 ps, no DRC marker), and `--only routing` passed with the row removed |
| a4957af | slice views with the slice's derates in their setup and hold constraints; the 28 ps of hold uncertainty at the slices' clock pins taken out of the top's repair and ECO (runs/slice_views.rst) | relC slice: +10.8 to +20.8 ps on the FF constraints; top key hold at FF within -2.5 to +0.2 ps of flat timing per pin (the old views were +9.4 to +14.5 ps optimistic) |
| 95fc088 | the top's repair after routing routes only the nets that a round changed, and extracts in a session of its own (runs/top_backend.rst, Repair after routing on the changed nets only) | relC top, 4 threads, with the 28 ps of cffa2a5: rounds at +36.7, +29.4, +27.0 ps and 44, 29, 2 slew pins, 0 router violations each, 40 minutes (the full re-route: +24.1, +63.4, +41.4 ps and 21, 40, 8 pins) |
| a84e695 | the top's fences take their instances in name order: sorted as handles, the table-write groups' order followed the heap, and detailed placement differed from there (runs/repeatability.rst) | two builds of the top at 432a98c: the same DEF up to resizing, 7,026 components apart after detailed placement; the slice the same at every stage in three builds |
| 30731b7 | GDS dates cleared after every GDS is written, the hand-off's SPEF without its date, stage hashes as the last step of `make signoff` (`make stage-hashes`) | `make stage-hashes-bad` in CI |
| 4c400ab | the ECO's later scratch rounds get the top layer and layer adjustments | the whole ECO on the relC base (b0c383e's scripts, 4 threads): 3 markers after the held route, none after one more round; routing, frozen, slack and electrical passed (setup +25.1 ps, hold +4.9 ps; not recorded, the rest not run) |
| ea41d62 | the DRT-1231 retry reads the pins from the router's own lines | not provoked: seven kinds of change on a routed gcd stopped on other errors or routed clean, so the retry is untested |
| b5b4b24 | `make pictures`, also a step of `make signoff` | the pictures under runs/ |

Two copies of a checkout at a84e695 then built the top side by side at 8
threads from one copy of the slice (runs/repeatability.rst, Two builds at
a84e695; runs/top_backend.rst, The top built at a84e695). Their stage
hashes are the same for every stage of the top from synthesis to the final
database, netlist, SPEF and GDS (runs/stage_hashes_a84e695_first.txt and
_second.txt). On the first of them, with sign-off runs that were not
recorded:

| step | result |
|---|---|
| repair after routing | three rounds of 626, 293 and 96 nets, 0 router violations each; setup +83.6, +75.1, +44.9 ps, slew pins 17, 22, 0; hold +0.8 ps after the threshold swaps |
| `eamt_slice` sign-off on the derated views | SIGNOFF PASS, 28 passed: setup +32.3 ps, hold +2.1 ps, 43.48 mW |
| flat timing | FLAT PASS: SS setup +15.3 ps, hold +19.9 ps, insertion at most 536.3 ps, skew 79.6 ps; FF setup +297.1 ps, hold +4.0 ps, insertion at most 413.8 ps, skew 74.7 ps |
| `eamt_top` sign-off | SIGNOFF PASS, 29 passed: setup +44.9 ps, hold +0.9 ps at FF (`scan_in[11]` into `u_slice2/scan_in[3]`, whose derated hold constraint is 123.3 ps), 183.01 mW, no DRC marker |


## Since release 1.0: the top's ECO with the other nets held

After release 1.0 the top's ECO route was rewritten so that only the nets
that the ECO touches are routed and every other net, the clock and stage
nets among them, keeps the base revision's wires (`ECO_ROUTE_MODE=held`,
runs/eco.rst, ECO of the top with the other nets held). Each run below is
`make signoff-eco` on release 1.0's base results (the clean-checkout build
of e9f10ff):

| commit | top ECO sign-off | flat timing of the ECO |
|---|---|---|
| 105ee5b (6 threads) | SIGNOFF FAIL, 25 passed: `slack` passed (setup +15.6 ps, hold +5.2 ps) and `electrical` passed; `routing`, `lvs`, `parasitics` failed on 207 key nets left open (the removed hold cells' stale wires) and `routing`, `drc` on 16 and 7 M3 corner and end-of-line violations beside the result buses' output buffers | FLAT FAIL on the 207 partly annotated nets only: SS setup +0.5 ps, insertion 538.3 ps and skew 67.6 ps as the base |
| ddb525e (12 threads) | SIGNOFF FAIL, 26 passed: `lvs`, `parasitics`, `slack` passed; 1,460 neighbouring nets let go left 30 rule violations (`routing`), 17 (`drc`) and 38 slew pins on stage nets (`electrical`) | FLAT FAIL, SS setup -9.6 ps, insertion 523.0 ps |
| 6390f06 (12 threads) | not finished: its detailed route stood at 13 violations after its sixth iteration when the run was stopped | not run |

6390f06 keeps ddb525e's mending of the key nets and holds the neighbours
again as 105ee5b did. 5778f00 adds keep-out boxes at the held nets' line
ends on M3 to M5 inside the new nets' guides, sized by the technology LEF's
end-of-line and corner rules, so that the router keeps new wires that far
from held line ends (runs/eco.rst, Keep-out boxes at the held line ends).
The slice's ECO gave SIGNOFF PASS in each run (28 checks; 0 cells changed),
and `--release` SIGNOFF PASS (29 checks) on 105ee5b's and 6390f06's slice
results. The top's ECO changed 1,105 of 12,597 cells (8.77%) in each run on
release 1.0's base.

A clean `make signoff` at 851db25 (8 threads; its ECO steps run the
scripts of 5778f00, unchanged since) rebuilt both levels; its ECO steps
then ran again with `make signoff-eco` in the same folder (runs/top_backend.rst,
``make signoff`` at 851db25; runs/eco.rst, ``make signoff-eco`` at 851db25
with the keep-out boxes):

| step | result |
|---|---|
| `slice_signoff` | SIGNOFF PASS, 27 passed: setup +32.3 ps, hold +2.1 ps, 43.48 mW |
| `top_signoff` | SIGNOFF PASS, 28 passed: setup +18.1 ps, hold +5.3 ps, 183.01 mW, IR drop 1.51%, 977 of 12,671 cells SLVT (7.7%) |
| `flat_timing` | FLAT FAIL: SS setup -2.1 ps (`key1_valid` into `u_slice1/u_key_stage/slot[145]`, behind 247 ps of hold cells at the top), hold +19.9 ps, insertion at most 519.8 ps, skew 55.7 ps; FF setup +271.2 ps, hold +4.0 ps |
| `eco_slice`, `eco_slice_signoff` | 0 of 28,974 cells changed; SIGNOFF PASS, 28 passed |
| `eco_top`, `eco_count` | 1,173 of 12,671 cells changed (9.26%: 883 added, 290 key hold cells taken out); 2,299 keep-out boxes; detailed route to 0 violations after ten iterations |
| `eco_top_signoff` | SIGNOFF FAIL, 26 passed: no DRC marker (`drc` failed only since nothing failed under its pending row, which is now removed); `routing` open on 4 corner-spacing markers (16 at 105ee5b without the boxes); `slack` failed: setup -8.5 ps at SS on `key3_valid` into `u_counters/slice[3].event_tap[0]`; hold +5.3 ps; `electrical` passed |
| `flat_timing_eco` | FLAT FAIL: SS setup -6.5 ps on the same path; insertion at most 519.8 ps and skew 55.7 ps, as the base |
| `handoff` | HANDOFF PASS |
| outline, SLVT share, reset, scan flush at both levels | passed |

Both timing misses of that build lie on key inputs behind hold cells
that the top's repairs added for the top's own captures of the keys (the
counters' event taps), not for the slices: the repairs set every key
input's minimum input delay 28 ps early, meant for the slices' views only
(runs/top_backend.rst, Hold cells for the top's own key captures).

### The top rebuilt from its repair after routing at cffa2a5

1892a27 (base flow) and 62a5963 (top ECO) add those 28 ps as hold
uncertainty at the slices' clock pins instead, and cffa2a5 lets the top's
stronger-driver step run up to three passes. Only the top's stages from
its repair after routing change, so the 851db25 build's folder was copied
into a clone and those stages ran from the copied first detailed route
(8 threads); the slice and the top's earlier stages are that build's,
since their inputs have the same content (runs/top_backend.rst, The top
rebuilt from its repair after routing). This is not a `make signoff`: the
steps were started one by one with the recipes that make runs.

| step | result |
|---|---|
| `slice_signoff` (at 1892a27) | SIGNOFF PASS, 27 passed: setup +32.3 ps, hold +2.1 ps, 43.48 mW, as at 851db25 |
| `top_signoff` (at cffa2a5) | SIGNOFF PASS, 28 passed: setup +41.4 ps, hold +4.9 ps, no pin over the slew limit, 183.02 mW, IR drop 1.51%, 977 of 12,672 cells SLVT (7.7%); at 1892a27, before the second stronger-driver pass, `electrical` failed on two pins of one stage net (326.1 ps against 320) |
| `flat_timing` | FLAT PASS: SS setup +23.3 ps, hold +19.9 ps, insertion at most 520.1 ps, skew 53.6 ps; FF setup +290.9 ps, hold +4.0 ps |
| outline, SLVT share, scan flush of the top | OUTLINE PASS, VT PASS, FLUSH PASS (18 chains, two seeds) |
| `eco_slice_signoff` (at 04ce340) | 0 of 28,974 cells changed (the ECO slice of 851db25, whose inputs are the same); SIGNOFF PASS, 28 passed |
| `eco_top`, `eco_count` | base keys at the ECO budgets -12.2 to -22.1 ps (-22.1 to -88.0 at 851db25); 284 key hold cells taken out, 877 cells added: 1,161 of 12,672 cells changed (9.16%); held route with 2,303 keep-out boxes to 0 router violations after twelve iterations; then one threshold swap for hold (`hold4948`, LVT to RVT, c627b1c) |
| `eco_top_signoff` | before the swap: `slack` failed on hold, -0.04 ps at FF on `key1_valid` into `u_counters/slice[1].event_tap[0]`, and `routing` was open on 3 corner-spacing markers (run stopped after `lvs`); after it, at c627b1c: SIGNOFF OPEN, 28 passed, `routing` open under its pending row on the same 3 markers and nothing failed: setup +24.9 ps, hold +4.9 ps, 185.52 mW, no DRC marker, `frozen`, `equiv`, `lvs`, `electrical` passed |
| `flat_timing_eco` | FLAT PASS before and after the swap: SS setup +6.4 ps (`key2_addr[102]`), hold +19.9 ps; FF setup +196.9 ps, hold +4.0 ps; insertion at most 520.1 ps at SS and 395.8 ps at FF, skew 53.6 and 47.7 ps, as the base's |
| `--release` | `eamt_slice` SIGNOFF PASS (28 passed), `eamt_top` SIGNOFF PASS (29 passed), `eamt_slice-eco` SIGNOFF PASS (29 passed); `eamt_top-eco` not run |
| `handoff` (at c627b1c) | HANDOFF PASS, 44 views of both revisions |

The routed top's picture at the head of this file is of this rebuilt top;
the slice's is from release 1.0's build. runs/signoff.csv holds the rows
that these four sign-off runs recorded (`--record`); v1.0's copy of that
file holds release 1.0's.


## Targets and results at release 1.0

Base revision: `make signoff` from a clean checkout of e9f10ff (its summary
is in runs/top_backend.rst, section ``make signoff`` from a clean checkout of e9f10ff). ECO revision: `make signoff-eco` at
06b2cf7 on that run's base results (runs/eco.rst, section ECO of the top on
the clean-checkout base); the later held-route runs are in the section
above. Figures at
SS in `func` unless named; hold at FF.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, `eamt_slice` | 1.0 ns | setup +32.3 ps, hold at FF +2.1 ps; SIGNOFF PASS, 27 checks, recorded; `--release` SIGNOFF PASS, 28 checks | `make signoff` at e9f10ff (`slice_signoff`), release run on its results |
| slice port budgets, both columns | keys 600 ps input, results 750 ps output (ECO column) | results +32.3 ps (sign-off), keys +67.8 ps (the ECO script's report on the sign-off parasitics) | same run, `eco_slice` step |
| core clock at SS, `eamt_top` | 1.0 ns | setup +24.4 ps, hold +5.2 ps at FF, no pin over the slew limit; SIGNOFF PASS, 28 checks, recorded; `--release` SIGNOFF PASS, 29 checks | `make signoff` at e9f10ff (`top_signoff`), release run on its results |
| flat timing through the hierarchy, SS and FF | slack 0 or more | SS setup +5.9 ps, hold +19.9 ps; FF setup +272.2 ps, hold +4.0 ps: FLAT PASS | `make signoff` at e9f10ff (`flat_timing`) |
| clock insertion, skew through the hierarchy | 595 ps, 100 ps | SS at most 538.2 ps (mean 505.9), skew 67.6 ps; FF at most 407.9 ps (mean 384.3), skew 54.1 ps: met | same step |
| slice clock insertion and spread | 300 ps, 50 ps | 200.2 to 267.4 ps at SS in the slice's view, registers 218.0 to 252.6 ps behind the slice's first clock cell in flat timing (34.6 ps) | slice views and `flat_timing` of the same run |
| throughput | 1000 lookups per kcycle | 1000 | bench run workload, runs/function.rst |
| latency, key to result | at most 26 cycles | 24 | bench run workload |
| cells | about 114,000 | 116,202 at synthesis (`NUM_DOMAINS` 6) | runs/synthesis_domains.rst |
| slice outline and starting utilization | 53% | 188.136 x 118.26 um (22,249 um2), 53.0% | `make outline-check` |
| die and top channels | at most 12 um | 209.736 x 574.56 um (120,506 um2), channels 10.8 to 11.34 um | `make outline-check` |
| static IR drop | 1.0% in the slice, 2.0% at the top | slice 0.53% with the R9 sources; top 1.51% | sign-off `ir`, `make signoff` at e9f10ff |
| power at TT, workload | none | slice 43.48 mW, top 183.03 mW with the slices (estimates: the SRAMs have typical models only) | sign-off `power`, same runs |
| SLVT share | at most 28% | slice 1.6% (477 of 28,974 cells), top 7.7% (965 of 12,597 cells) | `make signoff` at e9f10ff (`slvt_*` steps) |
| scan chains | flushed | slice and top FLUSH PASS; 18 chains, longest 1,691 flops | `scan_flush_*` steps, same run |
| ECO revision, slice | at most 2% of instances changed, ECO port budgets | 0 of 28,974 standard cells changed; results +32.3 ps, keys +67.8 ps; SIGNOFF PASS, 28 checks, `frozen` among them, recorded; `--release` SIGNOFF PASS, 29 checks | `make signoff-eco` at 06b2cf7 (`eco_slice`, `eco_slice_signoff`, `eco_count`) |
| ECO revision, top: keys at 550 ps, results at 500 ps | slack 0 or more, at most 10% of the top's cells changed | keys +11.5 to +16.6 ps; results -7.1 ps (`u_slice0`, the ECO's own extraction), -15.7 ps at sign-off; +42.6, +108.8 and +179.5 ps at the other slices; setup -16.9 ps and 79 slew pins on broadcast stage nets; hold +2.3 ps; 1,105 of 12,597 cells changed (8.77%): SIGNOFF FAIL (27 passed; slack and electrical failed); `--release` SIGNOFF FAIL (28 passed) | `make signoff-eco` at 06b2cf7 (`eco_top`, `eco_top_signoff`, `eco_count`), runs/eco.rst |
| ECO revision, flat timing | slack 0 or more, insertion and skew as the base | SS setup -25.5 ps, hold +19.9 ps; FF setup +140.6 ps, hold +2.3 ps; insertion 473.2 ps at SS (base 538.2), skew 79.2 ps (base 67.6): FLAT FAIL | `make signoff-eco` at 06b2cf7 (`flat_timing_eco`) |
| mutants caught | 26 of 30, 14 of 20 | slice 28 and 20, top 27 and 19 | runs/function.rst |
| RTL coverage | 90% of lines and branches | slice 99.3% and 99.0%, top 99.0% and 98.6% | `signoff run --only coverage`, in CI |

## Hand-off at release 1.0

`make handoff` (the `handoff` step of `make signoff-eco` at 06b2cf7) wrote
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

## make signoff at ae8f287 and the steps by hand after it

This section stood in the README at a54744b. Its figures come from one `make signoff` in a clean clone of
ae8f287 with an empty build folder, at 8 threads, started at 14:08 UTC on
this 15-core, 47 GB machine, and from steps run by hand in the same folder
after it (runs/top_backend.rst and runs/eco.rst, sections on ae8f287).

| step | result |
|---|---|
| `slice_route`, `top_route` | 2,753 s and 3,152 s; the top's repair after routing in three rounds, setup +36.0 ps |
| `power_sources` | the slice's points as before; the top's at the chip's M8 crossings, 551 VDD and 560 VSS points |
| `slice_signoff` | `eamt_slice` SIGNOFF PASS, 27 passed: setup +32.3 ps, hold +2.1 ps at FF, 38.07 mW, IR 0.53%; recorded; `--release` PASS, 28 passed |
| `eco_slice`, `eco_slice_signoff` | 0 of 28,974 cells changed; `eamt_slice-eco` SIGNOFF PASS; recorded; `--release` PASS, 29 passed |
| `top_signoff` | FAIL: `power` and `ir` stopped on a `power.macro_mw` entry for an SRAM that only the slices hold, and `slack` failed hold by 0.45 ps; run again by hand with 53dc6e8's configuration (below) |
| `eco_top` | FAIL: the router stopped with DRT-0218 on a held net let go in the second scratch round; run again by hand with 2d3d8f3 (below) |
| `flat_timing` | FAIL: the top's parasitics were gone, since the corrected sign-off run had emptied its folder; run again by hand (below) |
| `slvt_top`, `outline_top`, `eco_top_signoff`, `eco_count`, `flat_timing_eco`, `handoff`, `pictures` | not run, for want of the steps above; run by hand (below) |
| reset, scan flush, SLVT and outline of the slice, `stage_hashes` | passed |

By hand, in the same folder:

| step | result |
|---|---|
| top sign-off, 53dc6e8's configuration, `--record` | `eamt_top` SIGNOFF FAIL, 27 passed, failed `slack`: setup +36.0 ps, hold -0.45 ps at FF on `key3_addr[70]` into `u_slice3` (five key inputs, behind their LVT port buffers); 160.14 mW; IR 1.90% (VSS, at u_slice3) at the M8 crossings; no DRC marker; in signoff/pending |
| flat timing | FLAT PASS: SS setup +36.0 ps, hold +19.9 ps, insertion at most 533.0 ps, skew 53.2 ps; FF setup +304.1 ps, hold +3.0 ps |
| SLVT share and outline of the top | VT PASS 7.5% (932 of 12,353 cells), OUTLINE PASS |
| `make eco-top` with 2d3d8f3 | the held route's misses went to the rule check's scratch rounds: 1, 4 and 0 markers against held nets; 1,088 of 12,353 cells changed |
| the ECO's hold swap with 6f32c97's 10 ps margin, its slack report and GDS step | 44 key port buffers and one hold cell to RVT; 1,132 of 12,353 cells changed (9.16%), `eco_count` ECO PASS |
| ECO top sign-off, `--record` | `eamt_top-eco` SIGNOFF PASS, 29 passed (`frozen`, `routing`, `drc` and `lvs` among them): setup +12.7 ps (`key3_valid` into `u_slice3`), hold +2.3 ps at FF (`key3_addr[70]` into `u_slice3`), 162.71 mW, IR 1.90% at the M8 crossings, no DRC marker; recorded; `--release` PASS, 30 passed |
| flat timing of the ECO revision | FLAT PASS: SS setup +13.8 ps, hold +19.9 ps, insertion at most 533.0 ps, skew 53.2 ps; FF setup +207.8 ps, hold +3.0 ps; the SS miss of 73e2689 (-21.3 ps on `key2_addr[8]`) is gone |
| `make handoff`, `make pictures`, stage hashes | HANDOFF PASS, 44 views (runs/handoff_manifest_ae8f287.txt); the pictures under runs/; 92 hashes (runs/stage_hashes_ae8f287.txt) |

9d7b0ac gives the base top's route a hold step like the ECO's: on a copy of
this run's routed top it moved 26 key port buffers to RVT, and sign-off on
that copy passed `slack` (setup +36.0 ps, hold +2.3 ps), DRC and every
other check of the layout; `levels` and `record` failed there only because
the copy held no sign-off run of the slice. It has not run in a
`make signoff`.

So the slice and the slice's ECO sign off and pass `--release`; the base
top misses hold by 0.45 ps in its recorded run; the top's ECO signs off, recorded, and passes `--release`; its
database, finished by hand, is the one that `make eco-top` at 6f32c97
builds in one go on that base (the same stage hashes, runs/eco.rst).
No `make signoff` has passed every step, release 1.1 is not made or tagged,
and release 1.0 (tag `v1.0`, 06b2cf7) stands, with its figures in
runs/history.md.
