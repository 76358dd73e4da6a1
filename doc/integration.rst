Llanberis-MPM integration notes
===============================

Llanberis-MPM is a hard block of 419.634 x 351.540 um in ASAP7 that scans four
reassembled byte streams at 400 Gb/s each and emits one 64-bit match record a
cycle. The chip carries two copies, one per traffic direction, on one table
ring. Ports, tables and ring words are specified in the Llanberis-MPM
interface, and the structure, floorplan, clocks and power grid in the
Llanberis-MPM plan.

These notes are those of release 1.3 (runs/make_signoff.rst), a full build of
both levels from synthesis. Compared with release 1.2, it adds the status
register to the RTL, islands of spare cells to both levels and a revision
register to the top, so that a later change can be made in metal alone (see
Metal-only changes). The ports, pins, outline, power grid and partitions are
meant to be those of release 1.2, and the sections below say where the build
was compared with them.

The views come from ``build/mpm_lane/views/`` and ``build/mpm/views/`` of a
build of a clean checkout of commit ``71f2764`` by ``make signoff``. Its
layouts are ``lane_s13x`` (the partition) and ``top_s13g`` (the block), since
the build reproduced the digests of their routed DEF and GDS recorded in
``flow/release.md5``. Its whole sign-off runs are ``lane_whole30``, which
reads SIGNOFF PASS with 27 checks passed, and ``top_whole25``, which reads
SIGNOFF OPEN with 27 checks passed and the top's setup goal open (see Known
limits). Every figure in these notes is release 1.3's, from these layouts and
runs, unless it names an earlier release. Figures marked (est.) rest on the
kit's typical-only SRAM models or on the specification's estimated SRAM loads.

Releases 1.1 and 1.2 were built from commits ``9b81051`` and ``9f8a0ff``, and
runs/make_signoff.rst records their runs.

Outline and layers
------------------

The block is four ``mpm_lane`` partitions of 169.83 um square, mirrored 2x2
around a spine of 79.974 um, with an 11.83 um channel between the north and
south pairs. The origin is the south-west corner. Release 1.3's abstract
gives the same outline, and its routed top (``top_s13g``) has the M7, M8 and
M9 straps below, in width, pitch and count.

=======  ===================================================================
Layer    Use
=======  ===================================================================
M1, M2   cell rails and signals
M3, M4   signals, the partitions' pins on M4, and the ``ring_out_*`` pins.
         The SRAMs obstruct M1 to M4.
M5       signals, clock, supply straps and the north and south pins
M6       signals, clock, supply straps, the partitions' supply pads and the
         west and ``match_*`` pins. A third of each partition's tracks lie in
         eight reserved bands that carry the spine's wires across it.
M7       the spine's signals over the whole block, and VDD and VSS straps
         0.544 um wide every 2.7 um a rail
M8       power mesh of 2.0 um straps, VDD and VSS alternating every 3 um
M9       power mesh as M8, vertical, and the block's supply pins
=======  ===================================================================

The partitions route signals on M2 to M6 and the spine on M2 to M7. No layer
is left free. The abstract obstructs M1 to M9 over the whole outline, so no
chip wire crosses the block, and the chip reaches it through the pins on its
edges and the bumps on M9.

Pins
----

The west edge faces the reassembly buffers and the east edge, at mid-height,
the verify engines. Every pin is 0.256 um long, at the outline. The positions
below were given for release 1.1 from the abstract of ``top_full35``. Release
1.3's abstract (``build/mpm/views/mpm.lef``, from ``top_s13g``) gives the same
layers, edges and positions to the precision shown, so the pins are unchanged
in release 1.3. The two abstracts were compared only at these figures, not
pin by pin.

=================================================  =====  =====  ==================================
Pins                                               Edge   Layer  Place (um)
=================================================  =====  =====  ==================================
``lane_valid``, ``lane_ready``, ``lane_data``,     west   M6     y 7.2 to 344.3, in the bands of the
``lane_side``                                                    west partitions, each at the height
                                                                 of the partition pin it serves
