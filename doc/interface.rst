Illescas-EAMT interface
=======================

This manual gives what is seen at the ports and registers of ``eamt_top`` and of
its hardened partition ``eamt_slice``. It is the reference for the testbench and
the reference model. Sizes that depend on ``NUM_DOMAINS`` are given for the value
in ``rtl/eamt_pkg.sv``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.0 ns, rising edge
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously, released through a
       synchronizer in the ``clk`` domain
   * - ``presetn``
     - in
     - APB reset, active low, asserted asynchronously, released through a
       synchronizer in the ``pclk`` domain

Each reset passes a two-stage reset synchronizer (asynchronous assertion,
synchronous release) and then two ordinary flip-flops of its clock. The output of
the second ordinary flip-flop is the domain's internal reset. In the ``clk`` domain
it passes one more register beside each slice and the slice's pin register, and
that registered copy resets the slice's flip-flops and gates its ``key_ready``.
The slice's result registers (``res_valid``, ``res_code`` and ``res_hairpin``)
also take the slice's ``rst_n`` input, which is what the pin register takes at
the same edge, so the result port clears on the edge at which the pin register
enters reset, directly from its flip-flops. Ports and logic therefore enter and
leave reset on the same clock edge. Only this chain is used for synchronous
resets, port gating and clock-gate enables, except at the APB slave, described
below.

At the lookup ports, ``keyN_ready`` and ``resN_valid`` fall after the fourth rising
edge of ``clk`` that follows the fall of ``rst_n``, so the fifth edge accepts no key
and gives no result. ``keyN_ready`` rises after the sixth rising edge that follows
the rise of ``rst_n``, so the seventh edge is the first that can accept a key. In
the ``pclk`` domain the APB slave leaves reset after the fourth rising edge of
``pclk`` that follows the rise of ``presetn``. It stops answering when ``presetn``
falls, two edges before its internal reset arrives: from the fall until it
leaves reset it takes no setup phase and holds ``apb_pready`` and
``apb_pslverr`` low, gated by the synchronizer's second stage and both ordinary
flip-flops.

After ``rst_n`` rises, the bridge serves an access to a ``clk`` register whose
setup phase is sampled at the sixth rising edge of ``pclk`` that follows the rise,
or at a later edge, and refuses one whose setup phase is sampled at an earlier
edge. The count holds at the clock periods above, at which the bridge's ``clk``
side comes into service less than one ``pclk`` period after the APB side
releases its copy of the core reset.

In ``test_mode`` the synchronizers are bypassed and ``rst_n`` and ``presetn`` act
as synchronous resets through the two ordinary flip-flops, so release comes two
edges earlier: the fifth ``clk`` edge after ``rst_n`` rises is the first that can
accept a key, the APB slave stops answering after the first ``pclk`` edge at
which ``presetn`` is low and leaves reset after the second ``pclk`` edge after
``presetn`` rises, and the bridge serves a ``clk`` register access whose setup
phase is sampled at the fourth ``pclk`` edge after ``rst_n`` rises or later. In
``test_mode`` ``rst_n`` must stay low across at least one rising edge of ``pclk``,
because without the synchronizer's asynchronous assertion the bridge sees a
shorter pulse only at the ``clk`` side and stays out of service.

``pclk`` may stop while no APB access is in progress. Lookups and a committed
batch run on ``clk`` alone, and after ``rst_n`` the bridge serves again only once
``pclk`` runs.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``test_mode``
     - 1
     - high in every test mode; bypasses the reset synchronizers
   * - ``scan_en``
     - 1
     - high while the chains shift
   * - ``scan_in``, ``scan_out``
     - 18, 18
     - chains 4N to 4N + 3 are slice N's, chain 16 the top's ``clk`` flip-flops,
       chain 17 its ``pclk`` flip-flops

In the functional mode ``test_mode`` and ``scan_en`` are low.

Lookup ports
------------

