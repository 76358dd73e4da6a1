Flat timing across the hierarchy
================================

``make check-flat-timing`` reads both levels' routed netlists and sign-off
extraction flat, the lane at ``u_lane0`` to ``u_lane3``, with the top's
constraints, one session a mode and corner. Its port budgets count from the
register nearest the mean clock arrival over all 62,527 registers, and it
runs in the flow's timer. Sign-off times each level alone, the top on the
lane's Liberty views.

Cause of the last misses
------------------------

The last misses are the lanes' scan outputs into the block's ``scan_out``
ports in the functional mode, where these ports are idle and carry a token
budget of 100 ps. Each such path starts at a chain's last flop inside a lane,
crosses the lane to its pin on the spine side (about 280 ps at SS through four
inverters, the flop often behind a clock gate and up to 40 ps after the
registers' mean) and then runs up to 140 um through the spine to the die's
north or south edge. The lane's run meets its 220 ps budget, and the top's
run met these paths by 54 ps.

The two timers read such a path differently. On the database and extraction
of ``top_whole8``, with the same constraints and on-chip variation, sign-off's
timer (OpenROAD) read ``scan_out[64]`` at +54.2 ps and the flow's timer at
+1.4 ps. Both put the budget's reference register at 460.8 ps early and
528.2 ps late. Sign-off's timer counts an output's setup budget from the late
arrival, the flow's timer from the early one, and the flat check, run in the
flow's timer, does the same. The flat check is therefore the stricter reading,
and its misses stand as misses. The same difference is why the flow's final
report on the top read +7.2 ps where sign-off read +19.1 ps: the flow's worst
setup path was ``scan_out[64]``.

Attempts
--------

All on the lane of ``lane_full20`` (byte for byte ``lane_full19``), setup at
SS in the functional mode, the worst end. Sign-off figures are from timing
runs (``--only parasitics,slack,electrical``) on each layout.

====  =====================================  ============  ==============  ====================
No.   Change at the top                      Flat, SS      Sign-off top    Layout
====  =====================================  ============  ==============  ====================
0     spine clocked at the lanes' mean       -3.0 ps       +19.1 / +2.4    ``top_full26``
      register arrival (before: -41.2 ps)                  ps
1     a BUFx8 beside each partition scan     -0.6 ps       +20.8 / +6.1    ``top_full27``
      output (192), kept by the repairs                    ps
2     1, and the placed repairs' buffers     +3.2 ps       +16.6 / +4.8    ``top_full28``
      between it and the port taken out      (scan outs    ps, slew
      ahead of the timing repair             +8.9)         failed
3     2, and the design repaired once with   -14.3 ps      +14.5 / +4.4    ``top_full29``
      scan_en free before the timing repair                ps
4     2, and that repair after the timing    -0.8 ps       +8.8 / +8.9     ``top_full30``
      repair                                               ps, slew
                                                           failed
====  =====================================  ============  ==============  ====================

Sign-off's column gives setup at SS and hold at FF. In attempt 2 sign-off's
electrical check failed on the scan enable tree (0.334 ns against 0.32 at 39
flops of one queue): the flow holds ``scan_en`` by case analysis at the top,
and the timer then gives the nets behind it a nominal slew (47 ps on the same
pin), so no repair saw the tree. Attempt 3 repaired it ahead of the timing
repair, which moved the scan outputs' buffering: the repair left a BUFx2 at
``scan_out[108]`` behind a 36.6 fF wire, 110.6 ps.

In attempt 4 the scan enable tree read within its margin at placement, so the
repair added nothing there, and sign-off found the same 39 pins over the limit
after routing. A repair of that tree belongs after routing, on the extracted
wires, which the top's flow does not have yet.

Attempt 1 stands in the design: it raised the top's hold margin at FF from 2.4
to 6.1 ps and its setup margin at SS from 19.1 to 20.8 ps, and brought the
flat miss from 3.0 to 0.6 ps. Release 1.0 carries it: the clean-checkout run
of its commit read the same -0.6 ps on ``scan_out[64]`` (runs ``lane_whole14``
and ``top_whole9``, runs/make_signoff.rst). Attempt 2 shows that the spine's
share of these paths can meet flat timing once the scan enable tree is
repaired after routing. The miss stands in ``signoff/pending`` with this
record.

Chain ends beside the ports
---------------------------

The four attempts above worked on the spine's half of these paths. The lane's
half was the larger: the chain end of ``scan_out[64]`` sat 280 um of wire
from its pin, behind a clock gate, and its QN also drove 14 functional loads.
The stitch cut the lane's serpentine into runs and gave each run's nearer end
to a port, but every lane scan port is on the spine-facing edge, so most runs
ended far inside the partition.

Each chain now starts and ends at an ungated flop beside its own scan ports
(``flow/common/scan_stitch.tcl``), the nearest by distance plus 2 um for each
load that it drives, and the run cut from the serpentine lies between the two.
Every other rule of the stitch holds: 300 flops a chain at most, one clock
domain and edge, a clock gate's flops together, no chain ending on a
synchronizer's first stage. The lane's 48 chains end 2.8 to 5.2 um from their
ports (layout ``lane_full22``), mostly at the input and output port
registers. At the top the spine's ungated flops stand farther from its ports,
and its chains end 30 to 115 um from them.

``make scan-port-delays`` gives the delay at SS between each chain's end flops
and its scan ports, on the routed database and the flow's extraction, in the
shift mode with ``scan_en`` free. At the top it also gives the spine's wire
between a partition's scan pin and the block's port.

===========================================  =======================  =======================  =======================
Delay at SS, worst / best / mean (ps)        Before                   Chain ends               Chain ends and budgets
                                             (``lane_full21``,        (``lane_full22``,        (``lane_full23``,
                                             ``top_full31``)          ``top_full32``)          ``top_full34``)
===========================================  =======================  =======================  =======================
Lane, last flop to ``scan_out``              293.9 / 69.0 / 172.9     155.0 / 63.3 / 87.0      137.9 / 60.2 / 89.4
Lane, ``scan_in`` to first flop              283.5 / 126.9 / 192.2    157.5 / 145.1 / 150.2    177.5 / 155.0 / 165.4
Top, last flop to ``scan_out``               318.1 / 79.1 / 115.2     143.2 / 71.1 / 106.7     158.6 / 78.9 / 110.2
Top, ``scan_in`` to first flop               244.0 / 153.6 / 184.7    228.8 / 122.5 / 199.5    227.6 / 115.4 / 201.5
Spine wire, partition pin to ``scan_out``    197.1 / 93.1 / 137.5     211.8 / 109.7 / 152.4    212.1 / 112.5 / 157.6
Spine wire, ``scan_in`` to partition pin     165.4 / 58.1 / 111.1     162.2 / 81.0 / 117.5     175.3 / 79.4 / 116.1
===========================================  =======================  =======================  =======================

The delay from a scan input to the first flop is mostly hold buffering: the
input's minimum delay is 0 and the port registers are clocked late, so the
flow's hold repair lengthens the path at FF. The chain ends at the lane's
output port registers are clocked up to 85 ps after the registers' mean.

The spine's wire now takes what the lane leaves it. The top's flow repairs
only what misses its own constraints, with 25 ps in hand, so a faster lane
end leaves the top's buffering on these paths weaker, and the spine's wire on
one port varies by up to 80 ps between layouts. With the lane's end 240 ps
after the registers' mean at most, the lane's scan output budget became 320 ps
outside (the top's token, the spine's worst wire of ``top_full31`` and 23 ps)
and its scan input budget 290 ps (the token, the worst input wire and 25 ps),
so that the lane's repairs keep its half short. The plan's budget table gives
the split.

Flat timing on ``lane_full23`` and ``top_full34`` (the top with the scan
enable stage of ``runs/mpm_scan_enable.rst``), with the extraction of
sign-off timing runs of each (``--only parasitics,slack,electrical``: lane
setup +12.6 ps and hold +8.3 ps, top +13.1 ps and +9.1 ps, electrical passing
at both), passes all six sessions. The check now also gives the worst setup of
the paths at the scan ports and asks 10 ps of it.

==============  ===========  ==========  ========================
Session         Setup        Hold        Scan ports, setup
==============  ===========  ==========  ========================
func, SS        +11.5 ps     +21.1 ps    +61.3 ps
func, TT        +83.0 ps     +12.6 ps    +204.2 ps
func, FF        +117.6 ps    +8.3 ps     +286.5 ps
shift, SS       +236.5 ps    +21.1 ps    +5521.3 ps
shift, TT       +379.2 ps    +12.6 ps    +5664.2 ps
shift, FF       +456.5 ps    +8.3 ps     (over 5 ns)
==============  ===========  ==========  ========================

The worst scan port path at SS is ``u_lane2/u_input.port_data[51]`` into
``scan_out[114]``, where ``scan_out[64]`` had read -0.6 ps. The worst setup
overall is a lane input port into its spine register (``lane_valid[0]``),
with the 25 ps that the top's flow keeps in hand less the difference between
the two timers' readings.

Release 1.1
-----------

``make signoff`` from a clean checkout of ``219e252`` ran the check on the
extraction of its whole sign-off runs ``lane_whole26`` and ``top_whole21``
(layouts ``lane_full25`` and ``top_full35``, with the clock buffers spread as
runs/mpm_ir_fixes.rst records), and all six sessions pass
(runs/make_signoff.rst).

==============  ===========  ==========  ========================
Session         Setup        Hold        Scan ports, setup
==============  ===========  ==========  ========================
func, SS        +11.0 ps     +6.4 ps     +53.9 ps
func, TT        +83.5 ps     +4.7 ps     +208.5 ps
func, FF        +119.3 ps    +3.5 ps     +274.2 ps
shift, SS       +301.2 ps    +6.4 ps     +5513.9 ps
shift, TT       +420.1 ps    +4.7 ps     +5668.5 ps
shift, FF       +482.2 ps    +3.5 ps     +5734.2 ps
==============  ===========  ==========  ========================

The worst scan port path at SS is ``u_lane0/u_input.port_data[108]`` into
``scan_out[6]``. The worst hold, at FF, is inside a lane, the filter's count
registers ``u_filter.count_candidates[416]`` into ``[436]``, which the lane's
own run reads at the same +3.5 ps. The registers' arrivals span 502.7 to
562.6 ps at SS, 59.8 ps of skew against the 120 ps allowed across the
hierarchy; inside each partition they span 54.1 ps.

``make scan-port-delays`` on the release's layouts (SS, the flow's
extraction), beside the columns above:

===========================================  =======================
Delay at SS, worst / best / mean (ps)        Release 1.1
                                             (``lane_full25``,
                                             ``top_full35``)
===========================================  =======================
Lane, last flop to ``scan_out``              146.7 / 63.4 / 101.1
Lane, ``scan_in`` to first flop              169.2 / 146.3 / 157.1
Top, last flop to ``scan_out``               138.0 / 77.1 / 95.2
Top, ``scan_in`` to first flop               233.0 / 135.8 / 205.3
Spine wire, partition pin to ``scan_out``    210.3 / 112.2 / 149.2
Spine wire, ``scan_in`` to partition pin     164.9 / 80.0 / 115.5
===========================================  =======================

The lane's worst output end is 8.8 ps longer than on ``lane_full23``; the
lane's run still meets its 320 ps scan output budget (``lane_whole26``), and
flat timing leaves the scan ports 53.9 ps at SS.
