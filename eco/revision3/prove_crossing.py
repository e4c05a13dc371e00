#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
SOURCES = ["dpe_sync2.sv", "dpe_rst_sync.sv", "dpe_core_rst.sv", "dpe_clk_gate.sv", "dpe_csr.sv", "dpe_csr_core.sv"]
HARNESS = [os.path.join(HERE, "proof", "clock_gate.sv"), os.path.join(HERE, "proof", "domains.sv")]

# property groups of crossing.sv, by its CHECK parameter
PROPERTIES = {"hold": 1, "once": 2, "status": 3, "table": 4, "lost": 5, "repeat": 6}
COVER = 7
ROUNDS = 18
COVER_DEPTH = 60

# revision 3's acknowledge given its core reset back
MUTANT_OLD = """  always_ff @(posedge clk) begin
    cross_ack <= request && (cross_ack || acknowledge);
  end
"""
MUTANT_NEW = """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_ack <= 1'b0;
    end else begin
      cross_ack <= request && (cross_ack || acknowledge);
    end
  end
"""

COLUMNS = ["core_clk", "reg_clk", "core_rst_n", "rst_n", "reg_rst_n", "cross_req", "cross_ack", "cross_rdata",
           "csr_ack", "csr_rdata"]
WORDS = {"cross_rdata", "csr_rdata"}


def mutant(rtl, folder):
    os.makedirs(folder, exist_ok=True)
    for name in SOURCES:
        shutil.copy(os.path.join(rtl, name), folder)
    path = os.path.join(folder, "dpe_csr_core.sv")
    text = open(path).read()
    if text.count(MUTANT_OLD) != 1:
        raise SystemExit(f"{path}: the acknowledge register of revision 3 is not there to mutate")
    open(path, "w").write(text.replace(MUTANT_OLD, MUTANT_NEW))
    return folder


def job(rtl, seconds, core_per_reg, rounds):
    sources = " ".join([os.path.join(rtl, name) for name in SOURCES] + HARNESS)
    lines = ["[tasks]", *PROPERTIES, "cover", "",
             "[options]", "~cover: mode prove", "cover: mode cover", f"cover: depth {COVER_DEPTH}",
             "multiclock on", f"timeout {seconds}", "",
             "[engines]", "~cover: abc pdr", "cover: smtbmc yices", "",
             "[script]", f"read_slang --top crossing_domains {sources}",
             f"read_verilog -formal -sv {os.path.join(HERE, 'crossing.sv')}",
             *[f"{name}: chparam -set CHECK {check} crossing" for name, check in PROPERTIES.items()],
             f"cover: chparam -set CHECK {COVER} crossing",
             f"chparam -set ROUNDS {rounds} -set CORE_PER_REG {core_per_reg} crossing",
             "prep -top crossing", ""]
    return "\n".join(lines)


def read_vcd(path):
    """Values of the harness's own signals at each step."""
    codes = {}
    scope = []
    values = {}
    steps = []
    changed = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and scope == ["crossing"]:
            codes.setdefault(words[3], words[4])
        elif words[0].startswith("#"):
            # sby marks each step at a multiple of 10 and the clock event between
            if int(words[0][1:]) % 10 == 0 and values:
                steps.append(dict(values))
                changed = False
        elif words[0][0] == "b" and len(words) == 2:
            if words[1] in codes:
                values[codes[words[1]]] = int(words[0][1:].replace("x", "0").replace("z", "0"), 2)
                changed = True
        elif words[0][0] in "01xz" and len(words) == 1:
            if words[0][1:] in codes:
                values[codes[words[0][1:]]] = 1 if words[0][0] == "1" else 0
                changed = True
    if changed:
        steps.append(dict(values))
    return steps


def events(steps):
    notes = []
    for index, step in enumerate(steps):
        last = steps[index - 1] if index else step
        note = []
        if step["core_clk"] and not last["core_clk"]:
            note.append("core edge")
        if step["reg_clk"] and not last["reg_clk"]:
            note.append("reg edge")
        if step["cross_req"] != last["cross_req"]:
            note.append("cross_req " + ("rises" if step["cross_req"] else "falls"))
        if step["cross_ack"] != last["cross_ack"]:
            note.append("cross_ack " + ("rises" if step["cross_ack"] else "falls"))
        if step["rst_n"] != last["rst_n"]:
            note.append("core reset " + ("ends" if step["rst_n"] else "begins"))
        if step["cross_rdata"] != last["cross_rdata"]:
            note.append("cross_rdata changes")
        if step["csr_ack"] and not last["csr_ack"]:
            note.append("csr_ack")
        notes.append(", ".join(note))
    return notes


def listing(steps, first=0):
    widths = {name: 8 if name in WORDS else max(len(name), 1) for name in COLUMNS}
    head = "step  " + "  ".join(name.rjust(widths[name]) for name in COLUMNS) + "  events"
    lines = [head]
    notes = events(steps)
    for index in range(first, len(steps)):
        step = steps[index]
        cells = [(f"{step[name]:08x}" if name in WORDS else str(step[name])).rjust(widths[name]) for name in COLUMNS]
        lines.append(f"{index:4d}  " + "  ".join(cells) + ("  " + notes[index] if notes[index] else ""))
    return "\n".join(lines) + "\n"


