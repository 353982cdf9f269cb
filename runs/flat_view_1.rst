==================================================
Lane view against flat timing on the sample inputs
==================================================

1. Run
======

The path from ``tx_in0_iq[31]`` to ``u_lane0/sample_in[31]`` was timed
twice on the layouts of commit 52a9930, in shift mode at FF: flat across
both levels (``scripts/flat_timing.tcl``, both netlists with their SPEF
files by instance), and in the top's sign-off, which times the lane through
its Liberty view. Flat timing read -3.9 ps of hold, the sign-off +12.0 ps.
The two reports were read stage by stage.

2. Findings
===========

The lane view's arc agrees with the flat path. The sign-off applies a hold
time of 115.3 ps at the lane's clock pin. Flat timing gives 152.7 ps of clock
from that pin to the register, 43.9 ps of data from the data pin to D and a
register hold time of 6.3 ps, which make 115.1 ps, within the 0.2 ps that
the view's table interpolation explains.

The 15.9 ps between the two readings come from outside the lane:

- 11.1 ps from the port budget's reference. The budget counts from the
  mean clock arrival at the registers, through a reference register that
  the sign-off's SDC script picks. Behind the view the lane's registers are
  hidden, and the top's sign-off picked ``u_capture.square_sum[22]`` at
  259.3 ps. Flat timing, which sees every register of both levels, picked
  an AHB register at 248.2 ps.
- 4.8 ps from the load at the lane pin. The last hold buffer before the pin
  took 16.4 ps against the view's pin capacitance and 11.6 ps in flat
  timing, which annotates the boundary nets only in part (542 drivers
  unannotated, 327 of them in part).

3. Fix
======

Integration will time sixteen engines through views written the same way,
so the view's arcs stay as they are and the margin goes where the path is
repaired:

- The lane repairs hold to 15 ps (5 ps before), on its input paths too, so
  every view written from it carries the delay (commit f685f88).
- The top's ECO stage reads the constraints after extraction, so that its
  port budgets count from the reference register that the sign-off picks
  (commit f685f88). Its hold readings now lie within 4.1 ps of the
  sign-off's (runs/top_signoff_3.rst).
- The top's clock delays are tuned in an order that keeps every register
  near the common target, so that the reference registers of the two
  readings lie close together (runs/top_cts_2.rst).

4. Results
==========

Flat timing on the layouts of efffdec read hold at FF in shift as +14.6 ps,
and +18.2 ps as the worst path across a lane boundary. The sample inputs
are no longer first in that list (runs/top_signoff_3.rst).

5. Not checked
==============

Whether the flat reading or the view's load is the truer one at the lane pin
was not settled, because the partly annotated boundary nets make flat
timing the more pessimistic on hold there. The reference register that each
reading picks is the choice of the sign-off's SDC script and was read, not
changed.
