Llanberis-MPM interface
=======================

Llanberis-MPM scans four reassembled byte streams for a set of literals and
reports each literal found as a 64-bit match record. This note specifies what
is seen at the ports of the block (``mpm``) and of its lane partition
(``mpm_lane``), the ring that loads the tables, and every table, fully enough
to build a model and a testbench from. Times are in core cycles of ``clk``
(0.64 ns) unless a ring cycle (``ring_clk``, 4 ns) is named.

Block ports
-----------

All functional ports but the resets are synchronous. Lane ``i`` uses bit ``i``
of ``lane_valid`` and ``lane_ready``, ``lane_data[256i+255:256i]`` and
``lane_side[16i+15:16i]``.

==================  ====  =====  ============  =================================================
Port                Dir   Width  Clock         Use
==================  ====  =====  ============  =================================================
``clk``             in    1                    core clock, 1.5625 GHz
``ring_clk``        in    1                    ring clock, 250 MHz, asynchronous to ``clk``
``rst_n``           in    1      async         core reset, active low
``ring_rst_n``      in    1      async         ring reset, active low
``lane_valid``      in    4      ``clk``       beat offered, one bit a lane
``lane_ready``      out   4      ``clk``       beat accepted when high with ``lane_valid``
``lane_data``       in    1024   ``clk``       beat payload, 32 bytes a lane
``lane_side``       in    64     ``clk``       beat sideband, 16 bits a lane
``match_valid``     out   1      ``clk``       match record offered
``match_ready``     in    1      ``clk``       match record taken when high with ``match_valid``
``match_data``      out   64     ``clk``       match record
``ring_in_valid``   in    1      ``ring_clk``  ring word present
``ring_in_data``    in    64     ``ring_clk``  ring word
``ring_out_valid``  out   1      ``ring_clk``  ring word present
``ring_out_data``   out   64     ``ring_clk``  ring word
``test_mode``       in    1      static        low in functional use
``scan_en``         in    1      static        scan shift enable, low in functional use
``scan_in``         in    S      shift         one bit a scan chain
``scan_out``        out   S      shift         one bit a scan chain
==================  ====  =====  ============  =================================================

``S`` is four times the lane's chain count plus the top's own (see Test).

Both handshakes are plain valid/ready. A transfer happens at a rising edge of
``clk`` where valid and ready are both high. A source holds valid and its data
until the transfer. ``lane_ready`` and ``match_valid`` come straight from
registers and do not depend on ``lane_valid`` or ``match_ready`` in the same
cycle. ``match_ready`` may change in any cycle, and the block loses and repeats
no record when it does.

Beats and sideband
------------------

A beat carries 32 bytes. Byte 0 is ``lane_data[7:0]`` and comes first in the
stream, byte ``k`` is ``lane_data[8k+7:8k]``.

===========  ======  =====================================================
Field        Bits    Meaning
===========  ======  =====================================================
``flow``     15:9    flow number, 0 to 127
``group``    8:6     rule group, carried into the match record
``sop``      5       first beat of a flow
``bytes``    4:0     valid bytes, 1 to 31, and 0 for all 32
===========  ======  =====================================================

The valid bytes of a beat are bytes 0 to ``bytes``-1. The bytes above them are
ignored. Any beat may be short, not only the last one of a flow.

Each flow has a carry state in the lane: the flow's last 11 bytes and a held
count ``c`` (0 to 11) of how many of them belong to the flow. A beat with
``sop`` set starts the flow afresh with ``c`` = 0. A beat of a flow that has
not been opened by a ``sop`` beat since reset or since memory BIST is also
scanned with ``c`` = 0, and opens the flow. After a beat of ``n`` valid bytes,
``c`` becomes min(11, ``c`` + ``n``) and the held bytes are the last 11 bytes of
the flow so far. Beats of different flows may interleave in any order.
Back-to-back beats of one flow are accepted at full rate.

Matching
--------

The lane looks for candidates with a filter on the last three bytes of each
literal, and confirms each candidate with an exact compare against one entry
of the literal table. The parameter ``NUM_BUCKETS`` (``N``, 8 to 16) sets the
number of buckets; it is 16 in this design.

