#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
from pathlib import Path

from common import PDK_ROOT, PHYSICAL_ONLY, ROOT, Failure, finish, need

SRAM_MODEL = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
CELL_MODELS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
TOP = "dpe_timing_tb"
SCOPE = TOP + ".dut"

# build folder, core_clk period and revision of each configuration
CONFIGS = {
    "dpe": ("build/dpe", 12.5, 1),
    "dpe_eco": ("build/dpe_eco", 12.5, 1),
    "dpe_fix": ("build/dpe_fix", 12.5, 2),
    "dpe_rev4": ("build/dpe_rev4", 12.5, 4),
    "dpe_100": ("build/dpe_100", 10.0, 4),
    "dpe_compact": ("build/dpe_compact", 12.5, 4),
}
CORNERS = {"slow": ("ss_100C_1v60", "max"), "fast": ("ff_n40C_1v95", "min")}
TESTS = ["resets", "registers", "stream", "revision", "read_reset", "table_meet", "scan"]
# from revision 3 on a crossing access keeps its acknowledge through a core reset, which the crossing test checks
REVISION3_TESTS = TESTS[:-1] + ["crossing"] + TESTS[-1:]
# the erratum run: the crossing test alone on revision 2's netlist, whose outcome is recorded, not judged
ERRATUM_CONFIG = "dpe_fix"

SDF_CELL = re.compile(r'^ \(CELL\n  \(CELLTYPE "([^"]+)"\)\n  \(INSTANCE ?([^)]*)\)', re.M)
SDF_IOPATH = re.compile(r"^\s+\(IOPATH (\S+) (\S+) (.*)\)$")
SDF_CHECK = re.compile(r"^\s+\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|PERIOD|SETUPHOLD|RECREM|SKEW|NOCHANGE) ", re.M)
NETLIST_CELL = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
TEST_LINE = re.compile(r"^TSIM TEST (\w+) (PASS|FAIL) cycles (\d+)\s*$", re.M)
SUMMARY_LINE = re.compile(r"^TSIM SUMMARY core_cycles (\d+) reg_cycles (\d+) words (\d+) reads (\d+) mismatches (\d+) "
                          r"unknowns (\d+) window (\d+)\s*$", re.M)
FIGURE_LINE = re.compile(r"^TSIM FIGURE bin_cycles ([\d.]+)\s*$", re.M)
VERDICT_LINE = re.compile(r"^TSIM (PASS|FAIL)\s*$", re.M)
RESET_LINE = re.compile(r"^TSIM RESET (core|reg) (\d+) (\d+)\s*$", re.M)
# registers without a reset or set, and the core_clk edges from the pin's rise until the core domain leaves reset
NO_RESET_CELL = re.compile(r"__e?s?dfx[tb]p_\d+$")
RELEASE_EDGES = 4
CROSSING_LINE = re.compile(r"^TSIM CROSSING tries (\d+) before (\d+) after (\d+) other (\d+) reversed (\d+) "
                           r"cycles (\d+) phases (\d+) from ([\d.]+) to ([\d.]+)\s*$", re.M)
CROSSING_READ = re.compile(r"TSIM ERROR crossing: STATUS read across a core reset at cycle (\d+), reg_clk ([\d.]+) ns "
                           r"after core_clk, returned (\w+)")

# self-test: the hold limit at the end of the worst hold path is raised by its slack and this much more
HOLD_PUSH_NS = 0.3
SELF_TEST_PERIOD_NS = 9.0
# self-test: reg_clk phases after core_clk at which revision 2's netlist gives mixed reads at ss
HAZARD_PHASES_NS = (1.75, 1.80)


def sdf_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_info(path):
    """mean clock arrivals, first stages, worst hold path and Liberty from the SDF session"""
    info = {"arrival": {}, "first_stage": {}, "hold_path": None, "liberty": None}
    for number, line in enumerate(need(path, "SDF session output").read_text().splitlines(), start=1):
        fields = line.split()
        if fields[:1] == ["arrival"] and len(fields) == 3:
            info["arrival"][fields[1]] = float(fields[2])
        elif fields[:1] == ["first_stage"] and len(fields) == 4:
            info["first_stage"][fields[1]] = (fields[2], fields[3])
        elif fields[:1] == ["hold_path"] and len(fields) == 5:
            info["hold_path"] = (float(fields[1]), fields[2], fields[3], fields[4])
        elif fields[:1] == ["liberty"] and len(fields) == 2:
            info["liberty"] = Path(fields[1])
        else:
            raise Failure(f"{path.name} line {number} is unreadable: {line[:80]}")
    if set(info["arrival"]) != {"core_clk", "reg_clk"} or not info["first_stage"] or not info["liberty"]:
        raise Failure(f"{path.name} lacks clock arrivals, first stages or the Liberty")
    return info


