Llanberis-MPM plan
==================

Llanberis-MPM finds literals in four reassembled byte streams of a 3.2 Tb/s
IPS/DPI processor, in ASAP7 at 1.5625 GHz. Four lane partitions (``mpm_lane``,
hardened once and placed four times) each take one 256-bit beat a cycle, which
is 400 Gb/s. A lane filters every byte position against the last three bytes of
each literal and confirms up to four candidates a cycle against its own copies
of the literal table. The top (``mpm``) fills a vertical spine between the
partitions. It merges their matches, maps each one through the rule table and
emits 64-bit match records. Tables load over a register ring on a 250 MHz clock
of its own. The chip carries two copies of the block, one per traffic
direction.

Ports and registers are specified in the Llanberis-MPM interface. Figures
marked (est.) rest on the kit's typical-only SRAM models or on estimated cell
areas, and measured figures are kept in runs/.

Levels and size
---------------

==============  ============  ==============================  =============  ==============================
Level           Module        Instances                       Planned cells  SRAMs
==============  ============  ==============================  =============  ==============================
Lane partition  ``mpm_lane``  ``u_lane0`` to ``u_lane3``      72,000 each    2 carry state, 4 literal table
Top             ``mpm``       one                             22,000         2 rule table
Block                                                         310,000        26
==============  ============  ==============================  =============  ==============================

The lane is instantiated with no parameter override, so ``NUM_BUCKETS``
(``N``) is its own default, planned at 16 and accepted from 8 to 16. Each
bucket adds 96 mask flops, 26 setting flops, 96 lookup results, 32 candidate
bits, 2 carry mask bits and a share of the rank logic, so the filter and rank
scale with ``N`` and the confirm slots do not. We set ``N`` after the first
synthesis to bring the lane nearest 72,000 cells, and that synthesis's cell
table in runs/ gives the count at each level. A lane above about 110,000
synthesized cells does not fit one sign-off run, and that is the only reason to
go below 8.

Fewer buckets put more literals in each bucket, so the nibble masks pass more
bytes and random payload yields more false candidates. With random literal
bytes, a mask of ``L`` literals has about ``d = 16(1 - (15/16)^L)`` of its 16
nibble values set. A position then passes a bucket with probability
``(d/16)^6``, and a beat sees ``32 N (d/16)^6`` false candidates. A beat with
``h`` candidates takes ceil(``h``/4) cycles.

==================  ===============  ===============  ===============
Literals in a lane  ``N`` = 16       ``N`` = 12       ``N`` = 8
==================  ===============  ===============  ===============
64                  0.07, 400 Gb/s   0.23, 400 Gb/s   1.1, 398 Gb/s
128                 2.2, 373 Gb/s    5.8, 218 Gb/s    18, 81 Gb/s
256                 36, 42 Gb/s      67, 23 Gb/s      113, 14 Gb/s
==================  ===============  ===============  ===============

Each cell gives false candidates per beat and the lane rate (est.) for uniform
random payload. Real traffic and a table compiler that groups literals by
shared nibbles do better, but the full rate belongs to sparse tables, and
``N`` below 16 costs rate quickly.

Memories
--------

===============  ======================  =============  ========  ===  ============================  ===========
Role             Macro                   Size (um)      Per lane  Top  Ports                         Load (est.)
===============  ======================  =============  ========  ===  ============================  ===========
Carry state      ``fakeregfile_128x64``  8.36 x 33.6    2              1R1W, both clocks on ``clk``  3 mW
Literal copy     ``fakeram_256x128``     16.72 x 84     4              single port                   6 mW
Rule table slot  ``fakeram7_2048x39``    20.33 x 166.6            2    single port                   5 mW
===============  ======================  =============  ========  ===  ============================  ===========

The SRAM loads come to 30 mW a lane and 10 mW at the top. The kit models give
218 ps clock-to-output and 50 ps setup at one typical corner, and sign-off
derates them by 10%, so we plan on 240 ps and 55 ps (est.) and register read
data before any logic. Every SRAM sits behind a wrapper (``mpm_ram_carry``,
``mpm_ram_literal``, ``mpm_ram_rule``) that carries its BIST multiplexers.

Lane pipeline
-------------

Cycles count from the one in which a beat is in the lane's input register.

=====  =======  ============================================================================
Cycle  Stage    Work
=====  =======  ============================================================================
0      input    Beat and sideband registered. The flow number addresses the carry SRAM read.
1      lookup   Both nibbles of 32 bytes looked up in the three offsets' masks, ANDed per
                offset. Carry read data captured.
2      filter   Offsets ANDed across positions and with the carry's partial masks, giving
                32 x ``N`` candidate bits. New carry state formed, written and forwarded.
3      count    Candidates counted at each position.
4      prefix   Prefix sums of the counts in four blocks of eight positions, and each
                block's total.
5      base     Each position's first rank and the beat's hit count.
6      pick     Slots 0 to 3 take ranks 4k to 4k+3 in the beat's k-th pick cycle.
7      select   Each slot takes the 12 bytes ending at its position from the held bytes and
                the beat, and hashes one to three of them with the bucket into a table index.
8      request  The request register drives the literal SRAM's address pins.
9      read     Literal read data captured beside the macro.
10     compare  Length-masked exact compare, backward from the hit.
11     output   Up to four records in the partition's output register.
=====  =======  ============================================================================

The stages sit where they do for these reasons:

- Every partition port is registered inside the partition, so cycle 0 only
  registers. The flow field drives the carry SRAM's read address from that
  register, and the data is ready one cycle later.
- Each of the 96 ``N`` mask flops drives all 32 positions across the filter.
  This fanout is wire-bound, so the lookup has a cycle to itself.
- The carry read data arrives 240 ps (est.) into cycle 1 and is captured at its
  end. The carry loop, from a beat's new state to the next beat of its flow, is
  closed inside cycle 2.
- Ranking is a prefix count over 32 ``N`` bits, the deepest logic after the
  lookup, so it takes three stages that each read only registers.
- The pick is the only stage that holds for a beat with more than four hits,
  so the stages before it hold with it and the stages after it keep running.
- The 43-to-1 byte selection and the hash end in a request register, and the
  wire from it to the literal SRAM's address pins, 60 to 80 um away, has a
  cycle of its own.
