Top: the scan enable trees after routing
========================================

Layouts ``top_full40`` to ``top_full42``, all on the lane views of release 1.0
(``lane_full21``). Each was judged by a sign-off timing run
(``signoff run signoff/mpm.toml --only parasitics,slack,electrical``, its own
``--out``). The flow's figures are in ``runs/runs.csv``.

Cause
-----

The top's constraints hold ``scan_en`` and ``test_mode`` by case analysis in
the flow as in sign-off, and the flow's timer then gives the nets behind them
a nominal slew. On the routed ``top_full40`` with its extraction it reads
``queue[0].u_queue.position[44].record[10]$_DFF_P_/SE`` at 54 ps with the
ports held and at 342 ps with them free. No repair before routing sees those
trees as they are, and until now no repair after routing ran at the top.

In attempt 2 of the flat timing record (runs/mpm_flat_timing.rst, layout
``top_full28``) the scan outputs' buffering moved, and sign-off's electrical
check failed on 39 scan enable pins, up to 0.334 ns against the 0.32 ns limit.
Release 1.0 (``top_full31``) passes that check, but its tree reads up to 286 ps
in the flow's extraction, well past the 224 ps that the flow's 30% slew margin
allows.

Fix
---

A stage after detailed routing (``flow/common/scan_enable.tcl``), which the
route repair runs where the level's settings name the ports
(``SCAN_ENABLE_PORTS``), ahead of the top's port path ECO:

- The routed wires are extracted as for the ECOs, and the functional
  constraints in force are written aside.
- The shift constraints (``SHIFT_CONSTRAINTS_FILE``) are read, and the case
  analysis on the named ports is taken off, since the shift mode holds both
  ports high.
- The nets behind the ports, through buffers and inverters, are checked
  against their slew, capacitance and fanout limits less ``SLEW_MARGIN`` and
  ``CAP_MARGIN``, and the log lists every pin over.
- Every other net is held dont-touch for one design repair, so that nothing
  else in the design is buffered or sized. The new cells are legalized, the
  wires of every net of an added, sized or moved cell are taken off, and an
  incremental global route and the detailed route wire them again, with the
  route repair's rounds behind.
- The trees are checked again on a new extraction. A pin still over the limit
  itself stops the flow.
- The functional constraints are read back into a fresh mode, which drops
  everything that the shift read left, and are written again. If that differs
  from what was written aside, the flow stops. The stage ends with the
  functional slack.

The shift constraints are read over the functional ones, so the functional
exceptions stay in force during the check. No limit depends on them: on the
release's database a read of the shift constraints alone listed the same 114
pins with the same values.

The lane does not run the stage. Its flow leaves ``scan_en`` free, and its
timing ECO repairs that tree on the extracted wires already, while its
``test_mode`` pin drives nothing (one net, one pin).

Recreating ``top_full28``
-------------------------

The removal of attempt 2 was never part of the flow, so ``top_full40`` and
``top_full41`` were built with a copy of ``flow/common/clock_tree_built.tcl``
outside the project, given as ``POST_CTS_TCL`` on the make command line and
used for no other run. In that copy the partition output buffers are added
before the hook's timing repair, not after it. From each new buffer's output,
the buffers in a row that the placed repairs left are removed
(``remove_buffers``), up to the port, the first fork, or the first load that
is not a buffer or is held dont-touch. It added 192 buffers and took out 172,
as in ``top_full28``. Without the stage, ``top_full40`` repeats ``top_full28``
exactly: flow +13.0 / +3.8 ps, sign-off +16.6 / +4.8 ps, and 39 pins over the
slew limit, the worst at 0.334 ns.

Results
-------

From the stage's log on ``top_full41`` (ten of 39 pins shown)::

    Scan enable repair: 427 nets and 10375 pins behind scan_en test_mode, slew margin 30%, capacitance margin 20%
    Scan enable repair: shift mode before the repair, 39 pins over the limit and 163 more over the limit less the margin
    Scan enable repair:   queue[0].u_queue.position[44].record[10]$_DFF_P_/SE  slew  342.4  margin 224.0  limit 320.0  over the limit
    Scan enable repair:   queue[0].u_queue.position[32].record[10]$_DFF_P_/SE  slew  342.4  margin 224.0  limit 320.0  over the limit
    Scan enable repair:   load_slew5606/A                                      slew  342.1  margin 224.0  limit 320.0  over the limit
    Scan enable repair:   queue[2].u_queue.position[46].record[9]$_DFF_P_/SE   slew  338.3  margin 224.0  limit 320.0  over the limit
    Scan enable repair:   rebuffer443/Y                                        slew  338.0  margin 224.0  limit 320.0  over the limit
    Scan enable repair: sized rebuffer443 from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L
    Scan enable repair: added load_slew6069 BUFx3_ASAP7_75t_R at (220.54, 272.70) driving net5872
    Scan enable repair: 6 cells added, 6 sized, 0 removed, 0 moved by legalization, 18 nets to route again
    Scan enable repair: shift mode after the repair, 0 pins over the limit and 0 more over the limit less the margin
    Scan enable repair: 9 s

