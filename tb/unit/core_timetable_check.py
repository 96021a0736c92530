#!/usr/bin/env python3
"""Recompute the port use of the tone timetable in sqrd_pkg.sv and fail on any collision.

Tones start on a grid of TONE_CYCLES, so two positions of one tone's timeline that use the
same port collide exactly when they are equal modulo TONE_CYCLES. Lane buffers and dot
registers are kept per slot parity, so theirs collide modulo 2 * TONE_CYCLES. The script also
checks the order of dependent events within a tone and the loop length.
"""

import argparse
import os
import re
import sys


def read_package(path):
    text = open(path).read()
    values = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(-?\d+)\s*;", text):
        values[name] = int(value)
    for name, body in re.findall(r"localparam\s+int\s+(\w+)\s*\[\s*\d+\s*\]\s*=\s*'\{([^}]*)\}\s*;", text):
        values[name] = [int(item) for item in body.split(",")]
    return values


def timeline(p):
    """Events of one tone: (port, first, last) with first..last the positions held."""
    events = []

    def hold(port, first, last=None):
        events.append((port, first, first if last is None else last))

    # LOADER
    for beat in range(8):
        hold("input read", beat)
        hold("bank write", p["LOAD_WRITE_AT"] + beat)
    hold("norm port", p["LOAD_NORM_AT"])

    # STEPS
    write_lat = p["LANE_WRITE_LAT"]
    for k in range(4):
        start = p["LOOP_AT"][k]
        hold("reflector start", start, start + p["REFL_SPACING"] - 1)
        for i in range(p["PIVOT_BANK_READS"]):
            hold("bank read", start + p["REFL_PRD_FIRST"] + i)
        hold("bank write", start + p["REFL_RKK_AT"])
        for kind in ("H", "E"):
            dot = p[kind + "_DOT_AT"][k]
            update = p[kind + "_UPDATE_AT"][k]
            if dot >= 0:
                for m in range(4):
                    hold("bank read", dot + m)
                    hold("lane dot multiplier", dot + m + p["LANE_DOT_MUL"])
                hold(kind + " buffer", dot + p["BANK_RD_LAT"] + 1, update + 3 + 3)
                hold(kind + " dot register", dot + 3 + p["LANE_DOT_LAT"], update + 4)
            elif kind == "E" and update >= 0:
                hold("E dot register", p["E_FIRST_AT"] + 1, update + 4)
            if update >= 0:
                for m in range(5):
                    hold("lane update multiplier", update + m + p["LANE_UPD_MUL"])
                    hold("bank write", update + write_lat + m)
            if kind == "H" and update >= 0:
                hold("norm port", update + 4 + write_lat + p["LANE_NORM_LAT"])

    # UNLOADER
    r_at = p["UNLOAD_R_AT"]
    q_at = p["UNLOAD_Q_AT"]
    out = p["UNLOAD_OUT_LAT"]
    for offset in (0, 3, 6, 7):
        hold("bank read", r_at + offset)
    for offset in (0, 2, 4, 6):
        hold("bank read", q_at + offset)
    hold("R output write", r_at + out, r_at + out + 7)
    hold("Q output write", q_at + out, q_at + out + 7)
    hold("unloader rounding", r_at + out, r_at + out + 7)
    hold("unloader rounding", q_at + out, q_at + out + 7)
    return events


def collisions(p, events):
    period = p["TONE_CYCLES"]
    owner = {}
    found = []
    for port, first, last in events:
        modulus = 2 * period if ("buffer" in port or "dot register" in port) else period
        for position in range(first, last + 1):
            key = (port, position % modulus)
            if key in owner:
                found.append("%s: positions %d and %d share residue %d" % (port, owner[key], position, key[1]))
            else:
                owner[key] = position
    return found


