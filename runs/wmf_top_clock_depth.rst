Clock depth and the flow-in paths
=================================

The flow-in pins have the least setup and hold margin at the top: +1.5 ps
setup at SS and +4.2 ps hold at FF in the whole sign-off run of 6b5fdd5.
Their budget is 434 ps of the 667 ps period, which leaves 213 ps inside
the block once the 20 ps setup uncertainty is taken off.

The worst path at SS
--------------------

``flow_in_data[0]`` to ``u_input.pin_data[0]``, from the sign-off's
setup report of that run (func, SS, 5% derates):

.. list-table::
   :header-rows: 1

   * - part
     - ps
     - what it is
   * - clock, launch
     - 521.6
     - arrival at the reference pin ``u_bcast.lower_data[133]``, the top
       register nearest the mean, late side (496.8 ps before the 1.05
       derate); 14 stages, the last three behind the clock gate
       ``u_bcast.u_lower_gate``
   * - clock, capture
     - -426.9
     - arrival at the port flop, early side (449.4 ps before the 0.95
       derate); 14 buffers on the early branch
   * - cells
     - 71.8
     - input buffer (``BUFx2`` SLVT, 22.4 ps) and two hold buffers
       (18.0 and 31.4 ps)
   * - wire and port
     - 7.8
     - from the driver at the pin to the input buffer
   * - setup
     - 37.1
     - ``SDFHx1`` RVT
   * - used
     - 211.4
     - of 213.0, slack +1.5 ps

The clock takes 94.7 ps of the 213. Of that, 47.4 ps is the difference
between the two arrivals before derates: the 30 ps lead that the early
branch is built with, and 17.4 ps of tree between the two ends. The
other 47.3 ps is the two derates, 5% late on the launch and 5% early on
the capture. Sign-off gives no credit for the tree that the reference pin
and the port flop share (clock reconvergence pessimism 0.0 ps in the
report), because the launch is the port's external delay counted from a
reference pin, so the derates act on the whole depth of both. The hold
buffers (49.4 ps at SS) are there for hold at FF, where the same derates
take about 31 ps from the other side of the window with a minimum input
delay of 0.

Depth of the tree
-----------------

The tree is 384.8 to 587.2 ps deep at SS by the tree builder's estimate
(path depth 8 to 16 stages), and about 486 ps at the registers' mean
after routing. The tiles' pins are the shallowest sinks (380 to 390 ps),
balanced against the tile's own insertion of about 190 ps, so the
tiles' inner registers are clocked with the top's.

A trunk straight to the tiles would only help if the tiles set the depth.
We built the top's tree once with the tiles' and the SRAMs' clock pins
taken off (a scratch run of the clock tree stage at 8028900): the
registers alone still came out 488.7 to 531.9 ps deep, over 10 to 15
stages. The depth comes from the register tree itself. The builder
places the 31 clock gates, which gate 1,988 of the 3,442 registers, at
the bottom of its tree and builds up to three levels below each of them,
and it balances the free registers to those branches (its report: the
clock reaches a gate 137.8 ps before its last register). Each stage costs
35 to 50 ps at SS.

A shallower tree would pay about 10 ps of setup at SS for each 100 ps of
depth taken off the launch and capture sides together, and about 6 ps of
hold at FF. It needs the gates fed from higher up in the tree and their
branches built shallow, which the builder's options do not ask for. The
RTL and its gates are frozen. We have not tried it, and the shallower
trunk to the tiles was not tried either, since the scratch run shows it
cannot shorten the registers' tree.

What limits the flow-in paths
-----------------------------

The flow-in window is set by the depth of the tree through the derates
(about 47 ps at SS and 31 ps at FF), the lead of the port branch, which
moves margin between setup and hold without widening the window, and the
setup time of the scan flop. With the present tree, setup and hold at
the flow-in pins share a window of about 5.7 ps between them at sign-off,
and any rebuilt tree or route moves it by a few ps (the SRAM trial of the
cells record lost 4.4 ps there without touching these paths).
