# ------------------------------------------------------------------
# conftest.py  Small design, configuration and fake workers
# ------------------------------------------------------------------

import hashlib
import json
import stat
from pathlib import Path

import pytest

FAKE = Path(__file__).resolve().with_name("fake_worker.py")
SITE = 0.054
HEIGHT = 0.27


def _master(name, pins, sites, shapes, cls="CORE", leakage=0.0):
    return {"class": cls, "width": round(sites * SITE, 6), "height": HEIGHT, "sites": sites,
            "pins": {pin: {"direction": direction, "use": "SIGNAL"} for pin, direction in pins.items()},
            "shapes": shapes, "leakage": leakage}


def masters():
    found = {}
    flavours = {"R": 1.0, "L": 8.0, "SL": 90.0}
    kinds = {
        "DFFHQNx1": ({"D": "INPUT", "CLK": "INPUT", "QN": "OUTPUT"}, 20, 60.0),
        "NAND2x1": ({"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}, 4, 70.0),
        "NAND2x2": ({"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}, 6, 120.0),
        "INVx1": ({"A": "INPUT", "Y": "OUTPUT"}, 3, 40.0),
        "INVx2": ({"A": "INPUT", "Y": "OUTPUT"}, 4, 70.0),
        "BUFx2": ({"A": "INPUT", "Y": "OUTPUT"}, 4, 50.0),
        "BUFx4": ({"A": "INPUT", "Y": "OUTPUT"}, 6, 90.0),
        "HB1xp67": ({"A": "INPUT", "Y": "OUTPUT"}, 4, 30.0),
        "HB2xp67": ({"A": "INPUT", "Y": "OUTPUT"}, 5, 32.0),
    }
    for base, (pins, sites, leakage) in kinds.items():
        for flavour, factor in flavours.items():
            name = f"{base}_ASAP7_75t_{flavour}"
            found[name] = _master(name, pins, sites, hashlib.sha256(base.encode()).hexdigest(),
                                  leakage=leakage * factor)
    found["LOGICBLOCKx1_ASAP7_75t_R"] = _master("LOGICBLOCKx1_ASAP7_75t_R", {"A": "INPUT", "Y": "OUTPUT"}, 2000,
                                                "block", leakage=50000.0)
    found["TAPCELL_ASAP7_75t_R"] = _master("TAPCELL_ASAP7_75t_R", {}, 1, "tap", "CORE WELLTAP")
    found["FILLER_ASAP7_75t_R"] = _master("FILLER_ASAP7_75t_R", {}, 1, "fill", "CORE SPACER")
    return found


def base_world():
    instances = [
        {"name": "r1", "master": "DFFHQNx1_ASAP7_75t_R", "x": 0.0, "y": 0.0,
         "pins": {"D": "n_in", "CLK": "clk", "QN": "q1"}},
        {"name": "u1", "master": "NAND2x1_ASAP7_75t_R", "x": 2.16, "y": 0.0,
         "pins": {"A": "q1", "B": "q1", "Y": "n1"}},
        {"name": "u2", "master": "INVx1_ASAP7_75t_R", "x": 3.24, "y": 0.0, "pins": {"A": "n1", "Y": "n2"}},
        {"name": "r2", "master": "DFFHQNx1_ASAP7_75t_R", "x": 4.32, "y": 0.0,
         "pins": {"D": "n2", "CLK": "clk", "QN": "q2"}},
        {"name": "u3", "master": "BUFx2_ASAP7_75t_R", "x": 6.48, "y": 0.0, "pins": {"A": "q1", "Y": "n3"}},
        {"name": "r3", "master": "DFFHQNx1_ASAP7_75t_R", "x": 8.1, "y": 0.0,
         "pins": {"D": "n3", "CLK": "clk", "QN": "q3"}},
        {"name": "tap0", "master": "TAPCELL_ASAP7_75t_R", "x": 9.18, "y": 0.0, "pins": {}},
        {"name": "big0", "master": "LOGICBLOCKx1_ASAP7_75t_R", "x": 0.0, "y": 0.27,
         "pins": {"A": "n_in", "Y": "n_big"}},
    ]
    return {
        "masters": masters(),
        "instances": instances,
        "ports": [{"name": "clk", "direction": "INPUT", "net": "clk"},
                  {"name": "big", "direction": "OUTPUT", "net": "n_big"},
                  {"name": "in_a", "direction": "INPUT", "net": "n_in"},
                  {"name": "out", "direction": "OUTPUT", "net": "q2"},
                  {"name": "out3", "direction": "OUTPUT", "net": "q3"}],
        "endpoints": {
            "r2/D": {"func/SS": {"max": -20.0, "min": 30.0}, "func/FF": {"max": 50.0, "min": 10.0}},
            "r3/D": {"func/SS": {"max": 100.0, "min": 40.0}, "func/FF": {"max": 80.0, "min": -8.0}},
            "r1/D": {"func/SS": {"max": 60.0, "min": 20.0}, "func/FF": {"max": 90.0, "min": 5.0}},
        },
        "paths": {"r2/D": {"max": ["r1", "u1", "u2"], "min": ["r1", "u1", "u2"]},
                  "r3/D": {"max": ["r1", "u3"], "min": ["r1", "u3"]}},
        "cones": {"u1": ["r2/D"], "u2": ["r2/D"], "r1": ["r2/D", "r3/D"]},
        "swap_effects": {
            "u1": {"NAND2x1_ASAP7_75t_L": {"func/SS": {"r2/D": {"max": 12.0, "min": -2.0}},
                                           "func/FF": {"r2/D": {"max": 6.0, "min": -1.0}}},
                   "NAND2x1_ASAP7_75t_SL": {"func/SS": {"r2/D": {"max": 20.0, "min": -4.0}},
                                            "func/FF": {"r2/D": {"max": 10.0, "min": -2.0}}}},
            "u2": {"INVx1_ASAP7_75t_L": {"func/SS": {"r2/D": {"max": 10.0, "min": -2.0}},
                                         "func/FF": {"r2/D": {"max": 5.0, "min": -1.0}}}},
        },
        "delay": {"HB1xp67_ASAP7_75t_R": {"SS": 30.0, "FF": 12.0},
                  "HB2xp67_ASAP7_75t_R": {"SS": 45.0, "FF": 20.0},
                  "BUFx2_ASAP7_75t_R": {"SS": 15.0, "FF": 6.0},
                  "BUFx4_ASAP7_75t_R": {"SS": 12.0, "FF": 5.0},
                  # The registers' flavours are equally fast, so that no
                  # launch register is a setup candidate in this world
                  **{f"DFFHQNx1_ASAP7_75t_{flavour}": {"SS": 60.0, "FF": 30.0} for flavour in ("R", "L", "SL")}},
        "clock": {"pins": ["r1/CLK", "r2/CLK", "r3/CLK", "clk"], "nets": ["clk"], "instances": ["r1", "r2", "r3"],
                  "clocks": {"r1/CLK": ["clk"], "r2/CLK": ["clk"], "r3/CLK": ["clk"]}, "generated": []},
    }


def lef(world):
    lines = []
    for name, master in world["masters"].items():
        lines.append(f"MACRO {name}")
        lines.append(f"  CLASS {master['class']} ;")
        for pin, item in master["pins"].items():
            lines += [f"  PIN {pin}", f"    DIRECTION {item['direction']} ;", f"    USE {item['use']} ;",
                      f"  END {pin}"]
        lines.append(f"END {name}")
    return "\n".join(lines) + "\n"


def liberty(world):
    lines = ["library (fake) {", '  leakage_power_unit : "1pW";']
    for name, master in world["masters"].items():
        lines += [f"  cell ({name}) {{", f"    cell_leakage_power : {master['leakage']};"]
        # Pins only for masters that a test gives output functions
        for pin, function in master.get("functions", {}).items():
            lines.append(f'    pin ({pin}) {{ direction : output; function : "{function}"; }}')
        for pin, item in master["pins"].items() if master.get("functions") else ():
            if item["direction"] == "INPUT":
                lines.append(f"    pin ({pin}) {{ direction : input; capacitance : 1.0; }}")
        # Pin capacitance ranges for masters that a test gives them
        for pin, (low, high) in master.get("pin_caps", {}).items():
            lines.append(f"    pin ({pin}) {{ direction : input; capacitance : {high}; "
                         f"rise_capacitance_range ({low}, {high}); }}")
        lines.append("  }")
    lines.append("}")
    return "\n".join(lines) + "\n"


def verilog(world, top="top"):
    ports = world["ports"]
    lines = [f"module {top} ({', '.join(port['name'] for port in ports)});"]
    for port in ports:
        lines.append(f" {port['direction'].lower()} {port['name']};")
    nets = sorted({net for item in world["instances"] for net in item["pins"].values()}
                  - {port["name"] for port in ports})
    for net in nets:
        lines.append(f" wire {net};")
    aliases = {port["net"]: port["name"] for port in ports}
    for item in world["instances"]:
        if world["masters"][item["master"]]["class"] != "CORE":
            continue
        pins = ", ".join(f".{pin}({aliases.get(net, net)})" for pin, net in item["pins"].items())
        lines.append(f" {item['master']} {item['name']} ({pins});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


CONFIG = """\
database = "inputs/start.odb"
netlist  = "inputs/start.v"
top      = "top"
lef      = ["inputs/tech.lef", "inputs/cells.lef"]
output   = "out"
rcx_rules = "inputs/rcx.rules"
wire_rc   = "inputs/setRC.tcl"
{deck}
[[mode]]
name = "func"
sdc  = ["inputs/func.sdc"]

[[corner]]
name    = "SS"
role    = "slow"
liberty = ["inputs/ss.lib"]
spef    = "inputs/ss.spef"

[[corner]]
name    = "FF"
role    = "fast"
liberty = ["inputs/ff.lib"]
spef    = "inputs/ff.spef"
{extra}
"""


class Setup:
    """A folder with inputs, a configuration and the world of the fake workers."""

    def __init__(self, folder: Path):
        self.folder = folder
        self.world = base_world()
        self.extra = ""
        # None leaves the deck check to the kit's deck; True or False sets it, with a stand-in deck
        self.deck = None
        self.wire_rc = "set_wire_rc -signal -resistance 3.2e-02 -capacitance 1.7e-01\n"

    def write(self):
        inputs = self.folder / "inputs"
        inputs.mkdir(parents=True, exist_ok=True)
        for name in ("start.odb", "tech.lef", "rcx.rules", "ss.spef", "ff.spef"):
            (inputs / name).write_text(f"fake {name}\n")
        for name in ("ss.lib", "ff.lib"):
            (inputs / name).write_text(liberty(self.world))
        (inputs / "cells.lef").write_text(lef(self.world))
        (inputs / "func.sdc").write_text("create_clock -name clk -period 500 [get_ports clk]\n")
        (inputs / "setRC.tcl").write_text(self.wire_rc)
        if not (inputs / "start.v").exists():
            (inputs / "start.v").write_text(verilog(self.world))
        (self.folder / "world.json").write_text(json.dumps(self.world))
        config = self.folder / "config.toml"
        deck = ""
        if self.deck is not None:
            for name in ("deck.lydrc", "tech.lyt"):
                (inputs / name).write_text(f"fake {name}\n")
            deck = 'drc_deck     = "inputs/deck.lydrc"\nklayout_tech = "inputs/tech.lyt"\n'
            deck += f"\n[layout]\ndeck_check = {'true' if self.deck else 'false'}\n"
        config.write_text(CONFIG.format(extra=self.extra, deck=deck))
        FAKE.chmod(FAKE.stat().st_mode | stat.S_IXUSR | stat.S_IXGRP | stat.S_IXOTH)
        return config

    @property
    def environment(self):
        return {"TREGARON_FAKE_WORLD": str(self.folder / "world.json")}

    def hashes(self):
        return {path.name: hashlib.sha256(path.read_bytes()).hexdigest()
                for path in sorted((self.folder / "inputs").iterdir())}

    def coordinator(self):
        from tregaron_eco.config import load_config
        from tregaron_eco.coordinator import Coordinator
        config = load_config(self.write())
        return Coordinator(config, "tregaron-eco run config.toml", openroad=str(FAKE),
                           environment=self.environment)

    def report(self):
        return json.loads((self.folder / "out" / "report.json").read_text())


@pytest.fixture
def setup(tmp_path):
    return Setup(tmp_path)


@pytest.fixture(autouse=True)
def fake_environment(monkeypatch, tmp_path):
    monkeypatch.setenv("TMPDIR", str(tmp_path))
