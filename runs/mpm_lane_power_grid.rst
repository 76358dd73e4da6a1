Lane: power grid for the 0.8% drop
==================================

The first whole sign-off of the lane measured a static drop of 2.46% on VDD
(17.2 mV at a clock buffer between the literal pairs) and 3.01% on VSS
(21.1 mV at a carry SRAM), against the partition's share of 0.8%. The grid
then had M5 pairs every 5.4 um, two M6 pairs in each stretch between the
reserved bands, and one macro grid joining the SRAMs' M4 bars to M5.

Where the drop built up
-----------------------

The grid was rebuilt on the placed lane in a scratch session and analysed with
OpenROAD's static solver, fed along every M6 strap, under a uniform activity.
Setting one layer's resistance near zero at a time gave the shares:

- the M1 and M2 rails on their way to the next M2-to-M5 stack, about 60%,
  worst at row ends beside a macro, which are fed from one side only, up to
  5 um;
- M5 along the straps, worst under a band, where VDD straps on M6 lay about
  14 um apart;
- the carry SRAMs, 8.4 um wide, with one or two M5 straps over each;
- the via stacks about 15%, M5-to-M6 vias and M6 under 5%.

Grid
----

- M5 pairs every 3.24 um, same 0.12 um width.
- A pair of its own at every row end, found by query from the core's sides
  and each macro's halo; one that would break spacing to a regular pair moves
  inwards, since the grid generator drops such a strap without an error.
- Three M6 pairs in each stretch between bands, 0.5 um from each band and one
  in the middle, 0.416 um wide (the same M6 metal as 36 straps of 0.576).
- The carry SRAMs get their own macro grid with M5 pairs every 1.08 um and
  M4-to-M5 and M5-to-M6 vias. Dense straps over the literal SRAMs changed
  nothing and were left out.

M5 straps take 15.6% of the core's width (7.7% before) and M6 straps 23% of
the height outside the bands (21.7%).

Results
-------

In the scratch analysis the new grid cut the worst drop to 0.18 to 0.26 of
the old one on both rails, under three load assumptions. On the old floorplan
it doubled the global route's overflow and the route failed; on the floorplan
with the literal pairs back to back (runs/mpm_lane_back_to_back.rst) it
routes clean. The flow's own drop report, under its default activity:

==================================  ==============  ==============
Figure (flow report, same netlist)  Old grid        New grid
==================================  ==============  ==============
VDD worst drop                      7.10%           2.44%
VSS worst drop                      7.12%           2.00%
Global route overflow               18 tracks       251 tracks
Final WNS (SS, extracted)           -5.8 ps         -11.2 ps
Final hold WNS                      +9.7 ps         +7.6 ps
Router violations                   0               0
==================================  ==============  ==============

Sign-off's figures for the new grid are in runs/signoff.rst. Current density
was not checked, and the scratch analysis's uniform activity stands in for the
workload there.
