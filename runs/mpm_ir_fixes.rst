IR fixes at the virus load
==========================

Both levels are judged at the power-virus load (``test=workload``) and the
typical corner's 0.70 V, where sign-off measures power and drop. The limits
are 0.8% for the lane and 1.6% for the top, 2.4% in sum. Sign-off figures name
their whole run; figures marked (est.) come from the flow's own grid analysis
(OpenROAD's ``analyze_power_grid`` with the bumps as sources and the instance
power of a sign-off run), which read the first top layout within 0.7 mV of
sign-off. Later estimates are ``make ir-estimate-lane`` and ``make
ir-estimate-top``, the same analysis on a routed layout, which read the
release's layouts within 0.08 mV of lane_whole14 and top_whole9. Slack near a
spot is the worst of the pins of the cells within 10 um, from the flow's
extraction of the routed layout, setup at SS and hold at FF (``make
spot-slack-lane`` and ``spot-slack-top`` for the later figures).

Fixes
-----

1. Partition supply pads (the top's nodes of the partitions). Sign-off joins
   each lane's whole current, about 174 mA, to the centre of each of its pin
   shapes. The currents of run top_whole6 show it entering the middle of every
   M6 strap at x = 84.9 um and running 4.7 and 6.1 um to the nearest M7
   landings, 1.9 and 2.2 mA on each side: 10 to 12 mV of the node's drop.
   The pins became pads under the top's M7 straps (flow/mpm_lane/supply_pads.tcl),
   and the top's M7 follows them (flow/mpm/pdn.tcl).
2. Top meshes. M8 and M9 went from 1.6 um straps every 10 um a rail to 2.0 um
   every 6 um, the widest straps and least spacing that the rules allow, and
   the bumps' pads cover three straps of their rail instead of two. It went in
   with fix 1, and a later estimate separates the two (Pads and meshes apart).
3. M7 density. Pads and M7 straps went from every 5.4 um to every 2.7 um a
   rail, for the partitions' far corners (review case DR-17).
4. The lane's hot spot, a clock buffer where the filter's gated branches meet
   (``clkbuf_3_4__f__014216_`` at (109.4, 31.6)), was not changed: with the
   pads the lane's worst drop stayed within its share.
5. Clock buffers at the hot spots, after release 1.0. The tree's strong
   buffers are padded at both levels, the lane's are centred on the M5 pairs,
   and the top's rows beside the rule SRAMs get M5 pairs at their ends
   (Clock buffers at the hot spots).

=================================  ======================  =====================  ====================
Spot                               Before                  After fixes 1 and 2    After fix 3
=================================  ======================  =====================  ====================
u_lane1's node, VDD / VSS          19.7 / 23.1 mV          1.9 / 1.8 mV (est.)    not read
                                   (top_whole6)            (layout top_full23)    (top_whole7)
Spine VDD, clkbuf_leaf_12_clk      11.6 mV (top_whole6)    4.3 mV (est.)          see top
(175.1, 228.2)
Spine VSS, clkbuf_16_16__f_clk     16.0 mV (top_whole6)    4.5 mV (est.)          see top
(239.8, 144.2)
Top, worst VDD / VSS               2.81% / 3.30%           0.62% / 0.64% (est.)   0.82% / 0.72%
                                   (top_whole6)
Top, pads' own current (est.)      not run                 1.73% / 1.68%          1.41% / 1.28%
                                                           (top_full23)           (top_full25)
Lane, worst VDD / VSS              0.61% / 0.55%           0.53% (lane_whole10)   0.47% / 0.43%
                                   (lane_whole9)
=================================  ======================  =====================  ====================

Slack near the spots, flow's extraction, before (layouts top_full22 and
lane_full15) and after (top_full25 and lane_full19):

=================================  ======================  ======================
Spot                               Setup SS, before/after  Hold FF, before/after
=================================  ======================  ======================
(175.1, 228.2), top                +43.0 / +42.0 ps        +12.7 / +17.0 ps
(239.8, 144.2), top                +97.5 / +79.5 ps        +19.6 / +22.8 ps
(109.4, 31.6), lane                +18.1 / +23.7 ps        +8.7 / +10.5 ps
=================================  ======================  ======================

The grid changes moved no cell near these spots on purpose; the differences
come from the layouts around them, which were rebuilt with the other changes
of the same runs (the spine clocked at the lanes' mean, the lanes' match port
budget). No fix cost timing that a later run did not recover.

Clock buffers at the hot spots
------------------------------

