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

The top's mutant check above, and a lane-level check in CI (commit
``a1fb519``, drawing from the lane's modules alone), left three survivors at
the top and five at the lane. We ran both levels again on the same RTL, first
with the bench as it stood (runs ``mut_lane_base`` and ``mut_top_base``, which
drew the same mutants and left the same survivors) and then with five new
sections in existing runs (runs ``mut_lane`` and ``mut_top``). The draw
follows the RTL, which did not change, so each pair of runs judged the same
mutants.

=================  ========================  ================================  ======
Run                All modules (bar 26)      Control logic (bar 14)            Time
=================  ========================  ================================  ======
``mut_lane_base``  27 of 30, one set aside   18 of 20                          280 s
``mut_lane``       30 of 30, one set aside   18 of 20                          278 s
``mut_top_base``   28 of 30                  19 of 20, one more proved equal   626 s
``mut_top``        30 of 30                  19 of 20, one more proved equal   645 s
=================  ========================  ================================  ======

Both top runs catch the two earlier survivors that the resets run was
extended for, ``mpm_reset_sync`` line 12 and ``mpm_lane_ring`` line 110 (lane
2, bucket 3).

The bench check passed in both new runs (15 items at the lane in 73 s, 16 at
the top in 75 s). The twelve runs take about 26 s together, 2 s more than
before.

Each new section was seen to fail on a copy of the RTL with the mutation
applied by hand, and to pass on the RTL itself. The hand copies changed all
four lanes, not lane 0 or lane 1 alone.

===================================  =====  ========================================  ===========================================
Mutant                               Level  Killed by                                 On the hand-applied mutant
===================================  =====  ========================================  ===========================================
``mpm_carry`` line 210, bit 5 of     lane   ``carry``: a twelve-byte literal and its  the record of the literal whose oldest
held byte 11 set after a 7-byte             complement end in the first byte of a     byte has bit 5 clear (the complement in
beat                                        beat behind a middle beat of 1 to 10      this draw) is lost
                                            bytes
``mpm_select`` line 81, bit 3 of     lane   ``stalls``: sixteen matching candidates   bucket 5's record is lost, because bucket
the rank sum stuck at 0 (slot 2,            at one position, behind zero to three     13 answers in the same slot and round
bucket 13)                                  other candidates
``mpm_lane_ring`` line 125, bucket   lane   ``carry``: every bucket in turn at hash   bucket 11's two-byte literal at a flow's
11's length-2 term                          length 2, then 1, with a literal in a     start is not found
                                            flow's first bytes
``mpm_filter`` line 48, pair term    top    ``stalls``: offset 1 rejects a trigger    an extra record at position 25
of lane 0, position 25, bucket 7            byte ahead of another, and beats of
stuck at 1                                  triggers put each bucket at every
                                            position
``mpm_rule_lookup`` line 68,         top    ``backpressure``: both rule slots valid,  2,437 records in 3,652 cycles, against
``ring_enable`` stuck at 1 in the           queues filled with ``match_ready`` low,   2,497 in 2,497 on the RTL
fresh term                                  then a record in every cycle
===================================  =====  ========================================  ===========================================

The last case rests on Match queues and merge in the specification: the
merge holds only while the output queue is full or while it sends a second
record. With the fresh term stuck, a held lookup reads its entry again after
one cycle even without a ring access, and the merge loses a cycle on every
two-slot record.

Equivalent BIST mutants
~~~~~~~~~~~~~~~~~~~~~~~

Three survivors are equivalent at the ports with the SRAM models that the
bench and sign-off simulate:

- ``mpm_bist_march`` line 101 at the lane: the literal engine's read enable
  stuck at 0.
- ``mpm_bist_march`` line 97 at the top: lane 1's carry engine's read register
  held at 0.
- ``mpm_bist_march`` line 43 at the lane: the carry engine's finish condition
  inverted.

While BIST runs, the SRAM wrappers take address, data and enables from the
engines alone. Each March element reads a word only after the engine itself
has written the background to it, so a fault-free model returns the expected
value at every read and the fail bits stay 0. Without the reads they stay 0
too. The read data goes nowhere else. A confirm slot compares only the entry
that it read in the cycle before, a ring read of a literal word reads it
first, and a beat's carry state is read in the beat's own lookup stage.

