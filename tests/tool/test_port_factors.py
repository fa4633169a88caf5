# ------------------------------------------------------------------
# test_port_factors.py  Hold-safe wire factors of nets to a port
# ------------------------------------------------------------------

import json

import pytest

SITE = 0.054
HEIGHT = 0.27
ROW_Y = 0.54
CELL_Y = ROW_Y + HEIGHT / 2
INV = "INVx1_ASAP7_75t_R"

# Signal wire R (kohm/um) and C (fF/um) of the stand-in setRC.tcl
WIRE_R = 3.2e-02
WIRE_C = 1.7e-01

# Factors (k_r, k_c) of the nets without a port
MAIN = (1.2, 1.1)
PORT_LOW = (0.4, 0.5)
PORT_HIGH = (2.0, 1.8)
PORT_MIXED = (2.0, 0.5)

# Min and max set_load of the estimated output port o0, fF
PORT_LOAD = {"func/SS": (0.3, 0.6), "func/FF": (0.2, 0.4)}

# Min and max ends of a buffer input's capacitance range, fF
BUFFER_INPUT = (0.39, 0.68)


# ------------------------------------------------------------------
# World
# ------------------------------------------------------------------

# Row 1 holds the source s0 and the drivers d0, d1, ... of the output
# ports o0, o1, ..., each port straight above its driver. s0 drives every
# driver's input on the net src, which has no port. The ports of the base
# world sit on their own cells, so that no other net to a port is 2 um
# long and the port fit set is exactly the drivers' nets that are. INVx2
# is given INVx1's width, so that a resize keeps the driver's centre and
# the estimated length is known. The slew at d0/Y brings a resize of d0,
# whose trial estimates src and po0.

def _centre(world, name):
    item = next(entry for entry in world["instances"] if entry["name"] == name)
    master = world["masters"][item["master"]]
    return (item["x"] + master["width"] / 2.0, item["y"] + master["height"] / 2.0)


def _points(world, net):
    points = []
    for item in world["instances"]:
        for pin, name in item["pins"].items():
            if name == net:
                points.append(_centre(world, item["name"]))
    for port in world["ports"]:
        if port["net"] == net:
            points.append((port.get("x", 0.0), port.get("y", 0.0)))
    return points


def _length(points):
    """Rectilinear spanning length, which is the Steiner length of the nets laid out here."""
    if not points:
        return 0.0
    inside, left, total = [points[0]], list(points[1:]), 0.0
    while left:
        distance, point = min((abs(x - a) + abs(y - b), (x, y)) for x, y in left for a, b in inside)
        total += distance
        inside.append(point)
        left.remove(point)
    return total


def _wire(factors, length):
    """SPEF C and R of a net that the factors fit exactly."""
    k_r, k_c = factors
    return [k_c * WIRE_C * length, k_r * WIRE_R * length]


def _port_world(setup, lengths, port_factors, main_factors=MAIN, input_length=None):
    """Drivers d0.. of ports at the given lengths (um), with the SPEF R and C that the factors fit.

    A factor pair may be given for each corner as {corner: (k_r, k_c)}.
    With input_length, d0's input comes from the input port i0 at that
    distance to its right, not from src."""
    world = setup.world
    world["trial_log"] = str(setup.folder / "trials.jsonl")
    # big0 stays for the leakage budget that it gives, without its nets
    next(item for item in world["instances"] if item["name"] == "big0")["pins"] = {}
    world["ports"] = [port for port in world["ports"] if port["name"] != "big"]
    for flavour in ("R", "L", "SL"):
        wide, narrow = world["masters"][f"INVx2_ASAP7_75t_{flavour}"], world["masters"][f"INVx1_ASAP7_75t_{flavour}"]
        wide["width"], wide["sites"] = narrow["width"], narrow["sites"]
    world["rows"] = [{"name": "row0", "x": 0.0, "y": 0.0, "sites": 200, "orient": "R0"},
                     {"name": "row1", "x": 0.0, "y": ROW_Y, "sites": 200, "orient": "R0"}]

    world["instances"].append({"name": "s0", "master": INV, "x": 0.0, "y": ROW_Y,
                               "pins": {"A": "n_s", "Y": "src"}})
    world["ports"].append({"name": "in_s", "direction": "INPUT", "net": "n_s"})
    for index, length in enumerate(lengths):
        name = f"d{index}"
        world["instances"].append({"name": name, "master": INV, "x": round((6 + 8 * index) * SITE, 6),
                                   "y": ROW_Y, "pins": {"A": "src", "Y": f"po{index}"}})
        x, y = _centre(world, name)
        world["ports"].append({"name": f"o{index}", "direction": "OUTPUT", "net": f"po{index}",
                               "x": x, "y": y + length})
    if input_length is not None:
        next(item for item in world["instances"] if item["name"] == "d0")["pins"]["A"] = "pi0"
        x, y = _centre(world, "d0")
        world["ports"].append({"name": "i0", "direction": "INPUT", "net": "pi0", "x": x + input_length, "y": y})

    # Ports of the base world on their own cells
    at = {"in_a": "r1", "out": "r2", "out3": "r3", "in_s": "s0"}
    for port in world["ports"]:
        if port["name"] in at:
            port["x"], port["y"] = _centre(world, at[port["name"]])

    # SPEF values that fit the factors exactly at each corner
    def by_corner(factors, length):
        if isinstance(factors, dict):
            return {corner: _wire(pair, length) for corner, pair in factors.items()}
        return _wire(factors, length)

    ports = {port["net"] for port in world["ports"]}
    world["net_rc"] = {}
    nets = {name for item in world["instances"] for name in item["pins"].values()} - {"clk"}
    for net in sorted(nets | ports - {"clk"}):
        length = _length(_points(world, net))
        world["net_rc"][net] = by_corner(port_factors if net in ports else main_factors, length)

    world["electrical"] = {"func/SS": {"d0/Y": {"slew": [60.0, 45.0]}}}
    world["port_loads"] = {scenario: {"o0": list(load)} for scenario, load in PORT_LOAD.items()}
    return world


