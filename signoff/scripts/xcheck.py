#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import time
import tomllib
from pathlib import Path

from common import PDK_ROOT, ROOT, SRAM_COUNT, Failure, finish, need, run

SRAM_MODEL = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
CELL_MODELS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
DRIVER = Path(__file__).resolve().parent / "dpe_xcheck.sv"
SCAN_CELL = re.compile(r"^\s*sky130_fd_sc_hd__sdf\w+\s", re.M)

# broken copies for the self-test: name, file, text taken out and its replacement, the report that must appear,
# and the run that must catch it
BREAKS = [
    ("csr_ack", "rtl/dpe_csr.sv", re.compile(r"(if \(!rst_n\) begin\n)\s*csr_ack <= 1'b0;\n"), r"\1",
     "csr_ack", "rtl"),
    ("scan_out", "rtl/dpe.sv", re.compile(r"\n\s*assign scan_out = '0;\n"), "\n", "scan_out", "rtl"),
    ("pending", "rtl/dpe_table.sv", re.compile(r"(if \(!rst_n\) begin\n)\s*pending <= 1'b0;\n"), r"\1",
     "u_table.u_sram.u_macro.u_xcheck csb0", "rtl"),
    ("cross_req", "rtl/dpe_csr.sv", re.compile(r"(state <= READY;\n)\s*cross_req <= 1'b0;\n"), r"\1",
     "csr_ack", "netlist"),
]


def load_design(arguments):
    return json.loads(need(ROOT / arguments.design, "design.json").read_text())


def sources(design, rtl_folder=None):
    files = [ROOT / name for name in design["files"]]
    if rtl_folder:
        files = [rtl_folder / Path(name).name for name in design["files"]]
    for path in files:
        need(path, "RTL source")
    return files


def prepare_models(work):
    """run-time SRAM model without its read and write messages"""
    text = need(SRAM_MODEL, "SRAM model").read_text()
    text, count = re.subn(r"(parameter\s+VERBOSE\s*=\s*)1\b", r"\g<1>0", text)
    if count != 1:
        raise Failure(f"VERBOSE parameter not found once in {SRAM_MODEL}")
    model = work / "sram_model.v"
    model.write_text(text)
    need(CELL_MODELS / "primitives.v", "kit cell primitives")
    need(CELL_MODELS / "sky130_fd_sc_hd.v", "kit cell models")
    return model


def simulate(files, work, simulator, timeout, defines=()):
    work.mkdir(parents=True, exist_ok=True)
    model = prepare_models(work)
    listing = [str(path) for path in files] + [str(DRIVER), str(model)]
    # the kit's functional cell models, for the clock gates of the RTL and every cell of a netlist
    listing += ["+define+FUNCTIONAL", "+define+UNIT_DELAY="] + [f"+define+{name}" for name in defines]
    listing += [f"-v {CELL_MODELS / 'primitives.v'}", f"-v {CELL_MODELS / 'sky130_fd_sc_hd.v'}"]
    file_list = work / "files.f"
    file_list.write_text("\n".join(listing) + "\n")
    log = work / "simulation.log"
    log.unlink(missing_ok=True)
    run([str(ROOT / simulator), "dpe_xcheck", str(file_list), str(log)], work / "hook.log", timeout)
    return need(log, "simulation log").read_text(errors="replace")


def judge(text):
    """figure of a clean run, else Failure with the first unknowns"""
    unknown = re.findall(r"^XCHECK UNKNOWN ((.*?) = .*)$", text, re.M)
    hangs = re.findall(r"^XCHECK HANG (.*)$", text, re.M)
    cycles = re.search(r"^XCHECK cycles core (\d+) reg (\d+) words in (\d+) cube (\d+) cfar (\d+) sram (\d+)$",
                       text, re.M)
    done = re.search(r"^XCHECK DONE (.*)$", text, re.M)
    if unknown or hangs:
        # the driver prints the first three reports of each signal and counts them all
        first = {}
        for line, name in unknown:
            first.setdefault(name, line)
        total = re.fullmatch(r"unknowns (\d+)", done.group(1)) if done else None
        total = total.group(1) if total else len(unknown) + len(hangs)
        shown = "; ".join(list(first.values())[:3] + [f"hang {hang}" for hang in hangs[:1]])
        raise Failure(f"{total} reports after reset, on {len(first)} signals: {shown}")
    if not done or not cycles:
        raise Failure("the simulation ended without its summary")
    if done.group(1) != "clean":
        raise Failure(f"the simulation ended with {done.group(1)}")
    core, reg, words, cube, cfar, srams = (int(value) for value in cycles.groups())
    if core == 0 or reg == 0 or cube == 0 or cfar == 0:
        raise Failure(f"too little checked: core {core} cycles, reg {reg}, {cube} cube and {cfar} CFAR words out")
    if srams != SRAM_COUNT:
        raise Failure(f"{srams} SRAMs watched, not {SRAM_COUNT}")
    return (f"{core} core and {reg} reg cycles, {words} words in, {cube} cube and {cfar} CFAR words out, "
            f"no unknown control output or SRAM control pin on {srams} SRAMs")


