Illescas-EAMT specification
===========================

Illescas-EAMT is the explicit address mapping engine of an SIIT edge chip with
eight 100GbE ports. It translates addresses between IPv4 and IPv6 by the
explicit address mappings of RFC 7757, with the RFC 6052 prefix as the fallback.
The engine contains four identical lookup slices, one for each pair of ports,
and the top logic that loads table changes from software. Each slice accepts one
key per cycle and returns one translated address per accepted key. Software
computes every table change, and the hardware only applies it, in batches that
swap the table of all four slices in one cycle.

The design is built in ASAP7 for 1.0 GHz at the SS corner. A base revision is
signed off first. An ECO revision then meets tighter key and result budgets and
moves the result pins to the north edge. This manual is the plan of both. What
is seen at the ports and registers is specified in the interface manual
(doc/interface.rst), which this manual refers to by section and does not repeat.

Design
------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - description
   * - hardened partition
     - ``eamt_slice``
     - one lookup slice, placed four times as ``u_slice0`` (south) to
       ``u_slice3`` (north)
   * - top level
     - ``eamt_top``
     - the four slices, the APB slave, the clock-domain bridge, the staging
       SRAMs, the broadcast engine and the event counters
   * - core clock
     - ``clk``
     - 1.0 ns, pin at the southwest corner of the die
   * - APB clock
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - resets
     - ``rst_n``, ``presetn``
     - one for each clock domain, see Resets
   * - modes
     - ``func``, ``shift``
     - ``shift`` holds ``scan_en`` high, and at the top ``test_mode`` too
   * - sizing parameter
     - ``NUM_DOMAINS``
     - IPv6 /96 domains in each slice, 6 (planned 8, allowed 4 to 16), in
       ``rtl/eamt_pkg.sv``

A slice is a pipeline of 24 cycles through its key, domain, root, seven trie
level, result, record, recombine and output stages. The top logic has the following
units.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - APB slave and registers
     - ``pclk``
     - staging window, batch length, commit, status and counter snapshot (see
       Interface, APB)
   * - bridge
     - both
     - four-phase request and acknowledge handshake with two-flop
       synchronizers, data held stable while it crosses
   * - staging
     - ``clk``
     - two 256x64 SRAMs holding one batch of up to 256 entries of 128 bits
   * - broadcast engine
     - ``clk``
     - hold, copy, stream and swap over the table-write bus
   * - counters
     - ``clk``
     - six event counters for each slice, read over APB as a snapshot
   * - reset synchronizers
     - each
     - asynchronous assertion, synchronous release

Each slice holds ten SRAMs and 26,796 cells at synthesis. The top logic holds two
SRAMs and 9,018 cells, so the design has 116,202 cells and 42 SRAMs placed, of
which 35,814 cells are unique. The plan estimated 25,000 cells a slice and 14,000
for the top, and these sizes replace the estimates (see Measured figures).

The targets below are the specification's limits. Sign-off holds each level to
them as its limits file states (``signoff/eamt_slice.limits.toml`` and
``signoff/eamt_top.limits.toml``).

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - core clock
     - 1.0 GHz at SS, 0.63 V, 100 C, hold also at FF
   * - APB clock
     - 100 MHz, asynchronous
   * - clock uncertainty
     - setup 30 ps, hold 8 ps
   * - key input delay
     - 450 ps (ECO revision 550 ps)
   * - result output delay
     - 400 ps (ECO revision 500 ps)
   * - APB input and output delay
     - 4 ns
   * - latency, key accepted to result
     - at most 26 cycles, hairpins excepted
   * - clock insertion through the hierarchy
     - at most 595 ps
   * - clock skew through the hierarchy
     - at most 100 ps
   * - SLVT cells
     - at most 28% of cells
   * - slice outline
     - rectangular, 53% starting utilization
   * - top channels
     - at most 12 um
   * - signal layers
     - slices M1 to M6, top M1 to M7
   * - static IR drop
     - at most 3% per rail, with 2.0 mW per 256x32 or 256x64 SRAM and 3.5 mW
       per 256x128 SRAM
   * - pin edges
     - keys west, results east (ECO revision north, east half), APB south,
       clock at the southwest corner

Lookup
------

A key is an address, a family, a role and a tag (see Interface, Lookup ports).
An IPv4 key walks its 32 bits through the IPv4 trie. An IPv6 key first compares
its upper 96 bits with the ``NUM_DOMAINS`` domain prefixes, which are /96
prefixes held in flops, and walks its low 32 bits through the trie of the domain
it matches. An IPv6 key that matches no valid domain but matches the RFC 6052
prefix falls back to its embedded IPv4 address. The outcome of every case is
given in Interface, Lookup results.

Trie and node encoding
~~~~~~~~~~~~~~~~~~~~~~

Both families use the same structure, a multibit trie of stride 4 over 32 bits.
The root consumes the top nibble and seven levels consume one nibble each, so a
lookup makes at most eight steps. This is the fixed-stride multibit trie of
"Design and Verification of a Tree Search Engine for a Network Processor"
(Zhejiang University), section 2.2.5.1, which notes that a stride of four bits
bounds an IPv4 lookup to eight memory accesses, and that the walk records the
longest prefix matched so far at every node until it leaves the trie. The roots
are nodes in flops, one for IPv4 and one for each domain. Each level is one
256x64 SRAM, which every root's trie uses, so a level holds 256 nodes in all.

A node is one 64-bit word (see Interface, Trie node). The thesis, section
2.2.5.1, observes that a multibit trie cannot hold prefixes of arbitrary length
directly and has to expand them, and section 2.2.5.3 that the expansion copies a
prefix's result into many entries. The node avoids the expansion. Its 15-bit
prefix bitmap marks the prefixes of length 0 to 3 inside the node, and its
16-bit child bitmap marks the children that exist. Children and results are each
stored contiguously from a base address, and the population count of a bitmap
below the key's position gives the offset. A prefix therefore occupies exactly
one result entry, and a node occupies as many result entries as it has prefixes.

The prefix bitmap is a set of per-node flags in the sense of "Implementation of
Virtual Router Forwarding Table Lookup Based on Set Partitioning", section 4.
That paper adds a flag for each possible entry to a trie node, so that a node
shows whether an entry exists without a read of the next memory, and the lookup
reads that memory only once, for the last match. Here a node that holds a
matching prefix gives its result address (result base plus the count of prefix
bits ahead of the match) without reading anything. The deepest such address
replaces the earlier ones, and the result SRAM is read once, after level 7.
Because only the deepest match is read, a match whose result byte is not valid
is no match at all, and a shorter prefix on the same path does not take its
place. Software therefore removes a prefix by rewriting its node, never by
clearing the valid bit of its result. The same paper, section 7, rejects leaf
pushing because an update would then rewrite many entries. This design does not
push prefixes to the leaves for the same reason.

A prefix of length 4k + j, with j from 0 to 3, is held by the node at level k
(the root being level 0) as bit 2^j - 1 + v of its prefix bitmap, where v is the
value of the prefix's last j bits. Level 7 has no children, so its child bitmap
marks the prefixes of full length (/32 in the IPv4 trie, /128 in a domain trie),
whose results follow the node's other results. An IPv6 prefix of length L6 in a
domain is held in the domain's trie with length L6 - 96, so mappings have IPv6
prefixes of length 96 to 128 only.