Let the beat's valid bytes be ``X[0]`` to ``X[n-1]`` and the held bytes
``X[-1]`` (the most recent) to ``X[-c]``. For offset ``o`` (0, 1, 2) the bucket
mask of a byte ``x`` is::

    M[o](x) = LO[o][x & 15] & HI[o][x >> 4]            (N bits)

For position ``p`` (0 to ``n``-1) and offset ``o``, ``V[o](p)`` is
``M[o](X[p-o])`` when ``p-o >= -c``, and otherwise the set of buckets whose
hash length is ``o`` or less (a byte that is not there matches only a bucket
that does not look at it). Bucket ``b`` has a candidate at ``p`` when bit ``b``
is set in ``V[0](p) & V[1](p) & V[2](p)``. Candidates are taken in order of
position, and within a position in order of bucket.

So in the first beat of a flow (``c`` = 0) a bucket of hash length 1 can have
a candidate at position 0, and one of hash length 1 or 2 at position 1. A
one-byte literal in byte 0 of a ``sop`` beat, or a two-byte literal in bytes 0
and 1, is found like any other.

For a candidate at ``p`` in bucket ``b`` with hash length ``L`` (1 to 3) and
seed ``seed``:

* ``B0 = X[p]``, ``B1 = X[p-1]`` if ``L >= 2`` else 0, ``B2 = X[p-2]`` if ``L = 3``
  else 0.
* ``y = {B2, B1, B0} ^ seed`` (24 bits).
* The bucket field has ``K = ceil(log2 N)`` bits and the hash ``W = 8 - K``
  bits (``W`` = 4 for 9 to 16 buckets, 5 for 8). Hash bit ``i`` is the XOR of
  the bits ``y[j]`` with ``j mod W = i``.
* The table index is ``{b[K-1:0], hash[W-1:0]}``.

The candidate reads the entry at that index and matches when the entry's length
``len`` is 1 to 12, ``len <= p + 1 + c``, and ``X[p-k]`` equals entry byte ``k``
for every ``k`` below ``len``. A match gives the record ``{flow, group, p, id}``
of the lane. A literal whose bucket has hash length ``L`` must be at least
``L`` bytes long to be found.

Note that the table compiler, not the hardware, sets masks at unused offsets to
all ones, assigns literals to buckets by length, and picks seeds so that no two
literals of one bucket share an index.

The lane compares at most four candidates a cycle. A beat with ``h``
candidates holds the lane's pick for ceil(``h``/4) cycles (one cycle for
``h`` = 0), so the lane takes one beat a cycle while no beat has more than four.

Lane partition ports
--------------------

``mpm_lane`` has one lane's ports under the block's names, all on ``clk``.
Every functional port is registered inside the partition.

==================  ====  =====  ==============================================================
Port                Dir   Width  Use
==================  ====  =====  ==============================================================
``clk``             in    1      core clock
``rst_n``           in    1      synchronous core reset from the top, active low, registered
                                 once more inside, so ``lane_ready`` and ``match_valid`` are
                                 low from the second edge with it low, and ``lane_ready`` rises
                                 at the second edge with it high
``lane_valid``      in    1      beat from the spine, taken in every cycle it is high
``lane_ready``      out   1      the spine shows a beat only two cycles after this was high
``lane_data``       in    256    beat payload
``lane_side``       in    16     beat sideband
``match_valid``     out   4      one bit a record
``match_data``      out   92     four 23-bit records
``match_ready``     in    1      room in the top's queue for this lane
``ring_in_valid``   in    1      ring word from the previous node
``ring_in_data``    in    64     ring word
``ring_out_valid``  out   1      ring word to the next node
``ring_out_data``   out   64     ring word
``test_mode``       in    1      static test mode
``scan_en``         in    1      scan shift enable
``scan_in``         in    C      one bit a chain
``scan_out``        out   C      one bit a chain
==================  ====  =====  ==============================================================

``C`` is ``LANE_SCAN_CHAINS``. The spine registers the beat inputs and
``lane_ready`` once more, so ``lane_ready`` at the block port lags the
partition's by one cycle and a beat reaches the partition one cycle after its
transfer. The records enter the top's lane queue straight from the partition's
match port, and the partition's ``match_ready`` comes straight from the queue's
room register. A partition takes a ring word in any cycle.

