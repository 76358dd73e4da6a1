Sign-off from a clean checkout
==============================

Each run is ``make signoff`` in a fresh clone of the commit named, with an
empty ``build/``: both levels synthesized and laid out to GDS, the views, a
whole sign-off run of the lane and then of the top, and the project's own
checks across both levels. The target fails if any step fails.

Release 1.3, commit 71f2764 and release runs on 67e19d5
--------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of ``71f2764``.
Started 2026-12-25 04:32:46 UTC, ended 05:53:51 UTC (1 h 21 min, peak
resident memory 13.2 GB), exit status 0: sign-off's verdict OPEN exits 0,
since all that failed is on the pending list. Both levels were built from
synthesis, and the routed DEF and GDS of both equal ``flow/release.md5``,
written earlier from layouts ``lane_s13x`` and ``top_s13g`` in another
folder. The whole sign-off runs are ``lane_whole30`` and ``top_whole25``; each
wrote its figures to ``runs/signoff.csv``, which commit ``67e19d5`` holds.

=========================  ===============================================
Step                       Result
=========================  ===============================================
``lane_whole30``           SIGNOFF PASS, 27 passed, the goals included:
                           setup +17.4 ps (goal +11.5), hold +5.1 ps
                           (goal +3.4)
``top_whole25``            SIGNOFF OPEN, 27 passed, open: ``goals``:
                           setup +9.7 ps against the goal of +16.9 ps
                           (``signoff/pending``), hold +6.6 ps (goal
                           +3.4)
SLVT share                 pass, lane 14.1%, top 9.8%
IR sum                     pass, 1.031% (VDD), 1.021% (VSS) against 2.4%
Flat timing                pass in all six sessions; ``func`` setup
                           +8.0 / +72.0 / +105.4 ps and hold +20.5 /
                           +13.7 / +4.5 ps at SS / TT / FF, scan ports
                           +40.5 ps at SS; ``shift`` setup +287.7 ps or
                           more
Floorplan                  pass at both levels, lane 59.5% placed
Route and final slack      pass, lane +10.1 / +5.2 ps, top +7.3 / +5.5 ps
Merged GDS                 pass, four placements, the top's straps
Spare cells                pass, lane 25 islands and 525 cells, 27.5 um at
                           most; top 34 islands and 744 cells, 28.7 um
Release record             pass, the four digests equal
Scan shift                 pass, lane 48 chains of 236 to 282, block 224
                           chains of 236 to 295, spare flops included
Four-state reset           pass on the RTL, the lane and the top
Equivalence                pass, both final netlists equal to the RTL
=========================  ===============================================