def _resize_trials(setup):
    """The first trial of a resize of d0 in each scenario."""
    found = {}
    for line in (setup.folder / "trials.jsonl").read_text().splitlines():
        item = json.loads(line)
        if item["cmd"] != "trial" or item["scenario"] in found:
            continue
        if any(edit["op"] == "swap" and edit["instance"] == "d0" for edit in item["edits"]):
            found[item["scenario"]] = item
    assert set(found) == {"func/SS", "func/FF"}, "no trial of a resize of d0 in every scenario"
    return found


# ------------------------------------------------------------------
# Expected models
# ------------------------------------------------------------------

def _model(factors, length, load):
    """Total capacitance (fF) and Elmore delay (ps) to the far end of one wire with a load there."""
    if factors is None:
        return load, 0.0
    k_r, k_c = factors
    wire = k_c * WIRE_C * length
    return wire + load, k_r * WIRE_R * length * (wire / 2.0 + load)


def _found(estimate, side, pin):
    """Total capacitance and Elmore delay to the pin of one analysis's model."""
    pi = estimate["pi_min" if side == "min" else "pi"]
    elmore = estimate["elmore_min" if side == "min" else "elmore"]
    return pi[0] + pi[2], elmore.get(pin, 0.0)


def _check(trial, scenario, length, factors, side, label, net="po0", pin="o0", load=None):
    """A port net's model of one analysis against the model of the given factors.

    The far end's load is the port load of o0 unless given."""
    if load is None:
        load = PORT_LOAD[scenario][0 if side == "min" else 1]
    total, delay = _found(trial["parasitics"][net], side, pin)
    expected_total, expected_delay = _model(factors, length, load)
    assert total == pytest.approx(expected_total, rel=1e-3, abs=1e-6), \
        f"{scenario} {side} model of {net}: {total:.4f} fF, {label} give {expected_total:.4f} fF"
    assert delay == pytest.approx(expected_delay, rel=1e-3, abs=1e-6), \
        f"{scenario} {side} Elmore delay to {pin}: {delay:.5f} ps, {label} give {expected_delay:.5f} ps"


def _smaller(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]))


def _larger(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]))


# ------------------------------------------------------------------
# Factors of a net to a port
# ------------------------------------------------------------------

PORT_FIT = [4.0 + 0.25 * index for index in range(12)]


@pytest.mark.parametrize("port, label", [
    (PORT_LOW, "port fit below the main fit"),
    (PORT_HIGH, "port fit above the main fit"),
    (PORT_MIXED, "port k_r above and k_c below the main fit"),
])
def test_port_net_takes_the_larger_factors_late_and_the_smaller_early(setup, port, label):
    _port_world(setup, PORT_FIT, port)
    assert setup.coordinator().run() == 0
    for scenario, trial in _resize_trials(setup).items():
        _check(trial, scenario, PORT_FIT[0], _larger(MAIN, port), "max",
               f"the larger factors {_larger(MAIN, port)} ({label})")
        _check(trial, scenario, PORT_FIT[0], _smaller(MAIN, port), "min",
               f"the smaller factors {_smaller(MAIN, port)} ({label})")