Each slice N (0 to 3) has one key port and one result port.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``keyN_valid``
     - 1
     - in
     - a key is offered
   * - ``keyN_ready``
     - 1
     - out
     - the slice accepts the key in this cycle; registered, low while the slice
       is in reset
   * - ``keyN_addr``
     - 128
     - in
     - address; an IPv4 address is in bits 31:0 and bits 127:32 are ignored
   * - ``keyN_family``
     - 1
     - in
     - 0 IPv4, 1 IPv6
   * - ``keyN_role``
     - 1
     - in
     - 0 source, 1 destination
   * - ``keyN_tag``
     - 12
     - in
     - returned unchanged with the result
   * - ``resN_valid``
     - 1
     - out
     - a result is presented for exactly one cycle; there is no ready
   * - ``resN_addr``
     - 128
     - out
     - translated address; an IPv4 result is in bits 31:0 with bits 127:32 zero
   * - ``resN_code``
     - 2
     - out
     - 0 miss, 1 hit, 2 fallback (3 is never given)
   * - ``resN_tag``
     - 12
     - out
     - the key's tag
   * - ``resN_hairpin``
     - 1
     - out
     - the result is the second pass of a re-entered key

A key is accepted in a cycle in which ``keyN_valid`` and ``keyN_ready`` are both
high at the rising edge of ``clk``. ``keyN_ready`` is a register output, so the
slice decides one cycle ahead whether it takes a key. It is low in a cycle that a
re-entry takes, while the top holds keys for a table update, and while the slice is
in reset. The key signals need not be held when ``keyN_ready`` is low.

While ``resN_valid`` is low, ``resN_code`` is 0 and ``resN_hairpin`` is 0, and
``resN_addr`` and ``resN_tag`` carry no meaning.

Every accepted key gives exactly one result on its slice's result port. A lookup
that is not a hairpin gives its result exactly 24 cycles after it was accepted
(``resN_valid`` high in the 24th cycle after the accepting edge). Results of
lookups that are not hairpins leave in the order of their keys. A hairpin result
leaves 24 cycles after its re-entry was accepted into the key stage, which is at
most 48 cycles after its key, and may overtake or follow later keys' results, so a
user matches results by tag.

Lookup results
--------------

.. list-table::
   :header-rows: 1

   * - key
     - condition
     - ``resN_code``
     - ``resN_addr``
     - re-enters
   * - IPv4, either role
     - the IPv4 trie has a match
     - hit
     - IPv6 address of the longest match's mapping
     - no
   * - IPv4, either role
     - no match
     - fallback
     - RFC 6052 prefix (96 bits) followed by the key's 32 bits
     - no
   * - IPv6, source
     - upper 96 bits equal a valid domain, and its trie has a match
     - hit
     - IPv4 address of the longest match's mapping
     - no
   * - IPv6, destination
     - as above
     - (second pass)
     - (second pass)
     - yes, with the IPv4 result as an IPv4 destination key
   * - IPv6, either role
     - upper 96 bits equal a valid domain, and its trie has no match
     - miss
     - the key's address
     - no
   * - IPv6, source
     - no valid domain, upper 96 bits equal the RFC 6052 prefix
     - fallback
     - the key's bits 31:0
     - no
   * - IPv6, destination
     - no valid domain, RFC 6052 prefix, and the IPv4 trie has no match for the
       key's bits 31:0
     - fallback
     - the key's bits 31:0
     - no
   * - IPv6, destination
     - no valid domain, RFC 6052 prefix, and the IPv4 trie has a match for bits
       31:0
     - (second pass)
     - (second pass)
     - yes, with bits 31:0 as an IPv4 destination key
   * - IPv6, either role
     - no valid domain and not the RFC 6052 prefix
     - miss
     - the key's address
     - no

The second pass of a re-entered key is an IPv4 destination lookup with the first
pass's tag and table version. Its result has ``resN_hairpin`` set and follows the
IPv4 rows above (hit, or fallback if the table gives no match). Where several
valid domains hold the same prefix, the lowest domain index is taken. A domain
that equals the RFC 6052 prefix takes precedence over the fallback, so the
specification forbids it and the table software refuses it.

Suffix placement
~~~~~~~~~~~~~~~~

A mapping has an IPv4 prefix of length L4 (0 to 32) and an IPv6 prefix of length
L6 (96 to 128). The suffix lengths are S4 = 32 - L4 and S6 = 128 - L6. An IPv4 key
that hits gives the mapping's IPv6 prefix, followed directly by the top
min(S4, S6) bits of the key's IPv4 suffix, with all lower bits zero. An IPv6 key
that hits gives the mapping's IPv4 prefix, followed directly by the top
min(S4, S6) bits of the key's IPv6 suffix, with all lower bits zero. Prefix bits
below a prefix's length are taken as zero whatever the record holds.