The 256x32 result SRAM holds four 8-bit results in each word, 1,024 in all. A
result is a valid bit and a 7-bit mapping index. The 256x64 IPv4 record SRAM
holds the IPv4 prefix and both lengths, and the 256x128 IPv6 record SRAM holds
the IPv6 prefix, both at address {version, mapping index}, so each holds 128
mappings for each of the two versions.

Suffix placement
~~~~~~~~~~~~~~~~

The recombine unit keeps the mapped prefix and places the key's suffix after it
(see Interface, Suffix placement). Exactly min(S4, S6) suffix bits are carried,
and all bits below them are zero. Prefix bits below a prefix's length are taken
as zero whatever the record holds, so a record needs no cleaning.

RFC 7757, section 3, requires the IPv4 suffix of a mapping to be no longer than
its IPv6 suffix (S4 at most S6). For those lengths the rule above is the RFC's.
An IPv4 key gets the IPv6 prefix, its S4 suffix bits, and S6 - S4 zero bits. An
IPv6 key gets the IPv4 prefix and the top S4 bits of its IPv6 suffix, and the
lower S6 - S4 bits of the key are dropped. The table software refuses a mapping
with S4 above S6, as the RFC asks of an implementation. If such a record is
written anyway, the same rule applies and the result stays defined. An IPv4 key
then carries only the top S6 bits of its suffix, and an IPv6 key gets its S6
suffix bits followed by S4 - S6 zero bits. L4 must be 0 to 32 and L6 96 to 128.
The table software never writes other values, and the result of a record that
holds them is not specified.

RFC 6052 prefix
~~~~~~~~~~~~~~~

The fallback uses the /96 format of RFC 6052, section 2.2, in which the IPv4
address fills bits 31:0 and the prefix fills bits 127:32. The prefix is a
register of the staged and active banks, and its reset value is the well-known
prefix 64:ff9b::/96 of RFC 6052, section 2.1. An IPv4 key that misses gets this
prefix ahead of its address, with code fallback.

A valid domain takes precedence over the RFC 6052 prefix, and a key that matches
a valid domain but no prefix in its trie is a miss. It does not fall back. A
domain equal to the RFC 6052 prefix would therefore turn every address of that
prefix without a mapping into a miss (review case S3). No domain may equal the
RFC 6052 prefix, and the table software refuses such a table before a commit.
Where several valid domains hold the same prefix, the lowest domain index is
taken.

Pipeline and latency
--------------------

Edges are counted from the edge that accepts a key, edge 0. Every stage ends in
a register or in the input register of an SRAM, which samples the address at the
edge given. SRAM read data is valid after the edge that samples the address.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - registers at edges
     - work
   * - key
     - 1
     - 0
     - key register, slot chosen a cycle ahead, version tag
   * - domain
     - 1
     - 1
     - domain and RFC 6052 compares
   * - root
     - 1
     - 2
     - root select and root step into a register
   * - level k (1 to 7)
     - 2 each
     - 2k + 1, 2k + 2
     - the level's SRAM samples its address, then the read data and its
       population counts are registered
   * - result
     - 2
     - 17, 18
     - the result SRAM samples its address, then the result byte is
       registered
   * - record
     - 2
     - 19, 20
     - the record SRAMs sample the lookup's version and mapping index, then the
       records are registered
   * - recombine
     - 2
     - 21, 22
     - lengths and outcome, then suffix placement and the address; a first
       pass that re-enters leaves here for the key stage
   * - output
     - 1
     - 23
     - result register beside the result pins

The stages take 24 cycles. The result register is loaded at edge 23, and
``resN_valid`` is high in the cycle that ends with edge 24, so the latency is 24
cycles against the limit of 26. The limit leaves two cycles, which are kept for
the recombine shifter and the record read in case placement asks for them. A
change of the latency changes ``LATENCY`` in ``rtl/eamt_pkg.sv`` and the latency
stated in Interface, Lookup ports.

Two cycles per level hold the two halves of a step apart. In the first, the
SRAM's clock-to-output (218 ps in its Liberty, with a 10% derate because the SRAM
has a typical view only) is followed by the nibble mask and the population counts
of the child and prefix bitmaps, and the counts are registered with the node.
The second holds only the 8-bit child add, the 10-bit result add and the mux with
the write address, up to the next SRAM's address pin, which has 50 ps of setup.
The counts were moved ahead of the register because, behind it, a 16-bit count
and an add left the step path about 230 ps over the period in a first mapping,
while the read cycle was mostly idle.

The key stage gives each slot to a re-entry first, then to a table write, then
to a new key. ``key_ready`` is a register, so the choice is made a cycle ahead.
A write slot travels down the pipeline like a lookup and writes its SRAM at the
edge at which a lookup in that slot would sample the SRAM's address (level k at
edge 2k + 1, the result SRAM at 17, the record SRAMs and the IPv6 holding
register at 19). A write therefore never meets a read.

Throughput is one lookup per cycle per slice, less the slots that re-entries and
table batches take. A key offered in every cycle is accepted in every cycle but
those.

Hairpins
--------

An IPv6 destination that translates to an IPv4 address which is itself mapped
belongs to an IPv6 host behind the same translator. RFC 7757, section 4, calls
this hairpinning. The engine returns the final IPv6 address in one result, so
the packet never leaves as IPv4.

An IPv6 destination that hits a mapping always re-enters, because its IPv4
address lies in the mapping's IPv4 prefix and so is mapped. The second pass may
find a longer IPv4 prefix than the first pass used (review R7). An IPv6
destination that falls back to RFC 6052 walks the IPv4 trie with its embedded
address in its own pass, whose trie is otherwise idle, and re-enters only if
that walk finds a match. A fallback that is not mapped leaves as its IPv4
address with code fallback. Source keys never re-enter.

A re-entry takes the key-stage slot at the edge at which its first pass's result
register would have been loaded (edge 23 of the first pass), as an IPv4
destination key with the first pass's tag and version. Its second pass gives the
result with ``resN_hairpin`` set. The second pass's result register is loaded at
edge 46 of the first pass, which is within the 48 cycles stated in Interface,
Lookup ports. A hairpin is excepted from the latency limit.

Table batches
-------------

Software writes a batch of entries into the two staging SRAMs over APB, sets its
length and commits it (see Interface, APB and Table updates). The broadcast
engine then runs the batch in four phases. The table-write bus has the same
number of register stages to every slice, so each command reaches the four
slices' pin registers on the same edge. All edges below are those of the slice's
pin register. A ``tw_*`` value that is on the slice ports in the cycle that ends
with edge E is in the pin register at E.

.. list-table::
   :header-rows: 1

   * - phase
     - edge at the pin register
     - effect in every slice
   * - hold
     - H
     - ``keyN_ready`` is low from the cycle that begins at H + 1, so H + 1 is
       the last edge that can accept a key. Re-entries still enter.
   * - copy
     - H + ``HOLD_CYCLES``
     - the staged bank of roots, domains, domain valid mask and RFC 6052 prefix
       takes the active bank at the next edge
   * - stream
     - from H + ``HOLD_CYCLES`` + 1, one entry each edge without a gap, the
       last at F - 3
     - an SRAM entry enters the key stage as a write slot at the next edge. A
       bank entry writes the staged bank at the next edge.
   * - release
     - F - 2, ``tw_hold`` low
     - ``keyN_ready`` is high again in the cycle that ends with F
   * - swap
     - F + ``SWAP_DELAY``
     - the version flips at the next edge

