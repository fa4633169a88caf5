# ------------------------------------------------------------------
# test_scenario.py  Scenario worker on the routed test block
# ------------------------------------------------------------------

import collections

import pytest

from tregaron_eco.workers import client
from conftest import CASE, start

KINDS = ("setup", "hold", "max_delay", "min_delay", "recovery", "removal", "slew", "capacitance", "fanout")
FROM_NET = "_032_"
MOVED_LOAD = "place259/A"


def insert_edit(name="eco_r1_1_0"):
    return {"op": "insert", "instance": name, "master": "BUFx2_ASAP7_75t_R", "net": f"{name}_n",
            "from_net": FROM_NET, "loads": [MOVED_LOAD], "x": 4.968, "y": 2.16, "orient": "R0"}


def estimates(name="eco_r1_1_0"):
    return {FROM_NET: {"pi": [0.3, 0.05, 0.4], "elmore": {"rebuffer278/A": 0.5, "_663_/B": 0.4, f"{name}/A": 0.2}},
            f"{name}_n": {"pi": [0.1, 0.02, 0.2], "elmore": {MOVED_LOAD: 0.3}}}


def test_load_reports_design_and_clocks(scenario):
    scenario.start_slacks = scenario.call("slacks", {"pins": "all"})["slacks"]
    loaded = scenario.loaded
    assert loaded["instances"] > 1000 and loaded["endpoints"] > 100
    clocks = {clock["name"]: clock for clock in loaded["clocks"]}
    assert clocks["clk"]["period"] == pytest.approx(230.0, abs=1e-3)
    assert clocks["clk_div"]["generated"] and clocks["clk_div"]["master"] == "clk"
    assert clocks["clk_div"]["period"] == pytest.approx(460.0, abs=1e-3)


def test_violations_cover_every_kind(scenario):
    found = scenario.call("violations")["violations"]
    counts = collections.Counter(violation["kind"] for violation in found)
    assert set(counts) == set(KINDS), counts
    keys = [(violation["pin"], violation["kind"]) for violation in found]
    assert len(keys) == len(set(keys))
    for violation in found:
        if violation["kind"] in ("slew", "capacitance", "fanout"):
            assert violation["excess"] > 0 and violation["value"] > violation["limit"]
        else:
            assert violation["slack"] < 0
            assert violation["slack"] == pytest.approx(violation["limit"] - violation["value"], abs=1e-3) or \
                violation["kind"] in ("hold", "min_delay", "removal")
            assert violation["startpoint"]
    # Instance names keep the database's escaped brackets.
    assert any(violation["pin"].startswith("a_q\\[0\\]") for violation in found)


def test_slacks_agree_with_violations(scenario):
    found = scenario.call("violations")["violations"]
    timing = [violation for violation in found if violation["kind"] not in ("slew", "capacitance", "fanout")]
    pins = sorted({violation["pin"] for violation in timing})
    slacks = scenario.call("slacks", {"pins": pins})["slacks"]
    for violation in timing:
        side = "max" if violation["kind"] in ("setup", "max_delay", "recovery") else "min"
        slack, kind = slacks[violation["pin"]][side]
        assert slack <= violation["slack"] + 1e-9
    every = scenario.call("slacks", {"pins": "all"})["slacks"]
    assert set(pins) <= set(every)
    assert len(every) == scenario.loaded["endpoints"]


