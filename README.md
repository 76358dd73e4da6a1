Llanberis-MPM
=============

Llanberis-MPM is the multi-literal matcher of a 3.2 Tb/s IPS/DPI processor, in
ASAP7 at 1.5625 GHz. Four identical lane partitions (`mpm_lane`) each scan one
reassembled stream of 256-bit beats at 400 Gb/s: a three-offset bucket filter on
flop-held nibble masks finds candidates, and four confirm slots compare them
exactly against private copies of the literal table. The top (`mpm`) merges the
lanes' matches, maps them to rules in two rule SRAMs and emits 64-bit match
records. Tables load over a daisy-chained register ring on a 250 MHz clock.

![The block from its merged GDS](runs/mpm_layout.png)

*Release 1.3 from its merged GDS (419.6 x 351.5 um, `make gds-picture` on
the clean build of `71f2764`): four lane partitions mirrored around the spine, each with its cells
(LVT green, SLVT red), M4 wiring and six SRAM outlines, and the two rule SRAMs
at mid-height in the spine. `runs/mpm_routed.png` and `runs/mpm_lane_routed.png`
show the routed DEFs of both levels, and `runs/mpm_spares.png` and
`runs/mpm_lane_spares.png` their spare islands.*

Release 1.3
-----------

**Release 1.3 is commit `67e19d5`. The partition is signed off; the top is
not: it reads SIGNOFF OPEN, its one open item being release 1.3's own setup
goal of +16.9 ps, which it misses at +9.7 ps (`signoff/pending`).** One
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of `71f2764`
rebuilt both levels from synthesis to the digests of `flow/release.md5` and
gave SIGNOFF PASS for the partition (`lane_whole30`) and SIGNOFF OPEN for the
top (`top_whole25`, 27 passed, open: `goals`); every one of the project's own
checks passed (`runs/make_signoff.rst`). `signoff run --release` on
`67e19d5`, which holds that run's record with the design files of
`71f2764`, read SIGNOFF PASS for the partition (`lane_whole31`) and SIGNOFF
FAIL for the top (`top_whole26`), since under the release bars an open item
fails; its other 28 checks passed. `signoff lock` passed. `.ci/run` on a
clean clone of `71f2764` with an empty HOME passed 6 of 6 steps in 28 min,
and its layout, a second rebuild from a clean checkout, gave the same
digests; so did `.ci/run` on a clean clone of `e47e4c2` (6 of 6, 24 min).

Release 1.3 is a full build of both levels from synthesis, made ready for
metal-only changes (the plan, Release 1.3). What changed since release 1.2:

- Release 1.2's status register and its bench sections are part of `rtl/`
  and `tb/`. The ECO stage that built release 1.2 on release 1.1's routed top,
  its patches and its sign-off configuration have left the tree.
