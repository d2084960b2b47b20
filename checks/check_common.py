# ==============================================================
# check_common.py: shared helpers of the project checks
# ==============================================================

import os
import re
import shutil
import signal
import subprocess
import sys
import traceback


# Tiles in tvm_top
NUM_TILES = 12


class CheckError(Exception):
    pass


def require_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{path}: missing or empty")
    return path


def require_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"tool {name} is not on PATH")
    return path


# The tool runs in a session of its own, so that a time-out also ends
# the compilers and make jobs that it started.
def run(command, log_path, timeout_s, cwd=None, env=None):
    require_tool(command[0])
    os.makedirs(os.path.dirname(log_path) or ".", exist_ok=True)
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True,
                                   env=None if env is None else {**os.environ, **env})
        try:
            returncode = process.wait(timeout=timeout_s)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout_s} s, see {log_path}")
    if returncode != 0:
        tail = read_lines(log_path)[-15:]
        raise CheckError(f"{command[0]} exited with {returncode}, see {log_path}:\n  " + "\n  ".join(tail))
    return read_lines(log_path)


# A database is written out as a netlist into the build folder
def netlist_of(path, build, name, timeout_s=600):
    require_file(path)
    os.makedirs(build, exist_ok=True)
    if not path.endswith(".odb"):
        return path
    netlist = os.path.join(build, f"{name}_{os.path.basename(path)[:-4]}.v")
    if os.path.exists(netlist):
        os.remove(netlist)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")
    run(["openroad", "-no_init", "-no_splash", "-exit", require_file(script)], netlist[:-2] + ".log", timeout_s,
        env={"CHECK_DB": os.path.abspath(path), "CHECK_NETLIST": os.path.abspath(netlist)})
    return require_file(netlist)


# ==============================================================
# Structural Verilog
# ==============================================================

VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
                    "parameter", "localparam", "defparam", "genvar"}

INSTANCE = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.S)
HEADER = re.compile(r"\s*module\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\))?\s*(?:\((.*?)\))?\s*$", re.S)


def read_netlist(path):
    """Modules of a structural netlist: {module: [(type, instance, connections text)]}."""
    with open(require_file(path), errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    bodies = re.split(r"\bendmodule\b", text)
    if bodies[-1].strip():
        raise CheckError(f"{path}: the file ends inside a module")

    modules = {}
    for number, body in enumerate(bodies[:-1]):
        statements = body.split(";")
        header = HEADER.fullmatch(statements[0].strip() + " ") if statements else None
        if header is None:
            raise CheckError(f"{path}: module {number + 1} has no readable header")
        instances = []
        for statement in statements[1:]:
            words = statement.split()
            if not words or words[0] in VERILOG_KEYWORDS:
                continue
            match = INSTANCE.fullmatch(statement)
            if match is None:
                raise CheckError(f"{path}: unparsed statement in {header.group(1)}: {' '.join(words)[:120]!r}")
            instances.append((match.group(1), match.group(2), match.group(3)))
        modules[header.group(1)] = instances
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


def read_lines(path):
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


# Every figure is printed as one line, so make output and CI logs
# can be searched for FAIL.
def report(name, figure, limit, ok):
    print(f"CHECK {name} {figure} {limit} {'PASS' if ok else 'FAIL'}")
    return ok


def main(check_name, body):
    try:
        ok = body()
    except CheckError as error:
        print(f"{check_name}: cannot check: {error}")
        report(check_name, "none", "-", False)
        return 2
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print(f"{check_name}: the check itself failed")
        report(check_name, "none", "-", False)
        return 3
    return 0 if ok else 1


def exit_with(check_name, body):
    sys.exit(main(check_name, body))
