#!/usr/bin/env python3
import argparse
import re

from common import (CELL_LEF, PHYSICAL_ONLY, ROOT, SRAM_CELL, SRAM_COUNT, SRAM_LEF, TECH_LEF, Failure,
                    def_components, def_header, finish, lef_sizes, need, signoff_config)


def utilization(layout, lefs):
    units, rows = def_header(layout)
    if not rows:
        raise Failure(f"{layout.name} has no rows")
    sizes = lef_sizes(lefs)
    components = def_components(layout)

    # the core is the box of the rows
    site_height = {site: sizes[site][1] for site, *_ in rows if site in sizes}
    if len(site_height) != len({row[0] for row in rows}):
        raise Failure(f"a site of the rows of {layout.name} is in no LEF")
    left = min(x for _, x, _, _, _, _, _ in rows) / units
    bottom = min(y for _, _, y, _, _, _, _ in rows) / units
    right = max(x + count_x * step_x for _, x, _, count_x, _, step_x, _ in rows) / units
    top = max(y / units + site_height[site] for site, _, y, _, _, _, _ in rows)
    core = (right - left) * (top - bottom)

    cell_area = 0.0
    cells = 0
    macros = 0
    left_out = 0
    for name, master in components.items():
        if master not in sizes:
            raise Failure(f"{name}: {master} is in no LEF")
        width, height = sizes[master]
        if master == SRAM_CELL:
            macros += 1
            cell_area += width * height
        elif PHYSICAL_ONLY.search(master):
            left_out += 1
        else:
            cells += 1
            cell_area += width * height
    if macros != SRAM_COUNT:
        raise Failure(f"{layout.name} holds {macros} SRAMs, not {SRAM_COUNT}")
    return 100.0 * cell_area / core, cells, macros, left_out, core


def measure(arguments):
    config = signoff_config(arguments.config)
    layout = need(ROOT / (arguments.layout or config["files"]["def"]), "DEF")
    run_name = arguments.run or config["name"]
    percent, cells, macros, left_out, core = utilization(layout, [TECH_LEF, CELL_LEF, SRAM_LEF])
    print(f"run {run_name}, {layout.name}: {cells} standard cells and {macros} SRAMs over a core of "
          f"{core / 1e6:.3f} mm2 ({left_out} fill, tap and decap cells left out)")
    return f"{percent:.1f}% run {run_name} ({layout.name})"


def self_test(arguments):
    """a copy of the layout without one SRAM must fail"""
    config = signoff_config(arguments.config)
    layout = need(ROOT / (arguments.layout or config["files"]["def"]), "DEF")
    work = ROOT / arguments.work
    work.mkdir(parents=True, exist_ok=True)
    text = layout.read_text()
    pattern = re.compile(rf"\n\s*- \S+ {SRAM_CELL} [^;]*;")
    broken, count = pattern.subn("", text, count=1)
    broken = re.sub(r"\nCOMPONENTS (\d+) ;", lambda match: f"\nCOMPONENTS {int(match.group(1)) - 1} ;", broken, count=1)
    if count != 1:
        raise Failure("no SRAM in the layout to take out")
    copy = work / "one_sram_less.def"
    copy.write_text(broken)
    try:
        utilization(copy, [TECH_LEF, CELL_LEF, SRAM_LEF])
    except Failure as failure:
        copy.unlink()
        if f"{SRAM_COUNT - 1} SRAMs" not in str(failure):
            raise Failure(f"the copy without one SRAM failed for another reason: {failure}")
        return f"copy without one SRAM caught: {failure}"
    raise Failure("the copy without one SRAM passed")


def main():
    parser = argparse.ArgumentParser(description="standard cells and SRAMs over the core area")
    parser.add_argument("--config", default="signoff/dpe.toml")
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--run")
    parser.add_argument("--work", default="build/scripts/utilization")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        finish("utilization-self-test", lambda: self_test(arguments))
    finish("utilization", lambda: measure(arguments))


if __name__ == "__main__":
    main()
