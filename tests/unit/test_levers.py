# ------------------------------------------------------------------
# test_levers.py  Setup levers on a stand-in design
# ------------------------------------------------------------------

import gzip
import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.append(str(ROOT))

from tregaron_eco.changelist import ChangeList  # noqa: E402
from tregaron_eco.config import KIT_DEFAULTS, CellsConfig, LayoutConfig, SetupConfig  # noqa: E402
from tregaron_eco.coordinator import Coordinator, inverse_edits  # noqa: E402
from tregaron_eco.model import Candidate, Change, Edit, IdSource  # noqa: E402
from tregaron_eco.protect import Protection  # noqa: E402
from tregaron_eco.repair import Design  # noqa: E402
from tregaron_eco.repair import levers  # noqa: E402
from tregaron_eco.sitemap import Row, SiteMap  # noqa: E402

SITE = 0.054
HEIGHT = 0.27
SCENARIOS = ("func/SS", "func/FF")

# Liberty functions of the kit's cells, typed in
FUNCTIONS = {
    "FAx1": {"CON": "(!A * !B) + (!A * !CI) + (!B * !CI)",
             "SN": "(A * B * !CI) + (A * !B * CI) + (!A * B * CI) + (!A * !B * !CI)"},
    "NAND2x1": {"Y": "(!A) + (!B)"},
    "NAND2x2": {"Y": "(!A) + (!B)"},
    "NAND2xp5": {"Y": "(!A) + (!B)"},
    "AOI22x1": {"Y": "(!A1 * !B1) + (!A1 * !B2) + (!A2 * !B1) + (!A2 * !B2)"},
    "OAI21x1": {"Y": "(!A1 * !A2) + (!B)"},
    "XOR2x1": {"Y": "(A * !B) + (!A * B)"},
    "INVx1": {"Y": "!A"},
    "INVx2": {"Y": "!A"},
    "BUFx2": {"Y": "A"},
    "BUFx4": {"Y": "A"},
    "BUFx6f": {"Y": "A"},
    "DFFHQNx1": {"QN": "IQN"},
    "DFFHQNx2": {"QN": "IQN"},
}
INPUTS = {"FAx1": ["A", "B", "CI"], "AOI22x1": ["A1", "A2", "B1", "B2"], "OAI21x1": ["A1", "A2", "B"],
          "INVx1": ["A"], "INVx2": ["A"], "BUFx2": ["A"], "BUFx4": ["A"], "BUFx6f": ["A"],
          "DFFHQNx1": ["CLK", "D"], "DFFHQNx2": ["CLK", "D"]}
WIDTHS = {"FAx1": 8, "NAND2x1": 4, "NAND2x2": 6, "NAND2xp5": 3, "AOI22x1": 6, "OAI21x1": 5, "XOR2x1": 6,
          "INVx1": 3, "INVx2": 4, "BUFx2": 4, "BUFx4": 6, "BUFx6f": 8, "DFFHQNx1": 20, "DFFHQNx2": 21}
CAPACITANCE = {"NAND2x2": 1.2, "NAND2x1": 0.6, "NAND2xp5": 0.4, "INVx2": 1.0, "INVx1": 0.6, "BUFx2": 0.6,
               "BUFx4": 0.9, "BUFx6f": 1.2}
# Intrinsic delay of each input's arc and delay per fF of load, ps, at SS; FF is half
DELAY = {"FAx1": ({"A": 30.0, "B": 25.0, "CI": 20.0}, 5.0), "NAND2x1": ({"A": 10.0, "B": 11.0}, 4.0),
         "NAND2xp5": ({"A": 12.0, "B": 13.0}, 6.0),
         "NAND2x2": ({"A": 9.0, "B": 10.0}, 2.0), "INVx1": ({"A": 6.0}, 4.0), "INVx2": ({"A": 5.0}, 2.0),
         "BUFx2": ({"A": 12.0}, 3.0), "BUFx4": ({"A": 13.0}, 1.5), "BUFx6f": ({"A": 14.0}, 1.0),
         "DFFHQNx1": ({"CLK": 40.0}, 4.0), "DFFHQNx2": ({"CLK": 38.0}, 2.0)}


def full(base):
    return f"{base}_ASAP7_75t_R"


def base_of(master):
    return master.split("_ASAP7")[0]


def liberty_pins():
    cells = {}
    for base, outputs in FUNCTIONS.items():
        pins = {pin: {"direction": "input", "capacitance": str(CAPACITANCE.get(base, 0.5))}
                for pin in INPUTS.get(base, ["A", "B"])}
        pins.update({pin: {"direction": "output", "function": function} for pin, function in outputs.items()})
        cells[full(base)] = pins
    return cells


def masters():
    found = {}
    for base in FUNCTIONS:
        pins = {pin: {"direction": "INPUT", "use": "CLOCK" if pin == "CLK" else "SIGNAL"}
                for pin in INPUTS.get(base, ["A", "B"])}
        pins.update({pin: {"direction": "OUTPUT", "use": "SIGNAL"} for pin in FUNCTIONS[base]})
        for pin in pins:
            pins[pin]["shapes"] = f"{base.rstrip('12')}-{pin}" if pin in ("CLK", "D") else f"{base}-{pin}"
        found[full(base)] = {"class": "CORE", "width": WIDTHS[base] * SITE, "height": HEIGHT,
                             "sites": WIDTHS[base], "pins": pins, "shapes": base}
    return found


