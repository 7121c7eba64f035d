Lower gap crossings at global route
===================================

Review case C1: each group's lower trunk crosses rows M1 and M2 down the gap under the clock
multiplexers, as a two-point net of about 340 um below the gap entry buffer. Since the sixth
pass the global router has laid all five crossings round the open core east of row M1, six to
seven times their box, and the own clock-tree check fails on them. We studied the cause on a
copy of the eleventh pass's databases (``hold_capture.odb`` and ``global_route.odb``), with the
global-route stage at 4 threads, and took the last try through detailed routing and two ECO
rounds. No sign-off check was run on it here. Both changes went into the flow in commit dff9d04,
and the thirteenth pass (``runs/thirteenth-pass.rst``) ran them through ``make signoff``.

Cause
-----

Nothing blocks the gap (x 1,310.56 to 1,370.56 um between the rows, y 721.98 to 969.14 um). It
holds standard-cell rows with 195 cells, many of them repair buffers on nets that cross the
macro rows there, and three TopMetal1 straps (VSS, VDD, VSS) whose via stacks down to the rails
take Metal2 to Metal5 under each strap. The column under the western VSS strap (x 1,317.6 to
1,324.8 um) has no vertical capacity at all. That is where the eleventh pass's zero-capacity
overflow sits::

    net:_070091_  capacity:0 usage:1  (1317.6, 720.0) to (1324.8, 727.2)

The rest of the gap is filled by signal nets, which find it the shortest way across the rows.
Read from the gcell grid of the baseline, every column between the rows is full on Metal2
(15 of 15), Metal4 (15 of 15) and TopMetal1 (3 of 3), while TopMetal1 demand over the whole
die is 1.9 %. The crossings may use only Metal4 and TopMetal1 (the clock layers), compete with
the signal nets on equal terms, and lose. No region adjustment can favour them, since it lowers
the clock layers' capacity too, and the router applies the clock layer range to every non-leaf
clock net, so the five nets cannot be given other layers on their own.

Fix tried
---------

After the first global route the signal nets whose guides enter the gap (231 nets, 820 pins)
keep one pin each while the five crossings are routed again into the cleared gap, and their
other pins are then connected and routed round the crossings, all inside incremental global
routes. Disconnecting and connecting the pins marks their nets for a new estimate, and the
padding's ``insert_buffer`` then stopped with ``EST-0104 inconsistent parasitics state``. A
placement estimate after the rounds clears the marks, and the routed estimate does not.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eleventh pass
     - Gap cleared first
   * - Crossings (group 0, 1, 2, 3, memory), um and ratio to box
     - 2,239 (6.61), 2,210 (6.61), 2,059 (5.99), 1,951 (5.71), 2,246 (6.55)
     - 338 (1.00), 338 (1.01), 346 (1.01), 353 (1.03), 346 (1.01)
   * - Overflow at the end
     - 3 in 3 gcells
     - 1 in 1 gcell (``u_table_access.table_row_data[90]``, outside the gap)
   * - Slow setup before repair
     - -2.745 ns
     - -2.629 ns
   * - Slow setup after repair
     - -0.561 ns (TNS -22.61)
     - -0.382 ns (TNS -8.52)
   * - Hold after repair, slow and fast
     - +0.268, +0.048 ns
     - +0.190, +0.045 ns
   * - Guides of the nets through the gap
     - 210,105 um
     - 214,885 um
   * - Register tree against group 3 after balancing (bar 0.1 ns)
     - 0.070 ns earlier
     - 0.164 ns later
   * - Stage time
     - 675 s
     - 669 s

The stage printed ``clock trees outside their bars at global route`` on the last row. Without
the detours the groups arrive earlier (2.64 to 2.74 ns before padding, against 2.74 to 3.04 ns),
while the register tree keeps the delay that the clock stage gave it, and the balance at global
route can only pad the register tree, never advance it. The clock stage must leave the register
tree earlier, or global route must pad the groups to it, before the change can go into the
flow.

