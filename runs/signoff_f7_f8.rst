Sign-off runs F7, F8 and F9
===========================

F7 is ``make signoff NUM_THREADS=8`` in a fresh clone of ``5c462a6`` with an
empty build folder. After its detailed route the clone was brought to
``e43b67a`` (the ECO route changes and ``ECO_REPAIR = 1``) and ``make
signoff`` ran again in the same folder. Every stage through detailed route
reported "up to date", since its files and settings had not changed, and the
ECO stage onward ran anew. The ECO stage found the routed block clean in its
own timing (hold +0.9 ps at FF) and passed it on unchanged.

F8 is the same routed database in a copy of that build folder, with
``2c44f08``, in which the ECO stage repairs anything under its 5 ps hold
margin. Stages through detailed route were again up to date. The ECO stage
added 3 hold buffers and 2 other cells, rerouted 13 nets and routed clean in
its second attempt (24 minutes in all)::

    scene        setup_before  setup_after  hold_before   hold_after
    func_slow           188.3        188.3         13.3         21.2
    func_fast           318.8        318.8          0.9          5.1
    shift_slow          668.0        668.0         13.3         21.2
    shift_fast          830.8        830.8          0.9          5.1

In both runs every check of the command passed but two, which named the
pending rows for slack and clocks that nothing failed under any more, and
the record, which had no row yet. The rows were then removed (``34173c1``).
The stage's own timing now agrees with the command's: +0.9 against +0.8 ps
in F7 and +5.1 against +5.1 ps in F8, at FF.

=====================================  ==================  ==================
Figure (command's, extracted)          F7                  F8
=====================================  ==================  ==================
Setup, worst                           +187.9 ps SS        +188.8 ps SS
Hold, worst                            +0.8 ps FF          +5.1 ps FF
Register clock slew, TT                36.2 ps             36.2 ps
core_clk skew (command)                37.9 ps             37.9 ps
Port registers from the mean           17.7 ps             17.7 ps
Power, TT, workload                    92.3 mW             92.3 mW
IR drop, VDD and VSS                   0.81%, 0.75%        0.81%, 0.75%
Cells placed, cell area                27,147, 4,502 um2   27,152, 4,502 um2
=====================================  ==================  ==================

The clock report (``scripts/clock_report.tcl``, extracted) is the same for
both, since the ECO stage did not touch the tree::

    clock       corner  sinks  earliest    latest      skew  SRAM pins
    core_clk    SS       6306     268.3     323.0      54.6  284.9 to 323.0
    core_clk    FF       6306     185.8     224.1      38.3  193.0 to 224.1
    fabric_clk  SS        587     143.6     176.6      33.0  -
    Register clock slew of core_clk at TT: worst 38.4 ps, 0 pins over 60 ps

The project's checks on F8: hold buffers 4.76% of standard-cell area, SLVT
3.26% of cells, utilization 55.27%, scan shift through 12 chains and 6,868
flops, four-state reset on RTL and netlist, all pass. ``make views_only``
on F8 wrote and read back every view, and the shipped SDC matched the
project's constraints within 0.002 ps::

    mode           setup   shipped      hold   shipped    port  at
    func   FF    318.660   318.660     5.132     5.132   0.000  ahb_haddr[0]
    func   SS    188.828   188.828    21.243    21.243   0.000  scan_out[2]
    shift  FF    830.795   830.795     5.218     5.218   0.002  core_rst_n
    shift  SS    668.027   668.027    34.281    34.282   0.001  out_valid[0]

Record and release
------------------

With the pending list emptied, ``signoff run signoff/eif.toml --record``
on F8's database passed every check and wrote ``runs/signoff.csv`` (16
figures). With that file committed (``d66ee12``), ``signoff run
signoff/eif.toml --release`` on the same database gave::

    PASS  slack        45 of 45 items passed, 161 s
    PASS  clocks       16 of 16 items passed, 458 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS eif: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After the errors run gained its check of a clear cut short by a fabric
reset (``c64d94b``, testbench and documents only), ``signoff run
signoff/eif.toml --release`` ran again on the same database and passed
all 29 checks, bench, gatesim and mutants included (mutants 90% of 30 and
90% of 20 in control).

The N/A checks have nothing to judge here: the kit has no antenna rules,
no view is listed for rebuilding, no macro is a hardened block, and no
project fault or frozen design is configured.

Clean rebuild
-------------

F9 is ``make signoff NUM_THREADS=8`` in a fresh clone of ``34173c1`` with an
empty build folder, every stage from synthesis on. Its flow files equal
those of ``2c44f08``, and the clone was brought to ``c64d94b`` (testbench,
documents and the record) before its ``signoff run`` began. The global
route, detailed route, ECO and final databases came out bit for bit equal
to F7's and F8's (the same MD5 sums for ``8_groute.odb``, ``9_route.odb``,
``9_eco.odb`` and ``6_final.odb``), and sign-off gave::

    SIGNOFF PASS eif: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clock report and every project check passed again, with F8's figures,
and ``make signoff`` ended with status 0.

Weak points
-----------

Each ECO route so far first stopped on ``u_ahb_slave.rdata[18]/SE``
(DRT-1231) and routed clean only after that net's wire was removed, which
costs about 8 minutes. The full-route fallback of the ECO stage has not run
on this block. Hold at FF keeps only the ECO stage's 5 ps margin, about what
flat timing at the chip can take away.
