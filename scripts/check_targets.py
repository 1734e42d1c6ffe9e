#!/usr/bin/env python3
# ======================================================================
# check_targets.py: targets that sign-off does not measure
# ======================================================================
import argparse
import contextlib
import glob
import io
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

SLVT_SHARE       = 32.0
SRAM_MASTERS     = ("fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64")
SRAM_COUNT       = 13
BUMP_PITCH       = 50.0
BUMP_NETS        = ("VDD", "VSS")
OTHER_CELLS      = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_CORNERS    = ("SS", "FF")

# Unconnected outputs have no net in the parasitics: a few of adder cells,
# and those of the spare gates and buffers and of the idle cell of each
# revision tie pair, which are left open on purpose.
UNANNOTATED      = 100

results = []


def report(ok, what):
    results.append(ok)
    print(("PASS  " if ok else "FAIL  ") + what)


# Runs a check of check_floorplan.py and passes on its verdict lines
def reused(check, *arguments):
    text = io.StringIO()
    try:
        with contextlib.redirect_stdout(text):
            check(*arguments)
    finally:
        for line in text.getvalue().splitlines():
            if line.startswith(("PASS", "FAIL")):
                results.append(line.startswith("PASS"))
                print(line)


def guarded(label, check, *arguments):
    try:
        check(*arguments)
    except Exception as error:
        report(False, f"{label}: could not be checked ({type(error).__name__}: {error})")


# ----------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------
def check_slvt(design):
    cells = [master for master, *_ in design.components.values()
             if "_ASAP7_75t_" in master and not OTHER_CELLS.match(master)]
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    report(bool(cells) and share <= SLVT_SHARE,
           f"SLVT cells {slvt} of {len(cells)} ({share:.1f}%, at most {SLVT_SHARE:.0f}%)")


# ----------------------------------------------------------------------
# Clock insertion delay and skew
# ----------------------------------------------------------------------
# The timer's latency report gives, for each clock, the least and
# greatest network latency at the clock's sinks and their difference.
def open_outputs(design):
    spares = sum(1 for name, (master, *_) in design.components.items()
                 if name.startswith("spare_") and not master.startswith(("SDF", "TIE")))
    pairs = sum(1 for name in design.components if re.search(r"\.u_tie_high$", name))
    return spares + pairs


def check_clocks(netlist, spef, sdc, work, allowed):
    for path in (netlist, spef, sdc):
        if not os.path.exists(path):
            report(False, f"clock insertion delay and skew: missing {path} (they need the routed netlist and its "
                          f"parasitics)")
            return
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")
    runs = {}
    for corner in CLOCK_CORNERS:
        log = os.path.join(work, f"clock_tree_{corner}.log")
        environment = dict(os.environ, NETLIST=netlist, SPEF=spef, SDC=sdc, TOP="dholak_kvc", CORNER=corner)
        runs[corner] = (log, subprocess.Popen(["sta", "-no_init", "-exit", script], stdout=open(log, "w"),
                                              stderr=subprocess.STDOUT, env=environment))
    for corner, (log, run) in runs.items():
        try:
            status = run.wait(timeout=900)
        except subprocess.TimeoutExpired:
            run.kill()
            status = "time-out"
        text = open(log).read()
        clocks = re.findall(r"^Clock (\S+)\nrise -> rise\n.*?^\s*(\S+)\s+(\S+) latency\n\s*(\S+) skew", text,
                            re.S | re.M)
        unannotated = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
        if status != 0 or len(clocks) != 3 or "Error" in text:
            report(False, f"clock insertion delay and skew at {corner}: the timer did not report three clocks "
                          f"(exit {status}, see {log})")
            continue
        if not unannotated or int(unannotated.group(1)) > allowed:
            report(False, f"clock insertion delay and skew at {corner}: the parasitics do not fit the netlist "
                          f"({unannotated.group(1) if unannotated else 'no'} unannotated drivers, at most "
                          f"{allowed}, see {log})")
            continue
        for name, low, high, skew in clocks:
            report(True, f"{name:<9} at {corner}: insertion delay {low} to {high} ps, skew {skew} ps "
                         f"(reported, no limit)")


