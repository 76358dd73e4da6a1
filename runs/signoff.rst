Whole sign-off runs
===================

Each run is ``signoff run signoff/LEVEL.toml`` whole, on a clean build of the
commit named, with both modes (``func``, ``shift``) and the three corners
(SS, TT, FF). A run of the top reads the lane's views and its own run's
figures. The misses that stand are listed in ``signoff/pending``, and
``runs/signoff.csv`` holds the recorded figures of the last runs.

Last runs
---------

``lane_whole5`` ran on commit ``84d7563`` (layout ``lane_full11``), and
``top_whole3`` on commit ``6b83638`` (layout ``top_full11`` on the lane's
views of ``lane_full11``). The checkout of each run held the miss list of its
day, which lacked rows that ``signoff/pending`` now has, so both verdicts read
FAIL; every check that failed is listed now and would read OPEN.

``lane_whole5``: 26 checks passed, ``slack`` failed.

=========================  ===============================  ===============
Figure                     Measured                         Limit
=========================  ===============================  ===============
Setup, func, SS            -20.5 ps, 53 of 27,736 ends      0
Setup, func, TT / FF       +52.5 / +89.3 ps                 0
Hold, worst corner         +5.0 ps (FF)                     0
Clock skew / port skew     38.7 / 12.8 ps                   60 / 32 ps
Clock slew (TT)            36.6 ps                          60 ps
Static drop, VDD / VSS     0.48% / 0.47% (3.3 mV)           0.8%
Power at the workload      122.7 mW, 65.0 mW in the SRAMs
Coverage, lines / branches 100% / 100%                      90%
Mutants, all / control     90% / 90%                        bars of 26/30,
                                                            14/20
Router and deck            0 violations, DRC and LVS pass
Placed cells               85,626
=========================  ===============================  ===============

The setup misses::

    scan_in[6] -> u_rank.prefix_candidates[388] (SI)          -20.5 ps
    scan_in[4] -> u_rank.base[26].rest.held[4] (SI)           -17.2 ps
    scan_in[15] -> u_rank.prefix_candidates[422] (SI)         -16.6 ps
    u_rank.base_block_total[8] -> u_pick.pick_last            -11.8 ps
    u_input.lookup_data[216] -> u_lookup.filter_mask0[447]     -7.8 ps

``top_whole3``: 25 checks passed; ``ir``, ``slack`` and ``electrical``
failed and ``levels`` stood open. ``electrical`` failed only on a miss-list
row under which nothing failed (``match_ready`` had its buffer), which has
been taken out.

=========================  ===============================  ===============
Figure                     Measured                         Limit
=========================  ===============================  ===============
Setup, func, SS            -9.4 ps, 3 of 20,403 ends        0
                           (``lane_data`` west inputs)
Removal, shift, FF         -4.2 ps, ``ring_rst_n`` into     0
                           the core-domain synchronizer
Hold, func                 met at every corner              0
Clock skew / port skew     20.4 / 11.8 ps                   60 / 32 ps
Clock slew (TT)            29.0 ps                          60 ps
Static drop, VDD / VSS     2.82% / 3.32% (19.8 / 23.3 mV)   1.6%
Power at the workload      527.5 mW, the four lanes at      
                           their own runs' figure
Coverage, lines / branches 100% / 99.7%                     90%
Mutants, all / control     93.3% / 95%                      bars of 26/30,
                                                            14/20
Router and deck            0 violations, DRC and LVS pass
Cells, all levels          286,894 logic cells
=========================  ===============================  ===============

The top's drop is worst at the single node where the run joins each
partition's current to the grid (``u_lane1`` at 88.5, 85.3 um). Left out,
the worst pins of the run's own voltage table are 13.3 mV (1.91%) on VDD at
a spine clock buffer and 17.5 mV (2.50%) on VSS, which still miss the top's
share. ``signoff/pending`` gives the reasoning. The maps
``runs/mpm_ir_VDD.png`` and ``runs/mpm_ir_VSS.png`` show the spine, with
each partition as its single node, and ``runs/mpm_lane_ir_VDD.png`` and
``runs/mpm_lane_ir_VSS.png`` the lane (``make ir-maps``).

Checks across both levels
-------------------------

``make check-ir-sum`` on the two runs::

    VDD       0.478    2.824    3.302
    VSS       0.466    3.323    3.788
    limits: lane 0.8%, top 1.6%, sum 2.4%
    IR SUM CHECK FAILED: 4 misses

``make check-flat-timing`` on both levels' netlists and extraction from the
two runs, one session a mode and corner:

=============  ===================  ===================  ==============
Mode, corner   Setup WNS            Hold WNS             Skew (clk)
=============  ===================  ===================  ==============
func, SS       -25.0 ps (241 ends)  -24.0 ps (65 ends)   74.9 ps
func, TT       +74.0 ps             -15.3 ps (64 ends)   52.3 ps
func, FF       +129.4 ps            -10.3 ps (56 ends)   39.5 ps
shift, SS      +274.8 ps            -110.0 ps (81 ends)  74.9 ps
shift, TT      +402.7 ps            -73.2 ps (77 ends)   52.3 ps
shift, FF      +469.7 ps            -55.4 ps (69 ends)   39.5 ps
=============  ===================  ===================  ==============

Skew across the hierarchy stays within 120 ps at every corner, over all
62,527 registers. Flat, the port budgets count from the mean arrival over
the lanes' registers too, and the worst functional hold paths are
``match_ready`` into the output buffer. In shift the worst are ``scan_en``
into the spine's queue flops (-110 ps), a path that the flat session times
from the port, where sign-off holds ``scan_en`` by case analysis. Those misses
stand in ``signoff/pending``.

Earlier runs
------------

``lane_whole3`` (layout ``lane_full3``, the first routed lane of this work):
SIGNOFF FAIL, 22 checks passed.

=====================  ====================================================
Check                  Miss
=====================  ====================================================
slack                  setup -109.1 ps at SS, 157 ends, rank and select
clocks                 port skew 44 ps (limit 32), clock slew 102 ps at TT
                       (limit 60), both at one leaf of ``u_ring.in_word``
electrical             slew over 320 ps at 8 pins (SS)
ir                     VDD 2.46% (17.2 mV), VSS 3.01% (21.1 mV), limit 0.8%
=====================  ====================================================

``top_whole2`` (layout ``top_full7`` with the port-net fix): SIGNOFF FAIL, 23
checks passed. It found what the flow does not time, each fixed since
(runs/mpm_top_ports.rst): 1,252 input ports with no buffer, hold misses at
the west inputs (-36.9 ps at SS), hold in shift across the two clocks
(-272 ps, 615 ends), reset removal in shift (-43 ps), a zero functional budget
on the scan ports, nine shorts and ten M6 spacing markers in the merged GDS
where lane nets used M6 in the bands at the lane's east edge. The top's own
drop passed (1.6% limit) and so did clocks.

``lane_whole4`` (layout ``lane_full6``, the back-to-back floorplan and the new
grid, before the threshold ECO): SIGNOFF FAIL, 26 checks passed, with setup
at SS the only miss (-20.9 ps, 60 ends). The drop fell to 0.48% (3.3 mV),
clock skew to 38.7 ps, port skew to 12.8 ps and clock slew to 36.6 ps.
