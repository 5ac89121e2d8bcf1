Illescas-EAMT integration notes
===============================

Illescas-EAMT is delivered as one hard block, ``eamt_top``, planned at about
210 x 560 um, with four hardened ``eamt_slice`` partitions inside. It is
delivered in two revisions. The base revision places the result pins on the east edge. The ECO
revision moves them to the east half of the north edge and meets tighter key and
result budgets, with the clock tree, the SRAMs, the slice outlines and the flops
unchanged. The ports' function and timing contract are in the interface manual
(doc/interface.rst), and the design and its budgets in the specification
(doc/spec.rst).

Ports by edge
-------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - placement
   * - west
     - ``keyN_valid``, ``keyN_ready``, ``keyN_addr``, ``keyN_family``,
       ``keyN_role``, ``keyN_tag``
     - beside slice N (``u_slice0`` south to ``u_slice3`` north)
   * - west
     - ``scan_in[4N+3:4N]``, ``scan_out[4N+3:4N]``
     - at the south end of slice N, beside its scan pins
   * - east (base revision)
     - ``resN_valid``, ``resN_addr``, ``resN_code``, ``resN_tag``,
       ``resN_hairpin``
     - at the north end of slice N
   * - north, east half (ECO revision)
     - the same result ports
     - in the pin order of the ECO revision's pin script
   * - south
     - ``apb_*``, ``pclk``, ``rst_n``, ``presetn``, ``test_mode``, ``scan_en``,
       ``scan_in[17:16]``, ``scan_out[17:16]``
     - along the top logic strip
   * - southwest corner
     - ``clk``
     - where the chip's clock spine ends

Clocks
------

``clk`` has a period of 1.0 ns and ``pclk`` of 10 ns, and the two are
asynchronous. ``clk`` enters at the southwest corner, where the chip's clock
spine ends. The block's clock insertion from the ``clk`` pin to any register
is at most 595 ps, and its skew at most 100 ps, at SS and at FF, so the chip
balances its own registers against the block with those figures. Flat timing
through both levels (``make flat-timing``) of the release build (the
``flat_timing`` step of ``make signoff`` from a clean checkout of b927ff1)
gave, with times midway between the early and the late arrival:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion to registers, min to max (mean)
     - skew
     - ``clk`` pin to each slice's first clock cell, behind its ``clk`` pin
   * - SS
     - 479.8 to 533.0 ps (502.2)
     - 53.2 ps
     - 262.5 ps (``u_slice1``) to 273.8 ps (``u_slice3``)
   * - FF
     - 356.5 to 404.0 ps (381.0)
     - 47.6 ps
     - 208.0 ps (``u_slice1``) to 218.7 ps (``u_slice3``)

``pclk`` needs no balance with ``clk``. In ``shift`` mode every clock runs at
10 ns.

Inside ``eamt_top`` each slice is one macro whose Liberty view carries its own
clock latency from its ``clk`` pin to its registers, as ``report_clock_latency``
gives it on the routed slice of the release build (its figures equal
those of the builds before), early to late with the 5%
derate (the views' constraints themselves hold no derate, see Views delivered):

.. list-table::
   :header-rows: 1

   * - corner
     - slice pin to registers
     - spread
   * - SS
     - 200.2 to 267.4 ps
     - 67.2 ps
   * - FF
     - 142.3 to 197.4 ps
     - 55.1 ps
   * - TT
     - 163.9 to 220.5 ps
     - 56.6 ps

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low, may be asserted at any time and are released through
synchronizers inside the block, so neither needs to be timed to its clock.
Either may be used alone. The cycles in which a reset is seen at the ports, and
the outcome of each reset alone, are given in Interface, Clocks and resets and
Resets alone. In ``test_mode`` both act directly as synchronous resets and must
then be driven with the clocks.

Test
----

``shift`` mode holds ``test_mode`` and ``scan_en`` high. The block has 18 scan
chains. ``scan_in[4N + k]`` and ``scan_out[4N + k]`` are chain k of slice N,
chain 16 holds the top's ``clk`` registers and chain 17 its ``pclk`` registers.
Each chain's order and polarity are those of the delivered netlist. In
functional operation ``test_mode`` and ``scan_en`` are low.

The longest chain sets the number of shift cycles that loads one pattern and
unloads the last. The chain lengths below were traced by
``scripts/scan_chains.py`` through the routed netlists of both levels of commit
be1f964.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 4N and 4N + 2, slice N
     - ``clk``
     - 1,608
   * - 4N + 1 and 4N + 3, slice N
     - ``clk``
     - 1,609
   * - 16
     - ``clk``
     - 2,359
   * - 17
     - ``pclk``
     - 328

In that netlist chain 16 set the shift to 2,359 cycles a pattern. The top's
stitching now puts its ``clk`` flops behind the slice chains. The shift
simulation of the routed netlist of the release build (the
``scan_flush_top`` step of ``make signoff`` from a clean checkout of b927ff1)
passes with chains of 1,636 to 1,691 flops and the ``pclk`` chain of 328, so
a pattern takes 1,691 shift cycles, 16.9 us at the 10 ns shift clock. The ECO
revision adds no flop and moves none, so its chains are the base's (its
netlist was not shift-simulated).