def test_paths_walk_from_startpoint_to_endpoint(scenario):
    endpoint = "acc_q\\[19\\]$_DFF_PN0_/D"
    paths = scenario.call("paths", {"endpoint": endpoint, "side": "max", "count": 2})["paths"]
    assert len(paths) == 2 and paths[0]["slack"] <= paths[1]["slack"]
    path = paths[0]
    assert path["kind"] == "setup" and path["clocks"] == {"launch": "clk", "capture": "clk"}
    stages = path["stages"]
    assert stages[0]["pin"] == path["startpoint"] and stages[-1]["pin"] == endpoint
    assert stages[-1]["arrival"] == pytest.approx(path["arrival"], abs=1e-6)
    assert sum(stage["delay"] for stage in stages) == pytest.approx(stages[-1]["arrival"] - stages[0]["arrival"])
    assert all(stage["edge"] in ("rise", "fall") and stage["slew"] is not None for stage in stages)
    drivers = [stage for stage in stages if stage["load"] is not None]
    assert drivers and all(stage["fanout"] >= 1 for stage in drivers)
    with pytest.raises(client.WorkerError) as caught:
        scenario.call("paths", {"endpoint": "no_such/D", "side": "max"})
    assert caught.value.code == "not_found"


def test_pin_slacks_and_electrical(scenario):
    pins = scenario.call("pin_slacks", {"pins": ["_663_/A", "clk"]})["pins"]
    assert pins["_663_/A"]["max"] < 0
    # Pin slacks are in ps, as every other time.
    endpoint = "acc_q\\[19\\]$_DFF_PN0_/D"
    worst = scenario.call("pin_slacks", {"pins": [endpoint]})["pins"][endpoint]["max"]
    slack, _ = scenario.call("slacks", {"pins": [endpoint]})["slacks"][endpoint]["max"]
    assert worst == pytest.approx(slack, abs=1e-3)
    values = scenario.call("electrical", {"pins": ["_663_/Y", "clkbuf_2_0__f_clk/Y"]})["pins"]
    slew, limit = values["_663_/Y"]["slew"]
    assert limit == pytest.approx(45.0) and 0 < slew < limit
    assert values["clkbuf_2_0__f_clk/Y"]["fanout"][0] > values["clkbuf_2_0__f_clk/Y"]["fanout"][1]


def test_trial_slacks_read_back_unchanged(scenario):
    # After a drop the coordinator reads a round's predictions again and
    # counts every value that differs by over 1e-6 ps as moved, so a trial
    # and a pin-slack read of the same timer must give equal figures.
    trial = scenario.call("trial", {"edits": [{"op": "swap_pins", "instance": "_858_", "pins": ["A", "CI"]}]})
    try:
        pins = scenario.call("pin_slacks", {"pins": sorted(trial["set_a"])})["pins"]
    finally:
        scenario.call("undo")
    compared = [(pin, side, entry[0], pins[pin][side]) for pin, sides in trial["set_a"].items()
                for side, entry in sides.items() if entry is not None]
    assert any(abs(predicted) > 250.0 for _, _, predicted, _ in compared)
    moved = [item for item in compared if abs(item[3] - item[2]) > 1e-6]
    assert not moved, f"{len(moved)} of {len(compared)} read back differently, first {moved[:3]}"


def test_leakage_and_clock_network(scenario):
    leakage = scenario.call("leakage", {"instances": "all"})
    assert leakage["total"] == pytest.approx(sum(leakage["instances"].values()))
    assert not any(name.startswith(("FILLER", "TAP")) for name in leakage["instances"])
    network = scenario.call("clock_network")
    assert "clk" in network["nets"] and "div_q" in network["nets"]
    generated = network["generated"][0]
    assert generated["master"] == "clk" and generated["dividers"] == ["div_q$_DFF_PN0_"]
    assert any(pin.endswith("/CLK") for pin in network["pins"])


def test_trial_and_undo_restore_every_slack(scenario):
    before = scenario.call("slacks", {"pins": "all"})["slacks"]
    digest = scenario.call("digest")["netlist"]
    result = scenario.call("trial", {"edits": [insert_edit()], "parasitics": estimates()})
    assert result["nets"] == sorted([FROM_NET, "eco_r1_1_0_n"])
    assert result["area"] == pytest.approx(0.0729, abs=1e-4) and result["leakage"] > 0
    assert result["set_a"] and any(before[pin] != slacks for pin, slacks in result["set_a"].items())
    assert scenario.call("undo")["digest"] == digest
    after = scenario.call("slacks", {"pins": "all"})["slacks"]
    assert after == before


