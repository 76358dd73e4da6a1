Bench and mutants
=================

The sign-off bench check ran every bench run on the RTL at both levels, and
the mutant check at the top. The lane is tested where it stands in the top's
bench, through all four instances. Figures are from the CI run of commit
``35244e4`` on a clean checkout, whose bench and mutant checks at the top
passed.

==========================  =========================================
Figure                      Value
==========================  =========================================
Bench runs                  11 of 11 pass (``bench``, 15 items)
``bench_lane_gbps``         400 (goal at least 400)
Beats over four candidates  0
Workload cycles             9,867
Latency, port to port       18 cycles (specification at most 20)
Mutants, all modules        27 of 30 caught (bar 26)
Mutants, control logic      18 of 20 caught (bar 14), one proved equal
Mutant check time           730 s at the top
==========================  =========================================

The first lane run of the check failed to build the bench: the lane's
configuration lacked the rule SRAM model that the top's bench needs. The lane
configuration now names it and the lane's design keeps only the modules it
instantiates; the bench then passed at the lane level too (97 s).

Review rows DR-13 to DR-16 added the ``bist_backpressure`` run, a flow-start
section to ``carry``, a bypass section with a model of the next block's nodes
to ``resets``, and a check in every run that each output changes only at an
edge of its own clock. The sign-off allows twelve runs, so the sections went
into existing runs. On the RTL before the fixes:

=======================================  ============================================
Case                                     Result before the fix
=======================================  ============================================
DR-13, output edge check in ``resets``   fails: ``ring_out_valid`` fell 0.71 ns after
                                         a ring edge, at each ring reset that met a
                                         leaving word
DR-14, flow starts in ``carry``          passes, so the lane was left as it was
DR-15, ``bist_backpressure``             fails: 1,502 records of beats taken before
                                         the start never left; no hang, the top's
                                         test ended 21,500 cycles and the lanes'
                                         25,400 after ``match_ready`` rose
DR-16, bypass in ``resets``              fails: words for the next block left with
                                         their hop count unchanged
=======================================  ============================================

The reset paths of DR-13 were also traced on the elaborated RTL, from each
synchronizer's clearing flops to the registers they reach through logic.
Before the fix the core reset's reached 94 register groups, and each of the
other three 11 to 13, in the FIFOs and at ``ring_out``. After it, each reaches
only the first plain flop of its own synchronizer. No run repeats that trace.

After the fixes the sign-off bench check passed at both levels: 12 of 12 runs
at the top (16 items, 136 s) and 15 items at the lane (166 s). The mutant
check at the top then caught 28 of 30 over all modules and 19 of 20 in control
logic, one more proved equal, in 1,082 s. Its survivors were the filter and
rule lookup mutants below and ``mpm_bist_march`` line 97. The resets run
caught the reset synchronizer's second stage left without reset. The resets run
holds each reset for the new 16 ns minimum; with 8 ns it fails on replayed and
reordered ring words, while 12 ns passes, because the simulation resolves no
synchronizer late and gives the crossing no delay.

Surviving mutants
-----------------

Each of these still wants a better test. None is waived.

- ``mpm_filter``, line 48: bit 7 of a pair mask of lane 0 stuck at 1. The
  workload and random tables rarely need that bucket at that position with
  the offset byte absent.
- ``mpm_rule_lookup``, line 68: ``ring_enable`` stuck at 1 in the fresh-read
  term. The ring run writes rule entries during lookups only statistically.
- ``mpm_reset_sync``, line 12: the ring reset synchronizer's second stage not
  reset. Caught since the synchronizers gained their edge flops: the top's
  mutant run after that change (28 of 30, 19 of 20) no longer lists it.
- ``mpm_lane_ring``, line 110: the reset term of a bucket-setting clock
  gate stuck at 0 in lane 2. The resets run now reads back every loaded
  bucket setting of every lane once after a core reset; with the term stuck
  at 0 in bucket 3, a copy of the RTL fails that run at its first read-back.
  The mutant check has not been run again since.
- ``mpm_bist_march``, line 97: the read register's reset value. BIST
  started right after a reset would show it.

At the lane level
-----------------

The CI run of commit ``a1fb519`` on a clean checkout ran the
mutant check at the lane level too, drawing from the lane's modules alone: it
passed in 309 s. Its survivors, each still wanting a better test:

- ``mpm_carry``, line 210: bit 5 of a carried byte ORed in when the beat is
  shorter than the held bytes. Short beats after long ones with that bit set
  in the older byte, then a literal reaching back into it, would show it.
- ``mpm_select``, line 81: bit 3 of a bucket's rank sum stuck at 0. It needs
  eight or more candidates at one position in one pick group.
- ``mpm_lane_ring``, line 125: a hash-length bit of bucket 11 stuck at 1,
  which turns length 2 into length 3 for the two-byte test. No table in the
  runs puts a two-byte literal in bucket 11.
- ``mpm_bist_march``, line 101: the literal engine's read enable stuck at
  0, and line 43: the carry engine's finish condition inverted. The BIST run
  checks pass and done, but not that every read was made.

Not run: coverage (from RTL freeze on) and gate-level simulation.
