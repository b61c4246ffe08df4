#!/usr/bin/env python3
"""Judge a level's timing views against its layout.

top: each lane view in the top that reads it, against flat timing of the top and its four
lanes, and the top's own view as a single instance against the same flat timing.
level: a level's view as a single instance against the level timed from its netlist and
parasitics (a routed level) or from its placed database with estimated parasitics.

Both sides of every comparison read the same clock-port constraints of the context and
corner. A view may read at most 5 ps more slack than the layout at any port and edge; a
view more than 10 ps pessimistic is listed for its cause. Clock insertion is judged at
the clock pin's slew: the midpoint of the view's early and late tree against the mean
register arrival, and each bound against the earliest early and latest late arrival,
each within 5 ps.
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402

OPTIMISTIC = 5.0
PESSIMISTIC = 10.0
INSERTION = 5.0
UNCONSTRAINED = 1e6
CHECKS = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")


def cell_libraries(kit, run_time, corner):
    found = []
    for flavour in ("LVT", "RVT", "SLVT"):
        found += [f"{kit}/asap7sc7p5t_AO_{flavour}_{corner}_nldm_211120.lib.gz",
                  f"{kit}/asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_220122.lib.gz",
                  f"{kit}/asap7sc7p5t_OA_{flavour}_{corner}_nldm_211120.lib.gz",
                  f"{kit}/asap7sc7p5t_SIMPLE_{flavour}_{corner}_nldm_211120.lib.gz",
                  f"{run_time}/asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib"]
    return found


def view_name(module, context, corner):
    return f"{module}_{corner}.lib" if context == "func" else f"{module}_{context}_{corner}.lib"


def need(path):
    if not Path(path).is_file():
        raise SystemExit(f"VIEWS CHECK FAIL: missing input {path}")
    return str(path)


# WRAPPER FOR A SINGLE INSTANCE

def wrapper(lib_path, out_path):
    """A netlist that holds the view's cell as u_block, every pin on a port of its name."""
    library = liberty.parse(Path(lib_path).read_text())
    found = liberty.cells(library)
    if len(found) != 1:
        raise SystemExit(f"VIEWS CHECK FAIL: {lib_path} holds {len(found)} cells")
    cell = found[0]
    pins, buses = liberty.pins(cell, library)
    members = set()
    declarations = []
    connections = []
    for name, first, last, direction in buses:
        declarations.append(f"  {direction} [{first}:{last}] {name};")
        connections.append(f".{name}({name})")
        for bit in range(min(first, last), max(first, last) + 1):
            members.add(f"{name}[{bit}]")
    for name, group in pins.items():
        if name in members:
            continue
        declarations.append(f"  {group.attribute('direction')} {name};")
        connections.append(f".{name}({name})")
    names = [connection[1:connection.index("(")] for connection in connections]
    text = [f"module {cell.name()}_single ({', '.join(names)});"] + declarations
    text.append(f"  {cell.name()} u_block ({', '.join(connections)});")
    text.append("endmodule")
    Path(out_path).write_text("\n".join(text) + "\n")
    return f"{cell.name()}_single"


