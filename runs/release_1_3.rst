Releases 1.3, 2.2 and 3.2: a channel starts an access only once its last one has ended
=========================================================================================

The cause
---------

``eif_access`` started a table write at every rise of the synchronized write
request. Nothing held the rise off while the previous write's schedule
(``write_delay``, ``write_done``, ``write_finish``) was still running. In
functional mode the clock ratio kept the next request out of that schedule
after a fabric reset: the next request rises at least 17.5 ns after the old
one fell, and the old schedule ends at most 14 ns after it was seen (11.2 ns
at 1.25 GHz). In test mode both clocks run at 100 MHz. A fabric reset of its
minimum 4 cycles in the middle of a write, followed by a WCOMMAND in the
first cycle after the release, then brought the second request to the core
6 core cycles after the first, and the write data assertion stopped the
simulation::

    %Error: eif_access.sv:128: Assertion failed in eif_tb.dut.u_access

No write reaches a macro in test mode, because every SRAM is held idle
there, so the tables were never at risk. The assertion, which guards the
two-cycle timing exception on ``wd_in``, must still hold on every legal
input. The read-back channel started a read-back in the same way, while an
older read-back that had taken its slot could still be loading the read
register. No failure was seen there.

The fix
-------

``eif_access`` keeps a request rise that comes while the channel is busy
(``write_seen`` or ``read_seen`` stays low) and starts the access once the
channel is free. The write channel is busy while any bit of its schedule is
set. The read-back channel is busy while it asks a lane for a slot and, once
a lane has taken it, until the lane's data has loaded the read register (the
new flop ``read_running``). With the channel idle the start edge is the same
as before. The assertion is unchanged. The specification now says when a
write ends (Write sequence) and that each channel starts an access only once
its last one has ended.

The same builds carry two comment corrections in stage inputs. The scan
stitch script now says that only the first stage of each two-flop
synchronizer stays out of the chains (synthesis renames the second stages,
and they are stitched), and its pattern names only those. The functional
constraints name the releases by speed and lane count.

Releases 1.2, 2.1 and 3.1 are superseded and build at ``1764866``.

The test
--------

The ``scan_hold`` run ends with a sweep of command pairs around a minimum
fabric reset at 100 MHz on both clocks (also ``+test=test_mode_reset``,
``doc/testbench.rst``). With ``eif_access.sv`` of ``1764866`` it stops on
the assertion above at the first capture trial (port write, reset at the
first fabric edge after the command), at two and three lanes and at 1.0
and 0.8 ns. With the fix all 12 bench runs pass on the RTL.

Release 1.3, run M1
-------------------

Run M1 is ``make gds NUM_THREADS=8`` from synthesis in an empty build
folder with the RTL and flow of ``eacbaa1``, with the derivative's build
beside it, then sign-off run N1 below.

=================  ======  =========  ==================  ========================
Stage              Time    Setup SS   Hold FF             Notes
=================  ======  =========  ==================  ========================
synthesis to pdn   ~3 min  n/a        n/a                 20,869 cells synthesized
placement          86 s
clock tree         113 s
global route       180 s   +132.4 ps  +3.2 ps             no overflow
detailed route     690 s                                  0 violations
ECO stage          1188 s  +118.3 ps  -3.8 ps, then +4.6  14 cells new or changed,
                                                          50 hold endpoints
finish and GDS     109 s
=================  ======  =========  ==================  ========================

Release 2.2, run M2
-------------------

Run M2 is ``make grade_1250mhz NUM_THREADS=8`` from synthesis with the same
RTL and flow, started once M1 had built, then sign-off run N2.

=================  ======  =========  ==================  ========================
Stage              Time    Setup SS   Hold FF             Notes
=================  ======  =========  ==================  ========================
synthesis to pdn   ~2 min  n/a        n/a                 20,869 cells synthesized
placement          151 s
clock tree         134 s
global route       268 s   +26.6 ps   +10.0 ps            no overflow
detailed route     872 s                                  0 violations
ECO stage          1247 s  +7.7 ps    -0.5 ps, then +4.5  2 cells new or changed,
                                                          41 hold endpoints
finish and GDS     104 s
=================  ======  =========  ==================  ========================

Release 3.2, run M3
-------------------

Run M3 is ``make lanes3 NUM_THREADS=8`` from synthesis with the same RTL
and flow, beside M1 and M2, then sign-off run N3.