def stage(pin, instance, master, net, arrival, load=None, clock=False, slew=10.0):
    return {"pin": pin, "instance": instance, "master": master, "net": net, "edge": "rise", "arrival": arrival,
            "delay": 0.0, "slew": slew, "load": load, "fanout": None, "clock": clock}


def path(endpoint, *stages):
    found = [dict(item) for item in stages]
    for index in range(1, len(found)):
        found[index]["delay"] = found[index]["arrival"] - found[index - 1]["arrival"]
    return {"startpoint": found[0]["pin"], "endpoint": endpoint, "slack": -20.0, "stages": found}


class Pool:
    """cell_delay from a linear model: intrinsic delay of the arc plus a slope times the load."""

    def __init__(self):
        self.scenario = {name: SimpleNamespace(call=lambda command, args, name=name: self.delay(name, args))
                         for name in SCENARIOS}

    @staticmethod
    def delay(scenario, args):
        intrinsic, slope = DELAY[base_of(args["master"])]
        value = (intrinsic[args["from"]] + slope * args["load"]) * (0.5 if scenario.endswith("FF") else 1.0)
        return {"rise": {"delay": value, "slew": 10.0}, "fall": {"delay": value, "slew": 10.0}}


class StandIn:
    """The parts of a run that the levers read, on a small placed design."""

    def __init__(self, instances, ports=(), clock_nets=("clk",), buffer_removal=False, rows=4, sites=200):
        self.scenario_names = list(SCENARIOS)
        self.round_number = 1
        self.wire_free = False
        self.ids = IdSource(100)
        self.pool = Pool()
        self.arc_cache = {}
        self.geometry = {}
        self.lever_savings = {}
        self.swap_sides = {}
        self.liberty_pins = liberty_pins()
        self.design_inserted = {}
        self.congestion = None
        self.slacks = {name: {} for name in SCENARIOS}
        self.path_list = {}
        self.candidates = 0
        cells = CellsConfig(**{key.split(".")[1]: value for key, value in KIT_DEFAULTS.items()
                               if key.startswith("cells.")})
        self.config = SimpleNamespace(cells=cells, setup=SetupConfig(buffer_removal), layout=LayoutConfig())
        self.protection = Protection(clock_nets={net: {"func"} for net in clock_nets})

        nets = {}
        listed = []
        for name, (master, site, row, pins) in instances.items():
            listed.append({"name": name, "master": master, "x": site * SITE, "y": row * HEIGHT, "pins": pins})
            for pin, net in pins.items():
                entry = nets.setdefault(net, {"driver": None, "loads": []})
                if pin in FUNCTIONS[base_of(master)]:
                    entry["driver"] = f"{name}/{pin}"
                else:
                    entry["loads"].append(f"{name}/{pin}")
        for port in ports:
            entry = nets.setdefault(port["net"], {"driver": None, "loads": []})
            if port["direction"] == "INPUT":
                entry["driver"] = port["name"]
            else:
                entry["loads"].append(port["name"])
        self.design = Design.from_replies({"instances": listed, "nets": nets, "ports": list(ports)},
                                          {"masters": masters()})
        self.sitemap = SiteMap(SITE, HEIGHT, [Row(f"ROW_{index}", 0.0, index * HEIGHT, sites) for index in range(rows)])
        for item in self.design.instances.values():
            self.sitemap.add_cell(item.name, item.x, item.y, item.width, item.height, False)
        self.violations = {}
        self.state = {name: {} for name in SCENARIOS}
        self.table = SimpleNamespace(by_pin=self.by_pin, by_id=self.violations.__getitem__)

    def by_pin(self, kinds):
        found = {}
        for violation in self.violations.values():
            found.setdefault(violation.pin, []).append(violation)
        return found

    def fail(self, endpoint, slacks):
        """Setup violations of an endpoint, with its slack now in each scenario."""
        for scenario, value in slacks.items():
            number = len(self.violations) + 1
            self.violations[number] = SimpleNamespace(id=number, pin=endpoint, scenario=scenario)
            self.state[scenario][endpoint] = {"max": value}

    def corner_of(self, scenario):
        return scenario.split("/")[1]

    def count_candidate(self, number=1):
        self.candidates += number

    def new_names(self, change_id, index):
        name = f"eco_r{self.round_number}_{change_id}_{index}"
        return name, name + "_n"

    def set_geometry(self, candidate, nets):
        Coordinator.set_geometry(self, candidate, nets)

    def net_geometry(self, nets):
        return Coordinator.net_geometry(self, nets)

    def candidate_gcells(self, edges):
        return []

    def pin_slacks(self, pins):
        return {name: {pin: {"max": self.slacks[name].get(pin), "min": None} for pin in pins}
                for name in SCENARIOS}

    def paths(self, endpoint, side, scenario, count=1):
        return [self.path_list[endpoint]] if endpoint in self.path_list else []