def read_sdf(path):
    """instances by cell type, row counts, repeated rows that differ, and empty values by kind"""
    text = need(path, "SDF").read_text()
    cells = {sdf_name(instance): celltype for celltype, instance in SDF_CELL.findall(text)}
    counts = {"cells": len(cells), "iopath": 0, "interconnect": text.count("(INTERCONNECT "),
              "checks": len(SDF_CHECK.findall(text))}
    differing, empty = [], {}
    instance, celltype, seen = "", "", {}
    for line in text.splitlines():
        if line.startswith("  (CELLTYPE "):
            celltype = line.split('"')[1]
        elif line.startswith("  (INSTANCE"):
            instance, seen = line[len("  (INSTANCE"):].strip(" )"), {}
        else:
            match = SDF_IOPATH.match(line)
            if not match:
                continue
            counts["iopath"] += 1
            key = (match.group(1), match.group(2))
            if key in seen and seen[key] != match.group(3):
                differing.append(f"{sdf_name(instance)} {key[0]} to {key[1]}")
            seen[key] = match.group(3)
            if "()" in match.group(3):
                kind = f"{celltype} {key[0]} to {key[1]}"
                empty[kind] = empty.get(kind, 0) + 1
    return cells, counts, differing, empty


def cells_with_arcs(liberty, names):
    """the cell types among names whose Liberty cell has a timing group"""
    text = need(liberty, "Liberty").read_text()
    found = set()
    for name in names:
        start = text.find(f'cell ("{name}")')
        if start < 0:
            start = text.find(f"cell ({name})")
        if start < 0:
            # physical cells that the Liberty leaves out have no arc
            if PHYSICAL_ONLY.search(name):
                continue
            raise Failure(f"cell {name} of the netlist is not in {liberty.name}")
        end = text.find("\n    cell (", start + 1)
        if re.search(r"\btiming\s*\(", text[start:end if end > 0 else len(text)]):
            found.add(name)
    return found


def check_entries(netlist, sdf_cells, liberty):
    """every netlist instance has an SDF entry, unless its cell has no timing arc; cell types without one"""
    missing = {}
    for celltype, instance in NETLIST_CELL.findall(need(netlist, "netlist").read_text()):
        name = instance[1:] if instance.startswith("\\") else instance
        if name not in sdf_cells:
            missing.setdefault(celltype, []).append(name)
        elif sdf_cells[name] != celltype:
            raise Failure(f"{name} is a {celltype} in the netlist and a {sdf_cells[name]} in the SDF")
    timed = cells_with_arcs(liberty, sorted(missing))
    if timed:
        examples = "; ".join(f"{name} ({missing[name][0]})" for name in sorted(timed))
        raise Failure(f"{sum(len(missing[name]) for name in timed)} instances with timing arcs have no SDF entry: "
                      f"{examples}")
    return {celltype: len(names) for celltype, names in missing.items()}


