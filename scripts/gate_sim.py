# Gate-level simulation steps

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT_MODELS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"


class Check:
    def __init__(self, name, work):
        self.name = name
        self.work = pathlib.Path(work)
        self.work.mkdir(parents=True, exist_ok=True)

    def say(self, message):
        print(f"{self.name}: {message}", flush=True)

    def fail(self, message):
        self.say(f"FAIL {message}")
        sys.exit(1)

    def run(self, command, log, timeout, env=None, echo=None):
        self.say(f"running {pathlib.Path(command[0]).name}, log {log}")
        start = time.monotonic()
        shown = 0
        try:
            with open(log, "w") as out:
                process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT,
                                           env={**os.environ, **(env or {})})
                while process.poll() is None:
                    time.sleep(2)
                    if echo:
                        shown = self.echo(log, echo, shown)
                    if time.monotonic() - start > timeout:
                        process.kill()
                        self.fail(f"{pathlib.Path(command[0]).name} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            self.fail(f"{command[0]} is not installed")
        if echo:
            self.echo(log, echo, shown)
        if process.returncode:
            self.fail(f"{pathlib.Path(command[0]).name} exited with {process.returncode}, see {log}")
        return pathlib.Path(log).read_text(errors="replace")

    # Repeat the log's new lines that begin with a given word
    def echo(self, log, word, shown):
        lines = pathlib.Path(log).read_text(errors="replace").splitlines()
        for line in lines[shown:]:
            if line.startswith(word):
                self.say(line)
        return len(lines)

    def openroad(self, script, log, **env):
        return self.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / script)],
                        log, 600, env)

    def netlist(self, db):
        if not pathlib.Path(db).is_file():
            self.fail(f"no database at {db}")
        netlist = self.work / "netlist.v"
        self.openroad("write_netlist.tcl", self.work / "write_netlist.log", DB=str(db), NETLIST=str(netlist))
        return netlist

    # Copy the kit's RVT models under each threshold's name. Flop and latch outputs
    # get 100 ps, so that zero-delay clock gates and buffers cannot race the data.
    def cell_library(self):
        sources = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v"))
        if not sources:
            self.fail(f"no cell models in {KIT_MODELS}")
        text = "".join(source.read_text() for source in sources)
        text, delayed = re.subn(r"\tbuf \((QN?), (int_fwire_IQN?)\);", r"\tbuf #0.1 (\1, \2);", text)
        if not delayed:
            self.fail("found no flop output in the kit's models")
        library = self.work / "cells.v"
        library.write_text("".join(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}") for vt in ("R", "L", "SL")))
        return library

    def simulate(self, bench, netlist, top, timeout):
        memories = sorted((ROOT / "sim").glob("fakeram*.v"))
        image = self.work / f"{top}.vvp"
        self.run(["iverilog", "-g2012", "-s", top, "-o", str(image), str(bench), str(netlist),
                  str(self.cell_library()), *map(str, memories)], self.work / "compile.log", 900)
        return self.run(["vvp", "-n", str(image)], self.work / "simulate.log", timeout, echo="PROGRESS")


# Read the database, work folder and time limit that every check takes
def start_check(name, timeout):
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=timeout)
    arguments = parser.parse_args()
    return Check(name, arguments.work), arguments
