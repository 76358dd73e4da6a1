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