- Read data is captured in cycle 9 by flops in the confirm channel beside the
  macro pins, and the compare in cycle 10 works from those flops.

Records reach the output register in cycle 11, against the specification's 12,
and the spare cycle is kept for timing repair. A cycle added between the carry
read and the filter widens the carry forwarding by one beat. A cycle added
after the pick brings four more records to the top's queue, and the queue
reserve has room for one such cycle (see Top).

Stalls
------

Three causes hold the lane, and each comes from a register:

- A beat with ``h`` hits holds the pick for ceil(``h``/4) cycles. The hit
  count is registered at the end of cycle 5, so the pick knows its length
  before it starts. Stages 0 to 5 hold with it.
- The top's room signal is registered at the partition's input. While it is
  low the pick takes nothing, stages 0 to 5 hold, and stages 7 to 11 drain.
- A ring access to a literal copy takes that SRAM's port for one cycle. The
  ring node holds each word three cycles, so the access is known in advance
  from the node's registers. Stages 0 to 9 hold for the cycle, and stages 10
  and 11 pass a bubble.

The hold signals drive the enables of each stage's clock gates, never a
multiplexer enable broadcast to the stage's flops. The SRAMs keep their clocks
and chip enables (gating ``ce_in`` gives X in the kit model), so a held stage
keeps its own read data by repeating the read at its held address or in a
one-entry hold register.

While the lane holds, the input stage lowers ``lane_ready``. The ready passes
the partition's and the spine's registers on its way to the source, and beats
return through the spine's register. After the partition lowers
``lane_ready``, four beats can still need a place. They are the one in its
port register, the one in the spine's register and two transfers made while the
spine's copy is still high. The input stage's skid buffer holds four beats, and
``lane_ready`` stays high only while the skid will be empty.

Carry state and forwarding
--------------------------

A flow's carry state is 124 of the 128 bits of its two register-file words.
It holds the partial masks ``M1(X[-1]) & M2(X[-2])`` for position 0 and
``M2(X[-1])`` for position 1 (``N`` bits each), the flow's last 11 bytes and
the held-byte count ``c`` (0 to 11, 4 bits).

After a beat of ``n`` bytes the new masks are ``M1(X[n-1]) & M2(X[n-2])`` and
``M2(X[n-1])``. For ``n`` = 1 the term ``M2(X[-1])`` is the old position-1
mask, so the update needs no lookup of a held byte. A ``sop`` beat clears
``c``. The filter replaces a partial mask by the set of shorter buckets where
``c`` says the byte is missing, and a compare that would reach past the held
bytes fails, so nothing is matched against bytes before the flow's start. A reset flop for each of the 128
flows marks whether it has been opened.

A beat reads its flow's state at the end of its cycle 0 and uses it in cycle 2.
The beat one ahead of it computed its new state in the previous cycle. The beat
two ahead writes at the edge after the read, and the beat three ahead writes at
the same edge as the read, which returns the old word. The filter therefore
keeps the new states of the last three beats with their flow numbers and takes
the youngest one whose flow matches, and otherwise the SRAM data. Back-to-back
beats of one flow never stall. A uniform hold of stages 0 to 5 keeps these
distances.

Buckets, hash and the literal table
-----------------------------------

Each bucket owns a slice of the 256-entry table. With ``K = ceil(log2 N)``
the slice is ``256 / 2^K`` entries, a power of two, and the index is
``{bucket, hash}`` with no arithmetic. Eight buckets get slices of 32 entries.
From 9 to 16 buckets the slices are 16 entries and ``16 (16 - N)`` entries stay
idle, so a table with 12 buckets holds at most 192 literals.

Each bucket hashes its last one, two or three bytes, as set for the bucket.
Literals of one or two bytes go in buckets of their own length, with all-ones
masks at the offsets they lack, so a preceding byte never changes their index. The table compiler resolves collisions with the seed or the bucket
assignment. The entry and hash are defined in the Llanberis-MPM interface,
Matching and Literal entry.

Top
---

The spine holds the lane boundary registers, the ring node and its crossings,
four match queues, the merge, the rule lookup and the output queue. Each lane
queue holds 64 lane records of 23 bits and takes up to four a cycle.
The room signal for the lane is a register in the spine, and it is low while
fewer than 32 entries are free. The reserve follows from the loop:

- A pick loaded at the end of cycle ``p`` passes select, request, read,
  compare and the partition's output register in cycles ``p+1`` to ``p+5``.
  The records go from the partition's match port straight into the queue, at
  the end of ``p+5``.
- The room register loads at the same edge, from the count that includes the
  records written then. It drives the partition's ``match_ready`` directly. If
  it falls at the end of cycle ``q``, the partition's room register sees it in
  ``q+2``, and its clock gate stops the pick of that cycle.
- Picks loaded at the ends of ``q-4`` to ``q+1`` are therefore not counted
  when room falls. That is six cycles of four records, 24 records, which the
  partition delivers from cycle ``q+1``, the first in which its
  ``match_ready`` is low.
- Room was high one edge earlier with at least 32 entries free, and at most
  four arrive a cycle, so at least 28 are free when it falls.

The reserve leaves 4 entries spare, enough for one more register on the loop
(a spine register on the records or on the room signal, or a spare pipeline
cycle after the pick), which costs four. The other 32 entries absorb eight
beats of four records while the merge works through them.

The merge takes one lane record a cycle, round robin over the non-empty
queues. It reads both rule SRAMs at ``{group, id}`` and emits one record
for each valid slot. A match with both slots valid holds the merge for a second
cycle, and so does a ring access to a rule SRAM. The block's sustained rate is
one record a cycle, while four lanes can deliver sixteen. The queues take up
bursts, and their room signals slow the lanes when they fill.

The last stage is a two-entry buffer at the east end of the channel between
``u_lane2`` and ``u_lane3``, beside the ``match_*`` pins. Its load enable is
the live ``match_ready``, because a registered ready would replace a record in
the cycle the sink drops ready and send one twice when it rises. ``match_valid``
and ``match_data`` come from the buffer's registers. When ``match_ready`` stays
low, the queues fill, the picks stop and the lanes lower ``lane_ready``.

Ring
----