After release 1.0 the worst pin of each level was at a clock buffer. In the
lane (lane_whole14) the filter's root buffer ``clkbuf_0__014218_``, a BUFx24
drawing 49.8 uW, read 3.29 mV on VDD at (111.0, 19.2). The BUFx12f
``clkbuf_leaf_22_clk`` (11.3 uW) sat beside it in the next row, sharing its
rail, and the lookup registers around them (SDFHx4, 7 to 9 uW each) read only
1.3 to 1.8 mV. The drop was therefore the followpin stretch between two M5
pairs carrying both buffers' current, not the grid above it. Within 5 um of
the spot the clock buffers draw 0.16 mW of 0.71 mW, the registers most of the
rest. The filter's second root buffer, ``clkbuf_0__014217_`` (39.1 uW) at
(105.5, 34.3) under a reserved M6 band, read 2.72 / 2.96 mV.

At the top (top_whole9) the worst pins, ``hop_data_reg[69]`` (2.0 uW) on VDD
and the BUFx12f ``clkbuf_14_1__f_clk`` (23.5 uW) on VSS, sat at the west end
of the rows east of ``u_rule_ram1``. These rows stop at the SRAM's 2 um halo,
and the first M5 pair inside them stands 4.1 um away, so the row end is fed
from one side only. The other row ends at the rule SRAMs are alike, such as
``clkbuf_11_7_0_clk`` at (239.8, 230.6).

The fixes, in flow/common/clock_tree_built.tcl and flow/mpm/pdn.tcl:

- Every BUFx24, BUFx12f and BUFx8 of the tree gets 15, 21 and 8 sites of
  placement padding on each side, at both levels. A strong buffer with its
  padding then spans the 3.24 um between two of the lane's M5 pairs.
- In the lane, each BUFx24 and BUFx12f is also centred on its nearest M5 pair
  and held there while the other cells are legalised. 433 of the 511 found a
  free place. The lane's tree is otherwise the release's, cell for cell.
- At the top, each row end at a rule SRAM gets an M5 pair just inside it, as
  the lane's row ends already have. The top's buffers are padded but not
  centred (top_full50 below). top_full54 is top_full51 built again after the
  trials below, the same DEF.

Drop, from lane_whole25 (sign-off's ir check alone, on lane_full37) and from
estimates. The lane's estimates take the power of lane_whole14. The top's
after figures take the spine's power from top_whole20, sign-off's ir check
alone on top_full54, and each lane's 120.9 mW from lane_whole14. top_whole20
itself found no whole lane run beside it and counted the partitions at 0 W, so
its own drop (2.86 / 3.48 mV) leaves out their current and is not compared.

=================================  ======================  ======================
Spot                               Before                  After
=================================  ======================  ======================
Lane, ``clkbuf_0__014218_``,       3.29 mV (lane_whole14)  2.46 mV (lane_whole25)
(111.0, 19.2), VDD                 3.37 mV (est.,          2.46 mV (est.,
                                   lane_full21)            lane_full37)
Lane, ``clkbuf_0__014217_``,       2.72 / 2.96 mV          2.42 / 2.82 mV
(105.5, 34.3), VDD / VSS           (lane_whole14)          (lane_whole25)
Lane, worst VDD / VSS              3.29 / 3.03 mV,         3.00 / 3.03 mV,
                                   0.47% / 0.43%           0.43% / 0.43%
                                   (lane_whole14)          (lane_whole25), the
                                                           carry SRAMs
Top, (240.3, 96.7), VDD / VSS      5.77 / 5.03 mV          1.93 / 1.62 mV (est.,
                                   (top_whole9)            top_full54)
Top, (239.8, 230.6), VDD / VSS     4.31 / 4.59 mV (est.,   1.43 / 2.21 mV (est.,
                                   top_full31)             top_full54)
Top, worst VDD / VSS               5.77 / 5.03 mV,         3.41 / 4.17 mV,
                                   0.82% / 0.72%           0.49% / 0.60% (est.,
                                   (top_whole9)            top_full54)
=================================  ======================  ======================

lane_whole25 read 3.00 mV (0.429%) on VDD at ``u_carry.u_carry_low`` and
3.03 mV (0.432%) on VSS at ``u_carry.u_carry_high``, with 91.0 mW in the
cells and SRAMs before the SRAMs' added power (90.9 mW in lane_whole14). With
the top's estimate the two levels add up to 0.92% on VDD and 1.03% on VSS,
against 2.4%. The top's worst pins are now other clock buffers,
``clkbuf_13_4_0_clk`` at (409.1, 175.8) in the channel between the east
partitions on VDD, and ``clkbuf_6_1_0_clk`` at (247.3, 124.2), at the east
end of the spine's rows, on VSS.

Slack near the spots, flow's extraction, before (layouts lane_full21 and
top_full31, the release) and after (lane_full37 and top_full54):

