#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shutil
from pathlib import Path

from common import (FLOW_RESULTS, KIT_LIB, PDK_ROOT, PLATFORM, ROOT, SRAM_LEF, SRAM_LIB, Failure, def_is_routed, finish, has_tree,
                    need, run_all, signoff_config)

CLOCK = "core_clk"
RULES = PDK_ROOT / "sky130A/libs.tech/openlane"
LAYER_RC = PLATFORM / "setRC.tcl"
SCRIPT = Path(__file__).resolve().parent / "clock_tree.tcl"
MAX_INSERTION = 3.5
MAX_LATE = 3.5
MAX_SKEW = 0.7


def clock_limit(sdc_files):
    """the SDC's set_max_transition -clock_path, or None"""
    limits = []
    for path in sdc_files:
        for line in need(ROOT / path, "SDC").read_text().splitlines():
            line = line.split("#")[0]
            if line.split()[:1] == ["set_max_transition"] and "-clock_path" in line:
                numbers = [word for word in line.split()[1:] if re.fullmatch(r"[\d.]+(e-?\d+)?", word)]
                if len(numbers) != 1:
                    raise Failure(f"unreadable clock transition limit in {path}: {line.strip()}")
                limits.append(float(numbers[0]))
    return min(limits) if limits else None


def find_spef(layout, folders, corner, rc):
    """sign-off's SPEF of the corner, else the flow's beside the DEF"""
    # a SPEF older than the DEF was extracted from another layout, and would leave most nets unannotated
    built = layout.stat().st_mtime
    names = [f"{corner}.spef", f"{rc}.spef"]
    for folder in folders:
        for name in names:
            if (folder / name).is_file() and (folder / name).stat().st_mtime >= built:
                return folder / name
    for name in [f"{layout.stem}_{corner}.spef", f"{layout.stem}_{rc}.spef"]:
        if (layout.parent / name).is_file() and (layout.parent / name).stat().st_mtime >= built:
            return layout.parent / name
    return None


def session(timer, folder, liberty, layout, sdc, spef=None, rules=None, layer_rc=LAYER_RC, propagated=True, timeout=900):
    """a job for run_all() that writes the clock network of one mode and corner to folder/pins.tsv"""
    env = {
        "FLOW_SETTINGS": str(ROOT / "flow/settings.tcl"),
        "FLOW_SRAM_LEF": str(SRAM_LEF),
        "CLOCK_OUT": str(folder),
        "CLOCK_LIBERTY": " ".join(str(path) for path in liberty),
        "CLOCK_DEF": str(layout),
        "CLOCK_SPEF": str(spef or ""),
        "CLOCK_RULES": str(rules or ""),
        "CLOCK_RC": str(layer_rc),
        "CLOCK_PROPAGATED": "1" if propagated else "0",
        "CLOCK_SDC": str(sdc),
    }
    return timer.split() + [str(SCRIPT)], folder.parent / f"{folder.name}.log", timeout, env


def figures(folder, propagated, where):
    """core_clk figures of a finished session"""
    with open(need(folder / "pins.tsv", "clock pin table")) as table:
        pins = list(csv.DictReader(table, delimiter="\t"))
    registers = [row for row in pins if row["clock"] == CLOCK and row["kind"] == "register"]
    macros = [row for row in pins if row["clock"] == CLOCK and row["kind"] == "macro"]
    log = need(folder.parent / f"{folder.name}.log", "clock session log")
    counted = re.search(rf"^clock {CLOCK} registers (\d+)$", log.read_text(), re.M)
    if not registers or not counted:
        raise Failure(f"{where}: no register clock pins of {CLOCK} found")
    if len(registers) + len(macros) != int(counted.group(1)):
        raise Failure(f"{where}: the trace reached {len(registers) + len(macros)} of "
                      f"{counted.group(1)} register clock pins of {CLOCK}")
    found = {"registers": len(registers), "insertion": 0.0, "mean": 0.0, "skew": 0.0, "late": 0.0, "macro_arrival": 0.0,
             "slews": [], "worst_slew": (None, ""), "sink_slew": (None, "")}
    if propagated:
        # midway between early and late, which takes the SDC's derates out as sign-off's clock figures do
        arrivals = [(float(row["early_rise"]) + float(row["late_rise"])) / 2 for row in registers]
        slews = [(float(row["slew"]), row["pin"]) for row in pins if row["kind"] != "data"]
        found.update({
            "insertion": max(arrivals),
            "mean": sum(arrivals) / len(arrivals),
            "skew": max(arrivals) - min(arrivals),
            "late": max(float(row["late_rise"]) for row in registers),
            "macro_arrival": max(((float(row["early_rise"]) + float(row["late_rise"])) / 2 for row in macros), default=0.0),
            "slews": slews,
            "worst_slew": max(slews),
            "sink_slew": max((float(row["slew"]), row["pin"]) for row in pins
                             if row["kind"] in ("register", "latch", "macro")),
        })
    return found


