Llanberis-MPM design review
===========================

Each row is a fault found in the plan by working a concrete case through it,
with the change it made to the plan. Tests are runs of the top-level testbench,
named by their ``test=`` plusarg. A row stays open until its test or run exists
and passes. The bench rows were closed by the sign-off bench check at both
levels, the run rows by the cell table in runs/ and the early sign-off and
floorplan check runs that CI makes on the placed designs.

Rows DR-17 to DR-25 come from a review of the changed plan sections (the power
grid with the partitions' supply pads, and the spine clocked at the lanes' mean
register arrival), given only the requirements and those sections.

Rows DR-26 to DR-28 come from a review of the top's status register, made as
an ECO on the routed top (the Llanberis-MPM plan, Late change after release
1.1), given only the requirements and the whole plan. Their bench tests are
sections of existing runs, since sign-off allows twelve, and the ECO's own
figures are in runs/mpm_eco_status.rst.

Rows DR-29 to DR-32 come from a review of release 1.3, a full build with
spare cells and a revision register for later metal-only changes (the
Llanberis-MPM plan, Release 1.3), given only the requirements and the whole
plan. Their runs are recorded in runs/spare_cells.rst and
runs/make_signoff.rst, Release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 14 6

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - With a one-record lane match port, a beat whose four hits all match
       sends records at cycles 9 to 12, and the next such beat at 12 to 15.
       Round robin over the lanes delays them further.
     - high
     - The lane's match port carries four records, registered at cycle 11, and
       the lane queues sit in the spine.
     - ``test=latency``
     - closed
   * - DR-2
     - A beat held in stage 1 by a pick stall takes the next beat's carry
       state, because the carry SRAM keeps reading on the free clock.
     - high
     - Every SRAM read is captured by the stage that uses it, and a held stage
       keeps its own read data.
     - ``test=stalls``
     - closed
   * - DR-3
     - The rate goal equals the peak, so one lost cycle fails it. Random filler
       adds about 0.07 candidates a beat at four literals a bucket, which
       gives 373 Gb/s, and table loading takes cycles too.
     - medium
     - The workload redraws filler that the filter would flag, prints the count
       of beats with more than four candidates, and measures from each lane's
       first accepted beat. Broadcast ring writes load the literal table in
       1,024 words.
     - ``test=workload``, rate 400 Gb/s and no such beat
     - closed
   * - DR-4
     - A two-byte literal hashed over three bytes is missed in 15 of 16 cases,
       and 12 buckets would give slices of 21.3 entries.
     - medium
     - Each bucket hashes one, two or three bytes as set for it, and slices
       are 256 / 2^ceil(log2 N) entries.
     - ``test=carry``
     - closed
   * - DR-5
     - After a flow number is reused, a short ``sop`` beat lets a literal match
       bytes of the previous flow.
     - medium
     - A held-byte count, cleared by ``sop``, masks the compare and the partial
       masks.
     - ``test=carry``
     - closed
   * - DR-6
     - A ring reset alone makes the running core side read stale FIFO words
       again, and a core reset alone sends stale words on ``ring_out``.
     - high
     - Each reset is synchronized into both clocks, and either one resets each
       FIFO side, its pointer synchronizers and ``ring_out_valid``. The
       bypass follows the ring-clock copy of ``rst_n``. Minimum length 14 ns.
     - ``test=resets``
     - closed
   * - DR-7
     - A registered ``match_ready`` replaces a record when the sink drops ready
       and sends one twice when it rises.
     - high
     - A two-entry buffer beside the ``match_*`` pins loads under the live
       ``match_ready``.
     - ``test=toggle``
     - closed
   * - DR-8
     - With the match queue full, the 11 beats inside a lane still pick and
       confirm, and a dense-match payload brings hundreds of records.
     - high
     - A registered room signal from the lane's queue stops the pick, and the
       queue keeps room for every record still in flight.
     - ``test=backpressure``
     - closed
   * - DR-9
     - BIST in mid-traffic lets slots compare against march data and leaves
       march data in the carry SRAMs of open flows.
     - medium
     - BIST is offline. A start drains the lane and holds the merge, and the
       end closes every flow and clears tables valid until a reload.
     - ``test=bist``
     - closed; the reload run shows no match reaching back across the BIST, but the march's final zero background already leaves every held count at 0, so the flag clear is not seen apart from it
   * - DR-10
     - The size ceiling is twice the planned cells and the size check allows
       half as much again, so a 150,000-cell lane passes it yet does not fit
       one sign-off run.
     - high
     - None to the limit, because synthesis settings alone move the count by
       half. ``NUM_BUCKETS`` brings the lane nearest 72,000 cells, and only a
       lane above about 110,000 synthesized cells takes it below 8.
     - first synthesis cell table in runs/, both levels
     - closed
   * - DR-11
     - Two literal SRAMs lying on one outer edge need 172 um with halos on a
       165 um partition, and their pins cannot face inwards.
     - medium
     - Four upright macros stand as two facing pairs along the north edge, each
       pair's pins facing a 15 um confirm channel that opens towards the
       filter.
     - floorplan check and early sign-off run on the placed lane
     - closed
   * - DR-12
     - A port budget written for ``ring_*`` also matched ``ring_clk`` and
       ``ring_rst_n``.
     - medium
     - The budget names ``ring_in_*`` and ``ring_out_*``. The clock and reset
       fall to the catch-all entry, which sets only driver and load.
     - sdc and constrained checks of the early sign-off run at the top
     - closed
   * - DR-13
     - A core reset alone while the ring runs: the ring-clock copy of
       ``rst_n`` falls between ring edges and steers the 64 data flops at
       ``ring_out``, so a word can leave valid with some bits from the FIFO
       and some from the bypass. A ring reset alone does the same to the FIFO
       pointers on the running core side, which can then look non-empty and
       replay an old word. RTL simulation moves every bit at once, and timing
       analysis does not time the clear-to-output paths.
     - high
     - Two plain flops of the same clock follow each reset synchronizer, and
       only their output drives synchronous resets and the bypass select, so
       each changes at an edge of its own clock. The minimum reset length
       becomes 16 ns.
     - ``test=resets`` and the output edge check of every run
     - closed; the runs see a reset that reaches a port between edges, and
       the paths from each synchronizer's clearing flops were traced once on
       the elaborated RTL, which no run repeats
   * - DR-14
     - A one-byte literal in byte 0 of a ``sop`` beat is never found. The
       ``sop`` clears the held count, the count masks the carried partial mask
       for position 0 to zero, and the candidate vanishes. Position 1, whose
       offset-2 term is carried too, and a two-byte literal in bytes 0 and 1
       fail the same way.
     - medium
     - A byte that is not there matches the buckets that do not look at it.
       A beat with no held bytes starts its partial masks as the one-byte
       buckets for position 0 and the one- and two-byte buckets for position
       1, and the count masks only the compare.
     - ``test=carry``, flow starts
     - closed
   * - DR-15
     - With ``match_ready`` low long enough to fill a lane's queue and stall
       its pick with beats behind it, a BIST start that closes the lanes and
       holds the merge waits for a pipeline that can drain only through the
       merge, so the block hangs. With lighter traffic the pipeline drains
       into queues that the merge no longer reads, and those records are
       looked up after BIST in erased or reloaded rule tables.
     - high
     - A lane's BIST drains the lane while the merge runs on. A top BIST
       closes every lane at the block ports and keeps the merge running until
       every queue has had room for 2,048 cycles in a row and the queues and
       the lookup are empty, and only then holds the merge for the march.
     - ``test=bist_backpressure``
     - closed
   * - DR-16
     - Both blocks on the chip's ring, the first with its core in reset. The
       bypass passes words unchanged, so a write for the first block's lane 2,
       sent with hop 2, is executed by lane 2 of the second block, and one for
       the second block's lane 2, sent with hop 7, arrives there with hop 7
       and is never executed. Resetting ``ring_out_valid`` by either reset
       would stop the bypass altogether.
     - high
     - The bypass takes five from the hop count of a write or read addressed
       beyond the block, and marks one addressed to a node of the block by
       bit 2 of its op, which no node executes. Only the ring reset clears
       ``ring_out_valid``.
     - ``test=resets``, bypass with a model of the next block's nodes
     - closed
   * - DR-17
     - The analysis ties a partition's whole current to one node, joined
       without resistance to every supply pad, so the top's run spreads each
       lane's 174 mA over its 775 pads as an ideal grid would. With each pad
       drawing its own share instead (the own estimate below), the top's M8
       and M9 carry the current to the far corners of the partitions, where
       the checkerboard leaves one rail's nearest bumps 83 and 89 um away:
       12.1 mV (VDD) and 11.8 mV (VSS) at the die's corners with pads every
       5.4 um, over the top's 11.2 mV share.
     - high
     - M7 straps every 2.7 um a rail and pads to match, which add a sheet of
       2.0 ohm a square along y to M9's 1.2: 9.9 mV (1.41%, VDD) and 9.0 mV
       (1.28%, VSS) with each cell's power at its nearest pad (est., layout
       top_full25). ``make ir-pads`` keeps this estimate beside sign-off's
       figure. The bump pattern is the specification's 50 um checkerboard and
       was not changed.
     - ``make ir-pads``, runs/mpm_ir_fixes.rst
     - closed
   * - DR-18
     - 13,440 registers a lane at 34 chains is 395 flops a chain, over 300.
     - high
     - The plan's 34 chains was the first estimate. The stitch makes chains
       of at most 300 flops, 48 in the lane; the plan now gives the measured
       count.
     - floorplan check in CI (chains of at most 300), scan shift simulation
     - closed
   * - DR-19
     - The view gave 406 ps as the lane's latest clock sink against a mean of
       333 ps, which would be 73 ps of skew inside the partition, and a top
       check on the mean would hide it.
     - high
     - The 406 ps sinks are the literal SRAMs' clock pins, each on a buffer of
       its own; the registers span 319 to 361 ps at SS. The earliest sinks
       (115 ps) are the clock gates' clock pins. Sign-off's clock check
       measures skew at the registers, and the flat timing measures skew
       across both levels from the registers' own arrivals.
     - ``clocks`` in both whole sign-off runs, flat timing
     - closed
   * - DR-20
     - Top and partition each count hold from the mean with 0 ps outside, so
       a port register 32 ps after the mean and 5% derates on a 320 ps tree
       at FF could leave a top to partition hop short of hold that neither
       level sees alone.
     - medium
     - The top's run times its side against the partition's real
       clock-to-output and hold arcs from the views, and the flat timing
       times every hop at SS, TT and FF with both netlists and their
       extracted wires.
     - flat timing (``make check-flat-timing``)
     - closed
   * - DR-21
     - Partition ports give 320 ps to each side, 640 ps in all, where every
       other row leaves the 20 ps of uncertainty out.
     - medium
     - Each level applies the 20 ps setup uncertainty to its own side, so a
       flat path has 620 ps for 2 x 300 ps. The plan says so.
     - flat timing
     - closed
   * - DR-22
     - The plan counts about 2,580 pin sites on M4 and M6 along the whole
       spine edge, but the pins stand on M4 south of the literal SRAMs only:
       829 sites for 601 pins.
     - medium
     - The pins are placed and legal in every layout (floorplan check, DRC),
       at one pin on every second M4 track of the free edge. The plan gives
       the real count.
     - floorplan check in CI, ``drc`` in sign-off
     - closed
   * - DR-23
     - ``match_ready`` has about 13 ps between its setup and hold windows on
       each of about 130 load enables at SS.
     - medium
     - Known and binding: the threshold ECO keeps 3 ps of hold at FF and the
       setup misses are the top's last. A registered ``match_ready`` behind a
       skid buffer would change the output interface and was not taken.
     - whole sign-off of the top, flat timing
     - open
   * - DR-24
     - "Three pairs in each stretch" between bands every 8.64 um would give
       about 59 straps a rail, not the 25 that the pad count rests on.
     - low
     - The bands are eight, one in each eighth of the partition, so there are
       seven inner stretches of three pairs and two outer ones of two: 25.
       The plan's 8.64 um was the first band period.
     - the top's grid step, which counts the pads under its straps
     - closed
   * - DR-25
     - The shares are in mV at 0.70 V, while timing is at 0.63 V.
     - low
     - Sign-off measures power and drop at the typical corner's 0.70 V. The
       plan says so.
     - ``ir`` in both whole sign-off runs
     - closed
   * - DR-26
     - Output held was set from the live ``match_ready``, which reaches the
       east-edge pin 350 ps into the 640 ps cycle. The ring node is 165 to
       205 um away, 218 to 271 ps of wire at 1.32 ps/um and about 40 ps of
       gates, against about 250 ps left. The ECO moves no cell, so the new
       endpoint fails setup at SS, and the new branch loads the top's tightest
       port paths.
     - high
     - Every event is registered beside its source, output held beside the
       output buffer, and sets its sticky bit a cycle later. The
       Llanberis-MPM interface, Top status, says that an event in cycle ``t``
       shows in reads from ``t+2``. The held event takes ``match_ready``
       through a buffer of its own at the pin.
     - the ring run's held timing section (``match_ready`` low for single
       cycles, each bit's read timing against the model); the top's sign-off
       timing after the ECO, with the ``match_ready`` and ``match_valid`` port
       paths before and after (runs/mpm_eco_status.rst: ``match_ready`` paths
       1.1 ps less setup, ``match_valid`` 8.5 ps less of 69.2)
     - closed
   * - DR-27
     - Top drained left out the spine's lane boundary registers, and a lane
       can hold beats for hundreds of cycles while its pick works through
       candidates, with nothing reaching the top. Software that reloads the
       rule tables once drained reads 1 gets records looked up in
       half-written tables.
     - medium
     - The term covers the boundary registers and is specified as the top's
       alone. Software stops the inputs, waits for every lane's busy bit to
       read 0 and then for top drained. The Llanberis-MPM interface,
       Reloading the tables, shows that a record still leaving a lane then is
       in the term 1 to 13 cycles before a later ring word reads it.
     - the ring run's busy sweep (a record in lane 3's last stage when its
       busy bit reads 0, the top read behind it) and its reload section; the
       model's check of every status read, with a read in every ring slot
       left empty, about one each ring cycle. The bench does not reach inside
       the block, so top drained is compared as read, not in every cycle
     - closed
   * - DR-28
     - The ECO chose the new flops' clock leaf and chain by distance alone.
       The nearest chain can be a ``ring_clk`` one, which would mix two clock
       domains in a chain. It can lack room, since the top's chains hold up to 293 flops
       and the change adds 13. The nearest leaf can sit behind a clock gate
       that opens only for a ring word, so room-low events go unrecorded.
     - medium
     - An ungated ``clk`` leaf, found by querying the clock network, and
       ``clk`` chains only, those with spare length, the nearest first, split
       where needed. The ECO script checks domain, gating and every chain's
       length and stops on a failure.
     - the ECO script's domain, gating and chain length checks, each seen to
       stop it (``make eco-bad-cases``); the scan shift simulation through
       every chain of the ECO'd top (``make scan-shift-top``, 224 chains, 235
       to 300 flops); the chain report in runs/mpm_eco_status.rst
     - closed
   * - DR-29
     - The island grid skipped the channels. The output buffer and its
       output-held event register stand at the east end of the channel
       between ``u_lane2`` and ``u_lane3``, a partition's width from the
       spine's islands, and the partition's confirm channels (15 um wide
       between the literal SRAM pairs) hold the read capture flops and the
       compares with no island in them. A metal-only fix at the output port
       or in a confirm slot would have no spare within reach, and the top
       cannot use a partition's islands.
     - high
     - Islands cover every area that holds standard cells, channels
       included, with islands along both confirm channels and one beside the
       output buffer. The distance is measured over every standard cell. The
       output-held event register, now synthesized, is kept beside the output
       buffer.
     - the largest distance from a standard cell to an island at both levels
       (``scripts/check_spares.tcl``, ``make check-spares``), and its bad case
       with an island removed seen to fail (``make check-spares-bad-case``)
     - closed: ``make check-spares`` in ``make signoff`` of release 1.3
       passes at both levels (27.5 um and 28.7 um), and its bad case fails
   * - DR-30
     - No routed database or GDS is committed, so a later metal-only change
       starts from a rebuild. A tool version or thread count that moves one
       cell by a site gives metal drawn for a base that the wafers do not
       have, and a frozen check against the rebuilt start alone cannot see
       it.
     - high
     - ``flow/release.md5`` keeps checksums of the routed DEF and GDS of both
       levels (``make release-record``), with the GDS timestamps left out,
       and ``tools/README.rst`` keeps the tool versions and the pinned thread
       count. ``make release-check`` rebuilds the layout, compares it and
       stops on any difference. The metal-only change's frozen check keeps
       the base layers.
     - ``make release-check`` on a clean checkout reproducing
       ``flow/release.md5``, and the same check on an altered start seen to
       fail
     - closed: ``make release-compare`` in ``make signoff`` and in
       ``.ci/run``, each on a clean checkout, reproduced ``flow/release.md5``,
       and the bad case fails
   * - DR-31
     - Spare flops left out of the scan chains break full scan and go
       untested, and a later use would have to cut into a chain that may
       have no room.
     - medium
     - The islands are placed before scan stitching. The spare flops are
       stitched into the nearest chains of their clock, with SE on
       ``scan_en`` and D tied low, and count against the 300-flop limit. A
       later use rewires only D and the functional loads of QN.
     - the chain report of the scan stitching, and the scan shift simulation
       through every chain with the spare flops in them (``make
       scan-shift-lane scan-shift-top``)
     - closed: ``make scan-shift-lane scan-shift-top`` in ``make signoff``
       of release 1.3 shifts every chain with the spare flops in it
   * - DR-32
     - A fix at the ring crossing needs a ``ring_clk`` flop, for example to
       hold the input FIFO's write for one more ring cycle after the
       ring-clock copy of ``rst_n`` is released. A ``clk`` spare moved to a
       ``ring_clk`` leaf would be unbalanced and in a chain of the wrong
       clock.
     - medium
     - Islands within 30 um of the ring node's ``ring_clk`` logic hold two
       more spare flops on ``ring_clk`` leaves, stitched into ``ring_clk``
       chains.
     - the spare cell list (``make spare-list``), which gives each of these
       flops with its clock leaf and chain
     - closed: the spare list of release 1.3 gives 20 ``ring_clk`` flops in
       ten top islands, each on a ``ring_clk`` leaf and chain