Lane match port
---------------

The partition's match port is four records wide. Record ``s`` is
``match_data[23s+22:23s]`` and is present when ``match_valid[s]`` is high.

============  ======  ===============================================
Field         Bits    Meaning
============  ======  ===============================================
``flow``      22:16   the beat's flow
``group``     15:13   the beat's rule group
``position``  12:8    byte position of the literal's last byte
``id``        7:0     literal ID from the entry
============  ======  ===============================================

In its ``k``-th pick cycle a beat's candidates of rank ``4k`` to ``4k+3`` go to
slots 0 to 3, so the records of one cycle are in slot order, the records of one
beat in candidate order, and the beats in arrival order. A slot whose
candidate did not match leaves its valid bit low, so valid bits may have gaps.
With no stall, a beat's records leave the partition a fixed number of cycles
after the beat enters the lane's input register, at most 12, plus one cycle
for each further pick cycle and each stall cycle.

``match_ready`` on the partition is the top's room signal, not a handshake.
While it is low, the lane stops picking. Records already past the pick still
arrive, at most 24 from the first cycle in which ``match_ready`` is low, and the
top keeps room for all of them (see Match queues).

Match record
------------

============  ======  =============================================
Field         Bits    Meaning
============  ======  =============================================
``lane``      63:62   lane number
``flow``      61:55   flow number
``position``  54:50   byte position of the literal's last byte
``id``        49:42   literal ID
``group``     41:39   rule group
``slot``      38      rule slot, 0 or 1
``rule``      37:0    rule entry bits 37:0
============  ======  =============================================

The top maps each lane record through both rule slots at index
``{group, id}``. A record is emitted for slot 0 if that entry's valid bit is
set, then one for slot 1 if its valid bit is set, so a lane record gives zero,
one or two match records.

Records of one lane leave in the order of the lane's records. Records of
different lanes interleave in the merge's round-robin order, which is not
specified further; a checker compares each lane's records on their own.

Rule entry
----------

The rule table has two slots of 2048 entries of 39 bits, at index
``{group, id}`` (11 bits).

=========  ======  ===========================================
Field      Bits    Meaning
=========  ======  ===========================================
``valid``  38      the entry holds a rule
``rule``   37:0    rule number and flags, opaque to the block
=========  ======  ===========================================

Literal entry
-------------

Each confirm slot of a lane has its own copy of the 256-entry literal table.
An entry is 128 bits.

==========  =======  ===================================================
Field       Bits     Meaning
==========  =======  ===================================================
``byte k``  8k+7:8k  for k = 0 to 11, the k-th byte back from the last
``len``     99:96    length, 1 to 12; 0 marks an empty entry
``id``      107:100  literal ID
            127:108  written as 0, not read
==========  =======  ===================================================

Match queues and merge
----------------------

Each lane has a queue of 64 lane records in the top. It takes every valid
record of the lane's port in a cycle, in slot order. The top lowers the lane's
room signal, from a register, while fewer than 32 entries are free, which
covers every record that the lane can still deliver after the room signal
falls. The merge takes one lane record a cycle from the queues in round-robin
order, skips empty queues, and holds while the output queue is full, except
while the top's tables valid is 0, when it drops each record it takes, or while
it sends the second record of a two-slot match. The output queue ends in a
two-entry buffer at the ``match_*`` pins, which loads under the live
``match_ready``.

With no stall and empty queues, a beat's first record appears at
``match_valid`` at most 20 cycles after the beat's transfer at ``lane_*``.

The ring
--------

Tables and control registers are written and read over the ring. A ring word
enters at ``ring_in_*`` on ``ring_clk``, crosses into ``clk``, passes the nodes
lane 0, lane 1, lane 2, lane 3 and top in that order, crosses back and leaves
at ``ring_out_*``. There is no flow control: a word may enter in every ring
cycle, and each word leaves exactly once unless a reset drops it.

================  ======  ===================================================
Field             Bits    Meaning
================  ======  ===================================================
``taken``         63      set by the node that executed the word
``op``            62:60   0 none, 1 write, 2 read, 3 write to every lane,
                          5 and 6 a write or read marked by a bypass