def read_annotation(path, counts, empty):
    """the simulator's counts against the SDF's"""
    values = {}
    for line in need(path, "annotation summary").read_text().splitlines():
        key, _, value = line.partition(" ")
        if key == "error":
            raise Failure(f"annotation: {value}")
        values[key] = value
    try:
        number = {key: int(value) for key, value in values.items()}
    except ValueError:
        raise Failure(f"annotation summary {path} holds a value that is no number")
    needed = ["cells_matched", "cells_total", "cells_not_found", "celltype_mismatch", "iopath_rows",
              "iopath_applied", "interconnect_rows", "interconnect_applied", "interconnect_unresolved", "check_rows",
              "check_applied", "empty_values", "negative_clamped", "skipped", "parse_errors", "macro_matched",
              "macro_total", "violation_rows"]
    absent = [key for key in needed if key not in number]
    if absent:
        raise Failure(f"annotation summary lacks {', '.join(absent)}")
    faults = []
    for key, sdf_key in (("cells_total", "cells"), ("iopath_rows", "iopath"), ("interconnect_rows", "interconnect"),
                         ("check_rows", "checks")):
        if number[key] != counts[sdf_key]:
            faults.append(f"{key} {number[key]} against {counts[sdf_key]} in the SDF")
    for applied, rows in (("cells_matched", "cells_total"), ("iopath_applied", "iopath_rows"),
                          ("interconnect_applied", "interconnect_rows"), ("check_applied", "check_rows"),
                          ("macro_matched", "macro_total")):
        if number[applied] != number[rows]:
            faults.append(f"{applied} {number[applied]} of {number[rows]}")
    # the simulator counts instances left partly or wholly without delays only where there are any
    for key in ("cells_not_found", "celltype_mismatch", "interconnect_unresolved", "skipped", "parse_errors",
                "partly_annotated", "not_annotated", "default_rows"):
        if number.get(key):
            faults.append(f"{key} {number[key]}")
    if number["empty_values"] != sum(empty.values()):
        faults.append(f"{number['empty_values']} empty values applied, {sum(empty.values())} in the SDF")
    if faults:
        raise Failure("incomplete annotation: " + "; ".join(faults))
    return number


def read_violations(path, info):
    """violation rows at the synchronizers' first stages and elsewhere"""
    lines = need(path, "violation list", empty=True).read_text().splitlines()
    if not lines or lines[0].split("\t")[:4] != ["time_ps", "instance", "cell", "check"]:
        raise Failure(f"{path.name} does not start with the columns time_ps, instance, cell, check")
    at_first, elsewhere = [], []
    for line in lines[1:]:
        fields = line.split("\t")
        (at_first if fields[1] in info["first_stage"] else elsewhere).append(fields)
    return at_first, elsewhere


def split_in_reset(rows, resets, period_ns):
    """rows at registers without a reset inside a core reset, from the pin's fall until the core domain has left
    reset, apart from the rest: the assertion changes their D inputs at any phase, and the four-state check shows
    that no value they hold at the release reaches a control output"""
    windows = [(int(start), int(end) + round(RELEASE_EDGES * period_ns * 1000))
               for domain, start, end in resets if domain == "core"]
    in_reset, rest = [], []
    for fields in rows:
        time = float(fields[0])
        inside = any(start <= time <= end for start, end in windows)
        (in_reset if inside and NO_RESET_CELL.search(fields[2]) else rest).append(fields)
    return in_reset, rest


def read_bench(log, status):
    text = need(log, "simulation log").read_text()
    tests = {name: (verdict, int(cycles)) for name, verdict, cycles in TEST_LINE.findall(text)}
    summary = SUMMARY_LINE.search(text)
    verdict = VERDICT_LINE.findall(text)
    figure = FIGURE_LINE.search(text)
    errors = [line for line in text.splitlines() if "TSIM ERROR" in line]
    crossing = CROSSING_LINE.search(text)
    return (tests, summary, verdict[-1] if verdict else None, float(figure.group(1)) if figure else None, errors,
            status, crossing)


def crossing_outcome(crossing):
    """the crossing test's tries and reads in short, or - where it did not run"""
    if not crossing:
        return "-"
    tries, before, after, other = crossing.groups()[:4]
    return f"{tries} tries: {before} before, {after} after, {other} other"


