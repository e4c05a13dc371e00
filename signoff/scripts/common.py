import os
import re
import shlex
import signal
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LIB = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
PLATFORM = FLOW_HOME / "platforms/sky130hd"
TECH_LEF = PLATFORM / "lef/sky130_fd_sc_hd.tlef"
CELL_LEF = PLATFORM / "lef/sky130_fd_sc_hd_merged.lef"
FLOW_RESULTS = Path(os.environ.get("FLOW_RESULTS", ROOT / "build/dpe/results"))
SRAM_LEF = Path(os.environ.get("FLOW_SRAM_LEF", FLOW_RESULTS / "sram.lef"))
SRAM_LIB = Path(os.environ.get("FLOW_SRAM_LIB", FLOW_RESULTS / "sram.lib"))
SRAM_CELL = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_COUNT = 9
PHYSICAL_ONLY = re.compile(r"__(fill|tapvpwrvgnd|decap|lpflow_decapkapwr)_")
TREE_CELL = re.compile(r"__(clk)?(buf|inv|dlybuf|dlygate)\w*_\d+$")
CLOCK = "core_clk"


class Failure(Exception):
    pass


def finish(name, action):
    """run action(), which returns the figure; print the verdict line and exit"""
    try:
        figure = action()
    except Failure as failure:
        print(f"FAIL {name} {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {name} crashed: {type(error).__name__}: {error}")
        sys.exit(1)
    print(f"PASS {name} {figure}")
    sys.exit(0)


def need(path, what, empty=False):
    path = Path(path)
    if not path.is_file() or (path.stat().st_size == 0 and not empty):
        raise Failure(f"missing {what}: {path}")
    return path


def run(command, log, timeout, env=None, cwd=ROOT):
    """run a command with its output in log; a time-out or a non-zero exit fails"""
    if isinstance(command, str):
        command = shlex.split(command)
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    full_env = dict(os.environ)
    full_env.update(env or {})
    with open(log, "w") as output:
        # a session of its own, so that a time-out also ends the tool behind a hook script
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=full_env, cwd=cwd,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failure(f"time-out after {timeout} s: {' '.join(command)} (log {log})")
    if code != 0:
        tail = log.read_text(errors="replace").strip().splitlines()[-3:]
        raise Failure(f"exit {code} from {command[0]} (log {log}): {' | '.join(tail)}")


def run_all(jobs, threads=4):
    """jobs are argument tuples for run(); at most threads of them at once"""
    with ThreadPoolExecutor(max_workers=threads) as pool:
        results = [pool.submit(run, *job) for job in jobs]
        for result in results:
            result.result()


def signoff_config(path):
    """the sign-off configuration with its included files merged"""
    path = need(ROOT / path, "sign-off configuration")
    config = tomllib.loads(path.read_text())
    for include in [config.get("include")] if isinstance(config.get("include"), str) else config.get("include", []):
        extra = tomllib.loads(need(ROOT / include, "included limits").read_text())
        for key, value in extra.items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = config[key] + value
            elif isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    # a second entry of a locked corner gives its Liberty or extraction rules
    corners = {}
    for corner in config.get("corner", []):
        corners.setdefault(corner["name"], {}).update(corner)
    if corners:
        config["corner"] = list(corners.values())
    config.setdefault("name", path.stem)
    return config


def unescape(name):
    return name.replace("\\", "")


def def_statements(path, section):
    """statements of one DEF section, each joined into one line"""
    inside = False
    statement = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " ") or stripped == section:
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            statement.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(statement)
                statement = []
    if not inside:
        raise Failure(f"{path} has no {section} section")
    raise Failure(f"{path}: {section} section is not closed")


def def_header(path):
    """units, die area and rows of a DEF"""
    units = None
    rows = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11]), int(words[12])))
            elif words[0] == "COMPONENTS":
                break
    if units is None:
        raise Failure(f"{path} gives no UNITS")
    return units, rows


def def_components(path):
    """instance name to master name"""
    components = {}
    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Failure(f"unreadable component in {path}: {statement[:80]}")
        components[unescape(words[1])] = words[2]
    return components


def def_is_routed(path):
    """true where any signal net carries wiring"""
    for statement in def_statements(path, "NETS"):
        if "+ ROUTED" in statement or "+ FIXED" in statement:
            return True
    return False


def def_pin_nets(path):
    """instance/pin and port names to the name of their net"""
    nets = {}
    for statement in def_statements(path, "NETS"):
        words = statement.split()
        net = unescape(words[1])
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ")[0]):
            key = unescape(pin) if instance == "PIN" else f"{unescape(instance)}/{unescape(pin)}"
            nets[key] = net
    return nets


def lef_sizes(paths):
    """macro and site names to (width, height) in microns"""
    sizes = {}
    for path in paths:
        macro = None
        for line in open(need(path, "LEF")):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def has_tree(layout, port=CLOCK):
    """true where the clock port drives a buffer or inverter"""
    components = def_components(layout)
    for statement in def_statements(layout, "NETS"):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ")[0])
        if ("PIN", port) in connections:
            return any(TREE_CELL.search(components.get(unescape(instance), ""))
                       for instance, _ in connections if instance != "PIN")
    raise Failure(f"no net of the port {port} in {layout}")
