#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shutil
from pathlib import Path

from clock_check import find_spef
from common import (CLOCK, KIT_LIB, ROOT, SRAM_COUNT, SRAM_LEF, SRAM_LIB, Failure, def_is_routed, finish, need, run_all,
                    signoff_config)

SCRIPT = Path(__file__).resolve().parent / "sram_slack.tcl"
GROUPS = ["read", "address", "write", "select"]
MIN_SLACK = 0.5
CUT_PERIOD = "3.0"


def shown(path):
    return os.path.relpath(path, ROOT)


def views(arguments):
    """layout, slow corner, functional mode and sign-off's SPEF of the corner"""
    config = signoff_config(arguments.config)
    layout = need(ROOT / (arguments.layout or config["files"]["def"]), "DEF")
    if not def_is_routed(layout):
        raise Failure(f"{shown(layout)} is not routed")
    slow = [corner for corner in config.get("corner", []) if corner["name"].startswith("ss_")]
    func = [mode for mode in config.get("mode", []) if mode["name"] == "func"]
    if not slow or not func:
        raise Failure(f"{arguments.config} names no ss_ corner or no func mode")
    corner, mode = slow[0], func[0]
    if len(mode["sdc"]) != 1:
        raise Failure(f"mode func has {len(mode['sdc'])} SDC files, one is read")
    liberty = ROOT / corner["lib"] if "lib" in corner else KIT_LIB / f"sky130_fd_sc_hd__{corner['name']}.lib"

    # sign-off's extraction only: the flow's SPEF beside the DEF is not taken in its place
    folder = ROOT / "build/signoff" / config["name"] / "parasitics"
    rc = corner.get("rc", "nom")
    spef = find_spef(layout, [folder], corner["name"], rc)
    if spef is None or spef.parent != folder:
        stale = [folder / name for name in (f"{corner['name']}.spef", f"{rc}.spef") if (folder / name).is_file()]
        if stale:
            raise Failure(f"sign-off's SPEF {shown(stale[0])} is older than {shown(layout)}")
        raise Failure(f"no sign-off SPEF of {corner['name']} in {shown(folder)}")
    return {
        "layout": layout,
        "corner": corner["name"],
        "liberty": [need(liberty, "Liberty"), need(SRAM_LIB, "SRAM Liberty")],
        "sdc": need(ROOT / mode["sdc"][0], "SDC"),
        "vars": {name: str(value) for name, value in mode.get("vars", {}).items()},
        "spef": spef,
    }


def time_groups(arguments, work, period=None):
    """the worst setup path of each group, from one timer session"""
    found = views(arguments)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    if not arguments.timer:
        raise Failure("no timer command given (--timer)")

    env = {
        "FLOW_SETTINGS": str(ROOT / "flow/settings.tcl"),
        "FLOW_SRAM_LEF": str(need(SRAM_LEF, "SRAM LEF")),
        "SRAM_OUT": str(work),
        "SRAM_THREADS": str(arguments.threads),
        "SRAM_LIBERTY": " ".join(str(path) for path in found["liberty"]),
        "SRAM_DEF": str(found["layout"]),
        "SRAM_SPEF": str(found["spef"]),
        "SRAM_SDC": str(found["sdc"]),
    }
    env.update(found["vars"])
    if period:
        env["CORE_PERIOD"] = period
    log = work / "session.log"
    run_all([(arguments.timer.split() + [str(SCRIPT)], log, arguments.timeout, env)], threads=1)

    text = log.read_text(errors="replace")
    clock = re.search(rf"^clock {CLOCK} period ([\d.]+)$", text, re.M)
    macros = re.search(r"^macros (\d+)$", text, re.M)
    if not clock or not macros:
        raise Failure(f"the session reported no {CLOCK} period or no macro count (log {shown(log)})")
    if int(macros.group(1)) != SRAM_COUNT:
        raise Failure(f"{found['layout'].name} holds {macros.group(1)} SRAMs, not {SRAM_COUNT}")
    with open(need(work / "paths.tsv", "path table")) as table:
        found["rows"] = {row["group"]: row for row in csv.DictReader(table, delimiter="\t")}
    found["period"] = float(clock.group(1))
    return found