def drawn(run, *paths_given, failing=("func/SS", "func/FF")):
    """The paths of the draw, keyed as setup repair keys them, each endpoint failing by 20 ps."""
    for item in paths_given:
        run.fail(item["endpoint"], {scenario: -20.0 for scenario in failing})
        run.path_list[item["endpoint"]] = item
    return {(item["endpoint"], "func/SS"): item for item in paths_given}


# ------------------------------------------------------------------
# Equivalent pins from the Liberty function
# ------------------------------------------------------------------

def pins_of(base):
    return liberty_pins()[full(base)]


def test_full_adder_inputs_are_all_equivalent():
    found = levers.equivalent_inputs(pins_of("FAx1"))
    assert found == {"A": ["B", "CI"], "B": ["A", "CI"], "CI": ["A", "B"]}


def test_symmetric_pairs_of_aoi_and_oai_cells():
    assert levers.equivalent_inputs(pins_of("AOI22x1")) == {"A1": ["A2"], "A2": ["A1"], "B1": ["B2"], "B2": ["B1"]}
    assert levers.equivalent_inputs(pins_of("OAI21x1")) == {"A1": ["A2"], "A2": ["A1"]}
    assert levers.equivalent_inputs(pins_of("NAND2x1")) == {"A": ["B"], "B": ["A"]}
    assert levers.equivalent_inputs(pins_of("XOR2x1")) == {"A": ["B"], "B": ["A"]}


def test_equivalence_comes_from_the_function_not_the_names():
    # Pins named like a NAND's, but the function of an and-or-invert with one input inverted
    pins = {"A": {"direction": "input"}, "B": {"direction": "input"}, "C": {"direction": "input"},
            "Y": {"direction": "output", "function": "!((A * !B) + C)"}}
    assert levers.equivalent_inputs(pins) == {}
    pins["Y"]["function"] = "!((A * B) + C)"
    assert levers.equivalent_inputs(pins) == {"A": ["B"], "B": ["A"]}


def test_sequential_or_unknown_functions_have_no_equivalent_pins():
    assert levers.equivalent_inputs(pins_of("DFFHQNx1")) == {}
    assert not levers.combinational(pins_of("DFFHQNx1"))
    assert levers.combinational(pins_of("FAx1"))
    assert levers.equivalent_inputs({"A": {"direction": "input"}, "B": {"direction": "input"},
                                     "Y": {"direction": "output"}}) == {}
    wide = {f"I{index}": {"direction": "input"} for index in range(13)}
    wide["Y"] = {"direction": "output", "function": " * ".join(wide)}
    assert levers.equivalent_inputs(wide) == {}


LIBERTY = """library (test) {
  capacitive_load_unit (1, ff);
  default_max_capacitance : 320;
  cell (NAND2x1_ASAP7_75t_R) {
    pg_pin (VDD) { voltage_name : "VDD"; pg_type : "primary_power"; }
    pin (A) {
      direction : input;
      capacitance : 0.6;
      rise_capacitance : 0.62;
    }
    pin (B) { direction : input; capacitance : 0.65; }
    pin (Y) {
      direction : output;
      function : "(!A) + (!B)";
      timing () { related_pin : "A"; cell_rise (tmpl) { values ("1, 2"); } }
    }
  }
  cell ("DFFHQNx1_ASAP7_75t_R") {
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (QN) { direction : output; function : "IQN"; }
    pin (CLK) { direction : input; capacitance : 0.52; clock : true; }
  }
}
"""


def test_liberty_pins_are_read_from_plain_and_gzip_files(tmp_path):
    plain_file = tmp_path / "cells.lib"
    plain_file.write_text(LIBERTY)
    packed = tmp_path / "cells.lib.gz"
    packed.write_bytes(gzip.compress(LIBERTY.replace("_R", "_L").encode()))
    found = levers.read_liberty_pins([plain_file, packed])
    assert found["NAND2x1_ASAP7_75t_R"] == {"A": {"direction": "input", "capacitance": "0.6"},
                                            "B": {"direction": "input", "capacitance": "0.65"},
                                            "Y": {"direction": "output", "function": "(!A) + (!B)"}}
    assert found["DFFHQNx1_ASAP7_75t_L"]["QN"]["function"] == "IQN"
    assert levers.equivalent_inputs(found["NAND2x1_ASAP7_75t_L"]) == {"A": ["B"], "B": ["A"]}


# ------------------------------------------------------------------
# Pin swap
# ------------------------------------------------------------------