# ----------------------------------------------------------------------
# Memory power in the workload
# ----------------------------------------------------------------------
# Sign-off adds power.macro_mw of the configuration to each copy of a
# macro after it has written the instance table, so both count here.
def check_sram_power(path, config, minimum):
    if not os.path.exists(path):
        report(False, f"every SRAM counts at least {minimum} mW: no workload power report at {path} "
                      f"(a whole sign-off run writes it)")
        return
    lines = [line.rstrip("\n").split("\t") for line in open(path) if line.strip() and not line.startswith("#")]
    header = lines[0] if lines else []
    if not {"instance", "cell", "total_w"} <= set(header):
        report(False, f"every SRAM counts at least {minimum} mW: {path} has no instance, cell and total_w "
                      f"columns")
        return
    column = {name: header.index(name) for name in ("instance", "cell", "total_w")}
    added = config.get("power", {}).get("macro_mw", {})
    memories = []
    for row in lines[1:]:
        cell = row[column["cell"]]
        if cell in SRAM_MASTERS:
            milliwatts = 1e3 * float(row[column["total_w"]]) + float(added.get(cell, 0.0))
            memories.append((milliwatts, row[column["instance"]]))
    memories.sort()
    low = [f"{name} {milliwatts:.2f} mW" for milliwatts, name in memories if milliwatts < minimum]
    lowest = f"lowest {memories[0][0]:.2f} mW ({memories[0][1]})" if memories else "none found"
    report(len(memories) == SRAM_COUNT and not low,
           f"every SRAM counts at least {minimum} mW in the workload ({len(memories)} of {SRAM_COUNT} SRAMs, "
           f"{lowest}{', below: ' + ', '.join(low[:3]) if low else ''}) from {path}")


# ----------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------
# The sources are points on the M9 straps under each bump's pad. The
# bumps must stand on one square grid of the required pitch, each grid
# site holding points of one net only, the nets alternating along rows
# and columns, with the outer bumps within half a pitch of the die edge.
def grid_origin(values, pad):
    best = None
    for step in range(int(BUMP_PITCH * 100)):
        origin = step / 100.0
        worst = max(abs((value - origin + BUMP_PITCH / 2) % BUMP_PITCH - BUMP_PITCH / 2) for value in values)
        if best is None or worst < best[0]:
            best = (worst, origin)
    return best[1] if best[0] <= pad / 2 else None


def check_bumps(sources, pad, die):
    points = [(net, x, y) for net in BUMP_NETS for layer, x, y in sources.get(net, [])]
    if not points or any(net not in sources for net in BUMP_NETS):
        report(False, f"supply bumps: no [power] sources for {' and '.join(BUMP_NETS)}")
        return
    origin_x = grid_origin([x for _, x, _ in points], pad)
    origin_y = grid_origin([y for _, _, y in points], pad)
    if origin_x is None or origin_y is None:
        report(False, f"supply bumps: the source points lie on no {BUMP_PITCH:.0f} um grid of {pad:.0f} um pads")
        return

    sites = {}
    for net, x, y in points:
        site = (round((x - origin_x) / BUMP_PITCH), round((y - origin_y) / BUMP_PITCH))
        sites.setdefault(site, set()).add(net)
    columns = sorted({column for column, _ in sites})
    rows = sorted({row for _, row in sites})
    faults = []
    corner = sites.get((columns[0], rows[0]), set())
    if len(corner) != 1:
        report(False, f"supply bumps: the first bump holds {'+'.join(sorted(corner)) or 'no net'}")
        return
    even = next(iter(corner))
    odd = [net for net in BUMP_NETS if net != even][0]
    for column in range(columns[0], columns[-1] + 1):
        for row in range(rows[0], rows[-1] + 1):
            nets = sites.get((column, row))
            expected = even if (column - columns[0] + row - rows[0]) % 2 == 0 else odd
            if not nets:
                faults.append(f"no bump at column {column}, row {row}")
            elif nets != {expected}:
                faults.append(f"bump at column {column}, row {row} holds {'+'.join(sorted(nets))}")
    left = origin_x + columns[0] * BUMP_PITCH
    right = origin_x + columns[-1] * BUMP_PITCH
    bottom = origin_y + rows[0] * BUMP_PITCH
    top = origin_y + rows[-1] * BUMP_PITCH
    margins = (left - die[0], die[2] - right, bottom - die[1], die[3] - top)
    if max(margins) > BUMP_PITCH / 2 or min(margins) < 0:
        faults.append(f"outer bumps {min(margins):.1f} to {max(margins):.1f} um inside the die edge")
    report(not faults, f"{len(sites)} supply bumps on a {BUMP_PITCH:.0f} um grid, {' and '.join(BUMP_NETS)} "
                       f"alternating, outer bumps {min(margins):.1f} to {max(margins):.1f} um inside the die"
                       + (f": {'; '.join(faults[:3])}" if faults else ""))