- The top's control register 3 reads the revision, `8'h13` (the interface,
  Top tables), from eight pairs of tie cells beside the ring node's read
  multiplexer, so that a metal-only change can raise it. The reference model
  and the bench read it after each reset, during and after memory BIST and
  after a write (`runs/function.rst`).
- Both levels hold islands of spare cells on a 28 um checkerboard over every
  area with standard cells, the partition's confirm channels and the top's
  spine and channels included, one beside the output buffer: 25 islands and
  525 cells in each partition, 34 islands and 744 cells at the top, each
  standard cell at most 27.5 um (partition) and 28.7 um (top) from an island.
  Their flops are on `clk` leaves and in the scan chains, and the top has 20
  more on `ring_clk` in ten islands near the ring logic
  (`runs/spare_cells.rst`). `make views` writes the spare cell lists beside
  the views (the integration notes, Metal-only changes).
- `flow/release.md5` records the digests of both levels' routed DEF and GDS,
  and `make release-check` rebuilds the layout and stops on any difference.
  `tools/README.rst` gives the tool versions and the pinned thread count.
- Sign-off's configurations carry release 1.3's margin goals: setup at SS at
  least +11.5 ps in the partition and +16.9 ps at the top, hold at FF at
  least +3.4 ps at both levels.

Earlier releases are built from their own commits: a checkout of `9b81051`
builds release 1.1 (`make`, and `make signoff` for its sign-off), and a
checkout of `9f8a0ff` builds release 1.2, which rebuilds release 1.1's
layouts, checks them against its record and runs the ECO on the top. Both
need the tool versions that their `tools/README.rst` gives, which are those
of this tree. Release 1.2 is signed off (`lane_whole28`, `top_whole23`;
release runs `lane_whole29`, `top_whole24`), and so is release 1.1
(`lane_whole26`, `top_whole21`; `lane_whole27`, `top_whole22`), as
`runs/make_signoff.rst` records.

Targets and results
-------------------

Figures are from release 1.3 and name the run that made them; the run records
are in `runs/`. The whole sign-off runs are `lane_whole30` and `top_whole25`, of `make signoff` on a clean checkout of `71f2764`, and the layouts they judged are `lane_s13x` and `top_s13g`. SRAM timing and power rest on typical-only
views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane throughput (`bench_lane_gbps`) | at least 400 Gb/s | 400 Gb/s, 0 beats over four candidates | sign-off `bench`, `lane_whole30` |
| Record latency, no stall | at most 12 cycles in the lane, 20 port to port | 18 port to port; the lane's share is not measured apart, and its pipeline puts a beat's records into the partition's output register 11 cycles after the beat enters its input register (the plan, Lane pipeline) | bench `test=latency`, `lane_whole30`, `top_whole25` |
| Cells | about 310,000 placed | 375,008 standard cells routed (4 x 86,289 + 29,852), of which 2,844 are spares (4 x 525 + 744); 287,566 synthesized (4 x 67,150 + 18,966) | `lane_whole30`, `top_whole25` |
| Setup at SS with OCV, lane | met after extraction; goal at least +11.5 ps | +17.4 ps | `lane_whole30` |
| Setup at SS with OCV, top | met after extraction; goal at least +16.9 ps | +9.7 ps: met, **the goal open** (`signoff/pending`) | `top_whole25` |
| Hold, every mode and corner | met; goal at least +3.4 ps at both levels | lane +5.1 ps, top +6.6 ps (FF) | `lane_whole30`, `top_whole25` |
| Skew in a partition | at most 60 ps | 42.6 ps | `lane_whole30` |
| Skew across the hierarchy | at most 120 ps | 51.6 ps at SS | `make check-flat-timing` on both runs |
| Flat timing, both levels | met | met in all six sessions: setup +8.0 ps at SS, hold +4.5 ps at FF, scan ports +40.5 ps at SS | `make check-flat-timing` on both runs |
| Static IR drop at virus power, lane | at most 0.8% | 0.454% VDD, 0.432% VSS | `lane_whole30` |
| Static IR drop at virus power, top | at most 1.6% | 0.577% VDD, 0.589% VSS; 1.41% / 1.28% with each partition's current at its pads (est.) | `top_whole25`, `make ir-pads` on it |
| IR sum of both levels | at most 2.4% | 1.031% VDD, 1.021% VSS; 1.87% / 1.71% with the top on the pads estimate (est.) | `make check-ir-sum` on both runs; `make ir-pads` |
| Power at the workload (virus) | | 526.7 mW a block, 122.1 mW a lane | `top_whole25`, `lane_whole30` |
| SLVT share | at most 32% | lane 14.1%, top 9.8% | `make check-slvt` in `make signoff` of `71f2764` |
| Partition utilization | 56% | 59.5% placed (cells over the core less macros and halos), core 167.67 um square | floorplan check, `make signoff` of `71f2764` |
| Coverage, lines and branches | at least 90% | lane 100% / 100%, top 100% / 99.7% | sign-off `coverage`, both runs |
| Mutants | 26 of 30, 14 of 20 | lane 100% / 90%, top 100% / 95% | sign-off `mutants`, both runs |
| Router violations, DRC, LVS | none | none at both levels | `lane_whole30`, `top_whole25` |
| Scan | chains of at most 300 flops | lane 48 chains of 236 to 282, top 32 chains of at most 295, spare flops included; shift through every chain passes | `make scan-shift-lane scan-shift-top`, `make signoff` of `71f2764` |
| Equivalence of the final netlists | proved | both levels proved equal to the RTL; sign-off's `equiv` and `rtl` pass | `make equivalence-lane equivalence-top`, both runs |
| Merged GDS | the partitions' layout and the top's grid | every lane cell by master, four placements, the top's straps on M7 to M9 | `make check-gds`, `make signoff` of `71f2764` |
| Spare cells | an island within about 30 um of every standard cell (the plan) | lane 25 islands, 525 cells (0.61% of cells, 0.43% of area), 27.5 um at most; top 34 islands, 744 cells (2.49%, 1.58%), 28.7 um at most; ties at most 10 pins | `make check-spares`, `make signoff` of `71f2764` |
| Revision register | register 3 reads `8'h13` | 12 reads checked in the bench, after each reset, write and BIST | sign-off `bench` (`resets +revision`), both runs |
| Release record | a rebuild equals `flow/release.md5` | equal, on two clean checkouts of `71f2764` | `make release-compare` in `make signoff` and `.ci/run` |

