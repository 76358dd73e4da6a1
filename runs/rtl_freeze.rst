RTL freeze
==========

The RTL of both levels is frozen at commit ``4f78bfe``, the last commit that
changed ``rtl/``. From here on an RTL change needs a reason from a report, a
review case or a failing test, and CI runs coverage with the bench.

Cell counts
-----------

Synthesis figures are from ``build/synth/*/results.txt`` (the freeze
commit's RTL). Routed figures count the standard cells of each level's final
DEF without fill, decap and tap cells, as the SLVT check reports them, for the
layout runs ``lane_full11`` and ``top_full11``.

=========================  ==============  ==============  ================
Figure                     ``mpm_lane``    ``mpm`` spine   Block (4 lanes)
=========================  ==============  ==============  ================
Cells after synthesis      67,156          18,996          287,620
Flops after synthesis      13,440          9,242           63,002
Standard cells, routed     85,626          28,555          371,059
SRAMs                      6               2               26
=========================  ==============  ==============  ================

Routing adds repair, hold and clock buffers to the synthesized cells. In the
lane 5,322 of them are hold buffers (3,154 after the tree, 2,168 at global
route), and at the top 3,471 are the fixed hold chains of the west inputs.

Outlines
--------

The lane's core is sized for 56% utilization of the area that its SRAMs and
their halos leave free (derivation in the plan, floorplan section). The block
is two lanes wide with the 80 um spine between them and two lanes high with
the 12 um channel between them, on whole sites and rows.

=============  ========================  ===============================
Level          Die (um)                  Core (um)
=============  ========================  ===============================
``mpm_lane``   169.830 x 169.830         167.670 x 167.670 (1.08 inset)
``mpm``        419.634 x 351.540         419.634 x 351.540
=============  ========================  ===============================

Coverage
--------

Line and branch coverage of the bench with the review-case runs, as the
sign-off ``coverage`` check measures it on the RTL: 100% of lines and 100% of
branches in the lane, 100% of lines and 99.7% of branches at the top (runs
``lane_whole5`` and ``top_whole3``, whose RTL is the freeze commit's). CI runs
the check at both levels.
