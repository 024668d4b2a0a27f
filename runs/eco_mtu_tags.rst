Release 1.1: the MTU tag ECO, runs E0 to E2
============================================

Release 1.1 makes ``out_mtu_exceeded`` count the VLAN tags that the rewrite
block pushes (``doc/specification.rst``, Errors and flags). It is an ECO on
release 1.0's signed-off database, ``build/eif/6_final.odb``, in the form
that the requirements give for a change to a frozen design. The RTL, model
and bench changes are patches in ``eco/mtu_tags/`` that make applies to a
copy in ``build/eif_mtu_tags/src/``. The patched copy is synthesized with
the 1.0 synthesis script and settings, and that netlist is the ECO's
``files.synth``. Scripts on the routed database carry the change over. The
1.0 RTL and scripts are untouched, so ``make`` still rebuilds 1.0 bit for
bit, and ``signoff run signoff/eif.toml`` still passes on it (F10).

The ECO stages
--------------

==============  ==========================  ==================================================
Stage           Script                      Work
==============  ==========================  ==================================================
``0_sources``   ``eco/mtu_tags/eco.mk``     copy of ``rtl/``, ``model/`` and ``tb/`` with the
                                            three patches applied
``1_synth``     ``flow/1_synth.tcl``        the 1.0 synthesis of the patched RTL
``2_cones``     ``eco/mtu_tags/cone.tcl``   the fan-in cone of each register named
                                            ``*.u_lane.out_mtu_exceeded`` in the new netlist,
                                            back to register outputs and ports
``9_patch``     ``eco/mtu_tags/eco.tcl``    on 1.0's ``6_final.odb``: the D pins cut from
                                            their old cones, gates left driving nothing
                                            removed, the new cones built with their netlist
                                            masters, placed between their leaves and
                                            legalized with every other cell locked, then an
                                            incremental detailed route
``9_route``     ``eco/mtu_tags/hold.tcl``   hold on the extraction, a delay buffer at each
                                            flop input under the 5 ps margin, and a route
``9_eco``       ``flow/11_eco.tcl``         the 1.0 ECO stage: both modes at SS and FF on the
                                            extraction, repair where timing asks for it
``10_finish``   ``flow/10_finish.tcl``      fill, supplies, checks, final views
``11_gds``      ``flow/stream_gds.py``      GDS
==============  ==========================  ==================================================

Each is a stage of make with a content stamp, like the 1.0 stages. The
routing procedures of ``9_patch`` and ``9_route`` are in
``eco/mtu_tags/route.tcl`` and in ``flow/eco_wires.tcl``, which it sources
and which the ECO stage of the 1.25 GHz grade shares. Their test for kept M1
and M2 wires over new cells repeats the 1.0 ECO stage's, which stays as it
is.

The cones
---------

The registers keep their names from synthesis through scan swap and layout,
so each changed register and each leaf register is found by name. One name
first stood in the way: with the tag sum held in a named wire, its two low
bits equalled the length register's, and synthesis renamed those registers
after the wire. The sum now stays inside the compare. The new netlist's
cones hold 75 gates for lane 0 and 70 for lane 1, with 44 leaves each. The
old cones were 66 and 60 gates, of which 38 and 37 drove nothing else once
the D pins were cut; the rest, mostly the inverters that give the length and
attribute registers their true outputs, also feed ``out_desc`` and stay.

DRT-1231
--------

Every ECO route of release 1.0 stopped once in its 0th pass on
``u_ahb_slave.rdata[18]/SE`` and routed after that net's wire was removed.
The cause is in the kept wire, not in the ECO's changes. The first detailed
route had stored the scan enable net's M2 wire to that pin as two pieces that
meet at x = 139.650 um, which is a gcell line (35 x 7 gcells of 0.57 um), the
edge between two of the 0th pass's workers, and lies inside the pin's M2
strip (139.639 to 140.657 um). In an incremental route a cut end inside a
worker hands the pin under it to that worker, and every access point of SE
lies at x of 139.653 um or more, beyond the edge, so the worker on the near
side finds none and stops. A full route never sees it, because its later
passes rework only workers with violations.

The ECO script now looks for such cuts before it routes. On 1.0's
``9_route.odb`` the test finds four: the scan enable net above and three more
(``_00698_``, the input buffer net of ``ahb_hwdata[12]`` and a hash residue
net), on the grid of the 2nd pass. 1.0's ECO stage rerouted the scan enable
net, so 1.0's ``6_final.odb`` still holds the other three. The two pieces of
each are joined into one segment over the same metal. Routing those nets
again instead, as run E0 did, gave the ``ahb_hwdata[12]`` net a shorter route
and left ten fabric registers up to 23 ps short of hold at FF.

Runs
----

All ran at 8 threads in a fresh clone of ``705e5ca`` whose empty build
folder built every 1.0 stage (run F10). The clone was brought forward to
each commit below, where the 1.0 stages stayed up to date, since their files
and settings are unchanged.

E0 (``3ee09ba``) ran inside ``make signoff``, after F10's sign-off. Its
patch stage routed in one attempt, with no DRT-1231, in 925 s. It then
routed the three cut nets again, and its hold stage found 14 flop inputs
under the 5 ps margin: four scan hops at 0.3 to 3.7 ps, and the ten fabric
registers behind ``ahb_hwdata[12]`` at -1.4 to -22.9 ps, which one buffer
each could not mend. The 1.0 ECO stage then timed hold at -23.1 ps at FF,
and, repairing on placement estimates after its slew repair, found no hold
violation to repair, so the run was stopped. That cause led to the joins
above.

