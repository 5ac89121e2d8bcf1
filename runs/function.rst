Testbench and mutants
=====================

``signoff run signoff/eamt_slice.toml --only lock,design,bench,mutants`` and the
same for ``signoff/eamt_top.toml``, as ``make check`` runs them, on a clean clone
of commit a7b6023. The bench's ten runs passed at both levels, in 36.3 s and
35.0 s of simulation (the limit aimed at is 40 s), with the figures::

  bench_lookups_per_kcycle=1000 bench_latency_cycles=24 bench_cycles=29013

Mutants before and after
------------------------

The first draw on the testbench as written left the slice at 22 of 30 caught
(the bar is 26) and the top at 25 of 30. Most survivors sat in the population
counts of the prefix bitmap and in the masking of record bits below a prefix's
length, shapes that the cases did not reach. The ``overlap`` case now fills the
trie nodes along one walk with prefixes of every length 0 to 3 at the root and
at each level, gives every record set bits below its length, and sends the two
halves of some IPv6 records apart. The ``test_mode`` run gained a one-cycle
``rst_n`` in mid-traffic, which found ``res_code`` and ``res_hairpin`` set in the
cycle after it (the result register took ``done`` from before the reset); that
register now takes the reset too.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - first run
     - a7b6023
     - bar
   * - ``eamt_slice``
     - all
     - 22 of 30
     - 28 of 30
     - 26
   * - ``eamt_slice``
     - control
     - 17 of 20
     - 18 of 20
     - 14
   * - ``eamt_top``
     - all
     - 25 of 30
     - 26 of 30
     - 26
   * - ``eamt_top``
     - control
     - 17 of 20
     - 19 of 20
     - 14

Hand-made batches and the bridge's first edge
---------------------------------------------

``signoff run signoff/eamt_slice.toml --only lock,design,bench,coverage,mutants``
and the same for ``signoff/eamt_top.toml``, each into an output folder of its
own, on the RTL of 542c04f with the reset-aware slot assertions of
``eamt_key_stage``, the ``reset_reload`` case and the bench changes below. The
specification's RTL freeze section lists these RTL changes. The bench's eleven
runs passed at both levels, in 30.4 s and 32.3 s of simulation, with the same
figures as above. Those RTL changes moved the draw, so several survivors have
new numbers: slice 103 and 110 are now 102 and 109, top 16, 28 and 94 are now
17, 29 and 93, and slice 8 and 14 and top 0 and 27 keep theirs.

Slice mutants 102 and 109 need entries that the table software never writes, so
the ``reset_reload`` case is written by hand in ``model/make_cases.py`` and has
a run of its own. Its first batch gives the IPv4 root and domain 1's root the
two /1 prefixes, with the valid bit of the upper prefix's result byte clear,
which mutant 109 ignores. The second batch writes the records of the other copy,
and the slice copies those roots into the other bank as it starts. The run then
asserts ``rst_n``, and the third batch makes domain 1 valid without writing its
root. The domain's keys must then miss on the root that the reset emptied, while
mutant 102 keeps the old root out of the reset and walks it. The model applies
the reset between the second and third batches, and so does the replay check of
the committed cases in ``make model-test``.

Top mutant 27 brings the bridge's ``clk`` side into service without waiting for
the APB side to release its copy of the core reset, about two ``pclk`` cycles
early. Interface, Clocks and resets now gives the ``pclk`` edge after the rise
of ``rst_n`` from which the bridge serves a ``clk`` register access (the sixth,
the fourth in ``test_mode``). The bench sets up a ``STATUS`` read at that edge
after some resets and one edge earlier after others, in the ``reset_core``,
``apb_rules``, ``test_mode`` and ``reset_reload`` runs. Each mutant's first
failing run::

  slice 102  reset_reload  BENCH FAIL edge 3533 slice 3: key 0 (family 1 role 0 tag 000
             addr 20010db800e10000000000005b79fd0e) accepted at edge 3509, generation 3:
             expected code 0 hairpin 0 addr 20010db800e10000000000005b79fd0e, seen code 1
             hairpin 0 addr 0000000000000000000000005b79fd0e
  slice 109  reset_reload  BENCH FAIL edge 1653 slice 0: key 0 (family 1 role 0 tag 000
             addr 20010db800e1000000000000978f6a7b) accepted at edge 1629, generation 1:
             expected code 0 hairpin 0 addr 20010db800e1000000000000978f6a7b, seen code 1
             hairpin 0 addr 000000000000000000000000978f6a7b
  top 27     reset_reload  BENCH FAIL STATUS set up at pclk edge 5 after rst_n rose was served

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - a7b6023
     - after
     - bar
   * - ``eamt_slice``
     - all
     - 28 of 30
     - 28 of 30
     - 26
   * - ``eamt_slice``
     - control
     - 18 of 20
     - 20 of 20
     - 14
   * - ``eamt_top``
     - all
     - 26 of 30
     - 27 of 30
     - 26
   * - ``eamt_top``
     - control
     - 19 of 20
     - 19 of 20
     - 14

