#!/usr/bin/env python3
"""Lonavala-VTX physical flow stages."""
import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def rtl_files():
    listed = os.environ.get("RTL_FILES")
    if listed:
        return [Path(name) for name in listed.split()]
    return sorted((ROOT / "rtl").glob("*.sv"))


def openroad(script, folder="flow"):
    threads = os.environ.get("FLOW_THREADS", "8")
    return ["openroad", "-exit", "-no_splash", "-threads", threads, str(ROOT / folder / script)]


# Revision B's patched sources, a copy of rtl/ with eco/revision_b.patch applied
def revb_rtl_files():
    folder = Path(os.environ.get("REVB_RTL", ROOT / "build" / "revb" / "rtl")).resolve()
    return sorted(folder.glob("*.sv")) or [folder / "vtx_reorder.sv"]


def stages(build, eco):
    settings = [ROOT / "flow" / "settings.tcl"]
    sdc = [ROOT / "constraints" / "lonavala_vtx.func.sdc"]
    patched = revb_rtl_files()
    return {
        "synth": {
            "inputs": rtl_files() + [ROOT / "flow" / "config.mk", ROOT / "flow" / "synth_canonicalize.tcl", ROOT / "flow" / "adder_prefix.v",
                                    ROOT / "scripts" / "flow_synth.sh"],
            "outputs": [build / "1_synth.v"],
            "command": [str(ROOT / "scripts" / "flow_synth.sh")],
        },
        "floorplan": {
            "inputs": [build / "1_synth.v", ROOT / "flow" / "floorplan.tcl", ROOT / "flow" / "pins.tcl",
                       ROOT / "flow" / "scan.tcl", ROOT / "flow" / "pin_order.txt"] + settings,
            "outputs": [build / "2_floorplan.odb"],
            "command": openroad("floorplan.tcl"),
        },
        "place": {
            "inputs": [build / "2_floorplan.odb", ROOT / "flow" / "place.tcl", ROOT / "flow" / "scan.tcl"]
                      + settings + sdc,
            "outputs": [build / "3_place.odb"],
            "command": openroad("place.tcl"),
        },
        "report": {
            "inputs": [build / "3_place.odb", ROOT / "flow" / "report.tcl"] + settings + sdc,
            "outputs": [build / "3_place_timing.rpt", build / "3_place_congestion.rpt", build / "3_place.png"],
            "command": openroad("report.tcl"),
        },
        "cts": {
            "inputs": [build / "3_place.odb", ROOT / "flow" / "cts.tcl", ROOT / "flow" / "corners.tcl",
                       ROOT / "flow" / "scan.tcl", ROOT / "flow" / "hold_census.tcl"] + settings + sdc,
            "outputs": [build / "4_tree.odb", build / "4_cts.odb"],
            "command": openroad("cts.tcl"),
        },
        "route": {
            "inputs": [build / "4_cts.odb", ROOT / "flow" / "route.tcl", ROOT / "flow" / "corners.tcl",
                       ROOT / "flow" / "hold_census.tcl"]
                      + settings + sdc,
            "outputs": [build / "5_route.odb", build / "5_route.spef"],
            "command": openroad("route.tcl"),
        },
        "skew": {
            "inputs": [build / "5_route.odb", build / "5_route.spef", ROOT / "flow" / "skew.tcl",
                       ROOT / "flow" / "routed.tcl", ROOT / "flow" / "corners.tcl"] + settings + sdc,
            "outputs": [build / "5_skew.odb", build / "5_skew.spef"],
            "command": openroad("skew.tcl"),
            "retry": build / "5_skew_access.txt",
        },
        "eco": {
            "inputs": [build / "5_skew.odb", build / "5_skew.spef", ROOT / "flow" / "eco.tcl",
                       ROOT / "flow" / "routed.tcl", ROOT / "flow" / "corners.tcl",
                       ROOT / "flow" / "hold_census.tcl"] + settings + sdc,
            "outputs": [build / "5_eco.odb", build / "5_eco.spef"],
            "command": openroad("eco.tcl"),
            # At most ECO_ROUNDS rounds (3 unless set): each costs a detailed
            # route and an extraction, about an hour at 12 threads
            "rounds": int(os.environ.get("ECO_ROUNDS", "3")),
            "stop": build / "5_eco.stop",
            "retry": build / "5_eco_access.txt",
        },
        "final": {
            "inputs": [build / "5_eco.odb", ROOT / "flow" / "final.tcl", ROOT / "flow" / "routed.tcl"]
                      + settings,
            "outputs": [build / "6_final.odb", build / "6_final.def", build / "6_final.v", build / "6_final.gds",
                        build / "6_final.png"],
            "command": openroad("final.tcl"),
        },
        "revb_synth": {
            "inputs": patched + [ROOT / "flow" / "config.mk", ROOT / "flow" / "synth_canonicalize.tcl", ROOT / "flow" / "adder_prefix.v",
                                 ROOT / "scripts" / "flow_synth.sh"],
            "outputs": [eco / "1_synth.v"],
            "command": [str(ROOT / "scripts" / "flow_synth.sh")],
            "environment": {"FLOW_BUILD": str(eco), "RTL_FILES": " ".join(map(str, patched))},
            "folder": eco,
        },
        "revb": {
            "inputs": [build / "6_final.odb", build / "5_eco.spef", build / "klayout.lyt",
                       ROOT / "eco" / "revision_b.tcl", ROOT / "eco" / "revision_b_select.tcl",
                       ROOT / "eco" / "revision_b_report.tcl",
                       ROOT / "flow" / "routed.tcl", ROOT / "flow" / "corners.tcl"]
                      + settings + sdc,
            "outputs": [eco / "6_final.odb", eco / "6_final.def", eco / "6_final.v", eco / "6_final.gds",
                        eco / "6_final.spef"],
            "command": openroad("revision_b.tcl", "eco"),
            "environment": {"REVB_BUILD": str(eco)},
            "folder": eco,
            # A routing attempt that stops on DRT-1231 names the pin here,
            # and the next attempt takes the wires off its cell's nets
            "retry": eco / "revb_access.txt",
        },
    }


