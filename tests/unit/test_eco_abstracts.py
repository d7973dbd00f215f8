# ------------------------------------------------------------------
# test_eco_abstracts.py: partition LEFs checked against the placement
# ------------------------------------------------------------------

import sys

import pytest

import support
from support import make_problems

# Appended so that a copy of the package on PYTHONPATH is the one tested.
# Start such a run with the pytest command, because python -m pytest from
# the checkout puts the checkout ahead of PYTHONPATH.
sys.path.append(str(support.REPO))

from egeria_cts import problem as problem_file  # noqa: E402
from egeria_cts.eco import check_abstracts  # noqa: E402
from egeria_cts.errors import InputError  # noqa: E402

MASTERS   = make_problems.CHIP_MASTERS
SIZE      = (100.0, 100.0)
LAYER     = "M5"
OVER      = 0.02
UNDER     = 0.005

# Pin rectangle half sizes
CLOCK_HALF  = (0.05, 0.1)
SIGNAL_HALF = (0.05, 0.1)

# Signal and power pins of every master, (direction, use, centre)
OTHER_PINS = {
    "rst_n":      ("INPUT",  "SIGNAL", (0.0, 20.0)),
    "req_valid":  ("OUTPUT", "SIGNAL", (0.0, 30.0)),
    "data_in[0]": ("INPUT",  "SIGNAL", (50.0, 0.0)),
}

# The generated clock leaves mc_frontend on clk_div_o, which is no sink.
OUTPUT_CLOCKS = {"clk_div_o"}


# ==================================================================
# LEF writer
# ==================================================================

def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def rect(centre, half, shift=(0.0, 0.0)):
    x, y = centre[0] + shift[0], centre[1] + shift[1]
    return (f"RECT {number(x - half[0])} {number(y - half[1])} "
            f"{number(x + half[0])} {number(y + half[1])} ;")


def pin_block(name, direction, use, shapes):
    """One PIN with a multi-line PORT, each shape given as (layer, rect line)."""
    lines = [f"  PIN {name}",
             f"    DIRECTION {direction} ;",
             f"    USE {use} ;",
             "    PORT"]
    for layer, shape in shapes:
        lines += [f"      LAYER {layer} ;", f"        {shape}"]
    lines += ["    END", f"  END {name}"]
    return lines


def macro_block(master, size=SIZE, moves=None, dropped=(), name=None):
    """MACRO text of a chip master, with pins moved by (dx, dy) or dropped by name."""
    moves = moves or {}
    name = name or master
    width, height = size
    lines = [f"MACRO {name}",
             "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;",
             f"  FOREIGN {name} 0 0 ;",
             f"  SIZE {number(width)} BY {number(height)} ;",
             "  SYMMETRY X Y ;"]

    # Signal and power pins
    direction, use, centre = OTHER_PINS["rst_n"]
    lines += pin_block("rst_n", direction, use,
                       [(LAYER, rect(centre, SIGNAL_HALF, moves.get("rst_n", (0, 0))))])
    direction, use, centre = OTHER_PINS["data_in[0]"]
    lines += pin_block("data_in[0]", direction, use,
                       [(LAYER, rect(centre, (0.1, 0.05), moves.get("data_in[0]", (0, 0))))])
    lines += pin_block("VDD", "INOUT", "POWER",
                       [("M6", f"RECT 0 98 {number(width)} 98.5 ;"),
                        ("M6", f"RECT 0 1.5 {number(width)} 2 ;")])

    # Clock pins, the last one just ahead of OBS
    clocks = sorted(MASTERS[master][0].items())
    for index, (pin, centre) in enumerate(clocks):
        if pin not in dropped:
            direction = "OUTPUT" if pin in OUTPUT_CLOCKS else "INPUT"
            lines += pin_block(pin, direction, "CLOCK",
                               [(LAYER, rect(centre, CLOCK_HALF, moves.get(pin, (0, 0))))])
        if index == 0:
            direction, use, centre = OTHER_PINS["req_valid"]
            shift = moves.get("req_valid", (0, 0))
            lines += pin_block("req_valid", direction, use,
                               [(LAYER, rect(centre, SIGNAL_HALF, shift)),
                                ("M4", rect(centre, (0.2, 0.05), shift))])

    # Obstructions over the whole block
    lines += ["  OBS",
              "    LAYER M1 ;",
              f"      RECT 0 0 {number(width)} {number(height)} ;",
              "    LAYER M4 ;",
              f"      RECT 0.5 0.5 {number(width - 0.5)} {number(height - 0.5)} ;",
              "    LAYER M5 ;",
              "      RECT 10 10 90 90 ;",
              "  END",
              f"END {name}"]
    return lines


