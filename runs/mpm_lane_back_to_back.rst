Lane: literal pairs back to back, and chains by clock-gate branch
================================================================

After the first whole sign-off the lane missed setup by 109 ps at SS. Its
slack was +12 ps once the tree was built and fell to -357 ps at global route
before repair: the route detoured around 5,000 overflowed tracks, 86% of them
horizontal, over the literal SRAMs between x = 68 and 136 um. Repair took it
back to -119 ps. The run ``lane_back_to_back`` took the same netlist through
the three changes below.

Causes
------

- The confirm flops of slots 0 and 1 stood in the 10 um gap between the two
  pairs, and slot 3's in the 12 um strip at the east edge. Both places lie
  behind an SRAM's back, so each read and write word crossed an SRAM, where
  M1 to M4 are blocked and two thirds of M6 is left by the reserved bands.
  That crossing was the horizontal overflow.
- The global router held back a quarter of every layer for the detailed
  router. M5 and M6 carry no pins, and over the SRAMs they are the only free
  layers, so the flat quarter made the router detour nets that the detailed
  router fits.
- Scan chains were stitched by location alone and changed clock-gate branch
  7,469 times. Branches differ in insertion by up to 75 ps, so after the tree
  3,937 scan inputs missed hold and took buffers.

Fixes
-----

- The pairs stand back to back, with only their halos between them, and the
  east pair's outer macro is flush with the core's east edge. No SRAM turns
  its back to free rows, and the channels and orientations are as before.
  The signal pins spread over the east edge south of the SRAMs
  (``macros.tcl``, ``pins.tcl``).
- The share held back for the detailed router falls with height: 0.25 on M2
  and M3, 0.2 on M4, 0.15 on M5 and 0.1 on M6 (``route_layers.tcl``).
- Each chain runs through 30 um tiles in a serpentine and takes the flops of
  each clock-gate branch in a tile together; each chain then takes the scan
  output nearest one of its ends (``scan_stitch.tcl``). Branch changes fell to
  763 in the lane and from 5,785 to 747 in a trial stitch of the top.

Results
-------

Figures are the flow's own reports of the two runs, from the same netlist.

===================================  ====================  ====================
Figure                               Before                ``lane_back_to_back``
===================================  ====================  ====================
Global route overflow                4,992 tracks          18 tracks
Die above 100% at global route       21.3%                 19.7%
WNS at global route, before repair   -356.6 ps             -80.5 ps
WNS at global route, after repair    -119.0 ps             -9.0 ps
Final WNS / TNS (SS, extracted)      -112.7 ps / -6.61 ns  -2.57 ps / -2.57 ps
Final hold WNS                       +5.8 ps               +7.1 ps
Hold buffers (tree + global route)   6,251 + 2,442         3,010 + 2,140
Hold buffers on scan inputs          3,937                 294
Router violations                    0                     0
===================================  ====================  ====================

Each change alone, at global route after repair: the floorplan gave 3,977
tracks of overflow and -7 ps; the layer shares 246 tracks and -2 ps, but
-47.9 ps once extracted; the stitch cut the tree's hold buffers to 3,513.

Tried and dropped: one row of SRAMs across the full width with 49 um channels
(-35 ps, rank and pick filled the west channel); the inner SRAMs back to back
with the outer ones facing out (-57 ps); 20 um channels (global route
failed); flipped SRAMs with the address pins at the channel mouth (864 tracks
of overflow, 37.6% of the die above 100%).

Costs and open points
---------------------

- Chain wire grew from 24 to 42 mm, and the scan ports' wires got longer
  (median 76 um). Scan port paths stand near zero slack.
- One SRAM clock buffer hangs beside a leaf that drives clock gates, so that
  SRAM is clocked about 110 ps ahead of its registers. Choosing another leaf
  moved setup by up to 20 ps either way between variants, with no consistent
  gain, so the choice was left as it is.
- Most remaining hold buffers are on functional paths between gated branches,
  not on scan inputs.
