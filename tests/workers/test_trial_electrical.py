# ------------------------------------------------------------------
# test_trial_electrical.py  Electrical pins in a trial's reply
# ------------------------------------------------------------------

import pytest

from conftest import CASE, start

RELAXED_SDC = CASE / "sdc" / "relaxed_slew.sdc"
SLEW_LIMIT = 160.0
# Figures are read to six decimals, so a smaller change is not a change.
NOISE = 1e-3


def swap(instance, master):
    return {"op": "swap", "instance": instance, "master": master}


def insert(name, master, from_net, loads):
    return {"op": "insert", "instance": name, "master": master, "net": f"{name}_n", "from_net": from_net,
            "loads": loads, "x": 4.968, "y": 2.16, "orient": "R0"}


# ------------------------------------------------------------------
# Netlist and block states
# ------------------------------------------------------------------

class Netlist:
    """Pins and nets of the routed test block, as the layout worker gives them."""

    def __init__(self, found):
        self.instances = {item["name"]: item for item in found["instances"] if item["class"] == "CORE"}
        self.nets = {item["name"]: item for item in found["nets"]}
        self.pins = sorted(f"{name}/{pin}" for name, item in self.instances.items() for pin in item["pins"])

    def stages(self, nets):
        """Each pin of the fanout cone of the nets, with the number of cells between its net and them."""
        found = {}
        frontier = list(nets)
        depth = 0
        while frontier:
            following = []
            for name in frontier:
                net = self.nets[name]
                pins = ([net["driver"]] if net["driver"] else []) + net["loads"]
                if any(pin in found for pin in pins):
                    continue
                found.update({pin: depth for pin in pins})
                for load in net["loads"]:
                    cell = self.instances.get(load.rsplit("/", 1)[0])
                    # A register's outputs follow its clock, not its data pins.
                    if cell is None or "CLK" in cell["pins"]:
                        continue
                    following += [output for pin, output in cell["pins"].items()
                                  if self.nets.get(output, {}).get("driver") == f"{cell['name']}/{pin}"]
            frontier = following
            depth += 1
        return found


@pytest.fixture(scope="module")
def netlist(block, tmp_path_factory):
    worker = start("layout", "layout", tmp_path_factory.mktemp("layout"))
    try:
        worker.call("load", block.layout_load(threads=2))
        return Netlist(worker.call("netlist"))
    finally:
        worker.stop()


def relaxed_worker(block, folder):
    worker = start("relaxed/SS", "scenario", folder, memory_gb=4.0)
    load = block.scenario_load("SS")
    load["sdc"] = [str(block.sdc), str(RELAXED_SDC)]
    worker.call("load", load)
    return worker


@pytest.fixture(scope="module")
def relaxed(block, tmp_path_factory):
    """SS with the slew limit above every start slew, so the block is within it."""
    worker = relaxed_worker(block, tmp_path_factory.mktemp("relaxed"))
    yield worker
    worker.stop()


def slew_pins(worker):
    return {item["pin"] for item in worker.call("violations")["violations"] if item["kind"] == "slew"}


# ------------------------------------------------------------------
# Trial against the timer's own figures
# ------------------------------------------------------------------

def electrical(worker, pins):
    return worker.call("electrical", {"pins": list(pins)})["pins"]


def excesses(values):
    return {(pin, kind): value - limit for pin, figures in values.items() for kind, (value, limit) in figures.items()}


def pins_in_trial(args, netlist):
    """Pins of the block while the trial is open: new cells' pins in, removed cells' pins out."""
    removed = {edit["instance"] for edit in args["edits"] if edit["op"] == "remove"}
    found = [pin for pin in netlist.pins if pin.rsplit("/", 1)[0] not in removed]
    for edit in args["edits"]:
        if edit["op"] == "insert":
            found += [f"{edit['instance']}/A", f"{edit['instance']}/Y"]
        elif edit["op"] == "clone":
            found += [f"{edit['instance']}/{pin}" for pin in netlist.instances[edit["source"]]["pins"]]
    return found


def run_trial(worker, netlist, args):
    """The trial's reply, and each pin and kind that the trial takes over its limit or further over.

    The second is read pin by pin over the whole block while the trial is
    open, so it does not depend on the cones that the trial chose to read.
    """
    before = excesses(electrical(worker, netlist.pins))
    digest = worker.call("digest")["netlist"]
    reply = worker.call("trial", args)
    try:
        after = electrical(worker, pins_in_trial(args, netlist))
    finally:
        assert worker.call("undo")["digest"] == digest
    worsened = {}
    for (pin, kind), excess in excesses(after).items():
        # A pin of a new cell counts as within its limit before the trial.
        if excess > 0 and excess > before.get((pin, kind), 0.0) + NOISE:
            worsened[(pin, kind)] = after[pin][kind]
    return reply, worsened


