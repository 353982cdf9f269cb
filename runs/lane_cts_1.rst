=====================================
Lane scan chains and clock trees
=====================================

1. Run
======

The clock stage (``make cts-lane``) ran on the placed lane with SS and FF
loaded in one session. It stitches the six chains by location, builds the
clk_lane and clk_div2 trees with SLVT buffers, adds buffers at each root
until the mean arrival at SS reaches the plan's 250 ps share, sizes the last
clk_div2 root buffer for the best match with clk_lane at both corners, reads
the constraints again behind the tree and repairs setup and hold. The first
run was made at commit 7040152, the second at 12bc948.

2. Chains
=========

The gated datapath holds 2,842 flops, the ungated clk_lane tree 495 and
clk_div2 74. Chains 0 to 4 take the gated flops in five bands from north to
south. Chain 5 takes the ungated clk_lane flops, a DLLx1 lockup latch
clocked by clk_lane, then the clk_div2 flops. The lengths are shown below.

=========  ==============================  ======
Chain      Trees                           Bits
=========  ==============================  ======
0, 1, 3    clk_lane gated                  568
2, 4       clk_lane gated                  569
5          clk_lane, latch, clk_div2       569
=========  ==============================  ======

3. Cause and fix
================

The stock tree of BUFx4 cells gave 358 to 369 ps of clk_lane insertion,
far over the 250 ps share. SLVT cells from BUFx4 to BUFx12f, clusters of 32
sinks within 20 um and a skew bound of 15 ps gave a tree of 249 ps at SS by
itself, so clk_lane takes at most one root buffer and clk_div2 eight.

The first whole sign-off run failed hold in shift on the seven flops whose
scan enable comes straight from the port, and found 39 ports that meet
logic with no buffer. The second run buffers every port before the tree
(the reset, which port buffering passed by, with a buffer of its own), keeps
these buffers from repair, and gives the scan enable an early arrival of 0 at
the mean clock arrival in the flow, so that hold repair sees those paths.

4. Results
==========

The stage's own reports, on estimated wires, gave the figures below.

=====================================  =============  =============
Figure                                 Run 1          Run 2
=====================================  =============  =============
clk_lane mean at SS, FF (ps)           248.8, 157.0   248.7, 156.8
clk_div2 mean at SS, FF (ps)           243.5, 155.7   242.6, 155.3
clk_lane spread at SS (ps)             5.6            6.2
Setup WNS at SS (ps)                   +8.9           +6.3
Hold WNS at FF (ps)                    +5.7           +5.2
Design area (um2)                      not kept       3,490
=====================================  =============  =============

::

    clk_div2: root buffer clk_div2_delay... is BUFx4_ASAP7_75t_L, 2.5 ps from clk_lane at worst
    buffered 1 inputs that port buffering left
    kept 154 port buffers from repair

5. Not checked
==============

The insertion is set on estimated wires, which read about 15 ps later than
the extracted ones, so the routed lane comes out near 234 ps and not 250.
The chain file lists the order as it was stitched, traced again from the
final layout. No shift simulation was run here.