Coverage in the same runs is 99.3% of lines (275 of 277) and 99.0% of branches
(97 of 98) in the slice, and 99.0% of lines (515 of 520) and 98.6% of branches
(215 of 218) at the top. A mutant's run in these lists is the first run that
failed, and the mutant runs take the bench's runs in an order of their own, so
other runs may catch the same mutant as well.

``signoff run signoff/eamt_top.toml --only gatesim`` on the same tree, with the
top synthesized from it, passed all eleven runs on the synthesized netlist from
three random starts and from all ones. The sign-off run of be1f964 had stopped
every run there at the first clock edge on a slot assertion of
``eamt_key_stage``. The final netlist was not simulated, because the routed top
of be1f964 still connects the slices' ``test_mode`` pins::

  error final/build: the bench does not build: %Error-PINNOTFOUND:
  .../gatesim/final/flat.sv:17457:3084: Pin not found: 'test_mode'

The APB slave inside its reset
------------------------------

The ``pclk`` domain's internal reset is the reset synchronizer's output after two
ordinary flip-flops, so it arrived two ``pclk`` edges after ``presetn`` fell, and
after a pulse that covered no edge only once ``presetn`` had risen again. Until
then the slave took setup phases, wrote its registers and registered a
response, also the bridge's answer to an access that the master had dropped.
Transfers completed inside the reset window, the reset then cleared what they
had written, and a stale response could complete the next transfer. The bench
did not see it: its reads across ``presetn`` were set up only once the internal
reset had arrived.

The reset synchronizer now also gives ``active``, low from the fall of its input
(in ``test_mode`` from the first edge) until the internal reset is released, and
the slave takes a setup phase and shows ``apb_pready`` and ``apb_pslverr`` only
while it is high. The bench drives one access by hand around a ``presetn``
pulse in three cases (A: a pulse across one edge, access set up at the next
edge; B: a 2 ns pulse between two edges, set up at the next edge; C: set up as
``presetn`` falls, which stays low for three more periods), each with a write that
must read back and a read, the reads of A and B after a bridged ``STATUS`` read
that the master drops at the fall. ``pready`` must stay low until the slave has
left reset, and the access must then complete at the second edge after the
release with its own data. ``reset_apb`` runs all six and ``test_mode`` the two of
case A.

Runs of the bench built as the sign-off command builds it, with
``+max_errors=100``, on the RTL of 4e8b37f and of 571886d::

  4e8b37f reset_apb   BENCH FAIL case A write of 008: completed at pclk edge 2 after presetn rose, expected 6
                      BENCH FAIL case A read of 000 after an interrupted STATUS read: gave 00000302 with pslverr 0
                      BENCH FAIL case B write of 004: completed at pclk edge 2 after presetn rose, expected 6
                      BENCH FAIL case C read of 000: pready while presetn is low
                      (11 failures in all)
  4e8b37f test_mode   BENCH FAIL case A write of 008 in test_mode: completed at pclk edge 2 after presetn rose, expected 4
                      (4 failures in all)
  571886d reset_apb   BENCH PASS
  571886d test_mode   BENCH PASS

``signoff run signoff/eamt_top.toml --only lock,design,bench,coverage,mutants``
on 571886d passed: all eleven bench runs, 515 of 520 lines and 215 of 218
branches covered, 27 of 30 mutants caught in the whole draw and 19 of 20 in the
control draw, with the survivors listed below unchanged.

Survivors
---------

Each is listed with the reason no test of the specification reaches it, found by
reading the RTL around it. The numbers are those of the draw above.

.. list-table::
   :header-rows: 1

   * - level, number
     - change
     - why no test sees it
   * - slice 8
     - clock of a domain-0 root bank gate inverted
     - the bank register is written only while staged (copy, entry, reset),
       never while a lookup reads it, so a write half a cycle early changes no
       result
   * - slice 14
     - bit 52 of the IPv4 record write data stuck at 1
     - bits 63:46 of the record are reserved and never read
   * - top 0
     - bit 18 of the bridge's return word stuck at 0
     - only a counter at 2^18 or more sets it, about 262,000 events, far longer
       than the runs
   * - top 17
     - the walking flag at the root step stuck at 1
     - it is low only for write slots, IPv6 misses and IPv6 source fallbacks,
       where the match changes only ``res_addr`` of a cycle without a result
   * - top 29
     - the compare that sets the suffix mask inverted
     - the shifts by the two suffix lengths already keep exactly min(S4, S6)
       bits, so the mask is redundant logic; it stays, and is listed as such
   * - top 93
     - a write slot taken as valid whatever its valid bit
     - only a write slot emptied by a reset could write, and a batch stopped by
       a reset is written again when the table is reloaded
