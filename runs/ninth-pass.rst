Ninth full pass
===============

Build folder ``build/aquifer_tf``, the Makefile's default, built with ``make`` from a checkout
at ``/work/main`` on the RTL of commit 531b371, as the eighth pass. Synthesis to global route
ran at the stop after commit 106a71b on the flow of that commit, whose stage inputs up to global
route are those of commit 955c4cd. Its synthesis and floorplan equal the eighth pass's byte for
byte. Detailed route (``make route``) and the ECO rounds ran in this session. The ECO is the
flow of commit daa519c, which adds the mends of ``flow/eco_mend.tcl`` to the rounds of the
eighth pass:

* each group's region trunks are levelled against the group's mean by their padding, before
  the root balance;
* port registers more than 0.4 ns from their clock's mean are fed from an earlier net of their
  subtree, or padded;
* drivers of slew and capacitance misses on sign-off's extraction take their next stronger
  variant or a buffer (a macro's far loads get a buffer of their own);
* detoured nets on failing paths get a buffer after their driver, and weak drivers (drive 1 or
  2) of more than 20 fF of routed wire on failing paths a stronger variant or a buffer.

Trial of the mends
------------------

Before the first routed round, the mends ran on the eighth pass's final database with its
sign-off SPEF, in scratch sessions that wrote nothing back. The figures are the timer's, with
the SPEF read over a placement estimate, so a buffered net keeps its old RC until it is
extracted again:

=========================================  ==============  ==============
Figure (slow unless said)                  before          after
=========================================  ==============  ==============
Slew and capacitance pins                  35              0
Setup WNS, driver mends only               -0.766 ns       -0.313 ns
Setup WNS, trunk levelling only            -0.766 ns       -0.525 ns
Hold WNS at fast, trunk levelling only     +0.016 ns       +0.062 ns
Worst port register against its mean       0.577 ns        0.298 ns
=========================================  ==============  ==============

The trial found the port registers of the first scan registers missing (sign-off counts the
register behind each ``scan_in`` in func, such as ``u_circle_solver.kappa[2]``) and that the
timer's fanin search returns the output ports themselves. Both were mended before the round.
Group 3's lower trunk, the one behind C1, had seven padding cells after a 0.7 ns gap crossing.
Four of them came out, and no port register needed a lead after that.

Detailed route
--------------

Global route left 39 overflows in 38 gcells. Detailed route took 5,043 s at 14 threads and ended
with 0 violations. Antenna repair took 40, 3 and 2 nets in its three rounds. The flow's own
extraction read::

    corner slow: setup WNS -1.794 ns, TNS -22.70 ns, hold WNS 0.030 ns
    corner fast: setup WNS 2.145 ns, TNS 0.00 ns, hold WNS -0.026 ns

The worst path ran from ``u_bist.expected_q[2]`` to a BIST compare register of ``u_drift``,
captured 0.58 ns earlier than it was launched.

ECO round one
-------------

Sign-off's extraction took 482 s and the round 3,857 s. Before it, sign-off's SPEF showed 62
slew and 67 capacitance pins. What the round did::

    trunk clock_trunk_group2_east: 198 registers 0.559 ns ahead of group 2's mean, 5 padding cells
    trunk clock_trunk_group2_upper: 26 registers 0.659 ns ahead of group 2's mean, 5 padding cells
    trunk clock_trunk_group3_lower: 17 registers 0.475 ns behind group 3's mean, 4 of 7 padding cells taken out
    group means within 62 ps, register domain 0.096 ns behind group 3, macro branch offset 1.115 ns
    port registers fed earlier: 0, padded: 0, left: 0
    electrical mend, pass 1: 124 pins on 81 nets; sized 53 buffered 28 clock 0 port 0 macro 0
    detoured nets mended: sized 0 buffered 7 clock 0 port 0 macro 0
    weak drivers mended: sized 21 buffered 16 clock 0 port 0 macro 0
    ECO: 396 cells added, 1013 nets to route again, 409 nets made again inside the route

Setup repair started at -0.707 ns after the mends and ended at -0.189 ns on its estimate. Its
219 buffers formed rebuffer chains and came out again, as the round asks. The ECO's route had
0 violations, and antenna repair took 57, 2 and 0 nets. The flow's extraction after the round
read::

    corner slow: setup WNS -0.160 ns, TNS -0.47 ns, hold WNS 0.185 ns
    corner fast: setup WNS 2.230 ns, TNS 0.00 ns, hold WNS 0.019 ns
    electrical misses after the ECO: slew 6 capacitance 9

In the eighth pass, the first round ended at -1.111 ns at sign-off.

ECO round two, cut off
----------------------

The second round (``make build/aquifer_tf/eco2.odb``) started on the first round's database.
Sign-off's SPEF of that database read 6 slew and 9 capacitance pins, setup -0.160 ns and hold
+0.008 ns at fast. The round levelled group 0's upper trunk by one padding cell (group means
within 79 ps, register domain 0.073 ns behind group 3, macro branch 1.155 ns early), mended 15
pins on 10 nets and then 7 pins on 2 nets, and its setup repair went from -1.911 ns, read on the
stale SPEF of the nets that the mends had buffered, to -0.184 ns on its estimate. It was in its
detailed route when the machine was shut down, and the build folder was lost with it. So was a
``signoff run --only drc`` on the GDS of round one (``build/aquifer_tf_r1``), started 08:34 and
not ended. The ninth pass therefore has no sign-off verdict: every figure above is the flow's
own extraction.

Worst path after round one
--------------------------

After round one the worst path, -0.160 ns at slow with no clock skew, ran from
``u_line_fit.ss_ssz[1]`` to ``u_line_fit.nb_raw[41]``: the subtraction of the line fit's
numerator between two registers, mapped as a ripple of 40 nand3_1 and nand2_2 stages. The
tenth pass's synthesized netlist, timed alone in ``sta`` at the slow corner with ideal clocks and
no wires, already has it: 40 logic stages and 9.77 ns with the mapper's buffers, which the
floorplan removes. Yosys maps a subtraction with a Brent-Kung carry tree, so the ripple is
ABC's. The flow runs ABC with its area script (``ABC_AREA = 1``) and ``-D 7300``; by Yosys's
help for ``abc`` the delay target replaces the string ``{D}`` in its default scripts only, and
the area script's ``map -B 0.9`` has none. The cause is Yosys's own generic ABC pass, which ``synth`` runs before
the flow's mapping unless it is given ``-noabc``. ``scripts/synth_trial.sh`` synthesizes one unit
alone both ways and times it at 7.30 ns with ideal clocks and no wires (``build/synth_trial``, this
session)::

    tf_line_fit stock: area 316378.175400 um2, WNS -3.512 ns, TNS -56.706 ns
    tf_line_fit noabc: area 334072.317600 um2, WNS -0.147 ns, TNS -0.627 ns

The path into ``nb_raw[41]`` falls from 10.60 ns to 3.92 ns. On the whole design
(``make synth BUILD=build/synth_noabc SYNTH_ARGS=-noabc``, this session) the cell area without the
mapper's buffers, which the floorplan removes, grows from 1,858,409 to 1,933,420 um2 (+4.0 %),
which would take the routed utilization from 53.71 % to about 56 %, over the own check's 54 %.
So ``-noabc`` for the whole design does not fit the frozen outline; for the arithmetic units
alone, or with area won back elsewhere, it must be judged at placement.
