Clock tree, routing and sign-off of eamt_slice
==============================================

``make slice-route`` (``flow/eamt_slice/backend.mk``) at 8 threads. Setup is at
SS and hold at FF, repaired together from the clock tree on. Insertion is the
clock's network latency at the registers' clock pins with the SDC's BUFx4 on
``clk``.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the flow
     - stage reached
     - setup (ps)
     - hold (ps)
     - insertion at SS (ps)
     - result
   * - earlier run, placed slice of 57b9636's RTL
     - 37ad250
     - detailed route, not finished after 80 min
     - +21.1 at global route
     - +10.0
     - 271 to 354, skew 83
     - 5,799 hold buffers; DRT-0255 at SRAM pins off the M4 tracks
   * - first routed run
     - 7202c0d
     - GDS, whole sign-off run
     - +44.3
     - +0.5
     - 231 to 311, skew 79
     - sign-off: 25 checks pass, ``ir``, ``electrical`` and ``record`` fail
   * - second run at a 20 ps hold margin, twice
     - 74518cf with a 20 ps margin
     - clock tree (failed)
     -
     -
     -
     - RSZ-0060, repair stopped at its buffer limit
   * - second run
     - this record's commit
     - GDS, whole sign-off run
     - +41.9
     - +2.4
     - 245 to 317, skew 73
     - sign-off: 26 checks pass, ``ir`` misses by 0.04%

Earlier run
-----------

The run before this record's first routed one took its placed slice from the
RTL of commit 57b9636. Its clock tree gave 271 to 354 ps of insertion at SS
(skew 83 ps), about 100 ps of it in the SDC's BUFx4 on ``clk`` pulling the wire
from the pin at the south end of the west edge to the tree's roots, and its
hold repair took 5,799 buffers. Detailed routing stopped with DRT-0255 at the
SRAM pins, which lay 0.012 to 0.024 um off the M4 tracks, and with M4 tracks
added through the pin centres it ran more than 80 minutes without finishing
(9,116, 1,027 and about 514 violations after its first three passes, 12 to 16 GB).

First routed run
----------------

Changes from the earlier run, each for the finding above it:

- The SRAMs' origins lie on a 2.16 um grid from the die's origin, where rows and
  the M4 tracks meet, so every signal pin is on a track and the router needs no
  added tracks.
- A BUFx24 at the clock port drives the wire to the tree's roots, and the tree
  balances levels across the clock gates (``-balance_levels``).
- The layout stages free the HB delay cells, which the platform bars with its
  ``*xp*`` pattern, for hold repair.