def review_case(steps):
    """The start of the launch if the trace is design review D4's case, else None: a STATUS read whose
    acknowledge falls as a core reset begins, cross_rdata reloaded with cross_req still high, and csr_rdata other
    than the word that stood at the acknowledge."""
    end = len(steps) - 1
    if not steps[end]["csr_ack"] or steps[end]["cross_write"] or steps[end]["csr_addr"] != 0x0002:
        return None
    start = max((index for index in range(1, end + 1) if steps[index]["cross_req"] and not steps[index - 1]["cross_req"]),
                default=None)
    if start is None:
        return None
    rise = next((index for index in range(start + 1, end) if steps[index]["cross_ack"]
                 and not steps[index - 1]["cross_ack"]), None)
    if rise is None:
        return None
    word = steps[rise]["cross_rdata"]
    cut = next((index for index in range(rise + 1, end) if not steps[index]["cross_ack"] and steps[index]["cross_req"]
                and not steps[index]["rst_n"] and steps[index - 1]["rst_n"]), None)
    if cut is None:
        return None
    reload = next((index for index in range(cut + 1, end) if steps[index]["cross_req"]
                   and steps[index]["cross_rdata"] != word), None)
    if reload is None or steps[end]["csr_rdata"] == word:
        return None
    return start


def read(path):
    return open(path).read() if os.path.isfile(path) else ""


def frames(log):
    found = [int(number) for number in re.findall(r"^\s*(\d+) :", log, re.M)]
    return max(found, default=0)


def main():
    parser = argparse.ArgumentParser(description="proof of the register crossing across both resets")
    parser.add_argument("--rtl", required=True, type=os.path.abspath, help="folder of the RTL")
    parser.add_argument("--out", required=True, type=os.path.abspath)
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--mutant", action="store_true", help="revision 3 with cross_ack reset by the core reset")
    parser.add_argument("--seconds", type=int, default=300, help="limit of each property")
    parser.add_argument("--core-per-reg", type=int, default=1, choices=range(0, 8),
                        help="fewest core_clk edges from one reg_clk edge to the next")
    parser.add_argument("--rounds", type=int, default=ROUNDS, choices=range(1, 32),
                        help="rounds of both clocks within which an access is acknowledged")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        if name == "mutant" or name.startswith("crossing_"):
            shutil.rmtree(os.path.join(args.out, name))
        elif name.endswith((".vcd", ".txt")):
            os.remove(os.path.join(args.out, name))
    rtl = mutant(args.rtl, os.path.join(args.out, "mutant")) if args.mutant else args.rtl
    for name in SOURCES:
        if not os.path.isfile(os.path.join(rtl, name)):
            raise SystemExit(f"{rtl}: no {name}")

    open(os.path.join(args.out, "crossing.sby"), "w").write(job(rtl, args.seconds, args.core_per_reg, args.rounds))
    start = time.time()
    with open(os.path.join(args.out, "sby.log"), "w") as log:
        subprocess.run(["sby", "-f", "-j", str(len(PROPERTIES) + 1), "crossing.sby"], cwd=args.out, stdout=log,
                       stderr=subprocess.STDOUT)

    outcome = {}
    steps_at = {}
    deepest = 0
    for name in list(PROPERTIES) + ["cover"]:
        folder = os.path.join(args.out, f"crossing_{name}")
        status = read(os.path.join(folder, "status")).split()
        status = status[0] if status else "ERROR"
        step = re.search(r"(?:failed assertion|reached cover statement) .* step (\d+)",
                         read(os.path.join(folder, "logfile.txt")))
        step = int(step.group(1)) if step else None
        depth = frames(read(os.path.join(folder, "engine_0", "logfile.txt")))
        if name != "cover":
            deepest = max(deepest, depth)
        outcome[name] = status
        steps_at[name] = step
        print(f"  {name:7s} {status:8s} " + (f"step {step}" if step is not None else f"frame {depth}"))
        trace = os.path.join(folder, "engine_0", "trace0.vcd" if name == "cover" else "trace.vcd")
        if os.path.isfile(trace):
            shutil.copy(trace, os.path.join(args.out, f"{name}.vcd"))
            open(os.path.join(args.out, f"{name}.txt"), "w").write(listing(read_vcd(trace)))

    case = None
    if outcome["status"] == "FAIL" and os.path.isfile(os.path.join(args.out, "status.vcd")):
        steps = read_vcd(os.path.join(args.out, "status.vcd"))
        case = review_case(steps)
        print(f"counterexample of status ({os.path.join(args.out, 'status.vcd')}), "
              + ("design review D4's case:" if case is not None else "not design review D4's case:"))
        sys.stdout.write(listing(steps, max(0, (case if case is not None else len(steps) - 20) - 2)))

    proved = [name for name in PROPERTIES if outcome[name] == "PASS"]
    failed = [name for name in PROPERTIES if outcome[name] == "FAIL"]
    undecided = [name for name in PROPERTIES if name not in proved + failed]
    if args.expect == "pass":
        passed = len(proved) == len(PROPERTIES) and outcome["cover"] == "PASS"
        text = f"{len(proved)} of {len(PROPERTIES)} properties proved, " + (
            f"cover reached at step {steps_at['cover']}" if outcome["cover"] == "PASS" else f"cover {outcome['cover']}")
    else:
        passed = case is not None
        text = "status fails with design review D4's case" if case is not None else "no counterexample of D4's case"
        if proved:
            text += ", proved: " + " ".join(proved)
    if failed:
        text += ", failed: " + " ".join(failed)
    if undecided:
        text += ", undecided: " + " ".join(undecided)
    label = args.rtl + (" (mutant)" if args.mutant else "")
    print(f"{'PASS' if passed else 'FAIL'} crossing {label}: {text} (abc pdr up to frame {deepest}, "
          f"{time.time() - start:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