def test_min_model_times_min_analysis_alone(scenario):
    # The worst slack through a load of the estimated net follows its driver's delay
    load = "rebuffer278/A"
    scenario.call("trial", {"edits": [insert_edit()], "parasitics": estimates()})
    single = scenario.call("pin_slacks", {"pins": [load]})["pins"][load]
    scenario.call("undo")
    heavy = estimates()
    heavy[FROM_NET].update(pi_min=[5.0, 0.5, 5.0], elmore_min=dict(heavy[FROM_NET]["elmore"]))
    scenario.call("trial", {"edits": [insert_edit()], "parasitics": heavy})
    split = scenario.call("pin_slacks", {"pins": [load]})["pins"][load]
    scenario.call("undo")
    assert split["max"] == pytest.approx(single["max"])
    assert split["min"] > single["min"] + 1.0


def test_estimate_on_a_routed_net_is_undone(scenario):
    before = scenario.call("slacks", {"pins": "all"})["slacks"]
    result = scenario.call("trial", {"edits": [], "parasitics": {FROM_NET: {"pi": [5.0, 0.5, 5.0]}}})
    assert any(slacks["max"] != before[pin]["max"] for pin, slacks in result["set_a"].items())
    scenario.call("undo")
    assert scenario.call("slacks", {"pins": "all"})["slacks"] == before


def test_vt_swap_trial(scenario):
    result = scenario.call("trial", {"edits": [{"op": "swap", "instance": "_663_", "master": "OR4x1_ASAP7_75t_L"}]})
    assert result["area"] == 0.0 and result["leakage"] > 0
    scenario.call("undo")


def test_trial_reports_cone_pins_over_a_limit(scenario):
    # _725_/A is two stages past the swapped inverter, so it is on no
    # changed net, and the reset pins are outside the cone.
    start_slews = {item["pin"] for item in scenario.call("violations")["violations"] if item["kind"] == "slew"}
    assert {"_725_/A", "acc_q\\[12\\]$_DFF_PN0_/RESETN"} <= start_slews
    result = scenario.call("trial", {"edits": [{"op": "swap", "instance": "_596_", "master": "INVx1_ASAP7_75t_L"}]})
    scenario.call("undo")
    slew, limit = result["electrical"]["_725_/A"]["slew"]
    assert slew > limit
    assert "acc_q\\[12\\]$_DFF_PN0_/RESETN" not in result["electrical"]
    assert "_596_/Y" in result["electrical"] and "capacitance" in result["electrical"]["_596_/Y"]


def test_commit_apply_and_remove(scenario):
    before = scenario.call("slacks", {"pins": "all"})["slacks"]
    start_digest = scenario.call("digest")["netlist"]
    scenario.call("trial", {"edits": [insert_edit()], "parasitics": estimates()})
    committed = scenario.call("commit")["digest"]
    assert committed != start_digest
    trial = scenario.call("trial", {"edits": [{"op": "remove", "instance": "eco_r1_1_0"}]})
    assert trial["area"] == pytest.approx(-0.0729, abs=1e-4)
    assert scenario.call("undo")["digest"] == committed
    removed = scenario.call("apply", {"edits": [{"op": "remove", "instance": "eco_r1_1_0"}]})
    assert removed["digest"] == start_digest

    # The from-net keeps its estimate until the next extraction, since its
    # wiring will be routed again.
    rc = scenario.call("net_rc", {"nets": [FROM_NET]})["nets"][FROM_NET]
    assert rc["source"] == "estimate" and rc["capacitance"] == pytest.approx(0.7)
    after = scenario.call("slacks", {"pins": "all"})["slacks"]
    assert max(abs(after[pin]["max"][0] - before[pin]["max"][0]) for pin in before if before[pin]["max"]) < 0.1