def failures(found, limit, where, max_insertion=MAX_INSERTION, max_skew=MAX_SKEW, max_late=MAX_LATE):
    """what misses the limits, and the clock pins over the slew limit"""
    missed = []
    if found["insertion"] > max_insertion:
        missed.append(f"insertion {found['insertion']:.3f} ns in {where}")
    if found["late"] >= max_late:
        missed.append(f"late arrival {found['late']:.3f} ns in {where}")
    if found["skew"] > max_skew:
        missed.append(f"skew {found['skew']:.3f} ns in {where}")
    over = [(slew, pin) for slew, pin in found["slews"] if limit is not None and slew > limit]
    if over:
        missed.append(f"{len(over)} clock pins over {limit} ns slew in {where}, worst {max(over)[1]}")
    return missed, over


def measure(arguments):
    config = signoff_config(arguments.config)
    layout = need(ROOT / (arguments.layout or config["files"]["def"]), "DEF")
    corners = [(corner["name"], corner.get("rc", "nom")) for corner in config.get("corner", [])]
    # an updated kit names its own Liberty and extraction rules for a corner
    own_views = {corner["name"]: corner for corner in config.get("corner", [])}
    modes = [(mode["name"], mode["sdc"]) for mode in config.get("mode", [])]
    if not corners or not modes:
        raise Failure(f"{arguments.config} names no corners or no modes")
    routed = def_is_routed(layout)
    propagated = arguments.propagated or has_tree(layout, CLOCK)
    if routed and not propagated:
        raise Failure(f"{layout.name} is routed but {CLOCK} drives no buffer or inverter")

    spef_folders = [ROOT / folder for folder in arguments.spef_folder] or [
        ROOT / "build/signoff" / config["name"] / "parasitics"]
    work = ROOT / arguments.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    if not arguments.timer:
        raise Failure("no timer command given (--timer)")

    jobs = []
    sessions = []
    for mode, sdc_files in modes:
        if len(sdc_files) != 1:
            raise Failure(f"mode {mode} has {len(sdc_files)} SDC files, one is read")
        for corner, rc in corners:
            spef = find_spef(layout, spef_folders, corner, rc) if routed else None
            rules = RULES / f"rules.openrcx.sky130A.{rc}.calibre" if routed and not spef else None
            if rules and "rcx" in own_views[corner]:
                rules = ROOT / own_views[corner]["rcx"]
            if rules:
                need(rules, "extraction rules")
            folder = work / f"{mode}_{corner}"
            liberty = [ROOT / own_views[corner]["lib"] if "lib" in own_views[corner]
                       else KIT_LIB / f"sky130_fd_sc_hd__{corner}.lib", SRAM_LIB]
            jobs.append(session(arguments.timer, folder, liberty, layout, ROOT / sdc_files[0], spef, rules,
                                propagated=propagated, timeout=arguments.timeout))
            parasitics = spef.name if spef else f"extracted, {rc} rules" if rules else "estimated"
            sessions.append((mode, corner, folder, clock_limit(sdc_files), parasitics))
    run_all(jobs, arguments.threads)

    rows = []
    misses = []
    for mode, corner, folder, limit, parasitics in sessions:
        found = figures(folder, propagated, f"{mode} {corner}")
        (folder / "extracted.spef").unlink(missing_ok=True)
        rows.append((mode, corner, found["registers"], found["insertion"], found["skew"], found["late"],
                     found["macro_arrival"], found["worst_slew"], limit, parasitics))
        missed, over = failures(found, limit, f"{mode} at {corner}", arguments.max_insertion, arguments.max_skew,
                               arguments.max_late)
        misses += missed
        if over:
            (folder / "slew_over.txt").write_text("".join(f"{slew:.4f} {pin}\n" for slew, pin in sorted(over, reverse=True)))

    lines = [f"database {layout.name}, {'routed' if routed else 'not routed'}, "
             f"clocks {'propagated' if propagated else 'ideal (no clock tree in the database)'}",
             "mode   corner        registers  insertion  skew   late  SRAM arrival  worst clock slew  limit  parasitics"]
    for mode, corner, count, insertion, skew, late, macro_arrival, (slew, pin), limit, parasitics in rows:
        shown = "-" if slew is None else f"{slew:.3f}"
        lines.append(f"{mode:<6} {corner:<13} {count:>9} {insertion:>10.3f} {skew:>5.3f} {late:>5.3f} {macro_arrival:>13.3f} "
                     f"{shown:>17} {limit if limit is not None else '-':>6}  {parasitics}")
    lines.append("times in ns; insertion, skew and SRAM arrival midway between early and late, late with the derate")
    text = "\n".join(lines) + "\n"
    (work / "report.txt").write_text(text)
    print(text)
    if misses:
        raise Failure("; ".join(misses[:4]))
    worst_insertion = max(row[3] for row in rows)
    worst_skew = max(row[4] for row in rows)
    if not propagated:
        return (f"ideal clocks, {layout.name} has no clock tree: insertion and skew not measured "
                f"({len(modes) * len(corners)} pairs of mode and corner read)")
    worst_slew = max(row[7][0] for row in rows)
    return (f"insertion {worst_insertion:.3f} ns, skew {worst_skew:.3f} ns, clock slew {worst_slew:.3f} ns, "
            f"worst over {len(modes) * len(corners)} pairs of mode and corner")