def adder_world():
    """r1 launches into the full adder's A, whose CI carries an early signal from a port."""
    run = StandIn({
        "r1": (full("DFFHQNx1"), 0, 0, {"CLK": "clk", "D": "n_d", "QN": "q1"}),
        "u1": (full("FAx1"), 30, 0, {"A": "q1", "B": "n_b", "CI": "n_c", "CON": "n_con", "SN": "n_sn"}),
        "u2": (full("INVx1"), 50, 0, {"A": "n_con", "Y": "n2"}),
        "r2": (full("DFFHQNx1"), 60, 0, {"CLK": "clk", "D": "n2", "QN": "q2"}),
    }, ports=[{"name": "in_b", "direction": "INPUT", "net": "n_b", "x": 1.0, "y": 0.0},
              {"name": "in_c", "direction": "INPUT", "net": "n_c", "x": 1.0, "y": 0.3},
              {"name": "in_d", "direction": "INPUT", "net": "n_d", "x": 0.0, "y": 0.3},
              {"name": "clk", "direction": "INPUT", "net": "clk", "x": 0.0, "y": 0.0},
              {"name": "sn", "direction": "OUTPUT", "net": "n_sn", "x": 5.0, "y": 0.0},
              {"name": "q2", "direction": "OUTPUT", "net": "q2", "x": 5.0, "y": 0.0}])
    late = path("r2/D", stage("r1/CLK", "r1", full("DFFHQNx1"), "clk", 0.0, clock=True),
                stage("r1/QN", "r1", full("DFFHQNx1"), "q1", 45.0, load=1.0),
                stage("u1/A", "u1", full("FAx1"), "q1", 47.0),
                stage("u1/CON", "u1", full("FAx1"), "n_con", 87.0, load=2.0),
                stage("u2/A", "u2", full("INVx1"), "n_con", 88.0),
                stage("u2/Y", "u2", full("INVx1"), "n2", 100.0, load=1.5),
                stage("r2/D", "r2", full("DFFHQNx1"), "n2", 101.0))
    return run, drawn(run, late)


def test_late_input_moves_to_the_fastest_equivalent_pin():
    run, paths = adder_world()
    run.slacks["func/SS"].update({"u1/A": -10.0, "u1/CI": 30.0})
    run.slacks["func/FF"].update({"u1/A": 20.0, "u1/CI": 25.0})
    found = levers.pin_swaps(run, paths)

    assert len(found) == 1
    candidate = found[0]
    assert candidate.kind == "pin_swap" and candidate.targets == [1, 2]
    assert [edit.to_json() for edit in candidate.edits] == [{"op": "swap_pins", "instance": "u1", "pins": ["A", "CI"]}]
    assert candidate.nets == ["n_c", "q1"] and candidate.estimated == ["n_c", "q1"]

    # The estimate connects each net to the pin it will reach
    points, _ = run.geometry[candidate.id]["q1"]
    assert "u1/CI" in points and "u1/A" not in points
    assert "u1/A" in run.geometry[candidate.id]["n_c"][0]

    # s = 10 ps at SS, where CI has 40 ps more slack than A; s = 5 ps at FF, where it has 5 ps only
    assert levers.stage_gain(run, candidate, "func/SS") == pytest.approx(10.0)
    assert levers.stage_gain(run, candidate, "func/FF") == pytest.approx(0.0)


def test_gain_is_cut_where_the_other_signal_becomes_the_late_one():
    run, paths = adder_world()
    run.slacks["func/SS"].update({"u1/A": -10.0, "u1/CI": 4.0})
    candidate = levers.pin_swaps(run, paths)[0]
    assert levers.stage_gain(run, candidate, "func/SS") == pytest.approx(4.0)


def test_fastest_pin_without_slack_to_spare_is_passed_over():
    # CI is the fastest pin but carries a signal as late as A's, so B, 5 ps faster than A, takes it
    run, paths = adder_world()
    run.slacks["func/SS"].update({"u1/A": -10.0, "u1/B": 30.0, "u1/CI": -9.9})
    candidate = levers.pin_swaps(run, paths)[0]
    assert candidate.edits[0].pins == ["A", "B"]
    assert levers.stage_gain(run, candidate, "func/SS") == pytest.approx(5.0)


def test_savings_are_estimated_only_where_a_target_fails():
    run, paths = adder_world()
    run.state["func/FF"]["r2/D"] = {"max": 3.0}
    run.slacks["func/SS"].update({"u1/A": -10.0, "u1/CI": 30.0})
    run.slacks["func/FF"].update({"u1/A": 20.0, "u1/CI": 60.0})
    candidate = levers.pin_swaps(run, paths)[0]
    assert run.lever_savings[candidate.id] == {"SS": pytest.approx(10.0)}
    assert not any(key[0] == "func/FF" for key in run.arc_cache)


def test_pin_swap_leaves_protected_nets_and_shared_nets_alone():
    run, paths = adder_world()
    run.protection.clock_nets["n_c"] = {"func"}
    run.design.instances["u1"].pins["B"] = "q1"
    run.slacks["func/SS"].update({"u1/A": -10.0, "u1/B": 30.0, "u1/CI": 30.0})
    assert levers.pin_swaps(run, paths) == []


# ------------------------------------------------------------------
# Driver clone and load relief
# ------------------------------------------------------------------