Table-write bus (slice ports)
-----------------------------

``eamt_slice`` has the key and result ports above without the index (``key_*``,
``res_*``), and the following ports from the top. All are registered at the top
with the same number of stages to every slice.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``clk``
     - 1
     - core clock
   * - ``rst_n``
     - 1
     - the top's internal core reset, synchronous, active low
   * - ``tw_hold``
     - 1
     - while high, the slice accepts no new key (re-entries still enter)
   * - ``tw_copy``
     - 1
     - one-cycle pulse: copy the active bank into the staged bank
   * - ``tw_swap``
     - 1
     - one-cycle pulse: flip the version
   * - ``tw_valid``
     - 1
     - a table entry is on the bus in this cycle
   * - ``tw_target``
     - 4
     - the entry's target, from the table below
   * - ``tw_addr``
     - 8
     - the entry's address
   * - ``tw_data``
     - 96
     - the entry's data
   * - ``scan_en``
     - 1
     - high while the chains shift; also enables every clock gate
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - the slice's four scan chains

The slice has no ``test_mode`` port. Its resets are synchronous and its clock
gates take ``scan_en``, so no cell of the slice would read it. The top's
``test_mode`` acts only on the top's reset synchronizers.

Table entries
-------------

A staging entry is 128 bits: data in bits 95:0, address in bits 103:96, target in
bits 107:104, and bits 127:108 zero (ignored).

.. list-table::
   :header-rows: 1

   * - target
     - name
     - address
     - data
   * - 0 to 6
     - trie level 1 to 7
     - node address
     - bits 63:0, the node
   * - 7
     - result SRAM
     - word address (result index bits 9:2)
     - bits 31:0, four results; result index bits 1:0 select byte 0 (bits 7:0) to 3
   * - 8
     - IPv4 record SRAM
     - {copy, mapping index}
     - bits 63:0, the IPv4 record
   * - 9
     - IPv6 record holding register
     - ignored
     - bits 63:0, the lower half of the next IPv6 record
   * - 10
     - IPv6 record SRAM
     - {copy, mapping index}
     - bits 63:0, the upper half; the word written is {data 63:0, holding register}
   * - 11
     - IPv4 root, staged bank
     - ignored
     - bits 63:0, the node
   * - 12
     - domain root, staged bank
     - domain index
     - bits 63:0, the node
   * - 13
     - domain prefix, staged bank
     - domain index
     - bits 95:0, address bits 127:32 of the /96
   * - 14
     - domain valid mask, staged bank
     - ignored
     - bit k set for each valid domain k
   * - 15
     - RFC 6052 prefix, staged bank
     - ignored
     - bits 95:0, address bits 127:32 of the /96

Data bits above a target's field are ignored. Entries to targets 0 to 10 take a
write slot, which travels down the pipeline and
writes its SRAM or register when it reaches that stage, so writes never meet reads.
Entries to targets 11 to 15 write the staged bank in the cycle after they arrive.
An entry for a domain index at or above ``NUM_DOMAINS`` is ignored, and so are
bits of the domain valid mask at or above ``NUM_DOMAINS``. ``tw_copy`` copies the
whole active bank into the staged bank: the IPv4 root, the domain roots, the domain
prefixes, the domain valid mask and the RFC 6052 prefix. The IPv6 record holding
register has no reset: it keeps its value, across ``rst_n`` too, until the next
target-9 entry, and after power-up it is undefined until the first one. A
target-10 entry that no target-9 entry has preceded since power-up therefore
writes an undefined lower half. The table software always writes a target-9
entry directly before its target-10 entry.

Trie node (64 bits)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - child bitmap
     - bit n set: the child for nibble n exists (level 7: the prefix of full
       length for nibble n exists)
   * - 30:16
     - prefix bitmap
     - bit (2^l - 1 + v) set: the prefix of length l (0 to 3) with value v (the top
       l bits of the nibble) exists inside the node
   * - 38:31
     - child base
     - address of the first child at the next level
   * - 48:39
     - result base
     - result index of the node's first prefix
   * - 63:49
     - reserved
     - zero

