# ------------------------------------------------------------------
# test_platform_values.py: wire and via figures from setRC.tcl
# ------------------------------------------------------------------

import os
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Appended rather than inserted, so a copy of flow/top named on PYTHONPATH
# is loaded in its place when the test is checked against a changed reader.
sys.path.append(REPO)
sys.path.append(os.path.join(REPO, "flow", "top"))

import egeria_config  # noqa: E402

RC_FILE = "platforms/asap7/setRC.tcl"
EXACT = 1e-9

# Platform column, in ohm, ohm/um and fF/um, to the table's rounding
# (partition views, budgets and bars, section 9.3)
TABLE_VIA = {"V5": 11.8}
TABLE_LAYERS = {"M5": (19.3, 0.172), "M6": (11.9, 0.176)}
OHM_ROUNDING = 0.05
FARAD_ROUNDING = 0.0005


def written_platform(tmp_path, lines):
    path = tmp_path / RC_FILE
    path.parent.mkdir(parents=True)
    path.write_text("\n".join(lines) + "\n")
    return str(tmp_path)


# ==================================================================
# Written setRC.tcl
# ==================================================================

@pytest.fixture
def platform(tmp_path):
    return written_platform(tmp_path, [
        "set_layer_rc -layer M5 -resistance 1.93E-02 -capacitance 1.72E-01",
        "set_wire_rc -signal -resistance 3.20E-02 -capacitance 1.70E-01",
        "set_wire_rc -clock -resistance 5.00E-02",
        "",
        "set_layer_rc -via V4 -resistance 2.5E-02",
        "set_layer_rc -via V5 -resistance 1.18E-02",
    ])


def test_via_is_read_in_ohm_per_cut(platform):
    assert egeria_config.platform_via("V5", platform) == pytest.approx(11.8, rel=EXACT)


def test_other_via_value_is_scaled_alike(platform):
    assert egeria_config.platform_via("V4", platform) == pytest.approx(25.0, rel=EXACT)


def test_layer_is_read_in_ohm_and_farad_per_um(platform):
    resistance, capacitance = egeria_config.platform_rc("set_layer_rc -layer M5", platform)
    assert resistance == pytest.approx(19.3, rel=EXACT)
    assert capacitance == pytest.approx(0.172, rel=EXACT)


def test_signal_wire_is_read_in_ohm_and_farad_per_um(platform):
    resistance, capacitance = egeria_config.platform_rc("set_wire_rc -signal", platform)
    assert resistance == pytest.approx(32.0, rel=EXACT)
    assert capacitance == pytest.approx(0.170, rel=EXACT)


# ==================================================================
# Missing lines
# ==================================================================

def test_missing_cut_stops(platform):
    with pytest.raises(SystemExit):
        egeria_config.platform_via("V6", platform)


def test_missing_layer_stops(platform):
    with pytest.raises(SystemExit):
        egeria_config.platform_rc("set_layer_rc -layer M6", platform)


def test_wire_without_capacitance_stops(platform):
    with pytest.raises(SystemExit):
        egeria_config.platform_rc("set_wire_rc -clock", platform)


# ==================================================================
# Installed platform
# ==================================================================

@pytest.fixture
def installed():
    if not os.path.isfile(os.path.join(FLOW_HOME, RC_FILE)):
        pytest.skip(f"no {RC_FILE} under FLOW_HOME={FLOW_HOME}, so the installed values cannot be checked")
    return FLOW_HOME


@pytest.mark.parametrize("cut", sorted(TABLE_VIA))
def test_installed_via_matches_the_table(installed, cut):
    assert egeria_config.platform_via(cut, installed) == pytest.approx(TABLE_VIA[cut], abs=OHM_ROUNDING)


@pytest.mark.parametrize("layer", sorted(TABLE_LAYERS))
def test_installed_layer_matches_the_table(installed, layer):
    resistance, capacitance = egeria_config.platform_rc(f"set_layer_rc -layer {layer}", installed)
    assert resistance == pytest.approx(TABLE_LAYERS[layer][0], abs=OHM_ROUNDING)
    assert capacitance == pytest.approx(TABLE_LAYERS[layer][1], abs=FARAD_ROUNDING)
