..  ----------------------------------------------------------------------------
..  lane_r14_clock_tree.rst
..  Lane clock branches balanced on routed wires
..  ----------------------------------------------------------------------------

=====================================================
Lane clock tree balanced on routed wires (lane-r14..)
=====================================================

1 Cause
=======

Port skew was the lane's smallest margin at lane-r13: 0.479 ns against the
limit of 0.5 ns, and the kit update's capacitance moves it first. Every
register of the lane sits behind one of 51 clock gates and is a port
register through ``rst_n``. A script read the arrival at every register
clock pin of lane-r13 at the slow corner, grouped by gate:

=============================  =========================  =========================
Figure                         Tree builder, estimated    Routed and extracted
=============================  =========================  =========================
Registers                      6,186                      6,186
Arrival, earliest to latest    1.81 to 2.37 ns            1.96 to 2.87 ns
Branch means                   1.83 to 2.29 ns            1.96 to 2.80 ns
Standard deviation             not read                   166 ps
=============================  =========================  =========================

The tree builder balances the branches only coarsely on estimated wires,
and routing then adds 0.13 ns (the slot-control branches) to 0.6 ns (the
S-box branches, in the crowded datapath). The trunk to the S-box gates alone
gained 0.3 ns. The spread is between branches: inside a branch the
registers lie within 0.1 to 0.2 ns.

2 Fix
=====

The route stage now balances the branches on the extracted wires. Each
branch more than 50 ps before the reference takes ``sg13g2_buf_1`` stages
after its gate. Buffers put in front of the gates (lane-r14, first try)
changed the trunk nets, whose reroute made the trunk 0.2 ns slower, so the
stages go after the gate. One round left the branch means 0.3 ns apart
after the next route. A second round aims at the latest mean once 90% of
the registers are counted. The router's own hold repair padded 1,133
endpoints for its crosstalk allowance and lost 1.5 ns of setup, so the few
real hold misses get one buffer each in front of the register pin.

3 Runs
======

The runs are listed below. Slack is the flow's on the sign-off extraction,
except where sign-off is named.

========  ===============================================  ============  ==========  ===========
Run       Change                                           Setup (ns)    Hold (ns)   Port skew
========  ===============================================  ============  ==========  ===========
lane-r13  tree builder only                                +0.213 (s/o)  +0.054      0.479 (s/o)
trial 1   buffers in front of the gates, one round         +0.296        -0.061      0.30 (read)
trial 2   buffers after the gates, one round               +0.245        -0.047      0.26 (read)
trial 3   two rounds, router's hold repair                 -1.545        -0.427      not read
lane-r14  two rounds, one pad buffer per hold miss         +0.211 (s/o)  -0.0001     0.162 (s/o)
lane-r15  lane-r14 and free sites beside banned cells      -6.632        +0.022      not read
lane-r17  lane-r14, hold pads with a 50 ps margin          +0.165 (s/o)  +0.030      0.178 (s/o)
========  ===============================================  ============  ==========  ===========

"(s/o)" marks a sign-off figure and "(read)" the script's largest offset
from the mean. lane-r17 passed a whole sign-off run. lane-r18 rebuilt it
from new commits and gave the same DEF. Its branch means lie between 2.85
and 2.99 ns, the registers between 2.73 and 3.09 ns, with a standard
deviation of 56 ps, and 226 balancing buffers and 76 hold pads were added.
The mean latency rose from 2.46 to 2.91 ns, which the top's tree takes up
through the lane's views.

4 Not met or not checked
========================

* Trial 3's hold repair and lane-r15's padding were taken back; lane-r15 is
  described in ``eco_r01_kit_update.rst``.
* The clock gates stay where the placer put them. Some slot-share gates
  serve registers spread over 1.1 mm, which a different datapath placement
  could shorten. That was not tried.
