=============================================
ECO 2 on release 1.3, working runs
=============================================

1. Runs
=======

ECO 2 was built and judged stage by stage in the working build, from a
rebuild of release 1.3 at commit d96822e, whose files that build the
layouts equal those of the release commit 1a14e4b. The rebuild's final DEFs,
netlists and lane views equal those of the build that the release run of
1.3 reproduced (the checksums in ``flow/*_eco2/start.sha256``). The stages
ran at four threads, the sign-off runs with the command's defaults.

2. Change lists and connections
===============================

``flow/eco2/changes.py`` wrote both change lists from the final netlists
and DEFs (commit fea8284). In the lane, every output-register bit's input
is NOR2 of the sum register's QN and the inverted enable, so the clamp is
the tree of plan section 12.2 on bit 0 of each part. The check of all
65,536 values of a part passed for both parts. At the top, each of the
eight bit-0 literals of the count detects sits in an AO33 or OA33 beside
the sign, and bit 9's ID read term is the C input of an AO221.

=====  ===========  ========  ============  ===========  ============
Level  Connections  Spares    Clusters      Rewired      Changed nets
=====  ===========  ========  ============  ===========  ============
Lane   106          32        9             2            73
Top    16           2         2             9            22
=====  ===========  ========  ============  ===========  ============

The apply stage found every pin on the net that the list names. At the top
two inverters that fed the rewired AO33 pins (``_10001_``, ``_10121_``)
are left without a load.

3. Equivalence of the connections
=================================

Before routing, the applied netlists were compared with the sign-off
command's ``equiv`` and ``rtl`` checks, through a copy of each ECO
configuration with ``files.def`` set to the applied DEF:

=====  =========================================  ===============================
Level  Against                                    Result
=====  =========================================  ===============================
Lane   patched RTL's netlist and the patched RTL  PASS (equiv 5 of 5, rtl 5 of 5)
Lane   base netlist                               FAIL: 2 of 3,411 registers
                                                  differ, ``tx_out_iq[0]`` and
                                                  ``tx_out_iq[16]``
Top    patched RTL's netlist and the patched RTL  PASS (equiv 6 of 6, rtl 7 of 7)
Top    base netlist                               FAIL: 69 of 6,943 registers
                                                  differ, ``ahb_hrdata[8]``, the
                                                  64 count bits and the four
                                                  full flags
=====  =========================================  ===============================

The failures against the base netlists name exactly the registers whose
next state the ECO changes. The top's patched netlist was at first built
against the base lane's view. It was built again against the ECO'd lane's
view before the sign-off run.

4. Routing
==========

The route stage (``flow/eco2/route.tcl``) routed the changed nets in a
scratch design with every other net held as special wiring, after M2
blockages over every pin of the unused spares. The base's blockages cover
the spare outputs only, and a first trial on a scratch change shut six
input pins, so every pin now gets one. Blockages that break a rule against
held wires or that the first route runs into are taken away before the
routes that count.

=====  ======  ======  ========  ==========  ===========  ==============  ======
Level  Routed  Held    Released  Violations  Shut pins    Blockages kept  Time
=====  ======  ======  ========  ==========  ===========  ==============  ======
Lane   73      26,367  0         0           0 of 412     4,624           23 s
Top    22      46,917  0         0           0 of 814     9,287           61 s
=====  ======  ======  ========  ==========  ===========  ==============  ======

The compare against the base's final DEF passed at both levels: every held
net's wiring and every section but the nets equal the base (26,381 lane and
46,951 top nets). M8, M9, V7 and V8 at the top are untouched.

5. Sign-off of the ECO'd levels
===============================

Whole sign-off runs of the ECO'd levels at commit 14dbcbd with the working
layouts:

=============  ===========================================  ========  ========
Level          Verdict                                      Setup     Hold
=============  ===========================================  ========  ========
dpd_lane_eco2  28 passed, ``record`` error (no row yet)     +29.9 ps  +16.1 ps
dpd_top_eco2   29 passed, ``levels`` fail (the lane's       +17.2 ps  +14.0 ps
               report above says FAIL)
=============  ===========================================  ========  ========

Both runs passed ``frozen`` (7 of 7 and 11 of 11 items), ``equiv``,
``rtl``, ``lvs``, ``drc`` and ``goals``, with 0 cells added, removed, moved
or resized and 73 and 22 nets rerouted. The lane's run had no row in
``runs/signoff.csv``, and the top's check of its levels reads the lane's
verdict, so both wait for the release run with ``--record``. The base
figures are setup +29.9 / +17.2 ps and hold +16.4 / +14.3 ps.

6. Not checked here
===================

The four-state simulations, scan shift and the own reports were run by
their make targets during the work, and their final results stand in the
release record. The further DRC draws are in the release record.