# The configuration's sources must be those that scripts/bumps.py
# finds for the layout, or they may miss its straps after a change of
# outline or grid.
def check_sources_current(sources, def_file, settings, work):
    generated = os.path.join(work, "power_sources.toml")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bumps.py")
    run = subprocess.run([sys.executable, script, "--def", def_file, "--settings", settings, "--out", generated],
                         capture_output=True, text=True, timeout=300)
    if run.returncode != 0:
        report(False, f"supply sources: scripts/bumps.py failed on {def_file}: {(run.stderr or run.stdout).strip()}")
        return
    fresh = tomllib.load(open(generated, "rb")).get("sources", {})

    def points(table):
        return {(net, layer, round(x, 2), round(y, 2)) for net in BUMP_NETS for layer, x, y in table.get(net, [])}

    stale = points(sources) ^ points(fresh)
    report(not stale, f"[power] sources are those of scripts/bumps.py on {def_file} ({len(points(fresh))} points"
                      + (f", {len(stale)} differ, such as {sorted(stale)[0]})" if stale else ")"))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
# The configuration with its included files, whose tables add up
def read_config(path):
    config = tomllib.load(open(path, "rb"))
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in read_config(name).items():
            if isinstance(value, dict):
                config.setdefault(key, {}).update(value)
            else:
                config.setdefault(key, value)
    return config


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--bumps", help="[power] sources from this file instead of the configuration")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--sram-mw", type=float, required=True,
                        help="least power of each SRAM in the workload, 2.5 mW at 1.0 GHz scaled with the clock")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edit", help="an edit of check_floorplan.py applied to the layout and chains")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    missing = [path for path in (args.netlist, args.def_file, args.floorplan_def, args.chains, args.config,
                                 args.settings, args.sdc, args.bumps, args.edit) if path and not os.path.exists(path)]
    for path in missing:
        report(False, f"missing input {path}")

    design = masters = chains = None
    if not missing:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + \
            [os.path.join(platform, name + ".lef") for name in SRAM_MASTERS]
        masters = check_floorplan.read_lef(lefs)
        design = check_floorplan.read_def(args.def_file)
        chains = check_floorplan.read_chains(args.chains)
        print(f"INFO  layout {args.def_file}, netlist {args.netlist}, chains {args.chains}")
        if args.edit:
            check_floorplan.apply_edit(args.edit, design, chains)
            print(f"INFO  edited by {args.edit}")

        settings = check_floorplan.read_settings(args.settings)
        guarded("starting utilization", reused, check_floorplan.check_utilization, design, masters,
                args.floorplan_def, float(settings.get("die_side_frozen", 0)))
        guarded("SLVT share", check_slvt, design)
        guarded("scan chains", reused, check_floorplan.check_chains, design, masters, chains)
        guarded("scan chain wiring", reused, check_floorplan.check_connections, design, masters, chains)
        guarded("clock insertion delay and skew", check_clocks, args.netlist, args.spef, args.sdc, args.work,
                UNANNOTATED + open_outputs(design))

    config = read_config(args.config) if os.path.exists(args.config) else {}
    guarded("SRAM power", check_sram_power, args.power, config, args.sram_mw)

    if design is not None:
        sources = config.get("power", {}).get("sources", {})
        if args.bumps:
            sources = tomllib.load(open(args.bumps, "rb")).get("power", {}).get("sources", {})
        pad = float(check_floorplan.read_settings(args.settings)["bump_pad"])
        guarded("supply bumps", check_bumps, sources, pad, design.die)
        guarded("supply sources", check_sources_current, sources, args.def_file, args.settings, args.work)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
