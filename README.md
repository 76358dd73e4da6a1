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

*Release 1.2 from its merged GDS (419.6 x 351.5 um, `make gds-picture` on `top_eco1`):
four lane partitions mirrored around the spine, each with its cells (LVT
green, SLVT red), M4 wiring and six SRAM outlines, and the two rule SRAMs at
mid-height in the spine. `runs/mpm_routed.png` and `runs/mpm_lane_routed.png`
show the routed DEFs of both levels.*

**Release 1.2 is commit `9f8a0ff`. The block is signed off.** Release 1.2
adds the top's status register (register 2 of the top's control table: room
low per lane, output held and record dropped as sticky bits, and top drained;
the interface, Top status) and the reload procedure that uses it (the
interface, Reloading the tables). The change is an ECO on release 1.1's routed
top: `make` rebuilds release 1.1's layouts from the tree's own, unchanged RTL
and scripts, checks them byte for byte against the release's
(`flow/mpm/release_1_1.md5`), and runs `flow/mpm/eco_status.tcl` on the top.
The RTL and bench change stand as patches in `eco/`, which `make eco-source`
applies to a copy in `build/eco`. Not a cell of release 1.1 moved, and the
lane and its views are release 1.1's (`runs/mpm_eco_status.rst`, layout
`top_eco1`). One `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
`2f893d3` gave **SIGNOFF PASS at both levels** (`lane_whole28`, `top_whole23`), the
frozen check and the release's margins included, and every one of the
project's own checks passed (`runs/make_signoff.rst`). `signoff run
--release` at both levels on `9f8a0ff`, whose design files are those of
`2f893d3`, read SIGNOFF PASS (`lane_whole29`, `top_whole24`), and `signoff
lock` passed. `.ci/run` on a clean clone of `f707f84` with an empty HOME
passed 6 of 6 steps in 31 min. The table below gives release 1.2's figures.

Release 1.1 is commit `9b81051` (runs `lane_whole26`, `top_whole21`, layouts
`lane_full25` and `top_full35`; release runs `lane_whole27`, `top_whole22`).
A checkout of `9b81051` builds it as it was; this tree builds the same
layouts and then the ECO.

Targets and results
-------------------

Figures are from release 1.2 and name the run that made them; the run records
are in `runs/`. SRAM timing and power rest on typical-only views and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane throughput (`bench_lane_gbps`) | at least 400 Gb/s | 400 Gb/s, 0 beats over four candidates | sign-off `bench`, `lane_whole28` |
| Record latency, no stall | at most 12 cycles in the lane, 20 port to port | 11 in the lane, 18 port to port | bench `test=latency`, `lane_whole28` |
| Cells | about 310,000 placed | 376,145 standard cells routed (4 x 86,857 + 28,717), 287,555 synthesized | `lane_whole28`, `top_whole23` |
| Setup at SS with OCV, lane | met after extraction | +13.5 ps | `lane_whole28` |
| Setup at SS with OCV, top | met after extraction; at least +16.9 ps for the ECO | +18.9 ps | `top_whole23` |
| Hold, every mode and corner | met; top at least +3.4 ps for the ECO | lane +3.5 ps, top +6.6 ps (FF) | `lane_whole28`, `top_whole23` |
| ECO on release 1.1's top | ports, pins, pin order, outline and placement kept | kept: 113 cells added, none removed, resized or moved, 184 nets routed again | `top_whole23` (`frozen`) |
| Skew in a partition | at most 60 ps | 54.1 ps | `lane_whole28` |
| Skew across the hierarchy | at most 120 ps | 59.8 ps at SS | `make check-flat-timing` on both runs |
| Flat timing, both levels | met | met in all six sessions: setup +11.0 ps at SS, hold +3.5 ps at FF, scan ports +53.5 ps at SS | `make check-flat-timing` on both runs |
| Static IR drop at virus power, lane | at most 0.8% | 0.44% VDD, 0.49% VSS | `lane_whole28` |
| Static IR drop at virus power, top | at most 1.6% | 0.50% VDD, 0.47% VSS; 1.41% / 1.28% with each partition's current at its pads (est., release 1.1's `top_full35`, not run again) | `top_whole23`, `make ir-pads` on `top_full35` |
| IR sum of both levels | at most 2.4% | 0.94% VDD, 0.96% VSS; 1.85% / 1.77% with release 1.1's top on the pads estimate (est.) | `make check-ir-sum` on both runs; `lane_whole26` and `make ir-pads` |
| Power at the workload (virus) | | 523.9 mW a block, 121.5 mW a lane | `top_whole23`, `lane_whole28` |
| SLVT share | at most 32% | lane 12.4%, top 10.3% | `make check-slvt` on `lane_full25`, `top_eco1` |
| Partition utilization | 56% | 59.2% placed (cells over the core less macros and halos), core 167.67 um square | floorplan check, `lane_full25` |
| Coverage, lines and branches | at least 90% | lane 100% / 100%, top 100% / 99.7% | sign-off `coverage`, both runs |
| Mutants | 26 of 30, 14 of 20 | lane 100% / 90%, top 100% / 95% | sign-off `mutants`, both runs |
| Router violations, DRC, LVS | none | none at both levels | `lane_whole28`, `top_whole23` |
| Scan | chains of at most 300 flops | lane 48 x 280, top 32 chains of 235 to 300; shift through every chain passes | `make scan-shift-lane scan-shift-top`, `make signoff` of `2f893d3` |
| Equivalence of the final netlists | proved | both levels proved equal to the RTL, the top to release 1.2's; sign-off's `equiv` and `rtl` pass | `make equivalence-lane equivalence-top`, `top_whole23` |
| Merged GDS | the partitions' layout and the top's grid | every lane cell by master, four placements, the top's straps on M7 to M9 | `make check-gds`, `make signoff` of `2f893d3` |

What is closed and what is open
-------------------------------

Closed: release 1.2's status register, its bench sections and its ECO on
release 1.1's routed top, signed off with the frozen check and the release's
margins; the RTL of both levels at full size, frozen; the bench runs with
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
- On the estimate that gives each partition pad its own current, release
  1.1's top reads 1.41% / 1.28% against its 1.6% share; sign-off's one-node
  model reads 0.50% / 0.47% for release 1.2. The estimate was not run again
  on the ECO, which adds 113 cells to the spine.
- The bench may not reach inside the block, so top drained is compared with
  the model through status reads, one in every ring slot left empty (about
  one a ring cycle), not in every cycle. Room low and record dropped are
  judged exactly only in the directed sections (`runs/function.rst`).
- The ECO's new loads on `u_out_buffer.head_valid` cost the `match_valid`
  port path 8.5 ps of its 69.2 ps at SS, and the buffer on `match_ready`
  cost its paths 1.1 ps (the flow's extraction, `runs/mpm_eco_status.rst`).
- Spare length is a condition for the ECO's chain choice, and distance ranks
  the chains that meet it; ranking by spare length first missed setup by
  204 ps (`runs/mpm_eco_status.rst`).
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
  hand-off views first and release 1.1's top on them, checked byte for byte
  against the release, and release 1.2's top by the ECO (`make ci-layout`);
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
| `eco/` | release 1.2's RTL and bench change as patches on the frozen files |
| `models/` | behavioural models of the SRAM macros and the clock-gate cell |
| `tb/` | the reference model, the top-level testbench and the reset check |
| `constraints/` | SDC of both levels, functional and shift modes |
| `flow/` | layout settings and hooks of each level, and release 1.2's ECO stage |
| `scripts/` | the project's own checks and the IR maps |
| `tests/cases/` | bad inputs that each own check must reject |
| `signoff/` | the specification's limits, the sign-off configurations and the miss list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | the plan, the interface specification, the review table, integration notes |
| `runs/` | the run table, run records, sign-off figures and pictures |
| `tools/` | everything that names the team's tools |
