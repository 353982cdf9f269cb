=====================================
Top routing, first runs
=====================================

1. Run
======

Global and detailed routing (``flow/dpd_top/route.tcl``) ran on the top
with the lane's placed views at commit bdaaeca, with the guard before
detailed routing lifted for the trial, then again through ``make route-top``
at ce0fc45 with the final views. Signals route on M2 to M7, the trunks of the
trees on M4 to M7.

2. Cause and fix
================

The first detailed route stopped before its first pass with DRT-0073, because
none of the 139 pins of the history SRAM had an access point. The SRAM's M4
pins sit 0.060 um above its origin, and the M4 tracks run at
0.012 + 0.048 k um, so the origin must lie on a multiple of 0.048 um. The
floorplan put it flush with the core's north edge at 114.600 um, half a track
off, while the other nine SRAMs happened to land on the grid. The floorplan
now steps it down to the plan's y grid (114.480 um), and the top was placed
again (a545777).

3. Results
==========

The figures of the two routes are given below.

=====================  =====================  =====================
Figure                 placed views (trial)   final views (ce0fc45)
=====================  =====================  =====================
Global route           8 edges over adjusted  24 edges over adjusted
                       capacity, free tracks  capacity, free tracks
Router violations      0                      0
Wire length            355,119 um             about 355,000 um
Setup WNS at SS        -168.1 ps              0.0 ps
Hold WNS at FF         7.4 ps                 6.7 ps
=====================  =====================  =====================

The trial's setup misses are the placed views' paths into the lanes. The
routed top kept no cell and no signal wire in the south-east keep-out.

4. Not checked
==============

The floorplan check's keep-out and chain items read the routed DEF wrongly
(its DEF reader takes the router's RECT patches as points, and its chain
walk follows the first load of each flop's output), so the keep-out was
checked on the final DEF by a separate parse instead, which found no
signal shape and no cell in it.
