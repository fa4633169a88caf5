# ------------------------------------------------------------------
# test_report.py  report.json keys and report.txt layout
# ------------------------------------------------------------------

import datetime
import hashlib
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.append(str(ROOT))

from tregaron_eco import report  # noqa: E402
from tregaron_eco.ledger import Ledger  # noqa: E402
from tregaron_eco.model import Change, Cost, Edit, Scenario, Violation  # noqa: E402
from tregaron_eco.reasons import make_reason  # noqa: E402
from tregaron_eco.report import KEYS, WIDTH, Report  # noqa: E402
from tregaron_eco.violations import Figures  # noqa: E402

LONG_PIN = "u_core/u_butterfly/u_multiplier_" + "stage_" * 20 + "q_reg[17]/D"

FIXED_PIN = "u_core/u_addr/bank_q_reg[1]/D"
SITE_PINS = ["u_ram3/A[2]", "u_ram5/A[7]"]
CLOCK_PIN = "u_clkmux/U3/A"


def violations():
    site = [Violation(id=index + 1, kind="hold", pin=pin, scenario="func/SS", start=-84.0, now=-84.0,
                      startpoint="u_ram3/clk",
                      reason=make_reason("no_free_site", pin=pin, radius_um=10.0, distance_um=14.2 + index))
            for index, pin in enumerate(SITE_PINS)]
    clock = Violation(id=3, kind="slew", pin=CLOCK_PIN, scenario="func/FF", start=12.0, now=12.0, limit=320.0,
                      reason=make_reason("clock_net", net="u_clkmux/core_clk", clocks=["core_clk"],
                                         modes=["func", "bringup"]))
    fixed = Violation(id=4, kind="setup", pin=FIXED_PIN, scenario="func/SS", start=-6.0, now=1.5,
                      startpoint="u_core/r0/CLK", status="fixed", fixed_by=[12])
    margin = Violation(id=5, kind="hold", pin=LONG_PIN, scenario="bringup/FF", start=-3.0, now=-3.0,
                       reason=make_reason("no_setup_margin", pin=LONG_PIN,
                                          setup_slack={"func/SS": 1.0, "bringup/SS": 0.5},
                                          delay_needed={"func/SS": 4.0, "bringup/SS": 4.5}))
    return [site[0], clock, fixed, site[1], margin]


def example_report():
    ledger = Ledger(1000.0, 2.0e6)
    ledger.charge(12, "setup", "vt_swap", Cost(leakage=422.0))
    change = Change(id=12, round=1, kind="vt_swap", edits=[Edit.swap("u_core/U1234", "NAND2x1_ASAP7_75t_L")],
                    targets=[4], cost=Cost(leakage=422.0))
    scenarios = [Scenario(name=f"{mode}/{corner}", mode=mode, corner=corner, role=role)
                 for mode in ("func", "bringup") for corner, role in (("SS", "slow"), ("FF", "fast"))]
    return Report(
        tool=report.tool_section("0.1.0", ["tregaron-eco", "run", "fft.toml"], "/work/fft.toml",
                                 "2026-01-05T10:00:00+00:00", 3480.5),
        status=report.status_section(1, "setup TNS bar missed in func/SS"),
        scenarios=[scenario.to_json() for scenario in scenarios],
        summary=[report.summary_entry("func/SS", Figures(wns=-12.0, tns=-300.0, hold=2, electrical=0),
                                      Figures(wns=-8.0, tns=-60.0, hold=0, electrical=0))],
        violations=[violation.to_json() for violation in violations()],
        changes=[change.to_json()],
        ledger=ledger.to_json())


# ------------------------------------------------------------------
# report.json
# ------------------------------------------------------------------

def test_keys_of_the_data_format():
    assert list(KEYS) == ["tool", "status", "inputs", "scenarios", "protected", "summary", "violations",
                          "changes", "ledger", "rounds", "output", "resources"]
    assert WIDTH == 100


def test_json_keys_in_order():
    data = example_report().to_json()
    assert list(data) == list(KEYS)
    assert json.loads(json.dumps(data)) == data


def test_json_round_trip():
    original = example_report()
    assert Report.from_json(json.loads(json.dumps(original.to_json()))).to_json() == original.to_json()


def test_tool_section():
    argv = ["tregaron-eco", "run", "fft.toml"]
    tool = report.tool_section("0.1.0", argv, "/work/fft.toml", "2026-01-05T10:00:00+00:00", 12.0)
    assert set(tool) == {"version", "command", "config", "start", "run_time_s"}
    assert (tool["version"], tool["config"], tool["start"], tool["run_time_s"]) == (
        "0.1.0", "/work/fft.toml", "2026-01-05T10:00:00+00:00", 12.0)
    assert tool["command"] in (argv, "tregaron-eco run fft.toml")


def test_command_line_given_as_text_stays_a_command_line():
    tool = report.tool_section("0.1.0", "tregaron-eco run fft.toml", "/work/fft.toml", "2026-01-05T10:00:00+00:00",
                               12.0)
    assert tool["command"] in ("tregaron-eco run fft.toml", ["tregaron-eco", "run", "fft.toml"])


