#!/usr/bin/env python3
"""Recompute the port use of the tone timetable in sqrd_pkg.sv and fail on any collision.

Tones start on a grid of TONE_CYCLES, so two positions of one tone's timeline that use the
same port collide exactly when they are equal modulo TONE_CYCLES. A register kept in several
sets by slot parity collides modulo TONE_CYCLES times its number of sets, which the script
reads from the RTL beside the package, as it does the v and w sets, the step 1 E re-read and
the scheduler's slot age. The script also checks the order of dependent events within a tone
and the loop length.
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
    values["VW_SET"] = [vw_set(text, step) for step in range(4)]
    return values


class UnreadRtl(Exception):
    pass


def find(text, pattern, what):
    match = re.search(pattern, text, re.S)
    if not match:
        raise UnreadRtl(what)
    return match


def last_before(text, anchor, pattern, what):
    """The last match of pattern ahead of the first match of anchor."""
    end = find(text, anchor, what).start()
    matches = list(re.finditer(pattern, text[:end], re.S))
    if not matches:
        raise UnreadRtl(what)
    return matches[-1]


def evaluate(expression, p):
    expression = re.sub(r"\d+'d(\d+)", r"\1", expression).replace("/", "//")
    return eval(expression, {"__builtins__": {}}, dict(p))


def vw_set(text, step):
    body = find(text, r"function\s+automatic\s+logic\s*\[[^]]*\]\s*vw_set\s*\(.*?\);(.*?)endfunction",
                "vw_set in sqrd_pkg.sv").group(1)
    expression = find(body, r"return\s+(.*?);", "the return of vw_set").group(1)
    ternary = re.fullmatch(r"\((.*)\)\s*\?\s*(.*?)\s*:\s*(.*)", expression.strip())
    if ternary:
        expression = "(%s) if (%s) else (%s)" % (ternary.group(2), ternary.group(1), ternary.group(3))
    return evaluate(expression, {"step": step})


def sets(declaration, words):
    """Number of register sets of an unpacked array of words."""
    count = 1
    for size in re.findall(r"\[(\d+)\]", declaration):
        count *= int(size)
    return count // words


def read_rtl(folder, p):
    """Structure constants that live in the units rather than in the package."""

    def text(name):
        return open(os.path.join(folder, name)).read()

    lane = text("lane.sv")
    scheduler = text("scheduler.sv")
    reflector = text("reflector.sv")

    # LANE
    p["H_BUFFER_SETS"] = sets(find(lane, r"logic\s*\[63:0\]\s*h_buffer\s*((?:\[\d+\])+)", "h_buffer").group(1), 4)
    p["E_BUFFER_SETS"] = sets(find(lane, r"logic\s*\[63:0\]\s*e_buffer\s*((?:\[\d+\])+)", "e_buffer").group(1), 4)
    p["DOT_SETS"] = sets(find(lane, r"logic\s+signed\s*\[\d+:0\]\s*dot_re\s*((?:\[\d+\])+)", "dot_re").group(1), 2)
    load = last_before(lane, r"\bo_re\s*<=", r"if\s*\(([^\n]*)\)\s*begin", "the load of o_re").group(1)
    operand = re.search(r"upd_m\s*==\s*\d+'d(\d+)", load)
    p["OPERAND_LOAD_M"] = int(operand.group(1)) if operand else None
    p["REREAD_AT"] = int(find(lane, r"assign\s+reread\s*=\s*upd_on\[(\d+)\]", "the re-read request").group(1))
    p["REREAD_USE"] = int(find(lane, r"if\s*\(upd_reread_d\[(\d+)\]\)\s*begin\s*column_word\s*=\s*rd_data",
                               "the re-read word").group(1))
    p["BUFFER_READ_AT"] = int(find(lane, r"e_buffer\[upd_m_d\[(\d+)\]", "the E buffer read").group(1))

    # SCHEDULER
    reread = find(scheduler, r"upd_reread\s*<=\s*ahead\.upd_kind\s*&&\s*\(ahead\.upd_step\s*==\s*\d+'d(\d+)\)",
                  "upd_reread")
    p["REREAD_STEPS"] = [int(reread.group(1))]
    dropped = find(scheduler, r"dot_keep\s*<=\s*!\(ahead\.dot_kind\s*&&\s*\(ahead\.dot_step\s*==\s*\d+'d(\d+)\)\)",
                   "dot_keep")
    p["E_DROP_STEPS"] = [int(dropped.group(1))]
    p["FIRST_V_SET"] = int(find(scheduler, r"first_v_re\[j\]\s*<=\s*v_re\[(\d+)\]", "first v").group(1))
    p["AGE_BITS"] = int(find(scheduler, r"logic\s*\[3:0\]\[(\d+):0\]\s*age\s*;", "age").group(1)) + 1
    start = find(scheduler, r"assign\s+start_now\s*=\s*\(phase\s*==\s*(\d+)'\(([^()]*)\)\)", "start_now")
    p["START_PHASE"] = evaluate(start.group(2), p) % (1 << int(start.group(1)))
    step = last_before(scheduler, r"age\[s\]\s*<=\s*age\[s\]\s*\+", r"phase\s*==\s*(\d+)'\(([^()]*)\)",
                       "the age count")
    p["AGE_STEP_PHASE"] = evaluate(step.group(2), p) % (1 << int(step.group(1)))
    end = find(scheduler, r"\(age\[s\]\s*==\s*(\d+)'\((.*?)\)\)\s*&&\s*\(phase\s*==\s*(\d+)'\((.*?)\)\)\)\s*begin"
               r"\s*slot_active\[s\]\s*<=\s*1'b0", "the slot end")
    p["END_AGE"] = evaluate(end.group(2), p) % (1 << int(end.group(1)))
    p["END_PHASE"] = evaluate(end.group(4), p) % (1 << int(end.group(3)))

    # REFLECTOR
    p["VW_SETS"] = int(find(reflector, r"logic\s*\[(\d+):0\]\[4:1\]\[17:0\]\s*v_re_q", "v_re_q").group(1)) + 1
    p["W_FIRST_AT"] = int(last_before(reflector, r"w_first_re_q\[", r"live\[(\d+)\]", "the w(0) write").group(1))
    return p


def norm_writes(p):
    """Position of the norm write ahead of each loop."""
    write_lat = p["LANE_WRITE_LAT"]
    return [p["LOAD_NORM_AT"]] + [p["H_UPDATE_AT"][k] + 4 + write_lat + p["LANE_NORM_LAT"] for k in range(3)]


def vw_reads(p, k):
    """Positions where v or w of step k is read. Both pass a scheduler and a lane register before
    the multiplier, so they are read two cycles ahead of it."""
    reads = []
    for kind in ("H", "E"):
        dot = p[kind + "_DOT_AT"][k]
        update = p[kind + "_UPDATE_AT"][k]
        if dot >= 0:
            reads += [dot + p["LANE_DOT_MUL"] - 2 + m for m in range(4)]
        if update >= 0:
            reads += [update + p["LANE_UPD_MUL"] - 2 + m for m in range(5)]
    if k == 0:
        reads.append(p["E_FIRST_AT"] - 1)
    return reads


def modulus(p, port):
    period = p["TONE_CYCLES"]
    if port == "H buffer":
        return period * p["H_BUFFER_SETS"]
    if port.startswith("E buffer"):
        return period * p["E_BUFFER_SETS"]
    if "dot register" in port:
        return period * p["DOT_SETS"]
    return period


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
    operand_load = 4 if p["OPERAND_LOAD_M"] is None else p["OPERAND_LOAD_M"]
    for k in range(4):
        start = p["LOOP_AT"][k]
        hold("reflector start", start, start + p["REFL_SPACING"] - 1)
        hold("norm register", norm_writes(p)[k] + 1, start)
        hold("v and w set %d" % p["VW_SET"][k], start + p["W_FIRST_AT"], max(vw_reads(p, k)))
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
                if kind == "H":
                    hold("H buffer", dot + p["BANK_RD_LAT"] + 1, update + 3 + 3)
                elif k not in p["E_DROP_STEPS"]:
                    for m in range(4):
                        hold("E buffer word %d" % m, dot + p["BANK_RD_LAT"] + 1 + m, update + p["BUFFER_READ_AT"] + m)
                hold(kind + " dot register", dot + 3 + p["LANE_DOT_LAT"], update + operand_load)
            elif kind == "E" and update >= 0:
                hold("E dot register", p["E_FIRST_AT"] + 1, update + operand_load)
            if kind == "E" and k in p["REREAD_STEPS"] and update >= 0:
                for m in range(4):
                    hold("bank read", update + p["REREAD_AT"] + m)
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
    owner = {}
    found = []
    for port, first, last in events:
        for position in range(first, last + 1):
            key = (port, position % modulus(p, port))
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
            need(loop_at[k + 1] + p["REFL_PRD_FIRST"] > last_h_write, "step %d: pivot read before the H writes" % k)
            for kind, dot, upd in (("H", h_dot, h_upd), ("E", e_dot, e_upd)):
                if dot[k + 1] >= 0 and upd[k] >= 0:
                    need(dot[k + 1] > upd[k] + 4 + write_lat, "step %d: %s read before the writes of step %d" % (k + 1, kind, k))

    # NORMS
    # The reflector keeps one set of norms, so each loop's norms land in the cycle before it.
    for k, write in enumerate(norm_writes(p)):
        need(write == loop_at[k] - 1, "loop %d: norms written at %d, not one cycle before its start %d"
             % (k, write, loop_at[k]))

    # V AND W SETS
    for k in range(4):
        need(0 <= p["VW_SET"][k] < p["VW_SETS"], "step %d: v and w set %d, the reflector has %d"
             % (k, p["VW_SET"][k], p["VW_SETS"]))
    need(p["VW_SET"][0] == p["FIRST_V_SET"], "step 0 E dot products take v from set %d, step 0 writes set %d"
         % (p["FIRST_V_SET"], p["VW_SET"][0]))
    need(p["W_FIRST_AT"] < vw_at, "w(0) written at S+%d, after v and w are handed over" % p["W_FIRST_AT"])

    # E RE-READ
    for k in p["E_DROP_STEPS"]:
        need(e_dot[k] < 0 or k in p["REREAD_STEPS"], "step %d: E column neither kept nor read again" % k)
    for k in p["REREAD_STEPS"]:
        need(e_upd[k] >= 0 and e_dot[k] >= 0, "step %d: E re-read without an E job" % k)
    need(p["REREAD_AT"] + p["BANK_RD_LAT"] == p["REREAD_USE"] == p["BUFFER_READ_AT"],
         "E re-read at u+%d returns at u+%d, the update takes its word at u+%d"
         % (p["REREAD_AT"], p["REREAD_AT"] + p["BANK_RD_LAT"], p["REREAD_USE"]))
    need(p["REREAD_AT"] <= write_lat, "E re-read of a word after the update has written it")

    # SLOT AGE
    # The scheduler keeps a slot's age in whole tone periods, so position = phase + age * TONE_CYCLES
    # must hold from the start to the last position.
    phase = p["START_PHASE"]
    age = 0
    life = None
    for position in range(-1, max(p["TONE_LENGTH"], period << p["AGE_BITS"]) + period):
        if position >= 0:
            if phase + period * age != position:
                faults.append("slot age: position %d at phase %d and age %d" % (position, phase, age))
                break
            if age == p["END_AGE"] and phase == p["END_PHASE"]:
                life = position + 1
                break
            if phase == p["AGE_STEP_PHASE"]:
                age = (age + 1) % (1 << p["AGE_BITS"])
        phase = (phase + 1) % period
    need(life is not None, "slot age: the slot never reaches age %d, phase %d" % (p["END_AGE"], p["END_PHASE"]))
    need(life is None or life == p["TONE_LENGTH"], "slot age: the slot ends after %s cycles at age %d, phase %d, not after %d"
         % (life, p["END_AGE"], p["END_PHASE"], p["TONE_LENGTH"]))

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

    try:
        p = read_rtl(os.path.dirname(os.path.abspath(args.package)), read_package(args.package))
    except UnreadRtl as missing:
        print("FAIL cannot read %s from the RTL" % missing)
        sys.exit(1)
    events = timeline(p)
    faults = collisions(p, events) + order_faults(p)

    usage = {}
    for port, first, last in events:
        usage[port] = usage.get(port, 0) + last - first + 1
    print("TONE_CYCLES %d, tone length %d" % (p["TONE_CYCLES"], p["TONE_LENGTH"]))
    for port in sorted(usage):
        print("  %-22s %3d of %d" % (port, usage[port], modulus(p, port)))
    loops = [(p["H_DOT_AT"][k + 1] if p["H_DOT_AT"][k + 1] >= 0 else p["E_DOT_AT"][k + 1])
             - (p["H_UPDATE_AT"][k] + 4 + p["LANE_WRITE_LAT"]) for k in range(3)]
    print("  loops %s cycles" % ", ".join(str(loop) for loop in loops))
    print("  v and w sets by step %s, slot ends at age %d" % (p["VW_SET"], p["END_AGE"]))
    for fault in faults:
        print("FAIL " + fault)
    if faults:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
