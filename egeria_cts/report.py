# ------------------------------------------------------------------
# report.py: report.json and report.txt writers
# ------------------------------------------------------------------

import json
import textwrap

from egeria_cts.graph import pieces

FORMAT = "egeria-report/1"
ANALYSES = ("late", "early")


def _round(value, digits=2):
    return None if value is None else round(value, digits)


def _window(values, width):
    """Placement of a window of the given width that holds the most values."""
    ordered = sorted(values)
    best = None
    for low in ordered:
        inside = [v for v in ordered if low - 1e-6 <= v <= low + width + 1e-6]
        middle = 0.5 * (inside[0] + inside[-1])
        centre = ordered[len(ordered) // 2]
        key = (-len(inside), abs(middle - centre), low)
        if best is None or key < best[0]:
            best = (key, low)
    return best[1], best[1] + width


def plan_checks(problem, plan):
    """Clock, lag and crossing rows of a plan and its status, without the trunk and schedule groups."""
    report = Report.__new__(Report)
    report.problem, report.plan = problem, plan
    report.data, report.outside = {"format": FORMAT, "status": "ok"}, {}
    report._clocks()
    report._sinks()
    report._lag()
    report._crossings()
    if (any(not sink["inside"] for sink in report.data["sinks"])
            or any(not row["inside"] for row in report.data["lag"])
            or any(not row["met"] for row in report.data["crossings"])):
        report.data["status"] = "outside"
    return report.data


class Report:
    def __init__(self, problem, plan, netlist, schedule, refinement=None, bound=False, boundary=None, eco=None):
        self.problem = problem
        self.plan = plan
        self.data = {"format": FORMAT, "status": "ok"}
        self.outside = {}
        self._clocks()
        self._sinks()
        self._lag()
        self._crossings()
        self.data["schedule"] = schedule
        self._trunk(netlist)
        if refinement is not None:
            self.data["refinement"] = refinement
        if boundary is not None:
            self._boundary(boundary)
        if eco is not None:
            self.data["eco"] = eco
        if bound:
            self.data["status"] = "bound"
        elif (any(not sink["inside"] for sink in self.data["sinks"])
              or any(not row["inside"] for row in self.data["lag"])
              or any(not row["met"] for row in self.data["crossings"])):
            self.data["status"] = "outside"

    # ------------------------------------------------------------------
    # groups
    # ------------------------------------------------------------------

    def total(self, sink, mode, corner, analysis):
        arrival = self.plan.arrival(sink.id, mode, corner, analysis)
        if arrival is None:
            return None
        slew = self.plan.sink_slew(sink.id, corner)
        return arrival + sink.insertion(corner, slew, analysis)

    def _clocks(self):
        problem = self.problem
        rows = []
        for name in problem.order:
            clock = problem.clocks[name]
            if not clock.sinks:
                continue
            for mode in problem.modes:
                window = problem.window(mode, name)
                if window is None:
                    continue
                target = problem.settings["window_target"] * window
                for corner in problem.corners:
                    for analysis in ANALYSES:
                        totals = {s.id: self.total(s, mode, corner, analysis) for s in clock.sinks}
                        values = [v for v in totals.values() if v is not None]
                        spread = max(values) - min(values) if values else None
                        if values:
                            low, high = _window(values, window)
                            for sink_id, value in totals.items():
                                if value is None or not low - 1e-6 <= value <= high + 1e-6:
                                    self.outside.setdefault(sink_id, []).append(
                                        (mode, corner, analysis, value, low, high))
                        rows.append({"clock": name, "mode": mode, "corner": corner, "analysis": analysis,
                                     "period": problem.period(mode, name), "window": _round(window),
                                     "target": _round(target), "spread": _round(spread),
                                     "inside_target": spread is not None and spread <= target + 1e-6,
                                     "sinks": len(values)})
        self.data["clocks"] = rows

    def _reason(self, sink):
        clock_plan = self.plan.clocks.get(sink.clock)
        if clock_plan is None:
            return "BLOCKED_CHANNEL"
        trouble = self.plan.trouble(sink.id)
        if trouble:
            return trouble
        if sink.id in (clock_plan.targets.excluded or set()):
            return "INSERTION_OUT_OF_REACH"
        misses = self.outside.get(sink.id, [])
        corners = {corner for _, corner, _, _, _, _ in misses}
        directions = {"late" if value is not None and value > high else "early"
                      for _, _, _, value, _, high in misses}
        if len(corners) < len(self.problem.corners) or len(directions) > 1:
            return "CORNER_RATIO"
        return "INSERTION_OUT_OF_REACH" if directions == {"late"} else "BLOCKED_CHANNEL"

    def _sinks(self):
        problem, plan = self.problem, self.plan
        rows = []
        for sink_id in sorted(problem.sinks):
            sink = problem.sinks[sink_id]
            slews = {c: plan.sink_slew(sink_id, c) for c in problem.corners}
            row = {
                "id": sink_id, "clock": sink.clock, "instance": sink.instance,
                "insertion": {c: _round(sink.insertion(c, slews[c])) if slews[c] is not None else None
                              for c in problem.corners},
                "offset": {c: _round(plan.offset(sink_id, c)) for c in problem.corners},
                "slew": {c: _round(slews[c]) for c in problem.corners},
                "arrival": {}, "total": {},
            }
            for mode in problem.modes:
                if problem.period(mode, sink.clock) is None:
                    continue
                row["arrival"][mode] = {c: _round(plan.arrival(sink_id, mode, c)) for c in problem.corners}
                row["total"][mode] = {c: {a: _round(self.total(sink, mode, c, a)) for a in ANALYSES}
                                      for c in problem.corners}
            row["inside"] = sink_id not in self.outside
            row["reason"] = None if row["inside"] else self._reason(sink)
            rows.append(row)
        self.data["sinks"] = rows

    def _lag(self):
        problem, plan = self.problem, self.plan
        rows = []
        for name in problem.order:
            clock = problem.clocks[name]
            generated = clock.generated
            if generated is None or generated.lag_window is None or not clock.sinks:
                continue
            for instance, sink_id, master_id in plan.lag_pairs(name):
                for mode in problem.modes:
                    if problem.period(mode, name) is None:
                        continue
                    for corner in problem.corners:
                        low, high = generated.lag_window[corner]
                        limits = plan.lag_limits((instance, sink_id, master_id), corner)
                        for analysis in ANALYSES:
                            lag = self.lag(sink_id, master_id, mode, corner, analysis)
                            rows.append({"clock": name, "instance": instance, "mode": mode, "corner": corner,
                                         "analysis": analysis, "lag": _round(lag), "window": [low, high],
                                         "inside": lag is not None and low <= lag <= high,
                                         "range": [_round(limits[0][0]), _round(limits[1][0])]})
        self.data["lag"] = rows

    def _crossings(self):
        problem, plan = self.problem, self.plan
        rows = []
        for name, pair, crossing, mode in plan.crossing_cases():
            corner = crossing.corner
            clocks = {pin_id.rsplit("/", 1)[-1]: problem.sinks[pin_id].clock for pin_id in pair[1:]}

            def arrival(sink_id, analysis, mode=mode, corner=corner):
                return self.arrival(sink_id, mode, corner, analysis)

            slack = plan.crossing_slack(crossing, pair, mode, arrival)
            required = plan.crossing_required(crossing)
            rows.append({"clock": name, "instance": pair[0], "mode": mode, "corner": corner,
                         "check": crossing.check, "launch": clocks[crossing.launch],
                         "capture": clocks[crossing.capture], "slack": _round(slack),
                         "required": required,
                         "met": slack is not None and round(slack, 2) >= required})
        self.data["crossings"] = rows
        given = {"setup": "setup crossings given up", "all": "crossings given up and the lag aimed as low as it goes"}
        self.data["held"] = {name: f"{given[level]}, because {message}"
                             for name, (level, message) in sorted(plan.held.items())}

    def arrival(self, sink_id, mode, corner, analysis):
        """Arrival at a sink as refinement measured it, else as planned."""
        if self.plan.measured is not None:
            point = self.plan.measured["sinks"].get(sink_id, {}).get(mode, {}).get(corner) or {}
            key = "arrival" if analysis == "late" else "early"
            if key in point:
                return point[key]
        return self.plan.arrival(sink_id, mode, corner, analysis)

    def lag(self, sink_id, master_id, mode, corner, analysis):
        """Lag at one instance as refinement measured it, else as planned."""
        key = "arrival" if analysis == "late" else "early"
        if self.plan.measured is not None:
            points = [self.plan.measured["sinks"].get(pin, {}).get(mode, {}).get(corner) or {}
                      for pin in (sink_id, master_id)]
            if all(key in point for point in points):
                return points[0][key] - points[1][key]
        divided = self.plan.arrival(sink_id, mode, corner, analysis)
        master = self.plan.arrival(master_id, mode, corner, analysis)
        return None if divided is None or master is None else divided - master

    def _trunk(self, netlist):
        problem, plan = self.problem, self.plan
        by_master = {}
        area = 0.0
        for _, placed in netlist.buffers:
            by_master[placed.master] = by_master.get(placed.master, 0) + 1
            area += problem.buffer(placed.master).area
        wire = {}
        for _, _, _, guide, pair in netlist.nets:
            for length, horizontal in pieces(guide):
                layer = pair[0] if horizontal else pair[1]
                wire[layer] = wire.get(layer, 0.0) + length
        worst = {}
        for corner in problem.corners:
            values = [clock_plan.timings[corner].worst_slew for clock_plan in plan.clocks.values()]
            worst[corner] = _round(max(values)) if values else None
        self.data["trunk"] = {
            "buffers": len(netlist.buffers), "area": _round(area, 3),
            "by_master": dict(sorted(by_master.items())),
            "nets": len(netlist.nets),
            "wire": {layer: _round(length, 1) for layer, length in sorted(wire.items())},
            "worst_slew": worst, "max_slew": problem.settings["max_slew"],
            "stages": self._stages(netlist),
        }

    def _stages(self, netlist):
        """Planned delay of every buffer-driven stage, driver input to load input."""
        problem, plan = self.problem, self.plan
        by_name = {name: placed for name, placed in netlist.buffers}

        def arrival(corner, pin):
            name = pin.rsplit("/", 1)[0]
            for clock_plan in plan.clocks.values():
                timing = clock_plan.timings[corner]
                if name in by_name and id(by_name[name]) in timing.buffer_in:
                    return timing.buffer_in[id(by_name[name])][0]
                if pin in timing.sink:
                    return timing.sink[pin][0]
            return None

        rows = []
        for net, driver, loads, _, _ in netlist.nets:
            name = driver.rsplit("/", 1)[0]
            if name not in by_name:
                continue
            master = problem.buffer(by_name[name].master)
            driver_in = f"{name}/{master.input_pin}"
            start = {corner: arrival(corner, driver_in) for corner in problem.corners}
            for load in loads:
                delay = {}
                for corner in problem.corners:
                    stop = arrival(corner, load)
                    delay[corner] = None if start[corner] is None or stop is None else _round(stop - start[corner])
                rows.append({"net": net, "from": driver_in, "to": load, "delay": delay})
        return rows

    def _boundary(self, boundary):
        """Figures of the flat boundary sessions, without their endpoint lists."""
        sessions = []
        for session in boundary["sessions"]:
            kinds = {kind: {key: figures[key] for key in ("wns", "tns", "endpoints", "failing")}
                     for kind, figures in session["kinds"].items()}
            sessions.append({"mode": session["mode"], "corner": session["corner"], "check": session["check"],
                             "seconds": session["seconds"], "kinds": kinds})
        self.data["boundary"] = {"note": boundary["note"], "file": "boundary.json", "repair": boundary.get("repair"),
                                 "sessions": sessions}

    # ------------------------------------------------------------------
    # output
    # ------------------------------------------------------------------

    def write(self, json_path, text_path):
        with open(json_path, "w") as handle:
            json.dump(self.data, handle, indent=1, sort_keys=False)
            handle.write("\n")
        with open(text_path, "w") as handle:
            handle.write(self.text())

    def text(self):
        data = self.data
        out = []

        def rule(title):
            out.append("")
            out.append("-" * 72)
            out.append(title)
            out.append("-" * 72)

        out.append(f"egeria-cts report    status {data['status']}")

        rule("Clocks")
        out.append(f"{'clock':<12}{'mode':<10}{'corner':<8}{'analysis':<10}{'window':>8}{'target':>8}"
                   f"{'spread':>8}  {'':<6}")
        for row in data["clocks"]:
            spread = "-" if row["spread"] is None else f"{row['spread']:.1f}"
            mark = "ok" if row["inside_target"] else "OVER"
            out.append(f"{row['clock']:<12}{row['mode']:<10}{row['corner']:<8}{row['analysis']:<10}"
                       f"{row['window']:>8.1f}{row['target']:>8.1f}{spread:>8}  {mark:<6}")

        rule("Sinks")
        corners = self.problem.corners
        modes = self.problem.modes
        header = f"{'sink':<22}{'clock':<10}"
        for corner in corners:
            header += f"{'ins ' + corner:>9}{'off ' + corner:>9}{'slew ' + corner:>10}"
        for mode in modes:
            for corner in corners:
                header += f"{'tot ' + mode[:6] + ' ' + corner:>16}"
        out.append(header + "  reason")
        for row in data["sinks"]:
            line = f"{row['id']:<22}{row['clock']:<10}"
            for corner in corners:
                line += _cell(row["insertion"][corner], 9) + _cell(row["offset"][corner], 9) + _cell(row["slew"][corner], 10)
            for mode in modes:
                for corner in corners:
                    value = row["total"].get(mode, {}).get(corner, {}).get("late")
                    line += _cell(value, 16)
            line += "  " + (row["reason"] or "")
            out.append(line.rstrip())

        if data["lag"]:
            rule("Lag of generated clocks")
            out.append(f"{'clock':<12}{'instance':<14}{'mode':<10}{'corner':<8}{'analysis':<10}"
                       f"{'lag':>8}{'window':>14}  ")
            for row in data["lag"]:
                window = f"[{row['window'][0]:g}, {row['window'][1]:g}]"
                out.append(f"{row['clock']:<12}{row['instance']:<14}{row['mode']:<10}{row['corner']:<8}"
                           f"{row['analysis']:<10}{_cell(row['lag'], 8)}{window:>14}  "
                           f"{'ok' if row['inside'] else 'OUTSIDE'}")

        if data["crossings"]:
            rule("Crossings inside partitions")
            out.append(f"{'instance':<14}{'mode':<10}{'corner':<8}{'check':<7}{'launch':<12}{'capture':<12}"
                       f"{'slack':>8}{'required':>10}  ")
            for row in data["crossings"]:
                out.append(f"{row['instance']:<14}{row['mode']:<10}{row['corner']:<8}{row['check']:<7}"
                           f"{row['launch']:<12}{row['capture']:<12}{_cell(row['slack'], 8)}"
                           f"{row['required']:>10.1f}  {'ok' if row['met'] else 'SHORT'}")
            for name, note in data.get("held", {}).items():
                out.append(f"{name}: {note}")

        rule("Schedule")
        schedule = data["schedule"]
        out.append(f"enabled {schedule['enabled']}    kept {schedule['kept']}    "
                   f"offsets {schedule['offsets']}    {schedule['note']}")
        out.append(f"{'mode':<10}{'paths':>7}{'wns before':>12}{'wns after':>12}{'tns before':>12}"
                   f"{'tns after':>12}{'hold before':>13}{'hold after':>12}")
        for mode, figures in schedule["modes"].items():
            before, after = figures["before"], figures["after"]
            out.append(f"{mode:<10}{before['paths']:>7}{_cell(before['wns'], 12)}{_cell(after['wns'], 12)}"
                       f"{_cell(before['tns'], 12)}{_cell(after['tns'], 12)}"
                       f"{_cell(before['hold_worst'], 13)}{_cell(after['hold_worst'], 12)}")
        if "flat" in schedule:
            out.append(f"Flat timing at zero offsets and with the offsets (setup between partitions), "
                       f"{schedule['left_out']} paths left out for lack of one corner:")
            out.append(f"{'mode':<10}{'side':<9}{'corner':<8}{'setup wns':>11}{'setup tns':>12}{'hold':>9}"
                       f"{'port setup':>12}{'crossing setup':>16}{'crossing hold':>15}")
            for line in schedule["left_out_paths"]:
                out.append(f"  left out: {line}")
            for line in schedule["unfixable_ports"]:
                out.append(f"  unfixable: {line}")
            for mode, sides in schedule["flat"].items():
                for side in ("before", "after"):
                    if side not in sides:
                        continue
                    figures = sides[side]
                    for corner in figures["setup_wns"]:
                        out.append(f"{mode:<10}{side:<9}{corner:<8}{_cell(figures['setup_wns'][corner], 11)}"
                                   f"{_cell(figures['setup_tns'][corner], 12)}"
                                   f"{_cell(figures['hold_worst'][corner], 9)}"
                                   f"{_cell(figures['port_setup'][corner], 12)}"
                                   f"{_cell(figures['crossing_setup'][corner], 16)}"
                                   f"{_cell(figures['crossing_hold'][corner], 15)}")

        rule("Trunk")
        trunk = data["trunk"]
        out.append(f"buffers {trunk['buffers']}    area {trunk['area']:.3f} um2    nets {trunk['nets']}")
        for master, count in trunk["by_master"].items():
            out.append(f"  {master:<28}{count:>5}")
        for layer, length in trunk["wire"].items():
            out.append(f"  wire {layer:<23}{length:>10.1f} um")
        for corner, slew in trunk["worst_slew"].items():
            out.append(f"  worst slew {corner:<17}{_cell(slew, 10)} ps    limit {trunk['max_slew']:g} ps at the slow corner")

        if "refinement" in data:
            rule("Refinement")
            for step in data["refinement"]["iterations"]:
                spreads = "  ".join(f"{key} {value:.1f}" for key, value in sorted(step["spread"].items()))
                out.append(f"iteration {step['iteration']}    {spreads}")
            if data["refinement"].get("note"):
                out.append(data["refinement"]["note"])

        if "eco" in data:
            self._eco_text(data["eco"], rule, out)

        if "boundary" in data:
            rule("Boundary paths, flat")
            out.extend(textwrap.wrap(data["boundary"]["note"], 72))
            repair = data["boundary"].get("repair")
            if repair:
                out.append(f"repair preview ({repair['mode']}, {repair['corner']}): {repair['added']} cells added, "
                           f"{repair['resized']} resized, {repair['removed']} removed; worst setup "
                           f"{_cell(repair['worst_before'], 0).strip()} -> {_cell(repair['worst_after'], 0).strip()} ps")
            out.append(f"{'mode':<10}{'corner':<8}{'check':<7}{'kind':<12}{'wns':>9}{'tns':>11}"
                       f"{'endpoints':>11}{'failing':>9}{'seconds':>9}")
            for session in data["boundary"]["sessions"]:
                for kind, figures in session["kinds"].items():
                    out.append(f"{session['mode']:<10}{session['corner']:<8}{session['check']:<7}{kind:<12}"
                               f"{_cell(figures['wns'], 9)}{_cell(figures['tns'], 11)}"
                               f"{figures['endpoints']:>11}{figures['failing']:>9}{session['seconds']:>9.0f}")
            out.append("The worst endpoints of each kind are listed in boundary.json.")
        out.append("")
        return "\n".join(out)


    def _eco_text(self, eco, rule, out):
        rule("Eco against the previous list")
        delta = eco["delta"]
        out.append(f"previous buffers {eco['previous']['buffers']}    nets {eco['previous']['nets']}    "
                   f"moved to free sites {eco['previous']['moved_to_free_sites']}    "
                   f"eco target {eco['target']:.2f} of the window")
        out.append(f"kept {len(delta['kept'])}    resized {len(delta['resized'])}    moved {len(delta['moved'])}    "
                   f"added {len(delta['added'])}    removed {len(delta['removed'])}    nets restated {len(delta['nets'])}")
        for key in ("resized", "moved", "added", "removed"):
            if delta[key]:
                out.extend(textwrap.wrap(f"{key}: {' '.join(delta[key])}", 72, subsequent_indent="  "))
        out.append(f"{'clock':<12}{'level':<9}{'edges':>6}{'wire before':>13}{'wire after':>12}")
        for name, entry in eco["clocks"].items():
            wire = delta["wire"].get(name, {})
            out.append(f"{name:<12}{entry['level']:<9}{entry['edges']:>6}{_cell(wire.get('before'), 13)}"
                       f"{_cell(wire.get('after'), 12)}")
            for reason in entry["reasons"]:
                out.extend(textwrap.wrap(reason, 70, initial_indent="  ", subsequent_indent="    "))
        if eco["changed"]:
            out.append("Changed sinks, planned and present insertion:")
            for row in eco["changed"]:
                values = "  ".join(f"{c} {row['planned'][c]:.1f} -> {row['now'][c]:.1f}" for c in row["planned"])
                out.append(f"  {row['id']:<22}{values}")
        scratch = eco["scratch"]
        if scratch:
            spreads = "  ".join(f"{k} {v:.1f}" for k, v in scratch["spread"].items())
            out.append(f"from scratch: buffers {scratch['buffers']}, {scratch['kept']} previous kept, "
                       f"status {scratch['status']}, spread {spreads}")
        out.append("Late totals per sink: before (previous trunk, planned insertion), drop (previous trunk,")
        out.append("new views), after (eco) and scratch (plan from scratch):")
        corners = self.problem.corners
        mode = self.problem.modes[0]
        out.append(f"{'sink':<22}" + "".join(f"{key + ' ' + c:>14}" for c in corners
                                           for key in ("before", "drop", "after", "scratch")) + f"  ({mode})")
        for sink_id, row in eco["totals"].items():
            figures = row.get(mode)
            if not figures:
                continue
            out.append(f"{sink_id:<22}" + "".join(_cell(figures[c][key], 14) for c in corners
                                                for key in ("before", "drop", "after", "scratch")))


def _cell(value, width):
    return f"{'-':>{width}}" if value is None else f"{value:>{width}.1f}"