def worst_pin(group, row):
    """the macro instance and pin of a group's worst path, and the far end of it"""
    if group == "read":
        sram_pin, far_end = row["macro_pin"], row["endpoint"]
    else:
        sram_pin, far_end = row["endpoint"], row["startpoint"]
    instance, _, pin = sram_pin.rpartition("/")
    return instance, pin, far_end


def judge(found, min_slack):
    """(group, reason) of every group that has no path or misses the slack"""
    misses = []
    for group in GROUPS:
        row = found["rows"].get(group)
        if not row or int(row["endpoints"]) == 0:
            misses.append((group, f"{group}: no path"))
            continue
        slack = float(row["slack"])
        if slack < min_slack:
            instance, pin, _ = worst_pin(group, row)
            misses.append((group, f"{group} slack {slack:.3f} ns below {min_slack} ns at {instance}/{pin}"))
    return misses


def report(found, work):
    lines = [f"{found['layout'].name}, func at {found['corner']}, {CLOCK} {found['period']:.3f} ns, "
             f"{shown(found['spef'])}",
             f"{'group':<8} {'endpoints':>9} {'slack':>7}  {'instance':<40} {'pin':<10} far end"]
    for group in GROUPS:
        row = found["rows"].get(group)
        if not row or int(row["endpoints"]) == 0:
            lines.append(f"{group:<8} {0:>9} {'-':>7}")
            continue
        instance, pin, far_end = worst_pin(group, row)
        lines.append(f"{group:<8} {row['endpoints']:>9} {float(row['slack']):>7.3f}  {instance:<40} {pin:<10} {far_end}")
    lines.append("worst setup slack in ns; read runs from the macros' clocks to the capture registers, the other "
                 "groups end at the macros' pins")
    lines.append("The SRAM timing rests on the macro's typical-only Liberty (tt, 1.8 V, 25 C) with the SDC's 10% "
                 "derate, so these figures are estimates.")
    text = "\n".join(lines) + "\n"
    (work / "report.txt").write_text(text)
    print(text)


def measure(arguments):
    work = ROOT / arguments.work
    found = time_groups(arguments, work)
    report(found, work)
    misses = judge(found, arguments.min_slack)
    if misses:
        raise Failure("; ".join(reason for _, reason in misses))
    figures = ", ".join(f"{group} {float(found['rows'][group]['slack']):.3f}" for group in GROUPS)
    return (f"worst slack {figures} ns at {found['corner']} in func, {CLOCK} {found['period']:g} ns "
            f"({found['layout'].name})")


def self_test(arguments):
    """the same layout at a 3 ns core_clk must fail on the read group"""
    work = ROOT / arguments.work / "self_test"
    try:
        found = time_groups(arguments, work, CUT_PERIOD)
    except Failure as failure:
        raise Failure(f"the cut period failed for another reason: {failure}")
    report(found, work)
    if abs(found["period"] - float(CUT_PERIOD)) > 1e-6:
        raise Failure(f"{CLOCK} was timed at {found['period']:g} ns, not {CUT_PERIOD} ns")
    misses = judge(found, arguments.min_slack)
    if not misses:
        raise Failure(f"the layout at {CUT_PERIOD} ns passed")
    empty = [reason for _, reason in misses if reason.endswith("no path")]
    if empty:
        raise Failure(f"the cut period failed for another reason: {'; '.join(empty)}")
    read = [reason for group, reason in misses if group == "read"]
    if not read:
        raise Failure(f"the cut period failed, but not on read: {'; '.join(reason for _, reason in misses)}")
    return f"{CLOCK} at {CUT_PERIOD} ns caught: {read[0]}"


def main():
    parser = argparse.ArgumentParser(description="worst setup slack at the SRAM macros")
    parser.add_argument("--config", default="signoff/dpe.toml")
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--timer", default=os.environ.get("OWN_TIMER", ""))
    parser.add_argument("--work", default="build/scripts/sram")
    parser.add_argument("--min-slack", type=float, default=MIN_SLACK)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        finish("sram-slack-self-test", lambda: self_test(arguments))
    finish("sram-slack", lambda: measure(arguments))


if __name__ == "__main__":
    main()