def test_errors_leave_design_unchanged(scenario):
    digest = scenario.call("digest")["netlist"]
    bad = [({"edits": [{"op": "swap", "instance": "nope", "master": "BUFx2_ASAP7_75t_R"}]}, "not_found"),
           ({"edits": [insert_edit("eco_x"), {"op": "swap", "instance": "_663_", "master": "BUFx2_ASAP7_75t_R"}]},
            "bad_request"),
           ({"edits": [{"op": "fly"}]}, "bad_request"),
           ({"edits": [], "parasitics": {FROM_NET: {"pi": [1.0]}}}, "bad_request")]
    for args, code in bad:
        with pytest.raises(client.WorkerError) as caught:
            scenario.call("trial", args)
        assert caught.value.code == code, args
        assert scenario.call("digest")["netlist"] == digest
    with pytest.raises(client.WorkerError) as caught:
        scenario.call("undo")
    assert caught.value.code == "state"
    scenario.call("trial", {"edits": []})
    with pytest.raises(client.WorkerError) as caught:
        scenario.call("trial", {"edits": []})
    assert caught.value.code == "state"
    scenario.call("undo")


def test_read_spef_again(scenario, block):
    result = scenario.call("read_spef", {"spef": str(block.spef)})
    assert result["annotated"] > 700 and not result["unknown"] and not result["unannotated"]
    assert scenario.call("slacks", {"pins": "all"})["slacks"] == scenario.start_slacks
    rc = scenario.call("net_rc", {"nets": [FROM_NET]})["nets"][FROM_NET]
    assert rc["source"] == "spef" and rc["capacitance"] == pytest.approx(0.279454)


def test_bad_sdc_is_bad_input(block, tmp_path):
    sdc = tmp_path / "bad.sdc"
    sdc.write_text((CASE / "sdc" / "func.sdc").read_text()
                   + "set_max_delay 10 -to [get_pins no_such_cell/D]\n")
    worker = start("bad/SS", "scenario", tmp_path)
    try:
        with pytest.raises(client.WorkerError) as caught:
            worker.call("load", block.scenario_load("SS", sdc=sdc))
        assert caught.value.code == "bad_input"
        assert caught.value.message.startswith("mode func: bad.sdc")
    finally:
        worker.stop()


def test_cell_delay_from_liberty(scenario):
    # A point of the BUFx2 table at SS: 10 ps input slew, 2.88 fF load.
    delay = scenario.call("cell_delay", {"master": "BUFx2_ASAP7_75t_R", "from": "A", "to": "Y",
                                         "slew": 10.0, "load": 2.88})
    assert delay["rise"]["delay"] == pytest.approx(31.6256)
    assert delay["rise"]["slew"] == pytest.approx(26.4701)
    slower = scenario.call("cell_delay", {"master": "HB2xp67_ASAP7_75t_R", "from": "A", "to": "Y",
                                          "slew": 10.0, "load": 2.88})
    assert slower["rise"]["delay"] > delay["rise"]["delay"]
    with pytest.raises(client.WorkerError) as caught:
        scenario.call("cell_delay", {"master": "BUFx2_ASAP7_75t_R", "from": "B", "to": "Y", "slew": 10, "load": 1})
    assert caught.value.code == "not_found"


def test_spef_with_an_unknown_net_is_bad_input(block, tmp_path):
    # The name map entry of _032_ is renamed, so one net is unknown and one is left out.
    text = block.spef.read_text()
    key = next(line.split()[0] for line in text.splitlines() if line.endswith(" _032_"))
    spef = tmp_path / "bad.spef"
    spef.write_text(text.replace(f"\n{key} _032_\n", f"\n{key} no_such_net\n"))
    # The SDC is bad as well, and the SPEF is checked first.
    sdc = tmp_path / "bad.sdc"
    sdc.write_text((CASE / "sdc" / "func.sdc").read_text() + "set_max_delay 10 -to [get_pins no_such_cell/D]\n")
    worker = start("bad/SS", "scenario", tmp_path)
    try:
        with pytest.raises(client.WorkerError) as caught:
            worker.call("load", block.scenario_load("SS", sdc=sdc, spef=spef))
        assert caught.value.code == "bad_input"
        assert caught.value.message == "corner SS: spef names 1 nets the database lacks (first: no_such_net)"
        assert caught.value.detail["unannotated"] == ["_032_"]
    finally:
        worker.stop()