With finish inverted, the carry engine stops after one write cycle and leaves
the carry words other than word 0 holding old flow states. The lane's BIST
still ends with the literal engine, which has 256 words to the carry engine's
128, so busy, done and ``lane_ready`` keep their timing. BIST closes every
flow, and the first beat of a flow is scanned with ``c`` = 0. Its partial masks
then come from the hash lengths, the compare limit min(12, p+1+c) reaches no
held byte, and a bucket of hash length L has no candidate at p unless
X[p-L+1] is in the beat, so no hash byte is a held one. The beat's own state
write replaces the word before the flow's next beat reads it, and held bytes
beyond ``c`` are never compared. An old word is therefore never seen.

Each of the three shows only with a faulty SRAM, which no port input can
create, and the bench cannot replace the macro models. Hand-applied copies of
all three passed all twelve runs. A first copy of line 43 that also inverted
the top's rule engine (the same module with two memories) failed the ``bist``
run, because the rule entries then kept their old values and gave records
after BIST. The lane's carry words have no such reader.

The three stay in the figures as survivors, and both levels pass their bars
with them.

Not run: coverage (from RTL freeze on) and gate-level simulation.

Top status register
-------------------

The late change after release 1.1 adds register 2 of the top's control table.
The reference model gained it as a class of its own in the model package. The
bench may not reach inside the block, so the model takes every input at the
pins or from its own count of beats and records:

- Output held is exact to the cycle, from ``match_valid`` and ``match_ready``.
- Top drained is known to be 0 while a beat taken at ``lane_*`` sits in the
  spine's port register, while a record's second match record is still to
  leave, and, once every lane's busy bit has read 0, while any record of a
  beat taken is still to leave. It is known to be 1 when every record of every
  beat taken has left the pins. In between it is not judged.
- Room low may be set only while a lane owes more than 32 records, and must be
  set after 2,000 cycles of ``match_ready`` low with 48 owed. Record dropped
  may be set only while a record made without the top's tables is in flight.
- A read or write executes 19 ``clk`` edges after the ring FIFO writes it. We
  traced this against the top node's first stage for all 573 reads of one run
  before relying on it.

Every read of register 2 is checked against the model in the cycle it
executes. Besides the directed reads, the bench sends a status read in every
ring slot that would stay empty, so each run checks top drained about once a
ring cycle (2,029 reads in ``ring``). These reads use no random draws and
occupy no slot of another word, and every earlier line of all twelve runs is
unchanged in both simulators. Only each changed run's closing count line moves.

===================  =====================================  ====================================================
Run                  Section                                Line printed at its end
===================  =====================================  ====================================================
``ring``             held event 0 to 4 cycles before a      ``status held: events 0 to 4 cycles before a read
                     read, and 2 before to 1 after a        gave 00111, events 2 before to 1 after a clear
                     clearing write (DR-26)                 gave 0111``
``ring``             room low per lane, record dropped,     (checks only)
                     each bit cleared alone, register 3
``ring``             a lone record in lane 3 against its    ``status: lane 3 busy over beats 14 to 6 cycles
                     busy read, beats 14 to 6 cycles        ahead of its read 000111111, top not drained
                     ahead (DR-27)                          behind each``
``ring``             reload: inputs stopped, lanes idle,    ``status reload: 18 lane busy reads to idle, then
                     then top drained, then new rules       2 top reads with drained 0 before it read 1``
``resets``           ``ring_rst_n`` alone, then ``rst_n``   ``status across resets: 0000001f before, 0000001f
                     alone, in traffic                      after ring_rst_n alone, 0000000f after rst_n
                                                            alone``
``bist``             lane BIST with the bits set and a      ``status through lane BIST: 0000003f before,
                     held record while it drains            0000003f while it drained, 0000013f after``
===================  =====================================  ====================================================

The lines are Verilator's. The simulator gives the same ones except
``20 lane busy reads`` and ``3 top reads`` in the reload. The busy sweep
shows the lane's last record in its match port register 12 cycles after the
transfer, as the sampled busy bit falls, and the top read behind it finds the
record inside the top.

We ran the new checks on copies with a fault each, ``ring`` and ``resets``:

==================================================  =================================================
Fault                                               Result
==================================================  =================================================
held event taken from the live pins, unregistered   ``ring`` fails: bit 4 reads 1 for an event one
                                                    cycle before the read
``!match_valid`` left out of top drained            ``ring`` fails: drained reads 1 behind lane 3's
                                                    idle read and in the probes