What is closed and what is open
-------------------------------

Closed: release 1.2's status register in the RTL and the bench; the revision
register and its directed reads; spare cell islands at both levels with
their flops in the scan chains and on their clocks' leaves, the spare check
and its bad case, and the spare lists beside the views; the release record
and its check with a bad case; both levels rebuilt from synthesis and closed
to GDS; the partition's whole sign-off with release 1.3's margin goals
(SIGNOFF PASS, `lane_whole30`); flat timing across both levels; the IR sum;
the scan shift, four-state reset, equivalence, floorplan, SLVT, route and
merged GDS checks; review rows DR-29 to DR-32 (`doc/design_review.rst`).

Open:

- **The top's setup goal.** Release 1.3 asks for +16.9 ps at SS at the top
  (release 1.2's +18.9 ps less 2 ps); the best layout reads +9.7 ps
  (`top_whole25`), on `match_ready` into the output buffer's registers, whose
  clock branch arrives 67 ps before the port's reference at SS and after it
  at FF, so setup and hold share a window of about 16 ps there. Four attempts
  are recorded in `runs/mpm_release_1_3.rst`, and the goal stands in
  `signoff/pending`. The specification's own bar, setup met after
  extraction, holds. What it costs: the top keeps 7.2 ps less setup margin
  than planned on that port path, so a later metal-only change on
  `match_ready` or the output buffer has that much less room, and the top
  reads SIGNOFF OPEN, not SIGNOFF PASS. Its release run fails on the same item (`top_whole26`). Every limit of the specification is met at the top; what it misses is the margin that release 1.3 set itself.

Weaknesses, none of which fails a check:

- The least margins: setup +8.0 ps at SS and hold +4.5 ps at FF in flat
  timing across both levels; the top's setup +9.7 ps as above.
- The top's spare share is 2.49% of its cells (1.58% of area), four times the
  partition's 0.61%, where the plan expected about twice: the spine and the
  channel take nearly as many islands as open area would and hold far fewer
  cells (`runs/spare_cells.rst`).
- The top's static drop rose from release 1.2's 0.50% / 0.47% to 0.58% /
  0.59%, its worst pin now a spare cell of island i01 at the spine's south
  edge (172.9, 0.3 um), within the 1.6% share. On the estimate that gives each partition pad its own current, the top reads 1.41% / 1.28% (`make ir-pads` on `top_whole25`), the same to two decimals as release 1.1's.
- The spare check asks only that some island holds `ring_clk` flops, not
  every island within 30 um of the ring logic, and measures to each island's
  bounding box. Its bad case names island numbers of this layout
  (`tests/cases/spares_bad_lane.sed`) and must be renumbered when the
  islands change.
- The first revision read after a reset goes in the first ring slot in
  which a word is certain to execute, six ring cycles after the pin rises;
  an earlier read is not tested. No test changes `bist_mode` or the scan
  mode around a revision read. The revision faults in `tests/cases/` were
  run once by hand, not in CI (`runs/function.rst`).
- The bench may not reach inside the block, so top drained is compared with
  the model through status reads, one in every ring slot left empty (about
  one a ring cycle), not in every cycle. Room low and record dropped are
  judged exactly only in the directed sections (`runs/function.rst`).
- The partition's control mutants stay at 18 of 20 (release 1.2's figure);
  its two survivors and the top's one are the equivalent BIST mutants of
  `runs/function.rst`.
