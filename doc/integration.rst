Llanberis-MPM integration notes
===============================

Llanberis-MPM is a hard block of 419.634 x 351.540 um in ASAP7 that scans four
reassembled byte streams at 400 Gb/s each and emits one 64-bit match record a
cycle. The chip carries two copies, one per traffic direction, on one table
ring. Ports, tables and ring words are specified in the Llanberis-MPM
interface, and the structure, floorplan, clocks and power grid in the
Llanberis-MPM plan.

The views and every figure read from them come from release 1.1, commit
``9b81051``: a build of a clean checkout of commit ``219e252``, whose design
files the release keeps unchanged, recorded as layouts ``lane_full25`` (the
partition) and ``top_full35`` (the block). Its whole sign-off runs
``lane_whole26`` and ``top_whole21`` and the release runs ``lane_whole27``
and ``top_whole22`` all read SIGNOFF PASS (runs/make_signoff.rst). Figures
marked (est.) rest on the kit's typical-only SRAM models or on the
specification's estimated SRAM loads.

Release 1.2 changes only the top. It adds a status register to the top's
control registers, made as an ECO on release 1.1's routed top, so that the
ports, the pins and their order, the outline and every placed cell of
``top_full35`` stay as they are, and the partition and its views are those of
``lane_full25`` unchanged. The change's 13 new flops join six of the top's
``clk`` chains, which now hold 294 to 300 flops and keep their ends. The run,
its counts and its figures are in runs/mpm_eco_status.rst (layout
``top_eco1``). Other figures in these notes are release 1.1's, measured on
``top_full35``. The ECO moved no cell and changed no clock buffer, and sign-off
of ``top_eco1`` reads the top's worst setup and hold no worse than release
1.1's.

Release 1.3 is a full build of both levels from synthesis, with the status
register in the RTL, spare cells at both levels and a revision register at
the top, so that a later change can be made in metal alone (see Metal-only
changes). The ports, pins, outline, power grid and partitions do not change.
Its views come from ``build/mpm_lane/views/`` and ``build/mpm/views/``, and
its figures are recorded in runs/make_signoff.rst and runs/spare_cells.rst.
Figures elsewhere in these notes that name an earlier run are those of
releases 1.1 and 1.2.

Outline and layers
------------------

The block is four ``mpm_lane`` partitions of 169.83 um square, mirrored 2x2
around a spine of 79.974 um, with an 11.88 um channel between the north and
south pairs. The origin is the south-west corner.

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
the verify engines. Positions are from the abstract of ``top_full35``, and
every pin is 0.256 um long, at the outline.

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
layouts of release 1.1, ``top_full35`` and ``lane_full25``. The block's views
state the earliest sink (an SRAM clock pin) as ``min_clock_tree_path`` and the
mean arrival at the spine's registers as ``max_clock_tree_path``, which is
what the chip's tree balances against. We measured the arrival at every flop
and SRAM clock pin with both levels flat, midway between early and late as
the port budgets take it, with sta on the routed netlists and extraction of
the same layouts (``make clock-insertion``, both modes at three corners). The
view step takes each register's late arrival, which reads up to 10 ps above
the midway figure at SS. The port budgets count from the spine's registers,
which the tree balances to the partitions' mean at SS (the Llanberis-MPM plan,
Clock trees).

============  ======  =============  ===========  ===============  ==========  ==========
Clock         Corner  View earliest  View mean    Flops            Flops mean  Spine mean
============  ======  =============  ===========  ===============  ==========  ==========
``clk``       SS      418.9 (est.)   510.5        470.3 to 529.9   495.9       500.3
``clk``       TT      320.3 (est.)   376.1        352.6 to 404.4   372.6       369.2
``clk``       FF      264.5 (est.)   299.3        286.2 to 332.5   302.6       294.4
``ring_clk``  SS      250.2          267.6        257.7 to 269.0   261.9       261.9
``ring_clk``  TT      188.7          201.7        193.3 to 202.2   197.7       197.7
``ring_clk``  FF      152.9          164.2        156.3 to 165.7   161.2       161.2
============  ======  =============  ===========  ===============  ==========  ==========

All figures are in ps.

- Each figure is the same in both modes: the shift sessions on the release's
  layouts gave the functional figures to the tenth of a ps at every corner.
  The clock path has no multiplexer, ``test_mode`` only selects the reset
  synchronizers' bypass, and ``scan_en`` opens each clock gate through its
  test enable without changing the cells on the path. The timer passes no
  clock through a gate whose test enable is held at 1, so the sessions leave
  ``scan_en`` free, as the flat timing check does. The Liberty views are
  written in the functional mode and serve the shift mode too, whose
  constraints the views hold beside them (see Hand-off views).
- The view's earliest ``clk`` sink is a partition's literal SRAM, through the
  partition view's ``min_clock_tree_path``, and rests on the SRAMs'
  typical-only view (est.). The 26 SRAM clock pins span 425.5 to 555.2 ps at
  SS, 325.3 to 419.4 ps at TT and 268.3 to 342.8 ps at FF.
- The chip's registers that face these ports belong at the view's mean. The
  tree balances the spine to the partitions at SS, where the spine's mean runs
  4 ps behind the mean over all flops; at TT and FF it runs 3 and 8 ps ahead.
