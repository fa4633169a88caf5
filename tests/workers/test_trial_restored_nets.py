# ------------------------------------------------------------------
# test_trial_restored_nets.py  Wire of nets given back by an undo
# ------------------------------------------------------------------

import dataclasses

import pytest

from conftest import start

# An undone rewiring trial gives its nets the reduced models that the timer
# had made from the SPEF. A later swap of a cell on such a net makes OpenSTA
# drop the models set on the net's driver, so the worker must set them again,
# or the net is timed with no wire until the next extraction.

# The specification's run tolerance. A restored model keeps the pin
# capacitance of a load's old master, which after a Vt swap of the load
# moved a slack by under 0.1 ps.
TOLERANCE_PS = 0.5

# A case is only of use if its endpoint follows the net's parasitics by well
# over the tolerance. An empty model on the net stands in for a lost wire
# here, and moves the endpoint further than a lost wire does (about 11 ps
# against 3.4 ps on net214).
SEPARATION_PS = 4 * TOLERANCE_PS


@dataclasses.dataclass(frozen=True)
class Case:
    corner: str
    side: str
    net: str
    endpoint: str
    rewiring: tuple
    swapped: str
    master: str
    start_master: str


def insert(from_net, loads, x, y):
    return {"op": "insert", "instance": "eco_r1_1_0", "master": "BUFx2_ASAP7_75t_R", "net": "eco_r1_1_0_n",
            "from_net": from_net, "loads": loads, "x": x, "y": y, "orient": "R0"}


def swap(instance, master):
    return {"op": "swap", "instance": instance, "master": master}


def swap_pins(instance, pins):
    return {"op": "swap_pins", "instance": instance, "pins": pins}


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

# Each rewiring trial is an edit with the estimates that the coordinator
# would send. On this block a net given back by an undone pin swap kept its
# extracted wire through a later swap even without its models set again, so
# a pin swap alone cannot show the fault. The driver cases therefore undo a
# pin swap and then a buffer insert. The timer kept the models set on a
# driver through a swap of that driver itself, so the driver cases pass
# even where the worker does not set them again.

# net214: place215 (BUFx2) drives 23 loads on 1.75 fF of extracted wire,
# and the worst setup path to acc_q[0] at SS runs through it and _819_.
SETUP_END = "acc_q\\[0\\]$_DFF_PN0_/D"
SETUP_INSERT = (insert("net214", ["_794_/A", "_796_/A"], 9.504, 7.83),
                {"net214": {"pi": [0.9, 0.6, 1.2], "elmore": {"_819_/A": 0.6, "eco_r1_1_0/A": 0.2}},
                 "eco_r1_1_0_n": {"pi": [0.1, 0.05, 0.3], "elmore": {"_794_/A": 0.1, "_796_/A": 0.1}}})
SETUP_REWIRING = ((swap_pins("_798_", ["A", "B"]), {}),
                  (insert("net214", ["_800_/B", "_802_/A", "_804_/B"], 9.504, 7.83),
                   {"net214": {"pi": [0.8, 0.5, 1.1]},
                    "eco_r1_1_0_n": {"pi": [0.1, 0.05, 0.3],
                                     "elmore": {"_800_/B": 0.1, "_802_/A": 0.1, "_804_/B": 0.1}}}))

# _482_: _774_ (INVx1) drives 4 loads on 0.88 fF of extracted wire, and
# the worst hold path to acc_q[11] at FF runs through it and _797_.
HOLD_END = "acc_q\\[11\\]$_DFF_PN0_/D"
HOLD_INSERT = (insert("_482_", ["_787_/C", "_795_/A1"], 9.504, 8.64),
               {"_482_": {"pi": [0.5, 0.4, 0.6], "elmore": {"_775_/B": 0.3, "_797_/A2": 0.3, "eco_r1_1_0/A": 0.1}},
                "eco_r1_1_0_n": {"pi": [0.1, 0.05, 0.2], "elmore": {"_787_/C": 0.1, "_795_/A1": 0.1}}})
HOLD_REWIRING = ((swap_pins("_795_", ["A1", "A2"]), {}), HOLD_INSERT)

CASES = {
    "setup_load": Case("SS", "max", "net214", SETUP_END, (SETUP_INSERT,),
                       "_819_", "AND2x2_ASAP7_75t_L", "AND2x2_ASAP7_75t_R"),
    "setup_load_resize": Case("SS", "max", "net214", SETUP_END, (SETUP_INSERT,),
                              "_819_", "AND2x4_ASAP7_75t_R", "AND2x2_ASAP7_75t_R"),
    "setup_driver": Case("SS", "max", "net214", SETUP_END, SETUP_REWIRING,
                         "place215", "BUFx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_R"),
    "setup_driver_resize": Case("SS", "max", "net214", SETUP_END, (SETUP_INSERT,),
                                "place215", "BUFx3_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"),
    "hold_load": Case("FF", "min", "_482_", HOLD_END, (HOLD_INSERT,),
                      "_797_", "AO21x1_ASAP7_75t_L", "AO21x1_ASAP7_75t_R"),
    "hold_driver": Case("FF", "min", "_482_", HOLD_END, HOLD_REWIRING,
                        "_774_", "INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_R"),
}


# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

def figures(worker, case):
    """Slack and arrival at the case's endpoint, and every slack of the block."""
    path = worker.call("paths", {"endpoint": case.endpoint, "side": case.side, "count": 1})["paths"][0]
    slacks = worker.call("slacks", {"pins": "all"})["slacks"]
    return {"slack": slacks[case.endpoint][case.side][0], "arrival": path["arrival"], "slacks": slacks}


def differences(found, reference, case):
    """Differences over the tolerance, as lines naming the figure."""
    misses = []
    for key in ("slack", "arrival"):
        if abs(found[key] - reference[key]) > TOLERANCE_PS:
            misses.append(f"{case.endpoint} {key} {found[key]:.3f} ps against {reference[key]:.3f} ps")
    worst = (0.0, "")
    for pin, sides in reference["slacks"].items():
        for side, entry in sides.items():
            now = found["slacks"][pin][side]
            if entry is None or now is None:
                if entry != now:
                    misses.append(f"{pin} {side} slack {now} against {entry}")
                continue
            worst = max(worst, (abs(now[0] - entry[0]), f"{pin} {side}"))
    if worst[0] > TOLERANCE_PS:
        misses.append(f"worst block slack off by {worst[0]:.3f} ps at {worst[1]}")
    return misses


# ------------------------------------------------------------------
# Fixtures
# ------------------------------------------------------------------

@pytest.fixture(scope="module")
def references(block, tmp_path_factory):
    """Figures of a fresh worker at the start, and with each case's swap applied and the SPEF read again."""
    found = {}
    for corner in sorted({case.corner for case in CASES.values()}):
        worker = start(f"reference/{corner}", "scenario", tmp_path_factory.mktemp(f"reference_{corner}"),
                       memory_gb=4.0)
        try:
            worker.call("load", block.scenario_load(corner))
            for name, case in CASES.items():
                if case.corner != corner:
                    continue
                start_figures = figures(worker, case)
                worker.call("apply", {"edits": [swap(case.swapped, case.master)]})
                worker.call("read_spef", {"spef": str(block.spef)})
                swapped = figures(worker, case)

                # The same swap with an empty model on the net
                worker.call("trial", {"edits": [], "parasitics": {case.net: {"pi": [0.0, 0.0, 0.0]}}})
                empty_model = figures(worker, case)
                worker.call("undo")

                worker.call("apply", {"edits": [swap(case.swapped, case.start_master)]})
                worker.call("read_spef", {"spef": str(block.spef)})
                found[name] = {"start": start_figures, "swapped": swapped, "empty_model": empty_model}
        finally:
            worker.stop()
    return found


@pytest.fixture
def worker_of(block, tmp_path):
    started = []

    def make(corner):
        worker = start(f"restored/{corner}", "scenario", tmp_path, memory_gb=4.0)
        started.append(worker)
        worker.call("load", block.scenario_load(corner))
        return worker

    yield make
    for worker in started:
        worker.stop()


# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

def check_restored_net(worker, case, reference):
    """Runs the rewiring trial and its undo, then the swap through trial, undo and commit."""
    gap = abs(reference["empty_model"]["slack"] - reference["swapped"]["slack"])
    assert gap > SEPARATION_PS, f"an empty model on {case.net} moves {case.endpoint} by only {gap:.3f} ps"

    misses = differences(figures(worker, case), reference["start"], case)
    assert not misses, "fresh worker differs from the reference at the start: " + "; ".join(misses)

    steps = {}
    for edit, estimates in case.rewiring:
        worker.call("trial", {"edits": [edit], "parasitics": estimates})
        worker.call("undo")
        steps[f"undo of the {edit['op']} trial"] = differences(figures(worker, case), reference["start"], case)

    worker.call("trial", {"edits": [swap(case.swapped, case.master)]})
    steps["trial of the swap"] = differences(figures(worker, case), reference["swapped"], case)
    worker.call("undo")
    steps["undo of the swap"] = differences(figures(worker, case), reference["start"], case)

    worker.call("trial", {"edits": [swap(case.swapped, case.master)]})
    worker.call("commit")
    steps["commit of the swap"] = differences(figures(worker, case), reference["swapped"], case)

    failed = [f"{step}: " + "; ".join(misses) for step, misses in steps.items() if misses]
    assert not failed, "\n".join(failed)


@pytest.mark.parametrize("name", ["setup_load", "setup_load_resize"])
def test_load_swap_after_an_undone_insert_keeps_the_wire(worker_of, references, name):
    case = CASES[name]
    check_restored_net(worker_of(case.corner), case, references[name])


@pytest.mark.parametrize("name", ["setup_driver", "setup_driver_resize"])
def test_driver_swap_after_undone_rewiring_keeps_the_wire(worker_of, references, name):
    case = CASES[name]
    check_restored_net(worker_of(case.corner), case, references[name])


@pytest.mark.parametrize("name", ["hold_load", "hold_driver"])
def test_hold_after_a_swap_on_a_restored_net_keeps_the_wire(worker_of, references, name):
    case = CASES[name]
    check_restored_net(worker_of(case.corner), case, references[name])