def prepare(config, corner, work, sdf=None):
    folder, period, revision = CONFIGS[config]
    build = ROOT / folder
    sdf_corner, values = CORNERS[corner]
    info = read_info(build / f"results/6_final_{sdf_corner}_sdf.txt")
    work.mkdir(parents=True, exist_ok=True)

    # run-time SRAM model without its messages and its own fixed read delay, which the SDF gives instead
    model = need(SRAM_MODEL, "SRAM model").read_text()
    for pattern, value in ((r"(parameter\s+VERBOSE\s*=\s*)1\b", r"\g<1>0"), (r"(parameter\s+DELAY\s*=\s*)3\b", r"\g<1>0")):
        model, count = re.subn(pattern, value, model)
        if count != 1:
            raise Failure(f"{pattern} not found once in {SRAM_MODEL}")
    (work / "sram_model.v").write_text(model)

    # shift stages of each chain
    stages = {}
    chains_file = need(build / "results/scan_chains.tsv", "scan chain list")
    for line in chains_file.read_text().splitlines()[1:]:
        fields = line.split("\t")
        stages.setdefault(int(fields[0]), set()).add(int(fields[1]))
    if sorted(stages) != list(range(9)):
        raise Failure(f"{chains_file} lists chains {sorted(stages)}")
    (work / "chains.txt").write_text("".join(f"{len(stages[chain])}\n" for chain in range(9)))

    benches = sorted((ROOT / "tb/timing").glob("*.sv"))
    if not benches:
        raise Failure("no timing testbench in tb/timing")
    netlist = need(build / "results/6_final.v", "final netlist")
    listing = [f"-v {CELL_MODELS / 'primitives.v'}", f"-v {CELL_MODELS / 'sky130_fd_sc_hd.v'}",
               f"-v {work / 'sram_model.v'}", str(netlist)] + [str(path) for path in benches]
    (work / "files.f").write_text("\n".join(listing) + "\n")
    sdf = sdf or need(build / f"handoff/dpe_{sdf_corner}.sdf", "SDF")
    plusargs = [f"+corner={corner}", f"+core_period_ns={period}",
                f"+core_latency_ns={info['arrival']['core_clk']}", f"+reg_latency_ns={info['arrival']['reg_clk']}",
                f"+revision={revision}", f"+cases_dir={ROOT / 'tests/cases'}", f"+chains_file={work / 'chains.txt'}"]
    return {"build": build, "netlist": netlist, "sdf": Path(sdf), "values": values, "info": info,
            "plusargs": plusargs, "period": period}


def simulate(simulator, setup, work, extra=(), stop_after=0, timeout=3600, threads=1):
    command = shlex.split(simulator) + ["--top", TOP, "--files", str(work / "files.f"), "--sdf", str(setup["sdf"]),
                                        "--scope", SCOPE, "--values", setup["values"], "--work", str(work),
                                        "--threads", str(threads), "--timeout", str(timeout)]
    if stop_after:
        command += ["--stop-after", str(stop_after)]
    command += ["--"] + setup["plusargs"] + list(extra)
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "hook.log").write_text(result.stdout)
    return result.returncode