``ring_in_valid``, ``ring_in_data``                west   M6     y 188.8 to 194.6
``match_valid``, ``match_ready``, ``match_data``   east   M6     y 170.4 to 181.1, in the channel
``ring_out_valid``, ``ring_out_data``              east   M4     y 170.4 to 181.1, in the channel
``clk``, ``rst_n``, ``scan_en``, ``test_mode``     north  M5     x 197.3 to 222.3, ``clk`` at 210.16
``ring_clk``, ``ring_rst_n``                       south  M5     ``ring_clk`` at 210.20,
                                                                 ``ring_rst_n`` at 197.34
scan ports of lanes 0 and 2                        north  M5     x 170.5 to 195.9 and 223.8 to 249.2
scan ports of lanes 1 and 3                        south  M5     x 170.5 to 195.9 and 223.8 to 249.2
scan ports of the top's chains                     both   M5     x 198.1 to 222.3, even chains north
=================================================  =====  =====  ==================================

Ports and budgets
-----------------

Every budget is the time outside the block, counted from the mean arrival of
the port's clock at the block's registers (see Clock insertion). Each side
takes its own 20 ps of setup uncertainty. The minimum budget of every timed
port is 0 ps, so an input may change right at the mean arrival, and an output
changes no earlier than it. The inside shares are derived in the
Llanberis-MPM plan, Timing budgets.

================================================  ====  =====  ============  ==========  =====
Ports                                             Dir   Pins   Clock         Functional  Shift
================================================  ====  =====  ============  ==========  =====
``lane_valid``, ``lane_data``, ``lane_side``      in    1,092  ``clk``       260 ps      4 ns
``lane_ready``                                    out   4      ``clk``       260 ps      4 ns
``match_ready``                                   in    1      ``clk``       350 ps      4 ns
``match_valid``, ``match_data``                   out   65     ``clk``       350 ps      4 ns
``ring_in_valid``, ``ring_in_data``               in    65     ``ring_clk``  1.8 ns      4 ns
``ring_out_valid``, ``ring_out_data``             out   65     ``ring_clk``  1.8 ns      4 ns
``scan_in``, ``scan_out``, chains 0 to 221        both  444    ``clk``       100 ps      4 ns
``scan_in``, ``scan_out``, chains 222 and 223     both  4      ``ring_clk``  100 ps      4 ns
``rst_n``, ``ring_rst_n``                         in    2      ``clk``       async       4 ns
================================================  ====  =====  ============  ==========  =====

- The constraints drive every input with ``BUFx4_ASAP7_75t_R`` and load every
  output with 10 fF. The lane inputs and ``ring_in_*`` cross 169.8 um of a west
  partition on M6, where no repeater can stand, so the chip's driver at the
  pin must be at least as strong as BUFx4.
- ``lane_ready`` and ``match_valid`` come straight from registers.
  ``match_ready`` reaches the output buffer's load enables in the same cycle.
- The scan ports are idle in functional use. They get a token 100 ps there
  because sign-off takes no budget of 0 on a timed port.
- In functional use the resets are asynchronous and need no timing outside.
  In shift ``test_mode`` hands them straight to the logic, and they are timed
  against ``clk``.
- Each ring budget assumes a register on the chip's side. Joined pin to pin,
  ``ring_out_*`` of one copy to ``ring_in_*`` of the other, the two budgets
  leave 2 x 2.18 ns inside for a 4 ns cycle, so the chip times that path with
  both copies' views.

Clock insertion
---------------

Figures are for the rising edge, from an ideal edge at the pin, on the
layouts of release 1.3, ``top_s13g`` and ``lane_s13x``. The block's views
state the earliest sink as ``min_clock_tree_path`` and the mean arrival at the
spine's registers as ``max_clock_tree_path``, which is what the chip's tree
balances against. The view figures below are those tables at 0 ps of
transition in ``build/mpm/views/``. We measured the arrival at every flop and
SRAM clock pin with both levels flat, midway between early and late as the
port budgets take it, with sta on the routed netlists and extraction of the
same layouts (``make clock-insertion``, both modes at three corners). The view
step takes each register's late arrival, which reads about 10 ps above the
midway figure at SS. The port budgets count from the spine's registers, which
the tree balances to the partitions' mean at SS (the Llanberis-MPM plan,
Clock trees).