``hop``           59:56   nodes still to pass before the addressed one
``table``         55:52   table number in the node
``index``         51:32   entry and word in the table
``data``          31:0    write data, or read data on the way back
================  ======  ===================================================

Hop addressing. Each node that receives a word of op 1 or 2 with ``hop`` = 0
executes it, sets ``taken`` and passes it on with ``hop`` unchanged; with
``hop`` above 0 it passes the word on with ``hop`` decreased by one. So hop 0
is lane 0, hop 3 is lane 3 and hop 4 is the top. Op 3 (broadcast) is executed
by each of the four lane nodes, whatever ``hop`` and ``taken`` are, and passed
on with ``hop`` unchanged and ``taken`` set; the top does not execute it. Op 0,
ops 4 to 7 and words of op 1 or 2 already taken pass every node unchanged. A
read returns the addressed register or table word in ``data``. A read or write
of an index that no table has is taken and does nothing, and a read of it
returns 0.

Each node passes every word on exactly 3 cycles after it arrives, so words keep
their order. A word leaves ``ring_out`` after the ring crossing, the five nodes
and the crossing back, in the order it entered.

The chip's ring passes both blocks in turn, so a word for a node of the second
block carries that node's number plus five. While a block's core is in reset,
words pass round it in the ring domain as its five nodes would pass them if
none executed them:

* An untaken write or read with ``hop`` of 5 or more leaves with ``hop``
  decreased by five.
* An untaken write or read with ``hop`` below 5 is addressed to a node of the
  block in reset. It leaves untaken, with ``hop`` unchanged and bit 2 of its
  op set (op 5 or 6), so no node further on executes it and software can tell
  it from a word that passed every node.
* Every other word leaves unchanged. A broadcast is then executed by the lanes
  of the following block alone.

Lane tables
~~~~~~~~~~~

=====  ====================  ========================================  ========================================
table  name                  index                                     data
=====  ====================  ========================================  ========================================
0      bucket mask           ``{offset[1:0], high, value[3:0]}``       ``[N-1:0]`` bucket bits
1      bucket setting        ``bucket[3:0]``                           ``[25:24]`` hash length, ``[23:0]`` seed
2      literal table         ``{copies[3:0], entry[7:0], word[1:0]}``  32 bits of the entry
3      control and status    ``register[1:0]``                         see below
=====  ====================  ========================================  ========================================

Bucket mask: ``high`` = 0 selects ``LO[offset]``, 1 selects ``HI[offset]``;
offset 3 is not a table. Bucket setting: a hash length of 0 acts as 3. Every
bucket mask and setting resets to 0.

Literal table: word ``w`` of an entry is bits ``32w+31:32w``. Writes of words
0, 1 and 2 are held in the node, and the write of word 3 writes the whole entry
(held words 0 to 2 and word 3) into every copy whose bit is set in ``copies``.
A read returns word ``w`` of the entry in the lowest-numbered copy named in
``copies``, or 0 where ``copies`` is 0. A ring access to a literal copy takes
that SRAM's port for one cycle, and the lane's confirm pipeline holds for that
cycle. A confirm read of an entry in the cycle of a ring write to it is made
after the write and returns the new entry.

Control registers:

========  ===========  =========================================================
register  name         bits
========  ===========  =========================================================
0         tables       ``[0]`` tables valid (read and write), resets to 0
1         BIST         write ``[0]`` = 1 starts BIST; read ``[0]`` busy, ``[1]`` done,
                       ``[2]`` fail, ``[13:8]`` fail by SRAM (carry 0 to 1, literal 2 to 5)
2         status       read only: ``[0]`` lane busy, 1 while beats in flight is not 0,
                       ``[15:8]`` beats in flight
========  ===========  =========================================================

Bits that the tables do not list read 0, and lane register 3 reads 0 and
ignores writes.

While tables valid is 0, the lane accepts and scans beats as usual but emits no
record. Each beat's records are masked by the value of tables valid in the
cycle its compare is made.

Top tables
~~~~~~~~~~

