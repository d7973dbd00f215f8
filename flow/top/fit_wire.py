#!/usr/bin/env python3
# ------------------------------------------------------------------
# fit_wire.py: trunk wire values fitted to a routed run
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile

import numpy

import egeria_config

TCL = os.path.join(egeria_config.REPO, "egeria_cts", "tcl")
CONFIG = os.path.abspath(egeria_config.__file__)

# SPEF unit names, in fF and ohm
CAPACITANCE = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
RESISTANCE = {"OHM": 1.0, "KOHM": 1e3}

# Routed length per layer of every net of the change list. trunk_check.tcl
# ends by running its check, so it is loaded without that last command.
LENGTHS = r"""
set path [file join $::env(EGERIA_TCL) trunk_check.tcl]
set handle [open $path]
set text [read $handle]
close $handle
set entry [string last "egeria::util::main" $text]
if {$entry < 0} {
  error "$path has no entry command to leave out"
}
info script $path
eval [string range $text 0 [expr {$entry - 1}]]

egeria::util::main {
  read_db $::env(FIT_ODB)
  set egeria::record_only 1
  if {[catch {source $::env(FIT_CHANGES)} message]} {
    egeria::util::fail "change list $::env(FIT_CHANGES): $message"
  }
  if {![dict exists $egeria::recorded nets]} {
    egeria::util::fail "change list $::env(FIT_CHANGES) holds no egeria::begin or no egeria::commit"
  }
  set block [ord::get_db_block]
  foreach name [dict keys [dict get $egeria::recorded nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      egeria::util::fail "trunk net $name is not in $::env(FIT_ODB)"
    }
    puts "NET\t$name\t[egeria::trunk_check::layer_lengths $net]"
  }
}
"""


def fail(message):
    sys.exit(f"fit_wire.py: {message}")


# ------------------------------------------------------------------
# Routed lengths
# ------------------------------------------------------------------
def routed_lengths(odb, changes):
    """Routed length per layer (um) of every trunk net, by net name."""
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "lengths.tcl")
        with open(script, "w") as stream:
            stream.write(LENGTHS)
        environment = dict(os.environ, EGERIA_TCL=TCL, FIT_ODB=odb, FIT_CHANGES=changes)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                env=environment, capture_output=True, text=True)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if line.startswith("egeria-cts: error:")]
    if result.returncode != 0 or errors:
        fail(errors[0].removeprefix("egeria-cts: error: ") if errors
             else f"openroad exited {result.returncode}: {result.stderr.strip()}")

    lengths = {}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "NET" and len(fields) == 3:
            words = fields[2].split()
            lengths[fields[1]] = {layer: float(value) for layer, value in zip(words[::2], words[1::2])}
    if not lengths:
        fail(f"change list {changes} names no trunk net")
    return lengths


# ------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------
def spef_unit(words, names, path):
    unit = words[2].upper() if len(words) == 3 else ""
    if unit not in names or not re.fullmatch(r"\d+(\.\d*)?([eE][-+]?\d+)?", words[1]):
        fail(f"{path} has {' '.join(words)}, expected a number and one of {', '.join(names)}")
    return float(words[1]) * names[unit]


def extracted(path, nets):
    """Total wire resistance (ohm) and capacitance (fF) of the named nets."""
    units = {}
    aliases = {}
    totals = {}
    section = ""
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            keyword = words[0] if re.match(r"\*[A-Z_]", words[0]) else ""
            if keyword == "*C_UNIT":
                units["C"] = spef_unit(words, CAPACITANCE, path)
            elif keyword == "*R_UNIT":
                units["R"] = spef_unit(words, RESISTANCE, path)
            elif keyword == "*D_NET":
                if len(units) < 2:
                    fail(f"{path} has a net before its *C_UNIT and *R_UNIT")
                name = re.sub(r"\\(.)", r"\1", aliases.get(words[1], words[1]))
                current = None
                if name in nets:
                    current = totals[name] = [0.0, float(words[2]) * units["C"]]
            elif keyword:
                section = keyword
            elif section == "*NAME_MAP" and len(words) == 2:
                aliases[words[0]] = words[1]
            elif section == "*RES" and current is not None and len(words) == 4:
                current[0] += float(words[3]) * units["R"]

    missing = sorted(set(nets) - set(totals))
    if missing:
        fail(f"{path} has no parasitics of {', '.join(missing)}")
    return totals