a clearing write wins over the event                ``ring`` fails: the event one cycle before the
                                                    write is lost
the bench's crossing taken as 18 edges              both runs fail in the model's checks
==================================================  =================================================

The bench change stands as a patch in ``eco/`` beside the RTL change, and
``make eco-source`` applies both to a copy. Sign-off of release 1.2's top on
that copy, run ``fn_eco2`` (``signoff run signoff/mpm_eco.toml --only
lock,design,bench,coverage,mutants``):

==========================  ==================  ====================================
Figure                      Release 1.1         ``fn_eco2``
==========================  ==================  ====================================
Bench runs                  12 of 12            12 of 12 (16 items, 99 s)
Coverage, lines / branch    100% / 99.7%        100% (831 of 831) / 99.7% (335 of 336)
Mutants, all / control      100% / 95%          30 of 30 / 19 of 20, one proved equal
==========================  ==================  ====================================

The branch left is the reset synchronizer's ``test_mode`` arm, as before. The
survivor is ``mpm_bist_march`` line 97, one of the equivalent BIST mutants
above. In the first run of the check on this bench, before the change moved
into patches (``fn_eco_top``), the draw took ``top_drained`` stuck at 1, and the
``latency`` run caught it through the probes.

Room low and record dropped are judged exactly only in the directed sections.
The model's crossing of 19 edges is the RTL's, which the specification leaves
open. Not run: gate-level simulation and the lane level.

Revision register
-----------------

Release 1.3's bench reads the top's control register 3 in the ``revision``
run, and in sign-off, which takes twelve runs at most, as ``resets
+revision``. It expects ``8'h13`` in ``[7:0]`` and 0 above, in the first ring
slot after each reset ends (``rst_n`` alone, ``ring_rst_n`` alone, both),
after a write of each of four values (all ones, all zeros, the complement of
the revision, a random word), during and after lane BIST and during and after
the top's BIST: 12 reads in all, each compared in the cycle it executes. In
both simulators the run prints ``revision: 12 reads of register 3 checked
against 13`` and passes.

Release 1.2's bench (commit ``9f8a0ff``, its patches applied by ``make
eco-source``) and this tree's were run side by side, ``make bench`` in a clone
of each of ``9f8a0ff`` and ``71f2764``. Every line of all twelve earlier runs is
the same in both simulators; only Verilator's closing lines, which give the
bench's path and the wall time, differ.

The run was seen to fail on copies of the ring node with a fault each, made by
the sed scripts in ``tests/cases/`` and run in Verilator:

==========================================  ============================================
Fault (``tests/cases/``)                    Result of ``+test=revision``
==========================================  ============================================
one bit not moved, ``8'h12``                fails at every read, the first after
(``revision_fault_minor.sed``)              the first reset
register 3 reads 0 while BIST is busy       fails during the top's BIST; lane BIST
(``revision_fault_bist.sed``)               does not reach the top's busy bit
a write replaces the revision               fails after each write and at the
(``revision_fault_write.sed``)              reads that follow
reads 0 until read once after ``rst_n``     fails after the first reset, after
(``revision_fault_reset.sed``)              ``rst_n`` alone and after both, not
                                            after ``ring_rst_n`` alone
==========================================  ============================================

These scripts are not run in CI. Sign-off's figures for release 1.3, from the
whole runs of ``make signoff`` (runs/make_signoff.rst):

==========================  =====================  =====================
Figure                      Partition              Top
==========================  =====================  =====================
Bench                       12 of 12 runs pass             12 of 12 runs pass
Coverage, lines / branch    100% / 100%               100% / 99.7%
Mutants, all / control      30 of 30 / 18 of 20               30 of 30 / 19 of 20
==========================  =====================  =====================

The partition's figures are ``lane_whole30``'s (545 of 545 lines, 198 of
198 branches) and the top's ``top_whole25``'s (832 of 832 lines, 337 of 338
branches, the one left being the reset synchronizer's ``test_mode`` arm, and
one more control mutant proved equal). Release 1.2's figures were lane
100% / 100% and 100% / 90%, top 100% / 99.7% and 100% / 95% (``lane_whole28``,
``top_whole23``), so none fell. The survivors are the three equivalent BIST
mutants above: ``mpm_bist_march`` lines 101 and 43 in the partition, line 97
at the top. Not tested: a change of
``bist_mode`` or of the scan mode around a revision read.
