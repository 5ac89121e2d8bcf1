Clock paths through the hierarchy
=================================

The core clock enters the top at its southwest corner, runs up a trunk and four
legs to the slice clock pins and to the top's own register groups, and inside
each slice passes a port buffer, a long root wire and the slice's own tree. This
record takes the hierarchy's clock paths stage by stage at SS and FF and shows
where the insertion and the spread arise.

The run is ``make flat-timing`` (``scripts/flat_timing.sh`` and
``scripts/flat_timing.tcl``) in a working folder of its own, whose
``build/signoff`` held copies of the sign-off results of both levels made from
the inputs of commit be1f964: the netlists, DEF and extracted parasitics of the
sign-off runs in runs/slice_backend.rst and runs/top_backend.rst. Sign-off was
not run again. ``FLAT_TOP``, ``FLAT_SLICE`` and ``FLAT_OUT`` point the script at
other results and another output folder. The script walks the ``clk`` tree
forward from the port to all 28,139 register and SRAM clock pins, times every
wire and cell midway between the early and the late arrival, as the hierarchy's
insertion figure is taken, and writes ``clock_paths.txt`` next to
``report.txt``. That file holds the longest and the shortest path of the
hierarchy and of the slices, stage by stage with cell, threshold, placement and
level, and tables by segment. Its insertion and skew figures are those of the
earlier flat run, and the verdict stays FLAT FAIL at both corners.

Where the time goes
-------------------

Lines from ``clock_paths.txt`` at SS:

.. code-block:: text

   Trunk and legs
     trunk, clk to clk_trunk_repeater/Y: 2 cells (clk_trunk_root, clk_trunk_repeater), 99.3 ps
     leg to u_slice0: 3 cells (clk_trunk_end_south, clk_branch_0, clk_tap_slice_0), 179.6 ps, so 278.9 ps at the slice's first cell
     leg to u_slice1: 3 cells (clk_trunk_end_south, clk_branch_1, clk_tap_slice_1), 172.3 ps, so 271.6 ps at the slice's first cell
     leg to u_slice2: 3 cells (clk_trunk_end_north, clk_branch_2, clk_tap_slice_2), 187.7 ps, so 287.0 ps at the slice's first cell
     leg to u_slice3: 3 cells (clk_trunk_end_north, clk_branch_3, clk_tap_slice_3), 183.1 ps, so 282.5 ps at the slice's first cell

   Slices, from the arrival at the slice's first cell (ps)
     slice     arrival  port buffer           delay   slew root wire     registers inside                   SRAM clock pins inside
     u_slice2    287.0  BUFx24_ASAP7_75t_L     24.5   13.9 22.9 to 33.4  6434, 258.0 to 289.1, mean 272.7   10, 266.5 to 287.6, mean 279.4

The table gives each segment against the split in the specification's
Clocking section. A slice's part starts at the input of its port buffer, which
the top's tap buffer reaches through 8.5 um of wire.

.. list-table::
   :header-rows: 1

   * - segment
     - SS (ps)
     - FF (ps)
     - budget
   * - trunk, port to ``clk_trunk_repeater``
     - 99.3
     - 70.6
     -
   * - legs, to each slice's first cell
     - 172.3 to 187.7
     - 135.5 to 148.8
     -
   * - top tree to a slice pin
     - 271.6 to 287.0
     - 206.0 to 219.4
     - 270
   * - slice port buffer (BUFx24 LVT)
     - 24.3 to 24.5
     - 14.6 to 14.8
     -
   * - slice root wire
     - 22.9 to 33.4
     - 23.4 to 34.5
     -
   * - inside a slice, to its registers
     - 257.7 to 289.1
     - 169.1 to 198.8
     - 300
   * - inside a slice, to its SRAM clock pins
     - 266.3 to 287.6
     - 179.6 to 196.9
     - 300
   * - slice clock gate (ICGx1 RVT)
     - 30.4 to 33.4
     - 15.5 to 16.7
     -
   * - slice leaf stage, last buffer and its wire
     - 24.2 to 48.9
     - 14.7 to 32.1
     -
   * - all slice sinks, from the port
     - 529.3 to 576.0
     - 375.1 to 418.2
     - 595
   * - top registers, from the port
     - 510.3 to 619.1
     - 362.5 to 432.0
     - 595
   * - top SRAM clock pins, from the port
     - 586.9 to 611.4
     - 399.8 to 416.4
     - 595