def assert_reported(reply, worsened):
    misses = []
    for (pin, kind), (value, limit) in sorted(worsened.items()):
        reported = reply["electrical"].get(pin, {}).get(kind)
        if reported is None:
            misses.append(f"{pin} {kind} {value:.3f} against {limit:.3f} is missing")
        elif abs(reported[0] - value) > NOISE or abs(reported[1] - limit) > NOISE:
            misses.append(f"{pin} {kind} reported as {reported}, read as [{value:.3f}, {limit:.3f}]")
    assert not misses, f"{len(misses)} of {len(worsened)} pins over a limit:\n" + "\n".join(misses)


def test_relaxed_block_meets_its_slew_limit(relaxed, netlist):
    assert not slew_pins(relaxed)
    values = electrical(relaxed, netlist.pins)
    slews = [figures["slew"] for figures in values.values() if "slew" in figures]
    assert len(slews) > 1000
    assert all(limit == pytest.approx(SLEW_LIMIT) for _, limit in slews)
    assert max(value for value, _ in slews) < SLEW_LIMIT - 5.0


# ------------------------------------------------------------------
# Capacitance of a driver on a net the trial touches
# ------------------------------------------------------------------

# place224/Y drives net223 (four loads) at 3.88 fF against 4 fF. Each trial
# below raises that load without touching place224 itself.
CAPACITANCE_NET = "net223"
CAPACITANCE_DRIVER = "place224/Y"
CAPACITANCE_TRIALS = {
    # NOR2x2's B pin takes about 1 fF more than NOR2x1's
    "load_swap": {"edits": [swap("_551_", "NOR2x2_ASAP7_75t_R")]},
    # A BUFx24 input, about 1.2 fF above the NOR2x1 input it takes over
    "inserted_buffer": {"edits": [insert("eco_r1_3_0", "BUFx24_ASAP7_75t_R", CAPACITANCE_NET, ["_551_/B"])]},
    "estimate": {"edits": [], "parasitics": {CAPACITANCE_NET: {"pi": [2.5, 0.05, 2.5]}}},
}


@pytest.mark.parametrize("trial", sorted(CAPACITANCE_TRIALS))
def test_trial_reports_a_driver_taken_over_its_capacitance_limit(relaxed, netlist, trial):
    assert not slew_pins(relaxed)
    value, limit = electrical(relaxed, [CAPACITANCE_DRIVER])[CAPACITANCE_DRIVER]["capacitance"]
    assert value < limit
    reply, worsened = run_trial(relaxed, netlist, CAPACITANCE_TRIALS[trial])
    assert (CAPACITANCE_DRIVER, "capacitance") in worsened, sorted(worsened)
    assert_reported(reply, worsened)


# ------------------------------------------------------------------
# Slew two stages past the trial's nets
# ------------------------------------------------------------------

# _265_ runs from a full adder's sum to one inverter, _594_, whose output
# feeds the carry input of the full adder _901_. An estimate far heavier
# than any wire of the block carries the slew through both cells, so that
# _901_'s outputs and their loads go over the limit.
SLEW_NET = "_265_"
SLEW_TRIALS = {
    "estimate": {"edits": [], "parasitics": {SLEW_NET: {"pi": [30.0, 10.0, 30.0]}}},
    # A delay cell in front of _594_ with a long wire to it
    "inserted_delay": {"edits": [insert("eco_r1_5_0", "HB4xp67_ASAP7_75t_R", SLEW_NET, ["_594_/A"])],
                       "parasitics": {"eco_r1_5_0_n": {"pi": [60.0, 20.0, 60.0]}}},
}


def far_slews(worsened, stages):
    return sorted(pin for pin, kind in worsened if kind == "slew" and stages.get(pin, 0) >= 2)


@pytest.mark.parametrize("trial", sorted(SLEW_TRIALS))
def test_trial_reports_slew_two_stages_past_its_nets(relaxed, netlist, trial):
    assert not slew_pins(relaxed)
    reply, worsened = run_trial(relaxed, netlist, SLEW_TRIALS[trial])
    far = far_slews(worsened, netlist.stages([SLEW_NET]))
    assert {"_901_/CON", "_900_/A"} <= set(far), sorted(worsened)
    assert_reported(reply, worsened)


# ------------------------------------------------------------------
# The same beside a slew violation outside the trial's cone
# ------------------------------------------------------------------

# The reset net net259 lies in no cone of _265_. A weaker reset buffer puts
# its 25 loads over the limit by some hundreds of ps, less than the trial's
# own worst. The estimate of net259 puts them further over than any pin
# that the trial reaches, so the block's worst slew is the reset net's
# before and after the trial.
ELSEWHERE_NET = "net259"
ELSEWHERE_STATES = {
    "weak_reset_buffer": {"apply": [swap("place260", "HB1xp67_ASAP7_75t_R")]},
    "reset_net_estimate": {"commit": {"edits": [], "parasitics": {ELSEWHERE_NET: {"pi": [1500.0, 60.0, 1500.0]}}}},
}