=================================  ======================  ======================
Spot                               Setup SS, before/after  Hold FF, before/after
=================================  ======================  ======================
(111.0, 19.2), lane                +22.0 / +11.1 ps        +10.5 / +9.3 ps
(109.4, 31.6), lane                +24.0 / +16.4 ps        +9.7 / +9.9 ps
(105.5, 34.3), lane                +24.0 / +17.9 ps        +10.5 / +9.9 ps
(240.3, 96.7), top                 +42.9 / +59.7 ps        +19.0 / +20.2 ps
(239.8, 230.6), top                +66.9 / +63.4 ps        +18.4 / +17.4 ps
Lane, whole (flow)                 +9.9 / +8.1 ps          +9.6 / +9.9 ps
Top, whole (flow)                  +9.2 / +13.2 ps         +6.5 / +4.0 ps
=================================  ======================  ======================

The lane's fix costs setup near its spots, up to 10.9 ps at (111.0, 19.2),
where moved root buffers change the filter's clock arrivals, and 1.8 ps of the
lane's worst setup. All of it is still met, and hold is unchanged. The top
lost 2.5 ps of hold at FF in the flow, still met. Both layouts route with no
violation.

Attempts that were not kept:

- lane_full35, padding alone. The root buffer read 2.46 mV, but the legaliser
  moved ``clkbuf_0__014217_`` 0.8 um off the M5 pair that it had straddled,
  and it became the lane's worst, 3.35 mV on VSS (est.).
- lane_full36, buffers centred but not held. The legaliser put that buffer
  back, 3.55 mV (est.). A first try of the held version looked up each row by
  its height alone, found the segment beyond the carry SRAM and centred 55
  buffers. It was stopped during routing and is not a layout.
- top_full50, padding and centring at the top. The spine's tree moved enough
  that match_ready missed setup into ``u_out_buffer`` by 2.1 ps.
- top_full52, the spine's M5 straps extended to the die's edges (below). They
  still stopped short of the top row's rail, and the scan port buffers there
  read 6.84 mV (est., top_whole9's power), against 5.18 mV in top_full51.
- top_full53, the spine's top row removed (below). match_ready missed setup by
  19.4 ps.

With top_whole9's power taken by name, the scan port buffers that
top_full51 placed in the spine's top row read 5.18 mV on VSS (est.), and with
their own power from top_whole20 0.55 mV. That row lies on the die's north
edge, where the M5 scan pins keep the straps off the row's outer rail, which
is fed only at x = 205.5 and 216.3 um. A cell of any power there would drop
far more than elsewhere; the release placed none, and the row is left as it
is.

Put together with the chain ends beside the scan ports (runs/mpm_flat_timing.rst),
the lane's full padding and centring missed setup by 12.3 ps in the flow at
SS, in the rank stage, through clock branches that the moved buffers had
lengthened (layout ``lane_full24``). The lane therefore pads and centres only
its BUFx24, the gated branches' roots that made the filter's spot; 107 of its
129 found a place on a pair (``lane_full25``: flow +8.2 ps setup and +4.0 ps
hold, sign-off timing run +13.5 ps and +3.5 ps). The top keeps the padding
of all three masters (``top_full35``). No drop was measured on these two
layouts: neither a sign-off ir run nor the estimate was made on them.

Pads and meshes apart
---------------------

One layout separates fixes 1 and 2: the release's top (top_full31) with the
M8 and M9 meshes as they were before, 1.6 um straps every 10 um a rail and
each bump's pad over two straps of its rail, and everything below M8 as
released, the pads every 2.7 um included. Its grid came from the top's
floorplan step with only those two meshes changed (the bump points that
flow/mpm/bumps.py gives for it equal the old flow/mpm/bumps.toml), and it took
the place of the release's grid in a copy of the routed DEF (layout
top_full55). Below M7 the two grids are the same shape for shape. Estimates on
the power of top_whole9:

=================================  ======================  ======================
Figure                             Old meshes, new pads    Release
                                   (top_full55)            (top_full31)
=================================  ======================  ======================
Sign-off's model, VDD / VSS        6.66 / 7.09 mV,         5.77 / 5.02 mV,
                                   0.95% / 1.01%           0.82% / 0.72%
Pads' own current, pads            18.00 / 19.68 mV,       9.89 / 8.94 mV,
                                   2.57% / 2.81%           1.41% / 1.28%
Pads' own current, spine pins      11.86 / 14.38 mV        8.63 / 7.91 mV
=================================  ======================  ======================

From top_whole6's 19.7 / 23.1 mV, the pads (with fix 3) took sign-off's
figure to 6.66 / 7.09 mV, and the meshes took off a further 0.9 / 2.1 mV.
Sign-off's single node for each partition hides most of what the meshes do.
With each pad drawing the current of the cells beneath it, the meshes halve
the drop at the pads, and the old ones would miss the top's 1.6% share.

Pads' own current
-----------------