# ------------------------------------------------------------------
# Leakage after swaps
# ------------------------------------------------------------------

SWAPPED = "_820_"
FLAVOURS = {flavour: f"XNOR2x2_ASAP7_75t_{flavour}" for flavour in ("R", "L", "SL")}


def swap(instance, master):
    return {"op": "swap", "instance": instance, "master": master}


@pytest.fixture(scope="module")
def fast(block, tmp_path_factory):
    folder = tmp_path_factory.mktemp("fast")
    worker = start("func/FF", "scenario", folder, memory_gb=4.0)
    worker.call("load", block.scenario_load("FF"))
    yield worker
    worker.stop()


def fresh_leakage(block, folder, edits, instance):
    """Leakage of the instance in a session that never computed power before the edits."""
    workers = {name: start(f"fresh/{name}", "scenario", folder / name) for name in edits}
    try:
        loads = {name: worker.send("load", block.scenario_load("FF")) for name, worker in workers.items()}
        for name, worker in workers.items():
            worker.receive(loads[name])
        found = {}
        for name, worker in workers.items():
            worker.call("apply", {"edits": edits[name]})
            found[name] = worker.call("leakage", {"instances": [instance]})["instances"][instance]
        return found
    finally:
        for worker in workers.values():
            worker.stop()


def test_leakage_is_fresh_after_swaps(fast, block, tmp_path):
    start_figures = fast.call("leakage", {"instances": [SWAPPED]})
    seen = {"R": start_figures["instances"][SWAPPED]}
    changes = {}
    for flavour in ("L", "SL", "R"):
        changes[flavour] = fast.call("apply", {"edits": [swap(SWAPPED, FLAVOURS[flavour])]})["leakage"]
        now = fast.call("leakage", {"instances": [SWAPPED]})
        seen[flavour] = now["instances"][SWAPPED]
        assert now["total"] == pytest.approx(start_figures["total"] - seen["R"] + seen[flavour], rel=1e-9)
    assert seen["R"] == pytest.approx(start_figures["instances"][SWAPPED], rel=1e-9)
    assert seen["R"] < seen["L"] < seen["SL"]

    fresh = fresh_leakage(block, tmp_path, {flavour: [swap(SWAPPED, FLAVOURS[flavour])] for flavour in ("L", "SL")},
                          SWAPPED)
    assert seen["L"] == pytest.approx(fresh["L"], rel=1e-6)
    assert seen["SL"] == pytest.approx(fresh["SL"], rel=1e-6)

    # Apply and trial weigh the Liberty leakage by duties read to three
    # decimals, so their changes agree with the timer's to a fraction of a percent.
    assert changes["L"] == pytest.approx(seen["L"] - seen["R"], rel=5e-3)
    assert changes["SL"] == pytest.approx(seen["SL"] - seen["L"], rel=5e-3)
    assert changes["R"] == pytest.approx(seen["R"] - seen["SL"], rel=5e-3)


def test_trial_leakage_counts_every_swap(fast):
    edits = [swap(SWAPPED, FLAVOURS["L"]), swap("_663_", "OR4x1_ASAP7_75t_SL"), swap("_527_", "INVx1_ASAP7_75t_L")]
    before = fast.call("leakage", {"instances": []})["total"]
    trial = fast.call("trial", {"edits": edits})
    fast.call("undo")
    assert fast.call("leakage", {"instances": []})["total"] == pytest.approx(before, rel=1e-9)
    applied = fast.call("apply", {"edits": edits})
    change = fast.call("leakage", {"instances": []})["total"] - before
    assert change > 1000.0
    assert trial["leakage"] == pytest.approx(change, rel=5e-3)
    assert applied["leakage"] == pytest.approx(trial["leakage"], rel=1e-9)
    back = [swap(SWAPPED, FLAVOURS["R"]), swap("_663_", "OR4x1_ASAP7_75t_R"), swap("_527_", "INVx1_ASAP7_75t_R")]
    fast.call("apply", {"edits": back})
    assert fast.call("leakage", {"instances": []})["total"] == pytest.approx(before, rel=1e-9)