=================  ======  =========  ==================  ========================
Stage              Time    Setup SS   Hold FF             Notes
=================  ======  =========  ==================  ========================
synthesis to pdn   ~3 min  n/a        n/a                 29,634 cells synthesized
placement          141 s
clock tree         310 s
global route       1102 s  +113.8 ps  +6.1 ps             no overflow
detailed route     1320 s                                 0 violations
ECO stage          4690 s  +95.9 ps   -1.4 ps, then +5.1  regions balanced (29 delay
                                                          buffers removed, 67
                                                          added), 122 cells new or
                                                          changed, then 116, 2 and
                                                          0 hold endpoints
finish and GDS     160 s
=================  ======  =========  ==================  ========================

The derivative's ECO stage took 78 minutes against 48 in K3. Its first
incremental route did not converge, so it routed every net again::

    eco: incremental route not converged in 1 attempts, routing every net
    eco: routed in 2491 s, 2 attempts, the last one of every net

Two rounds of hold repair followed, each with its own detailed route.

Sign-off, runs N1 to N3
-----------------------

Runs N1 to N3 are ``signoff run --record`` on the databases of M1 to M3
with the bench of ``a6bf2c1``, the grade with ``CLOCK_PERIOD_PS=800``, then
the clock report and the project's checks, and ``make mutant_26`` after N3.

======  =======  ======================================================================
Run     Release  Verdict
======  =======  ======================================================================
N1      1.3      ``SIGNOFF PASS eif: 28 passed; not applicable: frozen, antenna, rebuilt,
                 levels, faults, record``
N2      2.2      ``SIGNOFF PASS eif_1250mhz: 29 passed; not applicable: antenna, rebuilt,
                 levels, faults, record``
N3      3.2      ``SIGNOFF PASS eif_lanes3: 28 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults, record``
======  =======  ======================================================================

Each wrote its 16 rows in ``runs/signoff.csv``. The frozen check holds the
grade's ports, pins, pin order and outline to M1's database with no change.
The clock report and every project check pass on all three, and ``make
mutant_26`` proves the derivative's ``a2_vlan_read`` survivor equivalent
again. Against the releases they replace (K1 to K3):

=====================================  =============  =============  =============  =============  =============  =============
Figure                                 1.2 (K1)       1.3 (M1)       2.1 (K2)       2.2 (M2)       3.1 (K3)       3.2 (M3)
=====================================  =============  =============  =============  =============  =============  =============
setup, func, SS                        +203.8 ps      +118.0 ps      +51.1 ps       +7.1 ps        +113.2 ps      +137.1 ps
worst output port, func, SS            +240.1 ps      +118.0 ps      +83.6 ps       +7.1 ps        +198.6 ps      +140.2 ps
hold, worst corner                     +5.1 ps        +4.6 ps        +3.3 ps        +4.5 ps        +3.7 ps        +5.0 ps
cells synthesized                      20,837         20,869         20,837         20,869         29,671         29,634
standard cells, routed                 27,262         27,448         27,398         27,110         40,871         41,709
power, TT (SRAMs estimated)            92.2 mW        92.4 mW        115.0 mW       114.4 mW       140.7 mW       141.0 mW
IR drop VDD / VSS                      0.87 / 0.77%   0.90 / 0.78%   1.07 / 0.92%   1.22 / 0.97%   0.82 / 0.70%   0.79 / 0.68%
core_clk insertion, SS (ps)            256.4-314.3    262.8-316.3    249.6-298.6    260.4-312.5    273.9-342.5    270.6-334.2
core_clk skew, SS / FF (ps)            57.9 / 41.1    53.5 / 39.3    48.9 / 28.7    52.1 / 39.1    68.6 / 52.1    63.6 / 53.1
hold buffers                           5.08%          4.84%          4.87%          4.71%          6.62%          7.11%
SLVT cells                             3.24%          3.27%          3.20%          3.23%          3.72%          3.79%
mutants, all / control                 90 / 90%       86.7 / 90%     90 / 85%       86.7 / 85%     90 / 95%       86.7 / 95%
=====================================  =============  =============  =============  =============  =============  =============