def clock_tree(lib_path, pin_name):
    """{min, max}: (index, values) of the rising clock tree tables of a clock pin."""
    library = liberty.parse(Path(lib_path).read_text())
    cell = liberty.cells(library)[0]
    pins, _ = liberty.pins(cell, library)
    if pin_name not in pins:
        raise SystemExit(f"VIEWS CHECK FAIL: {lib_path} has no pin {pin_name}")
    trees = {}
    for timing in pins[pin_name].children("timing"):
        kind = timing.attribute("timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            rise = timing.children("cell_rise")
            if len(rise) != 1:
                raise SystemExit(f"VIEWS CHECK FAIL: {lib_path} {pin_name} {kind} has no rise table")
            trees[kind[:3]] = liberty.table(rise[0], library)
    if set(trees) != {"min", "max"}:
        raise SystemExit(f"VIEWS CHECK FAIL: {lib_path} {pin_name} lacks a clock tree table ({sorted(trees)})")
    return trees


# SESSIONS

class Sessions:
    def __init__(self, args):
        self.args = args
        self.jobs = []

    def add(self, name, settings):
        out = Path(self.args.out) / "sessions" / f"{name}.tsv"
        self.jobs.append((name, out, settings))
        return out

    def run(self):
        folder = Path(self.args.out) / "sessions"
        folder.mkdir(parents=True, exist_ok=True)
        script = Path(__file__).resolve().parent / "views_timing.tcl"

        def one(job):
            name, out, settings = job
            if out.exists():
                out.unlink()
            environment = dict(os.environ)
            environment.update({key: str(value) for key, value in settings.items()})
            environment["VT_OUT"] = str(out)
            with open(folder / f"{name}.log", "w") as log:
                result = subprocess.run(self.args.timer.split() + [str(script)], env=environment,
                                        stdout=log, stderr=subprocess.STDOUT, timeout=1800)
            return name, result.returncode, out.exists()

        failed = []
        with concurrent.futures.ThreadPoolExecutor(self.args.jobs) as pool:
            for name, code, written in pool.map(one, self.jobs):
                if code != 0 or not written:
                    failed.append(f"{name} (exit {code}, see {folder / (name + '.log')})")
        if failed:
            for line in failed:
                print(f"session failed: {line}")
            raise SystemExit("VIEWS CHECK FAIL: a timing session did not finish")


def read_session(path):
    ports, lane_pins, clock_pins, registers = {}, {}, {}, {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port":
            ports[fields[1]] = (fields[2], [float(value) for value in fields[3:7]])
        elif fields[0] == "lane_pin":
            lane_pins[(fields[1], fields[2])] = (fields[3], [float(value) for value in fields[4:8]])
        elif fields[0] == "clock_pin":
            clock_pins[fields[1]] = [float(value) for value in fields[2:6]]
        elif fields[0] == "registers":
            registers[(fields[1], fields[2])] = (int(fields[3]), float(fields[4]), float(fields[5]), float(fields[6]))
        else:
            raise SystemExit(f"VIEWS CHECK FAIL: unparsed line in {path}: {line}")
    if not ports:
        raise SystemExit(f"VIEWS CHECK FAIL: no port figures in {path}")
    return ports, lane_pins, clock_pins, registers


# COMPARISON

class Judgement:
    def __init__(self, report, pending):
        self.report = report
        self.pending = pending
        self.failures = 0
        self.open = {}
        self.rows = []

    def line(self, text=""):
        self.report.write(text + "\n")

    def fail(self, text, key):
        """A miss, open where the project's pending list holds its key."""
        if key in self.pending:
            self.open[key] = self.open.get(key, 0) + 1
            self.line(f"OPEN ({key}) {text}")
        else:
            self.failures += 1
            self.line(f"FAIL ({key}) {text}")

    def slacks(self, label, view, flat, key, skip=()):
        """Compare {name: (direction, [four slacks])} pin by pin and edge by edge."""
        worst_optimistic = (None, None)
        worst_pessimistic = (None, None)
        compared = 0
        pessimistic = []
        only_view = []
        for name in sorted(set(view) | set(flat)):
            if name in skip:
                continue
            if name not in view or name not in flat:
                self.fail(f"{label}: {name} is missing from the {'view' if name not in view else 'flat'} timing", key + "-slack")
                continue
            for check, view_slack, flat_slack in zip(CHECKS, view[name][1], flat[name][1]):
                view_open = view_slack > UNCONSTRAINED
                flat_open = flat_slack > UNCONSTRAINED
                if view_open and flat_open:
                    continue
                if view_open:
                    self.fail(f"{label}: {name} {check} is constrained flat ({flat_slack:.1f} ps) and not by the view", key + "-slack")
                    continue
                if flat_open:
                    only_view.append(f"{name} {check}")
                    continue
                compared += 1
                difference = view_slack - flat_slack
                where = (difference, f"{name} {check} (view {view_slack:.1f}, flat {flat_slack:.1f})")
                if worst_optimistic[0] is None or difference > worst_optimistic[0]:
                    worst_optimistic = where
                if worst_pessimistic[0] is None or difference < worst_pessimistic[0]:
                    worst_pessimistic = where
                if difference > OPTIMISTIC:
                    self.fail(f"{label}: {name} {check} view {view_slack:.1f} ps, flat {flat_slack:.1f} ps, "
                              f"{difference:+.1f} ps optimistic", key + "-slack")
                elif difference < -PESSIMISTIC:
                    pessimistic.append(where)
        if not compared:
            self.fail(f"{label}: no pin and edge is constrained on both sides", key + "-slack")
            return
        self.line(f"{label}: {compared} pin edges compared; most optimistic {worst_optimistic[0]:+.1f} ps at "
                  f"{worst_optimistic[1]}; most pessimistic {worst_pessimistic[0]:+.1f} ps at {worst_pessimistic[1]}")
        self.rows.append((label, compared, worst_optimistic, worst_pessimistic, len(pessimistic)))
        if pessimistic:
            self.line(f"  {len(pessimistic)} pin edges more than {PESSIMISTIC:.0f} ps pessimistic, the worst:")
            for difference, where in sorted(pessimistic)[:5]:
                self.line(f"    {difference:+.1f} ps {where}")
        if only_view:
            self.line(f"  constrained by the view only: {len(only_view)} pin edges, such as {', '.join(only_view[:4])}")

    def insertion(self, label, trees, clock_pin, groups, key):
        """The view's tree from the pin's arrival against the registers' mean arrival, and
        its bounds against the earliest and latest of every clock sink, SRAMs included."""
        early, late, slew_early, slew_late = clock_pin
        count, mean, _, _ = combine([value for name, value in groups.items() if not name.endswith("_sram")])
        _, _, earliest, latest = combine(list(groups.values()))
        if not count:
            self.fail(f"{label}: no register", key + "-insertion")
            return
        view_early = early + liberty.interpolate(*trees["min"], slew_early)
        view_late = late + liberty.interpolate(*trees["max"], slew_late)
        midpoint = (view_early + view_late) / 2
        figures = [("midpoint", midpoint, mean), ("earliest", view_early, earliest), ("latest", view_late, latest)]
        text = ", ".join(f"{name} {view:.1f} against {flat:.1f} ({view - flat:+.1f})" for name, view, flat in figures)
        self.line(f"{label}: clock pin at {early:.1f}/{late:.1f} ps, slew {slew_late:.1f} ps; {count} registers, "
                  f"{sum(value[0] for value in groups.values()) - count} SRAMs; {text}")
        for name, view, flat in figures:
            if abs(view - flat) > INSERTION:
                self.fail(f"{label}: {name} insertion {view:.1f} ps against {flat:.1f} ps, {view - flat:+.1f} ps",
                          f"{key}-{'midpoint' if name == 'midpoint' else 'bounds'}")


def combine(groups):
    """Registers of several groups as one."""
    count = sum(group[0] for group in groups)
    if not count:
        return (0, 0.0, 0.0, 0.0)
    mean = sum(group[0] * group[1] for group in groups) / count
    return (count, mean, min(group[2] for group in groups), max(group[3] for group in groups))


def top_check(args, judgement):
    build = Path(args.build)
    top_signoff = build / "signoff" / args.name
    lane_signoff = build / "signoff" / args.lane
    top_views = build / args.name / "signoff_views"
    lane_views = build / args.lane / "signoff_views"
    lane_sdc = dict(item.split("=", 1) for item in args.lane_sdc)
    sessions = Sessions(args)
    planned = []
    for corner in args.corners:
        cells = " ".join(cell_libraries(args.kit, args.liberty, corner))
        srams = f"{need(args.kit + '/fakeram_256x128.lib')} {need(args.kit + '/fakeram7_256x32.lib')}"
        top_spef = need(top_signoff / "parasitics" / f"{corner}.spef")
        lane_spef = need(lane_signoff / "parasitics" / f"{corner}.spef")
        for context in args.contexts:
            sdc = need(top_views / f"minke_fde_{context}_{corner}.sdc")
            common = dict(VT_CORNER=corner, VT_CELL_LIBS=cells, VT_SDC=sdc, VT_TREE=1)
            flat = sessions.add(f"flat_{context}_{corner}", dict(common, VT_KIND="flat", VT_MACRO_LIBS=srams,
                                VT_TOP_NETLIST=need(top_signoff / "layout" / "final.v"), VT_TOP_SPEF=top_spef,
                                VT_LANE_NETLIST=need(lane_signoff / "layout" / "final.v"), VT_LANE_SPEF=lane_spef,
                                VT_LANE_SDC=need(lane_sdc[context])))
            # the functional lane view, which the top's sign-off reads in every mode, and
            # the context's own lane view
            view_contexts = ["func"] if context == "func" else (["func", context] if context == "shift" else [context])
            for view_context in view_contexts:
                lane_lib = need(lane_views / view_name("fde_lane", view_context, corner))
                top_view = sessions.add(f"top_{context}_{view_context}_{corner}", dict(
                    common, VT_KIND="top_view", VT_MACRO_LIBS=f"{srams} {lane_lib}",
                    VT_TOP_NETLIST=need(top_signoff / "layout" / "final.v"), VT_TOP_SPEF=top_spef))
                planned.append(("lane", context, view_context, corner, flat, top_view, lane_lib))
            top_lib = need(top_views / view_name("minke_fde", context, corner))
            wrapper_path = Path(args.out) / "sessions" / f"single_{context}_{corner}.v"
            wrapper_path.parent.mkdir(parents=True, exist_ok=True)
            design = wrapper(top_lib, wrapper_path)
            single = sessions.add(f"single_{context}_{corner}", dict(
                common, VT_KIND="single", VT_MACRO_LIBS=f"{srams} {top_lib}", VT_WRAPPER=wrapper_path, VT_DESIGN=design))
            planned.append(("top", context, context, corner, flat, single, top_lib))
    sessions.run()

    judgement.line(f"Views of {args.name} and its lane {args.lane}, against flat timing of both levels' sign-off "
                   f"netlists and extractions, under {args.name}'s clock-port constraints")
    references = {}
    for kind, context, view_context, corner, flat_out, view_out, lib in planned:
        flat_ports, flat_lanes, _, flat_registers = read_session(flat_out)
        view_ports, view_lanes, view_clocks, _ = read_session(view_out)
        if kind == "lane":
            trees = clock_tree(lib, "clk")
            for lane in ("u_lane0", "u_lane1", "u_lane2", "u_lane3"):
                flat_pins = {name: value for (copy, name), value in flat_lanes.items() if copy == lane}
                view_pins = {name: value for (copy, name), value in view_lanes.items() if copy == lane}
                label = f"{args.lane} {view_context} view in {args.name} {lane} {context} {corner}"
                judgement.slacks(label, view_pins, flat_pins, "views-lane", skip=("clk",))
                groups = {group: value for (clock, group), value in flat_registers.items()
                          if clock == "clk" and group in (lane, lane + "_sram")}
                if lane not in groups or lane not in view_clocks:
                    judgement.fail(f"{label}: no clock arrival read", "views-lane-insertion")
                    continue
                judgement.insertion(label, trees, view_clocks[lane], groups, "views-lane")
        else:
            label = f"{args.name} {context} view {corner}"
            judgement.slacks(label, view_ports, flat_ports, "views-top", skip=("clk", "axi_clk"))
            for clock in ("clk", "axi_clk"):
                groups = {group: value for (name, group), value in flat_registers.items() if name == clock}
                if clock not in view_clocks or not groups:
                    judgement.fail(f"{label}: no clock arrival read at {clock}", "views-top-insertion")
                    continue
                judgement.insertion(f"{label} {clock}", clock_tree(lib, clock), view_clocks[clock], groups, "views-top")
            own = flat_registers.get(("clk", "top"))
            whole = combine([value for (name, group), value in flat_registers.items()
                             if name == "clk" and not group.endswith("_sram")])
            if own and (corner not in references):
                references[corner] = (own[1], whole[1])
    for corner, (own, whole) in sorted(references.items()):
        judgement.line(f"reference {args.name} {corner}: mean clk register arrival, top's own {own:.1f} ps, "
                       f"all registers flat {whole:.1f} ps, difference {whole - own:+.1f} ps")


def level_check(args, judgement):
    views = Path(args.views)
    sessions = Sessions(args)
    planned = []
    for corner in args.corners:
        cells = " ".join(cell_libraries(args.kit, args.liberty, corner))
        srams = f"{need(args.kit + '/fakeram_256x128.lib')} {need(args.kit + '/fakeram7_256x32.lib')}"
        for context in args.contexts:
            sdc = need(views / f"{args.module}_{context}_{corner}.sdc")
            common = dict(VT_CORNER=corner, VT_CELL_LIBS=cells, VT_SDC=sdc, VT_TREE=args.tree)
            layout = dict(common, VT_KIND="level", VT_MACRO_LIBS=srams,
                          VT_SPEF=need(Path(args.spef) / f"{corner}.spef") if args.spef else "")
            if args.db:
                layout["VT_DB"] = need(args.db)
            else:
                layout.update(VT_NETLIST=need(args.netlist), VT_DESIGN=args.module)
            flat = sessions.add(f"layout_{context}_{corner}", layout)
            lib = need(views / view_name(args.module, context, corner))
            wrapper_path = Path(args.out) / "sessions" / f"single_{context}_{corner}.v"
            wrapper_path.parent.mkdir(parents=True, exist_ok=True)
            design = wrapper(lib, wrapper_path)
            single = sessions.add(f"single_{context}_{corner}", dict(
                common, VT_KIND="single", VT_MACRO_LIBS=f"{srams} {lib}", VT_WRAPPER=wrapper_path, VT_DESIGN=design))
            planned.append((context, corner, flat, single, lib))
    sessions.run()

    judgement.line(f"Views of {args.name} at its own boundary, against the {'placed' if args.db else 'routed'} "
                   f"level, under its clock-port constraints")
    for context, corner, flat_out, view_out, lib in planned:
        flat_ports, _, _, flat_registers = read_session(flat_out)
        view_ports, _, view_clocks, _ = read_session(view_out)
        label = f"{args.name} {context} view {corner}"
        judgement.slacks(label, view_ports, flat_ports, "views-level", skip=("clk",))
        if args.tree == "1":
            groups = {group: value for (name, group), value in flat_registers.items() if name == "clk"}
            if "clk" not in view_clocks or not groups:
                judgement.fail(f"{label}: no clock arrival read", "views-level-insertion")
                continue
            judgement.insertion(label, clock_tree(lib, "clk"), view_clocks["clk"], groups, "views-level")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["top", "level"])
    parser.add_argument("--name", required=True, help="the level's sign-off configuration name")
    parser.add_argument("--lane", help="top: the lane level that it holds")
    parser.add_argument("--lane-sdc", action="append", default=[], help="top: CONTEXT=the lane's constraints, for its SRAM derates")
    parser.add_argument("--module", default="fde_lane", help="level: the module that the view models")
    parser.add_argument("--views", help="level: the folder of its views and clock-port constraints")
    parser.add_argument("--db", help="level: a placed database, timed with estimated parasitics")
    parser.add_argument("--netlist", help="level: a routed netlist")
    parser.add_argument("--spef", help="level: the folder of its extraction by corner")
    parser.add_argument("--tree", default="1", help="level: 1 once the clock tree is built")
    parser.add_argument("--build", required=True)
    parser.add_argument("--kit", required=True, help="the kit's Liberty folder")
    parser.add_argument("--liberty", required=True, help="the run-time copies of the sequential libraries")
    parser.add_argument("--timer", required=True, help="the command that runs a timing script")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--contexts", nargs="+", default=["func", "shift", "scan_en"])
    parser.add_argument("--pending", help="the project's pending list, whose rows without a colon name open misses")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pending = set()
    if args.pending:
        for row in Path(args.pending).read_text().splitlines():
            if row.strip() and ":" not in row.split()[0]:
                pending.add(row.split()[0])

    Path(args.out).mkdir(parents=True, exist_ok=True)
    with open(Path(args.out) / "report.txt", "w") as report:
        judgement = Judgement(report, pending)
        if args.mode == "top":
            top_check(args, judgement)
        else:
            level_check(args, judgement)
        verdict = "FAIL" if judgement.failures else ("OPEN" if judgement.open else "PASS")
        listed = ", ".join(f"{key} {count}" for key, count in sorted(judgement.open.items()))
        judgement.line(f"VIEWS CHECK {verdict} {args.name}: {judgement.failures} failures"
                       + (f"; open on the pending list: {listed}" if listed else ""))
    print((Path(args.out) / "report.txt").read_text(), end="")
    return 1 if judgement.failures else 0


if __name__ == "__main__":
    sys.exit(main())