The root consumes address bits 31:28 of the 32 walked bits, and level k consumes
bits 31-4k down to 28-4k. The child for nibble n is at child base + the number of
child-bitmap bits below n. A prefix at bitmap position p has result index
result base + the number of prefix-bitmap bits below p. In a level-7 node the full
length prefix for nibble n has result index result base + the number of
prefix-bitmap bits + the number of child-bitmap bits below n. The deepest matching
prefix of the walk is the match, and the result SRAM is read once, at its index.

Child addresses wrap modulo 256 and result indices modulo 1,024. The table
software never produces a wrap.

A result byte holds a valid bit (bit 7) and a mapping index (bits 6:0). A match
whose result byte is not valid counts as no match.

Records
~~~~~~~

The IPv4 record (64 bits) holds the IPv4 prefix in bits 31:0, L4 in bits 37:32 and
L6 in bits 45:38. Bits 63:46 are zero. The IPv6 record (128 bits) holds the IPv6
prefix. The table software refuses a mapping with L4 above 32 or L6 outside 96 to
128, and the result of such a record is not specified. Both are read at address {version, mapping index}, where the version is the
lookup's.

APB
---

The APB slave follows APB3 with wait states. Addresses are byte addresses, and
every register is 32 bits at a word address. Registers marked ``pclk`` answer with
no wait state. Every access to a register marked ``clk`` passes the bridge to the
core clock domain and back, and takes wait states (about six ``pclk`` cycles).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - description
   * - 0x000
     - ``ID``
     - RO
     - pclk
     - 0x45414D54
   * - 0x004
     - ``STAGE_INDEX``
     - RW
     - pclk
     - bits 7:0, staging address of the next entry; incremented by each write of
       ``STAGE_DATA3``
   * - 0x008
     - ``BATCH_LEN``
     - RW
     - pclk
     - bits 8:0, number of entries of the next batch (1 to 256)
   * - 0x010 to 0x01C
     - ``STAGE_DATA0`` to ``STAGE_DATA3``
     - RW
     - pclk, except a write of ``STAGE_DATA3``
     - entry bits 31:0, 63:32, 95:64 and 127:96. A write of ``STAGE_DATA3``
       writes the whole entry at ``STAGE_INDEX`` through the bridge, so it is a
       ``clk`` access: it takes the bridge's wait states and is refused wherever
       a ``clk`` register access is refused. A read of ``STAGE_DATA3`` answers
       with no wait state.
   * - 0x020
     - ``CTRL``
     - WO
     - clk
     - bit 0 commit: run a batch of ``BATCH_LEN`` entries (the length is taken
       at the commit); bit 1 snapshot: copy all event counters into the snapshot
       registers. A write with neither bit set completes without effect.
   * - 0x024
     - ``STATUS``
     - RO
     - clk
     - bit 0 busy (a batch is committed and not yet swapped), bit 1 active
       version, bits 15:8 number of batches swapped since reset (modulo 256)
   * - 0x100 + 0x20 N + 4 E
     - ``COUNT[N][E]``
     - RO
     - clk
     - snapshot of slice N's event counter E: 0 keys accepted at the port
       (re-entries are not counted), 1 hits,
       2 fallbacks, 3 misses, 4 hairpin results, 5 write slots

Counters are 32 bits, count in the ``clk`` domain and wrap. Counters and their
snapshot registers are cleared by ``rst_n``, so ``COUNT`` reads zero until the
first snapshot after ``rst_n``. Each result counts once, by its code, and hairpin results count both as
a hairpin and by their code. Reads of other addresses return zero with
``apb_pslverr`` set, and so do writes to them, writes to read-only registers and
reads of ``CTRL``. Register bits that the table does not name read as zero. After
``presetn`` the ``pclk`` registers are zero.

Refused accesses
~~~~~~~~~~~~~~~~

An access that is refused completes with ``apb_pslverr`` high and has no effect.