# Hash the content of the inputs, never their dates
def digest(paths, environment):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(str(path.relative_to(ROOT) if path.is_relative_to(ROOT) else path).encode())
        hasher.update(path.read_bytes())
    for key in environment:
        hasher.update(f"{key}={os.environ.get(key, '')}".encode())
    return hasher.hexdigest()


def run_stage(name, stage, build, force):
    build = stage.get("folder", build)
    build.mkdir(parents=True, exist_ok=True)
    missing = [path for path in stage["inputs"] if not path.exists()]
    if missing:
        sys.exit(f"flow: {name} lacks {', '.join(map(str, missing))}")
    stamp = build / f"{name}.sha256"
    current = digest(stage["inputs"], ["FLOW_THREADS", "FLOW_HOME", "ABC_AREA"] + (["ECO_ROUNDS"] if "rounds" in stage else []))
    environment = dict(os.environ, **stage.get("environment", {}))
    done = stamp.exists() and stamp.read_text().strip() == current
    if done and not force and all(path.exists() for path in stage["outputs"]):
        print(f"flow: {name} is up to date")
        return
    print(f"flow: {name} runs, log in {build / (name + '.log')}")
    stamp.unlink(missing_ok=True)
    start = time.monotonic()
    # Repeat a stage in rounds until it leaves its stop file or the rounds run out
    rounds = stage.get("rounds", 1)
    # Keep the pins that a failed run of the same inputs named, since every
    # attempt starts again from the stage's inputs and would name them again
    stop, retry = stage.get("stop"), stage.get("retry")
    if stop:
        stop.unlink(missing_ok=True)
    if retry:
        retry_stamp = build / f"{retry.name}.sha256"
        if not (retry_stamp.exists() and retry_stamp.read_text().strip() == current):
            retry.unlink(missing_ok=True)
        retry_stamp.write_text(current + "\n")
    with open(build / f"{name}.log", "w") as log:
        for round_number in range(1, rounds + 1):
            if rounds > 1:
                environment["ECO_ROUND"] = str(round_number)
                environment["ECO_ROUNDS"] = str(rounds)
                print(f"flow: {name} round {round_number} of {rounds}", flush=True)
            # Run a round again while a failed attempt adds to the stage's
            # retry file, up to eight attempts. Each stop names one more pin.
            for attempt in range(1, 9):
                noted = retry.read_text() if retry and retry.exists() else ""
                log.flush()
                result = subprocess.run(stage["command"], cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT)
                now = retry.read_text() if retry and retry.exists() else ""
                if result.returncode == 0 or now == noted:
                    break
                print(f"flow: {name} attempt {attempt} stopped, {retry.name} now names "
                      f"{len(now.split())} pins; running again", flush=True)
            if result.returncode != 0 or ("stop" in stage and stage["stop"].exists()):
                break
    minutes = (time.monotonic() - start) / 60
    if result.returncode != 0 or not all(path.exists() for path in stage["outputs"]):
        sys.exit(f"flow: {name} failed after {minutes:.1f} min, see {build / (name + '.log')}")
    stamp.write_text(current + "\n")
    print(f"flow: {name} done in {minutes:.1f} min")


def main():
    parser = argparse.ArgumentParser(description="Run the flow stages whose inputs have changed.")
    parser.add_argument("stages", nargs="*", help="stages to reach, in order (default: all of revision A)")
    parser.add_argument("--force", action="store_true", help="run the named stages even if up to date")
    args = parser.parse_args()

    build = Path(os.environ.get("FLOW_BUILD", ROOT / "build" / "flow")).resolve()
    build.mkdir(parents=True, exist_ok=True)
    os.environ["FLOW_BUILD"] = str(build)
    eco = Path(os.environ.get("REVB_BUILD", ROOT / "build" / "revb-eco")).resolve()
    table = stages(build, eco)

    # Revision B's stages run only when named
    wanted = args.stages or [name for name in table if not name.startswith("revb")]
    unknown = [name for name in wanted if name not in table]
    if unknown:
        sys.exit(f"flow: no stage {', '.join(unknown)}; stages are {', '.join(table)}")

    # Run the stages that the wanted ones read from, earlier stages first, so
    # that a changed input reaches every later stage
    needed = set(wanted)
    for name in reversed(list(table)):
        if name in needed:
            for earlier, stage in table.items():
                if set(stage["outputs"]) & set(table[name]["inputs"]):
                    needed.add(earlier)
    for name in table:
        if name in needed:
            run_stage(name, table[name], build, args.force and name in wanted)


if __name__ == "__main__":
    main()
