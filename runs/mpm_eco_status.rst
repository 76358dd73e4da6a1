Status register ECO on the routed top
=====================================

Release 1.2 adds the top's status register (the Llanberis-MPM interface, Top
status) as an ECO on release 1.1's routed top. ``make layout`` rebuilds
release 1.1's lane and top from the tree's own files, checks them against the
release's checksums (``flow/mpm/release_1_1.md5``: the routed DEF of
``top_full35`` and every text view of ``lane_full25``, byte for byte), and
then runs ``flow/mpm/eco_status.tcl`` on the rebuilt database in
``build/mpm_eco``. The flow's own finishing steps then fill, extract, report
and stream it out. We call the result layout ``top_eco1``. The RTL and bench
change stand as patches in ``eco/``.

The figures below are from the ECO stage's reports
(``build/mpm_eco/reports/asap7/mpm/base/eco``) and from sign-off. Two runs of
the stage on the same start wrote the same DEF, byte for byte.

Change list
-----------

====================================  =====================================================  =====
Part                                  Cells                                                  Count
====================================  =====================================================  =====
Room low, one per lane queue          ``room_low_d_<i>`` (AND2 with the core reset),         8
                                      ``queue[i].u_queue.room_low_reg``
Output held, at the output buffer     ``held_ready`` (buffer on ``match_ready``),            4
                                      ``held_term`` (NOR2), ``held_d`` (AND2),
                                      ``u_out_buffer.held_reg``, all SLVT
Record dropped, in the merge          ``queues_empty`` (AND4, shared with drained),          5
                                      ``drop_open`` (NAND3), ``drop_term`` (NOR2),
                                      ``drop_d``, ``u_merge.drop_reg``
Top drained                           ``ports_empty``, ``middle_empty`` (AND4),              4
                                      ``buffer_empty`` (AND2), ``drained_term`` (AND4),
                                      and ``u_node.drained_reg``
Register 2 decode in the node         ``status_write_select``, ``status_write_n``,           5
                                      ``status_read_select``, ``status_read_open``,
                                      ``status_read_n``
Sticky bits 0 to 5                    ``status_clear_<b>`` (NOR2), ``status_next_<b>``       24
                                      (OAI21), ``status_d_<b>`` (AND2),
                                      ``u_node.status_sticky[b]``
Read multiplexer, bits 0 to 5 and 8   ``status_bit_<b>`` (NOR2) and ``status_data_<b>``      14
                                      (OR2) in front of ``u_node.word2[b]``
Taps of release registers             ``tap_*`` buffers beside the 17 valid and state        17
                                      registers that far logic reads
Scan links                            ``scan_in_*`` (8), ``scan_out_*`` (9) buffers at the   17
                                      links to or from a release flop
Repair                                12 slew buffers on new nets, 4 SLVT hold buffers on    16
                                      the output-held path
====================================  =====================================================  =====

The release pins that changed net are the D pins of ``u_node.word2[0]`` to
``[5]`` and ``[8]``, which now take the OR of their old net and the status
bit, and the SI pins of the 9 release flops that now follow a new flop in
their chain. No release cell was removed, resized or moved. The new nets are
named ``eco_<cell>``. ``cells.txt`` in the reports lists every new cell with
its master and place.

================================  ==========  ===========================================
Count                             Value       Source
================================  ==========  ===========================================
Cells added                       113         sign-off ``frozen``
Cells removed, resized, moved     0, 0, 0     sign-off ``frozen``
Nets rerouted                     184         sign-off ``frozen``
Release fill cells taken out      133         ECO ``summary.txt``, filled again after
                                              routing under the prefix ``ECO_FILLER_``
Release nets routed again         62          of them 16 lost a pin; the rest gained one
Router violations                 0           ECO ``summary.txt``
================================  ==========  ===========================================

Clock and scan
--------------

Every new flop is an ``SDFHx1`` on the ``clk`` leaf of the release register
beside it. Each leaf was checked to reach ``clk`` through buffers alone (15
to 17 of them) with no clock gate. The flops joined the ``clk`` chains by
spare length and distance:

=====  ======  =====  ============================================================
Chain  Before  After  New flops
=====  ======  =====  ============================================================
194    293     294    ``u_out_buffer.held_reg`` after ``head_valid``
195    293     294    ``queue[3].u_queue.room_low_reg``
197    293     300    ``queue[1].u_queue.room_low_reg``, ``u_node.drained_reg``,
                      ``u_node.status_sticky[0]`` to ``[4]``
198    293     295    ``queue[0]`` and ``queue[2].u_queue.room_low_reg``
199    293     294    ``u_node.status_sticky[5]`` (chain 197 was full)
206    293     294    ``u_merge.drop_reg``
=====  ======  =====  ============================================================

``make scan-shift-top`` traced 224 chains and 63,007 scan flops through the
final netlists, 235 to 300 a chain, and shifted a pattern through all of them
(SCAN PASS). ``make eco-bad-cases`` runs the stage with chains given no room,
with ``ring_clk``'s leaves, and with gated leaves only. Each stopped the
stage with its own message:

.. code-block:: text

   ECO stopped: no clk chain has room for queue\[0\].u_queue.room_low_reg$_DFF_P_
   ECO stopped: leaf clknet_leaf_23_ring_clk of queue\[0\].u_queue.room_low_reg$_DFF_P_ has root 'ring_clk', not clk
   ECO stopped: leaf clknet_leaf_1__09980_ of queue\[0\].u_queue.room_low_reg$_DFF_P_ is behind ICGx1_ASAP7_75t_R

Timing
------

The flow's extraction before and after the ECO (``before.rpt`` and
``after.rpt``), worst paths through the port pins:

==========================================  ===========  ===========  ======
Path                                        Before (ps)  After (ps)   Corner
==========================================  ===========  ===========  ======
``match_ready`` to ``head_data[26]``, setup   +11.6        +10.5       SS
``match_ready`` to ``head_data[9]``, hold     +7.2         +7.9        FF
``head_valid`` to ``match_valid``, setup      +69.2        +60.7       SS
``head_valid`` to ``match_valid``, hold       +40.2        +43.5       FF
==========================================  ===========  ===========  ======

The ``match_ready`` paths lose 1.1 ps to the new buffer at the pin. The
``match_valid`` path loses 8.5 ps to three new loads on ``head_valid``'s
output (the held term, the scan link to ``held_reg`` and the drained tap), and
keeps 60.7 ps. Through the new cells the worst paths are the output-held one
from ``match_ready`` (setup +21.3 ps at SS in the flow's extraction after the
held register took SLVT, ``swaps.txt``) and the drained term from the lane
ports (+39.2 ps). The new paths' hold is at least +6 ps at FF, the margin the
stage repairs to.

Sign-off of release 1.1's top (``top_whole21``) and of release 1.2's
(``top_whole23``, ``make signoff`` from a clean checkout of ``2f893d3``):

==============================  ===============  ===============  ===========
Figure                          ``top_whole21``  ``top_whole23``  Bar
==============================  ===============  ===============  ===========
Setup at SS, worst              +18.9 ps         +18.9 ps         +16.9 ps
Hold at FF, worst               +5.4 ps          +6.6 ps          +3.4 ps
Clock skew                      22.9 ps          22.9 ps
Static IR drop, VDD             0.49%            0.50%            1.6%
Power at the workload           523.7 mW         523.9 mW
Standard cells placed           28,604           28,717
SLVT share                      10.3%            10.3%            32%
==============================  ===============  ===============  ===========

The worst setup path is still release 1.1's ``match_ready`` to
``u_out_buffer.head_data[26]``, and the worst hold path ``match_ready`` to
``head_data[46]``. Sign-off's ``frozen``, ``equiv`` and ``rtl`` checks pass,
and both margins are held as the release's less 2 ps, which
``signoff/mpm_eco.toml`` sets as goals.

Run time
--------

The ECO stage took 25 s (``build/mpm_eco/eco_time.txt``), and ``make
eco-top`` with its fill, extraction, reports and GDS 68 s. A full build of the
top from synthesis to GDS took 3 min 14 s on the same machine, and it is not
the comparison that matters: a full build re-places and re-routes every cell,
and the ECO keeps all of them.

Attempts
--------

The stage reached its present form over these runs, each on the same start:

#. The new logic tapped release registers directly. The drained term's long
   wires loaded ``lane[1].u_port.valid_reg``'s output, and the lane port path
   into ``u_lane1`` missed by 49 ps (16.5 ps after repair). Far branches now
   start at a ``tap_*`` buffer beside the register.
#. Chains were ranked by spare length first. All 13 flops went into chain 220
   (266 flops) beside lane 0's queue, up to 330 um from their places. A link
   missed setup by 204 ps in the functional mode, and a long shift wire on a
   queue record's output cost its own path 74 ps. Spare length is now a
   condition and distance decides, and each link to or from a release flop
   has a buffer at its near end.
#. Nets that only gained a pin kept their wires. The router did not extend
   them, and sign-off's parasitics check found 36 nets partly open. Every
   touched net is now routed again.
#. New registers were named with plain brackets, and sign-off's extraction
   did not match them to the netlist. They now carry the escaped brackets of
   the release's names.
#. The output-held path in RVT, with its clock on the nearest leaf buffer,
   missed setup by 1.4 ps in the flow. On ``head_valid``'s leaf it met setup
   at +11.7 ps in sign-off, under the release's margin. With its own buffer at
   the pin sign-off read setup +18.1 ps and hold +1.9 ps. In SLVT, with hold
   repaired to 6 ps, it reads setup +18.1 ps and hold +6.0 ps, top-wide.
#. The read select left out ``execute1``. Sign-off's ``equiv`` found
   ``u_node.word2`` bits 0 to 5 and 8 different, from states in which
   ``control1`` is set and ``execute1`` is not, which the node never reaches.
   The select now takes ``execute1``, and ``equiv``, ``rtl`` and the project's
   proof pass.