F is the first edge after the stream at which ``keyN_ready`` is high again, as
defined in Interface, Table updates. In ``rtl/eamt_pkg.sv`` ``HOLD_CYCLES`` is
52 and ``SWAP_DELAY`` is 18.

Hold length
~~~~~~~~~~~

The hold must leave no lookup or re-entry in flight before the copy, so that no
entry can meet a re-entry in the key stage (review R1) and nothing still reads
the bank or record copy that the batch writes (review R2). The last key is
accepted at H + 1. Its re-entry takes the key stage at H + 24, and its second
pass's result register is loaded at H + 47. With a latency of L cycles that edge
is H + 2L - 1, so the copy, at edge H + ``HOLD_CYCLES`` + 1, must come after it
when ``HOLD_CYCLES`` is at least 2L - 1. That is 47 for the present pipeline and
51 if the two spare cycles are ever used. ``HOLD_CYCLES`` is 52, so it holds for
either without a change.

The hold is counted from the edge at which the slices see it and not from
anything a slice reports, so no in-flight count can be read stale (review R2).
The Murphi model of the batch rules (``model/murphi/batch.m``) delays every
command on the table-write bus and holds the rejected drain test as a switch.

Version rule
~~~~~~~~~~~~

Every lookup keeps the version with which its key was accepted, through its
re-entry too. The last entry is in the pin register at F - 3, and its write
slot enters the key stage at F - 2. Its deepest write, to a record SRAM, is at
edge F + 17. The engine sends the swap when that write has reached its SRAM.
The engine's output register, the bus register beside the slice and the slice's
pin register take it at F + 16, F + 17 and F + 18, so ``SWAP_DELAY`` is 18. The
version flips at F + 19. A key accepted at F + 19 or earlier therefore uses the
old version, and a key accepted at F + 20 or later uses the new one, in all four
slices. On the slice ports ``tw_swap`` is present in the cycle that ends with
edge F + 18, which is ``SWAP_DELAY`` + 2 = 20 cycles after the first cycle in
which ``tw_hold`` is low there.

Lookups themselves would not need the delay, because every key accepted after
the swap enters the key stage behind the batch's last write slot. The delay
keeps the swap after the last write, so that no write of a batch is in flight
once its version is active and ``STATUS.busy`` falls only when every SRAM holds
the batch.

A change of the record stage's edge changes ``SWAP_DELAY`` by the same amount,
and the rule in Interface, Table updates with it.

Cost of a batch
~~~~~~~~~~~~~~~

Keys are not accepted from H + 2 to F - 1. A batch of N entries takes exactly
N + ``HOLD_CYCLES`` + 1 = N + 53 key slots from each slice, and 309 slots for the largest batch of 256 entries. The
version flips N + 74 cycles after the hold reaches the slices.

Rules for software
~~~~~~~~~~~~~~~~~~

The work is split as in "Implementation of Virtual Router Forwarding Table
Lookup Based on Set Partitioning", section 5, where the control plane decides
which entries change and the data plane only writes them. "Design and
Verification of a Tree Search Engine for a Network Processor", section 2.2.8,
counts the difficulty of changing a table while it is searched among the
weaknesses of a CAM. Here the two versions let the table change while lookups go
on, except during the hold.

Lookups accepted between the stream and the swap still use the old table, and a
swap makes the staged table whole in one cycle. Software therefore places every
new node, result entry and record only where the active version cannot reach
them, and rewrites a changed path by copy. Because a node's children are stored
contiguously, a node that changes is written again at a new place together with
its siblings, up to 16 nodes at its level, and its parent changes with it, up to
the root. A changed prefix at level k therefore writes up to 16 nodes at each of
levels 1 to k and a new root into the staged bank.

At the start of each batch every slice copies its active bank into its staged
bank, so bank entries need only carry changes (review R4). The record SRAMs have
no such copy. The staged record copy holds the state of two batches ago, so a
batch repeats the previous batch's record writes, and these count against its
256 entries. A 128-bit IPv6 record takes two entries, the first loading the
holding register and the second writing the word, because the 256x128 SRAM has
no write mask (review R5).

Free space and guaranteed table size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following bounds follow from the formats alone.

.. list-table::
   :header-rows: 1

   * - resource
     - size
     - use
   * - result entries
     - 1,024 (256 words of four)
     - a full table of 128 mappings holds 256 prefixes and uses at most 256
       entries, so at least 768 stay free for staging
   * - result block of one node
     - at most 15 entries, 31 at level 7
     - at most 8 words when the block starts on a word boundary
   * - nodes at each level
     - 256
     - a table of M mappings has at most 2M nodes at a level, since each prefix
       adds at most one node to each level above it
   * - nodes moved by one changed path
     - at most 16 at each level, 112 in all
     - siblings are contiguous
   * - entries of a batch that changes one mapping
     - at most 245
     - two paths of 112 nodes, 8 result words and one root each, and three
       record entries, for a mapping in an existing domain and not counting
       the repeated record writes of the previous batch

A batch that changes one mapping therefore needs 32 free nodes at every level
and 62 free result entries, because the old paths stay in the active version
until the swap. The table software keeps that reserve. It refuses a table that
needs more than 224 nodes at any level or more than 962 result entries. A table
of M mappings lies within the reserve whatever its prefixes when 2M + 32 is at
most 256, which holds up to 112 mappings. Above that it depends on how the
prefixes share nodes, and a table of 128 mappings whose prefixes share too few
nodes is refused. The guaranteed table size is therefore 112 mappings for any
prefixes, and 128 mappings for prefix sets within the reserve.

A sibling array needs a free run of up to 16 contiguous nodes, and a result
block a free run of up to 31 entries. When the reserve is scattered, the table
software first compacts, moving blocks over further batches until the run
exists.

**Open.** The number of batches that compaction may add to one change is set by
the derivation of the table software (``model/eamt_table.py``) and is entered
here from it.

Model checking of table updates
-------------------------------

The batch rules and the slice pipeline that applies them are checked with two
Murphi models in ``model/murphi``. ``make model`` runs ``model/murphi/run.sh``,
which translates each model with rumur, compiles the verifier with ``-O2 -mcx16``
and runs it in ``build/murphi`` with a limit of five minutes. A run that does
not end with its expected verdict fails the script.