Sign-off's model ties a partition's pads together without resistance, which
spreads its current as an ideal grid would. ``make ir-pads`` gives each pad the
power of the partition's cells nearest to it and solves the top again. With
pads every 5.4 um it read 12.1 mV (VDD) and 11.8 mV (VSS) with an even share a
pad, at the die's corners, where the checkerboard leaves one rail's nearest
bumps 83 and 89 um away, and 11.2 / 13.3 mV with each cell's power at its
nearest pad. Pads every 2.7 um brought that to 9.9 / 9.0 mV (1.41% / 1.28%),
within the top's share. The bump pattern is the specification's and was not
changed.

Not run
-------

- The opposite split to top_full55, the old pads under the new meshes, was
  not run. It needs a lane with its M6 straps as supply pins.
- No whole sign-off run has been made on lane_full37 and top_full54.
  lane_whole25 and top_whole20 ran the ir check alone, and top_whole20 counted
  the partitions at 0 W. The top's after figures are therefore estimates.
  ``make ir-pads`` on top_full54 read its pads at 9.89 / 8.95 mV, as before; it
  takes top_whole9's power by name, and is not comparable at the spine's pins,
  whose tree changed.
- The pads' estimate takes each cell's power at its nearest pad; the partition's
  own grid spreads it over a few pads, so the estimate's hot spots are
  pessimistic and its averages are not.

Final runs
----------

Release 1.1, ``lane_whole26`` (SIGNOFF PASS) and ``top_whole21`` (SIGNOFF
PASS), the whole runs of ``make signoff`` from a clean checkout of
``219e252`` (layouts ``lane_full25`` and ``top_full35``, with the clock
buffers spread):

=============  ====================  ====================  ==============  =======
Rail           Lane                  Top                   Sum             Limit
=============  ====================  ====================  ==============  =======
VDD            0.44% (3.08 mV)       0.49% (3.43 mV)       0.931%          2.4%
VSS            0.49% (3.41 mV)       0.46% (3.21 mV)       0.944%          2.4%
=============  ====================  ====================  ==============  =======

The sum is ``make check-ir-sum`` on the two runs, which passed. The lane's
worst pins are at the filter's second root buffer ``clkbuf_0__014217_`` at
(108.4, 33.8) on VDD and a cell beside it at (108.3, 33.5) on VSS; the top's
are the leaf buffers ``clkbuf_leaf_178_clk`` at (175.9, 224.4) on VDD and
``clkbuf_leaf_114_clk`` at (247.3, 133.4) on VSS. The spine's east strip,
0.82% / 0.72% of the top's worst in release 1.0, is no longer the worst spot.

Sign-off's top run joins each partition's current to one node. On the
estimate that gives each pad the power of the partition's cells nearest to
it (``make ir-pads`` on ``top_full35`` with the instance power of
``top_whole21`` and ``lane_whole26``), the top reads:

==========================  ====================  ====================
Estimate (est.)             VDD                   VSS
==========================  ====================  ====================
Partition pads, worst       1.41% (9.88 mV)       1.28% (8.96 mV)
Spine's own pins, worst     0.98% (6.89 mV)       0.98% (6.88 mV)
Sum with the lane's run     1.85%                 1.77%
Sum on sign-off's figures   0.931%                0.944%
==========================  ====================  ====================

Both sums stay under 2.4%. The pads' figure is the same as release 1.0's
(1.41% / 1.28%): it comes from the top's M7 to M9 grid under each partition,
which the later fixes did not change. The maps in runs/ are drawn by
``make ir-maps`` from ``lane_whole26`` and ``top_whole21``.

Release 1.0
~~~~~~~~~~~

Release 1.0, ``lane_whole14`` (SIGNOFF PASS) and ``top_whole9`` (SIGNOFF
PASS) on commit ``0370acf``, from a clean checkout:

=============  ====================  ====================  ==============  =======
Rail           Lane                  Top                   Sum             Limit
=============  ====================  ====================  ==============  =======
VDD            0.47% (3.30 mV)       0.82% (5.77 mV)       1.295%          2.4%
VSS            0.43% (3.0 mV)        0.72% (5.0 mV)        1.151%          2.4%
=============  ====================  ====================  ==============  =======

The sum is ``make check-ir-sum`` on the two runs, which passed. The lane's
worst pins are near ``clkbuf_0__014218_`` at (111.0, 19.2) on VDD and the
carry SRAM ``u_carry.u_carry_high`` at (158.6, 26.1) on VSS; the top's are
``hop_data_reg[69]`` at (240.0, 96.9) on VDD and ``clkbuf_14_1__f_clk`` at
(240.3, 96.7) on VSS, in the spine's east strip. The release's 192 buffers
at the partitions' scan outputs left the top's drop where ``top_whole7``
had it (0.824% on VDD in both). Release 1.0's maps were drawn from these two
runs.

Before the release, ``lane_whole12`` and ``top_whole7`` on commit ``f083f6a``
read the same drops at both levels.
