Whole sign-off runs
===================

Each run is ``signoff run signoff/LEVEL.toml`` whole, on a clean build of the
commit named, with both modes (``func``, ``shift``) and the three corners
(SS, TT, FF). A run of the top reads the lane's views and its own run's
figures. The misses that stand are listed in ``signoff/pending``, which
lists none since release 1.1, and ``runs/signoff.csv`` holds the figures that
``lane_whole26`` and ``top_whole21`` recorded (``--record``).

Last runs
---------

``lane_whole26`` and ``top_whole21`` are the whole runs of release 1.1, made
by ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit
``219e252`` (layouts ``lane_full25`` and ``top_full35``,
runs/make_signoff.rst). Both read **SIGNOFF PASS**. ``lane_whole27`` and
``top_whole22`` are the release runs (``--release``) on commit ``9b81051``,
the same build with the record committed.

=========================  ===============================  ===============================  ===============
Figure                     ``lane_whole26``                 ``top_whole21``                  Limit
=========================  ===============================  ===============================  ===============
Setup, func, SS            +13.5 ps                         +18.9 ps                         0
Setup, func, TT / FF       +100.9 / +124.8 ps               +90.3 / +130.2 ps                0
Hold, FF / TT / SS         +3.5 / +4.7 / +7.0 ps            +5.4 / +9.7 / +14.6 ps           0
Clock skew / port skew     54.1 / 18.5 ps                   22.9 / 12.0 ps                   60 / 32 ps
Clock slew (TT)            34.4 ps                          28.2 ps                          60 ps
Static drop, VDD           0.44% (3.08 mV)                  0.49% (3.43 mV)                  0.8% / 1.6%
Static drop, VSS           0.49% (3.41 mV)                  0.46% (3.21 mV)                  0.8% / 1.6%
Power at the workload      121.5 mW                         523.7 mW, the lanes at their
                                                            own run's figure
Coverage, lines / branch   100% / 100%                      100% / 99.7%                     90%
Mutants, all / control     100% / 90%                       100% / 95%                       bars of 26/30,
                                                                                             14/20
Router and deck            0 violations, DRC and LVS pass   0 violations, DRC and LVS pass
Placed cells               86,857                           28,604
=========================  ===============================  ===============================  ===============