Ring words enter at ``ring_in_*`` on the west edge, cross into ``clk`` through
a four-entry Gray-pointer FIFO in the spine, pass the nodes of lanes 0 to 3 and
the top, and leave through a second FIFO at ``ring_out_*`` on the east edge.
Inside the block the ring runs on ``clk``, so each partition has one clock. A
word may enter every ring cycle, 6.25 core cycles. Each FIFO then holds at most
the words of its synchronizer delay, up to three ring cycles, and four entries
cover it. Broadcast writes reach every lane and every copy named in the index,
so the literal table loads in 1,024 ring words.

Clocks, resets and modes
------------------------

The core clock ``clk`` has a period of 0.640 ns and reaches every partition
and the spine. The ring clock ``ring_clk`` has 4.0 ns and stays in the spine,
at the ring ports and the ring sides of both FIFOs. Both run at 10 ns in scan
shift. The clocks are asynchronous. Uncertainty is 20 ps for setup and 8 ps
for hold. Crossings are bounded with ``set_max_delay -ignore_clock_latency``
and ``set_false_path -hold``, never with clock groups. Clock gates are the kit's
ICG cell behind ``mpm_clock_gate``, with the test enable on ``scan_en``. The
modes are ``func`` and ``shift``, set by case analysis on ``test_mode`` and
``scan_en``.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
synchronized into both clocks, so the spine has four synchronizers. Every other
flop resets synchronously, because the kit's scan flops have no reset pin, and
only control state is reset. A synchronizer's first two flops clear as soon as
its pin falls, at any phase of the clock. Their output would reach some of the
flops behind it in that cycle and not others, for example the 64 data flops at
``ring_out`` that the bypass select steers, or the pointer flops of a FIFO
whose other side keeps running. Two plain flops of the same clock therefore
follow each synchronizer, and only their output drives synchronous resets and
the bypass select. A reset then holds its logic from the third or fourth edge
after the pin falls, and releases it at the fifth or sixth edge after the pin
rises.

Each side of both FIFOs, with its pointer synchronizers, is reset by either
reset. A reset of one domain therefore flushes both FIFOs, and a word in flight
is lost and never replayed. ``ring_out_valid`` is reset by the ring reset
alone, so words keep passing round a core in reset. The bypass passes them as
the five nodes would pass them untaken (Llanberis-MPM interface, The ring),
so a word for the following block on the chip's ring still reaches its node
there, and one for this block reaches none. The partitions get the core reset
as a synchronous ``rst_n`` from the spine. The behaviour of each reset is
specified in the Llanberis-MPM interface, Resets.

The minimum length of each reset is 16 ns. A reset pin may change at any phase
of either clock, and the FIFO flush sets the length:

- The ring side clears its pointers by the fourth ring edge after the pin
  falls, up to 16 ns. The core side then needs three core edges, two to carry
  the zero through its pointer synchronizer and one for the bound on the
  crossing, and it keeps its reset for more than three core cycles after the
  pin rises. Four ring cycles, 16 ns, cover this order.
- In the reverse order the core side clears by its fourth edge, 2.56 ns, and
  the ring side sees the zero within three ring cycles, for which it keeps its
  reset after the pin rises. That needs only 2.56 ns.
- 16 ns are 25 core cycles, more than the 18 cycles a ring word spends between
  the FIFOs, so no word still in the lanes passes a ring reset.

Test
----

Every flop is a mux-D scan flop except the eight clearing flops of the reset
synchronizers. Chains hold at most 300 flops of one clock domain and never end
on a synchronizer's first stage. They are stitched by location after the first
global placement, through 30 um tiles in a serpentine, taking the flops of each
clock-gate branch in a tile together, so that few shift paths cross between
branches of different insertion delay. Each chain starts and ends at an
ungated flop beside its own scan ports, so that the functional-mode paths
between a chain's ends and its ports stay short, and the run cut from the
serpentine lies between them. Each partition's chains reach top ports
directly.

The chain count follows from the flop count and the 300-flop limit. We first
expected about 10,000 flops a lane and 34 chains; the lane has 13,440 registers
and the stitch by tiles gives it 48 chains of at most 300 flops. The top has
its core-domain chains and one or two for the ring domain. A
shift at 100 MHz loads 300 flops in 3 us.

Each level has one memory BIST controller for its own SRAMs, running March C-
at speed in the functional mode and started and read over the ring. A march
makes 10 accesses a word, so a literal copy takes about 2,600 cycles and a rule
SRAM about 20,500. BIST is offline, and the drain before it and the state it
leaves are given in the Llanberis-MPM interface, Memory BIST.

Floorplan
---------

A partition is square and sized for 56% utilization, counted as standard-cell
area over the core less macros and their 2 um halos.

- The six macros with halos block 4 x (20.72 x 88) + 2 x (12.36 x 37.6) =
  8,220 um2.
- A side of 165 um leaves 27,225 - 8,220 = 19,000 um2, which holds 10,640 um2
  of cells at 56%, 0.148 um2 a cell.
- About 10,000 scan flops at 0.365 um2 and 62,000 other cells at about
  0.12 um2 make 11,100 um2 (est.), which would give 167 um.

We plan 165 um and fix the side from the first synthesis's cell area, rounded
so that mirrored copies keep their pins on the top's tracks.

The partitions are mirrored 2x2 around the spine, ``u_lane0`` north-west in
R0, ``u_lane1`` south-west in MX, ``u_lane2`` north-east in MY and ``u_lane3``
south-east in R180. In its own coordinates each one faces the spine with its
east edge, and its north edge is an outer edge of the block.

The block is 2 x 165 + 12 = 342 um high with a 12 um channel between north
and south partitions. At 1.2:1 it is 410 um wide, leaving a spine of 80 um.

Inside the partition the input stage and both carry SRAMs sit at the spine
edge, and the filter in the middle. The four literal SRAMs have all their pins
on one long side, and lying flat they would need 2 x 84 + halos = 172 um on an
edge of 165 um. They therefore stand upright along the north edge as two
facing pairs. The west macro of each pair is placed MY so that both pin sides
face a confirm channel of 15 um between them, which opens south towards the
filter and holds the read capture flops. A pair is 2 x 16.72 + 15 = 48.4 um
wide. The two pairs stand back to back, with only their halos between them,
and the east pair is flush with the core's east edge, so no SRAM turns its
back to rows of logic. Logic placed behind an SRAM reaches its pins only over
the SRAM, on M5 and the third of M6 outside the bands, which is where the
first layouts overflowed (runs/mpm_lane_back_to_back.rst). The north-west
corner takes the filter, rank and pick. The macros obstruct M1 to M4 only, so
M5 and M6, with the reserved bands, pass over them.

