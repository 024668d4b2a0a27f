First whole sign-off run
========================

Run F1 is ``signoff run signoff/eif.toml -j 14`` on the routed database of
commit ``bb0b1d2`` (routes C2, G1 and D1), after its finish stage was rerun
with the net renaming of commit ``af35900``. The tree stage had named each
delay buffer and its output net alike (``clock_delay_N``), and the first
attempt stopped in every netlist check::

    ERROR: Cannot add cell `\clock_delay_1' because a signal with the same name was already created

Detailed route D1 converged in nine passes (7,795, 836, 625, 37, 4, 4, ...,
0 violations) in about 80 minutes on 8 threads. The command's summary::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 48 s
    FAIL  structure    7 of 8 items passed, 50 s
    FAIL  antenna      0 of 1 items passed, 55 s
    PASS  design       14 of 14 items passed, 86 s
    FAIL  placement    4 of 5 items passed, 93 s
    FAIL  crossings    8 of 9 items passed, 103 s
    FAIL  equiv        6 of 7 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 131 s
    OPEN  grid         6 of 7 items passed, 139 s
    OPEN  parasitics   0 of 3 items passed, 144 s
    OPEN  electrical   11 of 13 items passed, 145 s
    OPEN  slack        36 of 45 items passed, 147 s
    FAIL  corners      11 of 12 items passed, 147 s
    PASS  bench        14 of 14 items passed, 182 s
    FAIL  gatesim      20 of 21 items passed, 227 s
    FAIL  macros       15 of 16 items passed, 229 s
    FAIL  lvs          7 of 8 items passed, 260 s
    PASS  constrained  19 of 19 items passed, 336 s
    PASS  exceptions   3 of 3 items passed, 336 s
    OPEN  clocks       13 of 16 items passed, 336 s
    PASS  sdc          23 of 23 items passed, 338 s
    OPEN  power        0 of 1 items passed, 354 s
    OPEN  ir           0 of 1 items passed, 354 s
    FAIL  rtl          6 of 7 items passed, 369 s
    FAIL  routing      5 of 6 items passed, 487 s
    PASS  mutants      2 of 2 items passed, 538 s
    FAIL  drc          3 of 4 items passed, 558 s
    N/A   levels       no macro is a hardened block with a gds a
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s

    figures: setup_slack_ns=0.16457 hold_slack_ns=-0.058557 die_area_um2=36114
             core_area_um2=34447 cell_area_um2=4452.7 wire_length_um=3.3519e+05

Every FAIL above but none of the OPEN items came from rows of
``tb/pending`` that named checks which passed on this run, so those
checks pass on the design. The OPEN items are the misses, each now in
``tb/pending``:

* grid: the finish stage tied the supplies before it placed the fill, so
  853,728 filler supply pins were left on no net. The finish stage now
  places fill first.
* parasitics, power and ir: synthesis names each output flop exactly like
  the ``out_desc`` port it drives, so the SPEF node ``out_desc[298]:12`` reads
  as a pin of an instance, and 512 nets lose their parasitics. The output
  flops need a name of their own.
* slack: hold misses in both modes (-29.3 ps at SS and -45.5 ps at FF in
  functional mode, -58.6 ps at FF in shift mode, partly on ``wd_in``, which
  has no multicycle in shift), and a shift-mode removal miss of 43 ps from
  ``core_rst_n`` to the reset synchronizer.
* clocks: one port register 64.2 ps from the mean against 50, and 64.5 ps
  of clock slew at 3 pins against 60.
* electrical: 15 pins over the 0.32 ns slew limit.

The project's own checks on the same database: clock report 297.3 to
405.5 ps at SS (skew 108.2 ps) and 196.8 to 277.5 ps at FF (skew 80.7 ps),
with extracted parasitics; hold buffers 4.95% of standard-cell area; SLVT
0.49% of cells; utilization 55.1%; the scan shift simulation passes through
all 12 chains (6,868 flops); the four-state reset simulation passes on the
RTL and the final netlist.