def order_faults(p):
    faults = []

    def need(condition, text):
        if not condition:
            faults.append(text)

    period = p["TONE_CYCLES"]
    loop_at = p["LOOP_AT"]
    h_dot = p["H_DOT_AT"]
    e_dot = p["E_DOT_AT"]
    h_upd = p["H_UPDATE_AT"]
    e_upd = p["E_UPDATE_AT"]
    write_lat = p["LANE_WRITE_LAT"]
    vw_at = p["REFL_VW_AT"]

    need(loop_at[0] > p["LOAD_NORM_AT"], "loop 0 starts before the initial norms")
    need(loop_at[0] + p["REFL_PRD_FIRST"] > p["LOAD_WRITE_AT"] + 7, "pivot read of step 0 before the load")
    for k in range(4):
        first_job = h_dot[k] if h_dot[k] >= 0 else e_dot[k]
        need(first_job >= loop_at[k] + vw_at, "step %d: job before v and w" % k)
        if h_dot[k] >= 0:
            need(h_upd[k] >= h_dot[k] + 3 + p["LANE_DOT_LAT"], "step %d: H update before its dot product" % k)
        if e_dot[k] >= 0:
            need(e_dot[k] >= first_job + (4 if h_dot[k] >= 0 else 0), "step %d: E dot reads before H" % k)
            need(e_upd[k] >= e_dot[k] + 3 + p["LANE_DOT_LAT"], "step %d: E update before its dot product" % k)
        if h_upd[k] >= 0:
            need(e_upd[k] >= h_upd[k] + 5, "step %d: E update ahead of H update" % k)
        if k == 0:
            need(e_dot[0] < 0 and p["E_FIRST_AT"] >= loop_at[0] + vw_at and p["E_FIRST_AT"] < e_upd[0],
                 "step 0: E dot product not from v")
        if k < 3:
            last_h_write = h_upd[k] + 4 + write_lat
            norm = last_h_write + p["LANE_NORM_LAT"]
            next_first = h_dot[k + 1] if h_dot[k + 1] >= 0 else e_dot[k + 1]
            need(norm < loop_at[k + 1], "step %d: loop %d starts before the norms" % (k, k + 1))
            need(next_first - last_h_write <= p["LOOP_CYCLES"],
                 "loop %d: %d cycles from the last H write to the next job" % (k, next_first - last_h_write))
            need(e_upd[k] + 4 <= loop_at[k + 1], "step %d: an update runs into loop %d, which replaces v and w" % (k, k + 1))
            need(loop_at[k + 1] + p["REFL_PRD_FIRST"] > last_h_write, "step %d: pivot read before the H writes" % k)
            for kind, dot, upd in (("H", h_dot, h_upd), ("E", e_dot, e_upd)):
                if dot[k + 1] >= 0 and upd[k] >= 0:
                    need(dot[k + 1] > upd[k] + 4 + write_lat, "step %d: %s read before the writes of step %d" % (k + 1, kind, k))

    r_at = p["UNLOAD_R_AT"]
    q_at = p["UNLOAD_Q_AT"]
    need(r_at > loop_at[3] + p["REFL_RKK_AT"], "R read before R(3,3)")
    need(r_at > h_upd[2] + 4 + write_lat, "R read before the last H writes")
    need(q_at > e_upd[3] + 4 + write_lat, "Q read before the last E writes")
    need(q_at + 6 + p["UNLOAD_OUT_LAT"] + 1 - r_at < period, "unloader busy longer than a tone period")
    need(p["TONE_LENGTH"] == q_at + 6 + p["UNLOAD_OUT_LAT"] + 2, "TONE_LENGTH is not the last position plus one")
    need(p["TONE_LENGTH"] <= 4 * period, "a slot is reused before its tone has left")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl", "sqrd_pkg.sv")
    parser.add_argument("package", nargs="?", default=default)
    args = parser.parse_args()

    p = read_package(args.package)
    events = timeline(p)
    faults = collisions(p, events) + order_faults(p)

    usage = {}
    for port, first, last in events:
        usage[port] = usage.get(port, 0) + last - first + 1
    print("TONE_CYCLES %d, tone length %d" % (p["TONE_CYCLES"], p["TONE_LENGTH"]))
    for port in sorted(usage):
        print("  %-20s %3d of %d" % (port, usage[port], p["TONE_CYCLES"] * (2 if ("buffer" in port or "dot register" in port) else 1)))
    loops = [(p["H_DOT_AT"][k + 1] if p["H_DOT_AT"][k + 1] >= 0 else p["E_DOT_AT"][k + 1])
             - (p["H_UPDATE_AT"][k] + 4 + p["LANE_WRITE_LAT"]) for k in range(3)]
    print("  loops %s cycles" % ", ".join(str(loop) for loop in loops))
    for fault in faults:
        print("FAIL " + fault)
    if faults:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