The lane's worst drop is at the filter's second root buffer
``clkbuf_0__014217_`` at (108.4, 33.8) on VDD and beside it on VSS; the top's
at the leaf buffers ``clkbuf_leaf_178_clk`` at (175.9, 224.4) on VDD and
``clkbuf_leaf_114_clk`` at (247.3, 133.4) on VSS (``make ir-maps`` on both
runs, ``runs/*_ir_*.png``). The lane's worst hold, at every corner, is the
filter's ``u_filter.count_candidates[416]`` into ``[436]``.

``lane_whole14`` and ``top_whole9``, the whole runs of release 1.0 from a
clean checkout of commit ``0370acf`` (layouts ``lane_full21`` and
``top_full31``), read SIGNOFF PASS with setup +13.8 / +20.8 ps, hold +9.3 /
+6.1 ps at FF, skew 45.5 / 22.9 ps, drop 0.47% / 0.43% (lane) and 0.82% /
0.72% (top), and 86,178 / 28,485 placed cells.

``lane_whole13`` and ``top_whole8``, the clean-checkout runs of commit
``1d956f0`` (layouts ``lane_full20`` and ``top_full26``), also read SIGNOFF
PASS, with the figures of ``lane_whole12`` and ``top_whole7`` below, hold at
the top +2.4 ps at FF.

Earlier runs
------------

``lane_whole12`` and ``top_whole7`` ran with ``--record`` on commit
``f083f6a`` (layouts ``lane_full19`` and ``top_full25``), after the power grid,
supply pad and clock changes (runs/mpm_ir_fixes.rst, doc/plan.rst).

``lane_whole12``: **SIGNOFF PASS**, 28 checks passed. Setup +13.8 ps, hold
+9.3 ps, skew 45.5 ps, port skew 23.2 ps, drop 0.47% / 0.43% (3.29 mV),
120.9 mW, 86,178 placed cells, mutants 100% / 90%.

``top_whole7``: SIGNOFF FAIL, 28 checks passed. Its only failures::

    FAIL  ir           2 of 4 items passed, 1097 s
            fail pending/drop/VDD: nothing fails under the pending row mpm:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row mpm:ir:drop/VSS: remove the row

The drop itself passed, 0.82% (VDD, 5.77 mV) and 0.72% (VSS, 5.04 mV)
against 1.6%; the rows are removed, and the run was not repeated. Setup
+19.1 ps, hold +2.4 ps, 521.0 mW.



``lane_whole9`` ran on commit ``120b4fd`` (layout ``lane_full15``), and
``top_whole6`` on commit ``8f8463b`` (layout ``top_full22`` on the lane's
views of ``lane_full15``). Later commits change records, documents and the
flat timing check only.

``lane_whole9``: **SIGNOFF PASS**, 27 checks passed.

=========================  ===============================  ===============
Figure                     Measured                         Limit
=========================  ===============================  ===============
Setup, func, SS            +6.4 ps                          0
Setup, func, TT / FF       +91.8 / +129.8 ps                0
Hold, FF / TT / SS         +8.6 / +14.8 / +23.4 ps          0
Clock skew / port skew     44.9 / 15.0 ps                   60 / 32 ps
Clock slew (TT)            32.1 ps                          60 ps
Static drop, VDD / VSS     0.61% / 0.55% (4.3 mV)           0.8%
Power at the workload      121.9 mW, 65.0 mW in the SRAMs
Coverage, lines / branch   100% / 100%                      90%
Mutants, all / control     90% / 90%                        bars of 26/30,
                                                            14/20
Router and deck            0 violations, DRC and LVS pass
Placed cells               85,305
=========================  ===============================  ===============

``top_whole6``: SIGNOFF FAIL, 28 checks passed, ``ir`` failed. Its checkout
lacked the two drop rows that ``signoff/pending`` now has, so with them the
verdict would read OPEN; the run was not repeated.

=========================  ===============================  ===============
Figure                     Measured                         Limit
=========================  ===============================  ===============
Setup, func, SS / TT       +20.8 / +92.6 ps                 0
Hold, FF / TT / SS         +3.3 / +6.4 / +13.8 ps           0
Clock skew / port skew     21.1 / 11.4 ps                   60 / 32 ps
Clock slew (TT)            27.8 ps                          60 ps
Static drop, VDD / VSS     2.81% / 3.30% (19.7 / 23.1 mV)   1.6%
Power at the workload      525.4 mW, the four lanes at
                           their own run's figure
Coverage, lines / branch   100% / 99.7%                     90%
Mutants, all / control     93.3% / 95%                      bars of 26/30,
                                                            14/20
Router and deck            0 violations, DRC and LVS pass
Placed cells, top          28,556
=========================  ===============================  ===============

The top's drop is worst at the four nodes where the run joins each
partition's whole current to the grid (16.8 to 19.7 mV on VDD). Away from
them the spine's own pins read up to 11.6 mV (1.65%) on VDD and 16.0 mV
(2.28%) on VSS, read from the run's voltage table, which still miss the top's
share; ``signoff/pending`` gives both. The maps ``runs/mpm_ir_VDD.png`` and
``runs/mpm_ir_VSS.png`` show the spine, with each partition as its single
node, and ``runs/mpm_lane_ir_VDD.png`` and ``runs/mpm_lane_ir_VSS.png`` the
lane (``make ir-maps`` on these two runs).

How the top's timing closed is in ``runs/mpm_top_close.rst``.

Checks across both levels
-------------------------

``make check-ir-sum`` on release 1.1's runs::

    VDD       0.441    0.491    0.931
    VSS       0.486    0.458    0.944
    limits: lane 0.8%, top 1.6%, sum 2.4%
    IR SUM CHECK PASSED

``make check-flat-timing`` on both levels' netlists and extraction from the
same runs, one session a mode and corner:

=============  ===================  ===================  ==============
Mode, corner   Setup WNS            Hold WNS             Skew (clk)
=============  ===================  ===================  ==============
func, SS       +11.0 ps             +6.4 ps              59.8 ps
func, TT       +83.5 ps             +4.7 ps              52.2 ps
func, FF       +119.3 ps            +3.5 ps              47.9 ps
shift, SS      +301.2 ps            +6.4 ps              59.8 ps
shift, TT      +420.1 ps            +4.7 ps              52.2 ps
shift, FF      +482.2 ps            +3.5 ps              47.9 ps
=============  ===================  ===================  ==============

Skew across the hierarchy stays within 120 ps at every corner, over all
62,527 registers, and the scan ports keep +53.9 ps of setup at SS in the
functional mode. Release 1.0's one miss, ``scan_out[64]`` at -0.6 ps, and its
cause and the attempts at it are in runs/mpm_flat_timing.rst.

Earlier runs
------------

``lane_whole6``, ``lane_whole7`` (layout ``lane_full12``) and ``lane_whole8``
(``lane_full13``): SIGNOFF PASS, 27 checks passed each; ``lane_whole8`` read
setup +11.3 ps and hold +9.7 ps. ``lane_full13`` gave each output its own
buffer beside the pin, after the top's timing run on ``top_full13`` found the
lanes' ``scan_out[21]`` pins at 0.345 ns of slew.

``top_whole5`` (layout ``top_full19``, the first with the port-path ECO):
SIGNOFF FAIL, 27 checks passed. Setup met (+8.3 ps) and hold met (+2.0 ps at
FF); ``sdc`` failed on a functional budget of 0 ns on the scan ports, which
had been made static, and ``ir`` failed (2.80% and 3.30%).

``lane_whole5`` (layout ``lane_full11``) and ``top_whole3`` (``top_full11``):
SIGNOFF FAIL on the checkouts of their day. The lane missed setup at SS by
20.5 ps on scan inputs and the rank's count adders; the top missed setup by
9.4 ps on three west inputs and reset removal in shift by 4.2 ps, and its
drop read 2.82% and 3.32%.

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