=====  ============  ========================================  ==========================
table  name          index                                     data
=====  ============  ========================================  ==========================
4      rule table    ``{slot, group[2:0], id[7:0], word}``     bits ``32w+31:32w`` of the entry
3      control       ``register[1:0]``                         see below
=====  ============  ========================================  ==========================

Control registers of the top:

========  ===========  =========================================================
register  name         bits
========  ===========  =========================================================
0         tables       as for a lane
1         BIST         as for a lane, with the fail bits of the rule slots
2         status       see Top status
3         revision     ``[7:0]`` revision, with the major number in ``[7:4]`` and the
                       minor number in ``[3:0]`` (``0x13`` in release 1.3), and
                       ``[31:8]`` read 0
========  ===========  =========================================================

A write to the revision register does nothing, and no reset, BIST or mode
changes it. Each revision bit is set in metal alone, so a metal-only change of
the block, in a lane or at the top, raises the minor number.

A write of word 0 of a rule entry is held in the node, and the write of word 1
(data ``[6:0]`` = entry bits 38:32) writes the whole entry. A ring access to a
rule SRAM takes its port for one cycle and the merge holds for that cycle. The
top's BIST fail bits are ``[9:8]`` for rule slots 0 and 1. While the top's
tables valid is 0, the merge drops every lane record without a lookup. Each
record is dropped or looked up by the value of tables valid in the cycle the
merge takes it from its queue, so records still queued when tables valid
returns to 1 are looked up.

Top status
~~~~~~~~~~

Register 2 of the top records what software cannot see from outside: back
pressure on each lane queue, the sink holding a record, records lost for want
of rule tables, and whether the top still holds anything. A sticky bit is set
by its event and stays set until software clears it. Top drained is live.

==========  =================  ======  ==============================================================
Bits        Name               Kind    Set by, or value
==========  =================  ======  ==============================================================
``[3:0]``   room low, lane     sticky  a cycle in which lane ``i``'s queue has its room register low
            0 to 3                     (fewer than 32 entries free), bit ``i``
``[4]``     output held        sticky  a cycle in which ``match_valid`` is high and ``match_ready``
                                       low
``[5]``     record dropped     sticky  a cycle in which the merge drops a lane record because the
                                       top's tables valid is 0
``[7:6]``                              read 0
``[8]``     top drained        live    1 when the top was empty in the cycle before the read
``[31:9]``                             read 0
==========  =================  ======  ==============================================================

The top is empty in a cycle when the spine's lane boundary registers (the
valid registers of the four lane ports), the four lane queues, the merge's
pick buffer, both stages of the rule lookup, the output queue and both entries
of the output buffer hold nothing. Top drained covers the top alone. Beats in
a lane, and records in a partition's match port register, are outside it.

A read executes in the top node's first stage and returns the register as it
stood at the end of the cycle before, so bit 8 gives the top's state in that
cycle. Each event is registered beside its source and sets its bit one cycle
later. An event in cycle ``t`` is therefore seen by every read that executes
in cycle ``t+2`` or later, and by none before. A write to register 2 clears,
at the end of the cycle in which it executes, each sticky bit whose data bit
is 1, and leaves the others. Where a registered event arrives in that same
cycle, the bit stays 1.

====================================================  ==========================================================
Case                                                  Outcome
====================================================  ==========================================================
event in cycle ``t``, read executes in ``t`` or       the read returns the bit as before the event, and the
``t+1``                                               event shows in reads from ``t+2``
clearing write executes in cycle ``w``, no event      reads from ``w+1`` return the bit as 0
in ``w-1`` or later
clearing write executes in cycle ``w``, event in      the bit stays 1, because the registered event arrives in
cycle ``w-1``                                         ``w``, the write's cycle, and the set wins
clearing write executes in cycle ``w``, event in      the bit is cleared at the end of ``w`` and set again at
cycle ``w`` or later                                  the end of ``w+1``, so reads from ``w+2`` return 1
read, then a write of the value read                  only the bits that read 1 are cleared, and an event on any
                                                      other bit between the read and the write is kept
