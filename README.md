# Illescas-EAMT

Illescas-EAMT is the explicit address mapping engine of an SIIT edge chip with
eight 100GbE ports. Four lookup slices (`eamt_slice`, a hardened partition placed
as `u_slice0` to `u_slice3`) each take one IPv4 or IPv6 key a cycle and return the
translated address by RFC 7757 mappings, with the RFC 6052 prefix as fallback and
hairpins re-entered once. Shared top logic (`eamt_top`) stages table batches from
an APB port and swaps them into all four slices in one cycle. The design is
116,202 cells and 42 SRAMs in ASAP7 at 1.0 GHz.

<img src="runs/eamt_top_routed.png" alt="routed eamt_top: four slices in a column over the top logic strip" width="120"> <img src="runs/eamt_slice_routed.png" alt="routed eamt_slice" width="360">

The design is not signed off as a whole: its base revision is, its ECO
revision is not. The RTL was frozen at commit 7202c0d and has since changed
only with a report as the reason (doc/spec.rst, RTL freeze). One `make signoff`
from a clean checkout of commit d1a5457, with build/ empty, passed all 13 of its
steps: SIGNOFF PASS for `eamt_slice` and for `eamt_top`, both recorded with
`--record` (runs/signoff.csv), flat timing through the hierarchy at SS and FF
with insertion and skew within their targets, and the project's own checks.
The slice holds its keys and results to the ECO revision's budgets, the larger
column of the port-budget table. The slice's ECO revision signs off too. The
top's ECO revision reaches GDS within 5.86% of changed cells but misses its
result budget and keeps one short (runs/eco.rst), so release 1.0 is not made.

## Targets and results

Figures are from the runs named; runs/README.rst gives the commit of each. The
base revision's figures come from the `make signoff` run from a clean checkout
of d1a5457 (runs/top_backend.rst, last section). The ECO rows come from a
second build of the same flow in the project's own build folder, whose top
differs from the clean run's (the top's flow does not repeat exactly, see the
weaknesses below): its top passed every check of its sign-off run but
`record` (setup +17.9 ps, hold +4.1 ps, flat timing passing), and the ECO
revision was made on it.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, `eamt_slice` | 1.0 ns | setup slack +32.3 ps, hold at FF +2.1 ps; SIGNOFF PASS, 27 checks, recorded; the same figures with `--release` on the other build's slice (SIGNOFF PASS, 29 checks) | `make signoff` at d1a5457, runs/slice_backend.rst |
| slice port budgets, both columns | keys 600 ps input, results 750 ps output (ECO column) | keys +69.8 ps, results +32.3 ps at SS (sign-off run of 5a93308; the slice's slack has not changed since) | slice sign-off run |
| core clock at SS, `eamt_top` | 1.0 ns | setup +32.8 ps at SS, hold +5.1 ps at FF, no pin over the slew limit; SIGNOFF PASS, 28 checks, recorded | `make signoff` at d1a5457, runs/top_backend.rst |
| flat timing through the hierarchy, SS and FF | slack 0 or more | SS setup +19.6 ps, hold +19.9 ps; FF setup +279.5 ps, hold +4.0 ps: FLAT PASS | `make signoff` at d1a5457 (its `flat_timing` step) |
| clock insertion, skew through the hierarchy | 595 ps, 100 ps | SS at most 546.4 ps (mean 504.7), skew 66.1 ps; FF at most 406.6 ps (mean 383.2), skew 49.2 ps: met | same step |
| slice clock insertion and spread | 300 ps, 50 ps | 224.4 to 258.9 ps at SS (34.5 ps), 157.5 to 188.1 ps at FF (30.6 ps) | sign-off run of the slice, runs/slice_backend.rst |
| throughput | 1000 lookups per kcycle | 1000 | bench run workload, runs/function.rst |
| latency, key to result | at most 26 cycles | 24 | bench run workload |
| cells | about 114,000 | 116,202 at synthesis (`NUM_DOMAINS` 6) | runs/synthesis_domains.rst |
| slice outline and starting utilization | 53% | 188.136 x 118.26 um (22,249 um2), 53.0% | `make outline-check` |
| die and top channels | at most 12 um | 209.736 x 574.56 um (120,506 um2), channels 10.8 to 11.34 um | `make outline-check` |
| static IR drop | 1.0% in the slice, 2.0% at the top | slice 0.53% with the R9 sources; top 1.51% | sign-off `ir`, `make signoff` at d1a5457 |
| power at TT, workload | none | slice 43.48 mW, top 183.00 mW (179.57 mW of it in the slices and SRAMs) | sign-off `power`, same runs |
| ECO revision, top: results at 500 ps, keys at 550 ps | slack 0 or more, at most 10% of the top's cells changed | results -166.7 ps (u_slice0), -142.8 ps (u_slice1), +86.3 ps and +179.6 ps; keys -1.8 ps (u_slice0); hold -8.4 ps; one M6 short; 724 of 12,357 cells changed (5.86%): missed | `make eco-top` and `make eco-count` on the second build's top, runs/eco.rst |
| ECO revision, slice | at most 2% of instances changed, ECO port budgets | 0 of 28,974 standard cells changed; results +34.3 ps, keys +67.8 ps; SIGNOFF PASS, 30 checks, `frozen` among them | `make eco-slice`, `make eco-count`, `signoff run signoff/eamt_slice_eco.toml` on the second build's slice, runs/eco.rst |
| SLVT share | at most 28% | slice 1.6% (477 of 28,974 cells), top 7.4% (935 of 12,593 cells) | `make signoff` at d1a5457 (`slvt_*` steps) |
| mutants caught | 26 of 30, 14 of 20 | slice 28 and 20, top 27 and 19 | runs/function.rst |
| RTL coverage | 90% of lines and branches | slice 99.3% and 99.0%, top 99.0% and 98.6% | `signoff run --only coverage`, in CI |

## What is closed and what is open

Closed: the specification and interface (doc/), the Murphi models of the batch
rules (`make model`), the reference model and table software (model/), the RTL,
the self-checking testbench (eleven runs, all passing, with the hand-made
`reset_reload` case), the constraints of both levels and modes, synthesis, scan
insertion and stitching, the base revision to SIGNOFF PASS at both levels from a clean checkout
(floorplan, power grid, clock tree, routing, GDS, the slice's timing views:
LEF, and Liberty at SS, FF and TT, each written in a session of its own;
slack, slew, LVS, DRC on the merged GDS, IR drop and gate-level simulation at
the top) with flat timing through the hierarchy passing at SS and FF, and the
slice's ECO revision to SIGNOFF PASS. The
project's own sign-off scripts each have a case that must fail: flat timing
through the hierarchy with a stage-by-stage report of the clock paths
(`make flat-timing`), the outline check (`make outline-check`), the R9 supply
sources (`make power-sources`), the SLVT share (`make vt-share`), the
four-state reset simulation in Icarus (`make reset-xcheck`, in CI), the scan
shift simulation (`make scan-flush-slice scan-flush-top`), the changed-instance
count of the ECO (`make eco-count-bad`) and the hand-off (`make handoff-bad`).
Coverage and mutants run in CI. The review of the closure changes is in
doc/design_review.rst (C1 to C8).

Open, each with its figure in signoff/pending or here:

- the top's ECO revision: on the second build's base top it misses on u_slice0's
  results by 166.7 ps and u_slice1's by 142.8 ps (BUFx4 repeaters driving
  258 um M7 spans at 338 ps at SS), on u_slice0's keys by 1.8 ps and on hold
  by 8.4 ps by its own extraction, and its detailed route keeps one M6 short
  (`net3296` at `u_slice1`'s west edge); 724 of 12,357 cells changed (5.86%
  against 10%). Its sign-off run ends SIGNOFF FAIL with 26 checks passed
  (parasitics, frozen, levels, DRC and IR among them) and routing, LVS (the
  short), slack (results -180.3 ps at SS, hold -8.4 ps at FF at the staging
  SRAM), electrical (186 slew pins on the span repeaters' inputs) and record
  failed. Flat timing of the ECO revision (`make flat-timing-eco`) fails:
  setup -175.4 ps at SS, hold -8.4 ps at FF; its insertion fell from 538.4 to
  473.8 ps at SS (skew 56.3 ps), since the ECO's whole-level route routed the
  frozen clock cells' wires again without the strips' settings. A route of only the changed nets over the base's guides, which the
  base flow's repair after routing uses, left over 60,000 router violations
  in its first pass and was stopped (runs/eco.rst);
- the hand-off views of the ECO revision's top (`make handoff` wrote both
  revisions, 44 views, runs/handoff_manifest.txt) are of a top that does not
  sign off;