The change to ``flow/global_route.tcl``, after its first ``global_route``::

    # LOWER GAP CROSSINGS
    source [file join [file dirname [info script]] clock_regions.tcl]
    set regions [clock_regions]
    lassign [dict get $regions gap] gap_left gap_right
    set gap_bottom [dict get $regions bottom]
    set gap_top [dict get $regions top]
    set crossings {}
    set held {}
    foreach net [$block getNets] {
        if {[string match clock_trunk_*_lower_gap [$net getName]]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend crossings $iterm $net
                }
            }
            continue
        }
        if {[$net isSpecial]} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMax] > $gap_left && [$box xMin] < $gap_right && [$box yMax] > $gap_bottom && [$box yMin] < $gap_top} {
                set iterms [$net getITerms]
                if {![llength [$net getBTerms]]} {
                    set iterms [lrange $iterms 1 end]
                }
                foreach iterm $iterms {
                    lappend held $iterm $net
                }
                break
            }
        }
    }

    proc route_pins {pins connect} {
        global build
        global_route -start_incremental
        foreach {iterm net} $pins {
            if {$connect} {
                $iterm connect $net
            } else {
                $iterm disconnect
            }
        }
        global_route -end_incremental -allow_congestion -congestion_report_file [file join $build congestion.rpt]
    }

    route_pins [concat $held $crossings] 0
    route_pins $crossings 1
    route_pins $held 1
    estimate_parasitics -placement

Register tree
-------------

The clock stage pads the register tree to group 3 with placement parasitics, and about 1.98 ns
of its 2.88 ns is the padding chain beside ``u_clock_register.u_mux``, short nets that hardly
change at global route. The group trees, long trunks and subtrees across the channels, come out
0.16 to 0.19 ns faster there. In the eleventh pass the detoured crossings made group 2 late
(3.038 ns), every group was padded to it, and the register tree stood early. Mean arrivals at
the start of global route's balancing, slow corner, in ns:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock stage
     - Eleventh pass
     - Gap cleared first
   * - Group 0, 1, 2, 3
     - 2.872, 2.921, 2.947, 2.903
     - 2.851, 2.869, 3.038, 2.739
     - 2.690, 2.642, 2.735, 2.713
   * - Register tree
     - 2.901
     - 2.877
     - 2.877
   * - Macro branch
     - 1.831
     - 1.856
     - 1.634

A second try let a late register tree set the group target in ``balance_clock_trees``
(``flow/clock_balance.tcl``), next to the latest group and the macro branch plus 1.1 ns::

    set target [tcl::mathfunc::max {*}[lmap group {0 1 2 3} {dict get $arrivals $group}] \
        [dict get $arrivals reg] [expr {[dict get $arrivals macro] + 1.1}]]

With it the stage met every bar: group means within 78 ps, the register tree 0.076 ns after
group 3 (bar 0.1), the macro branch 1.171 ns early (1.0 to 1.2) after one step, six group
padding steps. Crossings and overflow were as in the first try, setup after repair -0.382 ns
(TNS -8.85, 76 endpoints), hold +0.271 ns at slow and +0.063 ns at fast with 5 hold buffers,
and the stage took 712 s. The clock stage gave the eleventh pass's figures again with the
change (the register tree is early there). Shift and capture hold, read with placement
parasitics only, were +0.111 and +0.102 ns at fast. The groups gain 0.09 to 0.19 ns of
insertion delay against the first try, and the margins to the macro branch's and the register
tree's bars are small. The ECO calls the same procedure and was not run with it.

Routed
------

