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

*Release 1.1 from its merged GDS (419.6 x 351.5 um, `make gds-picture`):
four lane partitions mirrored around the spine, each with its cells (LVT
green, SLVT red), M4 wiring and six SRAM outlines, and the two rule SRAMs at
mid-height in the spine. `runs/mpm_routed.png` and `runs/mpm_lane_routed.png`
show the routed DEFs of both levels.*

**Release 1.1 is commit `9b81051`. The block is signed off.** One
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of `219e252`, whose
design files the release keeps unchanged, gave **SIGNOFF PASS at both levels**
(`lane_whole26`, `top_whole21`, layouts `lane_full25` and `top_full35`), and
every one of the project's own checks passed, flat timing across both levels
in all six sessions included (`runs/make_signoff.rst`). Its runs wrote their
figures to `runs/signoff.csv`, which `9b81051` holds. `signoff run --release`
at both levels on `9b81051` then read SIGNOFF PASS with the locked limits
compared and nothing open (`lane_whole27`, `top_whole22`). The table below
gives that release's figures.

Since release 1.0 (commit `0370acf`, which missed flat timing by 0.6 ps on
one scan output):

- Every scan chain starts and ends at an ungated flop beside its own ports
  (`runs/mpm_flat_timing.rst`). The lane's worst delay from a chain's last
  flop to its `scan_out` pin at SS fell from 293.9 to 146.7 ps
  (`make scan-port-delays`), and the lane's scan budgets are now 290 ps in and
  320 ps out (the plan, Timing budgets). The worst scan port in flat timing
  now has +53.9 ps at SS.
- The top's flow repairs the `scan_en` and `test_mode` trees after routing,
  timed in the shift mode on the extracted wires (`runs/mpm_scan_enable.rst`).
- Clock buffers are spread at the IR hot spots, with M5 pairs at the rule
  SRAMs' row ends (`runs/mpm_ir_fixes.rst`). The top's worst drop fell from
  0.82% / 0.72% (`top_whole9`) to 0.49% / 0.46% (`top_whole21`).

Commits after `9b81051` leave the design, constraints and layout scripts as
the release has them. The bench's repeated table loading and beat queueing
became tasks, and all twelve bench runs print the same lines as before in
both simulators, run times aside. On that bench, the CI run of `440c2d6`
gave the table's coverage and mutant figures again at both levels. The two
drop estimates now read the kit and set the wire resistances from one shared
file, and `make ir-estimate-lane`, `make ir-estimate-top` and `make ir-pads`
on the release layouts write the same voltage files as before.

Targets and results
-------------------

Figures are from release 1.1 and name the run that made them; the run records
are in `runs/`. SRAM timing and power rest on typical-only views and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane throughput (`bench_lane_gbps`) | at least 400 Gb/s | 400 Gb/s, 0 beats over four candidates | sign-off `bench`, `lane_whole26` |
| Record latency, no stall | at most 12 cycles in the lane, 20 port to port | 11 in the lane, 18 port to port | bench `test=latency`, `lane_whole26` |
| Cells | about 310,000 placed | 376,032 standard cells routed (4 x 86,857 + 28,604), 287,491 synthesized | `lane_whole26`, `top_whole21` |
| Setup at SS with OCV, lane | met after extraction | +13.5 ps | `lane_whole26` |
| Setup at SS with OCV, top | met after extraction | +18.9 ps | `top_whole21` |
| Hold, every mode and corner | met | lane +3.5 ps, top +5.4 ps (FF) | `lane_whole26`, `top_whole21` |
| Skew in a partition | at most 60 ps | 54.1 ps | `lane_whole26` |
| Skew across the hierarchy | at most 120 ps | 59.8 ps at SS | `make check-flat-timing` on both runs |
| Flat timing, both levels | met | met in all six sessions: setup +11.0 ps at SS, hold +3.5 ps at FF, scan ports +53.9 ps at SS | `make check-flat-timing` on both runs |
| Static IR drop at virus power, lane | at most 0.8% | 0.44% VDD, 0.49% VSS | `lane_whole26` |
| Static IR drop at virus power, top | at most 1.6% | 0.49% VDD, 0.46% VSS; 1.41% / 1.28% with each partition's current at its pads (est.) | `top_whole21`, `make ir-pads` on `top_full35` |
| IR sum of both levels | at most 2.4% | 0.93% VDD, 0.94% VSS; 1.85% / 1.77% with the top on the pads estimate (est.) | `make check-ir-sum` on both runs; `lane_whole26` and `make ir-pads` |
| Power at the workload (virus) | | 523.7 mW a block, 121.5 mW a lane | `top_whole21`, `lane_whole26` |
| SLVT share | at most 32% | lane 12.4%, top 10.3% | `make check-slvt` on `lane_full25`, `top_full35` |
| Partition utilization | 56% | 59.2% placed (cells over the core less macros and halos), core 167.67 um square | floorplan check, `lane_full25` |
| Coverage, lines and branches | at least 90% | lane 100% / 100%, top 100% / 99.7% | sign-off `coverage`, both runs |
| Mutants | 26 of 30, 14 of 20 | lane 100% / 90%, top 100% / 95% | sign-off `mutants`, both runs |
| Router violations, DRC, LVS | none | none at both levels | `lane_whole26`, `top_whole21` |
| Scan | chains of at most 300 flops | lane 48 x 280, top 32 chains of 235 to 293; shift through every chain passes | `make scan-shift-lane scan-shift-top`, release run |
| Equivalence of the final netlists | proved | both levels proved equal to the RTL | `make equivalence-lane equivalence-top`, release run |
| Merged GDS | the partitions' layout and the top's grid | every lane cell by master, four placements, 568 straps on M7 to M9 | `make check-gds`, release run |

