=============================================
ECO 1 plan, release 1.2
=============================================

This is the plan of ECO 1 as it stood in the implementation plan,
section 10, when release 1.2 was built at commit 2fefb29. It names the
files of that commit. The RTL now holds the ECO's function, and its stages
left the flow at release 1.3, except for the pin-access test, which checks
the spare cells (``flow/lib/access.tcl``).

1. Base and method
==================

Release 1.2 adds the full-scale counts (specification, section 3.6) to the
signed-off top of release 1.1 as an ECO on its routed database. The released
RTL, constraints and layout scripts stay as they are, so that ``make`` still
builds release 1.1's layout unchanged, and the ECO's stages in
``flow/dpd_top_eco1`` start from that layout's final database. The lanes do
not change.

The released layout holds no spare cells, because none was planned before
release 1.1. The ECO is therefore an all-layer ECO: its cells take the places
of fillers and decaps, and its nets are routed on M2 to M7. This is a known
limit of the base, and a later ECO of the same kind costs the same.

The stages are listed below, each with the script that runs it.

===========  ===================  ================================================
Stage        Script               Work
===========  ===================  ================================================
synthesis    (make, eco1.mk)      the patched RTL, with the lanes timed through
                                  their own view (section 2)
import       ``import.tcl``       the new and changed registers' fan-in cones
                                  into the released database, the dead gates of
                                  the old cones swept, fillers and decaps out
legalize     ``legalize.tcl``     new cells placed beside their drivers and
                                  readers with every released cell locked
clock        ``clock.tcl``        each new flop joined to the nearest leaf of its
                                  own tree (section 3)
scan         ``scan.tcl``         new flops stitched into the top's chains
                                  (section 4)
repair       ``repair.tcl``       slew and load limits, hold and setup on
                                  estimated wires, new cells and changed nets only
route        ``route.tcl``        changed nets routed with every other wire held
                                  (section 5)
eco          ``eco.tcl``          repair on extracted wires, new cells and changed
                                  nets only, each change routed again as above
finish       ``finish.tcl``       fill, final database, netlist, chains, SPEF
===========  ===================  ================================================

2. Patch
========

Each lane's output gets a full-scale flag flop on clk_lane
(``u_clip_flag<n>.full_held``), and the register file gets four 16-bit
counts on clk_div2 (``u_ahb_regs.u_regs.g_clip[<n>].u_count.count``), 68 new
flops in all. A count adds the flag of the first sample of each clk_div2
cycle, held in the flop, and that of the second, taken from the lane output
at once. Only four new sinks join the clk_lane tree, whose latest register
was 11.7 ps under the insertion limit. The registers whose fan-in changes are
``response_rdata[15:0]`` and ``response_error`` of the register file and
``ahb_hrdata[9:8]`` of the AHB front end (the VERSION field).

The synthesis of the patched top times the lanes through their SS view, and
bounds the paths from clk_lane to clk_div2 at 700 ps
(``flow/dpd_top_eco1/synth_bound.sdc``). The released synthesis takes the
lanes as black boxes, and the counts built so missed setup by 710 ps after
placement, as a ripple adder fed from the lane outputs through the port
buffer chains. The bound leaves about 100 ps for the wires from the taps to
the counts. The patched netlist is the one that the ECO's sign-off proves
the final layout equal to.

The import copies the cones of the 19 changed and 68 new registers, 892 gates,
up to register outputs, ports and lane pins, which it finds in the released
database by name. Each ``tx_out`` bit is tapped on the net between the port
buffer chain's last two buffers east of the root channel (x above 184.46 um),
so that no new wire enters the channel where the clock root and its trunks
lie. The 188 gates that fed only the changed registers are removed.

3. Clock step
=============

Each new flop joins the leaf of its own tree that is nearest: the flag flops
the clk_lane leaves of the per-lane reset stages ``u_reset_lane<n>``, the
counts fourteen clk_div2 leaves beside the register file, none over the
largest leaf fanout of the released top (56 sinks; the fullest joined leaf
has 53). The lane clock pins keep their arrivals, and the released sinks
move by -1.3 to +4.4 ps at SS
(``build/dpd_top_eco1/clock/clock_arrivals.rpt``, estimated wires on the
joined leaves). The table below gives the late arrivals at SS before and
after the step, in ps.

=========  ===========  ===========================  ===========================
Clock      Sinks        Before, mean / max / skew    After, mean / max / skew
=========  ===========  ===========================  ===========================
clk_lane   14/18        576.8 / 582.7 / 16.7         580.1 / 586.4 / 20.4
clk_div2   3,831/3,895  549.1 / 562.3 / 23.2         549.2 / 562.3 / 23.2
clk_div4   2,798        572.7 / 579.7 / 30.0         572.7 / 579.7 / 30.0
=========  ===========  ===========================  ===========================