Every signal pin of the partition lies on its spine edge, on M4, south of the
literal SRAMs. There
are 504 functional pins (274 lane, 97 match, 130 ring, ``rst_n``,
``test_mode``, ``scan_en``) and two a scan chain, 601 at 48 chains. They stand
on M4 between 2.1 and 81.7 um from the south edge, south of the literal
SRAMs: 1,658 M4 tracks, 829 sites at one pin on every second track, of which
the pins use 72%. The clock
pin is at the corner nearest the block centre, so the four copies are
equidistant from the spine's clock root.

A third of the partition's M6 tracks lie in reserved horizontal bands that
carry no partition wire or strap. The partition's LEF obstructs M6 only outside
them. There are eight bands, one in the middle third of each eighth of the
partition's height, 111 tracks each, 888 of the 2,654 M6 tracks. The top wires
that cross the west column are the lane inputs and ``ring_in``, 4 x 274 + 65 =
1,161 wires, against 2 x 888 = 1,776 reserved tracks, a use of 65%. The block's west pins line up with the bands.

The spine is 80 um wide. The two rule SRAMs stand upright side by side at
mid-height, facing each other across the merge (the west one MY). That takes
20.33 + 15 + 20.33 = 56 um and leaves a 12 um column on each side for the lane
boundary registers and the wires to the partitions. The spine's lane-input
registers stand along its west side. Each west input reaches its register
through a chain of three buffers in that strip. The wire across the partition
stays whole, and without the chain its hold check, which counts from the
reference register's early clock against the port register's late one, missed
by 26 ps at FF. ``match_*`` and ``ring_out_*``, 131 pins,
leave at the east end of the channel between ``u_lane2`` and ``u_lane3``,
where 12 um offers 187 M6 and 250 M4 tracks. Clock, reset, test and scan pins
are on the north and south edges of the spine.

The top's cells, about 9,000 flops and 13,000 others, need about 4,600 um2
(est.). The spine and channels offer 31,300 um2 less 8,300 um2 of rule SRAMs
with halos, so the top is at about 20% and its width is set by the block's
aspect ratio. Partitions route on M1 to M6, the top routes signals up to M7,
and M8 and M9 carry power only. The floorplan check in CI holds the placed
design to these figures.

Power grid and IR
-----------------

The partition has M1 and M2 rails, M5 vertical and M6 horizontal straps, and
its supply pins on M6. M5 pairs stand 3.24 um apart, and every row end (the
core's sides and each SRAM's halo) has a pair of its own, because a rail fed
from one side only drops the most. The M6 straps stay out of the reserved
bands, with three pairs in each stretch between bands, one beside each band and
one in the middle, so that M5 reaches M6 within a few microns even under a
band. The carry SRAMs, which draw the most current for their width, have M5
pairs every 1.08 um of their own.

The top has M1 and M2 rails, M5 and M6 straps every 5.4 um in the spine, M7
straps over the whole block, and M8 and M9 meshes. Bumps stand at 50 um pitch
in a VDD/VSS checkerboard centred on the die, 28 a rail, each a 20 um pad over
the M9 straps of its rail.

Static drop is linear in load current, so the limit of 3% at 1.25 times virus
power is 3 / 1.25 = 2.4% at virus power, which is what sign-off computes, at
the typical corner's 0.70 V, where it also measures the power. The
drops of the two levels add, and we share them out:

=========  =====  =============  =================================================
Level      Share  At 0.70 V      Path
=========  =====  =============  =================================================
Partition  0.8%   5.6 mV         supply pads, M6, M5, vias, M2 and M1 rails
Top        1.6%   11.2 mV        bumps, M9, M8, M7, to the partitions' supply pads
=========  =====  =============  =================================================

Partition supply pins
~~~~~~~~~~~~~~~~~~~~~

The analysis joins a hardened block's whole current to one node, tied without
resistance to the centre of each of its supply pin shapes. With whole M6
straps as pins, each lane's current entered at the middle of every strap and
ran along M6 to the nearest M7 landing, up to 6 um at 0.91 ohm/um, while the
partition's own run fed the same straps as ideal sources along their whole
length. The top's run of the first full layouts read 19.7 mV (VDD) and
23.1 mV (VSS) at those nodes, and half of it was that M6 (run top_whole6).

The partition's supply pins are therefore pads, one on each M6 strap under
each of the top's M7 straps of its net. The partition's run then counts its M6
from the landings, and the top's run draws the current where it enters. The
pads stand every 2.7 um a net, VDD and VSS 1.35 um apart, and the top's M7
straps are symmetric about the block's centre line, so the pads of all four
copies land:

- A west partition's origin is the die's west edge, so its pads lie at the
  top's x. An east one is mirrored, so a pad at x lies at 419.634 - x, and the
  straps must be symmetric about x = 209.817 um.
- VDD straps at 209.817 mod 2.7 = 1.917 um plus multiples of 2.7 um, and VSS
  straps 1.35 um on, are symmetric about that line, because 2 x 1.917 =
  3.834 = 419.634 - 154 x 2.7 and 2 x 3.267 = 6.534 = 419.634 - 153 x 2.7.
- Mirroring in y (MX, R180) moves the pads with the straps they stand on, and
  the M7 straps span the die, so y needs no rule.

The top reads the pads' pitch, width and positions from the partition's
abstract, builds its M7 straps from them, stops where they are not symmetric,
and checks after building the grid that each of the 12,600 pads of the four
copies lies under a strap of its net.

Top grid
~~~~~~~~

At the measured virus power (525.4 mW for the block, 121.9 mW a lane, runs
top_whole6 and lane_whole9, 35% over the 390 mW first planned) a rail carries
750 mA, 26.8 mA a bump. Sign-off prices M7 to M9 at 0.401 ohm a square, V6
and V7 cuts at 8.2 ohm and V8 cuts at 6.3 ohm.

