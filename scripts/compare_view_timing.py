#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_view_timing.py : top netlist against its Liberty view, port paths
# ----------------------------------------------------------------------------
import argparse
import os

from check_handoff import Session, run_sessions, timer
from report_files import Report, Unreadable, conclude

# Port and check: setup and hold at inputs, latest and earliest output.
PATHS = ["tx_in0_iq[0] setup", "tx_in0_iq[0] hold", "tx_in_sync setup", "tx_in_sync hold",
         "obs_iq[0] setup", "obs_iq[0] hold", "ahb_hwdata[0] setup", "ahb_hwdata[0] hold",
         "ahb_hrdata[0] max", "ahb_hrdata[0] min", "tx_out0_iq[0] max", "tx_out0_iq[0] min",
         "fbsw_sel[0] max", "fbsw_sel[0] min"]


def judge(report, arguments):
    sessions = []
    for corner in arguments.corners:
        common = {"HANDOFF_DESIGN": arguments.design, "HANDOFF_CORNER": corner, "HANDOFF_PATHS": " ".join(PATHS)}
        sessions.append(Session(f"netlist {corner}", timer(arguments, "handoff_timing.tcl"),
                                dict(common, HANDOFF_SIDE="netlist", HANDOFF_LIBS=arguments.libs,
                                     HANDOFF_NETLIST=arguments.netlist,
                                     HANDOFF_SPEF=arguments.spef.replace("CORNER", corner)),
                                os.path.join(arguments.work, f"netlist.{corner}.log")))
        for side in ("view", "derated"):
            sessions.append(Session(f"{side} {corner}", timer(arguments, "handoff_timing.tcl"),
                                    dict(common, HANDOFF_SIDE=side, HANDOFF_LIBS=arguments.view,
                                         HANDOFF_WRAPPER=os.path.join(arguments.work,
                                                                      f"{arguments.design}_view.{side}.{corner}.v")),
                                    os.path.join(arguments.work, f"{side}.{corner}.log")))
    figures = {}
    for session in run_sessions(sessions, arguments.jobs):
        if session.problem:
            raise Unreadable(session.problem)
        for fact in session.facts:
            if fact == ["end"]:
                continue
            if len(fact) != 5 or fact[0] != "path":
                raise Unreadable(f"{session.name}: unparsed line 'handoff: {' '.join(fact)}'")
            port, check, value, clock = fact[1:]
            figures[(session.name, port, check)] = (float(value), clock)

    report.line("netlist", f"{arguments.netlist} with {arguments.spef}, lanes by their views")
    report.line("view", arguments.view)
    report.line("figure", "input: setup or hold time at the port; output: clock to output; in ps")
    report.line("derated", "the view timed with the function mode's 5% derates, as the netlist is")
    report.item(f"{'port':<16} {'check':<6} {'corner':<6} {'netlist':>9} {'view':>9} {'derated':>9} "
                f"{'view - netlist':>15} {'derated - netlist':>18}")
    for corner in arguments.corners:
        for path in PATHS:
            port, check = path.split()
            values = [figures.get((f"{side} {corner}", port, check)) for side in ("netlist", "view", "derated")]
            if None in values:
                raise Unreadable(f"no {check} figure of {port} at {corner}")
            netlist, view, derated = (value for value, clock in values)
            report.item(f"{port:<16} {check:<6} {corner:<6} {netlist:>9.1f} {view:>9.1f} {derated:>9.1f} "
                        f"{view - netlist:>+15.1f} {derated - netlist:>+18.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="dpd_top")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="CORNER stands for the corner")
    parser.add_argument("--libs", required=True, help="Liberty of the netlist's cells and blocks, CORNER as above")
    parser.add_argument("--view", required=True, help="the block's own Liberty, CORNER as above")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    conclude(Report(f"port timing, {arguments.design} netlist against its Liberty view", arguments.report),
             judge, arguments)


if __name__ == "__main__":
    main()