def fanout_world(driver=full("NAND2x1"), register_loads=0, driver_pins=None, output="Y"):
    """u3 drives r3 on the path and three loads far off it, two of them downsizable."""
    instances = {
        "r1": (full("DFFHQNx1"), 0, 0, {"CLK": "clk", "D": "n_d", "QN": "q1"}),
        "u3": (driver, 30, 0, driver_pins or {"A": "q1", "B": "q1", "Y": "n3"}),
        "r3": (full("DFFHQNx1"), 40, 0, {"CLK": "clk", "D": "n3", "QN": "q3"}),
        "u4": (full("NAND2x2"), 150, 2, {"A": "n3", "B": "n_d", "Y": "n4"}),
        "u5": (full("NAND2x2"), 160, 2, {"A": "n3", "B": "n_d", "Y": "n5"}),
        "u6": (full("INVx1"), 170, 2, {"A": "n3", "Y": "n6"}),
    }
    for index in range(register_loads):
        instances[f"w{index}"] = (full("INVx1"), 100 + 5 * index, 3, {"A": "q1", "Y": f"n_w{index}"})
    run = StandIn(instances, ports=[{"name": "in_d", "direction": "INPUT", "net": "n_d", "x": 0.0, "y": 0.3},
              {"name": "clk", "direction": "INPUT", "net": "clk", "x": 0.0, "y": 0.0},
              {"name": "q3", "direction": "OUTPUT", "net": "q3", "x": 5.0, "y": 0.0}]
        + [{"name": f"o{index}", "direction": "OUTPUT", "net": f"n{index}", "x": 9.0, "y": 0.5} for index in (4, 5, 6)]
        + [{"name": f"w{index}", "direction": "OUTPUT", "net": f"n_w{index}", "x": 9.0, "y": 0.8}
           for index in range(register_loads)])
    late = path("r3/D", stage("r1/CLK", "r1", full("DFFHQNx1"), "clk", 0.0, clock=True),
                stage("r1/QN", "r1", full("DFFHQNx1"), "q1", 45.0, load=1.0),
                stage("u3/A", "u3", driver, "q1", 46.0),
                stage(f"u3/{output}", "u3", driver, "n3", 70.0, load=4.0),
                stage("r3/D", "r3", full("DFFHQNx1"), "n3", 72.0))
    return run, drawn(run, late)


def test_clone_takes_the_off_path_loads_near_them():
    run, paths = fanout_world()
    found = levers.clones(run, paths)

    # r1 drives a net of one load only; u3, the first gate after it, is the one cloned
    assert [candidate.edits[0].source for candidate in found] == ["u3"]
    candidate = found[0]
    edit = candidate.edits[0]
    assert edit.op == "clone" and edit.master == full("NAND2x1")
    assert edit.instance == f"eco_r1_{candidate.id}_0" and edit.net == edit.instance + "_n"
    assert edit.from_net == "n3" and edit.loads == ["u4/A", "u5/A", "u6/A"]
    # Near the loads' centre (row 2, 8.6 um), far from the driver at 1.6 um
    assert abs(edit.x - 160 * SITE) < 1.0 and edit.y == pytest.approx(2 * HEIGHT)
    assert candidate.sites and candidate.sites[0].width == WIDTHS["NAND2x1"]
    assert set(candidate.nets) == {"n3", "q1", edit.net}

    # The driver keeps a quarter of its load: (10 + 4 * 4) - (10 + 4 * 1) = 12 ps at SS
    assert levers.stage_gain(run, candidate, "func/SS") == pytest.approx(12.0)
    assert run.geometry[candidate.id]["q1"][0][f"{edit.instance}/A"] == run.geometry[candidate.id]["q1"][0][
        f"{edit.instance}/B"]


def test_register_is_never_cloned():
    # r1 drives three loads off the path as well, but only the gate after it is copied
    run, paths = fanout_world(register_loads=3)
    assert len(run.design.nets["q1"].loads) == 5
    assert [candidate.edits[0].source for candidate in levers.clones(run, paths)] == ["u3"]


def test_full_adder_is_never_cloned():
    # A copy of the adder would drive only CON's new net and leave its SN output open
    pins = {"A": "q1", "B": "q1", "CI": "n_d", "CON": "n3", "SN": "n_sn"}
    run, paths = fanout_world(driver=full("FAx1"), driver_pins=pins, output="CON")
    assert len(run.design.nets["n3"].loads) == 4 and run.design.nets["n_sn"].driver == "u3/SN"
    assert levers.clones(run, paths) == []


def test_dont_use_master_is_never_cloned():
    # NAND2xp5 matches the kit's dont_use list; with that list emptied the same driver is cloned
    run, paths = fanout_world(driver=full("NAND2xp5"))
    assert levers.clones(run, paths) == []
    run.config.cells.dont_use = []
    assert [candidate.edits[0].source for candidate in levers.clones(run, paths)] == ["u3"]


def test_off_path_loads_are_downsized_where_their_own_paths_have_margin():
    run, paths = fanout_world()
    run.slacks["func/SS"].update({"u4/Y": 20.0, "u5/Y": 2.0})
    found = levers.load_relief(run, paths)

    # u5 has 2 ps of slack, under the 5 ps margin; u6 is an INVx1, whose weaker masters dont_use forbids
    assert [edit.to_json() for candidate in found for edit in candidate.edits] == [
        {"op": "swap", "instance": "u4", "master": full("NAND2x1")}]
    candidate = found[0]
    assert candidate.kind == "downsize" and set(candidate.nets) == {"n3", "n4", "n_d"}
    # 0.6 fF less on the driver: 4 ps/fF * 0.6 = 2.4 ps at SS
    assert levers.stage_gain(run, candidate, "func/SS") == pytest.approx(2.4)
    assert levers.weaker_master(run, full("NAND2x1")) is None


