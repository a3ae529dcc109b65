#!/usr/bin/env python3
"""Scan shift simulation of the placed netlist through both chains."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_MODELS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
]
CELL_DIR = os.path.join(ROOT, "tb", "scan_cells")
BENCH = os.path.join(ROOT, "tb", "tmrx_scan_tb.sv")
CHAIN_COUNT = 2
BUILD_TIMEOUT = 900
RUN_TIMEOUT = 120


class CannotRun(Exception):
    pass


def run(command, log, timeout, cwd=ROOT, env=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=cwd, env=env, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran past {timeout} s, see {log}")
    return result.returncode


# CHAIN FILE
def read_chains(path):
    if not os.path.exists(path):
        raise CannotRun(f"no chain file {path}")
    chains = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if (len(fields) != 6 or not fields[0].isdigit() or not fields[1].isdigit()
                    or fields[2] not in ("flop", "lockup") or fields[5] not in ("Q", "Q_N")):
                raise CannotRun(f"{path}:{number}: cannot read '{line.rstrip()}'")
            chain, position = int(fields[0]), int(fields[1])
            entries = chains.setdefault(chain, [])
            if position != len(entries):
                raise CannotRun(f"{path}:{number}: chain {chain} position {position} follows {len(entries) - 1}")
            entries.append({"kind": fields[2], "instance": fields[3], "clock": fields[4], "output": fields[5]})
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CannotRun(f"{path} holds chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    return chains


def write_chains(chains, path):
    with open(path, "w") as out:
        out.write("# chain position kind instance clock output\n")
        for chain in sorted(chains):
            for position, entry in enumerate(chains[chain]):
                out.write(f"{chain} {position} {entry['kind']} {entry['instance']} {entry['clock']} {entry['output']}\n")


def describe(chains):
    summary = {}
    for chain, entries in chains.items():
        flops = sum(entry["kind"] == "flop" for entry in entries)
        inverting = sum(entry["output"] == "Q_N" for entry in entries)
        summary[chain] = {"elements": len(entries), "flops": flops, "lockups": len(entries) - flops,
                          "inverting": inverting, "invert": inverting % 2}
    return summary


# NETLIST
def placed_netlist(args, build):
    """The layout's netlist if it is as new as the chain file, else one written here from the DEF."""
    if args.netlist:
        if not os.path.exists(args.netlist):
            raise CannotRun(f"no netlist {args.netlist}")
        return args.netlist
    layout_netlist = os.path.join(ROOT, "build", "layout", "detail_place.v")
    if os.path.exists(layout_netlist) and os.path.getmtime(layout_netlist) >= os.path.getmtime(args.chains):
        return layout_netlist
    if not os.path.exists(args.def_file):
        raise CannotRun(f"no netlist and no DEF {args.def_file}")
    netlist = os.path.join(build, "detail_place.v")
    if os.path.exists(netlist) and os.path.getmtime(netlist) >= os.path.getmtime(args.def_file):
        return netlist
    env = dict(os.environ, SCAN_DEF=os.path.abspath(args.def_file), SCAN_NETLIST=netlist + ".part")
    log = os.path.join(build, "netlist.log")
    status = run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "scan_shift.tcl")],
                 log, 600, env=env)
    if status != 0 or not os.path.exists(netlist + ".part"):
        raise CannotRun(f"the netlist was not written from {args.def_file}, see {log}")
    os.replace(netlist + ".part", netlist)
    print(f"scan: netlist written from {os.path.relpath(args.def_file, ROOT)}")
    return netlist


def count_cells(netlist):
    flops = latches = 0
    with open(netlist) as text:
        for line in text:
            match = re.match(r"\s*(sg13g2_\w+)\s", line)
            if match:
                cell = match.group(1)
                flops += cell.startswith("sg13g2_sdf")
                latches += cell.startswith("sg13g2_dl") and not cell.startswith("sg13g2_dlygate")
    return flops, latches


def instance_pattern(name):
    # escaped identifiers end at white space, plain ones may too
    return re.compile(r"(?:\\|(?<=\s))" + re.escape(name) + r"\s+\(")