``rst_n``                                             the sticky bits and the event registers clear
first read after ``rst_n`` ends                       ``0x10F``, unless beats have been taken since. Each queue's
                                                      room register keeps its reset value 0 for the first
                                                      cycle after the reset, so bits ``[3:0]`` are set, and
                                                      software clears them by writing ``0x0F``. Bit 8 reads 1
                                                      once the reset has emptied the spine.
``ring_rst_n`` alone                                  the bits keep their values, and events during the reset
                                                      set them
first read after ``ring_rst_n`` alone ends            the bits as before the reset, with any event since
memory BIST, lane or top                              the bits keep their values, and events during BIST set
                                                      them as at any other time
====================================================  ==========================================================

Tables during traffic
~~~~~~~~~~~~~~~~~~~~~

* A mask write takes effect for beats that reach the lookup stage in the cycle
  after the write. A setting write takes effect in the cycle after the write
  for the missing-byte test of the beat then in the filter stage and for the
  hash of the candidates then in the select stage, one and six cycles after the
  lookup stage when nothing stalls. Each beat is filtered with one set of
  masks, but a change made of several ring words is not atomic. A held byte
  keeps the mask results of its own beat's lookup, and a byte missing before a
  flow's start is tested with the hash lengths in force for the flow's first
  beat.
* A literal or rule entry write is seen by every compare or lookup made after
  the write's cycle.
* The order between ring words and beats is free otherwise: software loads the
  tables with tables valid at 0, or accepts that beats in between see a mix.

Reloading the tables
~~~~~~~~~~~~~~~~~~~~

To change the tables with nothing in flight, software:

#. Stops the lane inputs, so that no transfer is made at ``lane_*`` after the
   first read of step 2 is taken at ``ring_in``.
#. Reads register 2 of each lane (hops 0 to 3) until its busy bit reads 0.
#. Reads register 2 of the top (hop 4) until top drained reads 1.
#. Writes the tables and starts the inputs again.

Nothing is left to see a mix of old and new entries, so tables valid may stay
at 1 throughout.

A lane counts a beat in flight from the second ``clk`` edge after its transfer
at ``lane_*``. A read taken at ``ring_in`` crosses the ring FIFO, which writes
it one ring cycle later, so it reaches a lane node at least 4 ns (over six
``clk`` cycles) after the last transfer, and step 2 sees every beat taken.

A beat leaves the count at the edge where its last records enter the
partition's match port register, which top drained does not cover, so a record
can still be leaving a lane when that lane's busy bit reads 0. It is inside the
top's drained term by the time any later ring word executes in the top node:

* A lane node samples busy in its middle stage, in cycle ``t``, and passes the
  word on in ``t+1``. With busy at 0 in ``t``, the lane's last records are in
  its match port register in ``t`` at the latest, and in the top's lane queue
  from ``t+1``. From there until they leave the output buffer, or are dropped
  or map to no rule, they move from register to register through stages that
  the term covers.
* From lane 3 the word goes straight to the top node, which takes it into its
  first stage and executes it in ``t+2``. From lane ``k`` below 3 it also
  passes the spine's register on each hop and three cycles in each later
  lane, and the top executes it in ``t+2+4(3-k)``.
* A later word executes at least one cycle after that, and its bit 8 gives the
  term of ``t+2+4(3-k)`` or later. The term has counted the record since
  ``t+1``.

=====  ===========================  ======================  ==========
Lane   Busy word executes at top    Later word's bit 8 of   In hand
=====  ===========================  ======================  ==========
3      ``t+2``                      ``t+2``                 1 cycle
2      ``t+6``                      ``t+6``                 5 cycles
1      ``t+10``                     ``t+10``                9 cycles
0      ``t+14``                     ``t+14``                13 cycles
=====  ===========================  ======================  ==========

These margins count a later word as close as one cycle behind. Software sends
step 3 only after the last lane's answer has left ``ring_out``, a whole ring
round trip later.

Memory BIST
-----------

BIST is offline. A start in a lane lowers ``lane_ready``, lets every beat in the
lane drain and waits until the top's queue for the lane has room, then runs a
March C- test at speed over the lane's six SRAMs (writes ``0``, up ``r0 w1``,
up ``r1 w0``, down ``r0 w1``, down ``r1 w0``, ``r0``) with solid
backgrounds. The merge keeps running, so the records of the drained beats are
looked up and leave as usual. At the end the lane clears every flow's opened
flag and tables valid, sets done and fail, and raises ``lane_ready`` again. The
literal copies then hold zeros, so every entry is empty until the tables are
reloaded.