The worst setup path of both two-lane releases now runs from lane 0's
``out_parity_error`` flop to its port. The placer put the flop 47 um east of
the inverter that feeds the port's buffers and the lane's error logic, so
the path runs west and back to the east edge. At 0.8 ns that leaves +7.1 ps.
The worst internal path is again a port entry into ``m1_failed``, at
+162.8 ps and +48.8 ps. The change of placement follows from the new
netlist, one flop and a few gates larger, and no other cause was looked for.

The new channel logic draws two new mutants in each release, and sign-off's
bench catches neither (``doc/testbench.rst``):

=========================  ==============================================================
Mutant                     Change
=========================  ==============================================================
26 (1.3, 2.2), 30 (3.2)    ``write_finish`` left out of ``write_busy``, so a kept write
                           request starts one core cycle earlier
27 (1.3, 2.2)              next state of ``read_running`` inverted, so on idle lanes a
                           read-back starts zero or one core cycle later
=========================  ==============================================================

The other survivors change a clock gate's enable or reset value (20, 25,
100 and 107 of the two-lane draws, 28, 29 and 107 of the derivative's) and
the gating bench catches their changes, or are mutant 105 at 0.8 ns and the
``a2_vlan_read`` survivor (27 of the derivative's draw), as before.

Views
-----

``make views``, ``make views_1250mhz`` and ``make views_lanes3`` wrote the
views of M1, M2 and M3 and read each back. They found every stage up to date
by content at ``a6bf2c1``. Every view passed: the pin orders equal the
committed ones (831 and 1,188 ports), the shipped SDC gives the project
constraints' worst setup and hold within 0.001 ps in both modes at SS and
FF, each Liberty model's clock-to-output at FF is at most 0.66 (two lanes)
and 0.67 (three lanes) of that at SS, and 2.2's LEF equals 1.3's but for its
comment line.

The bench's new checks, runs N4 to N6
-------------------------------------

The two survivors of the new channel logic got a better test. After a fabric
reset in test mode the bench now requires the second write's bubble at
least k+3 core cycles after the first (the first write runs at least to
its acknowledge edge), and the port trials reach that bound exactly. On idle
lanes each copy is read back four times after rests of 8 to 11 fabric
cycles, and read busy must clear the same number of fabric cycles after
every command (``doc/testbench.rst``). Copies of ``eif_access.sv`` with the
two changes fail at two and three lanes::

    second write bubble 10 core cycles after the first, 11 at the least
    busy clear 9 fabric cycles after the command after a rest of 10, 10 after a rest of 8

Runs N4 to N6 are ``signoff run`` again on M1's, M2's and M3's databases
with the bench of ``a1fd239``, the record compared against N's rows:

======  =======  ======================================================================  ==============
Run     Release  Verdict                                                                 Mutants, all /
                                                                                         control
======  =======  ======================================================================  ==============
N4      1.3      ``SIGNOFF PASS eif: 29 passed; not applicable: frozen, antenna,         93.3 / 90%
                 rebuilt, levels, faults``
N5      2.2      ``SIGNOFF PASS eif_1250mhz: 30 passed; not applicable: antenna,         93.3 / 85%
                 rebuilt, levels, faults``
N6      3.2      ``SIGNOFF PASS eif_lanes3: 29 passed; not applicable: frozen,           90 / 95%
                 antenna, rebuilt, levels, faults``
======  =======  ======================================================================  ==============

Mutants 26 and 27 of the two-lane draws and 30 of the derivative's are now
caught. The survivors left are those of the table above other than these.

Clean checkout, run F18
-----------------------

Run F18 is ``make -j2 signoff NUM_THREADS=8`` in a fresh clone of
``800be5b`` with an empty build folder, with the bench before ``a1fd239``.
It built all three releases from synthesis and signed them off in 8,545 s
(2 hours 22 minutes), the derivative's ECO stage (4,171 s) being the longest
part::

    SIGNOFF PASS eif: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eif_1250mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS eif_lanes3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to judge there, because the clone lies outside
the folder beside which the locked limits are kept; N4 to N6 passed it. The
record was compared against N's rows and passed in all three. The clock
report, every project check and ``make mutant_26`` passed. ``1_synth.v``,
``9_route.odb`` and ``6_final.odb`` of each release equal M1's, M2's and
M3's byte for byte. The GDS files were not compared.

CI, run B11
-----------

``.ci/run`` with an empty HOME in a fresh clone of ``a1fd239`` passed in
722 s. The faulty copies of the gating and error capture benches failed
there as they must.
