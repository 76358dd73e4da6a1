Sign-off from a clean checkout
==============================

Each run is ``make signoff`` in a fresh clone of the commit named, with an
empty ``build/``: both levels synthesized and laid out to GDS, the views, a
whole sign-off run of the lane and then of the top, and the project's own
checks across both levels. The target fails if any step fails.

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