.. list-table::
   :header-rows: 1

   * - access
     - outcome
   * - write of ``STAGE_DATA3`` while busy
     - refused; staging never changes during a batch
   * - commit while busy, or with ``BATCH_LEN`` 0 or above 256
     - refused
   * - any ``clk`` register access whose setup phase is sampled from the fall of
       ``rst_n`` until the bridge serves again
     - refused, without wait states beyond those of the bridge
   * - a ``clk`` register access in progress when ``rst_n`` is asserted
     - completes refused, or completes normally if the ``clk`` side finished it
       before the reset reached the APB side; a staging write may or may not have
       been written, and a commit either does not run or runs and is stopped by
       the reset, so that no batch follows the reset in any case
   * - an access that starts while ``presetn`` is asserted, or is in progress
       when ``presetn`` is asserted
     - no response is given while the slave is in reset; after the slave leaves
       reset the access is taken as a new setup phase and answered

Table updates
-------------

Software writes the batch entries into staging at consecutive indices from 0, sets
``BATCH_LEN``, and writes ``CTRL`` with the commit bit. The broadcast engine then
holds keys in all slices, copies each slice's active bank into its staged bank,
streams the entries one a cycle, releases the keys after the last entry, waits
until the last write has reached its SRAM, and sends the swap. ``STATUS.busy``
falls and the batch count rises in the cycle of the swap. Every lookup keeps the
version with which its key was accepted, through its re-entry too.

The swap is placed exactly, so that a user can tell each key's version from the
ports. Let F be the first rising edge after a batch's stream at which
``keyN_ready`` is high again. A key accepted at edge F + 19 or earlier uses the old
version, and a key accepted at edge F + 20 or later uses the new one. The same
holds in all four slices in the same cycle.

Software places new nodes, result entries and records only where the active
version cannot reach them, because lookups accepted after the stream and before
the swap still use the old table. A batch also repeats the previous batch's record
writes, because the staged record copy is two batches old.

Resets alone
------------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` alone
     - every lookup in flight is dropped and gives no result; the slices' banks
       take their reset values (empty roots, no valid domain, the RFC 6052 prefix
       64:ff9b::/96), version 0; a batch in progress stops and is not swapped;
       counters clear; SRAM contents are kept but no root reaches them; the APB
       side keeps its registers, and an access in progress completes refused.
       Domain prefixes have no reset value, so software writes a domain's prefix
       before it sets the domain's valid bit.
   * - ``presetn`` alone
     - the APB registers take their reset values; lookups, counters and a batch in
       progress go on; a bridge transfer in progress completes on the ``clk``
       side or not at all, so a commit or staging write interrupted by
       ``presetn`` may or may not take effect, which ``STATUS`` shows
   * - first cycle after ``rst_n`` is released at the ports
     - ``keyN_ready`` is high and the key offered is accepted
   * - first cycle after ``presetn``
     - an APB access is answered; a ``clk`` register access waits until the
       bridge has come up

Result pins of the ECO revision
-------------------------------

The base revision places each slice's result port on the east edge beside the
slice. The ECO revision moves the four result ports to the east half of the north
edge, on M7, in the order below from west to east. The 576 pins are spread evenly
over the free M7 tracks between x = 105.87 and 208.74 um, clear of the supply
straps, so each port takes about a quarter of the stretch. Their function and
timing are those of Lookup ports.

.. list-table::
   :header-rows: 1

   * - place, west to east
     - port
     - bits, west to east
     - x on the north edge (um)
   * - 1
     - ``res3_*``
     - ``res3_valid``, ``res3_hairpin``, ``res3_code[1:0]``, ``res3_tag[11:0]``,
       ``res3_addr[127:0]``, each bus from its highest bit
     - 105.936 to 130.576
   * - 2
     - ``res2_*``
     - the same order
     - 130.704 to 156.624
   * - 3
     - ``res1_*``
     - the same order
     - 156.816 to 182.672
   * - 4
     - ``res0_*``
     - the same order
     - 182.800 to 208.656

The route from ``u_slice0``, the southernmost slice, is the longest, at 445 to
500 um. Its port is therefore at the east end, where the route runs straight up
the east channel without a turn, and each slice further north, whose route is
shorter, takes the next stretch to the west. The extra length of the turn along
the north edge then falls on the shorter routes. Within a port the bits keep
the order in which they leave the slice's east edge, where ``res_valid`` is at
the north end and ``res_addr[0]`` at the south end. Turned onto the north edge,
that order lets every bit of a port reach its pin without crossing another bit
of the same port.