def write_lef(folder, master, macros):
    """LEF file holding the given MACRO blocks under the usual header."""
    lines = ["VERSION 5.8 ;",
             'BUSBITCHARS "[]" ;',
             'DIVIDERCHAR "/" ;',
             "",
             "UNITS",
             "  DATABASE MICRONS 1000 ;",
             "END UNITS",
             ""]
    for macro in macros:
        lines += macro + [""]
    lines.append("END LIBRARY")
    path = folder / f"{master}_abstract.lef"
    path.write_text("\n".join(lines) + "\n")
    return path


def configuration(folder, **changed):
    """Configuration whose partitions carry a matching LEF unless changed names other text."""
    partitions = []
    for master in MASTERS:
        macros = changed.get(master, [macro_block(master)])
        partitions.append({"master": master, "lef": str(write_lef(folder, master, macros))})
    return {"partition": partitions}


# ==================================================================
# Problems
# ==================================================================

def placed(orient):
    """The chip with its front end u_fe placed at orient, sinks and root moved to match."""
    data = make_problems.chip()
    front = next(entry for entry in data["instances"] if entry["name"] == "u_fe")
    front["orient"] = orient
    pins = MASTERS["mc_frontend"][0]
    for sink in data["sinks"]:
        if sink["instance"] == "u_fe":
            pin = sink["id"].split("/")[1]
            sink["x"], sink["y"] = make_problems.pin_location(front["rect"], orient, pins[pin])
    for clock in data["clocks"]:
        instance, _, pin = clock["root"]["pin"].partition("/")
        if instance == "u_fe":
            clock["root"]["x"], clock["root"]["y"] = \
                make_problems.pin_location(front["rect"], orient, pins[pin])
    return data


@pytest.fixture(scope="module")
def chip(tmp_path_factory):
    path = make_problems.write(make_problems.chip(), tmp_path_factory.mktemp("chip") / "problem.json")
    return problem_file.load(path)


@pytest.fixture(scope="module", params=["MX", "MY"])
def mirrored(request, tmp_path_factory):
    """The chip with mc_frontend placed only as a mirrored copy."""
    folder = tmp_path_factory.mktemp(f"chip_{request.param}")
    path = make_problems.write(placed(request.param), folder / "problem.json")
    return problem_file.load(path)


def refused(config, problem, master, full_build=True):
    """Expects an InputError that names the master or its LEF, and asks for a full build when told."""
    with pytest.raises(InputError) as caught:
        check_abstracts(config, problem)
    message = str(caught.value)
    lef = next(entry["lef"] for entry in config["partition"] if entry["master"] == master)
    assert master in message or lef.rsplit("/", 1)[-1] in message, message
    if full_build:
        assert "full build" in message.lower(), message


# ==================================================================
# Setup checks
# ==================================================================

def test_chip_places_every_orientation_under_test():
    orients = {entry["orient"] for entry in make_problems.chip()["instances"]}
    assert {"R0", "MY"} <= orients
    sinks = {sink["id"]: sink for sink in placed("MX")["sinks"]}
    assert (sinks["u_fe/clk_ctrl"]["x"], sinks["u_fe/clk_ctrl"]["y"]) == (250.0, 205.0)


def test_written_lef_centres_clock_pins_on_the_master_positions():
    text = "\n".join(macro_block("mc_channel"))
    assert "RECT 99.95 39.9 100.05 40.1 ;" in text
    assert "RECT 99.95 59.9 100.05 60.1 ;" in text
    assert "\n    END\n  END clk_ctrl" in text


# ==================================================================
# Matching abstracts
# ==================================================================

def test_matching_lefs_are_accepted(chip, tmp_path):
    check_abstracts(configuration(tmp_path), chip)


def test_matching_lefs_are_accepted_with_a_mirrored_front_end(mirrored, tmp_path):
    check_abstracts(configuration(tmp_path), mirrored)