What is closed and what is open
-------------------------------

Closed: the RTL of both levels at full size, frozen; the bench runs with
coverage and mutants; both levels routed to GDS with designed floorplans,
grids and clock trees; the whole sign-off of both levels from a clean
checkout and the release runs (SIGNOFF PASS each); flat timing across both
levels; the top's static drop (`runs/mpm_ir_fixes.rst`); the IR sum; the
hand-off views of both levels in both modes (`make views`, listed in
`doc/integration.rst`, with the clock insertion of both modes measured on the
release's layouts); the scan shift, four-state reset, equivalence, floorplan,
SLVT and merged GDS checks. `signoff/pending` lists nothing.

Weaknesses, none of which fails a check:

- The least margins: hold at FF +3.5 ps inside each partition (the filter's
  count registers beside the padded root buffers), the same in flat timing;
  the partition's skew 54.1 ps against 60.
- On the estimate that gives each partition pad its own current, the top
  reads 1.41% / 1.28% against its 1.6% share; sign-off's one-node model reads
  0.49% / 0.46%.
- Sign-off's own equivalence of the RTL (`rtl`) rests 79 of the lane's
  41,330 compare points on random cycles. The project's equivalence check
  proves each final netlist equal to its RTL with `scan_en` held at 0 and the
  scan outputs left out; the scan paths are covered by the shift simulation
  through every chain, not by a proof.
- Mutant survivors are listed in `runs/function.rst`.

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
  `signoff/pending`, the scan shift through every chain and the four-state
  reset check on the netlists, and the equivalence of each level's final
  netlist to its RTL;
- each of those checks on a bad input, which it must reject
  (`make ci-bad-cases`).

It ends with a line `ci: N passed, N failed`. `make` builds both levels to GDS
and the lane's views, `make views` adds the block's own views (listed in
`doc/integration.rst`), and `make signoff` runs the whole sign-off of both
levels, the checks across them (flat timing, the IR sum) and the check of the
merged GDS (`make check-gds`). `make ir-maps` draws both rails of both levels
from the sign-off runs, scaled to each level's limit, `make gds-picture` the
block from its merged GDS, and `make clock-insertion` measures the clock
arrivals that the integration notes give. Results go to `build/`, which may
be a link to a cache folder.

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
| `rtl/` | the RTL: `common/` (wrappers and shared blocks), `lane/`, `top/` |
| `models/` | behavioural models of the SRAM macros and the clock-gate cell |
| `tb/` | the reference model, the top-level testbench and the reset check |
| `constraints/` | SDC of both levels, functional and shift modes |
| `flow/` | layout settings and hooks of each level |
| `scripts/` | the project's own checks and the IR maps |
| `tests/cases/` | bad inputs that each own check must reject |
| `signoff/` | the specification's limits, the sign-off configurations and the miss list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | the plan, the interface specification, the review table, integration notes |
| `runs/` | the run table, run records, sign-off figures and pictures |
| `tools/` | everything that names the team's tools |