E1 (``a4d9ef5``) joined the cut wires instead. Its hold stage found three
scan hops under the margin and buffered them, and the ECO stage found
nothing to repair, but the finish stage stopped::

    Error: 10_finish.tcl, 57 the design has unrouted nets

218 nets had neither a wire nor guides. The routed database keeps no guides
(the 1.0 ECO stage clears them), and the incremental global route gave guides
only to nets whose pins changed after it started, so the 129 nets whose kept
wires lay over new cells, and others, were skipped by the detailed router
without a message and its count of violations stayed 0. E2 routes every net
globally after the edits, so that each net without a wire has guides, and
the route stage stops on any net left with neither.

E2 (``4b67c1f``) ran ``make eco_mtu_tags_signoff``:

==============  ==========  ==================================================
Stage           Time (s)    Result
==============  ==========  ==================================================
``0_sources``   0           patches applied
``1_synth``     25          20,715 cells (1.0: 20,752)
``2_cones``     17          75 and 70 gates, 44 leaves each
``9_patch``     894         75 cells removed, 145 added, 409 nets routed again
                            (280 with changed pins, 129 kept wires over new
                            cells), 3 cut wires joined, one route attempt, no
                            DRT-1231, 0 violations after the 3rd pass
``9_route``     57          no flop input under 5 ps of hold, nothing to repair
``9_eco``       110         nothing to repair
``10_finish``   94          fill, checks, final views
``11_gds``      16
sign-off        1,122       29 checks passed, the record failed for want of a
                            row (below)
==============  ==========  ==================================================

The ECO took 20 minutes from synthesis to GDS and its sign-off 19 more,
about 42 minutes with the clock report and the checks. The sign-off's record check
failed only because ``runs/signoff.csv`` had no row for the new
configuration. ``signoff run signoff/eif_mtu_tags.toml --record`` on the same
database then gave ``SIGNOFF PASS eif_mtu_tags: 29 passed`` and wrote the
rows, which are committed (``b824c94``).

F11 is one ``make signoff NUM_THREADS=8`` at ``b824c94`` in the same clone,
with every stage of 1.0 and of the ECO up to date. It gave::

    SIGNOFF PASS eif: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS eif_mtu_tags: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the clock report and the project's checks passed on both databases.

Results
-------

The frozen check's figures, E2:

======================  ======  =====================================
Figure                  Value   Goal, from the cones before any run
======================  ======  =====================================
cells_added             145     at most 160
cells_removed           75      at most 126
cells_resized           0
cells_moved             0
nets_rerouted           479     at most 580
======================  ======  =====================================

Ports, pins, pin order, outline, clock tree and placement are unchanged, the
75 removed cells being exactly those listed under ``except``. Timing, from
sign-off's own figures, before (release 1.0, F8) and after (E2):

=====  ======  ============  ===========  ===========  ===========
Mode   Corner  Setup, 1.0    Setup, 1.1   Hold, 1.0    Hold, 1.1
=====  ======  ============  ===========  ===========  ===========
func   SS      +188.8        +140.6       +21.2        +21.2
func   FF      +318.7        +319.4       +5.1         +5.1
shift  SS      +668.0        +626.1       +21.2        +21.2
shift  FF      +830.8        +808.1       +5.1         +5.1
=====  ======  ============  ===========  ===========  ===========

The worst setup path of 1.1 is the new compare itself: from
``lanes[0].u_lane.m1_attributes[69]`` (a VID bit of the inner tag) through
the test for a zero VID, the carry chain of the 15-bit sum and the compare
to ``out_mtu_exceeded``, twelve gates, with 140.6 ps to spare at SS
(``runs/worst_paths_1_1.txt``). Hold is unchanged. The shift-mode setup
figures are the crossing bound on the core's reset state, whose net now
also feeds the two new cones.

The clock report of E2 (``runs/clock_report_1_1.txt``) passes: core_clk
arrives at 268.4 to 323.7 ps at SS (skew 55.3 ps) and 185.9 to 224.7 ps at
FF (38.7 ps), against 268.3 to 323.0 and 185.8 to 224.1 ps in F8. The tree
itself is unchanged, and the 0.7 ps come from the coupling of the new wires
near it. Register clock slew is 38.4 ps at TT, as in F8. The project's
checks pass on E2's database: hold buffers 4.75% of standard-cell area, SLVT
3.25% of cells, utilization 55.29%, scan shift through 12 chains of 6,868
flops, and the four-state reset of the patched RTL and of E2's netlist.
Power is 92.4 mW at TT (an estimate, since the SRAM views are typical only)
and the static drop 0.82% (5.7 mV) on VDD.

The views of 1.1 (``make views_only`` on E2's database, the step that
``make views`` runs once the ECO is built) were all written and read back.
The pin order matches ``views/pin_order.csv`` for all 831 ports, the LEF
equals 1.0's but for its first comment line, and both Liberty models carry
the same 1,088 arcs as 1.0's, regenerated from the new route: clock to
``out_mtu_exceeded[1]`` moved by 0.4 ps at SS. The shipped SDC gives the
project constraints' worst setup and hold within 0.001 ps in both modes at
SS and FF.

What was not done
-----------------

The sign-off's ``drc`` check runs the deck on 77 of 384 windows, as for 1.0.
The goals were set from the cone sizes before E0. The hold stage checks
functional mode only, and the 1.0 ECO stage after it checks both modes. The
ECO's route procedures were not tried on any other change.
