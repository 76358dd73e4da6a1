Release 1.3 closure
===================

Release 1.3 rebuilds both levels from synthesis with the status register in
the RTL, the spare islands and the revision pairs. The runs below were made in
the project's own folder at ``FLOW_THREADS`` = 6. Layouts are named
``lane_s13*`` and ``top_s13*``, and the sign-off runs on them were partial
(``--only``), each in its own folder. The last lane and top are the release's
layouts, which ``make signoff`` rebuilt from a clean checkout
(runs/make_signoff.rst).

Spare stage
-----------

The first stage covered the cells that global placement gave. It placed 28
islands in the lane and 31 at the top, and every sign-off check of the lane
that was run passed with them (``structure``, ``equiv``, ``rtl``,
``crossings``, ``routing``, ``grid``, ``electrical``, ``slack``). At the top
the spare check then found 46 cells between 30.1 and 36.4 um from any island:

- 18 repair buffers and one remapped gate in the east channel, between
  island i16 (x about 336 um) and the output buffer's island (x about 405 um);
- 27 port buffers at the spine's north edge, about 34 um from the nearest
  island.

None of them existed at global placement. The stage now covers every row bin
within 30 um of the logic instead, which puts 25 islands in the lane and 34 at
the top, and the check passes at both levels (runs/spare_cells.rst).

The revision pairs did not survive the floorplan at first: the tie repair gave
each load a tie of its own and removed both cells of every pair. The top's
footprint hook (``flow/mpm/revision_cells.tcl``) now marks the 16 cells
dont_touch before that repair, which then leaves them and their loads alone.

Lane setup
----------

============  =============================  ===============  ===============
Layout        Change                         Flow, routed     Sign-off
============  =============================  ===============  ===============
lane_s13a     islands over the logic cells   +10.4 / +8.5 ps  +12.9 / +5.5 ps
lane_s13b     islands over the rows          +5.2 / +8.8 ps   +8.1 / +9.0 ps
lane_s13c     a higher price of area in      as lane_s13b     not run
              the repairs
lane_s13x     repairs keep 10 ps of setup    +10.1 / +5.2 ps  +17.4 / +5.1 ps
============  =============================  ===============  ===============

Figures are setup at the slow corner and hold at the fast one. The goal is
+11.5 ps setup and +3.4 ps hold. In ``lane_s13b`` the repairs at global route
stopped 10.4 ps short on the rank stage and the route ECO's threshold swaps
left +5.2 ps. Sign-off's worst path::

    Startpoint: u_rank.prefix_counts[1]$_DFF_P_
    Endpoint: u_rank.base_block_total[6]$_DFF_P_
      0.3477 ^ u_rank.prefix_counts[1]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
      0.9293 ^ u_rank.base_block_total[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                                        0.0081   slack (MET)

The capture register's gated branch arrives 58 ps before the launch's, and
the path is SLVT throughout. A higher price of area in the repairs changed
nothing (the same global route result). With ``SETUP_SLACK_MARGIN`` = 10 the
global route ended 0.6 ps over the margin and sign-off read +17.4 ps
(``lane_x``). The lane rebuilt in the project's build folder wrote the same
DEF and the same GDS digest as ``lane_s13x``, built in another folder.

Top setup and hold
------------------

============  =============================  ===============  ===============
Layout        Change                         Flow, routed     Sign-off
============  =============================  ===============  ===============
top_s13a      on lane_s13a, port ECO keeps   +13.9 / +3.3 ps  +22.4 / -0.2 ps
              3 ps of hold
top_s13b      on lane_s13b, 8 ps of hold     +19.4 / +7.5 ps  +18.2 / +10.5 ps
top_s13e      on lane_s13x, 8 ps of hold     +7.3 / +5.5 ps   +9.7 / +6.6 ps
top_s13f      100 rounds, match_ready to     +7.3 / +5.5 ps   +9.7 / +6.6 ps
              25 ps
top_s13g      7 ps of hold                   +7.3 / +5.5 ps   as top_s13f
top_s13y      top_s13g with LVT clock gates  -21.1 / +14.8    not run
============  =============================  ===============  ===============

The goal is +16.9 ps setup and +3.4 ps hold. ``top_s13a`` missed hold by
0.2 ps from ``match_ready`` into ``u_out_buffer.head_data[16]``, which the
flow had read as +3.3 ps, so the port ECO now keeps more hold through each
cell that it swaps. On the release's lane views the worst setup path is
``match_ready`` into the output buffer (sign-off run ``top_e``)::

      0.5744 ^ queue[0].u_queue.position[38].record[12]$_DFF_P_/CLK (reference)
      0.9244 v input external delay
      1.0944 ^ u_out_buffer.head_data[2]$_DFFE_PP_/D
      1.1473 ^ u_out_buffer.head_data[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0097   slack (MET)

The output buffer's registers are clocked 67 ps before the port's reference
register at SS. In ``top_b`` they were 61 ps before it at SS and 49 ps after
it at FF: their branch runs on long wires at the die's east end, whose delay
scales less between corners than the cells of the rest of the tree. Setup and
hold of ``match_ready`` then share a window of about 16 ps in ``top_e``
(+9.7 and +6.6 ps), against the 20.3 ps that the two goals need together. The
port ECO swapped 34 cells, each end's own select gate in turn, and then found
no swap that cut the shortfall and kept the hold margin, at 8 ps as at 7. The
setup goal therefore stays in ``signoff/pending`` at +9.7 ps. Every slack of
the top passes, and hold keeps +6.6 ps.

One more attempt went at the window itself. Most registers, and the port's
reference among them, sit behind the RTL's clock gates, which are RVT, while
the tree's buffers and the output buffer's ungated branch are LVT. The RVT gate
took 41.7 ps at SS and 14.6 ps at FF on the reference's branch, and so moves
the reference between corners more than the buffers move the output buffer.
``top_s13y`` made the top's 275 clock gates LVT after the floorplan: the tree
built anew, the route ended at -21.1 ps setup with one router violation, and
the port ECO found one swap. It was not kept and not signed off.

Not tried: delaying the output buffer's clock branch by a buffer, which moves
the window but does not widen it, and rebuilding its branch from cells closer
together, which the clock tree's 60 um buffer distance already aims at.

Sign-off of the release
-----------------------

``make signoff`` from a clean checkout of ``71f2764`` rebuilt ``lane_s13x``
and ``top_s13g`` to the digests of ``flow/release.md5``. Its whole runs read
+17.4 ps setup and +5.1 ps hold in the partition (``lane_whole30``, SIGNOFF
PASS) and +9.7 ps and +6.6 ps at the top (``top_whole25``, SIGNOFF OPEN on
the setup goal alone), the same as the partial runs ``lane_x`` and ``top_f``
(runs/make_signoff.rst).