def cut_link(netlist, name, output):
    """Copy the netlist with the scan input of one instance tied low."""
    with open(netlist) as text:
        body = text.read()
    match = instance_pattern(name).search(body)
    if not match:
        raise CannotRun(f"instance {name} is not in {netlist}")
    end = body.index(");", match.end())
    block = body[match.end():end]
    pin = "SCD" if re.search(r"\.SCD\(", block) else "D"
    cut, count = re.subn(r"\." + pin + r"\([^)]*\)", "." + pin + "(1'b0)", block, count=1)
    if count != 1:
        raise CannotRun(f"instance {name} has no {pin} connection")
    text = body[:match.end()] + cut + body[end:]
    if not os.path.exists(output) or open(output).read() != text:
        with open(output, "w") as out:
            out.write(text)
    return pin


# SIMULATION
def cell_models(build):
    models = os.path.join(build, "cells.v")
    if os.path.exists(models) and os.path.getmtime(models) >= os.path.getmtime(LIBERTY):
        return models
    # Latches and the clock gate come from the bench's own models.
    script = (f"read_liberty -ignore_miss_func {LIBERTY}; proc; delete t:$_DLATCH*_ %m; "
              f"write_verilog -noattr {models}.part")
    log = os.path.join(build, "cells.log")
    status = run(["yosys", "-q", "-p", script], log, 300, env=dict(os.environ, TMPDIR="/tmp"))
    if status != 0 or not os.path.exists(models + ".part"):
        raise CannotRun(f"no cell models from {LIBERTY}, see {log}")
    os.replace(models + ".part", models)
    return models


def build_simulation(build, netlist, models):
    sources = ([models] + sorted(os.path.join(CELL_DIR, name) for name in os.listdir(CELL_DIR))
               + [os.path.join(SRAM_DIR, name) for name in SRAM_MODELS] + [netlist, BENCH])
    for source in sources:
        if not os.path.exists(source):
            raise CannotRun(f"no {source}")
    stamp = hashlib.sha1()
    for source in sources:
        stamp.update(f"{source} {os.path.getmtime(source)} {os.path.getsize(source)}\n".encode())
    os.makedirs(build, exist_ok=True)
    obj = os.path.join(build, "obj")
    binary = os.path.join(obj, "Vtmrx_scan_tb")
    stamp_file = os.path.join(build, "build.stamp")
    if os.path.exists(binary) and os.path.exists(stamp_file) and open(stamp_file).read() == stamp.hexdigest():
        return binary
    if os.path.exists(stamp_file):
        os.remove(stamp_file)
    command = ["verilator", "--binary", "--timing", "--top-module", "tmrx_scan_tb", "--Mdir", obj,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "-DFUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
               "-j", "2", "--build-jobs", "2", "-O1", "-CFLAGS", "-O1"] + sources
    log = os.path.join(build, "build.log")
    start = time.time()
    if run(command, log, BUILD_TIMEOUT) != 0 or not os.path.exists(binary):
        raise CannotRun(f"the simulation did not build, see {log}")
    with open(stamp_file, "w") as out:
        out.write(stamp.hexdigest())
    print(f"scan: simulation built in {time.time() - start:.0f} s")
    return binary