A start in the top lowers ``lane_ready`` of all four lanes at the block ports
and keeps the merge running, so every record of a beat taken before the start
is looked up with the rules in force then. A lane holds at most ten beats of
at most 128 pick cycles each, so the top waits for 2,048 cycles in a row in
which every lane queue has room, and then until the queues and the rule lookup
are empty. Only then does it hold the merge and test both rule SRAMs the same
way. At the end it clears the top's tables valid, sets done and fail, and
raises ``lane_ready`` again.

Busy reads 1 from a start until its end, and a start while BIST runs is
ignored. A start clears done, and the fail bits clear when the test begins.
A ring access to an SRAM under test, in a lane or the top, is taken and does
nothing, and a read of it returns 0. Writes of held words (literal words 0 to
2, rule word 0) are held as at any other time. Lane and top BIST may start
together, also while ``match_ready`` is low. Each ends once ``match_ready`` has
been high long enough to empty the queues.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
synchronized into both clocks. A synchronizer clears two flops as soon as its
pin falls and passes their output through two plain flops of its clock, so the
logic sees a reset change only at an edge of its own clock. A reset holds the
logic of each clock from the third or fourth rising edge of that clock after
its pin falls, and the logic runs again from the fifth or sixth edge after the
pin rises. Only control state is reset: valid bits, pointers, counters, flow
flags, tables valid, the BIST state, the bucket masks and settings, and the
top's status bits and their event registers. SRAM contents and data registers
are not reset. The status bits follow Top status.

=================================  ==========================================================
Event                              Result
=================================  ==========================================================
``rst_n`` low                      every lane and the top drop every beat and record in
                                   flight; ``lane_ready`` and ``match_valid`` are low from
                                   the fourth edge of ``clk``; flows are closed; bucket
                                   masks, settings and tables valid are cleared. Ring words
                                   pass from ``ring_in`` to ``ring_out`` in the ring domain,
                                   two ring cycles later, as The ring describes.
``ring_rst_n`` low                 ``ring_out_valid`` is low from the fourth edge of
                                   ``ring_clk`` and ring input is dropped; both ring FIFOs
                                   are flushed; lanes keep matching.
either, while a word crosses       the word is lost and never repeated
=================================  ==========================================================

Until a reset holds, the ports work as before, and a beat, record or ring word
in flight when it takes hold is lost. A ring word that arrives within six ring
cycles after either pin falls or rises may be lost. Around a core reset alone
it may instead pass round the core.

The minimum length of each reset, alone or together, is 16 ns, four ring
cycles. The FIFO flush sets it, because the side of a FIFO on the other clock
must stay in reset until the cleared pointer of the ring side has crossed to
it. The ring side clears its pointers by the fourth ring edge after the pin
falls, at most 16 ns later, and the core side sees the zero within three more
core cycles. The core side keeps its reset for more than three core cycles
after the pin rises, so a pin held low for 16 ns is enough. The reverse
crossing is shorter, because the core side clears within four core cycles.
16 ns are also 25 core cycles, more than the 18 that a ring word takes from
one FIFO to the other, so no word still in the core passes a ring reset.

No port accepts a transfer while the logic behind it is in reset:
``lane_ready`` stays low until the lanes' reset has ended, and rises at the
earliest 8 cycles after ``rst_n`` rises. The first beat offered then is taken
normally.

Test
----

Every flop but the two clearing flops of each reset synchronizer is a mux-D
scan flop. Each lane has ``LANE_SCAN_CHAINS`` chains and the top
``TOP_SCAN_CHAINS``; ``scan_in`` and ``scan_out`` are ordered lane 0 to lane 3,
then the top. Chains hold at most 300 flops of one clock domain. With
``test_mode`` high, the reset synchronizers are bypassed by ``rst_n`` and
``ring_rst_n`` directly, and with ``scan_en`` high every clock gate is open.