- M8 (horizontal) and M9 (vertical) straps are 2.0 um wide, the widest that the
  rules allow, and VDD and VSS alternate with the least spacing, 1.0 um, so a
  rail has a strap every 6 um on each layer. Each layer is then a sheet of
  0.401 x 6 / 2 = 1.2 ohm a square for each rail, against 2.5 with the first
  1.6 um straps every 10 um.
- A bump's pad covers three straps of its rail, fed at the pad's centre and
  8 um above and below it, so the current enters over a disc of about 8 um.
  Each bump serves 147,520 / 28 = 5,270 um2, a disc of 41 um. With the load
  spread evenly, the drop from the pad to the edge of that disc is
  I x R / (2 pi) x (ln(41 / 8) - 1/2) = 26.8 mA x 1.2 / 6.28 x 1.13 = 5.8 mV,
  an upper bound, since the meshes of both layers and the neighbouring bumps
  share the load. The first mesh gave twice that.
- A V7 array at each M7 and M8 crossing and a V8 array of about 17 x 17 cuts
  at each M8 and M9 crossing, well under 0.1 ohm, add little.
- M7 straps are 0.544 um wide every 2.7 um a rail, 0.74 ohm/um, a sheet of
  2.0 ohm a square along y for each rail beside M9's 1.2. A partition has
  1,575 VDD pads and draws 174 mA, 0.11 mA a pad, and no pad is more than
  3 um from an M8 crossing along its strap: about 0.1 mV on M7 and in the V6
  array of about 24 cuts under each pad.
- The spine's cells reach M7 through M1 and M2 rails, M5 straps every 5.4 um
  and M6 straps every 5.4 um, as the partition's cells do through its own grid.

We plan for a top drop of at most 1.4%, with margin on the 1.6% share. With
the flow's own grid analysis, the bumps as sources and the instance power of
run top_whole6, the rebuilt top read 4.3 mV (0.62%, VDD) and 4.5 mV (0.64%,
VSS) at its worst pins, leaf clock buffers in the spine's west strip, and 1.9
and 1.8 mV at the partitions' nodes (est.).

The first grid's VSS read about 40% worse than its VDD: the worst VSS pins
stood in the spine's east strip (239.8, 144.2), 32 um from the nearest VSS
bump and 19 um from a VDD one, the checkerboard's luck at that spot, which a
mesh of 2.5 ohm a square turned into 4 mV. With the denser mesh both rails read
within 0.2 mV of each other.

Partition grid
~~~~~~~~~~~~~~

At 121.9 mW a lane, 174 mA over 28,840 um2, 6.0 uA/um2 on average. The pads
leave no point of an M6 strap more than 1.35 um from a landing: with 25 straps
a rail each carrying 7 mA, 0.041 mA/um, the M6 between pads drops
0.041 x 0.91 x 2.7^2 / 8 = 0.03 mV. With pads every 10.8 um the lane read
0.92% (VDD) and with every 5.4 um 0.68% (est., the flow's analysis with the
instance power of run lane_whole9), against 0.61% when its straps were ideal
sources. Sign-off read 0.53% with pads every 5.4 um (run lane_whole10). The
lane's worst pin is a clock buffer, ``clkbuf_3_4__f__014216_`` at
(109.4, 31.6), where the gated branches of the filter meet. Hot spots found by
the virus run are cleared with added straps and vias and by spreading clock
buffers, and each fix is recorded in runs/ with its drop and the slack of
nearby paths, before and after.

Timing budgets
--------------

Sign-off counts port budgets from the mean clock arrival at the registers.
The figures below are after 20 ps of setup uncertainty, with clock-to-output
and setup from the kit's SS tables (est.).

==========================  ===========  ==========================================================
Port                        Outside      Inside
==========================  ===========  ==========================================================
``lane_*`` in               260 ps       360 ps less 35 ps setup, about 325 ps for up to 250 um
``match_data``, ``_valid``  350 ps       270 ps less about 100 ps clock-to-output, about 170 ps
``match_ready`` in          350 ps       270 ps less setup, about 235 ps to the buffer's enables
ring ports                  1.8 ns       2.18 ns of the 4 ns ring cycle
partition ports             320 ps       320 ps, half the period on each side
partition match outputs     400 ps       240 ps, the cycle-11 register to the pin
scan ports, functional      100 ps       top: idle in functional use, a token budget
scan inputs, functional     290 ps       partition: the token, the spine's wire and 25 ps
scan outputs, functional    320 ps       partition: the token, the spine's wire and 23 ps
all ports, shift            4 ns         6 ns of 10 ns
==========================  ===========  ==========================================================

- A partition's scan output runs up to 140 um through the spine to its port at
  the die's north or south edge. The top puts a BUFx8 beside each partition
  scan output pin, so that the partition's port buffer drives a short wire.
  Flat timing still reads these functional-mode paths within a few ps of
  their token budget (``runs/mpm_flat_timing.rst``).
- The flow's timer and sign-off's count an output's budget from different
  arrivals of its reference register under on-chip variation: the flow's
  timer from the early arrival, sign-off's from the late one, about 67 ps
  apart at SS for the spine's registers. The flow and the flat check therefore
  read output paths more pessimistically than sign-off, up to about 50 ps on
  the lanes' scan outputs.

- A lane input crosses 169.8 um of a west partition on a reserved M6 band, where
  no repeater can stand, so the chip's driver drives it alone. With 0.176 fF
  and 11.9 ohm per um, that is about 29 fF and 22 ps of wire. The driver takes
  about 90 ps, and a repeater and up to 85 um in the spine about 50 ps, about
  160 ps in all (est.), half the budget.
  The first buffer of each input's hold chain stands at its port's height,
  where the wire leaves the partition, since the placer's spread of up to
  13 um along the strip took the longest wire's edge over the 320 ps slew
  limit (``runs/mpm_top_close.rst``).
- The output buffer sits beside the ``match_*`` pins, so its paths are short.
  ``match_ready`` fans out to about 130 load enables through a small buffer
  tree inside its 235 ps.
