=============================================
ECO 2 plan, release 1.4
=============================================

This is the plan of ECO 2 as it stood in the implementation plan,
section 12, when release 1.4 was built at commit a13977f. It names the
files of that commit. ECO 2's stages run at commit c91313b; the RTL now
holds the ECO's function, and the layouts are built from it.

ECO 2 makes full scale symmetric at the lane outputs. A part of a lane
output that would be -32768 (0x8000) leaves as -32767 (0x8001), so every
part of ``tx_out<n>_iq`` lies in [-32767, +32767]. The full-scale counts at
the top look for 0x8001 and 0x7FFF, and VERSION becomes 0x03 (engine
specification, sections 2 and 3.6, interface description, section 4). The
change is made in metal only on the final layouts of release 1.3 at both
levels. No cell of the base is added, removed, moved, resized or swapped,
the fill included, and the spares of release 1.3 carry the new logic.

1. Sources and start
====================

``rtl/`` and ``tb/`` stay equal to the locked files, so that ``make``
rebuilds release 1.3 byte for byte. The RTL, testbench and unit-bench
changes are patches in ``eco/``, which ``make eco2-sources`` applies to a
copy in ``build/eco2/src``. The patched lane and top are synthesized from
that copy as the base is (``mk/eco2_synth.mk``), the top against the ECO'd
lane's SS view. These netlists are the ``files.synth`` that the ECO'd
layouts are proved equal to.

The ECO starts from the final DEF of each level. Its stages are new files
(``flow/eco2/``, ``flow/dpd_lane_eco2/``, ``flow/dpd_top_eco2/``,
``mk/eco2_*.mk``), and no file that builds the base changes. The change
list of each level names nets and pins of the base netlist, whose names come
from synthesis and repair, so a base that does not rebuild exactly would
have them wired wrong. The checksums of both start DEFs and netlists and of
the lane's views, taken from one rebuild of release 1.3, are committed
beside the change lists (``start.sha256``). The apply stage checks them
first, then writes the change list again from the start and compares it
with the committed one, and it stops on either difference.

2. Lane change
==============

In the base, the input of every output-register bit is NOR2 of the sum
register's inverted output and the inverted load enable. A NOR2 gives zero
while the lane is disabled, filling or in reset, so the clamp can act on
bit 0 of each part alone: the new input of bit 0 is ``r0 or detect``, where
``detect`` is ``r15 and not r14 ... not r1`` on the sum register ``r`` of
the part. With ``r = 0x8000`` bit 0 becomes one and the part leaves as
0x8001. For every other value ``detect`` is zero or ``r0`` is already one.

The sum register's flops give the inverted outputs ``q = not r``, so the
detect is an AND of ``q14 .. q1`` and ``r15``. It is built on ``q`` as the
following tree, and its result goes to the A input of bit 0's NOR2 in place
of ``q0``. Each part takes 15 NAND- or NOR-type gates and one inverter.

=====  ========  =========================================  =====
Level  Gate      Inputs                                     Count
=====  ========  =========================================  =====
1      NAND2     q1 q2, q3 q4, ... q13 q14                  7
2      NOR2      q15 and the first NAND2, then pairs of     4
                 the other six
3      NAND2     pairs of the level-2 outputs               2
4      NOR2      the two level-3 outputs (``detect``)       1
4      INV       q0 (``r0``)                                1
5      NOR2      ``r0`` and ``detect``, to bit 0's NOR2     1
=====  ========  =========================================  =====

``flow/eco2/changes.py`` writes the tree, evaluates it for all 65,536
values of a part against ``r0 or (r == 0x8000)``, and maps each gate onto
the nearest free spare of a kind that serves it. A NAND2 is a NAND2x1, an
OAI22x1 with A2 and B2 left on the tie-low net, or an AOI22x1 with B1 and
B2 left on it. A NOR2 is a NOR2x1, or an AOI22x1 or OAI22x1 with its
inputs paired. Two passes then move each gate to the nearest free spare of
the place that its connected cells give. The lane takes 32 spares from nine
clusters and rewires two pins, as listed below
(``flow/dpd_lane_eco2/changes.tsv``).

=======  ===============================================  =====
Cluster  Spares taken                                     Count
=======  ===============================================  =====
009      AOI22 (NAND2)                                    1
010      NAND2, NOR2, AOI22 (NAND2), OAI22 (NAND2)        4
020      NAND2, NOR2, AOI22 (NOR2), OAI22 (NOR2)          4
021      NAND2, NOR2, AOI22 (NAND2), OAI22 (NOR2)         4
031      OAI22 (NOR2)                                     1
032      NAND2, NOR2, AOI22 (NAND2), OAI22 (NAND2), INV   5
034      NAND2, NOR2, AOI22 (NAND2), OAI22 (NAND2)        4
035      NAND2, NOR2, AOI22 (NAND2), OAI22 (NAND2), INV   5
036      NAND2, NOR2, AOI22 (NOR2), OAI22 (NAND2)         4
=======  ===============================================  =====

Seven clusters around the output stage give all four of their NAND- and
NOR-type gates. The nearest remaining gates of those kinds then stand
farther from the output stage than the base's 15 um bound allows, which is
why the spare report judges the ECO'd levels against bounds of their own
(section 5).

3. Top change
=============

In each count's detect, bit 0 of a part and its complement meet in one
AO33 or OA33 beside the part's sign. In an AO33 the group with the sign
matches the negative full scale with bit 0 low. Taking bit 0 in place of
its complement there makes the group match 0x8001. In an OA33 the group
with the sign's complement rejects the negative full scale, and it takes
the complement in place of bit 0. Both nets already exist, so each of the
eight parts needs one rewired pin and no spare. Two inverters that fed the
rewired AO33 pins are left without a load.