- Sign-off's own equivalence of the RTL (`rtl`) rests 77 of the lane's
  41,357 compare points on random cycles (`lane_whole30`). The project's equivalence check proves
  each final netlist equal to its RTL with `scan_en` held at 0 and the scan
  outputs left out; the scan paths are covered by the shift simulation
  through every chain, not by a proof.
- The bench repeats its wait for the end of lane BIST in several tests, and
  the spare check repeats the floorplan check's set-up lines; they were left
  as they are, since the bench and the checks ran as they stand in the
  release's sign-off.

Using it
--------

The test command is `.ci/run`. It runs, on a clean checkout:

- the bench, coverage and mutants at both levels (`make ci-function`);
- both levels at full size through detailed routing to GDS, the lane with its
  hand-off views first and the top on them (`make ci-layout`);
- early sign-off of each placed design's constraints and taps
  (`make ci-early`) and the floorplan check of both (`make ci-floorplan`);
- the project's own checks on the routed levels (`make ci-checks`): the SLVT
  share, the router's violations and the final slack of each level against
  `signoff/pending`, the spare cells, the comparison of the layout with the
  release record, the scan shift through every chain and the four-state
  reset check on the netlists, and the equivalence of each level's final
  netlist to its RTL;
- each of those checks on a bad input, which it must reject
  (`make ci-bad-cases`).

It ends with a line `ci: N passed, N failed`. `make` builds both levels to GDS
and the lane's views, `make views` adds the block's own views and the spare
cell lists (listed in `doc/integration.rst`), and `make signoff` runs the
whole sign-off of both levels, the checks across them (flat timing, the IR
sum, the spare cells, the release record) and the check of the merged GDS
(`make check-gds`). `make release-check` rebuilds the layout and compares it
with `flow/release.md5`, and `make release-record` writes that record anew
for a new release. `make ir-maps` draws both rails of both levels from the
sign-off runs, scaled to each level's limit, `make ir-pads` estimates the
top's drop with each partition's current at its own pads, `make gds-picture`
draws the block from its merged GDS, `make spare-pictures` both levels with
their spare cells, and `make clock-insertion` measures the clock arrivals
that the integration notes give. Results go to `build/`, which may be a link
to a cache folder.

Tools
-----

The project needs the machine's `signoff` command, which is its sign-off, and
the team's synthesis, place-and-route, simulation and equivalence tools, whose
versions, commands and settings are in `tools/` (see `tools/README.rst`).
OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD and
OpenSTA (`sta`), Verilator, ImageMagick and Python 3 with NumPy and the
KLayout module must be installed.

Layout of the repository
------------------------

| Folder | Contents |
|---|---|
| `rtl/` | the RTL: `common/` (wrappers, the revision bit and shared blocks), `lane/`, `top/` |
| `models/` | behavioural models of the SRAM macros, the clock-gate cell and the tie cells |
| `tb/` | the reference model, the top-level testbench and the reset check |
| `constraints/` | SDC of both levels, functional and shift modes |
| `flow/` | layout settings and hooks of each level, the spare cell stage and the release record |
| `scripts/` | the project's own checks, the spare lists, the release digests and the IR maps |
| `tests/cases/` | bad inputs that each own check must reject |
| `signoff/` | the specification's limits, the sign-off configurations and the miss list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | the plan, the interface specification, the review table, integration notes |
| `runs/` | the run table, run records, sign-off figures and pictures |
| `tools/` | everything that names the team's tools |
