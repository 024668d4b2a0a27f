Second whole sign-off run
=========================

Run F2 is ``signoff run signoff/eif.toml -D results=build/r3 -j 10`` on the
routed database of run R3 (commit ``08a9365`` with the M5 grid of
``0b4edeb``), with no ECO. It took 15 minutes. Every class that F1 missed on
the design now passes but two endpoints of hold and removal::

    FAIL  electrical   13 of 14 items passed    (only the stale pending row fails)
    FAIL  parasitics   3 of 4 items passed      (the same)
    OPEN  slack        41 of 45 items passed
      fail hold/func/FF: -0.000974 ns, lanes[1].u_lane.u_lag.write_address[4]/QN to
           lanes[1].u_lane.u_lag.bank[0].sram.u_sram.macro/addr_in[4]; 1 of 15413 endpoints miss
      fail removal/shift/SS: -0.023613 ns, core_rst_n to u_reset_sync.meta_n/RESETN; 2 of 2 endpoints miss
      fail removal/shift/TT: -0.018819 ns
      fail removal/shift/FF: -0.013878 ns
    FAIL  grid         7 of 8 items passed      (stale pending row)
    FAIL  clocks       16 of 17 items passed    (stale pending row)
    FAIL  power        4 of 5 items passed      (stale pending row)
    FAIL  ir           2 of 3 items passed      (stale pending row)
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL eif (not signed off): 21 passed; failed: grid, power, ir,
      parasitics, clocks, electrical; open: slack, record

The six checks marked FAIL failed only on the rule that a pending row must
name something that fails: their rows were written for F1.

=====================================  =======================  ====================
Figure                                 F1                       F2
=====================================  =======================  ====================
setup, worst                           +164.6 ps                +193.3 ps (func SS)
hold, func                             -29.3 SS, -45.5 FF       +0.5 SS, -1.0 FF
hold, shift                            -58.6 FF                 met but removal
removal, shift, core_rst_n             -43.0                    -23.6 SS, -13.9 FF
clock skew (command)                   108.2 ps                 40.5 ps
port skew (command)                    64.2 ps                  19.2 ps
clock slew, TT                         64.5 ps                  44.7 ps
slew violations                        15                       0
power, TT                              not run                  91.5 mW
IR drop, worst rail                    not run                  0.79% (5.6 mV)
filler supply pins on no net           853,728                  0
=====================================  =======================  ====================

Causes and fixes taken into the next run:

- The removal check at the reset synchronizer was never timed by the flow,
  since the functional constraints give core_rst_n no input delay and no hold
  check. The flow's constraints now give it the shift mode's minimum input
  delay, and the tree stage puts delay buffers in front of the
  synchronizer's asynchronous pins until removal keeps 30 ps at both corners
  (two buffers gave 32.7 ps on R3's tree database).
- The address path lost 6 ps of hold from global route to extraction, more
  than the global-route margin of 5 ps. That margin is now 10 ps.

The project's own checks on the same database all pass: clock report
(260.1 to 304.5 ps at SS, skew 44.4 ps SS and 30.4 ps FF, slew 44.7 ps),
hold buffers 4.75% of standard-cell area, SLVT 2.46% of cells, utilization
54.99%, scan shift through 12 chains (6,868 flops) and the four-state reset
simulation on RTL and netlist.