def test_loads_of_a_launch_register_are_downsized_from_its_clock_arc():
    # The timer's path begins at r1/QN with no stage before it. u4 and u5
    # have both inputs on q1, so each is one candidate that takes
    # 2 * (1.2 - 0.6) = 1.2 fF off the register's net.
    instances = {
        "r1": (full("DFFHQNx1"), 0, 0, {"CLK": "clk", "D": "n_d", "QN": "q1"}),
        "u3": (full("INVx2"), 30, 0, {"A": "q1", "Y": "n3"}),
        "r3": (full("DFFHQNx1"), 40, 0, {"CLK": "clk", "D": "n3", "QN": "q3"}),
        "u4": (full("NAND2x2"), 150, 2, {"A": "q1", "B": "q1", "Y": "n4"}),
        "u5": (full("NAND2x2"), 160, 2, {"A": "q1", "B": "q1", "Y": "n5"}),
    }
    run = StandIn(instances, ports=[{"name": "in_d", "direction": "INPUT", "net": "n_d", "x": 0.0, "y": 0.3},
              {"name": "clk", "direction": "INPUT", "net": "clk", "x": 0.0, "y": 0.0},
              {"name": "q3", "direction": "OUTPUT", "net": "q3", "x": 5.0, "y": 0.0}]
        + [{"name": f"o{index}", "direction": "OUTPUT", "net": f"n{index}", "x": 9.0, "y": 0.5} for index in (4, 5)])
    late = path("r3/D", stage("r1/QN", "r1", full("DFFHQNx1"), "q1", 60.0, load=6.0),
                stage("u3/A", "u3", full("INVx2"), "q1", 61.0),
                stage("u3/Y", "u3", full("INVx2"), "n3", 70.0, load=1.0),
                stage("r3/D", "r3", full("DFFHQNx1"), "n3", 71.0))
    found = levers.load_relief(run, drawn(run, late))

    assert [edit.to_json() for candidate in found for edit in candidate.edits] == [
        {"op": "swap", "instance": "u4", "master": full("NAND2x1")},
        {"op": "swap", "instance": "u5", "master": full("NAND2x1")}]
    # The register's CLK to QN arc at 4 ps/fF: 4.8 ps at SS, half at FF
    for candidate in found:
        assert levers.stage_gain(run, candidate, "func/SS") == pytest.approx(4.8)
        assert levers.stage_gain(run, candidate, "func/FF") == pytest.approx(2.4)


# ------------------------------------------------------------------
# Buffer removal
# ------------------------------------------------------------------

def chain_world(buffer_removal=True, cells=("BUFx2", "BUFx2")):
    names = [f"b{index}" for index in range(len(cells))]
    instances = {"r1": (full("DFFHQNx1"), 0, 0, {"CLK": "clk", "D": "n_d", "QN": "q1"})}
    nets = ["q1"] + [f"m{index}" for index in range(len(cells))]
    for index, (name, base) in enumerate(zip(names, cells)):
        instances[name] = (full(base), 30 + 10 * index, 0, {"A": nets[index], "Y": nets[index + 1]})
    instances["r4"] = (full("DFFHQNx1"), 100, 0, {"CLK": "clk", "D": nets[-1], "QN": "q4"})
    instances["u9"] = (full("INVx1"), 120, 0, {"A": nets[-1], "Y": "n9"})
    run = StandIn(instances, buffer_removal=buffer_removal,
                  ports=[{"name": "in_d", "direction": "INPUT", "net": "n_d", "x": 0.0, "y": 0.3},
                         {"name": "clk", "direction": "INPUT", "net": "clk", "x": 0.0, "y": 0.0},
                         {"name": "q4", "direction": "OUTPUT", "net": "q4", "x": 5.0, "y": 0.0},
                         {"name": "o9", "direction": "OUTPUT", "net": "n9", "x": 5.0, "y": 0.0}])
    stages = [stage("r1/CLK", "r1", full("DFFHQNx1"), "clk", 0.0, clock=True),
              stage("r1/QN", "r1", full("DFFHQNx1"), "q1", 44.0, load=0.6)]
    arrival = 44.0
    for index, (name, base) in enumerate(zip(names, cells)):
        load = 0.6 if index + 1 < len(cells) else 1.2
        stages.append(stage(f"{name}/A", name, full(base), nets[index], arrival + 1.0))
        arrival += 1.0 + DELAY[base][0]["A"] + DELAY[base][1] * load
        stages.append(stage(f"{name}/Y", name, full(base), nets[index + 1], arrival, load=load))
    stages.append(stage("r4/D", "r4", full("DFFHQNx1"), nets[-1], arrival + 1.0))
    return run, drawn(run, path("r4/D", *stages))