The top tree misses its 270 ps at SS by 1.6 to 17.0 ps. Its trunk and legs are
four BUFx24 LVT stages and a BUFx16f tap, joined by three double-width wires of
125 to 129 um and one of 65 um. Each long wire leaves 86 to 113 ps of slew at the
next buffer, which then takes 41.5 to 44.2 ps at SS, where the first buffer,
with a sharp input, takes 26.9 ps. Inside the slices the part stays within
300 ps at both corners. The slice's own figure of 245 to 317 ps
(runs/slice_backend.rst) is taken on the slice alone, from its port with the
SDC's driving cell, so it is not the figure used here.

Stage lines of the longest slice path at SS, from the tap buffer to the tree's
second level:

.. code-block:: text

   Longest inside a slice clock path at SS, u_slice2/u_key_stage/slot[37]$_SDFF_PP0_/CLK: insertion 576.0 ps, 12 cells, rise edge
     segment      step  delay arrival   slew fanout length  cell                 Vt    level                 x        y  pin
     leg          wire   12.5   259.3   45.0      -   65.0  -                    -     top                3.73   317.52  clk_tap_slice_2/A
     leg          cell   27.1   286.4   11.2      1      -  BUFx16f_ASAP7_75t_L  LVT   top                3.73   317.52  clk_tap_slice_2/Y
     leg          wire    0.6   287.0   11.3      -    8.5  -                    -     top>u_slice2      11.99   317.52  u_slice2/clkbuf_port_clk/A (through u_slice2/clk at 10.85 317.63)
     port buffer  cell   24.5   311.5   13.9      2      -  BUFx24_ASAP7_75t_L   LVT   u_slice2          11.99   317.52  u_slice2/clkbuf_port_clk/Y
     root wire    wire   33.4   344.9  109.9      -  147.6  -                    -     u_slice2         103.73   373.41  u_slice2/clkbuf_regs_0_clk/A
     tree levels  cell   42.8   387.7   16.4      1      -  BUFx24_ASAP7_75t_L   LVT   u_slice2         103.73   373.41  u_slice2/clkbuf_regs_0_clk/Y
     tree levels  wire    0.1   387.9   16.4      -    1.5  -                    -     u_slice2         104.92   373.68  u_slice2/clkbuf_0_clk_regs/A
     tree levels  cell   27.0   414.9   16.3      2      -  BUFx24_ASAP7_75t_L   LVT   u_slice2         104.92   373.68  u_slice2/clkbuf_0_clk_regs/Y

The largest single step inside a slice is its first, the root wire and the
cell it reaches, at 62.5 to 76.2 ps at SS and 48.1 to 60.9 ps at FF. On the
ungated branch the root wire runs 147.6 um from the port buffer at the west edge
to ``clkbuf_regs_0_clk``, a BUFx24 with a single load, and arrives with 109.9 ps
of slew, so that buffer takes 42.8 ps. The levels below it take 27 to 40 ps each
on average. The slice's clock gates are ICGx1 RVT cells of
30.4 to 33.4 ps, where the top's ICGx4 LVT gates take 19.6 to 21.7 ps. The
slices' sinks alone would give an insertion of 576.0 ps and a skew of 46.7 ps at
SS.

Where the spread goes
---------------------

Both ends of the hierarchy's spread are top registers at SS and at FF. At SS:

.. code-block:: text

   Longest against shortest (ps)
     longest u_counters/slice[1].event_tap[4]$_SDFF_PN0_/CLK
     shortest u_broadcast/slice_stage[3].swap_q$_SDFF_PN0_/CLK
     segment       longest shortest difference
     trunk            99.3     99.3        0.0
     leg             147.5    147.6       -0.1
     tree levels     330.8    216.9      113.9
     leaf stage       41.5     46.5       -5.0
     total           619.1    510.3      108.8

   Sinks over the insertion limit of 595 ps, by the first cell below the legs or the port buffer
     clk_delay_gates_2_323666                    108  597.8 to 600.1 ps
     clk_delay_group_0_03634                      17  606.4 to 611.4 ps
     clk_delay_group_2_253659                      1  619.1 to 619.1 ps

Each top register group hangs from a branch buffer through a chain of BUFx4 LVT
delay cells and a tap buffer, and then through the group's own tree. Of the
113.9 ps, 53.9 ps lie in the chains: the group beside ``u_slice2`` has seven
delay cells and the group beside ``u_slice3`` five, at 24.1 to 33.2 ps each. The
other 60.0 ps lie below the taps. The longest path has one level more and a
128.7 um wire from ``clkbuf_1_0_0_clk_group_2`` to a leaf buffer at the east end
of the channel above ``u_slice1`` (32.9 ps, 109.6 ps of slew), which then takes
41.5 ps. The 126 sinks over 595 ps are all top registers and one staging SRAM:
the 108 gated registers behind the gates tap beside ``u_slice2``, 17 sinks of
the strip's group and that one event tap.

The four slice pins lie within 15.4 ps of each other at SS and 13.3 ps at FF,
inside their 25 ps. The north pair comes later because the net from
``clk_trunk_end_north`` carries 11.7 fF against 10.4 fF on the south one, with
the same resistance (33.7 against 28.0 ps of wire), and the leg to ``u_slice1``
has 1.5 kohm against about 2.2 kohm on the others (resistance and capacitance
summed over each net in the top's SS parasitics, outside the script). Inside
the slices the spread is 31.4 ps at SS, within 50 ps. Between the longest and
the shortest slice path, 18.7 ps of it lies in the tree levels and 12.4 ps in
the leaf stages.

Between the corners
-------------------

At SS the top's registers come 20.1 ps later than the slices' on average (means
572.7 against 552.6 ps), and at FF 3.5 ps earlier (392.1 against 395.6 ps). A
delay cell takes 24.1 ps at SS and 14.0 ps at FF, while a trunk wire takes 26.0
and 26.8 ps. The top's register branches carry five to seven delay cells, and
the slices' paths carry the legs and the root wire, so the balance moves by about
24 ps between the corners, which review R11 predicted for balancing by buffers.
The recorded top run added its delay cells against a slice insertion of 300 ps
at SS (runs/top_backend.rst), where the slice measures 272.6 ps on average from
its first cell.

What the figures mean for the rebuilt slice
-------------------------------------------

The next slice build has an SLVT tree and drops the single-load root buffer.
Its part will then be shorter than the 257.7 to 289.1 ps measured here, and the
top's present delay cells would leave the top registers later against the
slices than the 20.1 ps found here, until the top's clock repair runs again with
the new slice's views. That is an expectation from these figures and was not
run. ``make flat-timing`` on the new sign-off results gives the same tables for
it.

Limits of this run
------------------

- Locations are cell placement origins from each level's DEF, moved into the
  top's coordinates by the slice's placement, and a wire's length is the
  Manhattan distance between origins, not the routed length.
- Slews are late values. The SRAM clock pins' arrivals rest on the typical-only
  SRAM views, so they are estimates.
- Clock gates are recognised by their cell name (``ICG*``).
- The script fails when a register clock pin of ``clk`` is not reached from the
  port or when a reported cell has no location. The missing-DEF failure was seen
  on the failing case with truncated slice parasitics, whose scratch inputs hold
  no DEF. The unreached-pin failure has not been seen on a bad input.
- The failing cases (``make flat-timing-bad``) ran on the same copies and all
  three still fail as intended.