Both models advance in whole clock cycles. One rule is one cycle, and its
parameters choose the inputs of that cycle: for each slice no key, a key or a key
that will re-enter, and whether software commits a batch. Fields that are idle
(the contents of an empty stage, a slot's target while it carries a lookup, the
engine's counter while it is idle) are undefined so that they do not multiply the
states.

Batch model
~~~~~~~~~~~

``batch.m`` holds the broadcast engine, the table-write bus and two slices. The
engine sends the hold, the copy, the entries and the swap on one bus register,
and both slices read the same pin register, so every command reaches them in the
same cycle. Each slice has a pass of four stages (key, root, level, record), gives
the key-stage slot to a re-entry, then to a table write, then to a key, and tags
each lookup with its version, which its re-entry keeps. A batch has three
entries: a level node and a record, which travel in write slots and write at the
level and record stages, and a root, which is written into the staged bank from
the pin register. Two batches are run, and each slice has at most one lookup and
one re-entry in flight.

A slice treats every command that its state does not expect as an error: a copy
during a batch, an entry before the copy or out of order, and a swap without a
batch, before the last entry, with a write slot still in flight or with an entry
missing. A table entry that meets a re-entry at the key stage is lost, because the
bus has no ready, and this is an error too. The ownership check fails when a copy
or a write changes a version's table in a slice while a lookup of that version is
in flight there. The model also checks that every accepted key gives exactly one
result, that a second pass never re-enters, that the slices agree on the version,
and that from every reachable state a state is reachable in which the batch is
swapped and one in which no lookup is in flight.

Pipeline model
~~~~~~~~~~~~~~

``pipeline.m`` is one slice cycle by cycle, with a pass of five stages (key, root,
level 1, level 2, record). It holds every table that a lookup reads: the two root
banks, a level 1 and a level 2 SRAM of two words each, and the two record copies.
Each word carries the number of the batch that wrote it. Software places batch b
at address b mod 2, which the active table of batch b - 1 cannot reach, and its
record in the staged copy, and writes level 2, level 1, the record and the root in
that order. A key can be offered in every cycle. ``key_ready`` is a register
computed a cycle ahead from the next pin word and the stage about to leave.
Write slots write their SRAM at the stage where a lookup would read it. The
copy, the root entry and the swap act in the cycle in which they stand in the pin
register and are seen from the next cycle, so a key accepted in the swap's cycle
still takes the old version. The pipeline has no stall and no bypass beyond
these.

Every read of a lookup must return the batch that its version held when its key
was accepted, so no lookup reads a word that its batch has changed and no lookup
mixes versions. The active table must be whole at every cycle, a key must never
be accepted into a slot that a re-entry or a write takes, and a table entry must
never meet a re-entry. The model also checks exactly one result per key, that a
second pass keeps its version and never re-enters, and the same two liveness
properties as the batch model.

Scaling and decisions
~~~~~~~~~~~~~~~~~~~~~

The constants of ``rtl/eamt_pkg.sv`` are scaled to the length of the modelled pass.

.. list-table::
   :header-rows: 1

   * - constant
     - RTL
     - batch model
     - pipeline model
   * - ``LATENCY`` (stages of one pass)
     - 24
     - 4
     - 5
   * - ``HOLD_CYCLES`` (two passes and a margin)
     - 52
     - 10
     - 12
   * - ``SWAP_DELAY`` (last entry to the swap)
     - 18
     - 3
     - 4

The copy is sent ``HOLD_CYCLES`` cycles after the hold, and the swap
``SWAP_DELAY`` cycles after the last entry. The following had to be decided
because the plan does not state it:

* A re-entry enters the key stage in the cycle in which its first pass leaves the
  last stage. Register stages on the re-entry path in the RTL lengthen a pass by
  their number.
* The key that is accepted in the cycle in which the swap is in the slice's pin
  register still takes the old version.
* A table entry for an SRAM that meets a re-entry at the key stage is lost, since
  the bus has no ready. The hold is what prevents it.
* Deadlock is checked with rumur's liveness properties, which require that the
  good state stays reachable from every state. They do not force progress on
  every path.

Results
~~~~~~~

These figures are from one run of ``make model`` (rumur on this machine) with four verifier
threads for the plan runs and one for the others. Each run other than the first
two changes one constant and must end on the counterexample named.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - states
     - time (s)
     - outcome
   * - ``batch``
     - none
     - 78,658
     - 5
     - no error
   * - ``pipeline``
     - none
     - 21,020
     - 2
     - no error
   * - ``batch_r1``
     - ``FAULT_R1``
     - 5,178
     - 0
     - table entry lost to a re-entry
   * - ``batch_r2``
     - ``FAULT_R2``
     - 4,837
     - 0
     - table entry lost to a re-entry
   * - ``batch_short_hold``
     - ``HOLD_CYCLES`` 7
     - 65,969
     - 3
     - table write meets a lookup of its version
   * - ``batch_short_swap``
     - ``SWAP_DELAY`` 2
     - 17,213
     - 1
     - swap with a write slot in flight
   * - ``pipeline_r1``
     - ``FAULT_R1``
     - 1,125
     - 0
     - table entry lost to a re-entry
   * - ``pipeline_short_hold``
     - ``HOLD_CYCLES`` 5
     - 13,918
     - 0
     - lookup reads a word of another batch
   * - ``pipeline_short_swap``
     - ``SWAP_DELAY`` 3
     - 4,123
     - 0
     - swap with a write slot in flight

The plan passes both models. The whole script takes about 50 s, most of it in
compiling the verifiers. The batch model with up to four lookups per slice in
flight, which is no limit at four stages, was run once by hand and found no error
in 1,101,838 states and 190 s, so it stays out of the script.

Findings
~~~~~~~~

The smallest hold that passes is two passes in the batch model (8 cycles at four
stages) and one pass and one cycle in the pipeline model (6 cycles at five
stages). The batch model forbids any change while a lookup of the version is in
flight, and the pipeline model checks the words that are actually read. The
shorter bound rests on write slots never overtaking a lookup, which holds only
because the slice never stalls. The bound in Hold length above (2L - 1) counts
whole lookups as the batch model does, so ``HOLD_CYCLES`` = 52 keeps the full
two passes and a margin.

The smallest swap delay that meets the plan's rule (no write slot in flight when
the swap arrives) is the distance from the key stage to the record stage, 3 and 4
cycles in the models. Lookups do not need it: with the rule and the whole-table
check taken out, the pipeline model passes with the swap one cycle after the last
entry (14,391 states), because every key accepted after the swap enters the key
stage behind the last write slot. The delay therefore serves the rule and
``STATUS.busy``. In Version rule above the last write slot enters the key stage
at F - 2 and writes its record SRAM at F + 17, and the swap is in the pin
register at F + 18, so ``SWAP_DELAY`` = 18 meets the rule with a cycle to
spare.

Counterexamples
~~~~~~~~~~~~~~~

R1, streaming with no hold (``batch_r1``, 5 cycles). A key that will re-enter is
accepted in slice 1, and the commit follows in the next cycle. The copy and the
first entry reach both slices, the first entry's write slot enters slice 0's key
stage, and in slice 1 the same slot meets the re-entry and is lost, so the two
slices' tables differ. ``pipeline_r1`` ends the same way after 6 cycles. With four
threads the pipeline model often ends first on a second form: batch 2 is committed
while a second pass of version 0 is due, and the copy overwrites the version 0
root in the cycle before that pass reads it, so the lookup reads batch 1's root.

R2, drain test on sampled counts (``batch_r2``, 6 cycles). The engine commits and
starts the hold. In the next cycle a key that will re-enter is accepted in slice 1,
because the hold has not reached it yet, while the engine reads a count of zero
that was sampled before. It sends the copy at once, and the key's re-entry meets
the record entry's slot four cycles later. A run that keeps going after the
first error also gives the form in the design review (12 cycles): batch 2 is
committed while batch 1's swap is in the pin register, a key accepted in that
cycle keeps version 0, and the copy of batch 2 changes the version 0 bank while
that lookup is in flight.

Short hold (``pipeline_short_hold``, 23 cycles, and ``batch_short_hold``, 24
cycles). After batch 1's swap, batch 2 is committed at once, and a key that will
re-enter is accepted in the last cycle of version 0. The copy reaches the slice as
its re-entry stands in the key stage, so its second pass reads batch 1's root with
version 0.

Short swap (``batch_short_swap`` and ``pipeline_short_swap``). The swap reaches the
slices while the record entry's write slot is still in the pipeline.

