Lane: first route and first whole sign-off
==========================================

The lane was taken from its placement (netlist of commit ``3c58901``, 67,156
cells) through the clock tree, global and detailed routing, fill and the final
report, and the whole sign-off run was made on that database. Figures come from
the flow's reports and from the sign-off run ``lane_whole1``.

Detailed routing
----------------

The global route still overflowed (21.7% of the die above what detailed
routing can fill, tightest spot 135% at the north end of the west pair's
confirm channel), but the router came much closer than that figure suggests.
Its first call ended with 209 violations, and a second call with a time limit
ended at the same place::

    [WARNING DRT-9910] 209 violations are left after 1 rounds; this call does not close the route.
    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

Of the violations 78 were on M2 and 76 lay in the reserved M6 bands, where the
cells have no M6 above them. The cells under them were clusters of six- and
seven-input and-or cells (``OA222x2``, ``AND5x1``), which make up 17,700 of the
lane's cells: the bucket-mask lookup is 3,072 sixteen-way multiplexers.

We tried two fixes at global route and kept neither:

=================================  ===========  ============  ============
Variant                            Die > 100%   Tightest      Result
=================================  ===========  ============  ============
As placed                          21.6%        135%          209 left
One free site right of every       24.2%        136%          295 left
pin-dense cell
Placement density 0.58             23.0%        143%          not routed
M5 straps at 10.8 um               21.0%        134%          not routed
=================================  ===========  ============  ============

What worked was a repair of the router's own result (``route_repair.tcl``):
the cells within 0.3 um of each violation get a free site on each side, are
legalized, the nets that moved or took part are ripped up and the router runs
again. One round took the 165 reported places (141 in the later run) to zero
in about a minute and a half. It is now part of the route step at both levels.

Timing ECO on the routed lane, tried and not kept
-------------------------------------------------

A round of setup and hold repair on the extracted wires took the worst setup
slack of the repair's own view from -193 ps to -52 ps (TNS -36.2 ns to
-1.9 ns, 2,307 buffers, nothing made smaller or moved). Rerouting only the
4,771 touched nets around the standing wires had not converged after ten
minutes (981 violations left); routing everything again from a fresh global
route did converge (518 left, then zero after one repair round), but the
fresh global route lost the placement's layer choices and the final
extraction gave -266 ps. Neither is in the flow. Setup is left to the RTL and
placement work that the reports point at.

First whole sign-off
--------------------

``signoff run signoff/mpm_lane.toml`` ran whole in 60 minutes (with other
runs beside it). Verdict: SIGNOFF FAIL, 22 checks passed, six failed.

=====================  ============================================  =========
Check                  Figure                                        Limit
=====================  ============================================  =========
slack, setup SS        -138.9 ps, 449 of 27,736 ends                 0
slack, hold            -8.6 ps, ``ring_in_data[11]`` input           0
clocks, port skew      68 ps (``u_ring.in_word[11]``)                32 ps
clocks, slew           138.8 ps at 14 pins of one leaf               60 ps
electrical, slew       45 pins over 320 ps (SS)                      320 ps
electrical, ports      42 scan outputs with no buffer                buffer
ir, VDD / VSS          2.30% / 3.01% (16.1 / 21.1 mV)                0.8%
structure              ``test_mode`` unread                          listed
record                 no ``runs/signoff.csv`` yet                   2%
=====================  ============================================  =========

Passed: lock, placement, size, grid, design, macros, bench, crossings,
coverage (100% of lines and branches), equiv, parasitics, corners, mutants
(90% and 90%), lvs, rtl, drc, routing (0 violations), gatesim, exceptions,
constrained, sdc and power (121.6 mW at the workload, 65.4 mW of it in the
SRAMs; the SRAM figures are estimates). Lane throughput in the bench was
400 Gb/s.

The worst setup path runs from the pick's slot position register to a
select slot's table index through a 128 ps wire: the register drives the
select logic of a slot that stands along the north edge, a third of the die
away::

    u_pick.select_position[92]  ->  rebuffer13040 (INVx13, 67 fF)
        -> 128.7 ps of wire -> ... XOR2 ... -> u_select2.request_index[1]
                                                   -148.69 slack (flow, SS)

The 14 slow clock pins all hung on one leaf buffer that also drove the clock
pins of two literal SRAMs. The port-skew misses are registers on that leaf.

Fixes that followed
-------------------

- Each SRAM clock pin now gets a buffer of its own beside it, in parallel
  with the nearest leaf buffer, instead of a place on the leaf's net.
- The tree's skew bound went from 40 to 25 ps.
- Every output port that shares its net with logic gets a buffer after the
  post-tree repair, kept by dont-touch, which the scan outputs lacked.
- The repairs at global route keep 30% of the slew limit and 20% of the
  capacitance limit in hand.
- ``test_mode`` is listed as an unread input of the partition, with its
  reason.
- The grid is being redesigned for the drop, which is worst at the carry
  SRAMs and between the literal pairs.