- release 1.0 and the tag v1.0, which wait for the top's ECO revision.

Weaknesses found and not yet mended:

- the slice's FF view gives the key inputs a hold constraint up to 26.5 ps
  short of what flat timing needs (`key_addr[7]`: 131.4 ps against 157.9 ps);
  the top's repair after routing takes the key inputs 28 ps early to cover it,
  which costs the keys' setup at the ECO budgets; the cause in the view (the
  derates of its clock path, the slew at its clock pin) is not settled;
- the top's repair after routing routes every net again in each of its up to
  three rounds, and the second and third rounds lost setup that the threshold
  swaps then won back (runs/top_backend.rst, Fourth pass);
- the top's flow does not repeat exactly at a fixed thread count on this
  machine: from the same synthesized netlist and slice views, the placed
  databases of two runs at 8 threads differed;
- clock insertion through the hierarchy rose with the strips' settings
  (538.4 ps at SS, skew 75.7 ps, against 455.8 ps and 54.6 ps before them)
  and stays within its targets; whether the clock legs left M5 in the west
  strip has not been read from the wires.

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
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on both levels and the project's own checks, with a summary in build/signoff/summary.txt (hours) |
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF per corner and SDC of the func and shift modes of both levels of both revisions into build/handoff/base and build/handoff/eco, with their checksums; `make handoff-bad` shows it failing without a revision's results |
| `make eco-slice`, `make eco-top`, `make eco-count`, `make eco-signoff`, `make flat-timing-eco` | the ECO revision: each level's script on a copy of its routed database in build/eco/, the changed-instance count against 2% and 10% (`make eco-count-bad` shows it failing), sign-off of both levels' ECO configurations, and flat timing of that revision |
| `make flat-timing`, `make outline-check`, `make power-sources` | own checks on the sign-off runs' results; each has a `-bad` target that shows it failing on a bad input |
| `make reset-xcheck`, `make scan-flush-slice`, `make scan-flush-top`, `make vt-share` | the project's own checks; `make reset-xcheck-bad`, `scan-flush-bad` and `vt-share-bad` show each failing on a bad input |