.. list-table::
   :header-rows: 1

   * - counterexample
     - testbench test
   * - R1
     - ``hairpin_commit`` with a key offered in every cycle, so that the last key
       accepted before the hold (edge H + 1) re-enters; every slice's tables and
       results checked after the swap
   * - R2 and short hold
     - ``hairpin_commit`` with a hairpin key accepted at edge F + 19, the last
       cycle of the old version, and the next commit as early as APB allows; its
       result checked against the old table, and an assertion that no lookup is
       in flight in any slice when ``tw_copy`` reaches it
   * - short swap
     - an assertion that no write slot is in flight when ``tw_swap`` reaches a
       slice, and keys at edges F + 19 and F + 20 checked against the old and new
       tables

Of these, the bench has ``hairpin_commit`` with keys in every cycle and the
check from the ports that nothing is in flight before the stream, and every run
with batches offers keys whose answer differs between generations from F + 12 to
F + 24 and checks each against its version. The commit as early as APB allows
after a swap, and the two assertions inside the slice, are not written, since
the bench does not reach inside the design.

At the top ports the commit in the swap's cycle is reached by writing ``CTRL``
with the commit bit again and again while the batch runs. The refused writes end
with ``apb_pslverr``, and the first one accepted reaches the engine within one
bridge access of the swap. Shifting the phase of these writes from run to run
brings the commit into the cycles right after the swap, while keys of the old
version are still in flight. Staging cannot change while busy, so that batch
repeats the previous one.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models leave out the domain compares, the RFC 6052 fallback walk, the result
SRAM, the IPv6 record holding register, the recombine unit, the APB slave, the
bridge, staging, the counters and both resets. They run two batches of three or
four entries, two slices instead of four, and two trie levels instead of seven.
The equal delay to every slice is assumed by a bus that both slices read, not
checked. The batch model limits each slice to one lookup and one re-entry in
flight, and only the batch model has the R2 report path. The exact swap edge that
``doc/interface.rst`` gives (F + 20) is not checked, because the models are
scaled.

Resets
------

Each reset pin enters a two-flop reset synchronizer of its own clock, with
asynchronous assertion and synchronous release. These are the only asynchronous
flops of the design, and they stay out of the scan chains. The synchronizer's
output passes two ordinary flops of the same clock, and the output of the second
is the domain's internal reset. Only that signal gates ports, resets logic and
enters clock-gate enables, so ports and logic enter and leave reset on a clock
edge (review case S1). Every other flop has a synchronous reset or none, because
the ASAP7 scan flops have no asynchronous reset.

Each slice receives the core internal reset on its ``rst_n`` port from a top
register beside the slice and registers it again at the pin. That pin register
resets every flop of the slice and gates ``key_ready``. The result flops take
the ``rst_n`` port as well as the pin register, so that ``res_valid``,
``res_code`` and ``res_hairpin`` fall on the same edge as the pin register
straight from a flop, with no gate between flop and pin. A slice's ports and
logic therefore change on the same edge. Every clock-gate enable
includes the reset, so a gated register sees the reset edge (review R6). In
``test_mode`` the synchronizers are bypassed and the reset pins act directly as
synchronous resets. The number of cycles in which a reset is seen at the ports
is given in Interface, Clocks and resets.