def caught(text, report):
    """the reason for which a broken copy failed; Failure where it passed or failed for another reason"""
    try:
        judge(text)
    except Failure as failure:
        if not re.search(rf"^XCHECK UNKNOWN (\S*\.)?{re.escape(report)} = ", text, re.M):
            raise Failure(f"failed for another reason: {failure}")
        return str(failure)
    raise Failure("passed")


def synthesize(design, rtl_folder, work, arguments):
    """the flow's synthesis of an RTL copy; the netlist path"""
    if not arguments.synthesizer:
        raise Failure("no synthesis command given (--synthesizer)")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    flow = design["flow"]
    env = {
        "FLOW_SETTINGS": os.environ.get("FLOW_SETTINGS", str(need(ROOT / flow["config"], "flow settings"))),
        "FLOW_SDC_FILE": os.environ.get("FLOW_SDC_FILE", str(need(ROOT / flow["sdc"][0], "constraints"))),
        "FLOW_TOP": design["top"],
        "FLOW_RTL_FILES": " ".join(str(path) for path in sources(design, rtl_folder)),
        "FLOW_SYNTH_DIR": str(work),
    }
    run(shlex.split(arguments.synthesizer), work / "synthesis.log", arguments.timeout, env=env)
    return need(work / "synth.v", "synthesized netlist")


def check(arguments):
    design = load_design(arguments)
    text = simulate(sources(design), ROOT / arguments.work / "design", arguments.simulator, arguments.timeout)
    return judge(text)


def check_netlist(arguments):
    if arguments.netlist == "config":
        config = tomllib.loads(need(ROOT / arguments.config, "sign-off configuration").read_text())
        if "synth" not in config.get("files", {}):
            raise Failure(f"{arguments.config} names no synthesized netlist under [files]")
        netlist = ROOT / config["files"]["synth"]
    else:
        netlist = ROOT / arguments.netlist
    work = ROOT / arguments.work / "netlist"
    work.mkdir(parents=True, exist_ok=True)

    # a copy, in case the flow rewrites the netlist during the run
    copy = Path(shutil.copy(need(netlist, "netlist"), work / "netlist.v"))
    stitched = bool(SCAN_CELL.search(copy.read_text()))
    start = time.monotonic()
    text = simulate([copy], work, arguments.simulator, arguments.timeout, ["SCAN_STITCHED"] if stitched else [])
    seconds = time.monotonic() - start
    figure = f"{netlist.name}: {judge(text)}, in {seconds:.1f} s"
    if stitched:
        figure += "; scan_out unchecked, since the chains are stitched"
    return figure


def self_test(arguments):
    design = load_design(arguments)
    results = []
    for name, file, pattern, replacement, report, level in BREAKS:
        work = ROOT / arguments.work / f"broken_{name}"
        rtl = work / "source"
        if rtl.exists():
            shutil.rmtree(rtl)
        rtl.mkdir(parents=True)
        for path in sources(design):
            shutil.copy(path, rtl / path.name)
        broken = rtl / Path(file).name
        text, count = pattern.subn(replacement, broken.read_text())
        if count != 1:
            raise Failure(f"the break {name} matches {count} places in {file}")
        broken.write_text(text)

        rtl_text = simulate(sources(design, rtl), work / "rtl", arguments.simulator, arguments.timeout)
        if level == "rtl":
            try:
                caught(rtl_text, report)
            except Failure as failure:
                raise Failure(f"the RTL copy with {name} broken {failure}")
            results.append(f"{name} by the RTL run")
            continue

        try:
            judge(rtl_text)
            rtl_verdict = "which the RTL run passes"
        except Failure as failure:
            rtl_verdict = f"which the RTL run fails too ({failure})"
        netlist = synthesize(design, rtl, work / "synthesis", arguments)
        netlist_text = simulate([netlist], work / "netlist", arguments.simulator, arguments.timeout)
        try:
            caught(netlist_text, report)
        except Failure as failure:
            raise Failure(f"the synthesized copy with {name} broken {failure}")
        results.append(f"{name} by the netlist run on {report}, {rtl_verdict}")
    return f"{len(results)} broken copies caught: {'; '.join(results)}"


def main():
    parser = argparse.ArgumentParser(description="four-state check of the control outputs after reset")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/dpe.toml")
    parser.add_argument("--netlist", nargs="?", const="config",
                        help="simulate this netlist instead of the RTL, by default the synthesized one of --config")
    parser.add_argument("--simulator", default="tools/simulate.sh")
    parser.add_argument("--synthesizer", help="synthesis command, for the self-test")
    parser.add_argument("--work", default="build/scripts/xcheck")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        finish("xcheck-self-test", lambda: self_test(arguments))
    if arguments.netlist:
        finish("xcheck-netlist", lambda: check_netlist(arguments))
    finish("xcheck", lambda: check(arguments))


if __name__ == "__main__":
    main()