============  ======  =============  ===========  ===============  ==========  ==========
Clock         Corner  View earliest  View mean    Flops            Flops mean  Spine mean
============  ======  =============  ===========  ===============  ==========  ==========
``clk``       SS      468.0          517.8        479.4 to 530.0   503.0       507.7
``clk``       TT      359.0          382.0        366.4 to 407.9   381.6       375.2
``clk``       FF      286.9          304.1        291.9 to 339.0   312.2       299.2
``ring_clk``  SS      265.8          283.0        273.3 to 284.3   276.4       276.4
``ring_clk``  TT      199.7          212.9        204.5 to 215.5   208.4       208.4
``ring_clk``  FF      161.6          173.0        165.1 to 176.3   169.7       169.7
============  ======  =============  ===========  ===============  ==========  ==========

All figures are in ps. The flat figures count 62,808 ``clk`` flops, 8,848 of
them in the spine, and 495 ``ring_clk`` flops, all in the spine.

- Each figure is the same in both modes: the shift runs of
  ``make clock-insertion`` gave the functional figures to the tenth of a ps
  at every corner. The clock path has no multiplexer, ``test_mode`` only
  selects the reset synchronizers' bypass, and ``scan_en`` opens each clock
  gate through its test enable without changing the cells on the path. The
  timer passes no clock through a gate whose test enable is held at 1, so
  these runs leave ``scan_en`` free, as the flat timing check does. The
  Liberty views are written in the functional mode and serve the shift mode
  too, whose constraints the views hold beside them (see Hand-off views).
- The 26 SRAM clock pins span 517.9 to 564.4 ps at SS, 391.5 to 433.0 ps at
  TT and 314.3 to 357.2 ps at FF, so in release 1.3 they come after the
  earliest flops at every corner. The view's earliest ``clk`` sink is
  therefore a flop and not an SRAM, and the column is no longer marked as an
  estimate. The views do not name that sink. We inferred it from the flat
  figures, where the earliest SRAM pin is 22 to 39 ps later than the earliest
  flop.
- The chip's registers that face these ports belong at the view's mean. The
  tree balances the spine to the partitions at SS, where the spine's mean runs
  4.7 ps behind the mean over all flops. At TT and FF it runs 6.4 and 13.0 ps
  ahead.
- A slower edge at the pin adds about 11 ps (SS), 9 ps (TT) and 7 ps (FF) at
  40 ps of transition. The views hold the full tables and the falling edge.
- The partition's own views (``build/mpm_lane/views/``) give 278.3 and
  313.5 ps at SS, 213.8 and 238.1 ps at TT, and 175.3 and 195.8 ps at FF, as
  earliest sink and flops' mean.
- Against release 1.1 (``top_full35`` and ``lane_full25``, the last layouts
  measured this way), ``clk`` arrives 7.1 ps later at SS over all flops and
  ``ring_clk`` 14.5 ps later, and the earliest SRAM clock pin 92.4 ps later.
  Both trees were built anew with the spare flops among their sinks. The cause
  of each shift was not traced. The port budgets count from the registers'
  mean wherever it lands, and the chip reads it from the views.

Resets
------

Both resets are active low and asynchronous, and each is synchronized into
both clocks inside the block. What each clears and the order of events are
specified in the Llanberis-MPM interface, Resets.

==============  ===============================  =======  ===========================================
Reset           Clears                           Low for  After release
==============  ===============================  =======  ===========================================
``rst_n``       lanes and spine, both ring       16 ns    ``lane_ready`` rises 8 or more ``clk``
                FIFOs. Ring words pass round              cycles later, and the first beat offered
                the core.                                 then is taken.
