Design review
=============

The plan was reviewed before design work with only the requirements and the
plan to hand, in three independent passes, on ordinary operation, on limits,
errors and mode changes, and on the budgets. Each finding
was shown with a failing case and checked against the plan and the ASAP7 views,
and the plan was changed as the table states. The last column names the test or
run that covers the fix. Runs of the testbench are named by their ``+test``
plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A batch streams while one slice still has re-entries due. They take that
       slice's slots, and the table-write bus has no ready, so its entries are
       lost. The slices' tables then differ, and the swap either never comes or
       comes with writes missing.
     - serious
     - Keys are held in all slices for two passes before the stream, so no
       re-entry is due while entries stream.
     - bench run ``hairpin_commit``, with all four slices' results checked after
       the swap, and the Murphi batch model, whose R1 switch restores the
       rejected plan
   * - R2
     - The drain test read in-flight counts sampled before the swap had reached
       the slices. A batch could start while an old-version hairpin's second pass
       still read the bank being written.
     - serious
     - The fixed two-pass hold replaces the counts. Commands reach all slices
       through equal register stages, and the batch model has delay on every
       command and report path.
     - the Murphi batch model, whose R2 switch restores the rejected drain
       test, and bench run ``hairpin_commit``, which checks that no lookup is in
       flight when the stream starts
   * - R3
     - 128 mappings make 256 prefixes with one result word each, which fills the
       256x32 result SRAM, so no change can be staged out of the active
       version's reach. The levels can fill the same way.
     - serious
     - Four 8-bit results per word give 1,024 entries, with a 10-bit result
       base. The specification states the free space a batch needs and the
       table size guaranteed with it.
     - model tests of the table software, and case and bench run
       ``full_table``, a full table of 128 mappings and then a batch that
       remaps one
   * - R4
     - The staged bank and record copy hold the state of two batches ago. A
       batch that writes only its own changes swaps in a table mixing that older
       state with the new one.
     - serious
     - Each slice copies its active bank into the staged bank at the start of
       a batch. Software repeats the previous batch's record writes, which count
       against the batch.
     - case and bench run ``three_batches``, every mapping checked after each
       swap
   * - R5
     - A 256x128 record write needs 128 data bits plus target and address, more
       than one 128-bit staging entry, and the SRAM has no write mask. No IPv6
       prefix could be loaded.
     - serious
     - A record takes two entries. The first loads a 64-bit holding register in
       each slice, and the second writes the whole word.
     - bench runs ``basic`` and ``overlap``, records read back through lookups
       of both families
   * - R6
     - ``rst_n`` asserted in mid-cycle leaves the registered ``key_ready`` high
       until the next edge, so a key is taken and then lost. Clock-gated
       registers with a synchronous reset see no edge during the reset and keep
       stale state, such as the root banks.
     - serious
     - ``key_ready`` and ``res_valid`` are gated at the port by the synchronized
       reset, and every clock-gate enable includes the reset.
     - bench run ``reset_core``, each reset in mid-traffic and mid-batch, with a
       key and an APB access in the first cycle after it
   * - R7
     - An IPv6 destination hits a mapping whose IPv4 result lies inside a longer
       IPv4 mapping. The plan re-entered only RFC 6052 fallbacks, so the result
       was not the one the requirements ask for.
     - minor
     - IPv6 destinations that hit re-enter as well, since their IPv4 address is
       always mapped.
     - case and bench run ``overlap``, a /24 and a /32 inside it with IPv6
       destinations into both
   * - R8
     - Event counters in the ``pclk`` domain, fed through the four-phase bridge,
       count about 23 events per microsecond against up to 1,000.
     - minor
     - The counters run on ``clk`` and are read over APB as a snapshot through
       the bridge.
     - bench run ``workload``, counter snapshot compared with the bench's own
       counts
   * - R9
     - With M7 kept off the east third of the slices, the result and record
       SRAMs (7.5 mW) are fed only along the slice's M6, about 2.4% of drop per
       rail, and neither level's check sees it when the slice is fed along whole
       pins.
     - serious
     - The top's M7 straps cover the whole die at a pitch of at most 20 um. The
       slice's drop is computed with sources where those straps cross its M6
       pins.
     - IR check of the slice and top sign-off runs, with those sources
   * - R10
     - In the ECO revision the route from ``u_slice0``'s result registers to the
       north edge is 445 to 500 um. At RVT the 500 ps budget fails by 22 to
       52 ps, and frozen flops and outlines leave nothing to change later.
     - serious
     - Result pins and registers at the north end of each slice's east edge,
       LVT result flops of drive 2, LVT repeaters on kept M7 tracks and a route
       budget of 200 ps. The route is timed and its repeaters are counted
       against 10% of the top before the base floorplan is frozen.
     - route study on the placed top with the ECO budgets, and the ECO
       revision's sign-off run
   * - R11
     - Slice pins and top registers balanced with buffers hold at SS only.
       ASAP7 has one RC set, so cell delay shrinks at FF while wire delay does
       not, and the top's registers arrive 35 to 95 ps early there.
     - serious
     - A trunk to the middle of the column, then branches of equal wire length
       and equal stages to the four slices and the top's register groups, with
       the split checked at SS and FF.
     - flat timing of the hierarchy, insertion and skew at SS and FF
   * - R12
     - An RVT trunk of 443 um to ``u_slice3`` takes about 275 ps, so 230 ps at
       the top and 330 ps in a slice cannot both hold within 595 ps.
     - minor
     - LVT buffers and a double-width M7 trunk, with 270 ps at the top and
       300 ps in a slice.
     - flat timing of the hierarchy
   * - R13
     - M1 rails and M6 straps are both horizontal, so with M5 only over the
       SRAMs most standard-cell rails are not connected.
     - minor
     - M5 straps over the whole slice, denser over the SRAMs.
     - supply check of the flow in CI, and the grid check of sign-off