def test_lef_holding_other_macros_is_accepted(chip, tmp_path):
    macros = [macro_block("mc_ecc", name="mc_spare", size=(40.0, 40.0)), macro_block("mc_ecc")]
    check_abstracts(configuration(tmp_path, mc_ecc=macros), chip)


@pytest.mark.parametrize("master, pin, shift", [
    ("mc_channel",  "clk_div",  (UNDER, 0.0)),
    ("mc_channel",  "clk_ctrl", (0.0, -UNDER)),
    ("mc_ecc",      "clk_ctrl", (-UNDER, UNDER)),
    ("mc_frontend", "clk_ctrl", (0.0, UNDER)),
])
def test_clock_pin_move_within_tolerance_is_accepted(chip, tmp_path, master, pin, shift):
    macros = [macro_block(master, moves={pin: shift})]
    check_abstracts(configuration(tmp_path, **{master: macros}), chip)


def test_small_move_on_a_mirrored_copy_is_accepted(mirrored, tmp_path):
    macros = [macro_block("mc_frontend", moves={"clk_ctrl": (UNDER, -UNDER)})]
    check_abstracts(configuration(tmp_path, mc_frontend=macros), mirrored)


@pytest.mark.parametrize("pin, shift", [
    ("rst_n",      (0.0, 35.0)),
    ("req_valid",  (60.0, 12.5)),
    ("data_in[0]", (-30.0, 99.0)),
])
def test_signal_pin_moved_anywhere_is_accepted(chip, tmp_path, pin, shift):
    changed = {master: [macro_block(master, moves={pin: shift})] for master in MASTERS}
    check_abstracts(configuration(tmp_path, **changed), chip)


# ==================================================================
# Outline changes
# ==================================================================

@pytest.mark.parametrize("master, size", [
    ("mc_channel",  (SIZE[0] + OVER, SIZE[1])),
    ("mc_ecc",      (SIZE[0], SIZE[1] - OVER)),
    ("mc_frontend", (SIZE[0] - OVER, SIZE[1])),
])
def test_outline_change_is_refused(chip, tmp_path, master, size):
    config = configuration(tmp_path, **{master: [macro_block(master, size=size)]})
    refused(config, chip, master)


# ==================================================================
# Clock pin changes
# ==================================================================

@pytest.mark.parametrize("master, pin, shift", [
    ("mc_frontend", "clk_ctrl", (OVER, 0.0)),
    ("mc_frontend", "clk_ctrl", (0.0, OVER)),
    ("mc_channel",  "clk_div",  (-OVER, 0.0)),
    ("mc_channel",  "clk_ctrl", (0.0, -OVER)),
    ("mc_ecc",      "clk_ctrl", (0.0, OVER)),
])
def test_clock_pin_move_is_refused(chip, tmp_path, master, pin, shift):
    config = configuration(tmp_path, **{master: [macro_block(master, moves={pin: shift})]})
    refused(config, chip, master)


@pytest.mark.parametrize("shift", [(OVER, 0.0), (0.0, OVER), (-OVER, -OVER)])
def test_clock_pin_move_on_a_mirrored_copy_is_refused(mirrored, tmp_path, shift):
    macros = [macro_block("mc_frontend", moves={"clk_ctrl": shift})]
    refused(configuration(tmp_path, mc_frontend=macros), mirrored, "mc_frontend")


@pytest.mark.parametrize("master, pin", [("mc_channel", "clk_div"), ("mc_ecc", "clk_ctrl")])
def test_missing_clock_pin_is_refused(chip, tmp_path, master, pin):
    config = configuration(tmp_path, **{master: [macro_block(master, dropped={pin})]})
    refused(config, chip, master)


# ==================================================================
# Missing macro or file
# ==================================================================

def test_lef_without_the_macro_is_refused(chip, tmp_path):
    macros = [macro_block("mc_ecc", name="mc_ecc_v2")]
    refused(configuration(tmp_path, mc_ecc=macros), chip, "mc_ecc", full_build=False)


def test_missing_lef_file_is_refused(chip, tmp_path):
    config = configuration(tmp_path)
    entry = next(entry for entry in config["partition"] if entry["master"] == "mc_channel")
    entry["lef"] = str(tmp_path / "views" / "mc_channel.lef")
    refused(config, chip, "mc_channel", full_build=False)