def test_port_factors_are_fitted_for_each_corner(setup):
    # The port nets fit low factors at SS and high ones at FF
    port = {"SS": PORT_LOW, "FF": PORT_HIGH}
    _port_world(setup, PORT_FIT, port)
    assert setup.coordinator().run() == 0
    for scenario, trial in _resize_trials(setup).items():
        own = port[scenario.split("/")[1]]
        _check(trial, scenario, PORT_FIT[0], _larger(MAIN, own), "max", f"the larger factors at {scenario}")
        _check(trial, scenario, PORT_FIT[0], _smaller(MAIN, own), "min", f"the smaller factors at {scenario}")


def test_input_port_net_takes_the_same_factors(setup):
    # d0's input comes from the input port i0, 5 um away
    _port_world(setup, PORT_FIT, PORT_LOW, input_length=5.0)
    assert setup.coordinator().run() == 0
    for scenario, trial in _resize_trials(setup).items():
        for side, factors in (("max", MAIN), ("min", PORT_LOW)):
            _check(trial, scenario, 5.0, factors, side, f"the factors {factors}", net="pi0", pin="d0/A", load=0.0)


def test_net_without_a_port_keeps_the_main_factors(setup):
    _port_world(setup, PORT_FIT, PORT_LOW)
    assert setup.coordinator().run() == 0
    length = _length(_points(setup.world, "src"))
    for scenario, trial in _resize_trials(setup).items():
        estimate = trial["parasitics"]["src"]
        wire = MAIN[1] * WIRE_C * length
        for side in ("max", "min"):
            pi = estimate["pi_min" if side == "min" else "pi"]
            assert pi[0] + pi[2] == pytest.approx(wire, rel=1e-3), f"{scenario} {side} model of src"


# ------------------------------------------------------------------
# Bounds against an estimate with the main factors
# ------------------------------------------------------------------

@pytest.mark.parametrize("port, lengths", [
    (PORT_LOW, PORT_FIT), (PORT_HIGH, PORT_FIT), (PORT_MIXED, PORT_FIT), (MAIN, PORT_FIT),
    (PORT_LOW, PORT_FIT[:4]), (PORT_HIGH, PORT_FIT[:4]),
], ids=["low", "high", "mixed", "equal", "low-few", "high-few"])
def test_port_net_models_bound_the_main_estimate(setup, port, lengths):
    # The min model is never larger and the max model never smaller than
    # the estimate of the same net with the factors of the nets without a port.
    _port_world(setup, lengths, port)
    assert setup.coordinator().run() == 0
    for scenario, trial in _resize_trials(setup).items():
        for side in ("min", "max"):
            load = PORT_LOAD[scenario][0 if side == "min" else 1]
            total, delay = _found(trial["parasitics"]["po0"], side, "o0")
            main_total, main_delay = _model(MAIN, lengths[0], load)
            if side == "min":
                assert total <= main_total * (1 + 1e-6), f"{scenario} min model {total:.4f} > {main_total:.4f} fF"
                assert delay <= main_delay * (1 + 1e-6), f"{scenario} min delay {delay:.5f} > {main_delay:.5f} ps"
            else:
                assert total >= main_total * (1 - 1e-6), f"{scenario} max model {total:.4f} < {main_total:.4f} fF"
                assert delay >= main_delay * (1 - 1e-6), f"{scenario} max delay {delay:.5f} < {main_delay:.5f} ps"


# ------------------------------------------------------------------
# Fewer than ten nets in the port fit set
# ------------------------------------------------------------------

@pytest.mark.parametrize("lengths, wired", [
    ([4.0 + 0.25 * index for index in range(10)], True),
    ([4.0 + 0.25 * index for index in range(9)] + [1.5], False),
    ([4.0 + 0.25 * index for index in range(9)], False),
], ids=["ten", "nine-and-a-short-one", "nine"])
def test_min_model_takes_no_wire_below_ten_port_nets(setup, lengths, wired):
    # A port net shorter than 2 um is not in the port fit set.
    _port_world(setup, lengths, PORT_LOW)
    assert setup.coordinator().run() == 0
    for scenario, trial in _resize_trials(setup).items():
        if wired:
            _check(trial, scenario, lengths[0], PORT_LOW, "min", "ten port nets and the smaller factors")
        else:
            _check(trial, scenario, lengths[0], None, "min", "pins and port loads alone")
            assert trial["parasitics"]["po0"]["pi_min"][1] == 0.0