The 39 pins are 13 flops of ``queue[0]``, 21 of ``queue[2]`` and five buffer
pins on their nets. The flow's extraction reads them about 8 ps slower than
sign-off's. On the release design (``top_full42``) the stage found no pin over
the limit and 114 over the margin, added five buffers, sized five and routed
15 nets again, in 8 s.

===============================  ===============  ===============  ===============  ===============
Figure                           ``top_full40``   ``top_full41``   release          ``top_full42``
===============================  ===============  ===============  ===============  ===============
Design                           attempt 2        attempt 2        release 1.0      release 1.0
Scan enable stage                no               yes              no               yes
Stage: pins over limit / margin  (39 / 163)       39 / 163         (0 / 114)        0 / 114
Stage: cells added / sized       --               6 / 6            --               5 / 5
Flow setup / hold at the end     +13.0 / +3.8     +13.0 / +3.8     +9.2 / +6.5      +9.2 / +6.5
Sign-off run                     ``top_whole16``  ``top_whole17``  ``top_whole15``  ``top_whole18``
Setup at SS, func                +16.6 ps         +14.4 ps         +20.8 ps         +17.0 ps
Hold at FF                       +4.8 ps          +4.4 ps          +6.1 ps          +6.1 ps
Electrical                       fail, 39 pins    pass             pass             pass
Worst slew at SS (any pin)       0.334 ns         0.310 ns         0.311 ns         0.311 ns
===============================  ===============  ===============  ===============  ===============

Figures in brackets are the stage's reading of a layout without it (a run of
the stage on the saved database, which was not written back). The release
column is the release's top as built, ``top_full31``. The worst slew after the
stage is on a west input's hold chain (``input_hold_1488/A``), as in the
release, on no scan enable net.

The setup losses at sign-off (2.2 and 3.8 ps) are not on any path that the
stage touched. The worst paths (``lane_valid[0]`` into its port register, and
``match_ready`` into the output buffer) have the same cells and delays before
and after. Sign-off counts a port budget from the register nearest the mean
clock arrival, and re-routing a few nets moved that choice to another register
whose late arrival is 2.2 and 3.8 ps later
(``u_ring.u_egress.entry[5].word[41]`` to
``queue[1].u_queue.position[40].record[15]``, and
``u_ring.u_ingress.data_reg[25]`` to
``queue[2].u_queue.position[57].record[22]``). Any change to the routed top
can do the same.

Flat timing (``make check-flat-timing`` with the release lane's sign-off run
``lane_whole14``) passes all six sessions on ``top_full41`` (``top_whole17``),
the worst setup +3.2 ps at SS in the functional mode, as on ``top_full28``,
and the worst hold +9.3 ps at FF. Attempt 2 with this stage therefore meets
flat timing and sign-off's electrical check together. On the release
design the one session that was run (functional, SS) reads ``scan_out[64]`` at +1.0 ps with the stage
(``top_whole18``) against -0.6 ps without it (``top_whole15``). The path's
cells and delays are the same in both, and the 1.6 ps comes from the flat
check's reference register, which moved from
``u_lane0/u_pick.select_data[193]`` to ``u_lane2/u_lookup.filter_mask0[227]``.
That is chance, not a fix.

In release 1.1
--------------

The stage ran in ``make signoff`` from a clean checkout of ``219e252``
(layout ``top_full35``, on the lane views of ``lane_full25``). From the
route step's log::

    Scan enable repair: 399 nets and 10319 pins behind scan_en test_mode, slew margin 30%, capacitance margin 20%
    Scan enable repair: shift mode before the repair, 0 pins over the limit and 39 more over the limit less the margin
    Scan enable repair: 2 cells added, 2 sized, 0 removed, 0 moved by legalization, 6 nets to route again
    Scan enable repair: shift mode after the repair, 0 pins over the limit and 0 more over the limit less the margin

The whole sign-off run of that layout, ``top_whole21``, passes the
electrical check (13 of 13 items) and reads SIGNOFF PASS. The lane's flow
leaves its enable free, so it has no such stage; ``lane_whole26`` passes
the same check.

Not checked
-----------

- No whole sign-off run was made on ``top_full40`` to ``top_full42``:
  routing, antennas, DRC, LVS, equivalence and the netlist checks were not
  run on them. The router ended each with no violation. Release 1.1 (above)
  had them all.
- The lane was not rebuilt. Its settings name no ports, so its route repair
  is unchanged.
- Fanout: neither Liberty nor the constraints give a limit, so the stage's
  fanout check never lists a pin.
- Failures were provoked on the saved database of ``top_full40`` only for a
  port that does not exist and for a repair with every cell barred, and both
  stopped the run. The checks of a net with loads and no limit rows, a pin
  still over the limit after the repair, and functional constraints that do
  not read back equal were never triggered.
