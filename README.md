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
to the ECO revision's budgets, the larger column of the port-budget table.
`eamt_top` is being rebuilt from placement with the routed slice's views; its last
whole sign-off run, on the previous slice, ended SIGNOFF FAIL, and its open items
stand in signoff/pending. Flat timing through the hierarchy and the ECO revision
are open.

## Targets and results

Figures are from the runs named; runs/README.rst gives the commit of each. The
slice's figures come from the sign-off run of commit 5a93308's database (flow of
6442df3); the top's and the flat figures from the runs recorded at commit
be1f964, on the previous slice.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, `eamt_slice` | 1.0 ns | setup slack +32.3 ps, hold at FF +2.1 ps; SIGNOFF PASS | `signoff run signoff/eamt_slice.toml`, runs/slice_backend.rst |
| slice port budgets, both columns | keys 600 ps input, results 750 ps output (ECO column) | keys +69.8 ps, results +32.3 ps at SS | same run |
| core clock at SS, `eamt_top` | 1.0 ns | setup -99.9 ps (480 endpoints, key inputs into the slices), hold -21.0 ps at SS and -4.8 ps at FF: missed | `signoff run signoff/eamt_top.toml`, runs/top_backend.rst |
| flat timing through the hierarchy, SS and FF | slack 0 or more | SS setup -113.1 ps, hold -21.0 ps; FF setup +209.8 ps, hold -9.0 ps: missed | `make flat-timing` |
| clock insertion, skew through the hierarchy | 595 ps, 100 ps | SS at most 619.1 ps (mean 554.3), skew 108.8 ps; FF at most 432.0 ps, skew 69.5 ps; slice pins 271.6 to 287.0 ps at SS against 270: missed at SS | `make flat-timing` |
| slice clock insertion and spread | 300 ps, 50 ps | 224.4 to 258.9 ps at SS (34.5 ps), 157.5 to 188.1 ps at FF (30.6 ps) | sign-off run of the slice, runs/slice_backend.rst |
| throughput | 1000 lookups per kcycle | 1000 | bench run workload, runs/function.rst |
| latency, key to result | at most 26 cycles | 24 | bench run workload |
| cells | about 114,000 | 116,202 at synthesis (`NUM_DOMAINS` 6) | runs/synthesis_domains.rst |
| slice outline and starting utilization | 53% | 188.136 x 118.26 um (22,249 um2), 53.0% | `make outline-check` |
| die and top channels | at most 12 um | 209.736 x 574.56 um (120,506 um2), channels 10.8 to 11.34 um | `make outline-check` |
| static IR drop | 1.0% in the slice, 2.0% at the top | slice 0.53% with the R9 sources; top 1.50% (be1f964) | sign-off `ir` |
| ECO result route, 500 ps output delay | slack 0 or more, repeaters within 10% of the top | on the routed top: -121.2 ps from `u_slice0`, -69.1 ps from `u_slice1`, keys at 550 ps -160.8 ps, with 436 repeaters, 288 resized and 2 moved, 726 against 1,501: missed (on the placed top +78.0 ps) | `make top-result-route RESULT_ROUTE_START=6_final`, runs/result_route.rst |
| ECO revision, slice | at most 2% of instances changed, ECO port budgets | 0 of 28,974 standard cells changed; results +34.3 ps, keys +67.8 ps; its sign-off passes 29 checks, `frozen` among them, and fails `record` (run without `--record`) | `make eco-slice`, `make eco-count`, `signoff run signoff/eamt_slice_eco.toml`, runs/eco.rst |
| SLVT share | at most 28% | slice 1.6% (477 of 28,974 cells), top 0.8% (127 of 15,041 cells, be1f964) | `make vt-share` |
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

Open, each with its figure in signoff/pending or here: `eamt_top` on the signed-off
slice (its last whole sign-off run, on the previous slice, failed on setup, hold,
slew, one clock pin, gate-level simulation and DRC); flat timing through the
hierarchy (insertion 619 ps and skew 109 ps at SS on the previous slice); the
top's ECO revision, whose script has run only on the previous base databases
(runs/eco.rst), while the slice's ECO on the signed-off slice changes no cell; the
hand-off
views of both revisions and release 1.0. A whole `make signoff` from a clean
checkout has not been run; its steps were run one by one. Weaknesses found and not
yet mended: the reference model's reset does not clear the IPv6 holding register
that the interface says reset clears (no case depends on it).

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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into build/handoff/, with their checksums |
| `make eco-slice`, `make eco-top`, `make eco-count`, `make eco-signoff`, `make flat-timing-eco` | the ECO revision: each level's script on a copy of its routed database in build/eco/, the changed-instance count against 2% and 10% (`make eco-count-bad` shows it failing), sign-off of both levels' ECO configurations, and flat timing of that revision |
| `make flat-timing`, `make outline-check`, `make power-sources` | own checks on the sign-off runs' results; each has a `-bad` target that shows it failing on a bad input |
| `make reset-xcheck`, `make scan-flush-slice`, `make scan-flush-top`, `make vt-share` | the project's own checks; `make reset-xcheck-bad`, `scan-flush-bad` and `vt-share-bad` show each failing on a bad input |