A reset of one domain alone leaves the other domain consistent. Its outcome,
that of an access while ``rst_n`` is asserted and that of the first cycle after
each reset are given in Interface, Resets alone and Refused accesses. The
following explains how.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` drops every lookup in flight, stops a batch in progress without a
swap, returns the banks to their reset values and clears the counters. The SRAMs
keep their contents, but no reset root reaches them, so after the reset the
whole of every SRAM is free to the table software. The staging SRAMs and the
``pclk`` registers keep the last batch, which software must not commit again
against the reset table.

The bridge is a four-phase request and acknowledge handshake with two-flop
synchronizers. The APB half holds the request's payload stable while the request
is high, and the core half holds the return from its acknowledge until the
request falls. A short ``rst_n`` pulse would reset the core half while the APB
half still holds an old request high, and the core half would then take it as
new and start a batch after the reset (review case S2). After ``rst_n`` the core
half therefore stays out of service until its synchronizer shows the request
low. The APB half sends a request only while it sees the core half in service
through a synchronizer, and completes an access in progress with ``apb_pslverr``
when the core half leaves service. The ``pclk`` domain also takes ``rst_n``
through a synchronizer of its own with asynchronous assertion, so that a pulse
shorter than a ``pclk`` period is still seen.

APB reset alone
~~~~~~~~~~~~~~~

``presetn`` resets the APB registers. Lookups, counters and a batch in progress
go on. The APB half drops its request, and the core half completes a transfer it
has already taken or never sees it. ``STATUS`` shows which.

Floorplan
---------

Slice
~~~~~

The slice is a rectangle of about 190 x 115 um at 53% starting utilization. The
outline is set from the first synthesis. Signal routing uses M1 to M6.

The SRAMs stand upright in two rows along the north and south edges, in walk
order from west to east and alternating between the rows (level 1 south, level 2
north and so on). Two rows of 42 um leave a middle band of 31 um, in which each
level's step logic lies between its SRAM and the next. Every SRAM's pins are on
one edge on M4, and that edge faces a channel of about 8 um. The 256x128 IPv6
record SRAM is 84 um tall, so it cannot stand opposite another SRAM. It stands
at the east end of the south row and reaches into the middle band. The recombine
unit and the output register lie north of it, beside the result pins.

The key register, the domain compares and the roots lie at the west end, and the
result SRAM, the record SRAMs, the recombine unit and the output register at the
east end.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
   * - ``key_*``
     - west, registered beside the pins
   * - ``res_*``
     - east, north end, registered beside the pins
   * - ``tw_*``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
   * - ``clk``
     - west, south end

The result pins sit at the north end of the east edge so that the ECO revision's
route to the north edge of the die is as short as the outline allows. Each
result register, the inverter behind its QN output and its port buffer are
placed beside the pin before legalization, because the ECO revision leaves a
result 220 ps from the mean clock arrival to the pin (see Port budgets), and
global placement alone put the tag registers beside the tag delay line, 150 um
away.

Top
~~~

The slices stand in a column, ``u_slice0`` at the south, with channels of at
most 12 um between them and at the die edges. The top logic fills a strip along
the south edge. The die is planned at about 210 x 560 um and follows from the
slice outline and the strip. Its width is one slice and two channels. Four
slices of the planned 115 um and five 12 um channels take 520 um of the planned
height, which would leave 40 um, less than a staging SRAM's 42 um. The strip is
therefore as tall as the staging SRAMs, standing upright at its two ends, with
their margin and halo, or as the top's cells need at the strip's utilization,
whichever is more, and the die's height follows.

Each slice's key pins face the west edge beside it and its result pins the east
edge at its north end. The table-write bus runs north on M7 over the slices,
with one register stage for each slice in the channel beside it and the engine's
own output register, so that every slice sees the same number of stages. The
``rst_n`` register for each slice stands with them. APB, ``pclk``, the resets,
the test controls and the top's own two scan chains are on the south edge, and
``clk`` is at the southwest corner, where the chip's clock spine ends. Each
slice's four chains enter and leave on the west edge at the slice's south end,
beside its scan pins, because in ``func`` the scan ports keep the 450 ps budget
of every other ``clk`` port, which a route up the column from the south edge
missed by 71 ps at placement (runs/top_place.rst). The plan had them on the
south edge.

In the ECO revision the four result buses move to the east half of the north
edge, in the pin order written by the ECO revision's pin script. The route from
``u_slice0`` is the longest (review R10). The base revision therefore keeps the
M7 tracks between the power straps over the east third of the slices, and the
east channel, free for the result buses and their LVT repeaters.

Clocking
--------

The clock enters at the southwest corner. A trunk of LVT buffers on a
double-width M7 wire runs north to the middle of the column, midway between the
clock pins of ``u_slice0`` and ``u_slice3``. From there, branches of equal wire
length and an equal number of buffer stages go to the four slice clock pins and
to the top's register groups (the south strip and the table-write registers in
the channels). The branches to ``u_slice1`` and ``u_slice2`` are routed longer
to match. Balancing with buffers alone holds at SS only, because ASAP7 has one
RC set and cell delay shrinks at FF while wire delay does not (review R11).
Equal wire and equal stages keep the balance at both corners.

.. list-table::
   :header-rows: 1

   * - budget
     - value
   * - insertion, top clock pin to any register
     - 595 ps in all, top tree to a slice pin 270 ps, inside a slice 300 ps,
       25 ps unassigned
   * - skew through the hierarchy, at SS and at FF
     - 100 ps in all, inside a slice 50 ps, between slice pins 25 ps, top
       registers against the slices 25 ps

An RVT trunk of about 443 um to ``u_slice3`` takes about 275 ps, which would
leave too little of the 595 ps for a slice (review R12). LVT buffers and the
double-width trunk keep the top's part within 270 ps. The slice's own tree has
300 ps. The split is checked at SS and FF by timing the hierarchy flat, with
each level's netlist and parasitics.

Inside the slice, a BUFx24 at the clock pin drives a wide wire (0.12 um on M4
and M5, 0.16 um on M6) to the first level of the register tree near the middle
of the slice, and the SRAMs' clock pins hang on the register tree. The tree's
own root buffer, which the tree builder puts beside the first level, is taken
out, since the port buffer's wire already reaches that point. The tree's
buffers are SLVT. Every register pays each stage, so the faster flavour cuts
insertion and spread together, and the tree's few hundred buffers are a small
part of the 28% that SLVT may take.

Power
-----

The static IR-drop limit of 3% per rail is divided between the levels, because
their drops add. A slice takes 1.0% and the top 2.0%.

The slice grid has M1 rails, M5 straps over the whole slice at a 2.7 um pitch,
and M6 straps, which are the slice's supply pins. At a 5.4 um pitch the routed
slice dropped 1.04% at a clock buffer in a pin channel between two SRAMs,
4 um from the channel's one pair of straps, so the straps are as dense over the
logic as over the SRAMs. M5 crosses both the
horizontal M1 rails and the horizontal M6 straps, so every standard-cell row is
connected (review R13), and it reaches the SRAMs' M4 supply pins. The top adds
M7 straps over the whole die at a pitch of at most 20 um, the slices included,
and is fed where the chip's M8 straps cross its M7 straps, each net every 20 um
(Integration notes, Power). A slice is fed where
the top's M7 straps cross its M6 pins, and its drop is computed with sources at
those crossings, not along whole pins (review R9).

The SRAMs count for power and IR drop with 2.0 mW for each 256x32 or 256x64 and
3.5 mW for the 256x128, added to their leakage and the switching of their read
data. The kit's fakeram Liberty gives every size the same clock energy, about
2.8 mW at 1 GHz, so sign-off reads a copy without its internal power
(``make sram-libs``). A slice's SRAMs draw 21.5 mW, and the top's two staging SRAMs 4.0
mW. Of a slice's 21.5 mW, 7.5 mW is in the result and record SRAMs at the east
end, under the M7 tracks kept for the ECO revision's result buses. Fed only
along the slice's M6, they alone would take about 2.4% of drop per rail (review
R9).

Sizes and budgets
-----------------

Areas
~~~~~

Areas are taken from the SRAM LEF sizes of the kit.

.. list-table::
   :header-rows: 1

   * - SRAM
     - size (um)
     - area (um2)
     - per slice
     - top
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 702.24
     - 8 (seven levels, IPv4 record)
     - 2 (staging)
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - 351.12
     - 1 (result)
     - 0
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 1,404.48
     - 1 (IPv6 record)
     - 0

A slice holds 7,373.5 um2 of SRAM. The plan's 190 x 115 um at 53% (21,850 um2)
left 4,207 um2 for an estimated 25,000 cells. The outline follows the synthesized
cell area with scan flops at the same utilization: 188.136 x 118.26 um, with a core
of 187.056 x 117.18 um (21,592 um2), which the placed slice fills to 53.1%.

A strip of about 45 x 210 um (9,450 um2) holds the two staging SRAMs
(1,404.5 um2) and the estimated 14,000 cells, about 2,360 um2 at the slice's
average cell area, so it starts near 40% utilization.

Port counts
~~~~~~~~~~~

A slice has 144 key pins, 144 result pins, 112 table-write pins, ``rst_n``,
``clk``, one test control (``scan_en``) and eight scan pins. The top has 1,152 key and result
pins, 81 APB pins, four clock and reset pins, two test controls and 36 scan
pins. In the ECO revision the 576 result pins share the east half of the north
edge, about 105 um. Over the east third of ``u_slice3`` (about 63 um, some 980
M7 tracks at the 64 nm pitch, less the power straps) up to 432 of them pass from
the three slices to the south.

Port budgets
~~~~~~~~~~~~

The slice's budgets are derived from the top's. A key or result passes the top's
port buffer and the channel, which take 50 ps together (about 40 ps for an LVT
BUFx4 into 10 fF at SS, from the kit's Liberty, and a wire of at most 12 um).
The top's port buffers are therefore the LVT BUFx4. The threshold swaps after
the top's route may move one to the RVT BUFx4 where a key misses hold at FF
and keeps 10 ps of setup; the buffer and channel then still take under 50 ps
at SS. The top's hold repair may also put a hold cell ahead of a port buffer,
which this derivation does not count (Measured figures, Key ports at the
top).
The table-write bus and the slice's ``rst_n`` come from a top register in the
channel beside the slice. Their 300 ps hold that register's clock-to-output,
under 100 ps at SS, and the buffered wire along the slice's south edge. The
minimum delays are 0 throughout.

.. list-table::
   :header-rows: 1

   * - ports
     - top, base
     - slice, base
     - top, ECO
     - slice, ECO
   * - ``key_*`` inputs
     - 450 ps input
     - 500 ps input
     - 550 ps input
     - 600 ps input
   * - ``key_ready``
     - 400 ps output
     - 450 ps output
     - 400 ps output
     - 450 ps output
   * - ``res_*``
     - 400 ps output
     - 450 ps output
     - 500 ps output
     - 750 ps output
   * - ``tw_*``, ``rst_n``
     - top registers
     - 300 ps input
     - top registers
     - 300 ps input
   * - ``apb_*``
     - 4 ns input and output
     - none
     - 4 ns input and output
     - none

In the ECO revision a result has a window of 1000 - 30 - 500 = 470 ps from the
mean clock arrival to the top's port. The route from the slice pin to the north
edge gets at most 200 ps of it (review R10), and the top's port buffer and wire
50 ps. The slice's ECO budget of 750 ps is the sum of the three, and leaves the
slice 220 ps from its mean clock arrival to the result pin for the result
register's clock-to-output, the inverter behind its QN output (the ASAP7 scan
flop has no Q), the port buffer, the clock spread and the wires. From the kit's
Liberty at SS, an LVT scan flop into the inverter takes about 70 to 100 ps, an
inverter about 11 to 30 ps and an LVT BUFx4 into 10 fF about 47 ps, about 135 to
185 ps with the 5% derate. That leaves 35 to 85 ps for the register's place in
the clock spread and the wires, so the register, its inverter and its port
buffer stand beside the pin (see Floorplan, Slice). The route is 445 to 500 um long. It is timed at
SS with LVT repeaters on the kept M7 tracks, and its repeaters are counted
against the 10% of the routed top's instances that the ECO may change, before
the base floorplan is frozen.

The slice's outline and flops are frozen in the ECO revision, and at most 2% of
its instances may change. The slice is therefore closed against the ECO column
as well as the base column, which its pin registers allow with margin.

Measured figures
----------------

This section holds figures measured on the design, each with the run that made
it. The runs are recorded under runs/.

Cell counts and NUM_DOMAINS
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The domain count moves the size most, through the domain compares and the domain
roots of both banks, at about 1,800 to 2,000 cells a domain in each slice.
``NUM_DOMAINS`` is set to the value from 4 to 16 whose synthesized total of four
slices and the top's own logic comes nearest to 114,000 cells. No logic is added
or removed to reach a size. The first synthesis, at the planned 8, gave 30,341
cells a slice and 130,382 in all. At 5 the total is 108,230 and at 6 it is
116,202, so ``NUM_DOMAINS`` is 6.

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - estimate
     - run
   * - ``eamt_slice``
     - 26,796 (10 SRAMs, 6,434 flops, 30 clock gates)
     - 25,000
     - ``make slice-synth``, runs/synthesis_domains.rst
   * - ``eamt_top`` own logic
     - 9,018 (2 SRAMs, 2,667 flops, 61 clock gates)
     - 14,000
     - ``make top-synth``, runs/synthesis_domains.rst
   * - all levels
     - 116,202
     - 114,000
     -

The estimates are corrected to these counts. The top's own logic is smaller than
planned because its counters and snapshot registers, the largest part, are
clock-gated flip-flops with little logic between them.

Placed timing
~~~~~~~~~~~~~

At SS in ``func`` after detailed placement, with scan flops, clock gates, 5%
derates, 10% on the SRAMs and 30 ps of setup uncertainty, and ideal clocks.

.. list-table::
   :header-rows: 1

   * - level
     - WNS
     - TNS
     - run
   * - ``eamt_slice``, 188.136 x 118.26 um
     - +94.1 ps
     - 0
     - ``make slice-place`` in CI on commit a7b6023, runs/slice_place.rst
   * - ``eamt_top``, 209.736 x 574.56 um
     - +88.9 ps
     - 0
     - ``make top-place``, runs/top_place.rst

The top's figure rests on the Liberty view of the placed slice, so it leaves out
the paths inside the slices and the slices' clock insertion.

Routed timing and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's whole ``signoff run`` on its routed database and GDS, with parasitics
extracted afresh, both modes and the SS, TT and FF corners, in ``make signoff``
from a clean checkout of b927ff1 (runs/top_backend.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - ``eamt_slice``
     - ``eamt_top``
   * - verdict
     - SIGNOFF PASS, 27 checks; ``--release`` PASS
     - SIGNOFF PASS, 28 checks; ``--release`` PASS
   * - setup slack at SS, hold slack at FF
     - +32.3 ps, +2.1 ps
     - +36.0 ps, +2.3 ps
   * - clock at SS: mean arrival at the port registers, their skew
     - 238.8 ps, 18.1 ps
     - 504.0 ps, 17.2 ps (``clk``)
   * - static IR drop, limit
     - 0.53% (VSS) at the top's M7 crossings, 1.0%
     - 1.90% (VSS) at the chip's M8 crossings, 2.0%
   * - power, workload run at TT
     - 38.07 mW
     - 160.14 mW with the four slices

The slice's clock tree gives 200.2 to 267.4 ps of insertion at SS and 142.3
to 197.4 ps at FF in its views, within the 300 ps of the split in Clocking.
Timed flat in sta with both levels' netlists and extracted parasitics (``make
flat-timing``, the same run), the hierarchy has at SS setup +36.0 ps, hold
+19.9 ps, insertion at most 533.0 ps against 595 ps and skew 53.2 ps against
100 ps, and at FF setup +304.1 ps, hold +3.0 ps, insertion at most 404.0 ps
and skew 47.6 ps. The first routed sign-off runs, which missed, are in
runs/slice_backend.rst and runs/top_backend.rst.

Key ports at the top
~~~~~~~~~~~~~~~~~~~~

``scripts/port_channel.tcl`` gives, for each of the 516 key inputs of the
routed top, the delay at SS from the port to the slice's pin (the worse of
rise and fall), on the results of ``make signoff`` at b927ff1
(runs/key_ports_b927ff1_base.txt and runs/key_ports_b927ff1_eco.txt), by the
first cell behind the port:

.. list-table::
   :header-rows: 1

   * - first cell behind the port
     - base: ports, delay
     - ECO: ports, delay
   * - port buffer, LVT BUFx4
     - 245, 34.4 to 38.4 ps
     - 225, 34.4 to 38.4 ps
   * - port buffer, RVT BUFx4 (threshold swaps for hold)
     - 26, 44.7 to 48.3 ps
     - 44, 44.6 to 48.3 ps
   * - port buffer, LVT BUFx4f (the ECO's repair)
     - none
     - 2, 27.8 to 28.2 ps
   * - hold cell ahead of the LVT port buffer, HB4xp67
     - 226, 142.7 to 152.5 ps
     - 228, 116.4 to 152.5 ps
   * - hold cell ahead of the LVT port buffer, BUFx2
     - 19, 63.0 to 207.7 ps
     - 17, 63.0 to 192.0 ps

Where the port buffer is the only cell, the key stays within the 50 ps of
Port budgets, behind the RVT buffers too.
The hold repair puts a hold cell ahead of the port buffer on 245 of the 516
keys (245 in the ECO revision too), where the slice's hold constraint at FF
asks for more delay than the buffer gives with the keys' minimum input delay
of 0. Those keys reach the slice's pin up to 208 ps after the port, so the
50 ps of the derivation does not hold for them: at the slice's pin they
arrive up to 158 ps (base) and 142 ps (ECO) later than the slice's key budget
allows. The slice's
closure against its budget therefore does not cover them; the top's
sign-off does, with the slice's own setup constraint at each pin in its
views (top setup +36.0 ps, ECO +12.7 ps).

ECO result route
~~~~~~~~~~~~~~~~

On a copy of the placed top, the four result buses were moved to the east half of
the north edge and buffered with LVT repeaters on M7 estimates
(``make top-result-route``, runs/result_route.rst). With 500 ps of output delay
the worst result path, from ``u_slice0``'s result registers, has +78.0 ps of
slack, and keys at 550 ps of input delay have +166.3 ps. The route takes 498
repeaters, with 266 cells resized and 2 moved, 766 in all against 1,178 (10% of
the top's 11,779 standard cells). The figure is an estimate with ideal clocks
and without routing.

Taken again on the routed top (``make top-result-route RESULT_ROUTE_START=6_final``,
propagated clocks, the route's wires estimated on M7), the route misses: -121.2 ps
from ``u_slice0``'s result registers, -69.1 ps from ``u_slice1``'s, and -160.8 ps
from the keys at 550 ps, with 436 repeaters, 288 cells resized and 2 moved, 726
in all against 1,501 (10% of the routed top's 15,012 standard cells). That run
read the views of the slice before its closure changes, whose clock-to-result
arc (701 ps at SS from its clock pin) ran through the reset gate after the result
flops and left the route less than the plan's 200 ps. The slice now meets its
750 ps budget (Routed timing and sign-off), and the ECO revision's own run
replaces these figures (runs/eco.rst).

Verification
------------

The reference model (``model/eamt_model.py``) answers one slice's lookups from a
table image, written from the interface manual and this specification, and the
table software (``model/eamt_table.py``) turns mapping lists into batches and
keeps a mirror of the table image for each generation. Their unit tests
(``model/test_model.py``, ``make model-test``) compare the encoded tables with a
plain longest-prefix match over the mapping list, check the refusals and check
that no batch writes what the active version reaches. Each of these checks is
also run once on a planted fault, such as a wrong population count or a write
into the active version, and must fail there.

``model/make_cases.py`` writes the test cases in ``tests/cases`` (``basic``,
``workload``, ``full_table``, ``three_batches``, ``overlap`` and the
hand-made ``reset_reload``), with the
expected result of every key for every table generation. A unit test checks that
the cases in the repository are exactly what the generator writes.

The testbench (``tb/eamt_top_tb.sv``) is self-checking and written from the
interface manual alone. It loads batches over APB as software would, offers keys
on all four slices, follows each key's table generation by the version rule and
checks every result, the latency, the order of results and the ports during
reset. Its runs are selected by ``+test``.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - purpose
   * - ``workload``
     - ``workload``
     - keys in every cycle on all slices, two batches in mid-traffic, the
       figures ``lookups_per_kcycle`` and ``latency_cycles``, the counter
       snapshot
   * - ``basic``
     - ``basic``
     - every row of Interface, Lookup results
   * - ``full_table``
     - ``full_table``
     - a full table, then a batch that remaps one mapping (review R3)
   * - ``three_batches``
     - ``three_batches``
     - three batches in a row (review R4)
   * - ``overlap``
     - ``overlap``
     - nested IPv4 mappings reached by hairpins, records of both families
       (review R5 and R7), nodes with many prefixes of lengths 0 to 3 at every
       level, record bits below the length, IPv6 record halves sent apart
   * - ``hairpin_commit``
     - ``workload``
     - re-entries into a commit (review R1 and R2)
   * - ``reset_core``
     - ``basic``
     - ``rst_n`` alone in mid-traffic and mid-batch, a short pulse during a
       commit request (review R6, S1 and S2)
   * - ``reset_apb``
     - ``three_batches``
     - ``presetn`` alone in mid-traffic and mid-batch
   * - ``apb_rules``
     - ``basic``
     - registers and refused accesses
   * - ``test_mode``
     - ``basic``
     - release timing with ``test_mode`` high and the reset synchronizers
       bypassed, and a one-cycle ``rst_n`` in mid-traffic
   * - ``reset_reload``
     - ``reset_reload``
     - hand-made batches that software never writes, a core reset between
       them that must empty a domain root, and the exact ``pclk`` edge at
       which the bridge serves again after ``rst_n``

The Murphi models ``model/murphi/batch.m`` and ``model/murphi/pipeline.m`` check
the batch rules and the slice pipeline that applies them, and hold the plans that
the design review rejected as switches. ``make model`` runs them through
``model/murphi/run.sh``, outside continuous integration.

Sign-off (``signoff/eamt_slice.toml`` and ``signoff/eamt_top.toml``) runs the
testbench on the RTL and on the netlists, measures coverage and draws mutants.
Continuous integration runs ``make check`` (``scripts/ci_check.sh``): the model
tests with the rebuild check of the cases, the function checks of both levels
(``lock``, ``design``, ``bench`` and ``mutants``), the slice flow through global
placement with its floorplan check and that check's run on a bad input, the
early check of the placed slice, and the top's synthesis with the early check of
its netlist.

The project's own scripts cover what sign-off does not. A four-state simulation
in Icarus (``scripts/reset_xcheck.sh``, in CI) checks that no control output is
unknown after reset. A shift simulation (``scripts/scan_flush.sh``) traces every
chain of a level's placed netlist and flushes a random pattern through all of
them; all 4 slice chains (1,608 to 1,609 flops) and all 18 top chains pass, and
every scan flop is on a chain. ``scripts/vt_share.sh`` holds each level to at most
28% SLVT cells. ``scripts/flat_timing.sh`` times both levels' final netlists and
parasitics flat in sta at SS and FF and holds clock insertion through the
hierarchy to 595 ps and skew to 100 ps. ``scripts/outline_check.tcl`` holds the
slice's starting utilization to 53% and the top's channels to 12 um.
``scripts/power_sources.tcl`` writes the slice's supply sources where the top's
M7 straps cross its M6 pins (review R9), and the top's where the chip's M8
straps cross its M7 straps, with which sign-off's own IR check computes each
level's drop. Each has a case that must fail, under tests/.
``make signoff`` builds both levels from a clean checkout to GDS and runs the
sign-off command and these scripts, and ``make handoff`` gathers the hand-off
views. The record of the testbench and mutant runs is runs/function.rst.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 7202c0d, whose last change registered the counter
enables beside their clock gates after the top's first clock tree left them
-368 ps short. Later RTL changes need a reason from a report, a review finding
or a failing test. The following changes have been made since, each for the
reason given.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``res_valid``, ``res_code`` and ``res_hairpin`` are driven directly by
       their flops, which also take the slice's ``rst_n`` input (``rst_n_next`` of
       ``eamt_hairpin``), in place of a gate on the pin register behind the
       flops. The ports behave as before in every cycle (542c04f).
     - In sign-off timing of the routed slice at SS, the result path from the pin
       register through that gate missed the ECO revision's 750 ps output budget
       by 194.9 ps.
   * - The slice's ``test_mode`` input is removed, with its constraints and its
       entry in the slice's sign-off configuration. The top keeps its
       ``test_mode``, which bypasses its reset synchronizers (542c04f).
     - The slice's sign-off of its first routed run listed ``test_mode`` as an
       unread input (runs/slice_backend.rst). No cell of the slice reads it,
       because the slice's resets are synchronous and its clock gates take
       ``scan_en``.
   * - The three slot assertions of ``eamt_key_stage`` start only once the slice
       has seen its reset, through a flag that only they read. Synthesis removes
       the flag, and ``make slice-synth`` writes the same netlist
       (``1_2_yosys.v``) before and after the change.
     - In the top's sign-off run of be1f964, the gate-level simulation stopped
       every run at the first clock edge on one of them, from 30 of 40 starts on
       the synthesized netlist and 20 of 40 on the final one, because they judged
       the random power-up state before the reset reached the slice. After the
       change, the gate-level simulation passes every run from all four starts on
       a synthesized top of the current RTL. The routed top still connects the
       slices' old ``test_mode`` pins, so its netlist does not build until the
       top is routed again.

References
----------

- "Design and Verification of a Tree Search Engine for a Network Processor",
  master's thesis, Zhejiang University, in Chinese.
- "Implementation of Virtual Router Forwarding Table Lookup Based on Set
  Partitioning", in Chinese.
- RFC 6052, IPv6 Addressing of IPv4/IPv6 Translators.
- RFC 7757, Explicit Address Mappings for Stateless IP/ICMP Translation.
