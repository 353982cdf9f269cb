=====================================
Trial placement of both levels
=====================================

1. Run
======

The CI flow ran from a clean checkout at commit 1e9258a (``.ci/run``):
synthesis, floorplan, scan swap and placement of ``dpd_lane``, the lane's
placed views, then floorplan and placement of ``dpd_top`` with the four lane
abstracts. Timing is at SS with estimated wires and ideal clocks, the 5%
derates, 3% setup uncertainty, scan flops and clock gates in place.

2. Results
==========

The figures of the run are given below.

==========  ==========  ===========  =========  ========  =========  ===========
Level       Clock       Endpoints    WNS (ps)   TNS (ps)  Overflow   Utilization
==========  ==========  ===========  =========  ========  =========  ===========
dpd_lane    clk_lane    3,328        +32.0      0         0.0998     60.0% (58)
dpd_lane    clk_div2    108          +506.1     0
dpd_top     clk_lane    279          +112.1     0         0.0998     57.3% (52)
dpd_top     clk_div2    4,619        +90.4      0
dpd_top     clk_div4    2,871        +451.5     0
dpd_top     hclk        142          +641.7     0
==========  ==========  ===========  =========  ========  =========  ===========

The lane die is 169.344 x 35.100 um and the top die 317.52 x 158.76 um (2:1).
The lane channels come out at 4.644 um. Placement repair added about 13,000
cells at the top (37,362 synthesized, 50,408 placed), most of them buffers
behind the SRAM pins and on long nets across the top region, which raised the
top's utilization from 52.5% after the scan swap to 57.3%.

3. Diagnosis and next step
==========================

Every clock meets setup at placement with ideal clocks, so the RTL needs no
further pipelining for the trial netlist. The margin that the clock trees and
routing will take is not known yet. The top's growth in buffers is the first
thing to read in the next pass. The timing-driven placement spreads the
correlator and solver over the region east of the capture SRAMs, and the
repair then buffers the long nets.

4. Not checked
==============

Hold was not repaired or judged (no clock tree). Global route was estimated
only, and counted almost no capacity lost to the power straps and the SRAMs.