def test_buffer_removal_is_off_by_default():
    run, paths = chain_world(buffer_removal=False)
    assert levers.buffer_removals(run, paths) == []
    reason = levers.explain(run, SimpleNamespace(pin="r4/D", kind="setup", scenario="func/SS"),
                            SimpleNamespace(code="path_exhausted"))
    assert reason.code == "buffer_removal_off"
    assert reason.figures == {"cells": ["b0", "b1"], "startpoint": "r1/CLK"}


def test_buffer_chain_becomes_one_stronger_buffer():
    run, paths = chain_world()
    found = levers.buffer_removals(run, paths)
    assert len(found) == 1
    candidate = found[0]
    assert candidate.kind == "buffer_removal"
    assert [edit.to_json() for edit in candidate.edits] == [
        {"op": "swap", "instance": "b0", "master": full("BUFx6f")}, {"op": "remove", "instance": "b1"}]
    # Two buffers and their wires (1 + 13.8 + 1 + 15.6 ps) give way to BUFx6f at 1.2 fF (15.2 ps),
    # and r1 sees 0.6 fF more input load (2.4 ps)
    assert levers.stage_gain(run, candidate, "func/SS") == pytest.approx(31.4 - 15.2 - 2.4)
    points, _ = run.geometry[candidate.id]["m0"]
    assert "b1/A" not in points and {"r4/D", "u9/A"} <= set(points)


def test_inverter_pair_and_single_buffer_are_removed():
    run, paths = chain_world(cells=("INVx1", "INVx1"))
    found = levers.buffer_removals(run, paths)
    assert [[edit.to_json() for edit in candidate.edits] for candidate in found] == [
        [{"op": "remove", "instance": "b0"}, {"op": "remove", "instance": "b1"}]]
    assert set(run.geometry[found[0].id]["q1"][0]) == {"r1/QN", "r4/D", "u9/A"}

    run, paths = chain_world(cells=("BUFx2",))
    found = levers.buffer_removals(run, paths)
    assert [[edit.to_json() for edit in candidate.edits] for candidate in found] == [
        [{"op": "remove", "instance": "b0"}]]
    # b0 and its wire (1 + 15.6 ps) go, and r1 drives 1.2 fF in place of 0.6 fF (2.4 ps more)
    assert levers.stage_gain(run, found[0], "func/SS") == pytest.approx(16.6 - 2.4)


def test_cells_the_tool_made_or_that_reach_a_port_stay():
    run, paths = chain_world(cells=("BUFx2",))
    run.design_inserted["b0"] = Edit.insert("b0", full("BUFx2"), "m0", "q1", ["r4/D"], 0.0, 0.0, "R0")
    assert levers.buffer_removals(run, paths) == []

    run, paths = chain_world(cells=("BUFx2",))
    run.design.nets["m0"].loads.append("q4")
    assert levers.buffer_removals(run, paths) == []


# ------------------------------------------------------------------
# Launch-flop sizing
# ------------------------------------------------------------------

def test_launch_flop_is_sized_keeping_its_clock_pin():
    run, paths = adder_world()
    found = levers.flop_resizes(run, paths)
    assert [edit.to_json() for candidate in found for edit in candidate.edits] == [
        {"op": "swap", "instance": "r1", "master": full("DFFHQNx2")}]
    candidate = found[0]
    assert candidate.kind == "flop_resize" and "clk" not in candidate.nets and "clk" not in candidate.estimated
    assert candidate.sites[0].width == 1

    # A master whose clock pin differs is not taken
    run, paths = adder_world()
    run.design.masters[full("DFFHQNx2")].pin_shapes["CLK"] = "moved"
    assert levers.flop_resizes(run, paths) == []


def test_launch_flop_estimates_only_the_net_of_its_reshaped_pin():
    # D has the same shapes in both masters, so its net keeps its wiring and is not estimated
    run, paths = adder_world()
    run.design.apply(Edit.insert("u0", full("INVx1"), "n_r", "n_d", ["r1/D"], 0.0, 0.27, "R0"))
    assert run.design.nets["n_r"].driver == "u0/Y" and run.design.nets["n_r"].loads == ["r1/D"]
    [candidate] = levers.flop_resizes(run, paths)
    assert candidate.nets == ["n_r", "q1"]
    assert candidate.estimated == ["q1"] and list(run.geometry[candidate.id]) == ["q1"]


def test_launch_flop_takes_the_gcells_of_its_estimated_wiring():
    # The GCells let the trial find the untouched nets beside the new wiring (set B)
    run, paths = adder_world()
    crossed = []
    run.candidate_gcells = lambda edges: crossed.extend(edges) or [(7, 13, "M2")]
    [candidate] = levers.flop_resizes(run, paths)
    assert crossed and candidate.gcells == [(7, 13, "M2")]


# ------------------------------------------------------------------
# Model, inverse edits and change list
# ------------------------------------------------------------------