VERSION bit 8 is read as zero in the base. The ID read term of bit 9, which
feeds the AO221 at bit 9's register, is joined to bit 8's register input
through a NOR2 (an OAI22 with its inputs paired) and an inverter, and the
register's D pin is rewired to the inverter. The top takes two spares from
two clusters and rewires nine pins (``flow/dpd_top_eco2/changes.tsv``).

4. Routing
==========

The changed nets are the new nets, every net that gains or loses a pin,
the tie nets of the clusters whose spares were used, and the old nets of
the rewired pins. Their wiring is cut back and routed again while every
other net keeps its wiring as special wires in a scratch design, and the
new wiring is written into the ECO's database. A held net that must make
way is let go, routed again and named in the run record. Before the new
nets are routed, M2 blockages go back over the pins of the unused spares,
and they are removed at the finish. M8, M9 and their cuts at the top
carry only the power grid and stay untouched. The lane has no such layer.

=====  ===================================================  =======
Level  Changed nets                                         Count
=====  ===================================================  =======
Lane   32 new, 32 sum-register outputs, 9 tie nets          73
Top    2 new, 2 tie nets, 18 nets of rewired pins            22
=====  ===================================================  =======

The lane's route lets go no held net, so its 73 changed nets are the nets
rerouted. The top's 22 changed nets include two that are left with their
driver alone, whose wiring is removed. The ``nets_rerouted`` goals of
``signoff/dpd_lane_eco2.toml`` and ``signoff/dpd_top_eco2.toml`` hold the
changed nets and one released neighbour for every five of them, 88 in the
lane and 27 at the top. ECO 1's last route let go 38 held nets for 1,656
changed ones, and its first schemes let go hundreds, all at faults beside
new wires, so a fifth leaves room for a change of the router's order while
still catching a route that moves the neighbourhood.

5. Spares after the change
==========================

The lane keeps 412 unused spares and the top 814. The spare report judges
the used spares against the change list (connected as listed, in place and
of their master) and the unused ones as on the base, for ties, open
outputs, trees, scan, place and pin access. The reach of the unused spares
is judged against bounds of ECO 2's own settings
(``flow/eco2/spare_bounds.tcl``), each the reach measured on the ECO'd
layouts rounded up to a whole micron, plus 1 um. The base's bounds and its
report on release 1.3 stay as they are. The largest distance from any cell
to the nearest unused spare of each kind is given below.

=====  =====================================  ==========================
Level  Kinds used up near the change          Other kinds and flops
=====  =====================================  ==========================
Lane   NAND2 34.8, NOR2 34.5, AOI22 41.4,     gates 13.8 um, clk_lane
       OAI22 40.5 um (bounds 36 to 43 um)     flops 12.6, clk_div2 24.8
                                              um (bounds 15 and 26 um)
Top    none used up; OAI22 63.5 um, every     clk_div2 flops 65.1 um
       kind within 64.1 um (bound 66 um)      (bound 67 um)
=====  =====================================  ==========================

Around the lane's output stage the nearest NAND- and NOR-type spares now
stand up to 35 to 41 um away, so a second fix of the same size there would
take gates from clusters well west of the output stage, with wires of that
length across its cells. The next base should hold two
more clusters, or clusters with two NAND2 and two NOR2, beside the output
stage. At the top, the count detects and the AHB-Lite slave keep their
spares.

6. Timing
=========

The lane's detect adds five gate levels between the sum register and the
output register's NOR2 on bit 0 of each part, one clk_lane cycle of
904.2 ps that held only the NOR2 and a hold buffer in the base. The
sign-off of the ECO'd lane reads setup +29.9 ps and hold +16.1 ps, against
+29.9 and +16.4 ps on the base: the worst paths are elsewhere. At the top
the changes are pins of the detects' last gates and two gates on bit 8 of
the read data. The ECO'd top reads setup +17.2 ps and hold +14.0 ps,
against +17.2 and +14.3 ps. The clock trees do not change: skew and
insertion of every domain move by 0.4 ps or less (``runs/reports/eco2/``).
No timing fix was needed, so no spare buffer or inverter stands in for one.

7. Reports on the ECO'd levels
==============================

``make reports-eco2`` runs the reports of the report description, section 2, on the ECO'd lane and
top of release 1.4 (the cell breakdown and the base's spare report left
out), and writes their excerpts to ``runs/reports/eco2/``. It adds three
reports of its own, listed below with their bad cases in
``make test-eco2-reports``.

======================  ==============================================  ==========================================
Report                  Judges                                          Bad cases
======================  ==============================================  ==========================================
spares (ECO'd level)    used spares connected, placed and of the        a used spare on another net, an unlisted
                        master that the change list gives; unused       pin untied, an unlisted spare in use, an
                        spares for ties, trees, scan, place and pin     unused inverter shut in, a short row
                        access; reach against ``flow/eco2/
                        spare_bounds.tcl``
clock change            skew, latest arrival and register count of      copies with +5.0 ps skew, +3.2 ps
                        every domain at SS and FF against release       insertion, a register fewer, lost hclk
                        1.3, within 2.0 ps                              lines
CLIP crossings          the full-scale paths of every lane instance     a listing without lane 2 at FF
                        and of the top among the crossing pairs at
                        SS and FF
DRC windows             every 10 um window that holds ECO wiring or a   two windows left unchecked, a clip that
                        used spare, and the draws of the command's      fits no window
                        DRC that checked it
======================  ==============================================  ==========================================

The DRC window table places each of a draw's clips on the die's grid by the
extent of its routed vias, and numbers the windows row by row from the
south-west, which is not the command's own order. A window gets credit for
its own area only, not for a neighbour's halo. The clock change compares
per domain, not register by register.
