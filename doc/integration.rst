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
asynchronous. The block's clock insertion from the ``clk`` pin to any register
is at most 595 ps, and its skew at most 100 ps, at SS and at FF, so the chip
balances its own registers against the block with those figures. ``pclk`` needs
no balance with ``clk``. In ``shift`` mode every clock runs at 10 ns.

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

In that netlist chain 16 sets the shift to 2,359 cycles a pattern, which is
23.6 us at the 10 ns shift clock. The top's stitching now puts its ``clk`` flops
behind the slice chains as well. In the placed top of the rebuild on the
signed-off slice (runs/top_backend.rst, shift simulation of its final
placement) the chains are 1,636 to 1,691 flops long and the ``pclk`` chain 328,
so a pattern takes 1,691 shift cycles, 16.9 us. That netlist is not yet routed
and signed off.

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

Power
-----

The block has one supply net and one ground net on M7 straps over the whole die,
at a pitch of at most 20 um. The chip feeds it where its M8 straps cross those
M7 straps. The block's static IR drop is at most 3% per rail from those
crossings to the cells, of which the top takes 2.0% and each slice 1.0%, with
its SRAMs counted at 2.0 mW for each 256x32 or 256x64 and 3.5 mW for each
256x128. The block routes signals on M1 to M7, so the chip may use M8 and above
over it.

Views delivered
---------------

Each revision delivers the following views of ``eamt_top``: GDS, a LEF abstract,
Liberty at SS, FF and TT, the gate netlist, SPEF and the SDC of the ``func`` and
``shift`` modes. The ``eamt_slice`` partition is delivered with its own GDS, LEF
abstract, Liberty and netlist, as used inside the top. The SRAMs have typical
models only, so timing and power figures that rest on them are estimates.