``ring_rst_n``  ring ports and both ring         16 ns    ring words are taken again six ring cycles
                FIFOs. The lanes keep matching.           later.
==============  ===============================  =======  ===========================================

- Either reset may be asserted alone or with the other, and released before,
  after or with it, at any phase of either clock. The 16 ns (four ring
  cycles) cover every order with both clocks running, since the logic behind
  the synchronizers counts clock edges.
- A ring word that arrives within six ring cycles of either pin falling or
  rising may be lost, so the chip sends its first word six ring cycles after
  the later release.
- On the chip's ring, a core reset of one copy leaves the ring working for the
  other, and a ring reset of one copy drops every word in its FIFOs, those for
  the other copy included.

Modes and test
--------------

=========  =============  ===========  ==============================  ===============================
Mode       ``test_mode``  ``scan_en``  ``clk`` and ``ring_clk``        Constraints
=========  =============  ===========  ==============================  ===============================
func       0              0            1.5625 GHz and 250 MHz,         ``constraints/mpm.sdc``
                                       asynchronous
shift      1              1            100 MHz each                    ``constraints/mpm_shift.sdc``
=========  =============  ===========  ==============================  ===============================

Both pins are static within a mode and held there by case analysis, so no
path from them is timed and they change only between modes. With
``test_mode`` high the reset synchronizers are bypassed, and with ``scan_en``
high every flop takes its scan input and every clock gate is open.

Every flop but the eight clearing flops of the reset synchronizers is on a
chain, 63,295 in 224 chains with the spare flops included. Lane ``i`` has
``scan_in`` and ``scan_out`` bits 48i to 48i+47. The scan shift check of
``make signoff`` traced the lengths below on the routed netlists of
``top_s13g`` and ``lane_s13x`` with scripts/scan_chains.tcl and then shifted a
pattern through every chain at both levels, which passed. The counts with the
spare flops are in runs/spare_cells.rst.

=========================  ===================  ============  ============================================
Chains                     Bits                 Clock         Flops a chain
=========================  ===================  ============  ============================================
lanes 0 to 3               0 to 191             ``clk``       282, and 236 in bits 37, 85, 133 and 181
top                        192 to 221           ``clk``       295, and 289 in bit 218
top                        222, 223             ``ring_clk``  245, 246
=========================  ===================  ============  ============================================

A load of the longest chain takes 295 shift cycles, 2.95 us. Thirty-one of the
top's chains (192 to 222) give their input back inverted, and no lane chain
does.

Memory BIST runs at speed in the functional mode and is started and read over
the ring. A write of 1 to control register 1 (table 3, index 1) starts it, by
broadcast (op 3) in the lanes and by an addressed write to hop 4 in the top.
Register 1 then reads ``done`` and ``fail`` and a fail bit for each SRAM. A
literal copy takes about 2,600 cycles and a rule SRAM about 20,500, after
the top has waited at least 2,048 cycles for the lanes and its queues to
drain. BIST is offline and leaves the tables to be reloaded (the
Llanberis-MPM interface, Memory BIST).

The ring with two copies
------------------------

Each copy is five ring nodes, lanes 0 to 3 at hops 0 to 3 and the top at hop
4. The chip chains the copies, ``ring_out_*`` of the first to ``ring_in_*`` of
the second, so its ring has ten nodes, and a word for a node of the second
copy carries that node's number plus five (hops 5 to 9). The hop field has
four bits.

- A broadcast (op 3) is executed by every lane that it passes, the eight
  lanes of both copies. Lane tables that differ between the two directions are
  written with addressed writes to hops 0 to 3 and 5 to 8.
- Rule tables and control registers of the tops are at hops 4 and 9.
- While one copy's core is in reset, words pass round it, and a word
  addressed to it leaves untaken with bit 2 of its op set (the Llanberis-MPM
  interface, The ring).

Power and supply
----------------