- A slower edge at the pin adds about 11 ps (SS), 9 ps (TT) and 7 ps (FF) at
  40 ps of transition. The views hold the full tables and the falling edge.
- The partition's own views give 230.7 ps (est.) and 310.0 ps at SS,
  177.2 ps (est.) and 232.4 ps at TT, 147.5 ps (est.) and 189.0 ps at FF, as
  earliest sink and flops' mean.
- Against release 1.0 (``top_full31``), ``clk`` arrives 27 ps later at SS over
  all flops and ``ring_clk`` 58 ps earlier. Both trees were built anew on the
  padded clock buffers and the restitched chains; the cause of each shift
  was not traced. The port budgets count from the registers' mean wherever
  it lands, and the chip reads it from the views.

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
chain, 62,994 in 224 chains. Lane ``i`` has ``scan_in`` and ``scan_out`` bits
48i to 48i+47. We traced the lengths on the netlists of release 1.1
(``top_full35`` and ``lane_full25``) with scripts/scan_chains.tcl, as the scan
shift check does, and the lane's count is recorded in runs/cells.rst.

=========================  ===================  ============  ====================
Chains                     Bits                 Clock         Flops a chain
=========================  ===================  ============  ====================
lanes 0 to 3               0 to 191             ``clk``       280
top                        192 to 221           ``clk``       266 (220), 293
top                        222, 223             ``ring_clk``  235, 236
=========================  ===================  ============  ====================

A load of the longest chain takes 293 shift cycles, 2.93 us. Thirty of the
top's chains (192 to 219, 221 and 222) give their input back inverted.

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
Virus power           121.5 mW      523.7 mW           1,047 mW
1.25 times virus      151.9 mW      654.6 mW           1,309 mW
Current a rail        173.5 mA      748 mA             1,496 mA
At 1.25 times         216.9 mA      935 mA             1,870 mA
====================  ============  =================  ===========

The lane's figure is from ``lane_whole26``, and the block's from
``top_whole21``, which counts each partition at that figure (release 1.1). All rest on the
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
Partition                                   0.8%    0.44%, 3.08 mV   0.49%, 3.41 mV   ``lane_whole26``
Top                                         1.6%    0.49%, 3.43 mV   0.46%, 3.21 mV   ``top_whole21``
Sum at virus power                          2.4%    0.93%            0.94%            both
Sum at 1.25 times virus power               3%      1.16%            1.18%            both
Top, each partition's current at its pads   1.6%    1.41%            1.28%            ``top_full35``
Sum, the top at its pads (est.)             2.4%    1.85%            1.77%            ``lane_whole26``
                                                                                      and pads
==========================================  ======  ===============  ===============  ===================

Every drop figure rests on the estimated SRAM loads (est.), and the pads'
figure is an estimate of our own beside sign-off's. The IR maps of both rails
at both levels are in runs/, and runs/mpm_ir_fixes.rst records each fix with
its drop and the slack near it.

Hand-off views
--------------

``make views`` writes both levels' views from their routed databases. The
Liberty views are written one corner a session from the functional
constraints without drivers and derates, which the chip applies itself, and
every corner's session reads the SRAMs' typical-only view, so they are marked
(est.). The shift mode's constraints are written from the same routed
database with the tree built, so that each budget names its reference
register; the views thus hold both modes, and the Liberty views serve both,
since the clock arrivals are the same in each (see Clock insertion). The
SRAMs' own LEF and Liberty are the kit's (``fakeram7_2048x39``,
``fakeram_256x128``, ``fakeregfile_128x64``) and are not copied.

``build/mpm_eco/views/``, the block, from release 1.2's top (``top_eco1``, the
ECO on ``top_full35``) on the views of ``lane_full25``:

==================================  ============================================  ===================
File                                Use                                           Corner
==================================  ============================================  ===================
``mpm.gds``                         layout for the chip's GDS, with the layout    none
                                    of ``lane_full25`` merged in at the four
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
``mpm_lane.v``,                     copies of the partition's, so that the        as below
``mpm_lane.spef``,                  folder holds all of flat timing
``mpm_lane.sdc``,
``mpm_lane_shift.sdc``
``slow.log``, ``typical.log``,      the sessions that wrote the Liberty views     one each
``fast.log``, ``shift_sdc.log``     and the shift constraints
==================================  ============================================  ===================

``build/mpm_lane/views/``, the partition, from ``lane_full25``:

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
``slow.log``, ``typical.log``,     the sessions that wrote the Liberty views     one each
``fast.log``, ``shift_sdc.log``    and the shift constraints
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
it, and a ring reset or BIST leaves it. Bit 8 reads 1 while the top holds nothing. After a core reset
the register reads ``0x10F``, because each lane queue starts with its room
signal low, so software writes ``0x0F`` before it relies on bits 0 to 3. The
Llanberis-MPM interface, Top status, gives the timing of each bit.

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
about 30 um apart over every area that holds standard cells, the channels
included (the Llanberis-MPM plan, Release 1.3). ``make views`` writes a list
of them for each level:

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
``chain``             the scan chain that holds a flop, empty otherwise
``position``          the flop's place in its chain, from the scan input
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
- Hold at FF has the least margin: +3.5 ps, inside each partition at the
  filter's count registers, both in the partition's own sign-off run and in
  flat timing of both levels (``lane_whole26``, ``top_whole21``).
