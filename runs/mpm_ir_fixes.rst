IR fixes at the virus load
==========================

Both levels are judged at the power-virus load (``test=workload``) and the
typical corner's 0.70 V, where sign-off measures power and drop. The limits
are 0.8% for the lane and 1.6% for the top, 2.4% in sum. Sign-off figures name
their whole run; figures marked (est.) come from the flow's own grid analysis
(OpenROAD's ``analyze_power_grid`` with the bumps as sources and the instance
power of a sign-off run), which read the first top layout within 0.7 mV of
sign-off. Slack near a spot is the worst of the pins of the cells within
10 um, from the flow's extraction of the routed layout, setup at SS and hold
at FF.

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
   with fix 1, and no run separates the two.
3. M7 density. Pads and M7 straps went from every 5.4 um to every 2.7 um a
   rail, for the partitions' far corners (review case DR-17).
4. The lane's hot spot, a clock buffer where the filter's gated branches meet
   (``clkbuf_3_4__f__014216_`` at (109.4, 31.6)), was not changed: with the
   pads the lane's worst drop stayed within its share.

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

- No run separates fixes 1 and 2.
- The lane's hot spot was not cleared by spreading clock buffers (fix 4).
- The pads' estimate takes each cell's power at its nearest pad; the partition's
  own grid spreads it over a few pads, so the estimate's hot spots are
  pessimistic and its averages are not.

Final runs
----------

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
had it (0.824% on VDD in both). The maps in runs/ are drawn by
``make ir-maps`` from these two runs.

Before the release, ``lane_whole12`` and ``top_whole7`` on commit ``f083f6a``
read the same drops at both levels.