The slice was rebuilt from synthesis (26,796 cells, 10 SRAMs, 6,434 flops, 30
clock gates).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - placement
     - 3 min
     - placed WNS +79.1 ps with ideal clocks
   * - clock tree and repair
     - 3 min 46 s
     - setup +22.8 ps, hold +9.3 ps; 2,884 hold buffers (5,799 before)
   * - global route
     - 7 min 46 s
     - overflow 0; M2 23.6%, M3 29.7%, M4 12.7%, M5 8.5%, M6 6.0%; 312 more
       hold buffers; setup +18.9 ps
   * - detailed route
     - 67 min 50 s
     - 8,782, 698, 476, 10 and 0 violations; 202,130 um of wire
   * - fill, GDS, final report
     - 3 min 30 s
     - setup +44.3 ps at SS, hold +0.5 ps at FF (flow's extraction); LVT
       48.9%, RVT 50.7%, SLVT 0.5% of 29,289 cells

Insertion with the extracted parasitics is 231 to 311 ps at SS (skew 79 ps) and
151 to 201 ps at FF (skew 50 ps). Written without the port's driving cell, the
timing views give 223 to 300 ps at SS. Of the first pass's violations, most were
on M2 (2,433 rechecks, 1,917 end-of-line keep-outs, 785 shorts) and M3.

Sign-off of the first routed run
--------------------------------

``signoff run`` on a copy of that run's database, GDS and synthesized netlist,
with the R9 supply sources that ``scripts/power_sources.tcl`` writes (374 VDD
and 396 VSS points where the top's M7 straps cross the slice's M6 pins). It took
16 minutes. Twenty-five checks passed, among them ``equiv``, ``rtl``,
``gatesim`` (20 runs), ``lvs``, ``drc`` (46 of 228 windows), ``routing``,
``slack`` (setup +44.3 ps, hold +0.5 ps), ``clocks`` (mean arrival 265.8 ps at
SS, skew 37.6 ps), ``mutants`` and ``coverage``. Power is 43.1 mW, 28.2 mW of it
in the SRAMs. Three failed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 932 s
           fail drop/VDD: 1.0704 % (at most 1), 7.49 mV at output402 (186.084, 106.11)
           fail drop/VSS: 1.1264 % (at most 1), 7.88 mV at output362 (186.624, 99.36)
   FAIL  electrical   12 of 13 items passed, 133 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
   ERROR record       0 of 1 items passed, 0 s

The structure check also named ``test_mode`` as an unread input: the slice's
resets are synchronous and its clock gates take ``scan_en``, so no cell reads it.
It stands under ``[[allow]]`` in signoff/eamt_slice.toml, and the port is an
open item of the interface.

The worst drop lies at the east edge beside the result port buffers, which the
placer had made HB3 delay cells (201 of the slice's port buffers), 5 um from
the last M5 strap of a 10.8 um pitch.

Second run
----------

Changes, each for a finding of the first routed run:

- M5 straps at a 5.4 um pitch in place of 10.8 um (IR drop).
- Port buffers are BUFx4 LVT cells (``BUFFER_PORTS_ARGS``), and any output
  still on logic gets a buffer before global routing (scan_out[0]).
- The wire from the clock port's buffer to the tree's roots is routed 0.12 um
  wide on M4 and M5 and 0.16 um on M6 (insertion).
- The global router leaves more of M2 and M3 free (adjustments 0.5 and 0.35
  in place of 0.25), since the detailed router's first pass broke most rules
  there.
- For the flow's repair only, ``scan_en`` and ``test_mode`` are false paths:
  both sign-off modes hold them constant.

A hold margin of 20 ps, tried first, left 7,972 endpoints to mend and stopped
the tree's repair at its buffer limit after 6,079 buffers (RSZ-0060); the margin
stays at 10 ps.

The second run was rebuilt from the floorplan (M5 pitch).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - placement
     - 4 min
     - 201 port buffers are now BUFx4 LVT cells
   * - clock tree and repair
     - 3 min 12 s
     - setup +72.6 ps, hold +9.4 ps; 3,190 hold buffers
   * - global route
     - 6 min 34 s
     - overflow 0; M2 28.6%, M3 33.3%, M4 16.3%, M5 11.4%, M6 7.4% of their
       reduced capacity, 27% less M2 demand than the first run; 265 more
       hold buffers; setup +36.9 ps
   * - detailed route
     - 71 min 41 s
     - 7,638, 656, 434, 18, 3, 3 and 0 violations; 201,667 um of wire
   * - fill, GDS, final report
     - 4 min
     - setup +33.9 ps at SS, hold +2.4 ps at FF (flow's extraction); LVT
       48.6%, RVT 51.2%, SLVT 0.2%

Insertion with the extracted parasitics is 245 to 317 ps at SS (skew 73 ps) and
159 to 217 ps at FF (skew 58 ps); the wide root wire did not bring it under
the 300 ps budget, which stays missed. The timing views, written without the
port's driving cell, give 237 to 306 ps at SS.

The first sign-off run of this database failed ``structure``, ``equiv`` and
``parasitics``. The first version of the output buffering had left the net
that once bore the port name ``scan_out[2]`` inside the slice, so the written
netlist merged it with the port (a loop and two drivers, and 8 registers whose
next state differed), had joined each buffered port by an ``assign``, and had
named the buffers with brackets, which the parasitics reader took for bus bits
(6 of 30,172 nets without parasitics). The routed database now passes through
``flow/eamt_slice/net_names.tcl``, which renames those nets and instances, and
the buffering itself now keeps each port on its own net. The same run failed
``electrical`` at FF, where 3 loads of one INVx11 net (82 sinks) reached
320.9 ps against the library's 320 ps. ``flow/eamt_slice/eco.tcl`` swaps the
drivers of such loads to the next faster threshold on the routed database, which
keeps the footprint and the wires, and the GDS is written again: one INVx11 went
from LVT to SLVT and no slew violation was left.

Sign-off of the second run
--------------------------

``signoff run signoff/eamt_slice.toml --record --out build/signoff/eamt_slice``
on the second run's database after both scripted steps, 15 minutes:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 898 s
           fail drop/VDD: 1.0036 % (at most 1), 7.02 mV at clkbuf_4_8__f_clk_regs (135, 36.45)
           fail drop/VSS: 1.0413 % (at most 1), 7.29 mV at clkbuf_4_8__f_clk_regs (135, 36.18)
   SIGNOFF OPEN eamt_slice (not signed off): 26 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every other check passed, ``equiv``, ``rtl``, ``gatesim``, ``lvs``, ``drc``,
``routing``, ``electrical``, ``parasitics`` and ``mutants`` among them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS, ``func``
     - +41.9 ps
   * - hold slack, FF
     - +2.4 ps
   * - clock latency (mean arrival at SS), skew at ports, clock slew
     - 279.1 ps, 31.1 ps, 47.2 ps
   * - power (typical, workload run)
     - 43.2 mW, 28.2 mW of it in the SRAMs, 3.2 mW in the clock
   * - static IR drop with the R9 sources
     - 1.04% VSS, 1.00% VDD, against 1.0%
   * - cells placed, cell area, wire
     - 29,508, 4,468.7 um2, 201,668 um

The drop moved from the result port buffers to a BUFx24 of the clock tree
standing in the 8.3 um pin channel between the level 7 SRAM and the record
SRAM, where the M1 and M2 rails reach the core's M5 straps only at the channel's
ends. It is on signoff/pending. A strap over each pin channel, or a smaller
clock buffer there, is the next step. The figures of this run are in
runs/signoff.csv.

Third run: the ECO revision's budgets, an SLVT tree and denser straps
--------------------------------------------------------------------

The slice is frozen in the ECO revision, so its keys and results are now
constrained to the larger column of the port-budget table (600 ps input on keys,
750 ps output on results). Timed that way on the second run's sign-off
parasitics, the results missed:

.. code-block:: text

   -194.9 res_valid <- reset_n$_DFF_P_/QN
   -192.5 res_code[1] <- reset_n$_DFF_P_/QN
    -55.3 res_addr[26] <- u_hairpin/res_addr[26]$_DFF_P_/QN
    -53.5 res_tag[4] <- u_hairpin/res_tag[4]$_DFF_P_/QN     (17 of 144 results missed)

Three causes were read off the paths. ``res_valid``, ``res_code`` and
``res_hairpin`` passed a gate on the pin reset register, whose net fans out to
the whole slice through two buffers (from 305 to 665 ps). Global placement had
put the tag registers at x = 33 to 39 um, beside the tag delay line, 150 um from
their pins, and the address registers up to 40 um from theirs. And the registers
were clocked 23 to 28 ps after the mean arrival. The keys passed with 78.5 ps.

The fixes were an RTL change, in which the result flops take ``rst_n`` as well
as the pin register and no gate stands after them (the specification's RTL
freeze section); ``flow/eamt_slice/result_registers.tcl``, which moves each result
register, its inverter and its port buffer beside the pin before legalization
(432 cells); and a faster tree. The tree builder's root buffer stood beside the
first level and drove only that buffer, 45.6 ps behind a 110 ps slew from the
port buffer's wire, so ``clock_repair.tcl`` takes it out, and the tree is built of
SLVT buffers. The same run took up the IR-drop miss: the core's M5 straps went
from a 5.4 to a 2.7 um pitch, so each pin channel between SRAMs has several
pairs.

A first attempt put the result registers in an inclusive region in the corner.
The detailed placer then failed on the port buffers and inverters that global
placement had left in the region (DPL-0036), so the moves were made on each
register's chain instead.

Global route had no overflow, and every result met 750 ps by 19 ps or more with
the mean arrival at 219.5 ps (estimated parasitics). After detailed routing (0
violations) the first sign-off run missed hold at FF by 4.7 ps on three input
ports (``key_addr[8]`` and two table-write inputs), whose registers are clocked
after the mean arrival that the budgets count from. ``flow/eamt_slice/eco.tcl``
now also moves the gates of input paths that the flow's extraction reads within
8 ps of a hold miss to the next slower threshold (a margin of 5 ps left
-0.6 ps at sign-off); 27 gates were swapped, with no new routing.

``signoff run signoff/eamt_slice.toml --record`` on that database (commit
6442df3's flow):

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - setup slack, SS (worst path)
     - +41.9 ps
     - +32.3 ps (``res_addr[118]`` at 750 ps)
   * - keys at SS (600 ps in the third run)
     - +78.5 ps at 600 ps, timed afterwards
     - +69.8 ps
   * - hold slack, FF
     - +2.4 ps
     - +2.1 ps
   * - register clock arrival, SS
     - 264.4 to 295.5 ps, mean 279.1
     - 224.4 to 258.9 ps, mean 238.8
   * - register clock arrival, FF
     -
     - 157.5 to 188.1 ps, mean 170.3
   * - static IR drop, R9 sources
     - 1.04% VSS, 1.00% VDD
     - 0.53%
   * - SLVT share (standard cells)
     - 0.2%
     - 1.7% after the tree
   * - power (typical, workload run)
     - 43.2 mW
     - 43.5 mW
   * - cell area, wire
     - 4,468.7 um2, 201,668 um
     - 4,421.3 um2, 205,350 um

.. code-block:: text

   PASS  slack        36 of 36 items passed, 624 s
   PASS  clocks       10 of 10 items passed, 1003 s
   PASS  ir           2 of 2 items passed, 1600 s
   SIGNOFF PASS eamt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 30 minutes at 6 cores beside other runs. Its figures are in
runs/signoff.csv. The slice's own insertion, 224.4 to 258.9 ps at SS and 157.5
to 188.1 ps at FF from its clock pin with the port's driving cell, is within the
specification's 300 ps, and its spread of 34.5 ps and 30.6 ps within its 50 ps.
The register clock arrivals are sign-off's, read from its timing facts.
