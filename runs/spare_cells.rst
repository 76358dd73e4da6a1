Spare cells of release 1.3
==========================

The islands go in after global placement (``flow/common/spare_cells.tcl``)
and are fixed before detailed placement and the scan stitching. The figures
below are ``make check-spares`` on the routed DEFs of layouts ``lane_s13x``
and ``top_s13g``, which are the release's layouts: the record of their
digests, ``flow/release.md5``, was written from them, and ``make signoff``
rebuilt them from a clean checkout of ``71f2764``, whose own spare check
printed the same figures (runs/make_signoff.rst).

.. image:: mpm_lane_spares.png
   :width: 45%

.. image:: mpm_spares.png
   :width: 45%

The partition (left) and the top (right) with the spare cells highlighted
(``make spare-pictures``). In the partition the islands run along both
confirm channels between the literal SRAMs as well as over the open area. At
the top they cover the spine, its west and east edges and the channel east of
it, with island i00 beside the output buffer at the channel's east end
(404.7, 175.8 um). The channel west of the spine holds no top cells beyond the
spine's reach.

Figures
-------

==================================  ======================  ======================
Figure                              Partition               Top
==================================  ======================  ======================
Islands                             25                      34
Spare cells                         525                     744
Spare flops on ``clk``              50                      68
Spare flops on ``ring_clk``         0                       20, in islands i02,
                                                            i03, i11, i14, i18,
                                                            i20, i21, i23, i25,
                                                            i26
Spare share of standard cells       0.61% of 86,289         2.49% of 29,852
Spare share of cell area            0.43%                   1.58%
Farthest logic cell from an island  27.5 um, a rank         28.7 um, hold buffer
                                    register at (64.8,      ``hold5210`` at
                                    136.8) um, from i15     (176.3, 196.2) um,
                                                            from i13
Widest tie                          10 pins (limit 10)      10 pins (limit 10)
Scan flops, all on chains           13,490 on 48 chains,    9,335 on 32 chains,
                                    at most 282 a chain     at most 295 a chain
==================================  ======================  ======================

Taps, fillers and decaps are left out of the distance and the shares. Every
island holds the planned cells, every spare gate input is tied to its own
island's ties, every spare gate output is open, and every spare flop has D on
a tie-low of its island, SE on ``scan_en`` and a clock leaf of its own clock
with no clock gate on the way. The top's share is about four times the
partition's: its logic lies in a spine 80 um wide and a channel 12 um high,
which take nearly as many islands as open area would while holding far fewer
cells.

Spare flops, clock leaves and chains
------------------------------------

``make spare-list`` writes every spare cell with its place, and each flop with
its clock leaf and its chain and position, to
``build/mpm_lane/views/mpm_lane_spares.csv`` and
``build/mpm/views/mpm_spares.csv``. The ``ring_clk`` flops at the top, from
``make check-spares``::

    spare_i02_ring_flop0: clknet_leaf_26_ring_clk from ring_clk, chain 223 position 1
    spare_i03_ring_flop0: clknet_leaf_27_ring_clk from ring_clk, chain 223 position 244
    spare_i11_ring_flop0: clknet_leaf_4_ring_clk from ring_clk, chain 223 position 243
    spare_i14_ring_flop0: clknet_leaf_5_ring_clk from ring_clk, chain 223 position 223
    spare_i18_ring_flop0: clknet_leaf_8_ring_clk from ring_clk, chain 223 position 186
    spare_i20_ring_flop0: clknet_leaf_13_ring_clk from ring_clk, chain 223 position 114
    spare_i21_ring_flop0: clknet_leaf_16_ring_clk from ring_clk, chain 223 position 20
    spare_i23_ring_flop0: clknet_leaf_19_ring_clk from ring_clk, chain 222 position 24
    spare_i25_ring_flop0: clknet_leaf_24_ring_clk from ring_clk, chain 222 position 243
    spare_i26_ring_flop0: clknet_leaf_25_ring_clk from ring_clk, chain 222 position 245

Each island's second ``ring_clk`` flop is on the same leaf and chain. The
``ring_clk`` registers are spread along the spine (219 of them at global
placement), so ten islands lie within 30 um of them. A stitched spare flop is
often the first or last of its chain, since the stitching ends each chain on
an ungated flop with few loads beside its ports.

Clock sinks and skew
--------------------

See the table in runs/make_signoff.rst, Release 1.3, which gives each level's
clock pins and skew from sign-off's ``clocks`` check before the spares
(release 1.2) and after them.

Checks and their bad case
-------------------------

``make check-spares-bad-case`` runs the check on a copy of the routed
partition with island i05 taken out, island i08 without its XOR, a tie-high of
island i12 over its fanout and a flop of island i15 off its chain
(``tests/cases/spares_bad_lane.sed``). It must exit 1 with a miss for each.
On release 1.2's layouts, which have no islands, the check misses on distance
at both levels.

Not checked: that every island within 30 um of the ``ring_clk`` logic holds
``ring_clk`` flops (the check only asks that some island does), and the size
of an island, since the distance is measured to each island's bounding box.