The bench's workload run (``test=workload``) is the power-virus load: full rate
into all four lanes with four near-miss literals planted in every beat, so
that every confirm slot fires. Power at the workload and at the virus load are
therefore one figure. Sign-off measures it at the typical corner, 0.70 V and
25 C, with the SRAMs at the specification's loads of 6 mW (256x128), 3 mW
(128x64) and 5 mW (2048x39). The Liberty views carry no power.

====================  ============  =================  ===========
Figure                Lane          Block              Two copies
====================  ============  =================  ===========
Virus power           122.1 mW      526.7 mW           1,053 mW
1.25 times virus      152.6 mW      658.4 mW           1,317 mW
Current a rail        174.4 mA      752 mA             1,505 mA
At 1.25 times         218.0 mA      941 mA             1,881 mA
====================  ============  =================  ===========

The lane's figure is from ``lane_whole30``, and the block's from
``top_whole25``, which counts each partition at that figure. All rest on the
estimated SRAM loads (est.).

The block takes its supply from bumps at 50 um pitch, 8 columns by 7 rows,
28 a rail, in a VDD/VSS checkerboard centred on the outline. Bump ``(i, j)``
stands at x = 34.817 + 50i um and y = 25.770 + 50j um, and is VDD where
``i + j`` is even, so the south-west bump is VDD. Each feeds the three M9
straps of its rail under its 20 um pad. The M9 straps are 2.0 um wide, VSS
centred at 1.5 um plus multiples of 6 um from the west edge and VDD at
4.5 um, 70 of each. A pad lies over straps of both rails, so its connection
down to M9 must touch only the three of its own. A copy placed MY or R180
turns the pattern into its complement, VDD where ``i + j`` is odd, while R0
and MX keep it.

The drop figures rest on these assumptions:

- Each bump is an ideal source at 0.70 V, feeding each of its three straps at
  the pad's centre and 8 um above and below it (``flow/mpm/bumps.toml``,
  written by ``flow/mpm/bumps.py``). The package, the bumps and anything of
  the chip above M9 are not in the figures.
- The limit is 3% at 1.25 times virus power. Static drop is linear in
  current, so sign-off judges 2.4% at virus power, split into 0.8% for the
  partition and 1.6% for the top (the Llanberis-MPM plan, Power grid and IR).
- The top's run joins each partition's whole current to one node at its
  supply pads. ``make ir-pads`` gives each pad the power of the partition's
  cells nearest to it instead.

==========================================  ======  ===============  ===============  ===================
Level                                       Limit   VDD              VSS              Run
==========================================  ======  ===============  ===============  ===================
Partition                                   0.8%    0.45%, 3.18 mV   0.43%, 3.03 mV   ``lane_whole30``
Top                                         1.6%    0.58%, 4.04 mV   0.59%, 4.12 mV   ``top_whole25``
Sum at virus power                          2.4%    1.03%            1.02%            both
Sum at 1.25 times virus power               3%      1.29%            1.28%            both
Top, each partition's current at its pads   1.6%    1.41%, 9.88 mV   1.28%, 8.97 mV   ``make ir-pads`` on
                                                                                      ``top_whole25``
Sum, the top at its pads (est.)             2.4%    1.87%            1.71%            ``lane_whole30``
                                                                                      and pads
==========================================  ======  ===============  ===============  ===================

Every drop figure rests on the estimated SRAM loads (est.), and the pads'
figure is an estimate of our own beside sign-off's. The sums are those of
``make signoff``'s IR sum check and, for the pads, the partition's drop added
to the estimate. The IR maps of both rails at both levels in runs/ are drawn
from ``lane_whole30`` and ``top_whole25`` (``make ir-maps``); the top's worst
pin is a spare cell of island i01 at the spine's south edge (172.9, 0.3 um).
runs/mpm_ir_fixes.rst records each fix with its drop and the slack near it,
on the layouts that led up to release 1.1.

Hand-off views
--------------

