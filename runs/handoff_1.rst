=====================================
Hand-off views and their read-back
=====================================

1. Run
======

The final databases of both levels were copied once, at commit f69f7fc, from
``build/dpd_top/final`` and ``build/dpd_lane/final`` (with the lane's final
views) to ``build/handoff_src``, because the layouts were being rerun in
their own folders. The copies belong together, because the content stamp of
the top's finish step names the lane's final views, and the sums in the top's
GDS stamp and in the lane's views stamp match the copied lane DEF, LEF, GDS
and SPEF.

At commit 66daae1 the following ran on that copy, each from the checkout's
root:

* ``make -j6 handoff HANDOFF_TOP_FINAL=build/handoff_src/dpd_top/final/dpd_top
  HANDOFF_LANE_FINAL=build/handoff_src/dpd_lane/final/dpd_lane`` in 2 min 45 s,
* ``make handoff-check`` in 2 min 30 s,
* ``make handoff-timing`` in 48 s, and
* ``make test-handoff-check``.

Every layout and timer session ran with four threads. ``make handoff`` ended
with the listing of both folders, of which the top's part reads::

    -rw-r--r-- 1 root root  1236825 Dec 20 22:47 dpd_top.SS.lib
    -rw-r--r-- 1 root root 57982283 Dec 20 22:28 dpd_top.SS.spef
    -rw-r--r-- 1 root root   202480 Dec 20 22:48 dpd_top.func.SS.sdc
    -rw-r--r-- 1 root root 98750184 Dec 20 22:28 dpd_top.gds
    -rw-r--r-- 1 root root    78063 Dec 20 22:47 dpd_top.lef
    -rw-r--r-- 1 root root  6609327 Dec 20 22:28 dpd_top.v

2. Views
========

The views and the step that made each are listed below.

==========================  ==============================  ==============================
View                        dpd_top                         dpd_lane
==========================  ==============================  ==============================
GDS                         copied from the stream step,    copied from the stream step
                            lanes merged in
LEF                         ``flow/dpd_top/views.tcl``, SS  copied from the lane's views
                            session                         step
Liberty SS, TT, FF          ``flow/dpd_top/views.tcl``,     copied from the lane's views
                            one session a corner            step, one session a corner
Netlist, SPEF               copied from the finish step     copied from the finish step
SDC, func and shift at      written back by the timer       written back by the timer
SS, TT and FF
==========================  ==============================  ==============================

The top's timing views read the lanes through the lane's copied Liberty of
the same corner. The layout tool warned in each of the three sessions that
the timing model leaves out path exceptions given with -through or -to.

3. Read-back
============

3.1 Results
-----------

``make handoff-check`` read every view once in the tool that uses it and
passed at both levels. The findings are given below.

=====================================  ===========================  ===========================
Read-back                              dpd_lane                     dpd_top
=====================================  ===========================  ===========================
Files present                          15 of 15                     15 of 15
LEF in place and route, size           169.344 x 35.100 um          317.520 x 158.760 um
Signal pins on the plan's edges        156 of 156                   461 of 461
Supply pins                            VDD, VSS on M5               VDD, VSS on M8 and M9
Obstructed layers                      M1 to M5, whole block        M1 to M7, die less the
                                                                    keep-out
Keep-out free of obstructions, pins    not applicable               yes
LEF pins against the SS Liberty        the same 156                 the same 461
Liberty in the timer, each corner      314 arcs, 139 of 139 data    906 arcs, 383 of 383 data
                                       ports timed                  ports timed
Loaded nets without parasitics         0 at each corner             0 at each corner
Drivers with no load and no SPEF       14                           198
entry
Slack with the resolved SDC            equal to the source SDC's    equal to the source SDC's
                                       in 6 of 6 sessions           in 6 of 6 sessions
GDS cell against the LEF's SIZE        equal                        equal
LEF pins with a pin shape and label    158 of 158                   463 of 463
in the GDS
=====================================  ===========================  ===========================

The data ports counted are the inputs and outputs of the sample, coefficient,
tap, observation and AHB-Lite interfaces. ``ahb_htrans[0]``, ``ahb_hburst``
and ``ahb_hprot``, which the slave does not read, have no arcs and are not
counted. The drivers with no load are carry outputs of adder cells, such as
``_24225_/CON`` in the lane, whose nets the extraction leaves out.

The slack of each session, with the resolved constraints and no sign-off
files, is given below in ps.

======  ======  ====================  ====================
Mode    Corner  dpd_lane setup, hold  dpd_top setup, hold
======  ======  ====================  ====================
func    SS      +32.30, +26.89        0.00, +45.74
func    TT      +79.92, +15.57        +67.77, +25.55
func    FF      +105.34, +7.63        +162.48, +4.90
shift   SS      +4,568.20, +21.73     +766.10, +26.48
shift   TT      +4,617.49, +8.18      +808.70, +15.47
shift   FF      +4,641.94, +3.33      +832.82, +9.80
======  ======  ====================  ====================

These figures use the flow's own extraction and are not the sign-off's. The
resolved constraints of one mode differ between corners only in the names of
their reference registers.

3.2 Bad case
------------

