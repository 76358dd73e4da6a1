Top: hold at the west inputs, repair margins and the ports
=========================================================

The first routed top (run ``top_full7``, lane views of the first routed lane)
missed setup by 26.3 ps at SS on 85 ends and hold by 25.8 ps at FF on 472 ends.
Every hold miss was a west input (``lane_data``, ``lane_side``,
``lane_valid``) into its port register in the spine. Run ``top_ports`` took the
same netlist and lane views through the changes below; figures are from
single-corner sessions on the final database with its extraction.

Causes
------

- The port registers are not clocked late. Measured as sign-off does, from the
  middle of the early and late arrival, they lie within 9 ps of the mean. The
  miss is on-chip variation: the input delay counts from the reference
  register's early clock and the port register captures on its late clock,
  with no common path credited. That costs about 31 ps at FF and 52 ps at SS
  against a bare wire of about 29 ps. The wires stay whole (no repeater can
  stand over a partition) and are dont-touch, so hold repair could not reach
  them.
- The global router wound the west wires over ``u_lane0``: 613 pins share 880
  band tracks, and the stock quarter held back on M6 left too few. One net
  came out as 175 guide segments, and the repairs read up to 90 fF and 255 ps
  on those nets.
- The router's hold repair padded ends that already met its margin. At global
  route it added about 3,000 buffers while the hold TNS did not move, and some
  of those paths (partition match outputs into the queues, ``match_ready``
  into the output buffer) then missed setup at SS.

Fixes
-----

- Each load of a west input gets a chain of three BUFx2 cells in the west
  strip beside its register, fixed at the floorplan (3,471 cells). Hold repair
  can't size them, because before detailed routing the wires read at about
  twice their extracted load.
- M6 is not held back at the top's global route: the band tracks are already
  counted clear of the partitions' shapes (``flow/mpm/global_route.tcl``).
- Hold repair mends only the ends that miss its margin (a setting of the
  router's own, in ``tools/``), with a setup margin of 10 ps and a hold margin
  of 20 ps, since slack moved by up to 13 ps from global route to the
  extracted database.

=====================================  ====================  ====================
Figure                                 ``top_full7``         ``top_ports``
=====================================  ====================  ====================
Setup WNS / TNS at SS                  -26.3 ps / -1.27 ns   -9.2 ps / -17 ps
Setup ends missing at SS               85                    5
Hold WNS at FF                         -25.8 ps              +5.5 ps
Hold WNS at SS                         -42.8 ps              +24.6 ps
Port registers' arrival from mean, FF  -0.4 to +8.1 ps       -3.3 to +7.8 ps
Router violations                      0                     0
Design area                            127,616 um2           128,051 um2
=====================================  ====================  ====================

The five setup ends left were clock-gate enables in the match queues: each
gate stands about 110 ps of tree ahead of its registers, ICGx1 takes 48 to
67 ps of setup at SS, and the path starts at the partition's late
clock-to-output. Tried and dropped: one buffer a load (-6.6 ps hold at FF),
the quarter on M6 kept in the spine only (180 overflowed edges), a setup
margin of 0 (head_data ends missing hold by up to 3 ps at FF), larger clock
gates (same setup time).

Sign-off of the first routed top
--------------------------------

The whole sign-off of ``top_full7`` then showed what the flow does not time:

- Each output port buffer had taken the port onto a new net and left the old
  net, which bore the port's name, on the driver; the netlist writer took that
  net for the port, so every match output looped on itself (151 loops), and
  equivalence, gate-level simulation and power failed. The cells now move to
  the new net and the port keeps its own.
- In shift the two clocks were timed as one pair, and 615 crossing paths
  missed hold by up to 272 ps (the ring clock's tree is 350 ps shorter). A
  chain holds flops of one clock, so no shift path crosses; the crossings now
  keep their functional bound in both modes, starting at registers in shift,
  where the resets are inputs timed against the core clock.
- In shift the resets are timed inputs, and their synchronizers' removal
  missed by up to 48 ps, which the flow, timing the functional mode only,
  never saw. Each reset now reaches its loads through six buffers.
- 94 scan inputs met logic with no buffer; every port whose net meets
  anything but one buffer now gets its own, inputs as well as outputs.
- The ring FIFOs' crossings were not listed; the Gray write pointers are
  listed as synchronizers and the FIFO words as qualified data.
- The scan ports' functional budget was zero, which sign-off does not accept
  for a timed port; it is now a token 100 ps.
- The merged GDS had nine shorts between top wires in the reserved bands:
  the lane's bands stopped 2 um short of its east edge, for M6 pins that no
  longer exist, and seven lane nets had M6 there. The bands now run edge to
  edge.
