Slice views with the slice's derates
====================================

The top reads the slice through its Liberty views, written by
flow/eamt_slice/views.tcl with ``write_timing_model``, one corner a
session. OpenSTA's model writer sets every derate aside while it times the
block (``MakeTimingModel::saveSdc`` moves the derating factors away and puts
them back afterwards, as read in OpenSTA's source, not necessarily the
version installed here), so the views' setup and hold constraints left out
the slice's own OCV: 5% on cells and nets and 10% on the SRAMs. The top
derates its delay arcs but no check arc, so only the input constraints
lost the derate. The top's repair after routing and its ECO covered that
with 28 ps of hold uncertainty at the slices' clock pins.

Since a4957af the view session keeps the SDC's derates after writing the
model, times each input again from an arrival at 0 ps on the ideal clock
edge with no uncertainty, and writes the worst setup and hold margins over
the model's values. The delay arcs keep the model's values, since the top
applies its own cell derate to them. The session stops if a derated margin
comes out below the model's, if a check arc has no timed path, or if a
table is missed; with the early and late cell derates swapped in a copy of
the SDC it stopped on ``key_family`` (94.22 ps against the model's
99.57 ps). With the derates removed, the same timing gave the model's 1,044
values to within 0.00001 ps.

On the routed slice of the relC build (inputs as at c627b1c) the derates
add 10.8 to 20.8 ps to the FF constraints, 15.2 to 24.2 ps at SS and 12.5
to 21.6 ps at TT. The LEF is unchanged. The top alone with each set of
views was timed in an OpenSTA session of its own on that build's routed
top, with the netlist, SPEF, SDC and libraries of flat timing, and compared
with flat timing pin by pin (572 key pins and 576 result pins of the
slices; slack in ps; "flat, ref" is flat timing with its port delays taken
from the top's reference register, since in flat timing the sign-off SDC's
mean-arrival register is a slice register, 7.4 ps later early and 10.3 ps
later late at FF, and 3.5 and 4.0 ps earlier at SS):

.. list-table::
   :header-rows: 1

   * - corner, check
     - worst pin
     - top, new views
     - top, old views
     - flat / flat, ref
     - old views minus flat, per pin
     - new views minus flat, per pin
   * - SS key setup
     - ``u_slice3/key_addr[33]``
     - 62.0
     - 84.2
     - 63.9 / 59.8
     - +19.1 to +27.5
     - +1.7 to +6.7
   * - SS key hold
     - ``u_slice0/key_addr[29]``
     - 111.6
     - 131.1
     - 110.1 / 113.6
     - +11.1 to +19.7
     - -6.5 to -0.8
   * - SS result setup
     - ``u_slice3/res_code[0]``
     - 308.6
     - 308.6
     - 316.3 / 320.3
     - -13.1 to -0.3
     - the same
   * - SS result hold
     - ``u_slice1/res_valid``
     - 89.2
     - 89.2
     - 62.4 / 62.4
     - +16.7 to +27.6
     - the same
   * - FF key setup
     - ``u_slice2/key_addr[38]``
     - 308.4
     - 321.7
     - 297.3 / 307.7
     - +12.1 to +16.5
     - +0.5 to +3.5
   * - FF key hold
     - ``u_slice3/key_addr[9]`` (old views: ``u_slice0/key_addr[29]``)
     - 20.9
     - 34.6
     - 28.5 / 21.1
     - +9.4 to +14.5
     - -2.5 to +0.2
   * - FF result setup
     - ``u_slice3/res_code[0]``
     - 411.8
     - 411.8
     - 428.2 / 417.9
     - -7.0 to -0.6
     - the same
   * - FF result hold
     - ``u_slice1/res_valid``
     - 41.2
     - 41.2
     - 25.7 / 25.7
     - +15.5 to +24.8
     - the same

A positive difference means that the view is optimistic. With the new views
the top's key hold at FF agrees with flat timing to within -2.5 to +0.2 ps,
inside the 5 ps hold margin of the top's repairs, so the 28 ps of hold
uncertainty at the slices' clock pins is taken out of
flow/eamt_top/route_repair.tcl and eco/eamt_top/eco.tcl.

What is left:

- the views are timed with no slew at the clock and data pins, where flat
  timing has 9 to 12 ps and 10 to 18 ps; that is the -2.5 to +0.2 ps left on
  key hold at FF and up to 6.7 ps of optimism on key setup at SS;
- each clock-to-output arc is written from the latest arrival only, and the
  top applies its 0.95 to it rather than to the earliest path, so result
  hold at the top reads 15.5 to 27.6 ps optimistic and ``key_ready`` hold 84
  to 129 ps. Only flat timing judges those paths (25.7 and 55.0 ps at FF on
  this build);
- the placed slice's views (flow/eamt_top/slice_views.tcl), which serve a
  top started before the slice is routed, are unchanged;
- TT was not compared, and the result-setup comparison assumes that the
  worst path ends at an output port, which was read for ``res_code[0]``
  only;
- the comparison session's scripts are not part of the flow.
