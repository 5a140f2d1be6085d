import shlex
import subprocess
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    if isinstance(command, str):
        command = shlex.split(command)
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, log in {log}")
        except OSError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")
    return result.returncode, log.read_text(errors="replace")


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{what} {path} is missing or empty")
    return path


def finish(name, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
    sys.exit(0 if passed else 1)


def main(name, body):
    try:
        passed, figure = body()
    except CheckError as error:
        finish(name, False, f"cannot run: {error}")
    except Exception as error:
        finish(name, False, f"crashed: {type(error).__name__}: {error}")
    finish(name, passed, figure)


def write_netlist(pnr, layout, work):
    if not pnr or not layout:
        raise CheckError("give a layout and the place-and-route command, or a netlist")
    need(layout, "layout")
    netlist = Path(work) / "netlist.v"
    netlist.unlink(missing_ok=True)
    environment = [f"CHECK_LAYOUT={layout}", f"CHECK_NETLIST={netlist}"]
    code, _ = run(["env", *environment, *shlex.split(pnr), "signoff/checks/write_netlist.tcl"],
                  Path(work) / "netlist.log", 600)
    if code != 0:
        raise CheckError(f"writing the netlist of {layout} failed, log in {work}/netlist.log")
    return need(netlist, "netlist")