def judge(config, corner, work, setup, status):
    """the run's verdict and its row; raises Failure with the reasons"""
    sdf_cells, counts, differing, empty = read_sdf(setup["sdf"])
    missing = check_entries(setup["netlist"], sdf_cells, setup["info"]["liberty"])
    faults = []
    try:
        annotation = read_annotation(work / "annotation.txt", counts, empty)
    except Failure as failure:
        annotation = None
        faults.append(str(failure))
    if differing:
        faults.append(f"{len(differing)} repeated IOPATH rows differ, e.g. {differing[0]}")
    resets = RESET_LINE.findall((work / "sim.log").read_text())
    at_first, elsewhere = read_violations(work / "violations.tsv", setup["info"])
    in_reset, elsewhere = split_in_reset(elsewhere, resets, CONFIGS[config][1])
    if elsewhere:
        kinds = {}
        for fields in elsewhere:
            kinds[fields[3]] = kinds.get(fields[3], 0) + 1
        first = elsewhere[0]
        faults.append(f"{len(elsewhere)} timing-check violations outside the synchronizers' first stages "
                      f"({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}), first "
                      f"{first[3]} at {first[1]} at {float(first[0]) / 1000:.3f} ns")
    tests, summary, verdict, bin_cycles, errors, status, crossing = read_bench(work / "sim.log", status)
    if status != 0:
        faults.append(f"simulation exit {status}")
    if errors:
        faults.append(f"{len(errors)} bench errors, first: {errors[0].strip()[:160]}")
    if verdict != "PASS":
        faults.append(f"bench verdict {verdict or 'missing'}")
    expected = tests_of(config)
    if "crossing" in expected and not crossing:
        faults.append("no crossing figures")
    failed = [name for name in expected if tests.get(name, ("missing",))[0] != "PASS"]
    if failed:
        faults.append(f"tests not passed: {', '.join(failed)}")
    if summary is None:
        faults.append("no bench summary")
    row = {"config": config, "corner": corner,
           "core_cycles": summary.group(1) if summary else "-", "reg_cycles": summary.group(2) if summary else "-",
           "words": summary.group(3) if summary else "-", "reads": summary.group(4) if summary else "-",
           "mismatches": summary.group(5) if summary else "-", "unknowns": summary.group(6) if summary else "-",
           "window": summary.group(7) if summary else "-",
           "violations": str(len(elsewhere)), "first_stage_violations": str(len(at_first)),
           "in_reset_violations": str(len(in_reset)), "resets": str(len(resets)),
           "bin_cycles": f"{bin_cycles:.1f}" if bin_cycles is not None else "-",
           "crossing": crossing_outcome(crossing),
           "no_entry": ",".join(f"{name.split('__')[-1]}:{count}" for name, count in sorted(missing.items())),
           "empty_values": str(sum(empty.values())),
           "verdict": "FAIL" if faults else "PASS"}
    header = "\t".join(row)
    (work / "result.tsv").write_text(header + "\n" + "\t".join(row.values()) + "\n")
    if faults:
        raise Failure(f"{config} {corner}: " + "; ".join(faults))
    crossed = f"; crossing {row['crossing']}" if crossing else ""
    return (f"{config} {corner}: {row['core_cycles']} core cycles, tests {', '.join(expected)} passed, "
            f"{row['words']} words and {row['reads']} reads checked, 0 mismatches, 0 unknowns, 0 violations outside "
            f"the synchronizers' first stages ({row['first_stage_violations']} at them, "
            f"{row['in_reset_violations']} at registers without a reset during a core reset) over {row['resets']} "
            f"resets, {row['bin_cycles']} cycles a bin{crossed}; annotation complete ({annotation['iopath_applied']} delay, "
            f"{annotation['interconnect_applied']} interconnect and {annotation['check_applied']} check rows); "
            f"no SDF entry for {row['no_entry'] or 'none'} (no timing arc), {row['empty_values']} empty values")


def tests_of(config):
    return REVISION3_TESTS if CONFIGS[config][2] >= 3 else TESTS


def check(arguments):
    work = ROOT / arguments.out / f"{arguments.config}-{arguments.corner}"
    setup = prepare(arguments.config, arguments.corner, work)
    status = simulate(arguments.simulator, setup, work, threads=arguments.threads, timeout=arguments.timeout)
    return judge(arguments.config, arguments.corner, work, setup, status)


def erratum(arguments):
    """the crossing test alone on revision 2's netlist; what it shows is recorded, and only a run that did not
    finish or was not fully annotated fails"""
    config, corner = ERRATUM_CONFIG, arguments.corner
    work = ROOT / arguments.out / "erratum" / f"{config}-{corner}"
    setup = prepare(config, corner, work)
    status = simulate(arguments.simulator, setup, work, extra=["+test=crossing"], threads=arguments.threads,
                      timeout=arguments.timeout)
    sdf_cells, counts, differing, empty = read_sdf(setup["sdf"])
    check_entries(setup["netlist"], sdf_cells, setup["info"]["liberty"])
    read_annotation(work / "annotation.txt", counts, empty)
    if differing:
        raise Failure(f"{len(differing)} repeated IOPATH rows differ, e.g. {differing[0]}")
    text = (work / "sim.log").read_text()
    _, summary, _, _, errors, _, crossing = read_bench(work / "sim.log", status)
    if not crossing or summary is None:
        raise Failure(f"the crossing test did not finish (exit {status}): "
                      f"{errors[0].strip()[:160] if errors else 'no bench error'}")

    # mixed reads and violations outside the first stages are the hazard of design review D4
    reads = CROSSING_READ.findall(text)
    others = [line.strip() for line in errors if "crossing:" not in line]
    at_first, elsewhere = read_violations(work / "violations.tsv", setup["info"])
    places = {}
    for fields in elsewhere:
        key = f"{fields[1]} {fields[3]}"
        places[key] = places.get(key, 0) + 1
    phases = sorted(float(phase) for _, phase, _ in reads)
    row = {"config": config, "corner": corner, "tries": crossing.group(1), "before": crossing.group(2),
           "after": crossing.group(3), "other": crossing.group(4), "reversed": crossing.group(5),
           "words": ",".join(sorted({word for _, _, word in reads})) or "-",
           "phases": f"{phases[0]:.2f}-{phases[-1]:.2f}" if phases else "-",
           "cycles": ",".join(sorted({cycle for cycle, _, _ in reads}, key=int)) or "-",
           "violations": str(len(elsewhere)),
           "at": "; ".join(f"{key} {count}" for key, count in sorted(places.items())) or "-",
           "first_stage_violations": str(len(at_first)), "other_errors": str(len(others)),
           "outcome": "hazard" if reads or elsewhere or others or int(crossing.group(5)) else "none"}
    (work / "result.tsv").write_text("\t".join(row) + "\n" + "\t".join(row.values()) + "\n")
    shown = f"; first other error: {others[0][:160]}" if others else ""
    return (f"{config} {corner} (revision 2), outcome recorded, {row['outcome']}: {row['tries']} tries, "
            f"{row['before']} reads gave the word before the reset, {row['after']} the word after it and "
            f"{row['other']} another word ({row['words']}, reg_clk {row['phases']} ns after core_clk, resets "
            f"{row['cycles']} cycles after the request); {row['reversed']} gave the word after the reset where an "
            f"earlier reset gave the word before it; {row['violations']} violations outside the synchronizers' "
            f"first stages ({row['at']}), {row['first_stage_violations']} at them{shown}")