def simulate(build, binary, summary, seed):
    plusargs = [f"+seed={seed}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    for chain in range(CHAIN_COUNT):
        plusargs += [f"+length{chain}={summary[chain]['flops']}", f"+invert{chain}={summary[chain]['invert']}"]
    log = os.path.join(build, "run.log")
    status = run([binary] + plusargs, log, RUN_TIMEOUT)
    with open(log) as text:
        lines = [line.rstrip() for line in text if line.startswith("SCAN")]
    for line in lines:
        print(line)
    verdict = lines[-1] if lines else ""
    if status != 0 or not (verdict == "SCAN PASS" or verdict.startswith("SCAN FAIL")):
        raise CannotRun(f"the simulation ended without a verdict (status {status}), see {log}")
    return verdict == "SCAN PASS"


# ONE CHECK
def check(args, case, fault=None):
    """Returns the whole verdict and the simulation's own."""
    os.makedirs(case, exist_ok=True)
    chains = read_chains(args.chains)
    netlist = placed_netlist(args, args.build)
    # a fault in the chain file reuses the simulation of the good netlist
    build = os.path.join(args.build, "good")
    # FAULTS
    # drop leaves the entry out of the chain file, invert swaps its output
    # between Q and Q_N there, and cut ties its scan input low in a copy of
    # the netlist.
    if fault:
        kind, chain, position = fault
        if chain not in chains or not 0 <= position < len(chains[chain]):
            raise CannotRun(f"fault {kind} {chain} {position} is outside the chains")
        entry = chains[chain][position]
        if kind == "drop":
            del chains[chain][position]
            print(f"scan: fault: {entry['instance']} left out of chain {chain} in the chain file")
        elif kind == "invert":
            entry["output"] = "Q" if entry["output"] == "Q_N" else "Q_N"
            print(f"scan: fault: {entry['instance']} shifts out of {entry['output']} in the chain file")
        elif kind == "cut":
            cut = os.path.join(case, "cut.v")
            pin = cut_link(netlist, entry["instance"], cut)
            netlist = cut
            build = case
            print(f"scan: fault: {pin} of {entry['instance']} tied low in the netlist")
        else:
            raise CannotRun(f"unknown fault {kind}")
        write_chains(chains, os.path.join(case, "scan_chains.txt"))

    summary = describe(chains)
    failures = []
    for chain in range(CHAIN_COUNT):
        item = summary[chain]
        print(f"scan: chain {chain}: {item['elements']} elements, {item['flops']} flops, "
              f"{item['lockups']} lockup latches, {item['inverting']} Q_N links")
    flops, latches = count_cells(netlist)
    listed_flops = sum(item["flops"] for item in summary.values())
    listed_lockups = sum(item["lockups"] for item in summary.values())
    print(f"scan: netlist {os.path.relpath(netlist, ROOT)}: {flops} scan flops, {latches} latches")
    if flops != listed_flops:
        failures.append(f"the netlist has {flops} scan flops and the chain file lists {listed_flops}")
    if latches != listed_lockups:
        failures.append(f"the netlist has {latches} latches and the chain file lists {listed_lockups} lockup latches")

    models = cell_models(args.build)
    binary = build_simulation(build, netlist, models)
    passed = simulate(case, binary, summary, args.seed)
    for failure in failures:
        print(f"scan: {failure}")
    return passed and not failures, passed


def read_faults(path):
    faults = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
                raise CannotRun(f"{path}:{number}: cannot read '{line.rstrip()}'")
            faults.append((fields[0], int(fields[1]), int(fields[2])))
    if not faults:
        raise CannotRun(f"{path} lists no fault")
    return faults


# Exit status 0 passes and 1 fails the check; 2 means that it could not run,
# which make takes as a failure too. With --bad, 0 means that every fault of
# the list failed the simulation.
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", default=os.path.join(ROOT, "build", "layout", "scan_chains.txt"))
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build", "layout", "detail_place.def"))
    parser.add_argument("--netlist", help="placed netlist, by default the layout's or one written from the DEF")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scan"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bad", metavar="FAULTS", help="list of faults, each of which must fail the check")
    args = parser.parse_args()
    start = time.time()

    if not args.bad:
        try:
            passed, _ = check(args, os.path.join(args.build, "good"))
        except CannotRun as error:
            print(f"scan shift: cannot run: {error}")
            print(f"scan shift: FAIL ({time.time() - start:.0f} s)")
            sys.exit(2)
        print(f"scan shift: {'PASS' if passed else 'FAIL'} ({time.time() - start:.0f} s)")
        sys.exit(0 if passed else 1)

    # BAD INPUTS
    # Every fault must fail in the simulation itself, not only in the cell count.
    caught = 0
    try:
        faults = read_faults(args.bad)
    except (CannotRun, OSError) as error:
        print(f"scan shift bad: cannot run: {error}")
        sys.exit(2)
    for kind, chain, position in faults:
        name = f"{kind} {chain} {position}"
        print(f"=== fault {name}")
        try:
            passed, simulation_passed = check(args, os.path.join(args.build, f"bad_{kind}_{chain}_{position}"),
                                              (kind, chain, position))
        except CannotRun as error:
            print(f"scan shift bad: fault {name}: cannot run: {error}")
            continue
        if simulation_passed:
            print(f"scan shift bad: fault {name}: the simulation passed it")
        else:
            print(f"scan shift bad: fault {name}: failed, as it must")
            caught += 1
    verdict = "PASS" if caught == len(faults) else "FAIL"
    print(f"scan shift bad: {caught} of {len(faults)} faults caught: {verdict} ({time.time() - start:.0f} s)")
    sys.exit(0 if caught == len(faults) else 1)


if __name__ == "__main__":
    main()