def test_trial_leakage_of_an_inserted_buffer(fast):
    trial = fast.call("trial", {"edits": [insert_edit("eco_r1_2_0")], "parasitics": estimates("eco_r1_2_0")})
    fast.call("commit")
    figures = fast.call("leakage", {"instances": ["eco_r1_2_0"]})
    assert trial["leakage"] == pytest.approx(figures["instances"]["eco_r1_2_0"], rel=5e-3)
    removed = fast.call("apply", {"edits": [{"op": "remove", "instance": "eco_r1_2_0"}]})
    assert removed["leakage"] == pytest.approx(-trial["leakage"], rel=1e-9)


# ------------------------------------------------------------------
# Removal of a cell whose pins wait in the required-time queue
# ------------------------------------------------------------------

# A delay cell in front of a register's D pin, and a Vt swap of the gate
# that drives it, whose trial reads the slack at that D pin
QUEUED_END = "acc_q\\[19\\]$_DFF_PN0_/D"
QUEUED_NET = "_010_"
QUEUED_GATE = "_843_"


def delay_edit(name="eco_r1_9_0"):
    return {"op": "insert", "instance": name, "master": "HB1xp67_ASAP7_75t_R", "net": f"{name}_n",
            "from_net": QUEUED_NET, "loads": [QUEUED_END], "x": 4.968, "y": 2.16, "orient": "R0"}


@pytest.fixture
def unsettled(block, tmp_path):
    """A worker that has read the SPEF again, as every later round starts, so no required times exist."""
    worker = start("fresh/SS", "scenario", tmp_path, memory_gb=4.0)
    worker.call("load", block.scenario_load("SS"))
    worker.call("read_spef", {"spef": str(block.spef)})
    yield worker
    worker.stop()


def test_removal_after_a_slack_query_keeps_the_timer_whole(unsettled):
    start_digest = unsettled.call("digest")["netlist"]
    unsettled.call("apply", {"edits": [delay_edit()]})
    unsettled.call("trial", {"edits": [swap(QUEUED_GATE, "AND2x2_ASAP7_75t_L")]})
    unsettled.call("commit")
    removed = unsettled.call("apply", {"edits": [{"op": "remove", "instance": "eco_r1_9_0"},
                                                 swap(QUEUED_GATE, "AND2x2_ASAP7_75t_R")]})
    assert removed["digest"] == start_digest
    pins = unsettled.call("pin_slacks", {"pins": [QUEUED_END, f"{QUEUED_GATE}/A"]})["pins"]
    assert pins[QUEUED_END]["max"] is not None and pins[f"{QUEUED_GATE}/A"]["max"] is not None


def test_undo_of_an_insert_after_its_slack_query_keeps_the_timer_whole(unsettled):
    start_slacks = unsettled.call("slacks", {"pins": [QUEUED_END]})["slacks"]
    trial = unsettled.call("trial", {"edits": [delay_edit()]})
    assert QUEUED_END in trial["set_a"]
    unsettled.call("undo")
    pins = unsettled.call("pin_slacks", {"pins": [QUEUED_END, f"{QUEUED_GATE}/A"]})["pins"]
    assert pins[QUEUED_END]["max"] is not None
    assert unsettled.call("slacks", {"pins": [QUEUED_END]})["slacks"] == start_slacks


# ------------------------------------------------------------------
# Estimate of a net through a Vt swap of its load
# ------------------------------------------------------------------

