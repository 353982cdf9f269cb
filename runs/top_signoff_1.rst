=====================================
Top sign-off, first whole runs
=====================================

1. Run
======

``signoff run signoff/dpd_top.toml -j 4 --out build/so_top_full`` ran
twice on the routed top. The first run (layout of 13bb387, lane views and
GDS of 17:15) was stopped during its DRC once its findings were in, since
the lane's final files had changed under it. The second ran whole on the
layout of flow commit 65cc138 with the configuration of 52ae846, the lane's
final views and GDS of 17:43, and the top netlist synthesized at the RTL of
2fd6281.

2. Cause and fix
================

The first run's findings and their fixes:

* The lane cell of the top's GDS differed from the lane's own GDS (lvs).
  The lane's GDS was read on top of the kit's cells and vias and doubled
  their shapes, and the lane's files had moved on. The stream now reads a
  block's GDS over the cells of the same name (547d167).
* 43 register clock pins near the capture SRAMs had an 85 ps edge at TT
  against 60 ps (clocks). The SRAM clock pins hung on the tree's leaves,
  whose edges they slowed. Each SRAM pin now has a buffer of its own, fed
  from the net ahead of its leaf (65cc138).
* Hold in function at TT and FF (76 ends) and in shift (up to 68 ends),
  mended by the ECO passes of runs/top_eco_1.rst.

3. Results
==========

The verdict of the second run is ``SIGNOFF FAIL dpd_top (not signed off):
26 passed; failed: structure, crossings, levels, record``. Its main
figures against the first run are given below.

=============================  ======================  ======================
Figure                         first run (stopped)     second run
=============================  ======================  ======================
slack                          37 of 42, hold -11.7    42 of 42, hold +2.2
                               ps func FF, -29.6 ps    ps func FF, +12.0 ps
                               shift FF                shift FF
Setup slack                    0.0 ps                  0.0 ps
clocks                         slew 85.3 ps at TT      pass, slew 25.0 ps
lvs                            lane cell differs       7 of 7
drc                            not reached             pass, 0 markers
                                                       beyond stock
routing (router violations)    pass (0)                pass (0)
Clock arrival SS, clk_lane /   --                      540.1 / 533.5 /
clk_div2 / clk_div4 / hclk                             521.1 / 109.1 ps
Port skew (worst)              --                      36.1 ps
Cell area, utilisation         --                      7,335.6 um2, 79.1%
Wire length, vias              --                      355,180 um, 507,873
Power, IR drop                 --                      48.4 mW, 0.29%
=============================  ======================  ======================

4. Failed or unchecked
======================

* structure: the four lockup latches (``scan_top24_lockup_1`` to ``_3``,
  ``scan_top28_lockup_1``) and the eight unread bus inputs (ahb_hburst,
  ahb_hprot) are not listed under ``[[allow]]``.
* crossings: 2,555 crossings in function and 9 in shift have no
  ``[[crossing]]`` entry (the AHB handshake synchronisers, the hresetn and
  rst_n synchronisers). The drafts are in the run's crossings/unlisted.toml.
* levels: the lane has no whole run of its own that passed on this GDS.
* record: runs/signoff.csv has no row for dpd_top.
* drc ran on 103 of the die's 512 windows. 99,189 markers lie in rules that
  stock blocks break too and were not judged.
* The lanes are timed by their Liberty views. Flat timing across both
  levels was not run. Figures that touch an SRAM rest on its typical view.