These figures are those of the placement of runs/eco1_2.rst. The figures of
the routed ECO, flat across both levels at SS and FF, are in the release
run's record (runs/release_4.rst) and its reports (runs/reports/eco1).

4. Scan
=======

Every new flop is an SDFHx1. Each flag flop follows the reset stage of its
lane in the top's first chain (scan port 24), which stays in the ungated
clk_lane tree there, and each count's 16 flops form one segment inside a
clk_div2 part of a chain (count 0 in chain 24, counts 1 and 2 in chain 25,
count 3 in chain 26), so no chain gains a change of tree and no lockup latch
is added. Where the chain passes on from the flop before the insertion
through a buffer that also drives function logic, the chain is cut at the
next scan input behind the buffer, so that the function loads keep their
driver. Chains 24, 25 and 26 grow by 20, 32 and 16 cells, and the longest
chain holds 32 more flops than before, 3.8% more shift time.

5. Routing with held wires
==========================

The router moves neighbouring nets and clock trunks whenever it is let,
whatever their wire type, so the changed nets are routed in a scratch design
read from the DEF, in which every other net is a special net with its shapes
as special wires. Their new wiring is then written into the ECO's database,
which must write the spliced DEF back byte for byte, and every held net's
entry is compared with its released one.

Every fault that the router leaves among held wires lies on M2, at the pins
of new cells: a pin's via and its short M2 piece need a free track, and the
line-end rules want the tracks next to it free as well, while the scan flop
carries M2 of its own across most of its tracks. The new cells are therefore
seated where the held wires leave their pins room (``access.tcl``). A new
cell is open when each of its pins has an M2 track over its M1 shape whose
via finds no held M2 within 74 nm along that track and the tracks next to
it, nor held M1 or vias beside it, when pins closer than 110 nm need not
share a track, and when no held M2 comes within line-end reach (31 nm along
the track, 20 nm across) of the cell's own M2. After legalization, every
new cell that is not open moves to the nearest free place east of the root
channel where it is, looking 10 rows and 150 sites around it first, then 40
and 300, then 80 and 600; scan flops choose first, then cells by their count
of pins. Each repair pass seats the cells that it adds, resizes or moves in
the same way, and a pass before routing that is short again after seating
repairs once more. After routing, a pass seats its cells only within the
first reach, since their wires stand already.

Where a new, moved or resized cell's pin is still shut in (no free M2 track
over it), or the new wires cannot be finished among the held ones, the held
signal nets next to the fault are let go and routed with the changed nets.
Clock nets and supplies are never let go. A released cell's pin on a changed
net is not looked at before routing, since its released wiring reached it
where the held wires still leave room. A special wire carries no non-default
rule, so new wires keep the default spacing from the clock trunks rather
than the trunks' double spacing.

The seating took the held signal nets let go from 444 (release 1.2 at
0f700ef) to the figure of runs/eco1_2.rst, which gives each trial and its
outcome. The two flag flops beside the reset stages of lanes 2 and 3 find
no open place east of the root channel and stay beside their stages; the
faults at their pins account for part of the nets that are still let go.

6. Repair and goals
===================

Repair acts on the new cells and the changed nets only: every released cell
and net gets ``dont_touch``, and a pass fails if one of them changes. The
margins are the released ones (section 5.6): setup 15 ps and hold 10 ps on
estimated wires before routing, and the same on extracted wires after it,
one mode and corner a pass in the released order.

The ECO's own goals in ``signoff/dpd_top_eco1.toml`` bound the figures of the
sign-off's frozen check, derived from the size of the patch as follows.

=================  =====  ==============================================================
Figure             Bound  Derivation
=================  =====  ==============================================================
cells_added        1,200  the patch's 960 cells (892 gates, 68 flops) and at most one
                          repair cell for every four: seated where the held wires
                          leave their pins room, a third of the cells move by a
                          median of 3 um, and the longer new wires took about two
                          repair cells for every ten (runs/eco1_2.rst); the bound
                          was 1,056, one for every ten, with the first placement
cells_removed      188    the dead gates of the changed registers' old cones
cells_moved        0      released cells are locked
cells_resized      0      released cells are kept from repair
nets_rerouted      2,484  the 1,656 nets that the import changes, and at most half as
                          many held neighbours let go at the faults of the new wiring
=================  =====  ==============================================================
