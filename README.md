# Illescas-EAMT

Illescas-EAMT is the explicit address mapping engine of an SIIT edge chip with
eight 100GbE ports. Four lookup slices (`eamt_slice`, a hardened partition placed
as `u_slice0` to `u_slice3`) each take one IPv4 or IPv6 key a cycle and return the
translated address by RFC 7757 mappings, with the RFC 6052 prefix as fallback and
hairpins re-entered once. Shared top logic (`eamt_top`) stages table batches from
an APB port and swaps them into all four slices in one cycle. The design is
116,202 cells and 42 SRAMs in ASAP7 at 1.0 GHz.

<img src="runs/eamt_top_routed.png" alt="routed eamt_top: four slices in a column over the top logic strip" width="120"> <img src="runs/eamt_slice_routed.png" alt="routed eamt_slice" width="360">

The design is not signed off. The RTL was frozen at commit 7202c0d and has since
changed only with a report as the reason (doc/spec.rst, RTL freeze). `eamt_slice`
signs off: its whole sign-off run ends SIGNOFF PASS, with its keys and results held
to the ECO revision's budgets, the larger column of the port-budget table, and its
ECO revision signs off too (recorded in runs/signoff.csv). One `make signoff` was
run from an empty build/ at commit 2d61794: 11 of its 13 steps passed; the top's
sign-off run and flat timing failed. The top's flow was then changed at the causes
(runs/top_backend.rst, Third pass) and the top rebuilt on 2f6aba6's flow: its
sign-off run passes 28 checks, setup, hold, routing, LVS and DRC among them, and
stays open on 17 slew pins at SS; flat timing through the hierarchy passes at SS
and FF on it. The top's ECO revision, the hand-off views and release 1.0 are open.

## Targets and results

Figures are from the runs named; runs/README.rst gives the commit of each. The
slice's figures come from the `make signoff` run at commit 2d61794 (build/ emptied
first) and equal those of its recorded sign-off run of commit 5a93308; the top's
and the flat figures from the top rebuilt with the flow of commit 2f6aba6 and its
sign-off run. The ECO rows name their own runs.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, `eamt_slice` | 1.0 ns | setup slack +32.3 ps, hold at FF +2.1 ps; SIGNOFF PASS | `signoff run signoff/eamt_slice.toml`, runs/slice_backend.rst |
| slice port budgets, both columns | keys 600 ps input, results 750 ps output (ECO column) | keys +69.8 ps, results +32.3 ps at SS | same run |
| core clock at SS, `eamt_top` | 1.0 ns | setup +52.6 ps at SS, hold +2.2 ps at FF; SIGNOFF OPEN: 28 checks pass, slew stays open (17 pins at SS, worst 418.1 ps against 320); recorded with `--record` | `signoff run signoff/eamt_top.toml` on the top rebuilt at 2f6aba6, runs/top_backend.rst |
| flat timing through the hierarchy, SS and FF | slack 0 or more | SS setup +24.6 ps, hold +19.9 ps; FF setup +296.4 ps, hold +2.2 ps: FLAT PASS | `make flat-timing` on that top |
| clock insertion, skew through the hierarchy | 595 ps, 100 ps | SS at most 549.6 ps (mean 509.0), skew 57.1 ps; FF at most 409.0 ps, skew 44.8 ps; slice pins 276.3 ps at SS: met (455.8 ps and 54.6 ps at SS in the `make signoff` run at 2d61794) | `make flat-timing` on that top |
| slice clock insertion and spread | 300 ps, 50 ps | 224.4 to 258.9 ps at SS (34.5 ps), 157.5 to 188.1 ps at FF (30.6 ps) | sign-off run of the slice, runs/slice_backend.rst |
| throughput | 1000 lookups per kcycle | 1000 | bench run workload, runs/function.rst |
| latency, key to result | at most 26 cycles | 24 | bench run workload |
| cells | about 114,000 | 116,202 at synthesis (`NUM_DOMAINS` 6) | runs/synthesis_domains.rst |
| slice outline and starting utilization | 53% | 188.136 x 118.26 um (22,249 um2), 53.0% | `make outline-check` |
| die and top channels | at most 12 um | 209.736 x 574.56 um (120,506 um2), channels 10.8 to 11.34 um | `make outline-check` |
| static IR drop | 1.0% in the slice, 2.0% at the top | slice 0.53% with the R9 sources; top 1.51% on VSS, 0.60% on VDD (`make signoff` at 2d61794) | sign-off `ir` |
| ECO revision, top: results at 500 ps, keys at 550 ps | slack 0 or more, at most 10% of the top's cells changed | results +91.2 ps (u_slice0) to +168.9 ps, keys +8.0 ps (u_slice3), hold +2.5 ps by the ECO's own extraction; 723 of 12,239 cells changed (5.91%); its sign-off run fails (720 repeater nets without parasitics, 107 slew pins, one short to VDD) | `make eco-top` and `make eco-count` on the top rebuilt at 2f6aba6, runs/eco.rst |
| ECO revision, slice | at most 2% of instances changed, ECO port budgets | 0 of 28,974 standard cells changed; results +34.3 ps, keys +67.8 ps; SIGNOFF PASS, 29 checks, `frozen` among them, recorded | `make eco-slice`, `make eco-count`, `signoff run signoff/eamt_slice_eco.toml --record` at c6ff579 on the `make signoff` databases (row in 287ae5f), runs/eco.rst |
| SLVT share | at most 28% | slice 1.6% (477 of 28,974 cells), top 7.7% (931 of 12,034 cells) | `make vt-share` in `make signoff` |
| mutants caught | 26 of 30, 14 of 20 | slice 28 and 20, top 27 and 19 | runs/function.rst |
| RTL coverage | 90% of lines and branches | slice 99.3% and 99.0%, top 99.0% and 98.6% | `signoff run --only coverage`, in CI |