# ------------------------------------------------------------------
# Platform estimate
# ------------------------------------------------------------------
def platform_wire(layers):
    """Resistance (ohm/um) and capacitance (fF/um) per layer of the platform's estimate."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return {layer: egeria_config.platform_rc(f"set_layer_rc -layer {layer}", flow_home)
            for layer in layers}


# ------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------
def fit(lengths, totals, layers):
    names = sorted(lengths)
    if len(names) < len(layers):
        fail(f"fitting {len(layers)} layers ({', '.join(layers)}) needs at least {len(layers)} trunk nets,"
             f" the change list has {len(names)}")
    # Vias and pin stubs have no column of their own, so their resistance
    # and capacitance fold into the layer figures, as in earlier fits.
    matrix = numpy.array([[lengths[name].get(layer, 0.0) for layer in layers] for name in names])
    if numpy.linalg.matrix_rank(matrix) < len(layers):
        unused = [layer for column, layer in enumerate(layers) if not matrix[:, column].any()]
        fail(f"the routed lengths give a singular system in {', '.join(layers)}"
             + (f" ({', '.join(unused)} carries no trunk wire)" if unused else ""))
    resistance = numpy.array([totals[name][0] for name in names])
    capacitance = numpy.array([totals[name][1] for name in names])
    r = numpy.linalg.lstsq(matrix, resistance, rcond=None)[0]
    c = numpy.linalg.lstsq(matrix, capacitance, rcond=None)[0]
    rows = [(name, matrix[index], resistance[index], matrix[index] @ r,
             capacitance[index], matrix[index] @ c) for index, name in enumerate(names)]
    return dict(zip(layers, zip(r, c))), rows


def percent(value, reference):
    return f"{100 * (value - reference) / reference:+.1f}" if reference else "-"


def report(wire, rows, platform, lengths, layers, spef):
    print(f"Trunk wire fit to {len(rows)} nets of {spef}")
    print()
    print(f"{'Layer':6s} {'r fitted':>9s} {'r platform':>11s} {'r config':>9s}"
          f" {'c fitted':>9s} {'c platform':>11s} {'c config':>9s}")
    print(f"{'':6s} {'(ohm/um)':>9s} {'(ohm/um)':>11s} {'(ohm/um)':>9s}"
          f" {'(fF/um)':>9s} {'(fF/um)':>11s} {'(fF/um)':>9s}")
    for layer in layers:
        r, c = wire[layer]
        config_r, config_c = egeria_config.WIRE[layer]
        print(f"{layer:6s} {r:9.2f} {platform[layer][0]:11.2f} {config_r:9.1f}"
              f" {c:9.4f} {platform[layer][1]:11.4f} {config_c:9.3f}")

    print()
    print(f"{'Net':28s}" + "".join(f" {layer + ' um':>8s}" for layer in layers)
          + f" {'other um':>8s} {'R ohm':>8s} {'R fit':>8s} {'R %':>6s}"
          f" {'C fF':>7s} {'C fit':>7s} {'C %':>6s}")
    for name, row, resistance, resistance_fit, capacitance, capacitance_fit in rows:
        other = sum(length for layer, length in lengths[name].items() if layer not in layers)
        print(f"{name:28s}" + "".join(f" {length:8.1f}" for length in row)
              + f" {other:8.1f} {resistance:8.1f} {resistance_fit:8.1f} {percent(resistance, resistance_fit):>6s}"
              f" {capacitance:7.2f} {capacitance_fit:7.2f} {percent(capacitance, capacitance_fit):>6s}")
    resistance_error = numpy.array([row[2] - row[3] for row in rows])
    capacitance_error = numpy.array([row[4] - row[5] for row in rows])
    print()
    print(f"RMS residual {numpy.sqrt(numpy.mean(resistance_error ** 2)):.1f} ohm,"
          f" {numpy.sqrt(numpy.mean(capacitance_error ** 2)):.2f} fF")


# ------------------------------------------------------------------
# Configuration update
# ------------------------------------------------------------------
def write(wire, layers):
    for layer in layers:
        if min(wire[layer]) <= 0:
            fail(f"the fit gives {layer} r {wire[layer][0]:.3g}, c {wire[layer][1]:.3g}; {CONFIG} is left as it is")
    with open(CONFIG) as stream:
        text = stream.read()
    entries = ", ".join(f'"{layer}": ({wire[layer][0]:.1f}, {wire[layer][1]:.3f})' for layer in layers)
    text, count = re.subn(r"^WIRE = \{.*\}$", f"WIRE = {{{entries}}}", text, count=1, flags=re.M)
    if count != 1:
        fail(f"{CONFIG} has no one-line WIRE = {{...}} to update")
    with open(CONFIG, "w") as stream:
        stream.write(text)
    print(f"\nwrote WIRE = {{{entries}}} to {CONFIG}")


def main(argv):
    parser = argparse.ArgumentParser(description="fit the trunk wire values to a routed tool run")
    parser.add_argument("--run", required=True, help="a routed run's out folder: mc_chip.odb, mc_chip_slow.spef")
    parser.add_argument("--changes", required=True, help="the change list the run replayed")
    parser.add_argument("--write", action="store_true", help="update WIRE in egeria_config.py")
    args = parser.parse_args(argv)

    odb = os.path.join(args.run, "mc_chip.odb")
    spef = os.path.join(args.run, "mc_chip_slow.spef")
    for path in (odb, spef, args.changes):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    layers = list(egeria_config.WIRE)
    platform = platform_wire(layers)

    lengths = routed_lengths(os.path.abspath(odb), os.path.abspath(args.changes))
    totals = extracted(spef, lengths)
    wire, rows = fit(lengths, totals, layers)
    report(wire, rows, platform, lengths, layers, spef)
    if args.write:
        write(wire, layers)


if __name__ == "__main__":
    main(sys.argv[1:])