- That estimate left out what the clock's derates cost a port path, which
  gets no common-path credit: against a tree of about 550 ps at SS and 320 ps
  at FF, 5% each way took 72 ps of the 290 ps at SS in layout ``top_full12``,
  and at FF the load enables' hold needs about 64 ps of the path, which is
  some 150 ps at SS. The live ``match_ready`` is therefore the top's binding
  path. The hold repair puts its buffers where the fast corner needs them,
  some on branches that only the setup-critical enables use; a threshold ECO
  on the routed top (below) takes them back down where hold allows.
- The specification clocks the scan ports in shift only. In functional use
  they are idle, and sign-off takes no budget of 0 on a timed port, so the
  top gives them a token 100 ps. They run from the top's ports to the
  partitions' pins with no spine register. A partition's scan port counts the
  token and the spine's wire, with some 25 ps in hand. At SS the spine's wire
  read up to 197 ps from a partition's scan output pin and 165 ps to a scan
  input pin (``make scan-port-delays`` on layout ``top_full31``), so outputs
  get 320 ps and inputs 290 ps. The partition's side of an output is then
  300 ps, where its chain end, beside the pin, needs about 240 ps from the
  registers' mean (``lane_full22``). Before the views gave the partitions'
  mean clock arrival, the inputs also counted the spine's later clock
  (280 ps), and the outputs only the token, which flat timing missed by
  41 ps. The whole path is timed by the flat timing across both levels.
- Top and partition meet register to register, and the partition's own port
  budgets give each side 320 ps. Each level applies the 20 ps setup
  uncertainty to its own side, so a flat path has 620 ps for 2 x 300 ps.
- The top's registers are balanced to the partitions' mean register arrival. Skew is
  at most 60 ps within a partition and 120 ps across the hierarchy, measured by
  our flat timing script.
- At most 32% of cells are SLVT. The measured share, slack and skew of each run
  are in runs/.

Clock trees
-----------

Each level's tree is built once the cells are placed, with our own settings
rather than the stock ones:

- LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``, a ``BUFx24`` root), so that
  the insertion delay is short and tracks between corners. Clock wires are
  priced as M5, where the trunks are routed; the platform's figure is about
  2.7 times the M5 resistance.
- Leaf clusters of at most 16 sinks within 30 um, and a skew bound of 25 ps.
  Sign-off holds each port register within 32 ps (5% of the period) of the
  mean arrival, and the routed lane added about 5 ps to the tree's own skew.
- The SRAMs' clock pins are taken off the net before the tree is built, since
  the builder would give the macros a tree of their own that ran well ahead of
  the registers. Afterwards each gets a buffer of its own beside it, driven by
  the same net as the nearest leaf buffer of its clock, so that it is clocked
  near its leaf's registers. Hung on the leaf net itself, an SRAM's pin and
  wire had slowed that leaf's edges to 139 ps. The pins still spread more
  than the registers: in ``lane_full20`` the literal SRAMs' clock pins arrive
  from 229 to 386 ps at SS and the flops from 292 to 334 ps (``make
  clock-insertion``), and sign-off times each SRAM path with its own arrival.
- At the top, the partitions' clock pins carry their insertion delay in their
  timing views, and the tree delays the spine's registers to match it. The
  delay that the views give is the mean arrival at the partition's registers,
  not its latest clock sink, because both levels count their port budgets from
  the mean. Written as it comes, the view gave 406 ps at SS, where the lane's
  13,440 registers average 333 ps, and the spine then ran about 70 ps behind
  the lanes, so that flat timing missed where each level alone met. The view
  step measures the mean at each corner on the routed lane and moves the
  view's ``max_clock_tree_path`` tables to it, rise and fall, keeping their
  slew dependence.
- The port budgets count from the registers' mean arrival, so the constraints
  are read again once the tree stands, and timing is repaired then.

Routing and hand-off
--------------------

Detailed routing runs on M2 to M6 in the partition and M2 to M7 at the top.
The partition's router leaves about 200 violations at clusters of six- and
seven-input and-or cells, whose pins stand too close together, many of them in
the reserved bands where the cells have no M6 above. A repair step gives the
cells under each violation a free site on each side, legalizes, rips up the
nets that moved or took part and routes again; one round has cleared them in
every run so far. Output ports and scan inputs that share a net with logic,
as the stitched scan ports do, get a buffer of their own after the repair that
follows the tree. In the partition a lone buffer on a port's net counts as
the port's own only within 10 um of the pin, so that the top sees a strong
driver at every output pin; at the top ``match_ready`` gets one as well.

On the partition a timing ECO follows: the routed wires are extracted, and
setup repair may only swap cells between thresholds, which share footprint
and pin shapes in this kit, so no wire moves; hold buffers that a swap calls
for are placed and routed with the nets of every moved cell. The stock
swaps cost hold at the top, whose last misses are port paths as tight for
hold as for setup, so the top has an ECO of its own: one threshold swap at a
time on the cells of the paths short of a margin at the slow corner, kept
only where every hold path through the cell keeps 3 ps at the fast corner.
The flow's extraction reads the west inputs' port wires faster than
sign-off's, so those paths are worked to a wider margin
(``runs/mpm_top_close.rst``). Ahead of that ECO, the trees behind ``scan_en``
and ``test_mode``, which the functional constraints hold, are timed in the
shift mode on the extracted wires with both ports free, repaired alone and
routed again (``runs/mpm_scan_enable.rst``).

The partition's hand-off views come from its routed database: the LEF abstract,
which obstructs M6 only between the reserved bands, Liberty at SS, TT and FF
written one corner a session from the extracted wires and from constraints
without drivers, and the netlist, SPEF, SDC and GDS. The top is built on these
views, and its GDS takes in the partition's. ``make views`` writes both levels'
views.

Late change after release 1.1
-----------------------------

The first change after release 1.1 gives the top's control table a status
register (register 2, specified in the Llanberis-MPM interface, Top status).
It is a functional change to the top alone. We make it as an ECO on the
released layout, so that the closed timing, clock tree, grid and placement
carry over, and the partition stays as released.

Status register
~~~~~~~~~~~~~~~