@pytest.fixture(scope="module", params=sorted(ELSEWHERE_STATES))
def elsewhere(request, block, tmp_path_factory):
    worker = relaxed_worker(block, tmp_path_factory.mktemp("elsewhere"))
    state = ELSEWHERE_STATES[request.param]
    if "apply" in state:
        worker.call("apply", {"edits": state["apply"]})
    else:
        worker.call("trial", state["commit"])
        worker.call("commit")
    yield worker, request.param
    worker.stop()


def test_trial_reports_its_cone_alone_beside_a_violation_elsewhere(elsewhere, netlist):
    worker, state = elsewhere
    outside = slew_pins(worker)
    net = netlist.nets[ELSEWHERE_NET]
    assert set(net["loads"]) <= outside
    cone = netlist.stages([SLEW_NET])
    assert not outside & set(cone)
    worst_outside = max(figures["slew"][0] for figures in electrical(worker, outside).values())

    reply, worsened = run_trial(worker, netlist, SLEW_TRIALS["estimate"])
    assert {"_901_/CON", "_900_/A"} <= set(far_slews(worsened, cone)), sorted(worsened)
    if state == "reset_net_estimate":
        assert worst_outside > max(value for (_, kind), (value, _) in worsened.items() if kind == "slew")
    assert_reported(reply, worsened)
    assert not outside & set(reply["electrical"])


# ------------------------------------------------------------------
# Fanout limit of the SDC
# ------------------------------------------------------------------

# net244 (driver place245/Y) has eight loads against the SDC's limit of
# eight. A clone of one of them adds a ninth. A buffer that takes nine of
# net214's 23 loads has a fanout of nine itself.
FANOUT_TRIALS = {
    "clone": ({"edits": [{"op": "clone", "instance": "eco_r1_4_0", "master": "NOR2x1_ASAP7_75t_R",
                          "source": "_603_", "net": "eco_r1_4_0_n", "from_net": "_080_", "loads": ["place213/A"],
                          "x": 4.968, "y": 2.16, "orient": "R0"}]},
              "place245/Y"),
    "inserted_buffer": ({"edits": [insert("eco_r1_6_0", "BUFx2_ASAP7_75t_R", "net214",
                                          ["_794_/A", "_796_/A", "_798_/A", "_799_/A2", "_800_/B", "_801_/A2",
                                           "_802_/A", "_803_/A2", "_804_/B"])]},
                        "eco_r1_6_0/Y"),
}


@pytest.mark.parametrize("trial", sorted(FANOUT_TRIALS))
def test_trial_reports_a_pin_over_its_fanout_limit(relaxed, netlist, trial):
    args, pin = FANOUT_TRIALS[trial]
    reply, worsened = run_trial(relaxed, netlist, args)
    assert worsened.get((pin, "fanout")) == [9.0, 8.0], sorted(worsened)
    assert_reported(reply, worsened)


# ------------------------------------------------------------------
# Pins already over a limit, taken further over
# ------------------------------------------------------------------

# On the start with func.sdc alone hundreds of pins are over 45 ps. A
# removal of the start buffer place245 returns its eight loads to the QN
# net of a_q[7], which goes over the fanout and capacitance limits, and the
# loads' slews, over already, rise further. A swap of the register
# slow_q[0] loads the divided clock net, whose driver _857_ is over both
# limits already, and the reset net, whose loads are over 45 ps.
FURTHER_TRIALS = {
    "buffer_removal": ({"edits": [{"op": "remove", "instance": "place245"}]},
                       {("a_q\\[7\\]$_DFF_PN0_/QN", "fanout"), ("a_q\\[7\\]$_DFF_PN0_/QN", "capacitance")}),
    "register_swap": ({"edits": [swap("slow_q\\[0\\]$_DFF_PN0_", "DFFASRHQNx1_ASAP7_75t_L")]},
                      {("_857_/Y", "capacitance"), ("_857_/Y", "slew"), ("a_q\\[0\\]$_DFF_PN0_/RESETN", "slew")}),
}


@pytest.mark.parametrize("trial", sorted(FURTHER_TRIALS))
def test_trial_reports_pins_taken_further_over(scenario, netlist, trial):
    args, expected = FURTHER_TRIALS[trial]
    start_over = {(item["pin"], item["kind"]) for item in scenario.call("violations")["violations"]}
    assert len({pin for pin, kind in start_over if kind == "slew"}) > 100
    reply, worsened = run_trial(scenario, netlist, args)
    assert expected <= set(worsened), sorted(worsened)
    assert set(worsened) & start_over
    assert_reported(reply, worsened)