def self_test(arguments):
    """a late arrival at the limit must fail, and so must the placed database timed as if its bare clock net were
    the tree"""
    late = {"insertion": 3.3, "skew": 0.4, "late": MAX_LATE, "slews": []}
    if not any(miss.startswith("late arrival") for miss in failures(late, None, "self-test")[0]):
        raise Failure(f"a late arrival of {MAX_LATE} ns passed")
    copy = argparse.Namespace(**vars(arguments))
    copy.propagated = True
    copy.work = str(Path(arguments.work) / "self_test")
    copy.layout = arguments.layout or str(FLOW_RESULTS / "3_place.def")
    try:
        measure(copy)
    except Failure as failure:
        if "insertion" not in str(failure):
            raise Failure(f"the bare clock net failed for another reason: {failure}")
        return f"bare clock net caught: {str(failure)[:120]}"
    raise Failure("the bare clock net passed")


def main():
    parser = argparse.ArgumentParser(description="clock insertion, skew and clock slew of a layout")
    parser.add_argument("--config", default="signoff/dpe.toml")
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--spef-folder", action="append", default=[])
    parser.add_argument("--timer", default=os.environ.get("OWN_TIMER", ""))
    parser.add_argument("--work", default="build/scripts/clock")
    parser.add_argument("--max-insertion", type=float, default=MAX_INSERTION)
    parser.add_argument("--max-skew", type=float, default=MAX_SKEW)
    parser.add_argument("--max-late", type=float, default=MAX_LATE, help="late arrival with the derate, exclusive")
    parser.add_argument("--propagated", action="store_true", help="propagate clocks even without a tree")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        finish("clock-check-self-test", lambda: self_test(arguments))
    finish("clock-check", lambda: measure(arguments))


if __name__ == "__main__":
    main()