The six sticky bits, their set and clear terms, the drained flop and the read
multiplexer's new input sit in the top's ring node in the spine. The events
are registered where they arise: a room-low flop beside each lane queue, a
drop flop in the merge, and the held flop beside the output buffer at the east
edge. Each registered event sets its bit a cycle later, which is why an event
in cycle ``t`` shows only in reads from ``t+2``. The drained term is formed
from valid registers that the spine already has and is registered in the node.
The change has 13 new flops in all. No port, pin, SRAM, clock, reset or
partition changes.

Top drained covers the top alone. Software therefore waits for every lane's
busy bit before it polls top drained, and the interface (Reloading the tables)
shows that a record still leaving a lane then is in the top's term 1 to 13
cycles before any later ring word can read it.

The held event cannot be timed to the spine. ``match_ready`` arrives at its
east-edge pin 350 ps into the 640 ps cycle, which leaves 290 ps, 270 ps after
the setup uncertainty and about 250 ps after a flop's setup. The ring node
stands 165 to 205 um from the pin. At about 1.32 ps/um for repeated wire at SS
(est.) that is 218 to 271 ps of wire, and the gate with ``match_valid``, the
set term and the flop's input add about 40 ps, 258 to 311 ps in all. The ECO
moves no cell to shorten it, and a branch that long would also load the top's
binding port path (see Timing budgets). Registered beside the output buffer,
the event reaches its flop over a few microns, and the flop's output has a
whole cycle, more than 500 ps, for the same wire to the node. The ECO takes
the held flop's inputs where they add no load to the ``match_ready`` and
``match_valid`` port paths, and sign-off reports both paths before and after.

ECO on the routed top
~~~~~~~~~~~~~~~~~~~~~

Release 1.1's RTL, bench and layout scripts stay as they are, so that
``make`` rebuilds its routed top database from the tree's own files. The
change to the RTL and the bench stands as patches in ``eco/``, which ``make``
applies to a copy in ``build/eco``. The ECO starts only once the rebuilt
routed DEF equals that of layout ``top_full35`` byte for byte, on partition
views that equal those of ``lane_full25`` (``flow/mpm/release_1_1.md5``). The
ECO is a script of five stages on that database
(``flow/mpm/eco_status.tcl``), which writes release 1.2's top into a folder
of its own, and release 1.2's top has a sign-off configuration of its own
(``signoff/mpm_eco.toml``) with the same limits:

#. Netlist edit. The script finds the registers and nets that the change joins
   by query (each queue's room register, the merge's pop and tables valid,
   the output buffer's head valid and ``match_ready``, the valid registers of
   the drained term, the node's control decode and read multiplexer), and
   adds, removes or reconnects the cells that the change needs. The
   equivalence checker proves the edited netlist equal to the changed RTL.
#. Placement. New cells go into free sites beside their connections. Fill is
   taken out only where they go, and no cell of the release moves.
#. Clock and scan. The new flops are mux-D scan flops on a ``clk`` leaf with
   no clock gate between it and the root, found by querying the clock
   network, the leaf of the nearest release register on such a leaf. They
   join ``clk`` chains only. A chain qualifies by its spare length, and of
   those the nearest takes the flop, so that the flops split across chains
   where one runs out of room. Every chain stays at or under 300 flops, with
   its ends unchanged. The script checks each new flop's domain and gating
   and every chain's length, and stops on a failure.
#. Routing. Incremental global and detailed routing of the touched nets only,
   then repair of setup, hold and slew on those nets alone.
#. Fill, extraction, reports, GDS and views, as in the release flow.

Stage 3 does not take the nearest leaf or chain. The nearest chain can be a
``ring_clk`` one, whose domain the new flops would break. It can lack room,
since the top's ``clk`` chains hold up to 293 flops and the change adds 13.
The nearest leaf can sit behind a clock gate that opens only for a ring word,
and a room-low flop there would miss its events (the Llanberis-MPM design
review, DR-28).

The ECO is checked as follows:

- Sign-off's frozen check holds the ports, pins, pin order, outline and
  placement of the base, and records the counts of cells added, removed,
  resized and moved and of nets rerouted. No release cell may move.
- Equivalence is proved against the changed RTL.
- The release's margins hold. Top setup at SS and hold at FF may be worse
  than release 1.1's by at most 2 ps, so at least +16.9 ps and +3.4 ps
  against ``top_whole21``'s +18.9 ps and +5.4 ps. Flat timing, the scan shift
  simulation through every chain, the IR sum and every other check pass at
  both levels.

Ranking the chains by spare length first, before distance, sent all 13 flops
into the one chain with 34 spare places, beside lane 0's queue, up to 330 um
from where they stand, and its longest link missed setup by 204 ps. Spare
length is therefore a condition, and distance decides among the chains that
meet it. The output-held path from ``match_ready`` meets setup at SS and hold
at FF against a clock leaf that comes early at SS and late at FF, as the
release's own ``match_ready`` paths do, so its cells and hold buffers are
SLVT, whose delay grows less from FF to SS. In RVT cells it could not hold
both margins. The counts, margins, chain lengths and port paths of the run
are recorded in runs/mpm_eco_status.rst.

Release 1.3
-----------

Release 1.2 put its new cells into free sites of the routed top, which changed
the base layers as well as the metal. Once a block's masks are made, a change
to it must be metal-only, and that needs spare cells that are already in the
base and a revision number that metal alone can change. Release 1.3 is
therefore a full build of both levels from synthesis. The status register
becomes part of the RTL and the bench, both levels gain islands of spare cells,
and the top gains a revision register. The function, ports, pins, outline,
power grid and partitions are otherwise those of release 1.2.

Release 1.2's RTL and bench patches are applied to ``rtl/`` and ``tb/``, and
its ECO stage and base checksums leave the tree. Release 1.2 is rebuilt from
its own commit (``9f8a0ff``), as release 1.1 is. The output-held event
register is now synthesized with the rest of the top, and the floorplan keeps
it beside the output buffer with the buffer's cells.

Revision register
~~~~~~~~~~~~~~~~~

Control register 3 of the top (table 3), which read 0 up to release 1.2, now
holds the block's revision (the Llanberis-MPM interface, Top tables):

============  =====  =============
Bits          Value  Field
============  =====  =============
``[7:4]``     1      major number
``[3:0]``     3      minor number
``[31:8]``    0      none
============  =====  =============

Release 1.3 reads ``8'h13``. A write does nothing, and no reset, BIST or mode
changes the value.

Each bit comes from a pair of tie cells, one TIEHI and one TIELO, inside the
wrapper ``mpm_revision_bit``, which joins the bit to the cell that gives its
value. The wrapper keeps both cells through synthesis, as the clock gate and
SRAM wrappers keep theirs. The eight pairs stand side by side in the spine
beside the ring node's read multiplexer. A metal-only change moves a bit's net
to the other cell of its pair and raises the minor number. Going from
``8'h13`` to ``8'h14`` moves bits 0 to 2, for example. The revision covers the
whole block, and a metal-only change to the partition raises it too. The bench
reads ``8'h13``, and the equivalence checker proves the tie cells equal to the
RTL's constant.

Spare cells
~~~~~~~~~~~

Each level has islands of spare cells so that no standard cell lies more than
30 um (Manhattan) from one. The islands stand on a checkerboard lattice: points
28 um apart in rows and columns, every other one taken. Every point of the core
is then within 28 um of a lattice point, which leaves 2 um for moving an island
onto free sites. The lattice covers every row that lies within 30 um of the
level's logic, channels included, and skips only macros and their halos. A
lattice point deep inside a macro is dropped, and any row area still out of
reach gets an island of its own. The rows around the logic are covered, and
not only the cells that global placement gives, because repair and the clock
tree add cells later in the same rows. The grid reaches into the channels
because the top cannot use a partition's islands:

- In the partition, both confirm channels hold islands, where the read
  capture flops and the compares stand, besides the open area. That makes
  about 25 islands.
- At the top, the spine and the channel between the north and south
  partitions hold islands wherever the top has cells, about 35 in all, with one
  placed first beside the output buffer at the east end, between ``u_lane2``
  and ``u_lane3``. The checkerboard puts more islands into the narrow spine
  and channel than their area alone would need, so the top's spare share is
  about twice the partition's. The release measured four times: 2.49% of the
  top's cells against 0.61% of the partition's (runs/spare_cells.rst).

An island contains:

=================================  ======================  =================================
Cells                              Count                   Use
=================================  ======================  =================================
mux-D scan flop, the design's own  2                       a new register
NAND2x1, NOR2x1, AND2x2, OR2x2     2 each                  logic
INVx1                              2                       logic, polarity
AOI22x1, OAI22x1                   1 each                  logic
XOR2x1                             1                       compare, parity
BUFx2, BUFx4                       1 each                  slew and setup repair, hold delay
tie-low and tie-high               as the fanout limit     the island's tied inputs
                                   needs, at least 1 each
=================================  ======================  =================================

An island ties 32 pins (30 gate inputs and the two flops' D pins). The inputs
of the NAND2, AND2 and AOI22 cells are tied high and all others low, 12 and 20
pins, so that at the tie fanout limit of 10 pins an island holds two tie-high
and two tie-low cells, and a third tie-low where it has ring_clk flops.

- Every gate input is tied, and every gate output is left open. The gates are
  dont_touch, so that repair neither removes nor resizes them.
- The spare flops are left free, because the tree builder stops at a
  dont_touch flop. Their clock pins join ``clk`` before clock tree synthesis,
  so each sits on an ungated ``clk`` leaf that the tree balances. D is tied
  low and SE is on ``scan_en``.
- The spare flops are stitched into the nearest chains of their clock, in the
  same location order as every other flop. They are shifted in test and count
  against the 300-flop limit.
- Islands within 30 um of the ring node's ``ring_clk`` logic hold two more
  flops each, on ``ring_clk`` leaves and stitched into ``ring_clk`` chains, so
  that a fix at the ring crossing can be metal-only too.
- The islands are placed after global placement and before detailed placement
  and scan stitching, and are fixed. Instances are named
  ``spare_<island>_<role>``.

Spare cells are counted apart from the function's cells. The equivalence
checker and sign-off's equivalence and RTL checks see the spare flops as
registers that no output observes. ``make check-spares``
(``scripts/check_spares.tcl``) measures at both levels the largest distance
from any standard cell to the nearest island, channel cells included, and
counts the islands' contents, the spare share of cells and area and each tie
cell's fanout. ``make spare-list`` lists every spare with its island and, for
a flop, its clock leaf and chain. The figures are recorded in
runs/spare_cells.rst.

A metal-only change takes the spares nearest to where it needs them:

- A gate's inputs are moved from the tie nets to their signals, and its output
  is joined to its loads. The tie nets are dont_touch like the gates, so the
  change clears that mark on the nets and cells it rewires.
- A flop has only its D and the functional loads of QN rewired. Its clock, SE
  and scan connections stay, and so does the chain.
- The revision's minor number is raised as above.

Release record
~~~~~~~~~~~~~~

No routed database or GDS is committed, so a metal-only change starts from a
rebuild of the release. Its metal is only good on the base that was released,
and a tool version or thread count that moves one cell by a site gives a
different base. The release therefore records what it built:

- ``flow/release.md5`` holds checksums of the routed DEF and the GDS of both
  levels, written by ``make release-record``. The GDS digests leave out the
  stream's timestamps, which change with every write.
- ``tools/README.rst`` keeps the tool versions and the pinned thread count.
- ``make release-check`` rebuilds the layout of both levels, compares it with
  ``flow/release.md5`` and stops on any difference.
- The metal-only change's frozen check keeps the base layers. No cell is
  added, removed, resized or moved, and the fill is unchanged. Timing repair
  in such a change works only with spare cells and wires.

Margins
~~~~~~~

Both levels are closed again from synthesis, and every target holds as in
release 1.2. Setup at SS may be at most 2 ps worse than release 1.2's, and
hold at FF must keep at least +3.4 ps at both levels:

=========  ===========  ==========
Level      Setup at SS  Hold at FF
=========  ===========  ==========
Partition  +11.5 ps     +3.4 ps
Top        +16.9 ps     +3.4 ps
=========  ===========  ==========

Flat timing, the IR sum, skew and every other check must pass at both levels.
The release's figures are recorded in runs/make_signoff.rst. The top's setup
goal was not held: its best layout reads +9.7 ps at SS, on ``match_ready`` into
the output buffer, and the goal stays open in ``signoff/pending`` with the
attempts in runs/mpm_release_1_3.rst.