``make test-handoff-check`` spoils the lane's LEF with
``tests/cases/handoff_bad_lane.sed`` (size 170 um, ``tx_frame`` moved 2 um
off the west edge, ``coef_arm`` dropped, an M6 obstruction) and reads it
against the lane's other views. The read-back failed and named each fault::

    detected: LEF: 1 pin shape off the west edge or its layers (M4), such as tx_frame
    detected: pins: 1 in the SS Liberty in place and route only, such as coef_arm
    detected: obstructions on M1, M2, M3, M4, M5, M6, not
    detected: GDS: cell dpd_lane is .* SIZE 170.000 x
    detected: GDS: pin tx_frame has no pin shape
    detected: ports at SS: 1 in the timer.s Liberty only

4. Netlist against the view
===========================

``make handoff-timing`` timed the top's netlist with its SPEF, the lanes by
their views, against a wrapper around the top's own Liberty view. Both sides
had the same clocks at the ports, no uncertainty, no driving cell and zero
external delays, so each figure is a port's setup or hold time against the
capture edge, or its clock to output. The netlist side took the function
mode's 5% derates, and the view was timed once as written and once with the
same derates. The figures are given below in ps.

================  =====  ======  =======  ======  =======  ==============  =================
Port              Check  Corner  Netlist  View    Derated  View - netlist  Derated - netlist
================  =====  ======  =======  ======  =======  ==============  =================
tx_in0_iq[0]      setup  SS      -222.4   -222.4  -222.4   +0.0            +0.0
tx_in0_iq[0]      hold   SS      357.0    356.9   356.9    -0.1            -0.1
tx_in_sync        setup  SS      -252.8   -252.9  -252.9   -0.1            -0.1
tx_in_sync        hold   SS      397.7    397.8   397.8    +0.1            +0.1
obs_iq[0]         setup  SS      -228.4   -228.5  -228.5   -0.1            -0.1
obs_iq[0]         hold   SS      378.7    378.6   378.6    -0.1            -0.1
ahb_hwdata[0]     setup  SS      73.0     73.0    73.0     +0.0            +0.0
ahb_hwdata[0]     hold   SS      2.5      3.2     3.2      +0.7            +0.7
ahb_hrdata[0]     max    SS      361.7    344.8   362.0    -16.9           +0.3
ahb_hrdata[0]     min    SS      310.9    327.3   311.0    +16.4           +0.1
tx_out0_iq[0]     max    SS      807.9    769.9   808.4    -38.0           +0.5
tx_out0_iq[0]     min    SS      698.2    734.9   698.1    +36.7           -0.1
fbsw_sel[0]       max    SS      872.5    831.9   873.5    -40.6           +1.0
fbsw_sel[0]       min    SS      748.8    787.8   748.4    +39.0           -0.4
tx_in0_iq[0]      setup  FF      -153.7   -153.7  -153.7   +0.0            +0.0
tx_in0_iq[0]      hold   FF      225.8    225.7   225.7    -0.1            -0.1
tx_in_sync        setup  FF      -141.8   -141.8  -141.8   +0.0            +0.0
tx_in_sync        hold   FF      209.9    209.8   209.8    -0.1            -0.1
obs_iq[0]         setup  FF      -148.0   -148.0  -148.0   +0.0            +0.0
obs_iq[0]         hold   FF      215.5    215.5   215.5    +0.0            +0.0
ahb_hwdata[0]     setup  FF      23.4     23.4    23.4     +0.0            +0.0
ahb_hwdata[0]     hold   FF      15.4     15.7    15.7     +0.3            +0.3
ahb_hrdata[0]     max    FF      185.7    176.8   185.7    -8.9            +0.0
ahb_hrdata[0]     min    FF      161.1    169.6   161.1    +8.5            +0.0
tx_out0_iq[0]     max    FF      463.5    441.7   463.8    -21.8           +0.3
tx_out0_iq[0]     min    FF      402.2    423.2   402.0    +21.0           -0.2
fbsw_sel[0]       max    FF      453.9    432.5   454.1    -21.4           +0.2
fbsw_sel[0]       min    FF      393.2    413.7   393.1    +20.5           -0.1
================  =====  ======  =======  ======  =======  ==============  =================

The setup and hold times at the inputs agree within 0.7 ps. The outputs of
the view as written are optimistic on both sides. The latest clock to output
is 16.9 to 40.6 ps early at SS and 8.9 to 21.8 ps at FF, and the earliest is
late by about as much. With the 5% derates on the view, the outputs agree
within 1.0 ps. Each output's gap is 5% of its clock to output, so the view's
clock-to-output arcs carry no derate, while its setup and hold arcs do.

A first comparison timed ``obs_iq`` and ``fbsw_sel`` against clk_div2 on the
netlist side and showed 157 ps (setup) and 185 ps (hold) between the sides.
The cause was the comparison, not the view. An external delay on the
propagated clk_div2 starts from that clock's source latency at the root, and
the hold figure also took a reconvergence credit of 27.7 ps. Both sides now
time these ports against clk_lane, as the view relates them.

5. Not checked
==============

The following were not checked in this run:

* the layouts behind the copy against those of the sign-off runs at 1ed31f3
  and 52a9930, which were rebuilt in other folders;
* the lane's view against its netlist, and any corner but SS and FF in the
  comparison of section 4;
* a flat read of both levels' netlists with the lane's SPEF for each lane
  instance, which the project's flat timing report does on the layouts;
* the resolved SDC in place and route, and the GDS beyond its size and pin
  labels (DRC and LVS are the sign-off's);
* the LEF in a chip floorplan, with pin access by a router;
* shift-mode timing views, which are not written.

The top's view step was run three times during this work, as its script and
the flow library that it reads changed, and gave files of the same sizes
each time. The files were not compared byte for byte.
