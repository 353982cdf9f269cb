==========================================
Top placement without the placer's buffers
==========================================

1. Run
======

Placement of ``dpd_top`` was repeated on the floorplan of commit f69f7fc
in six variants, each a copy of ``flow/dpd_top/place.tcl`` changed in one
step and run in a scratch folder at 4 threads: global placement, repair of
slew, load and length, setup repair, detailed placement, and timing at SS
on estimated wires with ideal clocks. The lanes' placed views stood in for
the lanes. The variant adopted went into ``flow/dpd_top/place.tcl`` and
``flow/dpd_top/floorplan.tcl`` in commit f685f88.

2. Cause
========

Placement added about 12,300 cells to the 37,825 of synthesis. Timing-driven
global placement had buffered the netlist itself, before any repair step,
with 11,690 buffers in 7,938 nets. Half of those nets have a single load
within 9.2 um of the driver, and 3,423 of them are full-adder outputs, 1,570
scan flop outputs and 716 buffers form the scan enable's tree. No limit of
slew, load or fanout asked for them, and the slack at the end of placement
was better without them (section 3).

The placed picture also showed about 400 of the correlator's basis registers
(the delay line of the normalisation and the envelope's square root) in the
channels between lanes, where nothing they drive or read stands.

3. Results
==========

The variants give these figures. Cells count every placed instance of the
top (4,523 of them are taps and edge cells), buffers those that placement
added. Utilization is by the plan's definition at the end of placement.

======================================  ========  ========  =========  =========  ===========
Variant                                 Cells     Buffers   HPWL (um)  WNS (ps)   Utilization
======================================  ========  ========  =========  =========  ===========
as before (placer buffers on)           54,628    12,254    312,773    +108.4     57.0 %
placer buffers off                      44,924    2,528     252,098    +159.9     54.4 %
not timing-driven                       45,944    3,565     242,636    +123.0     54.4 %
buffers off, channel rows cut           44,935    2,539     246,764    +158.4     54.3 %
and unit regions, registers only        58,529    16,145    604,113    -473.1     54.5 %
and unit regions, registers and logic   45,369    2,972     260,360    +142.3     54.5 %
======================================  ========  ========  =========  =========  ===========

Turning the placer's own buffering off removed 9,700 cells and gained 51 ps
of slack. Cutting the rows of the lane channels, except 20 um at their west
end for the sample inputs' buffers, moved the basis registers into the root
channel beside the capture SRAMs that feed them, at no cost.

The regions tried to place the learning path by its data flow: the
correlator in the east strip between the capture rows and the Gram SRAM,
the solver in the north-east band between the Gram and history SRAMs. With
only the registers (whose names carry their unit) in the regions, the logic
stayed outside and the wire length more than doubled. With the logic
given the unit of the first register that it drives, the placement looked
as planned but came out 13,600 um longer, 16 ps slower and 434 buffers
larger than the free placement, because the basis then sits away from the
observation captures that it reads. The regions were not adopted.

4. Decision
===========

The placer keeps its buffering off (a setting of the layout program, in
``tools/``), and the lane channels keep rows at their west end only. The
utilization at the end of placement is 54.3 % against the plan's 52 % at
the start of layout.

5. Not checked
==============

The variants were judged at placement only. None of them was routed, and
hold was not looked at, since there is no clock tree at this stage. The
region variants were one draw each.