def raise_hold(sdf, out, endpoint, delta):
    """a copy of the SDF with the hold limits of the endpoint pin raised by delta"""
    instance, pin = endpoint.rsplit("/", 1)
    escaped = re.sub(r"([\[\].$])", r"\\\1", instance)
    text = sdf.read_text()
    start = text.find(f"(INSTANCE {escaped})")
    if start < 0:
        raise Failure(f"no SDF entry for {instance}")
    end = text.find(" (CELL\n", start)
    end = len(text) if end < 0 else end
    pattern = re.compile(r"(\(HOLD \((?:pos|neg)edge " + re.escape(pin) + r"\) \(posedge CLK\) \()([-\d.]+)::([-\d.]+)\)")
    block, count = pattern.subn(lambda row: f"{row.group(1)}{float(row.group(2)) + delta:.4f}::"
                                            f"{float(row.group(3)) + delta:.4f})", text[start:end])
    if count == 0:
        raise Failure(f"no hold limit of {pin} in the SDF entry of {instance}")
    out.write_text(text[:start] + block + text[end:])
    return count


def self_test(arguments):
    base = ROOT / arguments.out / "self_test"
    results = []

    # only a register without a reset, inside a core reset's window, is set apart
    resets = [("core", "1000000", "1040000"), ("reg", "3000000", "3100000")]
    rows = [["1050000.0", "u_seq.pipe_info[1]$_DFFE_PP_", "sky130_fd_sc_hd__sdfxtp_1", "setup"],
            ["1050000.0", "u_seq.pipe_valid[1]$_DFF_PP0_", "sky130_fd_sc_hd__sdfrtp_1", "setup"],
            ["2000000.0", "u_seq.pipe_info[1]$_DFFE_PP_", "sky130_fd_sc_hd__sdfxtp_1", "setup"],
            ["3050000.0", "u_seq.pipe_info[1]$_DFFE_PP_", "sky130_fd_sc_hd__sdfxtp_1", "setup"]]
    in_reset, rest = split_in_reset(rows, resets, 10.0)
    if in_reset != rows[:1] or rest != rows[1:]:
        raise Failure(f"the reset window set apart {len(in_reset)} rows, not only the register without a reset "
                      f"inside the core reset")
    results.append("a register with a reset inside a core reset, and registers without one outside it or inside a "
                   "register reset, still fail")

    # a period below the frozen netlist's minimum must fail on setup checks
    work = base / "period"
    setup = prepare("dpe", "slow", work)
    setup["plusargs"] = [arg for arg in setup["plusargs"] if not arg.startswith("+core_period_ns=")]
    setup["plusargs"].append(f"+core_period_ns={SELF_TEST_PERIOD_NS}")
    status = simulate(arguments.simulator, setup, work, extra=["+test=stream"], stop_after=200,
                      threads=arguments.threads, timeout=arguments.timeout)
    _, elsewhere = read_violations(work / "violations.tsv", setup["info"])
    setups = [fields for fields in elsewhere if fields[3] == "setup"]
    if not setups:
        raise Failure(f"at {SELF_TEST_PERIOD_NS} ns the frozen netlist showed no setup violation (exit {status})")
    results.append(f"{SELF_TEST_PERIOD_NS} ns: {len(setups)} setup violations, first at {setups[0][1]}")

    # the worst hold path between core_clk registers at ff, with its hold limit raised past its slack, must fail
    work = base / "hold"
    setup = prepare("dpe", "fast", work)
    slack, start, end, _ = setup["info"]["hold_path"]
    raised = work / "raised_hold.sdf"
    rows = raise_hold(setup["sdf"], raised, end, slack + HOLD_PUSH_NS)
    setup["sdf"] = raised
    test = "scan" if end.endswith("/SCD") else "stream"
    status = simulate(arguments.simulator, setup, work, extra=[f"+test={test}"],
                      threads=arguments.threads, timeout=arguments.timeout)
    _, elsewhere = read_violations(work / "violations.tsv", setup["info"])
    endpoint = end.rsplit("/", 1)[0]
    holds = [fields for fields in elsewhere if fields[3] in ("hold", "setuphold") and fields[1] == endpoint]
    if not holds:
        raise Failure(f"with the hold limit of {end} raised by {slack + HOLD_PUSH_NS:.3f} ns no hold violation "
                      f"at {endpoint} (exit {status})")
    results.append(f"worst ff hold path between core_clk registers, {start} to {end} (slack {slack:.3f} ns), with "
                   f"its {rows} hold limits raised by {slack + HOLD_PUSH_NS:.3f} ns: {len(holds)} hold violations")

    # an SDF without one timed instance, and with a repeated row changed, must fail the annotation checks
    work = base / "entries"
    setup = prepare("dpe", "fast", work)
    text = setup["sdf"].read_text()
    start_at = text.index(" (CELL\n  (CELLTYPE \"sky130_fd_sc_hd__sdfxtp")
    end_at = text.index(" (CELL\n", start_at + 1)
    removed = re.search(r"\(INSTANCE ([^)]*)\)", text[start_at:end_at]).group(1)
    short = work / "short.sdf"
    short.write_text(text[:start_at] + text[end_at:])
    try:
        check_entries(setup["netlist"], read_sdf(short)[0], setup["info"]["liberty"])
        raise Failure(f"an SDF without {removed} passed the entry check")
    except Failure as failure:
        if "passed the entry check" in str(failure):
            raise
        results.append(f"SDF without {sdf_name(removed)} caught")
    repeated = re.search(r"^(\s+\(IOPATH S X )(\S+) (\S+)\)\n\1\2 \3\)$", text, re.M)
    if not repeated:
        raise Failure("no repeated select row found for the self-test")
    changed = work / "changed.sdf"
    changed.write_text(text[:repeated.start()] + f"{repeated.group(1)}{repeated.group(2)} {repeated.group(3)})\n"
                       f"{repeated.group(1)}(9.9999::9.9999) {repeated.group(3)})" + text[repeated.end():])
    if not read_sdf(changed)[2]:
        raise Failure("a repeated select row with another value passed")
    results.append("a repeated select row with another value caught")

    # the simulator's counts: an SDF naming an instance that does not exist must fail the count check
    work = base / "counts"
    setup = prepare("dpe", "fast", work)
    renamed = work / "renamed.sdf"
    renamed.write_text(text.replace(f"(INSTANCE {removed})", f"(INSTANCE {removed}_absent)", 1))
    setup["sdf"] = renamed
    simulate(arguments.simulator, setup, work, extra=["+test=none"], threads=arguments.threads, timeout=600)
    sdf_cells, counts, _, empty = read_sdf(renamed)
    try:
        read_annotation(work / "annotation.txt", counts, empty)
        raise Failure("an SDF with an unknown instance passed the annotation count")
    except Failure as failure:
        if "passed the annotation count" in str(failure):
            raise
        results.append(f"unknown instance caught ({str(failure)[:80]})")

    # the crossing test must find the hazard of revision 2's netlist where it lies
    work = base / "crossing"
    setup = prepare(ERRATUM_CONFIG, "slow", work)
    first, last = HAZARD_PHASES_NS
    status = simulate(arguments.simulator, setup, work,
                      extra=["+test=crossing", f"+crossing_first_ns={first}", f"+crossing_last_ns={last}"],
                      threads=arguments.threads, timeout=arguments.timeout)
    reads = CROSSING_READ.findall((work / "sim.log").read_text())
    _, elsewhere = read_violations(work / "violations.tsv", setup["info"])
    rdata = [fields for fields in elsewhere if fields[1].startswith("u_csr.csr_rdata")]
    if not reads or not rdata:
        raise Failure(f"on {ERRATUM_CONFIG} at ss with reg_clk {first:.2f} to {last:.2f} ns after core_clk the "
                      f"crossing test found {len(reads)} mixed reads and {len(rdata)} violations at csr_rdata "
                      f"(exit {status})")
    results.append(f"{ERRATUM_CONFIG} at ss, reg_clk {first:.2f} to {last:.2f} ns after core_clk: {len(reads)} "
                   f"mixed reads and {len(rdata)} violations at csr_rdata")
    return "; ".join(results)