The global-route database of the second try was routed in detail with the flow's
``flow/detail_route.tcl`` (8 threads, about 50 minutes beside other runs). The router ended
with 0 violations and antenna repair with 0 net and 0 pin violations, and the crossings stayed
in the gap::

    trunk after antenna repair: clock_trunk_group0_lower_gap, routed 339 um for a box of 339 um
    trunk after antenna repair: clock_trunk_group1_lower_gap, routed 335 um for a box of 335 um
    trunk after antenna repair: clock_trunk_group2_lower_gap, routed 344 um for a box of 344 um
    trunk after antenna repair: clock_trunk_group3_lower_gap, routed 347 um for a box of 342 um
    trunk after antenna repair: clock_trunk_memory_lower_gap, routed 345 um for a box of 343 um

.. list-table::
   :header-rows: 1

   * - Routed, flow extraction
     - Eleventh pass
     - Second try
   * - Setup at slow
     - -0.965 ns (TNS -23.46)
     - -1.104 ns (TNS -14.18)
   * - Hold at fast
     - -0.022 ns
     - +0.039 ns

The own clock-tree check (``scripts/check_layout.tcl``, CHECK=clocks) on that routed database,
before any ECO round, now passes on detours and fails on the balance::

    worst detour 1.93 times the box on clknet_leaf_126_clock_tap_group0_upper_regs (at most 2.0)
    worst trunk 1.09 times its box on clock_trunk_group3_lower_net (at most 1.5), 22 trunk nets of 100 um or more
    group means spread 0.128 ns (at most 0.100)
    register tree mean +0.133 ns from group 3 (within 0.100)
    mean register arrival 2.794 ns, macro branch 1.132 ns ahead of it (1.0 to 1.2), its pins 1.036 to 1.169

ECO
---

The flow's ECO rounds were then run on that routed database by hand, each as the Makefile runs
it (sign-off's extraction with ``--only parasitics``, then ``flow/eco.tcl`` at 14 threads), with
both changes in the scripts. The first round took 1,758 s, rebalanced the groups on the
extraction (two padding steps) and routed again with 0 violations and 0 antenna nets:

.. list-table::
   :header-rows: 1

   * - After round one, flow extraction
     - Eleventh pass
     - Second try
   * - Setup at slow
     - -0.243 ns (TNS -0.24)
     - -0.230 ns (TNS -0.99)
   * - Hold at fast
     - +0.019 ns
     - +0.048 ns
   * - Group means, register tree, macro branch
     - not printed
     - within 64 ps, register tree 0.030 ns after group 3, macro branch 1.163 ns early

The second round (1,148 s) added 14 cells and left setup at +0.046 ns (TNS 0.00) and hold at
+0.040 ns at fast, with one capacitance miss on its own extraction (the eleventh pass's second
round: +0.203 ns, +0.055 ns, one slew and one capacitance miss). The own clock-tree check on the
second round's database passes, for the first time since the sixth pass::

    worst detour 1.93 times the box on clknet_leaf_126_clock_tap_group0_upper_regs (at most 2.0)
    worst trunk 1.09 times its box on clock_trunk_group3_lower_net (at most 1.5), 22 trunk nets of 100 um or more
    group means spread 0.044 ns (at most 0.100)
    register tree mean -0.021 ns from group 3 (within 0.100)
    mean register arrival 2.846 ns, macro branch 1.183 ns ahead of it (1.0 to 1.2), its pins 1.088 to 1.220
    PASS clocks group_spread=0.044ns register_group3=-0.021ns macro_offset=1.183ns

The third round was stopped at the end of the session, and no sign-off check was run on these
databases.

Also tried, and dropped: holding every other net back with ``setSpecial`` and routing the five
crossings alone first stopped with a segmentation fault in ``GlobalRouter::addDirtyNet``.

Open
----

* Here both changes together were run through two ECO rounds only, on the eleventh pass's
  databases, and the macro branch's offset (1.183 ns) is close to its bar of 1.2 ns. The
  thirteenth pass ran all four rounds and sign-off with them.
* The five crossings run side by side on Metal4 at x 1,339.2 to 1,353.6 um, beside the VDD
  strap's via stacks, with about 8 free tracks.
* Coupling between the five trunks was not studied.