# A buffer takes one load off net255, so the net loses its SPEF section
# and is timed on its estimate. Another load of the net, off the worst
# path to ESTIMATED_END, is then swapped between flavours.
ESTIMATED_NET = "net255"
ESTIMATED_DRIVER = "place256/Y"
ESTIMATED_END = "acc_q\\[1\\]$_DFF_PN0_/D"
SWAPPED_LOAD = "_697_"
LOAD_FLAVOURS = {flavour: f"NOR2x1p5_ASAP7_75t_{flavour}" for flavour in ("R", "L", "SL")}
OUTSIDE_CELL = "_844_"
# A flavour moves the load's pin capacitance by a few hundredths of a
# femtofarad, and the driver's delay on the estimate by under 0.01 ps.
SWAP_TOLERANCE_PS = 0.5


def split_edit():
    return {"op": "insert", "instance": "eco_r1_1_0", "master": "BUFx2_ASAP7_75t_R", "net": "eco_r1_1_0_n",
            "from_net": ESTIMATED_NET, "loads": ["_701_/A"], "x": 4.968, "y": 2.16, "orient": "R0"}


def split_estimates(with_net=True):
    found = {"eco_r1_1_0_n": {"pi": [0.2, 0.1, 0.8], "elmore": {"_701_/A": 0.3}}}
    if with_net:
        found[ESTIMATED_NET] = {"pi": [1.2, 0.8, 6.5],
                                "elmore": {"_631_/B": 1.0, "_685_/A": 1.2, "_697_/A": 1.4, "_748_/A": 1.6,
                                           "eco_r1_1_0/A": 0.8}}
    return found


def driver_figures(worker):
    """Delay of the estimated net's driver on the worst path to the endpoint, and the endpoint's slack."""
    path = worker.call("paths", {"endpoint": ESTIMATED_END, "side": "max"})["paths"][0]
    stages = [stage for stage in path["stages"] if stage["pin"] == ESTIMATED_DRIVER]
    assert stages, f"worst path to {ESTIMATED_END} no longer runs through {ESTIMATED_DRIVER}"
    slack = worker.call("slacks", {"pins": [ESTIMATED_END]})["slacks"][ESTIMATED_END]["max"][0]
    return {"delay": stages[0]["delay"], "slack": slack}


def assert_estimated(found, reference, step):
    misses = []
    for key in ("delay", "slack"):
        estimated, pins_alone = reference["estimated"][key], reference["pins_alone"][key]
        if abs(found[key] - estimated) > SWAP_TOLERANCE_PS:
            misses.append(f"{key} {found[key]:.3f} ps against {estimated:.3f} ps with the estimate "
                          f"and {pins_alone:.3f} ps on pins alone")
    assert not misses, f"{step}: " + ", ".join(misses)


@pytest.fixture
def estimated(block, tmp_path):
    """A worker whose net255 carries a kept estimate, with the driver's figures on pins alone and on the estimate."""
    worker = start("estimated/SS", "scenario", tmp_path, memory_gb=4.0)
    worker.call("load", block.scenario_load("SS"))

    # Split without an estimate of net255
    worker.call("trial", {"edits": [split_edit()], "parasitics": split_estimates(with_net=False)})
    pins_alone = driver_figures(worker)
    worker.call("undo")

    # Split kept with its estimates
    worker.call("trial", {"edits": [split_edit()], "parasitics": split_estimates()})
    worker.call("commit")
    reference = {"pins_alone": pins_alone, "estimated": driver_figures(worker)}

    # The case only tells the two apart if the estimate moves the driver well past the tolerance.
    for key in ("delay", "slack"):
        assert abs(reference["estimated"][key] - pins_alone[key]) > 10 * SWAP_TOLERANCE_PS, reference
    yield worker, reference
    worker.stop()


def test_swap_trial_of_a_load_keeps_the_net_estimate(estimated):
    worker, reference = estimated
    worker.call("trial", {"edits": [swap(SWAPPED_LOAD, LOAD_FLAVOURS["L"])]})
    found = driver_figures(worker)
    worker.call("undo")
    assert_estimated(found, reference, "trial of the swap")