def test_sections():
    status = report.status_section(1, "route failed", [{"step": "route", "round": 2, "detail": "opens 3"}])
    assert status == {"status": 1, "message": "route failed",
                      "failed": [{"step": "route", "round": 2, "detail": "opens 3"}]}
    assert report.status_section(0, "bars met")["status"] == 0
    entry = report.summary_entry("func/SS", Figures(-12.0, -300.0, 2, 1), Figures(-8.0, -60.0, 0, 0))
    assert entry == {"scenario": "func/SS",
                     "start": {"wns": -12.0, "tns": -300.0, "hold": 2, "electrical": 1},
                     "end": {"wns": -8.0, "tns": -60.0, "hold": 0, "electrical": 0}}


def test_write_both_files(tmp_path):
    json_path, text_path = example_report().write(tmp_path)
    assert Path(json_path) == tmp_path / "report.json"
    assert Path(text_path) == tmp_path / "report.txt"
    assert list(json.loads(Path(json_path).read_text())) == list(KEYS)
    assert Path(text_path).read_text().splitlines()[0].startswith("status 1: ")


def test_sha256_file(tmp_path):
    path = tmp_path / "input.v"
    path.write_bytes(b"module fft_engine;\nendmodule\n")
    assert report.sha256_file(path) == hashlib.sha256(b"module fft_engine;\nendmodule\n").hexdigest()


def test_utc_now():
    stamp = datetime.datetime.fromisoformat(report.utc_now())
    assert stamp.utcoffset() == datetime.timedelta(0)
    assert abs((datetime.datetime.now(datetime.timezone.utc) - stamp).total_seconds()) < 60


# ------------------------------------------------------------------
# report.txt
# ------------------------------------------------------------------

def test_status_line_comes_first():
    text = report.render_text(example_report().to_json())
    assert text.splitlines()[0] == "status 1: setup TNS bar missed in func/SS"
    assert example_report().text() == text


def test_no_line_is_wider_than_100_columns():
    text = report.render_text(example_report().to_json())
    assert max(len(line) for line in text.splitlines()) <= WIDTH


def test_violations_left_are_grouped_by_reason_with_their_figures():
    text = report.render_text(example_report().to_json())
    lines = text.splitlines()
    site_lines = [number for number, line in enumerate(lines) if any(pin in line for pin in SITE_PINS)]
    clock_lines = [number for number, line in enumerate(lines) if CLOCK_PIN in line or "u_clkmux/core_clk" in line]
    assert site_lines and clock_lines
    assert max(site_lines) < min(clock_lines) or max(clock_lines) < min(site_lines)
    assert "no_free_site" in text and "clock_net" in text and "no_setup_margin" in text
    assert "14.2" in text and "15.2" in text
    assert "core_clk" in text


def test_fixed_violations_are_not_listed_as_left():
    text = report.render_text(example_report().to_json())
    assert FIXED_PIN not in text


def test_order_of_the_parts():
    text = report.render_text(example_report().to_json())
    scenario_table = text.index("func/SS")
    first_left = min(text.index(pin) for pin in SITE_PINS)
    assert scenario_table < first_left
    assert text.rindex("vt_swap") > first_left


def test_text_of_a_report_without_violations():
    empty = Report(status=report.status_section(0, "bars met"))
    text = empty.text()
    assert text.splitlines()[0] == "status 0: bars met"
    assert max(len(line) for line in text.splitlines()) <= WIDTH


def test_round_step_times_follow_the_round_line():
    data = example_report().to_json()
    data["rounds"] = [{"number": 1, "kind": "wiring", "route_attempts": 2, "result": "good", "run_time_s": 900.0,
                       "seconds": {"repair": 120.4, "deck": 31.0, "recheck": 0.0, "settle": 0.0, "extract": 60.2,
                                   "timing": 44.9,
                                   "routes": [{"attempt": 1, "total": 410.0, "def": 20.1, "scratch": 250.3,
                                               "load": 9.5, "check": 115.0, "deck": 15.1},
                                              {"attempt": 2, "total": 380.0, "def": 19.8, "scratch": 240.0,
                                               "load": 9.1, "check": 95.2, "deck": 15.9}]}}]
    lines = report.render_text(data).splitlines()
    first = next(number for number, line in enumerate(lines) if line.startswith("  round 1 wiring:"))
    start = next(number for number, line in enumerate(lines) if line.startswith("    seconds: "))
    assert first < start < first + 3
    times = " ".join(line.strip() for line in lines[start:start + 3])
    assert lines[start].startswith("    seconds: repair 120.4, route 1 410.0 (def 20.1 scratch 250.3 ")
    assert "route 2 380.0 (def 19.8 scratch 240.0 load 9.1 check 95.2 deck 15.9)" in times
    assert "extract 60.2, timing 44.9" in times
    assert max(len(line) for line in lines) <= WIDTH
