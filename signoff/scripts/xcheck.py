#!/usr/bin/env python3
import argparse
import json
import re
import shutil
from pathlib import Path

from common import PDK_ROOT, ROOT, Failure, finish, need, run

SRAM_MODEL = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
CELL_MODELS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
DRIVER = Path(__file__).resolve().parent / "dpe_xcheck.sv"

# broken copies for the self-test: file, text taken out, and the output that must turn unknown
BREAKS = [
    ("rtl/dpe_csr.sv", re.compile(r"(if \(!rst_n\) begin\n)\s*csr_ack <= 1'b0;\n"), r"\1", "csr_ack"),
    ("rtl/dpe.sv", re.compile(r"\n\s*assign scan_out = '0;\n"), "\n", "scan_out"),
]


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


def simulate(files, work, simulator, timeout):
    work.mkdir(parents=True, exist_ok=True)
    model = prepare_models(work)
    listing = [str(path) for path in files] + [str(DRIVER), str(model)]
    # the kit's functional cell models, for the clock gate
    listing += ["+define+FUNCTIONAL", "+define+UNIT_DELAY=",
                f"-v {CELL_MODELS / 'primitives.v'}", f"-v {CELL_MODELS / 'sky130_fd_sc_hd.v'}"]
    file_list = work / "files.f"
    file_list.write_text("\n".join(listing) + "\n")
    log = work / "simulation.log"
    log.unlink(missing_ok=True)
    run([str(ROOT / simulator), "dpe_xcheck", str(file_list), str(log)], work / "hook.log", timeout)
    return need(log, "simulation log").read_text(errors="replace")


def judge(text):
    """figure of a clean run, else Failure with the first unknowns"""
    unknown = re.findall(r"^XCHECK (UNKNOWN|HANG) (.*)$", text, re.M)
    cycles = re.search(r"^XCHECK cycles core (\d+) reg (\d+) words in (\d+) cube (\d+) cfar (\d+)", text, re.M)
    done = re.search(r"^XCHECK DONE (.*)$", text, re.M)
    if unknown:
        shown = "; ".join(f"{kind.lower()} {detail}" for kind, detail in unknown[:3])
        raise Failure(f"{len(unknown)} reports after reset: {shown}")
    if not done or not cycles:
        raise Failure("the simulation ended without its summary")
    if done.group(1) != "clean":
        raise Failure(f"the simulation ended with {done.group(1)}")
    core, reg, words, cube, cfar = (int(value) for value in cycles.groups())
    if core == 0 or reg == 0 or cube == 0 or cfar == 0:
        raise Failure(f"too little checked: core {core} cycles, reg {reg}, {cube} cube and {cfar} CFAR words out")
    return f"{core} core and {reg} reg cycles, {words} words in, {cube} cube and {cfar} CFAR words out, no unknown control output"


def check(arguments):
    design = json.loads(need(ROOT / arguments.design, "design.json").read_text())
    text = simulate(sources(design), ROOT / arguments.work / "design", arguments.simulator, arguments.timeout)
    return judge(text)


def self_test(arguments):
    design = json.loads(need(ROOT / arguments.design, "design.json").read_text())
    caught = []
    for name, pattern, replacement, output in BREAKS:
        work = ROOT / arguments.work / f"broken_{output}"
        rtl = work / "rtl"
        if rtl.exists():
            shutil.rmtree(rtl)
        rtl.mkdir(parents=True)
        for path in sources(design):
            shutil.copy(path, rtl / path.name)
        broken = rtl / Path(name).name
        text, count = pattern.subn(replacement, broken.read_text())
        if count != 1:
            raise Failure(f"the break for {output} matches {count} places in {name}")
        broken.write_text(text)
        try:
            judge(simulate(sources(design, rtl), work, arguments.simulator, arguments.timeout))
        except Failure as failure:
            if f"UNKNOWN {output}" not in (work / "simulation.log").read_text(errors="replace"):
                raise Failure(f"the copy with {output} broken failed for another reason: {failure}")
            caught.append(output)
            continue
        raise Failure(f"the copy with {output} broken passed")
    return f"{len(caught)} broken copies caught ({', '.join(caught)})"


def main():
    parser = argparse.ArgumentParser(description="four-state check of the control outputs after reset")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--simulator", default="tools/simulate.sh")
    parser.add_argument("--work", default="build/scripts/xcheck")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        finish("xcheck-self-test", lambda: self_test(arguments))
    finish("xcheck", lambda: check(arguments))


if __name__ == "__main__":
    main()