``make views`` writes both levels' views from their routed databases. The
Liberty views are written one corner at a time from the functional
constraints without drivers and derates, which the chip applies itself, and
the run for every corner reads the SRAMs' typical-only view, so they are
marked (est.). The shift mode's constraints are written from the same routed
database with the tree built, so that each budget names its reference
register; the views thus hold both modes, and the Liberty views serve both,
since the clock arrivals are the same in each (see Clock insertion). The
SRAMs' own LEF and Liberty are the kit's (``fakeram7_2048x39``,
``fakeram_256x128``, ``fakeregfile_128x64``) and are not copied.

``build/mpm/views/``, the block, from ``top_s13g`` on the views of
``lane_s13x``:

==================================  ============================================  ===================
File                                Use                                           Corner
==================================  ============================================  ===================
``mpm.gds``                         layout for the chip's GDS, with the layout    none
                                    of ``lane_s13x`` merged in at the four
                                    partitions
``mpm.lef``                         abstract for floorplan and routing, with the  none
                                    supply pins (the chip connects on M9) and
                                    M1 to M9 obstructed
``mpm_slow.lib`` (est.)             timing model for setup                        SS, 0.63 V, 100 C
``mpm_typical.lib`` (est.)          timing model                                  TT, 0.70 V, 25 C
``mpm_fast.lib`` (est.)             timing model for hold                         FF, 0.77 V, 0 C
``mpm.v``                           routed netlist of the top, with the           none
                                    partitions as ``mpm_lane`` instances
``mpm.spef``                        the top's extracted wires, for flat timing    one extraction
``mpm.sdc``                         the functional constraints as the flow last   any
                                    applied them, each budget on its reference
                                    register
``mpm_shift.sdc``                   the shift mode's constraints                  any
``mpm_spares.csv``                  the top's spare cells (see Metal-only         none
                                    changes)
``mpm_lane.v``,                     copies of the partition's, so that the        as below
``mpm_lane.spef``,                  folder holds all of flat timing
``mpm_lane.sdc``,
``mpm_lane_shift.sdc``
``slow.log``, ``typical.log``,      logs of the runs that wrote the Liberty       one each
``fast.log``, ``shift_sdc.log``     views and the shift constraints
==================================  ============================================  ===================

``build/mpm_lane/views/``, the partition, from ``lane_s13x``:

=================================  ============================================  ===================
File                               Use                                           Corner
=================================  ============================================  ===================
``mpm_lane.gds``                   the partition's layout, which ``mpm.gds``     none
                                   holds
``mpm_lane.lef``                   abstract, M6 obstructed only between the      none
                                   reserved bands, 1,575 supply pads a rail
                                   on M6
``mpm_lane_slow.lib`` (est.)       timing model, ``max_clock_tree_path`` at the  SS, 0.63 V, 100 C
                                   registers' mean arrival
``mpm_lane_typical.lib`` (est.)    as above                                      TT, 0.70 V, 25 C
``mpm_lane_fast.lib`` (est.)       as above                                      FF, 0.77 V, 0 C
``mpm_lane.v``                     routed netlist                                none
``mpm_lane.spef``                  extracted wires                               one extraction
``mpm_lane.sdc``                   the functional constraints as the flow last   any
                                   applied them
``mpm_lane_shift.sdc``             the shift mode's constraints                  any
``mpm_lane.def``                   the routed layout in DEF                      none
``mpm_lane_spares.csv``            the partition's spare cells (see Metal-only   none
                                   changes)
``slow.log``, ``typical.log``,     logs of the runs that wrote the Liberty       one each
``fast.log``, ``shift_sdc.log``    views and the shift constraints
=================================  ============================================  ===================

The 26 SRAMs are empty cells in both GDS files, because the kit has no SRAM
layout. The chip puts the memories' layout under the same cell names.

``make check-gds`` reads the merged GDS against the routed DEFs of both
levels. It counts the cells and SRAMs of ``mpm_lane`` by master, finds the four
partitions where the top's DEF places them, and finds every VDD and VSS strap
of the top on M7, M8 and M9.