A second review of the plan, by reading only, found the three cases below. The
plan was changed as stated, and the bench runs named were run on the RTL and pass
(runs/function.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The asynchronous assertion of a reset reaches the gating of
       ``key_ready`` and ``res_valid``, and the clock-gate enables, at any time
       in the cycle. A port can drop in mid-cycle, so a key is half taken, and a
       gated clock pulse can be cut short.
     - serious
     - The synchronizer's output passes two ordinary flops of its clock, and
       only that signal gates ports, resets logic and enters clock-gate enables.
       Each slice registers it again at its pin and uses that copy for all
       three.
     - bench run ``reset_core``, ports low during reset and a key in the first
       cycle after it, and the clock-domain crossing check of sign-off
   * - S2
     - A short ``rst_n`` pulse resets the core half of the bridge while the APB
       half still holds a commit request high. The core half then takes the old
       request as new and starts a batch after the reset.
     - serious
     - After ``rst_n`` the core half of the bridge stays out of service until the
       APB half has shown, through ``link_reset`` and a synchronizer, that it saw
       the same reset and dropped its request. The APB half sends requests only
       while it sees the core half in service, and sees ``rst_n`` through a
       synchronizer with asynchronous assertion. Waiting only for the request
       to fall, as first built, was not enough: the bench run ``reset_core``
       showed a pulse 6.1 ns into a commit's setup phase starting a batch,
       because the core half came back before the APB half noticed the reset.
     - bench run ``reset_core``, 4 ns ``rst_n`` pulses at five points of a
       commit access, then ``STATUS``, no hold and generation 0 checked
   * - S3
     - A mapping inside the RFC 6052 prefix needs a domain equal to that
       prefix. The domain then takes precedence, and every other address of the
       prefix becomes a miss instead of a fallback.
     - minor
     - No domain may equal the RFC 6052 prefix, and the table software refuses
       such a table before a commit. A domain match without a trie match is a
       miss, as specified.
     - refusal test of the table software, and bench run ``basic``, a domain
       match without a trie match

Review of the closure changes
-----------------------------

The changes made for closure were reviewed with only the requirements and the
specification to hand: the result flops that take the slice's ``rst_n``, the
removal of the slice's ``test_mode``, the slice's port budgets, the placement of
the result registers, the slice's SLVT register tree without its root buffer,
the slice's M5 straps at 2.7 um and the clocking of the top. Cell and wire
figures were taken from the Liberty and LEF views of the kit. The following were
worked through without a finding. The result ports were followed edge by edge
against the old gate through the assertion of ``rst_n``, a one-cycle ``rst_n``
and its release, and they fall and stay low on the same edges. The ``rst_n``
port has 670 ps at SS to reach the result flops. No cell of the slice needs
``test_mode``, because its resets are synchronous behind the scan multiplexers
and its clock gates take ``scan_en``, and the top's reset synchronizers keep
their bypass. Keys keep 370 ps inside the slice in the ECO revision, and
``key_ready``, still gated after its register, keeps 520 ps. The insertion and
skew splits add up to 595 ps and 100 ps. A few hundred SLVT clock buffers are
about 1% of a slice's cells against the 28% limit. At SS and 100 C a BUFx12f
leaks 246 nW, about 0.1 mW for 400 of them, which is small against a slice's
43.2 mW and its IR drop. The strap width is not given. With straps as wide as
those of the stock ASAP7 grid (0.12 um), a pair every 2.7 um takes about 13% of
the M5 tracks, and an 8 um pin channel keeps about 144 of its 166 M5 tracks and
its M3 tracks for the 139 signal pins of a 256x64 SRAM.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Port budgets are handed between the levels as if a slice's mean clock
       arrival were the top's. The skew split lets ``u_slice0``'s clock pin
       arrive 25 ps after the other three. With the top's registers balanced
       to those three, the mean over 4 x 6,434 slice flops and the top's 2,667
       lies 5.7 ps after them, so ``u_slice0``'s registers are 19.3 ps after the
       top's mean (25 ps if the top's mean is taken over its own registers). Its
       result in the ECO revision then needs 19.3 + 220 + 200 + 50 = 489.3 ps
       of the 470 ps window, with every part within its budget. At FF in the
       same clock, a key with 0 ps of minimum delay passes the top's LVT BUFx4
       in about 17 ps (3 fF) and reaches ``u_slice0``'s pin 2.3 ps before the
       slice's mean arrival, while the slice is closed for keys at its mean or
       later.
     - serious
     - The port budgets stay as the specification derives them. The whole
       hierarchy is timed flat at SS and FF (``make flat-timing``), where each
       slice's registers have their own arrival, so a slice clocked late shows
       as a setup or hold miss of that slice's ports.
     - ``make flat-timing`` on the base and the ECO revision (README.md gives
       its figures)
   * - C2
     - Clocking gives the branches to the top's register groups the same wire
       and stages as those to the slice pins, but the skew split puts those
       registers within 25 ps of the slice registers, which sit a further 245
       to 317 ps inside the slice at SS. The delay that makes up the difference
       is not described, and the rule that keeps the balance at FF covers only
       the branches. The slice's part is now SLVT stages, which fall to 0.62 of
       their SS delay at FF, and an unbuffered wire, which does not fall. The
       measured slice tree falls from 245 to 317 ps at SS to 159 to 217 ps at FF
       (0.65 to 0.68). A delay of LVT buffers falls to 0.59 (BUFx8 into 20 fF,
       44.3 to 26.2 ps) and one of RVT buffers to 0.55. A top register group
       balanced at 279 ps at SS therefore arrives 17 to 27 ps early at FF,
       which takes the whole 25 ps share before any error at SS.
     - serious
     - The top's clock tree balances its own register groups to the mean
       arrival that the slice's views give at each corner, read from each
       corner's view in a session of its own, not to the slice pins alone.
     - ``make flat-timing`` skew at SS and FF
   * - C3
     - The result flops take the ``rst_n`` port so that ``res_valid``,
       ``res_code`` and ``res_hairpin`` fall at edge E, at which the pin
       register takes a low ``rst_n``. Clock-gate enables include only the pin
       register's reset. If ``res_code`` or ``res_hairpin`` loads through a
       clock gate enabled by a new result, then with no result at E the gate is
       closed, the flop sees no edge and holds the last code through the cycle
       after E, where the gate on the pin register gave 0. The statement that
       the ports behave as before in every cycle then fails in that cycle.
     - minor
     - None needed. The result flops have no clock gate: the slice's only clock
       gates are the wrappers on the table registers and counters, so every
       result flop sees every edge.
     - bench runs ``reset_core``, ``test_mode`` and ``reset_reload``, which
       check the result ports in every cycle of a reset
   * - C4
     - The slice tree was measured at 245 to 317 ps at SS and 159 to 217 ps at
       FF, a spread of 72 ps and 58 ps against the slice's 50 ps share of the
       skew, and Measured figures records only the insertion miss. SLVT
       shortens a stage by 17% against LVT (BUFx8 into 20 fF at SS, 44.3 to
       36.9 ps) and by 35% against RVT, and leaves the wire as it is. A 72 ps
       spread of an LVT tree falls to about 60 ps. The specification states
       neither the flavour that was measured nor why the new tree meets 50 ps.
     - minor
     - Routed timing and sign-off gives the new tree's measured insertion and
       spread with its flavour.
     - the slice's sign-off ``clocks`` check and runs/slice_backend.rst
   * - C5
     - Port budgets derives the slice's 220 ps from a result flop that drives
       the pin (95 to 130 ps into 11 to 23 fF), the clock spread and the wire.
       The floorplan now has an inverter behind QN and a port buffer after it,
       and the 5% OCV of sign-off is not counted. At SS an LVT scan flop of
       drive 2 into the inverter takes 69.4 ps, an INVx2 11.3 ps and an LVT
       BUFx4 into 10 fF 47.2 ps, 134 ps with the derate. With the 50 ps skew
       share and 15 ps of derate on a 300 ps clock path, 21 ps are left for the
       wires. The path fits, but the text derives another one, and the reason
       it gives for drive 2 no longer holds.
     - minor
     - Port budgets now derives the 220 ps from the flop, the inverter, the
       port buffer and the derate, and no longer names a drive.
     - the slice's sign-off ``slack`` check on ``res_*`` at 750 ps
   * - C6
     - With the slice's ``test_mode`` removed, Port counts still gives a slice
       two test controls, and the design table still says that ``shift`` holds
       ``test_mode`` high, which is now true of the top only.
     - minor
     - Port counts and the design table corrected.
     - none; text
   * - C7
     - The slice's clock figures (245 to 317 ps at SS), the 701 ps
       clock-to-result arc in ECO result route and the routed sign-off table
       were measured on the slice before these changes, the arc through the
       gate that was removed, and nothing says so. ECO result route still
       leaves the route open on that arc.
     - minor
     - ECO result route says which slice it read. Routed timing and sign-off
       gives the new slice's figures.
     - runs/slice_backend.rst
   * - C8
     - Recomputed figures differ from the text. The slice core of 187.056 x
       117.18 um is 21,919 um2, not 21,592 um2, so the 53.1% fill cannot be
       checked. The synthesis counts give 1,772 cells a domain in each slice
       from 8 domains to 6 and 1,993 from 5 to 6, not about 1,500. The top
       strip is still sized for the estimated 14,000 cells, which the measured
       9,018 are said to replace.
     - minor
     - The core is 1.08 to 187.056 um by 1.08 to 117.18 um, so its area is
       185.976 x 116.1 = 21,592 um2 as written. The cells a domain now read
       1,800 to 2,000. The strip height follows the staging SRAMs, which bind
       before the cell count does (Floorplan, Top), so it is unchanged.
     - none; text