Budgets at the boundary
-----------------------

Budgets count from the mean clock arrival at the block's registers. Inputs are
driven by a ``BUFx4_ASAP7_75t_R`` and outputs drive 10 fF. Clock uncertainty is
30 ps for setup and 8 ps for hold. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - base revision
     - ECO revision
   * - ``keyN_*`` inputs
     - 450 ps input delay
     - 550 ps input delay
   * - ``keyN_ready``
     - 400 ps output delay
     - 400 ps output delay
   * - ``resN_*``
     - 400 ps output delay
     - 500 ps output delay
   * - ``apb_*``
     - 4 ns input and output delay on ``pclk``
     - the same
   * - ``test_mode``, ``scan_en``, ``scan_*`` in ``shift`` mode
     - 3 ns input and output delay at 10 ns
     - the same

Results have no ready. The receiver takes one result per cycle on each result
port.

Each slice is closed to the ECO column of the specification's port-budget
table, the tighter of its two columns, in both revisions: ``key_*`` 600 ps
input delay, ``key_ready`` 450 ps and ``res_*`` 750 ps output delay, counted
from the mean clock arrival at the slice's registers. Its views carry those
budgets; its sign-off run gave keys +69.8 ps and results +32.3 ps at SS.

Power
-----

The block has one supply net and one ground net on M7 straps over the whole die,
each net every 10.8 um. The chip feeds it where its M8 straps cross those M7
straps. The sign-off runs take the crossings with chip M8 straps that run east
to west, each net every 20 um, VDD at 10 um and VSS at 20 um above the block's
south edge and every 20 um from there, as the top's supply sources, so the
chip's M8 grid must be at least that dense over the block. A slice's sources
are where the top's M7 straps cross its M6 pins. ``make power-sources`` writes
both. The block's static IR drop is at most 3% per rail from
those crossings to the cells, of which the top takes 2.0% and each slice 1.0%.
The block routes signals on M1 to M7, so the chip may use M8 and above over it.

.. list-table::
   :header-rows: 1

   * - level
     - power at TT
     - static IR drop
     - run
   * - ``eamt_slice``
     - 38.07 mW (estimate)
     - 0.53%
     - sign-off run of the slice in ``make signoff`` from a clean checkout of b927ff1
   * - ``eamt_top``, slices included
     - 160.14 mW (estimate)
     - 1.90% (the worse rail, VSS)
     - sign-off run of the top in that ``make signoff``
   * - ``eamt_top``, ECO revision
     - 162.71 mW (estimate)
     - 1.90% (VSS)
     - sign-off run of the top's ECO in that ``make signoff``

Power and IR drop count 2.0 mW for each 256x32 or 256x64 SRAM and 3.5 mW for
each 256x128, with their leakage and the switching of their read data. The
kit's fakeram Liberty, whose clock energy is the same for every size, is read
without its internal power (``make sram-libs``). The SRAMs have typical models
only, so every power and IR figure above is an estimate, and so is the timing of
every path that starts or ends at an SRAM.

Views delivered
---------------

``make handoff`` writes, for each revision (``build/handoff/base`` and
``build/handoff/eco``) and each level: the GDS (the top's with the slices
merged), a LEF abstract, Liberty at SS, FF and TT (each corner written in a
session of its own, every input without a driving cell, since
``write_timing_model`` counts that cell into the arcs; the views' constraints
hold no derate, so the slice's 5% OCV is not in them and flat timing through
both levels is the check of its boundary paths), the gate netlist,
SPEF at SS, FF and TT from the sign-off run, and the SDC of the ``func`` and
``shift`` modes, with a manifest of SHA-256 sums. The SRAMs have typical
models only, so timing and power figures that rest on them are estimates.

The hand-off of the release build (the ``handoff`` step of ``make signoff``
from a clean checkout of b927ff1; runs/handoff_manifest_b927ff1.txt) took
both revisions from that build, and both revisions sign off at both levels.
Release 1.0's hand-off, whose ECO top did not sign off, is in
runs/handoff_manifest.txt. The ECO revision's top
SDC reads the base revision's; the hand-off writes the constraints as read,
with the base file in its place. ``make handoff-bad``
shows the hand-off failing (HANDOFF FAIL, 21 views missing) when a revision's
results are absent.