From the log::

    SIGNOFF PASS mpm_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN mpm (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
    mpm_lane: 12188 of 86289 standard cells are SLVT, 14.1% (limit 32%)
    mpm: 2916 of 29852 standard cells are SLVT, 9.8% (limit 32%)
    VDD       0.454    0.577    1.031
    VSS       0.432    0.589    1.021
    clock clk: 62808 registers, arrival 513.3 to 564.9 ps, skew 51.6 ps (limit 120 across the hierarchy)
    mpm: 224 chains, 63295 scan flops on them, 236 to 295 a chain
    RELEASE CHECK PASSED: the rebuild equals the release

The top's one open item is its setup goal: ``goals`` reads
``setup_slack_ns | 0.009678 (at least 0.0169)``. Its path and the attempts
are in runs/mpm_release_1_3.rst. Every other check of both runs passed.

Clock sinks and skew
~~~~~~~~~~~~~~~~~~~~

Sign-off's ``clocks`` check (clock pins of the tree, skew at SS) and the flat
timing check, before the spares (release 1.2) and after them:

=========================  ====================  ====================
Figure                     Release 1.2           Release 1.3
=========================  ====================  ====================
Partition clock pins       13,446                13,496 (50 spare
                           (``lane_whole28``)    flops)
Partition skew             54.1 ps               42.6 ps
Top clock pins             9,261                 9,349 (68 spare flops
                           (``top_whole23``)     on ``clk``, 20 on
                                                 ``ring_clk``)
Top skew                   22.9 ps               20.2 ps
Flat, ``clk`` registers    62,540                62,808
Flat skew at SS            59.8 ps               51.6 ps
=========================  ====================  ====================

The spare flops add exactly the clock pins above at each level, and the skew
fell at both. Both trees were built anew from synthesis; which change of the
placement moved the skew was not traced.

Rebuilds and CI
~~~~~~~~~~~~~~~

``.ci/run`` on another clean clone of ``71f2764`` with an empty ``HOME``, at
the same time: 6 passed, 0 failed, in 28 min 1 s. Its layout is a second
rebuild from a clean checkout, and its ``release-compare`` found the same
four digests. ``.ci/run`` on a clean clone of ``e47e4c2``, which adds only
records and bad inputs that CI does not run: 6 passed, 0 failed, in 23 min
48 s, with the same digests once more. ``.ci/run`` on a clean clone of
``6acd289``, whose changes since are to the interface, plan, review and README
alone: 6 passed, 0 failed, in 32 min 19 s, and ``release-compare`` found the same
four digests. Earlier, a rebuild of ``lane_s13x`` in the project's own folder
had given the same DEF and GDS digest (runs/mpm_release_1_3.rst).

``make ir-pads`` in the clone after the top's run, with each partition's
current at its own pads: 1.41% (VDD) and 1.28% (VSS) at the top against its
1.6% share, 1.87% and 1.71% summed with the partition (est.), the same to two
decimals as release 1.1's estimate on ``top_full35``.

``signoff run --release`` at both levels on ``67e19d5`` (the record of this
run, with the design files of ``71f2764``), in the clone's folder with its
build and each in its own ``--out`` folder, from 05:55 to 06:51 UTC:
``lane_whole31`` SIGNOFF PASS, 28 passed, with the record compared (19 of 19
figures), and ``top_whole26`` SIGNOFF FAIL, 28 passed, failed: ``goals``,
with the record compared (20 of 20 figures). Under the release bars an open
item fails, and the top's setup goal is open, so release 1.3's top has no
release run that passes; every other check of it passed. In that folder the
``lock`` check reads not applicable; ``signoff lock`` in the project's own
checkout passed (0 of 2 locked files missing or changed).

::

    SIGNOFF PASS mpm_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  goals        3 of 4 items passed, 0 s
            fail setup_slack_ns: 0.009678 (at least 0.0169) [open: +9.7 ps at SS against release 1.3's goal of +16.9 ps ...]
    SIGNOFF FAIL mpm (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults

Release 1.2, commit 2f893d3 and release runs on 9f8a0ff
--------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of ``2f893d3``.
Started 2026-12-24 22:30:29 UTC, ended 23:57:29 UTC (1 h 27 min), exit
status 0. The rebuilt release 1.1 layouts matched ``flow/mpm/release_1_1.md5``
(``top_full35``'s routed DEF and ``lane_full25``'s text views), and the ECO's
routed DEF was byte for byte that of ``top_eco1``, built earlier in another
folder. The whole sign-off runs are ``lane_whole28`` and ``top_whole23`` (the
top as ``mpm_eco``); each wrote its figures to ``runs/signoff.csv``, which
commit ``9f8a0ff`` holds.

=========================  ===============================================
Step                       Result
=========================  ===============================================
``lane_whole28``           SIGNOFF PASS, 27 passed
``top_whole23``            SIGNOFF PASS, 29 passed, ``frozen`` and the
                           goals included: setup +18.9 ps, hold +6.6 ps
SLVT share                 pass, lane 12.4%, top 10.3%
IR sum                     pass, 0.941% (VDD), 0.959% (VSS) against 2.4%
Flat timing                pass in all six sessions; ``func`` setup
                           +11.0 / +85.9 / +118.6 ps and hold +6.8 / +4.7 /
                           +3.5 ps at SS / TT / FF, scan ports +53.5 ps at
                           SS; ``shift`` setup +301.2 ps or more
Floorplan                  pass at both levels, on release 1.1's placed
                           DEFs, which the ECO keeps
Route and final slack      pass, lane +8.2 / +4.0 ps, top +10.5 / +7.9 ps
Merged GDS                 pass, four placements, the top's straps
Scan shift                 pass, lane 48 chains of 280, block 224 chains
                           of 235 to 300
Four-state reset           pass on release 1.2's RTL, the lane and the top
Equivalence                pass, both final netlists equal to the RTL,
                           the top to release 1.2's patched RTL
=========================  ===============================================

From the log::

    SIGNOFF PASS mpm_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mpm_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    mpm: 2966 of 28717 standard cells are SLVT, 10.3% (limit 32%)
    VDD       0.441    0.500    0.941
    VSS       0.486    0.473    0.959
    clock clk: 62540 registers, arrival 502.7 to 562.6 ps, skew 59.8 ps (limit 120 across the hierarchy)
    mpm: 224 chains, 63007 scan flops on them, 235 to 300 a chain

``signoff run --release`` at both levels on ``9f8a0ff`` (the records of
this run, with the design files of ``2f893d3``), in the clone's folder with
its build, from 00:24 to 01:25 UTC: ``lane_whole29`` SIGNOFF PASS, 28 passed,
and ``top_whole24`` SIGNOFF PASS, 30 passed, each with the record compared.
In that folder the ``lock`` check reads not applicable; ``signoff lock`` in
the project's own checkout passed (0 of 2 locked files missing or changed).

``.ci/run`` on a clean clone of ``f707f84`` with an empty ``HOME``: 6 passed,
0 failed, in 31 min 18 s, the ECO checks' bad cases among them.

::

    SIGNOFF PASS mpm_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mpm_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Release 1.1, commit 219e252 and release runs on 9b81051
--------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of ``219e252``.
Started 2026-12-24 15:03:04 UTC, ended 16:22:12 UTC (1 h 19 min, peak
resident memory 13.4 GB), exit status 0. The routed DEFs of both levels were
byte for byte those of ``lane_full25`` and ``top_full35``, built earlier from
the same files in another folder, so the layouts keep those names. The whole
sign-off runs are ``lane_whole26`` and ``top_whole21``; with ``--record`` each
wrote its 17 figures to ``runs/signoff.csv``, which commit ``9b81051`` holds.
In the clone's folder sign-off compared no locked limits (its ``lock`` check
reads not applicable there); the release runs below compared them.

=========================  ===============================================
Step                       Result
=========================  ===============================================
``lane_whole26``           SIGNOFF PASS, 27 passed
``top_whole21``            SIGNOFF PASS, 28 passed
SLVT share                 pass, lane 12.4%, top 10.3%
IR sum                     pass, 0.931% (VDD), 0.944% (VSS) against 2.4%
Flat timing                pass in all six sessions; ``func`` setup
                           +11.0 / +83.5 / +119.3 ps and hold +6.4 / +4.7 /
                           +3.5 ps at SS / TT / FF, scan ports +53.9 ps at
                           SS; ``shift`` setup +301.2 ps or more, hold as
                           ``func``
Floorplan                  pass at both levels, lane 59.2% placed
Route and final slack      pass, lane +8.2 / +4.0 ps, top +11.6 / +7.2 ps
Merged GDS                 pass, the lane's 174,427 cells and 6 SRAMs by
                           master, four placements, 568 straps on M7 to M9
Scan shift                 pass, lane 48 chains of 280, block 224 chains
                           of 235 to 293
Four-state reset           pass on the RTL, the lane and the top
Equivalence                pass, both final netlists equal to the RTL
=========================  ===============================================

From the log::

    SIGNOFF PASS mpm_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mpm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    mpm_lane: 10743 of 86857 standard cells are SLVT, 12.4% (limit 32%)
    mpm: 2956 of 28604 standard cells are SLVT, 10.3% (limit 32%)
    VDD       0.441    0.491    0.931
    VSS       0.486    0.458    0.944
    IR SUM CHECK PASSED
    Flat timing of mpm, func mode, slow corner (SS)
    setup: WNS 11.0 ps, TNS 0.0 ps, 0 failing endpoints
    hold: WNS 6.4 ps, TNS 0.0 ps, 0 failing endpoints
    scan ports: setup WNS 53.9 ps over 448 paths, u_lane0/u_input.port_data[108]$_DFF_P_/QN to scan_out[6]
    clock clk: 62527 registers, arrival 502.7 to 562.6 ps, skew 59.8 ps (limit 120 across the hierarchy)
    FLAT TIMING CHECK PASSED
    check_gds: pass
    SCAN PASS
    RESET X PASS

The former miss, ``scan_out[64]`` from a lane chain end, is gone: every
chain now ends beside its ports (runs/mpm_flat_timing.rst), and the worst
scan port is ``scan_out[6]`` at +53.9 ps. The lane's hold at FF is +3.5 ps,
the filter's count registers beside the moved root buffers
(``u_filter.count_candidates[416]`` into ``[436]``), and flat timing reads the
same +3.5 ps there.

The record went into commit ``9b81051`` with the integration notes, and the
same build then took ``signoff run signoff/mpm_lane.toml --release`` and
``signoff run signoff/mpm.toml --release`` in a checkout of ``9b81051``, one
after the other, from 16:23:08 to 17:24:16 UTC. These are the release runs
``lane_whole27`` and ``top_whole22``: both read SIGNOFF PASS with the locked
limits compared (``lock`` pass), every figure within the record's tolerance
(``record`` pass) and ``signoff/pending`` empty. Every figure in their
reports equals ``lane_whole26`` and ``top_whole21`` but the bench's wall
time (16.1 and 15.2 s against 16.6 and 14.6 s).

From the logs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mpm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1 is commit ``9b81051``.

Release 1.0, commit 0370acf
---------------------------

Started 2026-12-24 03:56:35 UTC, ended 05:16:32 UTC (1 h 20 min, peak
resident memory 14.0 GB). The layouts are ``lane_full21`` and ``top_full31``,
the sign-off runs ``lane_whole14`` and ``top_whole9``. The lane is byte for
byte ``lane_full20``. The top carries a buffer beside each partition scan
output (runs/mpm_flat_timing.rst, attempt 1), and its figures equal the timing
run on ``top_full27``, built from the same files in another folder.

=========================  ===============================================
Step                       Result
=========================  ===============================================
``lane_whole14``           SIGNOFF PASS, 28 passed
``top_whole9``             SIGNOFF PASS, 29 passed
SLVT share                 pass, lane 13.8%, top 8.1%
IR sum                     pass, 1.295% (VDD), 1.151% (VSS) against 2.4%
Flat timing                **fail**, setup -0.6 ps at SS in ``func``,
                           one end; the other five sessions pass
Floorplan                  pass at both levels
Route and final slack      pass, lane +9.9 / +9.6 ps, top +9.2 / +6.5 ps
Merged GDS                 pass, the lane's 174,167 cells and 6 SRAMs by
                           master, four placements, 568 straps on M7 to M9
Scan shift                 pass, lane 48 chains of 280, block 224 chains
                           of 235 to 293
Four-state reset           pass on the RTL, the lane and the top
Equivalence                pass, both final netlists equal to the RTL
=========================  ===============================================

From the log::

    SIGNOFF PASS mpm_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mpm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    mpm: 2320 of 28485 standard cells are SLVT, 8.1% (limit 32%)
    VDD       0.471    0.824    1.295
    VSS       0.432    0.719    1.151
    IR SUM CHECK PASSED
    Flat timing of mpm, func mode, slow corner (SS)
    setup: WNS -0.6 ps, TNS -0.6 ps, 1 failing endpoints
    clock clk: 62527 registers, arrival 480.7 to 529.2 ps, skew 48.6 ps (limit 120 across the hierarchy)
    route_mpm_hold                   pass   hold WNS 6.5 ps at the fast corner
    check_gds: pass

The miss is the end of run 1, 2.4 ps nearer: ``scan_out[64]`` from the same
chain end in ``u_lane1``. Flat hold is +18.3 ps at SS, +14.8 ps at TT and
+9.3 ps at FF, setup +86.0 ps at TT and +121.1 ps at FF, and the shift mode
passes at every corner. The make target therefore ends with exit status 2.
Because flat timing misses, ``signoff run --release`` was not run.

Later, ``make views`` in another checkout at commit ``d2a4363``, which adds
the shift constraints to the views, rebuilt both levels from the same design
files: the top's routed DEF and its slow Liberty view were byte for byte
those of the release, and both levels' views now hold both modes.

Run 1, commit 1d956f0
---------------------

Started 2026-12-24 01:15:42 UTC, ended 02:34:06 UTC (1 h 18 min, peak
resident memory 14.4 GB). The layouts are ``lane_full20`` and ``top_full26``,
the sign-off runs ``lane_whole13`` and ``top_whole8``. The lane's routed DEF
and views were byte for byte those of ``lane_full19``, and every figure of
both runs equals ``lane_whole12`` and ``top_whole7``.

=========================  ===============================================
Step                       Result
=========================  ===============================================
``lane_whole13``           SIGNOFF PASS, 28 passed
``top_whole8``             SIGNOFF PASS, 29 passed
SLVT share                 pass, lane 13.8%, top 8.4%
IR sum                     pass, 1.295% (VDD), 1.152% (VSS) against 2.4%
Flat timing                **fail**, setup -3.0 ps at SS in ``func``,
                           one end; the other five sessions pass
Floorplan                  pass at both levels
Route and final slack      pass, lane +9.9 / +9.6 ps, top +7.2 / +3.5 ps
Scan shift                 pass, lane 48 chains of 280, block 224 chains
                           of 235 to 293
Four-state reset           pass on the RTL, the lane and the top
Equivalence                pass, both final netlists equal to the RTL
=========================  ===============================================

From the log::

    SIGNOFF PASS mpm_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mpm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    VDD       0.471    0.824    1.295
    VSS       0.432    0.719    1.152
    IR SUM CHECK PASSED
    Flat timing of mpm, func mode, slow corner (SS)
    setup: WNS -3.0 ps, TNS -3.0 ps, 1 failing endpoints
    clock clk: 62527 registers, arrival 484.1 to 530.9 ps, skew 46.8 ps (limit 120 across the hierarchy)
    FLAT TIMING CHECK FAILED: 1 misses

The one miss is the chain end ``u_lane1/u_lookup.entry[1].bits[2]`` into
``scan_out[64]``, a functional-mode path to a scan port that is idle in that
mode and carries a token budget of 100 ps. Its launch register sits behind a
clock gate, 40 ps after the registers' mean, its output also feeds 14
functional loads in the lane, and the lane's port buffer drove the spine's
wire to the port, 100 ps at SS through two small buffers. Sign-off's top run
read +54.2 ps on the same path, and the lane's run met its 220 ps budget.
Flat timing holds the rest with the same skew as before: hold +18.3 ps at SS,
+11.2 ps at TT and +7.9 ps at FF, setup +86 ps or more at TT and FF.

The two timers differ on such a port. On the database and extraction of
``top_whole8``, with the same constraints and on-chip variation, sign-off's
timer (OpenROAD) reads +54.2 ps and the flow's timer +1.4 ps on
``scan_out[64]``. Both find the budget's reference register at 460.8 ps
early and 528.2 ps late. Sign-off's timer counts an output's setup budget from
the late arrival and the flow's from the early one, and flat timing, run in
the flow's timer, from the early one too. That difference also explains why
the flow's final report on the top (+7.2 ps) read more pessimistic than
sign-off (+19.1 ps): the flow's worst setup path is ``scan_out[64]`` itself,
with its own extraction.