@pytest.mark.xfail(strict=True, reason=(
    "written when section 9 gave a net to a port the larger of the main and port fits for its max analysis "
    "below ten fitted port nets; the section now gives it the main factors there"))
def test_max_model_below_ten_port_nets_keeps_the_larger_factors(setup):
    lengths = [4.0 + 0.25 * index for index in range(4)]
    _port_world(setup, lengths, PORT_HIGH)
    assert setup.coordinator().run() == 0
    for scenario, trial in _resize_trials(setup).items():
        _check(trial, scenario, lengths[0], None, "min", "pins and port loads alone")
        _check(trial, scenario, lengths[0], _larger(MAIN, PORT_HIGH), "max", "the larger factors of four port nets")


@pytest.mark.parametrize("lengths, fitted", [
    ([4.0 + 0.25 * index for index in range(4)], 4),
    ([4.0 + 0.25 * index for index in range(9)], 9),
    ([4.0 + 0.25 * index for index in range(9)] + [1.5], 9),
    ([4.0 + 0.25 * index for index in range(10)], 10),
], ids=["four", "nine", "nine-and-a-short-one", "ten"])
def test_max_model_takes_the_main_factors_below_ten_port_nets(setup, lengths, fitted):
    # The port nets fit factors above the main ones, so only from ten
    # fitted nets on does the max model take them.
    _port_world(setup, lengths, PORT_HIGH)
    assert setup.coordinator().run() == 0

    # Port fit as reported
    for corner, found in setup.report()["rounds"][0]["port_factors"].items():
        assert found["count"] == fitted, f"{corner} port fit set of {found['count']} nets, {fitted} expected"
        assert (found["k_r"], found["k_c"]) == pytest.approx(PORT_HIGH, rel=1e-6), f"{corner} port fit {found}"

    for scenario, trial in _resize_trials(setup).items():
        if fitted < 10:
            _check(trial, scenario, lengths[0], MAIN, "max", f"the main factors of {fitted} fitted port nets")
            _check(trial, scenario, lengths[0], None, "min", "pins and port loads alone")
            assert trial["parasitics"]["po0"]["pi_min"][1] == 0.0
        else:
            _check(trial, scenario, lengths[0], _larger(MAIN, PORT_HIGH), "max", "the larger factors of ten")
            _check(trial, scenario, lengths[0], _smaller(MAIN, PORT_HIGH), "min", "the smaller factors of ten")


def test_port_net_alone_and_short_takes_no_wire_early_and_the_main_factors_late(setup):
    # The only port net is 1.5 um long, so the port fit set is empty.
    _port_world(setup, [1.5], PORT_LOW)
    assert setup.coordinator().run() == 0
    for scenario, trial in _resize_trials(setup).items():
        _check(trial, scenario, 1.5, None, "min", "pins and port loads alone")
        _check(trial, scenario, 1.5, MAIN, "max", "the main factors")


def test_min_model_without_wire_keeps_the_pins_of_its_net(setup):
    # po0 also loads l0, a BUFx2 beside d0 with a pin capacitance range
    world = _port_world(setup, [4.0 + 0.25 * index for index in range(4)], PORT_LOW)
    world["masters"]["BUFx2_ASAP7_75t_R"]["pin_caps"] = {"A": list(BUFFER_INPUT)}
    world["instances"].append({"name": "l0", "master": "BUFx2_ASAP7_75t_R", "x": round(10 * SITE, 6), "y": ROW_Y,
                               "pins": {"A": "po0"}})
    length = _length(_points(world, "po0"))
    world["net_rc"]["po0"] = _wire(PORT_LOW, length)
    assert setup.coordinator().run() == 0
    for scenario, trial in _resize_trials(setup).items():
        estimate = trial["parasitics"]["po0"]
        pins = PORT_LOAD[scenario][0] + BUFFER_INPUT[0]
        assert estimate["pi_min"][0] + estimate["pi_min"][2] == pytest.approx(pins, rel=1e-3), \
            f"{scenario} min model of po0 {estimate['pi_min']} against {pins:.3f} fF of pins and port load"
        assert all(delay == 0.0 for delay in estimate["elmore_min"].values()), estimate["elmore_min"]
