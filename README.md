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

*Release 1.0 from its merged GDS (419.6 x 351.5 um, `make gds-picture`):
four lane partitions mirrored around the spine, each with its cells (LVT
green, SLVT red), M4 wiring and six SRAM outlines, and the two rule SRAMs at
mid-height in the spine. `runs/mpm_routed.png` and `runs/mpm_lane_routed.png`
show the routed DEFs of both levels.*

**Release 1.0 is commit `0370acf`.** One `make signoff` from a clean checkout
of it (`runs/make_signoff.rst`) gave **SIGNOFF PASS at both levels**
(`lane_whole14`, `top_whole9`), and every one of the project's own checks
passed but one: flat timing across both levels missed setup by 0.6 ps at SS
in the functional mode, on one lane scan output into an idle scan port.
The table below gives that run's figures.

**After release 1.0 the design changed, and the current layouts
(`lane_full25`, `top_full35`) have had no whole sign-off run. The block is
therefore not signed off, and release 1.1 has not been made.** The changes:

- Every scan chain starts and ends at an ungated flop beside its own ports
  (`runs/mpm_flat_timing.rst`). The lane's worst delay from a chain's last
  flop to its `scan_out` pin at SS fell from 293.9 to 137.9 ps
  (`make scan-port-delays`), and the lane's scan budgets are now 290 ps in and
  320 ps out (the plan, Timing budgets).
- The top's flow repairs the `scan_en` and `test_mode` trees after routing,
  timed in the shift mode on the extracted wires (`runs/mpm_scan_enable.rst`).
- Clock buffers are spread at the IR hot spots, with M5 pairs at the rule
  SRAMs' row ends (`runs/mpm_ir_fixes.rst`).

What was run on the current layouts:

| Check | Result | Run |
|---|---|---|
| Sign-off timing, lane (`--only parasitics,slack,electrical`) | pass, setup +13.5 ps at SS, hold +3.5 ps | on `lane_full25` |
| Sign-off timing, top (same checks) | pass, setup +18.9 ps at SS, hold +5.4 ps | on `top_full35` |
| Flat timing, both levels, six sessions | pass; setup +11.0 ps at SS, hold +3.5 ps at FF, scan ports +53.9 ps at SS | `make check-flat-timing` on the two timing runs |
| Flow's final slack and router violations | lane +8.2 / +4.0 ps, top +11.6 / +7.2 ps, no violation | `lane_full25`, `top_full35` |

On the layouts just before the clock buffer change (`lane_full23`,
`top_full34`) the scan shift passed through every chain. Not run on the
current layouts: the scan shift, the whole sign-off of either level (IR drop,
DRC, LVS, equivalence, bench and the rest), the IR sum, the merged GDS
check, `make signoff` from a clean checkout and `signoff run --release`.
`runs/signoff.csv` still holds the figures of `lane_whole12` and
`top_whole7`.

Targets and results
-------------------

Figures name the run that made them; the run records are in `runs/`. SRAM
timing and power rest on typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lane throughput (`bench_lane_gbps`) | at least 400 Gb/s | 400 Gb/s, 0 beats over four candidates | sign-off `bench`, `lane_whole14` |
| Record latency, no stall | at most 12 cycles in the lane, 20 port to port | 11 in the lane, 18 port to port | bench `test=latency`, `lane_whole14` |
| Cells | about 310,000 placed | 373,197 standard cells routed (4 x 86,178 + 28,485), 287,491 synthesized | `lane_whole14`, `top_whole9` |
| Setup at SS with OCV, lane | met after extraction | +13.8 ps | `lane_whole14` |
| Setup at SS with OCV, top | met after extraction | +20.8 ps | `top_whole9` |
| Hold, every mode and corner | met | lane +9.3 ps, top +6.1 ps (FF) | `lane_whole14`, `top_whole9` |
| Skew in a partition | at most 60 ps | 45.5 ps | `lane_whole14` |
| Skew across the hierarchy | at most 120 ps | 48.6 ps at SS | `make check-flat-timing` on both runs |
| Flat timing, both levels | met | **missed**: setup -0.6 ps at SS, `func`, one end (`scan_out[64]`); hold +9.3 ps or more; shift met | `make check-flat-timing` on both runs |
| Static IR drop at virus power, lane | at most 0.8% | 0.47% VDD, 0.43% VSS | `lane_whole14` |
| Static IR drop at virus power, top | at most 1.6% | 0.82% VDD, 0.72% VSS; 1.41% / 1.28% with each partition's current at its pads (est.) | `top_whole9`, `make ir-pads` on `top_full25` |
| IR sum of both levels | at most 2.4% | 1.30% VDD, 1.15% VSS | `make check-ir-sum` on both runs |
| Power at the workload (virus) | | 520.8 mW a block, 120.9 mW a lane | `top_whole9`, `lane_whole14` |
| SLVT share | at most 32% | lane 13.8%, top 8.1% | `make check-slvt` on `lane_full21`, `top_full31` |
| Partition utilization | 56% | 59.1% placed (cells over the core less macros and halos), core 167.67 um square | floorplan check, `lane_full21` |
| Coverage, lines and branches | at least 90% | lane 100% / 100%, top 100% / 99.7% | sign-off `coverage`, both runs |
| Mutants | 26 of 30, 14 of 20 | lane 100% / 90%, top 100% / 95% | sign-off `mutants`, both runs |
| Router violations, DRC, LVS | none | none at both levels | `lane_whole14`, `top_whole9` |
| Scan | chains of at most 300 flops | lane 48 x 280, top 32 chains up to 293; shift through every chain passes | `make scan-shift-lane scan-shift-top`, release run |
| Equivalence of the final netlists | proved | both levels proved equal to the RTL | `make equivalence-lane equivalence-top`, release run |
| Merged GDS | the partitions' layout and the top's grid | every lane cell by master, four placements, 568 straps on M7 to M9 | `make check-gds`, release run |

What is closed and what is open
-------------------------------

Closed: the RTL of both levels at full size, frozen; the bench runs with
coverage and mutants; both levels routed to GDS with designed floorplans,
grids and clock trees; the whole sign-off of both levels of release 1.0 from a clean
checkout (SIGNOFF PASS each); the top's static drop, which fell from 2.81% /
3.30% to 0.82% / 0.72% with the partitions' supply pads and the denser M8
and M9 meshes (`runs/mpm_ir_fixes.rst`); the IR sum; the hand-off views of
both levels (`make views`, listed in `doc/integration.rst`); the scan shift,
four-state reset, equivalence, floorplan, SLVT and merged GDS checks.

Open:

- The whole sign-off of the current layouts, `make signoff` from a clean
  checkout (with `SIGNOFF_ARGS=--record`, so that `runs/signoff.csv` holds its
  figures), then `signoff run --release` at both levels, which make release
  1.1. The drop at the spread clock buffers is measured only as estimates, on
  earlier layouts of the same fix.
- The lane's hold at FF fell to +3.5 ps in sign-off, at the filter's count
  registers beside the moved root buffers; flat hold inside a block can read
  a few ps worse than the block alone.
- The shift mode's clock insertion is measured only on `top_full26`; the
  integration notes still give release 1.0's figures.
- The top's pads estimate (`make ir-pads`) on release 1.0 reads 1.41% /
  1.28%, so the sum of both levels on that model is 1.88% / 1.71% (est.),
  against 1.30% / 1.15% on sign-off's one-node model (`lane_whole14`,
  `top_whole9`); it was not made on the current layouts.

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