def test_new_edits_round_trip_and_check_their_fields():
    swap = Edit.swap_pins("u1", ["A", "CI"])
    clone = Edit.clone("eco_r1_5_0", full("NAND2x1"), "u3", "eco_r1_5_0_n", "n3", ["u4/A"], 1.0, 2.0, "R0")
    for edit in (swap, clone):
        assert Edit.from_json(edit.to_json()) == edit
    assert set(clone.to_json()) == {"op", "instance", "master", "source", "net", "from_net", "loads", "x", "y",
                                    "orient"}
    with pytest.raises(ValueError):
        Edit.swap_pins("u1", ["A"])
    with pytest.raises(ValueError):
        Edit.swap_pins("u1", ["A", "A"])
    with pytest.raises(ValueError):
        Edit.from_json({"op": "clone", "instance": "x", "master": "m", "net": "n", "from_net": "f", "loads": [],
                        "x": 0, "y": 0, "orient": "R0"})
    change = Change.from_candidate(Candidate(id=5, kind="clone", edits=[clone]), 1)
    assert change.instances == ["eco_r1_5_0"] and change.nets == ["eco_r1_5_0_n"]


def test_model_follows_a_clone_and_its_removal():
    run, _ = fanout_world()
    design = run.design
    clone = Edit.clone("eco_r1_5_0", full("NAND2x1"), "u3", "eco_r1_5_0_n", "n3", ["u4/A", "u5/A"], 8.0, 0.54, "R0")
    design.apply(clone)
    assert design.nets["n3"].loads == ["r3/D", "u6/A"]
    assert sorted(design.nets["eco_r1_5_0_n"].loads) == ["u4/A", "u5/A"]
    assert design.nets["eco_r1_5_0_n"].driver == "eco_r1_5_0/Y"
    assert {"eco_r1_5_0/A", "eco_r1_5_0/B"} <= set(design.nets["q1"].loads)
    assert design.instances["u4"].pins["A"] == "eco_r1_5_0_n"

    [undo] = inverse_edits([clone], {}, {})
    assert undo == Edit.remove("eco_r1_5_0")
    design.apply(undo)
    assert sorted(design.nets["n3"].loads) == ["r3/D", "u4/A", "u5/A", "u6/A"]
    assert "eco_r1_5_0_n" not in design.nets and design.clones == {}
    assert not any(load.startswith("eco_r1_5_0") for load in design.nets["q1"].loads)


def test_model_follows_a_pin_swap_and_a_buffer_removal():
    run, _ = adder_world()
    design = run.design
    design.apply(Edit.swap_pins("u1", ["A", "CI"]))
    assert design.instances["u1"].pins["A"] == "n_c" and design.instances["u1"].pins["CI"] == "q1"
    assert design.nets["q1"].loads == ["u1/CI"] and design.nets["n_c"].loads == ["u1/A"]

    run, _ = chain_world()
    design = run.design
    edits = [Edit.remove("b0"), Edit.remove("b1")]
    removed = {}
    for edit in edits:
        removed[edit.instance] = design.reinsertion(edit.instance)
        design.apply(edit)
    assert sorted(design.nets["q1"].loads) == ["r4/D", "u9/A"]
    for edit in inverse_edits(edits, {}, {}, removed):
        design.apply(edit)
    assert design.nets["q1"].loads == ["b0/A"] and design.nets["m0"].loads == ["b1/A"]
    assert sorted(design.nets["m1"].loads) == ["r4/D", "u9/A"]
    with pytest.raises(ValueError):
        inverse_edits(edits, {}, {})


def test_change_list_writes_and_labels_the_new_edits():
    changes = ChangeList("a" * 64, "b" * 64, ["cells.lef"], ["M2", "M7"], 2)
    changes.begin_round(1, "wiring")
    clone = Edit.clone("eco_r1_5_0", full("NAND2x1"), "u3", "eco_r1_5_0_n", "n3", ["u4/A", "u5/A"], 8.0, 0.54, "R0")
    changes.change(Change(id=4, round=1, kind="pin_swap", edits=[Edit.swap_pins("u1", ["A", "CI"])]))
    changes.change(Change(id=5, round=1, kind="clone", edits=[clone]))
    changes.change(Change(id=6, round=1, kind="downsize", edits=[Edit.swap("u4", full("NAND2x1"))]))
    removal = Change(id=7, round=1, kind="buffer_removal", edits=[Edit.remove("b1")])
    changes.change(removal)
    reinsert = Edit.insert("b1", full("BUFx2"), "m1", "m0", ["r4/D"], 2.16, 0.0, "R0")
    changes.change(Change(id=8, round=1, kind="revert", edits=[reinsert], reverts=7, cause="worsened"),
                   kind="buffer_removal")
    lines = changes.text().splitlines()
    assert "eco::swap_pins 4 u1 A CI" in lines
    assert (f"eco::clone 5 {full('NAND2x1')} eco_r1_5_0 u3 eco_r1_5_0_n n3 {{u4/A u5/A}} 8.000 0.540 R0"
            in lines)
    assert f"eco::resize 6 u4 {full('NAND2x1')}" in lines
    assert "eco::remove 7 b1" in lines
    assert f"eco::insert 8 buffer {full('BUFx2')} b1 m1 m0 {{r4/D}} 2.160 0.000 R0" in lines