Bringing the block up
---------------------

The ring has no flow control. A word may enter in every ring cycle, and each
word leaves ``ring_out_*`` once and in order unless a reset drops it. A read's
answer leaves in its own word with ``taken`` set. The sequence below uses the
ops, tables and registers of the Llanberis-MPM interface, The ring, and the
hops of the first copy. The second copy's are five higher.

#. Hold both resets low for at least 16 ns and release them. Masks, settings
   and tables valid are then 0 in every node, and SRAM contents are unknown.
#. Optionally run BIST. Write 1 to control register 1 of every lane (op 3)
   and of the top (op 1, hop 4), and read register 1 until ``done`` is set.
   The ``fail`` bits name any failing SRAM. BIST leaves the literal and rule
   tables empty and tables valid at 0, so the load below always follows it.
#. Write the bucket masks (table 0) to every lane by broadcast, 96 words.
#. Write the bucket settings (table 1) by broadcast, one word a bucket.
#. Write each literal entry (table 2) by broadcast with all four copy bits set,
   words 0 to 3 in order. Word 3 commits the entry, and 256 entries take 1,024
   words.
#. Write the rule entries (table 4, hop 4), word 0 then word 1. Every
   ``{slot, group, id}`` that a loaded literal can reach must be written,
   32 words a literal, 8,192 for 256 literals.
#. Set tables valid in the top (hop 4), then in every lane by broadcast, so no
   lane record is dropped by the top once the lanes emit.

A full load is about 9,300 words, about 37 us at one word a ring cycle. A
broadcast loads both copies' lanes at once, so two copies with the same tables
take about 17,500 words. Mask and setting changes of several words are not
atomic, so tables are best changed with tables valid at 0.

The top's control register 2 is a status register. Bits 0 to 3 record that a
lane's queue lowered its room signal, bit 4 that ``match_ready`` held back a
record, and bit 5 that the top dropped a lane record because its tables valid
was 0. Each stays set until software writes 1 to it or a core reset clears
it, and a ring reset or BIST leaves it. Bit 8 reads 1 while the top holds
nothing. After a core reset the register reads ``0x10F``, because each lane
queue starts with its room signal low, so software writes ``0x0F`` before it
relies on bits 0 to 3. The Llanberis-MPM interface, Top status, gives the
timing of each bit.

The top's control register 3 holds the block's revision. A read is op 2 to
hop 4 (hop 9 for the second copy), table 3, index 3, and its answer returns
in ``data``:

============  ===================  ==============================
Bits          Field                Release 1.3
============  ===================  ==============================
``[7:4]``     major number         1
``[3:0]``     minor number         3
``[31:8]``    none                 0
============  ===================  ==============================

Release 1.3 reads ``0x13``, and releases 1.1 and 1.2 read 0. A write does
nothing, and no reset, BIST or mode changes the value. It can be read at any
time after the core reset ends. The revision covers the whole block, and a
metal-only change to the partitions or the top raises the minor number.

To reload the tables while traffic is stopped, software stops the lane inputs,
reads each lane's register 2 until its busy bit reads 0, reads the top's
register 2 until top drained reads 1, and then writes the tables as above.
Top drained covers the top alone, so the lanes must be read first. The
Llanberis-MPM interface, Reloading the tables, gives the procedure and shows
that the order leaves no record behind.

Metal-only changes
------------------

Release 1.3 carries spare cells in the base layers of both levels, in islands
placed so that no standard cell lies more than 30 um from one, the channels
included (the Llanberis-MPM plan, Release 1.3). The partition holds 525 spare
cells in 25 islands, 50 of them flops on ``clk``, and the top holds 744 in 34
islands, with 68 flops on ``clk`` and 20 on ``ring_clk``. The farthest logic
cell lies 27.5 um from an island in the partition and 28.7 um at the top
(``make check-spares`` on ``lane_s13x`` and ``top_s13g``, runs/spare_cells.rst).
``make views`` writes a list of them for each level, and the lists of the
clean build hold the same counts:

