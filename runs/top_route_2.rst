=====================================
Top routing, sign-off timing findings
=====================================

1. Run
======

The routed top of commit ce0fc45, with the lane's final views, went
through ``signoff run signoff/dpd_top.toml --only timing``. Its findings
were mended in 13bb387, and the top was routed again through
``make route-top`` with the lane's views of 17:43.

2. Cause and fix
================

Four kinds of finding came back.

* 31 inputs, most of them AHB address and data bits, met logic with no
  buffer between. The clock stage now runs ``buffer_ports``, which leaves
  out the clock ports and the static scan_mode.
* The four nets from the taps to the lane clock pins read back from SPEF
  without parasitics. Each net had the name of the tap that drives it, and
  the SPEF reader took the net's nodes for pins of that instance. The nets
  are now named apart from the taps.
* In scan shift every tree carries scan_clk, and the paths from the hclk
  registers into the engine (false for hold in function mode) missed hold
  by up to 355 ps at SS on 393 ends, since the hclk tree came 110 ps after
  its pin and the engine's 530 ps. A delay on hclk's own tree would have
  broken the bound of the hresetn crossing, whose input delay counts from
  the hclk registers. The delay now sits on the scan_clk input of the hclk
  mux only, tuned with a probe clock on scan_clk, so that hclk meets the
  engine's trees in shift and keeps its short tree in function.
* Hold from the lanes' scan inputs at the top ports missed by 7.4 ps at FF.
  Hold is now repaired with a 20 ps margin at the tree and at global route.

3. Results
==========

The sign-off lines before the fix were:

::

    fail hold/func/FF: -0.007414 ns (at least 0), scan_in[0] to u_lane0/scan_in[0]; 5 of 14509 endpoints miss
    fail hold/shift/SS: -0.355 ns (at least 0), u_ahb_regs.u_front.request_wdata[21]$_DFFE_PP_/QN to u_ahb_regs.u_regs.timeout[21]$_SDFFE_PP0P_/D; 393 of 21250 endpoints miss
    fail output_hold/shift/SS: -0.21081 ns (at least 0), u_ahb_regs.u_front.ahb_hrdata[15]$_SDFFE_PP0P_/QN to ahb_hrdata[15]; 35 of 197 endpoints miss

The flow's own figures of the two routes are given below (SS setup, FF
hold, extracted wires).

=================================  ===============  ===============
Figure                             ce0fc45          13bb387
=================================  ===============  ===============
Setup WNS, TNS at SS               0.0, 0.0 ps      0.0, 0.0 ps
Hold WNS at SS                     23.4 ps          49.4 ps
Hold WNS at FF                     6.7 ps           18.6 ps
hclk registers in shift            110 ps           508 ps (estimate)
Router violations                  0                0
=================================  ===============  ===============

4. Not checked
==============

The flow times function mode only, so the shift-mode hold of the second
route rests on the tuned arrival of the hclk mux's scan_clk input and is
judged by the whole sign-off run. The earlier partial run's audit of
exceptions did not end within ten minutes and was stopped.
