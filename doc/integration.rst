Llanberis-MPM integration notes
===============================

Llanberis-MPM is a hard block of 419.6 x 351.5 um in ASAP7 that scans four
reassembled byte streams at 400 Gb/s each and emits one 64-bit match record a
cycle. The chip carries two copies, one per traffic direction. Its ports,
tables and ring words are specified in the Llanberis-MPM interface, and its
structure and floorplan in the Llanberis-MPM plan.

What the block needs
--------------------

- ``clk`` at 1.5625 GHz (0.640 ns) and ``ring_clk`` at 250 MHz (4.0 ns), with
  no phase relation between them. Both run at 100 MHz in scan shift.
- ``rst_n`` and ``ring_rst_n``, active low and asynchronous. Either may be
  asserted alone or with the other, in any order and at any phase of either
  clock, and each must stay low for at least 16 ns. ``lane_ready`` rises at
  the earliest 8 cycles after ``rst_n`` rises.
- ``test_mode`` and ``scan_en`` held low in functional use and high in scan
  shift. They are static, and the block's constraints hold them by case
  analysis in each mode.
- Lane inputs and ``ring_in_*`` driven on the west edge by a cell at least as
  strong as BUFx4, placed at the pin. These wires cross 165 um of a hard
  partition on M6 where no repeater can stand, so the chip's driver is the only
  one before the spine. Outputs drive at most 10 fF.
- The west edge faces the reassembly buffers, and the east edge at mid-height
  faces the verify engines.
- VDD and VSS at 0.70 V nominal, through bumps at 50 um pitch in a VDD/VSS
  checkerboard over the whole block, each landing on the block's M9 under a
  20 um pad. The block's M8 and M9 are meshes of 2.0 um straps, VDD and VSS
  alternating every 3 um, and the chip's top metal must reach them over those
  pads. The block uses every layer up to M9, so no chip signal may cross it.
- The power figures are the sign-off runs' at the typical corner under the
  power-virus load: 120.9 mW a lane and 521.0 mW a copy of the block
  (lane_whole12, top_whole7), with the SRAMs at the specification's estimated
  loads.
- The lane partition's supply pins are pads on its M6 straps every 2.7 um a
  rail, under the top's M7 straps, which are symmetric about the block's
  centre line; the top's grid step stops if a pad of any copy misses.

Pins
----

==========================================  ===========================================
Pins                                        Place
==========================================  ===========================================
``lane_*`` (1,096), ``ring_in_*`` (65)      west edge, on M6 in the reserved bands
``match_*`` (66), ``ring_out_*`` (65)       east edge, within 12 um at mid-height
clocks, resets, ``test_mode``, ``scan_en``  north and south edges of the spine
``scan_in``, ``scan_out``                   north and south edges of the spine
==========================================  ===========================================

There is one ``scan_in`` and one ``scan_out`` for each chain, four times the
lane's chain count plus the top's. The first synthesis fixes the count, and
runs/ records it.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. The timing
views give the block's clock insertion delay, which the chip's tree balances
against. Every input has a hold budget of 0 ps, so inputs may change at the
clock edge.

==============================================  ==============  =========================
Ports                                           Clock           Time outside the block
==============================================  ==============  =========================
``lane_valid``, ``lane_data``, ``lane_side``    ``clk``         260 ps
``lane_ready``                                  ``clk``         260 ps
``match_valid``, ``match_data``                 ``clk``         350 ps
``match_ready``                                 ``clk``         350 ps
``ring_in_*``, ``ring_out_*``                   ``ring_clk``    1.8 ns
``scan_in``, ``scan_out``                       shift, 10 ns    4 ns
==============================================  ==============  =========================

In functional use the scan ports are idle; the block times them with a
token 100 ps outside.

``lane_ready`` and ``match_valid`` come straight from registers.
``match_ready`` may change in any cycle and reaches the block's output buffer
in the same cycle.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into
``build/mpm/views/`` (the block) and ``build/mpm_lane/views/`` (the partition).
The Liberty views are written one corner a session, from constraints without
the driving cell, with the routed design's extraction.

=========================  =================================================
View                       Contents
=========================  =================================================
GDS                        ``mpm_lane``, and ``mpm`` with the four partitions
                           merged
LEF                        both levels, the lane's obstructing M6 only outside
                           the reserved bands
Liberty                    timing models at SS, TT and FF
Netlist                    both levels, after routing
SPEF                       both levels, from the routed databases
SDC                        ``func`` and ``shift`` modes (``constraints/``)
=========================  =================================================

``make check-gds`` reads the merged GDS against the routed DEFs of both
levels. It counts the cells and SRAMs of ``mpm_lane`` by master, finds the four
partitions where the top's DEF places them, and finds every VDD and VSS strap
of the top on M7, M8 and M9.

The IR maps of VDD and VSS at the virus load, from the sign-off runs, are in
runs/ (``mpm_lane_ir_VDD.png`` and so on), runs/mpm_lane_power_grid.rst
records the lane's first grid changes and runs/mpm_ir_fixes.rst the fixes at
both levels, each with its drop and the slack near it.

Bringing the block up
---------------------

The ring has no flow control. A word may enter in every ring cycle, and each
word leaves ``ring_out_*`` once and in order unless a reset drops it. A read's
answer leaves in its own word with ``taken`` set. The sequence below uses the
ops, tables and registers of the Llanberis-MPM interface, The ring.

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

A full load is about 9,300 words, about 37 us at one word a ring cycle. Mask
and setting changes of several words are not atomic, so tables are best
changed with tables valid at 0.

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
- SRAM timing and power rest on the kit's typical-only models with a 10%
  derate and are estimates.
- The block is not signed off yet. Measured figures are kept in runs/.