- ``build/mpm_lane/views/mpm_lane_spares.csv``, the partition's spares in its
  own coordinates. Each of the four partitions holds them, placed and
  oriented as the partition is (the Llanberis-MPM plan, Floorplan).
- ``build/mpm/views/mpm_spares.csv``, the top's spares in the spine and the
  channel between the north and south partitions.

====================  ==========================================================
Column                Content
====================  ==========================================================
``island``            the island that holds the cell
``instance``          instance name, ``spare_<island>_<role>``
``master``            the kit's cell
``x_um``, ``y_um``    placed position in um, in the level's coordinates
``orientation``       placed orientation
``clock_net``         a flop's clock leaf net, empty otherwise
``clock_root``        ``clk`` or ``ring_clk`` for a flop, empty otherwise
``chain``             the scan chain that holds a flop, empty otherwise, in the
                      level's own numbering (0 to 47 in the partition, 192 to
                      223 at the top)
``position``          the flop's place in its chain, from 1 at the scan input
``tie_net``           a tie cell's net, empty otherwise
====================  ==========================================================

Spare gates have their inputs tied and their outputs open. Spare flops have D
tied low and sit in the scan chains of their clock. Using one rewires only
its D and the functional loads of QN and leaves the chain as it is.

A metal-only respin starts from the release:

#. Check out the release commit.
#. Run ``make release-check``. It rebuilds the layout of both levels with
   the tool versions and the thread count given in ``tools/README.rst``,
   compares the routed DEF and GDS of both levels with ``flow/release.md5``,
   and stops on any difference. A base that differs is not the one the masks
   were made from, so no change is drawn on it.
#. Make the metal-only change on the rebuilt layout, with the spares from the
   lists above, and raise the revision's minor number. Its frozen check
   allows no cell added, removed, resized or moved and no change to the
   fill.

Known limits
------------

- A lane takes a beat every cycle only while each beat has at most four
  candidates. On random payload that holds for sparse tables, and the
  Llanberis-MPM plan, Levels and size, estimates about 373 Gb/s for 128
  literals a lane at 16 buckets.
- The block emits at most one match record a cycle. A long low
  ``match_ready`` fills the match queues and then lowers ``lane_ready``.
- Literals are 1 to 12 bytes, with at most 256 literal IDs. A bucket holds at
  most 256 / 2^ceil(log2 N) literals, so 9 to 15 buckets hold fewer than 256.
- Records of one lane keep their order. Records of different lanes interleave
  in an order that is not specified.
- With no stall, a beat's first record appears at most 20 cycles after its
  transfer.
- A reset drops the beats, records and ring words in flight. BIST is offline
  and needs a reload afterwards.
- Scan capture (``test_mode`` high, ``scan_en`` low) is not a mode of the
  constraints, so capture is timed only as far as the functional mode covers
  it.
- SRAM timing and power rest on the kit's typical-only models with a 10%
  derate and are estimates.
- Hold at FF has the least margin. The flat timing check of ``make signoff``,
  on the netlists and extraction of ``lane_whole30`` and ``top_whole25``,
  reads +4.5 ps from the top's spare flop ``spare_i29_flop0`` to
  ``scan_out[194]``, and
  +5.1 ps inside a partition (``u_lane2``) from
  ``u_select0.request_bytes[81]`` into ``u_confirm0.read_bytes[81]``, which
  the partition's own run reads as +5.1 ps too (``lane_whole30``). The top's
  own run reads +6.6 ps at FF (``top_whole25``).
- The top's setup goal of +16.9 ps is not met. ``top_whole25`` reads +9.7 ps
  at SS from ``match_ready`` into the output buffer, so the top's run ends
  SIGNOFF OPEN. Every slack is positive, and every other check that applies
  passed. signoff/pending lists the goal with its cause, and
  runs/mpm_release_1_3.rst records the attempts.