def test_undo_of_a_load_swap_keeps_the_net_estimate(estimated):
    worker, reference = estimated
    worker.call("trial", {"edits": [swap(SWAPPED_LOAD, LOAD_FLAVOURS["L"])]})
    worker.call("undo")
    assert_estimated(driver_figures(worker), reference, "undo of the swap")


def test_kept_load_swap_keeps_the_net_estimate_in_later_trials(estimated):
    worker, reference = estimated
    worker.call("trial", {"edits": [swap(SWAPPED_LOAD, LOAD_FLAVOURS["SL"])]})
    worker.call("commit")
    assert_estimated(driver_figures(worker), reference, "kept swap")

    # Later trials on a cell outside the endpoint's cone
    worker.call("trial", {"edits": [swap(OUTSIDE_CELL, "INVx1_ASAP7_75t_L")]})
    assert_estimated(driver_figures(worker), reference, "later trial")
    worker.call("undo")
    assert_estimated(driver_figures(worker), reference, "undo of the later trial")
    worker.call("trial", {"edits": [swap(OUTSIDE_CELL, "INVx1_ASAP7_75t_SL")]})
    worker.call("commit")
    assert_estimated(driver_figures(worker), reference, "later trial kept")


def test_estimate_trial_checks_the_endpoint_behind_every_load(scenario):
    start_slack = scenario.call("slacks", {"pins": [ESTIMATED_END]})["slacks"][ESTIMATED_END]["max"][0]
    result = scenario.call("trial", {"edits": [], "parasitics": {ESTIMATED_NET: {"pi": [1.2, 0.8, 6.5]}}})
    slack = scenario.call("slacks", {"pins": [ESTIMATED_END]})["slacks"][ESTIMATED_END]["max"][0]
    scenario.call("undo")
    assert slack < start_slack - 5.0
    assert ESTIMATED_END in result["set_a"]


# ------------------------------------------------------------------
# Port nets
# ------------------------------------------------------------------

def test_load_gives_the_sdcs_port_loads(scenario, block, tmp_path):
    assert scenario.loaded["port_loads"] == {}
    sdc = tmp_path / "loads.sdc"
    sdc.write_text((CASE / "sdc" / "func.sdc").read_text()
                   + "set_load 3.0 [get_ports {acc_out[*]}]\nset_load -min 1.0 [get_ports {acc_out[0]}]\n")
    worker = start("loads/SS", "scenario", tmp_path)
    try:
        loads = worker.call("load", block.scenario_load("SS", sdc=sdc))["port_loads"]
    finally:
        worker.stop()
    assert loads["acc_out[0]"] == pytest.approx([1.0, 3.0])
    assert loads["acc_out[5]"] == pytest.approx([3.0, 3.0])
    assert len(loads) == 20 and not any(name.startswith("slow_out") for name in loads)


def test_estimates_of_port_nets(scenario):
    # acc_out[0] ends at its output port and a[0] starts at its input port
    before = scenario.call("slacks", {"pins": "all"})["slacks"]
    heavy = {"acc_out[0]": {"pi": [8.0, 0.5, 8.0], "elmore": {"acc_out[0]": 20.0}},
             "a[0]": {"pi": [8.0, 0.5, 8.0], "elmore": {"hold291/A": 20.0}}}
    result = scenario.call("trial", {"edits": [], "parasitics": heavy})
    scenario.call("undo")
    assert result["set_a"]["acc_out[0]"]["max"][0] < before["acc_out[0]"]["max"][0] - 10.0
    moved = [pin for pin, slacks in result["set_a"].items()
             if pin != "acc_out[0]" and slacks["max"][0] < before[pin]["max"][0] - 10.0]
    assert moved, "no endpoint behind a[0] moved"
    assert scenario.call("slacks", {"pins": "all"})["slacks"] == before