def summary(arguments):
    """the runs' rows as a table; a run without a row fails"""
    rows, faults = [], []
    configs = [ERRATUM_CONFIG] if arguments.erratum else list(CONFIGS)
    folder = ROOT / arguments.out / ("erratum" if arguments.erratum else "")
    for config in configs:
        for corner in ("slow", "fast"):
            path = folder / f"{config}-{corner}/result.tsv"
            if not path.is_file():
                faults.append(f"{config} {corner}: no result")
                continue
            header, values = path.read_text().splitlines()[:2]
            row = dict(zip(header.split("\t"), values.split("\t")))
            rows.append(row)
            if not arguments.erratum and row["verdict"] != "PASS":
                faults.append(f"{config} {corner}: {row['verdict']}")
    if arguments.erratum:
        columns = ["config", "corner", "tries", "before", "after", "other", "reversed", "words", "phases",
                   "violations", "first_stage_violations", "outcome"]
    else:
        columns = ["config", "corner", "core_cycles", "words", "reads", "violations", "first_stage_violations",
                   "in_reset_violations", "mismatches", "unknowns", "bin_cycles", "crossing", "verdict"]
    if not rows:
        raise Failure("; ".join(faults))
    widths = [max(len(column), *(len(row[column]) for row in rows)) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)), rule]
    lines += ["  ".join(row[column].ljust(width) for column, width in zip(columns, widths)) for row in rows]
    lines.append(rule)
    (folder / "results.rst").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        raise Failure("; ".join(faults))
    if arguments.erratum:
        return f"{len(rows)} runs recorded, outcomes {', '.join(row['outcome'] for row in rows)}"
    return f"{len(rows)} runs passed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", help="the timing simulation hook")
    parser.add_argument("--config", choices=sorted(CONFIGS))
    parser.add_argument("--corner", choices=sorted(CORNERS))
    parser.add_argument("--out", default="build/timing_sim")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--summary", action="store_true")
    parser.add_argument("--erratum", action="store_true", help="the crossing test on revision 2's netlist, recorded")
    arguments = parser.parse_args()
    if arguments.summary:
        finish("timing-sim-erratum" if arguments.erratum else "timing-sim", lambda: summary(arguments))
    if arguments.erratum:
        if not arguments.corner or not arguments.simulator:
            parser.error("--simulator and --corner are needed")
        finish(f"timing-sim-erratum-{ERRATUM_CONFIG}-{arguments.corner}", lambda: erratum(arguments))
    if arguments.self_test and not arguments.simulator:
        parser.error("--simulator is needed")
    if arguments.self_test:
        finish("timing-sim-self-test", lambda: self_test(arguments))
    if not arguments.config or not arguments.corner or not arguments.simulator:
        parser.error("--simulator, --config and --corner are needed")
    finish(f"timing-sim-{arguments.config}-{arguments.corner}", lambda: check(arguments))


if __name__ == "__main__":
    main()