## What is closed and what is open

Closed: the specification and interface (doc/), the Murphi models of the batch
rules (`make model`), the reference model and table software (model/), the RTL,
the self-checking testbench (eleven runs, all passing, with the hand-made
`reset_reload` case), the constraints of both levels and modes, synthesis, scan
insertion and stitching, and `eamt_slice` to SIGNOFF PASS: floorplan, power grid,
clock tree, routing, GDS and its timing views (LEF, and Liberty at SS, FF and TT,
each written in a session of its own). The project's own sign-off scripts each
have a case that must fail: flat timing through the hierarchy with a stage-by-stage
report of the clock paths (`make flat-timing`), the outline check
(`make outline-check`), the R9 supply sources (`make power-sources`), the SLVT
share (`make vt-share`), the four-state reset simulation in Icarus
(`make reset-xcheck`, in CI) and the scan shift simulation
(`make scan-flush-slice scan-flush-top`). Coverage and mutants run in CI. The
review of the closure changes is in doc/design_review.rst (C1 to C8).

Open, each with its figure in signoff/pending or here: `eamt_top`'s slew (17
pins at SS on table-write stage nets whose drivers are already SLVT); the top's
ECO revision, whose sign-off run fails (runs/eco.rst) and whose flat timing has
not been run (its route with the base's strip
settings overflowed; without them it reached GDS on the rebuilt base with
results at least +91.2 ps, keys +8.0 ps at the ECO budgets and 723 of 12,239
cells changed, 5.91% against 10%, runs/eco.rst); the hand-off views of both revisions
(`make handoff`, whose script now also writes the top's LEF, Liberty and the SDC
of each mode, has not yet run on signed-off databases); and release 1.0. The
insertion through the hierarchy rose by 94 ps at SS with the strips' settings,
likely because the clock legs left M5 in the west strip, and stays within its
target. The interface now states that the IPv6 record holding register has no
reset, as the RTL and the reference model have it. Weaknesses found and not yet
mended: the slice's view script takes the first of the kit's two SIMPLE RVT
libraries at FF that a glob finds, where the flow names its file; the key-input
hold margin in the top's repair after routing stands in for a flat-versus-view
hold difference whose cause is not settled.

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
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF per corner and SDC of the func and shift modes of both levels of both revisions into build/handoff/base and build/handoff/eco, with their checksums |
| `make eco-slice`, `make eco-top`, `make eco-count`, `make eco-signoff`, `make flat-timing-eco` | the ECO revision: each level's script on a copy of its routed database in build/eco/, the changed-instance count against 2% and 10% (`make eco-count-bad` shows it failing), sign-off of both levels' ECO configurations, and flat timing of that revision |
| `make flat-timing`, `make outline-check`, `make power-sources` | own checks on the sign-off runs' results; each has a `-bad` target that shows it failing on a bad input |
| `make reset-xcheck`, `make scan-flush-slice`, `make scan-flush-top`, `make vt-share` | the project's own checks; `make reset-xcheck-bad`, `scan-flush-bad` and `vt-share-bad` show each failing on a bad input |
